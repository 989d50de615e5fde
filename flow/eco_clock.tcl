# =============================================================================
# eco_clock.tcl
# Clock leaves split where a sink's clock slew is over the target, at TT
# =============================================================================
# The tree builder clusters a leaf's sinks over up to cts(cluster_diameter),
# and on some leaves the far sinks see more clock slew than sign-off allows
# at TT. Such a leaf keeps its nearer half; the half with the worst sink gets
# a second buffer of the same master, driven from the same net and placed
# among its sinks, so the leaf's depth in the tree stays the same. A leaf
# that feeds a partition's clock pin gets a stronger driver instead.

source flow/open.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_stage final TT

# The sign-off run's parasitics of the routed design; the wires that this
# session makes carry none.
eco_read_parasitics $::env(FLOW_ECO_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock sinks over the target
# -----------------------------------------------------------------------------
set sinks {}
foreach pin [all_registers -clock_pins] {
    lappend sinks $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

set leaves [dict create]
set over 0
set worst 0.0
foreach pin $sinks {
    set slew [eco_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $eco(clock_slew)} {
        continue
    }
    incr over
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [list $iterm $slew]
}
puts [format "ECO: clock: %d of %d sinks over %.1f ps at TT, worst %.1f ps, on %d nets" \
          $over [llength $sinks] $eco(clock_slew) $worst [dict size $leaves]]

# -----------------------------------------------------------------------------
# Splits
# -----------------------------------------------------------------------------
proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $iterms]
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

proc place_at {inst xy} {
    lassign $xy x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set changed {}
set split 0
set upsized 0
dict for {name entries} $leaves {
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "ECO: clock: $name has no driver, left as it is"
        continue
    }
    set buffer [$driver getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            lappend input $iterm
        }
    }
    set loads {}
    set to_block 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set to_block 1
        }
    }
    set is_buffer [string match BUF* [[$buffer getMaster] getName]]

    if {$to_block || [llength $loads] < 2} {
        # A partition's clock pin keeps its place in the balanced tree.
        set master [eco_stronger [$buffer getMaster]]
        if {!$is_buffer || $master eq "NULL"} {
            puts "ECO: clock: $name ([[$buffer getMaster] getName]) has no stronger master, left as it is"
            continue
        }
        puts "ECO: clock: $name driver [$buffer getName] [[$buffer getMaster] getName] -> [$master getName]"
        $buffer swapMaster $master
        lappend changed $buffer
        incr upsized
        continue
    }
    if {!$is_buffer || [llength $input] != 1} {
        puts "ECO: clock: $name is driven by [$buffer getName] ([[$buffer getMaster] getName]), left as it is"
        continue
    }

    # Halves along the longer side of the sinks' box
    set xs [lmap iterm $loads {expr {[[$iterm getBBox] xMin]}}]
    set ys [lmap iterm $loads {expr {[[$iterm getBBox] yMin]}}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set key [expr {$width >= $height ? 0 : 1}]
    set ordered {}
    foreach iterm $loads x $xs y $ys {
        lappend ordered [list [expr {$key == 0 ? $x : $y}] $iterm]
    }
    set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
    set half  [expr {[llength $ordered] / 2}]
    set lower [lrange $ordered 0 [expr {$half - 1}]]
    set upper [lrange $ordered $half end]

    # The half that holds the worst sink moves to the new buffer.
    set worst_iterm [lindex [lsort -real -decreasing -index 1 $entries] 0 0]
    if {$worst_iterm in $lower} {
        set moved $lower
        set kept  $upper
    } else {
        set moved $upper
        set kept  $lower
    }

    set new_name "clkbuf_eco_$split"
    set new_buffer [odb::dbInst_create $block [$buffer getMaster] $new_name]
    set new_net [odb::dbNet_create $block "clknet_eco_$split"]
    $new_net setSigType CLOCK
    foreach iterm [$new_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [[lindex $input 0] getNet]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        }
    }
    eco_note_nets [list [[lindex $input 0] getNet] $net]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $new_net
    }
    place_at $new_buffer [centroid $moved]
    place_at $buffer [centroid $kept]
    lappend changed $buffer $new_buffer
    puts "ECO: clock: $name split, [llength $moved] of [llength $loads] sinks to $new_name"
    incr split
}
puts "ECO: clock: $split leaves split, $upsized drivers upsized"

if {[llength $changed] == 0} {
    puts "ECO: clock: database unchanged"
    exit
}
eco_note_cells $changed

write_def $out_dir/final.def
write_verilog $out_dir/final.v
save_stage final $out_dir/final.sdc
