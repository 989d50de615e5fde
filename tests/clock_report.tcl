# =============================================================================
# clock_report.tcl
# Clock insertion, skew and slew across the hierarchy
# =============================================================================

# Clock figures need propagated clocks, even on a placed netlist.
set ::env(CLOCK_TREE_BUILT) 1
set load_only 1

# Clock-path slew limits
# Every clock-path limit that the SDC sets, with -clock_path or on a clock
# alone, reaches sta through this command, so it is recorded on its way.
set clock_slew_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_from_sdc
proc ::sta::set_slew_limit_clk {args} {
    lassign $args clock rise_fall path_type min_max slew
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name  [sta::get_name $clock]
        set limit [sta::time_sta_ui $slew]
        if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
            dict set ::clock_slew_limits $name $limit
        }
    }
    ::sta::set_slew_limit_clk_from_sdc {*}$args
}

source tests/flat_timing.tcl

# =============================================================================
# Targets
# =============================================================================
# All in ps. The partition window is judged at SS, the corner its tree is
# built for, and only reported at the others.
set target(core_skew)          100.0
set target(core_insertion)     590.0
set target(group_skew)          80.0
set target(group_insertion)    300.0
set target(axi_insertion)      420.0
set target(partition_nominal)  110.0
set target(partition_window)    15.0

if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) ne ""} {
    puts "clock_report: targets from $::env(CLOCK_TARGETS)"
    source $::env(CLOCK_TARGETS)
}

set axi_gate     u_axi_clock.u_gate.u_icg
set group_mux    u_group_clock_mux.u_mux
set source_ports [dict create fast clk_a slow clk_b shift scan_clk]
set core_clock   [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set axi_clock    [expr {$mode eq "shift" ? "scan_clk" : "axi_clk"}]
set core_port    [dict get $source_ports $mode]

# =============================================================================
# Sinks
# =============================================================================
# Every register and macro clock pin is a sink. Clock gates pass the clock
# on and are no sinks.
proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {$time eq "" || abs($time) > 1e6} {
        return ""
    }
    return $time
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set sinks {}
set mixed {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    set clocks [clock_names $pin]
    if {[llength $clocks] > 1} {
        lappend mixed "[get_full_name $pin] ([join $clocks {, }])"
    }
    dict set sinks [get_full_name $pin] $clocks
}

# The pin's arrival would then belong to the latest of its clocks.
if {[llength $mixed]} {
    give_up "[llength $mixed] sinks see more than one clock, such as [lrange $mixed 0 3]"
}

# Clock pins reached from a tree pin through buffers, gates and muxes
proc fanout_sinks {root} {
    set found {}
    set queue [list $root]
    array set seen {}
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational}} {
                    continue
                }
                set next [$edge to_pin]
                set name [get_full_name $next]
                if {[info exists seen($name)]} {
                    continue
                }
                set seen($name) 1
                if {[dict exists $::sinks $name]} {
                    lappend found $name
                } else {
                    lappend queue $next
                }
            }
            $edges finish
        }
    }
    return $found
}

proc clock_sinks {clock} {
    set found {}
    dict for {name clocks} $::sinks {
        if {$clock in $clocks} {
            lappend found $name
        }
    }
    return $found
}

