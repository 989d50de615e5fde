# =============================================================================
# hold_census.tcl
# Hold endpoints under a margin, by class
# =============================================================================

source flow/open.tcl
set ::clock_tree_built 1
set mode   $::env(CENSUS_MODE)
set corner $::env(CENSUS_CORNER)
set stage  $::env(CENSUS_STAGE)
set census $::env(CENSUS_OUT)
set tag    ${mode}_$corner

proc give_up {message} {
    puts "hold_census: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Database and libraries
# -----------------------------------------------------------------------------
set odb $out_dir/$stage.odb
if {![file readable $odb]} {
    give_up "cannot read $odb"
}
read_db $odb
if {[catch {read_libs $corner} result]} {
    give_up "cannot read the $corner libraries: $result"
}

# Every master with signal pins needs a timing view, or its paths vanish.
set block   [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set signal 0
    foreach mterm [$master getMTerms] {
        set signal [expr {$signal || [$mterm getSigType] in {SIGNAL CLOCK}}]
    }
    if {$signal && [get_lib_cells -quiet */$name] eq ""} {
        give_up "$name has no Liberty view at $corner"
    }
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set sdc $::env(FLOW_SDC_DIR)/${level}_$mode.sdc
if {![file readable $sdc]} {
    give_up "cannot read $sdc"
}
read_sdc $sdc
apply_layer_limits

set spef [expr {[info exists ::env(CENSUS_SPEF_$corner)] ? $::env(CENSUS_SPEF_$corner) : ""}]
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
} elseif {![file readable $spef]} {
    give_up "cannot read $spef"
} else {
    read_spef $spef
    set parasitics "the parasitics of ``$spef``"
}

set margin [expr {[info exists ::env(CENSUS_MARGIN)] && $::env(CENSUS_MARGIN) ne "" ?
                  $::env(CENSUS_MARGIN) : $cts(hold_margin)}]

# -----------------------------------------------------------------------------
# Hold cells in the database
# -----------------------------------------------------------------------------
set flow_cells 0
set eco_cells  0
set other_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_hold* $name]} {
        incr eco_cells
    } elseif {[string match hold* $name]} {
        incr flow_cells
    } elseif {[[$inst getMaster] getName] eq $eco(hold_cell)} {
        incr other_cells
    }
}

# -----------------------------------------------------------------------------
# Endpoint kind and unit
# -----------------------------------------------------------------------------
proc pin_kind {pin} {
    global kit flow
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$cell in $kit(macros)} {
        return "memory"
    }
    if {$cell in $flow(blocks)} {
        return "partition"
    }
    if {[string match ICG* $cell]} {
        return "clock-gate enable"
    }
    if {([string match DFF* $cell] || [string match SDF* $cell]) && $name in {D SI}} {
        return "flop $name"
    }
    if {[string match DHL* $cell] || [string match DLL* $cell]} {
        return "latch D"
    }
    return "other"
}

# Top-level instance of a pin (u_axi_slave), or top for the glue cells
proc unit {pin} {
    if {[get_property $pin is_port]} {
        return "port"
    }
    set unit [lindex [split [get_full_name [get_cells -of_objects $pin]] .] 0]
    return [expr {[string match u_* $unit] ? $unit : "top"}]
}

# -----------------------------------------------------------------------------
# Untimed endpoints
# -----------------------------------------------------------------------------
# Data inputs and output ports only. Memory outputs and clock pins are
# endpoints of the graph but take no hold check.
set endpoints 0
set untimed [dict create]
set untimed_file [open $census/${tag}_untimed.tsv w]
puts $untimed_file "kind\tendpoint"
foreach pin [sta::endpoints] {
    # is_clock reads the Liberty pin and fails on a port.
    if {[get_property $pin is_port]} {
        set data [expr {[get_property $pin direction] eq "output"}]
    } else {
        set data [expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]}]
    }
    if {!$data} {
        continue
    }
    incr endpoints
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || abs($slack) > 1e6} {
        set kind [pin_kind $pin]
        dict incr untimed $kind
        puts $untimed_file "$kind\t[get_full_name $pin]"
    }
}
close $untimed_file
set untimed_count [tcl::mathop::+ 0 {*}[dict values $untimed]]
if {$untimed_count == $endpoints} {
    give_up "none of $endpoints endpoints is timed for hold in $mode at $corner"
}

# -----------------------------------------------------------------------------
# Endpoints under the margin
# -----------------------------------------------------------------------------
proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# Path ends die with the next timing query, so each one's figures are
# taken first. The worst path of each endpoint is kept.
set shorts [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    if {$slack >= $margin || [dict exists $shorts $endpoint]} {
        continue
    }
    set capture_latency ""
    set capture_path [$end target_clk_path]
    if {![get_property $endpoint is_port] && $capture_path ne "NULL"} {
        set capture_latency [sta::time_sta_ui [expr {[$capture_path arrival] - [[$end target_clk_edge] time]}]]
    }
    dict set shorts $endpoint [list $slack [get_property $end startpoint] \
                                   [clock_name [get_property $end startpoint_clock]] \
                                   [clock_name [get_property $end endpoint_clock]] $capture_latency]
}

