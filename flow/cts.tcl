# =============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# =============================================================================

source flow/open.tcl
open_stage scan $cts(setup_corner)
set_dont_use $kit(dont_use)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Memory clock pins
# -----------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the registers beside them. Their clock pins leave
# the net here and join the nearest register leaf after the tree is built.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(macros)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend memory_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "memory clock pins held out of the tree: [llength $memory_pins]"

# -----------------------------------------------------------------------------
# Root drive
# -----------------------------------------------------------------------------
# The tree builder puts its first buffer amid the sinks, so the core clock
# mux alone drove the wire out from the clock control, 180 ps at SS. A
# strong buffer beside the mux takes that wire, and the mux keeps a short
# net of its own, which the AXI gate joins after the tree is built.
if {[info exists cts(root_drive)]} {
    set mux    [$block findInst $cts(core_root)]
    set output [$mux findITerm Y]
    set tree   [$output getNet]
    set local  [odb::dbNet_create $block [$tree getName]_mux]
    $local setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_drive)] clkbuf_core_root]
    $output disconnect
    $output connect $local
    [$buffer findITerm A] connect $local
    [$buffer findITerm Y] connect $tree
    lassign [$mux getLocation] x y
    $buffer setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The tree builder finds no master for its dummy loads with two corners
# loaded (CTS-0118), so it balances without them.
# Generated clocks hide the registers below them from the builder's
# latency balancing (CTS-0179), so they are taken out while it runs and
# come back with the constraints after it.
set generated {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend generated $clock
    }
}
if {[llength $generated] > 0} {
    delete_generated_clock $generated
}

repair_clock_inverters
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets -dont_use_dummy_load

# -----------------------------------------------------------------------------
# Memory clock pins beside the register leaves
# -----------------------------------------------------------------------------
# Each memory gets a clock buffer of its own at its pins, driven by the net
# that feeds the nearest register leaf, so that it is clocked with the
# registers around it. Hung on a leaf itself, a memory loaded it to 180 fF.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate above the register that drives a net through buffers or
# inverters, if any
proc input_gate {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        set clock [$driver findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            return ""
        }
        set clock_net [$clock getNet]
        for {set level 0} {$level < 40} {incr level} {
            set upper ""
            foreach iterm [$clock_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set upper [$iterm getInst]
                }
            }
            if {$upper eq ""} {
                return ""
            }
            if {[string match ICG* [[$upper getMaster] getName]]} {
                return $upper
            }
            if {![regexp {^(BUF|HB)} [[$upper getMaster] getName]]} {
                return ""
            }
            set clock_net [[$upper findITerm A] getNet]
        }
        return ""
    }
    return ""
}

set memory_buffer [[ord::get_db] findMaster $cts(memory_buffer)]
set memories [dict create]
foreach entry $memory_pins {
    lassign $entry iterm root
    dict lappend memories [[$iterm getInst] getName] $entry
}
dict for {memory entries} $memories {
    lassign [lindex $entries 0] iterm root
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "clkbuf_leaf_*_$root" $name] && ![string match "clkbuf_leaf_*_${root}_regs" $name]} {
            continue
        }
        lassign [centre [$inst getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root for $memory"
    }
    set source [[$best findITerm A] getNet]

    # Where most of the memory's inputs come from registers behind one clock
    # gate, the memory takes that gate's input net instead. The two clock
    # paths then part only at the gate, so little OCV derate stands between
    # them, and the gate's own delay puts the memory ahead of the registers
    # whose data it must hold for 50 ps.
    set gates {}
    foreach iterm [[$block findInst $memory] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gate [input_gate [$iterm getNet]]
        if {$gate ne ""} {
            dict incr gates [$gate getName]
        }
    }
    set inputs [llength [lmap iterm [[$block findInst $memory] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set iterm}]]
    foreach {gate count} $gates {
        if {$count > $inputs / 2} {
            set source [[[$block findInst $gate] findITerm CLK] getNet]
            puts "memory $memory takes the input net of $gate, which clocks $count of its $inputs inputs"
        }
    }

    set name   clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} $memory _]
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# AXI clock from the root
# -----------------------------------------------------------------------------
# The builder hangs the AXI gate on a leaf of the balanced core_clk tree,
# some 150 ps below the root, which put axi_clk over its insertion limit.
# The gate moves to the root net at the clock control and is sized for the
# tree below it. Leaves left without a load go.
if {[info exists cts(early_pins)]} {
    set root_net [[[$block findInst $cts(core_root)] findITerm Y] getNet]
    foreach pin $cts(early_pins) {
        lassign [split $pin /] name term
        set iterm [[$block findInst $name] findITerm $term]
        set net   [$iterm getNet]
        $iterm disconnect
        $iterm connect $root_net
        while {$net ne $root_net && [llength [$net getITerms]] == 1} {
            set driver [lindex [$net getITerms] 0]
            set inst   [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                break
            }
            set upper [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $upper
        }
    }
    [$block findInst $cts(axi_gate)] swapMaster [[ord::get_db] findMaster $cts(axi_gate_master)]
    puts "AXI gate on [$root_net getName]"
}

# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $out_dir/scan.sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock drivers by slew
# -----------------------------------------------------------------------------
# The builder sizes a leaf by its load, so long or crowded leaves came out
# slow once routed: 77 ps of slew at SS (67.6 ps at TT, over the 60 ps
# limit) on a crossbar leaf whose BUFx8 gave 54 ps on placement parasitics.
# A clock buffer or gate whose slowest load is over cts(drive_slew) takes
# the next size of its family in cts(drive_ladder), once a round, and at
# most cts(drive_rounds) sizes in the stage. This comes ahead of the
# balancing, which then times the new sizes, and again at the end of each
# balancing round: a delay buffer that the balancing takes out gives its
# loads to the driver above it. Run 40's tree (that of runs 38 and 39)
# had a BUFx8 leaf, not sized, whose net carried the two pattern memory
# gates and the delay chains of the four pattern memories' clock buffers,
# 41 fF over some 100 um, with 160 ps of slew at its farthest load on
# placement parasitics. Routed, its stage took 98 ps where placement
# parasitics gave 61 ps, and the pattern memory's registers came 24 ps
# later than the balancing had them, over the 590 ps insertion limit. With
# the sizing in each round (run 42), the same leaf was within the target
# until the fourth round and then had 161 ps. Returns the number of swaps.
array set drive_steps {}
proc size_clock_drivers {rounds} {
    global cts drive_steps
    set block [ord::get_db_block]
    set upsized 0
    for {set round 0} {$round < $rounds} {incr round} {
        set swaps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver ""
            set worst  0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
            if {$driver eq "" || $worst <= $cts(drive_slew)} {
                continue
            }
            set name [$driver getName]
            if {[info exists drive_steps($name)] && $drive_steps($name) >= $cts(drive_rounds)} {
                continue
            }
            set master [[$driver getMaster] getName]
            foreach family $cts(drive_ladder) {
                set index [lsearch -exact $family $master]
                if {$index >= 0 && $index < [llength $family] - 1} {
                    lappend swaps [list $driver [lindex $family [expr {$index + 1}]] $worst]
                }
            }
        }
        foreach swap $swaps {
            lassign $swap driver master worst
            puts [format "clock driver: %s %s -> %s (%.1f ps)" [$driver getName] \
                [[$driver getMaster] getName] $master $worst]
            $driver swapMaster [[ord::get_db] findMaster $master]
            incr drive_steps([$driver getName])
            incr upsized
        }
        estimate_parasitics -placement
        if {[llength $swaps] == 0} {
            break
        }
    }
    return $upsized
}

