// Trigger and crossing counters

module rof_trigger (
  input  logic        clk,
  input  logic        rst_n,

  // trigger pins
  input  logic        ttc_accept,
  input  logic        ttc_bc0,
  output logic        ttc_busy,

  // crossing count for the partitions and the event builder
  output logic [12:0] wr_count,
  output logic [12:0] crossing_gray,

  // flags for the core domain, four-phase
  output logic        bc_reset_flag,
  input  logic        bc_reset_ack,
  output logic        orbit_flag,
  input  logic        orbit_ack,

  // accept FIFO write port
  output logic        fifo_clear,
  output logic        fifo_write,
  output logic [48:0] fifo_entry,
  input  logic [3:0]  fifo_used
);

  localparam logic [11:0] LAST_BCID = 12'd3563;
  localparam logic [3:0]  FIFO_ENTRIES = 4'd8;
  localparam logic [3:0]  BUSY_USED = 4'd6;
  localparam logic [4:0]  HOLDOFF = 5'd16;

  function automatic logic [12:0] to_gray(input logic [12:0] value);
    return value ^ (value >> 1);
  endfunction

  // The crossing count goes to SRAM addresses in the partitions and, as Gray code, to the core
  // domain. It has no asynchronous reset and is set synchronously, so it only moves at a clock
  // edge. The first edge after the release is crossing 0, one Gray step from the reset value.
  logic [12:0] count_next;

  assign count_next = rst_n ? wr_count + 13'd1 : 13'h1FFF;

  always_ff @(posedge clk) begin
    wr_count      <= count_next;
    crossing_gray <= to_gray(count_next);
  end

  // hold-off after the release
  logic [4:0] holdoff_count;
  logic       in_holdoff;

  assign in_holdoff = holdoff_count != HOLDOFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (in_holdoff) begin
      holdoff_count <= holdoff_count + 5'd1;
    end
  end

  // The write pointer holds during the reset and is cleared in the first crossing after it, so
  // the reset is used here as data. It is released at a clock edge by its synchronizer.
  assign fifo_clear = rst_n && holdoff_count == 5'd0;

  // crossing number
  logic [11:0] bcid;
  logic        bc0_error;

  assign bc0_error = ttc_bc0 && bcid != LAST_BCID;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcid <= LAST_BCID;
    end else if (ttc_bc0 || bcid == LAST_BCID) begin
      bcid <= '0;
    end else begin
      bcid <= bcid + 12'd1;
    end
  end

  // accept at the pin
  logic        accept_sample;
  logic        accept_holdoff;
  logic [23:0] accept_count;
  logic        fifo_full;

  assign fifo_full = fifo_used >= FIFO_ENTRIES;
  assign fifo_write = accept_sample && !accept_holdoff && !fifo_full;
  assign fifo_entry = {accept_count, bcid, wr_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_sample  <= 1'b0;
      accept_holdoff <= 1'b1;
      accept_count   <= '0;
    end else begin
      accept_sample  <= ttc_accept;
      accept_holdoff <= in_holdoff;
      if (accept_sample) begin
        accept_count <= accept_count + 24'd1;
      end
    end
  end

  // busy, counting the entry written on this edge
  logic [4:0] used_after;

  assign used_after = {1'b0, fifo_used} + 5'(fifo_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ttc_busy <= 1'b1;
    end else begin
      ttc_busy <= holdoff_count < HOLDOFF - 5'd1 || used_after >= 5'(BUSY_USED);
    end
  end

  // flags
  logic [1:0] ack_sync;

  rof_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({orbit_ack, bc_reset_ack}),
    .data_out (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_reset_flag <= 1'b1;
      orbit_flag    <= 1'b0;
    end else begin
      if (ack_sync[0]) begin
        bc_reset_flag <= 1'b0;
      end
      if (bc0_error) begin
        orbit_flag <= 1'b1;
      end else if (ack_sync[1]) begin
        orbit_flag <= 1'b0;
      end
    end
  end

endmodule
