// Fragment packer

module rof_packer #(
  parameter int FREE_WIDTH = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // window store being packed
  input  logic                  window_ready,
  input  logic [11:0]           window_bitmap,
  input  logic [2:0]            window_length,
  input  logic [3:0]            window_seq,
  input  logic                  window_parity,
  input  logic                  window_tag,
  input  logic                  window_unwritten,
  input  logic                  window_invalid,
  input  logic [599:0]          window_lanes,
  output logic                  pack_store,
  output logic                  window_release,

  // derandomizer write side
  input  logic [FREE_WIDTH-1:0] derand_free,
  output logic                  word_valid,
  output logic [63:0]           word_data,
  output logic                  word_last,

  // credit for the builder
  output logic                  rd_credit
);

  typedef enum logic [1:0] {
    IDLE,
    SIZE,
    ROOM,
    STREAM
  } pack_state_t;

  pack_state_t state;

  // fragment description, loaded from the store
  logic [11:0] frag_bitmap;
  logic [2:0]  frag_length;
  logic [3:0]  frag_seq;
  logic [4:0]  frag_status;
  logic [3:0]  kept_count;
  logic [5:0]  tower_bits;
  logic [3:0]  frag_words;
  logic [49:0] sample_mask;
  logic [63:0] header_word;

  // tower select stage
  logic [11:0] select_tower;
  logic [11:0] remaining;
  logic [11:0] lowest_remaining;
  logic [11:0] lowest_kept;
  logic [49:0] lane_selected;
  logic        tower_loaded;
  logic        tower_final;
  logic [49:0] tower_vector;

  // shift stage
  logic [5:0]   fill;
  logic [63:0]  remainder;
  logic [127:0] shifted;
  logic [127:0] combined;
  logic [6:0]   fill_sum;
  logic         flush_pending;

  logic room_ok;
  logic header_only;
  logic selecting;
  logic select_final;

  // kept towers after the unwritten rule
  logic [11:0] store_bitmap;
  logic [3:0]  store_kept;

  assign store_bitmap = window_unwritten ? 12'd0 : window_bitmap;

  always_comb begin
    store_kept = '0;
    for (int t = 0; t < 12; t++) begin
      store_kept = store_kept + {3'd0, store_bitmap[t]};
    end
  end

  // The partition index and STOPPED are left 0, because only the event builder knows them.
  assign header_word = {4'hC, 2'b00, frag_seq, frag_length, frag_words, frag_status, 30'd0, frag_bitmap};

  // A fragment starts only when the derandomizer has room for all of it, so no word ever waits.
  assign room_ok = derand_free >= FREE_WIDTH'(frag_words);
  assign header_only = frag_bitmap == 12'd0;

  // The one-hot select of the next tower is found a cycle ahead, so the lane multiplexer is driven
  // straight from flip-flops.
  assign lowest_kept = frag_bitmap & (~frag_bitmap + 12'd1);
  assign lowest_remaining = remaining & (~remaining + 12'd1);
  assign selecting = select_tower != 12'd0;
  assign select_final = remaining == 12'd0;

  always_comb begin
    lane_selected = '0;
    for (int t = 0; t < 12; t++) begin
      lane_selected = lane_selected | ({50{select_tower[t]}} & window_lanes[50*t +: 50]);
    end
  end

  // accumulate the tower at the pending fill
  assign shifted = {78'd0, tower_vector} << fill;
  assign combined = shifted | {64'd0, remainder};
  assign fill_sum = {1'b0, fill} + {1'b0, tower_bits};

  // release the store once its last tower is selected
  always_comb begin
    window_release = 1'b0;
    if (state == ROOM && room_ok && header_only) begin
      window_release = 1'b1;
    end
    if (state == STREAM && selecting && select_final) begin
      window_release = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      pack_store    <= 1'b0;
      tower_loaded  <= 1'b0;
      flush_pending <= 1'b0;
      word_valid    <= 1'b0;
      word_last     <= 1'b0;
      rd_credit     <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      rd_credit  <= window_release;

      if (window_release) begin
        pack_store <= ~pack_store;
      end

      case (state)
        IDLE: begin
          if (window_ready) begin
            state <= SIZE;
          end
        end

        SIZE: begin
          state <= ROOM;
        end

        ROOM: begin
          if (room_ok) begin
            word_valid <= 1'b1;
            word_last  <= header_only;
            if (header_only) begin
              state <= IDLE;
            end else begin
              state <= STREAM;
            end
          end
        end

        STREAM: begin
          tower_loaded <= selecting;

          if (tower_loaded) begin
            if (fill_sum[6] || tower_final) begin
              word_valid <= 1'b1;
            end
            if (tower_final && fill_sum <= 7'd64) begin
              word_last <= 1'b1;
              state     <= IDLE;
            end
            if (tower_final && fill_sum > 7'd64) begin
              flush_pending <= 1'b1;
            end
          end

          if (flush_pending) begin
            word_valid    <= 1'b1;
            word_last     <= 1'b1;
            flush_pending <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // fragment description
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      frag_bitmap <= store_bitmap;
      frag_length <= window_length;
      frag_seq    <= window_seq;
      frag_status <= {window_invalid, 1'b0, window_unwritten, window_tag, window_parity};
      kept_count  <= store_kept;
      tower_bits  <= 6'd10 * {3'd0, window_length};
    end

    if (state == SIZE) begin
      frag_words <= 4'd1 + 4'(((10'(kept_count) * 10'(tower_bits)) + 10'd63) >> 6);
      for (int i = 0; i < 50; i++) begin
        sample_mask[i] <= i < int'(tower_bits);
      end
    end
  end

  // data path
  always_ff @(posedge clk) begin
    if (state == ROOM) begin
      select_tower <= lowest_kept;
      remaining    <= frag_bitmap & ~lowest_kept;
      fill         <= '0;
      remainder    <= '0;
      word_data    <= header_word;
    end

    if (state == STREAM) begin
      if (selecting) begin
        tower_vector <= lane_selected & sample_mask;
        tower_final  <= select_final;
      end
      select_tower <= lowest_remaining;
      remaining    <= remaining & ~lowest_remaining;

      if (tower_loaded) begin
        word_data <= combined[63:0];
        fill      <= fill_sum[5:0];
        remainder <= fill_sum[6] ? combined[127:64] : combined[63:0];
      end

      if (flush_pending) begin
        word_data <= remainder;
      end
    end
  end

endmodule
