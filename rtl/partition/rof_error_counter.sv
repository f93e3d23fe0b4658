// Saturating error counter

module rof_error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  // A clear and an increment in one cycle leave 1, because the clear acts first.
  logic [15:0] counted;

  assign counted = count != 16'hFFFF ? count + 16'd1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, increment};
    end else if (increment) begin
      count <= counted;
    end
  end

endmodule
