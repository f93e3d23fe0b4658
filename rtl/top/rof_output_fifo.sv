// Output FIFO and DAQ port

module rof_output_fifo (
  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        commit_valid,
  input  logic [8:0]  commit_pointer,
  input  logic        pointer_clear,
  output logic [8:0]  committed_pointer,
  output logic        publish_idle,
  output logic [8:0]  delivered_pointer,
  output logic        restart_request,
  input  logic        restart_ack,

  // link side
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic [63:0] daq_data,
  output logic        daq_valid,
  input  logic        daq_ready
);

  localparam logic [2:0] PREFETCH_DEPTH = 3'd4;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // The SRAM write controls have no asynchronous reset. The core reset is resampled twice and
  // clears the enable at a clock edge.
  logic write_run_resample;
  logic write_running;

  always_ff @(posedge core_clk) begin
    write_run_resample <= core_rst_n;
    write_running      <= write_run_resample;
  end

  logic        sram_write_enable;
  logic [7:0]  sram_write_address;
  logic [63:0] sram_write_data;

  always_ff @(posedge core_clk) begin
    sram_write_enable  <= write_valid && write_running;
    sram_write_address <= write_address;
    sram_write_data    <= write_data;
  end

  // The commit target has no reset, so it survives a core reset and the link side can finish
  // every committed record.
  logic [8:0] commit_target;

  always_ff @(posedge core_clk) begin
    if (pointer_clear) begin
      commit_target <= '0;
    end else if (commit_valid) begin
      commit_target <= commit_pointer;
    end
  end

  // Publish the newest record end as held data under a four-phase handshake. The link side then
  // sees only record ends, even when core_clk stops between two edges of a publish. The handshake
  // flops have no reset, so a core reset never cuts a publish.
  logic [8:0] published;
  logic       publish_request;
  logic       publish_ack_core;
  logic       publish_force;
  logic       publish_start;

  // Hold off a new publish for 15 core cycles after a pointer clear and after a core reset, so
  // that an acknowledge still on its way back from the link side, or unknown since power-on, has
  // drained through both synchronizers before the next request.
  logic [3:0] clear_settle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_settle <= 4'hF;
    end else if (pointer_clear) begin
      clear_settle <= 4'hF;
    end else if (clear_settle != 4'd0) begin
      clear_settle <= clear_settle - 4'd1;
    end
  end

  assign publish_start = !publish_request && !publish_ack_core && clear_settle == 4'd0
                         && (publish_force || published != commit_target);

  always_ff @(posedge core_clk) begin
    if (pointer_clear) begin
      publish_request <= 1'b0;
    end else if (publish_start) begin
      publish_request <= 1'b1;
    end else if (publish_ack_core) begin
      publish_request <= 1'b0;
    end

    // A cleared pointer is published even when it equals the held one, because the link side may
    // hold any value after power-on.
    if (pointer_clear) begin
      publish_force <= 1'b1;
    end else if (publish_start) begin
      publish_force <= 1'b0;
    end

    if (publish_start && !pointer_clear) begin
      published <= commit_target;
    end
  end

  assign committed_pointer = commit_target;
  assign publish_idle = !publish_request && !publish_ack_core && !publish_force
                        && published == commit_target;

  // delivered pointer and restart request from the link side
  logic [8:0] delivered_gray;
  logic [8:0] delivered_gray_core;
  logic       link_request;

  rof_sync #(
    .WIDTH (9)
  ) u_delivered_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (delivered_gray),
    .data_out (delivered_gray_core)
  );

  always_ff @(posedge core_clk) begin
    delivered_pointer <= from_gray(delivered_gray_core);
  end

  rof_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (link_request),
    .data_out (restart_request)
  );

  // published pointer and restart acknowledge in the link domain
  logic       publish_request_link;
  logic       publish_ack;
  logic [8:0] available_pointer;
  logic       ack_link;

  rof_sync u_publish_sync (
    .clk      (link_clk),
    .rst_n    (1'b1),
    .data_in  (publish_request),
    .data_out (publish_request_link)
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      publish_ack <= 1'b0;
    end else begin
      publish_ack <= publish_request_link;
    end
  end

  // Take the held pointer while the request is seen and not yet acknowledged. A link reset
  // clears the acknowledge, so the pointer is taken again after the reset.
  always_ff @(posedge link_clk) begin
    if (publish_request_link && !publish_ack) begin
      available_pointer <= published;
    end
  end

  rof_sync u_publish_ack_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (publish_ack),
    .data_out (publish_ack_core)
  );

  rof_sync u_ack_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (restart_ack),
    .data_out (ack_link)
  );

  // restart handshake
  typedef enum logic [1:0] {
    LINK_REQUEST,
    LINK_TAKE,
    LINK_DROP,
    LINK_RUN
  } link_state_t;

  link_state_t link_state;
  logic        take_pointers;

  assign take_pointers = link_state == LINK_REQUEST && ack_link;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_state   <= LINK_REQUEST;
      link_request <= 1'b0;
    end else begin
      case (link_state)
        LINK_REQUEST: begin
          if (ack_link) begin
            link_state <= LINK_TAKE;
          end
        end
        LINK_TAKE: begin
          link_state <= LINK_DROP;
        end
        LINK_DROP: begin
          if (!ack_link) begin
            link_state <= LINK_RUN;
          end
        end
        default: begin
        end
      endcase

      // drop the request one cycle after the pointers are taken
      link_request <= link_state == LINK_REQUEST;
    end
  end

  // SRAM reads ahead of the port
  logic       read_pending;
  logic       read_returning;
  logic [2:0] prefetch_count;
  logic [2:0] occupancy;
  logic       read_start;
  logic       transfer;
  logic       load_output;
  logic [8:0] read_pointer;
  logic [8:0] delivered;
  logic [8:0] delivered_next;

  assign occupancy = prefetch_count + 3'(read_pending) + 3'(read_returning);
  assign read_start = link_state == LINK_RUN && read_pointer != available_pointer
                 && occupancy < PREFETCH_DEPTH;
  assign transfer = daq_valid && daq_ready;

  // Read and delivered pointers cross to the core side and survive a link reset. The link side
  // takes the published pointer for both when the core acknowledges its restart request.
  always_comb begin
    if (take_pointers) begin
      delivered_next = available_pointer;
    end else if (transfer) begin
      delivered_next = delivered + 9'd1;
    end else begin
      delivered_next = delivered;
    end
  end

  always_ff @(posedge link_clk) begin
    if (take_pointers) begin
      read_pointer <= available_pointer;
    end else if (read_start) begin
      read_pointer <= read_pointer + 9'd1;
    end
    delivered      <= delivered_next;
    delivered_gray <= to_gray(delivered_next);
  end

  // SRAM read controls, cleared at a clock edge by the resampled link reset
  logic read_run_resample;
  logic read_running;
  logic sram_read_enable;
  logic [7:0] sram_read_address;

  always_ff @(posedge link_clk) begin
    read_run_resample <= link_rst_n;
    read_running      <= read_run_resample;
    sram_read_enable  <= read_start && read_running;
    sram_read_address <= read_pointer[7:0];
  end

  // two SRAMs side by side, low half first
  logic [63:0] sram_read_data;

  for (genvar half = 0; half < 2; half++) begin : sram
    rof_sram_256x32 u_sram (
      .write_clk     (core_clk),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address),
      .write_data    (sram_write_data[32*half +: 32]),
      .read_clk      (link_clk),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data[32*half +: 32])
    );
  end

  // Start the checks once the reset has been seen at three clock edges, and check only outside
  // reset. Until then the flops without reset, here and upstream, can still hold their power-up
  // values, and a counter that powers up at three must not check before the first release.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // prefetch buffer
  logic [63:0] prefetch [4];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;

  assign load_output = prefetch_count != 3'd0 && (!daq_valid || daq_ready);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
      prefetch_write <= '0;
      prefetch_read  <= '0;
      prefetch_count <= '0;
      daq_valid      <= 1'b0;
    end else begin
      read_pending   <= read_start;
      read_returning <= read_pending;

      if (read_returning) begin
        prefetch_write <= prefetch_write + 2'd1;
      end

      if (load_output) begin
        prefetch_read <= prefetch_read + 2'd1;
      end

      prefetch_count <= prefetch_count + 3'(read_returning) - 3'(load_output);

      if (load_output) begin
        daq_valid <= 1'b1;
      end else if (daq_ready) begin
        daq_valid <= 1'b0;
      end

      if (reset_edges == 2'd3 && link_rst_n) begin
        prefetch_overrun: assert (!(read_returning && prefetch_count == PREFETCH_DEPTH
                                    && !load_output))
          else $error("output FIFO prefetch buffer overrun");
      end
    end
  end

  // prefetch and output words
  always_ff @(posedge link_clk) begin
    if (read_returning) begin
      prefetch[prefetch_write] <= sram_read_data;
    end
    if (load_output) begin
      daq_data <= prefetch[prefetch_read];
    end
  end

endmodule
