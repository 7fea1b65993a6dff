// ---------------------------------------------------------------------------
// window_port.sv : master-copy window access from hclk
// ---------------------------------------------------------------------------
module window_port (
  input  logic        clk,
  input  logic        srst,
  input  logic        allow,

  // Request from hclk, data held while the request is high
  input  logic        win_req_async,
  input  logic [9:0]  win_addr_async,
  input  logic        win_write_async,
  input  logic [31:0] win_wdata_async,
  output logic        win_ack,
  output logic [31:0] win_rdata,
  output logic        busy,

  // Master copy ports
  output logic        mm_ce_main,
  output logic        mm_ce_peak,
  output logic        mm_we,
  output logic [7:0]  mm_addr,
  output logic [63:0] mm_wdata,
  input  logic [63:0] mm_rdata_main,
  input  logic [63:0] mm_rdata_peak
);

  logic request;

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (win_req_async),
    .q   (request)
  );

  // A request already high when the reset ends is not a new one
  logic taken;
  logic pending;
  logic start;

  assign pending = request && !taken;
  assign start   = pending && allow && !busy;

  // Read in cycle 1, data in cycle 2, write back in cycle 4
  logic [4:1]  phase;
  logic        cancelled;
  logic        branch;
  logic        part;
  logic        write;
  logic [31:0] write_data;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (srst) begin
      taken      <= 1'b1;
      phase      <= '0;
      busy       <= 1'b0;
      cancelled  <= 1'b0;
      win_ack    <= 1'b0;
      mm_ce_main <= 1'b0;
      mm_ce_peak <= 1'b0;
      mm_we      <= 1'b0;
    end else begin
      phase      <= {phase[3:1], start};
      mm_ce_main <= 1'b0;
      mm_ce_peak <= 1'b0;
      mm_we      <= 1'b0;
      if (!request) begin
        taken   <= 1'b0;
        win_ack <= 1'b0;
      end
      if (start) begin
        taken      <= 1'b1;
        busy       <= 1'b1;
        cancelled  <= 1'b0;
        mm_ce_main <= !win_addr_async[9];
        mm_ce_peak <= win_addr_async[9];
      end else if (busy && !request) begin
        cancelled <= 1'b1;
      end
      if (phase[3] && write) begin
        mm_ce_main <= !branch;
        mm_ce_peak <= branch;
        mm_we      <= 1'b1;
      end
      if (phase[4]) begin
        busy    <= 1'b0;
        win_ack <= request && !cancelled;
      end
    end
  end

  // Request fields, taken once at the start
  always_ff @(posedge clk) begin
    if (start) begin
      branch     <= win_addr_async[9];
      part       <= win_addr_async[0];
      write      <= win_write_async;
      write_data <= win_wdata_async;
      mm_addr    <= win_addr_async[8:1];
    end
    if (phase[2]) begin
      word <= branch ? mm_rdata_peak : mm_rdata_main;
    end
    if (phase[3]) begin
      win_rdata <= part ? word[63:32] : word[31:0];
      mm_wdata  <= part ? {write_data, word[31:0]} : {word[63:32], write_data};
    end
  end

endmodule
