// ============================================================================
// hrc_cdc_fifo.sv : clock-crossing FIFO with Gray pointers
// ============================================================================

module hrc_cdc_fifo #(
  parameter int WIDTH = 51
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_writer_ready
);

  localparam int DEPTH        = 16;
  localparam int POINTER_BITS = 5;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0]        words [DEPTH];
  logic                    write_active;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic                    full;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic                    pop;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_active <= 1'b0;
    else
      write_active <= 1'b1;
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end
    else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // Each word is clocked only when it is written, so that the storage stays
  // still while no beat arrives
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] stored;

    hrc_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write_valid && write_pointer[3:0] == 4'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_data;
    end

    assign words[word] = stored;
  end

  // Overflow check. The synchronized read pointer lags, which can only make
  // the check report early.
  hrc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  assign full = (write_gray == {~read_gray_at_write[4:3], read_gray_at_write[2:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
    end
    else if (write_rst_n && write_valid) begin
      assert (!full);
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  hrc_sync #(
    .WIDTH (1)
  ) u_writer_ready_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_active),
    .data_out (read_writer_ready)
  );

  hrc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // The write pointer takes one stage more than the ready flag. A write-side
  // reset clears the pointer at an arbitrary time, so the flag must fall no
  // later than a torn pointer value can reach the compare.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      write_gray_at_read <= '0;
    else
      write_gray_at_read <= write_gray_synced;
  end

  assign pop               = read_writer_ready & (read_gray != write_gray_at_read);
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end
    else if (!read_writer_ready) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end
    else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // Output register
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= pop;
  end

  logic read_data_clk;

  hrc_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= words[read_pointer[3:0]];
  end

endmodule
