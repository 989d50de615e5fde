# =============================================================================
# balance.tcl
# core_clk skew balancing after the tree
# =============================================================================

# The tree builder pads the register tree and the clk_b branch with delay
# chains that it sizes from its own latency estimate, and leaves the
# registers behind clock gates up to 130 ps from the rest. Here the chains
# are shortened and the early leaves delayed, by the arrivals that timing
# gives with placement parasitics.

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# The input that a clock cell passes on, or nothing at the end of the tree
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [$inst findITerm A]
    }
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    return ""
}

# The buffer leaves the net, and its loads join its input net.
proc bypass {inst} {
    set source [[$inst findITerm A] getNet]
    set net    [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# A delay cell ahead of a clock input, placed at x y. Returns the new cell's
# input, so that cells can be chained.
proc insert_delay {input name net_name x y} {
    global block balance_master
    set buffer [odb::dbInst_create $block $balance_master $name]
    set net    [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# -----------------------------------------------------------------------------
# PLL branches
# -----------------------------------------------------------------------------
# The OR passes one PLL clock at a time, so no delay between the pins and
# the OR balances anything.
set removed 0
foreach pin {A B} {
    set net [[[$block findInst $cts(core_clock_or)] findITerm $pin] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst  [$driver getInst]
        set input [clock_input $inst]
        if {$input eq ""} {
            break
        }
        set upper [$input getNet]
        if {[string match delaybuf_* [$inst getName]]} {
            bypass $inst
            incr removed
        }
        set net $upper
    }
}
puts "balance: $removed delay buffers taken off the PLL branches"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Each round times every core_clk sink, a partition's pin with the planned
# insertion of its own tree, and takes the clock cells above it. A delay
# buffer comes out where its whole cone stays in the window, and a leaf
# whose cone is early gets delay cells ahead of it.
set low [expr {$cts(balance_max) - $cts(balance_skew)}]
set balance_master [[ord::get_db] findMaster $cts(balance_cell)]

# The memories are no registers to timing, so their clock pins are named.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(macros)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend memory_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set added 0
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    array unset cone_min
    array unset cone_max
    array unset parent
    set leaves {}
    set sinks 0
    set partition_sinks {}
    set partition_leaves {}
    set earliest 1e9
    set latest   -1e9
    foreach pin [concat [all_registers -clock_pins] $memory_clock_pins] {
        if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || abs($time) > 1e6} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set partition [expr {[[[$iterm getInst] getMaster] getName] in $flow(blocks)}]
        if {$partition} {
            set time [expr {$time + $cts(partition_insertion)}]
        }
        incr sinks
        set earliest [expr {min($earliest, $time)}]
        set latest   [expr {max($latest, $time)}]
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            continue
        }
        set name [[$driver getInst] getName]
        lappend leaves $name
        if {$partition} {
            lappend partition_sinks [list $iterm $time]
            lappend partition_leaves $name
        }
        while {$name ne ""} {
            set inst [$block findInst $name]
            if {[clock_input $inst] eq ""} {
                break
            }
            if {![info exists cone_min($name)] || $time < $cone_min($name)} {
                set cone_min($name) $time
            }
            if {![info exists cone_max($name)] || $time > $cone_max($name)} {
                set cone_max($name) $time
            }
            if {![info exists parent($name)]} {
                set upper [net_driver [[clock_input $inst] getNet]]
                set parent($name) [expr {$upper eq "" ? "" : [[$upper getInst] getName]}]
            }
            set name $parent($name)
        }
    }
    puts [format "balance: round %d  %d sinks  arrivals %.1f to %.1f ps" $round $sinks $earliest $latest]

    # Late cones lose one delay buffer a round, the outermost first. A
    # buffer above or below one already taken waits for the next round. A
    # cone that spreads wider than the window still loses the buffer, and
    # its early leaves are padded below.
    set changes 0
    set taken {}
    array unset below
    set by_lateness {}
    foreach name [array names cone_max delaybuf_*] {
        lappend by_lateness [list $name $cone_max($name)]
    }
    foreach entry [lsort -real -decreasing -index 1 $by_lateness] {
        set name [lindex $entry 0]
        set wide [expr {$cone_max($name) - $cone_min($name) > $cts(balance_skew)}]
        if {$cone_max($name) <= $cts(balance_max) || (!$wide && $cone_min($name) - $cts(balance_step) < $low)} {
            continue
        }
        set line {}
        for {set up $name} {$up ne ""} {set up $parent($up)} {
            lappend line $up
            if {![info exists parent($up)]} {
                break
            }
        }
        set clash [info exists below($name)]
        foreach other $taken {
            if {$other in $line} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        foreach other $line {
            set below($other) 1
        }
        lappend taken $name
        bypass [$block findInst $name]
        incr removed
        incr changes
    }

    # Early leaves get delay cells, short of pushing their cones out of the
    # window. A memory's own buffer is filled only to a lower floor, so that
    # the memory keeps some lead on the registers that launch its inputs.
    foreach name [lsort -unique $leaves] {
        set floor $low
        if {[string match clkbuf_memory_* $name] && [info exists cts(memory_floor)]} {
            set floor $cts(memory_floor)
        }
        if {$name in $taken || $name in $partition_leaves || ![info exists cone_min($name)] ||
            $cone_min($name) >= $floor} {
            continue
        }
        set short [expr {int(ceil(($floor - $cone_min($name)) / $cts(balance_step)))}]
        set room  [expr {int(floor(($cts(balance_max) - $cone_max($name)) / $cts(balance_step)))}]
        set count [expr {min($short, $room)}]
        set inst  [$block findInst $name]
        set input [clock_input $inst]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set input [insert_delay $input delaybuf_balance_$added delaybuf_balance_net_$added $x $y]
            incr added
            incr changes
        }
    }

    # A partition's pin gets its delay cells at the pin itself, up to its
    # own floor, since the builder hangs a partition amid its delay chains,
    # whose later sinks leave the leaf no room: group 0 came out 45 ps
    # ahead of the other partitions and was the earliest sink of the top.
    set partition_floor [expr {[info exists cts(partition_floor)] ? $cts(partition_floor) : $low}]
    foreach entry $partition_sinks {
        lassign $entry iterm time
        if {$time >= $partition_floor} {
            continue
        }
        set short [expr {int(ceil(($partition_floor - $time) / $cts(balance_step)))}]
        set room  [expr {int(floor(($cts(balance_max) - $time) / $cts(balance_step)))}]
        lassign [centre [$iterm getBBox]] x y
        set input $iterm
        for {set i 0} {$i < min($short, $room)} {incr i} {
            set input [insert_delay $input delaybuf_balance_$added delaybuf_balance_net_$added $x $y]
            incr added
            incr changes
        }
    }
    estimate_parasitics -placement

    # Drivers that the buffers taken out left over the slew target
    if {[info exists cts(drive_slew)]} {
        set sized [size_clock_drivers 1]
        if {$sized} {
            puts "balance: round $round  $sized clock drivers upsized"
        }
        incr changes $sized
    }
    if {$changes == 0} {
        break
    }
}
puts "balance: $removed delay buffers removed, $added added"
