// ---------------------------------------------------------------------------
// shadow_rx.sv : shadow register set, four-phase receiver
// ---------------------------------------------------------------------------
module shadow_rx #(
  parameter int           W          = 8,
  parameter logic [W-1:0] RESET_DATA = '0
) (
  input  logic         clk,
  input  logic         srst,
  input  logic         req_async,
  input  logic [W-1:0] data_async,
  output logic         ack,
  output logic         loaded,
  output logic [W-1:0] q
);

  logic req;

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (req_async),
    .q   (req)
  );

  // data_async is held by the sender while req is high
  always_ff @(posedge clk) begin
    if (srst) begin
      ack    <= 1'b0;
      loaded <= 1'b0;
      q      <= RESET_DATA;
    end else if (req && !ack) begin
      ack    <= 1'b1;
      loaded <= 1'b1;
      q      <= data_async;
    end else if (!req && ack) begin
      ack    <= 1'b0;
    end
  end

endmodule
