// ---------------------------------------------------------------------------
// table_clock_step.sv : table wrapper with both port clocks on clk
// ---------------------------------------------------------------------------
module table_clock_step (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // The read clock is tx_clk in the branch. Only the write clock's gate
  // differs between the designs, and the array changes only on write
  // edges, so one clock for both ports shows every word that a read can
  // take.
  regfile_128x64_wrap u_table (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wclk      (clk),
    .we        (we),
    .waddr     (waddr),
    .wdata     (wdata),
    .rclk      (clk),
    .re        (re),
    .raddr     (raddr),
    .rdata     (rdata)
  );

endmodule
