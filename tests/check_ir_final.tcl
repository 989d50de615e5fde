# =============================================================================
# check_ir_final.tcl
# Static IR drop of the routed top at given powers
# =============================================================================

set check_name   check_ir_final
source flow/kit.tcl
source tests/ir_inputs.tcl

foreach variable {ODB POWERS PARTITION_REPORT SOURCES LIMITS OUT_DIR MACRO_POWER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set odb_file         $::env(ODB)
set powers_file      $::env(POWERS)
set partition_report $::env(PARTITION_REPORT)
set sources_file     $::env(SOURCES)
set limits_file      $::env(LIMITS)
set out_dir          $::env(OUT_DIR)
set macro_power      $::env(MACRO_POWER)
set supply           0.7

# spec gives each memory exactly its macro_mw, the specification's figure.
# liberty adds macro_mw to the memory's own Liberty power, as sign-off does.
if {$macro_power ni {spec liberty}} {
    fail "MACRO_POWER is $macro_power, not spec or liberty"
}

# -----------------------------------------------------------------------------
# Limits and feed points
# -----------------------------------------------------------------------------
read_limits $limits_file
read_feed_points $sources_file

# -----------------------------------------------------------------------------
# Partition power
# -----------------------------------------------------------------------------
set report_text [join [read_lines $partition_report] "\n"]
if {![regexp {"figures":\s*\{([^\{\}]*)\}} $report_text -> figures]
        || ![regexp {"power_mw":\s*([0-9.eE+-]+)\s*[,\n]} $figures -> partition_mw]
        || ![string is double -strict $partition_mw] || $partition_mw <= 0} {
    fail "no power_mw among the figures of $partition_report"
}

# -----------------------------------------------------------------------------
# Instance powers
# -----------------------------------------------------------------------------
set lines [read_lines $powers_file]
set header [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
if {[lindex $lines 0] ne $header} {
    fail "$powers_file does not start with the header: $header"
}
foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    set watts [lindex $fields 5]
    if {[llength $fields] != 6 || ![regexp {^[0-9.]+([eE][-+]?[0-9]+)?$} $watts]} {
        fail "unread line in $powers_file: $line"
    }
    set name [lindex $fields 0]
    if {[info exists row_cell($name)]} {
        fail "$name has two power rows in $powers_file"
    }
    set row_cell($name) [lindex $fields 1]
    set row_watts($name) $watts
}
if {[array size row_cell] == 0} {
    fail "no power row in $powers_file"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

foreach net {VDD VSS} {
    write_feed_points $block $net [expr {$net eq "VDD" ? $supply : 0}] $out_dir/$net.vsrc
}

# -----------------------------------------------------------------------------
# Power by instance
# -----------------------------------------------------------------------------
# Power rows name instances without the escapes of the database's names.
# Fill, decap and taps may go without a row and then draw nothing.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set missing    0
set mismatched 0
foreach inst [$block getInsts] {
    set db_name [$inst getName]
    set name    [string map {\\ {}} $db_name]
    set master  [$inst getMaster]
    set cell    [$master getName]
    if {[info exists used($name)]} {
        fail "two instances are named $name once the escapes are taken out"
    }
    set used($name) 1
    if {![info exists row_cell($name)]} {
        if {[$master getType] in $physical_types} {
            continue
        }
        if {$missing < 10} {
            puts "$check_name: $db_name ($cell) has no power row"
        }
        incr missing
        continue
    }
    if {$row_cell($name) ne $cell} {
        if {$mismatched < 10} {
            puts "$check_name: $db_name is $cell, but its power row is for $row_cell($name)"
        }
        incr mismatched
        continue
    }

    if {$cell eq "lane_group"} {
        set milliwatts $partition_mw
        set class lane_group
    } elseif {[info exists macro_mw($cell)]} {
        set milliwatts $macro_mw($cell)
        if {$macro_power eq "liberty"} {
            set milliwatts [expr {$milliwatts + $row_watts($name) * 1e3}]
        }
        set class $cell
    } elseif {[$master isBlock]} {
        fail "$db_name is a $cell, which has no power in $limits_file"
    } else {
        set milliwatts [expr {$row_watts($name) * 1e3}]
        set class cells
    }
    if {![info exists class_mw($class)]} {
        set class_mw($class) 0.0
        set class_count($class) 0
    }
    set class_mw($class) [expr {$class_mw($class) + $milliwatts}]
    incr class_count($class)
    if {$milliwatts > 0} {
        set_pdnsim_inst_power -inst $db_name -power [expr {$milliwatts * 1e-3}]
        set powered($db_name) 1
    }
}
if {$missing > 0} {
    fail "instances without a power row in $powers_file: $missing"
}
if {$mismatched > 0} {
    fail "instances whose cell differs from their row in $powers_file: $mismatched"
}
set stale 0
foreach name [array names row_cell] {
    if {![info exists used($name)]} {
        incr stale
    }
}
if {$stale > 0} {
    fail "rows of $powers_file that name no instance of $odb_file: $stale"
}

set total_mw 0.0
set breakdown {}
foreach class [lsort [array names class_mw]] {
    set total_mw [expr {$total_mw + $class_mw($class)}]
    if {$class eq "cells"} {
        lappend breakdown [format "cells %.2f" $class_mw(cells)]
    } else {
        lappend breakdown [format "%d %s %.2f" $class_count($class) $class $class_mw($class)]
    }
}
set power_line [format "power %.2f mW with %s macro power (%s)" \
    $total_mw $macro_power [join $breakdown ", "]]
puts "$check_name: $power_line"

# -----------------------------------------------------------------------------
# Resistance
# -----------------------------------------------------------------------------
# No Liberty is read, because the solver would add each of its placed cells'
# default-activity power to the powers set above.
set resistance_line [set_kit_resistance $tech $kit(rc)]
puts "$check_name: $resistance_line"

# -----------------------------------------------------------------------------
# Drop by rail
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set failed 0
set report [open $out_dir/ir_final.rpt w]
puts $report "$check_name: $power_line"
puts $report "$check_name: $resistance_line"
foreach net {VDD VSS} {
    set voltage_file $out_dir/$net.voltage.csv
    file delete -force $voltage_file
    if {[catch {analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltage_file} message]} {
        fail "analyze_power_grid on $net: $message"
    }

    set worst -1.0
    set where ""
    set rows 0
    array unset solved
    foreach line [lrange [read_lines $voltage_file] 1 end] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line ,]
        lassign $fields inst term layer x y volts
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            fail "unread line in $voltage_file: $line"
        }
        set solved($inst) 1
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ([[[$block findInst $inst] getMaster] getName]) at ($x, $y)"
        }
    }
    if {$rows == 0} {
        fail "analyze_power_grid gave no instance voltage for $net"
    }

    # The solver drops the power of an instance that has no node on the net.
    set unsolved 0
    foreach inst [array names powered] {
        if {![info exists solved($inst)]} {
            if {$unsolved < 10} {
                puts "$check_name: $inst draws power but has no voltage on $net"
            }
            incr unsolved
        }
    }
    if {$unsolved > 0} {
        fail "instances with power but no node on the $net grid: $unsolved"
    }

    set share [expr {100.0 * $worst / $supply}]
    set verdict [expr {$share <= $budget_pct ? "pass" : "FAIL"}]
    set line [format "%-4s %4d points  drop %6.2f mV  %5.2f %% of %.2f V  limit %.2f %%  %-4s  %s" \
        $net [llength $points($net)] [expr {$worst * 1e3}] $share $supply $budget_pct $verdict $where]
    puts "$check_name: $line"
    puts $report $line
    if {$verdict ne "pass"} {
        incr failed
    }
}
close $report

if {$failed > 0} {
    fail "the routed top drops more than $budget_pct % on $failed rails"
}
puts "$check_name: PASS"
