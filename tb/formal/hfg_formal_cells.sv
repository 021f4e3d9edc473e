// Cut cells for the in-flight table proof

(* blackbox *)
module hfg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

(* blackbox *)
module hfg_sram_ift (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);
endmodule
