// ============================================================================
// hrc_sram_512x64.sv : single-port SRAM with output capture
// ============================================================================

module hrc_sram_512x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro output goes straight into its capture register, with no load
  // enable, because its clock-to-output leaves no time for a gate. The
  // register is clocked only in the cycle after a read, so that it stays
  // still while the stream is idle. The output holds between reads.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  hrc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
