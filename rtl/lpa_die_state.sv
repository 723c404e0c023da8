// Die-state pipeline

module lpa_die_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_valid,
  input  logic [2:0]   dec_type,
  input  logic [2:0]   dec_ce,
  input  logic [2:0]   dec_lun,
  input  logic [1:0]   dec_plane,
  input  logic [31:0]  dec_bytes,
  input  logic [2:0]   dec_count,
  input  logic [7:0]   dec_rb,
  input  logic [51:0]  dec_time,
  input  logic [51:0]  dec_last,
  input  logic [7:0]   dec_opcode,
  input  logic         dec_row_done,
  input  logic         dec_address_error,
  input  logic [511:0] timing_table,
  input  logic         check_enable,
  output logic         chk_valid,
  output logic         chk_violation,
  output logic [7:0]   chk_code,
  output logic [7:0]   chk_broken,
  output logic [2:0]   chk_type,
  output logic [2:0]   chk_ce,
  output logic [2:0]   chk_lun,
  output logic [1:0]   chk_plane,
  output logic [31:0]  chk_bytes,
  output logic [2:0]   chk_count,
  output logic [7:0]   chk_rb,
  output logic [51:0]  chk_time
);

  localparam logic [2:0] TYPE_COMMAND = 3'd1;
  localparam logic [2:0] TYPE_ADDRESS = 3'd2;
  localparam logic [2:0] TYPE_DATA_IN = 3'd3;
  localparam logic [2:0] TYPE_DATA_OUT = 3'd4;
  localparam logic [2:0] TYPE_READY_BUSY = 3'd5;

  localparam logic [3:0] CLASS_COMMAND = 4'd1;
  localparam logic [3:0] CLASS_ADDRESS = 4'd2;
  localparam logic [3:0] CLASS_DATA_IN = 4'd3;
  localparam logic [3:0] CLASS_DATA_OUT = 4'd4;
  localparam logic [3:0] CLASS_STATUS = 4'd5;
  localparam logic [3:0] CLASS_CONFIRM = 4'd6;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READ_SETUP = 3'd1;
  localparam logic [2:0] STATE_READ_DATA = 3'd2;
  localparam logic [2:0] STATE_PROGRAM = 3'd3;
  localparam logic [2:0] STATE_ERASE_SETUP = 3'd4;
  localparam logic [2:0] STATE_ID = 3'd5;
  localparam logic [2:0] STATE_FEATURE = 3'd6;

  // Beat as carried down the pipeline
  typedef struct packed {
    logic [2:0]  cycle_type;
    logic [2:0]  ce;
    logic [2:0]  lun;
    logic [1:0]  plane;
    logic [31:0] bytes;
    logic [2:0]  count;
    logic [7:0]  ready_busy;
    logic [51:0] first_time;
    logic [51:0] last_time;
    logic [3:0]  event_class;
    logic        command;
    logic        address;
    logic        data_in;
    logic        data_out;
    logic        ready_busy_change;
    logic        address_error;
    logic        row_done;
    logic        status_command;
    logic        status_read_command;
    logic        status_select_command;
    logic        reset_command;
    logic        row_command;
    logic        read_keep_command;
    logic        program_keep_command;
    logic        confirm_command;
    logic        read_confirm;
    logic        program_confirm;
    logic        program_multi;
    logic        erase_confirm;
    logic        erase_multi;
    logic        id_command;
    logic        feature_command;
    logic        read_row;
    logic        program_row;
    logic        erase_row;
    logic        status_row;
    logic        ready_status;
  } beat_t;

  // Subtract two times in blocks of 13 bits
  // Each block is taken both with and without a borrow from the blocks
  // below, and the borrow picks one through gates rather than a multiplexer.
  // Synthesis then can not fold the pair into one subtraction with a carry
  // input, which abc maps as a carry rippling through all 52 bits.
  function automatic logic [51:0] time_difference(input logic [51:0] later, input logic [51:0] earlier);
    logic [13:0] plain;
    logic [13:0] borrowed;
    logic        borrow;
    borrow = 1'b0;
    for (int block = 0; block < 4; block++) begin
      plain = {1'b0, later[13 * block +: 13]} - {1'b0, earlier[13 * block +: 13]};
      borrowed = {1'b0, later[13 * block +: 13]} + {1'b1, ~earlier[13 * block +: 13]};
      time_difference[13 * block +: 13] = (plain[12:0] & {13{~borrow}}) | (borrowed[12:0] & {13{borrow}});
      borrow = (plain[13] & ~borrow) | (borrowed[13] & borrow);
    end
  endfunction

  // Compare elapsed time with a limit
  // A negative elapsed time counts as too soon. A limit of zero checks nothing.
  function automatic logic too_soon(input logic [51:0] elapsed, input logic [15:0] limit);
    logic short_elapsed;
    short_elapsed = (elapsed[50:16] == 35'd0) && (elapsed[15:0] < limit);
    too_soon = (limit != 16'd0) && (elapsed[51] || short_elapsed);
  endfunction

  // Classify the decoded beat
  logic       plane_beat;
  logic       command_beat;
  logic       completing;
  logic       status_opcode;
  logic       confirm_opcode;
  logic       last_ready_bit;
  logic [3:0] type_class;
  beat_t      decoded;

  assign plane_beat = dec_valid && (dec_type >= TYPE_COMMAND) && (dec_type <= TYPE_DATA_OUT);
  assign command_beat = (dec_type == TYPE_COMMAND);
  assign completing = (dec_type == TYPE_ADDRESS) && dec_row_done;
  assign status_opcode = (dec_opcode == 8'h70) || (dec_opcode == 8'h78);
  assign confirm_opcode = (dec_opcode == 8'h30) || (dec_opcode == 8'h10) || (dec_opcode == 8'h11) || (dec_opcode == 8'hD0) || (dec_opcode == 8'hD1);

  // Take RDY from the last byte of a status read
  always_comb begin
    case (dec_count)
      3'd1:    last_ready_bit = dec_bytes[6];
      3'd2:    last_ready_bit = dec_bytes[14];
      3'd3:    last_ready_bit = dec_bytes[22];
      3'd4:    last_ready_bit = dec_bytes[30];
      default: last_ready_bit = 1'b0;
    endcase
  end

  always_comb begin
    case (dec_type)
      TYPE_ADDRESS:  type_class = CLASS_ADDRESS;
      TYPE_DATA_IN:  type_class = CLASS_DATA_IN;
      TYPE_DATA_OUT: type_class = CLASS_DATA_OUT;
      default:       type_class = CLASS_COMMAND;
    endcase
    if (command_beat && status_opcode) begin
      type_class = CLASS_STATUS;
    end
    if (command_beat && confirm_opcode) begin
      type_class = CLASS_CONFIRM;
    end
  end

  assign decoded.cycle_type = dec_type;
  assign decoded.ce = dec_ce;
  assign decoded.lun = dec_lun;
  assign decoded.plane = dec_plane;
  assign decoded.bytes = dec_bytes;
  assign decoded.count = dec_count;
  assign decoded.ready_busy = dec_rb;
  assign decoded.first_time = dec_time;
  assign decoded.last_time = dec_last;
  assign decoded.event_class = type_class;
  assign decoded.command = command_beat;
  assign decoded.address = (dec_type == TYPE_ADDRESS);
  assign decoded.data_in = (dec_type == TYPE_DATA_IN);
  assign decoded.data_out = (dec_type == TYPE_DATA_OUT);
  assign decoded.ready_busy_change = (dec_type == TYPE_READY_BUSY);
  assign decoded.address_error = dec_address_error;
  assign decoded.row_done = completing;
  assign decoded.status_command = command_beat && status_opcode;
  assign decoded.status_read_command = command_beat && (dec_opcode == 8'h70);
  assign decoded.status_select_command = command_beat && (dec_opcode == 8'h78);
  assign decoded.reset_command = command_beat && (dec_opcode == 8'hFF);
  assign decoded.row_command = command_beat && ((dec_opcode == 8'h00) || (dec_opcode == 8'h80) || (dec_opcode == 8'h85) || (dec_opcode == 8'h60));
  assign decoded.read_keep_command = command_beat && ((dec_opcode == 8'h00) || (dec_opcode == 8'h05) || (dec_opcode == 8'hE0));
  assign decoded.program_keep_command = command_beat && (dec_opcode == 8'h85);
  assign decoded.confirm_command = command_beat && (confirm_opcode || (dec_opcode == 8'hE0));
  assign decoded.read_confirm = command_beat && (dec_opcode == 8'h30);
  assign decoded.program_confirm = command_beat && (dec_opcode == 8'h10);
  assign decoded.program_multi = command_beat && (dec_opcode == 8'h11);
  assign decoded.erase_confirm = command_beat && (dec_opcode == 8'hD0);
  assign decoded.erase_multi = command_beat && (dec_opcode == 8'hD1);
  assign decoded.id_command = command_beat && ((dec_opcode == 8'h90) || (dec_opcode == 8'hEE));
  assign decoded.feature_command = command_beat && (dec_opcode == 8'hEF);
  assign decoded.read_row = completing && (dec_opcode == 8'h00);
  assign decoded.program_row = completing && ((dec_opcode == 8'h80) || (dec_opcode == 8'h85));
  assign decoded.erase_row = completing && (dec_opcode == 8'h60);
  assign decoded.status_row = completing && (dec_opcode == 8'h78);
  assign decoded.ready_status = (dec_type == TYPE_DATA_OUT) && last_ready_bit;

  // Read the plane entry
  // The macros register the read address at edge 3. The entry is one 64-bit
  // word: the last edge time in bits 51:0 and the event class in bits 55:52.
  logic [7:0]  read_index;
  logic [31:0] sram_low;
  logic [31:0] sram_high;
  logic        write_enable;
  logic [7:0]  write_index;
  logic [31:0] write_low;
  logic [31:0] write_high;

  assign read_index = {dec_ce, dec_lun, dec_plane};

  lpa_sram_2p_256x32 u_entry_low (
    .clk     (clk),
    .rd_en   (plane_beat),
    .rd_addr (read_index),
    .rd_data (sram_low),
    .wr_en   (write_enable),
    .wr_addr (write_index),
    .wr_data (write_low)
  );

  lpa_sram_2p_256x32 u_entry_high (
    .clk     (clk),
    .rd_en   (plane_beat),
    .rd_addr (read_index),
    .rd_data (sram_high),
    .wr_en   (write_enable),
    .wr_addr (write_index),
    .wr_data (write_high)
  );

  // Register the beat at edge 3
  // The valid bit is looked up beside the SRAM read. The writes of the two
  // beats ahead land after this lookup and are covered by forwarding.
  logic [255:0] entry_valid_q;
  logic         stage3_valid;
  logic         stage3_write;
  logic [7:0]   stage3_index;
  logic         stage3_entry_valid;
  logic [1:0]   stage3_arriving;
  beat_t        stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write <= 1'b0;
      stage3_index <= 8'd0;
      stage3_entry_valid <= 1'b0;
      stage3_arriving <= 2'd0;
      stage3 <= '0;
    end else begin
      stage3_valid <= dec_valid;
      stage3_write <= plane_beat;
      stage3_index <= read_index;
      stage3_entry_valid <= entry_valid_q[read_index];
      stage3_arriving <= 2'(dec_type - TYPE_COMMAND);
      stage3 <= decoded;
    end
  end

  // Declare the edge 4 and edge 5 registers
  logic        stage4_valid;
  logic        stage4_write;
  logic [7:0]  stage4_index;
  logic        stage4_entry_valid;
  beat_t       stage4;
  logic [3:0]  written_class;
  logic [51:0] change_time_q [8];
  logic        change_seen_q [8];
  logic        change_busy_q [8];
  logic [7:0]  ready_busy_q;
  logic [7:0]  ready_busy;
  logic [7:0]  changed;

  // Subtract the times of the beats ahead at edge 3
  // Every difference is taken a cycle before its check, so that no 52-bit
  // subtraction lies between the forwarding selects and edge 4. The
  // ready/busy entry is read here before the beat in the edge 4 registers
  // has written it, so a change in that beat is forwarded.
  logic [51:0] written_difference;
  logic [51:0] newer_elapsed;
  logic [51:0] written_elapsed;
  logic [51:0] stored_change_elapsed;

  assign written_difference = time_difference(dec_time, stage4.last_time);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_elapsed <= 52'd0;
      written_elapsed <= 52'd0;
      stored_change_elapsed <= 52'd0;
    end else begin
      newer_elapsed <= time_difference(dec_time, stage3.last_time);
      written_elapsed <= written_difference;
      stored_change_elapsed <= changed[dec_ce] ? written_difference : time_difference(dec_time, change_time_q[dec_ce]);
    end
  end

  // Select limits for the arriving type
  logic [15:0] limits [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      limits[p] = timing_table[(p * 4 + int'(stage3_arriving)) * 16 +: 16];
    end
  end

  // Match the beats ahead at edge 3
  // The indices are compared a cycle early, against the beats that will be
  // one and two ahead, to keep the compare out of the forwarded check.
  logic newer_hit;
  logic older_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_hit <= 1'b0;
      older_hit <= 1'b0;
    end else begin
      newer_hit <= stage3_write && (stage3_index == read_index);
      older_hit <= stage4_write && (stage4_index == read_index);
    end
  end

  // Check the forwarded plane entry
  // The beat one ahead writes at edge 4, after this beat's read, and the beat
  // two ahead writes at edge 3, on the same edge as the read, which then
  // returns undefined data. Both writes are known a cycle before the read
  // data arrive, so both are checked here, the newer match picks the result,
  // and only that result is registered.
  logic [15:0] newer_limit;
  logic [15:0] written_limit;
  logic        newer_short;
  logic        written_short;

  always_comb begin
    newer_limit = 16'd0;
    written_limit = 16'd0;
    for (int p = 1; p <= 6; p++) begin
      if (stage4.event_class == 4'(p)) begin
        newer_limit = limits[p - 1];
      end
      if (written_class == 4'(p)) begin
        written_limit = limits[p - 1];
      end
    end
  end

  assign newer_short = too_soon(newer_elapsed, newer_limit);
  assign written_short = too_soon(written_elapsed, written_limit);

  // Check the ready/busy entry
  // A ready/busy change one beat ahead updates the entries at edge 4, so it
  // is forwarded here. The change is known late in the cycle, so the stored
  // entry and the forwarded one are both checked and the change picks.
  logic        change_ahead;
  logic [15:0] stored_change_limit;
  logic [15:0] ahead_change_limit;
  logic        stored_change_short;
  logic        ahead_change_short;

  assign change_ahead = changed[stage3.ce];
  assign ahead_change_limit = ready_busy[stage3.ce] ? limits[6] : limits[7];

  always_comb begin
    stored_change_limit = 16'd0;
    if (change_seen_q[stage3.ce]) begin
      stored_change_limit = change_busy_q[stage3.ce] ? limits[7] : limits[6];
    end
  end

  assign stored_change_short = too_soon(stored_change_elapsed, stored_change_limit);
  assign ahead_change_short = too_soon(newer_elapsed, ahead_change_limit);

  // Register the beat at edge 4
  logic        forward_hit_q;
  logic        forward_short_q;
  logic        change_short_q;
  logic [15:0] limits_q [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_write <= 1'b0;
      stage4_index <= 8'd0;
      stage4_entry_valid <= 1'b0;
      stage4 <= '0;
      forward_hit_q <= 1'b0;
      forward_short_q <= 1'b0;
      change_short_q <= 1'b0;
      for (int p = 0; p < 6; p++) begin
        limits_q[p] <= 16'd0;
      end
    end else begin
      stage4_valid <= stage3_valid;
      stage4_write <= stage3_write;
      stage4_index <= stage3_index;
      stage4_entry_valid <= stage3_entry_valid;
      stage4 <= stage3;
      forward_hit_q <= stage3_write && (newer_hit || older_hit);
      forward_short_q <= newer_hit ? newer_short : written_short;
      change_short_q <= change_ahead ? ahead_change_short : stored_change_short;
      for (int p = 0; p < 6; p++) begin
        limits_q[p] <= limits[p];
      end
    end
  end

  // Capture read data at the macro pins
  // These registers hold no reset, because nothing reads them before the
  // valid vector says the entry was written.
  logic [31:0] sram_low_q;
  logic [23:0] sram_high_q;
  logic        unused_entry_bits;

  assign unused_entry_bits = ^sram_high[31:24];

  always_ff @(posedge clk) begin
    sram_low_q <= sram_low;
    sram_high_q <= sram_high[23:0];
  end

  // Write the plane entry at edge 5
  // The new entry depends only on the beat itself, so the write is launched
  // straight from the edge 4 registers and never waits for the check.
  assign write_enable = stage4_write;
  assign write_index = stage4_index;
  assign write_low = stage4.last_time[31:0];
  assign write_high = {8'd0, stage4.event_class, stage4.last_time[51:32]};

  // Keep the class of the last write for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_class <= 4'd0;
    end else begin
      written_class <= stage4.event_class;
    end
  end

  // Mark the written entry valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 256'd0;
    end else if (stage4_write) begin
      entry_valid_q[stage4_index] <= 1'b1;
    end
  end

  // Check the stored plane entry
  logic [3:0]  stored_class;
  logic [51:0] stored_time;
  logic [51:0] stored_elapsed;
  logic [15:0] stored_limit;
  logic        stored_short;
  logic        plane_short;

  assign stored_class = sram_high_q[23:20];
  assign stored_time = {sram_high_q[19:0], sram_low_q};

  always_comb begin
    stored_limit = 16'd0;
    for (int p = 1; p <= 6; p++) begin
      if (stored_class == 4'(p)) begin
        stored_limit = limits_q[p - 1];
      end
    end
  end

  assign stored_elapsed = time_difference(stage4.first_time, stored_time);
  assign stored_short = too_soon(stored_elapsed, stored_limit);

  always_comb begin
    if (forward_hit_q) begin
      plane_short = forward_short_q;
    end else if (stage4_entry_valid) begin
      plane_short = stored_short;
    end else begin
      plane_short = 1'b0;
    end
  end

  // Read the LUN state
  // The LUN and pending plane registers take a beat's update a cycle after
  // its check, so that the refusal drives only the update registers. The
  // update of the beat ahead is forwarded here, by matches registered at
  // edge 4.
  logic       lun_busy_q [64];
  logic [2:0] lun_state_q [64];
  logic       lun_status_q [64];
  logic [3:0] pending_q [8];
  logic [5:0] lun_index;
  logic       same_lun_q;
  logic       same_ce_q;
  logic [5:0] update_index;
  logic       update_busy;
  logic [2:0] update_state;
  logic       update_status;
  logic [7:0] update_ready;
  logic       update_reset_status;
  logic       update_reset_ce;
  logic       update_pending_write;
  logic [3:0] update_pending;
  logic       busy;
  logic [2:0] state;
  logic       status;
  logic [3:0] pending;
  logic       plane_pending;

  assign lun_index = {stage4.ce, stage4.lun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_lun_q <= 1'b0;
      same_ce_q <= 1'b0;
    end else begin
      same_lun_q <= ({stage3.ce, stage3.lun} == lun_index);
      same_ce_q <= (stage3.ce == stage4.ce);
    end
  end

  always_comb begin
    busy = lun_busy_q[lun_index];
    state = lun_state_q[lun_index];
    status = lun_status_q[lun_index];
    if (update_ready[stage4.ce]) begin
      busy = 1'b0;
    end
    if (update_reset_status && same_ce_q) begin
      status = 1'b0;
    end
    if (update_reset_ce && same_ce_q) begin
      busy = 1'b1;
      state = STATE_IDLE;
    end
    if (same_lun_q) begin
      busy = update_busy;
      state = update_state;
      status = update_status;
    end
  end

  assign pending = (update_pending_write && same_ce_q) ? update_pending : pending_q[stage4.ce];
  assign plane_pending = pending[stage4.plane];

  // Apply the sequence rules
  // The decoder's address error flags an extra address byte on an address
  // beat, and an incomplete address ahead of a data beat or a confirm. For
  // E0h it flags a missing 05h column address.
  logic busy_broken;
  logic address_broken;
  logic data_in_broken;
  logic data_out_broken;
  logic confirm_broken;
  logic multi_plane_broken;
  logic read_data_ready;
  logic busy_command;
  logic data_in_state;
  logic data_out_state;
  logic confirm_out_of_state;

  assign busy_command = stage4.command && !stage4.status_command && !stage4.reset_command && !stage4.row_command;
  assign read_data_ready = (state == STATE_READ_DATA) && !busy;
  assign busy_broken = busy && (busy_command || (stage4.row_done && !stage4.status_row) || ((stage4.data_in || stage4.data_out) && !status));
  assign address_broken = stage4.address && stage4.address_error;
  assign data_in_state = (state == STATE_PROGRAM) || (state == STATE_FEATURE);
  assign data_in_broken = stage4.data_in && (stage4.address_error || !data_in_state);
  assign data_out_state = status || read_data_ready || (state == STATE_ID);
  assign data_out_broken = stage4.data_out && (stage4.address_error || !data_out_state);
  assign confirm_out_of_state = (stage4.read_confirm && (state != STATE_READ_SETUP)) || ((stage4.program_confirm || stage4.program_multi) && (state != STATE_PROGRAM)) || ((stage4.erase_confirm || stage4.erase_multi) && (state != STATE_ERASE_SETUP));
  assign confirm_broken = stage4.confirm_command && (stage4.address_error || confirm_out_of_state);
  assign multi_plane_broken = (stage4.program_row || stage4.erase_row) && plane_pending;

  // Collect broken rules
  logic [7:0] broken;
  logic [7:0] code;

  assign broken[0] = stage4_write && plane_short;
  assign broken[1] = stage4_write && change_short_q;
  assign broken[2] = stage4_write && busy_broken;
  assign broken[3] = stage4_write && address_broken;
  assign broken[4] = stage4_write && data_in_broken;
  assign broken[5] = stage4_write && data_out_broken;
  assign broken[6] = stage4_write && confirm_broken;
  assign broken[7] = stage4_write && multi_plane_broken;

  always_comb begin
    code = 8'd0;
    for (int n = 7; n >= 0; n--) begin
      if (broken[n]) begin
        code = 8'(n + 1);
      end
    end
  end

  // Work out the next state of the beat's LUN
  // A beat reported as breaking any rule, timing included, leaves the busy
  // flags, LUN states and pending planes as they were, since the device is
  // taken to have refused it. Status mode follows every command and
  // completing row whether refused or not.
  logic       refused;
  logic       selected_busy;
  logic [2:0] selected_state;
  logic       offered_write;
  logic       selected_write;
  logic       status_write;
  logic       status_next;
  logic       offered_ready;

  assign refused = check_enable && (broken != 8'd0);

  always_comb begin
    selected_busy = busy;
    selected_state = state;
    if (stage4.command && !stage4.status_command) begin
      selected_state = STATE_IDLE;
    end
    if (stage4.status_command && ((state == STATE_ID) || (state == STATE_FEATURE))) begin
      selected_state = STATE_IDLE;
    end
    if (stage4.read_keep_command && (state == STATE_READ_DATA)) begin
      selected_state = STATE_READ_DATA;
    end
    if (stage4.program_keep_command && (state == STATE_PROGRAM)) begin
      selected_state = STATE_PROGRAM;
    end
    if (stage4.id_command) begin
      selected_state = STATE_ID;
    end
    if (stage4.feature_command) begin
      selected_state = STATE_FEATURE;
    end
    if (stage4.read_confirm) begin
      selected_busy = 1'b1;
      selected_state = STATE_READ_DATA;
    end
    if (stage4.program_confirm || stage4.program_multi || stage4.erase_confirm || stage4.erase_multi) begin
      selected_busy = 1'b1;
    end
    if (stage4.read_row) begin
      selected_state = STATE_READ_SETUP;
    end
    if (stage4.program_row) begin
      selected_state = STATE_PROGRAM;
    end
    if (stage4.erase_row) begin
      selected_state = STATE_ERASE_SETUP;
    end
  end

  assign offered_write = stage4_valid && (stage4.command || stage4.row_done);

  // Follow status mode
  assign status_write = stage4_valid && ((stage4.command && !stage4.reset_command && !stage4.status_select_command) || stage4.row_done);
  assign status_next = stage4.status_read_command || stage4.status_row;

  // Clear busy from a status byte with RDY set
  assign offered_ready = stage4_valid && stage4.ready_status && status;

  // Find ready/busy lines that changed
  // Reset leaves the levels unknown. The first decoded beat loads them and
  // gives no change, and from then on the levels follow every decoded beat.
  logic       levels_known_q;
  logic [7:0] became_ready;

  assign ready_busy = stage4.ready_busy;
  assign changed = (stage4_valid && stage4.ready_busy_change && levels_known_q) ? (ready_busy ^ ready_busy_q) : 8'd0;
  assign became_ready = changed & ready_busy;

  // Work out both outcomes for the beat's own LUN
  // The refusal is the last signal of the cycle to settle, so the accepted
  // and the refused next states are formed beside it, and it only picks
  // between them on the way to the update registers.
  logic       reset_status;
  logic       accepted_busy;
  logic [2:0] accepted_state;
  logic       refused_busy;
  logic       own_busy;
  logic [2:0] own_state;
  logic       own_status;

  assign reset_status = stage4_valid && stage4.reset_command;

  always_comb begin
    refused_busy = busy;
    if (became_ready[stage4.ce]) begin
      refused_busy = 1'b0;
    end
    accepted_busy = refused_busy;
    accepted_state = state;
    if (offered_write) begin
      accepted_busy = selected_busy;
      accepted_state = selected_state;
    end
    if (offered_ready) begin
      accepted_busy = 1'b0;
    end
    if (reset_status) begin
      accepted_busy = 1'b1;
      accepted_state = STATE_IDLE;
    end
    own_status = status;
    if (status_write) begin
      own_status = status_next;
    end
    if (reset_status) begin
      own_status = 1'b0;
    end
  end

  assign own_busy = refused ? refused_busy : accepted_busy;
  assign own_state = refused ? state : accepted_state;
  assign selected_write = offered_write && !refused;

  // Work out the pending planes
  logic [3:0] plane_bit;
  logic [3:0] pending_next;

  assign plane_bit = 4'b0001 << stage4.plane;

  always_comb begin
    pending_next = pending;
    if (stage4.program_multi || stage4.erase_multi) begin
      pending_next = pending | plane_bit;
    end
    if (stage4.program_confirm || stage4.erase_confirm || stage4.reset_command) begin
      pending_next = 4'd0;
    end
  end

  // Register the updates at edge 5
  logic       reset_ce;

  assign reset_ce = reset_status && !refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_index <= 6'd0;
      update_busy <= 1'b0;
      update_state <= STATE_IDLE;
      update_status <= 1'b0;
      update_ready <= 8'd0;
      update_reset_status <= 1'b0;
      update_reset_ce <= 1'b0;
      update_pending_write <= 1'b0;
      update_pending <= 4'd0;
    end else begin
      update_index <= lun_index;
      update_busy <= own_busy;
      update_state <= own_state;
      update_status <= own_status;
      update_ready <= became_ready;
      update_reset_status <= reset_status;
      update_reset_ce <= reset_ce;
      update_pending_write <= selected_write && stage4.command;
      update_pending <= pending_next;
    end
  end

  // Work out the next state of every LUN
  // The updated LUN takes the outcome registered above. The others follow
  // only the ready/busy changes and a reset to their chip enable.
  logic       lun_busy_next [64];
  logic [2:0] lun_state_next [64];
  logic       lun_status_next [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      lun_busy_next[i] = lun_busy_q[i];
      lun_state_next[i] = lun_state_q[i];
      lun_status_next[i] = lun_status_q[i];
      if (update_ready[i / 8]) begin
        lun_busy_next[i] = 1'b0;
      end
      if (update_reset_status && (update_index[5:3] == 3'(i / 8))) begin
        lun_status_next[i] = 1'b0;
      end
      if (update_reset_ce && (update_index[5:3] == 3'(i / 8))) begin
        lun_busy_next[i] = 1'b1;
        lun_state_next[i] = STATE_IDLE;
      end
      if (update_index == 6'(i)) begin
        lun_busy_next[i] = update_busy;
        lun_state_next[i] = update_state;
        lun_status_next[i] = update_status;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        lun_busy_q[i] <= 1'b0;
        lun_state_q[i] <= STATE_IDLE;
        lun_status_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        lun_busy_q[i] <= lun_busy_next[i];
        lun_state_q[i] <= lun_state_next[i];
        lun_status_q[i] <= lun_status_next[i];
      end
    end
  end

  // Write the pending planes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        pending_q[i] <= 4'd0;
      end
    end else if (update_pending_write) begin
      pending_q[update_index[5:3]] <= update_pending;
    end
  end

  // Update the ready/busy entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      levels_known_q <= 1'b0;
      ready_busy_q <= 8'hFF;
      for (int i = 0; i < 8; i++) begin
        change_time_q[i] <= 52'd0;
        change_seen_q[i] <= 1'b0;
        change_busy_q[i] <= 1'b0;
      end
    end else if (stage4_valid) begin
      levels_known_q <= 1'b1;
      ready_busy_q <= ready_busy;
      for (int i = 0; i < 8; i++) begin
        if (changed[i]) begin
          change_time_q[i] <= stage4.last_time;
          change_seen_q[i] <= 1'b1;
          change_busy_q[i] <= !ready_busy[i];
        end
      end
    end
  end

  // Register the checked beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
      chk_violation <= 1'b0;
      chk_code <= 8'd0;
      chk_broken <= 8'd0;
      chk_type <= 3'd0;
      chk_ce <= 3'd0;
      chk_lun <= 3'd0;
      chk_plane <= 2'd0;
      chk_bytes <= 32'd0;
      chk_count <= 3'd0;
      chk_rb <= 8'd0;
      chk_time <= 52'd0;
    end else begin
      chk_valid <= stage4_valid;
      chk_violation <= check_enable && (broken != 8'd0);
      chk_code <= check_enable ? code : 8'd0;
      chk_broken <= check_enable ? broken : 8'd0;
      chk_type <= stage4.cycle_type;
      chk_ce <= stage4.ce;
      chk_lun <= stage4.lun;
      chk_plane <= stage4.plane;
      chk_bytes <= stage4.bytes;
      chk_count <= stage4.count;
      chk_rb <= stage4.ready_busy;
      chk_time <= stage4.first_time;
    end
  end

endmodule
