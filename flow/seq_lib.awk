# =============================================================================
# seq_lib.awk
# Run-time SEQ Liberty without the clock-gate arc condition
# =============================================================================

# The gates' CLK to GCLK arcs carry 'when : "(ENA) + (!ENA * SE)"'. OpenSTA
# passes no edge through such an arc once SE is held at 1 by case analysis,
# so every register behind a test-enabled gate went untimed in shift. The
# condition is blanked on those arcs only, which is the copy that sign-off
# times with; the power groups keep theirs.
{
    if (previous ~ /timing_type : combinational_(rise|fall);/ && $0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/) {
        match($0, /^ */)
        print substr($0, 1, RLENGTH)
        blanked++
    } else {
        print
    }
    previous = $0
}

END {
    if (blanked == 0) {
        print "seq_lib.awk: no clock-gate arc condition found" > "/dev/stderr"
        exit 1
    }
}
