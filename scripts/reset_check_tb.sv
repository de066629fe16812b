// =============================================================================
// reset_check_tb.sv : four-state check of the state after reset
// =============================================================================

`timescale 1ns/1ps

// Counts of the watched instances, which register themselves at the start
package reset_check_probes;
  int srams = 0;
  int gates = 0;
  int flops = 0;
endpackage


module reset_check_tb;

  localparam real PIX_PERIOD_NS = 7.843;
  localparam real RX_PERIOD_NS  = 10.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES  = 2000;

  // ---------------------------------------------------------------------------
  // Design in functional mode, idle ingress
  // ---------------------------------------------------------------------------
  logic        pix_clk;
  logic        rx_clk;
  logic        pix_rst_n;
  logic        rx_rst_n;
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  initial begin
    pix_clk = 1'b0;
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #1.3;
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic checking;
  int   errors;
  real  released_ns;

  // Both resets are asserted from the start, while every register is unknown,
  // and released together away from either clock edge.
  initial begin : resets
    checking = 1'b0;
    errors = 0;
    pix_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rx_clk);
    #3.0;
    pix_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    released_ns = $realtime;
    @(posedge pix_clk);
    checking = 1'b1;
    $display("INFO resets released at %0.3f ns, checking from %0.3f ns", released_ns, $realtime);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always @(negedge pix_clk) begin
    if (checking) begin
      if ($isunknown(out_tvalid)) fail("out_tvalid unknown");
      if ($isunknown(out_tuser))  fail($sformatf("out_tuser %b", out_tuser));
      if ($isunknown(out_tlast))  fail("out_tlast unknown");
      if ($isunknown(out_tdata))  fail($sformatf("out_tdata %h", out_tdata));
      if (out_tvalid === 1'b0 && out_tdata !== 48'd0) fail($sformatf("out_tdata %h while out_tvalid is 0", out_tdata));
      for (int chain = 0; chain < 16; chain++) begin
        if ($isunknown(scan_out[chain])) fail($sformatf("scan_out[%0d] unknown", chain));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End
  // ---------------------------------------------------------------------------
  initial begin : finish
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge pix_clk);
    $display("INFO %0d cycles of pix_clk checked, %0d SRAMs and %0d clock gates watched",
             CHECK_CYCLES, reset_check_probes::srams, reset_check_probes::gates);
    if (reset_check_probes::srams == 0) fail("no SRAM found to watch");
    if (reset_check_probes::gates == 0) fail("no clock gate found to watch");
    if ($test$plusargs("plain_flops")) begin
      $display("INFO %0d plain flip-flops watched", reset_check_probes::flops);
      if (reset_check_probes::flops == 0) fail("no plain flip-flop found to watch");
    end
    if (errors == 0) $display("PASS no unknown output, SRAM control or clock-gate enable after reset");
    else $error("FAIL %0d unknown or nonzero values after reset", errors);
    $finish;
  end

endmodule


// Watches the enables of one SRAM once the resets have been released
module reset_check_sram_probe (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN
);

  initial reset_check_probes::srams++;

  always @(negedge reset_check_tb.pix_clk) begin
    if (reset_check_tb.checking && $isunknown({A_MEN, A_WEN, A_REN}))
      reset_check_tb.fail($sformatf("%m: SRAM enables MEN %b WEN %b REN %b", A_MEN, A_WEN, A_REN));
  end

endmodule


// Watches the enable of one clock gate once the resets have been released
module reset_check_gate_probe (
  input CLK,
  input GATE
);

  initial reset_check_probes::gates++;

  always @(negedge reset_check_tb.pix_clk) begin
    if (reset_check_tb.checking && $isunknown(GATE))
      reset_check_tb.fail($sformatf("%m: clock-gate enable unknown"));
  end

endmodule


bind RM_IHPSG13_1P_512x64_c2_bm_bist reset_check_sram_probe sram_probe (.*);
bind sg13g2_slgcp_1 reset_check_gate_probe gate_probe (.CLK(CLK), .GATE(GATE));

// Watches the output of one plain flip-flop once the resets have been
// released. After scan insertion every plain flip-flop of the routed netlist
// is a spare, and the metal change's own registers are among them.
module reset_check_flop_probe (
  input CLK,
  input Q
);
  initial if ($test$plusargs("plain_flops")) reset_check_probes::flops++;
  always @(negedge reset_check_tb.pix_clk) begin
    if (reset_check_tb.checking && $test$plusargs("plain_flops") && $isunknown(Q))
      reset_check_tb.fail($sformatf("%m: plain flip-flop output unknown"));
  end
endmodule

bind sg13g2_dfrbp_1 reset_check_flop_probe flop_probe (.CLK(CLK), .Q(Q));
