// Functional side of one line buffer: result writes, readout reads, macro clock gate and read capture
//
// The result register takes res_data every cycle and feeds DIN. A window strobe from the broadcast starts 256
// writes at consecutive addresses, one a cycle with four gain lanes and one every second cycle with two, so
// word a is written at S+8+a (S+9+2a). Reads arrive from the readout already timed, and DOUT is captured at
// the macro with no logic in between.
module cdec_linebuf_ctrl
  import cdec_pkg::GAIN_LANES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        window_start,
  input  logic [63:0] res_data,
  input  logic        res_error,
  output logic        row_error,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        bist_clock,
  output logic        macro_clk,
  output logic        macro_men,
  output logic        macro_wen,
  output logic        macro_ren,
  output logic [7:0]  macro_addr,
  output logic [63:0] macro_din,
  input  logic [63:0] macro_dout
);

  logic       writing;
  logic       write_gap;
  logic [7:0] write_addr;
  logic       load_write;
  logic       result_error;
  logic       clock_enable;

  assign load_write = window_start || (writing && !write_gap);

  // Result register
  always_ff @(posedge clk) begin
    macro_din <= res_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_error <= 1'b0;
    end else begin
      result_error <= res_error;
    end
  end

  // Write window. The address wraps to 0 after word 255, ready for the next window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      write_gap  <= 1'b0;
      write_addr <= 8'd0;
    end else begin
      if (window_start) begin
        writing <= 1'b1;
      end else if (load_write && (write_addr == 8'd255)) begin
        writing <= 1'b0;
      end
      if (load_write) begin
        write_addr <= write_addr + 8'd1;
      end
      write_gap <= (GAIN_LANES == 2) && load_write;
    end
  end

  // Row error, over the cycles that are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_error <= 1'b0;
    end else if (window_start) begin
      row_error <= 1'b0;
    end else if (macro_wen && result_error) begin
      row_error <= 1'b1;
    end
  end

  // Macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men    <= 1'b0;
      macro_wen    <= 1'b0;
      macro_ren    <= 1'b0;
      macro_addr   <= 8'd0;
      clock_enable <= 1'b0;
    end else begin
      macro_men    <= load_write || read_enable;
      macro_wen    <= load_write;
      macro_ren    <= read_enable;
      clock_enable <= load_write || read_enable || bist_clock;
      if (load_write) begin
        macro_addr <= write_addr;
      end else if (read_enable) begin
        macro_addr <= read_addr;
      end
    end
  end

  cdec_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (macro_clk)
  );

  // Read capture
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
