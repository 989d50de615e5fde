# =============================================================================
# handoff_wrapper.sdc
# Neighbour budgets around the top's timing model
# =============================================================================

# The wrapper script sets sdc_mode, the model instance block and the
# insertion dict, {early late} in ps at the block's reference register.
set core_period [expr {$sdc_mode eq "slow" ? 1241.21 : 888.88}]
set axi_period  [expr {2 * $core_period}]
set scan_period 5000.0
set core_source [expr {$sdc_mode eq "slow" ? "clk_b" : "clk_a"}]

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
# Clocks
# =============================================================================
create_clock -name clk_a -period 888.88  [get_ports clk_a]
create_clock -name clk_b -period 1241.21 [get_ports clk_b]

if {$sdc_mode ne "shift"} {
    foreach group {0 1 2 3} {
        create_clock -name grp${group}_clk -period $core_period [get_ports grp${group}_clk]
    }

    # Forwarded AXI clock, every other core clock pulse, on the model's pin
    create_generated_clock -name axi_clk_out -source [get_ports $core_source] -edges {1 2 5} \
        [get_pins $block/axi_clk_out]
} else {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

    # In shift the block forwards scan_clk on axi_clk_out, and the
    # hand-off constraints count the AXI budgets from that pin, as in the
    # rate modes. The model also gives axi_clk_out an arc from the falling
    # edge of scan_clk with a negative rise delay. Given -divide_by 1, the
    # timer followed that arc and put the forwarded edge at -2364 ps at SS,
    # so the edges are tied to scan_clk's own rise and fall here.
    create_generated_clock -name axi_clk_out -source [get_ports scan_clk] -edges {1 2 3} \
        [get_pins $block/axi_clk_out]
}

# Setup margin is 3% of each period. A generated clock has no period until
# the timer has traced it, so the periods are given here.
set clock_periods [dict create clk_a 888.88 clk_b 1241.21]
if {$sdc_mode ne "shift"} {
    dict set clock_periods axi_clk_out $axi_period
    foreach group {0 1 2 3} {
        dict set clock_periods grp${group}_clk $core_period
    }
} else {
    dict set clock_periods scan_clk $scan_period
    dict set clock_periods axi_clk_out $scan_period
}
dict for {clock period} $clock_periods {
    set_clock_uncertainty -setup [expr {ceil(3.0 * $period) / 100.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# The model's arcs carry no OCV, so the chip's is applied to its instance
set_timing_derate -early 0.95 -cell_delay [get_cells $block]
set_timing_derate -late  1.05 -cell_delay [get_cells $block]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [concat $reset_ports $group_inputs $axi_inputs $capture_input $scan_inputs]
set_load 4.0 [all_outputs]

if {$sdc_mode ne "shift"} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
}

# =============================================================================
# Deserializer groups
# =============================================================================
if {$sdc_mode ne "shift"} {
    foreach group {0 1 2 3} {
        set_input_delay -clock grp${group}_clk -min 250 [get_ports grp${group}_data*]
        set_input_delay -clock grp${group}_clk -max 400 [get_ports grp${group}_data*]
    }
}

# =============================================================================
# Capture stream and scan outputs
# =============================================================================
# The capture block's core_clk reaches it with the block's own insertion,
# which counts from the PLL pin here. Its late arrival bounds setup and its
# early arrival hold, as the reference register does in place.
if {$sdc_mode ne "shift"} {
    lassign [dict get $insertion core_clk] early late
    set scan_budget [expr {0.5 * $core_period}]
    set_input_delay  -clock $core_source -min [expr {$early}]                $capture_input
    set_input_delay  -clock $core_source -max [expr {400.0 + $late}]         $capture_input
    set_output_delay -clock $core_source -min [expr {-$early}]               $capture_output
    set_output_delay -clock $core_source -max [expr {400.0 - $late}]         $capture_output
    set_output_delay -clock $core_source -min [expr {-$early}]               $scan_outputs
    set_output_delay -clock $core_source -max [expr {$scan_budget - $late}] $scan_outputs
}

# =============================================================================
# AXI4-Lite
# =============================================================================
# The model times the AXI registers on the PLL clock, of whose edges
# axi_clk passes every other one, so each transfer has two core periods, as
# on axi_clk. Inputs are captured at the edge after next and keep their hold
# at the launch edge. Outputs count from the edge that launches them. Setup
# uncertainty is that of axi_clk.
if {$sdc_mode ne "shift"} {
    set axi_outside [expr {0.5 * $axi_period}]
    set_input_delay  -clock axi_clk_out -min 0            $axi_inputs
    set_input_delay  -clock axi_clk_out -max $axi_outside $axi_inputs
    set_output_delay -clock axi_clk_out -min 0            $axi_outputs
    set_output_delay -clock axi_clk_out -max $axi_outside $axi_outputs

    set_multicycle_path 2 -setup -end   -from [get_clocks axi_clk_out] -to [get_clocks $core_source]
    set_multicycle_path 1 -hold  -end   -from [get_clocks axi_clk_out] -to [get_clocks $core_source]
    set_multicycle_path 2 -setup -start -from [get_clocks $core_source] -to [get_clocks axi_clk_out]
    set_multicycle_path 1 -hold  -start -from [get_clocks $core_source] -to [get_clocks axi_clk_out]
    set_clock_uncertainty -setup [expr {ceil(3.0 * $axi_period) / 100.0}] \
        -from [get_clocks axi_clk_out] -to [get_clocks $core_source]
}

# =============================================================================
# Shift
# =============================================================================
# Every functional and scan port gets half the scan period outside. The AXI
# ports count it from axi_clk_out, as the hand-off constraints do in shift,
# and the rest from scan_clk as it reaches the block's registers. The AXI
# registers sit behind the AXI clock gate ahead of the balanced core tree,
# about 200 ps before the reference register, so they cannot share it.
if {$sdc_mode eq "shift"} {
    lassign [dict get $insertion scan_clk] early late
    set scan_budget  [expr {0.5 * $scan_period}]
    set_input_delay  -clock axi_clk_out -min 0            $axi_inputs
    set_input_delay  -clock axi_clk_out -max $scan_budget $axi_inputs
    set_output_delay -clock axi_clk_out -min 0            $axi_outputs
    set_output_delay -clock axi_clk_out -max $scan_budget $axi_outputs

    set shift_inputs [concat [get_ports grp*_clk] $group_inputs $capture_input [get_ports scan_in*]]
    set shift_output [concat $capture_output $scan_outputs]
    set_input_delay  -clock scan_clk -min [expr {$early}]               $shift_inputs
    set_input_delay  -clock scan_clk -max [expr {$scan_budget + $late}] $shift_inputs
    set_output_delay -clock scan_clk -min [expr {-$early}]              $shift_output
    set_output_delay -clock scan_clk -max [expr {$scan_budget - $late}] $shift_output
}
