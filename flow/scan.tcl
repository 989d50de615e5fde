# =============================================================================
# scan.tcl
# Scan flop swap, lockup latches and chain stitching
# =============================================================================

source flow/open.tcl
open_stage place
set_dont_use $kit(dont_use)

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set partition [expr {$flow(blocks) eq {}}]
set scan_en   [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm scan_mode] getNet]

# The port that clocks every scanned register in shift
set shift_port [expr {$partition ? "core_clk" : "scan_clk"}]

# =============================================================================
# Procedures
# =============================================================================
proc plain_name {name} {
    string map {\\ {}} $name
}

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

# Walks a clock net back to its port and returns {tree port}. The tree is
# named after the first test mux, generating gate or inverter met; a gate
# whose test enable is scan_en belongs to the tree above it. Test muxes are
# followed on the input that scan_mode selects.
proc clock_source {net} {
    global scan_en test_mode
    set tree ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
                return [list [expr {$tree eq "" ? $port : $tree}] $port]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
            set pin A
        } elseif {[regexp {^INV} $cell]} {
            if {$tree eq ""} {
                set tree [$driver getName]
            }
            set pin A
        } elseif {[regexp {^ICG} $cell]} {
            if {$tree eq "" && [net_of $driver SE] ne $scan_en} {
                set tree [$driver getName]
            }
            set pin CLK
        } elseif {[regexp {^AO22} $cell]} {
            if {$tree eq ""} {
                set tree [$driver getName]
            }
            set pin [expr {[net_of $driver B2] eq $test_mode ? "B1" : "A1"}]
        } else {
            break
        }
        set net [net_of $driver $pin]
    }
    return [list $tree ""]
}

# The clock gate whose test enable is scan_en and which drives the net
# through buffers, or none
proc test_gate {net} {
    global scan_en
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[regexp {^ICG} $cell] && [net_of $driver SE] eq $scan_en} {
            return [plain_name [$driver getName]]
        }
        if {![regexp {^(BUF|HB)} $cell]} {
            return ""
        }
        set net [net_of $driver A]
    }
    return ""
}

# Orders units in bands, alternating direction band by band. The band height
# that gives the shortest path over n points spread on an area A is about
# sqrt(3 A / n).
proc serpentine {units northward} {
    global unit_x unit_y
    if {[llength $units] == 0} {
        return {}
    }
    set xs [lmap unit $units {set unit_x($unit)}]
    set ys [lmap unit $units {set unit_y($unit)}]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
    set band_height [expr {max(1.08, sqrt(3.0 * $area / [llength $units]))}]
    set keyed {}
    foreach unit $units {
        set band [expr {int(floor($unit_y($unit) / $band_height))}]
        lappend keyed [list $unit $band $unit_x($unit)]
    }
    set result {}
    set rows [lsort -integer -unique [lmap item $keyed {lindex $item 1}]]
    if {!$northward} {
        set rows [lreverse $rows]
    }
    set eastward 1
    foreach row $rows {
        set in_row [lsearch -all -inline -index 1 -integer $keyed $row]
        set in_row [lsort -real -index 2 [expr {$eastward ? "-increasing" : "-decreasing"}] $in_row]
        lappend result {*}[lmap item $in_row {lindex $item 0}]
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Orders units as serpentine does, one clock gate at a time. Flops behind
# different gates sit on leaves up to 60 ps apart, so a chain that hops
# between them needs a hold cell at nearly every link. Gates are taken by
# name, ungated units first, and the direction turns with each gate.
proc gated_serpentine {units northward} {
    global unit_gate
    set gates [lsort -unique [lmap unit $units {set unit_gate($unit)}]]
    set result {}
    foreach gate $gates {
        set members [lmap unit $units {
            if {$unit_gate($unit) ne $gate} continue
            set unit}]
        lappend result {*}[serpentine $members $northward]
        set northward [expr {!$northward}]
    }
    return $result
}

# Splits units, sorted west to east, into count groups of nearly equal
# flop count
proc split_by_x {units count} {
    global unit_x unit_flops
    set units [lsort -command {apply {{a b} {
        global unit_x
        expr {$unit_x($a) < $unit_x($b) ? -1 : ($unit_x($a) > $unit_x($b) ? 1 : 0)}
    }}} $units]
    set total 0
    foreach unit $units {
        incr total [llength $unit_flops($unit)]
    }
    set groups [lrepeat $count {}]
    set seen 0
    foreach unit $units {
        set index [expr {min($count - 1, int(double($seen) * $count / $total))}]
        lset groups $index [concat [lindex $groups $index] [list $unit]]
        incr seen [llength $unit_flops($unit)]
    }
    return $groups
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight]}
}

