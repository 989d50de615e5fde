# =============================================================================
# eco_common.tcl
# Procedures shared by the ECO sessions on the finished database
# =============================================================================
# Every session of the ECO loads one corner and the parasitics of the
# sign-off run on the routed design. Cells that an ECO session adds, moves or
# resizes are listed in eco_cells.txt (eco_incremental_cells.txt in the
# incremental pass), and the last session legalizes only those and routes
# their nets again.

# A second, incremental pass works on the ECO's own routed database, timed
# by the sign-off run on it. It changes few cells and routes only their nets.
set eco_incremental [expr {[info exists ::env(FLOW_ECO_INCREMENTAL)] && $::env(FLOW_ECO_INCREMENTAL)}]
if {$eco_incremental} {
    set eco(hold_margin) $eco(incremental_hold_margin)
    set eco(slew_target) $eco(incremental_slew_target)
    set eco_stem   eco_incremental
    set eco_prefix eco_hold_incremental
} else {
    set eco_stem   eco
    set eco_prefix eco_hold
}

set eco_cells_file $out_dir/${eco_stem}_cells.txt

proc eco_note_cells {insts} {
    global eco_cells_file
    set file [open $eco_cells_file a]
    foreach inst $insts {
        puts $file [$inst getName]
    }
    close $file
}

# Unique names of a list file, none if it is missing
proc eco_read_names {path} {
    if {![file exists $path]} {
        return {}
    }
    set file [open $path]
    set names [lsort -unique [split [string trim [read $file]] \n]]
    close $file
    return [lsearch -all -inline -not -exact $names {}]
}

proc eco_noted_cells {} {
    global eco_cells_file
    return [eco_read_names $eco_cells_file]
}

# A cell that drives a clock net is the tree's: clock buffers, clock gates
# and the clock multiplexer.
proc eco_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Worst transition at a pin, in the library's time unit (ps)
proc eco_pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

# -----------------------------------------------------------------------------
# Drive strengths
# -----------------------------------------------------------------------------
# Masters of one function and threshold flavour differ only in their drive:
# AND3x1_ASAP7_75t_R, AND3x2_ASAP7_75t_R, BUFx12f_ASAP7_75t_L, INVxp67_...
proc eco_drive_of {name} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]*)(p([0-9]+))?f?_ASAP7_75t_(R|L|SL)$} $name \
              -> family whole - fraction flavour]} {
        return {}
    }
    set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
    return [list ${family}_$flavour $drive]
}

proc eco_pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# The next stronger master of the same function, flavour and pins: the
# smallest with at least twice the drive, else the strongest there is.
proc eco_stronger {master} {
    set key [eco_drive_of [$master getName]]
    if {$key eq ""} {
        return NULL
    }
    lassign $key family drive
    set pins [eco_pin_names $master]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_key [eco_drive_of [$other getName]]
            if {$other_key eq "" || [lindex $other_key 0] ne $family} {
                continue
            }
            set other_drive [lindex $other_key 1]
            if {$other_drive > $drive && [eco_pin_names $other] eq $pins} {
                lappend candidates [list $other_drive $other]
            }
        }
    }
    if {[llength $candidates] == 0} {
        return NULL
    }
    set candidates [lsort -real -index 0 $candidates]
    foreach candidate $candidates {
        if {[lindex $candidate 0] >= 2 * $drive} {
            return [lindex $candidate 1]
        }
    }
    return [lindex $candidates end 1]
}