proc inside {partition names} {
    return [lsearch -all -inline -glob $names $partition/*]
}

proc without {names removed} {
    set kept {}
    foreach name $names {
        if {$name ni $removed} {
            lappend kept $name
        }
    }
    return $kept
}

# AXI clock divider
# The divider only drives the AXI gate's enable and is clocked beside the
# gate, ahead of the balanced tree, so it is left out of core_clk skew. It
# is found from the gate's enable rather than by name, because a renamed
# divider would otherwise slip into the skew unnoticed.
if {![llength [get_pins -quiet $axi_gate/ENA]]} {
    give_up "no AXI clock gate $axi_gate"
}
set divider_pins {}
foreach pin [get_fanin -to [get_pins $axi_gate/ENA] -startpoints_only -flat -trace_arcs all] {
    if {[dict exists $sinks [get_full_name $pin]]} {
        lappend divider_pins [get_full_name $pin]
    }
}
if {[llength $divider_pins] != 1} {
    give_up "the AXI gate's enable comes from [llength $divider_pins] registers ([join $divider_pins {, }]), where one divider is expected"
}
set divider_pin [lindex $divider_pins 0]
if {$core_clock ni [dict get $sinks $divider_pin]} {
    give_up "AXI divider $divider_pin is not clocked by $core_clock"
}
puts "clock_report: AXI divider $divider_pin"

# =============================================================================
# Measurement
# =============================================================================
# Insertion counts from the late (or early) arrival of the rising edge at the
# source pin to the late (or early) arrival at each sink. Skew is the spread
# of late arrivals, so the OCV derate does not count into it. Every sink must
# carry the clock of its row, since its arrival would otherwise be that of
# another clock.
set rows {}
set failures 0

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# With CLOCK_LATEST=N, the N latest and the N earliest sinks of each row
# of more than one sink, for tracing a row over its insertion or skew
# target. The table is the same with or without it.
proc latest_sinks {label names late start} {
    if {![info exists ::env(CLOCK_LATEST)] || $::env(CLOCK_LATEST) eq "" || [llength $names] < 2} {
        return
    }
    set pairs {}
    foreach name $names time $late {
        lappend pairs [list $name [expr {$time - $start}]]
    }
    set last [expr {$::env(CLOCK_LATEST) - 1}]
    foreach pair [lrange [lsort -real -decreasing -index 1 $pairs] 0 $last] {
        puts [format "clock_report: latest of %s: %s %.1f ps" $label {*}$pair]
    }
    foreach pair [lrange [lsort -real -increasing -index 1 $pairs] 0 $last] {
        puts [format "clock_report: earliest of %s: %s %.1f ps" $label {*}$pair]
    }
}

proc measure {clock label source names limits} {
    global rows failures
    set start_late  [arrival $source max]
    set start_early [arrival $source min]
    set late  {}
    set early {}
    set foreign {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$clock ni [clock_names $pin]} {
            lappend foreign $name
        }
        lappend late  [arrival $pin max]
        lappend early [arrival $pin min]
    }
    set count [llength $names]

    set early_min ""
    set late_min  ""
    set late_max  ""
    set skew      ""
    if {[llength $foreign]} {
        puts "clock_report: [llength $foreign] of the $label do not carry $clock, such as [lrange $foreign 0 2]"
        set status missing
    } elseif {!$count || $start_late eq "" || "" in $late || "" in $early} {
        set status missing
    } else {
        set early_min [expr {[tcl::mathfunc::min {*}$early] - $start_early}]
        set late_min  [expr {[tcl::mathfunc::min {*}$late] - $start_late}]
        set late_max  [expr {[tcl::mathfunc::max {*}$late] - $start_late}]
        latest_sinks $label $names $late $start_late
        set skew      [expr {$late_max - $late_min}]
        set status met
        dict for {kind limit} $limits {
            switch $kind {
                skew      { set over [expr {$skew > $limit}] }
                insertion { set over [expr {$late_max > $limit}] }
                window    { set over [expr {$late_max < [lindex $limit 0] || $late_max > [lindex $limit 1]}] }
                default   { error "unknown limit $kind" }
            }
            if {$over} {
                set status over
            }
        }
    }
    if {$status in {over missing}} {
        incr failures
    }
    if {![dict size $limits] && $status eq "met"} {
        set status report
    }

    set insertion_target -
    set skew_target -
    dict for {kind limit} $limits {
        switch $kind {
            skew      { set skew_target [format %g $limit] }
            insertion { set insertion_target [format %g $limit] }
            window    { set insertion_target "[format %g [lindex $limit 0]] to [format %g [lindex $limit 1]]" }
        }
    }
    lappend rows [list $clock $label [get_full_name $source] $count \
        [figure $early_min] [figure $late_min] [figure $late_max] [figure $skew] \
        $insertion_target $skew_target $status]
}

set core_port_pin [sta::find_pin $core_port]
set all_sinks     [clock_sinks $core_clock]

# Sinks by clock domain
# In shift scan_clk clocks every domain, and the domains are told apart by
# the tree pins that feed them. In the rate modes the AXI registers found
# below the gate must be exactly those of axi_clk.
set axi_sinks [fanout_sinks [get_pins $axi_gate/GCLK]]
if {$mode ne "shift"} {
    set by_clock  [lsort [clock_sinks axi_clk]]
    set by_gate   [lsort $axi_sinks]
    if {$by_clock ne $by_gate} {
        set apart {}
        foreach names [list [without $by_clock $by_gate] [without $by_gate $by_clock]] \
                where {"on axi_clk alone" "below the gate alone"} {
            if {[llength $names]} {
                lappend apart "[llength $names] $where, such as [lrange $names 0 2]"
            }
        }
        give_up "axi_clk reaches [llength $by_clock] sinks and the AXI gate feeds [llength $by_gate]: [join $apart {; }]"
    }
    set core_sinks [without $all_sinks [list $divider_pin]]
    foreach group {0 1 2 3} {
        set group_sinks($group) [clock_sinks grp${group}_clk]
    }
} else {
    set excluded  [concat $axi_sinks [list $divider_pin]]
    foreach group {0 1 2 3} {
        set group_sinks($group) [fanout_sinks [get_pins u_group$group/$group_mux/Y]]
        set excluded [concat $excluded $group_sinks($group)]
    }
    set core_sinks [without $all_sinks $excluded]
}

# Core, group and AXI clocks
# The core_clk insertion limit runs from either PLL pin, as the
# requirements' clock targets state it. In shift scan_clk comes from its own
# pin at the north edge, and its insertion is reported; the skew limit holds
# in every mode, since the same tree carries it.
set core_limits [dict create skew $target(core_skew)]
if {$mode ne "shift"} {
    dict set core_limits insertion $target(core_insertion)
}
measure $core_clock "every register and macro" $core_port_pin $core_sinks $core_limits

foreach group {0 1 2 3} {
    if {$mode ne "shift"} {
        measure grp${group}_clk "group $group registers" [sta::find_pin grp${group}_clk] $group_sinks($group) \
            [dict create skew $target(group_skew) insertion $target(group_insertion)]
    } else {
        measure scan_clk "group $group registers" $core_port_pin $group_sinks($group) {}
    }
}

measure $axi_clock "AXI registers" $core_port_pin $axi_sinks \
    [dict create insertion $target(axi_insertion)]
measure axi_clk_out "axi_clk_out pin" $core_port_pin [list axi_clk_out] \
    [dict create insertion $target(axi_insertion)]
measure $core_clock "AXI divider" $core_port_pin [list $divider_pin] {}

if {$mode eq "shift"} {
    measure scan_clk "all domains" $core_port_pin [without $all_sinks [list $divider_pin]] {}
}

# Partition core_clk trees
# The partition's insertion starts at the earliest leaf pin on its core_clk
# port net, the input of its own tree. The window is judged on the tree's
# insertion, the late arrival at its latest sink, which the top's balancing
# also counts at each partition pin. The earliest sink and the early figure,
# which carries the 5% early derate, are only reported.
set window [list [expr {$target(partition_nominal) - $target(partition_window)}] \
                 [expr {$target(partition_nominal) + $target(partition_window)}]]
foreach partition $partitions {
    set entry ""
    foreach pin [get_pins -quiet -of_objects [get_nets $partition/core_clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        set time [arrival $pin min]
        if {$time ne "" && ($entry eq "" || $time < [arrival $entry min])} {
            set entry $pin
        }
    }
    if {$entry eq ""} {
        give_up "no leaf pin on $partition/core_clk"
    }
    set limits [expr {$corner eq "SS" ? [dict create window $window] : {}}]
    measure $core_clock "$partition own tree" $entry [inside $partition $core_sinks] $limits
}

# =============================================================================
# Clock slew
# =============================================================================
# Every pin that carries a clock in this mode, from each clock's source
# through buffers, gates and muxes to the register and macro clock pins and
# the forwarded clock's port. A branch that case analysis stops carries no
# clock and is left out.
set tree_pins {}
set queue {}
foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
}
array set visited {}
while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lreplace $queue end end]
    set name [get_full_name $pin]
    if {[info exists visited($name)]} {
        continue
    }
    set visited($name) 1
    if {![llength [get_property $pin clocks]]} {
        continue
    }
    lappend tree_pins $pin
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} {
                lappend queue [$edge to_pin]
            }
        }
        $edges finish
    }
}
if {![llength $tree_pins]} {
    give_up "no pin carries a clock"
}

set slew(tree)      ""
set slew(tree_pin)  -
set slew(sink)      ""
set slew(sink_pin)  -
set slew_over       {}
foreach pin $tree_pins {
    set name [get_full_name $pin]
    set value ""
    foreach edge {rise fall} {
        set edge_slew [get_property $pin slew_max_$edge]
        if {$edge_slew ne "" && ($value eq "" || $edge_slew > $value)} {
            set value $edge_slew
        }
    }
    if {$value eq ""} {
        give_up "no slew at clock pin $name"
    }
    set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
    foreach group [lsort -unique [list tree $kind]] {
        if {$slew($group) eq "" || $value > $slew($group)} {
            set slew($group) $value
            set slew(${group}_pin) $name
        }
    }
    foreach clock [clock_names $pin] {
        if {[dict exists $clock_slew_limits $clock] && $value > [dict get $clock_slew_limits $clock]} {
            lappend slew_over [list $value $name $clock]
        }
    }
}

if {[dict size $clock_slew_limits]} {
    set limit_text [join [lmap {clock limit} $clock_slew_limits {format "%s %g" $clock $limit}] "; "]
} else {
    set limit_text "none in the SDC"
}
set slew_status [expr {[llength $slew_over] ? "over" : ([dict size $clock_slew_limits] ? "met" : "report")}]
set pins_over [llength [lsort -unique [lmap entry $slew_over {lindex $entry 1}]]]
if {$pins_over} {
    incr failures
    puts "clock_report: $mode $corner $pins_over clock pins over their slew limit, worst:"
    foreach entry [lrange [lsort -real -decreasing -index 0 $slew_over] 0 9] {
        lassign $entry value name clock
        puts [format "clock_report:   %8.1f ps  %s (%s, limit %g)" $value $name $clock [dict get $clock_slew_limits $clock]]
    }
}

# =============================================================================
# Table
# =============================================================================
set header {clock sinks source count early_ps late_min_ps late_max_ps skew_ps insertion_target skew_target result}
set format "%-12s %-26s %-34s %6s %8s %11s %11s %7s  %-16s %-11s %s"
puts "clock_report: $mode $corner"
puts [format $format {*}$header]
foreach row $rows {
    puts [format $format {*}$row]
}
puts [format "clock_report: %s %s slew over %d clock pins  worst %.1f ps at %s  worst register or macro clock pin %.1f ps at %s  limit %s  %s" \
    $mode $corner [llength $tree_pins] $slew(tree) $slew(tree_pin) $slew(sink) $slew(sink_pin) $limit_text $slew_status]

set file [open $out_dir/$tag.csv w]
foreach row $rows {
    puts $file [join [concat $mode $corner $row] ,]
}
close $file

set file [open $out_dir/${tag}_slew.csv w]
puts $file [join [list $mode $corner [llength $tree_pins] [figure $slew(tree)] $slew(tree_pin) \
    [figure $slew(sink)] $slew(sink_pin) $limit_text $pins_over $slew_status] ,]
close $file

if {$failures} {
    puts "clock_report: $mode $corner has $failures figures over target or missing"
    exit 1
}
puts "clock_report: $mode $corner met"
exit 0
