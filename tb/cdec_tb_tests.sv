// Runs of the testbench (included in cdec_tb)

  // waiting
  function automatic void give_up(input string what);
    fail($sformatf("timed out waiting for %s (row %0d active %b period %0d, %0d rows started, %0d packets)",
                   what, row_number, row_active, row_period, rows_started, packets_done));
    finish_bench();
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic wait_ring_cycle(input longint target);
    wait (ring_cycle >= target);
  endtask

  task automatic wait_packets(input int count, input int limit);
    for (int k = 0; packets_done < count; k++) begin
      if (k > limit)
        give_up($sformatf("%0d row packets (%0d seen)", count, packets_done));
      @(posedge clk);
    end
  endtask

  task automatic wait_row_period(input int row, input int period, input int offset, input int limit);
    for (int k = 0; !(row_active && row_number == row && row_period == period
                     && cycle - period_start >= offset); k++) begin
      if (k > limit)
        give_up($sformatf("row %0d period %0d", row, period));
      @(posedge clk);
    end
  endtask

  task automatic wait_stream_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int k = 0; quiet < 300; k++) begin
      if (k > limit)
        give_up("the stream to go idle");
      @(posedge clk);
      quiet = (beat_index < 0 && !m_axis_tvalid) ? quiet + 1 : 0;
    end
  endtask

  // sequencer control
  task automatic start_rows(input int n);
    if (n != n_reg)
      reg_write(TOP, A_N, n, n);
    reg_write(TOP, A_CTRL, 1, 1);
  endtask

  // let row `row` be the last one
  task automatic stop_after_row(input int row, input int n);
    wait_row_period(row, 1, 8, (row + 2) * (2 * n + 4) * 256 + 10000);
    reg_write(TOP, A_CTRL, 0, 0);
  endtask

  task automatic wait_stopped();
    int value;
    value = 0;
    for (int k = 0; !value[0]; k++) begin
      if (k > 3000)
        give_up("STATUS.stopped");
      reg_read(TOP, A_STATUS, value);
    end
  endtask

  function automatic int dropped_expected();
    int total;
    total = drops_total + seq_tail - seq_head;
    return total > 65535 ? 65535 : total;
  endfunction

  // register checks
  task automatic check_ids();
    reg_expect(TOP, A_ID, 16'hCD00);
    for (int p = 0; p < 4; p++)
      reg_expect(p + 1, A_ID, 16'hCD01);
  endtask

  task automatic check_core_reset_values();
    reg_expect(TOP, A_CTRL, 0);
    reg_expect(TOP, A_N, 128);
    reg_expect(TOP, A_STATUS, 16'h0001);
    reg_expect(TOP, A_ROW, 0);
    reg_expect(TOP, A_DROPPED, 0);
    reg_expect(TOP, A_MBIST_INJECT, 0);
    reg_expect(TOP, A_MBIST_FAIL0, 0);
    reg_expect(TOP, A_MBIST_FAIL1, 0);
    check_errcnt();
  endtask

  task automatic check_row_counters();
    reg_expect(TOP, A_ROW, rows_started % 65536);
    reg_expect(TOP, A_DROPPED, dropped_expected());
  endtask

  task automatic expect_status(input int status, input int expected, input string what);
    if (status != expected)
      fail($sformatf("%s: status %0h, expected %0h", what, status, expected));
  endtask

  // A frame whose response field passes must come back as an error: done and error bits set.
  task automatic expect_error(input int node, input int op, input int address, input int value,
                              input string what);
    int status;
    int result;
    reg_access(node, op, address, value, status, result);
    expect_status(status, 8'h05, what);
  endtask

  // A register read cut to five bytes must come back with the error bit in its last byte.
  task automatic short_frame_error(input int node);
    logic [7:0] tx [$];
    logic [7:0] rx [$];
    int shape;
    longint start;
    while (job_lock)
      @(posedge ring_clk);
    job_lock = 1;
    tx = {8'(OP_REG_READ << 4 | node), 8'(A_ID), 8'h00, 8'h00, 8'h00};
    ring_exchange(tx, rx, shape, start);
    job_lock = 0;
    if (shape != 1)
      fail($sformatf("short frame to node %0d: no whole response", node));
    else if (rx[0] != {4'(OP_REG_READ), 4'(node - 5)} || rx[4][7:4] != 0 || rx[4][2:0] != 3'b101)
      fail($sformatf("short frame to node %0d came back as %h .. %h, expected an error status", node, rx[0], rx[4]));
  endtask

  // resets of the minimum length
  longint core_release_cycle = 0;
  longint ring_release_cycle = 0;

  task automatic release_core_reset();
    rst_n = 1;
    core_release_cycle = ring_cycle;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic pulse_resets(input bit core, input bit ring);
    if (core)
      assert_core_reset();
    if (ring)
      assert_ring_reset();
    #(RESET_MIN_NS);
    if (ring)
      release_ring_reset();
    if (core)
      release_core_reset();
  endtask

  // Reset while the next frame is in flight: asserted request_delay ns (12 unless a run sets it) into
  // ring cycle `at` of that frame.
  // The order picks both at once, the core reset leading, or the ring reset leading.
  bit     reset_request = 0;
  bit     request_core = 0;
  bit     request_ring = 0;
  int     request_at = 0;
  int     request_order = 0;
  int     request_base = 0;
  longint request_frame = 0;
  real    request_delay = 12.0;

  task automatic reset_during_next_frame(input bit core, input bit ring, input int at, input int order = 0);
    request_core = core;
    request_ring = ring;
    request_at = at;
    request_order = order;
    request_base = frames_started;
    reset_request = 1;
  endtask

  initial forever begin
    wait (reset_request);
    wait (frames_started > request_base);
    request_frame = last_frame_start;
    wait_ring_cycle(request_frame + request_at);
    #(request_delay);
    case (request_order)
      0: pulse_resets(request_core, request_ring);
      1: begin
        assert_core_reset();
        #40.0;
        assert_ring_reset();
        #160.0;
        release_core_reset();
        #40.0;
        release_ring_reset();
      end
      default: begin
        assert_ring_reset();
        #25.0;
        assert_core_reset();
        #175.0;
        release_ring_reset();
        #25.0;
        release_core_reset();
      end
    endcase
    reset_request = 0;
  end

  // background ring traffic
  bit traffic_on = 0;
  bit traffic_idle = 1;

  initial forever begin
    int status;
    int value;
    int node;
    wait (traffic_on);
    traffic_idle = 0;
    while (traffic_on) begin
      node = random_below(5);
      if (random_below(2) == 0) begin
        reg_access(node, OP_REG_READ, A_ID, 0, status, value, 2);
        if (status != -1 && (status != S_DONE || value != (node == TOP ? 'hCD00 : 'hCD01)))
          fail($sformatf("ID read of node %0d during traffic: status %0h value %h", node, status, value));
      end else begin
        reg_access(TOP, OP_REG_READ, A_MBIST_FAIL0, 0, status, value, 2);
        if (status != -1 && status != S_REFUSED && (status != S_DONE || value != 0))
          fail($sformatf("MBIST_FAIL0 read during traffic: status %0h value %h", status, value));
      end
    end
    traffic_idle = 1;
  end

  task automatic start_traffic();
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait (traffic_idle);
  endtask

  // sustained rows at N = 128 from the workload case
  localparam int WORKLOAD_ROWS = 3;

  task automatic test_workload();
    watchdog_ns = 4.0e6;
    read_case("workload", WORKLOAD_ROWS);
    stream_seed = 32'h0000_0001;
    figure_row = 1;
    no_drop_expected = 1;
    sink_mode = SINK_READY;
    power_on();

    check_ids();
    reg_expect(TOP, A_N, 128);
    reg_expect(TOP, A_STATUS, 16'h0001);
    load_coefficients(0, 1024);
    for (int p = 0; p < 4; p++) begin
      coef_expect(p, 0);
      coef_expect(p, 1023);
    end

    reg_write(TOP, A_CTRL, 1, 1);
    stop_after_row(WORKLOAD_ROWS - 1, 128);
    wait_packets(WORKLOAD_ROWS, 80000);
    wait_stopped();

    if (!header_cycle.exists(1) || !header_cycle.exists(2)) begin
      fail("no headers of rows 1 and 2 to measure the row time");
    end else begin
      longint row_cycles;
      row_cycles = header_cycle[2] - header_cycle[1];
      $display("FIGURE row_cycles %0d", row_cycles);
      if (row_cycles != 66560)
        fail($sformatf("%0d cycles between row headers, the schedule gives 66560", row_cycles));
    end
    if (peak_to_ns <= peak_from_ns)
      fail("no last-sweep window recorded for the peak figures");
    $display("FIGURE peak_from_ns %0.3f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.3f", peak_to_ns);

    check_row_counters();
    check_errcnt();
    check_refused_counts();
  endtask

  // the short case at N = 2, every beat against the case files
  task automatic run_short_case(input int stall_percent);
    read_case("short", 8);
    stream_seed = 32'h0000_0002;
    no_drop_expected = 1;
    add_withheld(3, 2, 1, 10);
    power_on();

    load_coefficients(0, 1024);
    coef_expect(0, 0);
    coef_expect(0, 1);
    coef_expect(0, 1023);
    coef_expect(1, 0);
    coef_expect(1, 1023);
    coef_expect(3, 0);
    coef_expect(3, 1023);

    sink_mode = stall_percent > 0 ? SINK_RANDOM : SINK_READY;
    sink_stall_percent = stall_percent;
    start_rows(2);
    stop_after_row(7, 2);
    wait_packets(8, 20000);
    wait_stopped();
    wait_stream_idle(5000);

    check_row_counters();
    check_errcnt();
    reg_write(3, A_ERRCNT, 0, 0);
    errcnt_model[2] = 0;
    check_errcnt();
  endtask

  // At N = 2 the header waits for the row's end, so the sink may stall only 242 cycles per row. We
  // stall it in 10% of the cycles, about 114 over a packet.
  task automatic test_short_rows();
    watchdog_ns = 1.5e6;
    run_short_case(10);
  endtask

  task automatic test_two_lane();
    watchdog_ns = 1.5e6;
    if (LANES != 2)
      fail($sformatf("two_lane run on a build with %0d gain lanes", LANES));
    run_short_case(0);
  endtask

  // register node behavior, N changes between rows and the stop in a last sweep
  task automatic test_ring_regs();
    int status;
    int value;
    int stop_seq;
    bit stopped_seen;
    bit accepted;
    logic [31:0] coefficient;
    logic [31:0] fresh [$];
    watchdog_ns = 1.5e6;
    read_case("nchange", 6);
    stream_seed = 32'h0000_0003;
    no_drop_expected = 1;
    sink_mode = SINK_READY;
    power_on();

    // identification and frames that no node serves
    check_ids();
    reg_access(5, OP_REG_READ, A_ID, 0, status, value);
    reg_access(15, OP_REG_WRITE, A_N, 77, status, value);
    reg_expect(TOP, A_N, 128);

    // errors
    expect_error(TOP, OP_REG_READ, 8'h09, 0, "read of an unknown top address");
    expect_error(1, OP_REG_READ, 8'h02, 0, "read of an unknown partition address");
    expect_error(TOP, OP_REG_WRITE, A_ID, 16'h1234, "write to the top ID");
    expect_error(TOP, OP_REG_WRITE, A_STATUS, 16'h0000, "write to STATUS");
    expect_error(TOP, OP_REG_WRITE, A_ROW, 16'h0005, "write to ROW");
    expect_error(2, OP_REG_WRITE, A_ID, 16'h0005, "write to a partition ID");
    expect_error(3, 7, A_ID, 0, "unknown opcode");
    coef_read(-1, 0, status, coefficient);
    expect_status(status, 8'h05, "coefficient read at the top node");
    short_frame_error(TOP);
    short_frame_error(3);
    reg_expect(TOP, A_ID, 16'hCD00);
    reg_expect(2, A_ID, 16'hCD01);
    reg_expect(TOP, A_ROW, 0);

    // rows with N changing between them
    load_coefficients(0, 1024);
    reg_write(TOP, A_N, 4, 4);
    reg_expect(TOP, A_N, 4);
    reg_write(TOP, A_CTRL, 1, 1);
    wait_row_period(1, 1, 8, 20000);
    reg_write(TOP, A_N, 6, 6);
    reg_expect(TOP, A_N, 6);

    wait_row_period(2, 1, 8, 20000);
    reg_access(TOP, OP_REG_WRITE, A_N, 1, status, value);
    $display("write of N = 1 answered with status %02h", status);
    if (status != S_REFUSED && status != 8'h05)
      fail($sformatf("write of N = 1: status %0h, expected refused", status));
    reg_access(TOP, OP_REG_WRITE, A_N, 256, status, value);
    if (status != S_REFUSED && status != 8'h05)
      fail($sformatf("write of N = 256: status %0h, expected refused", status));
    reg_expect(TOP, A_N, 6);
    reg_expect(TOP, A_CTRL, 1);
    reg_read(TOP, A_STATUS, value);
    if (value[0])
      fail("STATUS.stopped is 1 while rows run");

    wait_row_period(3, 1, 8, 20000);
    reg_write(TOP, A_N, 2, 2);

    // clear run in the last sweep of row 5, coefficient writes refused until stopped
    wait_row_period(5, 5, 8, 40000);
    stop_seq = row_seq;
    reg_write(TOP, A_CTRL, 0, 0);
    stopped_seen = 0;
    accepted = 0;
    for (int k = 0; k < 60 && !accepted; k++) begin
      fresh = {32'h0123_4567 + k};
      coef_write(1, 7, fresh, status);
      if (status == S_DONE) begin
        accepted = 1;
        if (!stopped_seen && cycle <= rec_window_close[stop_seq % 64])
          fail("coefficient write carried out before the last row's results were written");
      end else if (status == S_REFUSED) begin
        note_refused(2, 1);
        if (stopped_seen)
          fail("coefficient write refused after STATUS.stopped read 1");
      end else begin
        fail($sformatf("coefficient write after the stop: status %0h", status));
      end
      reg_read(TOP, A_STATUS, value);
      if (value[0])
        stopped_seen = 1;
    end
    if (!accepted)
      fail("no coefficient write was accepted after the sequencer stopped");
    coef_expect(1, 7);
    wait_packets(6, 20000);
    wait_stream_idle(5000);
    check_row_counters();
    check_refused_counts();
    reg_write(2, A_REFUSED, 0, 0);
    refused_model[2] = 0;
    check_refused_counts();

    // core registers during a long core reset
    @(posedge ring_clk);
    #10.0;
    assert_core_reset();
    wait_ring_cycles(2);
    reg_access(TOP, OP_REG_READ, A_N, 0, status, value);
    expect_status(status, S_REFUSED, "read of N during the core reset");
    reg_access(TOP, OP_REG_WRITE, A_N, 9, status, value);
    expect_status(status, S_REFUSED, "write of N during the core reset");
    reg_access(4, OP_REG_READ, A_ERRCNT, 0, status, value);
    expect_status(status, S_REFUSED, "read of ERRCNT during the core reset");
    reg_expect(TOP, A_ID, 16'hCD00);
    reg_expect(4, A_ID, 16'hCD01);
    check_refused_counts();
    @(posedge ring_clk);
    #10.0;
    release_core_reset();
    wait_ring_cycles(4);
    check_core_reset_values();
    check_refused_counts();
  endtask

  // withheld and unexpected col_valid
  task automatic add_withheld(input int row, input int part, input int period, input int word);
    withhold_row.push_back(row);
    withhold_part.push_back(part);
    withhold_period.push_back(period);
    withhold_word.push_back(word);
  endtask

  task automatic add_unexpected(input int row, input int part, input int period, input int offset);
    unexpected_row.push_back(row);
    unexpected_part.push_back(part);
    unexpected_period.push_back(period);
    unexpected_offset.push_back(offset);
  endtask

  task automatic test_col_error();
    int status;
    int value;
    int counted_before;
    int counted_after;
    watchdog_ns = 1.0e6;
    stream_seed = 32'h0000_0044;
    make_coefficients(0);
    no_drop_expected = 1;
    sink_mode = SINK_READY;
    power_on();
    load_coefficients(1016, 16);

    add_withheld(1, 0, 5, 63);
    add_withheld(2, 3, 1, 0);
    add_unexpected(4, 1, 2, 43);
    add_unexpected(4, 2, 0, 100);
    start_rows(2);
    stop_after_row(5, 2);
    wait_packets(6, 20000);
    wait_stopped();
    check_errcnt();

    // ignored while stopped
    idle_valid_pulses = 6;
    wait_cycles(200);
    check_errcnt();
    for (int p = 0; p < 4; p++) begin
      reg_write(p + 1, A_ERRCNT, 0, 0);
      errcnt_model[p] = 0;
    end
    check_errcnt();

    // two errors in one row of one partition
    add_withheld(6, 1, 1, 3);
    add_unexpected(6, 1, 4, 7);
    start_rows(2);
    stop_after_row(6, 2);
    wait_packets(7, 20000);
    wait_stopped();
    check_errcnt();
    check_row_counters();

    // ERRCNT cleared while errors keep coming, one every four cycles through two periods
    for (int period = 1; period <= 2; period++)
      for (int j = 0; j < 64; j++)
        add_unexpected(7, 0, period, 4 * j + 3);
    start_rows(2);
    wait_row_period(7, 1, 40, 10000);
    counted_before = errcnt_model[0];
    reg_access(1, OP_REG_WRITE, A_ERRCNT, 0, status, value);
    counted_after = errcnt_model[0];
    reg_write(TOP, A_CTRL, 0, 0);
    expect_status(status, S_DONE, "ERRCNT write during errors");
    if (value > 1)
      fail($sformatf("ERRCNT written during errors returned %0d, expected 0 or 1", value));
    wait_packets(8, 20000);
    wait_stopped();
    reg_read(1, A_ERRCNT, value);
    if (value < errcnt_model[0] - counted_after || value > errcnt_model[0] - counted_before + 1)
      fail($sformatf("ERRCNT is %0d after its clear, the errors since allow %0d to %0d", value,
                     errcnt_model[0] - counted_after, errcnt_model[0] - counted_before + 1));
    $display("ERRCNT cleared between errors %0d and %0d of %0d, then reads %0d", counted_before, counted_after,
             errcnt_model[0], value);
    errcnt_model[0] = value;
    check_errcnt();

    late_column_errors();
  endtask

  // One column interface error in each part of a row, each in a row and partition of its own. Alternate
  // rows put their errors in partitions 0 and 1 and in 2 and 3, so the next row is clean in that partition
  // and its header flag tells an error flagged late from one flagged on the wrong row.
  task automatic late_case(input int row, input int part, input bit missing, input int period, input int position,
                           input string where);
    string kind;
    kind = missing ? "missing" : "unexpected";
    if (missing)
      add_withheld(row, part, period, position);
    else
      add_unexpected(row, part, period, position);
    error_case[4 * row + part] = $sformatf("%s col_valid %s, expects bit %0d in the header of row %0d only",
                                           kind, where, 32 + part, row);
    $display("case row %0d partition %0d: %s", row, part, error_case[4 * row + part]);
  endtask

  // Rows go on from the earlier col_error rows with the sequencer stopped and the stream idle, so the
  // readout is idle at each row's end and every header and beat can be held to its cycle.
  task automatic late_column_errors();
    localparam int N = 3;
    localparam int ROWS = 8;
    int first;
    int packets_before;
    int errors_before;
    int last_sweep;
    int after_sweep;
    int final_period;
    int sweep_cycles;
    int result_end;
    int value;
    wait_stream_idle(5000);
    exact_beat_cycles = 1;
    load_coefficients(1008, 32);
    first = rows_started;
    packets_before = packets_done;
    errors_before = errcnt_model[3];

    // row layout at N = 3
    last_sweep = 2 * N + 1;
    after_sweep = next_period(last_sweep, N);
    final_period = 2 * N + 3;
    sweep_cycles = period_length(last_sweep, N);
    result_end = LANES == 4 ? 262 : 518;

    // body of the row
    late_case(first, 0, 1, 1, 9, "in word 9 of the first sweep");
    late_case(first, 1, 0, 1, 83, "in cycle P+83 of the first sweep");
    late_case(first + 1, 2, 1, N + 3, 30, "in word 30 of a middle sweep");
    late_case(first + 1, 3, 0, N + 3, 201, "in cycle P+201 of a middle sweep");
    late_case(first + 2, 0, 1, last_sweep, 63, "in the last word of the last sweep");
    late_case(first + 2, 1, 0, last_sweep, sweep_cycles - 1, "in the last cycle of the last sweep");

    // around the partition's last result, S = P+2 of the last sweep
    late_case(first + 3, 2, 0, after_sweep, 2 + result_end - 4 - sweep_cycles,
              $sformatf("in cycle S+%0d, four cycles before the last result", result_end - 4));
    late_case(first + 3, 3, 0, after_sweep, 2 + result_end - 3 - sweep_cycles,
              $sformatf("in cycle S+%0d, three cycles before the last result", result_end - 3));

    // spare periods (with two gain lanes period 2N+2 is the second half of the last sweep)
    if (LANES == 4)
      late_case(first + 4, 0, 0, 2 * N + 2, 131, "in cycle P+131 of spare period 2N+2");
    else
      late_case(first + 4, 0, 0, last_sweep, 256 + 131, "in cycle P+387 of the last sweep, within period 2N+2");
    late_case(first + 4, 1, 0, final_period, 100, "in cycle P+100 of spare period 2N+3");

    // the row's last four cycles, E-3 to E
    late_case(first + 5, 2, 0, final_period, 252, "in cycle E-3");
    late_case(first + 5, 3, 0, final_period, 253, "in cycle E-2");
    late_case(first + 6, 0, 0, final_period, 254, "in cycle E-1");
    late_case(first + 6, 1, 0, final_period, 255, "in cycle E, the last of the row");

    // the first cycle of the next row, and the last cycle of the row after which the sequencer stops
    late_case(first + 7, 2, 0, 0, 0, $sformatf("in cycle P of period 0, right after row %0d ends", first + 6));
    late_case(first + 7, 3, 0, final_period, 255, "in cycle E of the last row before the stop");
    add_unexpected(first + ROWS, 3, 0, 0);
    $display("case row %0d partition 3: unexpected col_valid in cycle E+1 with the sequencer stopped, ignored",
             first + ROWS - 1);

    // ERRCNT of each case, read during the next row while its partitions see no error
    start_rows(N);
    for (int k = 1; k < ROWS; k++) begin
      wait_row_period(first + k, 1, 8, 2 * (2 * N + 4) * 256);
      if (k == ROWS - 1)
        reg_write(TOP, A_CTRL, 0, 0);
      for (int p = 2 * ((k - 1) % 2); p < 2 * ((k - 1) % 2) + 2; p++) begin
        reg_read(p + 1, A_ERRCNT, value);
        if (value != errcnt_model[p])
          fail($sformatf("ERRCNT of partition %0d is %0d, expected %0d after row %0d (%s)", p, value,
                         errcnt_model[p], first + k - 1, error_case[4 * (first + k - 1) + p]));
      end
    end
    wait_packets(packets_before + ROWS, 4 * (2 * N + 4) * 256);
    wait_stopped();
    wait_stream_idle(5000);
    if (errcnt_model[3] - errors_before != 4)
      fail($sformatf("bench: %0d late errors counted in partition 3, the cases make 4",
                     errcnt_model[3] - errors_before));
    check_errcnt();
    check_row_counters();
  endtask

  // One hold of the sink in the middle of a row's packet, then whether the next row was kept.
  task automatic stall_packet(input int row, input int hold, input bit kept);
    int stalls_before;
    for (int k = 0; !(current_row == row && beat_index >= 100); k++) begin
      if (k > 20000)
        give_up($sformatf("row %0d to be part read", row));
      @(posedge clk);
    end
    stalls_before = stall_cycles;
    sink_mode = SINK_HOLD;
    wait_cycles(hold);
    sink_mode = SINK_READY;
    for (int k = 0; !header_cycle.exists(row + 1) && !header_cycle.exists(row + 2); k++) begin
      if (k > 20000)
        give_up($sformatf("a header after row %0d", row));
      @(posedge clk);
    end
    if (stall_cycles - stalls_before != hold)
      fail($sformatf("bench: a hold of %0d cycles stalled %0d beats", hold, stall_cycles - stalls_before));
    if (header_cycle.exists(row + 1) != kept)
      fail($sformatf("after a stall of %0d cycles in row %0d, row %0d was %s", hold, row, row + 1,
                     kept ? "dropped, expected kept" : "kept, expected dropped"));
  endtask

  // a sink stall long enough to drop rows
  task automatic test_backpressure();
    int value;
    watchdog_ns = 1.0e6;
    stream_seed = 32'h0000_0055;
    make_coefficients(0);
    power_on();
    load_coefficients(0, 32);

    // Every row has an error in its last cycle, in partition row mod 4, so a dropped row's flag would
    // show on the next header under a bit of its own.
    for (int row = 0; row < 12; row++)
      add_unexpected(row, row % 4, 7, 255);

    // At N = 2 a row keeps the next one with up to 242 cycles of stall and loses it with 12 beats
    // still owed, that is from 254.
    sink_mode = SINK_READY;
    start_rows(2);
    stall_packet(0, 242, 1);
    stall_packet(1, 254, 0);

    // Random stalls stay well within the 242 cycles, so the drops that follow come from the holds.
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 10;
    for (int k = 0; !(current_row == 3 && beat_index >= 100); k++) begin
      if (k > 20000)
        give_up("row 3 to be half read");
      @(posedge clk);
    end
    sink_mode = SINK_HOLD;
    wait_cycles(3000);
    reg_read(TOP, A_STATUS, value);
    if (!value[4])
      fail($sformatf("STATUS %h: readout not busy with a packet waiting for the sink", value));
    wait_cycles(3600);
    sink_mode = SINK_RANDOM;

    stop_after_row(11, 2);
    sink_mode = SINK_HOLD;
    wait_cycles(20000);
    sink_mode = SINK_RANDOM;
    wait_stopped();
    wait_stream_idle(20000);
    if (drops_total == 0)
      fail("the stall dropped no row");
    check_row_counters();
    check_errcnt();
  endtask

  // Read back a burst to partition 0 from column 0 that was refused at first and written after.
  task automatic split_burst(input logic [31:0] values [$]);
    int status;
    int refused;
    bit written;
    logic [31:0] value;
    refused = 0;
    written = 0;
    foreach (values[k]) begin
      coef_read(0, k, status, value);
      expect_status(status, S_DONE, "coefficient read after the burst");
      if (value == values[k]) begin
        written = 1;
        coef_model[k] = value;
      end else if (value == coef_model[k]) begin
        refused++;
        if (written)
          fail($sformatf("column %0d of the burst refused after an earlier column was written", k));
      end else begin
        fail($sformatf("column %0d holds %h, neither old nor new", k, value));
      end
    end
    if (refused == 0 || !written)
      fail($sformatf("the burst was not split by the end of the row: %0d of %0d refused", refused, values.size()));
    $display("burst across the end of the row: %0d of %0d columns refused", refused, values.size());
    note_refused(1, refused);
  endtask

  // coefficient accesses refused while rows convert and during a core reset
  task automatic test_coef_refuse();
    logic [31:0] values [$];
    logic [31:0] value;
    int status;
    watchdog_ns = 1.2e6;
    stream_seed = 32'h0000_0066;
    make_coefficients(1);
    no_drop_expected = 1;
    sink_mode = SINK_READY;
    power_on();

    // full-rate burst while stopped, wrapping past column 1023
    values = {};
    for (int k = 0; k < 300; k++)
      values.push_back(coef_source[1024 + (900 + k) % 1024]);
    coef_write(1, 900, values, status);
    expect_status(status, S_DONE, "300-column burst");
    load_coefficients(0, 32);
    coef_expect(1, 900);
    coef_expect(1, 1023);
    coef_expect(1, 0);
    coef_expect(1, 175);

    // refused while rows run
    start_rows(2);
    wait_row_period(0, 1, 10, 10000);
    values = {};
    for (int k = 0; k < 16; k++)
      values.push_back(~coef_source[2048 + k]);
    coef_write(2, 0, values, status);
    expect_status(status, S_REFUSED, "coefficient write while a row converts");
    note_refused(3, 16);
    coef_read(2, 3, status, value);
    expect_status(status, S_REFUSED, "coefficient read while a row converts");
    note_refused(3, 1);
    wait_row_period(1, 4, 10, 10000);
    values = {32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888};
    coef_write(0, 5, values, status);
    expect_status(status, S_REFUSED, "coefficient write in a last sweep");
    note_refused(1, 4);
    stop_after_row(2, 2);

    // a burst from the last sweep of the final row past its last result: a refused start, then written
    wait_row_period(2, 5, 100, 10000);
    values = {};
    for (int k = 0; k < 32; k++)
      values.push_back(coef_model[k] ^ 32'h5A5A_0F0F);
    coef_write(0, 0, values, status);
    expect_status(status, S_REFUSED, "burst across the end of the last row");
    split_burst(values);
    wait_packets(3, 20000);
    wait_stopped();
    check_refused_counts();
    for (int k = 0; k < 4; k++)
      coef_expect(2, k);
    for (int k = 5; k < 9; k++)
      coef_expect(0, k);

    // refused during a core reset
    @(posedge ring_clk);
    #10.0;
    assert_core_reset();
    wait_ring_cycles(2);
    values = {32'h0BAD_F00D};
    coef_write(3, 5, values, status);
    expect_status(status, S_REFUSED, "coefficient write during the core reset");
    note_refused(4, 1);
    coef_read(3, 5, status, value);
    expect_status(status, S_REFUSED, "coefficient read during the core reset");
    note_refused(4, 1);
    @(posedge ring_clk);
    #10.0;
    release_core_reset();
    wait_ring_cycles(4);
    coef_expect(3, 5);
    check_refused_counts();

    // the old coefficients are still used
    start_rows(2);
    stop_after_row(1, 2);
    wait_packets(5, 20000);
    wait_stopped();
    check_row_counters();
  endtask

  // memory BIST
  int inject_during_run = 0;

  task automatic run_bist(input logic [19:0] expected_fail);
    int value;
    bit failing;
    failing = expected_fail != 0;
    @(posedge clk);
    #1.0;
    mbist_en = 1;
    if (inject_during_run != 0) begin
      wait_ring_cycles(2);
      reg_write(TOP, A_MBIST_INJECT, inject_during_run, inject_during_run);
      inject_during_run = 0;
      if (mbist_done)
        fail("bench: the injection was written after the run had finished");
    end
    for (int k = 0; !mbist_done; k++) begin
      if (k > 40000)
        give_up("mbist_done");
      @(posedge clk);
    end
    if (mbist_fail != failing)
      fail($sformatf("mbist_fail %b with injection %h", mbist_fail, expected_fail));
    reg_read(TOP, A_STATUS, value);
    if (value[3:1] != {failing, 2'b11})
      fail($sformatf("STATUS %h during a finished BIST run, expected active, done and fail %b", value, failing));
    reg_expect(TOP, A_MBIST_FAIL0, expected_fail[15:0]);
    reg_expect(TOP, A_MBIST_FAIL1, expected_fail[19:16]);
    if (!mbist_done)
      fail("mbist_done fell while mbist_en was high");
    #1.0;
    mbist_en = 0;
    for (int k = 0; mbist_done || mbist_fail; k++) begin
      if (k > 500)
        give_up("mbist_done and mbist_fail to fall");
      @(posedge clk);
    end
    forget_coefficients();
    wait_ring_cycles(4);
  endtask

  task automatic test_bist();
    int status;
    logic [31:0] value;
    logic [31:0] values [$];
    watchdog_ns = 1.5e6;
    stream_seed = 32'h0000_0077;
    make_coefficients(0);
    no_drop_expected = 1;
    sink_mode = SINK_READY;
    power_on();
    load_coefficients(0, 16);

    // a clean run, with coefficient accesses refused while it is active
    @(posedge clk);
    #1.0;
    mbist_en = 1;
    wait_ring_cycles(3);
    values = {32'h0000_4000};
    coef_write(0, 0, values, status);
    expect_status(status, S_REFUSED, "coefficient write during BIST");
    note_refused(1, 1);
    for (int k = 0; !mbist_done; k++) begin
      if (k > 40000)
        give_up("mbist_done");
      @(posedge clk);
    end
    coef_read(3, 0, status, value);
    expect_status(status, S_REFUSED, "coefficient read during BIST");
    note_refused(4, 1);
    mbist_en = 0;
    wait_cycles(300);
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail still high after mbist_en fell");
    run_bist(20'h0);

    // a run cut short gives no mbist_done
    mbist_en = 1;
    for (int k = 0; k < 600; k++) begin
      @(posedge clk);
      if (mbist_done)
        fail("mbist_done before the march could have finished");
    end
    mbist_en = 0;
    for (int k = 0; k < 3000; k++) begin
      @(posedge clk);
      if (mbist_done)
        fail("mbist_done after a run ended early");
    end

    // each macro fails alone
    for (int m = 0; m < 20; m++) begin
      reg_write(TOP, A_MBIST_INJECT, 16'h80 | m, 16'h80 | m);
      run_bist(20'h1 << m);
    end

    // a new injection written during a run waits for the next run
    reg_write(TOP, A_MBIST_INJECT, 'h83, 'h83);
    inject_during_run = 'h87;
    run_bist(20'h1 << 3);
    run_bist(20'h1 << 7);
    reg_write(TOP, A_MBIST_INJECT, 16'h05, 16'h05);
    run_bist(20'h0);
    reg_write(TOP, A_MBIST_INJECT, 0, 0);
    check_refused_counts();

    // rows after the march, with the coefficients loaded again
    load_coefficients(1000, 48);
    coef_expect(2, 1000);
    coef_expect(2, 23);
    start_rows(2);
    stop_after_row(2, 2);
    wait_packets(3, 20000);
    wait_stopped();
    check_row_counters();
  endtask

  // BIST requested while rows run
  task automatic test_bist_busy();
    int status;
    logic [31:0] values [$];
    int packets_before;
    watchdog_ns = 1.2e6;
    stream_seed = 32'h0000_0088;
    make_coefficients(0);
    sink_mode = SINK_READY;
    power_on();
    load_coefficients(0, 16);

    // entry before the last sweep drops the row, whose error in its last cycle is only counted
    add_unexpected(1, 2, 2, 255);
    start_rows(3);
    wait_row_period(1, 2, 60, 20000);
    mbist_en = 1;
    arm_bist_stop();
    wait_ring_cycles(2);
    values = {32'h0000_4000, 32'h0000_4000};
    coef_write(2, 100, values, status);
    expect_status(status, S_REFUSED, "coefficient write with BIST requested");
    note_refused(3, 2);
    for (int k = 0; !mbist_done; k++) begin
      if (k > 60000)
        give_up("mbist_done");
      @(posedge clk);
    end
    if (mbist_fail)
      fail("BIST failed after entry during a row");
    if (row_active)
      fail("rows still running with BIST done");
    reg_write(TOP, A_CTRL, 0, 0);
    mbist_en = 0;
    forget_coefficients();
    wait_cycles(300);
    load_coefficients(0, 16);
    start_rows(3);

    // entry in the last sweep lets the row finish, and BIST waits for its packet
    wait_row_period(2, 7, 60, 20000);
    packets_before = packets_done;
    sink_mode = SINK_HOLD;
    mbist_en = 1;
    arm_bist_stop();
    for (int k = 0; k < 3000; k++) begin
      @(posedge clk);
      if (mbist_done)
        fail("mbist_done while the last row's packet was still waiting");
    end
    sink_mode = SINK_READY;
    for (int k = 0; !mbist_done; k++) begin
      if (k > 60000)
        give_up("mbist_done");
      @(posedge clk);
    end
    if (packets_done != packets_before + 1)
      fail("the row whose last sweep had begun did not finish with its packet");
    if (mbist_fail)
      fail("BIST failed after entry in a last sweep");
    mbist_en = 0;
    forget_coefficients();

    // rows start again by themselves with run still set
    stop_after_row(3, 3);
    wait_packets(packets_before + 2, 30000);
    wait_stopped();
    wait_stream_idle(5000);
    check_row_counters();
    check_refused_counts();
    check_errcnt();
  endtask

  // core reset alone, mid-packet and in a last sweep
  task automatic test_reset_core();
    int status;
    int status2;
    int value;
    int last_row;
    int packets_before;
    logic [31:0] values [$];
    watchdog_ns = 1.2e6;
    stream_seed = 32'h0000_0099;
    make_coefficients(0);
    power_on();
    load_coefficients(0, 32);

    // state that the reset must clear or keep
    reg_write(TOP, A_MBIST_INJECT, 16'h83, 16'h83);
    add_unexpected(0, 0, 1, 21);
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 10;
    start_rows(2);
    wait_row_period(0, 2, 10, 10000);
    values = {32'h0000_4000, 32'h0000_4000, 32'h0000_4000};
    coef_write(1, 0, values, status);
    expect_status(status, S_REFUSED, "coefficient write while a row converts");
    note_refused(2, 3);

    // reset in the middle of row 1's packet, with a partition access in flight
    start_traffic();
    for (int k = 0; !(current_row == 1 && beat_index >= 300); k++) begin
      if (k > 30000)
        give_up("row 1 to be part read");
      @(posedge clk);
    end
    stop_traffic();
    reset_valid_noise = 1;
    reset_during_next_frame(1, 0, 9);
    reg_pair(4, OP_REG_READ, A_ERRCNT, 0, 1, 1, TOP, OP_REG_READ, A_N, 0, 1, status, status2, value);
    wait (!reset_request);
    reset_valid_noise = 0;
    if (second_start != core_release_cycle + 1)
      fail("bench: the probe frame missed the first ring cycle after the core reset");
    if (status != S_DONE && status != S_REFUSED)
      fail($sformatf("access in flight at the core reset: status %0h", status));
    if (!(status2 == S_REFUSED || (status2 == S_DONE && value == 128)))
      fail($sformatf("N read in the first cycle after the core reset: status %0h value %0d", status2, value));
    reg_expect(TOP, A_N, 128);
    check_core_reset_values();
    check_refused_counts();
    if (truncated_packets != 1)
      fail("the packet in progress at the core reset was not cut");

    // the coefficients were kept
    sink_mode = SINK_RANDOM;
    packets_before = packets_done;
    start_rows(2);
    stop_after_row(1, 2);
    wait_packets(packets_before + 2, 20000);
    wait_stopped();
    check_row_counters();

    // reset during a last sweep with the sink stalled
    sink_mode = SINK_HOLD;
    last_row = rows_started + 1;
    start_rows(2);
    wait_row_period(last_row, 5, 100, 10000);
    @(posedge ring_clk);
    #10.0;
    pulse_resets(1, 0);
    sink_mode = SINK_READY;
    wait_ring_cycles(4);
    check_core_reset_values();
    packets_before = packets_done;
    start_rows(2);
    stop_after_row(1, 2);
    wait_packets(packets_before + 2, 20000);
    wait_stopped();
    check_row_counters();
  endtask

  // ring reset alone while rows convert
  task automatic test_reset_ring();
    int status;
    int status2;
    int value;
    logic [31:0] values [$];
    watchdog_ns = 1.2e6;
    stream_seed = 32'h0000_00AA;
    make_coefficients(0);
    no_drop_expected = 1;
    sink_mode = SINK_READY;
    power_on();
    load_coefficients(0, 32);

    reg_write(TOP, A_MBIST_INJECT, 16'h02, 16'h02);
    start_rows(2);
    wait_row_period(0, 1, 10, 10000);
    values = {32'h0000_4000};
    coef_write(3, 9, values, status);
    expect_status(status, S_REFUSED, "coefficient write while a row converts");
    note_refused(4, 1);

    // reset with a write in flight; a frame in the first cycle after it is ignored
    wait_row_period(1, 2, 10, 10000);
    reset_during_next_frame(0, 1, 9);
    reg_pair(TOP, OP_REG_WRITE, A_N, 2, 2, 1, TOP, OP_REG_WRITE, A_MBIST_INJECT, 'h85, 0, status, status2, value);
    wait (!reset_request);
    if (second_start != ring_release_cycle + 1)
      fail("bench: the probe frame missed the first ring cycle after the ring reset");
    reg_expect(TOP, A_MBIST_INJECT, 'h02);
    reg_expect(TOP, A_N, 2);
    reg_expect(TOP, A_CTRL, 1);
    check_refused_counts();

    // reset with a partition read in flight; a frame three edges after the first cycle is served
    wait_row_period(3, 1, 10, 10000);
    reset_during_next_frame(0, 1, 9);
    reg_pair(3, OP_REG_READ, A_ERRCNT, 0, 2, 4, TOP, OP_REG_WRITE, A_MBIST_INJECT, 'h83, 1, status, status2, value);
    wait (!reset_request);
    if (second_start != ring_release_cycle + 4)
      fail("bench: the probe frame missed the fourth ring cycle after the ring reset");
    expect_status(status2, S_DONE, "write three edges after the ring reset");
    reg_expect(TOP, A_MBIST_INJECT, 'h83);
    check_refused_counts();

    // conversion went on
    stop_after_row(5, 2);
    wait_packets(6, 20000);
    wait_stopped();
    check_row_counters();
    check_errcnt();
    coef_expect(3, 9);
  endtask

  // both resets from a random start state
  task automatic test_reset_both();
    int status;
    int status2;
    int value;
    int packets_before;
    logic [31:0] values [$];
    watchdog_ns = 1.5e6;
    stream_seed = 32'h0000_BB00 ^ seed;
    make_coefficients(1);
    power_on();
    load_coefficients(0, 16);

    for (int round = 0; round < 3; round++) begin
      int n;
      int inject;
      int first_row;
      n = random_range(2, 4);
      inject = 16'h80 | random_below(20);
      reg_write(TOP, A_N, n, n);
      reg_write(TOP, A_MBIST_INJECT, inject, inject);
      sink_mode = SINK_RANDOM;
      sink_stall_percent = random_range(0, 70);
      first_row = rows_started;
      add_unexpected(first_row, random_below(4), 1, 4 * random_below(60) + 3);
      reg_write(TOP, A_CTRL, 1, 1);
      wait_row_period(first_row, 2, 0, 10000);
      values = {coef_source[random_below(4096)]};
      coef_write(2, random_below(1024), values, status);
      expect_status(status, S_REFUSED, "coefficient write while a row converts");
      note_refused(3, 1);
      wait_cycles(random_range(100, (2 * n + 4) * 512));

      // resets in three orders, each held for the minimum, and a frame in the first ring cycle after
      reset_during_next_frame(1, 1, 9, round % 3);
      reg_pair(1 + random_below(4), OP_REG_READ, A_ERRCNT, 0, 2, round % 3 == 1 ? 2 : 1,
               TOP, OP_REG_WRITE, A_MBIST_INJECT, 'h81, 0, status, status2, value);
      wait (!reset_request);
      if (second_start != ring_release_cycle + 1)
        fail("bench: the probe frame missed the first ring cycle after the ring reset");
      wait_ring_cycles(4);
      check_core_reset_values();
      check_refused_counts();
      coef_expect(0, 0);
      coef_expect(3, 15);

      // and the design converts again
      sink_mode = SINK_RANDOM;
      packets_before = packets_done;
      start_rows(2);
      stop_after_row(0, 2);
      wait_packets(packets_before + 1, 20000);
      wait_stopped();
      check_row_counters();
    end
  endtask

  // each reset asserted in every ring cycle of a register write, a coefficient write and a coefficient read
  task automatic test_reset_handshake();
    int status;
    int value;
    int previous;
    int outcomes [3] = '{0, 0, 0};
    logic [31:0] coefficient;
    logic [31:0] old_coefficient;
    logic [31:0] values [$];
    watchdog_ns = 2.0e6;
    stream_seed = 32'h0000_00CC;
    make_coefficients(0);
    sink_mode = SINK_READY;
    power_on();
    load_coefficients(0, 16);
    reg_write(TOP, A_N, 5, 5);

    for (int kind = 0; kind < 2; kind++) begin
      bit core;
      bit ring;
      core = kind == 0;
      ring = kind == 1;

      // register write of N
      for (int at = 0; at < 28; at++) begin
        int written;
        written = 10 + at;
        previous = n_reg;
        reset_during_next_frame(core, ring, at);
        reg_access(TOP, OP_REG_WRITE, A_N, written, status, value, core ? 1 : 2);
        wait (!reset_request);
        wait_ring_cycles(4);
        if (status != -1 && status != S_DONE && status != S_REFUSED)
          fail($sformatf("N write with a reset at cycle %0d: status %0h", at, status));

        // A reset that comes after the answer must not reach the response bytes still on their way.
        if (status == S_DONE && value != written)
          fail($sformatf("N write of %0d done with a reset at cycle %0d answered %0d", written, at, value));

        reg_read(TOP, A_N, value);
        if (value != written && value != (core ? 128 : previous))
          fail($sformatf("N is %0d after a reset at cycle %0d of its write of %0d", value, at, written));
        if (ring && status == S_DONE && value != written)
          fail($sformatf("N write reported done but N is %0d (reset at cycle %0d)", value, at));
        if (ring && at == 0 && (status != -1 || value != previous))
          fail($sformatf("N write lost in a ring reset at its first byte: status %0h, N %0d", status, value));
        if (at >= 26 && status != S_DONE)
          fail($sformatf("N write finished before the reset at cycle %0d: status %0h", at, status));
        n_reg = value;
        outcomes[status == S_DONE ? 0 : status == S_REFUSED ? 1 : 2]++;
        reg_expect(TOP, A_CTRL, 0);
        reg_expect(2, A_ERRCNT, 0);
        coef_expect(1, 6);
        if (value != 5)
          reg_write(TOP, A_N, 5, 5);
      end
      $display("%s reset across an N write: %0d done, %0d refused, %0d lost", core ? "core" : "ring",
               outcomes[0], outcomes[1], outcomes[2]);
      outcomes = '{0, 0, 0};
      check_refused_counts();

      // single-column coefficient write
      for (int at = 0; at < 28; at++) begin
        logic [31:0] read_back;
        int written_status;
        old_coefficient = coef_model[1024 + 6];
        coefficient = {16'(at * 37), 16'h4000 + 16'(at)};
        values = {coefficient};
        reset_during_next_frame(core, ring, at);
        coef_write(1, 6, values, status, core ? 1 : 2);
        wait (!reset_request);
        wait_ring_cycles(4);
        if (status != -1 && status != S_DONE && status != S_REFUSED)
          fail($sformatf("coefficient write with a reset at cycle %0d: status %0h", at, status));
        if (status == S_REFUSED)
          note_refused(2, 1);
        written_status = status;
        outcomes[status == S_DONE ? 0 : status == S_REFUSED ? 1 : 2]++;
        coef_read(1, 6, status, read_back);
        expect_status(status, S_DONE, "coefficient read after a reset");
        if (read_back != coefficient && read_back != old_coefficient)
          fail($sformatf("column 6 holds %h after a reset at cycle %0d of its write", read_back, at));
        if (ring && at == 0 && read_back != old_coefficient)
          fail("coefficient write took effect although a ring reset caught its first byte");
        if (at >= 27 && (written_status != S_DONE || read_back != coefficient))
          fail($sformatf("coefficient write finished before the reset at cycle %0d: status %0h, column 6 %h",
                         at, written_status, read_back));
        coef_model[1024 + 6] = read_back;
        coef_expect(1, 5);
        coef_expect(1, 7);
      end
      $display("%s reset across a coefficient write: %0d done, %0d refused, %0d lost", core ? "core" : "ring",
               outcomes[0], outcomes[1], outcomes[2]);
      outcomes = '{0, 0, 0};
      check_refused_counts();

      // Coefficient read. Around the core access the reset moves in 3 ns steps, because the read
      // waits there for its capture for only two core cycles.
      for (int step = 0; step < 28 + 4 * 15; step++) begin
        logic [31:0] read_back;
        int column;
        int at;
        at = step < 28 ? step : 9 + (step - 28) / 15;
        request_delay = step < 28 ? 12.0 : 3.0 * ((step - 28) % 15) + 4.0;
        column = step % 3 == 0 ? 6 : step % 3 == 1 ? 5 : 7;
        reset_during_next_frame(core, ring, at);
        coef_read(1, column, status, read_back, core ? 1 : 2);
        wait (!reset_request);
        wait_ring_cycles(4);
        if (status != -1 && status != S_DONE && status != S_REFUSED)
          fail($sformatf("coefficient read with a reset %0.0f ns into cycle %0d: status %0h", request_delay, at,
                         status));
        if (status == S_REFUSED)
          note_refused(2, 1);
        if (status == S_DONE && read_back != coef_model[1024 + column])
          fail($sformatf("column %0d read done with a reset %0.0f ns into cycle %0d: %h, expected %h", column,
                         request_delay, at, read_back, coef_model[1024 + column]));
        if (at >= 27 && status != S_DONE)
          fail($sformatf("coefficient read finished before the reset at cycle %0d: status %0h", at, status));
        outcomes[status == S_DONE ? 0 : status == S_REFUSED ? 1 : 2]++;
        coef_expect(1, column);
        reg_expect(2, A_ERRCNT, 0);
      end
      request_delay = 12.0;
      $display("%s reset across a coefficient read: %0d done, %0d refused, %0d lost", core ? "core" : "ring",
               outcomes[0], outcomes[1], outcomes[2]);
      outcomes = '{0, 0, 0};
      check_refused_counts();
    end
    reg_expect(TOP, A_N, 5);
  endtask
