// Accept FIFO

module rof_accept_fifo (
  // bc side
  input  logic        bc_clk,
  input  logic        write_clear,
  input  logic        write_enable,
  input  logic [48:0] write_entry,
  output logic [3:0]  write_used,

  // core side
  input  logic        core_clk,
  input  logic        read_discard,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [48:0] read_entry
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // Both pointers cross clocks and have no asynchronous reset. The trigger clears the write
  // pointer in its first crossing after a bc reset, and the builder moves the read pointer onto
  // the write pointer to discard.
  logic [48:0] entry [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;

  // bc side
  logic [3:0] write_next;
  logic [3:0] read_gray_bc;

  always_comb begin
    if (write_clear) begin
      write_next = '0;
    end else if (write_enable) begin
      write_next = write_pointer + 4'd1;
    end else begin
      write_next = write_pointer;
    end
  end

  always_ff @(posedge bc_clk) begin
    if (write_enable && !write_clear) begin
      entry[write_pointer[2:0]] <= write_entry;
    end
    write_pointer <= write_next;
    write_gray    <= to_gray(write_next);
  end

  rof_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (bc_clk),
    .rst_n    (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_bc)
  );

  assign write_used = write_pointer - from_gray(read_gray_bc);

  // core side
  logic [3:0] write_gray_core;
  logic [3:0] write_pointer_core;
  logic [3:0] read_next;

  rof_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign write_pointer_core = from_gray(write_gray_core);

  always_comb begin
    if (read_discard) begin
      read_next = write_pointer_core;
    end else if (read_pop) begin
      read_next = read_pointer + 4'd1;
    end else begin
      read_next = read_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    read_pointer <= read_next;
    read_gray    <= to_gray(read_next);
  end

  assign read_valid = read_pointer != write_pointer_core;
  assign read_entry = entry[read_pointer[2:0]];

endmodule