# =============================================================================
# Scan flop swap
# =============================================================================
# The twin keeps the drive of the flop that repair chose. SDFH gives
# QN = !(SE ? SI : D), so the function on QN is kept.
set excluded     {}
set scan_flops   {}
set area_added   0
set swapped      0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $cell -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
            error "SCAN: [$inst getName] is a $cell, which has no scan twin"
        }
        continue
    }
    set name [plain_name [$inst getName]]
    lassign [clock_source [net_of $inst CLK]] tree port
    if {$port ne $shift_port} {
        set reason [expr {$port eq "" ? "clock from no port" : "clocked from $port"}]
        lappend excluded [list $name $reason]
        continue
    }

    set raw_name [$inst getName]
    set nets     [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [net_of $inst $pin]
    }
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set area_added [expr {$area_added - [cell_area $inst]}]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $raw_name]
    $inst setOrient $orient
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en
    set area_added [expr {$area_added + [cell_area $inst]}]
    incr swapped

    set flop_inst($name) $inst
    set flop_tree($name) $tree
    set flop_gate($name) [test_gate [net_of $inst CLK]]
    set flop_x($name)    [expr {double($x) / $dbu}]
    set flop_y($name)    [expr {double($y) / $dbu}]
    lappend scan_flops $name
}
puts "SCAN: $swapped flops swapped to SDFH, [llength $excluded] left out"

# =============================================================================
# Synchronizer pairs
# =============================================================================
# A first stage (sync_cell meta, reset_sync chain[0]) travels with the flop
# that its output feeds, so that no chain ends on it. A chain ending there
# would put a shift path on the crossing's first stage.
proc following_flop {net} {
    global flop_inst
    set nets [list $net]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $cell]} {
                lappend nets [net_of $inst Y]
            } elseif {[regexp {^SDFH} $cell] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [plain_name [$inst getName]]
            }
        }
    }
    return $found
}

set paired {}
foreach name $scan_flops {
    if {![regexp {\.meta(\[\d+\])?_reg$|\.chain\[0\]_reg$} $name]} {
        continue
    }
    set seconds [following_flop [net_of $flop_inst($name) QN]]
    set second  [lindex $seconds 0]
    if {[llength $seconds] != 1 || $flop_tree($second) ne $flop_tree($name)} {
        error "SCAN: first stage $name has no single second stage on its tree ($seconds)"
    }
    set second_of($name) $second
    lappend paired $second
}

# One unit a flop, or a first stage and its second stage
set units {}
foreach name $scan_flops {
    if {$name in $paired} {
        continue
    }
    set unit_flops($name) [list $name]
    if {[info exists second_of($name)]} {
        lappend unit_flops($name) $second_of($name)
    }
    set unit_x($name)    $flop_x($name)
    set unit_y($name)    $flop_y($name)
    set unit_tree($name) $flop_tree($name)
    set unit_gate($name) $flop_gate($name)
    lappend units $name
}
puts "SCAN: [array size second_of] synchronizer first stages kept ahead of their second stage"

# =============================================================================
# Segments by tree and location
# =============================================================================
set chains $scan(chains)
set trees  [lsort -unique [lmap unit $units {set unit_tree($unit)}]]

