// Zero suppression and window stores

module rof_zero_suppress (
  input  logic          clk,
  input  logic          rst_n,

  // checked rows from the read sequencer
  input  logic          row_valid,
  input  logic          row_store,
  input  logic [2:0]    row_index,
  input  logic          row_first,
  input  logic          row_last,
  input  logic [2:0]    row_window,
  input  logic [3:0]    row_seq,
  input  logic [119:0]  row_towers,
  input  logic          row_parity_error,
  input  logic          row_tag_error,
  input  logic          row_invalid,
  input  logic          row_unwritten,

  // thresholds, tower i in bits 10i+9 to 10i
  input  logic [119:0]  thresholds,

  // packer side, for the store that pack_store selects
  input  logic          pack_store,
  input  logic          window_release,
  output logic          window_ready,
  output logic [11:0]   window_bitmap,
  output logic [2:0]    window_length,
  output logic [3:0]    window_seq,
  output logic          window_parity,
  output logic          window_tag,
  output logic          window_unwritten,
  output logic          window_invalid,
  output logic [599:0]  window_lanes,

  // error counter increments
  output logic          parity_error_row,
  output logic          tag_error_row,
  output logic          unwritten_window
);

  logic [1:0]         store_ready;
  logic [1:0][11:0]   store_bitmap;
  logic [1:0][2:0]    store_length;
  logic [1:0][3:0]    store_seq;
  logic [1:0]         store_parity;
  logic [1:0]         store_tag;
  logic [1:0]         store_unwritten;
  logic [1:0]         store_invalid;
  logic [1:0][599:0]  store_lanes;

  logic [119:0] samples;
  logic [11:0]  row_kept;

  // zero the samples of an invalid crossing
  assign samples = row_invalid ? 120'd0 : row_towers;

  // Compare the raw samples, because a zeroed sample never passes a threshold. This keeps the zeroing
  // out of the compare path.
  always_comb begin
    for (int t = 0; t < 12; t++) begin
      row_kept[t] = !row_unwritten && !row_invalid && (row_towers[10*t +: 10] > thresholds[10*t +: 10]);
    end
  end

  // Start the checks once the reset has been seen at three clock edges, and check only outside
  // reset. Until then the flops without reset, here and upstream, can still hold their power-up
  // values, and a counter that powers up at three must not check before the first release.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // window stores
  for (genvar s = 0; s < 2; s++) begin : store
    logic         ready;
    logic [11:0]  bitmap;
    logic [2:0]   length;
    logic [3:0]   seq;
    logic         parity;
    logic         tag;
    logic         unwritten;
    logic         invalid;
    logic [119:0] crossing [5];
    logic         row_here;

    assign row_here = row_valid && row_store == 1'(s);

    // sample rows, one per window crossing
    for (genvar j = 0; j < 5; j++) begin : sample
      always_ff @(posedge clk) begin
        if (row_here && row_index == 3'(j)) begin
          crossing[j] <= samples;
        end
      end
    end

    // lanes, tower by tower with the samples in crossing order
    for (genvar t = 0; t < 12; t++) begin : lane
      assign store_lanes[s][50*t +: 50] = {crossing[4][10*t +: 10],
                                           crossing[3][10*t +: 10],
                                           crossing[2][10*t +: 10],
                                           crossing[1][10*t +: 10],
                                           crossing[0][10*t +: 10]};
    end

    // window description, started by the first row
    always_ff @(posedge clk) begin
      if (row_here) begin
        if (row_first) begin
          bitmap    <= row_kept;
          length    <= row_window;
          seq       <= row_seq;
          parity    <= row_parity_error;
          tag       <= row_tag_error;
          unwritten <= row_unwritten;
          invalid   <= row_invalid;
        end else begin
          bitmap    <= bitmap | row_kept;
          parity    <= parity | row_parity_error;
          tag       <= tag | row_tag_error;
          unwritten <= unwritten | row_unwritten;
          invalid   <= invalid | row_invalid;
        end
      end
    end

    // ready from the last row until the packer releases the store
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready <= 1'b0;
      end else begin
        if (window_release && pack_store == 1'(s)) begin
          ready <= 1'b0;
        end
        if (row_here && row_last) begin
          ready <= 1'b1;
        end
        if (row_here && reset_edges == 2'd3 && rst_n) begin
          store_overrun: assert (!ready)
            else $error("rows read into window store %0d before the packer released it", s);
        end
      end
    end

    assign store_ready[s]     = ready;
    assign store_bitmap[s]    = bitmap;
    assign store_length[s]    = length;
    assign store_seq[s]       = seq;
    assign store_parity[s]    = parity;
    assign store_tag[s]       = tag;
    assign store_unwritten[s] = unwritten;
    assign store_invalid[s]   = invalid;
  end

  // store selected by the packer
  assign window_ready     = store_ready[pack_store];
  assign window_bitmap    = store_bitmap[pack_store];
  assign window_length    = store_length[pack_store];
  assign window_seq       = store_seq[pack_store];
  assign window_parity    = store_parity[pack_store];
  assign window_tag       = store_tag[pack_store];
  assign window_unwritten = store_unwritten[pack_store];
  assign window_invalid   = store_invalid[pack_store];
  assign window_lanes     = store_lanes[pack_store];

  // counter increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error_row <= 1'b0;
      tag_error_row    <= 1'b0;
      unwritten_window <= 1'b0;
    end else begin
      parity_error_row <= row_valid && row_parity_error;
      tag_error_row    <= row_valid && row_tag_error;
      unwritten_window <= row_valid && row_last && (row_unwritten || (!row_first && store_unwritten[row_store]));
    end
  end

endmodule
