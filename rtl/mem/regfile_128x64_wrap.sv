// ---------------------------------------------------------------------------
// regfile_128x64_wrap.sv : two-clock 128x64 register file
// ---------------------------------------------------------------------------
module regfile_128x64_wrap (
  input  logic        test_mode,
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

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // No memory output reaches a scan capture
  assign rdata = test_mode ? '0 : macro_rdata;

endmodule
