// Record CRC-32

module rof_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        half_valid,
  input  logic [31:0] half,
  output logic [31:0] crc
);

  // The reflected form takes each byte from bit 0 upwards, so a little-endian word is taken from
  // bit 0 to its top bit. This matches zlib's crc32.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Serial definition, used only to build the masks below.
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data,
                                             input int bits);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < bits; i++) begin
      next = {1'b0, next[31:1]} ^ ((next[0] ^ data[i]) ? POLYNOMIAL : 32'd0);
    end
    return next;
  endfunction

  // The step is linear, so next-state bit j is the XOR of the inputs selected by a constant mask
  // over {data, state}. Written this way the XOR trees come out balanced instead of as a chain.
  function automatic logic [95:0] crc_mask(input logic [4:0] j, input int bits);
    logic [95:0] mask;
    logic [31:0] result;
    mask = '0;
    for (int k = 0; k < 32; k++) begin
      result = crc_serial(32'd1 << k, 64'd0, bits);
      mask[k] = result[j];
    end
    for (int k = 0; k < bits; k++) begin
      result = crc_serial(32'd0, 64'd1 << k, bits);
      mask[32 + k] = result[j];
    end
    return mask;
  endfunction

  // Register the inputs so the XOR trees start at flip-flops. The result follows the last input
  // by two cycles.
  logic        start_sample;
  logic        word_sample_valid;
  logic        half_sample_valid;
  logic [63:0] word_sample;
  logic [31:0] half_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample      <= 1'b0;
      word_sample_valid <= 1'b0;
      half_sample_valid <= 1'b0;
    end else begin
      start_sample      <= start;
      word_sample_valid <= word_valid;
      half_sample_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_sample <= word;
    half_sample <= half;
  end

  logic [31:0] state;
  logic [31:0] state_word;
  logic [31:0] state_half;

  for (genvar j = 0; j < 32; j++) begin : next_bit
    localparam logic [95:0] WORD_MASK = crc_mask(5'(j), 64);
    localparam logic [95:0] HALF_MASK = crc_mask(5'(j), 32);

    assign state_word[j] = ^({word_sample, state} & WORD_MASK);
    assign state_half[j] = ^({32'd0, half_sample, state} & HALF_MASK);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '1;
    end else if (start_sample) begin
      state <= '1;
    end else if (word_sample_valid) begin
      state <= state_word;
    end else if (half_sample_valid) begin
      state <= state_half;
    end
  end

  assign crc = ~state;

endmodule
