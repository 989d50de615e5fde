# =============================================================================
# ir_missing_power_row.awk
# Power rows with the first scan flop left out
# =============================================================================

$2 ~ /^SDFH/ && !dropped {
    dropped = 1
    next
}

{
    print
}
