// ---------------------------------------------------------------------------
// regfile_128x64_wrap.sv : two-clock 128x64 register file
// ---------------------------------------------------------------------------
module regfile_128x64_wrap #(
  parameter bit GATE_WCLK = 1'b1,
  parameter bit GATE_RCLK = 1'b0
) (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_wclk;
  logic        macro_rclk;

  // ==== Clock gates ====
  // Each port's clock runs only in the cycles that access it. The model
  // keeps its read data while idle, so the port behaves as before.
  if (GATE_WCLK) begin : g_wclk
    clock_gate u_cg_wclk (
      .clk     (wclk),
      .en      (we),
      .test_en (scan_en),
      .gclk    (macro_wclk)
    );
  end else begin : g_wclk_free
    assign macro_wclk = wclk;
  end

  if (GATE_RCLK) begin : g_rclk
    clock_gate u_cg_rclk (
      .clk     (rclk),
      .en      (re),
      .test_en (scan_en),
      .gclk    (macro_rclk)
    );
  end else begin : g_rclk_free
    assign macro_rclk = rclk;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // No memory output reaches a scan capture
  assign rdata = test_mode ? '0 : macro_rdata;

endmodule
