# =============================================================================
# eco_hold_endpoints.tcl
# Hold endpoints that the incremental ECO takes
# =============================================================================

if {$argc != 2} {
    puts stderr "usage: tclsh tests/eco_hold_endpoints.tcl REPORT MARGIN_PS"
    exit 2
}
lassign $argv report margin
source flow/eco_hold_report.tcl

if {[catch {signoff_short_endpoints $report $margin} names]} {
    puts "eco_hold_endpoints: FAIL: $names"
    exit 1
}
foreach name $names {
    puts $name
}
