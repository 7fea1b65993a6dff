// ---------------------------------------------------------------------------
// flush_tb.sv : scan shift flush through every chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module flush_tb;

  // Ports, design, clocks, chain table and cell probes of the level
  `include "flush_level.svh"

  // ==========================================================================
  // Flush stream
  // ==========================================================================

  // Every chain takes eight ones, its own index as five bit pairs, then
  // 0011 repeated. The run of ones occurs nowhere else, so the stream
  // matches at the scan-out port at one shift count only, and no chain
  // matches another's stream.
  localparam int MARKER  = 8;
  localparam int INDEX   = 5;
  localparam int HEAD    = MARKER + 2 * INDEX;
  localparam int PATTERN = HEAD + LONGEST + 32;
  localparam int SHIFTS  = LONGEST + PATTERN;

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime SETTLE      = 20.0;

  function automatic logic stream(int chain, int shift);
    logic index_bit;
    if (shift < MARKER) begin
      return 1'b1;
    end
    if (shift < HEAD) begin
      index_bit = chain[INDEX - 1 - (shift - MARKER) / 2];
      return ((shift - MARKER) % 2) ? ~index_bit : index_bit;
    end
    return ((shift - HEAD) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Bits that each chain took, the latest at bit 0
  logic [LONGEST-1:0] taken [CHAINS];

  int    out_wrong   [CHAINS];
  int    out_unknown [CHAINS];
  int    cell_wrong  [CHAINS];
  string out_first   [CHAINS];
  string cell_first  [CHAINS];

  task automatic check(int shifts);
    int   chain;
    logic expected;
    logic seen;

    for (chain = 0; chain < CHAINS; chain++) begin
      if (shifts >= chain_length[chain] && shifts < chain_length[chain] + PATTERN) begin
        expected = stream(chain, shifts - chain_length[chain]) ^ chain_parity[chain];
        seen     = scan_out[bit_out[chain]];
        if (seen !== expected) begin
          if ($isunknown(seen)) begin
            out_unknown[chain]++;
          end else begin
            out_wrong[chain]++;
          end
          if (out_first[chain] == "") begin
            out_first[chain] = $sformatf("scan_out[%0d] is %b after %0d shifts, %b expected",
                                         bit_out[chain], seen, shifts, expected);
          end
        end
      end
    end

    sample_probes();
    for (int probe = 0; probe < PROBES; probe++) begin
      if (probe_bit[probe] < shifts) begin
        chain    = probe_chain[probe];
        expected = taken[chain][probe_bit[probe]] ^ probe_flip[probe];
        if (probe_value[probe] !== expected) begin
          cell_wrong[chain]++;
          if (cell_first[chain] == "") begin
            cell_first[chain] = $sformatf("%s is %b after %0d shifts, %b expected",
                                          probe_name[probe], probe_value[probe], shifts, expected);
          end
        end
      end
    end
  endtask

  task automatic report();
    int    passed;
    int    failed;
    bit    good;
    string note;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = file_ok[chain] && out_wrong[chain] == 0 && out_unknown[chain] == 0 && cell_wrong[chain] == 0;
      note = file_ok[chain] ? "" : "  chain file inconsistent";
      $display("%s chain %2d  scan_in[%0d] to scan_out[%0d]  length %4d  lockups %0d  parity %0d  out %0d wrong %0d unknown  cells %0d wrong%s",
               good ? "PASS" : "FAIL", chain, bit_in[chain], bit_out[chain], chain_length[chain],
               chain_lockups[chain], chain_parity[chain], out_wrong[chain], out_unknown[chain], cell_wrong[chain],
               note);
      if (out_first[chain] != "") begin
        $display("       first at the port: %s", out_first[chain]);
      end
      if (cell_first[chain] != "") begin
        $display("       first in a cell: %s", cell_first[chain]);
      end
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("flush_tb: %0d shifts, %0d passed, %0d failed", SHIFTS, passed, failed);
  endtask

  // ==========================================================================
  // Mode changes and shift
  // ==========================================================================

  // test_mode and scan_en each change on a quiet scan_clk and are given
  // eight hclk cycles, enough for the three-stage hclk synchronizer and
  // the clock controllers' mux select (specification, section 4.3)
  initial begin
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(SETTLE);
    test_mode = 1'b1;
    #(SETTLE);
    scan_en = 1'b1;
    #(SETTLE);

    for (int shifts = 0; shifts < SHIFTS; shifts++) begin
      #(SCAN_PERIOD / 4);
      check(shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[bit_in[chain]] = stream(chain, shifts);
      end

      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        taken[chain] = {taken[chain][LONGEST-2:0], scan_in[bit_in[chain]]};
      end

      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    #(SCAN_PERIOD / 4);
    check(SHIFTS);
    report();
    $finish;
  end

endmodule
