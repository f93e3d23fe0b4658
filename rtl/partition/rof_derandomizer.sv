// Fragment derandomizer

module rof_derandomizer #(
  parameter int DEPTH      = 24,
  parameter int FREE_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // packer side
  input  logic                  word_valid,
  input  logic [63:0]           word_data,
  input  logic                  word_last,
  output logic [FREE_WIDTH-1:0] derand_free,

  // fragment port
  input  logic                  frag_grant,
  output logic [63:0]           frag_data,
  output logic                  frag_valid,
  output logic                  frag_last
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [64:0]              entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FREE_WIDTH-1:0]    word_count;
  logic [FREE_WIDTH-1:0]    fragment_count;

  logic        grant_sample;
  logic        grant_pending;
  logic        streaming;
  logic        stream_start;
  logic        read_word;
  logic [64:0] read_entry;
  logic        fragment_written;

  assign derand_free = FREE_WIDTH'(DEPTH) - word_count;

  // Start the checks once the reset has been seen at three clock edges, and check only outside
  // reset. Until then the flops without reset, here and upstream, can still hold their power-up
  // values, and a counter that powers up at three must not check before the first release.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_pointer] <= {word_last, word_data};
    end
  end

  assign read_entry = entry[read_pointer];

  // start on a grant once a complete fragment is stored
  assign stream_start = (grant_sample || grant_pending) && !streaming && fragment_count != '0;
  assign read_word = stream_start || streaming;
  assign fragment_written = word_valid && word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      word_count     <= '0;
      fragment_count <= '0;
      grant_sample   <= 1'b0;
      grant_pending  <= 1'b0;
      streaming      <= 1'b0;
      frag_valid     <= 1'b0;
      frag_last      <= 1'b0;
    end else begin
      grant_sample  <= frag_grant;
      grant_pending <= (grant_sample || grant_pending) && !stream_start;

      if (word_valid) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end

      if (read_word) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end

      word_count     <= word_count + FREE_WIDTH'(word_valid) - FREE_WIDTH'(read_word);
      fragment_count <= fragment_count + FREE_WIDTH'(fragment_written) - FREE_WIDTH'(stream_start);

      frag_valid <= read_word;
      frag_last  <= read_word && read_entry[64];

      if (read_word) begin
        streaming <= !read_entry[64];
      end

      if (reset_edges == 2'd3 && rst_n) begin
        derand_overrun: assert (!(word_valid && word_count == FREE_WIDTH'(DEPTH) && !read_word))
          else $error("derandomizer written while full");
        grant_overrun: assert (!(grant_sample && grant_pending))
          else $error("fragment grant while a grant is pending");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_word) begin
      frag_data <= read_entry[63:0];
    end
  end

endmodule
