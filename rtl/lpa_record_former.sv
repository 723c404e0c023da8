// Record formation

module lpa_record_former
  import lpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             chan_id,
  input  logic                   cap_arm,
  input  logic                   cap_trigger,
  input  logic                   cap_stop,
  input  logic                   chk_valid,
  input  logic                   chk_violation,
  input  logic [7:0]             chk_code,
  input  logic [2:0]             chk_type,
  input  logic [2:0]             chk_ce,
  input  logic [2:0]             chk_lun,
  input  logic [1:0]             chk_plane,
  input  logic [31:0]            chk_bytes,
  input  logic [2:0]             chk_count,
  input  logic [7:0]             chk_rb,
  input  logic [51:0]            chk_time,
  input  logic [COMPARATORS-1:0] record_select,
  input  logic [COMPARATORS-1:0] event_select,
  input  logic [9:0]             hist_level,
  input  logic [51:0]            horizon,
  output logic [COMPARATORS-1:0] evt_match,
  output logic                   evt_violation,
  output logic                   arm,
  output logic                   armed,
  output logic                   draining,
  output logic                   drain_start,
  output logic                   drop,
  output logic                   busy,
  output logic                   write_valid,
  output logic [63:0]            write_entry
);

  localparam logic [2:0] TYPE_COMMAND = 3'd1;
  localparam logic [2:0] TYPE_READY_BUSY = 3'd5;

  localparam logic [2:0] KIND_COMMAND = 3'd0;
  localparam logic [2:0] KIND_READY_BUSY = 3'd4;
  localparam logic [2:0] KIND_VIOLATION = 3'd5;
  localparam logic [2:0] KIND_CONTROL = 3'd6;

  localparam logic [1:0] SUBTYPE_MARK = 2'd0;
  localparam logic [1:0] SUBTYPE_DROP = 2'd1;
  localparam logic [1:0] SUBTYPE_TRIGGER = 2'd2;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_TRIGGERED = 2'd2;
  localparam logic [1:0] STATE_STOPPED = 2'd3;

  // Records are kept below 510 entries, and the two entries above are left
  // for the drop count and time mark that follow a drop.
  localparam logic [10:0] GROUP_LIMIT = 11'd511;
  localparam logic [3:0]  RECORD_MARGIN = 4'd2;

  localparam logic [29:0] DROPPED_MAX = 30'h3FFF_FFFF;
  localparam logic [51:0] MARK_GAP = 52'h20_0000;

  // Slot of a six-entry ring
  function automatic logic [2:0] wrap6(input logic [3:0] index);
    wrap6 = (index >= 4'd6) ? 3'(index - 4'd6) : index[2:0];
  endfunction

  // Control entry of a group
  function automatic logic [63:0] control_entry(input logic [21:0] low_time, input logic [1:0] channel, input logic [1:0] subtype, input logic [29:0] value);
    control_entry = {low_time, channel, KIND_CONTROL, 3'd0, 2'd0, subtype, value};
  endfunction

  // Align capture controls with the record stage
  // A control takes effect after every beat that the beat register captured
  // on or before the edge that captured the control.
  logic [4:0] arm_delay_q;
  logic [4:0] trigger_delay_q;
  logic [4:0] stop_delay_q;
  logic       arm_now;
  logic       trigger_now;
  logic       stop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_delay_q <= 5'd0;
      trigger_delay_q <= 5'd0;
      stop_delay_q <= 5'd0;
    end else begin
      arm_delay_q <= {arm_delay_q[3:0], cap_arm};
      trigger_delay_q <= {trigger_delay_q[3:0], cap_trigger};
      stop_delay_q <= {stop_delay_q[3:0], cap_stop};
    end
  end

  assign arm_now = arm_delay_q[4];
  assign trigger_now = trigger_delay_q[4];
  assign stop_now = stop_delay_q[4];

  // Capture state
  // The state flags used by the record stage are registered a cycle ahead
  // from the next state, so that the wide arm control stays off the keep and
  // drop decisions.
  logic [1:0] state_q;
  logic [1:0] state_next;
  logic       start_trigger;
  logic       accepting_q;
  logic       draining_q;

  assign start_trigger = !arm_now && !stop_now && trigger_now && (state_q == STATE_ARMED);

  always_comb begin
    state_next = state_q;
    if (arm_now) begin
      state_next = STATE_ARMED;
    end else if (stop_now && (state_q != STATE_IDLE)) begin
      state_next = STATE_STOPPED;
    end else if (start_trigger) begin
      state_next = STATE_TRIGGERED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      accepting_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      state_q <= state_next;
      accepting_q <= !arm_delay_q[3] && ((state_next == STATE_ARMED) || (state_next == STATE_TRIGGERED));
      draining_q <= !arm_delay_q[3] && ((state_next == STATE_TRIGGERED) || (state_next == STATE_STOPPED));
    end
  end

  // Register the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_match <= '0;
      evt_violation <= 1'b0;
    end else begin
      evt_match <= event_select;
      evt_violation <= chk_valid && chk_violation;
    end
  end

  // Build the record body
  logic        selected;
  logic [31:0] byte_mask;
  logic [2:0]  kind;
  logic [1:0]  count_field;
  logic [31:0] payload;
  logic [41:0] body;

  assign selected = chk_valid && (record_select != '0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = (3'(i) < chk_count) ? 8'hFF : 8'h00;
    end
  end

  always_comb begin
    kind = chk_type - 3'd1;
    count_field = 2'(chk_count - 3'd1);
    payload = chk_bytes & byte_mask;
    case (chk_type)
      TYPE_COMMAND: begin
        kind = KIND_COMMAND;
        count_field = 2'd0;
        payload = {24'd0, chk_bytes[7:0]};
      end
      TYPE_READY_BUSY: begin
        kind = KIND_READY_BUSY;
        count_field = 2'd0;
        payload = {24'd0, chk_rb};
      end
      default: begin
      end
    endcase
    if (chk_violation) begin
      kind = KIND_VIOLATION;
      count_field = 2'd0;
      payload = {8'd0, chk_plane, chk_lun, chk_type, chk_bytes[7:0], chk_code};
    end
  end

  assign body = {chan_id, kind, chk_ce, count_field, payload};

  // Measure the gap to the record before
  logic [51:0] last_time_q;
  logic [51:0] elapsed;
  logic        long_gap;

  assign elapsed = chk_time - last_time_q;
  assign long_gap = (elapsed >= MARK_GAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_time_q <= 52'd0;
    end else if (selected) begin
      last_time_q <= chk_time;
    end
  end

  // Record stage
  logic        record_valid_q;
  logic [41:0] record_body_q;
  logic [51:0] record_time_q;
  logic        record_gap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      record_body_q <= 42'd0;
      record_time_q <= 52'd0;
      record_gap_q <= 1'b0;
    end else begin
      record_valid_q <= selected;
      record_body_q <= body;
      record_time_q <= chk_time;
      record_gap_q <= long_gap;
    end
  end

  // Pending control entries
  logic        mark_pending_q;
  logic        trigger_pending_q;
  logic        drop_pending_q;
  logic [29:0] dropped_q;

  // Entry queue
  // A group's entries wait here behind those of the groups before it, and
  // the history takes one a cycle. Each control entry that a group adds
  // stays as one more entry of backlog until a cycle without a kept record.
  // Without time marks for gaps the backlog and a record's control entries
  // never exceed four; each time mark for a gap adds one, without limit, and
  // a record whose group finds no space is dropped and counted in every
  // state.
  localparam logic [3:0] QUEUE_DEPTH = 4'd6;

  logic [63:0] queue_q [6];
  logic [2:0]  queue_head_q;
  logic [2:0]  queue_count_q;
  logic        queue_empty;
  logic        queue_room;

  // Count the entries on their way to the history
  // The fill level lags the history by the entry in the write queue, which
  // is counted here, so the history never takes more than its 512 entries.
  logic       need_mark;
  logic [3:0] extra;
  logic [3:0] queued;
  logic [3:0] queued_group;

  assign need_mark = mark_pending_q || record_gap_q;
  assign extra = 4'(need_mark) + 4'(trigger_pending_q) + 4'(drop_pending_q);
  assign queued = 4'(queue_count_q) + 4'(write_valid);
  assign queued_group = queued + extra;

  // A kept group leaves the queue with its old entries less one and its
  // own control entries added
  assign queue_empty = (queue_count_q == 3'd0);
  assign queue_room = ((4'(queue_count_q) + extra) <= QUEUE_DEPTH);

  // Compare the fill level with a limit for each count on its way
  // This keeps the adder of the counts off the fill level's path.
  logic [10:0] level_within;

  for (genvar j = 0; j < 11; j++) begin : g_limit
    assign level_within[j] = ({1'b0, hist_level} <= (GROUP_LIMIT - 11'(j)));
  end

  // Decide whether the record is kept
  // In the triggered state a record is dropped for want of room in the
  // history. In the armed and the triggered states it is dropped when its
  // group finds no space in the queue, and counted either way.
  logic room;
  logic keep;
  logic dropped;
  logic lone_trigger;

  assign room = (state_q == STATE_ARMED) || (level_within[queued + RECORD_MARGIN] && level_within[queued_group]);
  assign keep = record_valid_q && accepting_q && room && queue_room;
  assign dropped = record_valid_q && accepting_q && !(room && queue_room);
  assign lone_trigger = trigger_pending_q && draining_q && !keep && (hist_level == 10'd0) && (queued == 4'd0);

  // New group
  // A trigger record with no record behind it takes the horizon as its time,
  // and always gets a time mark ahead of it. That happens only without a
  // record, so the group's shape and entries follow from the record stage's
  // registers alone, and only the write enables wait for the keep decision,
  // which comes late from the fill level.
  logic        candidate;
  logic        new_valid;
  logic        new_mark;
  logic        new_trigger;
  logic        new_drop;
  logic [51:0] new_time;

  assign candidate = record_valid_q && accepting_q;
  assign new_valid = keep || lone_trigger;
  assign new_mark = candidate ? need_mark : 1'b1;
  assign new_trigger = candidate ? trigger_pending_q : 1'b1;
  assign new_drop = candidate && drop_pending_q;
  assign new_time = candidate ? record_time_q : horizon;

  // Form the group's entries
  // Entries go in the order mark, trigger, drop count, record, so that the
  // mark also covers the control entries that share the record's time.
  logic [63:0] group_entry [4];
  logic [3:0]  group_present;
  logic [2:0]  group_place [4];
  logic [2:0]  group_size;

  assign group_entry[0] = control_entry(new_time[21:0], chan_id, SUBTYPE_MARK, new_time[51:22]);
  assign group_entry[1] = control_entry(new_time[21:0], chan_id, SUBTYPE_TRIGGER, 30'd0);
  assign group_entry[2] = control_entry(new_time[21:0], chan_id, SUBTYPE_DROP, dropped_q);
  assign group_entry[3] = {new_time[21:0], record_body_q};
  assign group_present = {candidate, new_drop, new_trigger, new_mark};

  assign group_place[0] = 3'd0;
  assign group_place[1] = 3'(new_mark);
  assign group_place[2] = 3'(new_mark) + 3'(new_trigger);
  assign group_place[3] = 3'(new_mark) + 3'(new_trigger) + 3'(new_drop);
  assign group_size = 3'(new_mark) + 3'(new_trigger) + 3'(new_drop) + 3'(candidate);

  // Pick the entry to write
  // With the queue empty, the group's first entry goes straight to the
  // history and the rest are queued.
  logic        write_next;
  logic [63:0] entry_next;

  assign write_next = !queue_empty || new_valid;

  always_comb begin
    entry_next = queue_q[queue_head_q];
    if (queue_empty) begin
      entry_next = group_entry[3];
      for (int k = 2; k >= 0; k--) begin
        if (group_present[k]) entry_next = group_entry[k];
      end
    end
  end

  // Load the queue
  logic [2:0] queue_tail;
  logic [2:0] queue_push;

  assign queue_tail = wrap6(4'(queue_head_q) + 4'(queue_count_q));
  assign queue_push = new_valid ? (group_size - 3'(queue_empty)) : 3'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (new_valid && group_present[k] && !(queue_empty && (group_place[k] == 3'd0))) begin
        queue_q[wrap6(4'(queue_tail) + 4'(group_place[k]) - 4'(queue_empty))] <= group_entry[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q <= 3'd0;
      queue_count_q <= 3'd0;
    end else if (arm_now) begin
      queue_head_q <= 3'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_head_q <= wrap6(4'(queue_head_q) + 4'(!queue_empty));
      queue_count_q <= queue_count_q - 3'(!queue_empty) + queue_push;
    end
  end

  // Update pending entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending_q <= 1'b1;
      trigger_pending_q <= 1'b0;
      drop_pending_q <= 1'b0;
      dropped_q <= 30'd0;
    end else if (arm_now) begin
      mark_pending_q <= 1'b1;
      trigger_pending_q <= 1'b0;
      drop_pending_q <= 1'b0;
      dropped_q <= 30'd0;
    end else begin
      if (keep) begin
        mark_pending_q <= 1'b0;
        drop_pending_q <= 1'b0;
        dropped_q <= 30'd0;
      end
      if (keep || lone_trigger) begin
        trigger_pending_q <= 1'b0;
      end
      if (dropped) begin
        mark_pending_q <= 1'b1;
        drop_pending_q <= 1'b1;
        if (dropped_q != DROPPED_MAX) begin
          dropped_q <= dropped_q + 30'd1;
        end
      end
      if (start_trigger) begin
        trigger_pending_q <= 1'b1;
      end
    end
  end

  // History write queue
  // The write and the capture controls reach the history a cycle later and
  // together, so the history sees them in the same order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= 64'd0;
      arm <= 1'b0;
      armed <= 1'b0;
      draining <= 1'b0;
      drain_start <= 1'b0;
      drop <= 1'b0;
    end else begin
      write_valid <= !arm_now && write_next;
      write_entry <= entry_next;
      arm <= arm_now;
      armed <= (state_q == STATE_ARMED);
      draining <= (state_q == STATE_TRIGGERED) || (state_q == STATE_STOPPED);
      drain_start <= !arm_now && (state_q == STATE_ARMED) && (stop_now || trigger_now);
      drop <= dropped;
    end
  end

  // Hold the horizon while an entry is on its way to the history
  // A pending trigger counts, because it can be written in this cycle.
  assign busy = record_valid_q || !queue_empty || trigger_pending_q || write_valid;

  // A record that finds room in the history finds space in the queue unless
  // the records since the queue last emptied brought three time marks for
  // gaps, or six in the armed state (the specification, section Units).
`ifndef SYNTHESIS
  logic [15:0] gap_records_q;
  logic [15:0] gap_records;

  assign gap_records = gap_records_q + 16'(record_valid_q && accepting_q && record_gap_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_records_q <= 16'd0;
    end else if (arm_now || ((queue_count_q - 3'(!queue_empty) + queue_push) == 3'd0)) begin
      gap_records_q <= 16'd0;
    end else if (gap_records != 16'hFFFF) begin
      gap_records_q <= gap_records;
    end
  end

  always @(posedge clk) begin
    if (record_valid_q && accepting_q && room && !queue_room) begin
      assert (gap_records >= ((state_q == STATE_ARMED) ? 16'd6 : 16'd3));
    end
  end
`endif

endmodule
