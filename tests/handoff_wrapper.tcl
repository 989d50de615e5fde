# =============================================================================
# handoff_wrapper.tcl
# The top's timing model in a wrapper
# =============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set folder   $::env(HANDOFF_DIR)
set out_dir  $::env(OUT_DIR)
set top      thrasher_ed
set suffix   [string tolower $corner]
set tag      ${mode}_$suffix
set block    u_block

# The tolerance comes from mk/handoff.mk, which gives its reason.
set tolerance_ps $::env(WRAPPER_TOLERANCE_PS)

proc give_up {message} {
    global mode corner
    puts "handoff_wrapper: $mode $corner cannot run: $message"
    exit 2
}

proc need {file} {
    if {![file readable $file]} {
        give_up "no $file"
    }
    return $file
}

# =============================================================================
# Libraries
# =============================================================================
# Kit views give the drivers at the wrapper's ports
source flow/kit.tcl
suppress_msg 1212
foreach lib [kit_libs $corner] {
    if {[catch {read_liberty $lib} result]} {
        give_up "cannot read $lib: $result"
    }
}
set model [need $folder/${top}_${mode}_$suffix.lib]
if {[catch {read_liberty $model} result]} {
    give_up "cannot read $model: $result"
}
set cell [get_lib_cells -quiet ${top}_${mode}_$suffix/$top]
if {$cell eq ""} {
    give_up "$model holds no cell $top"
}

# =============================================================================
# Wrapper netlist
# =============================================================================
# One port of the wrapper for every pin of the model, joined by name
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set range ""
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
    lappend connections "    .$name\($name\)"
}
$ports finish

set wrapper $out_dir/${tag}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${top}_wrapper ([join [lmap line $connections {regsub {^\s*\.(\S+)\(.*$} $line {\1}}] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $top $block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream

if {[catch {read_verilog $wrapper} result]} {
    give_up "cannot read $wrapper: $result"
}
if {[catch {link_design ${top}_wrapper} result] || !$result} {
    give_up "the wrapper does not link: $result"
}

# =============================================================================
# Constraints
# =============================================================================
set insertion {}
set table [need $folder/${top}_insertion.csv]
set stream [open $table]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] row_mode row_corner clock pin early late
    if {$row_mode eq $mode && $row_corner eq $corner} {
        dict set insertion $clock [list $early $late]
    }
}
close $stream
if {![dict size $insertion]} {
    give_up "$table has no row for $mode at $corner"
}

set sdc_mode $mode
if {[catch {source tests/handoff_wrapper.sdc} result]} {
    give_up "tests/handoff_wrapper.sdc: $result"
}
set_operating_conditions -analysis_type on_chip_variation

# =============================================================================
# Port slacks against in-place timing
# =============================================================================
# Only ports with a budget at the pins are compared. Resets and, in the
# rate modes, scan inputs are asynchronous, and the in-place run bounds
# them on paths inside the block.
set flat_table [need $::env(FLAT_PORTS)]
set flat {}
set stream [open $flat_table]
while {[gets $stream line] >= 0} {
    lassign [split $line ,] row_mode row_corner port setup hold
    dict set flat $port [list $setup $hold]
}
close $stream

set groups [list \
    deserializer   $group_inputs \
    capture_input  $capture_input \
    capture_output $capture_output \
    axi_input      $axi_inputs \
    axi_output     $axi_outputs \
    scan_output    $scan_outputs]
if {$mode eq "shift"} {
    lappend groups group_clock [get_ports grp*_clk] scan_input [get_ports scan_in*]
}

# A port that reaches nothing in place must reach nothing in the wrapper.
set rows [open $out_dir/${tag}_wrapper.csv w]
puts $rows "mode,corner,group,port,check,in_place_ps,wrapper_ps,difference_ps"
set over 0
foreach {group ports} $groups {
    foreach port $ports {
        set name [get_full_name $port]
        set in_place_slacks [expr {[dict exists $flat $name] ? [dict get $flat $name] : {none none}}]
        foreach side {max min} check {setup hold} in_place $in_place_slacks {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e9} {
                set slack none
            }
            if {$slack eq "none" || $in_place eq "none"} {
                if {$slack ne $in_place} {
                    puts "handoff_wrapper: $mode $corner $name $check slack $slack in the wrapper, $in_place in place"
                    incr over
                }
                continue
            }
            set difference [expr {$slack - $in_place}]
            puts $rows [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f" $mode $corner $group $name $check $in_place \
                $slack $difference]
            if {abs($difference) > $tolerance_ps} {
                incr over
            }
            set key $group,$check
            if {![info exists spread($key)]} {
                set spread($key) [list $difference $difference $in_place $slack]
            }
            lassign $spread($key) low high flat_worst wrapper_worst
            set spread($key) [list [expr {min($low, $difference)}] [expr {max($high, $difference)}] \
                                  [expr {min($flat_worst, $in_place)}] [expr {min($wrapper_worst, $slack)}]]
        }
    }
}
close $rows

# Worst slack of each group and the spread of the differences, port by port
set summary [open $out_dir/${tag}_wrapper_summary.csv w]
puts $summary "mode,corner,group,check,in_place_worst_ps,wrapper_worst_ps,difference_low_ps,difference_high_ps"
set largest 0.0
foreach {group ports} $groups {
    foreach check {setup hold} {
        if {![info exists spread($group,$check)]} {
            continue
        }
        lassign $spread($group,$check) low high flat_worst wrapper_worst
        set largest [expr {max($largest, abs($low), abs($high))}]
        puts $summary [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $mode $corner $group $check $flat_worst \
            $wrapper_worst $low $high]
        puts [format "handoff_wrapper: %-5s %-2s %-14s %-5s worst in place %9.3f  wrapper %9.3f ps  difference %7.2f to %7.2f ps" \
            $mode $corner $group $check $flat_worst $wrapper_worst $low $high]
    }
}
close $summary

if {$over} {
    puts [format "handoff_wrapper: %s %s FAIL, %d port slacks differ by more than %.1f ps or lost their path" \
        $mode $corner $over $tolerance_ps]
    exit 1
}
puts [format "handoff_wrapper: %s %s PASS, every port slack within %.1f ps of in place (largest %.2f ps)" \
    $mode $corner $tolerance_ps $largest]
exit 0