# Launch latency is the early arrival at the rising edge of the launching
# clock pin. The lockup latches open on the falling edge, whose latency
# differs from the rising one only by the tree's own rise and fall delays.
set tsv [open $census/$tag.tsv w]
puts $tsv [join {mode corner endpoint kind slack_ps needed_ps launch_clock capture_clock launch_unit
                 capture_unit launch_latency_ps capture_latency_ps skew_ps startpoint} \t]
set classes [dict create]
dict for {endpoint figures} $shorts {
    lassign $figures slack start launch_clock capture_clock capture_latency
    set launch_latency ""
    foreach edge [get_timing_edges -to $start] {
        set from [get_property $edge from_pin]
        if {[get_property $from is_clock]} {
            set launch_latency [get_property $from arrival_min_rise]
        }
    }
    set skew ""
    if {$launch_latency ne "" && $capture_latency ne ""} {
        set skew [expr {$capture_latency - $launch_latency}]
    }

    set key [list $launch_clock $capture_clock [pin_kind $endpoint] [unit $start] [unit $endpoint]]
    set needed [expr {$margin - $slack}]
    set line [list $mode $corner [get_full_name $endpoint] [lindex $key 2] [format %.1f $slack] \
                  [format %.1f $needed] {*}[lrange $key 0 1] {*}[lrange $key 3 4]]
    foreach value [list $launch_latency $capture_latency $skew] {
        lappend line [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts $tsv [join [lappend line [get_full_name $start]] \t]

    if {![dict exists $classes $key]} {
        dict set classes $key [dict create count 0 worst $slack sum 0.0 skews {}]
    }
    dict with classes $key {
        incr count
        set worst [expr {min($worst, $slack)}]
        set sum [expr {$sum + $needed}]
        if {$skew ne ""} {
            lappend skews $skew
        }
    }
}
close $tsv
set short [dict size $shorts]

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
source tests/rst.tcl

set rows {}
set total 0.0
foreach key [dict keys $classes] {
    dict with classes $key {
        set total [expr {$total + $sum}]
        set range "-"
        if {[llength $skews]} {
            set range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
        }
        lappend rows [list {*}$key $count [format %.1f $worst] [format %.1f $sum] \
                          [format %.1f [expr {$margin - $worst}]] $range]
    }
}
set rows [lsort -real -decreasing -index 7 $rows]
set class_table [rst_table {Launch Capture Kind From To Count "Worst slack" Needed Most Skew} $rows]

set untimed_rows {}
dict for {kind count} $untimed {
    lappend untimed_rows [list $kind $count]
}
set untimed_table [rst_table {Kind Endpoints} [lsort -integer -decreasing -index 1 $untimed_rows]]

# -----------------------------------------------------------------------------
# Section of the census document
# -----------------------------------------------------------------------------

set found [expr {$short == 0 ? "No endpoint lies" : $short == 1 ? "One endpoint lies" : "$short endpoints lie"}]
set title "Mode $mode at $corner"
set text [list $title [string repeat - [string length $title]] {}]
lappend text [paragraph "The census times ``$odb`` with ``$sdc`` and $parasitics. $found
    under the hold margin of [format %.1f $margin] ps, with [format %.1f $total] ps of delay needed
    in all. Each class below gives the number of endpoints, the worst slack, the delay needed to
    reach the margin in all and at most, and the range of skew, all in ps. Skew is the capture
    clock's arrival at its clock pin less the launch clock's at its own, as the path times them
    (late and early), before the reconvergence credit."] {}
if {$short} {
    lappend text $class_table {}
}
if {$untimed_count} {
    lappend text [paragraph "Of the $endpoints endpoints, $untimed_count take no hold check in this mode:"] {}
    lappend text $untimed_table {}
} else {
    lappend text "Each of the $endpoints endpoints takes a hold check in this mode." {}
}
lappend text [paragraph "The database holds [expr {$flow_cells + $eco_cells + $other_cells}] hold cells:
    $flow_cells from the flow's repair (named ``hold*``), $eco_cells from the ECO (named ``eco_hold*``)
    and $other_cells other instances of $eco(hold_cell)."] {}

set file [open $census/$tag.rst w]
puts $file [join $text \n]
close $file
puts [join $text \n]
puts "hold_census: $mode $corner $short endpoints under [format %.1f $margin] ps, [format %.1f $total] ps needed,\
    $untimed_count of $endpoints untimed"