if {$partition} {
    # The group tree comes first and the core_clk tree last, which ends
    # near the north edge beside scan_out. Inside each lane strip the group
    # segment runs south on its west half and back north on its east half.
    set first_trees [lsearch -all -inline -not -exact $trees $shift_port]
    set tree_order  [concat $first_trees [list $shift_port]]
    foreach tree $tree_order {
        set groups [split_by_x [lmap unit $units {
            if {$unit_tree($unit) ne $tree} continue
            set unit}] $chains]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set group [lindex $groups $chain]
            if {$tree eq $shift_port} {
                set ordered [gated_serpentine $group 1]
            } else {
                # Each gate's flops make one loop, south and back north, so
                # that the chain changes gate once a gate
                set ordered {}
                foreach gate [lsort -unique [lmap unit $group {set unit_gate($unit)}]] {
                    lassign [split_by_x [lmap unit $group {
                        if {$unit_gate($unit) ne $gate} continue
                        set unit}] 2] west east
                    lappend ordered {*}[serpentine $west 0] {*}[serpentine $east 1]
                }
            }
            lappend segments($chain) [list $tree $ordered]
        }
    }
} else {
    # Top chain 4g + k continues chain k of partition g. Top flops are
    # split west to east into one column a chain, since the partitions lie
    # west to east along the south edge, and each column runs north to the
    # scan_out pins. The tree that clocks the partitions comes first.
    set partitions [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $flow(blocks)} continue
        $inst getName}]]
    set group_tree [lindex [clock_source [net_of [$block findInst [lindex $partitions 0]] core_clk]] 0]
    set tree_order [concat [list $group_tree] [lsearch -all -inline -not -exact $trees $group_tree]]

    # A tree that the clock tree stage clocks ahead of the rest comes right
    # after the partition, so that no chain ends on it and each crossing
    # from it onto the later tree has its lockup.
    if {[info exists scan(early_trees)]} {
        set early [lmap tree $scan(early_trees) {
            if {$tree ni $tree_order} {
                error "SCAN: no tree $tree among $tree_order"
            }
            set tree}]
        set tree_order [concat $early [lmap tree $tree_order {if {$tree in $early} continue; set tree}]]
    }
    set groups [split_by_x $units $chains]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set group [lindex $groups $chain]
        foreach tree $tree_order {
            set ordered [gated_serpentine [lmap unit $group {
                if {$unit_tree($unit) ne $tree} continue
                set unit}] 1]
            if {[llength $ordered] > 0} {
                lappend segments($chain) [list $tree $ordered]
            }
        }
    }

    # Partition chain lengths
    set block_chains [file join [file dirname $out_dir] [lindex $flow(blocks) 0] scan_chains.json]
    set handle [open $block_chains]
    set text [read $handle]
    close $handle
    foreach {- index length} [regexp -all -inline {"index": (\d+), "length": (\d+)} $text] {
        set block_length($index) $length
    }
    set block_chain_count [array size block_length]
    if {$block_chain_count * [llength $partitions] != $chains} {
        error "SCAN: $block_chains gives $block_chain_count chains for [llength $partitions] partitions"
    }
}

# =============================================================================
# Stitching
# =============================================================================
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster [lindex $synth(buffer) 0]]
set lockups       {}
set tie_nets      {}

