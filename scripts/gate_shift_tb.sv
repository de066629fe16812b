// =============================================================================
// gate_shift_tb.sv : clock gate test enables in shift mode
// =============================================================================

`timescale 1ns/1ps

module gate_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  RESET_CYCLES    = 8;
  localparam int  SHIFT_CYCLES    = 200;

  // ---------------------------------------------------------------------------
  // Design with both clocks at the shift frequency
  // ---------------------------------------------------------------------------
  logic        pix_clk;
  logic        rx_clk;
  logic        pix_rst_n;
  logic        rx_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [47:0] out_tdata;
  logic        out_tvalid;
  logic [4:0]  out_tuser;
  logic        out_tlast;
  logic [15:0] scan_out;

  ouse_hrc dut (
    .pix_clk    (pix_clk),
    .rx_clk     (rx_clk),
    .pix_rst_n  (pix_rst_n),
    .rx_rst_n   (rx_rst_n),
    .in_tdata   (48'd0),
    .in_tvalid  (1'b0),
    .in_tuser   (2'd0),
    .in_tlast   (1'b0),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    pix_clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  // The receiver clock runs a quarter period apart
  initial begin
    rx_clk = 1'b0;
    #(SHIFT_PERIOD_NS / 4.0);
    forever #(SHIFT_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // +test_mode=0 leaves test_mode low while scan_en is high, a state of no
  // mode, in which the gates of the power measures keep their test enables
  // low and the clock gate model must report each of them.
  initial begin
    int mode;
    if (!$value$plusargs("test_mode=%d", mode)) mode = 1;
    scan_en   = 1'b1;
    test_mode = mode[0];
    scan_in   = '0;
    pix_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge pix_clk);
    #1;
    pix_rst_n = 1'b1;
    rx_rst_n  = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge pix_clk);
      scan_in = 16'($urandom);
    end
    $display("GATE SHIFT done: %0d cycles with scan_en %b and test_mode %b", SHIFT_CYCLES, scan_en, test_mode);
    $finish;
  end

endmodule
