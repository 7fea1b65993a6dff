// ---------------------------------------------------------------------------
// mem_tb.sv : unit checks of the three memory models
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module mem_tb;

  logic clk = 1'b0;

  always #2 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void expect_word(string what, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 8) begin
        $display("FAIL %s: %016h, expected %016h at %0t", what, got, want, $time);
      end
    end
  endfunction

  task automatic close_check(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ==========================================================================
  // Models
  // ==========================================================================

  logic        ram7_ce = 1'b0;
  logic        ram7_we = 1'b0;
  logic [6:0]  ram7_addr = '0;
  logic [63:0] ram7_wd = '0;
  logic [63:0] ram7_rd;

  fakeram7_128x64 u_ram7 (
    .clk     (clk),
    .ce_in   (ram7_ce),
    .we_in   (ram7_we),
    .addr_in (ram7_addr),
    .wd_in   (ram7_wd),
    .rd_out  (ram7_rd)
  );

  logic        ram256_ce = 1'b0;
  logic        ram256_we = 1'b0;
  logic [7:0]  ram256_addr = '0;
  logic [63:0] ram256_wd = '0;
  logic [63:0] ram256_rd;

  fakeram_256x64 u_ram256 (
    .clk     (clk),
    .ce_in   (ram256_ce),
    .we_in   (ram256_we),
    .addr_in (ram256_addr),
    .wd_in   (ram256_wd),
    .rd_out  (ram256_rd)
  );

  // Both ports on one clock, so that a read and a write can share an edge
  logic        rf_wen = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '1;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;

  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .wen_in    (rf_wen),
    .waddr_in  (rf_waddr),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask),
    .rclk      (clk),
    .ren_in    (rf_ren),
    .raddr_in  (rf_raddr),
    .rdata_out (rf_rdata)
  );

  // ==========================================================================
  // Single-port access, one clock cycle each
  // ==========================================================================

  // Inputs change on the falling edge, outputs are read on the next one
  task automatic sram_cycle(bit big, bit ce, bit we, int addr, logic [63:0] data);
    @(negedge clk);
    if (big) begin
      ram256_ce   = ce;
      ram256_we   = we;
      ram256_addr = addr[7:0];
      ram256_wd   = data;
    end else begin
      ram7_ce   = ce;
      ram7_we   = we;
      ram7_addr = addr[6:0];
      ram7_wd   = data;
    end
    @(negedge clk);
    if (big) begin
      ram256_ce = 1'b0;
      ram256_we = 1'b0;
    end else begin
      ram7_ce = 1'b0;
      ram7_we = 1'b0;
    end
  endtask

  function automatic logic [63:0] sram_out(bit big);
    return big ? ram256_rd : ram7_rd;
  endfunction

  task automatic check_sram(bit big);
    string       name;
    int          words;
    logic [63:0] held;

    name  = big ? "fakeram_256x64" : "fakeram7_128x64";
    words = big ? 256 : 128;

    // Ones then zeros
    for (int a = 0; a < words; a++) begin
      sram_cycle(big, 1'b1, 1'b1, a, '1);
    end
    for (int a = 0; a < words; a++) begin
      sram_cycle(big, 1'b1, 1'b1, a, '0);
    end
    for (int a = 0; a < words; a++) begin
      sram_cycle(big, 1'b1, 1'b0, a, 64'h5a5a_5a5a_5a5a_5a5a);
      expect_word($sformatf("%s read word %0d", name, a), sram_out(big), '0);
    end
    close_check($sformatf("%s ones then zeros read zero", name));

    // Read during write of the same word
    for (int a = 0; a < words; a += 37) begin
      sram_cycle(big, 1'b1, 1'b1, a, {32'h0bad_cafe, a});
      sram_cycle(big, 1'b1, 1'b1, a, {32'h600d_f00d, ~a});
      expect_word($sformatf("%s write-read word %0d", name, a), sram_out(big), {32'h0bad_cafe, a});
      sram_cycle(big, 1'b1, 1'b0, a, '0);
      expect_word($sformatf("%s read-back word %0d", name, a), sram_out(big), {32'h600d_f00d, ~a});
    end
    close_check($sformatf("%s read during write returns old word", name));

    // Read data hold
    sram_cycle(big, 1'b1, 1'b1, 5, 64'h1111_2222_3333_4444);
    sram_cycle(big, 1'b1, 1'b1, 6, 64'h5555_6666_7777_8888);
    sram_cycle(big, 1'b1, 1'b0, 5, '0);
    held = sram_out(big);
    expect_word($sformatf("%s read word 5", name), held, 64'h1111_2222_3333_4444);
    for (int n = 0; n < 6; n++) begin
      sram_cycle(big, 1'b0, n[0], 6, 64'hdead_beef_dead_beef);
      expect_word($sformatf("%s disabled cycle %0d", name, n), sram_out(big), held);
    end
    sram_cycle(big, 1'b1, 1'b0, 6, '0);
    expect_word($sformatf("%s word 6 after disabled writes", name), sram_out(big), 64'h5555_6666_7777_8888);
    close_check($sformatf("%s read data hold when not enabled", name));
  endtask

  // ==========================================================================
  // Register file
  // ==========================================================================

  task automatic rf_cycle(bit wen, int waddr, logic [63:0] wdata, logic [63:0] wmask,
                          bit ren, int raddr);
    @(negedge clk);
    rf_wen   = wen;
    rf_waddr = waddr[6:0];
    rf_wdata = wdata;
    rf_wmask = wmask;
    rf_ren   = ren;
    rf_raddr = raddr[6:0];
    @(negedge clk);
    rf_wen = 1'b0;
    rf_ren = 1'b0;
  endtask

  task automatic check_regfile();
    logic [63:0] held;

    // Ones then zeros
    for (int a = 0; a < 128; a++) begin
      rf_cycle(1'b1, a, '1, '1, 1'b0, 0);
    end
    for (int a = 0; a < 128; a++) begin
      rf_cycle(1'b1, a, '0, '1, 1'b0, 0);
    end
    for (int a = 0; a < 128; a++) begin
      rf_cycle(1'b0, 0, '1, '1, 1'b1, a);
      expect_word($sformatf("fakeregfile_128x64 read word %0d", a), rf_rdata, '0);
    end
    close_check("fakeregfile_128x64 ones then zeros read zero");

    // Masked write replaces only the masked bits
    rf_cycle(1'b1, 9, '1, '1, 1'b0, 0);
    rf_cycle(1'b1, 9, 64'h0000_0000_00ff_0000, 64'h0000_ffff_ffff_0000, 1'b0, 0);
    rf_cycle(1'b0, 0, '0, '0, 1'b1, 9);
    expect_word("fakeregfile_128x64 masked write", rf_rdata, 64'hffff_0000_00ff_ffff);
    close_check("fakeregfile_128x64 masked bits replaced");

    // Read on the edge of a write to the same word
    for (int a = 3; a < 128; a += 41) begin
      rf_cycle(1'b1, a, {32'h0bad_cafe, a}, '1, 1'b0, 0);
      rf_cycle(1'b1, a, {32'h600d_f00d, ~a}, '1, 1'b1, a);
      expect_word($sformatf("fakeregfile_128x64 write-read word %0d", a), rf_rdata, {32'h0bad_cafe, a});
      rf_cycle(1'b0, 0, '0, '1, 1'b1, a);
      expect_word($sformatf("fakeregfile_128x64 read-back word %0d", a), rf_rdata, {32'h600d_f00d, ~a});
    end
    close_check("fakeregfile_128x64 read during write returns old word");

    // Read data hold, also across a write of the word last read
    rf_cycle(1'b1, 20, 64'h0123_4567_89ab_cdef, '1, 1'b0, 0);
    rf_cycle(1'b0, 0, '0, '1, 1'b1, 20);
    held = rf_rdata;
    expect_word("fakeregfile_128x64 read word 20", held, 64'h0123_4567_89ab_cdef);
    for (int n = 0; n < 6; n++) begin
      rf_cycle(n[0], 20, 64'hfeed_face_feed_face, '1, 1'b0, 21 + n);
      expect_word($sformatf("fakeregfile_128x64 disabled cycle %0d", n), rf_rdata, held);
    end
    close_check("fakeregfile_128x64 read data hold when not enabled");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    check_sram(1'b0);
    check_sram(1'b1);
    check_regfile();
    $display("mem_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL mem_tb watchdog");
    $finish;
  end

endmodule
