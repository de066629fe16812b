// =============================================================================
// hrc_tb_sram_model.sv : SRAM macro model sampling its pins
// =============================================================================

`timescale 1ns/1ps

// The kit's functional model, with its pins handed to the access schedule
// checks of the testbench, in the RTL and in the netlists alike
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ---------------------------------------------------------------------------
  // Schedule sampling
  // ---------------------------------------------------------------------------
  int                             index;
  hrc_tb_sram_schedule_pkg::pins_t value;

  initial index = hrc_tb_sram_schedule_pkg::place($sformatf("%m"));

  always @(posedge A_CLK) begin
    value.enable  = A_MEN;
    value.write   = A_WEN;
    value.read    = A_REN;
    value.address = A_ADDR;
    value.tied    = A_DLY & (&A_BM) & ~|{A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                                         A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
    hrc_tb_sram_schedule_pkg::sample(index, value);
  end

  always @(negedge A_CLK) begin
    hrc_tb_sram_schedule_pkg::evaluate();
  end

  final begin
    hrc_tb_sram_schedule_pkg::conclude();
  end

endmodule
