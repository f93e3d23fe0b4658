// Readout partition

module rof_partition #(
  parameter int DERAND_DEPTH = 24
) (
  // clocks and resets
  input  logic          bc_clk,
  input  logic          core_clk,
  input  logic          bc_rst_n,
  input  logic          core_rst_n,

  // tower bus and crossing count, bc_clk
  input  logic [119:0]  tower_data,
  input  logic          tower_valid,
  input  logic [12:0]   wr_count,

  // read command, core_clk
  input  logic          rd_valid,
  input  logic [12:0]   rd_start,
  input  logic [2:0]    rd_window,
  input  logic [3:0]    rd_seq,
  output logic          rd_credit,

  // fragment port, core_clk
  input  logic          frag_grant,
  output logic [63:0]   frag_data,
  output logic          frag_valid,
  output logic          frag_last,

  // configuration port, core_clk
  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [3:0]    cfg_addr,
  input  logic [15:0]   cfg_wdata,
  output logic [15:0]   cfg_rdata,
  output logic          part_ready,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  localparam int FREE_WIDTH = $clog2(DERAND_DEPTH + 1);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // local resets
  logic bc_reset_n;
  logic core_reset_n;

  rof_reset_sync u_bc_reset_sync (
    .clk       (bc_clk),
    .rst_n_in  (bc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bc_reset_n)
  );

  rof_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // capture and latency buffer
  logic         write_enable;
  logic [8:0]   write_address;
  logic [127:0] write_data;
  logic         first_written;
  logic [12:0]  first_count;
  logic         filled;
  logic         read_enable;
  logic [8:0]   read_address;
  logic [127:0] read_row;

  rof_capture u_capture (
    .clk           (bc_clk),
    .rst_n         (bc_reset_n),
    .tower_data    (tower_data),
    .tower_valid   (tower_valid),
    .wr_count      (wr_count),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .first_written (first_written),
    .first_count   (first_count),
    .filled        (filled)
  );

  rof_latency_buffer u_latency_buffer (
    .write_clk     (bc_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_row      (read_row)
  );

  // read sequencer
  logic         running;
  logic         row_valid;
  logic         row_store;
  logic [2:0]   row_index;
  logic         row_first;
  logic         row_last;
  logic [2:0]   row_window;
  logic [3:0]   row_seq;
  logic [119:0] row_towers;
  logic         row_parity_error;
  logic         row_tag_error;
  logic         row_invalid;
  logic         row_unwritten;

  rof_read_sequencer u_read_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rd_valid         (rd_valid),
    .rd_start         (rd_start),
    .rd_window        (rd_window),
    .rd_seq           (rd_seq),
    .first_written    (first_written),
    .first_count      (first_count),
    .filled           (filled),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_row         (read_row),
    .running          (running),
    .row_valid        (row_valid),
    .row_store        (row_store),
    .row_index        (row_index),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_window       (row_window),
    .row_seq          (row_seq),
    .row_towers       (row_towers),
    .row_parity_error (row_parity_error),
    .row_tag_error    (row_tag_error),
    .row_invalid      (row_invalid),
    .row_unwritten    (row_unwritten)
  );

  // zero suppression
  logic [119:0] thresholds;
  logic         pack_store;
  logic         window_release;
  logic         window_ready;
  logic [11:0]  window_bitmap;
  logic [2:0]   window_length;
  logic [3:0]   window_seq;
  logic         window_parity;
  logic         window_tag;
  logic         window_unwritten;
  logic         window_invalid;
  logic [599:0] window_lanes;
  logic         parity_error_row;
  logic         tag_error_row;
  logic         unwritten_window;

  rof_zero_suppress u_zero_suppress (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .row_valid        (row_valid),
    .row_store        (row_store),
    .row_index        (row_index),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_window       (row_window),
    .row_seq          (row_seq),
    .row_towers       (row_towers),
    .row_parity_error (row_parity_error),
    .row_tag_error    (row_tag_error),
    .row_invalid      (row_invalid),
    .row_unwritten    (row_unwritten),
    .thresholds       (thresholds),
    .pack_store       (pack_store),
    .window_release   (window_release),
    .window_ready     (window_ready),
    .window_bitmap    (window_bitmap),
    .window_length    (window_length),
    .window_seq       (window_seq),
    .window_parity    (window_parity),
    .window_tag       (window_tag),
    .window_unwritten (window_unwritten),
    .window_invalid   (window_invalid),
    .window_lanes     (window_lanes),
    .parity_error_row (parity_error_row),
    .tag_error_row    (tag_error_row),
    .unwritten_window (unwritten_window)
  );

  // packer and derandomizer
  logic [FREE_WIDTH-1:0] derand_free;
  logic                  word_valid;
  logic [63:0]           word_data;
  logic                  word_last;

  rof_packer #(
    .FREE_WIDTH (FREE_WIDTH)
  ) u_packer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .window_ready     (window_ready),
    .window_bitmap    (window_bitmap),
    .window_length    (window_length),
    .window_seq       (window_seq),
    .window_parity    (window_parity),
    .window_tag       (window_tag),
    .window_unwritten (window_unwritten),
    .window_invalid   (window_invalid),
    .window_lanes     (window_lanes),
    .pack_store       (pack_store),
    .window_release   (window_release),
    .derand_free      (derand_free),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .rd_credit        (rd_credit)
  );

  rof_derandomizer #(
    .DEPTH      (DERAND_DEPTH),
    .FREE_WIDTH (FREE_WIDTH)
  ) u_derandomizer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .derand_free (derand_free),
    .frag_grant  (frag_grant),
    .frag_data   (frag_data),
    .frag_valid  (frag_valid),
    .frag_last   (frag_last)
  );

  // configuration registers
  rof_partition_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .running          (running),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .part_ready       (part_ready),
    .thresholds       (thresholds),
    .parity_error_row (parity_error_row),
    .tag_error_row    (tag_error_row),
    .unwritten_window (unwritten_window)
  );

endmodule
