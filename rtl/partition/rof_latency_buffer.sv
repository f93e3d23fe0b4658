// Latency buffer

module rof_latency_buffer (
  // port A, bc_clk
  input  logic          write_clk,
  input  logic          write_enable,
  input  logic [8:0]    write_address,
  input  logic [127:0]  write_data,

  // port B, core_clk
  input  logic          read_clk,
  input  logic          read_enable,
  input  logic [8:0]    read_address,
  output logic [127:0]  read_row
);

  logic [127:0] read_data;

  // four banks, three towers each
  for (genvar k = 0; k < 4; k++) begin : bank
    rof_sram_512x32 u_sram (
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[32*k +: 32]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[32*k +: 32])
    );
  end

  // Capture B_DOUT with no logic in front, because the read uses most of the core cycle.
  always_ff @(posedge read_clk) begin
    read_row <= read_data;
  end

endmodule
