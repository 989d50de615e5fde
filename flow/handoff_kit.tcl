# =============================================================================
# handoff_kit.tcl
# Kit sequential views for hand-off timing
# =============================================================================

lassign $argv library_dir out_dir
file mkdir $out_dir

# Each clock gate's enabled fall arc of CLK to GCLK loses its when
# condition. With it, OpenSTA cuts the gate whose SE is held at 1.
set condition {when : "(ENA) + (!ENA * SE)";}
set files [glob -nocomplain $library_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_*_nldm_*.lib]
if {![llength $files]} {
    puts stderr "handoff_kit: no sequential views in $library_dir"
    exit 1
}

foreach file $files {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream

    set dropped 0
    set previous ""
    set kept {}
    foreach line $lines {
        if {[string trim $line] eq $condition && [string trim $previous] eq "timing_type : combinational_fall;"} {
            regexp {^\s*} $line line
            incr dropped
        }
        lappend kept $line
        set previous $line
    }
    if {!$dropped} {
        puts stderr "handoff_kit: [file tail $file] has no clock gate arc under that condition"
        exit 1
    }

    set stream [open $out_dir/[file tail $file] w]
    puts -nonewline $stream [join $kept \n]
    close $stream
    puts "handoff_kit: [file tail $file], $dropped conditions dropped"
}
