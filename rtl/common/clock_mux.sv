// ---------------------------------------------------------------------------
// clock_mux.sv : two-input clock mux
// ---------------------------------------------------------------------------
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Select changes only while both inputs are low (mode-change order)
  assign clk_out = sel ? clk1 : clk0;

endmodule