if {[info exists cts(drive_slew)]} {
    puts "clock driver: [size_clock_drivers $cts(drive_rounds)] swaps"
}

if {[info exists cts(balance_max)]} {
    source flow/balance.tcl
}
# -----------------------------------------------------------------------------
# Forwarded clock
# -----------------------------------------------------------------------------
# The forwarded clock's port branch leaves the gate ahead of the registers'
# tree, and the inputs timed against that pin then missed hold at the
# registers. Delay cells go ahead of the port's buffer until the pin is no
# earlier than the latest register of its clock.
if {[info exists cts(forwarded_port)]} {
    set latest -1e9
    foreach pin [all_registers -clock_pins] {
        if {$cts(forwarded_clock) in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    set port_net [[$block findBTerm $cts(forwarded_port)] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    set input [$port_buffer findITerm A]
    set added_port 0
    while {[get_property [get_pins [$port_buffer getName]/A] arrival_max_rise] < $latest - $cts(balance_step) / 2.0} {
        lassign [$port_buffer getLocation] x y
        set input [insert_delay $input delaybuf_forward_$added_port delaybuf_forward_net_$added_port $x $y]
        incr added_port
        estimate_parasitics -placement
        if {$added_port > 20} {
            error "the $cts(forwarded_port) branch stays ahead of its registers after 20 delay cells"
        }
    }
    puts [format "forwarded clock: %d delay cells ahead of %s, registers at %.1f ps" $added_port \
        $cts(forwarded_port) $latest]
}

if {[info exists cts(scan_order)] && $cts(scan_order)} {
    source flow/scan_order.tcl
}

# -----------------------------------------------------------------------------
# Scan nets
# -----------------------------------------------------------------------------
# The rate modes hold scan_en and scan_mode by case analysis, so the resizer
# leaves their nets and the scan_clk wire to the test mux unbuffered. Both
# are lifted while it repairs them. This comes after the chains have their
# final order, since a buffer on a chain net would hide the next scan input.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# -----------------------------------------------------------------------------
# Repair with the tree
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $place(max_utilization)

# A level that repairs hold in its own stage only leaves the tree as built,
# so that the endpoints short of hold can be counted there.
if {![info exists cts(hold_in_stage)] || !$cts(hold_in_stage)} {
    repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization)
}
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $out_dir/cts_report.txt
file delete $report
proc report {args} {
    global report
    tee -file $report -append $args
}
report report_worst_slack -max -digits 1
report report_tns -max -digits 1
report report_worst_slack -min -digits 1
report report_tns -min -digits 1
report report_clock_min_period
report report_design_area
report report_checks -path_delay min -group_path_count $place(report_paths) -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report report_checks -path_delay max -group_path_count $place(report_paths) -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts $out_dir/scan.sdc
