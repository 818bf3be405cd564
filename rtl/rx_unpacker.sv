// Turns aligned RX rows into 256-bit fabric beats, stripping the frame headers and checking each frame's CRC.
// Each cycle one step takes either the payload words of the current frame that the row holds, or the header at
// the current word offset with the payload that follows it, and a word rotator with a residue register packs the
// payload into beats. Beats then pass a CRC stage, where the last beat of a frame waits one extra cycle for its
// check. Credit returns leave only from headers known good, and after an error or a link stop the frame in
// progress at the output is closed and everything else is flushed.

module rx_unpacker
  import vireo_d2d_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         link_active,
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,
  input  logic         row_wide,
  input  logic         input_empty,
  output logic         fab_rx_valid,
  input  logic         fab_rx_ready,
  output logic [255:0] fab_rx_data,
  output logic [1:0]   fab_rx_keep,
  output logic         fab_rx_last,
  output logic [3:0]   fab_rx_type,
  output logic         fab_rx_error,
  output logic         return_valid,
  output logic [8:0]   return_count,
  output logic         err_crc,
  output logic         err_type,
  output logic         err_timeout
);

  // Four words in wire order, word 0 in the low bits
  function automatic logic [15:0] crc_flit(input logic [15:0] crc, input logic [127:0] data);
    logic [15:0] value;
    value = crc;
    for (int w = 0; w < 4; w++) begin
      value = crc16_word(value, data[w * 32 +: 32]);
    end
    return value;
  endfunction

  // The serial CRC functions only build these XOR masks at elaboration, so that every CRC bit in the logic
  // is one balanced XOR tree rather than a chain through the bit steps.
  function automatic logic [15:0][127:0] flit_data_masks();
    logic [15:0][127:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 128; i++) begin
      column = crc_flit(16'h0000, 128'(1) << i);
      for (int k = 0; k < 16; k++) begin
        masks[k][i] = column[k];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] half_data_masks();
    logic [15:0][15:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = crc16_half(16'h0000, 16'(1) << i);
      for (int k = 0; k < 16; k++) begin
        masks[k][i] = column[k];
      end
    end
    return masks;
  endfunction

  // State carried over zero data: 16, 128 or 256 bits
  function automatic logic [15:0][15:0] state_masks(input int flits, input bit half);
    logic [15:0][15:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = 16'(1) << i;
      for (int f = 0; f < flits; f++) begin
        column = crc_flit(column, 128'd0);
      end
      if (half) begin
        column = crc16_half(column, 16'h0000);
      end
      for (int k = 0; k < 16; k++) begin
        masks[k][i] = column[k];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][127:0] FLIT_DATA = flit_data_masks();
  localparam logic [15:0][15:0]  HALF_DATA = half_data_masks();
  localparam logic [15:0][15:0]  HALF_STATE = state_masks(0, 1'b1);
  localparam logic [15:0][15:0]  FLIT_STATE = state_masks(1, 1'b0);
  localparam logic [15:0][15:0]  BEAT_STATE = state_masks(2, 1'b0);
  localparam logic [15:0]        IDLE_PRESET = crc16_half(CRC_PRESET, 16'h0000);

  function automatic logic [15:0] flit_data(input logic [127:0] data);
    logic [15:0] value;
    for (int k = 0; k < 16; k++) begin
      value[k] = ^(data & FLIT_DATA[k]);
    end
    return value;
  endfunction

  function automatic logic [15:0] apply_state(input logic [15:0][15:0] masks, input logic [15:0] state);
    logic [15:0] value;
    for (int k = 0; k < 16; k++) begin
      value[k] = ^(state & masks[k]);
    end
    return value;
  endfunction

  // Step state
  logic [2:0]  position;
  logic        in_frame;
  logic [5:0]  remaining;
  logic [2:0]  residue_count;
  logic [2:0]  rotate_amount;
  logic [2:0]  position_next;
  logic        in_frame_next;
  logic [5:0]  remaining_next;
  logic [2:0]  residue_count_next;
  logic        flush_pending_next;
  logic [7:0][31:0] residue;
  logic        flush_pending;
  logic        frame_first;
  logic [3:0]  frame_type;
  logic [8:0]  frame_credit;
  logic [15:0] frame_expected;
  logic        halted;
  logic        draining;
  logic [5:0]  timeout_count;

  // CRC stage
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_full;
  logic         beat_last;
  logic         beat_first;
  logic [3:0]   beat_type;
  logic [15:0]  beat_expected;
  logic [8:0]   beat_credit;
  logic         beat_new;
  logic [15:0]  part_low;
  logic [15:0]  part_high;
  logic         part_full;
  logic         part_first;
  logic         part_last;
  logic         part_valid;
  logic         checked_bad;

  // Output stage
  logic        output_valid;
  logic        out_open;
  logic [15:0] crc_state;

  logic [31:0]  row_word [8];
  logic [31:0]  rotate_one [8];
  logic [31:0]  rotate_two [8];
  logic [31:0]  rotated [8];
  logic [31:0]  merged [8];
  logic [255:0] merged_data;
  logic [31:0]  header;
  logic [3:0]   header_type;
  logic [2:0]   header_length;
  logic [15:0]  header_half;
  logic [15:0]  header_expected;
  logic [5:0]   payload_length;
  logic [3:0]   row_words;
  logic [3:0]   available;
  logic [3:0]   after_header;
  logic         payload_ends;
  logic         payload_consumed;
  logic [3:0]   payload_words;
  logic         header_ends;
  logic         header_consumed;
  logic [3:0]   header_words;
  logic [2:0]   payload_total;
  logic         payload_full;
  logic         payload_flush;
  logic [7:0]   word_type_zero;
  logic [7:0]   word_length_zero;
  logic         header_type_zero;
  logic         header_length_zero;
  logic         idle_header;
  logic         unknown_header;
  logic         data_header;
  logic         idle_crc_ok;
  logic         idle_step;
  logic         idle_pending;
  logic [31:0]  idle_word;
  logic         idle_repeat;
  logic [7:1]   word_repeat;
  logic         rest_repeat;
  logic         flush_step;
  logic         payload_step;
  logic         header_step;
  logic         full_step;
  logic         residue_refill;
  logic [2:0]   rotate_next;
  logic         makes_beat;
  logic         stopped;
  logic         quiet;
  logic         beat_space;
  logic         go;
  logic         type_error_now;
  logic         idle_error_now;
  logic         idle_return_now;
  logic         timeout_counting;
  logic         timeout_now;
  logic         check_now;
  logic         beat_error;
  logic         beat_ready;
  logic         beat_load;
  logic         output_free;
  logic         beat_move;
  logic         abort_load;
  logic [15:0]  crc_start;
  logic [15:0]  crc_advanced;
  logic [15:0]  crc_next;
  logic         crc_bad;
  logic         crc_fail_now;
  logic         frame_return_now;
  logic         beat_valid_next;
  logic         out_open_next;

  // Row words and the header at the current offset
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_word[i] = row_data[i * 32 +: 32];
    end
  end

  assign header = row_word[position];
  assign header_type = header[31:28];
  assign header_length = header[27:25];
  assign header_half = apply_state(HALF_DATA, header[31:16]);
  assign header_expected = header[15:0] ^ header_half;
  assign payload_length = {{1'b0, header_length} + 4'd1, 2'b00};

  // Header class decoded at every word and then selected, which keeps the wide header multiplexer off the step control
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_type_zero[i] = row_word[i][31:28] == TYPE_IDLE;
      word_length_zero[i] = row_word[i][27:25] == 3'd0;
    end
  end

  assign header_type_zero = word_type_zero[position];
  assign header_length_zero = word_length_zero[position];
  assign idle_header = header_type_zero & header_length_zero;
  assign unknown_header = header_type_zero & !header_length_zero;
  assign data_header = !header_type_zero;

  // The rest of the row must repeat an IDLE header
  always_comb begin
    rest_repeat = 1'b1;
    for (int j = 1; j < 8; j++) begin
      word_repeat[j] = row_word[j] == row_word[j - 1];
      if (3'(j) > position && 4'(j) < row_words && !word_repeat[j]) begin
        rest_repeat = 1'b0;
      end
    end
  end

  // Segment of the row that belongs to the current frame
  assign row_words = row_wide ? 4'd8 : 4'd4;
  assign available = row_words - {1'b0, position};
  assign after_header = available - 4'd1;

  assign payload_ends = remaining <= {2'b00, available};
  assign payload_consumed = remaining >= {2'b00, available};
  assign payload_words = payload_ends ? remaining[3:0] : available;
  assign payload_total = residue_count + payload_words[2:0];
  assign payload_full = ({3'b000, residue_count} + remaining >= 6'd8) & ({1'b0, residue_count} + available >= 4'd8);
  assign payload_flush = payload_ends & payload_full & (payload_total != 3'd0);

  // A frame starts with an empty residue and at most seven words after its header, so only a payload step fills a beat
  assign header_ends = header_length_zero & (after_header >= 4'd4);
  assign header_consumed = !header_length_zero | (after_header <= 4'd4);
  assign header_words = header_ends ? 4'd4 : after_header;

  // Payload packing: the residue words first, then the row rotated by three shifter stages
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotate_one[i] = rotate_amount[0] ? row_word[(i + 1) % 8] : row_word[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotate_two[i] = rotate_amount[1] ? rotate_one[(i + 2) % 8] : rotate_one[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotated[i] = rotate_amount[2] ? rotate_two[(i + 4) % 8] : rotate_two[i];
      merged[i] = (3'(i) < residue_count) ? residue[i] : rotated[i];
      merged_data[i * 32 +: 32] = merged[i];
    end
  end

  // Step selection
  assign flush_step = flush_pending;
  assign payload_step = !flush_pending & in_frame;
  assign header_step = !flush_pending & !in_frame;
  assign full_step = payload_step & payload_full;
  assign makes_beat = flush_step | (payload_step & (payload_full | payload_ends)) | (header_step & data_header & header_ends);

  assign stopped = halted | !link_active;
  assign quiet = stopped | draining;
  assign go = !quiet & (flush_pending | row_valid) & (!makes_beat | beat_space);

  assign row_ready = go & (payload_step ? payload_consumed : header_step & (!data_header | header_consumed));

  assign idle_step = go & header_step & idle_header;
  assign type_error_now = go & header_step & unknown_header & !idle_error_now;

  // IDLE check one cycle after its step. A frame is checked exactly two cycles after its last beat was made,
  // so an IDLE return that follows the frame is never applied before the frame's own.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      idle_pending <= 1'b0;
    end else begin
      idle_pending <= idle_step & !idle_error_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (idle_step) begin
      idle_word <= header;
      idle_repeat <= rest_repeat;
    end
  end

  assign idle_crc_ok = (IDLE_PRESET ^ apply_state(HALF_DATA, idle_word[31:16])) == idle_word[15:0];
  assign idle_return_now = idle_pending & idle_crc_ok & idle_repeat;
  assign idle_error_now = idle_pending & !(idle_crc_ok & idle_repeat);

  always_comb begin
    position_next = position;
    in_frame_next = in_frame;
    remaining_next = remaining;
    residue_count_next = residue_count;
    flush_pending_next = flush_pending;
    if (quiet) begin
      position_next = 3'd0;
      in_frame_next = 1'b0;
      residue_count_next = 3'd0;
      flush_pending_next = 1'b0;
    end else if (go && flush_step) begin
      residue_count_next = 3'd0;
      flush_pending_next = 1'b0;
    end else if (go && payload_step) begin
      position_next = payload_consumed ? 3'd0 : position + payload_words[2:0];
      in_frame_next = !payload_ends;
      remaining_next = remaining - {2'b00, payload_words};
      residue_count_next = (payload_ends & !payload_flush) ? 3'd0 : payload_total;
      flush_pending_next = payload_flush;
    end else if (go && data_header) begin
      position_next = header_consumed ? 3'd0 : position + header_words[2:0] + 3'd1;
      in_frame_next = !header_ends;
      remaining_next = payload_length - {2'b00, header_words};
      residue_count_next = header_ends ? 3'd0 : header_words[2:0];
    end else if (go) begin
      position_next = 3'd0;
    end
  end

  // Rotation for the next step. Within a frame it only moves when a narrow row is used up, and a header
  // that follows is one word past the next position.
  always_comb begin
    rotate_next = rotate_amount;
    if (quiet) begin
      rotate_next = 3'd1;
    end else if (go && flush_step) begin
      rotate_next = position + 3'd1;
    end else if (go && payload_step && payload_ends) begin
      rotate_next = payload_consumed ? 3'd1 : position + payload_words[2:0] + 3'd1;
    end else if (go && payload_step) begin
      rotate_next = rotate_amount ^ {payload_consumed & !row_wide, 2'b00};
    end else if (go && data_header && header_ends) begin
      rotate_next = header_consumed ? 3'd1 : position + 3'd6;
    end else if (go && data_header) begin
      rotate_next = rotate_amount ^ {header_consumed & !row_wide, 2'b00};
    end else if (go) begin
      rotate_next = 3'd1;
    end
  end

  // The rotation is kept in its own register because it selects 768 multiplexers
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      position <= 3'd0;
      in_frame <= 1'b0;
      remaining <= 6'd0;
      residue_count <= 3'd0;
      flush_pending <= 1'b0;
      rotate_amount <= 3'd1;
    end else begin
      position <= position_next;
      in_frame <= in_frame_next;
      remaining <= remaining_next;
      residue_count <= residue_count_next;
      flush_pending <= flush_pending_next;
      rotate_amount <= rotate_next;
    end
  end

  // Words above the residue count are free, so they load in every cycle and only a full beat gates the rest
  assign residue_refill = full_step & !quiet & row_valid & beat_space;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (3'(i) >= residue_count || residue_refill) begin
        residue[i] <= rotated[i];
      end
    end
  end

  // Current frame
  always_ff @(posedge core_clk) begin
    if (go && header_step && data_header) begin
      frame_type <= header_type;
      frame_credit <= header[24:16];
      frame_expected <= header_expected;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      frame_first <= 1'b0;
    end else if (go && header_step) begin
      frame_first <= 1'b1;
    end else if (go && makes_beat) begin
      frame_first <= 1'b0;
    end
  end

  // Timeout on a frame whose words stopped arriving
  assign timeout_counting = in_frame & input_empty & !quiet;
  assign timeout_now = timeout_counting & (timeout_count == 6'd63);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !timeout_counting) begin
      timeout_count <= 6'd0;
    end else begin
      timeout_count <= timeout_count + 6'd1;
    end
  end

  // CRC stage
  assign beat_load = go & makes_beat & !crc_fail_now & !idle_error_now;

  // The beat register loads whenever it has room, because only a valid beat is ever read from it
  always_ff @(posedge core_clk) begin
    if (beat_space) begin
      beat_data <= merged_data;
      beat_full <= full_step;
      beat_last <= flush_step | header_step | (payload_ends & !payload_flush);
      beat_first <= header_step | frame_first;
      beat_type <= header_step ? header_type : frame_type;
      beat_expected <= header_step ? header_expected : frame_expected;
      beat_credit <= header_step ? header[24:16] : frame_credit;
    end
  end

  // Flit contributions of the beat in its first cycle here
  always_ff @(posedge core_clk) begin
    if (beat_new) begin
      part_low <= flit_data(beat_data[127:0]);
      part_high <= flit_data(beat_data[255:128]);
      part_full <= beat_full;
      part_first <= beat_first;
      part_last <= beat_last;
    end
  end

  // Frame CRC state, one cycle behind the beats
  assign crc_start = part_first ? CRC_PRESET : crc_state;
  assign crc_advanced = part_full ? apply_state(BEAT_STATE, crc_start) ^ apply_state(FLIT_STATE, part_low) : apply_state(FLIT_STATE, crc_start);
  assign crc_next = crc_advanced ^ (part_full ? part_high : part_low);
  assign crc_bad = apply_state(HALF_STATE, crc_next) != beat_expected;

  always_ff @(posedge core_clk) begin
    if (part_valid) begin
      crc_state <= crc_next;
    end
  end

  // A last beat is checked in its second cycle here, and it leaves no earlier
  assign check_now = part_valid & part_last;
  assign crc_fail_now = check_now & crc_bad;
  assign frame_return_now = check_now & !crc_bad;
  assign beat_error = check_now ? crc_bad : checked_bad;

  always_ff @(posedge core_clk) begin
    if (check_now) begin
      checked_bad <= crc_bad;
    end
  end

  assign beat_ready = !beat_last | !beat_new;
  assign beat_space = !beat_valid | (!output_valid & beat_ready);
  assign output_free = !output_valid | fab_rx_ready;
  assign beat_move = beat_valid & beat_ready & output_free;
  assign abort_load = quiet & !beat_valid & out_open & output_free;

  assign beat_valid_next = beat_load | (beat_valid & !beat_move);
  assign out_open_next = beat_move ? !beat_last : (out_open & !abort_load);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      beat_valid <= 1'b0;
      beat_new <= 1'b0;
      part_valid <= 1'b0;
      output_valid <= 1'b0;
      out_open <= 1'b0;
      draining <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_new <= beat_load;
      part_valid <= beat_new;
      output_valid <= beat_move | abort_load | (output_valid & !output_free);
      out_open <= out_open_next;
      draining <= quiet & (beat_valid_next | out_open_next);
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (beat_move) begin
      fab_rx_data <= beat_data;
    end
  end

  // The beat's control fields leave reset at 0, so that no control output is unknown before the first beat
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fab_rx_keep <= 2'b00;
      fab_rx_last <= 1'b0;
      fab_rx_type <= 4'd0;
      fab_rx_error <= 1'b0;
    end else if (beat_move) begin
      fab_rx_keep <= {beat_full, 1'b1};
      fab_rx_last <= beat_last;
      fab_rx_type <= beat_type;
      fab_rx_error <= beat_last & beat_error;
    end else if (abort_load) begin
      fab_rx_keep <= 2'b00;
      fab_rx_last <= 1'b1;
      fab_rx_error <= 1'b1;
    end
  end

  assign fab_rx_valid = output_valid & core_rst_sync_n;

  // Errors stop the unpacker until the link stops
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !link_active) begin
      halted <= 1'b0;
    end else if (type_error_now || idle_error_now || crc_fail_now || timeout_now) begin
      halted <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      err_crc <= 1'b0;
      err_type <= 1'b0;
      err_timeout <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      err_crc <= idle_error_now | crc_fail_now;
      err_type <= type_error_now;
      err_timeout <= timeout_now;
      return_valid <= idle_return_now | frame_return_now;
    end
  end

  // An IDLE return in the same cycle is the newer one
  always_ff @(posedge core_clk) begin
    if (idle_return_now) begin
      return_count <= idle_word[24:16];
    end else if (frame_return_now) begin
      return_count <= beat_credit;
    end
  end

endmodule
