# =============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# =============================================================================

source flow/open.tcl
open_stage scan $cts(setup_corner)
set_dont_use $kit(dont_use)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan nets
# -----------------------------------------------------------------------------
# The rate modes hold scan_en and scan_mode by case analysis, so the resizer
# leaves their nets and the scan_clk wire to the test mux unbuffered. Both
# are lifted while it repairs them.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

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

    set name   clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} $memory _]
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
}

# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $out_dir/scan.sdc
estimate_parasitics -placement

if {[info exists cts(balance_max)]} {
    source flow/balance.tcl
}

detailed_placement

# -----------------------------------------------------------------------------
# Repair with the tree
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $place(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization)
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
