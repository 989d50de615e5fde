# =============================================================================
# check_placed.tcl
# Constraints, macros and supplies of a placed level
# =============================================================================
# Run by make check-placed in the flow's environment. Fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin.

source flow/open.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set fails 0

proc fail {message} {
    global fails
    incr fails
    puts "  fail: $message"
}

read_db $out_dir/$stage.odb
read_libs SS

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------
# Without a mode the stage's own constraints are read. A mode reads its
# file from the constraints folder, with propagated clocks once the tree
# is built. OpenSTA warns and goes on where a get_* finds no object, so the
# warnings are turned into failures here.
if {$mode eq ""} {
    set sdc  $out_dir/$stage.sdc
    set tag  $stage
} else {
    set sdc  $::env(FLOW_SDC_DIR)/${level}_$mode.sdc
    set tag  ${stage}_$mode
    set ::clock_tree_built [expr {$stage ni {floorplan pdn place scan}}]
}
if {![file readable $sdc]} {
    fail "no constraints $sdc"
}
set sdc_log $out_dir/check_${tag}_sdc.log
tee -quiet -file $sdc_log "read_sdc $sdc"
set log [open $sdc_log]
foreach line [split [read $log] \n] {
    if {[regexp -nocase {not found|no such|matches nothing|object not found} $line]} {
        fail "constraint: $line"
    }
}
close $log
apply_layer_limits

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
# check_setup lists an endpoint that only a set_max_delay bounds, since no
# clock launches its path; such an endpoint counts as constrained where the
# bound reaches it. A port that carries a generated clock is no endpoint.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}

set check_log $out_dir/check_${tag}_setup.log
tee -quiet -file $check_log "check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks"
set log [open $check_log]
set listing 0
set endpoints 0
set partition_pins 0
foreach line [split [read $log] \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^Warning|^Error} $line]} {
        set listing 0
        if {[regexp {clock|loop} $line]} {
            fail "check_setup: $line"
        }
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    if {$name in $clock_ports} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        fail "check_setup names $name, which is neither a pin nor a port"
        continue
    }
    # The partition's view is written in the rate modes, where its group
    # registers run on grp_clk. In shift its test mux gives them the core_clk
    # port, which the view does not model, so its inputs are timed there only
    # flat, by the flat timing check and sign-off.
    if {$mode eq "shift" && [string first / $name] > 0} {
        set holder [lindex [split $name /] 0]
        set inst   [[ord::get_db_block] findInst $holder]
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $flow(blocks)} {
            incr partition_pins
            continue
        }
    }
    set paths [find_timing_paths -to $object -path_delay max]
    set bounded 0
    foreach path $paths {
        if {[get_property $path slack] ne "INF" && [get_property $path slack] ne ""} {
            set bounded 1
        }
    }
    if {!$bounded} {
        fail "unconstrained endpoint $name"
    }
    incr endpoints
}
close $log
puts "  $endpoints endpoints bounded only by set_max_delay"
if {$partition_pins > 0} {
    puts "  $partition_pins partition input pins left to flat timing in shift"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$macro getName] lies outside the core"
    }
    set site [[lindex [$block getRows] 0] getSite]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
        fail "macro [$macro getName] is off the site grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are not connected"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$fails > 0} {
    puts "PLACED FAIL: $level $stage $mode, $fails failed items"
    exit 1
}
puts "PLACED PASS: $level $stage $mode, [llength $macros] macros"
exit 0
