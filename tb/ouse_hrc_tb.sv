// =============================================================================
// ouse_hrc_tb.sv : self-checking top-level testbench of Ouse-HRC
// =============================================================================

`timescale 1ns/1ps

module ouse_hrc_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    pix_period_ns;
  real    rx_period_ns;
  logic   pix_clk;
  logic   rx_clk;
  logic   clocks_ready = 1'b0;

  initial begin : settings
    pix_clk = 1'b0;
    rx_clk = 1'b0;
    clocks_ready = 1'b0;
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) begin
      $display("ERROR top: no +period_ns given");
      pix_period_ns = 7.843;
    end
    if ($test$plusargs("rx_at_pix")) rx_period_ns = pix_period_ns;
    else if (!$value$plusargs("rx_ns=%f", rx_period_ns)) rx_period_ns = 10.0;
    $display("INFO pix_clk %0.3f ns, rx_clk %0.3f ns", pix_period_ns, rx_period_ns);
    clocks_ready = 1'b1;
  end

  // Half periods rounded to the picosecond, the high phase first
  initial begin : pix_clock
    real high;
    real low;
    wait (clocks_ready);
    high = real'($rtoi(pix_period_ns * 500.0 + 0.5)) / 1000.0;
    low = pix_period_ns - high;
    forever begin
      #(low) pix_clk = 1'b1;
      #(high) pix_clk = 1'b0;
    end
  end

  logic rx_align;
  int   rx_align_ps;

  // rx_clk starts 1.3 ns late so that its edges stay off the pix_clk edges at first
  initial begin : rx_clock
    real high;
    real low;
    wait (clocks_ready);
    high = real'($rtoi(rx_period_ns * 500.0 + 0.5)) / 1000.0;
    low = rx_period_ns - high;
    #1.3;
    forever begin
      #(low);

      // Stretched low phase that places the rising edge after a pix_clk edge
      if (rx_align === 1'b1) begin
        @(posedge pix_clk);
        #(real'(rx_align_ps) / 1000.0);
      end
      rx_clk = 1'b1;
      #(high) rx_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        pix_rst_n;
  logic        rx_rst_n;
  logic [47:0] in_tdata;
  logic        in_tvalid;
  logic [1:0]  in_tuser;
  logic        in_tlast;
  logic [47:0] out_tdata;
  logic        out_tvalid;
  logic [4:0]  out_tuser;
  logic        out_tlast;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // One run holds test_mode high, so that the reset synchronizers' bypass
  // carries the resets; scan_en stays low, so the core works as usual.
  logic test_mode_run = 1'b0;

  initial test_mode_run = $test$plusargs("test_mode");

  assign scan_en   = 1'b0;
  assign test_mode = test_mode_run;
  assign scan_in   = '0;

  ouse_hrc dut (
    .pix_clk    (pix_clk),
    .rx_clk     (rx_clk),
    .pix_rst_n  (pix_rst_n),
    .rx_rst_n   (rx_rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and checking
  // ---------------------------------------------------------------------------
  logic   init_done;
  logic   driver_done;
  longint planned_cycles;
  int     beats_sent;
  int     driver_errors;
  logic   drained;
  logic   stalled;
  int     monitor_errors;

  hrc_tb_driver driver (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .pix_rst_n      (pix_rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tuser       (in_tuser),
    .in_tlast       (in_tlast),
    .rx_align       (rx_align),
    .rx_align_ps    (rx_align_ps),
    .init_done      (init_done),
    .done           (driver_done),
    .planned_cycles (planned_cycles),
    .beats_sent     (beats_sent),
    .errors         (driver_errors)
  );

  hrc_tb_monitor monitor (
    .pix_clk     (pix_clk),
    .rx_clk      (rx_clk),
    .pix_rst_n   (pix_rst_n),
    .rx_rst_n    (rx_rst_n),
    .in_tvalid   (in_tvalid),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tuser   (out_tuser),
    .out_tlast   (out_tlast),
    .init_done   (init_done),
    .driver_done (driver_done),
    .drained     (drained),
    .stalled     (stalled),
    .errors      (monitor_errors)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // Cycles watched after the last expected beat for beats that should not come
  localparam int TAIL_CYCLES = 3000;

  real idle_ns;
  real limit_ns;

  task automatic finish_run(input string reason);
    int total;
    if (reason != "") $display("ERROR top: %s", reason);
    monitor.report();
    total = driver_errors + monitor_errors + (reason != "" ? 1 : 0);
    $display("INFO %0d beats sent, %0d errors, end at %0.1f ns", beats_sent, total, $realtime);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first ones above", total);
    $finish;
  endtask

  initial begin : run_control
    if (!$value$plusargs("idle_ns=%f", idle_ns)) idle_ns = 0.0;
    wait (clocks_ready);

    // An edge, not a level, because a gate-level run may start with every
    // variable of the bench at 1 before the driver clears it
    @(posedge init_done);

    // Ends normally, on a stall, or by the watchdog below
    fork
      wait (driver_done === 1'b1 && drained === 1'b1);
      wait (stalled === 1'b1);
      wait (driver_errors > 0);
    join_any
    disable fork;

    if (stalled === 1'b1) finish_run("egress stalled with beats outstanding");
    if (driver_errors > 0) finish_run("driver stopped");

    repeat (TAIL_CYCLES) @(posedge pix_clk);

    if (idle_ns > 0.0) begin
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      #(idle_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    end
    finish_run("");
  end

  initial begin : watchdog
    @(posedge init_done);
    limit_ns = 2.0 * real'(planned_cycles) * rx_period_ns + idle_ns + 300000.0;
    #(limit_ns);
    finish_run($sformatf("watchdog after %0.1f ns", limit_ns));
  end

endmodule
