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
    set eco(margin)      $eco(incremental_margin)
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
# upsized. A partition's output cannot be resized, so a net that it drives
# gets a buffer at the partition's pin instead (eco_buffer_block_net).
# Returns the cells that were resized or added.
proc eco_fix_slew {target rounds} {
    global eco
    set block [ord::get_db_block]
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [dict create]
        set block_nets [dict create]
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
            if {[[[$driver getInst] getMaster] isBlock]} {
                dict set block_nets [$net getName] $net
            } else {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
        set changed 0
        foreach name [lsort [dict keys $block_nets]] {
            set buffer [eco_buffer_block_net [dict get $block_nets $name] $eco(slew_buffer_master)]
            puts "ECO: slew: $name, driven by a partition, takes [$buffer getName] ([[$buffer getMaster] getName])"
            lappend resized $buffer
            incr changed
        }
        dict for {name inst} $drivers {
            if {[eco_drives_clock $inst]} {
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
    # By name, as handles sort by address
    set names [lsort -unique [lmap inst $resized {$inst getName}]]
    return [lmap name $names {$block findInst $name}]
}

# A buffer of the given master at the pin of the partition that drives the
# net, which takes every cell input of the net from it. Both nets are
# routed again, since the buffer is listed among the ECO's cells. Returns
# the buffer.
proc eco_buffer_block_net {net master_name} {
    global eco_stem
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set driver [$net getFirstOutput]
    set count 0
    while {[$block findInst ${eco_stem}_slew_$count] ne "NULL"} {
        incr count
    }
    set name   ${eco_stem}_slew_$count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    set loads  {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    lassign [eco_pin_xy $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# -----------------------------------------------------------------------------
# Timing upsizes
# -----------------------------------------------------------------------------
# Latest arrival at a pin, rise or fall (ps)
proc eco_pin_arrival {pin} {
    set arrival 0.0
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set arrival [expr {max($arrival, $value)}]
        }
    }
    return $arrival
}

# Where the threshold swaps leave endpoints within the margin (ps), every
# cell of the worst path already has the fastest flavour, and only a
# stronger drive is left. A stronger cell also loads the stage before it
# more, so each one is tried: on each path the data cells with a stronger
# master are taken by the length of their stage (the latest arrival at the
# output less that at the input on the path), up to the given number, and
# the first one whose upsize makes the path's endpoint slack better without
# making the worst slack worse is kept; the others are undone. Hold cells
# are left as they are, since they stand for their delay. Returns the cells
# that were resized.
proc eco_upsize_paths {margin paths rounds tries} {
    set block [ord::get_db_block]
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count $paths \
                      -endpoint_path_count 1 -slack_max $margin]
        # The paths' pins run from their ends to their starts. They are
        # all taken before any arrival is asked for, since that query
        # searches again and leaves the other paths' objects dangling.
        set pin_lists [lmap end $ends {[$end path] pins}]
        set kept 0
        foreach pins $pin_lists {
            set stages {}
            for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
                set pin [lindex $pins $i]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [eco_drives_clock $inst]
                    || [regexp {^(eco_)?hold} [$inst getName]]
                    || [eco_stronger [$inst getMaster]] eq "NULL"} {
                    continue
                }
                set delay [expr {[eco_pin_arrival $pin] - [eco_pin_arrival [lindex $pins $i+1]]}]
                lappend stages [list $delay [$inst getName]]
            }
            set endpoint [lindex $pins 0]
            set path_before [get_property $endpoint slack_max]
            if {![string is double -strict $path_before] || $path_before >= $margin} {
                continue
            }
            set stages [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$tries - 1}]]
            foreach stage $stages {
                lassign $stage delay name
                set inst [$block findInst $name]
                set worst_before [sta::worst_slack_cmd max]
                set from [$inst getMaster]
                set master [eco_stronger $from]
                $inst swapMaster $master
                set path_after [get_property $endpoint slack_max]
                if {$path_after > $path_before && [sta::worst_slack_cmd max] >= $worst_before} {
                    puts [format "ECO: timing: %s %s -> %s (stage %.1f ps), %s %.1f -> %.1f ps" \
                              $name [$from getName] [$master getName] $delay [get_full_name $endpoint] \
                              $path_before $path_after]
                    lappend resized $inst
                    incr kept
                    break
                }
                $inst swapMaster $from
            }
        }
        if {$kept == 0} {
            break
        }
    }
    # By name, as handles sort by address
    set names [lsort -unique [lmap inst $resized {$inst getName}]]
    return [lmap name $names {$block findInst $name}]
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# The tree stage sizes and balances on placement parasitics, and the routed
# leaves differ from them. This ECO mends what sign-off's parasitics show at
# the sinks, the register, latch and macro clock pins that sign-off judges,
# without touching a cell that is already in the tree. A clock cell that is
# resized moves its input pin, so the ECO's route has to route the net above
# it again among all the signal nets: in run 27 the net above two upsized
# crossbar leaves went from 61-95 ps of slew at its loads to 166-222 ps,
# and the leaves under it came out late, the far ones by 40-47 ps and the
# near ones by 2-3 ps. So a change here only
# ever adds a buffer on a leaf net, in front of some of its sinks. The
# driver and the net above it keep their wires, and only the leaf net and
# the new buffer's net are routed again.

