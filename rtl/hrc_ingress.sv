// ============================================================================
// hrc_ingress.sv : ingress capture registers on rx_clk
// ============================================================================

module hrc_ingress
  import hrc_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [47:0] in_tdata,
  input  logic        in_tvalid,
  input  logic [1:0]  in_tuser,
  input  logic        in_tlast,
  output logic        fifo_write_valid,
  output stream_t     fifo_write_data
);

  logic        capture_valid;
  logic [1:0]  capture_user;
  logic        capture_last;
  logic [47:0] capture_data;

  // rx_rst_n is held low while either domain is in reset, so no beat is
  // taken until both have been released into rx_clk.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_valid <= 1'b0;
      capture_user  <= 2'd0;
      capture_last  <= 1'b0;
    end
    else begin
      capture_valid <= in_tvalid;
      capture_user  <= in_tuser;
      capture_last  <= in_tlast;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (in_tvalid)
      capture_data <= in_tdata;
  end

  assign fifo_write_valid = capture_valid;
  assign fifo_write_data  = '{last: capture_last, user: capture_user, data: capture_data};

endmodule
