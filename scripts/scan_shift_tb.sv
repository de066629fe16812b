// =============================================================================
// scan_shift_tb.sv : shift test of the sixteen scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  PATTERN    = 256;
  localparam real PERIOD_NS  = 40.0;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [47:0] out_tdata;
  logic        out_tvalid;
  logic [4:0]  out_tuser;
  logic        out_tlast;

  ouse_hrc dut (
    .pix_clk    (clk),
    .rx_clk     (clk),
    .pix_rst_n  (1'b1),
    .rx_rst_n   (1'b1),
    .in_tdata   (48'd0),
    .in_tvalid  (1'b0),
    .in_tuser   (2'd0),
    .in_tlast   (1'b0),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths from the netlist
  // ---------------------------------------------------------------------------
  int length [CHAINS];
  int inverts [CHAINS];
  int longest;
  int errors;

  initial begin : lengths
    longest = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][];
  int          matched [CHAINS];

  // The bit of cycle k is driven on the falling edge before rising edge k, and
  // the bit sent in cycle k - length + 1 is at scan_out after rising edge k.
  initial begin : shift
    int cycles;
    #1;
    cycles = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101);
      matched[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = length[chain] - 1;
        if (cycle > first && cycle <= first + PATTERN) begin
          logic expected;
          expected = sent[chain][cycle - 1 - first] ^ inverts[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       chain, cycle - 1, scan_out[chain], expected, cycle - 1 - first);
          end else begin
            matched[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  bits matched %3d of %0d", chain, length[chain], matched[chain], PATTERN);
      if (matched[chain] != PATTERN) errors++;
    end
    if (errors == 0) begin
      $display("PASS scan shift through %0d chains", CHAINS);
    end else begin
      $error("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
