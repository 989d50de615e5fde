# =============================================================================
# scan_order.tcl
# Scan chains reordered by clock arrival after the tree
# =============================================================================

# The chains were stitched by location before the tree existed, so that a
# scan input often sat on a later leaf than the flop ahead of it, and over
# two thousand scan inputs took hold cells. Between two lockups every flop
# shares one tree, so each such segment is restitched from its latest leaf
# to its earliest, and by location inside a leaf. A synchronizer's first
# stage stays right ahead of the flop that it feeds.

set chain_file $out_dir/scan_chains.json

# A hop onto a clock later by more than this counts as late (ps)
set late_step 5.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan or data input that a chain net feeds next
proc chain_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDF* $master]) ||
            ($pin eq "D" && [string match "scan_lockup_*" [$inst getName]]) ||
            ($pin eq "A" && [string match "scan_out_buffer_*" [$inst getName]])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "scan_order: net [$net getName] feeds [llength $found] chain inputs"
    }
    return [lindex $found 0]
}

# The buffer or gate that drives a clock buffer's input, or the name itself
# at the top of the tree
proc upper_name {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return $name
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return $name
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
        return $name
    }
    return [[$driver getInst] getName]
}

proc output_net {inst} {
    global block
    set pin  [expr {[string match "scan_lockup_*" [$inst getName]] ? "Q" : "QN"}]
    set net  [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc clock_arrival {inst} {
    set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
        error "scan_order: [$inst getName] has no clock arrival"
    }
    return $time
}

# -----------------------------------------------------------------------------
# Chains as they stand
# -----------------------------------------------------------------------------
set stream [open $chain_file]
set chain_text [read $stream]
close $stream

set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flow(blocks)} continue
    $inst getName}]]
set block_chains [expr {$scan(chains) / [llength $partitions]}]

set moved 0
set hops_late_before 0
set hops_late_after  0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set holder [$block findInst [lindex $partitions [expr {$chain / $block_chains}]]]
    set net    [[$holder findITerm "scan_out\[[expr {$chain % $block_chains}]\]"] getNet]

    # Segments of flops between lockups, each with the net ahead of it and
    # the input after it
    set segments {}
    set flops    {}
    set head     $net
    while 1 {
        set load [chain_load $net]
        set inst [$load getInst]
        if {[string match "scan_out_buffer_*" [$inst getName]] || [string match "scan_lockup_*" [$inst getName]]} {
            lappend segments [list $head $flops $load]
            if {[string match "scan_out_buffer_*" [$inst getName]]} {
                break
            }
            set flops {}
            set net   [output_net $inst]
            set head  $net
            continue
        }
        lappend flops $inst
        set net [output_net $inst]
    }

    set order {}
    foreach segment $segments {
        lassign $segment head flops tail
        if {[llength $flops] < 2} {
            lappend order {*}$flops
            continue
        }

        # Units keep a synchronizer's first stage ahead of its second
        set units {}
        set unit  {}
        foreach inst $flops {
            lappend unit $inst
            if {![regexp {\.meta(\[\d+\])?_reg$|\.chain\[0\]_reg$} [$inst getName]]} {
                lappend units $unit
                set unit {}
            }
        }
        if {[llength $unit]} {
            lappend units $unit
        }

        # Leaves grouped under their parent and grandparent buffers, so that
        # most hops share the clock path up to a near branch and the OCV
        # derate of the paths apart stays small. Groups and leaves run from
        # latest to earliest, and inside a leaf by location.
        set leaf_units {}
        set leaf_time  {}
        set previous   ""
        foreach unit $units {
            set last    [lindex $unit end]
            set arrival [clock_arrival $last]
            if {$previous ne "" && $arrival > $previous + $late_step} {
                incr hops_late_before
            }
            set previous $arrival
            set leaf [[driver_of [[$last findITerm CLK] getNet]] getInst]
            dict lappend leaf_units [$leaf getName] $unit
            dict set leaf_time [$leaf getName] \
                [expr {[dict exists $leaf_time [$leaf getName]] ? max([dict get $leaf_time [$leaf getName]], $arrival) : $arrival}]
        }
        set rows {}
        foreach {name time} $leaf_time {
            set branch [upper_name $name]
            lappend rows [list $name $branch [upper_name $branch] $time]
        }
        foreach level {2 1} {
            set latest {}
            foreach row $rows {
                set key [lindex $row $level]
                if {![dict exists $latest $key] || [dict get $latest $key] < [lindex $row 3]} {
                    dict set latest $key [lindex $row 3]
                }
            }
            set rows [lmap row $rows {lappend row [dict get $latest [lindex $row $level]]}]
        }
        # rows: leaf parent grandparent leaf_time grandparent_time parent_time
        set rows [lsort -real -decreasing -index 3 $rows]
        set rows [lsort -dictionary -index 1 $rows]
        set rows [lsort -real -decreasing -index 5 $rows]
        set rows [lsort -dictionary -index 2 $rows]
        set rows [lsort -real -decreasing -index 4 $rows]
        set ordered {}
        foreach row $rows {
            set inside [lmap unit [dict get $leaf_units [lindex $row 0]] {
                lassign [[lindex $unit 0] getLocation] x y
                list $unit $y $x}]
            foreach item [lsort -real -index 1 [lsort -real -index 2 $inside]] {
                lappend ordered {*}[lindex $item 0]
            }
        }

        # Restitch
        set net $head
        set previous ""
        foreach inst $ordered {
            set input [$inst findITerm SI]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
                incr moved
            }
            if {$previous ne "" && [clock_arrival $inst] > $previous + $late_step} {
                incr hops_late_after
            }
            set previous [clock_arrival $inst]
            set net [output_net $inst]
        }
        if {[$tail getNet] ne $net} {
            $tail disconnect
            $tail connect $net
        }
        lappend order {*}$ordered
    }
    set chain_order($chain) $order
}
puts "scan_order: $moved scan inputs restitched, hops onto a clock over $late_step ps later: $hops_late_before before, $hops_late_after after"

