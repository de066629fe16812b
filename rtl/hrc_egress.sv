// ============================================================================
// hrc_egress.sv : output stream registers
// ============================================================================

module hrc_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_last,
  input  logic [47:0] in_data,
  input  logic [3:0]  in_flags,
  output logic        out_tvalid,
  output logic [47:0] out_tdata,
  output logic [4:0]  out_tuser,
  output logic        out_tlast
);

  // Every output is 0 while out_tvalid is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tdata  <= '0;
      out_tuser  <= '0;
      out_tlast  <= 1'b0;
    end
    else begin
      out_tvalid <= in_valid;
      out_tdata  <= in_valid ? in_data : '0;
      out_tuser  <= in_valid ? {in_flags, in_sof} : '0;
      out_tlast  <= in_valid & in_last;
    end
  end

endmodule
