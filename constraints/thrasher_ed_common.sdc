# =============================================================================
# thrasher_ed_common.sdc
# Top-level constraints shared by the three modes
# =============================================================================

# The mode file sets sdc_mode to fast, slow or shift before sourcing this one.
set core_period    [expr {$sdc_mode eq "slow" ? 1241.21 : 888.88}]
set axi_period     [expr {2 * $core_period}]
set scan_period    5000.0
set crossing_bound 880.0

set clock_control  u_clock_control
set axi_gate       u_axi_clock.u_gate.u_icg

# =============================================================================
# Port groups
# =============================================================================
set clock_ports    [get_ports {clk_a clk_b grp*_clk scan_clk}]
set reset_ports    [get_ports {core_rst_n axi_rst_n grp*_rst_n}]
set group_inputs   [get_ports grp*_data*]
set axi_inputs     [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready \
                               axi_araddr* axi_arvalid axi_rready}]
set axi_outputs    [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* \
                               axi_rresp* axi_rvalid}]
set capture_input  [get_ports cap_ready]
set capture_output [get_ports {cap_valid cap_data*}]
set scan_inputs    [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs   [get_ports scan_out*]

# =============================================================================
# PLL clocks
# =============================================================================
create_clock -name clk_a -period 888.88  [get_ports clk_a]
create_clock -name clk_b -period 1241.21 [get_ports clk_b]

# =============================================================================
# Core and AXI clocks
# =============================================================================
if {$sdc_mode ne "shift"} {
    # Scan is off in both rate modes
    set_case_analysis 0 [get_ports {scan_mode scan_en}]

    if {$sdc_mode eq "fast"} {
        set core_source clk_a
        set idle_gate   $clock_control.u_gate_b.u_icg
    } else {
        set core_source clk_b
        set idle_gate   $clock_control.u_gate_a.u_icg
    }

    # The clock control holds the other PLL's gate closed while this rate
    # runs, so the mux is not live and core_clk has one source.
    set_case_analysis 0 [get_pins $idle_gate/ENA]

    # One generated clock per mode on the OR output, so that the tree builder
    # never sees two clocks on one pin (CTS-0114).
    create_generated_clock -name core_clk -source [get_ports $core_source] -divide_by 1 \
        [get_pins $clock_control.u_or.u_or/Y]

    # The divider on the gate's enable passes every other core_clk pulse,
    # which are edges 1, 2 and 5 of the master.
    create_generated_clock -name axi_clk -source [get_pins $axi_gate/CLK] -master_clock core_clk \
        -edges {1 2 5} [get_pins $axi_gate/GCLK]

    # Forwarded AXI clock, the fabric's reference
    create_generated_clock -name axi_clk_out -source [get_pins $axi_gate/GCLK] -master_clock axi_clk \
        -divide_by 1 [get_ports axi_clk_out]
}

# =============================================================================
# Deserializer word clocks
# =============================================================================
if {$sdc_mode ne "shift"} {
    foreach group {0 1 2 3} {
        create_clock -name grp${group}_clk -period $core_period [get_ports grp${group}_clk]
    }
}

# =============================================================================
# Scan clock
# =============================================================================
if {$sdc_mode eq "shift"} {
    # Shift selects scan_clk at every test mux and opens every clock gate
    set_case_analysis 1 [get_ports {scan_mode scan_en}]

    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

    # The AXI gate's test enable is scan_mode, so the forwarded clock
    # carries scan_clk in this mode.
    create_generated_clock -name axi_clk_out -source [get_ports scan_clk] -divide_by 1 \
        [get_ports axi_clk_out]
}

# =============================================================================
# Uncertainty, propagation and derates
# =============================================================================
# Setup margin is 3% of each period, rounded up to 0.01 ps
set clock_periods [dict create clk_a 888.88 clk_b 1241.21]
if {$sdc_mode ne "shift"} {
    dict set clock_periods core_clk    $core_period
    dict set clock_periods axi_clk     $axi_period
    dict set clock_periods axi_clk_out $axi_period
    foreach group {0 1 2 3} {
        dict set clock_periods grp${group}_clk $core_period
    }
} else {
    dict set clock_periods scan_clk    $scan_period
    dict set clock_periods axi_clk_out $scan_period
}
dict for {clock period} $clock_periods {
    set_clock_uncertainty -setup [expr {ceil(3.0 * $period) / 100.0}] [get_clocks $clock]
    set_clock_uncertainty -hold  8.0 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they carry twice the OCV
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128}]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [concat $reset_ports $group_inputs $axi_inputs $capture_input $scan_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Deserializer groups
# =============================================================================
# Timed at the pins against each group's own word clock
if {$sdc_mode ne "shift"} {
    foreach group {0 1 2 3} {
        set_input_delay -clock grp${group}_clk -min 250 [get_ports grp${group}_data*]
        set_input_delay -clock grp${group}_clk -max 400 [get_ports grp${group}_data*]
    }
}

# =============================================================================
# Capture stream
# =============================================================================
if {$sdc_mode ne "shift"} {
    set core_outside [at_mean_arrival core_clk]
    set_input_delay  {*}$core_outside -min 0   $capture_input
    set_input_delay  {*}$core_outside -max 400 $capture_input
    set_output_delay {*}$core_outside -min 0   $capture_output
    set_output_delay {*}$core_outside -max 400 $capture_output
}

# =============================================================================
# AXI4-Lite
# =============================================================================
# Half the AXI period outside, against the forwarded clock at its pin
if {$sdc_mode ne "shift"} {
    set axi_outside [expr {0.5 * $axi_period}]
    set_input_delay  -clock axi_clk_out -min 0            $axi_inputs
    set_input_delay  -clock axi_clk_out -max $axi_outside $axi_inputs
    set_output_delay -clock axi_clk_out -min 0            $axi_outputs
    set_output_delay -clock axi_clk_out -max $axi_outside $axi_outputs
}

# =============================================================================
# Scan ports
# =============================================================================
# scan_en is 0 in the rate modes, so the scan outputs get a plain core_clk
# budget there. In shift every functional and scan port gets half the scan
# period outside, the idle group clock pins included.
if {$sdc_mode ne "shift"} {
    set scan_budget [expr {0.5 * $core_period}]
    set_output_delay {*}$core_outside -min 0            $scan_outputs
    set_output_delay {*}$core_outside -max $scan_budget $scan_outputs

    # Each scan input reaches only the scan input of a partition's first
    # group-clock flop, which scan_en = 0 keeps from capturing it. The input
    # is taken as asynchronous, with a bound and no hold check.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
} else {
    set scan_outside [at_mean_arrival scan_clk]
    set scan_budget  [expr {0.5 * $scan_period}]
    set shift_inputs [concat [get_ports grp*_clk] $group_inputs $capture_input $scan_inputs]
    set shift_output [concat $capture_output $scan_outputs]
    set_input_delay  {*}$scan_outside -min 0            $shift_inputs
    set_input_delay  {*}$scan_outside -max $scan_budget $shift_inputs
    set_output_delay {*}$scan_outside -min 0            $shift_output
    set_output_delay {*}$scan_outside -max $scan_budget $shift_output

    # The fabric runs on the forwarded clock, which carries scan_clk here,
    # and the AXI registers sit on their own tree well ahead of the core's
    set_input_delay  -clock axi_clk_out -min 0            $axi_inputs
    set_input_delay  -clock axi_clk_out -max $scan_budget $axi_inputs
    set_output_delay -clock axi_clk_out -min 0            $axi_outputs
    set_output_delay -clock axi_clk_out -max $scan_budget $axi_outputs
}

# =============================================================================
# Resets
# =============================================================================
# core_rst_n and axi_rst_n are asynchronous and reach only the first stage of
# reset synchronizers. Bound the wire to one fast period and skip hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Each group reset is asynchronous too and goes straight to its partition's
# reset synchronizer. The partition's pin is the bounded end.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_group*/grp_rst_n]
set_false_path -hold -to [get_pins u_group*/grp_rst_n]

# =============================================================================
# Clock control crossings
# =============================================================================
# The rate select and each source's enable cross between clk_a, clk_b and
# core_clk through two-flop synchronizers. Bound the path into the first
# stage and skip its hold check wherever the two clocks come from different
# sources. In a rate mode core_clk is generated from one PLL, so only the
# crossings with the idle PLL's clock are excepted, and those with the
# running PLL's own clock are timed as usual. The stages on clk_a and clk_b
# stay out of scan, so in shift each crossing lies between scan_clk and a
# PLL clock.
set clock_sync_inputs [get_pins [list \
    $clock_control.u_sync_a.meta*/D \
    $clock_control.u_sync_b.meta*/D \
    $clock_control.u_sync_status.meta*/D]]
if {$sdc_mode eq "shift"} {
    set_max_delay $crossing_bound -ignore_clock_latency -to $clock_sync_inputs
    set_false_path -hold -to $clock_sync_inputs
} else {
    set idle_source [expr {$core_source eq "clk_a" ? "clk_b" : "clk_a"}]
    set idle_stage  [get_pins $clock_control.u_sync_[string index $idle_source end].meta*/D]
    set_max_delay $crossing_bound -ignore_clock_latency -to $idle_stage
    set_false_path -hold -to $idle_stage
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $idle_source] -to $clock_sync_inputs
    set_false_path -hold -from [get_clocks $idle_source] -to $clock_sync_inputs
}

# =============================================================================
# AXI slave to register file
# =============================================================================
# The register file registers request once before it loads the request
# fields, so a field launched by an axi_clk edge is never loaded at the
# core_clk edge of the same instant, which the tree delivers after it. Its
# hold check moves one core cycle earlier; setup stays single-cycle. The
# register file's assertion a_request_fields_held checks in every bench run
# that the fields never change at an edge that loads them. In shift
# scan_en selects the scan inputs, so these D pins capture nothing.
set request_fields [get_cells {u_axi_slave.request_write_reg u_axi_slave.request_address* \
                                   u_axi_slave.request_wdata* u_axi_slave.request_wstrb*}]
set_multicycle_path -hold 1 -from $request_fields -to [get_cells u_register_file.*]
