// BIST collar of one line buffer
//
// The collar drives the macro's BIST pins from its own flops and compares the captured DOUT against the solid
// background of each read. BIST_EN follows mbist_en two cycles late in both directions, and the collar's and
// the macro's clocks run one cycle past it, so the macro sees a clocked idle cycle on either side of every
// BIST_EN change as its datasheet asks.
module cdec_linebuf_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        mbist_en,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_addr,
  input  logic        cmd_data,
  input  logic        cmd_inject,
  output logic        fail,

  output logic        macro_clock,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_din,
  input  logic [63:0] read_data
);

  logic       gclk;
  logic       entry;
  logic       start;
  logic       tail;
  logic [1:0] compare_valid;
  logic [1:0] compare_data;
  logic       mismatch;

  assign macro_clock = mbist_en || entry || bist_en || tail;

  cdec_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (macro_clock),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  assign start = mbist_en && !entry;

  // BIST_EN sequence
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry   <= 1'b0;
      bist_en <= 1'b0;
      tail    <= 1'b0;
    end else begin
      entry   <= mbist_en;
      bist_en <= entry;
      tail    <= bist_en;
    end
  end

  // Macro BIST pins. The controller sends commands only well inside the BIST_EN window, and the macro
  // ignores them outside it anyway.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= 8'd0;
      bist_din  <= 1'b0;
    end else begin
      bist_men  <= cmd_valid;
      bist_wen  <= cmd_valid && cmd_write;
      bist_ren  <= cmd_valid && !cmd_write;
      bist_addr <= cmd_addr;
      bist_din  <= cmd_data;
    end
  end

  // Compare, two cycles after the read: DOUT, then its capture flop. The compare pipe is flushed with the
  // fail bit as the collar takes the macro, because the clear lasts one cycle and anything left in the
  // two-deep pipe would set the fail bit again right after it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 2'd0;
      compare_data  <= 2'd0;
    end else if (start) begin
      compare_valid <= 2'd0;
    end else begin
      compare_valid <= {compare_valid[0], bist_ren};
      compare_data  <= {compare_data[0], bist_din ^ cmd_inject};
    end
  end

  assign mismatch = (read_data != {64{compare_data[1]}});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (compare_valid[1] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
