# =============================================================================
# check_floorplan.tcl
# Placed layout and settings against floorplan and scan targets
# =============================================================================
# openroad -no_init -exit tests/check_floorplan.tcl, with LEVEL, ODB and
# SETTINGS in the environment. Prints one line per failed item and a verdict.

foreach name {LEVEL ODB SETTINGS} {
    if {![info exists ::env($name)]} {
        puts "FLOORPLAN FAIL: $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
foreach path [list $::env(ODB) $::env(SETTINGS)] {
    if {![file readable $path]} {
        puts "FLOORPLAN FAIL: cannot read $path"
        exit 1
    }
}

source $::env(SETTINGS)
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set fails 0
set checked 0

proc fail {message} {
    global fails
    incr fails
    puts "  fail: $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set target(lane_group,utilization) 0.58
set target(lane_group,top_layer)   M6
set target(lane_group,chains)      4
set target(thrasher_ed,top_layer)  M7
set target(thrasher_ed,chains)     16
set target(channel_um)             12.0
set target(pin_layer)              M5

if {$level ni {lane_group thrasher_ed}} {
    puts "FLOORPLAN FAIL: unknown level $level"
    exit 1
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
# Edge of a pin's box: the die edge that it touches
proc pin_edge {bterm} {
    global die
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        return none
    }
    set box [lindex $boxes 0]
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_layer {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [[$box getTechLayer] getName]
}

proc expected_edge {level name} {
    global die dbu
    if {$level eq "lane_group"} {
        if {[regexp {^(des_data|grp_clk|grp_rst_n)} $name]} { return bottom }
        return top
    }
    if {[regexp {^(grp\d_|cap_)} $name]} { return bottom }
    if {[regexp {^(axi_|scan_)} $name]} { return top }
    if {$name in {clk_a clk_b core_rst_n}} { return left }
    return unknown
}

set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr checked
    set edge [pin_edge $bterm]
    set want [expected_edge $level $name]
    if {$edge ne $want} {
        fail "pin $name on edge $edge, expected $want"
        continue
    }
    set layer [pin_layer $bterm]
    if {$edge in {bottom top} && $layer ne $target(pin_layer)} {
        fail "pin $name on $layer, expected $target(pin_layer)"
    }
    if {$level eq "thrasher_ed" && $edge eq "top"} {
        set west_half [expr {[pin_x $bterm] < ([$die xMax] / 2)}]
        if {[string match axi_* $name] && !$west_half} {
            fail "AXI pin $name not in the north-west half"
        }
        if {[string match scan_* $name] && $west_half} {
            fail "scan pin $name not in the north-east half"
        }
    }
}

# South pins in the neighbours' order, west to east
if {$level eq "lane_group"} {
    set order [concat [lrange [bus des_data 128] 0 63] grp_clk grp_rst_n [lrange [bus des_data 128] 64 127]]
} else {
    set order {}
    for {set g 0} {$g < 4} {incr g} {
        set data [bus grp${g}_data 128]
        lappend order {*}[lrange $data 0 63] grp${g}_clk grp${g}_rst_n {*}[lrange $data 64 127]
    }
    lappend order {*}[bus cap_data 64] cap_valid cap_ready
}
set previous -1
foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "pin $name is missing"
        continue
    }
    set x [pin_x $bterm]
    if {$x <= $previous} {
        fail "pin $name is out of the south edge order"
    }
    set previous $x
}

# -----------------------------------------------------------------------------
# Utilization, macros, keep-outs and channels
# -----------------------------------------------------------------------------
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {$level eq "lane_group"} {
    incr checked
    set setting $floorplan(utilization)
    if {abs($setting - $target(lane_group,utilization)) > 1e-6} {
        fail "floorplan utilization setting $setting, target $target(lane_group,utilization)"
    }
    set placed [expr {$cell_area / $core_area}]
    puts [format "  utilization %.1f%% of the core (%.1f um2 of %.1f um2)" \
              [expr {100 * $placed}] $cell_area $core_area]
    if {$placed > $setting + 0.05} {
        fail [format "placed utilization %.1f%% is more than 5 points over the %.0f%% target" \
                  [expr {100 * $placed}] [expr {100 * $setting}]]
    }
}

set halo_x [expr {round([lindex $floorplan(macro_halo) 0] * $dbu)}]
set halo_y [expr {round([lindex $floorplan(macro_halo) 1] * $dbu)}]
foreach macro $macros {
    incr checked
    set name   [$macro getName]
    set master [[$macro getMaster] getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$macro getOrient] ne "R0"} {
        fail "macro $name ($master) is [$macro getOrient], expected R0"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    set intruders 0
    foreach inst [$block getInsts] {
        set imaster [$inst getMaster]
        if {[$imaster isBlock] || [$imaster getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$keep_out xMax] && [$ibox xMax] > [$keep_out xMin] &&
            [$ibox yMin] < [$keep_out yMax] && [$ibox yMax] > [$keep_out yMin]} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "$intruders cells inside the keep-out of $name"
    }
}

if {$level eq "thrasher_ed"} {
    set groups {}
    for {set g 0} {$g < 4} {incr g} {
        set inst [$block findInst u_group$g]
        if {$inst eq "NULL"} {
            fail "partition u_group$g is missing"
            continue
        }
        lappend groups $inst
    }
    for {set g 1} {$g < [llength $groups]} {incr g} {
        incr checked
        set west [[lindex $groups [expr {$g - 1}]] getBBox]
        set east [[lindex $groups $g] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        if {$channel < 0 || $channel > $target(channel_um)} {
            fail [format "channel between u_group%d and u_group%d is %.2f um" [expr {$g - 1}] $g $channel]
        }
        if {[$east yMin] != [$west yMin]} {
            fail "u_group$g is not in the row of u_group[expr {$g - 1}]"
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers and scan chains in the settings
# -----------------------------------------------------------------------------
incr checked
set top_signal [lindex [split $floorplan(signal_layers) -] end]
set top_clock  [lindex [split $floorplan(clock_layers) -] end]
foreach {kind layer} [list signal $top_signal clock $top_clock] {
    if {$layer ne $target($level,top_layer)} {
        fail "$kind routing ends on $layer, expected $target($level,top_layer)"
    }
}
if {![info exists scan(chains)]} {
    fail "the settings give no scan(chains)"
} elseif {$scan(chains) != $target($level,chains)} {
    fail "scan(chains) is $scan(chains), expected $target($level,chains)"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$fails > 0} {
    puts "FLOORPLAN FAIL: $level, $fails failed of $checked checked items"
    exit 1
}
puts "FLOORPLAN PASS: $level, $checked items"
exit 0
