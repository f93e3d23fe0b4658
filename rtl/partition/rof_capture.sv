// Tower capture and buffer write

module rof_capture (
  input  logic          clk,
  input  logic          rst_n,

  // tower bus and crossing count
  input  logic [119:0]  tower_data,
  input  logic          tower_valid,
  input  logic [12:0]   wr_count,

  // latency buffer port A
  output logic          write_enable,
  output logic [8:0]    write_address,
  output logic [127:0]  write_data,

  // refill state for the read side
  output logic          first_written,
  output logic [12:0]   first_count,
  output logic          filled
);

  // The write path has no asynchronous reset. The local reset is resampled twice, and the second
  // flip-flop is the SRAM enable itself, so writes start and stop at a clock edge.
  logic run_resample;

  always_ff @(posedge clk) begin
    run_resample <= rst_n;
    write_enable <= run_resample;
  end

  // pin registers
  logic [119:0] tower_sample;
  logic         tower_sample_valid;
  logic [12:0]  crossing_count;

  always_ff @(posedge clk) begin
    tower_sample       <= tower_data;
    tower_sample_valid <= tower_valid;
    crossing_count     <= wr_count;
  end

  // The tower sample of crossing k is on the pins at edge k, and the count of crossing k one edge
  // later. Delay the sample by one edge so that it meets its own count.
  logic [119:0] tower_aligned;
  logic         tower_aligned_valid;

  always_ff @(posedge clk) begin
    tower_aligned       <= tower_sample;
    tower_aligned_valid <= tower_sample_valid;
  end

  // row words with valid, tag and even parity
  logic [3:0][31:0] row_words;
  logic [3:0]       top_bits;

  assign top_bits = {crossing_count[11:9], tower_aligned_valid};

  for (genvar k = 0; k < 4; k++) begin : word
    logic [29:0] towers;

    assign towers = tower_aligned[30*k +: 30];
    assign row_words[k] = {top_bits[k], ^{top_bits[k], towers}, towers};
  end

  // SRAM write registers
  logic [12:0] write_crossing;

  always_ff @(posedge clk) begin
    write_crossing <= crossing_count;
    write_data     <= row_words;
  end

  assign write_address = write_crossing[8:0];

  // refill state
  logic [8:0] rows_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_written <= 1'b0;
      filled        <= 1'b0;
      rows_written  <= '0;
    end else if (write_enable) begin
      first_written <= 1'b1;
      if (!filled) begin
        rows_written <= rows_written + 9'd1;
        filled       <= rows_written == 9'd511;
      end
    end
  end

  // first_count is held data for the read side and needs no reset.
  always_ff @(posedge clk) begin
    if (write_enable && !first_written) begin
      first_count <= write_crossing;
    end
  end

endmodule
