// Merge testbench

`timescale 1ns/1ps

module lpa_merge_tb;

  localparam int CHANNELS = 4;
  localparam int CREDITS_AT_RESET = 8;
  localparam int MAX_RECORDS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam int DRAIN_CYCLES = 40;
  localparam longint unsigned TIME_MASK = (64'd1 << 52) - 64'd1;
  localparam longint unsigned HALF_RANGE = 64'd1 << 51;
  localparam longint unsigned MARK_GAP = 64'd1 << 21;
  localparam logic [2:0] KIND_CONTROL = 3'd6;
  localparam logic [1:0] SUBTYPE_MARK = 2'd0;
  localparam logic [1:0] SUBTYPE_DROP = 2'd1;
  localparam logic [1:0] SUBTYPE_TRIGGER = 2'd2;

  // Clock, reset and design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   in_valid = 4'd0;
  logic [255:0] in_record = 256'd0;
  logic [207:0] in_horizon = 208'd0;
  logic [3:0]   credit;
  logic         ready = 1'b1;
  logic [1:0]   out_count;
  logic [127:0] out_record;

  always #4.25 clk = !clk;

  lpa_merge dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_record  (in_record),
    .in_horizon (in_horizon),
    .credit     (credit),
    .ready      (ready),
    .out_count  (out_count),
    .out_record (out_record)
  );

  // Random numbers
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random64() % longint'(limit));
  endfunction

  // Times modulo 2^52
  function automatic longint unsigned wrap(input longint unsigned value);
    return value & TIME_MASK;
  endfunction

  function automatic bit no_later(input longint unsigned first, input longint unsigned second);
    return wrap(second - first) < HALF_RANGE;
  endfunction

  function automatic bit earlier(input longint unsigned first, input longint unsigned second);
    return (first != second) && no_later(first, second);
  endfunction

  // Oldest first, equal times in channel order
  function automatic bit goes_before(input longint unsigned first_time, input int first_channel,
                                     input longint unsigned second_time, input int second_channel);
    return earlier(first_time, second_time) || ((first_time == second_time) && (first_channel < second_channel));
  endfunction

  // Errors
  int errors = 0;
  int cycle = 0;
  string phase_name = "start";

  function automatic void error(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("merge_bench: ERROR in %s, cycle %0d: %s", phase_name, cycle, message);
    if (errors == ERROR_LIMIT) $display("merge_bench: further errors are counted, not printed");
  endfunction

  // Records each channel will send, in order
  logic [63:0]     record_list [CHANNELS][MAX_RECORDS];
  logic [51:0]     time_list [CHANNELS][MAX_RECORDS];
  int              release_list [CHANNELS][MAX_RECORDS];
  int              listed [CHANNELS];
  longint unsigned last_time [CHANNELS];
  bit              need_mark [CHANNELS];

  // Phase settings
  longint unsigned base_time;
  longint unsigned end_time;
  longint unsigned step_half_ns;
  int              lag_ns [CHANNELS];
  int              stall_percent [CHANNELS];
  int              ready_low_permille;
  int              ready_burst;

  function automatic longint unsigned now_at(input int at_cycle);
    return wrap(base_time + (longint'(at_cycle) * step_half_ns) / 2);
  endfunction

  task automatic clear_lists();
    for (int c = 0; c < CHANNELS; c++) begin
      listed[c] = 0;
      last_time[c] = 0;
      need_mark[c] = 1'b1;
      lag_ns[c] = 0;
      stall_percent[c] = 0;
    end
    step_half_ns = 17;
    ready_low_permille = 0;
    ready_burst = 1;
  endtask

  task automatic add_record(input int c, input longint unsigned at, input int release_cycle, input logic [2:0] kind,
                            input logic [2:0] chip, input logic [1:0] bytes, input logic [31:0] payload);
    logic [1:0] channel;
    int n;
    n = listed[c];
    if (n >= MAX_RECORDS) begin
      error($sformatf("bench: the list of channel %0d is full", c));
      return;
    end
    channel = c[1:0];
    record_list[c][n] = {at[21:0], channel, kind, chip, bytes, payload};
    time_list[c][n] = at[51:0];
    release_list[c][n] = release_cycle;
    listed[c] = n + 1;
    last_time[c] = wrap(at);
  endtask

  task automatic add_control(input int c, input longint unsigned at, input int release_cycle, input logic [1:0] subtype,
                             input logic [29:0] value);
    add_record(c, at, release_cycle, KIND_CONTROL, 3'd0, 2'd0, {subtype, value});
  endtask

  task automatic add_mark(input int c, input longint unsigned at, input int release_cycle);
    logic [51:0] full;
    full = at[51:0];
    add_control(c, at, release_cycle, SUBTYPE_MARK, full[51:22]);
    need_mark[c] = 1'b0;
  endtask

  // Add a time mark where a receiver needs one
  // That is ahead of the first record after reset, the first after a drop
  // count, and a record 2^21 ns or more after the one before it.
  task automatic mark_if_needed(input int c, input longint unsigned at, input int release_cycle);
    if (need_mark[c] || (wrap(at - last_time[c]) >= MARK_GAP)) add_mark(c, at, release_cycle);
  endtask

  // Add a beat's record with the control records that go ahead of it
  task automatic add_beat(input int c, input longint unsigned at, input int release_cycle,
                          input bit trigger, input bit drop, input bit mark);
    logic [2:0]  kind;
    logic [1:0]  bytes;
    logic [31:0] payload;
    logic [31:0] noise;

    if ((listed[c] != 0) && earlier(at, last_time[c])) error($sformatf("bench: channel %0d beat goes back in time", c));
    mark_if_needed(c, at, release_cycle);
    if (trigger) add_control(c, at, release_cycle, SUBTYPE_TRIGGER, 30'd0);
    if (drop) begin
      add_control(c, at, release_cycle, SUBTYPE_DROP, 30'(1 + random_below(1000)));
      need_mark[c] = 1'b1;
    end
    if (mark) need_mark[c] = 1'b1;
    mark_if_needed(c, at, release_cycle);

    kind = 3'(random_below(6));
    noise = 32'(random64());
    bytes = 2'd0;
    case (kind)
      3'd0, 3'd4: payload = {24'd0, noise[7:0]};
      3'd1, 3'd2, 3'd3: begin
        bytes = 2'(random_below(4));
        payload = noise & (32'hFFFF_FFFF >> (8 * (3 - bytes)));
      end
      default: payload = {8'd0, noise[23:8], 5'd0, noise[2:0] + 3'd1};
    endcase
    add_record(c, at, release_cycle, kind, 3'(random_below(8)), bytes, payload);
  endtask

  // Later of a beat's time and the channel's last one
  function automatic longint unsigned in_order(input int c, input longint unsigned at);
    if ((listed[c] != 0) && earlier(at, last_time[c])) return last_time[c];
    return wrap(at);
  endfunction

  task automatic finish_lists();
    longint unsigned latest;
    latest = base_time;
    for (int c = 0; c < CHANNELS; c++) begin
      if ((listed[c] != 0) && earlier(latest, last_time[c])) latest = last_time[c];
    end
    end_time = wrap(latest + 64'd1000);
  endtask

  // Handoff cases
  // One channel holds the merge with its horizon exactly at its next
  // record's time while another queues records just after that time. The
  // horizon jumps in the cycle in which the held record is sent. The queued
  // records are sent 8, 1 or 0 cycles ahead of it, and a time mark may go
  // 5 cycles ahead of the record.
  task automatic generate_handoff();
    int offsets [2];
    int leads [3];
    int mark_leads [2];
    int steps [4];
    int index;
    int start;
    longint unsigned at;

    offsets[0] = 0;
    offsets[1] = 2;
    leads[0] = 8;
    leads[1] = 1;
    leads[2] = 0;
    mark_leads[0] = 0;
    mark_leads[1] = 5;
    steps[0] = 0;
    steps[1] = 1;
    steps[2] = 1;
    steps[3] = 5;
    base_time = (random64() & 64'h0000_0FFF_FFFF_FFFF) | 64'h0000_1000_0000_0000;
    index = 0;
    for (int first = 0; first < CHANNELS; first++) begin
      for (int second = 0; second < CHANNELS; second++) begin
        if (second == first) continue;
        for (int o = 0; o < 2; o++) begin
          for (int l = 0; l < 3; l++) begin
            for (int m = 0; m < 2; m++) begin
              start = 10 + 32 * index;
              at = wrap(base_time + 1000 * index);
              if (mark_leads[m] != 0) add_mark(first, at, start + 20 - mark_leads[m]);
              for (int k = 0; k < 4; k++) add_beat(second, at + offsets[o] + steps[k], start + 20 - leads[l], 0, 0, 0);
              add_beat(first, at, start + 20, 0, 0, 0);
              index++;
            end
          end
        end
      end
    end
  endtask

  // Random traffic
  // Each channel forms beats at its own rate from the time base, less a
  // random age, and sends each after a random latency. A quantum above 1
  // rounds times down, which gives equal times across channels.
  task automatic generate_random(input int length, input int rate_low, input int rate_high, input int max_age,
                                 input int quantum, input int latency, input int idle_percent,
                                 input int lag_percent, input int extra_permille);
    int rate [CHANNELS];
    int trigger_cycle [CHANNELS];
    longint unsigned at;
    int release_cycle;
    bit drop;
    bit mark;

    for (int c = 0; c < CHANNELS; c++) begin
      rate[c] = rate_low + random_below(rate_high - rate_low + 1);
      if (random_below(100) < idle_percent) rate[c] = 0;
      if (random_below(100) < lag_percent) lag_ns[c] = 256 + random_below(2000);
      trigger_cycle[c] = random_below(length);
    end

    for (int k = 0; k < length; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (random_below(100) < rate[c]) begin
          at = wrap(now_at(k) - longint'(random_below(max_age + 1)));
          if (quantum > 1) at = at - (at % longint'(quantum));
          release_cycle = k + random_below(latency + 1);
          drop = random_below(1000) < extra_permille;
          mark = random_below(1000) < extra_permille;
          add_beat(c, in_order(c, at), release_cycle, k == trigger_cycle[c], drop, mark);
        end
      end
    end

    // Close some channels with a trigger record that no record follows
    for (int c = 0; c < CHANNELS; c++) begin
      if (random_below(2) == 1) begin
        at = in_order(c, now_at(length));
        mark_if_needed(c, at, length + latency);
        add_control(c, at, length + latency, SUBTYPE_TRIGGER, 30'd0);
      end
    end
  endtask

  // Gaps around the time mark's 2^21 ns and the 2^22 ns wrap of the low bits
  task automatic add_gap_channel(input int c, input int length);
    longint unsigned gaps [8];
    longint unsigned at;
    int release_cycle;
    int index;

    gaps[0] = MARK_GAP - 1;
    gaps[1] = MARK_GAP;
    gaps[2] = 1;
    gaps[3] = (64'd1 << 22) - 3;
    gaps[4] = 0;
    gaps[5] = MARK_GAP + 1;
    gaps[6] = 64'd1 << 20;
    gaps[7] = MARK_GAP - 2;
    listed[c] = 0;
    need_mark[c] = 1'b1;
    at = base_time;
    index = 0;
    release_cycle = 0;
    while (release_cycle < length) begin
      add_beat(c, at, release_cycle + random_below(3), 0, 0, 0);
      at = wrap(at + gaps[index % 8]);
      index++;
      release_cycle = int'((wrap(at - base_time) * 2) / step_half_ns);
    end
  endtask

  // Channel models
  // A channel sends its next record once it is released and a credit is
  // held, and drives a horizon exactly at the time of the next record that
  // it has not sent, the latest that the contract allows. A lagging channel holds
  // its horizon behind the time base as well.
  int              sent [CHANNELS];
  int              received [CHANNELS];
  int              credits [CHANNELS];
  longint unsigned promised [CHANNELS];
  bit              running = 1'b0;
  bit              promised_valid;
  int              ready_hold;

  task automatic drive_channels();
    longint unsigned at;
    longint unsigned horizon;
    longint unsigned lagging;

    for (int c = 0; c < CHANNELS; c++) begin
      if ((sent[c] < listed[c]) && (release_list[c][sent[c]] <= cycle) && (credits[c] > 0)
          && (random_below(100) >= stall_percent[c])) begin
        at = time_list[c][sent[c]];
        if (promised_valid && earlier(at, promised[c])) begin
          error($sformatf("bench: channel %0d sends a record at %0d ns behind its horizon of %0d ns", c, at, promised[c]));
        end
        in_valid[c] <= 1'b1;
        in_record[64*c +: 64] <= record_list[c][sent[c]];
        sent[c]++;
        credits[c]--;
      end else begin
        in_valid[c] <= 1'b0;
        in_record[64*c +: 64] <= random64();
      end

      horizon = (sent[c] < listed[c]) ? longint'(time_list[c][sent[c]]) : end_time;
      if (lag_ns[c] != 0) begin
        lagging = wrap(now_at(cycle) - longint'(lag_ns[c]));
        if (earlier(lagging, horizon)) horizon = lagging;
      end
      in_horizon[52*c +: 52] <= horizon[51:0];
      promised[c] = horizon;
    end
    promised_valid = 1'b1;
  endtask

  // Count returned credits
  task automatic take_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      if (credit[c]) begin
        credits[c]++;
        if (credits[c] > CREDITS_AT_RESET) error($sformatf("channel %0d: a credit returned for no record", c));
      end
    end
  endtask

  // Egress ready flag, low in random bursts
  int ready_low_cycles;

  task automatic drive_ready();
    if ((ready_hold == 0) && (random_below(1000) < ready_low_permille)) ready_hold = 1 + random_below(ready_burst);
    if (ready_hold != 0) begin
      ready_hold--;
      ready <= 1'b0;
      ready_low_cycles++;
    end else begin
      ready <= 1'b1;
    end
  endtask

  // Check each record that leaves against the channel lists
  longint unsigned previous_time;
  int              previous_channel;
  bit              previous_valid;
  int              phase_records;
  int              pair_cycles;
  int              total_records = 0;

  task automatic check_record(input logic [63:0] word);
    int c;
    longint unsigned at;

    c = int'(word[41:40]);
    if (received[c] >= sent[c]) begin
      error($sformatf("channel %0d: record %h left the merge, but the channel sent no more", c, word));
      return;
    end
    at = time_list[c][received[c]];
    if (word !== record_list[c][received[c]]) begin
      error($sformatf("channel %0d: record %h left where %h was next", c, word, record_list[c][received[c]]));
    end

    for (int d = 0; d < CHANNELS; d++) begin
      if ((d != c) && (received[d] < sent[d]) && goes_before(time_list[d][received[d]], d, at, c)) begin
        error($sformatf("out of order: channel %0d record at %0d ns left ahead of channel %0d record at %0d ns still on its way",
                        c, at, d, time_list[d][received[d]]));
      end
    end
    if (previous_valid && goes_before(at, c, previous_time, previous_channel)) begin
      error($sformatf("out of order: channel %0d record at %0d ns left after channel %0d record at %0d ns",
                      c, at, previous_channel, previous_time));
    end

    previous_time = at;
    previous_channel = c;
    previous_valid = 1'b1;
    received[c]++;
    phase_records++;
  endtask

  task automatic check_outputs();
    if (out_count == 2'd3) error("out_count is 3");
    if (out_count >= 2'd1) check_record(out_record[63:0]);
    if (out_count == 2'd2) begin
      check_record(out_record[127:64]);
      pair_cycles++;
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      check_outputs();
      take_credits();
      drive_channels();
      drive_ready();
      cycle++;
    end
  end

  // Run one phase from reset until every record has left
  function automatic bit all_out();
    for (int c = 0; c < CHANNELS; c++) begin
      if ((sent[c] != listed[c]) || (received[c] != listed[c])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_phase(input string name);
    int last_release;
    int limit;
    int records;

    phase_name = name;
    finish_lists();
    last_release = 0;
    records = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      records += listed[c];
      if ((listed[c] != 0) && (release_list[c][listed[c] - 1] > last_release)) last_release = release_list[c][listed[c] - 1];
    end
    limit = last_release + 20000;
    $display("merge_bench: phase %s: %0d records (%0d %0d %0d %0d), lag %0d %0d %0d %0d ns, ready low %0d per mille",
             name, records, listed[0], listed[1], listed[2], listed[3], lag_ns[0], lag_ns[1], lag_ns[2], lag_ns[3],
             ready_low_permille);

    // Reset the merge and the channel models
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 4'd0;
    ready = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      sent[c] = 0;
      received[c] = 0;
      credits[c] = CREDITS_AT_RESET;
    end
    cycle = 0;
    promised_valid = 1'b0;
    previous_valid = 1'b0;
    phase_records = 0;
    pair_cycles = 0;
    ready_hold = 0;
    ready_low_cycles = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;

    // Wait for the drain
    // The phase steps move on falling edges only, because Icarus can switch
    // to this process inside a task called at the rising edge.
    while (!all_out() && (cycle < limit) && (errors < ERROR_LIMIT)) @(negedge clk);
    if (!all_out() && (errors < ERROR_LIMIT)) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (received[c] != listed[c]) begin
          error($sformatf("stalled: channel %0d has %0d of %0d records out, %0d sent", c, received[c], listed[c], sent[c]));
        end
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    running = 1'b0;

    // Check that every credit came back
    for (int c = 0; c < CHANNELS; c++) begin
      if (credits[c] != CREDITS_AT_RESET) error($sformatf("channel %0d holds %0d credits after the drain", c, credits[c]));
    end
    total_records += phase_records;
    $display("merge_bench: phase %s: %0d records out in %0d cycles, %0d cycles with two, ready low %0d cycles, %0d errors so far",
             name, phase_records, cycle, pair_cycles, ready_low_cycles, errors);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("merge_bench: FAIL, watchdog after 50 ms of simulated time");
    $fatal(1, "merge bench watchdog");
  end

  // Phases
  string test;
  int    seed;
  int    phases;

  function automatic bit selected(input string name);
    return ((test == "all") || (test == name)) && (errors < ERROR_LIMIT);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(random64());
    phases = 0;
    $display("merge_bench: test %s, seed %0d", test, seed);

    if (selected("handoff")) begin
      clear_lists();
      generate_handoff();
      run_phase("handoff");
      phases++;
    end

    if (selected("near")) begin
      clear_lists();
      base_time = random64() & TIME_MASK;
      for (int c = 0; c < CHANNELS; c++) stall_percent[c] = random_below(20);
      ready_low_permille = 20;
      ready_burst = 12;
      generate_random(2000, 30, 80, 16, 4, 12, 0, 0, 10);
      run_phase("near");
      phases++;
    end

    if (selected("sparse")) begin
      clear_lists();
      base_time = random64() & TIME_MASK;
      generate_random(2500, 1, 6, 236, 1, 7, 25, 50, 20);
      run_phase("sparse");
      phases++;
    end

    if (selected("flood")) begin
      clear_lists();
      base_time = random64() & TIME_MASK;
      ready_low_permille = 10;
      ready_burst = 80;
      generate_random(1000, 85, 100, 236, 1, 4, 0, 0, 30);
      run_phase("flood");
      phases++;
    end

    if (selected("wrap")) begin
      clear_lists();
      step_half_ns = 2 * 300_007;
      base_time = wrap(64'd0 - 750 * 300_007);
      generate_random(1500, 10, 60, 1 << 20, 1, 4, 0, 25, 10);
      add_gap_channel(random_below(CHANNELS), 1500);
      run_phase("wrap");
      phases++;
    end

    if ((phases == 0) && (errors == 0)) error($sformatf("no phase is named %s", test));
    if (errors == 0) begin
      $display("merge_bench: PASS, %0d records in %0d phases, seed %0d", total_records, phases, seed);
      $finish;
    end else begin
      $display("merge_bench: FAIL, %0d errors, seed %0d", errors, seed);
      $fatal(1, "merge bench failed");
    end
  end

endmodule
