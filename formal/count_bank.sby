# =============================================================================
# count_bank.sby
# Counter and snapshot proof of count_bank
# =============================================================================

# prove starts in reset and closes by k-induction. cover and bounded start
# from any state that meets the proven bit count invariants, which puts
# carries and saturation within a few cycles of the start.
[tasks]
prove
cover
bounded

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 12
bounded: mode bmc
bounded: depth 6
multiclock on

[engines]
smtbmc z3

[script]
prove: read_verilog -formal -DSTART_IN_RESET formal_clock.sv
~prove: read_verilog -formal formal_clock.sv
prove: read_slang count_bank.sv clock_gate.sv count_bank_props.sv --top count_bank
~prove: read_slang -DANY_START count_bank.sv clock_gate.sv count_bank_props.sv --top count_bank
prep -top count_bank

[files]
rtl/top/count_bank.sv
formal/clock_gate.sv
formal/count_bank_props.sv

[file formal_clock.sv]
// Core clock, one phase per solver step
module formal_clock (
  input clk,
  input rst_n
);

  always @($global_clock)
    assume (clk != $past(clk));

  initial assume (!clk);

`ifdef START_IN_RESET
  initial assume (!rst_n);
`endif

endmodule
