// ---------------------------------------------------------------------------
// publish_unit.sv : master copies rounded into the datapath tables
// ---------------------------------------------------------------------------
module publish_unit
  import bayamo_pkg::*;
(
  input  logic        clk,
  input  logic        srst,
  input  logic        abort,
  input  logic        start,
  input  logic        bank,
  output logic        done,

  // Master copy read port, both branches at one address
  output logic        mm_ce,
  output logic [7:0]  mm_addr,
  input  logic [63:0] mm_rdata_main,
  input  logic [63:0] mm_rdata_peak,

  // Table write port
  output logic        tw_en,
  output logic [6:0]  tw_addr,
  output logic [63:0] tw_gain_main,
  output logic [63:0] tw_sens_main,
  output logic [63:0] tw_gain_peak,
  output logic [63:0] tw_sens_peak
);

  localparam int SHIFT    = 32 - COEF_W;
  localparam int FIELDS_W = 2 * COEF_W + 2 * DW;

  localparam logic signed [COEF_W:0] COEF_MAX  = (COEF_W+1)'((1 << (COEF_W - 1)) - 1);
  localparam logic signed [COEF_W:0] COEF_MIN  = -(COEF_W+1)'(1 << (COEF_W - 1));
  localparam logic signed [COEF_W:0] SLOPE_MAX = (COEF_W+1)'((1 << (DW - 1)) - 1);
  localparam logic signed [COEF_W:0] SLOPE_MIN = -(COEF_W+1)'(1 << (DW - 1));
  localparam logic signed [32:0]     HALF      = 33'(1 << (SHIFT - 1));

  // Read sequence, one word a cycle in {bin, kind} order
  logic       running;
  logic       bank_q;
  logic [7:0] index;

  always_ff @(posedge clk) begin
    if (srst || abort) begin
      running <= 1'b0;
      mm_ce   <= 1'b0;
    end else begin
      mm_ce <= running;
      if (start) begin
        running <= 1'b1;
        index   <= '0;
        bank_q  <= bank;
      end else if (running) begin
        index <= index + 8'd1;
        if (index == 8'hff) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      mm_addr <= index;
    end
  end

  // Read data register
  logic        read_valid;
  logic        round_valid;
  logic [7:0]  read_addr;
  logic [7:0]  round_addr;
  logic [63:0] word_main;
  logic [63:0] word_peak;

  always_ff @(posedge clk) begin
    if (srst || abort) begin
      read_valid  <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      read_valid  <= mm_ce;
      round_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mm_ce) begin
      read_addr <= mm_addr;
    end
    if (read_valid) begin
      word_main  <= mm_rdata_main;
      word_peak  <= mm_rdata_peak;
      round_addr <= read_addr;
    end
  end

  // round_(32-COEF_W) in 33 bits, then saturation to the field width
  function automatic logic signed [COEF_W:0] round_part(input logic [31:0] master);
    return (COEF_W+1)'(($signed({master[31], master}) + HALF) >>> SHIFT);
  endfunction

  function automatic logic [COEF_W-1:0] sat_coef(input logic signed [COEF_W:0] value);
    return (value > COEF_MAX) ? COEF_MAX[COEF_W-1:0] : (value < COEF_MIN) ? COEF_MIN[COEF_W-1:0] : value[COEF_W-1:0];
  endfunction

  function automatic logic [DW-1:0] sat_slope(input logic signed [COEF_W:0] value);
    return (value > SLOPE_MAX) ? SLOPE_MAX[DW-1:0] : (value < SLOPE_MIN) ? SLOPE_MIN[DW-1:0] : value[DW-1:0];
  endfunction

  logic signed [COEF_W:0] rounded_main_i;
  logic signed [COEF_W:0] rounded_main_q;
  logic signed [COEF_W:0] rounded_peak_i;
  logic signed [COEF_W:0] rounded_peak_q;

  assign rounded_main_i = round_part(word_main[31:0]);
  assign rounded_main_q = round_part(word_main[63:32]);
  assign rounded_peak_i = round_part(word_peak[31:0]);
  assign rounded_peak_q = round_part(word_peak[63:32]);

  // Field placement: G and S_T in the low half, dG and S_Theta above
  logic [FIELDS_W-1:0] gain_main;
  logic [FIELDS_W-1:0] sens_main;
  logic [FIELDS_W-1:0] gain_peak;
  logic [FIELDS_W-1:0] sens_peak;

  always_ff @(posedge clk) begin
    if (round_valid) begin
      case (round_addr[1:0])
        2'd0: begin
          gain_main[2*COEF_W-1:0] <= {sat_coef(rounded_main_q), sat_coef(rounded_main_i)};
          gain_peak[2*COEF_W-1:0] <= {sat_coef(rounded_peak_q), sat_coef(rounded_peak_i)};
        end
        2'd1: begin
          gain_main[FIELDS_W-1:2*COEF_W] <= {sat_slope(rounded_main_q), sat_slope(rounded_main_i)};
          gain_peak[FIELDS_W-1:2*COEF_W] <= {sat_slope(rounded_peak_q), sat_slope(rounded_peak_i)};
        end
        2'd2: begin
          sens_main[2*COEF_W-1:0] <= {sat_coef(rounded_main_q), sat_coef(rounded_main_i)};
          sens_peak[2*COEF_W-1:0] <= {sat_coef(rounded_peak_q), sat_coef(rounded_peak_i)};
        end
        default: begin
          sens_main[FIELDS_W-1:2*COEF_W] <= {sat_slope(rounded_main_q), sat_slope(rounded_main_i)};
          sens_peak[FIELDS_W-1:2*COEF_W] <= {sat_slope(rounded_peak_q), sat_slope(rounded_peak_i)};
        end
      endcase
    end
  end

  // One table write per bin, when its S_Theta word lands
  always_ff @(posedge clk) begin
    if (srst || abort) begin
      tw_en <= 1'b0;
      done  <= 1'b0;
    end else begin
      tw_en <= round_valid && round_addr[1:0] == 2'd3;
      done  <= round_valid && round_addr == 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      tw_addr <= {bank_q, round_addr[7:2]};
    end
  end

  assign tw_gain_main = 64'(gain_main);
  assign tw_sens_main = 64'(sens_main);
  assign tw_gain_peak = 64'(gain_peak);
  assign tw_sens_peak = 64'(sens_peak);

endmodule
