// ---------------------------------------------------------------------------
// table_write_port.sv : registered table write port, orx_clk
// ---------------------------------------------------------------------------
module table_write_port
  import bayamo_pkg::*;
(
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        en,
  input  logic [6:0]  addr,
  input  logic [63:0] gain,
  input  logic [63:0] sens,
  output logic        we,
  output logic [6:0]  waddr,
  output logic [63:0] gain_word,
  output logic [63:0] sens_word
);

  localparam int FIELDS_W = 2 * COEF_W + 2 * DW;

  logic [FIELDS_W-1:0] gain_fields;
  logic [FIELDS_W-1:0] sens_fields;

  always_ff @(posedge clk) begin
    if (srst) begin
      we <= 1'b0;
    end else begin
      we <= en;
    end
  end

  // ==== Word bank ====
  // The table reads the bank only in the cycle after a request, so it is
  // clocked only on one. The gate is its only load enable.
  logic bank_clk;

  clock_gate u_cg_bank (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    waddr       <= addr;
    gain_fields <= gain[FIELDS_W-1:0];
    sens_fields <= sens[FIELDS_W-1:0];
  end

  // Bits above the four fields are written as zero
  assign gain_word = 64'(gain_fields);
  assign sens_word = 64'(sens_fields);

endmodule
