// Two-flop synchronizer

module rof_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Each bit has its own pair of flip-flops and nothing between them. A bus synchronized here is
  // only coherent if at most one bit changes at a time.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_sync
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage  <= RESET_VALUE[i];
        second_stage <= RESET_VALUE[i];
      end else begin
        first_stage  <= data_in[i];
        second_stage <= first_stage;
      end
    end

    assign data_out[i] = second_stage;
  end

endmodule