# A clock sink pin of a leaf net: not a tree cell's input
proc eco_clock_sink {iterm} {
    return [expr {![$iterm isOutputSignal] &&
                  ![regexp {^(BUF|ICG|HB|INV)} [[[$iterm getInst] getMaster] getName]]}]
}

proc eco_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Where a pin lies (database units). A macro's origin can lie tens of um
# from its clock pin, and a pad set there gave the pin 73 ps of wire at FF.
proc eco_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# A new buffer of the given master on the leaf net, at its sinks' centroid,
# driving those sinks. Returns the buffer.
proc eco_clock_buffer {leaf master sinks tag} {
    global eco_stem
    set block [ord::get_db_block]
    set name  ${eco_stem}_clock_${tag}
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [eco_pin_xy $iterm] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    eco_note_nets [list $leaf]
    return $buffer
}

# Clock slew. Run 26's route took a crossbar leaf 60 um round a lockup,
# and its BUFx16f gave 104.6 ps there. A leaf net with sinks over the
# target (ps, at SS) gives the sinks over it that lie within the radius
# (um) of the farthest of them from the driver to a new buffer at their
# centroid: the leaf's own master where the driver is a buffer, else the
# given one. The leaf net then carries one pin there in place of a group of
# them, and those sinks take the buffer's delay in place of the slow edge
# that they had. Each leaf net is split once, since its parasitics are
# stale from then on. Where the group's latest sink arrives after
# clone_after (ps, late, at SS) and the driver is a buffer, the new buffer
# is a clone of the leaf's driver on the net above it, so that the group
# takes no stage more: in run 43 the split of a pattern memory leaf (90.9 ps
# of slew) would have put four registers some 20 ps later, as in run 40,
# where they came to 627 ps against the 590 ps insertion limit. The net
# above then loses its wires too. Returns the buffers.
proc eco_fix_clock_slew {target radius gate_master {clone_after ""}} {
    set block [ord::get_db_block]
    set added {}
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set over {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![eco_clock_sink $iterm]} {
                continue
            }
            set slew [eco_pin_slew [eco_sta_pin $iterm]]
            if {$slew > $target} {
                lappend over $iterm
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {[llength $over]} {
            lappend leaves [list $net $driver $worst $over]
        }
    }
    set count 0
    foreach entry $leaves {
        lassign $entry net driver worst over
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} {
            set master [[ord::get_db] findMaster $gate_master]
        }
        # The farthest sink over the target, and those near it
        lassign [eco_pin_xy $driver] driver_x driver_y
        set far ""
        set far_distance -1
        foreach iterm $over {
            lassign [eco_pin_xy $iterm] x y
            set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
            if {$distance > $far_distance} {
                set far $iterm
                set far_distance $distance
            }
        }
        lassign [eco_pin_xy $far] far_x far_y
        set group {}
        foreach iterm $over {
            lassign [eco_pin_xy $iterm] x y
            if {hypot($x - $far_x, $y - $far_y) <= $radius * 1000} {
                lappend group $iterm
            }
        }
        # A group whose latest sink is already past the clone time takes
        # its buffer, still placed at the group, on the net above the leaf,
        # in place of one more stage below the leaf.
        set late 0.0
        foreach iterm $group {
            set arrival [get_property [eco_sta_pin $iterm] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                set late [expr {max($late, $arrival)}]
            }
        }
        set source $net
        set how    split
        if {$clone_after ne "" && $late > $clone_after && [string match BUF* [[$inst getMaster] getName]]} {
            set upper [[$inst findITerm A] getNet]
            if {$upper ne "NULL"} {
                set source $upper
                set how    clone
                eco_note_nets [list $net]
            }
        }
        set buffer [eco_clock_buffer $source $master $group ${how}_$count]
        puts [format "ECO: clock slew: %d of %d sinks over the target on %s (%.1f ps, latest at %.1f ps) move to %s (%s, %s)" \
            [llength $group] [llength $over] [$net getName] $worst $late [$buffer getName] [$master getName] $how]
        lappend added $buffer
        incr count
    }
    return $added
}

# Clock pads. The memories' clock pins sit on buffers of their own, and in
# run 26 the pattern memories were the earliest core_clk sinks, 485.6 to
# 494.5 ps at SS. A sink earlier than the insertion limit less the skew
# limit can never lie within the skew limit of a sink at the insertion
# limit. A memory clock pin that carries the clock and arrives before the
# given time (ps, late, at SS) gets a buffer of the given master in front
# of it. Returns the buffers.
proc eco_pad_memory_clocks {clock before master_name macros} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name for the clock pads"
    }
    set added {}
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [eco_sta_pin $iterm]
            if {$clock ni [lmap c [get_property $pin clocks] {get_name $c}]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival >= $before} {
                continue
            }
            # A pin padded by the first pass stays as it is in the second
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match *_clock_pad_* [[$driver getInst] getName]]} {
                continue
            }
            set buffer [eco_clock_buffer $net $master [list $iterm] pad_$count]
            puts [format "ECO: clock pad: %s at %.1f ps takes %s (%s)" [get_full_name $pin] $arrival \
                [$buffer getName] $master_name]
            lappend added $buffer
            incr count
        }
    }
    return $added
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
