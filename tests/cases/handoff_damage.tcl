# =============================================================================
# handoff_damage.tcl
# Damaged copies of the hand-off folder
# =============================================================================

lassign $argv folder copy case other_netlist
set top thrasher_ed

# Unchanged files are linked
file delete -force $copy
file mkdir $copy
foreach name [glob -tails -directory $folder *] {
    if {$name ne "MANIFEST.txt"} {
        file link -symbolic $copy/$name [file normalize $folder/$name]
    }
}
set stream [open $folder/MANIFEST.txt]
set manifest [split [string trimright [read $stream] \n] \n]
close $stream

proc drop {name} {
    global copy manifest
    file delete $copy/$name
    set manifest [lsearch -all -inline -not -regexp $manifest "\\s$name\$"]
}

# The file is written in place of its link, and its manifest line follows,
# so that only the timing itself can find the damage.
proc replace {name text} {
    global copy manifest
    file delete $copy/$name
    set stream [open $copy/$name w]
    puts -nonewline $stream $text
    close $stream
    set sha [lindex [exec sha256sum $copy/$name] 0]
    set line [format "%s  %10d  %s" $sha [file size $copy/$name] $name]
    set at [lsearch -regexp $manifest "\\s$name\$"]
    set manifest [lreplace $manifest $at $at $line]
}

proc content {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

switch $case {
    missing_spef {
        drop ${top}_ff.spef
    }
    missing_mode {
        foreach name [glob -tails -directory $copy ${top}_shift_*.sdc] {
            drop $name
        }
    }
    other_netlist {
        replace $top.v [content $other_netlist]
    }
    corner_constraints {
        # The SS file's reference register is not the one nearest the mean
        # arrival at FF.
        replace ${top}_fast_ff.sdc [content $folder/${top}_fast_ss.sdc]
    }
    corner_insertion {
        # FF insertion in the rows of SS
        set rows {}
        foreach line [split [string trim [content $folder/${top}_insertion.csv]] \n] {
            lassign [split $line ,] mode corner
            if {$corner eq "FF"} {
                set fast($mode) [lrange [split $line ,] 4 5]
            }
            lappend rows $line
        }
        set text ""
        foreach line $rows {
            set fields [split $line ,]
            if {[lindex $fields 1] eq "SS"} {
                set fields [lreplace $fields 4 5 {*}$fast([lindex $fields 0])]
            }
            append text [join $fields ,] \n
        }
        replace ${top}_insertion.csv $text
    }
    default {
        puts stderr "handoff_damage: unknown case $case"
        exit 1
    }
}

set stream [open $copy/MANIFEST.txt w]
puts $stream [join $manifest \n]
close $stream
puts "handoff_damage: $case in $copy"
