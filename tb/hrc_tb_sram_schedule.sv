// =============================================================================
// hrc_tb_sram_schedule.sv : SRAM access schedule checks at the macro pins
// =============================================================================

`timescale 1ns/1ps

// The macro model (hrc_tb_sram_model.sv) samples its pins into this package
// at the rising clock edge and calls evaluate at the falling edge. The bench
// may not bind into the design, so the model is the only place that sees the
// pins in both RTL and netlists. The model is also read on its own, so it
// cannot see pix_rst_n, and a pix reset is inferred from the pins.
package hrc_tb_sram_schedule_pkg;

  localparam int LINES       = 8;
  localparam int LINE_MACROS = 16;
  localparam int MACROS      = 18;
  localparam int RATIO_EVEN  = 16;

  // Cycles from a line buffer read to the ratio row read of the same window
  // event, and from a ratio row read to the odd pass's write of that column
  localparam int RATIO_READ_DELAY  = 11;
  localparam int RATIO_WRITE_DELAY = 4;
  localparam int RATIO_HISTORY     = RATIO_WRITE_DELAY + 1;

  // Idle cycles that start the checks, the cycle by which they start in any
  // case, and the writes of the four rows that a frame stores before its
  // first read
  localparam int START_IDLE     = 4;
  localparam int START_LATEST   = 16;
  localparam int RESTART_WRITES = 4 * 1024;

  typedef struct packed {
    logic       enable;
    logic       write;
    logic       read;
    logic [8:0] address;
    logic       tied;
  } pins_t;

  // ---------------------------------------------------------------------------
  // Samples and state
  // ---------------------------------------------------------------------------
  pins_t      pins [MACROS];
  string      paths [MACROS];
  logic       armed        = 1'b0;
  logic       concluded    = 1'b0;
  realtime    evaluated_at = 0.0;
  int         idle_cycles  = 0;
  int         early_cycles = 0;
  int         line_writes;
  logic       doubt;
  string      doubt_text;

  logic [9:0] next_read;
  logic [9:0] next_write [LINES];
  logic       overtaken [LINES];
  logic [9:0] next_ratio;
  logic       ratio_row;
  logic       row_known [2];
  logic       row_written [2];
  logic       last_written;
  logic       first_row;

  // Index 0 is the current cycle, index N the cycle N before it
  logic       line_valid [RATIO_READ_DELAY+1];
  logic [9:0] line_column [RATIO_READ_DELAY+1];
  logic       ratio_valid [RATIO_HISTORY+1];
  logic [9:0] ratio_column [RATIO_HISTORY+1];
  logic       ratio_done [RATIO_HISTORY+1];
  logic       ratio_of_row [RATIO_HISTORY+1];

  longint     cycle        = 0;
  longint     line_reads   = 0;
  longint     ratio_reads  = 0;

  function automatic void fail(input string rule, input string detail);
    $error("SRAM schedule: %s: %s, cycle %0d of the checks", rule, detail, cycle);
  endfunction

  // A pix reset drops the accesses in flight. A missing one is therefore
  // reported at the next line buffer read, unless that read starts again
  // after a reset.
  function automatic void suspect(input string rule, input string detail);
    if (!doubt)
      doubt_text = $sformatf("%s: %s in cycle %0d", rule, detail, cycle);
    doubt = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Macro of each model instance
  // ---------------------------------------------------------------------------
  function automatic logic contains(input string path, input string text);
    for (int position = 0; position + text.len() <= path.len(); position++) begin
      if (path.substr(position, position + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Line buffer banks are numbered 2 x line + parity, and the ratio row's
  // follow. Synthesis renames the hierarchy (u_u_linebuf, escaped names), so
  // only the generate block, the line number and the bank are looked for.
  function automatic int macro_index(input string path);
    int line;
    if (contains(path, "ratio_even"))
      return RATIO_EVEN;
    if (contains(path, "ratio_odd"))
      return RATIO_EVEN + 1;

    line = -1;
    for (int position = 0; line < 0 && position + 6 <= path.len(); position++) begin
      if (path.substr(position, position + 5) == "g_line") begin
        for (int digit = position + 6; line < 0 && digit < path.len(); digit++) begin
          if (path[digit] >= "0" && path[digit] <= "7")
            line = path[digit] - "0";
        end
      end
    end
    if (line >= 0 && contains(path, "bank_even"))
      return 2 * line;
    if (line >= 0 && contains(path, "bank_odd"))
      return 2 * line + 1;
    return -1;
  endfunction

  function automatic int place(input string path);
    int index;
    index = macro_index(path);
    if (index < 0)
      $error("SRAM schedule: no line or bank known for the macro at %s", path);
    else if (paths[index] != "")
      $error("SRAM schedule: %s and %s both taken as macro %0d", paths[index], path, index);
    else
      paths[index] = path;
    return index;
  endfunction

  function automatic void sample(input int index, input pins_t value);
    if (index >= 0)
      pins[index] = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  function automatic void start_ratio();
    next_ratio   = '0;
    ratio_row    = 1'b0;
    last_written = 1'b0;
    first_row    = 1'b1;
    for (int row = 0; row < 2; row++) begin
      row_known[row]   = 1'b0;
      row_written[row] = 1'b0;
    end
  endfunction

  function automatic void start();
    cycle       = 0;
    next_read   = '0;
    line_writes = 0;
    doubt       = 1'b0;
    for (int line = 0; line < LINES; line++) begin
      next_write[line] = '0;
      overtaken[line]  = 1'b0;
    end
    for (int age = 0; age <= RATIO_READ_DELAY; age++)
      line_valid[age] = 1'b0;
    for (int age = 0; age <= RATIO_HISTORY; age++)
      ratio_valid[age] = 1'b0;
    start_ratio();
  endfunction

  function automatic void check_models();
    for (int index = 0; index < MACROS; index++) begin
      if (paths[index] == "")
        fail("models", $sformatf("macro %0d has no sampling model, so its accesses would go unchecked", index));
    end
  endfunction

  function automatic logic all_idle();
    for (int index = 0; index < MACROS; index++) begin
      if (pins[index].enable !== 1'b0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pins of every macro
  // ---------------------------------------------------------------------------
  function automatic void check_pins();
    for (int index = 0; index < MACROS; index++) begin
      if (pins[index].tied !== 1'b1)
        fail("tied pins", $sformatf("macro %0d has A_DLY low, an A_BM bit low or a BIST input high", index));
      if (pins[index].enable !== 1'b1 && (pins[index].write !== 1'b0 || pins[index].read !== 1'b0))
        fail("enables", $sformatf("macro %0d has A_WEN or A_REN high with A_MEN low", index));
      if (pins[index].enable === 1'b1 && pins[index].write === pins[index].read)
        fail("enables", $sformatf("macro %0d enabled with A_WEN %b and A_REN %b", index,
                                  pins[index].write, pins[index].read));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------
  // A write waiting for its bank can be overtaken by the next column's write,
  // so the writes of a line advance in column order apart from one swap of
  // neighbours. A row cut short is left incomplete.
  function automatic void check_write_order(input int line, input logic [9:0] column);
    if (column == next_write[line]) begin
      next_write[line] = next_write[line] + (overtaken[line] ? 10'd2 : 10'd1);
      overtaken[line]  = 1'b0;
    end
    else if (!overtaken[line] && column == next_write[line] + 10'd1) begin
      overtaken[line] = 1'b1;
    end
    else if (column == 10'd0) begin
      next_write[line] = 10'd1;
      overtaken[line]  = 1'b0;
    end
    else if (column == 10'd1) begin
      next_write[line] = 10'd0;
      overtaken[line]  = 1'b1;
    end
    else if (overtaken[line]) begin
      fail("line buffer write order", $sformatf("line %0d written at column %0d, expected %0d", line, column,
                                               next_write[line]));
    end
    else begin
      fail("line buffer write order", $sformatf("line %0d written at column %0d, expected %0d or %0d", line,
                                               column, next_write[line], next_write[line] + 10'd1));
    end
  endfunction

  function automatic void check_lines();
    logic [LINE_MACROS-1:0] reading;
    logic [LINE_MACROS-1:0] writing;
    logic                   parity;
    logic [8:0]             address;
    logic [9:0]             column;

    for (int index = 0; index < LINE_MACROS; index++) begin
      reading[index] = pins[index].enable & pins[index].read;
      writing[index] = pins[index].enable & pins[index].write;
    end

    // Reads, all eight lines of one bank at one address. The first read of a
    // frame, column 0 after its first four rows are written, starts the ratio
    // row's passes again. After a pix reset it also follows a row left
    // unfinished.
    parity        = reading[1];
    address       = pins[parity].address;
    column        = {address, parity};
    line_valid[0] = (reading != '0);
    if (line_valid[0]) begin
      line_reads++;
      if (reading != {LINES{parity, ~parity}})
        fail("line buffer read", $sformatf("banks %b read, not the eight of one parity", reading));
      for (int line = 0; line < LINES; line++) begin
        if (pins[2 * line + parity].address != address)
          fail("line buffer read", $sformatf("line %0d read at address %0d, line 0 at %0d", line,
                                            pins[2 * line + parity].address, address));
      end
      if (column == 10'd0 && line_writes >= RESTART_WRITES) begin
        doubt = 1'b0;
        start_ratio();
      end
      else if (column != next_read) begin
        fail("line buffer read order", $sformatf("column %0d read, expected %0d", column, next_read));
      end
      else if (doubt) begin
        fail("accesses in flight", doubt_text);
      end
      next_read      = column + 10'd1;
      line_column[0] = column;
      line_writes    = 0;
    end

    // Writes, one at most, in the other bank
    if ($countones(writing) > 1)
      fail("line buffer write", $sformatf("banks %b written in one cycle", writing));
    for (int index = 0; index < LINE_MACROS; index++) begin
      if (writing[index]) begin
        if (line_valid[0] && index[0] == parity)
          fail("line buffer write", $sformatf("line %0d written in the bank being read", index / 2));
        check_write_order(index / 2, {pins[index].address, index[0]});
        if (line_writes < RESTART_WRITES)
          line_writes++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ratio row
  // ---------------------------------------------------------------------------
  function automatic void check_ratio();
    logic [1:0] reading;
    logic [1:0] writing;
    logic       parity;
    logic [9:0] column;
    logic [9:0] event_column;
    logic [1:0] matched;
    logic [1:0] written_row;
    logic [9:0] written_column [2];
    int         age;

    for (int bank = 0; bank < 2; bank++) begin
      reading[bank] = pins[RATIO_EVEN + bank].enable & pins[RATIO_EVEN + bank].read;
      writing[bank] = pins[RATIO_EVEN + bank].enable & pins[RATIO_EVEN + bank].write;
    end

    // Reads, one column a cycle at most
    if (reading == 2'b11)
      fail("ratio row read", "both banks read in one cycle");
    parity         = reading[1];
    column         = {pins[RATIO_EVEN + parity].address, parity};
    ratio_valid[0] = (reading != 2'b00);
    ratio_done[0]  = 1'b0;
    if (ratio_valid[0]) begin
      ratio_reads++;
      if (column != next_ratio)
        fail("ratio row read order", $sformatf("column %0d read, expected %0d", column, next_ratio));
      next_ratio = column + 10'd1;
      if (column == 10'd0) begin
        ratio_row            = ~ratio_row;
        row_known[ratio_row] = 1'b0;
      end
      ratio_column[0] = column;
      ratio_of_row[0] = ratio_row;
    end

    // Window event of each read. The first two events of a row form the last
    // two output beats of the row before, either as flushes, which read no
    // line buffer, or as reads of the new row.
    event_column = line_column[RATIO_READ_DELAY];
    if (ratio_valid[0] && line_valid[RATIO_READ_DELAY]) begin
      if (column != event_column - 10'd2 && !(column == 10'd1023 && event_column == 10'd0))
        fail("ratio row read", $sformatf("column %0d read %0d cycles after line buffer column %0d", column,
                                        RATIO_READ_DELAY, event_column));
    end
    else if (ratio_valid[0]) begin
      if (column < 10'd1022)
        fail("ratio row read", $sformatf("column %0d read with no line buffer read %0d cycles before", column,
                                        RATIO_READ_DELAY));
    end
    else if (line_valid[RATIO_READ_DELAY] && event_column > 10'd1) begin
      suspect("ratio row read", $sformatf("none %0d cycles after line buffer column %0d", RATIO_READ_DELAY,
                                         event_column));
    end

    // Writes, 4 cycles after the read of their column, or 5 when the bank is
    // read in the fourth
    age = RATIO_WRITE_DELAY;
    for (int bank = 0; bank < 2; bank++) begin
      matched[bank]        = 1'b0;
      written_row[bank]    = 1'b0;
      written_column[bank] = {pins[RATIO_EVEN + bank].address, bank[0]};
      if (writing[bank]) begin
        if (ratio_valid[age] && !ratio_done[age] && ratio_column[age] == written_column[bank]) begin
          ratio_done[age]   = 1'b1;
          matched[bank]     = 1'b1;
          written_row[bank] = ratio_of_row[age];
        end
        else if (ratio_valid[age + 1] && !ratio_done[age + 1] && ratio_column[age + 1] == written_column[bank]
                 && ratio_valid[1] && ratio_column[1][0] == bank[0]) begin
          ratio_done[age + 1] = 1'b1;
          matched[bank]       = 1'b1;
          written_row[bank]   = ratio_of_row[age + 1];
        end
        else begin
          fail("ratio row write", $sformatf("column %0d written neither %0d cycles after its read nor %0d with its bank busy",
                                           written_column[bank], age, age + 1));
        end
      end
    end

    // Pass of each row, known from its column 0. Only the odd pass writes, so
    // two rows in a row are never both written, nor the first after a start.
    if (ratio_valid[age + 1]) begin
      if (ratio_column[age + 1] == 10'd0) begin
        row_known[ratio_of_row[age + 1]]   = 1'b1;
        row_written[ratio_of_row[age + 1]] = ratio_done[age + 1];
        if (ratio_done[age + 1] && last_written)
          fail("ratio row pass", "two rows in a row written");
        if (ratio_done[age + 1] && first_row)
          fail("ratio row pass", "first row after a start written");
        last_written = ratio_done[age + 1];
        first_row    = 1'b0;
      end
      else if (row_written[ratio_of_row[age + 1]] && !ratio_done[age + 1]) begin
        suspect("ratio row write", $sformatf("column %0d of a written row has no write", ratio_column[age + 1]));
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (matched[bank] && written_column[bank] != 10'd0
          && !(row_known[written_row[bank]] && row_written[written_row[bank]]))
        fail("ratio row write", $sformatf("column %0d written in a row whose column 0 was not",
                                         written_column[bank]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  // Called by every macro at its falling clock edge and done once a cycle.
  // The power-on reset leaves every macro idle for some cycles, which starts
  // the checks, so that the unknown state before it is not judged. The bench
  // asserts it at time 0 for eight rx_clk cycles, so the checks start by the
  // 16th cycle even when a macro is never idle.
  function automatic void evaluate();
    if (evaluated_at == $realtime)
      return;
    evaluated_at = $realtime;

    if (!armed) begin
      idle_cycles  = all_idle() ? idle_cycles + 1 : 0;
      early_cycles = early_cycles + 1;
      if (idle_cycles >= START_IDLE || early_cycles >= START_LATEST) begin
        check_models();
        start();
        armed = 1'b1;
      end
    end
    else begin
      cycle++;
      check_pins();
      check_lines();
      check_ratio();
      for (int age = RATIO_READ_DELAY; age > 0; age--) begin
        line_valid[age]  = line_valid[age - 1];
        line_column[age] = line_column[age - 1];
      end
      for (int age = RATIO_HISTORY; age > 0; age--) begin
        ratio_valid[age]  = ratio_valid[age - 1];
        ratio_column[age] = ratio_column[age - 1];
        ratio_done[age]   = ratio_done[age - 1];
        ratio_of_row[age] = ratio_of_row[age - 1];
      end
    end
  endfunction

  // A run that read no line buffer or ratio row has checked nothing
  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1'b1;
    if (!armed)
      $error("SRAM schedule: the run ended before the checks started");
    else if (line_reads == 0 || ratio_reads == 0)
      $error("SRAM schedule: %0d line buffer and %0d ratio row reads, schedule unchecked", line_reads, ratio_reads);
    else if (doubt)
      $error("SRAM schedule: accesses in flight: %s, and no later read", doubt_text);
  endfunction

endpackage
