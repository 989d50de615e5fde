# =============================================================================
# flat_shift_no_scan_en.sdc
# Early group data with scan_en left free
# =============================================================================

source tests/cases/flat_shift_early_data.sdc

unset_case_analysis [get_ports scan_en]
