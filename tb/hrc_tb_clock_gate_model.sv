// =============================================================================
// hrc_tb_clock_gate_model.sv : clock gate cell model with test enable checks
// =============================================================================

`timescale 1ns/1ps

// The cell model checks the test pin of every clock gate against the block's
// test_mode and scan_en inputs, in the RTL and in the netlists alike. Gates
// are told apart by their instance path, which synthesis keeps as an escaped
// name, so only the last names of each path are looked for.
package hrc_tb_clock_gate_pkg;

  localparam int MEASURE_GATES = 61;

  typedef enum int {
    SPARE,
    SECTION,
    MEASURE
  } kind_t;

  // ---------------------------------------------------------------------------
  // Gates and counts
  // ---------------------------------------------------------------------------
  int   measure_gates  = 0;
  int   measure_tested = 0;
  logic test_mode_seen = 1'b0;
  logic concluded      = 1'b0;

  function automatic logic contains(input string path, input string text);
    for (int position = 0; position + text.len() <= path.len(); position++) begin
      if (path.substr(position, position + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Gates of the power measures: both search stages, weighting stages 1 to 5,
  // the candidate grid and the line buffers' write queue and input row
  function automatic kind_t place(input string path);
    if (contains(path, "spare_") && contains(path, "_clkgate_"))
      return SPARE;
    if (contains(path, "u_choice_gate") || contains(path, "u_vote_gate")
        || (contains(path, "u_weight") && contains(path, "g_stage["))
        || contains(path, "u_grid_gate") || contains(path, "u_waiting_gate")
        || contains(path, "u_newest_gate")) begin
      measure_gates++;
      return MEASURE;
    end
    return SECTION;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Returns whether the gate was checked with test_mode high
  function automatic logic check(input kind_t kind, input string path, input logic test_mode,
                                 input logic scan_en, input logic test_enable);
    if (kind != SPARE && scan_en === 1'b1 && test_enable !== 1'b1)
      $error("clock gates: gate %s has its test enable at %b with scan_en high", path, test_enable);
    if (kind != MEASURE || test_mode !== 1'b1)
      return 1'b0;
    test_mode_seen = 1'b1;
    if (test_enable !== 1'b1)
      $error("clock gates: measure gate %s has its test enable at %b with test_mode high", path, test_enable);
    return 1'b1;
  endfunction

  function automatic void count_tested();
    measure_tested++;
  endfunction

  // A path rule that misses a gate, or a run with test_mode high in which a
  // measure gate never sees its clock, would leave that gate unchecked.
  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1'b1;
    if (measure_gates != MEASURE_GATES)
      $error("clock gates: %0d measure gates found by instance path, %0d expected", measure_gates,
             MEASURE_GATES);
    else if (test_mode_seen && measure_tested != MEASURE_GATES)
      $error("clock gates: %0d of %0d measure gates clocked while test_mode was high", measure_tested,
             MEASURE_GATES);
  endfunction

endpackage

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  // ---------------------------------------------------------------------------
  // Cell function
  // ---------------------------------------------------------------------------
  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;

  // ---------------------------------------------------------------------------
  // Test enable checks
  // ---------------------------------------------------------------------------
  // The block's inputs are reached by the name of its top module, which
  // resolves upward from every instance in the RTL and in the netlists.
  hrc_tb_clock_gate_pkg::kind_t kind;
  string                        path;
  logic                         tested = 1'b0;

  initial begin
    path = $sformatf("%m");
    kind = hrc_tb_clock_gate_pkg::place(path);
  end

  always @(posedge CLK) begin
    if (hrc_tb_clock_gate_pkg::check(kind, path, ouse_hrc.test_mode, ouse_hrc.scan_en, SCE) && !tested) begin
      hrc_tb_clock_gate_pkg::count_tested();
      tested = 1'b1;
    end
  end

  final begin
    hrc_tb_clock_gate_pkg::conclude();
  end

endmodule
