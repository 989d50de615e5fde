# =============================================================================
# place.tcl
# Global placement, repair and legalization at SS
# =============================================================================

source flow/open.tcl
open_stage pdn
set_dont_use $kit(dont_use)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Synthesis buffers are taken out so that the placer and the resizer see
# the logic itself.
remove_buffers
buffer_ports

# One tie cell for every constant pin, since synthesis leaves one for the
# whole level
foreach tie [list $synth(tie_low) $synth(tie_high)] {
    repair_tie_fanout -separation 0 [join $tie /]
}

# Clock control beside the PLL pins, so that the core_clk root and the AXI
# gate sit at the west end of the band and not where the placer pulls them
# among their loads. A fence made the placer diverge (GPL-0304), so the
# cells are set in the rows of that area, fixed while the placer runs and
# free for legalization after it.
set clock_cells {}
if {[info exists place(clock_area)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap value $place(clock_area) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
        foreach pattern $place(clock_cells) {
            if {[string match $pattern [$inst getName]]} {
                lappend clock_cells $inst
                break
            }
        }
    }
    set waiting $clock_cells
    foreach row [lsort -command {apply {{a b} {
        expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
        lassign [$row getOrigin] row_x row_y
        set box [$row getBBox]
        if {$row_y < $y0 || $row_y + [[$row getSite] getHeight] > $y1 || [$box xMax] < $x1 || $row_x > $x0} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {max($row_x, $row_x + int(ceil(double($x0 - $row_x) / $site)) * $site)}]
        while {[llength $waiting]} {
            set inst  [lindex $waiting 0]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $x1} {
                break
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width + 2 * $site}]
            set waiting [lrange $waiting 1 end]
        }
    }
    if {[llength $waiting]} {
        error "[llength $waiting] clock control cells do not fit in $place(clock_area)"
    }
    puts "clock control: [llength $clock_cells] cells set beside the PLL pins"
}

global_placement -timing_driven -density $place(density) \
    -pad_left $place(padding) -pad_right $place(padding)
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Repair at SS
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $place(setup_margin) -max_utilization $place(max_utilization)

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supplies by the grid's connection rules
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $out_dir/place_report.txt
file delete $report
proc report {args} {
    global report
    tee -file $report -append $args
}
report report_worst_slack -max -digits 1
report report_tns -max -digits 1
report report_design_area
report report_checks -path_delay max -group_path_count $place(report_paths) -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report report_check_types -max_slew -max_capacitance -max_fanout -violators
report check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

# Cells by threshold flavour
set block [ord::get_db_block]
array set flavour {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr flavour($vt)
    }
}
set handle [open $report a]
puts $handle [format "placed cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%)" $total \
    $flavour(L) $flavour(R) $flavour(SL) [expr {100.0 * $flavour(SL) / $total}]]
close $handle

# -----------------------------------------------------------------------------
# Picture and checkpoint
# -----------------------------------------------------------------------------
write_def $out_dir/place.def
set lefs [concat $kit(tech_lef) $kit(cell_lefs) [kit_macro_lefs] \
              [lmap name $flow(blocks) {string cat build/$name/$name.lef}]]
exec $::env(PYTHON_EXE) flow/render.py $out_dir/place.def $out_dir/place.png {*}$lefs

save_stage place $out_dir/pdn.sdc
