// Core half of the AHB bridge

module rof_core_bridge (
  input  logic             clk,
  input  logic             rst_n,

  // request from hclk, held data
  input  logic             bridge_request,
  input  logic [8:2]       bridge_address,
  input  logic             bridge_write,
  input  logic [31:0]      bridge_wdata,
  output logic             bridge_ack,
  output logic [31:0]      bridge_rdata,
  output logic             bridge_error,

  // core registers in the event builder
  output logic             reg_valid,
  output logic             reg_write,
  output logic [3:0]       reg_index,
  output logic [31:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_error,

  // partition configuration ports
  input  logic [3:0]       part_access_ok,
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][3:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic [3:0][15:0] cfg_rdata,
  output logic [3:0]       cfg_busy
);

  // cfg_valid leaves a flip-flop, the partition answers two cycles after it reaches its pins, and
  // the answer is registered here once more.
  localparam logic [1:0] PARTITION_WAIT = 2'd3;

  logic request_sync;

  rof_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bridge_request),
    .data_out (request_sync)
  );

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_REGISTER,
    BRIDGE_REGISTER_READ,
    BRIDGE_PARTITION,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic [1:0]    wait_count;
  logic [1:0]    part_index;
  logic          is_partition;
  logic [1:0]    address_part;

  assign is_partition = bridge_address[8];
  assign address_part = bridge_address[7:6];

  // partition answers at the pins
  logic [3:0][15:0] cfg_rdata_sample;

  always_ff @(posedge clk) begin
    cfg_rdata_sample <= cfg_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= BRIDGE_IDLE;
      wait_count   <= '0;
      part_index   <= '0;
      bridge_ack   <= 1'b0;
      reg_valid    <= 1'b0;
      cfg_valid    <= '0;
    end else begin
      reg_valid <= 1'b0;
      cfg_valid <= '0;

      case (state)
        BRIDGE_IDLE: begin
          if (request_sync && !bridge_ack) begin
            part_index <= address_part;
            if (!is_partition) begin
              state     <= BRIDGE_REGISTER;
              reg_valid <= 1'b1;
            end else if (part_access_ok[address_part]) begin
              state                   <= BRIDGE_PARTITION;
              wait_count              <= '0;
              cfg_valid[address_part] <= 1'b1;
            end else begin
              state      <= BRIDGE_ACK;
              bridge_ack <= 1'b1;
            end
          end
        end

        BRIDGE_REGISTER: begin
          state <= BRIDGE_REGISTER_READ;
        end

        BRIDGE_REGISTER_READ: begin
          state      <= BRIDGE_ACK;
          bridge_ack <= 1'b1;
        end

        BRIDGE_PARTITION: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == PARTITION_WAIT) begin
            state      <= BRIDGE_ACK;
            bridge_ack <= 1'b1;
          end
        end

        BRIDGE_ACK: begin
          if (!request_sync) begin
            state      <= BRIDGE_IDLE;
            bridge_ack <= 1'b0;
          end
        end

        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // The answer is held data without a reset. The hclk side can still see an acknowledge for a
  // short time after a core reset has cleared it, and then reads the answer that was given.
  logic partition_refused;
  logic partition_answer;

  assign partition_refused = state == BRIDGE_IDLE && request_sync && !bridge_ack && is_partition
                             && !part_access_ok[address_part];
  assign partition_answer = state == BRIDGE_PARTITION && wait_count == PARTITION_WAIT;

  always_ff @(posedge clk) begin
    if (partition_refused) begin
      bridge_rdata <= '0;
      bridge_error <= 1'b1;
    end else if (state == BRIDGE_REGISTER_READ) begin
      bridge_rdata <= reg_rdata;
      bridge_error <= reg_error;
    end else if (partition_answer) begin
      bridge_rdata <= {16'd0, cfg_rdata_sample[part_index]};
      bridge_error <= 1'b0;
    end
  end

  // command fields, the same for every partition
  always_ff @(posedge clk) begin
    if (state == BRIDGE_IDLE) begin
      reg_write <= bridge_write;
      reg_index <= bridge_address[5:2];
      reg_wdata <= bridge_wdata;
      for (int p = 0; p < 4; p++) begin
        cfg_write[p] <= bridge_write;
        cfg_addr[p]  <= bridge_address[5:2];
        cfg_wdata[p] <= bridge_wdata[15:0];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : busy
    assign cfg_busy[p] = state == BRIDGE_PARTITION && part_index == 2'(p);
  end

endmodule