# Adds a negative-level latch clocked by the launching side's clock net and
# returns its output net
proc add_lockup {chain from_net clock_net near} {
    global block lockup_master lockups
    set index [llength $lockups]
    set name  "scan_lockup_${chain}_$index"
    set inst  [odb::dbInst_create $block $lockup_master $name]
    set out   [odb::dbNet_create $block ${name}_q]
    [$inst findITerm D]   connect $from_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm Q]   connect $out
    lassign [$near getOrigin] x y
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    lappend lockups $name
    return $out
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set elements {}
    set length   0

    # Chain head
    if {$partition} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set from    [$scan_in getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $from
        }
        set from_clock ""
    } else {
        set group  [expr {$chain / $block_chain_count}]
        set index  [expr {$chain % $block_chain_count}]
        set holder [$block findInst [lindex $partitions $group]]
        set from   [net_of $holder "scan_out\[$index\]"]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "group_scan_out_$chain"]
            [$holder findITerm "scan_out\[$index\]"] connect $from
        }
        set from_clock [net_of $holder core_clk]
        lappend elements [format {{"inst": "%s", "kind": "partition", "chain": %d, "length": %d}} \
            [plain_name [$holder getName]] $index $block_length($index)]
        incr length $block_length($index)
    }

    # Segments, a lockup ahead of each change of tree. The tree builder
    # hangs a lockup on a leaf of the launching tree near where it stands,
    # so with scan(lockup_at_launch) a lockup after a segment stands beside
    # that segment's last flop, amid its own tree's leaves. Set beside the
    # next flop, the lockups after the top's AXI segment shared one long
    # AXI leaf across the die (79 ps of clock slew at TT).
    #
    # With scan(lockup_between_gates) a lockup also stands at each change of
    # clock gate inside a tree. The partition's entry gates and lane gates
    # put their leaves up to 60 ps apart, and a link from an early leaf
    # into a late one missed hold after routing by the few ps that the
    # placement estimate had left above the hold stage's margin.
    set between_gates [expr {[info exists scan(lockup_between_gates)] && $scan(lockup_between_gates)}]
    set last ""
    set last_gate ""
    foreach segment $segments($chain) {
        lassign $segment tree ordered
        if {[llength $ordered] == 0} {
            continue
        }
        foreach unit $ordered {
            foreach name $unit_flops($unit) {
                set inst $flop_inst($name)
                if {$between_gates && $from_clock eq "" && $last ne "" && $flop_gate($name) ne $last_gate} {
                    set from_clock [net_of $last CLK]
                }
                if {$from_clock ne ""} {
                    set near $inst
                    if {$last ne "" && [info exists scan(lockup_at_launch)] && $scan(lockup_at_launch)} {
                        set near $last
                    }
                    set from [add_lockup $chain $from $from_clock $near]
                    lappend elements [format {{"inst": "%s", "kind": "lockup"}} [lindex $lockups end]]
                    set from_clock ""
                }
                [$inst findITerm SI] connect $from
                set from [net_of $inst QN]
                if {$from eq "NULL"} {
                    set from [odb::dbNet_create $block "scan_link_$name"]
                    [$inst findITerm QN] connect $from
                }
                lappend elements [format {{"inst": "%s", "kind": "flop"}} $name]
                incr length
                set last $inst
                set last_gate $flop_gate($name)
            }
        }
        set from_clock [net_of $inst CLK]
    }

    # The tie on scan_out gives way to the chain's last QN
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        lappend tie_nets $old_net
    }

    # A tie net that keeps other loads must lose the port's name, or the
    # netlist joins those loads to the port again.
    if {$old_net ne "NULL" && [$old_net getName] eq [$scan_out getName]} {
        $old_net rename "tie_net_$chain"
    }

    # A buffer drives the port, as at every other output
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    set area_added [expr {$area_added + [cell_area $buffer]}]

    set chain_length($chain)   $length
    set chain_elements($chain) $elements
}

# Tie cells left without a load
# Nets are taken by name, since the order in which cells are destroyed sets
# the ids that later stages reuse, and handles sort by address.
set ties_removed 0
foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm}]
    if {[llength $loads] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set area_added [expr {$area_added - [cell_area $inst]}]
            odb::dbInst_destroy $inst
            incr ties_removed
        }
        odb::dbNet_destroy $net
    }
}

# =============================================================================
# Legalization
# =============================================================================
# Every cell stays movable. With the other cells locked, the wider scan
# flops at the crowded north edge were pushed up to 38 um away.
detailed_placement
check_placement -verbose
global_connect

foreach lockup $lockups {
    set area_added [expr {$area_added + [cell_area [$block findInst $lockup]]}]
}

# =============================================================================
# Chain file and netlist
# =============================================================================
set handle [open $out_dir/scan_chains.json w]
puts $handle "\{\"level\": \"$level\", \"chains\": \["
for {set chain 0} {$chain < $chains} {incr chain} {
    set separator [expr {$chain < $chains - 1 ? "," : ""}]
    puts $handle "  \{\"index\": $chain, \"length\": $chain_length($chain),\
        \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
    puts $handle "   \"elements\": \[\n    [join $chain_elements($chain) ",\n    "]\]\}$separator"
}
puts $handle "\], \"excluded\": \["
puts $handle "    [join [lmap entry $excluded {format {{"inst": "%s", "reason": "%s"}} {*}$entry}] ",\n    "]\]\}"
close $handle

write_verilog $out_dir/scan.v

# =============================================================================
# Summary
# =============================================================================
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_design_area

puts "SCAN: chains of $level"
puts [format "SCAN: %-6s %8s" chain flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts [format "SCAN: %-6d %8d" $chain $chain_length($chain)]
}
puts "SCAN: lockup latches [llength $lockups]"
puts "SCAN: tie cells removed $ties_removed"
puts [format "SCAN: cell area added %.3f um2" [expr {double($area_added) / $dbu / $dbu}]]
puts "SCAN: registers left out of scan [llength $excluded]"
foreach entry $excluded {
    puts [format "SCAN:   %-48s %s" {*}$entry]
}

save_stage scan $out_dir/place.sdc