# -----------------------------------------------------------------------------
# Lockups ahead of an earlier tree
# -----------------------------------------------------------------------------
# A lockup guards hold where the next flop is clocked after the one ahead
# of it. Ahead of a tree that the clock stage put well before the other,
# it guards nothing and only leaves half a cycle for setup in the rate
# modes, so it goes and the chain runs straight on.
set bypassed {}
foreach lockup [$block getInsts] {
    if {![string match "scan_lockup_*" [$lockup getName]]} {
        continue
    }
    set launch [get_property [get_pins [$lockup getName]/CLK] arrival_max_rise]
    set output [[$lockup findITerm Q] getNet]
    set loads  [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm}]
    set latest -1e9
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] eq "NULL" || [string match "scan_lockup_*" [$inst getName]]} {
            set latest 1e9
            continue
        }
        set latest [expr {max($latest, [clock_arrival $inst])}]
    }
    if {$launch - $latest < $cts(lockup_lead)} {
        continue
    }
    set input [[$lockup findITerm D] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    lappend bypassed [$lockup getName]
    odb::dbInst_destroy $lockup
    odb::dbNet_destroy $output
}
puts "scan_order: [llength $bypassed] lockups taken out ahead of an earlier tree"

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
# The flops of each chain are listed again in their new order. Partition
# and lockup entries keep their places, since no segment crosses them, and
# the lockups taken out leave the list.
set lines [split $chain_text \n]
set chain -1
set result {}
foreach line $lines {
    if {[regexp {"index": (\d+),} $line -> index]} {
        set chain $index
        set next  0
    }
    if {[regexp {^\s*\{"inst": "([^"]*)", "kind": "lockup"\},?$} $line -> name] && $name in $bypassed} {
        continue
    }
    if {[regexp {^(\s*)\{"inst": "[^"]*", "kind": "flop"\}(,?)$} $line -> indent comma]} {
        set inst [lindex $chain_order($chain) $next]
        incr next
        set line [format {%s{"inst": "%s", "kind": "flop"}%s} $indent [string map {\\ {}} [$inst getName]] $comma]
    }
    lappend result $line
}
set stream [open $chain_file w]
puts -nonewline $stream [join $result \n]
close $stream
