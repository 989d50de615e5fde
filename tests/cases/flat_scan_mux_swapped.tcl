# =============================================================================
# flat_scan_mux_swapped.tcl
# Kit copy whose scan flops load D at SE = 1
# =============================================================================

lassign $argv flow_home target
set source_dir $flow_home/platforms/asap7/lib/NLDM
set target_dir $target/platforms/asap7/lib/NLDM
file delete -force $target
file mkdir $target_dir

# Every view is linked back except the sequential libraries, whose next
# state on every cell with an SE pin has D and SI swapped.
set swapped 0
foreach path [glob -directory $source_dir *] {
    set name [file tail $path]
    if {![string match asap7sc7p5t_SEQ_*.lib $name]} {
        file link -symbolic $target_dir/$name $path
        continue
    }

    set file [open $path]
    set text [read $file]
    close $file

    set result ""
    set start 0
    foreach match [regexp -all -inline -indices {next_state\s*:\s*"[^"]*\mSE\M[^"]*"} $text] {
        lassign $match first last
        set state [string range $text $first $last]
        append result [string range $text $start [expr {$first - 1}]]
        append result [string map {@ D} [regsub -all {\mD\M} [regsub -all {\mSI\M} $state @] SI]]
        set start [expr {$last + 1}]
        incr swapped
    }
    append result [string range $text $start end]

    set file [open $target_dir/$name w]
    puts -nonewline $file $result
    close $file
}

if {!$swapped} {
    puts stderr "flat_scan_mux_swapped: no next_state with SE under $source_dir"
    exit 1
}
puts "flat_scan_mux_swapped: D and SI swapped in $swapped next_state lines"
