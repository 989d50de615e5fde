# =============================================================================
# views_sdc_faults.tcl
# Damaged copy of a level's hand-off constraints
# =============================================================================

# Usage: tclsh views_sdc_faults.tcl VIEWS_DIR BAD_DIR LEVEL
lassign $argv views_dir bad_dir level
file mkdir $bad_dir
foreach name [list $level.v ${level}_ss.spef ${level}_fast.sdc ${level}_slow.sdc] {
    file copy -force $views_dir/$name $bad_dir/$name
}

# -----------------------------------------------------------------------------
# fast: sources the sign-off helper
# -----------------------------------------------------------------------------
set stream [open $bad_dir/${level}_fast.sdc a]
puts $stream "source /opt/signoff/sdc.tcl"
close $stream

# -----------------------------------------------------------------------------
# slow: budgets against the ideal clock edge
# -----------------------------------------------------------------------------
# Without its reference pin a port delay counts from time zero, as it does
# when the budgets are evaluated before the clock tree is built.
set stream [open $bad_dir/${level}_slow.sdc]
set text [read $stream]
close $stream
set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
if {$count == 0} {
    error "views_sdc_faults.tcl: ${level}_slow.sdc has no reference pin to remove"
}
set stream [open $bad_dir/${level}_slow.sdc w]
puts -nonewline $stream $text
close $stream

# -----------------------------------------------------------------------------
# shift: not written
# -----------------------------------------------------------------------------
file delete -force $bad_dir/${level}_shift.sdc
