// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with timed assertion
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst,
  output logic srst_next
);

  // Asynchronous assertion, synchronous release
  logic hold1_n;
  logic hold2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1_n <= 1'b0;
      hold2_n <= 1'b0;
    end else begin
      hold1_n <= 1'b1;
      hold2_n <= hold1_n;
    end
  end

  // Two plain flops, so that assertion reaches every synchronous reset on
  // one timed edge as well as release
  logic retime1;
  logic retime2;

  always_ff @(posedge clk) begin
    retime1 <= ~hold2_n;
    retime2 <= retime1;
  end

  assign srst      = retime2;
  assign srst_next = retime1;

endmodule
