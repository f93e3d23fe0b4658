// Clock and reset controller

module rof_clock_reset_ctrl (
  input  logic       bc_clk,
  input  logic       core_clk,
  input  logic       link_clk,
  input  logic       hclk,
  input  logic       bc_rst_n,
  input  logic       core_rst_n,
  input  logic       link_rst_n,
  input  logic       hresetn,
  input  logic       test_mode,

  // synchronized resets of the top
  output logic       bc_reset_n,
  output logic       core_reset_n,
  output logic       link_reset_n,
  output logic       hreset_n,

  // partition clocks and resets
  output logic [3:0] part_bc_clk,
  output logic [3:0] part_core_clk,
  output logic [3:0] part_bc_rst_n,
  output logic [3:0] part_core_rst_n,

  // stop and restart, core domain
  input  logic [3:0] part_ready,
  input  logic [3:0] stop_request,
  input  logic [3:0] part_drained,
  input  logic [3:0] part_streaming,
  input  logic [3:0] cfg_busy,
  output logic [3:0] part_ready_sample,
  output logic [3:0] part_running,
  output logic [3:0] part_abandon,
  output logic [3:0] part_access_ok,
  output logic [3:0] part_stopped,
  output logic [3:0] part_draining,
  output logic [3:0] part_refilled,
  output logic [3:0] drain_timeout
);

  localparam logic [10:0] DRAIN_LIMIT = 11'd2047;
  localparam logic [4:0]  RESET_HOLD  = 5'd31;
  localparam logic [9:0]  REFILL_ROWS = 10'd520;

  // root reset synchronizers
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

  rof_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  rof_reset_sync u_hreset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_n)
  );

  // partition readiness at the pins
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      part_ready_sample <= '0;
    end else begin
      part_ready_sample <= part_ready;
    end
  end

  // stop and restart sequencer
  typedef enum logic [2:0] {
    PART_RUN,
    PART_DRAIN,
    PART_ABANDON,
    PART_HOLD,
    PART_CLOSE,
    PART_STOPPED,
    PART_OPEN,
    PART_RELEASE
  } part_state_t;

  logic [3:0] bc_release;
  logic [3:0] core_release;
  logic [3:0] core_gate_enable;
  logic [3:0] bc_gate_request;

  for (genvar p = 0; p < 4; p++) begin : sequencer
    part_state_t state;
    logic [10:0] drain_count;
    logic [4:0]  hold_count;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        state            <= PART_RUN;
        drain_count      <= '0;
        hold_count       <= '0;
        drain_timeout[p] <= 1'b0;
      end else begin
        drain_timeout[p] <= 1'b0;

        case (state)
          PART_RUN: begin
            if (stop_request[p]) begin
              state       <= PART_DRAIN;
              drain_count <= '0;
            end
          end

          PART_DRAIN: begin
            drain_count <= drain_count + 11'd1;
            if (part_drained[p]) begin
              state <= PART_HOLD;
            end else if (drain_count == DRAIN_LIMIT) begin
              state            <= PART_ABANDON;
              drain_timeout[p] <= 1'b1;
            end
          end

          // The builder gives up the partition's fragments once no grant is open to it.
          PART_ABANDON: begin
            if (!part_streaming[p]) begin
              state <= PART_HOLD;
            end
          end

          PART_HOLD: begin
            if (!cfg_busy[p]) begin
              state      <= PART_CLOSE;
              hold_count <= '0;
            end
          end

          // Resets go down with the gates still open, so the partition's SRAM controls are
          // cleared at clock edges before the clocks stop.
          PART_CLOSE: begin
            hold_count <= hold_count + 5'd1;
            if (hold_count == RESET_HOLD) begin
              state <= PART_STOPPED;
            end
          end

          PART_STOPPED: begin
            if (!stop_request[p]) begin
              state      <= PART_OPEN;
              hold_count <= '0;
            end
          end

          // 32 core cycles cover the bc gate enable crossing and at least 16 core cycles of
          // reset with both gates open.
          PART_OPEN: begin
            hold_count <= hold_count + 5'd1;
            if (hold_count == RESET_HOLD) begin
              state <= PART_RELEASE;
            end
          end

          PART_RELEASE: begin
            if (part_ready_sample[p]) begin
              state <= PART_RUN;
            end
          end

          default: begin
            state <= PART_RUN;
          end
        endcase
      end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        core_release[p]     <= 1'b1;
        bc_release[p]       <= 1'b1;
        core_gate_enable[p] <= 1'b1;
        bc_gate_request[p]  <= 1'b1;
      end else begin
        core_release[p]     <= !(state == PART_CLOSE || state == PART_STOPPED || state == PART_OPEN);
        bc_release[p]       <= !(state == PART_CLOSE || state == PART_STOPPED || state == PART_OPEN);
        core_gate_enable[p] <= !(state == PART_STOPPED);
        bc_gate_request[p]  <= !(state == PART_STOPPED);
      end
    end

    assign part_running[p] = state == PART_RUN;
    assign part_abandon[p] = !(state == PART_RUN || state == PART_DRAIN);
    // Refuse configuration accesses from the STOP write until the restart is complete, because
    // the stop's resets would clear whatever they write, even after a 0 written while draining.
    assign part_access_ok[p] = part_ready_sample[p] && state == PART_RUN && !stop_request[p];
    assign part_stopped[p] = state == PART_STOPPED;
    assign part_draining[p] = state == PART_DRAIN || state == PART_ABANDON;
  end

  // A partition reset is the top's synchronized reset or the sequencer's, and the partition
  // synchronizes it again. The sequencer flops shift in scan, so test_mode holds these off at the
  // partition's own synchronizer flops too.
  assign part_core_rst_n = test_mode ? 4'hF : {4{core_reset_n}} & core_release;
  assign part_bc_rst_n = test_mode ? 4'hF : {4{bc_reset_n}} & bc_release;

  // core clock gates, enable flip-flops beside them
  for (genvar p = 0; p < 4; p++) begin : core_gate
    rof_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (core_gate_enable[p]),
      .test_mode (test_mode),
      .gated_clk (part_core_clk[p])
    );
  end

  // bc clock gates, enable crossing from the core sequencer
  logic [3:0] bc_gate_request_sync;
  logic [3:0] bc_gate_enable;

  rof_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'hF)
  ) u_bc_gate_sync (
    .clk      (bc_clk),
    .rst_n    (bc_reset_n),
    .data_in  (bc_gate_request),
    .data_out (bc_gate_request_sync)
  );

  // The gates stay open through a bc reset, so the partition's SRAM controls see clock edges.
  always_ff @(posedge bc_clk or negedge bc_reset_n) begin
    if (!bc_reset_n) begin
      bc_gate_enable <= '1;
    end else begin
      bc_gate_enable <= bc_gate_request_sync;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : bc_gate
    rof_clock_gate u_gate (
      .clk       (bc_clk),
      .enable    (bc_gate_enable[p]),
      .test_mode (test_mode),
      .gated_clk (part_bc_clk[p])
    );
  end

  // Refill marker. The partition's bc reset is seen here through a synchronizer, and the buffer
  // counts as refilled 520 crossings after its release.
  logic [3:0] bc_release_sync;
  logic [3:0] refilled_bc;

  rof_sync #(
    .WIDTH (4)
  ) u_bc_release_sync (
    .clk      (bc_clk),
    .rst_n    (bc_reset_n),
    .data_in  (bc_release),
    .data_out (bc_release_sync)
  );

  for (genvar p = 0; p < 4; p++) begin : refill
    logic [9:0] refill_count;

    always_ff @(posedge bc_clk or negedge bc_reset_n) begin
      if (!bc_reset_n) begin
        refill_count   <= '0;
        refilled_bc[p] <= 1'b0;
      end else if (!bc_release_sync[p]) begin
        refill_count   <= '0;
        refilled_bc[p] <= 1'b0;
      end else if (refill_count != REFILL_ROWS) begin
        refill_count   <= refill_count + 10'd1;
        refilled_bc[p] <= 1'b0;
      end else begin
        refilled_bc[p] <= 1'b1;
      end
    end
  end

  rof_sync #(
    .WIDTH (4)
  ) u_refilled_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (refilled_bc),
    .data_out (part_refilled)
  );

endmodule
