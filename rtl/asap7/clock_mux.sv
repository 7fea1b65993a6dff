// ---------------------------------------------------------------------------
// clock_mux.sv : two-input clock mux from fixed ASAP7 cells
// ---------------------------------------------------------------------------
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The kit has no mux cell, so an AND-OR with its own select inverter
  // stands in. Both are kept, so that no rewrite can add a glitch path.
  logic sel_n;

  (* dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
