// Partition registers

module rof_partition_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          running,

  // configuration port
  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [3:0]    cfg_addr,
  input  logic [15:0]   cfg_wdata,
  output logic [15:0]   cfg_rdata,
  output logic          part_ready,

  // thresholds, tower i in bits 10i+9 to 10i
  output logic [119:0]  thresholds,

  // error counter increments
  input  logic          parity_error_row,
  input  logic          tag_error_row,
  input  logic          unwritten_window
);

  localparam logic [3:0]  ADDR_PARITY_ERRORS   = 4'd12;
  localparam logic [3:0]  ADDR_TAG_ERRORS      = 4'd13;
  localparam logic [3:0]  ADDR_UNWRITTEN_READS = 4'd14;
  localparam logic [3:0]  ADDR_PART_ID         = 4'd15;
  localparam logic [15:0] PART_ID              = 16'h0C12;

  // ready once the read path has left reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_ready <= 1'b0;
    end else begin
      part_ready <= running;
    end
  end

  // request at the pins
  logic       request_valid;
  logic       request_write;
  logic [3:0] request_addr;
  logic [9:0] request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata[9:0];
  end

  logic request_read_now;
  logic request_write_now;

  assign request_read_now = request_valid && part_ready && !request_write;
  assign request_write_now = request_valid && part_ready && request_write;

  // thresholds
  for (genvar i = 0; i < 12; i++) begin : threshold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        thresholds[10*i +: 10] <= '0;
      end else if (request_write_now && request_addr == 4'(i)) begin
        thresholds[10*i +: 10] <= request_wdata;
      end
    end
  end

  // error counters
  logic [15:0] parity_errors;
  logic [15:0] tag_errors;
  logic [15:0] unwritten_reads;

  rof_error_counter u_parity_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (request_write_now && request_addr == ADDR_PARITY_ERRORS),
    .increment (parity_error_row),
    .count     (parity_errors)
  );

  rof_error_counter u_tag_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (request_write_now && request_addr == ADDR_TAG_ERRORS),
    .increment (tag_error_row),
    .count     (tag_errors)
  );

  rof_error_counter u_unwritten_reads (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (request_write_now && request_addr == ADDR_UNWRITTEN_READS),
    .increment (unwritten_window),
    .count     (unwritten_reads)
  );

  // read data
  logic [15:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_PARITY_ERRORS:   read_value = parity_errors;
      ADDR_TAG_ERRORS:      read_value = tag_errors;
      ADDR_UNWRITTEN_READS: read_value = unwritten_reads;
      ADDR_PART_ID:         read_value = PART_ID;
      default:              read_value = {6'd0, thresholds[10*request_addr +: 10]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (request_read_now) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
