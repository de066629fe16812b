// ============================================================================
// hrc_trial_pkg.sv : luminance fields of the final revision
// ============================================================================

package hrc_trial_pkg;

  // ---------------------------------------------------------------------------
  // Field widths and limits
  // ---------------------------------------------------------------------------
  localparam int GRADIENT_BITS = 5;
  localparam int GAIN_BITS     = 6;

  localparam logic [GRADIENT_BITS-1:0] GRADIENT_MAX = '1;
  localparam logic [GAIN_BITS-1:0]     GAIN_MAX     = '1;

  // ---------------------------------------------------------------------------
  // Ratio-row fields, bits 31:21 of the quad word
  // ---------------------------------------------------------------------------
  // gradient is in quarter levels per quad, gain in levels above the G clip
  typedef struct packed {
    logic [GAIN_BITS-1:0]     gain;
    logic [GRADIENT_BITS-1:0] gradient;
  } luma_t;

  // ---------------------------------------------------------------------------
  // Logarithm of a threshold
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] log_level(input logic [11:0] value);
    logic [3:0]  exponent;
    logic [15:0] shifted;
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      if (value[bit_index])
        exponent = 4'(bit_index);
    end
    shifted = {value, 4'd0} >> exponent;
    return {exponent, shifted[3:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // One quad of extrapolation
  // ---------------------------------------------------------------------------
  // The gain grows by a quarter of the gradient, rounded down after adding
  // the phase of the quad. The gradient falls by whole levels, so its
  // quarters stay the same along a path, any four steps add exactly the
  // gradient and the rounding never accumulates.
  function automatic luma_t extend(input luma_t from, input logic [1:0] phase, input logic [4:0] decay);
    luma_t                  result;
    logic [GRADIENT_BITS:0] phased;
    logic [GAIN_BITS:0]     gain_sum;
    logic [6:0]             fall;
    phased   = {1'b0, from.gradient} + {{(GRADIENT_BITS - 1){1'b0}}, phase};
    gain_sum = {1'b0, from.gain} + {{(GAIN_BITS - GRADIENT_BITS + 2){1'b0}}, phased[GRADIENT_BITS:2]};
    fall     = {decay, 2'b00};
    result.gain     = gain_sum[GAIN_BITS] ? GAIN_MAX : gain_sum[GAIN_BITS-1:0];
    result.gradient = ({2'b00, from.gradient} > fall) ? from.gradient - fall[GRADIENT_BITS-1:0] : '0;
    return result;
  endfunction

endpackage
