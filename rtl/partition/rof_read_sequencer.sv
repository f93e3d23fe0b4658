// Latency buffer read sequencer

module rof_read_sequencer (
  input  logic          clk,
  input  logic          rst_n,

  // read command from the event builder
  input  logic          rd_valid,
  input  logic [12:0]   rd_start,
  input  logic [2:0]    rd_window,
  input  logic [3:0]    rd_seq,

  // refill state from the capture side (bc_clk)
  input  logic          first_written,
  input  logic [12:0]   first_count,
  input  logic          filled,

  // latency buffer port B
  output logic          read_enable,
  output logic [8:0]    read_address,
  input  logic [127:0]  read_row,

  // the read path is out of reset
  output logic          running,

  // checked rows
  output logic          row_valid,
  output logic          row_store,
  output logic [2:0]    row_index,
  output logic          row_first,
  output logic          row_last,
  output logic [2:0]    row_window,
  output logic [3:0]    row_seq,
  output logic [119:0]  row_towers,
  output logic          row_parity_error,
  output logic          row_tag_error,
  output logic          row_invalid,
  output logic          row_unwritten
);

  // Every flip-flop in the cone of the SRAM enable and address has no asynchronous reset. The local
  // reset is resampled into running and clears them at a clock edge.
  logic run_resample;

  always_ff @(posedge clk) begin
    run_resample <= rst_n;
    running      <= run_resample;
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

  // command at the pins
  logic        command_valid;
  logic [12:0] command_start;
  logic [2:0]  command_window;
  logic [3:0]  command_seq;

  always_ff @(posedge clk) begin
    command_valid  <= rd_valid;
    command_start  <= rd_start;
    command_window <= rd_window;
    command_seq    <= rd_seq;
  end

  // pending command and read engine
  logic        pending_valid;
  logic [12:0] pending_start;
  logic [2:0]  pending_window;
  logic [3:0]  pending_seq;

  logic [12:0] row_count;
  logic [2:0]  read_index;
  logic [2:0]  read_last_index;
  logic [2:0]  read_window;
  logic [3:0]  read_seq;
  logic        read_store;
  logic        next_store;

  logic        command_accept;
  logic        engine_free;
  logic        take_pending;
  logic        take_command;
  logic        hold_command;
  logic [12:0] take_start;
  logic [2:0]  take_window;
  logic [3:0]  take_seq;

  assign command_accept = command_valid && running;
  assign engine_free = !read_enable || read_index == read_last_index;
  assign take_pending = engine_free && pending_valid;
  assign take_command = engine_free && !pending_valid && command_accept;
  assign hold_command = command_accept && !take_command;

  assign take_start  = pending_valid ? pending_start : command_start;
  assign take_window = pending_valid ? pending_window : command_window;
  assign take_seq    = pending_valid ? pending_seq : command_seq;

  always_ff @(posedge clk) begin
    if (!running) begin
      pending_valid <= 1'b0;
      read_enable   <= 1'b0;
      next_store    <= 1'b0;
    end else begin
      if (take_pending) begin
        pending_valid <= 1'b0;
      end
      if (hold_command) begin
        pending_valid <= 1'b1;
      end

      if (take_pending || take_command) begin
        read_enable <= 1'b1;
        next_store  <= ~next_store;
      end else if (engine_free) begin
        read_enable <= 1'b0;
      end

      if (command_accept && reset_edges == 2'd3 && rst_n) begin
        command_overrun: assert (!(pending_valid && !take_pending))
          else $error("read command while the engine and the pending slot are busy");
        window_range: assert (command_window >= 3'd1 && command_window <= 3'd5)
          else $error("read command with window length %0d", command_window);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_command) begin
      pending_start  <= command_start;
      pending_window <= command_window;
      pending_seq    <= command_seq;
    end

    if (take_pending || take_command) begin
      row_count       <= take_start;
      read_index      <= '0;
      read_last_index <= take_window - 3'd1;
      read_window     <= take_window;
      read_seq        <= take_seq;
      read_store      <= next_store;
    end else if (read_enable) begin
      row_count  <= row_count + 13'd1;
      read_index <= read_index + 3'd1;
    end
  end

  assign read_address = row_count[8:0];

  // refill state in the core domain
  logic first_written_sync;
  logic filled_sync;
  logic first_valid;
  logic [12:0] first_count_held;

  rof_sync #(
    .WIDTH (2)
  ) u_refill_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({filled, first_written}),
    .data_out ({filled_sync, first_written_sync})
  );

  // The count of the first write is stable once first_written is seen, so it is taken as held data.
  always_ff @(posedge clk) begin
    if (first_written_sync) begin
      first_count_held <= first_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first_written_sync;
    end
  end

  // row during the SRAM access
  logic        access_valid;
  logic        access_store;
  logic [2:0]  access_index;
  logic        access_first;
  logic        access_last;
  logic [2:0]  access_window;
  logic [3:0]  access_seq;
  logic [2:0]  access_tag;
  logic        access_written;
  logic [3:0]  first_distance;

  // a row is written when it lies within 512 crossings after the first write
  assign first_distance = 4'((row_count - first_count_held) >> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    access_store   <= read_store;
    access_index   <= read_index;
    access_first   <= read_index == 3'd0;
    access_last    <= read_index == read_last_index;
    access_window  <= read_window;
    access_seq     <= read_seq;
    access_tag     <= row_count[11:9];
    access_written <= filled_sync || (first_valid && first_distance == 4'd0);
  end

  // row beside the captured SRAM data
  logic        check_tag_mismatch;
  logic [2:0]  check_tag;
  logic        check_written;
  logic [3:0]  word_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_store     <= access_store;
    row_index     <= access_index;
    row_first     <= access_first;
    row_last      <= access_last;
    row_window    <= access_window;
    row_seq       <= access_seq;
    check_tag     <= access_tag;
    check_written <= access_written;
  end

  // parity, tag and valid checks
  for (genvar k = 0; k < 4; k++) begin : word
    assign word_parity[k] = ^read_row[32*k +: 32];
    assign row_towers[30*k +: 30] = read_row[32*k +: 30];
  end

  assign check_tag_mismatch = {read_row[127], read_row[95], read_row[63]} != check_tag;

  assign row_unwritten    = !check_written;
  assign row_parity_error = check_written && word_parity != 4'd0;
  assign row_tag_error    = check_written && check_tag_mismatch;
  assign row_invalid      = check_written && !read_row[31];

endmodule
