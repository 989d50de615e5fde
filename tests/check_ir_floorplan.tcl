# =============================================================================
# check_ir_floorplan.tcl
# Static IR drop of the top grid before placement
# =============================================================================

set odb_file     $::env(ODB)
set sources_file $::env(SOURCES)
set limits_file  $::env(LIMITS)
set out_dir      $::env(OUT_DIR)
set check_name   check_ir_floorplan
source flow/kit.tcl
source flow/settings/thrasher_ed.tcl
source tests/ir_inputs.tcl

# -----------------------------------------------------------------------------
# Estimated power
# -----------------------------------------------------------------------------
# Cell power in W/mm2 over each region's free area, macros and partitions
# taken out. The deskew row is counted at its full density on top of its
# macros, which overstates it on purpose.
set supply              0.7
set density(deskew)     5.0
set density(band)       1.7
set density(east)       1.7
set density(partition)  1.7

# -----------------------------------------------------------------------------
# Limits and feed points
# -----------------------------------------------------------------------------
read_limits $limits_file
read_feed_points $sources_file

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach net {VDD VSS} {
    write_feed_points $block $net [expr {$net eq "VDD" ? $supply : 0}] $out_dir/$net.vsrc
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set partition_top 0
set regfile_top   0
set east_left     [$core xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        lane_group        { set partition_top [expr {max($partition_top, [$box yMax])}] }
        fakeregfile_32x46 { set regfile_top [expr {max($regfile_top, [$box yMax])}] }
        fakeram_256x128   { set east_left [expr {min($east_left, [$box xMin])}] }
    }
}
set halo [expr {round([lindex $floorplan(macro_halo) 0] * $dbu)}]
set channel [expr {round($floorplan(pattern_channel) * $dbu)}]
set deskew_top [expr {$regfile_top + $halo}]
set east_left  [expr {$east_left - $channel - $halo}]

# The channels between partitions are left without cell power.
set region_box(deskew) [list [$core xMin] $partition_top $east_left $deskew_top]
set region_box(band)   [list [$core xMin] $deskew_top $east_left [$core yMax]]
set region_box(east)   [list $east_left [$core yMin] [$core xMax] [$core yMax]]

proc overlap {box x0 y0 x1 y1} {
    lassign $box left bottom right top
    set width  [expr {min($right, $x1) - max($left, $x0)}]
    set height [expr {min($top, $y1) - max($bottom, $y0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc region_of {x y} {
    global region_box
    foreach region {deskew band east} {
        lassign $region_box($region) x0 y0 x1 y1
        if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
            return $region
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Instance powers
# -----------------------------------------------------------------------------
# Unplaced cells carry no current yet and would show as open pins.
foreach region {deskew band east} {
    lassign $region_box($region) x0 y0 x1 y1
    set free($region) [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set taps($region) {}
}
set macro_power 0.0
set partition_power 0.0
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        odb::dbInst_destroy $inst
        incr removed
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        foreach region {deskew band east} {
            set free($region) [expr {$free($region) - [overlap $region_box($region) \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
        }
        set name [$master getName]
        if {[info exists macro_mw($name)]} {
            set watts [expr {$macro_mw($name) * 1e-3}]
            set macro_power [expr {$macro_power + $watts}]
        } else {
            set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
            set watts [expr {$density(partition) * $area * 1e-6}]
            set partition_power [expr {$partition_power + $watts}]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$region ne ""} {
            lappend taps($region) [$inst getName]
        }
    }
}

# Each region's cell power is spread evenly over its taps.
set cell_power 0.0
foreach region {deskew band east} {
    set watts [expr {$density($region) * $free($region) / $dbu / $dbu * 1e-6}]
    set cell_power [expr {$cell_power + $watts}]
    if {[llength $taps($region)] == 0} {
        fail "no tap cell in the $region region to carry its current"
    }
    set share [expr {$watts / [llength $taps($region)]}]
    foreach tap $taps($region) {
        set_pdnsim_inst_power -inst $tap -power $share
    }
    puts [format "check_ir_floorplan: %-10s %8.1f um2 free  %6.2f mW  %5d taps" \
        $region [expr {$free($region) / $dbu / $dbu}] [expr {$watts * 1e3}] [llength $taps($region)]]
}
puts [format "check_ir_floorplan: %d unplaced cells left out" $removed]
puts [format "check_ir_floorplan: power %.2f mW (macros %.2f, partitions %.2f, cells %.2f)" \
    [expr {($macro_power + $partition_power + $cell_power) * 1e3}] [expr {$macro_power * 1e3}] \
    [expr {$partition_power * 1e3}] [expr {$cell_power * 1e3}]]

# -----------------------------------------------------------------------------
# Resistance
# -----------------------------------------------------------------------------
puts "check_ir_floorplan: [set_kit_resistance [ord::get_db_tech] $kit(rc)]"

# -----------------------------------------------------------------------------
# Drop by rail
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set failed 0
set report [open $out_dir/ir_floorplan.rpt w]
foreach net {VDD VSS} {
    set voltage_file $out_dir/$net.voltage.csv
    file delete -force $voltage_file
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltage_file

    set worst -1.0
    set where ""
    set rows 0
    foreach line [lrange [read_lines $voltage_file] 1 end] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    if {$rows == 0} {
        fail "analyze_power_grid gave no instance voltage for $net"
    }
    set share [expr {100.0 * $worst / $supply}]
    set verdict [expr {$share <= $budget_pct ? "pass" : "FAIL"}]
    set line [format "%-4s %5d points  drop %6.2f mV  %5.2f %% of %.2f V  budget %.2f %%  %s  at %s" \
        $net [llength $points($net)] [expr {$worst * 1e3}] $share $supply $budget_pct $verdict $where]
    puts "check_ir_floorplan: $line"
    puts $report $line
    if {$verdict ne "pass"} {
        incr failed
    }
}
close $report

if {$failed > 0} {
    fail "the top grid drops more than $budget_pct % on $failed rails"
}
puts "check_ir_floorplan: PASS"
