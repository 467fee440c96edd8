// Four-state run of cdec_top from reset: no control output may be unknown
`timescale 1ns/1ps

module xprop_tb;

  parameter real CLK_PERIOD = 7.1428;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int  ROW_N = 2;

  logic        clk = 0;
  logic        rst_n = 1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [63:0] col_bits = '0;
  logic [3:0]  col_valid = '0;
  logic [3:0]  col_req;
  logic [3:0]  col_start;
  logic [3:0]  col_phase;
  logic [3:0]  col_reset;
  logic        ring_clk = 0;
  logic        ring_rst_n = 1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        mbist_en = 0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  cdec_top dut (.*);

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  // The ring clock starts 3.3 ns late, so its edges do not meet the core clock's
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Judging
  bit     judging = 0;
  int     failures = 0;
  longint core_cycles = 0;
  longint ring_cycles = 0;
  int     headers = 0;
  int     beats = 0;
  int     last_beats = 0;

  task automatic unknown(input string name, input logic [63:0] value);
    failures++;
    if (failures <= 20)
      $display("%0.1f ns: %s is %h", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    if (judging) begin
      core_cycles++;
      if ($isunknown(col_req)) unknown("col_req", col_req);
      if ($isunknown(col_start)) unknown("col_start", col_start);
      if ($isunknown(col_phase)) unknown("col_phase", col_phase);
      if ($isunknown(col_reset)) unknown("col_reset", col_reset);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", m_axis_tuser);
      if ($isunknown(mbist_done)) unknown("mbist_done", mbist_done);
      if ($isunknown(mbist_fail)) unknown("mbist_fail", mbist_fail);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);

      // A header does not depend on memory contents, so it must be known as well
      if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1 && $isunknown(m_axis_tdata))
        unknown("m_axis_tdata of a header", m_axis_tdata);
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats++;
        if (m_axis_tuser === 1'b1)
          headers++;
        if (m_axis_tlast === 1'b1)
          last_beats++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (judging) begin
      ring_cycles++;
      if ($isunknown(ring_out_frame)) unknown("ring_out_frame", ring_out_frame);
      if (ring_out_frame === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data in a frame", ring_out_data);
    end
  end

  // Column array, each word two cycles after its request
  logic [3:0] request_1 = '0;
  logic [3:0] request_2 = '0;
  logic [31:0] noise = 32'h1234_5678;

  always @(negedge clk) begin
    request_2 <= request_1;
    request_1 <= $isunknown(col_req) ? 4'd0 : col_req;
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    col_valid <= request_2;
    col_bits <= {2{noise}};
  end

  // Ring frames, bytes driven on the falling edge
  logic [7:0] response [13];

  task automatic register_access(input logic [3:0] op, input logic [3:0] node, input logic [7:0] address,
                                 input logic [15:0] value, output logic [7:0] status, output logic [15:0] result);
    logic [7:0] frame [13];
    frame[0] = {op, node};
    frame[1] = address;
    frame[2] = value[7:0];
    frame[3] = value[15:8];
    for (int k = 4; k < 13; k++)
      frame[k] = 8'h00;
    fork
      begin
        for (int k = 0; k < 13; k++) begin
          @(negedge ring_clk);
          ring_in_frame = 1;
          ring_in_data = frame[k];
        end
        @(negedge ring_clk);
        ring_in_frame = 0;
        ring_in_data = 8'h00;
      end
      begin
        @(posedge ring_clk);
        while (ring_out_frame !== 1'b1)
          @(posedge ring_clk);
        for (int k = 0; k < 13; k++) begin
          response[k] = ring_out_data;
          @(posedge ring_clk);
        end
      end
    join
    status = response[12];
    result = {response[11], response[10]};
  endtask

  task automatic register_write(input logic [3:0] node, input logic [7:0] address, input logic [15:0] value);
    logic [7:0] status;
    logic [15:0] result;
    register_access(4'd1, node, address, value, status, result);
    if (status !== 8'h01) begin
      $display("write of %h to node %0d address %h answered status %h", value, node, address, status);
      failures++;
    end
  endtask

  // Sequence
  initial begin
    logic [7:0] status;
    logic [15:0] result;

    #1.0;
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    ring_rst_n = 1;
    @(posedge clk);
    judging = 1;

    // A register read on the ring, then a short row
    repeat (4) @(posedge ring_clk);
    register_access(4'd2, 4'd0, 8'h00, 16'h0000, status, result);
    if (status !== 8'h01 || result !== 16'hCD00) begin
      $display("ID read answered status %h value %h", status, result);
      failures++;
    end
    register_write(4'd0, 8'h02, ROW_N);
    register_write(4'd0, 8'h01, 16'h0001);

    fork
      wait (last_beats > 0);
      #60000;
    join_any
    if (last_beats == 0) begin
      $display("the row at N = %0d did not reach its last beat", ROW_N);
      failures++;
    end
    register_write(4'd0, 8'h01, 16'h0000);
    repeat (100) @(posedge clk);

    if (failures == 0)
      $display("XPROP PASS: %0d core and %0d ring cycles, %0d beats, %0d header", core_cycles, ring_cycles,
               beats, headers);
    else
      $display("XPROP FAIL: %0d unknown or wrong values in %0d core cycles", failures, core_cycles);
    $finish;
  end

endmodule
