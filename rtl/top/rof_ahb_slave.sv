// AHB-Lite slave

module rof_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // bridge to the core domain
  input  logic        core_rst_n,
  output logic        bridge_request,
  output logic [8:2]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  localparam logic [31:0] ID_VALUE = 32'h524F4601;
  localparam logic [6:0]  TIMEOUT  = 7'd64;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ    = 2'b11;

  // core reset and acknowledge in hclk
  logic core_released;
  logic ack_sync;
  logic core_in_reset;

  // These synchronizers keep running through hresetn, so an access in the first cycle after it
  // sees the true state of the core side.
  rof_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  ({bridge_ack, core_rst_n}),
    .data_out ({ack_sync, core_released})
  );

  assign core_in_reset = !core_released;

  // address decode
  logic        address_phase;
  logic        size_ok;
  logic        is_id;
  logic        is_status;
  logic        is_core_register;
  logic        is_core_read_only;
  logic        is_partition;
  logic        is_part_id;
  logic        is_local;
  logic        decode_error;
  logic [3:0]  word_index;

  assign address_phase = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign size_ok = hsize == 3'd2 && haddr[1:0] == 2'd0;
  assign word_index = haddr[5:2];
  assign is_id = haddr[11:2] == 10'h000;
  assign is_status = haddr[11:2] == 10'h001;
  assign is_core_register = haddr[11:6] == 6'd0 && word_index >= 4'd4 && word_index <= 4'd11;
  assign is_core_read_only = word_index == 4'd8 || word_index == 4'd10;
  assign is_partition = haddr[11:8] == 4'h1;
  assign is_part_id = word_index == 4'd15;
  assign is_local = is_id || is_status;
  assign decode_error = !size_ok
                        || !(is_local || is_core_register || is_partition)
                        || (hwrite && is_local)
                        || (hwrite && is_core_register && is_core_read_only)
                        || (hwrite && is_partition && is_part_id);

  // transfer state
  typedef enum logic [2:0] {
    AHB_READY,
    AHB_LOCAL,
    AHB_ERROR,
    AHB_LAUNCH,
    AHB_WAIT
  } ahb_state_t;

  ahb_state_t  state;
  logic        ready_q;
  logic [31:0] local_value;
  logic [6:0]  wait_count;
  logic        timed_out;
  logic        bridge_idle;
  logic        timeout_now;

  assign bridge_idle = !bridge_request && !ack_sync;

  // Held data changes only for a transfer that will launch, so a timed-out request that the core
  // answers late still finds its own address.
  logic launch_next;

  assign launch_next = state == AHB_READY && address_phase && !decode_error && !is_local
                       && !core_in_reset && !timed_out;
  assign timeout_now = wait_count >= TIMEOUT - 7'd1;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= AHB_READY;
      ready_q        <= 1'b1;
      hresp          <= 1'b0;
      hrdata         <= '0;
      local_value    <= '0;
      wait_count     <= '0;
      timed_out      <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        AHB_READY: begin
          ready_q   <= 1'b1;
          hresp     <= 1'b0;
          if (address_phase) begin
            ready_q    <= 1'b0;
            wait_count <= '0;
            if (launch_next) begin
              state <= AHB_LAUNCH;
            end else if (is_local && !decode_error) begin
              state       <= AHB_LOCAL;
              local_value <= is_id ? ID_VALUE : {30'd0, timed_out, core_in_reset};
            end else begin
              state <= AHB_ERROR;
              hresp <= 1'b1;
            end
          end
        end

        AHB_LOCAL: begin
          state     <= AHB_READY;
          ready_q   <= 1'b1;
          hrdata    <= local_value;
        end

        // second cycle of the ERROR response
        AHB_ERROR: begin
          state     <= AHB_READY;
          ready_q   <= 1'b1;
          hresp     <= 1'b1;
        end

        // hwdata is valid from the first data-phase cycle and held through the wait states
        AHB_LAUNCH: begin
          wait_count <= wait_count + 7'd1;
          if (core_in_reset || timeout_now) begin
            state <= AHB_ERROR;
            hresp <= 1'b1;
          end else if (bridge_idle) begin
            state          <= AHB_WAIT;
            bridge_request <= 1'b1;
          end
        end

        AHB_WAIT: begin
          wait_count <= wait_count + 7'd1;
          if (ack_sync) begin
            bridge_request <= 1'b0;
            if (bridge_error) begin
              state <= AHB_ERROR;
              hresp <= 1'b1;
            end else begin
              state     <= AHB_READY;
              ready_q   <= 1'b1;
              hrdata    <= bridge_rdata;
            end
          end else if (core_in_reset) begin
            state          <= AHB_ERROR;
            hresp          <= 1'b1;
            bridge_request <= 1'b0;
          end else if (timeout_now) begin
            state     <= AHB_ERROR;
            hresp     <= 1'b1;
            timed_out <= 1'b1;
          end
        end

        default: begin
          state <= AHB_READY;
        end
      endcase

      // A timed-out request stays open until the core answers it or enters reset.
      if (timed_out) begin
        if (bridge_request && (ack_sync || core_in_reset)) begin
          bridge_request <= 1'b0;
        end
        if (!bridge_request && !ack_sync) begin
          timed_out <= 1'b0;
        end
      end
    end
  end

  // hreadyout during hresetn
  // The slave's own reset ends two edges after hresetn rises. hreadyout is high from the fall of
  // the pin and low from its rise until that reset has ended, so a transfer started in those
  // cycles waits instead of being taken by a slave still in reset. No flop can follow both edges
  // of the pin, and a path through logic alone from the pin could not meet the reset's one-period
  // bound less the port's 9 ns output budget, so three flops share the work:
  //   reset_hold   set while the pin is low, cleared the edge after rst_n has risen
  //   reset_level  set at hclk edges while the pin is low, cleared as soon as it rises
  //   reset_seen   reset_level seen at an edge, kept until reset_hold clears
  // The fall reaches hreadyout through the set of reset_hold, and the rise through the clear of
  // reset_level once reset_seen is high. reset_hold is released with D equal to Q. reset_level
  // is released with D = 1 at an unknown phase, and reset_seen masks it until the next edge has
  // resampled it. The pin must stay low for two hclk edges (the specification asks for 16).
  // test_mode releases both asynchronous controls for scan.
  logic reset_hold;
  logic reset_level;
  logic reset_seen;
  logic reset_hold_set_n;
  logic reset_level_clear_n;

  assign reset_hold_set_n = hresetn || test_mode;
  assign reset_level_clear_n = !hresetn || test_mode;

  always_ff @(posedge hclk or negedge reset_hold_set_n) begin
    if (!reset_hold_set_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= !rst_n;
    end
  end

  always_ff @(posedge hclk or negedge reset_level_clear_n) begin
    if (!reset_level_clear_n) begin
      reset_level <= 1'b0;
    end else begin
      reset_level <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    reset_seen <= reset_level || (reset_seen && reset_hold);
  end

  assign hreadyout = (reset_hold && !(reset_seen && !reset_level)) || (ready_q && rst_n);

  // request held data
  always_ff @(posedge hclk) begin
    if (launch_next) begin
      bridge_address <= haddr[8:2];
      bridge_write   <= hwrite;
    end
    if (state == AHB_LAUNCH && bridge_idle) begin
      bridge_wdata <= hwdata;
    end
  end

endmodule