# -----------------------------------------------------------------------------
# Data slew
# -----------------------------------------------------------------------------
# The routed nets' extracted parasitics stay in place when a driver is
# resized, so each round times the same wires with the stronger driver.
# Input pins whose transition is over the target (ps) get their driver
# upsized. Returns the cells that were resized.
proc eco_fix_slew {target rounds} {
    set block [ord::get_db_block]
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [dict create]
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[eco_pin_slew $pin] <= $target} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
        set changed 0
        dict for {name inst} $drivers {
            if {[eco_drives_clock $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set master [eco_stronger [$inst getMaster]]
            if {$master eq "NULL"} {
                puts "ECO: slew: no stronger master for $name ([[$inst getMaster] getName])"
                continue
            }
            puts "ECO: slew: $name [[$inst getMaster] getName] -> [$master getName]"
            $inst swapMaster $master
            lappend resized $inst
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
    return [lsort -unique $resized]
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# The tree stage sizes clock drivers on placement parasitics, and routed
# leaves came out up to 23 ps slower than it saw. A clock buffer or gate
# with a load pin over the target (ps, at SS) takes the next stronger
# master of its family, on the routed wires as extracted. Only the sinks
# count here, the register, latch and macro clock pins that sign-off
# judges; the tree stage sizes the drivers inside the tree. A leaf buffer
# that is still over once upsized, or has no stronger master, is over
# because of its wire: in run 26 the router took a crossbar leaf 60 um
# round a lockup, and its BUFx16f gave 104.6 ps there. Such a leaf's sinks
# over the target move to a copy of its buffer, set among them and driven
# from the same net, so that they keep about the same arrival. Returns the
# cells that were resized or added.
proc eco_fix_clock_slew {target rounds} {
    global eco_stem
    set block [ord::get_db_block]
    set resized {}
    set upsized [dict create]
    set parted  [dict create]
    set split 0
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|ICG)x[0-9]+f?_} [[$inst getMaster] getName]] ||
                [dict exists $parted [$inst getName]] || [string match *_clock_split_* [$inst getName]]} {
                continue
            }
            set over {}
            set sinks 0
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver || [$iterm isOutputSignal] ||
                    [regexp {^(BUF|ICG|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                incr sinks
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [eco_pin_slew $pin]
                if {$slew > $target} {
                    lappend over $iterm
                    set worst [expr {max($worst, $slew)}]
                }
            }
            if {[llength $over]} {
                dict set drivers [$inst getName] [list $inst $worst $over $sinks]
            }
        }
        set changed 0
        dict for {name entry} $drivers {
            lassign $entry inst worst over sinks
            set buffer [string match BUF* [[$inst getMaster] getName]]
            set master [eco_stronger [$inst getMaster]]
            if {$master ne "NULL" && ![dict exists $upsized $name]} {
                puts [format "ECO: clock slew: %s %s -> %s (%.1f ps)" $name [[$inst getMaster] getName] \
                    [$master getName] $worst]
                $inst swapMaster $master
                dict set upsized $name 1
                lappend resized $inst
                incr changed
                continue
            }
            if {!$buffer || [llength $over] == $sinks} {
                puts [format "ECO: clock slew: %s (%s) stays at %.1f ps" $name [[$inst getMaster] getName] $worst]
                continue
            }
            # A copy of the leaf buffer among the sinks over the target
            set leaf   [[$inst findITerm Y] getNet]
            set source [[$inst findITerm A] getNet]
            set copy   [odb::dbInst_create $block [$inst getMaster] ${eco_stem}_clock_split_$split]
            set net    [odb::dbNet_create $block ${eco_stem}_clock_split_net_$split]
            $net setSigType CLOCK
            [$copy findITerm A] connect $source
            [$copy findITerm Y] connect $net
            set x 0
            set y 0
            foreach iterm $over {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation [expr {$x / [llength $over]}] [expr {$y / [llength $over]}]
            $copy setPlacementStatus PLACED
            puts [format "ECO: clock slew: %d sinks of %s (%.1f ps) move to %s" [llength $over] $name $worst \
                [$copy getName]]
            eco_note_nets [list $leaf $source]
            dict set parted $name 1
            lappend resized $copy
            incr split
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
    return [lsort -unique $resized]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A net whose pins an earlier ECO session changed keeps a stale network in
# the sign-off SPEF, and in a trial one such clock net timed its load
# buffer at 145 ps. Such nets are dropped from a copy of the SPEF and, like
# the nets that the ECO made, take the placement estimate.
set eco_nets_file $out_dir/${eco_stem}_nets.txt

proc eco_note_nets {nets} {
    global eco_nets_file eco_prefix
    set file [open $eco_nets_file a]
    foreach net $nets {
        if {![string match ${eco_prefix}_net_* [$net getName]]} {
            puts $file [$net getName]
        }
    }
    close $file
}

proc eco_noted_nets {} {
    global eco_nets_file
    return [eco_read_names $eco_nets_file]
}

proc eco_read_parasitics {spef} {
    global eco_nets_file eco_stem out_dir
    estimate_parasitics -placement
    if {[file exists $eco_nets_file] && [file size $eco_nets_file] > 0} {
        set filtered $out_dir/${eco_stem}_parasitics.spef
        exec $::env(PYTHON_EXE) flow/spef_drop.py $spef $eco_nets_file $filtered >@ stdout
        set spef $filtered
    }
    read_spef $spef
}
