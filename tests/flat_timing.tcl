# =============================================================================
# flat_timing.tcl
# Flat setup and hold across the hierarchy, one mode and corner
# =============================================================================

set mode       $::env(MODE)
set corner     $::env(CORNER)
set top_v      $::env(TOP_NETLIST)
set block_v    $::env(BLOCK_NETLIST)
set out_dir    $::env(OUT_DIR)
set dev        [expr {[info exists ::env(DEV)] && $::env(DEV) eq "1"}]
set sdc_dir    [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set mode_sdc   [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "$sdc_dir/thrasher_ed_$mode.sdc"}]
set partitions {u_group0 u_group1 u_group2 u_group3}
set tag        ${mode}_[string tolower $corner]

# A run that could not read, link or annotate exits with 2, a timing miss with 1.
proc give_up {message} {
    puts "flat_timing: $message"
    exit 2
}

# =============================================================================
# Libraries
# =============================================================================
source flow/kit.tcl
suppress_msg 1212
foreach lib [concat [kit_libs $corner] [kit_macro_libs]] {
    if {[catch {read_liberty $lib} result]} {
        give_up "cannot read $lib: $result"
    }
}

# =============================================================================
# Netlists and link
# =============================================================================
# The partition is linked from its own netlist, never from its abstract
# Liberty, so that its registers are timed in place.
foreach netlist [list $block_v $top_v] {
    if {![file readable $netlist]} {
        give_up "cannot read netlist $netlist"
    }
    if {[catch {read_verilog $netlist} result]} {
        give_up "cannot read $netlist: $result"
    }
}
if {[catch {link_design thrasher_ed} result] || !$result} {
    give_up "thrasher_ed does not link: $result"
}

# Tap cells have no Liberty view and link as empty boxes. Any other cell
# without a view is a broken link.
set physical_only {TAPCELL_ASAP7_75t_L FILLER* DECAP*}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [get_property $instance ref_name]
    set known 0
    foreach pattern $physical_only {
        set known [expr {$known || [string match $pattern $cell]}]
    }
    if {!$known} {
        lappend unlinked "[get_full_name $instance] ($cell)"
    }
}
if {[llength $unlinked]} {
    give_up "[llength $unlinked] instances have no Liberty view, such as [lrange $unlinked 0 4]"
}

foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "lane_group"} {
        give_up "$partition is not a lane_group instance"
    }
    if {![llength [get_cells -quiet $partition/*]]} {
        give_up "$partition has no cells, so its netlist was not linked"
    }
}

# =============================================================================
# Parasitics
# =============================================================================
# A net left without parasitics is timed as a bare pin load. The flow's
# SPEF leaves only port stubs unannotated, so a few are accepted.
set unannotated_limit 20

set top_spef   [expr {[info exists ::env(TOP_SPEF_$corner)]   ? $::env(TOP_SPEF_$corner)   : ""}]
set block_spef [expr {[info exists ::env(BLOCK_SPEF_$corner)] ? $::env(BLOCK_SPEF_$corner) : ""}]
set with_spef  [expr {$top_spef ne "" || $block_spef ne ""}]

if {!$with_spef && !$dev} {
    give_up "no SPEF for $corner: a sign-off run needs TOP_SPEF_$corner and BLOCK_SPEF_$corner (DEV=1 runs without)"
}
if {$with_spef} {
    foreach spef [list $top_spef $block_spef] {
        if {$spef eq "" || ![file readable $spef]} {
            give_up "cannot read SPEF '$spef' for $corner"
        }
    }
    if {[catch {read_spef $top_spef} result] || !$result} {
        give_up "cannot annotate $top_spef: $result"
    }
    foreach partition $partitions {
        if {[catch {read_spef -path $partition $block_spef} result] || !$result} {
            give_up "cannot annotate $partition from $block_spef: $result"
        }
    }

    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> found]} {
        give_up "no unannotated count in report_parasitic_annotation:\n$text"
    }
    regexp {Found (\d+) partially unannotated drivers} $text -> partial

    # A driver whose net has no load, such as a memory's unused read bit, has
    # nothing to annotate
    set unannotated 0
    set unloaded 0
    set listed 0
    set in_list 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set in_list 1
            continue
        }
        if {[regexp {^Found \d+ partially} $line]} {
            set in_list 0
            continue
        }
        set name [string trim $line]
        if {!$in_list || $name eq ""} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                           || [llength [get_ports -quiet -of_objects $net]] > 0)} {
            incr unannotated
        } else {
            incr unloaded
        }
    }
    if {$listed != $found} {
        give_up "listed $listed unannotated drivers where the report counts $found"
    }
    puts "flat_timing: $unannotated unannotated drivers with loads, $unloaded without, $partial partly annotated (limit $unannotated_limit)"
    if {$unannotated + $partial > $unannotated_limit} {
        puts $text
        give_up "SPEF leaves [expr {$unannotated + $partial}] drivers unannotated, over $unannotated_limit"
    }
}

# =============================================================================
# Constraints
# =============================================================================
# Clocks are propagated unless a development run on a placed netlist asks
# for ideal ones.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
if {!$::clock_tree_built && !$dev} {
    give_up "ideal clocks are for DEV=1 runs only"
}
if {![file readable $mode_sdc]} {
    give_up "cannot read $mode_sdc"
}
if {[catch {read_sdc $mode_sdc} result]} {
    give_up "cannot read $mode_sdc: $result"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as
# scan_en and scan_mode hold them in shift. Their SE is set to 0 here, which
# changes no arrival, so that the gated registers are timed.
if {$mode eq "shift"} {
    set test_enables {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend test_enables [get_pins [get_full_name $cell]/SE]
        }
    }
    set_case_analysis 0 $test_enables
}

# Partition crossings
# The partition's own constraints are not read here, as the top's clocks
# reach into every copy. Its crossing exceptions are repeated below on each
# copy, with the same reasons: synchronizer first stages, FIFO storage
# read after the synchronized pointer, and the lock offset qualified by the
# synchronized lock flag. Each keeps the bound of one fast period.
set crossing_bound 880.0
foreach partition $partitions {
    # The top bounds each group reset at the partition's pin, which is no
    # endpoint in a flat netlist, so the bound starts at the top's port.
    set reset_port [get_ports grp[string index $partition end]_rst_n]
    set_max_delay $crossing_bound -ignore_clock_latency -from $reset_port
    set_false_path -hold -from $reset_port

    set sync_inputs [get_pins [list \
        $partition/u_fifo.u_write_sync.meta*/D \
        $partition/u_fifo.u_read_sync.meta*/D \
        $partition/u_relock.u_sync.meta*/D \
        $partition/u_status.u_sync.meta*/D]]
    set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs

    set fifo_entries [get_cells $partition/u_fifo.u_storage.gen_entry*.data*_reg]
    set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries
    set_false_path -hold -from $fifo_entries

    set offset_source  [get_cells $partition/gen_lane*.u_channel.u_lock.lock_offset*_reg]
    set offset_capture [get_cells $partition/u_status.lane_offset*_reg]
    set_max_delay $crossing_bound -ignore_clock_latency -from $offset_source -to $offset_capture
    set_false_path -hold -from $offset_source -to $offset_capture
}

