// Munnar-CDEC partition: 1,024 columns, their accumulators and coefficients

module cdec_part #(
  parameter int GAIN_LANES = cdec_pkg::GAIN_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        seq_sweep,
  input  logic [7:0]  seq_weight,
  input  logic        seq_accumulate,
  input  logic        seq_clear,
  input  logic        seq_subtract,
  input  logic        seq_last,
  input  logic        seq_modreset,
  input  logic        seq_phase,
  input  logic        seq_busy,

  output logic [63:0] res_data,
  output logic        res_error,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        mbist_en,
  input  logic        mbist_cmd_valid,
  input  logic        mbist_cmd_write,
  input  logic [7:0]  mbist_cmd_addr,
  input  logic        mbist_cmd_data,
  input  logic [3:0]  mbist_cmd_inject,
  output logic [3:0]  mbist_fail,

  input  logic [15:0] col_bits,
  input  logic        col_valid,
  output logic        col_req,
  output logic        col_start,
  output logic        col_phase,
  output logic        col_reset,

  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // Reset synchronizers
  logic core_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_n;
  logic ring_reset_core_n;

  cdec_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  cdec_reset_sync u_core_reset_ring (
    .clk        (ring_clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_ring_n)
  );

  cdec_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n_async(ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  cdec_reset_sync u_ring_reset_core (
    .clk        (clk),
    .rst_n_async(ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_core_n)
  );

  // Sweep controller
  logic        busy;
  logic        bist_active;
  logic        col_start_next;
  logic        col_req_next;
  logic        col_reset_next;
  logic        col_phase_next;
  logic        col_window_next;
  logic        row_start;
  logic        acc_read;
  logic [7:0]  acc_read_addr;
  logic        acc_write;
  logic [7:0]  acc_write_addr;
  logic [1:0]  acc_group;
  logic [15:0] acc_weight;
  logic        acc_clear;
  logic        sweep_coef_read;
  logic [7:0]  sweep_coef_addr;
  logic        coef_odd;
  logic        gain_odd;
  logic        result_load_even;
  logic        result_load_odd;
  logic        acc_read_clock_enable;
  logic        acc_write_clock_enable;
  logic        gain_clock_enable;

  cdec_sweep_ctrl #(
    .GAIN_LANES(GAIN_LANES)
  ) u_sweep_ctrl (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .seq_sweep             (seq_sweep),
    .seq_weight            (seq_weight),
    .seq_accumulate        (seq_accumulate),
    .seq_clear             (seq_clear),
    .seq_subtract          (seq_subtract),
    .seq_last              (seq_last),
    .seq_modreset          (seq_modreset),
    .seq_phase             (seq_phase),
    .seq_busy              (seq_busy),
    .bist_active           (bist_active),
    .busy                  (busy),
    .col_start_next        (col_start_next),
    .col_req_next          (col_req_next),
    .col_reset_next        (col_reset_next),
    .col_phase_next        (col_phase_next),
    .col_window_next       (col_window_next),
    .row_start             (row_start),
    .acc_read              (acc_read),
    .acc_read_addr         (acc_read_addr),
    .acc_write             (acc_write),
    .acc_write_addr        (acc_write_addr),
    .acc_group             (acc_group),
    .acc_weight            (acc_weight),
    .acc_clear             (acc_clear),
    .coef_read_next        (sweep_coef_read),
    .coef_addr_next        (sweep_coef_addr),
    .coef_odd              (coef_odd),
    .gain_odd              (gain_odd),
    .result_load_even      (result_load_even),
    .result_load_odd       (result_load_odd),
    .acc_read_clock_enable (acc_read_clock_enable),
    .acc_write_clock_enable(acc_write_clock_enable),
    .gain_clock_enable     (gain_clock_enable)
  );

  // Column interface
  logic [15:0] word;
  logic        col_error;
  logic        row_error;

  cdec_col_if u_col_if (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .col_bits       (col_bits),
    .col_valid      (col_valid),
    .col_req        (col_req),
    .col_start      (col_start),
    .col_phase      (col_phase),
    .col_reset      (col_reset),
    .col_start_next (col_start_next),
    .col_req_next   (col_req_next),
    .col_reset_next (col_reset_next),
    .col_phase_next (col_phase_next),
    .col_window_next(col_window_next),
    .row_start      (row_start),
    .word           (word),
    .col_error      (col_error),
    .row_error      (row_error)
  );

  // Clock gates, one per macro port, the gain lanes and the collar
  logic [1:0] coef_clock_enable;
  logic       collar_clock_enable;
  logic       acc_read_clk0;
  logic       acc_read_clk1;
  logic       acc_write_clk0;
  logic       acc_write_clk1;
  logic       coef_clk0;
  logic       coef_clk1;
  logic       gain_clk;
  logic       collar_clk;

  cdec_clock_gate u_gate_acc_read0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (acc_read_clock_enable),
    .test_enable(test_mode),
    .gclk       (acc_read_clk0)
  );

  cdec_clock_gate u_gate_acc_read1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (acc_read_clock_enable),
    .test_enable(test_mode),
    .gclk       (acc_read_clk1)
  );

  cdec_clock_gate u_gate_acc_write0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (acc_write_clock_enable),
    .test_enable(test_mode),
    .gclk       (acc_write_clk0)
  );

  cdec_clock_gate u_gate_acc_write1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (acc_write_clock_enable),
    .test_enable(test_mode),
    .gclk       (acc_write_clk1)
  );

  cdec_clock_gate u_gate_coef0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (coef_clock_enable[0]),
    .test_enable(test_mode),
    .gclk       (coef_clk0)
  );

  cdec_clock_gate u_gate_coef1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (coef_clock_enable[1]),
    .test_enable(test_mode),
    .gclk       (coef_clk1)
  );

  cdec_clock_gate u_gate_gain (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (gain_clock_enable),
    .test_enable(test_mode),
    .gclk       (gain_clk)
  );

  cdec_clock_gate u_gate_collar (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .enable     (collar_clock_enable),
    .test_enable(test_mode),
    .gclk       (collar_clk)
  );

  // BIST collar
  logic [31:0] acc_word0;
  logic [31:0] acc_word1;
  logic [63:0] coef_word0;
  logic [63:0] coef_word1;
  logic        bist_en;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_read;
  logic        bist_write;
  logic        bist_access;

  cdec_bist_collar u_bist_collar (
    .clk             (clk),
    .gclk            (collar_clk),
    .rst_n           (core_reset_n),
    .mbist_en        (mbist_en),
    .mbist_cmd_valid (mbist_cmd_valid),
    .mbist_cmd_write (mbist_cmd_write),
    .mbist_cmd_addr  (mbist_cmd_addr),
    .mbist_cmd_data  (mbist_cmd_data),
    .mbist_cmd_inject(mbist_cmd_inject),
    .mbist_fail      (mbist_fail),
    .acc_word0       (acc_word0),
    .acc_word1       (acc_word1),
    .coef_word0      (coef_word0),
    .coef_word1      (coef_word1),
    .bist_en         (bist_en),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_access     (bist_access),
    .bist_active     (bist_active),
    .clock_enable    (collar_clock_enable)
  );

  // Accumulator memories, port A reads and port B writes back
  logic [31:0] acc_dout0;
  logic [31:0] acc_dout1;
  logic [63:0] sum;

  /* verilator lint_off PINCONNECTEMPTY */
  cdec_sram_2p_256x32 u_acc_mem0 (
    .a_clk      (acc_read_clk0),
    .a_men      (acc_read),
    .a_wen      (1'b0),
    .a_ren      (acc_read),
    .a_addr     (acc_read_addr),
    .a_din      (32'h0000_0000),
    .a_bm       (32'h0000_0000),
    .a_dout     (acc_dout0),
    .a_bist_en  (bist_en),
    .a_bist_men (bist_read),
    .a_bist_wen (1'b0),
    .a_bist_ren (bist_read),
    .a_bist_addr(bist_addr),
    .a_bist_din (32'h0000_0000),
    .a_bist_bm  (32'h0000_0000),
    .b_clk      (acc_write_clk0),
    .b_men      (acc_write),
    .b_wen      (acc_write),
    .b_ren      (1'b0),
    .b_addr     (acc_write_addr),
    .b_din      (sum[31:0]),
    .b_bm       (32'hFFFF_FFFF),
    .b_dout     (),
    .b_bist_en  (bist_en),
    .b_bist_men (bist_write),
    .b_bist_wen (bist_write),
    .b_bist_ren (1'b0),
    .b_bist_addr(bist_addr),
    .b_bist_din ({32{bist_data}}),
    .b_bist_bm  (32'hFFFF_FFFF)
  );

  cdec_sram_2p_256x32 u_acc_mem1 (
    .a_clk      (acc_read_clk1),
    .a_men      (acc_read),
    .a_wen      (1'b0),
    .a_ren      (acc_read),
    .a_addr     (acc_read_addr),
    .a_din      (32'h0000_0000),
    .a_bm       (32'h0000_0000),
    .a_dout     (acc_dout1),
    .a_bist_en  (bist_en),
    .a_bist_men (bist_read),
    .a_bist_wen (1'b0),
    .a_bist_ren (bist_read),
    .a_bist_addr(bist_addr),
    .a_bist_din (32'h0000_0000),
    .a_bist_bm  (32'h0000_0000),
    .b_clk      (acc_write_clk1),
    .b_men      (acc_write),
    .b_wen      (acc_write),
    .b_ren      (1'b0),
    .b_addr     (acc_write_addr),
    .b_din      (sum[63:32]),
    .b_bm       (32'hFFFF_FFFF),
    .b_dout     (),
    .b_bist_en  (bist_en),
    .b_bist_men (bist_write),
    .b_bist_wen (bist_write),
    .b_bist_ren (1'b0),
    .b_bist_addr(bist_addr),
    .b_bist_din ({32{bist_data}}),
    .b_bist_bm  (32'hFFFF_FFFF)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Accumulate lanes
  cdec_acc_lane u_acc_lane (
    .clk      (clk),
    .read_clk0(acc_read_clk0),
    .read_clk1(acc_read_clk1),
    .dout0    (acc_dout0),
    .dout1    (acc_dout1),
    .word     (word),
    .group    (acc_group),
    .weight   (acc_weight),
    .clear    (acc_clear),
    .stored0  (acc_word0),
    .stored1  (acc_word1),
    .sum      (sum)
  );

  // Ring node and its core side
  logic        core_req;
  logic [2:0]  core_op;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;

  cdec_ring_node #(
    .NODE_ID (cdec_pkg::PART_NODE_ID),
    .HAS_COEF(1'b1)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .core_req         (core_req),
    .core_op          (core_op),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_status      (core_status),
    .core_rdata       (core_rdata)
  );

  logic [1:0]  coef_men;
  logic [1:0]  coef_wen;
  logic        coef_ren;
  logic [7:0]  coef_addr;
  logic [31:0] coef_din;
  logic        coef_mask_low;
  logic        coef_mask_high;
  logic [63:0] coef_dout0;
  logic [63:0] coef_dout1;

  cdec_part_regs u_part_regs (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .coef_clk0        (coef_clk0),
    .coef_clk1        (coef_clk1),
    .core_req         (core_req),
    .core_op          (core_op),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_status      (core_status),
    .core_rdata       (core_rdata),
    .seq_busy         (busy),
    .bist_active      (bist_active),
    .col_error        (col_error),
    .sweep_coef_read  (sweep_coef_read),
    .sweep_coef_addr  (sweep_coef_addr),
    .coef_men         (coef_men),
    .coef_wen         (coef_wen),
    .coef_ren         (coef_ren),
    .coef_addr        (coef_addr),
    .coef_din         (coef_din),
    .coef_mask_low    (coef_mask_low),
    .coef_mask_high   (coef_mask_high),
    .coef_dout0       (coef_dout0),
    .coef_dout1       (coef_dout1),
    .coef_word0       (coef_word0),
    .coef_word1       (coef_word1),
    .coef_clock_enable(coef_clock_enable)
  );

  // Coefficient memories, word a of memory m holds {offset, gain} of columns 4a+2m and 4a+2m+1
  logic [63:0] coef_mask;

  assign coef_mask = {{32{coef_mask_high}}, {32{coef_mask_low}}};

  cdec_sram_1p_256x64 u_coef_mem0 (
    .clk      (coef_clk0),
    .men      (coef_men[0]),
    .wen      (coef_wen[0]),
    .ren      (coef_ren),
    .addr     (coef_addr),
    .din      ({coef_din, coef_din}),
    .bm       (coef_mask),
    .dout     (coef_dout0),
    .bist_en  (bist_en),
    .bist_men (bist_access),
    .bist_wen (bist_write),
    .bist_ren (bist_read),
    .bist_addr(bist_addr),
    .bist_din ({64{bist_data}}),
    .bist_bm  ({64{1'b1}})
  );

  cdec_sram_1p_256x64 u_coef_mem1 (
    .clk      (coef_clk1),
    .men      (coef_men[1]),
    .wen      (coef_wen[1]),
    .ren      (coef_ren),
    .addr     (coef_addr),
    .din      ({coef_din, coef_din}),
    .bm       (coef_mask),
    .dout     (coef_dout1),
    .bist_en  (bist_en),
    .bist_men (bist_access),
    .bist_wen (bist_write),
    .bist_ren (bist_read),
    .bist_addr(bist_addr),
    .bist_din ({64{bist_data}}),
    .bist_bm  ({64{1'b1}})
  );

  // Gain lanes and result register
  logic [16*GAIN_LANES-1:0] result;

  cdec_gain_lane #(
    .GAIN_LANES(GAIN_LANES)
  ) u_gain_lane (
    .gclk    (gain_clk),
    .sum     (sum),
    .coef0   (coef_word0),
    .coef1   (coef_word1),
    .coef_odd(coef_odd),
    .odd     (gain_odd),
    .result  (result)
  );

  cdec_result_reg #(
    .GAIN_LANES(GAIN_LANES)
  ) u_result_reg (
    .gclk     (gain_clk),
    .rst_n    (core_reset_n),
    .result   (result),
    .load_even(result_load_even),
    .load_odd (result_load_odd),
    .row_error(row_error),
    .res_data (res_data),
    .res_error(res_error)
  );

endmodule
