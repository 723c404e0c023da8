// Analyzer top-level testbench

module lpa_tb;

  import lpa_model_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam longint WATCHDOG_NS = 4_000_000;
  localparam int FORCE_LEAD = 10;

  // Top registers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_EVENTS = 16'h000C;
  localparam bit [15:0] REG_TIME_SET_LO = 16'h0010;
  localparam bit [15:0] REG_TIME_SET_HI = 16'h0014;
  localparam bit [15:0] REG_TIME_NOW_LO = 16'h0018;
  localparam bit [15:0] REG_TIME_NOW_HI = 16'h001C;
  localparam bit [15:0] REG_PHY_CONTROL = 16'h0020;
  localparam bit [15:0] REG_EGRESS_LEVEL = 16'h0024;
  localparam bit [15:0] REG_SEQ_CONTROL = 16'h0030;

  // Partition register offsets
  localparam bit [11:0] CHAN_CONTROL = 12'h000;
  localparam bit [11:0] GEOMETRY = 12'h004;
  localparam bit [11:0] VIOL_STATUS = 12'h008;
  localparam bit [11:0] VIOL_COUNT = 12'h00C;
  localparam bit [11:0] DROP_COUNT = 12'h010;
  localparam bit [11:0] HIST_LEVEL = 12'h014;
  localparam bit [11:0] BEAT_COUNT = 12'h018;

  localparam bit [31:0] CONTROL_ARM = 32'h1;
  localparam bit [31:0] CONTROL_FORCE = 32'h2;
  localparam bit [31:0] CONTROL_STOP = 32'h4;
  localparam bit [31:0] CONTROL_TIME_LOAD = 32'h8;

  // Credit policies of the receiver
  localparam int CREDITS_AT_ONCE = 0;
  localparam int CREDITS_WITHHELD = 1;
  localparam int CREDITS_SLOW = 2;
  localparam int CREDITS_COUNTED = 3;

  // Clocks and resets
  real period_ns = 8.5;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic test_mode = 1'b0;

  // Reset and test pins
  // Drive the pins from module processes that follow the steps' variables.
  // The simulator evaluated the test_mode reset bypass only on clk edges and
  // reset falls, so a release written straight from a class task reached the
  // flops a cycle late, while the pin acts at once in the design.
  logic rst_n_pin = 1'b1;
  logic apb_rst_n_pin = 1'b1;
  logic test_mode_pin = 1'b0;

  initial forever begin
    @(rst_n);
    rst_n_pin = rst_n;
  end

  initial forever begin
    @(apb_rst_n);
    apb_rst_n_pin = apb_rst_n;
  end

  initial forever begin
    @(test_mode);
    test_mode_pin = test_mode;
  end

  // The design's assertions hold from the first reset on
  // Before it every register may start at random, as in sign-off's gate-level
  // runs, and an assertion would read that state. Assertions are off until
  // the core reset has fallen and risen once.
  initial begin
    $assertoff;
    @(negedge rst_n_pin);
    @(posedge rst_n_pin);
    $asserton;
  end

  // Design ports, with the probe inputs in the order of the PHY model's copy
  logic [127:0] probes = '0;
  logic [20:0] scan_out;
  logic [1:0] rec_valid;
  logic [127:0] rec_data;
  logic rec_active;
  logic rec_credit = 1'b0;
  logic trig_in = 1'b0;
  logic trig_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  lpa_top dut (
    .clk        (clk),
    .rst_n      (rst_n_pin),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n_pin),
    .scan_en    (1'b0),
    .test_mode  (test_mode_pin),
    .scan_in    (21'd0),
    .scan_out   (scan_out),
    .nand_dq    (probes[127:96]),
    .nand_dqs_t (probes[95:92]),
    .nand_dqs_c (probes[91:88]),
    .nand_re_t  (probes[87:84]),
    .nand_re_c  (probes[83:80]),
    .nand_we_n  (probes[79:76]),
    .nand_cle   (probes[75:72]),
    .nand_ale   (probes[71:68]),
    .nand_wp_n  (probes[67:64]),
    .nand_ce_n  (probes[63:32]),
    .nand_rb_n  (probes[31:0]),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_active (rec_active),
    .rec_credit (rec_credit),
    .trig_in    (trig_in),
    .trig_out   (trig_out),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Test selection
  string test_name = "workload";
  int seed = 1;
  bit [31:0] random_state = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Repeatable random numbers
  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Monitor state, judged only once the resets have acted
  bit started = 1'b0;

  longint unsigned cycle = 0;
  longint unsigned last_launch[4] = '{default: '0};
  longint unsigned first_launch[4] = '{default: '0};
  longint unsigned launches[4] = '{default: '0};
  longint unsigned trigger_cycles[$];
  bit trig_out_before = '0;
  bit rec_active_before = '0;

  // Receiver of the east port
  int credit_policy = CREDITS_AT_ONCE;
  int credit_limit = 16;
  int credits_due = 0;
  longint unsigned credits_given = 0;
  longint unsigned transfers = 0;
  longint unsigned records_out = 0;
  bit receiver_started = '0;
  int slow_count = 0;
  bit stray_credits = '0;

  // Window for the record rate
  bit window_open = '0;
  longint unsigned window_records = 0;
  longint unsigned window_cycles = 0;

  // Workload traffic, with gaps of 1 ns stretched at random up to gap_spread
  bit traffic_on[4] = '{default: '0};
  int gap_spread = 0;
  int traffic_depth = 12;

  // Sum of the fails of the bench's own checks and of the model
  function automatic int failures();
    return lpa_model_pkg::errors;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Ready/busy levels in push order, and each channel's row geometry
  bit [7:0] pushed_levels[4] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF};
  bit [4:0] bench_lun_shift[4] = '{5'd20, 5'd20, 5'd20, 5'd20};
  bit [4:0] bench_plane_shift[4] = '{5'd7, 5'd7, 5'd7, 5'd7};

  // APB transfer requests
  bit apb_job = '0;
  bit apb_job_write = '0;
  bit [15:0] apb_job_address = '0;
  bit [31:0] apb_job_wdata = '0;
  bit [31:0] apb_job_rdata = '0;
  bit apb_job_error = '0;
  bit apb_job_aborted = '0;
  bit apb_job_timed_out = '0;
  bit apb_job_done = '0;
  int apb_job_waits = 0;
  int apb_waits = 0;
  bit apb_timed_out = '0;
  bit apb_aborted = '0;

  // Worst beat-to-trigger latency of the trigger run
  int worst_latency = 0;

  // East port records kept for the queue cases
  bit port_logging = '0;
  bit [63:0] port_log[$];

  // Test steps sit in a class, because Verilator inlines a module task at every call and the bench
  // would take an hour to compile. Loops with timing controls end on a flag and never with break,
  // because Verilator 5.046 reads stale values right after such a break.
  class lpa_steps;

    function void send(int c, bit [2:0] kind, int ce, int count, bit [31:0] bytes, int gap = 1, int span = 0, int expected = -1, longint at = 0,
                       int delay = 0);
      lpa_phy_pkg::request_t request;
      request.kind = kind;
      request.chip = 3'(ce);
      request.count = 3'(count);
      request.bytes = bytes;
      request.span = 7'(span);
      request.ready = pushed_levels[c];
      request.gap = (gap == 1 && gap_spread > 0) ? 1 + random_below(gap_spread) : gap;
      request.at = at;
      request.delay = delay;
      request.expected = expected;
      lpa_phy_pkg::push(c, request);
    endfunction

    function void command(int c, int ce, bit [7:0] value, int gap = 1, int expected = -1);
      send(c, TYPE_COMMAND, ce, 1, {24'd0, value}, gap, 0, expected);
    endfunction

    function bit [23:0] row(int c, int lun, int plane, int page);
      bit [23:0] fields;
      fields = (24'h7 << bench_lun_shift[c]) | (24'h3 << bench_plane_shift[c]);
      return (24'(lun) << bench_lun_shift[c]) | (24'(plane) << bench_plane_shift[c]) | (24'(page * 40503) & ~fields);
    endfunction

    task geometry(int c, int lun_shift, int plane_shift);
      channel_write(c, GEOMETRY, {19'd0, 5'(plane_shift), 3'd0, 5'(lun_shift)});
      bench_lun_shift[c] = 5'(lun_shift);
      bench_plane_shift[c] = 5'(plane_shift);
    endtask

    // Address bytes in beats of at most four, split at random where split is set
    function void address(int c, int ce, bit [39:0] bytes, int total, bit split = 1'b0, int gap = 1, int expected = -1, int span = 0);
      int done;
      int count;
      done = 0;
      while (done < total) begin
        count = total - done > 4 ? 4 : total - done;
        if (split) count = 1 + random_below(count);
        send(c, TYPE_ADDRESS, ce, count, 32'(bytes >> (8 * done)) & ((count == 4) ? 32'hFFFF_FFFF : ((32'd1 << (8 * count)) - 1)),
             done == 0 ? gap : 1, span, total - done == count ? expected : -1);
        done += count;
      end
    endfunction

    function void full_address(int c, int ce, int lun, int plane, bit split = 1'b0, int gap = 1, int expected = -1);
      bit [23:0] value;
      value = row(c, lun, plane, random_below(4096));
      address(c, ce, {value, 8'h00, 8'(random_below(256))}, 5, split, gap, expected);
    endfunction

    function void row_only(int c, int ce, int lun, int plane, int gap = 1, int expected = -1);
      address(c, ce, {16'd0, row(c, lun, plane, random_below(4096))}, 3, 1'b0, gap, expected);
    endfunction

    function void data(int c, bit [2:0] kind, int ce, int beats, int gap = 1, int expected = -1, int span = -1);
      int count;
      for (int i = 0; i < beats; i++) begin
        count = 1 + random_below(4);
        send(c, kind, ce, count, random32() & ((count == 4) ? 32'hFFFF_FFFF : ((32'd1 << (8 * count)) - 1)),
             i == 0 ? gap : 1, span >= 0 ? span : random_below(6), expected);
      end
    endfunction

    function void ready_line(int c, int ce, bit level, int gap = 1);
      pushed_levels[c][ce] = level;
      send(c, TYPE_READY, ce, 0, 32'd0, gap, 0);
    endfunction

    function void both_lines(int c, int ce_a, int ce_b, bit level, int gap = 1);
      pushed_levels[c][ce_a] = level;
      pushed_levels[c][ce_b] = level;
      send(c, TYPE_READY, ce_a < ce_b ? ce_a : ce_b, 0, 32'd0, gap, 0);
    endfunction

    task apb_try(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                           output bit [31:0] rdata, output bit error, output int waits);
      apb_job_write = write;
      apb_job_address = address;
      apb_job_wdata = wdata;
      apb_job = 1'b1;
      wait (!apb_job);
      rdata = apb_job_rdata;
      error = apb_job_error;
      waits = apb_job_waits;
      apb_waits = apb_job_waits;
      apb_aborted = apb_job_aborted;
      apb_timed_out = apb_job_timed_out;
    endtask

    task apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
      int waits;
      apb_try(write, address, wdata, rdata, error, waits);
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] value);
      bit [31:0] unused;
      bit error;
      apb_access(1'b1, address, value, unused, error);
      if (error) fail($sformatf("APB write of %08h to %04h ends with apb_pslverr", value, address));
      if (!apb_timed_out && (apb_waits < 3 || apb_waits > 20)) fail($sformatf("APB write of %04h takes %0d wait cycles", address, apb_waits));
      lpa_model_pkg::write_register(address, value);
    endtask

    task reg_read(input bit [15:0] address, output bit [31:0] value);
      bit error;
      apb_access(1'b0, address, 32'd0, value, error);
      if (error) fail($sformatf("APB read of %04h ends with apb_pslverr", address));
      if (!apb_timed_out && (apb_waits < 3 || apb_waits > 20)) fail($sformatf("APB read of %04h takes %0d wait cycles", address, apb_waits));
    endtask

    task reg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask)) fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
    endtask

    function bit [15:0] channel_register(int c, bit [11:0] offset);
      return 16'h1000 + 16'(c) * 16'h1000 + 16'(offset);
    endfunction

    task channel_write(int c, bit [11:0] offset, bit [31:0] value);
      reg_write(channel_register(c, offset), value);
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_apb_cycles(int count);
      repeat (count) @(negedge apb_clk);
    endtask

    // Core reset of a given length, with the model and the PHY's upper time bits
    task core_reset(real length_ns);
      #(1.3);
      rst_n = 1'b0;
      lpa_phy_pkg::load_upper = '0;
      lpa_model_pkg::reset_core();
      #(length_ns);
      rst_n = 1'b1;
    endtask

    task apb_reset(real length_ns);
      apb_rst_n = 1'b0;
      #(length_ns);
      apb_rst_n = 1'b1;
    endtask

    // Wait until the PHY queues are empty and the beats have passed the pipelines
    task wait_quiet(int settle = 40);
      int guard;
      guard = 0;
      while (lpa_phy_pkg::queued(0) + lpa_phy_pkg::queued(1) + lpa_phy_pkg::queued(2) + lpa_phy_pkg::queued(3) != 0 && guard <= 200000) begin
        @(negedge clk);
        guard++;
      end
      if (guard > 200000) fail("PHY queues never empty");
      wait_cycles(settle);
    endtask

    function bit all_sent();
      for (int c = 0; c < 4; c++) begin
        if (lpa_model_pkg::outstanding(c) > 0 || lpa_model_pkg::trigger_cycles[c].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Wait until every record that the model holds has left the east port
    task wait_sent(string where, int limit = 20000);
      int guard;
      bit done;
      guard = 0;
      done = all_sent();
      while (!done && guard <= limit) begin
        @(negedge clk);
        guard++;
        done = all_sent();
      end
      if (!done) begin
        fail($sformatf("%s: records still owed after %0d cycles: %0d %0d %0d %0d", where, limit,
                       lpa_model_pkg::outstanding(0), lpa_model_pkg::outstanding(1), lpa_model_pkg::outstanding(2), lpa_model_pkg::outstanding(3)));
      end
      wait_cycles(40);
    endtask

    // Number of comparators, found from the first one whose action register is refused
    task find_comparators();
      bit [31:0] value;
      bit error;
      int count;
      count = 0;
      error = 1'b0;
      for (int k = 0; k < 13 && !error; k++) begin
        apb_access(1'b0, channel_register(0, 12'h110 + 12'(32 * k)), 32'd0, value, error);
        if (!error) count++;
      end
      if (count < 4 || count > 12) fail($sformatf("%0d comparators, outside 4 to 12", count));
      lpa_model_pkg::comparators = count;
      note($sformatf("%0d comparators a channel", count));
    endtask

    task comparator(int c, int k, bit [63:0] value, bit [63:0] mask, bit [3:0] action);
      channel_write(c, 12'h100 + 12'(32 * k), value[31:0]);
      channel_write(c, 12'h104 + 12'(32 * k), value[63:32]);
      channel_write(c, 12'h108 + 12'(32 * k), mask[31:0]);
      channel_write(c, 12'h10C + 12'(32 * k), mask[63:32]);
      channel_write(c, 12'h110 + 12'(32 * k), {28'd0, action});
    endtask

    // Comparator 0 records every beat
    task record_everything(int c);
      comparator(c, 0, 64'd0, 64'd0, 4'b0001);
    endtask

    // Timing table entry for an earlier class and an arriving type
    task timing_entry(int c, int event_class, int arriving, int minimum);
      int index;
      bit [31:0] word;
      index = (event_class - 1) * 2 + arriving / 2;
      word = lpa_model_pkg::timing_word[c][index];
      if (arriving % 2) word[31:16] = 16'(minimum);
      else word[15:0] = 16'(minimum);
      channel_write(c, 12'h400 + 12'(4 * index), word);
    endtask

    // Case name in the log
    function void case_name(string name);
      note($sformatf("case: %s", name));
    endfunction

    // Power-up. Both resets are held high for a few cycles of each clock before they are asserted, so that
    // every reset net falls. A flip-flop on a gated clock that starts from a random state is reset only by that edge.
    task start_up(bit enable_phy = 1'b1);
      #(150.0);
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
      lpa_phy_pkg::load_upper = '0;
      lpa_model_pkg::reset_core();
      #(100.0);
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
      started = 1'b1;
      wait_apb_cycles(4);
      reg_expect(REG_ID, 32'h4C50_4101);
      find_comparators();
      if (enable_phy) reg_write(REG_PHY_CONTROL, 32'hF);
    endtask

    task arm();
      reg_write(REG_CONTROL, CONTROL_ARM);
      wait_cycles(8);
    endtask

    // Software trigger, which must show on trig_out
    task force_trigger();
      int count_before;
      count_before = trigger_cycles.size();
      reg_write(REG_CONTROL, CONTROL_FORCE);
      wait_cycles(4);
      if (trigger_cycles.size() != count_before + 1) fail($sformatf("FORCE gave %0d trig_out pulses", trigger_cycles.size() - count_before));
    endtask

    // Load both time bases with a full 52-bit time
    task load_time(longint unsigned value);
      reg_write(REG_TIME_SET_LO, value[31:0]);
      reg_write(REG_TIME_SET_HI, {12'd0, value[51:32]});
      lpa_phy_pkg::load_upper = value[51:32];
      reg_write(REG_CONTROL, CONTROL_TIME_LOAD);
      wait_cycles(4);
    endtask

    // TIME_NOW must lie between the PHY's time at the start and at the end of the read
    task check_time_now();
      bit [31:0] low;
      bit [31:0] high;
      longint start_ns;
      longint end_ns;
      longint value;
      start_ns = lpa_phy_pkg::now_ns();
      reg_read(REG_TIME_NOW_LO, low);
      end_ns = lpa_phy_pkg::now_ns();
      reg_read(REG_TIME_NOW_HI, high);
      value = longint'({high[19:0], low});
      if (((value - start_ns + 20) & lpa_model_pkg::TIME_MASK) > ((end_ns - start_ns + 40) & lpa_model_pkg::TIME_MASK)) begin
        fail($sformatf("TIME_NOW reads %0d, outside %0d to %0d", value, start_ns & lpa_model_pkg::TIME_MASK, end_ns & lpa_model_pkg::TIME_MASK));
      end
    endtask

    // Status registers of a channel against the model
    task check_channel_status(int c);
      reg_expect(channel_register(c, VIOL_STATUS), {24'd0, lpa_model_pkg::violation_status[c]});
      reg_expect(channel_register(c, VIOL_COUNT), lpa_model_pkg::violation_count[c][31:0]);
      reg_expect(channel_register(c, BEAT_COUNT), lpa_model_pkg::beat_count[c][31:0]);
    endtask

    // Drop counts still unreported after a drain
    task check_drops(int c, output longint unsigned unreported);
      bit [31:0] value;
      reg_read(channel_register(c, DROP_COUNT), value);
      if (longint'(value) < lpa_model_pkg::reported_drops[c]) begin
        fail($sformatf("channel %0d DROP_COUNT %0d is below the %0d reported in drop count records", c, value, lpa_model_pkg::reported_drops[c]));
        unreported = 0;
      end else begin
        unreported = longint'(value) - lpa_model_pkg::reported_drops[c];
      end
    endtask

    // Status read, with RDY in every byte so that the byte that counts does not matter
    function void status_byte(int c, int ce, bit ready, int expected = -1);
      send(c, TYPE_DATA_OUT, ce, 1, ready ? 32'hE0 : 32'h80, 1, 0, expected);
    endfunction

    function void status_poll(int c, int ce);
      command(c, ce, 8'h70);
      status_byte(c, ce, chance(50));
    endfunction

    function void host_sequence(int c);
      int ce;
      int lun;
      int plane;
      int other;
      ce = random_below(8);
      lun = random_below(8);
      plane = random_below(4);
      other = (ce + 1 + random_below(7)) % 8;
      case (random_below(12))
        0, 1, 2: begin
          command(c, ce, 8'h00);
          full_address(c, ce, lun, plane, 1'b1);
          command(c, ce, 8'h30);
          ready_line(c, ce, 1'b0);
          if (chance(50)) status_poll(c, ce);
          ready_line(c, ce, 1'b1);
          if (chance(60)) status_poll(c, other);
          if (chance(50)) command(c, ce, 8'h00);
          data(c, TYPE_DATA_OUT, ce, 1 + random_below(4));
        end
        3, 4, 5: begin
          command(c, ce, 8'h80);
          full_address(c, ce, lun, plane, 1'b1);
          if (chance(50)) status_poll(c, other);
          data(c, TYPE_DATA_IN, ce, 1 + random_below(4));
          command(c, ce, 8'h10);
          ready_line(c, ce, 1'b0);
          if (chance(30)) status_poll(c, ce);
          ready_line(c, ce, 1'b1);
          status_poll(c, ce);
        end
        6: begin
          command(c, ce, 8'h60);
          row_only(c, ce, lun, plane);
          command(c, ce, 8'hD0);
          ready_line(c, ce, 1'b0);
          ready_line(c, ce, 1'b1);
        end
        7: begin
          command(c, ce, 8'h80);
          full_address(c, ce, lun, plane);
          data(c, TYPE_DATA_IN, ce, 1);
          command(c, ce, 8'h11);
          ready_line(c, ce, 1'b0);
          ready_line(c, ce, 1'b1);
          command(c, ce, 8'h80);
          full_address(c, ce, lun, plane ^ 1);
          data(c, TYPE_DATA_IN, ce, 2);
          command(c, ce, 8'h10);
          ready_line(c, ce, 1'b0);
          ready_line(c, ce, 1'b1);
        end
        8: status_poll(c, ce);

        // Broken rules whose outcome leaves the LUN state as it was
        9: begin
          command(c, ce, 8'h70);
          address(c, ce, 40'h0000_0000_5A, 1, 1'b0, 1, CODE_ADDRESS);
        end
        10: begin
          command(c, ce, 8'h60);
          row_only(c, ce, lun, plane);
          data(c, chance(50) ? TYPE_DATA_IN : TYPE_DATA_OUT, ce, 1);
          command(c, ce, 8'hD0);
          ready_line(c, ce, 1'b0);
          ready_line(c, ce, 1'b1);
        end
        default: begin
          command(c, ce, 8'h00);
          full_address(c, ce, lun, plane);
          command(c, ce, 8'h30);
          ready_line(c, ce, 1'b0);
          data(c, TYPE_DATA_OUT, ce, 1, 1, gap_spread == 0 ? CODE_BUSY : -1);
          ready_line(c, ce, 1'b1);
          data(c, TYPE_DATA_OUT, ce, 1);
        end
      endcase
    endfunction

    // Workload timing entries on arriving data only, so that no command breaks a timing rule
    task workload_timing(int c);
      timing_entry(c, 2, 2, 14);
      timing_entry(c, 5, 3, 12);
      timing_entry(c, 7, 3, 20);
      timing_entry(c, 6, 3, 9);
    endtask

    function void traffic(bit [3:0] channels, bit on);
      for (int c = 0; c < 4; c++) begin
        if (channels[c]) traffic_on[c] = on;
      end
    endfunction

    task wait_port_idle(int quiet, int limit = 20000);
      longint unsigned seen;
      int still;
      int guard;
      still = 0;
      guard = 0;
      seen = records_out;
      while (still < quiet && guard <= limit) begin
        @(negedge clk);
        guard++;
        if (records_out != seen) begin
          seen = records_out;
          still = 0;
        end else begin
          still++;
        end
      end
      if (guard > limit) fail($sformatf("east port still busy after %0d cycles", limit));
    endtask

    function void drop_traffic();
      traffic(4'hF, 1'b0);
      for (int c = 0; c < 4; c++) lpa_phy_pkg::clear(c);
    endfunction

    // Return every ready/busy line to ready with one beat, which a freshly reset channel sees as no change
    function void restore_lines();
      for (int c = 0; c < 4; c++) begin
        if (pushed_levels[c] != 8'hFF || lpa_phy_pkg::ready_levels[c] != 8'hFF) begin
          pushed_levels[c] = 8'hFF;
          send(c, TYPE_READY, 0, 0, 32'd0);
        end
      end
    endfunction

    // One recorded beat a channel, so that drops at the tail of a run are reported
    task flush_drops();
      for (int c = 0; c < 4; c++) command(c, 7, 8'h70);
      wait_quiet();
    endtask

    task check_all_drops(string where);
      longint unsigned unreported[4];
      for (int c = 0; c < 4; c++) check_drops(c, unreported[c]);
      lpa_model_pkg::check_drained(where, unreported);
    endtask

    task setup_channels(bit [3:0] recorded, bit timing);
      for (int c = 0; c < 4; c++) begin
        if (recorded[c]) record_everything(c);
        if (timing) workload_timing(c);
      end
    endtask

    // Enable the PHY again after a clk reset and return the lines to ready
    task after_core_reset();
      wait_cycles(4);
      reg_write(REG_PHY_CONTROL, 32'hF);
      restore_lines();
      wait_quiet();
    endtask

    // Reset values of the registers that a clk reset clears
    task check_reset_values();
      reg_expect(REG_ID, 32'h4C50_4101);
      reg_expect(REG_STATUS, 32'h000F_0000);
      reg_expect(REG_EVENTS, 32'h0);
      reg_expect(REG_TIME_SET_LO, 32'h0);
      reg_expect(REG_TIME_SET_HI, 32'h0);
      reg_expect(REG_PHY_CONTROL, 32'h0);
      reg_expect(REG_EGRESS_LEVEL, 32'h0);
      reg_expect(REG_SEQ_CONTROL, 32'h0);
      for (int c = 0; c < 4; c++) begin
        reg_expect(channel_register(c, CHAN_CONTROL), 32'h1);
        reg_expect(channel_register(c, GEOMETRY), 32'h0714);
        reg_expect(channel_register(c, VIOL_STATUS), 32'h0);
        reg_expect(channel_register(c, VIOL_COUNT), 32'h0);
        reg_expect(channel_register(c, DROP_COUNT), 32'h0);
        reg_expect(channel_register(c, HIST_LEVEL), 32'h0);
      end
    endtask

    // Short recorded traffic, a forced trigger and a full drain
    task short_capture(string where, int cycles);
      setup_channels(4'hF, 1'b1);
      arm();
      traffic(4'hF, 1'b1);
      wait_cycles(cycles / 2);
      force_trigger();
      wait_cycles(cycles / 2);
      traffic(4'hF, 1'b0);
      wait_quiet();
      wait_port_idle(300);
      flush_drops();
      wait_sent(where);
      check_all_drops(where);
    endtask

    // Workload with every channel at one beat a cycle
    task test_workload();
      bit [31:0] value;
      real beat_rate;
      real rate;
      real record_rate;

      start_up();
      geometry(1, 16, 5);
      geometry(2, 2, 6);
      geometry(3, 21, 13);

      // Each comparator records one chip enable where there are enough of them, so that every one is used
      for (int c = 0; c < 4; c++) begin
        workload_timing(c);
        if (lpa_model_pkg::comparators < 8) begin
          record_everything(c);
        end else begin
          for (int k = 0; k < 8; k++) comparator(c, k, 64'(k) << 38, 64'h7 << 38, 4'b0001);
        end
      end
      arm();

      note("pre-trigger traffic on all channels");
      traffic(4'hF, 1'b1);
      wait_cycles(700);
      force_trigger();
      wait_cycles(60);

      note("record rate window");
      window_records = 0;
      window_cycles = 0;
      window_open = 1'b1;
      wait_cycles(600);
      window_open = 1'b0;
      traffic(4'hF, 1'b0);
      wait_quiet();

      // Beats decoded per cycle of each channel, from its beat counter
      beat_rate = 1.0e9;
      for (int c = 0; c < 4; c++) begin
        reg_read(channel_register(c, BEAT_COUNT), value);
        rate = real'(value) / real'(last_launch[c] - first_launch[c] + 1);
        note($sformatf("channel %0d: %0d beats counted, %0d launched over %0d cycles", c, value, launches[c], last_launch[c] - first_launch[c] + 1));
        if (longint'(value) != launches[c]) fail($sformatf("channel %0d BEAT_COUNT %0d, %0d beats launched", c, value, launches[c]));
        if (rate < beat_rate) beat_rate = rate;
      end
      record_rate = real'(window_records) / real'(window_cycles);
      note($sformatf("%0d cycles judged, %0d with one record and %0d with none as due, %0d short",
                     lpa_model_pkg::judged_cycles, lpa_model_pkg::judged_single, lpa_model_pkg::judged_empty, lpa_model_pkg::judged_misses));
      $display("FIGURE beat_rate %0.3f", beat_rate);
      $display("FIGURE record_rate %0.3f", record_rate);

      note("drain");
      wait_port_idle(300);
      flush_drops();
      wait_sent("workload");
      check_all_drops("workload");
      for (int c = 0; c < 4; c++) begin
        check_channel_status(c);
        reg_expect(channel_register(c, HIST_LEVEL), 32'd0);
      end
      reg_expect(REG_EGRESS_LEVEL, 32'd0);
      reg_expect(REG_STATUS, 32'h000F_0002, 32'h000F_0003);

      // Every record kind and control subtype
      for (int kind = 0; kind < 7; kind++) begin
        if (lpa_model_pkg::kind_seen[kind] == 0) fail($sformatf("no record of kind %0d in the workload", kind));
      end
      for (int subtype = 0; subtype < 3; subtype++) begin
        if (lpa_model_pkg::subtype_seen[subtype] == 0) fail($sformatf("no control record of subtype %0d in the workload", subtype));
      end
      note($sformatf("kinds %0d %0d %0d %0d %0d %0d %0d, marks %0d drops %0d triggers %0d",
                     lpa_model_pkg::kind_seen[0], lpa_model_pkg::kind_seen[1], lpa_model_pkg::kind_seen[2], lpa_model_pkg::kind_seen[3],
                     lpa_model_pkg::kind_seen[4], lpa_model_pkg::kind_seen[5], lpa_model_pkg::kind_seen[6],
                     lpa_model_pkg::subtype_seen[0], lpa_model_pkg::subtype_seen[1], lpa_model_pkg::subtype_seen[2]));
    endtask

    // Sequencer settings
    function bit [31:0] event_bit(int c, int e);
      return 32'd1 << (16 * (c % 2) + e);
    endfunction

    task stage(int s, bit [31:0] low, bit [31:0] high, bit [31:0] control, bit [31:0] timer = 0);
      reg_write(16'h0040 + 16'(16 * s), low);
      reg_write(16'h0044 + 16'(16 * s), high);
      reg_write(16'h0048 + 16'(16 * s), control);
      reg_write(16'h004C + 16'(16 * s), timer);
    endtask

    task stage_on_channel(int s, int c, int e, bit [31:0] control, bit [31:0] timer = 0);
      stage(s, c < 2 ? event_bit(c, e) : 32'd0, c >= 2 ? event_bit(c, e) : 32'd0, control, timer);
    endtask

    task clear_stages();
      for (int s = 0; s < 4; s++) stage(s, 0, 0, 0, 0);
    endtask

    // A command that comparator 0 turns into an event
    function void event_beat(int c);
      command(c, 0, 8'hA5);
    endfunction

    task expect_trigger(string where, int c, int limit = 40);
      int count_before;
      int latency;
      int waited;
      count_before = trigger_cycles.size();
      waited = 0;
      while (trigger_cycles.size() == count_before && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (trigger_cycles.size() == count_before) begin
        fail($sformatf("%s: no trigger within %0d cycles", where, limit));
      end else begin
        latency = int'(trigger_cycles[count_before] - last_launch[c]);
        note($sformatf("%s: trig_out %0d cycles after the beat", where, latency));
        if (latency > worst_latency) worst_latency = latency;
        if (latency != 9) fail($sformatf("%s: trigger latency %0d cycles, the interface gives 9", where, latency));
      end
    endtask

    task expect_no_trigger(string where, int cycles);
      int count_before;
      count_before = trigger_cycles.size();
      wait_cycles(cycles);
      if (trigger_cycles.size() != count_before) fail($sformatf("%s: unexpected trigger", where));
    endtask

    task expect_stage(string where, int expected);
      bit [31:0] value;
      reg_read(REG_STATUS, value);
      if (value[5:4] != 2'(expected)) fail($sformatf("%s: sequencer in stage %0d, expected %0d", where, value[5:4], expected));
    endtask

    task end_capture(string where);
      wait_quiet();
      wait_sent(where);
    endtask

    // Every comparator of every channel
    task every_comparator();
      int count;
      count = lpa_model_pkg::comparators;
      case_name("every_comparator");
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < count; k++) comparator(c, k, {26'd0, 3'd1, 27'd0, 8'(8'h40 + k)}, {26'd0, 3'd7, 27'd0, 8'hFF}, 4'b0011);
      end
      reg_write(REG_SEQ_CONTROL, 32'd0);
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < count; k++) begin
          stage_on_channel(0, c, k, 32'd1);
          arm();
          command(c, 0, 8'(8'h40 + (k + 1) % count));
          for (int other = 0; other < 4; other++) if (other != c) command(other, 0, 8'(8'h40 + k));
          expect_no_trigger($sformatf("channel %0d, a beat of comparator %0d", c, (k + 1) % count), 20);
          command(c, 0, 8'(8'h40 + k));
          expect_trigger($sformatf("channel %0d comparator %0d", c, k), c);
          end_capture("every_comparator");
        end
      end
    endtask

    // Trigger runs of the sequencer, with the latency from a beat at the PHY to trig_out
    task test_trigger();
      int last;
      int count_before;
      longint unsigned sampled;

      start_up();
      for (int c = 0; c < 4; c++) begin
        comparator(c, 0, {26'd0, 3'd1, 27'd0, 8'hA5}, {26'd0, 3'd7, 27'd0, 8'hFF}, 4'b0010);
        comparator(c, 1, 64'd0, 64'd0, 4'b0001);
      end
      worst_latency = 0;

      note("one stage, each channel");
      for (int c = 0; c < 4; c++) begin
        clear_stages();
        stage_on_channel(0, c, 0, 32'd1);
        reg_write(REG_SEQ_CONTROL, 32'd0);
        arm();
        for (int other = 0; other < 4; other++) if (other != c) command(other, 1, 8'h70);
        event_beat(c);
        expect_trigger($sformatf("channel %0d event", c), c);
        reg_expect(REG_STATUS, 32'd2, 32'd3);
        reg_expect(REG_EVENTS, 32'd1, 32'd1);
        reg_write(REG_EVENTS, 32'd1);
        reg_expect(REG_EVENTS, 32'd0, 32'd1);
        end_capture("one stage");
      end

      note("event of the last comparator");
      last = lpa_model_pkg::comparators - 1;
      comparator(3, last, {26'd0, 3'd1, 27'd0, 8'hA6}, {26'd0, 3'd7, 27'd0, 8'hFF}, 4'b0010);
      clear_stages();
      stage_on_channel(0, 3, last, 32'd1);
      arm();
      command(3, 0, 8'hA5);
      expect_no_trigger("comparator 0 of channel 3", 20);
      command(3, 0, 8'hA6);
      expect_trigger("last comparator", 3);
      end_capture("last comparator");

      note("violation event");
      clear_stages();
      stage_on_channel(0, 2, 15, 32'd1);
      arm();
      data(2, TYPE_DATA_OUT, 3, 1, 1, CODE_DATA_OUT);
      expect_trigger("violation event", 2);
      end_capture("violation event");

      note("three occurrences");
      clear_stages();
      stage_on_channel(0, 1, 0, 32'd3);
      arm();
      event_beat(1);
      expect_no_trigger("first occurrence", 20);
      event_beat(1);
      expect_no_trigger("second occurrence", 20);
      event_beat(1);
      expect_trigger("third occurrence", 1);
      end_capture("occurrences");

      note("two stages in order");
      clear_stages();
      stage_on_channel(0, 0, 0, 32'd1);
      stage_on_channel(1, 3, 0, 32'd1);
      reg_write(REG_SEQ_CONTROL, 32'd1);
      arm();
      event_beat(3);
      expect_no_trigger("stage 1 event first", 20);
      expect_stage("stage 1 event first", 0);
      event_beat(0);
      wait_cycles(20);
      expect_stage("after stage 0", 1);
      event_beat(3);
      expect_trigger("two stages", 3);
      end_capture("two stages");

      note("all events in one cycle");
      clear_stages();
      stage(0, event_bit(0, 0) | event_bit(1, 0), 32'd0, 32'h0001_0001);
      reg_write(REG_SEQ_CONTROL, 32'd0);
      arm();
      event_beat(0);
      expect_no_trigger("channel 0 alone", 20);
      event_beat(1);
      expect_no_trigger("channel 1 alone", 20);
      event_beat(0);
      event_beat(1);
      expect_trigger("channels 0 and 1 together", 1);
      if (last_launch[0] != last_launch[1]) fail("the two event beats were not launched in one cycle");
      end_capture("all in one cycle");

      note("timer returns to stage 0");
      clear_stages();
      stage_on_channel(0, 0, 0, 32'd1);
      stage_on_channel(1, 1, 0, 32'h0004_0001, 32'd40);
      reg_write(REG_SEQ_CONTROL, 32'd1);
      arm();
      event_beat(0);
      wait_cycles(100);
      expect_stage("after the timeout", 0);
      event_beat(1);
      expect_no_trigger("stage 1 event after the timeout", 20);
      event_beat(0);
      wait_cycles(12);
      event_beat(1);
      expect_trigger("stage 1 event within the timer", 1);
      end_capture("timer return");

      note("timer advances");
      clear_stages();
      stage_on_channel(0, 2, 0, 32'h000C_0001, 32'd30);
      stage_on_channel(1, 3, 0, 32'd1);
      reg_write(REG_SEQ_CONTROL, 32'd1);
      arm();
      wait_cycles(80);
      expect_stage("after the timeout", 1);
      event_beat(3);
      expect_trigger("stage 1 event after advancing", 3);
      end_capture("timer advance");

      note("once per ARM");
      clear_stages();
      stage_on_channel(0, 0, 0, 32'd1);
      reg_write(REG_SEQ_CONTROL, 32'd0);
      arm();
      event_beat(0);
      expect_trigger("first event", 0);
      event_beat(0);
      expect_no_trigger("second event", 30);
      count_before = trigger_cycles.size();
      reg_write(REG_CONTROL, CONTROL_FORCE);
      wait_cycles(10);
      if (trigger_cycles.size() != count_before) fail("FORCE after the trigger gave a second trigger");
      end_capture("once per ARM");

      note("trig_in");
      clear_stages();
      stage(0, 32'd0, 32'd0, 32'h0002_0001);
      arm();
      count_before = trigger_cycles.size();
      @(negedge clk);
      sampled = lpa_phy_pkg::cycle + 1;
      trig_in = 1'b1;
      @(negedge clk);
      trig_in = 1'b0;
      wait_cycles(20);
      if (trigger_cycles.size() == count_before) fail("trig_in as an event gives no trigger");
      else note($sformatf("trig_out %0d cycles after the edge that samples trig_in", trigger_cycles[count_before] - sampled));
      end_capture("trig_in");

      note("FORCE");
      clear_stages();
      arm();
      reg_expect(REG_STATUS, 32'd1, 32'd3);
      force_trigger();
      reg_expect(REG_STATUS, 32'd2, 32'd3);
      reg_write(REG_CONTROL, CONTROL_STOP);
      reg_expect(REG_STATUS, 32'd3, 32'd3);
      end_capture("FORCE");
      every_comparator();

      $display("FIGURE trigger_latency %0d", worst_latency);
    endtask

    // An access in the first APB cycle after a reset, which must be served normally
    task first_access_after(string where, bit [15:0] address, bit [31:0] expected);
      bit [31:0] value;
      bit error;
      int waits;
      apb_try(1'b0, address, 32'd0, value, error, waits);
      if (apb_aborted || error || value != expected) begin
        fail($sformatf("%s: first access reads %08h error %0d (expected %08h)", where, value, error, expected));
      end else begin
        note($sformatf("%s: first access served after %0d wait cycles", where, waits));
      end
    endtask

    // Resets of one domain alone, in mid-traffic
    task test_resets();
      bit [31:0] value;
      bit error;
      int waits;
      longint unsigned before_reset;
      longint unsigned fall_time;

      start_up();
      setup_channels(4'hF, 1'b1);
      arm();
      force_trigger();

      // A sequence cut by the reset, and a plane whose stale state would break a later check
      command(0, 0, 8'h80);
      full_address(0, 0, 0, 0);
      data(0, TYPE_DATA_IN, 0, 2);
      command(1, 3, 8'h70);
      wait_quiet();
      traffic(4'hF, 1'b1);
      wait_cycles(300);

      note("clk reset in mid-traffic with an APB access waiting");
      before_reset = lpa_phy_pkg::now_ns();
      fork
        begin
          apb_try(1'b0, REG_TIME_NOW_LO, 32'd0, value, error, waits);
        end
        begin
          wait_apb_cycles(2);
          drop_traffic();
          fall_time = longint'($time);
          stray_credits = 1'b1;
          rst_n = 1'b0;
          lpa_phy_pkg::load_upper = '0;
          lpa_model_pkg::reset_core();
        end
      join
      if (!error) fail("APB access waiting when rst_n falls ends without apb_pslverr");
      if (longint'($time) - fall_time > 3 * 20 + 20) fail($sformatf("APB access ends %0d ns after rst_n falls", longint'($time) - fall_time));

      note("APB access while clk is in reset");
      apb_try(1'b0, REG_ID, 32'd0, value, error, waits);
      if (!error || value != 0 || waits != 0) fail($sformatf("access in reset: error %0d, reads %08h, %0d wait cycles", error, value, waits));
      apb_try(1'b1, REG_TIME_SET_LO, 32'h0BAD_0BAD, value, error, waits);
      if (!error || waits != 0) fail("write in reset is not refused at once");
      wait_cycles(10);
      rst_n = 1'b1;
      first_access_after("clk reset", REG_ID, 32'h4C50_4101);
      stray_credits = 1'b0;
      check_reset_values();
      if (credits_given != credit_limit) fail($sformatf("receiver gave %0d credits after the reset, expected %0d", credits_given, credit_limit));

      // Continue the cut sequence on a fresh LUN state, and reuse the plane at a time just after the reset
      after_core_reset();
      setup_channels(4'hF, 1'b0);
      timing_entry(1, 5, 0, 5000);
      load_time(before_reset + 200);
      arm();
      force_trigger();
      data(0, TYPE_DATA_IN, 0, 1, 1, CODE_DATA_IN);
      command(0, 0, 8'h10, 1, CODE_CONFIRM);
      command(0, 1, 8'h00, 1, 0);
      full_address(0, 1, 0, 0);
      command(0, 1, 8'h30, 1, 0);
      ready_line(0, 1, 1'b0);
      ready_line(0, 1, 1'b1);
      command(1, 3, 8'h70, 1, 0);
      wait_quiet();
      traffic(4'hF, 1'b1);
      wait_cycles(300);
      traffic(4'hF, 1'b0);
      wait_quiet();
      wait_port_idle(300);
      flush_drops();
      wait_sent("after clk reset");
      check_all_drops("after clk reset");
      check_channel_status(0);
      check_channel_status(1);

      note("APB reset in mid-traffic with a write held by the clk side");
      reg_write(REG_TIME_SET_LO, 32'h1111_1111);
      traffic(4'hF, 1'b1);
      wait_cycles(100);
      fork
        begin
          apb_try(1'b1, REG_TIME_SET_LO, 32'h5A5A_1234, value, error, waits);
        end
        begin
          wait_apb_cycles(3);
          apb_rst_n = 1'b0;
        end
      join
      if (!apb_aborted) note("the write ended before the APB reset");
      wait_cycles(10);
      @(negedge apb_clk);
      #(1.0);
      apb_rst_n = 1'b1;
      first_access_after("APB reset", REG_TIME_SET_LO, 32'h5A5A_1234);
      wait_cycles(200);
      traffic(4'hF, 1'b0);
      wait_quiet();
      wait_port_idle(300);
      flush_drops();
      wait_sent("after APB reset");
      check_all_drops("after APB reset");

      note("APB reset while idle");
      apb_reset(60.0);
      first_access_after("idle APB reset", REG_ID, 32'h4C50_4101);
      level_cases();
      entry_cases();
    endtask

    // Entries of every chip enable after a reset. A stale class 1 entry of die 0 is left in the SRAM, and
    // ready and busy get different limits, so that each entry and flag shows in a record.
    task entry_cases();
      case_name("entries_after_reset");
      for (int c = 0; c < 4; c++) begin
        command(c, 0, 8'h00, 200);
        full_address(c, 0, 0, 0);
        command(c, 0, 8'h90);
      end
      reset_with_lines("before entries_after_reset");
      for (int c = 0; c < 4; c++) begin
        timing_entry(c, 1, 0, 60000);
        timing_entry(c, 7, 0, 60000);
      end

      // Check nothing before the first ready/busy change of each chip enable, also once another has changed
      for (int c = 0; c < 4; c++) begin
        command(c, 0, 8'h70, 1, 0);
        ready_line(c, 7, 1'b0);
        ready_line(c, 7, 1'b1);
        for (int ce = 0; ce < 7; ce++) command(c, ce, 8'h70, 1, 0);
      end
      wait_quiet(5);
      for (int c = 0; c < 4; c++) begin
        timing_entry(c, 1, 0, 0);
        timing_entry(c, 7, 0, 100);
        timing_entry(c, 8, 0, 0);
      end

      // Check the stored ready and busy entries, with a beat of another chip enable between
      case_name("ready_busy_every_chip_enable");
      for (int c = 0; c < 4; c++) begin
        for (int ce = 0; ce < 8; ce++) begin
          ready_line(c, ce, 1'b0, 200);
          command(c, (ce + 1) % 8, 8'h70, 1, -1);
          command(c, (ce + 2) % 8, 8'h70, 1, -1);
          command(c, ce, 8'h70, 1, 0);
          ready_line(c, ce, 1'b1, 200);
          command(c, (ce + 1) % 8, 8'h70, 1, -1);
          command(c, (ce + 2) % 8, 8'h70, 1, -1);
          command(c, ce, 8'h70, 1, CODE_TIMING_CE);
        end
      end
      wait_quiet(5);

      // Reset one chip enable, which leaves its neighbours ready
      case_name("reset_one_chip_enable");
      for (int c = 0; c < 4; c++) begin
        for (int ce = 0; ce < 8; ce++) begin
          command(c, ce, 8'hFF, 200, 0);
          ready_line(c, ce, 1'b0);
          ready_line(c, ce, 1'b1);
          command(c, ce ^ 4, 8'h90, 200, 0);
          command(c, ce ^ 1, 8'h90, 1, 0);
          for (int lun = 0; lun < 8; lun++) begin
            command(c, ce ^ 2, 8'h00, 1, 0);
            full_address(c, ce ^ 2, lun, 0, 1'b0, 1, 0);
          end
        end
      end
      wait_quiet(5);

      // Address after a data beat, and a pending plane, on every chip enable
      case_name("pending_every_plane");
      for (int c = 0; c < 4; c++) begin
        for (int ce = 0; ce < 8; ce++) begin
          command(c, ce, 8'h60, 200, 0);
          data(c, TYPE_DATA_IN, ce, 1, 1, CODE_DATA_IN);
          data(c, TYPE_DATA_OUT, (ce + 1) % 8, 1, 1, -1);
          address(c, ce, {16'd0, row(c, 1, 1, 9)}, 3, 1'b0, 1, CODE_ADDRESS);
          for (int plane = 0; plane < 4; plane++) begin
            command(c, ce, 8'h80, 200, 0);
            full_address(c, ce, 0, plane, 1'b0, 1, 0);
            data(c, TYPE_DATA_IN, ce, 1, 1, 0);
            command(c, ce, 8'h11, 1, 0);
            command(c, ce, 8'h80, 1, 0);
            full_address(c, ce, 1, plane, 1'b0, 1, CODE_MULTI_PLANE);
            resync(c, ce);
          end
        end
      end
      wait_quiet();
      wait_sent("entries_after_reset");
      check_all_drops("entries_after_reset");
      for (int c = 0; c < 4; c++) check_channel_status(c);
    endtask

    // Drained clk reset with the lines kept
    task reset_with_lines(string where);
      wait_quiet();
      wait_sent(where);
      core_reset(100.0);
      wait_cycles(6);
      reg_write(REG_PHY_CONTROL, 32'hF);
      setup_channels(4'hF, 1'b0);
      for (int c = 0; c < 4; c++) begin
        timing_entry(c, 7, 0, 100);
        timing_entry(c, 8, 0, 100);
      end
      arm();
      force_trigger();
    endtask

    // Ready/busy levels across a reset
    task level_cases();
      case_name("busy_across_reset");
      for (int c = 0; c < 4; c++) ready_line(c, 0, 1'b0);
      reset_with_lines("before busy_across_reset");
      for (int c = 0; c < 4; c++) begin
        ready_line(c, 0, 1'b1);
        command(c, 0, 8'h70, 10, 0);
        ready_line(c, 0, 1'b0, 200);
        command(c, 0, 8'h70, 10, CODE_TIMING_CE);
      end
      reset_with_lines("busy_across_reset");
      for (int c = 0; c < 4; c++) begin
        ready_line(c, 1, 1'b0);
        command(c, 0, 8'h70, 10, 0);
        command(c, 1, 8'h70, 1, 0);
        ready_line(c, 0, 1'b1, 200);
        command(c, 0, 8'h70, 10, CODE_TIMING_CE);
        ready_line(c, 1, 1'b1, 200);
        command(c, 1, 8'h70, 10, CODE_TIMING_CE);
      end

      case_name("levels_from_first_beat");
      reset_with_lines("busy_across_reset");
      for (int c = 0; c < 4; c++) begin
        command(c, 2, 8'h70, 1, 0);
        ready_line(c, 0, 1'b0, 200);
        command(c, 0, 8'h70, 10, CODE_TIMING_CE);
        ready_line(c, 0, 1'b1, 200);
        command(c, 0, 8'h70, 10, CODE_TIMING_CE);
      end
      wait_quiet();
      wait_sent("levels_from_first_beat");
      check_all_drops("levels_from_first_beat");
      for (int c = 0; c < 4; c++) check_channel_status(c);
    endtask

    // Resets at their minimum length, alone and together, from random states and across a transfer
    task random_state_setup();
      for (int c = 0; c < 4; c++) begin
        if (chance(70)) record_everything(c);
        if (chance(50)) workload_timing(c);
        if (chance(30)) comparator(c, 1, {26'd0, 3'd1, 27'd0, 8'h30}, {26'd0, 3'd7, 27'd0, 8'hFF}, 4'b0011);
      end
      reg_write(REG_TIME_SET_LO, random32());
      stage_on_channel(0, random_below(4), 0, 32'd1);
      if (chance(60)) arm();
      credit_policy = chance(30) ? CREDITS_SLOW : CREDITS_AT_ONCE;
      for (int c = 0; c < 4; c++) traffic_on[c] = chance(75);
      wait_cycles(50 + random_below(300));
      if (chance(50)) reg_write(REG_CONTROL, CONTROL_FORCE);
      wait_cycles(random_below(200));
    endtask

    // A reset pulse at a random phase, of exactly the given length
    task reset_pulse(bit core, bit apb, real length_ns);
      #(0.5 + real'(random_below(19000)) / 1000.0);
      if (core) begin
        drop_traffic();
        rst_n = 1'b0;
        lpa_phy_pkg::load_upper = '0;
        lpa_model_pkg::reset_core();
      end
      if (apb) apb_rst_n = 1'b0;
      #(length_ns);
      if (core) rst_n = 1'b1;
      if (apb) apb_rst_n = 1'b1;
    endtask

    task recover_after(string where, bit core);
      bit [31:0] value;
      credit_policy = CREDITS_AT_ONCE;
      first_access_after(where, REG_ID, 32'h4C50_4101);
      if (core) begin
        check_reset_values();
        after_core_reset();
        short_capture(where, 200);
      end else begin
        reg_read(REG_TIME_SET_LO, value);
        drop_traffic();
        wait_quiet();
        restore_lines();
        wait_quiet();
        wait_port_idle(300);
        reg_read(REG_STATUS, value);
        if (value[1:0] == 2'd2 || value[1:0] == 2'd3) begin
          flush_drops();
          wait_sent(where);
          check_all_drops(where);
        end
      end
    endtask

    task test_reset_lengths();
      string reset_names[3] = '{"apb_rst_n alone", "rst_n alone", "both resets"};
      bit [31:0] value;
      bit error;
      int waits;
      string where;
      bit [31:0] pattern;

      start_up();
      for (int round = 0; round < 3; round++) begin
        for (int which = 0; which < 3; which++) begin
          where = $sformatf("round %0d, %s", round, reset_names[which == 0 ? 1 : which == 1 ? 0 : 2]);
          note(where);
          random_state_setup();
          reset_pulse(which != 1, which != 0, 60.0);
          recover_after(where, which != 1);
        end
      end

      // Each cycle of a transfer that crosses into the clk domain
      for (int core = 0; core < 2; core++) begin
        for (int offset = 0; offset < 9; offset++) begin
          where = $sformatf("%s in cycle %0d of a write", reset_names[core], offset);
          note(where);
          pattern = 32'hC0DE_0000 | 32'(offset) | (32'(core) << 8);
          reg_write(REG_TIME_SET_LO, 32'h0000_0000);
          fork
            begin
              apb_try(1'b1, REG_TIME_SET_LO, pattern, value, error, waits);
            end
            begin
              wait_apb_cycles(offset);
              reset_pulse(core == 1, core == 0, 60.0);
            end
          join
          if (core == 1 && !apb_aborted && waits > 20) fail($sformatf("%s: write ends after %0d wait cycles", where, waits));
          first_access_after(where, REG_ID, 32'h4C50_4101);
          reg_read(REG_TIME_SET_LO, value);
          if (core == 1 && value != 0) fail($sformatf("%s: TIME_SET_LO reads %08h after the clk reset", where, value));
          if (core == 0 && value != 0 && value != pattern) fail($sformatf("%s: TIME_SET_LO reads %08h", where, value));
          reg_write(REG_TIME_SET_LO, ~pattern);
          reg_expect(REG_TIME_SET_LO, ~pattern);
          if (core == 1) after_core_reset();
        end
      end
      short_capture("after the transfer resets", 200);

      // In test_mode the reset pins act directly, with the synchronizers bypassed
      note("rst_n and apb_rst_n in test_mode");
      test_mode = 1'b1;
      reset_pulse(1'b1, 1'b1, 60.0);
      recover_after("test_mode", 1'b1);
      test_mode = 1'b0;
      reset_pulse(1'b1, 1'b1, 60.0);
      recover_after("after test_mode", 1'b1);
      test_mode_release();
    endtask

    // Release latency of rec_active
    task release_cycles(output int cycles);
      @(negedge clk);
      drop_traffic();
      #(1.0);
      rst_n = 1'b0;
      lpa_phy_pkg::load_upper = '0;
      lpa_model_pkg::reset_core();
      #(0.5);
      if (rec_active !== 1'b0) fail($sformatf("rec_active is %b 0.5 ns after rst_n falls (test_mode %0d)", rec_active, test_mode));
      #(60.0);
      @(negedge clk);
      rst_n = 1'b1;
      cycles = 0;
      while (rec_active !== 1'b1 && cycles < 20) begin
        @(posedge clk);
        #(1.0);
        cycles++;
      end
    endtask

    // Four cycles are expected, two for the synchronizer and two more to rec_active. In test_mode the pin acts
    // directly, which leaves two.
    task test_mode_release();
      int cycles;
      case_name("test_mode_release");
      release_cycles(cycles);
      note($sformatf("rec_active rises %0d cycles after rst_n", cycles));
      if (cycles != 4) fail($sformatf("rec_active rises %0d cycles after rst_n, expected 4", cycles));
      after_core_reset();
      test_mode = 1'b1;
      release_cycles(cycles);
      note($sformatf("rec_active rises %0d cycles after rst_n in test_mode", cycles));
      if (cycles != 2) fail($sformatf("rec_active rises %0d cycles after rst_n in test_mode, expected 2", cycles));
      first_access_after("test_mode release", REG_ID, 32'h4C50_4101);
      after_core_reset();
      short_capture("test_mode release", 200);
      test_mode = 1'b0;
      reset_pulse(1'b1, 1'b1, 60.0);
      recover_after("after test_mode release", 1'b1);
    endtask

    // APB register map, errors, read-only writes, and W1C with a set in the same cycle
    task test_apb();
      bit [31:0] value;
      bit [31:0] seen;
      bit error;
      int waits;
      bit [15:0] unmapped[$];
      bit [11:0] unmapped_offsets[7] = '{12'h020, 12'h040, 12'h080, 12'h200, 12'h800, 12'h208, 12'h304};
      int set_offset;
      bit kept[$];
      int first_kept;
      bit [15:0] refused[4] = '{REG_TIME_SET_LO, REG_ID, 16'h1000 + 16'h2000 + 16'(GEOMETRY), REG_STATUS};

      start_up(1'b0);
      note("reset values");
      check_reset_values();
      reg_expect(REG_CONTROL, 32'd0);
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4; i++) reg_expect(16'h0040 + 16'(16 * s + 4 * i), 32'd0);
      end
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 5 * lpa_model_pkg::comparators; k++) reg_expect(channel_register(c, 12'h100 + 12'(32 * (k / 5) + 4 * (k % 5))), 32'd0);
        for (int i = 0; i < 16; i++) reg_expect(channel_register(c, 12'h400 + 12'(4 * i)), 32'd0);
      end
      reg_write(REG_PHY_CONTROL, 32'hF);

      note("read and write registers");
      reg_write(REG_TIME_SET_LO, 32'hA5A5_5A5A);
      reg_expect(REG_TIME_SET_LO, 32'hA5A5_5A5A);
      reg_write(REG_TIME_SET_HI, 32'hFFFF_FFFF);
      reg_expect(REG_TIME_SET_HI, 32'h000F_FFFF);
      reg_write(REG_PHY_CONTROL, 32'hFFFF_FFF5);
      reg_expect(REG_PHY_CONTROL, 32'h0000_0005);
      reg_write(REG_PHY_CONTROL, 32'hF);
      reg_write(REG_SEQ_CONTROL, 32'hFFFF_FFFF);
      reg_expect(REG_SEQ_CONTROL, 32'h3);
      reg_write(REG_SEQ_CONTROL, 32'h0);
      for (int s = 0; s < 4; s++) begin
        stage(s, 32'h8001_8001 + 32'(s), 32'h0002_8002, 32'h000F_1234 + 32'(s), 32'(100 + s));
      end
      for (int s = 0; s < 4; s++) begin
        reg_expect(16'h0040 + 16'(16 * s), 32'h8001_8001 + 32'(s));
        reg_expect(16'h0044 + 16'(16 * s), 32'h0002_8002);
        reg_expect(16'h0048 + 16'(16 * s), 32'h000F_1234 + 32'(s), 32'h000F_FFFF);
        reg_expect(16'h004C + 16'(16 * s), 32'(100 + s), 32'h0000_FFFF);
      end
      clear_stages();
      for (int c = 0; c < 4; c++) begin
        channel_write(c, CHAN_CONTROL, 32'hFFFF_FFFE);
        reg_expect(channel_register(c, CHAN_CONTROL), 32'h0);
        channel_write(c, CHAN_CONTROL, 32'h1);
        channel_write(c, GEOMETRY, 32'hFFFF_FFFF);
        reg_expect(channel_register(c, GEOMETRY), 32'h0000_1F1F);
        channel_write(c, GEOMETRY, 32'h0714);
        for (int k = 0; k < lpa_model_pkg::comparators; k++) begin
          comparator(c, k, {32'h1234_5600 + 32'(k), 32'h89AB_CD00 + 32'(c)}, {32'hFFFF_0000, 32'h0000_FFFF}, 4'hF);
          reg_expect(channel_register(c, 12'h100 + 12'(32 * k)), 32'h89AB_CD00 + 32'(c));
          reg_expect(channel_register(c, 12'h104 + 12'(32 * k)), 32'h1234_5600 + 32'(k));
          reg_expect(channel_register(c, 12'h108 + 12'(32 * k)), 32'h0000_FFFF);
          reg_expect(channel_register(c, 12'h10C + 12'(32 * k)), 32'hFFFF_0000);
          reg_expect(channel_register(c, 12'h110 + 12'(32 * k)), 32'hF);
          comparator(c, k, 64'd0, 64'd0, 4'd0);
        end
        for (int i = 0; i < 16; i++) begin
          channel_write(c, 12'h400 + 12'(4 * i), 32'h0101_0000 * 32'(i + 1) + 32'(c));
          reg_expect(channel_register(c, 12'h400 + 12'(4 * i)), 32'h0101_0000 * 32'(i + 1) + 32'(c));
          channel_write(c, 12'h400 + 12'(4 * i), 32'd0);
        end
      end

      note("apb_paddr[1:0] ignored");
      reg_write(REG_TIME_SET_LO | 16'h3, 32'h0F0F_0F0F);
      reg_expect(REG_TIME_SET_LO | 16'h1, 32'h0F0F_0F0F);

      note("read-only registers ignore writes");
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, 32'h4C50_4101);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h000F_0000);
      reg_write(REG_EGRESS_LEVEL, 32'hFFFF_FFFF);
      reg_expect(REG_EGRESS_LEVEL, 32'h0);
      reg_write(REG_TIME_NOW_LO, 32'hFFFF_FFFF);
      reg_write(REG_TIME_NOW_HI, 32'hFFFF_FFFF);
      check_time_now();
      for (int c = 0; c < 4; c++) begin
        channel_write(c, VIOL_COUNT, 32'hFFFF_FFFF);
        channel_write(c, DROP_COUNT, 32'hFFFF_FFFF);
        channel_write(c, HIST_LEVEL, 32'hFFFF_FFFF);
        channel_write(c, BEAT_COUNT, 32'hFFFF_FFFF);
        reg_expect(channel_register(c, VIOL_COUNT), 32'h0);
        reg_expect(channel_register(c, DROP_COUNT), 32'h0);
        reg_expect(channel_register(c, HIST_LEVEL), 32'h0);
        reg_expect(channel_register(c, BEAT_COUNT), 32'h0);
      end

      note("unmapped addresses");
      unmapped = '{16'h0028, 16'h002C, 16'h0034, 16'h0038, 16'h0080, 16'h0100, 16'h0FFC, 16'h5000, 16'h8000, 16'hFFFC,
                   16'h101C, 16'h1020, 16'h10FC, 16'h1114, 16'h1118, 16'h111C, 16'h1440, 16'h1800, 16'h1FFC,
                   16'h2444, 16'h3440, 16'h4FFC};
      unmapped.push_back(channel_register(2, 12'h100 + 12'(32 * lpa_model_pkg::comparators)));
      unmapped.push_back(channel_register(3, 12'h110 + 12'(32 * lpa_model_pkg::comparators)));

      // Offsets on each unmapped address bit alone, and beside a register, in every partition
      for (int c = 0; c < 4; c++) begin
        foreach (unmapped_offsets[i]) unmapped.push_back(channel_register(c, unmapped_offsets[i]));
      end
      reg_write(channel_register(0, 12'h43C), 32'h7777_7777);
      foreach (unmapped[i]) begin
        apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error);
        if (!error) fail($sformatf("write to unmapped %04h ends without apb_pslverr", unmapped[i]));
        reg_expect(REG_ID, 32'h4C50_4101);
        apb_access(1'b0, unmapped[i], 32'd0, value, error);
        if (!error || value != 0) fail($sformatf("read of unmapped %04h: error %0d, reads %08h", unmapped[i], error, value));
      end
      reg_expect(channel_register(0, 12'h43C), 32'h7777_7777);
      reg_expect(REG_TIME_SET_LO, 32'h0F0F_0F0F);
      reg_write(channel_register(0, 12'h43C), 32'h0);

      // The last answer before the reset is all ones, so that a refused read can not pass on stale data
      note("apb_pslverr while clk is in reset");
      reg_write(REG_TIME_SET_LO, 32'hFFFF_FFFF);
      reg_expect(REG_TIME_SET_LO, 32'hFFFF_FFFF);
      #(1.3);
      rst_n = 1'b0;
      lpa_phy_pkg::load_upper = '0;
      lpa_model_pkg::reset_core();
      wait_apb_cycles(4);
      foreach (refused[i]) begin
        apb_try(1'b0, refused[i], 32'd0, value, error, waits);
        if (!error || value != 0 || waits != 0) fail($sformatf("read of %04h in clk reset: error %0d, reads %08h, %0d waits", refused[i], error, value, waits));
      end
      apb_try(1'b1, channel_register(1, GEOMETRY), 32'h0101, value, error, waits);
      if (!error || waits != 0) fail("write in clk reset is not refused at once");
      apb_try(1'b0, channel_register(1, GEOMETRY), 32'd0, value, error, waits);
      if (!error || value != 0 || waits != 0) fail($sformatf("read after a refused write: error %0d, reads %08h, %0d waits", error, value, waits));
      rst_n = 1'b1;
      wait_cycles(20);
      reg_expect(channel_register(1, GEOMETRY), 32'h0714);
      after_core_reset();

      note("write 1 to clear, and a hardware set in the same cycle");
      record_everything(0);

      // A steady stream of data out beats on an idle LUN keeps DATA_OUT set through every clear
      for (int i = 0; i < 60; i++) data(0, TYPE_DATA_OUT, 2, 1, 1, CODE_DATA_OUT);
      wait_cycles(10);
      reg_write(channel_register(0, VIOL_STATUS), 32'h20);
      reg_expect(channel_register(0, VIOL_STATUS), 32'h20);
      wait_quiet();

      // Writes of 0 leave bits, writes of 1 clear them
      command(0, 2, 8'h30, 1, CODE_CONFIRM);
      wait_quiet();
      reg_expect(channel_register(0, VIOL_STATUS), 32'h60);
      reg_write(channel_register(0, VIOL_STATUS), 32'h0);
      reg_expect(channel_register(0, VIOL_STATUS), 32'h60);
      reg_write(channel_register(0, VIOL_STATUS), 32'h40);
      reg_expect(channel_register(0, VIOL_STATUS), 32'h20);
      reg_write(channel_register(0, VIOL_STATUS), 32'hFF);
      reg_expect(channel_register(0, VIOL_STATUS), 32'h00);

      // One set swept across the clear: the bit ends set whenever the set is not older than the clear
      for (set_offset = 0; set_offset < 24; set_offset++) begin
        fork
          begin
            reg_write(channel_register(0, VIOL_STATUS), 32'h20);
          end
          begin
            wait_cycles(set_offset);
            data(0, TYPE_DATA_OUT, 2, 1, 1, CODE_DATA_OUT);
          end
        join
        wait_quiet(20);
        reg_read(channel_register(0, VIOL_STATUS), seen);
        kept.push_back(seen[5]);
        lpa_model_pkg::violation_status[0] = seen[7:0];
        reg_write(channel_register(0, VIOL_STATUS), 32'hFF);
      end
      for (int i = 1; i < kept.size(); i++) begin
        if (kept[i - 1] && !kept[i]) fail($sformatf("VIOL_STATUS bit lost for a set %0d cycles into the clear, kept for %0d", i, i - 1));
      end
      if (kept[0] || !kept[kept.size() - 1]) fail("the set sweep does not span the clear");
      first_kept = -1;
      for (int i = 0; i < kept.size(); i++) begin
        if (kept[i] && first_kept < 0) first_kept = i;
      end
      note($sformatf("set kept from offset %0d of the sweep", first_kept));

      note("EVENTS write 1 to clear");
      reg_write(REG_EVENTS, 32'h3);
      reg_expect(REG_EVENTS, 32'h0);
      data(0, TYPE_DATA_OUT, 2, 1, 1, CODE_DATA_OUT);
      wait_quiet();
      reg_expect(REG_EVENTS, 32'h2, 32'h2);
      reg_write(REG_EVENTS, 32'h2);
      reg_expect(REG_EVENTS, 32'h0, 32'h2);
      check_channel_status(0);
    endtask

    // Plain recorded beats, one a cycle, on a channel
    function void plain_beats(int c, int count);
      for (int i = 0; i < count; i++) begin
        if (i % 8 == 0) command(c, i % 8, 8'h70);
        else data(c, TYPE_DATA_OUT, (i / 8) % 8, 1);
      end
    endfunction

    // Order (R1) with a deep history draining beside a channel with later records and an idle channel
    task order_case(string where, int deep, int later, int unrecorded, int policy);
      note(where);
      credit_policy = policy;
      for (int c = 0; c < 4; c++) comparator(c, 0, 64'd0, 64'd0, (c == deep || c == later) ? 4'b0001 : 4'b0000);
      arm();
      plain_beats(deep, 500);
      wait_quiet(5);
      plain_beats(later, 100);
      plain_beats(unrecorded, 100);
      wait_quiet(5);
      force_trigger();
      plain_beats(later, 300);
      plain_beats(unrecorded, 300);
      wait_quiet();
      wait_sent(where);
      check_all_drops(where);
      credit_policy = CREDITS_AT_ONCE;
    endtask

    // A time load back before any record is held. Every horizon must follow it, and a slow beat of channel 0
    // must still leave ahead of a later beat of channel 1 that reaches the PHY pins in the same cycle.
    task load_back_before_records();
      case_name("load_back_before_records");
      load_time(64'd1 << 40);
      wait_cycles(20);
      load_time(64'd100_000);
      for (int c = 0; c < 4; c++) comparator(c, 0, 64'd0, 64'd0, 4'b0001);
      arm();
      force_trigger();
      for (int k = 0; k < 10; k++) begin
        send(0, TYPE_DATA_OUT, k % 8, 4, random32(), 1, 120, -1, lpa_phy_pkg::future_ns(30 + 40 * k) - 168, 48);
        send(1, TYPE_COMMAND, k % 8, 1, 32'h70, 1, 0, -1, lpa_phy_pkg::future_ns(30 + 40 * k) - 4, 4);
      end
      wait_quiet();
      wait_sent("load_back_before_records");
      check_all_drops("load_back_before_records");
    endtask

    // Slow buses beside fast ones (design review S3). The slow beats span 120 ns and reach the PHY pins 48 ns
    // after their last edge, the oldest that the PHY contract allows.
    task review_slow_bus();
      case_name("review3 slow_bus_horizon");
      for (int c = 0; c < 4; c++) comparator(c, 0, 64'd0, 64'd0, 4'b0001);
      arm();
      force_trigger();
      for (int k = 0; k < 40; k++) begin
        send(0, TYPE_DATA_OUT, k % 8, 4, random32(), 1, 120, -1, lpa_phy_pkg::future_ns(30 + 15 * k) - 168, 48);
        send(3, TYPE_COMMAND, k % 8, 1, 32'h70, 1, 120, -1, lpa_phy_pkg::future_ns(31 + 15 * k) - 168, 48);
      end
      plain_beats(1, 620);
      plain_beats(2, 620);
      wait_quiet();
      wait_sent("review3 slow_bus_horizon");
      check_all_drops("review3 slow_bus_horizon");
    endtask

    // A quiet channel's horizon that jumps past another channel's backlog. The quiet channel holds old pre-trigger
    // records, so its horizon stays far behind while it drains, and a slow beat reaches it after the trigger with
    // a first edge ahead of every backlog record. The backlog waits at the merge until the slow beat's record has
    // left, and the quiet channel's horizon then moves past the whole backlog in one step.
    task horizon_jump(int quiet, int backlog, int offset);
      string where;
      longint start;
      longint unsigned quiet_launched;
      longint unsigned backlog_launched;
      int guard;

      where = $sformatf("horizon_jump, channel %0d quiet, channel %0d backlog", quiet, backlog);
      case_name(where);
      for (int c = 0; c < 4; c++) comparator(c, 0, 64'd0, 64'd0, (c == quiet || c == backlog) ? 4'b0001 : 4'b0000);
      arm();

      // Fill the quiet channel's history, then leave it quiet
      note($sformatf("channel %0d: 200 pre-trigger beats, then quiet for 300 cycles", quiet));
      plain_beats(quiet, 200);
      wait_quiet(300);
      force_trigger();

      // Slow beat under the backlog
      // The slow beat reaches the pins 168 ns after its first edge, on a clk edge so that it is not held a
      // cycle past the PHY contract. The backlog's beats start after it and are formed while the quiet
      // channel still drains, so they wait at the merge until the drain ends.
      start = lpa_phy_pkg::future_ns(40) - 168;
      quiet_launched = launches[quiet];
      backlog_launched = launches[backlog];
      send(quiet, TYPE_DATA_OUT, 0, 4, random32(), 1, 120, -1, start, 48);
      for (int k = 0; k < 20; k++) send(backlog, TYPE_COMMAND, k % 8, 1, 32'h70, 1, 0, -1, start + offset + 10 * k);
      note($sformatf("channel %0d: slow beat from %0d ns, channel %0d: 20 beats from %0d ns", quiet, start, backlog, start + offset));

      // Check that the drain still holds the quiet channel's horizon when the slow beat arrives
      guard = 0;
      while (launches[quiet] == quiet_launched && guard <= 2000) begin
        @(negedge clk);
        guard++;
      end
      wait_cycles(1);
      if (guard > 2000) fail($sformatf("%s: slow beat never launched", where));
      note($sformatf("slow beat launched, %0d records of channel %0d and %0d of channel %0d still owed",
                     lpa_model_pkg::outstanding(quiet), quiet, lpa_model_pkg::outstanding(backlog), backlog));
      if (lpa_model_pkg::outstanding(quiet) < 2) fail($sformatf("%s: channel %0d drained before its slow beat arrived", where, quiet));
      if (lpa_model_pkg::outstanding(backlog) < int'(launches[backlog] - backlog_launched)) fail($sformatf("%s: part of the backlog left before the slow beat arrived", where));

      wait_quiet();
      wait_sent(where);
      check_all_drops(where);
      note($sformatf("%s: %0d records received so far", where, lpa_model_pkg::records_received));
    endtask

    task test_order();
      start_up();
      load_back_before_records();
      order_case("channel 0 deep, channel 1 later, channel 3 idle", 0, 1, 2, CREDITS_AT_ONCE);
      order_case("channel 3 deep, channel 2 later, channel 0 idle, slow credits", 3, 2, 1, CREDITS_SLOW);
      order_case("channel 2 deep, channel 0 later, channel 1 idle", 2, 0, 3, CREDITS_AT_ONCE);
      review_slow_bus();
      horizon_jump(1, 2, 5);
      horizon_jump(3, 0, 0);
    endtask

    // Times across wraps (design review R2 and S5)
    task same_time_command(int ce, longint at, int expected);
      for (int c = 0; c < 4; c++) send(c, TYPE_COMMAND, ce, 1, 32'h70, 1, 0, expected, at);
    endtask

    // Elapsed times of 2^16 to 2^50 ns
    task elapsed_bits();
      longint unsigned last;
      case_name("elapsed_bits");
      same_time_command(7, lpa_phy_pkg::future_ns(30), 0);
      wait_quiet(5);
      for (int k = 16; k <= 50; k++) begin
        last = lpa_model_pkg::plane_time[0][7][0][0];
        load_time(last + (64'd1 << k) + 10 - 300);
        same_time_command(7, longint'(last + (64'd1 << k) + 10), 0);
        for (int c = 0; c < 4; c++) command(c, 7, 8'h70, 50, CODE_TIMING_PLANE);
        wait_quiet(5);
      end

      // Negative elapsed time
      last = lpa_model_pkg::plane_time[0][7][0][0];
      load_time(last - 1000 - 300);
      same_time_command(7, longint'(last - 1000), CODE_TIMING_PLANE);
      wait_quiet(5);
    endtask

    // Crossings of 32-bit wraps. Most carries set time bit 48 and one wraps 52 bits. The loads rise from about
    // 2^51 ns, where the elapsed times end, because a load that moves time back would reorder the records.
    // At a young crossing the beat launched 24 cycles after the load starts just past the wrap and is captured
    // before the core time wraps. At an old crossing beats of 100 ns arrive 48 ns late, well after the wrap.
    task wrap_crossings();
      bit [19:0] uppers[13] = '{20'h8FFFF, 20'h9FFFF, 20'hAFFFF, 20'hCFFFF, 20'hDFFFF, 20'hEFFFF, 20'hFFFFF,
                                20'h0FFFF, 20'h1FFFF, 20'h2FFFF, 20'h4FFFF, 20'h5FFFF, 20'h6FFFF};
      bit old[13] = '{0, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0};
      longint unsigned boundary;
      int young;
      case_name("time_extension");
      young = 0;
      for (int i = 0; i < 13; i++) begin
        boundary = ((64'(uppers[i]) << 32) + (64'd1 << 32)) & lpa_model_pkg::TIME_MASK;
        if (old[i]) begin
          load_time((boundary - 200) & lpa_model_pkg::TIME_MASK);
          for (int k = 0; k < 6; k++) begin
            for (int c = 0; c < 4; c++) send(c, TYPE_DATA_OUT, k, 2, random32() & 32'hFFFF, 1, 100, -1, lpa_phy_pkg::future_ns(10 + 15 * k + c) - 148, 48);
          end
        end else begin
          load_time((boundary - 200 + 64'(young)) & lpa_model_pkg::TIME_MASK);
          for (int c = 0; c < 4; c++) plain_beats(c, 60);
          young++;
        end
        wait_quiet(5);
        check_time_now();
      end
      wait_sent("time_extension");
    endtask

    // Dies idle for 2^31 and 2^32 ns
    task long_idle();
      longint unsigned start;
      case_name("long_idle");
      start = lpa_phy_pkg::future_ns(30);
      same_time_command(0, longint'(start), -1);
      same_time_command(1, longint'(start + 10), -1);
      wait_quiet(5);
      load_time(start + (64'd1 << 31) + 10 - 300);
      same_time_command(0, longint'(start + (64'd1 << 31) + 10), 0);
      wait_quiet(5);
      load_time(start + 10 + (64'd1 << 32) + 10 - 300);
      same_time_command(1, longint'(start + 10 + (64'd1 << 32) + 10), 0);
      wait_quiet(5);
      check_time_now();
      wait_sent("long_idle");
    endtask

    // Record older than 2^47 ns in a quiet history (design review S5)
    task review_old_record();
      longint unsigned start;
      case_name("review5 old_record");
      arm();
      start = lpa_phy_pkg::future_ns(30);
      send(3, TYPE_COMMAND, 6, 1, 32'h70, 1, 0, 0, longint'(start));
      wait_quiet(5);
      load_time(start + (64'd1 << 47) + 5000);
      plain_beats(1, 20);
      plain_beats(2, 20);
      plain_beats(0, 20);
      command(3, 6, 8'h70, 1, 0);
      plain_beats(3, 20);
      wait_quiet();
      force_trigger();
      wait_sent("review5 old_record");
      check_all_drops("review5 old_record");
      check_time_now();
    endtask

    // Wraps of the 22 low time bits between records of channel 0 with no time mark between them. Other
    // channels' beats that start in between arrive late, so a record whose upper bits were not carried
    // would leave the merge ahead of them. The second round crosses the wrap inside the merge queue.
    task low_time_wrap();
      longint unsigned boundary;
      longint at;

      case_name("low_time_wrap");
      for (int round = 0; round < 2; round++) begin
        boundary = (((lpa_phy_pkg::now_ns() & lpa_model_pkg::TIME_MASK) >> 22) + 2) << 22;
        load_time((boundary - 300) & lpa_model_pkg::TIME_MASK);
        at = longint'(boundary);
        note($sformatf("round %0d, low time wraps at %0d", round, boundary));
        if (round == 0) begin
          send(0, TYPE_COMMAND, 6, 1, 32'h70, 1, 0, -1, at - 60);
          send(1, TYPE_COMMAND, 6, 1, 32'h70, 1, 100, -1, at + 10, 40);
          send(2, TYPE_COMMAND, 6, 1, 32'h70, 1, 80, -1, at + 20, 32);
          send(3, TYPE_COMMAND, 6, 1, 32'h70, 1, 60, -1, at + 30, 24);
          send(0, TYPE_COMMAND, 6, 1, 32'h70, 1, 0, -1, at + 40);
        end else begin
          send(1, TYPE_COMMAND, 6, 1, 32'h70, 1, 110, -1, at - 40, 40);
          for (int k = 0; k < 6; k++) send(0, TYPE_COMMAND, 6, 1, 32'h70, 1, 0, -1, at - 30 + 10 * k);
          send(2, TYPE_COMMAND, 6, 1, 32'h70, 1, 0, -1, at + 5);
          send(3, TYPE_COMMAND, 6, 1, 32'h70, 1, 0, -1, at + 15);
        end
        wait_quiet(20);
      end
      wait_sent("low_time_wrap");
      check_time_now();
    endtask

    task test_wrap();
      start_up();
      setup_channels(4'hF, 1'b0);
      for (int c = 0; c < 4; c++) timing_entry(c, 5, 0, 100);
      elapsed_bits();
      arm();
      force_trigger();
      wrap_crossings();
      long_idle();
      review_old_record();
      low_time_wrap();
      for (int c = 0; c < 4; c++) check_channel_status(c);
    endtask

    // Sequence rules (R3) for multi-plane program and erase, and commands to a busy LUN
    function void resync(int c, int ce);
      command(c, ce, 8'hFF, 1, 0);
      ready_line(c, ce, 1'b0);
      ready_line(c, ce, 1'b1);
    endfunction

    // Protocol model counterexamples
    function void counterexample(int c, int index);
      case (index)
        // M1 data without address
        0: begin
          command(c, 0, 8'h78, 1, 0);
          data(c, TYPE_DATA_OUT, 0, 1, 1, CODE_DATA_OUT);
          command(c, 0, 8'h90, 1, 0);
          data(c, TYPE_DATA_OUT, 0, 1, 1, CODE_DATA_OUT);
          command(c, 0, 8'h90, 1, 0);
          data(c, TYPE_DATA_IN, 0, 1, 1, CODE_DATA_IN);
          data(c, TYPE_DATA_OUT, 0, 1, 1, CODE_DATA_OUT);
          command(c, 0, 8'h80, 1, 0);
          full_address(c, 0, 1, 2, 1'b1, 1, 0);
          data(c, TYPE_DATA_IN, 0, 1, 1, 0);
          command(c, 0, 8'h85, 1, 0);
          address(c, 0, 40'h10, 1, 1'b0, 1, 0);
          data(c, TYPE_DATA_IN, 0, 1, 1, CODE_DATA_IN);
          command(c, 0, 8'h85, 1, 0);
          address(c, 0, 40'h20, 1, 1'b0, 1, 0);
          command(c, 0, 8'h10, 1, CODE_CONFIRM);
          command(c, 0, 8'h85, 1, 0);
          address(c, 0, 40'h0030, 2, 1'b0, 1, 0);
          data(c, TYPE_DATA_IN, 0, 1, 1, 0);
          command(c, 0, 8'h10, 1, 0);
          ready_line(c, 0, 1'b0);
          ready_line(c, 0, 1'b1);
          command(c, 0, 8'h00, 1, 0);
          full_address(c, 0, 1, 2, 1'b1, 1, 0);
          command(c, 0, 8'h30, 1, 0);
          ready_line(c, 0, 1'b0);
          ready_line(c, 0, 1'b1);
          command(c, 0, 8'h00, 1, 0);
          address(c, 0, 40'h0040, 2, 1'b0, 1, 0);
          data(c, TYPE_DATA_OUT, 0, 1, 1, CODE_DATA_OUT);
          command(c, 0, 8'h00, 1, 0);
          data(c, TYPE_DATA_OUT, 0, 2, 1, 0);
          resync(c, 0);
        end

        // M2 address after D1h
        1: begin
          command(c, 1, 8'h60, 1, 0);
          row_only(c, 1, 1, 0, 1, 0);
          command(c, 1, 8'hD1, 1, 0);
          address(c, 1, {16'd0, row(c, 2, 1, 5)}, 3, 1'b0, 1, CODE_ADDRESS);
          data(c, TYPE_DATA_OUT, 1, 1, 1, CODE_BUSY);
          resync(c, 1);
        end

        // M3 address after data
        2: begin
          command(c, 2, 8'h00, 1, 0);
          full_address(c, 2, 3, 1, 1'b0, 1, 0);
          command(c, 2, 8'h60, 1, 0);
          data(c, TYPE_DATA_IN, 2, 1, 1, CODE_DATA_IN);
          address(c, 2, {16'd0, row(c, 5, 2, 7)}, 3, 1'b0, 1, CODE_ADDRESS);
          data(c, TYPE_DATA_OUT, 2, 1, 1, CODE_DATA_OUT);
          command(c, 2, 8'h60, 1, 0);
          ready_line(c, 3, 1'b0);
          row_only(c, 2, 5, 2, 1, 0);
          ready_line(c, 3, 1'b1);
          command(c, 2, 8'hD0, 1, 0);
          data(c, TYPE_DATA_OUT, 2, 1, 1, CODE_BUSY);
          resync(c, 2);
        end

        // M4 second LUN while busy
        3: begin
          command(c, 3, 8'h60, 1, 0);
          row_only(c, 3, 0, 0, 1, 0);
          command(c, 3, 8'hD1, 1, 0);
          ready_line(c, 3, 1'b0);
          command(c, 3, 8'h00, 1, 0);
          full_address(c, 3, 1, 1, 1'b0, 1, 0);
          command(c, 3, 8'h30, 1, 0);
          command(c, 3, 8'h00, 1, 0);
          full_address(c, 3, 0, 1, 1'b0, 1, CODE_BUSY);
          command(c, 3, 8'h80, 1, 0);
          full_address(c, 3, 2, 0, 1'b0, 1, CODE_MULTI_PLANE);
          command(c, 3, 8'h80, 1, 0);
          full_address(c, 3, 2, 1, 1'b0, 1, 0);
          ready_line(c, 3, 1'b1);
          resync(c, 3);
        end

        // M5 stale status mode
        4: begin
          command(c, 4, 8'h00, 1, 0);
          full_address(c, 4, 0, 0, 1'b0, 1, 0);
          command(c, 4, 8'h70, 1, 0);
          command(c, 4, 8'h78, 1, 0);
          row_only(c, 4, 1, 1, 1, 0);
          status_byte(c, 4, 1'b1, 0);
          command(c, 4, 8'h60, 1, 0);
          row_only(c, 4, 0, 0, 1, 0);
          data(c, TYPE_DATA_OUT, 4, 1, 1, CODE_DATA_OUT);
          command(c, 4, 8'h78, 1, 0);
          row_only(c, 4, 1, 1, 1, 0);
          command(c, 4, 8'h78, 1, 0);
          row_only(c, 4, 0, 0, 1, 0);
          status_byte(c, 4, 1'b1, 0);
          resync(c, 4);
        end

        // M6 read after status poll
        5: begin
          command(c, 5, 8'h00, 1, 0);
          full_address(c, 5, 2, 3, 1'b0, 1, 0);
          command(c, 5, 8'h30, 1, 0);
          ready_line(c, 5, 1'b0);
          command(c, 5, 8'h00, 1, 0);
          ready_line(c, 5, 1'b1);
          data(c, TYPE_DATA_OUT, 5, 2, 1, 0);
          command(c, 5, 8'h00, 1, 0);
          full_address(c, 5, 2, 3, 1'b0, 1, 0);
          command(c, 5, 8'h30, 1, 0);
          ready_line(c, 5, 1'b0);
          command(c, 5, 8'h70, 1, 0);
          status_byte(c, 5, 1'b0, 0);
          ready_line(c, 5, 1'b1);
          status_byte(c, 5, 1'b1, 0);
          command(c, 5, 8'h00, 1, 0);
          data(c, TYPE_DATA_OUT, 5, 2, 1, 0);
          command(c, 5, 8'h05, 1, 0);
          address(c, 5, 40'h0123, 2, 1'b0, 1, 0);
          command(c, 5, 8'hE0, 1, 0);
          data(c, TYPE_DATA_OUT, 5, 1, 1, 0);
          resync(c, 5);
        end

        // M7 change of write column
        6: begin
          command(c, 6, 8'h80, 1, 0);
          full_address(c, 6, 4, 2, 1'b0, 1, 0);
          data(c, TYPE_DATA_IN, 6, 1, 1, 0);
          command(c, 6, 8'h85, 1, 0);
          address(c, 6, 40'h0040, 2, 1'b0, 1, 0);
          data(c, TYPE_DATA_IN, 6, 2, 1, 0);
          command(c, 6, 8'h85, 1, 0);
          full_address(c, 6, 4, 2, 1'b0, 1, 0);
          data(c, TYPE_DATA_IN, 6, 1, 1, 0);
          command(c, 6, 8'h10, 1, 0);
          ready_line(c, 6, 1'b0);
          ready_line(c, 6, 1'b1);
          resync(c, 6);
        end

        // M8 status ready, other LUN busy
        7: begin
          command(c, 7, 8'hFF, 1, 0);
          ready_line(c, 7, 1'b0);
          command(c, 7, 8'h78, 1, 0);
          row_only(c, 7, 0, 0, 1, 0);
          status_byte(c, 7, 1'b1, 0);
          command(c, 7, 8'h90, 1, 0);
          address(c, 7, 40'h00, 1, 1'b0, 1, 0);
          data(c, TYPE_DATA_OUT, 7, 2, 1, 0);
          command(c, 7, 8'h78, 1, 0);
          row_only(c, 7, 1, 0, 1, 0);
          status_byte(c, 7, 1'b0, 0);
          command(c, 7, 8'h90, 1, CODE_BUSY);
          ready_line(c, 7, 1'b1);
          command(c, 7, 8'h90, 1, 0);
          resync(c, 7);
        end

        // M9 refused confirm
        8: begin
          command(c, 0, 8'h10, 1, CODE_CONFIRM);
          command(c, 0, 8'h90, 1, 0);
          command(c, 0, 8'h30, 1, CODE_CONFIRM);
          command(c, 0, 8'h90, 1, 0);
          command(c, 0, 8'hD0, 1, CODE_CONFIRM);
          command(c, 0, 8'h90, 1, 0);
          address(c, 0, 40'h00, 1, 1'b0, 1, 0);
          data(c, TYPE_DATA_OUT, 0, 1, 1, 0);
          resync(c, 0);
        end

        // M10 identification state
        default: begin
          command(c, 1, 8'h90, 1, 0);
          address(c, 1, 40'h20, 1, 1'b0, 1, 0);
          command(c, 1, 8'h00, 10, CODE_TIMING_PLANE);
          data(c, TYPE_DATA_IN, 1, 1, 60, CODE_DATA_IN);
          data(c, TYPE_DATA_OUT, 1, 1, 1, 0);
          command(c, 1, 8'hEF, 60, 0);
          address(c, 1, 40'h01, 1, 1'b0, 1, 0);
          data(c, TYPE_DATA_OUT, 1, 1, 60, CODE_DATA_OUT);
          data(c, TYPE_DATA_IN, 1, 1, 1, 0);
          command(c, 1, 8'h70, 60, 0);
          data(c, TYPE_DATA_IN, 1, 1, 1, CODE_DATA_IN);
          status_byte(c, 1, 1'b1, 0);
          resync(c, 1);
        end
      endcase
    endfunction

    task model_counterexamples();
      string names[10] = '{"data_without_address", "address_after_d1h", "address_after_data", "second_lun_while_busy",
                           "stale_status_mode", "read_after_status_poll", "change_write_column", "status_ready_other_lun_busy",
                           "refused_confirm", "identification_state"};
      for (int index = 0; index < 10; index++) begin
        case_name(names[index]);
        if (index == 9) begin
          for (int c = 0; c < 4; c++) timing_entry(c, 2, 0, 50);
        end
        for (int c = 0; c < 4; c++) counterexample(c, index);
        wait_quiet(20);
        if (index == 9) begin
          for (int c = 0; c < 4; c++) timing_entry(c, 2, 0, 0);
        end
      end
    endtask

    // Row address splits. The geometries together place the LUN and the plane on every row bit. Comparator k
    // records only the die of LUN k and plane k%4, so that the address beat that completes a row shows the die
    // it takes, and a surplus address byte after it shows the die kept in its violation record.
    function void split_address(int c, int ce, bit [7:0] setup, int lun, int plane, bit single);
      bit [39:0] bytes;
      int total;
      int done;
      int count;
      int surplus;
      bit [31:0] value;
      total = (setup == 8'h60 || setup == 8'h78) ? 3 : 5;
      bytes = (total == 3) ? {16'd0, row(c, lun, plane, random_below(4096))} : {row(c, lun, plane, random_below(4096)), 8'(random32()), 8'(random32())};
      command(c, ce, setup, 1, -1);
      done = 0;
      while (done < total) begin
        count = single ? 1 : 1 + random_below(total - done > 4 ? 4 : total - done);
        surplus = (done + count == total && count < 4 && chance(40)) ? 1 + random_below(4 - count) : 0;
        value = 32'(bytes >> (8 * done)) & ((32'd1 << (8 * count)) - 1);
        for (int i = 0; i < surplus; i++) value[8 * (count + i) +: 8] = 8'(random32());
        send(c, TYPE_ADDRESS, ce, count + surplus, value, 1, 0, surplus > 0 ? CODE_ADDRESS : -1);
        done += count;
      end
      send(c, TYPE_ADDRESS, ce, 1, 32'(random_below(256)), 1, 0, CODE_ADDRESS);
    endfunction

    task address_splits();
      int lun_shifts[5] = '{0, 5, 10, 15, 21};
      int plane_shifts[5] = '{3, 8, 13, 18, 19};
      bit [7:0] setups[4] = '{8'h00, 8'h80, 8'h60, 8'h78};
      int lun;
      int plane;
      case_name("address_splits");
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < lpa_model_pkg::comparators && k < 8; k++) comparator(c, k, (64'(k) << 41) | (64'(k % 4) << 44), 64'h1F << 41, 4'b0001);
      end
      for (int g = 0; g < 5; g++) begin
        for (int c = 0; c < 4; c++) geometry(c, lun_shifts[(g + c) % 5], plane_shifts[(g + c) % 5]);
        for (int c = 0; c < 4; c++) begin
          for (int ce = 0; ce < 8; ce++) begin
            lun = random_below(8);
            plane = lun % 4;
            split_address(c, ce, setups[random_below(4)], lun, plane, 1'b0);
            split_address(c, ce, setups[random_below(4)], 7 - lun, 3 - plane, 1'b0);

            // Send every die in single-byte beats, so that each stored row byte decides a field
            for (int die = 0; die < 8; die++) split_address(c, ce, setups[random_below(4)], die, die % 4, 1'b1);
          end
        end
        wait_quiet(20);
      end
      for (int c = 0; c < 4; c++) begin
        for (int ce = 0; ce < 8; ce++) resync(c, ce);
      end
      wait_quiet(20);
      geometry(0, 20, 7);
      geometry(1, 16, 5);
      geometry(2, 19, 3);
      geometry(3, 21, 13);
      for (int c = 0; c < 4; c++) begin
        for (int k = 1; k < lpa_model_pkg::comparators && k < 8; k++) comparator(c, k, 64'd0, 64'd0, 4'd0);
      end
      sequence_recording();
    endtask

    // Channels 0 and 1 record every beat, channel 2 only broken ones and channel 3 only the others
    task sequence_recording();
      record_everything(0);
      record_everything(1);
      comparator(2, 0, 64'd0, 64'd0, 4'b0101);
      comparator(3, 0, 64'd0, 64'd0, 4'b1001);
    endtask

    function void sequence_cases(int c);
      // Legal multi-plane program, then a read of the busy LUN
      command(c, 0, 8'h80, 1, 0);
      full_address(c, 0, 1, 0, 1'b1, 1, 0);
      data(c, TYPE_DATA_IN, 0, 2, 1, 0);
      command(c, 0, 8'h11, 1, 0);
      ready_line(c, 0, 1'b0);
      ready_line(c, 0, 1'b1);
      command(c, 0, 8'h80, 1, 0);
      full_address(c, 0, 1, 1, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 0, 1, 1, 0);
      command(c, 0, 8'h10, 1, 0);
      ready_line(c, 0, 1'b0);
      command(c, 0, 8'h70, 1, 0);
      status_byte(c, 0, 1'b0, 0);
      command(c, 0, 8'h00, 1, 0);
      full_address(c, 0, 1, 2, 1'b0, 1, CODE_BUSY);
      ready_line(c, 0, 1'b1);
      resync(c, 0);

      // Legal multi-plane erase, then one plane twice
      command(c, 1, 8'h60, 1, 0);
      row_only(c, 1, 2, 0, 1, 0);
      command(c, 1, 8'hD1, 1, 0);
      ready_line(c, 1, 1'b0);
      ready_line(c, 1, 1'b1);
      command(c, 1, 8'h60, 1, 0);
      row_only(c, 1, 2, 1, 1, 0);
      command(c, 1, 8'hD0, 1, 0);
      ready_line(c, 1, 1'b0);
      ready_line(c, 1, 1'b1);
      command(c, 1, 8'h60, 1, 0);
      row_only(c, 1, 2, 2, 1, 0);
      command(c, 1, 8'hD1, 1, 0);
      ready_line(c, 1, 1'b0);
      ready_line(c, 1, 1'b1);
      command(c, 1, 8'h60, 1, 0);
      row_only(c, 1, 2, 2, 1, CODE_MULTI_PLANE);
      resync(c, 1);

      // Another LUN of a chip enable whose LUN 0 is busy
      command(c, 2, 8'h80, 1, 0);
      full_address(c, 2, 0, 0, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 2, 1, 1, 0);
      command(c, 2, 8'h10, 1, 0);
      ready_line(c, 2, 1'b0);
      command(c, 2, 8'h78, 1, 0);
      row_only(c, 2, 1, 0, 1, 0);
      status_byte(c, 2, 1'b1, 0);
      command(c, 2, 8'h00, 1, 0);
      full_address(c, 2, 1, 1, 1'b0, 1, 0);
      command(c, 2, 8'h30, 1, 0);
      ready_line(c, 2, 1'b1);
      data(c, TYPE_DATA_OUT, 2, 2, 1, 0);
      resync(c, 2);

      // A read to plane 0 while a multi-plane program keeps LUN 0 busy
      command(c, 3, 8'h80, 1, 0);
      full_address(c, 3, 0, 0, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 3, 1, 1, 0);
      command(c, 3, 8'h11, 1, 0);
      ready_line(c, 3, 1'b0);
      ready_line(c, 3, 1'b1);
      command(c, 3, 8'h80, 1, 0);
      full_address(c, 3, 0, 1, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 3, 1, 1, 0);
      command(c, 3, 8'h10, 1, 0);
      ready_line(c, 3, 1'b0);
      command(c, 3, 8'h00, 1, 0);
      full_address(c, 3, 0, 0, 1'b0, 1, CODE_BUSY);
      ready_line(c, 3, 1'b1);
      resync(c, 3);

      // Confirms without their setup
      command(c, 4, 8'h30, 1, CODE_CONFIRM);
      resync(c, 4);
      command(c, 4, 8'h10, 1, CODE_CONFIRM);
      resync(c, 4);
      command(c, 4, 8'h11, 1, CODE_CONFIRM);
      resync(c, 4);
      command(c, 4, 8'hD0, 1, CODE_CONFIRM);
      resync(c, 4);

      // Data and address rules
      command(c, 5, 8'hA0, 1, 0);
      data(c, TYPE_DATA_OUT, 5, 1, 1, CODE_DATA_OUT);
      data(c, TYPE_DATA_IN, 5, 1, 1, CODE_DATA_IN);
      command(c, 5, 8'h90, 1, 0);
      address(c, 5, 40'h20, 1, 1'b0, 1, 0);
      data(c, TYPE_DATA_OUT, 5, 2, 1, 0);
      command(c, 5, 8'hEF, 1, 0);
      address(c, 5, 40'h01, 1, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 5, 1, 1, 0);
      command(c, 5, 8'h70, 1, 0);
      address(c, 5, 40'h33, 1, 1'b0, 1, CODE_ADDRESS);
      command(c, 5, 8'h00, 1, 0);
      address(c, 5, {row(c, 4, 3, 9), 16'h0000}, 4, 1'b0, 1, 0);
      send(c, TYPE_ADDRESS, 5, 2, {16'd0, 8'h77, 8'(row(c, 4, 3, 9) >> 16)}, 1, 0, CODE_ADDRESS);
      resync(c, 5);

      // Status mode during a read's busy time
      command(c, 6, 8'h00, 1, 0);
      full_address(c, 6, 7, 3, 1'b1, 1, 0);
      command(c, 6, 8'h30, 1, 0);
      ready_line(c, 6, 1'b0);
      data(c, TYPE_DATA_OUT, 6, 1, 1, CODE_BUSY);
      command(c, 6, 8'h70, 1, 0);
      status_byte(c, 6, 1'b0, 0);
      data(c, TYPE_DATA_IN, 6, 1, 1, CODE_DATA_IN);
      status_byte(c, 6, 1'b0, 0);
      command(c, 6, 8'h70, 1, 0);
      status_byte(c, 6, 1'b1, 0);
      command(c, 6, 8'h00, 1, 0);
      data(c, TYPE_DATA_OUT, 6, 1, 1, 0);
      ready_line(c, 6, 1'b1);
      resync(c, 6);

      // Status mode on every LUN, set by 78h and by 70h
      for (int ce = 0; ce < 8; ce++) begin
        for (int lun = 0; lun < 8; lun++) begin
          command(c, ce, 8'h78, 1, 0);
          row_only(c, ce, lun, lun % 4, 1, 0);
          status_byte(c, ce, 1'b1, 0);
          command(c, ce, 8'hA0, 1, 0);
          data(c, TYPE_DATA_OUT, ce, 1, 1, CODE_DATA_OUT);
          command(c, ce, 8'h70, 1, 0);
          status_byte(c, ce, 1'b1, 0);
        end
      end

      // A program confirmed with 10h clears the pending planes
      command(c, 7, 8'h80, 1, 0);
      full_address(c, 7, 5, 0, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 7, 1, 1, 0);
      command(c, 7, 8'h11, 1, 0);
      ready_line(c, 7, 1'b0);
      ready_line(c, 7, 1'b1);
      command(c, 7, 8'h80, 1, 0);
      full_address(c, 7, 5, 1, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 7, 1, 1, 0);
      command(c, 7, 8'h10, 1, 0);
      ready_line(c, 7, 1'b0);
      ready_line(c, 7, 1'b1);
      command(c, 7, 8'h80, 1, 0);
      full_address(c, 7, 5, 0, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 7, 1, 1, 0);
      command(c, 7, 8'h10, 1, 0);
      ready_line(c, 7, 1'b0);
      ready_line(c, 7, 1'b1);
    endfunction

    // Ready/busy beat of another chip enable, with its level unchanged
    // The die-state pipeline forwards a LUN's update to a beat of the same LUN
    // in the next cycle, so a LUN's stored state is read only by a beat that
    // follows the last one to that LUN by two cycles or more. Spacer beats
    // between the two keep this distance exact.
    function void spacer(int c, int ce);
      int other;
      other = (ce + 4) % 8;
      send(c, TYPE_READY, other, 0, 32'd0, 1, 0);
    endfunction

    function void spacers(int c, int ce, int count);
      for (int i = 0; i < count; i++) spacer(c, ce);
    endfunction

    function void lone_data(int c, bit [2:0] kind, int ce, int expected);
      send(c, kind, ce, 1, 32'h5A, 1, 0, expected);
    endfunction

    // Operation state and status mode of every LUN, each read from its stored entry
    function void lun_state_cases(int c);
      int plane;
      for (int ce = 0; ce < 8; ce++) begin
        for (int lun = 0; lun < 8; lun++) begin
          plane = (lun + ce) % 4;

          // Read setup, confirmed two cycles later
          command(c, ce, 8'h00, 1, 0);
          full_address(c, ce, lun, plane, 1'b0, 1, 0);
          spacer(c, ce);
          command(c, ce, 8'h30, 1, 0);
          ready_line(c, ce, 1'b0);
          ready_line(c, ce, 1'b1);

          // Read data, two and three cycles after the last beat
          spacer(c, ce);
          lone_data(c, TYPE_DATA_OUT, ce, 0);
          spacers(c, ce, 2);
          lone_data(c, TYPE_DATA_OUT, ce, 0);

          // Program data
          command(c, ce, 8'h80, 1, 0);
          full_address(c, ce, lun, plane, 1'b0, 1, 0);
          spacer(c, ce);
          lone_data(c, TYPE_DATA_IN, ce, 0);
          spacers(c, ce, 2);
          lone_data(c, TYPE_DATA_IN, ce, 0);

          // Idle outside status mode
          command(c, ce, 8'hA0, 1, 0);
          spacer(c, ce);
          lone_data(c, TYPE_DATA_OUT, ce, CODE_DATA_OUT);
          spacers(c, ce, 2);
          lone_data(c, TYPE_DATA_OUT, ce, CODE_DATA_OUT);
          spacer(c, ce);
          lone_data(c, TYPE_DATA_IN, ce, CODE_DATA_IN);

          // Idle in status mode
          command(c, ce, 8'h70, 1, 0);
          spacer(c, ce);
          status_byte(c, ce, 1'b1, 0);
          spacers(c, ce, 2);
          status_byte(c, ce, 1'b1, 0);
          command(c, ce, 8'hA0, 1, 0);
        end
      end
    endfunction

    // FFh clears status mode on its own chip enable only
    // Status mode is set on one LUN of every chip enable. Chip enables 0 to 6
    // are then checked after an FFh to chip enable 7, and chip enable 7, set
    // again, after an FFh to chip enable 0.
    function void status_on(int c, int ce, int lun);
      command(c, ce, 8'h78, 1, 0);
      row_only(c, ce, lun, (lun + 1) % 4, 1, 0);
    endfunction

    function void reset_status_cases(int c);
      for (int lun = 0; lun < 8; lun++) begin
        for (int ce = 0; ce < 8; ce++) status_on(c, ce, lun);
        resync(c, 7);
        for (int ce = 0; ce < 7; ce++) status_byte(c, ce, 1'b1, 0);
        status_on(c, 7, lun);
        resync(c, 0);
        status_byte(c, 7, 1'b1, 0);
      end
    endfunction

    task test_sequence();
      start_up();

      // Geometry and recording of each channel
      geometry(1, 16, 5);
      geometry(2, 19, 3);
      geometry(3, 21, 13);
      sequence_recording();
      arm();
      force_trigger();
      model_counterexamples();
      address_splits();
      case_name("multi_plane_and_status");
      for (int c = 0; c < 4; c++) sequence_cases(c);
      wait_quiet();
      wait_sent("multi_plane_and_status");

      // One channel at a time, so that the east port keeps up with the records
      case_name("lun_states");
      for (int c = 0; c < 4; c++) begin
        lun_state_cases(c);
        wait_quiet();
      end
      case_name("reset_keeps_other_status");
      for (int c = 0; c < 4; c++) begin
        reset_status_cases(c);
        wait_quiet();
      end
      wait_sent("sequence");
      check_all_drops("sequence");
      for (int c = 0; c < 4; c++) check_channel_status(c);
    endtask

    // Drops (R5) with credits withheld until the histories drop, a long gap, then credits back
    task test_drops();
      bit [31:0] value;

      credit_policy = CREDITS_WITHHELD;
      start_up();
      setup_channels(4'hF, 1'b1);
      arm();
      force_trigger();

      note("traffic with no credits");
      traffic(4'hF, 1'b1);
      wait_cycles(1200);
      traffic(4'hF, 1'b0);
      wait_quiet();
      reg_read(REG_EGRESS_LEVEL, value);
      note($sformatf("EGRESS_LEVEL %0d with credits withheld", value));
      if (value < 1000 || value > 1024) fail($sformatf("EGRESS_LEVEL %0d with credits withheld, the buffer holds 1024", value));
      for (int c = 0; c < 4; c++) begin
        reg_read(channel_register(c, HIST_LEVEL), value);
        if (value > 512 || value < 500) fail($sformatf("channel %0d HIST_LEVEL %0d with credits withheld", c, value));
        reg_read(channel_register(c, DROP_COUNT), value);
        if (value == 0) fail($sformatf("channel %0d dropped nothing", c));
      end
      reg_expect(REG_STATUS, 32'h0000_F002, 32'h000F_F003);

      note("10 ms later, more drops");
      load_time(lpa_phy_pkg::now_ns() + 64'd10_000_000);
      traffic(4'hF, 1'b1);
      wait_cycles(300);
      traffic(4'hF, 1'b0);
      wait_quiet();

      egress_limit();

      note("credits returned");
      credit_policy = CREDITS_AT_ONCE;
      wait_port_idle(300);
      flush_drops();
      wait_sent("drops");
      check_all_drops("drops");
      reg_expect(REG_EGRESS_LEVEL, 32'd0);
      reg_expect(REG_STATUS, 32'h000F_F002, 32'h000F_F003);
      if (lpa_model_pkg::subtype_seen[1] == 0) fail("no drop count record");
    endtask

    // Single credits on a full egress buffer while every channel records. Each credit takes one transfer
    // off the level, so the level steps down from full until the merge refills it, many times over.
    task egress_limit();
      bit [31:0] value;
      string levels;
      int previous;
      int highest;
      int refills;

      case_name("egress_limit");
      credits_due = 0;
      credit_policy = CREDITS_COUNTED;
      traffic(4'hF, 1'b1);
      levels = "";
      previous = 1024;
      highest = 0;
      refills = 0;
      for (int step = 0; step < 64; step++) begin
        credits_due = 1;
        wait_cycles(24);
        reg_read(REG_EGRESS_LEVEL, value);
        levels = {levels, $sformatf(" %0d", value)};
        if (value > 1024) fail($sformatf("EGRESS_LEVEL %0d after %0d single credits, the buffer holds 1024", value, step + 1));
        if (int'(value) > highest) highest = int'(value);
        if (int'(value) > previous) refills++;
        previous = int'(value);
      end
      traffic(4'hF, 1'b0);
      note($sformatf("EGRESS_LEVEL after each credit:%s", levels));

      // The merge must have stopped on a full buffer and resumed below it
      if (highest < 1016) fail($sformatf("EGRESS_LEVEL reached only %0d under single credits", highest));
      if (refills < 8) fail($sformatf("the merge refilled the egress buffer only %0d times in 64 credits", refills));

      // Hold the credits again, then restore the receiver's count
      wait_quiet();
      credit_policy = CREDITS_WITHHELD;
      credits_due = credit_limit - int'(credits_given - transfers);
    endtask

    // Credits (R7) across a clk reset with records and credits outstanding
    task test_credits();
      real rate;
      int rise;

      start_up();
      setup_channels(4'hF, 1'b1);
      arm();
      force_trigger();
      traffic(4'hF, 1'b1);
      wait_cycles(400);
      if (transfers <= credit_limit) fail("the port is not busy before the reset");

      note("clk reset with records and credits outstanding");
      #(1.3);
      drop_traffic();
      stray_credits = 1'b1;
      rst_n = 1'b0;
      lpa_phy_pkg::load_upper = '0;
      lpa_model_pkg::reset_core();
      #(100.0);
      rst_n = 1'b1;
      rise = 0;
      while (rec_active !== 1'b1 && rise < 20) begin
        @(negedge clk);
        rise++;
      end
      stray_credits = 1'b0;
      note($sformatf("rec_active rises %0d cycles after rst_n", rise));
      if (rise < 2 || rise > 6) fail($sformatf("rec_active rises %0d cycles after rst_n", rise));

      after_core_reset();
      setup_channels(4'hF, 1'b1);
      arm();
      force_trigger();
      traffic(4'hF, 1'b1);
      wait_cycles(100);
      window_records = 0;
      window_cycles = 0;
      window_open = 1'b1;
      wait_cycles(600);
      window_open = 1'b0;
      rate = real'(window_records) / real'(window_cycles);
      note($sformatf("record rate after the reset %0.3f, %0d cycles judged, %0d with one record and %0d with none as due, %0d short",
                     rate, lpa_model_pkg::judged_cycles, lpa_model_pkg::judged_single, lpa_model_pkg::judged_empty, lpa_model_pkg::judged_misses));
      if (lpa_model_pkg::judged_cycles < 500) fail($sformatf("only %0d cycles of the window judged", lpa_model_pkg::judged_cycles));
      if (rate < 1.9) fail($sformatf("record rate after the reset %0.3f", rate));
      traffic(4'hF, 1'b0);
      wait_quiet();
      wait_port_idle(300);
      flush_drops();
      wait_sent("credits");
      check_all_drops("credits");
    endtask

    // One channel records a beat at every PHY edge across a forced trigger. The port carries two records
    // a cycle, so the history never fills and nothing may be dropped.
    task test_full_rate_trigger();
      bit [31:0] drops;
      bit [31:0] level;
      longint unsigned unreported[4];
      longint unsigned trigger_edge;

      credit_limit = 64;
      start_up();
      channel_write(0, CHAN_CONTROL, 32'd0);
      record_everything(0);
      arm();

      note("400 data out beats on channel 0, one at every PHY edge");
      for (int i = 0; i < 400; i++) send(0, TYPE_DATA_OUT, 1, 4, 32'hDA00_0000 | 32'(i), 1, 0, -1, 0, 2);

      // Start the write early, because FORCE reaches trig_out about 11 cycles after the APB access begins
      while (launches[0] < 100 - FORCE_LEAD) @(negedge clk);
      force_trigger();
      trigger_edge = trigger_cycles.size() > 0 ? trigger_cycles[0] - first_launch[0] : 0;
      note($sformatf("trig_out at PHY edge N+%0d", trigger_edge));

      note("no beats for 600 cycles");
      wait_quiet(600);
      if (launches[0] != 400 || last_launch[0] - first_launch[0] != 399) begin
        fail($sformatf("stimulus: %0d beats over %0d PHY edges, expected 400 on consecutive edges", launches[0], last_launch[0] - first_launch[0] + 1));
      end
      if (trigger_edge < 90 || trigger_edge > 110) fail($sformatf("stimulus: trig_out at PHY edge N+%0d, expected near N+100", trigger_edge));

      note("records and counters after the drain");
      reg_read(channel_register(0, DROP_COUNT), drops);
      reg_read(channel_register(0, HIST_LEVEL), level);
      note($sformatf("%0d data records, %0d drop count records counting %0d, DROP_COUNT %0d, HIST_LEVEL %0d", lpa_model_pkg::data_received[0],
                     lpa_model_pkg::subtype_seen[SUBTYPE_DROP], lpa_model_pkg::reported_drops[0], drops, level));
      if (trigger_cycles.size() != 1) fail($sformatf("%0d trig_out pulses, expected exactly one", trigger_cycles.size()));
      if (lpa_model_pkg::data_received[0] != 400) fail($sformatf("%0d of the 400 data records reached the east port", lpa_model_pkg::data_received[0]));
      if (lpa_model_pkg::subtype_seen[SUBTYPE_DROP] != 0) begin
        fail($sformatf("%0d drop count records counting %0d, expected none", lpa_model_pkg::subtype_seen[SUBTYPE_DROP], lpa_model_pkg::reported_drops[0]));
      end
      if (drops != 0) fail($sformatf("channel 0 DROP_COUNT %0d after the drain, expected 0", drops));
      if (level != 0) fail($sformatf("channel 0 HIST_LEVEL %0d after the drain, expected 0", level));
      for (int c = 0; c < 4; c++) unreported[c] = 0;
      lpa_model_pkg::check_drained("full_rate_trigger", unreported);
    endtask

    // The channels in the mask record every beat unchecked, and the receiver returns each of its 64 credits at once
    task queue_start(bit [3:0] channels);
      credit_limit = 64;
      credit_policy = CREDITS_AT_ONCE;
      start_up();
      for (int c = 0; c < 4; c++) begin
        if (channels[c]) begin
          channel_write(c, CHAN_CONTROL, 32'd0);
          record_everything(c);
        end
      end
    endtask

    // Wait for a clk edge at a fixed phase of apb_clk, which comes back every 40 cycles
    task align_to_apb();
      @(negedge clk);
      while (lpa_phy_pkg::cycle % 40 != 0) @(negedge clk);
    endtask

    // Forward jumps of 2^21 ns or more between a channel's records since ARM
    function int time_jumps(int c);
      int count;
      count = 0;
      for (int j = 1; j < lpa_model_pkg::formed[c].size(); j++) begin
        if (((lpa_model_pkg::formed[c][j].stamp - lpa_model_pkg::formed[c][j - 1].stamp) & TIME_MASK) >= MARK_GAP) count++;
      end
      return count;
    endfunction

    // Index of the record that brings the given jump, or the number formed if there are fewer
    function int record_of_jump(int c, int jump);
      int count;
      int found;
      count = 0;
      found = lpa_model_pkg::formed[c].size();
      for (int j = 1; j < lpa_model_pkg::formed[c].size(); j++) begin
        if (((lpa_model_pkg::formed[c][j].stamp - lpa_model_pkg::formed[c][j - 1].stamp) & TIME_MASK) >= MARK_GAP) begin
          count++;
          if (count == jump) found = j;
        end
      end
      return found;
    endfunction

    // A channel's records at the port, as data out beats numbered in their low payload bits. Each number
    // missing from the data records must be counted by the drop count records since the last one, and none
    // may lie below first_droppable. With from_first set, numbering starts at the first record received.
    function void walk_port_log(string where, int c, int beats, int first_droppable, bit from_first, output int kept, output int marks, output string drop_list);
      bit [63:0] r;
      int expected;
      int index;
      int fails;
      longint unsigned pending;
      kept = 0;
      marks = 0;
      drop_list = "";
      expected = -1;
      pending = 0;
      fails = 0;
      foreach (port_log[i]) begin
        r = port_log[i];
        if (r[41:40] == 2'(c) && r[39:37] == KIND_CONTROL && r[31:30] == SUBTYPE_MARK) marks++;
        if (r[41:40] == 2'(c) && r[39:37] == KIND_CONTROL && r[31:30] == SUBTYPE_DROP) begin
          pending += r[29:0];
          drop_list = {drop_list, $sformatf(" %0d", r[29:0])};
        end
        if (r[41:40] == 2'(c) && r[39:37] == 3'd3) begin
          index = int'(r[15:0]);
          if (expected < 0) expected = from_first ? index : 0;
          if (index != expected + int'(pending) && fails < 4) begin
            fail($sformatf("%s: channel %0d record %0d follows record %0d with drop counts of %0d between them", where, c, index, expected - 1, pending));
            fails++;
          end else if (pending != 0 && expected < first_droppable && fails < 4) begin
            fail($sformatf("%s: records %0d to %0d dropped, below record %0d, the first that the queue may drop", where, expected,
                           index - 1, first_droppable));
            fails++;
          end
          expected = index + 1;
          pending = 0;
          kept++;
        end
      end
      if (expected + int'(pending) != beats) begin
        fail($sformatf("%s: channel %0d records end at %0d with %0d dropped after it, of %0d beats", where, c, expected - 1, pending, beats));
      end
    endfunction

    // Spacing of a channel's kept records in a full history. A record kept right after a dropped one finds
    // the history and the entries on their way at 509, because one entry leaves every cycle. Its group then
    // keeps them full for as many edges as it has entries, so the next record kept is the first beat that
    // many edges later or after. The trigger group is left out, since the drain starts beside it.
    function void check_full_spacing(string where, int c, int beats);
      bit [63:0] r;
      bit kept[];
      bit counted;
      bit trigger;
      bit judged;
      longint unsigned due;
      int entries;
      int previous;
      int previous_entries;
      int index;
      int fails;
      longint unsigned distance;
      kept = new[beats];
      foreach (port_log[i]) begin
        r = port_log[i];
        index = int'(r[15:0]);
        if (r[41:40] == 2'(c) && r[39:37] == 3'd3 && index < beats) kept[index] = 1'b1;
      end
      entries = 1;
      counted = 1'b0;
      trigger = 1'b0;
      judged = 1'b0;
      previous = -1;
      previous_entries = 0;
      fails = 0;
      foreach (port_log[i]) begin
        r = port_log[i];
        if (r[41:40] == 2'(c) && r[39:37] == KIND_CONTROL) begin
          entries++;
          if (r[31:30] == SUBTYPE_DROP) counted = 1'b1;
          if (r[31:30] == SUBTYPE_TRIGGER) trigger = 1'b1;
        end
        if (r[41:40] == 2'(c) && r[39:37] == 3'd3) begin
          index = int'(r[15:0]);
          if (judged && index < beats) begin
            due = lpa_model_pkg::formed[c][previous].cycle + longint'(previous_entries);
            distance = lpa_model_pkg::formed[c][index].cycle - lpa_model_pkg::formed[c][previous].cycle;
            if ((lpa_model_pkg::formed[c][index].cycle < due || lpa_model_pkg::formed[c][index - 1].cycle >= due) && fails < 4) begin
              fail($sformatf("%s: channel %0d record %0d kept %0d edges after record %0d, whose group of %0d entries was kept one entry below a full history",
                             where, c, index, distance, previous, previous_entries));
              fails++;
            end
          end

          // Judge the next record if this one follows a dropped record on the edge before
          judged = counted && !trigger && index > 0 && index < beats && !kept[index - 1] &&
                   lpa_model_pkg::formed[c][index].cycle == lpa_model_pkg::formed[c][index - 1].cycle + 1;
          previous = index;
          previous_entries = entries;
          entries = 1;
          counted = 1'b0;
          trigger = 1'b0;
        end
      end
    endfunction

    // Edges after trig_out, from first to last, of a channel's records at the port
    function string kept_edges(int c, longint unsigned trigger_edge, int beats, int first, int last);
      bit [63:0] r;
      int index;
      longint edge_after;
      string edges;
      edges = "";
      foreach (port_log[i]) begin
        r = port_log[i];
        index = int'(r[15:0]);
        if (r[41:40] == 2'(c) && r[39:37] == 3'd3 && index < beats) begin
          edge_after = longint'(lpa_model_pkg::formed[c][index].cycle) - longint'(trigger_edge);
          if (edge_after >= first && edge_after <= last) edges = {edges, $sformatf(" %0d", edge_after)};
        end
      end
      return edges;
    endfunction

    // A trigger into a full history with a recorded beat at every PHY edge, except one edge at each
    // offset from 0 to 15 edges after trig_out in turn, on channel 0 to 3 in turn. A record is dropped here
    // only for a full history. An edge without a beat adds nothing to the history, as a dropped record adds
    // nothing, and a group that it delays by one edge finds one entry more room. The records kept after the
    // gap therefore fall on the same edges wherever the gap lies and on every channel, which every capture
    // must show from edge 17 after trig_out on.
    task full_history_gaps();
      string where;
      string edges;
      string first_edges;
      string drop_list;
      string totals;
      int c;
      int latency;
      int beats;
      int gap_index;
      int triggers;
      int kept;
      int marks;
      bit timing_ok;
      bit [31:0] level;
      bit [31:0] drops;
      longint unsigned first_edge;
      longint unsigned force_edge;
      longint unsigned trigger_edge;
      longint unsigned gap_edge;
      longint unsigned data_before;
      longint unsigned unreported[4];

      case_name("full_history_gaps");
      queue_start(4'hF);
      for (int channel = 0; channel < 4; channel++) unreported[channel] = 0;

      // Time FORCE to trig_out from a fixed phase of apb_clk
      arm();
      align_to_apb();
      force_edge = lpa_phy_pkg::cycle;
      force_trigger();
      latency = int'(trigger_cycles[$] - force_edge);
      note($sformatf("trig_out %0d cycles after the FORCE write starts", latency));
      wait_sent("full_history_gaps");

      totals = "";
      for (int offset = 0; offset < 16; offset++) begin
        c = offset % 4;
        where = $sformatf("full_history_gaps offset %0d channel %0d", offset, c);
        arm();
        port_log.delete();
        data_before = lpa_model_pkg::data_received[c];

        // Plan FORCE about 700 edges into the beats, at the measured phase
        first_edge = lpa_phy_pkg::cycle + 1;
        force_edge = first_edge + 690 - longint'(latency);
        force_edge += (40 - force_edge % 40) % 40;
        trigger_edge = force_edge + longint'(latency);
        gap_edge = trigger_edge + longint'(offset);
        gap_index = int'(gap_edge - first_edge);
        beats = int'(trigger_edge + 60 - first_edge);

        // Hold the beat after the gap for one edge with a gap of 12 ns
        for (int i = 0; i < beats; i++) send(c, TYPE_DATA_OUT, 1, 4, 32'hDC00_0000 | 32'(i), i == gap_index ? 12 : 1, 0, -1, 0, 2);

        // Check the armed history is full
        while (lpa_phy_pkg::cycle < first_edge + 600) @(negedge clk);
        reg_read(channel_register(c, HIST_LEVEL), level);
        if (level != 510) fail($sformatf("%s: HIST_LEVEL %0d after 600 beats in the armed state, expected 510", where, level));

        // Trigger at the planned edge
        if (lpa_phy_pkg::cycle >= force_edge) fail($sformatf("stimulus: %s: FORCE planned for cycle %0d, already at %0d", where, force_edge, lpa_phy_pkg::cycle));
        while (lpa_phy_pkg::cycle < force_edge) @(negedge clk);
        triggers = trigger_cycles.size();
        force_trigger();
        timing_ok = trigger_cycles.size() == triggers + 1 && trigger_cycles[$] == trigger_edge;
        if (!timing_ok) fail($sformatf("stimulus: %s: trig_out in cycle %0d, planned for %0d", where, trigger_cycles[$], trigger_edge));
        wait_quiet(700);

        // Check the beats came at every edge but the gap
        if (lpa_model_pkg::formed[c].size() != beats) begin
          fail($sformatf("stimulus: %s: %0d records formed of %0d beats", where, lpa_model_pkg::formed[c].size(), beats));
        end else begin
          for (int i = 0; i < beats && timing_ok; i++) begin
            if (lpa_model_pkg::formed[c][i].cycle != first_edge + longint'(i) + (i >= gap_index ? 1 : 0)) begin
              fail($sformatf("stimulus: %s: beat %0d in cycle %0d, planned for %0d", where, i, lpa_model_pkg::formed[c][i].cycle,
                             first_edge + longint'(i) + (i >= gap_index ? 1 : 0)));
              timing_ok = 1'b0;
            end
          end
        end

        // Drain, then report drops at the tail with one more record
        flush_drops();
        wait_sent(where);
        reg_read(channel_register(c, DROP_COUNT), drops);
        reg_read(channel_register(c, HIST_LEVEL), level);
        walk_port_log(where, c, beats, 0, 1'b1, kept, marks, drop_list);
        check_full_spacing(where, c, beats);
        edges = kept_edges(c, trigger_cycles[$], beats, 17, 60);
        if (offset == 0) begin
          first_edges = edges;
          note($sformatf("records kept at edges%s after trig_out", edges));
        end else if (edges != first_edges) begin
          fail($sformatf("%s: records kept at edges%s after trig_out, at offset 0 at%s", where, edges, first_edges));
        end
        note($sformatf("offset %0d on channel %0d: gap at trig_out + %0d, %0d data records of %0d beats, %0d time marks, DROP_COUNT %0d, drop counts%s",
                       offset, c, gap_edge - trigger_cycles[$], lpa_model_pkg::data_received[c] - data_before, beats, marks, drops, drop_list));
        totals = {totals, $sformatf(" %0d", drops)};
        if (drops == 0) fail($sformatf("%s: nothing dropped after a trigger into a full history", where));
        if (longint'(drops) != lpa_model_pkg::reported_drops[c]) begin
          fail($sformatf("%s: DROP_COUNT %0d, drop count records count %0d", where, drops, lpa_model_pkg::reported_drops[c]));
        end
        if (level != 0) fail($sformatf("%s: HIST_LEVEL %0d after the drain", where, level));
        lpa_model_pkg::check_drained(where, unreported);
      end
      note($sformatf("DROP_COUNT at offsets 0 to 15:%s", totals));
    endtask

    // Forward load within the upper time bits already in TIME_SET_HI, so that more loads fit in a burst
    task quick_load(longint unsigned value);
      if (value[51:32] != lpa_phy_pkg::load_upper) fail($sformatf("stimulus: load of %0d leaves the upper time bits %0h", value, lpa_phy_pkg::load_upper));
      reg_write(REG_TIME_SET_LO, value[31:0]);
      reg_write(REG_CONTROL, CONTROL_TIME_LOAD);
      wait_cycles(4);
    endtask

    // A burst of 450 recorded beats on one channel, one at every PHY edge, with forward loads of the time
    // base inside it. FORCE comes before the loads when triggered is set, else after the burst. In the armed
    // state five time marks for gaps never cost a record, and after a trigger two never do. Records must be
    // dropped once the marks, with the one after ARM and the trigger record, number more than the queue's six.
    task loads_in_burst(string where, int c, int loads, bit triggered, bit quick = 1'b0);
      string drop_list;
      int beats;
      int first_droppable;
      int kept;
      int marks;
      bit [31:0] level;
      bit [31:0] drops;
      longint unsigned first_edge;
      longint unsigned loaded_edge;
      longint unsigned data_before;
      longint unsigned drop_records_before;
      longint unsigned unreported[4];

      case_name(where);
      beats = 450;
      queue_start(4'b0001 << c);
      for (int channel = 0; channel < 4; channel++) unreported[channel] = 0;
      arm();
      port_log.delete();
      data_before = lpa_model_pkg::data_received[c];
      drop_records_before = lpa_model_pkg::subtype_seen[SUBTYPE_DROP];

      // Set the upper time bits once for quick loads
      if (quick) reg_write(REG_TIME_SET_HI, {12'd0, lpa_phy_pkg::load_upper});

      note($sformatf("%0d data out beats on channel %0d, %0d forward loads of the time base from edge N+30", beats, c, loads));
      first_edge = lpa_phy_pkg::cycle + 1;
      for (int i = 0; i < beats; i++) send(c, TYPE_DATA_OUT, 1, 4, 32'hDB00_0000 | 32'(i), 1, 0, -1, 0, 2);
      while (lpa_phy_pkg::cycle < first_edge + 30) @(negedge clk);
      if (triggered) force_trigger();
      for (int load = 0; load < loads; load++) begin
        if (quick) quick_load(lpa_phy_pkg::now_ns() + (64'd1 << 23));
        else load_time(lpa_phy_pkg::now_ns() + (64'd1 << 23));
      end
      loaded_edge = lpa_phy_pkg::cycle;
      wait_quiet(40);
      if (!triggered) force_trigger();
      wait_cycles(800);

      // Check the stimulus
      if (lpa_model_pkg::formed[c].size() != beats || lpa_model_pkg::formed[c][beats - 1].cycle - lpa_model_pkg::formed[c][0].cycle != beats - 1) begin
        fail($sformatf("stimulus: %s: %0d beats, expected %0d on consecutive edges", where, lpa_model_pkg::formed[c].size(), beats));
      end
      if (time_jumps(c) != loads) fail($sformatf("stimulus: %s: %0d jumps of the time base among the records, expected %0d", where, time_jumps(c), loads));
      if (loaded_edge >= first_edge + longint'(beats) - 1) fail($sformatf("stimulus: %s: the loads end at edge N+%0d, after the burst", where, loaded_edge - first_edge));
      if (triggered && trigger_cycles[$] >= lpa_model_pkg::formed[c][record_of_jump(c, 1)].cycle) fail($sformatf("stimulus: %s: trig_out after the first load", where));

      // Records, drop counts and counters
      first_droppable = record_of_jump(c, triggered ? 3 : 6);
      reg_read(channel_register(c, DROP_COUNT), drops);
      reg_read(channel_register(c, HIST_LEVEL), level);
      walk_port_log(where, c, beats, first_droppable, 1'b0, kept, marks, drop_list);
      note($sformatf("%0d data records of %0d, %0d time marks, %0d drop count records counting %0d, DROP_COUNT %0d, HIST_LEVEL %0d, the queue may drop from record %0d",
                     lpa_model_pkg::data_received[c] - data_before, beats, marks, lpa_model_pkg::subtype_seen[SUBTYPE_DROP] - drop_records_before,
                     lpa_model_pkg::reported_drops[c], drops, level, first_droppable));
      if (longint'(drops) != lpa_model_pkg::reported_drops[c]) begin
        fail($sformatf("%s: DROP_COUNT %0d, drop count records count %0d", where, drops, lpa_model_pkg::reported_drops[c]));
      end
      if (kept + int'(drops) != beats) fail($sformatf("%s: %0d records kept and DROP_COUNT %0d, of %0d beats", where, kept, drops, beats));
      if (first_droppable >= beats && drops != 0) fail($sformatf("%s: DROP_COUNT %0d, expected 0", where, drops));
      if (1 + int'(triggered) + loads > 6 && drops == 0) fail($sformatf("%s: nothing dropped, though %0d time marks for gaps overflow the queue", where, loads));
      if (level != 0) fail($sformatf("%s: HIST_LEVEL %0d after the drain", where, level));
      lpa_model_pkg::check_drained(where, unreported);
    endtask

    // Forward loads inside a burst on one channel, within the queue's bound and beyond it
    task loads_on_channel(int c);
      loads_in_burst($sformatf("three_loads_armed channel %0d", c), c, 3, 1'b0);
      loads_in_burst($sformatf("three_loads_triggered channel %0d", c), c, 3, 1'b1);

      // Lift the model's guard, because the queue may drop records while the history has room. The walk
      // of the port log judges where those drops fall instead. Keep both stores out of any loop, because
      // with the cases in a loop between them, the first store was lost in the Verilator 5.046 build.
      lpa_model_pkg::history_guard = 0;
      loads_in_burst($sformatf("eight_loads_armed channel %0d", c), c, 8, 1'b0, 1'b1);
      loads_in_burst($sformatf("eight_loads_triggered channel %0d", c), c, 8, 1'b1, 1'b1);
      lpa_model_pkg::history_guard = 500;
    endtask

    // Records held back in the record former's queue by time marks and trigger records, on every channel
    task test_queue();
      port_logging = 1'b1;
      for (int c = 0; c < 4; c++) loads_on_channel(c);
      full_history_gaps();
      port_logging = 1'b0;
      port_log.delete();
    endtask

    // Copyback and status timing (design review S1)
    task review_copyback();
      case_name("review1 copyback");
      for (int c = 0; c < 4; c++) begin
        timing_entry(c, 2, 2, 300);
        timing_entry(c, 5, 3, 60);
      end
      for (int c = 0; c < 4; c++) begin
        command(c, 0, 8'h85, 40, 0);
        full_address(c, 0, 0, 0, 1'b0, 1, 0);
        command(c, 0, 8'h10, 50, 0);
        ready_line(c, 0, 1'b0);
        ready_line(c, 0, 1'b1);
        command(c, 0, 8'h85, 40, 0);
        full_address(c, 0, 0, 0, 1'b0, 1, 0);
        data(c, TYPE_DATA_IN, 0, 1, 50, CODE_TIMING_PLANE, 0);
        command(c, 0, 8'h85, 40, 0);
        full_address(c, 0, 0, 1, 1'b0, 1, 0);
        data(c, TYPE_DATA_IN, 0, 1, 299, CODE_TIMING_PLANE, 0);
        command(c, 0, 8'h85, 40, 0);
        full_address(c, 0, 0, 1, 1'b0, 1, 0);
        data(c, TYPE_DATA_IN, 0, 1, 300, 0, 0);
        command(c, 0, 8'h10, 1, 0);
        ready_line(c, 0, 1'b0);
        ready_line(c, 0, 1'b1);
        command(c, 0, 8'h70, 40, 0);
        data(c, TYPE_DATA_OUT, 0, 1, 59, CODE_TIMING_PLANE, 0);
        command(c, 0, 8'h70, 40, 0);
        data(c, TYPE_DATA_OUT, 0, 1, 60, 0, 0);
        command(c, 0, 8'h70, 40, 0);
        command(c, 0, 8'h70, 10, 0);
      end
      wait_quiet();
      for (int c = 0; c < 4; c++) begin
        timing_entry(c, 2, 2, 0);
        timing_entry(c, 5, 3, 0);
      end
    endtask

    // Ready lines against tRR (design review S2), with beats placed at exact times
    task review_ready_lines();
      longint base;
      case_name("review2 ready_two_chip_enables");
      for (int c = 0; c < 4; c++) timing_entry(c, 7, 3, 20);
      for (int c = 0; c < 4; c++) begin
        for (int ce = 0; ce < 3; ce++) begin
          command(c, ce, 8'h00, 40, 0);
          full_address(c, ce, 0, 0, 1'b0, 1, 0);
          command(c, ce, 8'h30, 1, 0);
        end
        both_lines(c, 0, 1, 1'b0);
        ready_line(c, 2, 1'b0);
      end
      wait_quiet(5);

      base = lpa_phy_pkg::future_ns(30);
      for (int c = 0; c < 4; c++) begin
        pushed_levels[c][0] = 1'b1;
        pushed_levels[c][1] = 1'b1;
        send(c, TYPE_READY, 0, 0, 32'd0, 1, 0, -1, base);
        send(c, TYPE_DATA_OUT, 0, 1, 32'h11, 1, 0, CODE_TIMING_CE, base + 10);
        send(c, TYPE_DATA_OUT, 1, 1, 32'h22, 1, 0, CODE_TIMING_CE, base + 11);
        send(c, TYPE_DATA_OUT, 0, 1, 32'h33, 1, 0, 0, base + 40);
      end
      wait_quiet(5);

      // Rise inside another chip enable's data beat
      for (int round = 0; round < 2; round++) begin
        base = lpa_phy_pkg::future_ns(30);
        for (int c = 0; c < 4; c++) begin
          send(c, TYPE_DATA_OUT, 1, 4, random32(), 1, 40, 0, base);
          pushed_levels[c][2] = 1'b1;
          send(c, TYPE_READY, 2, 0, 32'd0, 1, 0, -1, base + 20 + 10 * round);
          send(c, TYPE_DATA_OUT, 2, 1, 32'h44, 1, 0, round == 0 ? 0 : CODE_TIMING_CE, base + 41);
        end
        wait_quiet(5);
        if (round == 0) begin
          for (int c = 0; c < 4; c++) begin
            command(c, 2, 8'h00, 40, 0);
            full_address(c, 2, 0, 0, 1'b0, 1, 0);
            command(c, 2, 8'h30, 1, 0);
            ready_line(c, 2, 1'b0);
          end
          wait_quiet(5);
        end
      end
      for (int c = 0; c < 4; c++) timing_entry(c, 7, 3, 0);
    endtask

    // Timing table classes. Every entry has its own limit and is met 1 ns short and then exactly.
    function void class_pair(int c, int event_class, int arriving, int gap, int expected);
      int ce;
      ce = event_class - 1;
      command(c, ce, 8'h90, 450, -1);
      case (event_class)
        2: address(c, ce, 40'h00, 1, 1'b0, 1, -1);
        3: begin
          address(c, ce, 40'h00, 1, 1'b0, 1, -1);
          data(c, TYPE_DATA_IN, ce, 1, 1, -1, 0);
        end
        4: begin
          address(c, ce, 40'h00, 1, 1'b0, 1, -1);
          data(c, TYPE_DATA_OUT, ce, 1, 1, -1, 0);
        end
        5: command(c, ce, 8'h70, 1, -1);
        6: command(c, ce, 8'h30, 1, -1);
        7: begin
          ready_line(c, ce, 1'b0, 450);
          ready_line(c, ce, 1'b1, 450);
        end
        8: ready_line(c, ce, 1'b0, 450);
        default: ;
      endcase
      case (arriving)
        0: command(c, ce, 8'h70, gap, expected);
        1: send(c, TYPE_ADDRESS, ce, 1, 32'h00, gap, 0, expected);
        2: send(c, TYPE_DATA_IN, ce, 1, 32'h5A, gap, 0, expected);
        default: send(c, TYPE_DATA_OUT, ce, 1, 32'hA5, gap, 0, expected);
      endcase
      if (event_class == 8) ready_line(c, ce, 1'b1, 450);
    endfunction

    function int class_limit(int c, int event_class, int arriving);
      return 30 + 12 * ((event_class - 1) * 4 + arriving) + 2 * c;
    endfunction

    task class_table();
      case_name("class_table");
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          channel_write(c, 12'h400 + 12'(4 * i), {16'(class_limit(c, i / 2 + 1, 2 * (i % 2) + 1)), 16'(class_limit(c, i / 2 + 1, 2 * (i % 2)))});
        end
      end
      for (int event_class = 1; event_class <= 8; event_class++) begin
        for (int arriving = 0; arriving < 4; arriving++) begin
          for (int c = 0; c < 4; c++) begin
            class_pair(c, event_class, arriving, class_limit(c, event_class, arriving) - 1,
                       event_class >= 7 ? CODE_TIMING_CE : CODE_TIMING_PLANE);
            class_pair(c, event_class, arriving, class_limit(c, event_class, arriving), -1);
          end
        end
        wait_quiet(5);
      end
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) channel_write(c, 12'h400 + 12'(4 * i), 32'd0);
        for (int ce = 0; ce < 8; ce++) resync(c, ce);
      end
      wait_quiet();
    endtask

    // Timing table checks
    task test_timing();
      start_up();
      setup_channels(4'hF, 1'b0);
      arm();
      force_trigger();
      review_copyback();
      review_ready_lines();
      class_table();

      note("channel 0 table");
      timing_entry(0, 2, 2, 70);
      timing_entry(0, 5, 3, 60);
      timing_entry(0, 7, 3, 20);
      timing_entry(0, 7, 0, 20);
      timing_entry(0, 3, 0, 30);
      timing_entry(0, 4, 0, 40);

      note("copyback: 10h at once after the address, data after tADL");
      command(0, 0, 8'h85, 1, 0);
      full_address(0, 0, 0, 0, 1'b0, 1, 0);
      command(0, 0, 8'h10, 1, 0);
      ready_line(0, 0, 1'b0);
      ready_line(0, 0, 1'b1);
      command(0, 0, 8'h85, 25, 0);
      full_address(0, 0, 0, 0, 1'b0, 1, 0);
      data(0, TYPE_DATA_IN, 0, 1, 69, CODE_TIMING_PLANE, 0);
      data(0, TYPE_DATA_IN, 0, 1, 1, 0, 0);
      command(0, 0, 8'h10, 30, 0);
      ready_line(0, 0, 1'b0);
      ready_line(0, 0, 1'b1);
      command(0, 0, 8'h85, 25, 0);
      full_address(0, 0, 0, 1, 1'b0, 1, 0);
      data(0, TYPE_DATA_IN, 0, 1, 70, 0, 0);
      command(0, 0, 8'h10, 30, 0);
      ready_line(0, 0, 1'b0);
      ready_line(0, 0, 1'b1);

      note("status then data out against tWHR");
      command(0, 1, 8'h70, 1, 0);
      data(0, TYPE_DATA_OUT, 1, 1, 59, CODE_TIMING_PLANE, 0);
      command(0, 1, 8'h70, 40, 0);
      data(0, TYPE_DATA_OUT, 1, 1, 60, 0, 0);

      note("two chip enables ready in one beat, then data out on each against tRR");
      for (int round = 0; round < 3; round++) begin
        command(0, 2, 8'h00, 40, 0);
        full_address(0, 2, 0, 0, 1'b0, 1, 0);
        command(0, 2, 8'h30, 1, 0);
        command(0, 3, 8'h00, 40, 0);
        full_address(0, 3, 0, 0, 1'b0, 1, 0);
        command(0, 3, 8'h30, 1, 0);
        both_lines(0, 2, 3, 1'b0);
        both_lines(0, 2, 3, 1'b1, 30);
        if (round == 0) begin
          data(0, TYPE_DATA_OUT, 2, 1, 10, CODE_TIMING_CE, 0);
          data(0, TYPE_DATA_OUT, 3, 1, 25, 0, 0);
        end else if (round == 1) begin
          data(0, TYPE_DATA_OUT, 3, 1, 10, CODE_TIMING_CE, 0);
          data(0, TYPE_DATA_OUT, 2, 1, 25, 0, 0);
        end else begin
          data(0, TYPE_DATA_OUT, 2, 1, 20, 0, 0);
          data(0, TYPE_DATA_OUT, 3, 1, 1, 0, 0);
        end
      end

      note("slow bus with the largest span");
      command(0, 4, 8'h80, 1, 0);
      address(0, 4, {row(0, 2, 1, 5), 16'h0012}, 5, 1'b0, 1, 0, 120);
      data(0, TYPE_DATA_IN, 4, 1, 70, 0, 120);
      data(0, TYPE_DATA_IN, 4, 1, 1, 0, 120);
      command(0, 4, 8'h10, 29, CODE_TIMING_PLANE);
      command(0, 4, 8'hFF, 60, 0);
      ready_line(0, 4, 1'b0);
      ready_line(0, 4, 1'b1);
      command(0, 4, 8'h80, 40, 0);
      address(0, 4, {row(0, 2, 1, 6), 16'h0034}, 5, 1'b0, 1, 0, 120);
      data(0, TYPE_DATA_IN, 4, 1, 69, CODE_TIMING_PLANE, 120);
      data(0, TYPE_DATA_IN, 4, 1, 1, 0, 120);
      command(0, 4, 8'h10, 30, 0);
      ready_line(0, 4, 1'b0);
      ready_line(0, 4, 1'b1);

      note("a zero entry checks nothing");
      command(0, 5, 8'h90, 40, 0);
      address(0, 5, 40'h20, 1, 1'b0, 1, 0);
      data(0, TYPE_DATA_OUT, 5, 1, 1, 0, 0);

      note("command against tRR");
      command(0, 6, 8'h00, 40, 0);
      full_address(0, 6, 0, 0, 1'b0, 1, 0);
      command(0, 6, 8'h30, 1, 0);
      ready_line(0, 6, 1'b0);
      ready_line(0, 6, 1'b1);
      command(0, 6, 8'h70, 10, CODE_TIMING_CE);
      command(0, 6, 8'hFF, 40, 0);
      ready_line(0, 6, 1'b0);
      ready_line(0, 6, 1'b1);
      wait_quiet();

      note("checks disabled");
      channel_write(0, CHAN_CONTROL, 32'h0);
      data(0, TYPE_DATA_OUT, 7, 1, 1, 0);
      command(0, 7, 8'h30, 1, 0);
      wait_quiet();
      channel_write(0, CHAN_CONTROL, 32'h1);
      command(0, 7, 8'hFF, 1, 0);
      ready_line(0, 7, 1'b0);
      ready_line(0, 7, 1'b1);
      data(0, TYPE_DATA_OUT, 7, 1, 1, CODE_DATA_OUT);
      wait_quiet();

      // Every class and arriving type with its own entry, against traffic with random gaps
      note("random timing table on channels 1 to 3");
      for (int c = 1; c < 4; c++) begin
        for (int i = 0; i < 16; i++) channel_write(c, 12'h400 + 12'(4 * i), chance(20) ? 32'd0 : {16'(1 + random_below(40)), 16'(1 + random_below(40))});
      end
      gap_spread = 45;
      traffic(4'hE, 1'b1);
      wait_cycles(1500);
      traffic(4'hE, 1'b0);
      wait_quiet();
      gap_spread = 0;
      wait_port_idle(300);
      flush_drops();
      wait_sent("timing");
      check_all_drops("timing");
      for (int c = 0; c < 4; c++) check_channel_status(c);
    endtask

    // Collisions on one plane, ready/busy beside a beat, and equal times at the merge
    function void plane_collisions(int c);
      command(c, 0, 8'h80, 1, 0);
      full_address(c, 0, 0, 0, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 0, 1, 1, 0, 0);
      data(c, TYPE_DATA_IN, 0, 1, 1, CODE_TIMING_PLANE, 0);
      data(c, TYPE_DATA_IN, 0, 1, 1, CODE_TIMING_PLANE, 0);
      command(c, 1, 8'h70, 1, 0);
      data(c, TYPE_DATA_IN, 0, 1, 1, CODE_TIMING_PLANE, 0);
      command(c, 1, 8'h70, 1, 0);
      command(c, 2, 8'h70, 1, 0);
      data(c, TYPE_DATA_IN, 0, 1, 1, CODE_TIMING_PLANE, 0);
      data(c, TYPE_DATA_IN, 0, 1, 100, 0, 0);
      command(c, 0, 8'h10, 1, 0);
      command(c, 0, 8'h90, 1, CODE_BUSY);
      ready_line(c, 0, 1'b0);
      ready_line(c, 0, 1'b1);
      resync(c, 0);
    endfunction

    // Forwarding across idle and ready/busy slots
    function void forwarding_gaps(int c);
      command(c, 4, 8'h80, 1, 0);
      full_address(c, 4, 3, 2, 1'b0, 1, 0);
      data(c, TYPE_DATA_IN, 4, 1, 1, 0, 0);
      data(c, TYPE_DATA_IN, 4, 1, 12, CODE_TIMING_PLANE, 0);
      data(c, TYPE_DATA_IN, 4, 1, 22, CODE_TIMING_PLANE, 0);
      ready_line(c, 6, 1'b0);
      data(c, TYPE_DATA_IN, 4, 1, 1, CODE_TIMING_PLANE, 0);
      command(c, 5, 8'h70, 1, 0);
      data(c, TYPE_DATA_IN, 4, 1, 1, CODE_TIMING_PLANE, 0);
      ready_line(c, 6, 1'b1);
      command(c, 5, 8'h70, 1, 0);
      data(c, TYPE_DATA_IN, 4, 1, 1, CODE_TIMING_PLANE, 0);
      ready_line(c, 4, 1'b0);
      data(c, TYPE_DATA_IN, 4, 1, 1, CODE_TIMING_PLANE, 0);
      ready_line(c, 4, 1'b1);
      data(c, TYPE_DATA_IN, 4, 1, 100, 0, 0);
      ready_line(c, 6, 1'b0);
      data(c, TYPE_DATA_IN, 4, 1, 100, 0, 0);
      ready_line(c, 6, 1'b1);
      data(c, TYPE_DATA_IN, 4, 1, 12, CODE_TIMING_PLANE, 0);
      data(c, TYPE_DATA_IN, 4, 1, 101, 0, 0);
      command(c, 4, 8'h10, 1, 0);
      ready_line(c, 4, 1'b0);
      ready_line(c, 4, 1'b1);
      resync(c, 4);
    endfunction

    function void ready_collisions(int c);
      command(c, 3, 8'h00, 1, 0);
      full_address(c, 3, 1, 2, 1'b0, 1, 0);
      command(c, 3, 8'h30, 1, 0);
      data(c, TYPE_DATA_OUT, 3, 1, 1, CODE_BUSY, 0);
      ready_line(c, 3, 1'b0);
      command(c, 3, 8'h70, 1, CODE_TIMING_CE);
      ready_line(c, 3, 1'b1);
      command(c, 3, 8'h00, 30, 0);
      full_address(c, 3, 1, 2, 1'b0, 1, 0);
      command(c, 3, 8'h30, 1, 0);
      ready_line(c, 3, 1'b0, 20);
      ready_line(c, 3, 1'b1);
      data(c, TYPE_DATA_OUT, 3, 1, 1, CODE_TIMING_CE, 0);
      data(c, TYPE_DATA_OUT, 3, 1, 25, 0, 0);
    endfunction

    task test_collisions();
      longint at;

      start_up();
      setup_channels(4'hF, 1'b0);
      for (int c = 0; c < 4; c++) begin
        timing_entry(c, 3, 2, 100);
        timing_entry(c, 7, 3, 20);
        timing_entry(c, 8, 0, 30);
      end
      arm();
      force_trigger();

      case_name("one_plane_back_to_back");
      for (int c = 0; c < 4; c++) plane_collisions(c);
      wait_quiet();

      case_name("forwarding_gaps");
      for (int c = 0; c < 4; c++) forwarding_gaps(c);
      wait_quiet();

      case_name("ready_beside_beat");
      for (int c = 0; c < 4; c++) ready_collisions(c);
      wait_quiet();

      case_name("equal_times");
      for (int round = 0; round < 24; round++) begin
        at = lpa_phy_pkg::now_ns() + 200;
        for (int c = 0; c < 4; c++) begin
          if (round % 2 == 0) send(c, TYPE_COMMAND, 4, 1, 32'h70, 1, 0, -1, at);
          else send(c, TYPE_DATA_OUT, 5, 4, random32(), 1, (3 - c) * 30 + random_below(10), -1, at);
        end
        wait_quiet(2);
      end
      wait_quiet();
      wait_sent("collisions");
      check_all_drops("collisions");
      for (int c = 0; c < 4; c++) check_channel_status(c);
    endtask

  endclass

  lpa_steps steps = new;

  // Model feed, east port, trigger output and receiver

  always @(negedge clk) begin
    lpa_phy_pkg::sent_t sent;
    beat_t beat;
    int held;

    cycle = lpa_phy_pkg::cycle;
    lpa_model_pkg::now_cycle = cycle;

    // Feed launched beats to the model
    for (int c = 0; c < 4; c++) begin
      while (lpa_phy_pkg::sent[c].size() > 0) begin
        sent = lpa_phy_pkg::sent[c].pop_front();
        beat.kind = sent.request.kind;
        beat.chip = sent.request.chip;
        beat.count = sent.request.count;
        beat.bytes = sent.request.bytes;
        beat.span = sent.request.span;
        beat.ready = sent.ready;
        beat.first = longint'(sent.first);
        beat.cycle = sent.cycle;
        if (rst_n) lpa_model_pkg::beat(c, beat);
        if (rst_n && sent.request.expected == 0 && lpa_model_pkg::last_outcome[c].broken != 0
            || rst_n && sent.request.expected > 0 && !lpa_model_pkg::last_outcome[c].broken[sent.request.expected]) begin
          fail($sformatf("channel %0d beat of cycle %0d (type %0d byte %02h): the model breaks rules %b where the test expects code %0d",
                         c, sent.cycle, sent.request.kind, sent.request.bytes[7:0], lpa_model_pkg::last_outcome[c].broken, sent.request.expected));
        end
        if (launches[c] == 0) first_launch[c] = sent.cycle;
        last_launch[c] = sent.cycle;
        launches[c]++;
      end
    end

    // Probe inputs pass unchanged to the PHY, and change every cycle
    if (started && lpa_phy_pkg::probes !== probes) fail($sformatf("PHY probe inputs %h, driven %h", lpa_phy_pkg::probes, probes));
    probes = {random32(), random32(), random32(), random32()};

    // Cross-trigger output
    if (started && trig_out === 1'b1) begin
      if (trig_out_before) fail("trig_out high for more than one cycle");
      trigger_cycles.push_back(cycle);
      lpa_model_pkg::trigger(cycle);
    end
    trig_out_before = (trig_out === 1'b1);

    // East port
    if (started && !rst_n && rec_active !== 1'b0) fail("rec_active is not low while rst_n is low");
    held = int'(credits_given - transfers);
    if (started && rec_valid !== 2'b00) begin
      if (rec_active !== 1'b1 || !rec_active_before) fail($sformatf("transfer while rec_active is low or rising (rec_valid %b)", rec_valid));
      if (credits_given <= transfers) fail($sformatf("transfer %0d without a credit (%0d credits given)", transfers + 1, credits_given));
      transfers++;
      records_out += (rec_valid == 2'b11) ? 2 : 1;
      if (window_open) window_records += (rec_valid == 2'b11) ? 2 : 1;
      lpa_model_pkg::transfer(rec_valid, rec_data, cycle);
      if (port_logging && rec_valid[0]) port_log.push_back(rec_data[63:0]);
      if (port_logging && rec_valid == 2'b11) port_log.push_back(rec_data[127:64]);
      if (credit_policy == CREDITS_AT_ONCE || credit_policy == CREDITS_SLOW) credits_due++;
    end
    if (window_open) window_cycles++;

    // Port rate, while a credit is surely held
    if (window_open && rec_active === 1'b1 && rec_active_before && held >= 2) lpa_model_pkg::judge_port(rec_valid, rec_data, cycle);

    // Full credit count once rec_active rises, then a credit per transfer
    if (rst_n && rec_active === 1'b1 && !receiver_started) begin
      receiver_started = 1'b1;
      credits_due += credit_limit;
    end
    rec_active_before = (rec_active === 1'b1);
    slow_count++;
    if (stray_credits && rec_active !== 1'b1) begin
      rec_credit <= 1'b1;
    end else if (receiver_started && credit_policy != CREDITS_WITHHELD && credits_due > 0 && (credit_policy != CREDITS_SLOW || slow_count % 4 == 0)) begin
      rec_credit <= 1'b1;
      credits_due--;
      credits_given++;
    end else begin
      rec_credit <= 1'b0;
    end

    // Keep the workload queues filled
    for (int c = 0; c < 4; c++) begin
      if (traffic_on[c] && lpa_phy_pkg::queued(c) < traffic_depth) steps.host_sequence(c);
    end
  end

  // The receiver is reset with rst_n
  always @(negedge rst_n) begin
    receiver_started = 1'b0;
    credits_due = 0;
    credits_given = 0;
    transfers = 0;
  end

  // APB master: one process drives every transfer that a task asks for.
  // Inputs change at the falling edge, and outputs are sampled 1 ns before the rising edge. A reset of
  // the APB domain ends the transfer at once, as it would in a master of that domain.
  initial begin
    forever begin
      @(negedge apb_clk);
      if (apb_job) begin
        apb_job_rdata = '0;
        apb_job_error = 1'b0;
        apb_job_aborted = 1'b0;
        apb_job_timed_out = 1'b0;
        apb_job_waits = 0;
        if (apb_rst_n !== 1'b1) begin
          apb_job_aborted = 1'b1;
        end else begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_job_write;
          apb_paddr = apb_job_address;
          apb_pwdata = apb_job_wdata;
          @(negedge apb_clk);
          apb_penable = 1'b1;
          apb_job_done = 1'b0;
          while (!apb_job_done) begin
            #(APB_PERIOD_NS / 2.0 - 1.0);
            if (apb_rst_n !== 1'b1) begin
              apb_job_aborted = 1'b1;
              apb_job_done = 1'b1;
            end else if (apb_pready === 1'b1) begin
              apb_job_rdata = apb_prdata;
              apb_job_error = apb_pslverr;
              if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at %04h", apb_job_address));
              @(negedge apb_clk);
              apb_job_done = 1'b1;
            end else begin
              @(negedge apb_clk);
              apb_job_waits++;
              if (apb_job_waits > 200) begin
                fail($sformatf("APB access of %04h (write %0d) gets no apb_pready", apb_job_address, apb_job_write));
                apb_job_timed_out = 1'b1;
                apb_job_done = 1'b1;
              end
            end
          end
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        apb_job = 1'b0;
      end
    end
  end

  // Final verdict
  task automatic finish_test();
    if (lpa_phy_pkg::contract_errors != 0) fail($sformatf("stimulus breaks the PHY contract %0d times, first at %s", lpa_phy_pkg::contract_errors, lpa_phy_pkg::contract_message));
    note($sformatf("%0d records received, %0d transfers, %0d errors", lpa_model_pkg::records_received, transfers, failures()));
    if (failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", failures(), test_name);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, WATCHDOG_NS));
    finish_test();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    lpa_model_pkg::trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (random_state == 0) random_state = 1;
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    case (test_name)
      "workload": steps.test_workload();
      "trigger": steps.test_trigger();
      "resets": steps.test_resets();
      "reset_lengths": steps.test_reset_lengths();
      "apb": steps.test_apb();
      "order": steps.test_order();
      "wrap": steps.test_wrap();
      "sequence": steps.test_sequence();
      "drops": begin
        steps.test_full_rate_trigger();
        steps.test_queue();
        credit_limit = 16;
        steps.test_drops();
      end
      "credits": steps.test_credits();
      "timing": steps.test_timing();
      "collisions": steps.test_collisions();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

endmodule
