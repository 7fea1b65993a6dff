// ---------------------------------------------------------------------------
// sram_128x64_wrap.sv : single-port 128x64 memory
// ---------------------------------------------------------------------------
module sram_128x64_wrap (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_clk;

  // ==== Clock gate ====
  // The clock runs only in the cycles that access the memory, whose model
  // keeps its read data while idle
  clock_gate u_cg_clk (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // No memory output reaches a scan capture
  assign rdata = test_mode ? '0 : macro_rdata;

endmodule
