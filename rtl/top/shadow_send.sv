// ---------------------------------------------------------------------------
// shadow_send.sv : configuration snapshot, four-phase sender
// ---------------------------------------------------------------------------
module shadow_send #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         srst,
  input  logic         apply,
  input  logic         enable,
  input  logic [W-1:0] data,
  input  logic         ack_async,
  input  logic         loaded_async,
  output logic         req,
  output logic [W-1:0] q,
  output logic         loaded,
  output logic         pending
);

  logic ack;

  sync_2ff #(.W(2)) u_sync (
    .clk (clk),
    .d   ({loaded_async, ack_async}),
    .q   ({loaded, ack})
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A start also waits for the acknowledge of an earlier transfer to fall,
  // which matters only after an hclk reset cut that transfer short
  logic apply_pending;
  logic running;
  logic start;

  // A reload after the domain's own reset goes at once, even during a
  // command, which may be waiting for that domain to become ready
  assign start   = ~running & ((apply_pending & enable) | ~loaded) & ~ack;
  assign pending = running | apply_pending | ~loaded;

  always_ff @(posedge clk) begin
    if (srst) begin
      apply_pending <= 1'b1;
      running       <= 1'b0;
      req           <= 1'b0;
    end else begin
      apply_pending <= (apply_pending | apply) & ~start;

      if (start) begin
        running <= 1'b1;
        req     <= 1'b1;
      end else if (req && ack) begin
        req <= 1'b0;
      end else if (running && !req && !ack) begin
        running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // Not reset, so that a receiver still sampling across an hclk reset sees
  // stable data
  always_ff @(posedge clk) begin
    if (start) begin
      q <= data;
    end
  end

endmodule
