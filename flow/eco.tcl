# =============================================================================
# eco.tcl
# Data slew repair and threshold swaps on the finished database, at SS
# =============================================================================

source flow/open.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_stage final $cts(setup_corner)

# The resizer reroutes every net that it touches, and its detailed route
# crashed on the routed top, so the swaps are made here by hand. A faster
# threshold flavour keeps the footprint and every pin, so the wires stand.

# The sign-off run's own parasitics, since the flow's extraction timed the
# top's worst path 114 ps better than sign-off did
eco_read_parasitics $::env(FLOW_ECO_SPEF)

set eco_report $out_dir/${eco_stem}_report.txt
file delete $eco_report
tee -file $eco_report -append {report_worst_slack -max -digits 1}
tee -file $eco_report -append {report_tns -max -digits 1}

set db    [ord::get_db]
set block [ord::get_db_block]

# Drivers of pins over the slew target at SS get a stronger master. They
# change their footprint, so they are legalized before the new route.
set resized [eco_fix_slew $eco(slew_target) $eco(slew_rounds)]
puts "ECO: [llength $resized] drivers upsized for slew at SS"
eco_note_cells $resized

# Clock sinks, ahead of the swaps, which then time the new arrivals: pads
# in front of early memory clock pins, then splits of leaf nets with sinks
# over the clock slew target
if {[info exists eco(clock_pad_before)]} {
    set added [eco_pad_memory_clocks $eco(clock_pad_clock) $eco(clock_pad_before) $eco(clock_pad_master) \
                   $kit(macros)]
    puts "ECO: [llength $added] memory clock pins padded"
    eco_note_cells $added
}
if {[info exists eco(clock_slew_target)]} {
    set clone_after [expr {[info exists eco(clock_clone_after)] ? $eco(clock_clone_after) : ""}]
    set added [eco_fix_clock_slew $eco(clock_slew_target) $eco(clock_split_radius) $eco(clock_split_master) \
                   $clone_after]
    puts "ECO: [llength $added] clock leaf nets split for slew at SS"
    eco_note_cells $added
}

set swaps 0
for {set round 0} {$round < $eco(rounds)} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $eco(paths) \
                  -endpoint_path_count 1 -slack_max $eco(margin)]
    set swapped 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [eco_drives_clock $inst]} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
                continue
            }
            set master [$db findMaster $faster]
            if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
                $inst swapMaster $master
                incr swapped
            }
        }
    }
    incr swaps $swapped
    if {$swapped == 0} {
        break
    }
}
puts "ECO: $swaps threshold swaps"

# Paths still within the upsize margin get stronger cells. They change their
# footprint, so they are legalized before the new route.
set upsized [eco_upsize_paths $eco(upsize_margin) $eco(paths) $eco(upsize_rounds) $eco(upsize_tries)]
puts "ECO: [llength $upsized] cells upsized for timing at SS"
eco_note_cells $upsized

tee -file $eco_report -append {report_worst_slack -max -digits 1}
tee -file $eco_report -append {report_tns -max -digits 1}
tee -file $eco_report -append {report_worst_slack -min -digits 1}
tee -file $eco_report -append {report_check_types -max_slew -violators}

# The swapped database replaces the finished one, with its DEF and netlist
write_def $out_dir/final.def
write_verilog $out_dir/final.v
save_stage final $out_dir/final.sdc
