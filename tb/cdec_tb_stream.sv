// AXI4-Stream sink and row scoreboard (included in cdec_tb)

  // rows started and not yet resolved by a header, indexed by sequence number modulo 64
  int          seq_head = 0;
  int          seq_tail = 0;
  int          rec_number [64];
  int          rec_n [64];
  logic [3:0]  rec_errors [64];
  bit          rec_aborted [64];
  bit          rec_last_begun [64];
  bit          rec_open_seen [64];
  longint      rec_window_open [64];
  longint      rec_window_close [64];
  longint      rec_end [64];
  bit          rec_flags_waiting [64];
  logic [3:0]  rec_header_flags [64];
  int          rec_accepted_at_open [64];

  // expected results of a row, taken when its last sweep begins
  logic [15:0] snap_result [16][4096];
  bit          snap_known [16][4096];

  // The readout may run ahead of the sink by its output FIFO and read pipeline, whose depth is
  // left open, so we only insist on a drop when more than this many beats are still owed.
  localparam int READ_AHEAD_LIMIT = 128;

  // sink
  int          sink_mode = 0;
  int          sink_stall_percent = 0;
  bit          sink_ready = 0;
  bit          prev_stalled = 0;
  logic [63:0] prev_data = '0;
  bit          prev_user = 0;
  bit          prev_last = 0;

  // packets
  int          beats_total = 0;
  int          beat_index = -1;
  int          current_seq = -1;
  int          current_row = 0;
  int          row_mismatches = 0;
  int          beats_off_cycle = 0;
  int          stall_cycles = 0;
  int          last_kept_end = -1;
  int          packets_done = 0;
  int          headers_seen = 0;
  int          drops_total = 0;
  int          truncated_packets = 0;
  bit          no_drop_expected = 0;
  longint      header_cycle [int];
  longint      last_packet_end = -1;

  // Runs that keep the readout idle and the sink ready hold every beat to its cycle after the row's end.
  bit          exact_beat_cycles = 0;
  string       error_case [int];

  // figures
  int          figure_row = -1;
  longint      peak_from_cycle = -1;
  longint      peak_to_cycle = -1;
  real         peak_from_ns = 0.0;
  real         peak_to_ns = 0.0;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;

  function automatic int score_new_row(int number, int n);
    int s;
    s = seq_tail % 64;
    if (seq_tail - seq_head >= 60)
      fail("bench: more than 60 rows without a header");
    rec_number[s] = number;
    rec_n[s] = n;
    rec_errors[s] = '0;
    rec_aborted[s] = 0;
    rec_last_begun[s] = 0;
    rec_open_seen[s] = 0;
    rec_window_open[s] = -1;
    rec_window_close[s] = -1;
    rec_end[s] = -1;
    rec_flags_waiting[s] = 0;
    rec_accepted_at_open[s] = 0;
    seq_tail++;
    return seq_tail - 1;
  endfunction

  task automatic score_flag_error(int seq, int part);
    if (row_active)
      rec_errors[seq % 64][part] = 1;
  endtask

  task automatic check_error_flags(int s, logic [3:0] flags);
    int h;
    h = rec_number[s];
    if (flags != rec_errors[s]) begin
      fail($sformatf("header of row %0d has error flags %b, expected %b", h, flags, rec_errors[s]));
      for (int p = 0; p < 4; p++) begin
        if (flags[p] != rec_errors[s][p] && error_case.exists(4 * h + p))
          $display("- row %0d partition %0d: %s", h, p, error_case[4 * h + p]);
        if (flags[p] != rec_errors[s][p] && error_case.exists(4 * (h - 1) + p))
          $display("- row %0d partition %0d: %s", h - 1, p, error_case[4 * (h - 1) + p]);
      end
    end
  endtask

  // A header that came too early is judged on its flags once the row has ended.
  task automatic score_end_row(int seq, bit aborted, longint last_cycle);
    rec_aborted[seq % 64] = aborted;
    rec_end[seq % 64] = last_cycle;
    if (rec_flags_waiting[seq % 64]) begin
      rec_flags_waiting[seq % 64] = 0;
      check_error_flags(seq % 64, rec_header_flags[seq % 64]);
    end
  endtask

  task automatic score_last_sweep(int seq, longint start);
    int s;
    int slot;
    longint first_word;
    s = seq % 64;
    slot = seq % 16;
    first_word = start + 2;
    if (current_seq >= 0 && current_seq % 16 == slot && current_seq != seq)
      fail("bench: result snapshot overrun by a packet still being read");
    rec_last_begun[s] = 1;
    rec_window_open[s] = first_word + (LANES == 4 ? 8 : 9);
    rec_window_close[s] = first_word + (LANES == 4 ? 263 : 519);
    if (rec_number[s] == figure_row) begin
      peak_from_cycle = first_word;
      peak_to_cycle = rec_window_close[s];
    end
    for (int c = 0; c < 4096; c++) begin
      snap_known[slot][c] = coef_known[c];
      if (coef_known[c])
        snap_result[slot][c] = apply_gain(column_sum(rec_number[s], rec_n[s], c), coef_model[c]);
    end
  endtask

  task automatic score_core_reset();
    if (beat_index >= 0)
      truncated_packets++;
    seq_head = seq_tail;
    beat_index = -1;
    current_seq = -1;
    beats_total = 0;
    last_kept_end = -1;
    prev_stalled = 0;
  endtask

  function automatic bit must_keep(int s);
    return rec_open_seen[s] && !rec_aborted[s]
           && (last_kept_end < 0 || rec_accepted_at_open[s] >= last_kept_end);
  endfunction

  function automatic bit must_drop(int s);
    return rec_aborted[s]
           || (rec_open_seen[s] && last_kept_end >= 0
               && rec_accepted_at_open[s] + READ_AHEAD_LIMIT < last_kept_end);
  endfunction

  task automatic resolve_header(logic [63:0] data, longint t);
    int h;
    int dropped;
    int s;
    h = int'(data[15:0]);
    dropped = 0;
    headers_seen++;
    header_cycle[h] = t;

    // rows skipped before this one were dropped
    while (seq_head < seq_tail && rec_number[seq_head % 64] != h) begin
      s = seq_head % 64;
      if (no_drop_expected)
        fail($sformatf("row %0d was dropped in a run that drops no row", rec_number[s]));
      else if (must_keep(s))
        fail($sformatf("row %0d was dropped although the previous row had left before its window",
                       rec_number[s]));
      dropped++;
      seq_head++;
    end
    drops_total += dropped;
    if (seq_head == seq_tail) begin
      fail($sformatf("header of row %0d, which the bench never saw start", h));
      current_seq = -1;
      beat_index = 0;
      return;
    end

    // the row itself
    s = seq_head % 64;
    if (must_drop(s))
      fail($sformatf("row %0d was sent although it should have been dropped", h));
    if (!rec_last_begun[s])
      fail($sformatf("header of row %0d before its last sweep", h));
    else if (t <= rec_window_close[s])
      fail($sformatf("header of row %0d inside its result window", h));
    if (rec_end[s] < 0)
      fail($sformatf("header of row %0d in cycle %0d, before the row ended", h, t));
    else if (exact_beat_cycles && last_packet_end >= rec_end[s])
      fail($sformatf("bench: row %0d ended in cycle %0d with the readout still busy until cycle %0d", h,
                     rec_end[s], last_packet_end));
    else if (exact_beat_cycles && t != rec_end[s] + 14)
      fail($sformatf("header of row %0d in cycle E+%0d, expected E+14 (E = %0d)", h, t - rec_end[s], rec_end[s]));
    if (data[31:16] != 16'(dropped > 65535 ? 65535 : dropped))
      fail($sformatf("header of row %0d counts %0d dropped rows, the bench saw %0d", h, data[31:16], dropped));
    if (rec_end[s] < 0) begin
      rec_flags_waiting[s] = 1;
      rec_header_flags[s] = data[35:32];
    end else begin
      check_error_flags(s, data[35:32]);
    end
    if (data[47:40] != 8'(rec_n[s]))
      fail($sformatf("header of row %0d has N %0d, expected %0d", h, data[47:40], rec_n[s]));
    if (data[39:36] != 0 || data[63:48] != 0)
      fail($sformatf("header of row %0d has reserved bits set: %h", h, data));
    if (h < case_rows && (data & ~64'hFFFF_0000) != case_header[h])
      fail($sformatf("header of row %0d is %h, the case file gives %h", h, data, case_header[h]));
    current_seq = seq_head;
    current_row = h;
    seq_head++;
    beat_index = 0;
    row_mismatches = 0;
    beats_off_cycle = 0;
    last_kept_end = beats_total + 1024;
  endtask

  task automatic check_data_beat(logic [63:0] data, bit last, longint t);
    int slot;
    if (last != (beat_index == 1023))
      fail($sformatf("row %0d beat %0d: tlast %b", current_row, beat_index, last));
    if (exact_beat_cycles && current_seq >= 0 && t != rec_end[current_seq % 64] + 21 + beat_index) begin
      beats_off_cycle++;
      if (beats_off_cycle == 1 && rec_end[current_seq % 64] < 0)
        fail($sformatf("row %0d beat %0d in cycle %0d, before the row ended", current_row, beat_index, t));
      else if (beats_off_cycle == 1)
        fail($sformatf("row %0d beat %0d in cycle E+%0d, expected E+%0d (E = %0d)", current_row, beat_index,
                       t - rec_end[current_seq % 64], 21 + beat_index, rec_end[current_seq % 64]));
    end
    if (current_seq >= 0) begin
      slot = current_seq % 16;
      for (int l = 0; l < 4; l++) begin
        int c;
        c = 4 * beat_index + l;
        checked_columns += snap_known[slot][c];
        if (snap_known[slot][c] && data[16 * l +: 16] != snap_result[slot][c]) begin
          row_mismatches++;
          if (row_mismatches <= 4)
            fail($sformatf("row %0d column %0d: %h, the bench computes %h", current_row, c,
                           data[16 * l +: 16], snap_result[slot][c]));
        end
      end
      checked_case_beats += current_row < case_rows;
      if (current_row < case_rows && data != case_expect[1024 * current_row + beat_index]) begin
        row_mismatches++;
        if (row_mismatches <= 4)
          fail($sformatf("row %0d beat %0d: %h, the case file gives %h", current_row, beat_index, data,
                         case_expect[1024 * current_row + beat_index]));
      end
    end
    beat_index++;
    if (beat_index == 1024) begin
      if (row_mismatches > 4)
        fail($sformatf("row %0d: %0d mismatches in all", current_row, row_mismatches));
      if (beats_off_cycle > 1)
        $display("- row %0d: %0d data beats off their cycle in all", current_row, beats_off_cycle);
      beat_index = -1;
      packets_done++;
      last_packet_end = t;
    end
  endtask

  task automatic accept_beat(longint t);
    beats_total++;
    if (beat_index < 0) begin
      if (!m_axis_tuser)
        fail("data beat where a row header was expected");
      else
        resolve_header(m_axis_tdata, t);
    end else begin
      if (m_axis_tuser) begin
        fail($sformatf("header inside row %0d at beat %0d", current_row, beat_index));
        resolve_header(m_axis_tdata, t);
      end else begin
        check_data_beat(m_axis_tdata, m_axis_tlast, t);
      end
    end
  endtask

  task automatic sink_sample(longint t);
    if (!rst_n) begin
      if (m_axis_tvalid && judge_outputs)
        fail("m_axis_tvalid high during the core reset");
      prev_stalled = 0;
      return;
    end
    if (prev_stalled) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (m_axis_tdata != prev_data || m_axis_tuser != prev_user || m_axis_tlast != prev_last)
        fail("beat changed while m_axis_tready was low");
    end
    if (m_axis_tvalid && m_axis_tready)
      accept_beat(t);
    prev_stalled = m_axis_tvalid && !m_axis_tready;
    stall_cycles += prev_stalled;
    prev_data = m_axis_tdata;
    prev_user = m_axis_tuser;
    prev_last = m_axis_tlast;
  endtask

  task automatic window_watch(longint t);
    for (int q = seq_head; q < seq_tail; q++) begin
      int s;
      s = q % 64;
      if (rec_last_begun[s] && !rec_open_seen[s] && t == rec_window_open[s] - 1) begin
        rec_open_seen[s] = 1;
        rec_accepted_at_open[s] = beats_total;
      end
    end
    if (t == peak_from_cycle - 1)
      peak_from_ns = $realtime;
    if (t == peak_to_cycle)
      peak_to_ns = $realtime;
  endtask

  task automatic sink_drive();
    case (sink_mode)
      SINK_READY: sink_ready = 1;
      SINK_RANDOM: sink_ready = xorshift(noise_rng) % 100 >= sink_stall_percent;
      default: sink_ready = 0;
    endcase
  endtask

  always @(negedge clk)
    m_axis_tready <= sink_ready;
