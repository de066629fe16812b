// ============================================================================
// hrc_propagate.sv : ratio row and left-to-right propagation loop
// ============================================================================

module hrc_propagate
  import hrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         lookahead_valid,
  input  logic [9:0]   lookahead_col,
  input  logic         in_valid,
  input  beat_t        in_info,
  input  state_t [1:0] in_estimate,
  output logic         out_valid,
  output tail_t        out_info,
  output state_t [1:0] out_state
);

  localparam int EVEN = 0;
  localparam int ODD  = 1;

  typedef struct packed {
    tail_t      tail;
    logic       first;
    logic [9:0] col;
    logic [4:0] decay;
  } candidate_info_t;

  typedef struct packed {
    tail_t      tail;
    logic [9:0] col;
  } loop_info_t;

  function automatic logic [4:0] sat0_minus(input logic [4:0] value, input logic [4:0] amount);
    return (value > amount) ? value - amount : 5'd0;
  endfunction

  function automatic tail_t tail_of(input beat_t info);
    tail_t tail;
    tail.sof   = info.sof;
    tail.last  = info.last;
    tail.odd   = info.odd;
    tail.phase = info.phase;
    tail.desat = info.desat;
    return tail;
  endfunction

  function automatic ratio_word_t ratio_word(input state_t state);
    ratio_word_t word;
    word.gain     = 6'd0;
    word.gradient = 5'd0;
    word.conf     = state.conf;
    word.bg       = state.bg;
    word.rg       = state.rg;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Section clock gate
  // ---------------------------------------------------------------------------
  logic [RATIO_READ_AHEAD:1] read_valid;
  logic [RATIO_READ_AHEAD:1] read_bank;
  logic                      valid_candidate;
  logic                      valid_loop;
  logic [1:0]                pending;
  logic                      section_busy;
  logic                      section_clk;

  assign section_busy = lookahead_valid | (|read_valid) | in_valid | valid_candidate | valid_loop | (|pending);

  hrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (section_busy),
    .test_enable (test_enable),
    .gated_clk   (section_clk)
  );

  // ---------------------------------------------------------------------------
  // Ratio-row memories
  // ---------------------------------------------------------------------------
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;

  // The macros stay on the ungated clock
  hrc_sram_512x64 u_ratio_even (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_read[EVEN] | bank_write[EVEN]),
    .write       (bank_write[EVEN]),
    .address     (bank_address[EVEN]),
    .write_data  (bank_write_data[EVEN]),
    .read_data   (bank_read_data[EVEN])
  );

  hrc_sram_512x64 u_ratio_odd (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (bank_read[ODD] | bank_write[ODD]),
    .write       (bank_write[ODD]),
    .address     (bank_address[ODD]),
    .write_data  (bank_write_data[ODD]),
    .read_data   (bank_read_data[ODD])
  );

  // ---------------------------------------------------------------------------
  // Read at the output column
  // ---------------------------------------------------------------------------
  assign bank_read[EVEN] = lookahead_valid & ~lookahead_col[0];
  assign bank_read[ODD]  = lookahead_valid & lookahead_col[0];

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= '0;
    else
      read_valid <= {read_valid[RATIO_READ_AHEAD-1:1], lookahead_valid};
  end

  always_ff @(posedge section_clk) begin
    read_bank <= {read_bank[RATIO_READ_AHEAD-1:1], lookahead_col[0]};
  end

  // ---------------------------------------------------------------------------
  // Candidate stage
  // ---------------------------------------------------------------------------
  state_t [1:0]    candidate_next;
  state_t [1:0]    candidate;
  candidate_info_t info_candidate;

  always_comb begin
    logic [63:0] above_data;
    ratio_word_t above;
    logic [4:0]  above_conf;
    above_data = bank_read_data[read_bank[RATIO_READ_AHEAD]];
    for (int quad = 0; quad < 2; quad++) begin
      above      = above_data[32 * quad +: 32];
      above_conf = sat0_minus(in_info.top ? 5'd0 : above.conf, in_info.decay);
      if (in_estimate[quad].conf >= above_conf) begin
        candidate_next[quad] = in_estimate[quad];
      end
      else begin
        candidate_next[quad].rg   = above.rg;
        candidate_next[quad].bg   = above.bg;
        candidate_next[quad].conf = above_conf;
      end
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_candidate <= 1'b0;
    else
      valid_candidate <= in_valid;
  end

  always_ff @(posedge section_clk) begin
    if (in_valid) begin
      candidate            <= candidate_next;
      info_candidate.tail  <= tail_of(in_info);
      info_candidate.first <= (in_info.col == 10'd0);
      info_candidate.col   <= in_info.col;
      info_candidate.decay <= in_info.decay;
    end
  end

  // ---------------------------------------------------------------------------
  // Row loop, two quads a cycle
  // ---------------------------------------------------------------------------
  state_t [1:0] state_next;
  loop_info_t   info_loop;

  // The state of the last quad of a beat, out_state[1], is the loop register
  always_comb begin
    logic [4:0] left_conf;

    // Confidence 0 to the left of column 0
    left_conf = info_candidate.first ? 5'd0 : sat0_minus(out_state[1].conf, info_candidate.decay);
    if (candidate[0].conf >= left_conf) begin
      state_next[0] = candidate[0];
    end
    else begin
      state_next[0].rg   = out_state[1].rg;
      state_next[0].bg   = out_state[1].bg;
      state_next[0].conf = left_conf;
    end

    left_conf = sat0_minus(state_next[0].conf, info_candidate.decay);
    if (candidate[1].conf >= left_conf) begin
      state_next[1] = candidate[1];
    end
    else begin
      state_next[1].rg   = state_next[0].rg;
      state_next[1].bg   = state_next[0].bg;
      state_next[1].conf = left_conf;
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n)
      valid_loop <= 1'b0;
    else
      valid_loop <= valid_candidate;
  end

  always_ff @(posedge section_clk) begin
    if (valid_candidate) begin
      out_state      <= state_next;
      info_loop.tail <= info_candidate.tail;
      info_loop.col  <= info_candidate.col;
    end
  end

  assign out_valid = valid_loop;
  assign out_info  = info_loop.tail;

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // The odd pass writes its states back. A word waits, one per bank, while
  // its bank is being read, and is written in the next cycle that is free.
  logic   [1:0]      incoming;
  logic   [1:0][8:0] pending_address;
  state_t [1:0][1:0] pending_state;

  always_comb begin
    state_t [1:0] word_state;
    for (int bank = 0; bank < 2; bank++) begin
      incoming[bank]        = valid_loop & info_loop.tail.odd & (info_loop.col[0] == bank[0]);
      bank_write[bank]      = (pending[bank] | incoming[bank]) & ~bank_read[bank];
      word_state            = pending[bank] ? pending_state[bank] : out_state;
      bank_write_data[bank] = {ratio_word(word_state[1]), ratio_word(word_state[0])};
      if (bank_write[bank])
        bank_address[bank] = pending[bank] ? pending_address[bank] : info_loop.col[9:1];
      else
        bank_address[bank] = lookahead_col[9:1];
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (incoming[bank] && (pending[bank] || bank_read[bank]))
          pending[bank] <= 1'b1;
        else if (bank_write[bank])
          pending[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge section_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (incoming[bank] && (pending[bank] || bank_read[bank])) begin
        pending_address[bank] <= info_loop.col[9:1];
        pending_state[bank]   <= out_state;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert_read_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid == read_valid[RATIO_READ_AHEAD]);

  assert_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(incoming[EVEN] && pending[EVEN] && bank_read[EVEN]) && !(incoming[ODD] && pending[ODD] && bank_read[ODD]));

endmodule
