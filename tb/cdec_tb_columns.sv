// Column array model and row schedule checker (included in cdec_tb)

  // register state that the schedule depends on
  int      n_reg = 128;
  bit      run_reg = 0;
  bit      run_pending = 0;

  // row schedule as seen on col_*
  bit      row_active = 0;
  int      row_period = 0;
  longint  period_start = 0;
  int      row_n = 128;
  int      row_number = 0;
  int      row_seq = 0;
  int      rows_started = 0;
  int      word_count = 0;
  bit      bist_stop_armed = 0;
  int      bist_stop_period = 0;
  int      rows_seen_start = 0;

  // column interface errors to inject
  int      withhold_row [$];
  int      withhold_part [$];
  int      withhold_period [$];
  int      withhold_word [$];
  int      unexpected_row [$];
  int      unexpected_part [$];
  int      unexpected_period [$];
  int      unexpected_offset [$];
  int      idle_valid_pulses = 0;
  logic [3:0] boundary_valid = '0;
  bit      reset_valid_noise = 0;
  int      errcnt_model [4] = '{0, 0, 0, 0};

  // word pipeline, two cycles from col_req to col_bits
  bit          stage_request = 0;
  logic [63:0] stage_bits = '0;
  logic [3:0]  stage_valid = '0;
  bit          pipe_request = 0;
  logic [63:0] pipe_bits = '0;
  logic [3:0]  pipe_valid = '0;
  logic [63:0] drive_bits = '0;
  logic [3:0]  drive_valid = '0;

  function automatic bit period_accumulates(int p, int n);
    return (p >= 1 && p <= n) || (p >= n + 2 && p <= 2 * n + 1);
  endfunction

  function automatic int period_length(int p, int n);
    return (LANES == 2 && p == 2 * n + 1) ? 512 : 256;
  endfunction

  function automatic int next_period(int p, int n);
    return (LANES == 2 && p == 2 * n + 1) ? 2 * n + 3 : p + 1;
  endfunction

  function automatic int word_step(int p, int n);
    return (LANES == 2 && p == 2 * n + 1) ? 8 : 4;
  endfunction

  function automatic bit start_allowed();
    return (run_reg || run_pending) && !mbist_en;
  endfunction

  function automatic bit uniform(logic [3:0] bits);
    return bits == 4'h0 || bits == 4'hF;
  endfunction

  task automatic count_column_error(int part);
    if (errcnt_model[part] < 65535)
      errcnt_model[part]++;
    score_flag_error(row_seq, part);
  endtask

  task automatic begin_row(longint t);
    row_active = 1;
    row_period = 0;
    period_start = t;
    word_count = 0;
    row_n = n_reg;
    row_number = rows_started % 65536;
    rows_started++;
    rows_seen_start++;
    row_seq = score_new_row(row_number, row_n);
  endtask

  task automatic end_row(longint t);
    row_active = 0;
    score_end_row(row_seq, row_period < 2 * row_n + 1, t - 1);
    bist_stop_armed = 0;
  endtask

  // called by a test right after it raises mbist_en
  task automatic arm_bist_stop();
    if (row_active) begin
      bist_stop_armed = 1;
      bist_stop_period = row_period;
    end
  endtask

  task automatic column_core_reset();
    if (row_active)
      score_end_row(row_seq, 1, -1);
    row_active = 0;
    bist_stop_armed = 0;
    rows_started = 0;
    stage_request = 0;
    stage_valid = '0;
    boundary_valid = '0;
    errcnt_model = '{0, 0, 0, 0};
  endtask

  // one sampled cycle t of the column interface
  task automatic column_sample(longint t);
    logic start;
    logic req;
    logic reset_level;
    logic phase;
    longint offset;
    bit request_expected;

    if (!uniform(col_start) || !uniform(col_req) || !uniform(col_reset) || !uniform(col_phase))
      fail($sformatf("partitions disagree on col_*: start %b req %b reset %b phase %b",
                     col_start, col_req, col_reset, col_phase));
    start = col_start[0];
    req = col_req[0];
    reset_level = col_reset[0];
    phase = col_phase[0];

    // period boundary
    if (row_active && t - period_start == period_length(row_period, row_n)) begin
      bit complete;
      bit cut;
      bit may_end;
      // With BIST requested in a last sweep or later the row may also run out its spare periods.
      complete = row_period == 2 * row_n + 3;
      cut = bist_stop_armed && row_period == bist_stop_period && bist_stop_period < 2 * row_n + 1;
      may_end = row_period >= 2 * row_n + 1
                && (!run_reg || run_pending || (bist_stop_armed && row_period >= bist_stop_period));
      if (complete || cut || (may_end && !start)) begin
        bit follow;
        follow = complete && run_reg && !run_pending && !mbist_en && !bist_stop_armed;
        end_row(t);
        if (follow && !start)
          fail($sformatf("row %0d ended and the next row did not follow without a gap", row_number));
      end else begin
        if (!start)
          fail($sformatf("row %0d period %0d: col_start missing at the period boundary",
                         row_number, next_period(row_period, row_n)));
        row_period = next_period(row_period, row_n);
        period_start = t;
        word_count = 0;
        if (row_period == 2 * row_n + 1)
          score_last_sweep(row_seq, t);
      end
    end else if (row_active && start && t != period_start) begin
      fail($sformatf("row %0d period %0d: col_start at offset %0d", row_number, row_period,
                     t - period_start));
    end

    // row start
    if (!row_active) begin
      if (start) begin
        if (!reset_level || phase)
          fail("a row began with a period other than the reset-level modulator reset");
        if (!start_allowed())
          fail("a row started while the sequencer should be stopped");
        begin_row(t);
      end else if (req || reset_level || phase) begin
        fail($sformatf("col_* active while stopped: req %b reset %b phase %b", req, reset_level, phase));
      end
    end

    // A col_valid raised for the first cycle of a period counts only if a period did start, and then
    // for the row that it belongs to, which may be the one that has just begun.
    for (int p = 0; p < 4; p++)
      if (boundary_valid[p] && row_active)
        count_column_error(p);
    boundary_valid = '0;

    // levels and requests within the row
    if (row_active) begin
      bit expected_reset;
      bit expected_phase;
      offset = t - period_start;
      expected_reset = row_period == 0 || row_period == row_n + 1;
      expected_phase = row_period >= row_n + 1;
      if (reset_level != expected_reset || phase != expected_phase)
        fail($sformatf("row %0d period %0d offset %0d: col_reset %b col_phase %b, expected %b %b",
                       row_number, row_period, offset, reset_level, phase, expected_reset, expected_phase));
      request_expected = period_accumulates(row_period, row_n)
                         && offset % word_step(row_period, row_n) == 0
                         && offset / word_step(row_period, row_n) < 64;
      if (req != request_expected)
        fail($sformatf("row %0d period %0d offset %0d: col_req %b, expected %b",
                       row_number, row_period, offset, req, request_expected));
    end

    // answer the request two cycles later
    stage_request = req;
    stage_valid = '0;
    if (req) begin
      for (int p = 0; p < 4; p++) begin
        bit withheld;
        withheld = 0;
        if (row_active) begin
          stage_bits[16 * p +: 16] = stream_word(row_number, row_period, p, word_count, row_n);
          for (int k = 0; k < withhold_row.size(); k++)
            if (withhold_row[k] == row_number && withhold_part[k] == p
                && withhold_period[k] == row_period && withhold_word[k] == word_count)
              withheld = 1;
        end else begin
          stage_bits[16 * p +: 16] = 16'(xorshift(noise_rng));
        end
        stage_valid[p] = !withheld;
        if (withheld)
          count_column_error(p);
      end
      word_count++;
    end
  endtask

  // values for cycle t+1
  task automatic column_drive(longint t);
    drive_bits = {xorshift(noise_rng), xorshift(noise_rng)};
    drive_valid = '0;
    if (!rst_n) begin
      if (reset_valid_noise)
        drive_valid = 4'(xorshift(noise_rng));
    end else begin
      if (pipe_request) begin
        drive_bits = pipe_bits;
        drive_valid = pipe_valid;
      end
      if (row_active && t + 1 - period_start < period_length(row_period, row_n)) begin
        for (int k = 0; k < unexpected_row.size(); k++)
          if (unexpected_row[k] == row_number && unexpected_period[k] == row_period
              && unexpected_offset[k] == t + 1 - period_start) begin
            if (pipe_request)
              fail($sformatf("bench: unexpected col_valid of row %0d period %0d offset %0d falls in a word slot",
                             row_number, row_period, unexpected_offset[k]));
            drive_valid[unexpected_part[k]] = 1;
            count_column_error(unexpected_part[k]);
          end
      end else if (row_active) begin
        // first cycle of the next period, or of the next row when this one runs out
        int target_row;
        int target_period;
        target_row = row_period == 2 * row_n + 3 ? (row_number + 1) % 65536 : row_number;
        target_period = row_period == 2 * row_n + 3 ? 0 : next_period(row_period, row_n);
        for (int k = 0; k < unexpected_row.size(); k++)
          if (unexpected_row[k] == target_row && unexpected_period[k] == target_period
              && unexpected_offset[k] == 0) begin
            drive_valid[unexpected_part[k]] = 1;
            boundary_valid[unexpected_part[k]] = 1;
          end
      end else if (!row_active && idle_valid_pulses > 0 && !stage_request) begin
        drive_valid = 4'hF;
        idle_valid_pulses--;
      end
    end
    pipe_request = stage_request;
    pipe_bits = stage_bits;
    pipe_valid = stage_valid;
  endtask

  always @(negedge clk) begin
    col_bits <= drive_bits;
    col_valid <= drive_valid;
  end
