# =============================================================================
# finish.tcl
# Filler, supply connections and routed reports
# =============================================================================

source flow/open.tcl
set ::clock_tree_built 1
open_stage route $cts(corners)

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------
# Each threshold flavour needs its own filler, since a gap takes the implant
# of the cells beside it.
set fillers {}
foreach vt {L R SL} {
    foreach name $finish(fillers) {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
set report $out_dir/finish_report.txt
file delete $report
proc report {args} {
    global report
    tee -file $report -append $args
}
report report_worst_slack -max -digits 1
report report_tns -max -digits 1
report report_worst_slack -min -digits 1
report report_tns -min -digits 1
report report_design_area
report report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage final $out_dir/route.sdc
