// =============================================================================
// clock_gate_model.v : simulation model of the kit's scan clock gate
// =============================================================================

// The Liberty view gives this cell as a state table, which Yosys does not
// turn into a model, so it is written here from that table.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
