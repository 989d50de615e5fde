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
# copy, with the same reasons and the same rate modes: synchronizer first
# stages, FIFO storage read into the output registers after the
# synchronized pointer, and the lock offset qualified by the synchronized
# lock flag. Each keeps the bound of one fast period.
set crossing_bound 880.0
foreach partition $partitions {
    # The top bounds each group reset at the partition's pin, which is no
    # endpoint in a flat netlist, so the bound starts at the top's port.
    set reset_port [get_ports grp[string index $partition end]_rst_n]
    set_max_delay $crossing_bound -ignore_clock_latency -from $reset_port
    set_false_path -hold -from $reset_port

    if {$mode eq "shift"} {
        continue
    }

    set sync_inputs [get_pins [list \
        $partition/u_fifo.u_write_sync.meta*/D \
        $partition/u_fifo.u_read_sync.meta*/D \
        $partition/u_relock.u_sync.meta*/D \
        $partition/u_status.u_sync.meta*/D]]
    set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs

    set fifo_entries [get_cells $partition/u_fifo.u_storage.gen_entry*.data*_reg]
    set fifo_outputs [get_cells [list $partition/u_fifo.lane_word*_reg $partition/u_fifo.lane_marker*_reg]]
    set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to $fifo_outputs
    set_false_path -hold -from $fifo_entries -to $fifo_outputs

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
set misses(max) 0
set misses(min) 0

foreach side $checks {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set misses($side) [sta::endpoint_violation_count $side]
    set fields($side) [format %.4f $worst]
    set tns($side) [format %.4f $total]
    puts [format "flat_timing: %-5s %-2s %-5s worst %9.4f ns  tns %10.4f ns  failing endpoints %d" \
        $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $misses($side)]

    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report

    # Shift hold misses are listed by class below
    if {$misses($side) && !($mode eq "shift" && $side eq "min")} {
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
# Shift hold on scan data pins
# =============================================================================
# A scan flop whose SE is held at 1 loads SI, so hold on its D pin is a false
# path inside scan_clk. Such a pin is set apart only when sta shows SE at a
# constant 1 and the cell's next state ignores D at SE = 1. Any other pin
# stays judged.
set scan_hold -
set scan_misses -

# Liberty expression as a Tcl expression over the array value. Anything
# unexpected, such as a postfix ' or an implied AND, is left unproven.
proc liberty_expression {text} {
    set result ""
    set operand 0
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $text] {
        if {[regexp {^([A-Za-z_][A-Za-z0-9_]*|[01])$} $token]} {
            if {$operand} {
                error "implied AND in '$text'"
            }
            append result [expr {[string is integer $token] ? $token : "\$value($token)"}]
            set operand 1
            continue
        }
        switch -- $token {
            ! { append result "!" }
            * - & { append result " && " }
            + - | { append result " || " }
            ^ { append result " ^ " }
            ( { append result "(" }
            ) { append result ")" }
            default { error "'$token' in '$text'" }
        }
        set operand [expr {$token eq ")"}]
    }
    return $result
}

# Whether every output of the cell that follows its flop's state takes SI
# and ignores D once SE = 1. sta gives the output's function (IQN) and the
# cell's Liberty file, and the ff group's next_state is read from that file
# because sta keeps it out of Tcl.
proc loads_scan_input {cell} {
    set name [$cell name]
    if {[info exists ::loads_si($name)]} {
        return $::loads_si($name)
    }
    set ::loads_si($name) 0

    set file [get_property $cell filename]
    if {![info exists ::liberty_text($file)]} {
        set channel [open $file]
        if {[string match *.gz $file]} {
            zlib push gunzip $channel
        }
        set ::liberty_text($file) [read $channel]
        close $channel
    }
    set text $::liberty_text($file)
    if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text header]} {
        puts "flat_timing: no cell $name in $file"
        return 0
    }
    set body [string range $text [lindex $header 0] end]
    if {[regexp -indices {\n\s*cell\s*\(} [string range $body 1 end] next]} {
        set body [string range $body 0 [lindex $next 0]]
    }
    if {![regexp {\n\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $body -> state inverse group]
        || ![regexp {next_state\s*:\s*"([^"]+)"} $group -> next_state]} {
        puts "flat_timing: no ff next_state for $name in $file"
        return 0
    }

    set inputs {}
    set outputs {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        switch [sta::liberty_port_direction $port] {
            input { lappend inputs [$port name] }
            output { lappend outputs [list [$port name] [$port function]] }
        }
    }
    $ports finish
    if {"D" ni $inputs || "SE" ni $inputs || "SI" ni $inputs} {
        return 0
    }

    if {[catch {
        set next_expression [liberty_expression $next_state]
        set others [lsearch -all -inline -not -exact $inputs SE]
        set followers 0
        foreach output $outputs {
            lassign $output pin function
            if {![regexp "\\m($state|$inverse)\\M" $function]} {
                continue
            }
            incr followers
            set output_expression [liberty_expression $function]

            # Output after the edge, by SI, for every input with SE = 1
            array unset seen
            for {set pattern 0} {$pattern < (1 << [llength $others])} {incr pattern} {
                array unset value
                set value(SE) 1
                set bit 0
                foreach input $others {
                    set value($input) [expr {($pattern >> $bit) & 1}]
                    incr bit
                }
                set next [expr $next_expression]
                set value($state) $next
                set value($inverse) [expr {!$next}]
                lappend seen($value(SI)) [expr $output_expression]
            }
            foreach scan_input {0 1} {
                if {[llength [lsort -unique $seen($scan_input)]] != 1} {
                    error "$pin depends on more than SI"
                }
            }
            if {[lindex $seen(0) 0] == [lindex $seen(1) 0]} {
                error "$pin does not follow SI"
            }
        }
        if {!$followers} {
            error "no output follows $state"
        }
    } reason]} {
        puts "flat_timing: $name not shown to load SI at SE = 1: $reason"
        return 0
    }
    set ::loads_si($name) 1
    return 1
}

if {$mode eq "shift"} {
    set held(count) 0
    set held(worst) ""
    set held(failing) {}
    set judged(count) 0
    set judged(worst) ""
    set judged(failing) {}
    set judged(ranked) {}
    set scan_data_pins 0
    set se_open {}
    set cell_open {}

    foreach end [sta::endpoints] {
        set slack [get_property $end slack_min]
        if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
            continue
        }
        set slack [expr {[sta::time_ui_sta $slack] * 1e9}]

        set class judged
        if {![$end is_top_level_port] && [$end port_name] eq "D"} {
            set instance [$end instance]
            set cell [$instance liberty_cell]
            if {$cell ne "NULL" && [$cell find_liberty_port SE] ne "NULL" && [$cell find_liberty_port SI] ne "NULL"} {
                incr scan_data_pins
                set select [$instance find_pin SE]
                set level [expr {$select eq "NULL" ? "open" : [sta::pin_sim_logic_value $select]}]
                if {$level ne "1"} {
                    lappend se_open "[get_full_name $end] (SE $level)"
                } elseif {![loads_scan_input $cell]} {
                    lappend cell_open "[get_full_name $end] ([$cell name])"
                } else {
                    set class held
                }
            }
        }

        incr ${class}(count)
        if {[set ${class}(worst)] eq "" || $slack < [set ${class}(worst)]} {
            set ${class}(worst) $slack
        }
        if {$slack < 0} {
            lappend ${class}(failing) $end
        }
        if {$class eq "judged"} {
            lappend judged(ranked) [list $slack $end]
        }
    }

    if {[llength $held(failing)] + [llength $judged(failing)] != $misses(min)} {
        give_up "hold split counts [llength $held(failing)] + [llength $judged(failing)] failing endpoints where sta counts $misses(min)"
    }

    puts [format "flat_timing: %-5s %-2s %d scan D pins, %d shown to load SI, %d with SE not at 1, %d on cells not shown" \
        $mode $corner $scan_data_pins $held(count) [llength $se_open] [llength $cell_open]]
    foreach name [lrange [concat $se_open $cell_open] 0 2] {
        puts "flat_timing: still judged $name"
    }
    foreach class {held judged} label {"on scan D pins held by SE" "on every other endpoint"} \
            verdict {excluded judged} {
        set worst [set ${class}(worst)]
        puts [format "flat_timing: %-5s %-2s hold  %-26s worst %9s ns  failing endpoints %d (%s)" \
            $mode $corner $label [expr {$worst eq "" ? "-" : [format %.4f $worst]}] \
            [llength [set ${class}(failing)]] $verdict]
    }

    if {[llength $held(failing)]} {
        puts "flat_timing: worst excluded misses of $mode $corner hold"
        report_checks -path_delay min -to $held(failing) -group_path_count 5 -format end -digits 1
    }
    if {[llength $judged(failing)]} {
        puts "flat_timing: worst misses of $mode $corner hold"
        report_checks -path_delay min -to $judged(failing) -group_path_count 10 -format end -digits 1
    }
    if {$judged(count)} {
        set worst_ends [lmap entry [lrange [lsort -real -index 0 $judged(ranked)] 0 2] {lindex $entry 1}]
        set channel [open $report a]
        puts $channel "Worst hold paths on endpoints other than scan D pins held by SE"
        close $channel
        report_checks -path_delay min -to $worst_ends -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
    }

    set fields(min) [expr {$judged(worst) eq "" ? "-" : [format %.4f $judged(worst)]}]
    set misses(min) [llength $judged(failing)]
    set scan_hold [expr {$held(worst) eq "" ? "-" : [format %.4f $held(worst)]}]
    set scan_misses [llength $held(failing)]
}
set failing [expr {$misses(max) + $misses(min)}]

# =============================================================================
# Summary row
# =============================================================================
set row [join [list $mode $corner $fields(max) $fields(min) $tns(max) $failing \
    [expr {$with_spef ? "spef" : "no_spef"}] [expr {$::clock_tree_built ? "propagated" : "ideal"}] \
    $scan_hold $scan_misses] ,]
set file [open $out_dir/$tag.csv w]
puts $file $row
close $file

if {$failing} {
    puts "flat_timing: $mode $corner misses at $failing endpoints"
    exit 1
}
puts "flat_timing: $mode $corner met"
exit 0
