// ---------------------------------------------------------------------------
// xprop_tb.sv : control outputs known after reset, from all-X
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        m_axis_main_tvalid;
  logic [31:0] m_axis_main_tdata;
  logic        m_axis_peak_tvalid;
  logic [31:0] m_axis_peak_tdata;

  logic        orx_clk = 1'b0;
  logic        orx_rst_n = 1'b0;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_out;

  // Every input but the clocks and resets is idle, and the bus is ready
  bayamo_dpd dut (
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .s_axis_tx_tvalid   (1'b0),
    .s_axis_tx_tdata    (32'h0),
    .m_axis_main_tvalid (m_axis_main_tvalid),
    .m_axis_main_tdata  (m_axis_main_tdata),
    .m_axis_peak_tvalid (m_axis_peak_tvalid),
    .m_axis_peak_tdata  (m_axis_peak_tdata),
    .orx_clk            (orx_clk),
    .orx_rst_n          (orx_rst_n),
    .s_axis_orx_tvalid  (1'b0),
    .s_axis_orx_tdata   (64'h0),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (1'b0),
    .haddr              (16'h0),
    .htrans             (2'b00),
    .hwrite             (1'b0),
    .hsize              (3'd2),
    .hwdata             (32'h0),
    .hready             (1'b1),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .scan_clk           (scan_clk),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .test_occ_en        (2'b00),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // orx_clk rises on every other tx_clk rising edge, from one process, so
  // that neither domain sees the other's edge first. hclk and scan_clk
  // edges fall on odd and 2 mod 4 picoseconds and never meet a tx_clk edge,
  // whose period (+tx_period_ps, 904 by default) must be a multiple of 8 ps.
  int tx_half_ps = 452;

  initial begin
    int tx_period_ps;
    if ($value$plusargs("tx_period_ps=%d", tx_period_ps)) begin
      if (tx_period_ps <= 0 || tx_period_ps % 8 != 0) begin
        $fatal(1, "xprop_tb: tx_clk period %0d ps is no multiple of 8 ps", tx_period_ps);
      end
      tx_half_ps = tx_period_ps / 2;
    end
    forever begin
      #(tx_half_ps * 1ps);
      tx_clk  = 1'b1;
      orx_clk = ~orx_clk;
      #(tx_half_ps * 1ps);
      tx_clk = 1'b0;
    end
  end

  initial begin
    #301ps;
    forever begin
      hclk = 1'b1;
      #1250ps;
      hclk = 1'b0;
      #1250ps;
    end
  end

  initial begin
    #102ps;
    forever begin
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
      #5ns;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is released on a falling edge of its own clock, after 16
  // hclk cycles (44 tx_clk cycles in the base grade). +skip_reset=tx, orx or h holds that
  // one high from the start, which the checks must catch.
  localparam int RESET_HCLK_CYCLES = 16;

  string skipped = "";
  bit    tx_released = 1'b0;
  bit    orx_released = 1'b0;
  bit    h_released = 1'b0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped == "tx") begin
      tx_rst_n = 1'b1;
    end
    if (skipped == "orx") begin
      orx_rst_n = 1'b1;
    end
    if (skipped == "h") begin
      hresetn = 1'b1;
    end
    if (skipped != "") begin
      $display("reset %s is never asserted", skipped);
    end
  end

  initial begin
    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
    fork
      begin
        @(negedge tx_clk);
        tx_rst_n    = 1'b1;
        tx_released = 1'b1;
      end
      begin
        @(negedge orx_clk);
        orx_rst_n    = 1'b1;
        orx_released = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn    = 1'b1;
        h_released = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // An output is judged on every falling edge of its clock from the
  // eighth cycle of the run, while its reset is held and after. Reset
  // assertion reaches the flops through the synchronizer's two plain
  // flops, and the branch's boundary register takes one more cycle. A
  // reset that is never asserted leaves the outputs unknown until the
  // pipelines flush, which these early cycles catch.
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_TX_CYCLES = 400;

  localparam int MAIN_TVALID = 0;
  localparam int PEAK_TVALID = 1;
  localparam int HREADYOUT   = 2;
  localparam int HRESP       = 3;
  localparam int IRQ         = 4;
  localparam int OUTPUTS     = 5;

  string names [OUTPUTS] = '{"m_axis_main_tvalid", "m_axis_peak_tvalid", "hreadyout", "hresp", "irq"};
  int    judged [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];

  function automatic logic output_value(int index);
    case (index)
      MAIN_TVALID: return m_axis_main_tvalid;
      PEAK_TVALID: return m_axis_peak_tvalid;
      HREADYOUT:   return hreadyout;
      HRESP:       return hresp;
      default:     return irq;
    endcase
  endfunction

  function automatic void judge(int index, logic value, int cycle);
    judged[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown[index]++;
    end
  endfunction

  int tx_cycle;
  int h_cycle;

  // A start from X leaves some control outputs unknown at the first
  // falling edge. Where none is, the simulator has set the registers, and
  // the run proves nothing.
  int unknown_at_start = -1;

  initial begin
    @(negedge tx_clk);
    unknown_at_start = 0;
    foreach (names[index]) begin
      if ($isunknown(output_value(index))) begin
        unknown_at_start++;
      end
    end
  end

  always @(negedge tx_clk) begin
    tx_cycle++;
    if (tx_cycle >= SETTLE_CYCLES) begin
      judge(MAIN_TVALID, m_axis_main_tvalid, tx_cycle);
      judge(PEAK_TVALID, m_axis_peak_tvalid, tx_cycle);
    end
  end

  always @(negedge hclk) begin
    h_cycle++;
    if (h_cycle >= SETTLE_CYCLES) begin
      judge(HREADYOUT, hreadyout, h_cycle);
      judge(HRESP, hresp, h_cycle);
      judge(IRQ, irq, h_cycle);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    wait (tx_released && orx_released && h_released);
    repeat (RUN_TX_CYCLES) @(negedge tx_clk);

    if (unknown_at_start > 0) begin
      $display("PASS start: %0d of %0d control outputs unknown at the first edge", unknown_at_start, OUTPUTS);
      passed++;
    end else begin
      $display("FAIL start: no control output unknown at the first edge, so the run did not start from X");
      failed++;
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (judged[index] == 0) begin
        $display("FAIL %s: never judged", names[index]);
        failed++;
      end else if (unknown[index] > 0) begin
        $display("FAIL %s: X or Z in %0d of %0d cycles, first in cycle %0d of the run",
                 names[index], unknown[index], judged[index], first_unknown[index]);
        failed++;
      end else begin
        $display("PASS %s: known in all %0d cycles", names[index], judged[index]);
        passed++;
      end
    end
    $display("xprop_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