if {!$with_spef || !$::clock_tree_built} {
    puts "flat_timing: DEV run, [expr {$with_spef ? "" : "no SPEF, "}][expr {$::clock_tree_built ? "propagated" : "ideal"} ] clocks: these are not sign-off figures"
}

# The clock report reads the same design and stops here.
if {[info exists ::load_only] && $::load_only} {
    return
}

# =============================================================================
# Slack
# =============================================================================
# SS takes setup and hold, FF hold alone. Slack is kept in ns.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set report $out_dir/$tag.rpt
file delete $report
set fields(max) -
set fields(min) -
set tns(max) -
set failing 0

foreach side $checks {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set misses [sta::endpoint_violation_count $side]
    set fields($side) [format %.4f $worst]
    set tns($side) [format %.4f $total]
    incr failing $misses
    puts [format "flat_timing: %-5s %-2s %-5s worst %9.4f ns  tns %10.4f ns  failing endpoints %d" \
        $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $misses]

    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    if {$misses} {
        puts "flat_timing: worst misses of $mode $corner [expr {$side eq "max" ? "setup" : "hold"}]"
        report_checks -path_delay $side -group_path_count 10 -slack_max 0 -format end -digits 1
    }
}

# Partition scan inputs
# The partition's timing view times scan_in against grp_clk, which shift does
# not clock, so these paths are timed here through the partitions' netlists
# and listed apart.
if {$mode eq "shift"} {
    set scan_pins [get_pins [lmap partition $partitions {string cat $partition /scan_in*}]]
    foreach side $checks {
        set worst ""
        foreach end [find_timing_paths -through $scan_pins -path_delay $side \
                         -group_path_count 1000 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            give_up "no timed path through the partitions' scan inputs in $mode"
        }
        puts [format "flat_timing: %-5s %-2s %-5s through the partitions' scan inputs  worst %9.4f ns" \
            $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}

# =============================================================================
# Summary row
# =============================================================================
set row [join [list $mode $corner $fields(max) $fields(min) $tns(max) $failing \
    [expr {$with_spef ? "spef" : "no_spef"}] [expr {$::clock_tree_built ? "propagated" : "ideal"}]] ,]
set file [open $out_dir/$tag.csv w]
puts $file $row
close $file

if {$failing} {
    puts "flat_timing: $mode $corner misses at $failing endpoints"
    exit 1
}
puts "flat_timing: $mode $corner met"
exit 0
