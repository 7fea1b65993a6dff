// ---------------------------------------------------------------------------
// obs_capture.sv : observation beats into the observation memory
// ---------------------------------------------------------------------------
module obs_capture (
  input  logic        clk,
  input  logic        srst,
  input  logic        ready,
  input  logic        clear,
  input  logic        start,
  input  logic [7:0]  offset,
  input  logic        s_tvalid,
  input  logic [63:0] s_tdata,
  output logic        om_ce,
  output logic [6:0]  om_addr,
  output logic [63:0] om_wdata,
  output logic        done,
  output logic        timeout
);

  // Input register
  logic        beat_valid;
  logic [63:0] beat;

  always_ff @(posedge clk) begin
    if (srst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_tvalid && ready;
    end
    beat <= s_tdata;
  end

  // Skip, then write 128 beats
  logic       active;
  logic [7:0] skip;
  logic [6:0] word;

  always_ff @(posedge clk) begin
    if (srst || clear) begin
      active <= 1'b0;
      done   <= 1'b0;
      om_ce  <= 1'b0;
    end else begin
      om_ce <= 1'b0;
      if (start) begin
        active <= 1'b1;
        done   <= 1'b0;
        skip   <= offset;
        word   <= '0;
      end else if (active && beat_valid) begin
        if (skip != 8'd0) begin
          skip <= skip - 8'd1;
        end else begin
          om_ce    <= 1'b1;
          om_addr  <= word;
          om_wdata <= beat;
          word     <= word + 7'd1;
          if (word == 7'd127) begin
            active <= 1'b0;
            done   <= 1'b1;
          end
        end
      end else if (timeout) begin
        active <= 1'b0;
      end
    end
  end

  // Observation time-out
  logic [9:0] timeout_count;

  // The count holds the cycles since the start or the last beat taken, so
  // the engine answers at the 1,024th edge after it
  always_ff @(posedge clk) begin
    if (srst) begin
      timeout_count <= '0;
    end else if (start || (active && beat_valid)) begin
      timeout_count <= 10'd1;
    end else if (active) begin
      timeout_count <= timeout_count + 10'd1;
    end
  end

  assign timeout = active && !beat_valid && timeout_count == 10'd1023;

endmodule
