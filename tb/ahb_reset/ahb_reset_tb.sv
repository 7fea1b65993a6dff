// ---------------------------------------------------------------------------
// ahb_reset_tb.sv : AHB transfers that meet an hclk reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_reset_tb;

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
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_out;

  // Sample inputs idle, test ports in functional mode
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
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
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
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CAP_START  = 16'h0014;
  localparam logic [15:0] REG_OBS_OFFSET = 16'h0018;
  localparam logic [15:0] ADDR_UNMAPPED  = 16'h0024;
  localparam logic [15:0] ADDR_UNALIGNED = 16'h0016;
  localparam logic [15:0] ADDR_OTHER     = 16'h0100;

  localparam logic [31:0] ID_VALUE    = 32'h4244_0002;
  localparam logic [31:0] WRITE_VALUE = 32'h0000_0056;
  localparam logic [31:0] EARLIER     = 32'h0000_00A9;
  localparam logic [31:0] OTHER_RDATA = 32'h0BAD_0BAD;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // hclk edges lie on odd picoseconds and scan_clk edges on 2 mod 4, so
  // neither meets a tx_clk edge
  localparam longint TX_HALF_PS    = 452;
  localparam longint HCLK_FIRST_PS = 301;
  localparam longint HCLK_PS       = 2500;
  localparam longint HALF_PS       = HCLK_PS / 2;

  initial begin
    forever begin
      #(TX_HALF_PS * 1ps);
      tx_clk  = 1'b1;
      orx_clk = ~orx_clk;
      #(TX_HALF_PS * 1ps);
      tx_clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_FIRST_PS * 1ps);
    forever begin
      hclk = 1'b1;
      #(HALF_PS * 1ps);
      hclk = 1'b0;
      #(HALF_PS * 1ps);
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

  // Time in picoseconds
  function automatic longint now_ps();
    real now_ns;

    now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint rise_after(longint when);
    return HCLK_FIRST_PS + ((when - HCLK_FIRST_PS) / HCLK_PS + 1) * HCLK_PS;
  endfunction

  function automatic longint fall_after(longint when);
    return rise_after(when - HALF_PS) + HALF_PS;
  endfunction

  function automatic bit on_rising_edge(longint when);
    return (when - HCLK_FIRST_PS) % HCLK_PS == 0;
  endfunction

  task automatic wait_until_ps(longint when);
    longint now;

    now = now_ps();
    if (when > now) begin
      #((when - now) * 1ps);
    end
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // The other subordinate answers OKAY with no wait state. With single_bus
  // set, hready is the block's own hreadyout at all times.
  bit          single_bus = 1'b1;
  logic        owner_block = 1'b0;
  logic        bus_resp;
  logic [31:0] bus_rdata;

  assign hready    = (single_bus || owner_block) ? hreadyout : 1'b1;
  assign bus_resp  = (single_bus || owner_block) ? hresp : 1'b0;
  assign bus_rdata = (single_bus || owner_block) ? hrdata : OTHER_RDATA;

  // Data-phase owner
  always @(posedge hclk) begin
    if (hready === 1'b1) begin
      owner_block <= hsel;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam int CHECK_BUS          = 0;
  localparam int CHECK_A_READ       = 1;
  localparam int CHECK_A_WRITE      = 2;
  localparam int CHECK_B_READ       = 3;
  localparam int CHECK_B_CAP_START  = 4;
  localparam int CHECK_B_OBS_OFFSET = 5;
  localparam int CHECK_EARLY_OWN    = 6;
  localparam int CHECK_EARLY_SHARED = 7;
  localparam int CHECK_BAD_ACCESS   = 8;
  localparam int CHECK_WINDOW       = 9;
  localparam int CHECK_ERROR_FORM   = 10;
  localparam int CHECK_KNOWN        = 11;
  localparam int CHECKS             = 12;
  localparam int EXAMPLES           = 3;

  string check_names [CHECKS] = '{
    "bus outside reset",
    "case A, ID read",
    "case A, CAP_START write",
    "case B, ID read",
    "case B, CAP_START write",
    "case B, OBS_OFFSET write",
    "first and second edge after the fall, own hreadyout",
    "first and second edge after the fall, two subordinates",
    "access outside the map or unaligned, meeting the reset",
    "hreadyout low from the first edge after the fall to the fourth after release",
    "ERROR in two cycles",
    "hreadyout and hresp known after the first reset"
  };

  bit is_transfer_check [CHECKS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0};

  typedef enum int {
    OUTCOME_RIGHT,
    OUTCOME_OKAY_LOST,
    OUTCOME_ERROR,
    OUTCOME_HUNG,
    OUTCOME_OTHER
  } outcome_t;

  int    check_runs [CHECKS];
  int    check_fails [CHECKS];
  int    check_okay_lost [CHECKS];
  int    check_error [CHECKS];
  int    check_hung [CHECKS];
  int    check_inside [CHECKS];
  int    check_low [CHECKS];
  string check_examples [CHECKS][EXAMPLES];

  string case_label = "initial reset";

  function automatic void record(int check, bit ok, string detail, outcome_t outcome = OUTCOME_OTHER);
    check_runs[check]++;
    if (!ok) begin
      if (check_fails[check] < EXAMPLES) begin
        check_examples[check][check_fails[check]] = detail;
      end
      check_fails[check]++;
      case (outcome)
        OUTCOME_OKAY_LOST: check_okay_lost[check]++;
        OUTCOME_ERROR:     check_error[check]++;
        OUTCOME_HUNG:      check_hung[check]++;
        default: begin
        end
      endcase
    end
  endfunction

  // ==========================================================================
  // Manager
  // ==========================================================================

  // The bus is driven at the falling hclk edge and hready is sampled 10 ps
  // before the rising edge, because hreadyout may follow the inputs
  // combinationally. A transfer is presented at the first falling edge at
  // or after its present_ps and held until hready is high.
  typedef struct {
    bit          block;
    logic [15:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    longint      present_ps;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    longint      sampled_ps;
    longint      end_ps;
  } transfer_t;

  localparam int SLOTS = 8;

  transfer_t slots [SLOTS];
  int        slot_count = 0;
  int        next_slot = 0;
  int        address_slot = -1;
  int        data_slot = -1;
  bit        abandon = 1'b0;

  function automatic int queue_transfer(bit block, logic [15:0] addr, bit write,
                                        logic [31:0] wdata, longint present_ps);
    int slot;

    slot = slot_count;
    slots[slot] = '{block: block, addr: addr, write: write, size: 3'd2, wdata: wdata,
                    present_ps: present_ps, done: 1'b0, error: 1'b0, rdata: 'x,
                    sampled_ps: -1, end_ps: -1};
    slot_count++;
    return slot;
  endfunction

  function automatic bit bus_idle();
    return address_slot < 0 && data_slot < 0 && next_slot == slot_count;
  endfunction

  initial begin
    forever begin
      @(negedge hclk);

      // Drop a transfer that never ended
      if (abandon) begin
        address_slot = -1;
        data_slot    = -1;
        next_slot    = slot_count;
        abandon      = 1'b0;
      end

      // Address phase
      if (address_slot < 0 && next_slot < slot_count && now_ps() >= slots[next_slot].present_ps) begin
        address_slot = next_slot;
        next_slot++;
      end
      if (address_slot >= 0) begin
        hsel   = slots[address_slot].block;
        haddr  = slots[address_slot].addr;
        htrans = 2'b10;
        hwrite = slots[address_slot].write;
        hsize  = slots[address_slot].size;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end

      // Data phase
      if (data_slot >= 0 && slots[data_slot].write) begin
        hwdata = slots[data_slot].wdata;
      end

      #((HALF_PS - 10) * 1ps);
      if (hready === 1'b1) begin
        if (data_slot >= 0) begin
          slots[data_slot].done   = 1'b1;
          slots[data_slot].error  = bus_resp;
          slots[data_slot].rdata  = bus_rdata;
          slots[data_slot].end_ps = now_ps() + 10;
        end
        if (address_slot >= 0) begin
          slots[address_slot].sampled_ps = now_ps() + 10;
        end
        data_slot    = address_slot;
        address_slot = -1;
      end
    end
  end

  task automatic wait_done(int slot, longint limit_ps, output bit finished);
    while (!slots[slot].done && now_ps() < limit_ps) begin
      @(negedge hclk);
    end
    finished = slots[slot].done;
  endtask

  task automatic clear_queue();
    while (!bus_idle()) begin
      @(negedge hclk);
    end
    slot_count = 0;
    next_slot  = 0;
  endtask

  // Single access to the block, outside any reset
  task automatic access(bit write, logic [15:0] addr, logic [31:0] wdata,
                        output bit finished, output bit error, output logic [31:0] rdata);
    int slot;

    clear_queue();
    slot = queue_transfer(1'b1, addr, write, wdata, 0);
    wait_done(slot, now_ps() + 40 * HCLK_PS, finished);
    error = slots[slot].error;
    rdata = slots[slot].rdata;
    if (!finished) begin
      abandon = 1'b1;
      hclk_cycles(2);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Per pulse, edges counts the rising hclk edges since the fall and
  // high_edges those that sampled hresetn high. The sample before the
  // next edge is in the window while edges >= 1 and high_edges < 4.
  bit first_reset_over = 1'b0;
  bit pulses_judged = 1'b0;
  int edges = -1;
  int high_edges = 0;
  int initial_high_edges = 0;

  always @(negedge hresetn) begin
    if (pulses_judged) begin
      edges      = 0;
      high_edges = 0;
    end
  end

  always @(posedge hclk) begin
    if (edges >= 0) begin
      edges++;
      if (hresetn === 1'b1) begin
        high_edges++;
      end
    end
    if (!first_reset_over && hresetn === 1'b1) begin
      initial_high_edges++;
      first_reset_over = initial_high_edges >= 4;
    end
  end

  // X or Z at any time
  always @(hreadyout or hresp) begin
    if (first_reset_over && ($isunknown(hreadyout) || $isunknown(hresp))) begin
      record(CHECK_KNOWN, 1'b0, $sformatf("%s: hreadyout %b hresp %b at %0d ps",
                                          case_label, hreadyout, hresp, now_ps()));
    end
  end

  // Response at every sample
  bit error_first = 1'b0;
  int window_error_second = 0;

  always @(negedge hclk) begin
    bit error_second;

    #((HALF_PS - 10) * 1ps);
    if (first_reset_over) begin
      record(CHECK_KNOWN, !$isunknown(hreadyout) && !$isunknown(hresp),
             $sformatf("%s: hreadyout %b hresp %b before edge %0d after the fall",
                       case_label, hreadyout, hresp, edges + 1));

      error_second = error_first && hresp === 1'b1 && hreadyout === 1'b1;
      if (error_first) begin
        record(CHECK_ERROR_FORM, error_second,
               $sformatf("%s: second cycle has hreadyout %b hresp %b, before edge %0d after the fall",
                         case_label, hreadyout, hresp, edges + 1));
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        record(CHECK_ERROR_FORM, 1'b0,
               $sformatf("%s: second cycle without a first, before edge %0d after the fall",
                         case_label, edges + 1));
      end
      error_first = hresp === 1'b1 && hreadyout === 1'b0;

      if (edges >= 1 && high_edges < 4) begin
        if (error_second) begin
          window_error_second++;
        end
        record(CHECK_WINDOW, hreadyout === 1'b0 || error_second,
               $sformatf("%s: hreadyout %b hresp %b before edge %0d after the fall, %0d edges with hresetn high",
                         case_label, hreadyout, hresp, edges + 1, high_edges));
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef enum int {
    OP_READ_ID,
    OP_WRITE_CAP_START,
    OP_WRITE_OBS_OFFSET,
    OP_READ_UNMAPPED,
    OP_WRITE_UNALIGNED
  } op_t;

  typedef enum int {
    FROM_FALL,
    FROM_RELEASE
  } anchor_t;

  function automatic string op_name(op_t op);
    case (op)
      OP_READ_ID:          return "ID read";
      OP_WRITE_CAP_START:  return "CAP_START write";
      OP_WRITE_OBS_OFFSET: return "OBS_OFFSET write";
      OP_READ_UNMAPPED:    return "read of 0x0024";
      default:             return "unaligned write to 0x0016";
    endcase
  endfunction

  function automatic logic [15:0] op_address(op_t op);
    case (op)
      OP_READ_ID:          return REG_ID;
      OP_WRITE_CAP_START:  return REG_CAP_START;
      OP_WRITE_OBS_OFFSET: return REG_OBS_OFFSET;
      OP_READ_UNMAPPED:    return ADDR_UNMAPPED;
      default:             return ADDR_UNALIGNED;
    endcase
  endfunction

  // hresetn falls offset_ps after rising edge 0 and stays low for
  // pulse_ps. Falling edge k follows rising edge k. The transfer is
  // presented at falling edge delay, or delay falling edges after the
  // release. With other_lead > 0 a write to the other subordinate goes
  // that many periods ahead of it.
  task automatic run_case(int check, bit single, op_t op, longint offset_ps, longint pulse_ps,
                          anchor_t anchor, int delay, int other_lead);
    bit          finished;
    bit          error;
    bit          ok;
    bit          write;
    logic [31:0] rdata;
    logic [15:0] read_back;
    longint      edge0_ps;
    longint      fall_ps;
    longint      rise_ps;
    longint      present_ps;
    longint      window_end_ps;
    int          slot;
    transfer_t   result;
    outcome_t    outcome;
    string       detail;
    string       label;
    logic [31:0] read_back_data;
    bit          low_at_take;

    // A lost write that the reset did not clear still shows
    clear_queue();
    single_bus = single;
    hclk_cycles(1);
    write     = op != OP_READ_ID && op != OP_READ_UNMAPPED;
    read_back = op == OP_WRITE_OBS_OFFSET ? REG_OBS_OFFSET : REG_CAP_START;
    if (write) begin
      access(1'b1, read_back, EARLIER, finished, error, rdata);
      if (!finished || error) begin
        record(check, 1'b0, $sformatf("%s: the write before the reset failed", op_name(op)));
        return;
      end
    end

    // Times, kept off the rising edges
    edge0_ps = rise_after(now_ps()) + 3 * HCLK_PS;
    fall_ps  = edge0_ps + offset_ps;
    rise_ps  = fall_ps + pulse_ps;
    if (on_rising_edge(rise_ps)) begin
      rise_ps += 3;
    end
    window_end_ps = rise_after(rise_ps) + 3 * HCLK_PS;

    if (anchor == FROM_FALL) begin
      present_ps = edge0_ps + HALF_PS + delay * HCLK_PS;
    end else begin
      present_ps = fall_after(rise_ps - 1) + delay * HCLK_PS;
    end

    label = $sformatf("%s, %s, fall %0d ps after edge 0, pulse %0d ps, presented at falling edge %0d",
                      op_name(op), single ? "own hreadyout" : "two subordinates", offset_ps,
                      rise_ps - fall_ps, (present_ps - edge0_ps) / HCLK_PS);
    if (anchor == FROM_RELEASE) begin
      label = $sformatf("%s (%0d after the release)", label, delay);
    end
    case_label = label;

    // Transfers and pulse
    clear_queue();
    if (other_lead > 0) begin
      slot = queue_transfer(1'b0, ADDR_OTHER, 1'b1, 32'h0, present_ps - other_lead * HCLK_PS);
    end
    slot = queue_transfer(1'b1, op_address(op), write, WRITE_VALUE, present_ps);

    fork
      begin
        wait_until_ps(fall_ps);
        hresetn = 1'b0;
        wait_until_ps(rise_ps);
        hresetn = 1'b1;
      end
    join_none

    wait_done(slot, window_end_ps + 30 * HCLK_PS, finished);
    result = slots[slot];
    wait_until_ps(window_end_ps);
    if (!finished) begin
      abandon = 1'b1;
      hclk_cycles(2);
    end
    if (result.sampled_ps > fall_ps && result.sampled_ps <= window_end_ps) begin
      check_inside[check]++;
    end

    // Verdict
    outcome = OUTCOME_HUNG;
    detail  = "never ended";
    ok      = 1'b0;
    if (finished) begin
      outcome = result.error ? OUTCOME_ERROR : OUTCOME_OKAY_LOST;
      case (op)
        OP_READ_ID: begin
          ok     = !result.error && result.rdata === ID_VALUE;
          detail = $sformatf("%s, hrdata %08h", result.error ? "ERROR" : "OKAY", result.rdata);
        end
        OP_READ_UNMAPPED: begin
          ok     = result.error;
          detail = $sformatf("%s, hrdata %08h", result.error ? "ERROR" : "OKAY", result.rdata);
        end
        default: begin
          bit          read_finished;
          bit          read_error;
          logic [31:0] read_data;
          logic [31:0] want;

          want = op == OP_WRITE_UNALIGNED ? 32'h0 : WRITE_VALUE;
          access(1'b0, read_back, '0, read_finished, read_error, read_data);
          ok = result.error == (op == OP_WRITE_UNALIGNED) && read_finished && !read_error &&
               read_data === want;
          read_back_data = read_data;
          detail = $sformatf("%s, reads back %08h%s", result.error ? "ERROR" : "OKAY", read_data,
                             read_finished && !read_error ? "" : " (read-back failed)");
        end
      endcase
      detail = $sformatf("%s, sampled at edge %0d and ended at edge %0d", detail,
                         (result.sampled_ps - edge0_ps) / HCLK_PS, (result.end_ps - edge0_ps) / HCLK_PS);

      // Specification, section 7.1: a transfer taken while hresetn is low
      // is answered ERROR and not carried out
      low_at_take = result.sampled_ps > fall_ps && result.sampled_ps < rise_ps;
      if (low_at_take && (check == CHECK_EARLY_OWN || check == CHECK_EARLY_SHARED)) begin
        check_low[check]++;
        ok = result.error && (!write || read_back_data !== WRITE_VALUE);
        detail = {detail, ", hresetn low at the take"};
      end
    end
    record(check, ok, $sformatf("%s: %s", label, detail), outcome);

    // Long reset after a hang, so that the next case starts clean
    if (!finished) begin
      case_label = {label, ", recovery"};
      hresetn = 1'b0;
      hclk_cycles(6);
      hresetn = 1'b1;
      hclk_cycles(8);
    end
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  task automatic run_bus();
    bit          finished;
    bit          error;
    logic [31:0] rdata;
    int          first;
    int          second;

    case_label = "bus outside reset";
    for (int shared = 0; shared < 2; shared++) begin
      clear_queue();
      single_bus = !shared;
      hclk_cycles(1);

      access(1'b0, REG_ID, '0, finished, error, rdata);
      record(CHECK_BUS, finished && !error && rdata === ID_VALUE,
             $sformatf("ID read gave %08h, error %b", rdata, error));
      access(1'b1, REG_CAP_START, WRITE_VALUE, finished, error, rdata);
      access(1'b0, REG_CAP_START, '0, finished, error, rdata);
      record(CHECK_BUS, finished && !error && rdata === WRITE_VALUE,
             $sformatf("CAP_START reads back %08h", rdata));
      access(1'b0, ADDR_UNMAPPED, '0, finished, error, rdata);
      record(CHECK_BUS, finished && error, "read of 0x0024 not answered ERROR");

      // Back to back behind the other subordinate
      if (shared) begin
        clear_queue();
        first  = queue_transfer(1'b0, ADDR_OTHER, 1'b1, 32'h0, 0);
        second = queue_transfer(1'b1, REG_ID, 1'b0, '0, 0);
        wait_done(second, now_ps() + 20 * HCLK_PS, finished);
        record(CHECK_BUS, finished && !slots[second].error && slots[second].rdata === ID_VALUE &&
                          slots[second].sampled_ps == slots[first].end_ps,
               $sformatf("ID read behind the other subordinate gave %08h", slots[second].rdata));
      end
    end
  endtask

  // Case A
  longint short_pulses [12] = '{50, 100, 250, 500, 900, 1250, 1700, 2200, 2500, 3000, 3600, 4500};
  longint short_offsets [8] = '{25, 400, 800, 1200, 1250, 1600, 2000, 2450};

  task automatic run_case_a();
    foreach (short_pulses[p]) begin
      foreach (short_offsets[o]) begin
        for (int delay = 0; delay < 4; delay++) begin
          run_case(CHECK_A_READ, 1'b1, OP_READ_ID, short_offsets[o], short_pulses[p],
                   FROM_RELEASE, delay, 0);
          run_case(CHECK_A_WRITE, 1'b1, OP_WRITE_CAP_START, short_offsets[o], short_pulses[p],
                   FROM_RELEASE, delay, 0);
        end
      end
    end
  endtask

  // Case B. The write to the other subordinate is presented three periods
  // before the first falling edge after the release, so its data phase
  // ends before the release.
  longint long_extras [3] = '{0, 900, 1700};
  longint long_offsets [3] = '{25, 1250, 2000};

  task automatic run_case_b();
    longint pulse;

    for (int cycles = 3; cycles <= 10; cycles++) begin
      foreach (long_extras[e]) begin
        foreach (long_offsets[o]) begin
          for (int delay = 0; delay < 4; delay++) begin
            pulse = cycles * HCLK_PS + long_extras[e];
            run_case(CHECK_B_READ, 1'b0, OP_READ_ID, long_offsets[o], pulse,
                     FROM_RELEASE, delay, 3 + delay);
            run_case(CHECK_B_CAP_START, 1'b0, OP_WRITE_CAP_START, long_offsets[o], pulse,
                     FROM_RELEASE, delay, 3 + delay);
            run_case(CHECK_B_OBS_OFFSET, 1'b0, OP_WRITE_OBS_OFFSET, long_offsets[o], pulse,
                     FROM_RELEASE, delay, 3 + delay);
          end
        end
      end
    end
  endtask

  // Presented for the first (delay 0) or second (delay 1) edge after the
  // fall. With two subordinates the other one owns the data phase before,
  // so hready is high at that edge.
  longint early_pulses [9] = '{50, 700, 1600, 2400, 3300, 4500, 7800, 16100, 25000};
  longint early_offsets [6] = '{25, 600, 1200, 1300, 1900, 2475};
  op_t    early_ops [3] = '{OP_READ_ID, OP_WRITE_CAP_START, OP_WRITE_OBS_OFFSET};

  task automatic run_early_edges();
    for (int shared = 0; shared < 2; shared++) begin
      for (int delay = 0; delay < 2; delay++) begin
        foreach (early_pulses[p]) begin
          foreach (early_offsets[o]) begin
            foreach (early_ops[k]) begin
              run_case(shared ? CHECK_EARLY_SHARED : CHECK_EARLY_OWN, !shared, early_ops[k],
                       early_offsets[o], early_pulses[p], FROM_FALL, delay, shared);
            end
          end
        end
      end
    end
  endtask

  // Accesses that must end ERROR. Delay -1 puts the address phase on edge
  // 0, so the second cycle of the response lies in the window.
  longint bad_pulses [4] = '{50, 2400, 4500, 7800};
  longint bad_offsets [3] = '{25, 1300, 2475};
  op_t    bad_ops [2] = '{OP_READ_UNMAPPED, OP_WRITE_UNALIGNED};

  task automatic run_bad_accesses();
    for (int shared = 0; shared < 2; shared++) begin
      for (int delay = -1; delay < 2; delay++) begin
        foreach (bad_pulses[p]) begin
          foreach (bad_offsets[o]) begin
            foreach (bad_ops[k]) begin
              run_case(CHECK_BAD_ACCESS, !shared, bad_ops[k], bad_offsets[o], bad_pulses[p],
                       FROM_FALL, delay, shared);
              if (delay == 0) begin
                run_case(CHECK_BAD_ACCESS, !shared, bad_ops[k], bad_offsets[o], bad_pulses[p],
                         FROM_RELEASE, delay, shared);
              end
            end
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  localparam int RESET_HCLK_CYCLES = 16;

  initial begin
    int passed;
    int failed;

    // First reset, released on falling edges
    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    @(negedge orx_clk);
    orx_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait (first_reset_over);
    hclk_cycles(4);
    pulses_judged = 1'b1;

    run_bus();
    run_case_a();
    run_case_b();
    run_early_edges();
    run_bad_accesses();
    clear_queue();
    hclk_cycles(4);

    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      string unit;

      unit = is_transfer_check[check] ? "transfers" : "samples";
      if (check_runs[check] == 0) begin
        $display("FAIL %s: nothing judged", check_names[check]);
        failed++;
      end else if (check_fails[check] > 0) begin
        if (is_transfer_check[check]) begin
          $display("FAIL %s: %0d of %0d transfers wrong (%0d OKAY without effect, %0d ERROR, %0d never ended)",
                   check_names[check], check_fails[check], check_runs[check], check_okay_lost[check],
                   check_error[check], check_hung[check]);
        end else begin
          $display("FAIL %s: %0d of %0d samples wrong", check_names[check], check_fails[check],
                   check_runs[check]);
        end
        for (int n = 0; n < EXAMPLES && n < check_fails[check]; n++) begin
          $display("    %s", check_examples[check][n]);
        end
        failed++;
      end else begin
        $display("PASS %s: %0d %s", check_names[check], check_runs[check], unit);
        passed++;
      end
      if (check == CHECK_WINDOW) begin
        $display("    %0d in the second cycle of an ERROR", window_error_second);
      end
      if (check_inside[check] > 0) begin
        $display("    %0d sampled from the fall to the fourth edge after release", check_inside[check]);
      end
      if (check_low[check] > 0) begin
        $display("    %0d taken while hresetn was low, to be answered ERROR", check_low[check]);
      end
    end
    $display("bench time %0d ns", now_ps() / 1000);
    $display("ahb_reset_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog: the run did not end");
    $display("ahb_reset_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule
