// ---------------------------------------------------------------------------
// fetch_read_step.sv : sample_fetch with the capture read address as used
// ---------------------------------------------------------------------------
module fetch_read_step #(
  parameter bit MASKED = 1'b1
) (
  input  logic        clk,
  input  logic        srst,
  input  logic        abort,
  input  logic [3:0]  env_shift,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        launch,
  input  logic [7:0]  x_index,
  input  logic [7:0]  o_index,
  input  logic        launch_tag,
  output logic        cr_en,
  output logic [6:0]  read_addr,
  input  logic [63:0] cr_data_lo,
  input  logic [63:0] cr_data_hi,
  output logic        om_ce,
  output logic [6:0]  om_addr,
  input  logic [63:0] om_rdata,
  output logic        busy,
  output logic        out_valid,
  output logic        out_tag,
  output logic [31:0] x,
  output logic [15:0] trap_main,
  output logic [15:0] trap_peak,
  output logic [31:0] z,
  output logic [17:0] x_e18
);

  logic [6:0] cr_addr;

  sample_fetch u_fetch (
    .clk        (clk),
    .srst       (srst),
    .abort      (abort),
    .env_shift  (env_shift),
    .gain_i     (gain_i),
    .gain_q     (gain_q),
    .launch     (launch),
    .x_index    (x_index),
    .o_index    (o_index),
    .launch_tag (launch_tag),
    .cr_en      (cr_en),
    .cr_addr    (cr_addr),
    .cr_data_lo (cr_data_lo),
    .cr_data_hi (cr_data_hi),
    .om_ce      (om_ce),
    .om_addr    (om_addr),
    .om_rdata   (om_rdata),
    .busy       (busy),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .x          (x),
    .trap_main  (trap_main),
    .trap_peak  (trap_peak),
    .z          (z),
    .x_e18      (x_e18)
  );

  // Both capture macros take raddr only at a read with re (cr_en) high.
  // MASKED = 0 shows the address in every cycle.
  assign read_addr = (cr_en || !MASKED) ? cr_addr : '0;

endmodule

module fetch_read_unmasked (
  input  logic        clk,
  input  logic        srst,
  input  logic        abort,
  input  logic [3:0]  env_shift,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        launch,
  input  logic [7:0]  x_index,
  input  logic [7:0]  o_index,
  input  logic        launch_tag,
  output logic        cr_en,
  output logic [6:0]  read_addr,
  input  logic [63:0] cr_data_lo,
  input  logic [63:0] cr_data_hi,
  output logic        om_ce,
  output logic [6:0]  om_addr,
  input  logic [63:0] om_rdata,
  output logic        busy,
  output logic        out_valid,
  output logic        out_tag,
  output logic [31:0] x,
  output logic [15:0] trap_main,
  output logic [15:0] trap_peak,
  output logic [31:0] z,
  output logic [17:0] x_e18
);

  fetch_read_step #(
    .MASKED (1'b0)
  ) u_step (
    .clk        (clk),
    .srst       (srst),
    .abort      (abort),
    .env_shift  (env_shift),
    .gain_i     (gain_i),
    .gain_q     (gain_q),
    .launch     (launch),
    .x_index    (x_index),
    .o_index    (o_index),
    .launch_tag (launch_tag),
    .cr_en      (cr_en),
    .read_addr  (read_addr),
    .cr_data_lo (cr_data_lo),
    .cr_data_hi (cr_data_hi),
    .om_ce      (om_ce),
    .om_addr    (om_addr),
    .om_rdata   (om_rdata),
    .busy       (busy),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .x          (x),
    .trap_main  (trap_main),
    .trap_peak  (trap_peak),
    .z          (z),
    .x_e18      (x_e18)
  );

endmodule
