// Event builder

module rof_event_builder (
  input  logic              clk,
  input  logic              rst_n,

  // bc domain state
  input  logic              bc_rst_n,
  input  logic [12:0]       crossing_gray,
  input  logic              bc_reset_flag,
  output logic              bc_reset_ack,
  input  logic              orbit_flag,
  output logic              orbit_ack,

  // accept FIFO read port
  input  logic              accept_valid,
  input  logic [48:0]       accept_entry,
  output logic              accept_pop,
  output logic              accept_discard,

  // read commands
  output logic [3:0]        rd_valid,
  output logic [3:0][12:0]  rd_start,
  output logic [3:0][2:0]   rd_window,
  output logic [3:0][3:0]   rd_seq,
  input  logic [3:0]        rd_credit,

  // fragments
  output logic [3:0]        frag_grant,
  input  logic [3:0][63:0]  frag_data,
  input  logic [3:0]        frag_valid,
  input  logic [3:0]        frag_last,

  // partition state from the clock and reset controller
  input  logic [3:0]        part_ready,
  input  logic [3:0]        part_running,
  input  logic [3:0]        part_abandon,
  input  logic [3:0]        part_refilled,
  input  logic [3:0]        part_stopped,
  input  logic [3:0]        part_draining,
  input  logic [3:0]        drain_timeout,
  output logic [3:0]        stop_request,
  output logic [3:0]        part_drained,
  output logic [3:0]        part_streaming,

  // core registers
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [3:0]        reg_index,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // output FIFO
  output logic              fifo_write_valid,
  output logic [7:0]        fifo_write_address,
  output logic [63:0]       fifo_write_data,
  output logic              fifo_commit_valid,
  output logic [8:0]        fifo_commit_pointer,
  output logic              fifo_pointer_clear,
  input  logic [8:0]        fifo_committed_pointer,
  input  logic              fifo_publish_idle,
  input  logic [8:0]        fifo_delivered_pointer,
  input  logic              fifo_restart_request,
  output logic              fifo_restart_ack
);

  localparam logic [7:0]  EVENT_MARKER    = 8'hE1;
  localparam logic [3:0]  FRAGMENT_MARKER = 4'hC;
  localparam logic [7:0]  TRAILER_MARKER  = 8'hE2;
  localparam logic [11:0] ORBIT_LENGTH    = 12'd3564;

  // register indices, haddr[5:2]
  localparam logic [3:0] INDEX_LATENCY      = 4'd4;
  localparam logic [3:0] INDEX_WINDOW       = 4'd5;
  localparam logic [3:0] INDEX_RUN          = 4'd6;
  localparam logic [3:0] INDEX_STOP         = 4'd7;
  localparam logic [3:0] INDEX_PART_STATUS  = 4'd8;
  localparam logic [3:0] INDEX_EVENT_STATUS = 4'd9;
  localparam logic [3:0] INDEX_EVENT_COUNT  = 4'd10;
  localparam logic [3:0] INDEX_LOST_COUNT   = 4'd11;

  // cause flag bits, trailer bits 52:48
  localparam int FLAG_CORE_RESET   = 0;
  localparam int FLAG_BC_RESET     = 1;
  localparam int FLAG_LINK_RESET   = 2;
  localparam int FLAG_STOP_TIMEOUT = 3;
  localparam int FLAG_SEQUENCE     = 4;

  // fragment header fields
  localparam int STATUS_UNWRITTEN = 44;

  function automatic logic [12:0] from_gray(input logic [12:0] gray);
    logic [12:0] value;
    value[12] = gray[12];
    for (int i = 11; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [15:0] saturate16(input logic [17:0] value);
    return value[17:16] != 2'd0 ? 16'hFFFF : value[15:0];
  endfunction

  // Start the checks once the reset has been seen at three clock edges, and check only outside
  // reset. Until then the flops without reset, here and upstream, can still hold their power-up
  // values, and a counter that powers up at three must not check before the first release.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // bc domain state

  logic        bc_reset_level;
  logic        bc_released_sync;
  logic [12:0] crossing_gray_core;
  logic [12:0] crossing_now;
  logic        bc_reset_flag_sync;
  logic        orbit_flag_sync;
  logic        bc_reset_event;
  logic        orbit_event;

  // This synchronizer keeps running through a core reset, so a core reset alone is never taken
  // for a bc reset.
  rof_sync u_bc_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (bc_rst_n),
    .data_out (bc_released_sync)
  );

  assign bc_reset_level = !bc_released_sync;

  rof_sync #(
    .WIDTH (13)
  ) u_crossing_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (crossing_gray),
    .data_out (crossing_gray_core)
  );

  always_ff @(posedge clk) begin
    crossing_now <= from_gray(crossing_gray_core);
  end

  // Both flags are four-phase handshakes, so a bc reset is reported even when it ended while the
  // core domain was itself in reset.
  rof_sync #(
    .WIDTH (2)
  ) u_flag_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({orbit_flag, bc_reset_flag}),
    .data_out ({orbit_flag_sync, bc_reset_flag_sync})
  );

  assign bc_reset_event = bc_reset_flag_sync && !bc_reset_ack;
  assign orbit_event = orbit_flag_sync && !orbit_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_reset_ack <= 1'b0;
      orbit_ack    <= 1'b0;
    end else begin
      bc_reset_ack <= bc_reset_flag_sync;
      orbit_ack    <= orbit_flag_sync;
    end
  end

  // registers

  logic [8:0]  latency;
  logic [2:0]  window;
  logic [3:0]  run;
  logic [3:0]  stop;
  logic [5:0]  event_status;
  logic [31:0] event_count;
  logic [31:0] lost_count;
  logic        register_write;
  logic        latency_bad;
  logic        window_bad;
  logic        sequence_error;
  logic        record_done;
  logic [15:0] trailer_lost;

  assign latency_bad = reg_wdata < 32'd8 || reg_wdata > 32'd480;
  assign window_bad = reg_wdata < 32'd1 || reg_wdata > 32'd5;

  // The write takes effect one cycle after the request, from registered fields.
  logic [3:0]  write_index;
  logic [8:0]  write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write <= 1'b0;
    end else begin
      register_write <= reg_valid && reg_write && !(reg_index == INDEX_LATENCY && latency_bad)
                        && !(reg_index == INDEX_WINDOW && window_bad);
    end
  end

  always_ff @(posedge clk) begin
    write_index <= reg_index;
    write_value <= reg_wdata[8:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 9'd100;
      window  <= 3'd5;
      stop    <= '0;
    end else if (register_write) begin
      case (write_index)
        INDEX_LATENCY: latency <= write_value[8:0];
        INDEX_WINDOW:  window <= write_value[2:0];
        INDEX_STOP:    stop <= write_value[3:0];
        default: begin
        end
      endcase
    end
  end

  assign stop_request = stop;

  // A stop clears RUN bit p and holds it clear from the STOP write until the partition is back in
  // PART_RUN after its restart. A RUN write in that time is lost, so the partition rejoins only once
  // software sets RUN again after loading its thresholds.
  logic [3:0] stop_window;

  assign stop_window = stop | ~part_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
    end else if (register_write && write_index == INDEX_RUN) begin
      run <= write_value[3:0] & ~stop_window;
    end else begin
      run <= run & ~stop_window;
    end
  end

  // A hardware set and a write of 1 in one cycle leave the bit set.
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {orbit_event, sequence_error, drain_timeout};
  assign status_clear = register_write && write_index == INDEX_EVENT_STATUS ? write_value[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_status <= '0;
    end else begin
      event_status <= (event_status & ~status_clear) | status_set;
    end
  end

  // A write clears the lost counter before the increment of the same cycle is added. The sum is
  // made in two halves on successive cycles, which records far apart allow, and a read adds a
  // carry that is still pending.
  logic [31:0] lost_count_read;
  logic        lost_clear;
  logic [15:0] lost_increment;
  logic [16:0] lost_low_sum;
  logic        lost_carry;
  logic        lost_saturated;

  assign lost_clear = register_write && write_index == INDEX_LOST_COUNT;
  assign lost_low_sum = {1'b0, lost_clear ? 16'd0 : lost_count[15:0]} + {1'b0, lost_increment};
  assign lost_saturated = lost_count == 32'hFFFFFFFF;

  always_comb begin
    lost_count_read = lost_count;
    if (lost_carry) begin
      lost_count_read = lost_count[31:16] == 16'hFFFF ? 32'hFFFFFFFF
                                                      : {lost_count[31:16] + 16'd1, lost_count[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count    <= '0;
      lost_count     <= '0;
      lost_increment <= '0;
      lost_carry     <= 1'b0;
    end else begin
      if (record_done) begin
        event_count <= event_count + 32'd1;
      end
      lost_increment <= record_done ? trailer_lost : 16'd0;

      if (lost_clear) begin
        lost_count <= {16'd0, lost_low_sum[15:0]};
        lost_carry <= 1'b0;
      end else if (!lost_saturated) begin
        lost_count[15:0] <= lost_low_sum[15:0];
        lost_carry       <= lost_low_sum[16];
        if (lost_carry) begin
          if (lost_count[31:16] == 16'hFFFF) begin
            lost_count <= 32'hFFFFFFFF;
          end else begin
            lost_count[31:16] <= lost_count[31:16] + 16'd1;
          end
        end
      end
    end
  end

  // read data one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_valid) begin
      case (reg_index)
        INDEX_LATENCY:      reg_rdata <= {23'd0, latency};
        INDEX_WINDOW:       reg_rdata <= {29'd0, window};
        INDEX_RUN:          reg_rdata <= {28'd0, run};
        INDEX_STOP:         reg_rdata <= {28'd0, stop};
        INDEX_PART_STATUS:  reg_rdata <= {16'd0, part_draining, part_refilled, part_stopped,
                                          part_ready & part_running & ~stop};
        INDEX_EVENT_STATUS: reg_rdata <= {26'd0, event_status};
        INDEX_EVENT_COUNT:  reg_rdata <= event_count;
        INDEX_LOST_COUNT:   reg_rdata <= lost_count_read;
        default:            reg_rdata <= '0;
      endcase
      reg_error <= reg_write && ((reg_index == INDEX_LATENCY && latency_bad)
                                 || (reg_index == INDEX_WINDOW && window_bad));
    end
  end

  // accept FIFO discard and loss bases

  // Discard while the bc reset is seen and for 16 cycles after, so the read pointer takes up the
  // write pointer that the trigger clears in its first crossing.
  logic [4:0] discard_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 5'd4;
    end else if (bc_reset_level) begin
      discard_count <= 5'd16;
    end else if (discard_count != 5'd0) begin
      discard_count <= discard_count - 5'd1;
    end
  end

  assign accept_discard = discard_count != 5'd0 || bc_reset_level;

  // The first event after a reset counts its loss from its own base. After a bc reset the accept
  // count restarts at 0, and after a core reset only the accepts seen since the release count.
  // The first event of a new accept count also carries BC_RESET, because records sent before
  // the bc reset may take the pending flag first.
  logic        candidate_valid;
  logic [23:0] candidate_count;
  logic        era_pending;
  logic        era_from_first;
  logic        era_bc;
  logic        era_capture;
  logic [23:0] era_base;
  logic        candidate_load;
  logic        dispatch;
  logic [23:0] head_count;

  assign head_count = accept_entry[48:25];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      era_pending    <= 1'b1;
      era_from_first <= 1'b1;
      era_bc         <= 1'b0;
      era_capture    <= 1'b0;
      era_base       <= '0;
    end else if (bc_reset_level) begin
      era_pending    <= 1'b1;
      era_from_first <= 1'b0;
      era_bc         <= 1'b1;
      era_capture    <= 1'b0;
      era_base       <= '1;
    end else begin
      // The base is taken from the candidate a cycle after its load, before it can be sent.
      era_capture <= candidate_load && era_from_first;
      if (candidate_load && era_from_first) begin
        era_from_first <= 1'b0;
      end
      if (era_capture) begin
        era_base <= candidate_count - 24'd1;
      end
      if (dispatch && !era_from_first) begin
        era_pending <= 1'b0;
      end
    end
  end

  // candidate accept and age rule

  logic        candidate_started;
  logic        candidate_settled;
  logic [12:0] candidate_crossing;
  logic [11:0] candidate_bcid;
  logic [12:0] candidate_start;
  logic [2:0]  candidate_window;
  logic [8:0]  candidate_latency;
  logic [8:0]  candidate_limit;
  logic [11:0] candidate_header_bcid;
  logic [12:0] candidate_age;
  logic        candidate_aged;
  logic        aged_drop;
  logic        candidate_leave;

  // The age limit follows from the registered window alone, so it needs no register of its own.
  assign candidate_limit = 9'd504 - {6'd0, candidate_window};
  assign candidate_aged = candidate_age > {4'd0, candidate_limit};
  assign aged_drop = candidate_valid && candidate_settled && candidate_aged;
  assign candidate_leave = dispatch || aged_drop;
  assign candidate_load = accept_valid && !accept_discard && !candidate_valid;
  assign accept_pop = candidate_load;

  // The start row is ready one cycle after the load and the age one cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid   <= 1'b0;
      candidate_started <= 1'b0;
      candidate_settled <= 1'b0;
    end else if (accept_discard) begin
      candidate_valid   <= 1'b0;
      candidate_started <= 1'b0;
      candidate_settled <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid   <= 1'b1;
      candidate_started <= 1'b0;
      candidate_settled <= 1'b0;
    end else begin
      if (candidate_leave) begin
        candidate_valid <= 1'b0;
      end
      candidate_started <= candidate_valid && !candidate_leave;
      candidate_settled <= candidate_started && !candidate_leave;
    end
  end

  // Latency and window are taken when the accept leaves the accept FIFO.
  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_count    <= head_count;
      candidate_bcid     <= accept_entry[24:13];
      candidate_crossing <= accept_entry[12:0];
      candidate_window   <= window;
      candidate_latency  <= latency;
    end
  end

  // The age is registered, so the rule acts on a crossing count two core cycles older.
  logic [12:0] bcid_difference;

  assign bcid_difference = {1'b0, candidate_bcid} - {4'd0, candidate_latency};

  always_ff @(posedge clk) begin
    candidate_start <= candidate_crossing - {4'd0, candidate_latency};
    candidate_age   <= crossing_now - candidate_start;
    candidate_header_bcid <= bcid_difference[12] ? bcid_difference[11:0] + ORBIT_LENGTH
                                                 : bcid_difference[11:0];
  end

  // read command dispatch

  localparam int QUEUE_DEPTH = 4;

  logic [3:0]      eligible;
  logic [3:0][1:0] credit;
  logic [3:0]      credit_available;
  logic [3:0]      rd_credit_sample;
  logic [3:0][3:0] command_seq;
  logic            queue_full;

  assign eligible = run & ~stop & part_running & part_refilled & part_ready;

  for (genvar p = 0; p < 4; p++) begin : credit_available_bit
    assign credit_available[p] = credit[p] != 2'd0;
  end

  assign dispatch = candidate_valid && candidate_settled && !candidate_aged && !queue_full
                 && ((eligible & ~credit_available) == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_credit_sample <= '0;
    end else begin
      rd_credit_sample <= rd_credit;
    end
  end

  // Credits and sequence numbers restart while the partition's core side is in reset.
  for (genvar p = 0; p < 4; p++) begin : partition_command
    logic spend;

    assign spend = dispatch && eligible[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[p]      <= 2'd2;
        command_seq[p] <= '0;
        rd_valid[p]    <= 1'b0;
      end else begin
        if (!part_ready[p]) begin
          credit[p]      <= 2'd2;
          command_seq[p] <= '0;
        end else begin
          credit[p] <= credit[p] + 2'(rd_credit_sample[p]) - 2'(spend);
          if (spend) begin
            command_seq[p] <= command_seq[p] + 4'd1;
          end
        end
        rd_valid[p] <= spend;

        if (reset_edges == 2'd3 && rst_n) begin
          credit_overflow: assert (!(rd_credit_sample[p] && credit[p] == 2'd2 && part_ready[p]))
            else $error("partition %0d returned a credit it did not have", p);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (spend) begin
        rd_start[p]  <= candidate_start;
        rd_window[p] <= candidate_window;
        rd_seq[p]    <= command_seq[p];
      end
    end
  end

  // events in progress

  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0][3:0] queue_remaining;
  logic [QUEUE_DEPTH-1:0][3:0] queue_stopped;
  logic [3:0]                  queue_mask      [QUEUE_DEPTH];
  logic [23:0]                 queue_count     [QUEUE_DEPTH];
  logic [11:0]                 queue_bcid      [QUEUE_DEPTH];
  logic [2:0]                  queue_window    [QUEUE_DEPTH];
  logic                        queue_era       [QUEUE_DEPTH];
  logic                        queue_era_bc    [QUEUE_DEPTH];
  logic [23:0]                 queue_era_base  [QUEUE_DEPTH];
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic                        queue_pop;
  logic [3:0]                  fragment_taken;

  logic [2:0] queue_used;

  assign queue_full = queue_used == 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid     <= '0;
      queue_remaining <= '0;
      queue_stopped   <= '0;
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_used      <= '0;
    end else begin
      queue_used <= queue_used + 3'(dispatch) - 3'(queue_pop);

      // An abandoned partition marks every event that still waits for its fragment.
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_stopped[e] <= queue_stopped[e] | (part_abandon & queue_remaining[e]);
      end

      queue_remaining[queue_head] <= queue_remaining[queue_head] & ~fragment_taken;

      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end

      if (dispatch) begin
        queue_valid[queue_tail]     <= 1'b1;
        queue_remaining[queue_tail] <= eligible;
        queue_stopped[queue_tail]   <= '0;
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      queue_mask[queue_tail]     <= eligible;
      queue_count[queue_tail]    <= candidate_count;
      queue_bcid[queue_tail]     <= candidate_header_bcid;
      queue_window[queue_tail]   <= candidate_window;
      queue_era[queue_tail]      <= era_pending && !era_from_first;
      queue_era_bc[queue_tail]   <= era_pending && era_bc;
      queue_era_base[queue_tail] <= era_base;
    end
  end

  logic [3:0] grant_open;

  always_comb begin
    logic [3:0] waiting;
    waiting = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      waiting = waiting | (queue_valid[e] ? queue_remaining[e] : 4'd0);
    end
    part_drained = ~waiting & ~grant_open;
  end

  assign part_streaming = grant_open;

  // record assembly

  typedef enum logic [3:0] {
    RECORD_IDLE,
    RECORD_SELECT,
    RECORD_FRAGMENT,
    RECORD_LOSS,
    RECORD_GAP,
    RECORD_COUNT,
    RECORD_TRAILER_CRC,
    RECORD_CRC_WAIT,
    RECORD_TRAILER,
    RECORD_HEADER,
    RECORD_COMMIT
  } record_state_t;

  typedef enum logic [1:0] {
    RESTART_IDLE,
    RESTART_ROLLBACK,
    RESTART_SETTLE,
    RESTART_ACK
  } restart_state_t;

  record_state_t  record_state;
  restart_state_t restart_state;

  logic [1:0]  part_index;
  logic [8:0]  write_pointer;
  logic [7:0]  header_pointer;
  logic [7:0]  word_count;
  logic [3:0]  fragment_words;
  logic        fragment_started;
  logic        record_self;
  logic [3:0]  orphan;
  logic [3:0][3:0] expected_seq;
  logic [8:0]  free_words;
  logic        ledger_full;
  logic        restart_quiet;
  logic        restart_block;

  // After a core reset the write pointer is taken from the FIFO's committed pointer, which has
  // no reset. Until the first record opens, a link restart clears both instead.
  logic pointer_load;
  logic fresh;
  logic pointer_clear;

  // The link side's delivered pointer is undefined from power-on until its first restart. At the
  // core release a delivered pointer more than 256 words behind the committed pointer can only be
  // such a value. The builder then measures its room from the committed pointer and keeps every
  // record in the ledger until a link restart ends, because the restart drops them all. A pointer
  // clear does the same from 0.
  logic       delivered_known;
  logic [8:0] delivered_base;
  logic [8:0] delivered_view;
  logic       restart_done;

  assign delivered_view = delivered_known ? fifo_delivered_pointer : delivered_base;

  // The open record keeps its own copy of the head event, so the steps below start at
  // flip-flops. The masks follow the queue entry's.
  logic        head_valid;
  logic [3:0]  record_remaining;
  logic [3:0]  record_stopped;
  logic [3:0]  record_mask;
  logic [11:0] record_bcid;
  logic [2:0]  record_window;

  assign head_valid = queue_used != 3'd0;

  // next partition in mask order
  logic [1:0] next_index;
  logic       next_stopped;

  always_comb begin
    next_index = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (record_remaining[p]) begin
        next_index = 2'(p);
      end
    end
  end

  assign next_stopped = record_stopped[next_index];

  // fragment words from the granted partition, registered at the pins
  logic [3:0][63:0] frag_data_sample;
  logic [3:0]       frag_valid_sample;
  logic [3:0]       frag_last_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid_sample <= '0;
      frag_last_sample  <= '0;
    end else begin
      frag_valid_sample <= frag_valid;
      frag_last_sample  <= frag_last;
    end
  end

  always_ff @(posedge clk) begin
    frag_data_sample <= frag_data;
  end

  logic [63:0] word_in;
  logic        word_in_valid;
  logic        word_in_last;
  logic [63:0] word_out;

  assign word_in = frag_data_sample[part_index];
  assign word_in_valid = record_state == RECORD_FRAGMENT && frag_valid_sample[part_index];
  assign word_in_last = frag_last_sample[part_index] || fragment_words == 4'd10;
  assign word_out = fragment_started ? word_in : {word_in[63:60], part_index, word_in[57:0]};

  // header made by the builder for a stopped partition
  logic [1:0]  stopped_index;
  logic [63:0] stopped_header;

  assign stopped_index = record_state == RECORD_FRAGMENT ? part_index : next_index;
  assign stopped_header = {FRAGMENT_MARKER, stopped_index, expected_seq[stopped_index], record_window,
                           4'd1, 5'b01000, 30'd0, 12'd0};

  // step decisions
  logic        write_now;
  logic [7:0]  write_at;
  logic [63:0] write_word;
  logic open_record;
  logic synthesize_select;
  logic synthesize_wait;
  logic grant_now;
  logic word_taken;
  logic fragment_end;
  logic room_for_fragment;

  assign room_for_fragment = free_words >= 9'd13;
  assign open_record = record_state == RECORD_IDLE && head_valid && !ledger_full
                       && free_words >= 9'd3 && !restart_block;
  assign synthesize_select = record_state == RECORD_SELECT && record_remaining != 4'd0
                             && next_stopped && room_for_fragment && !restart_block;
  assign grant_now = record_state == RECORD_SELECT && record_remaining != 4'd0 && !next_stopped
                     && room_for_fragment && !restart_block;
  assign word_taken = word_in_valid;
  assign fragment_end = word_taken && word_in_last;
  assign synthesize_wait = record_state == RECORD_FRAGMENT && !word_in_valid && !fragment_started
                           && record_stopped[part_index];

  always_comb begin
    fragment_taken = '0;
    if (synthesize_select) begin
      fragment_taken[next_index] = 1'b1;
    end
    if (fragment_end || synthesize_wait) begin
      fragment_taken[part_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_remaining <= '0;
      record_stopped   <= '0;
    end else if (open_record) begin
      record_remaining <= queue_remaining[queue_head];
      record_stopped   <= queue_stopped[queue_head] | (part_abandon & queue_remaining[queue_head]);
    end else begin
      record_remaining <= record_remaining & ~fragment_taken;
      record_stopped   <= record_stopped | (part_abandon & record_remaining);
    end
  end

  always_ff @(posedge clk) begin
    if (open_record) begin
      record_mask   <= queue_mask[queue_head];
      record_bcid   <= queue_bcid[queue_head];
      record_window <= queue_window[queue_head];
    end
  end

  // loss and flags of the record
  logic [4:0]  pending_flags;
  logic [4:0]  flag_set;
  logic [4:0]  trailer_flags;
  logic [15:0] carry_lost;
  logic [23:0] record_count;
  logic [23:0] record_base;
  logic [23:0] gap;
  logic [15:0] gap_saturated;
  logic [23:0] last_count;
  logic [23:0] loss_base;
  logic [63:0] header_word;
  logic [31:0] trailer_high;
  logic [31:0] crc_value;
  logic        restart_acknowledge;
  logic        rollback_pop;
  logic [17:0] carry_sum;
  logic [17:0] loss_sum;

  assign loss_base = queue_era[queue_head] ? queue_era_base[queue_head] : last_count;
  assign header_word = {EVENT_MARKER, record_count, record_bcid, record_window, word_count, record_mask,
                        5'd0};
  assign trailer_high = {TRAILER_MARKER, 3'd0, trailer_flags, trailer_lost};
  assign record_done = record_state == RECORD_COMMIT;
  assign queue_pop = record_done;
  assign sequence_error = word_taken && !fragment_started
                          && word_in[57:54] != expected_seq[part_index];

  assign flag_set[FLAG_CORE_RESET] = 1'b0;
  assign flag_set[FLAG_BC_RESET] = bc_reset_level || bc_reset_event;
  assign flag_set[FLAG_LINK_RESET] = restart_acknowledge;
  assign flag_set[FLAG_STOP_TIMEOUT] = drain_timeout != 4'd0;
  assign flag_set[FLAG_SEQUENCE] = sequence_error;

  assign loss_sum = {2'd0, gap_saturated} + {2'd0, carry_lost} + 18'(record_self);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state     <= RECORD_IDLE;
      part_index       <= '0;
      word_count       <= '0;
      fragment_words   <= '0;
      fragment_started <= 1'b0;
      record_self      <= 1'b0;
      grant_open       <= '0;
      frag_grant       <= '0;
      orphan           <= '0;
      expected_seq     <= '0;
      gap              <= '0;
      gap_saturated    <= '0;
      record_count     <= '0;
      record_base      <= '0;
      trailer_lost     <= '0;
      trailer_flags    <= '0;
      last_count       <= '0;
      fresh            <= 1'b1;
    end else begin
      frag_grant <= '0;

      case (record_state)
        RECORD_IDLE: begin
          if (open_record) begin
            record_state <= RECORD_SELECT;
            word_count   <= 8'd2;
            record_self  <= 1'b0;
            fresh        <= 1'b0;
            record_count <= queue_count[queue_head];
            record_base  <= loss_base;
          end
        end

        RECORD_SELECT: begin
          if (record_remaining == 4'd0) begin
            record_state <= RECORD_LOSS;
          end else if (synthesize_select) begin
            word_count  <= word_count + 8'd1;
            record_self <= 1'b1;
          end else if (grant_now) begin
            record_state            <= RECORD_FRAGMENT;
            part_index              <= next_index;
            frag_grant[next_index]  <= 1'b1;
            grant_open[next_index]  <= 1'b1;
            fragment_started        <= 1'b0;
            fragment_words          <= '0;
          end
        end

        RECORD_FRAGMENT: begin
          if (word_taken) begin
            word_count       <= word_count + 8'd1;
            fragment_words   <= fragment_words + 4'd1;
            fragment_started <= 1'b1;
            if (!fragment_started && word_in[STATUS_UNWRITTEN]) begin
              record_self <= 1'b1;
            end
            if (fragment_end) begin
              record_state           <= RECORD_SELECT;
              grant_open[part_index] <= 1'b0;
            end
          end else if (synthesize_wait) begin
            record_state           <= RECORD_SELECT;
            grant_open[part_index] <= 1'b0;
            orphan[part_index]     <= 1'b1;
            word_count             <= word_count + 8'd1;
            record_self            <= 1'b1;
          end
        end

        // Wait here while a link restart is open, so its returned loss reaches this trailer.
        RECORD_LOSS: begin
          if (restart_state == RESTART_IDLE && !fifo_restart_request) begin
            record_state <= RECORD_GAP;
            gap          <= record_count - record_base - 24'd1;
          end
        end

        RECORD_GAP: begin
          record_state  <= RECORD_COUNT;
          gap_saturated <= gap[23:16] != 8'd0 ? 16'hFFFF : gap[15:0];
        end

        RECORD_COUNT: begin
          record_state  <= RECORD_TRAILER_CRC;
          trailer_lost  <= saturate16(loss_sum);
          trailer_flags <= pending_flags | (queue_era_bc[queue_head] ? 5'(1 << FLAG_BC_RESET) : 5'd0);
        end

        RECORD_TRAILER_CRC: begin
          record_state <= RECORD_CRC_WAIT;
        end

        RECORD_CRC_WAIT: begin
          record_state <= RECORD_TRAILER;
        end

        RECORD_TRAILER: begin
          record_state <= RECORD_HEADER;
        end

        RECORD_HEADER: begin
          record_state <= RECORD_COMMIT;
        end

        RECORD_COMMIT: begin
          record_state <= RECORD_IDLE;
          last_count   <= record_count;
        end

        default: begin
          record_state <= RECORD_IDLE;
        end
      endcase

      // A header made for a stopped partition does not advance its sequence number, because
      // it can be made after the partition has restarted from 0.
      for (int p = 0; p < 4; p++) begin
        if (!part_ready[p]) begin
          expected_seq[p] <= '0;
          orphan[p]       <= 1'b0;
        end else if (fragment_end && part_index == 2'(p)) begin
          expected_seq[p] <= expected_seq[p] + 4'd1;
        end
      end

      if (reset_edges == 2'd3 && rst_n) begin
        unexpected_fragment: assert ((frag_valid_sample & ~grant_open & ~orphan) == 4'd0)
          else $error("fragment word from a partition without a grant");
        if (write_now && record_state != RECORD_HEADER) begin
          fifo_overrun: assert (9'(write_pointer - delivered_view) < 9'd256)
            else $error("output FIFO written over a record that is not delivered");
        end
        fragment_length: assert (!(word_taken && fragment_words == 4'd10
                                   && !frag_last_sample[part_index]))
          else $error("fragment from partition %0d longer than 11 words", part_index);
      end
    end
  end

  // pending cause flags, moved into a trailer and returned when a link reset drops it
  logic [4:0] rollback_flags;
  logic [15:0] rollback_lost;
  logic        rollback_self;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_flags <= 5'b00001;
      carry_lost    <= '0;
    end else begin
      if (record_state == RECORD_COUNT) begin
        pending_flags <= flag_set;
        carry_lost    <= '0;
      end else if (rollback_pop) begin
        pending_flags <= pending_flags | rollback_flags | flag_set;
        carry_lost    <= saturate16(carry_sum);
      end else begin
        pending_flags <= pending_flags | flag_set;
      end
    end
  end

  // A dropped record loses its own accept and every loss that its trailer carried.
  assign carry_sum = {2'd0, carry_lost} + {2'd0, rollback_lost} + 18'd1 - 18'(rollback_self);

  // CRC over the fragments, then the event header, then the trailer's upper half
  logic crc_start;
  logic crc_word_valid;
  logic [63:0] crc_word;

  assign crc_start = open_record;
  assign crc_word_valid = word_taken || synthesize_select || synthesize_wait
                          || record_state == RECORD_COUNT;
  assign crc_word = record_state == RECORD_COUNT ? header_word
                  : word_taken ? word_out : stopped_header;

  rof_crc32 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (crc_start),
    .word_valid (crc_word_valid),
    .word       (crc_word),
    .half_valid (record_state == RECORD_TRAILER_CRC),
    .half       (trailer_high),
    .crc        (crc_value)
  );

  // FIFO writes and commit, from flip-flops without reset
  always_comb begin
    write_now  = 1'b0;
    write_at   = write_pointer[7:0];
    write_word = stopped_header;
    if (word_taken) begin
      write_now  = 1'b1;
      write_word = word_out;
    end else if (synthesize_select || synthesize_wait) begin
      write_now = 1'b1;
    end else if (record_state == RECORD_TRAILER) begin
      write_now  = 1'b1;
      write_word = {trailer_high, crc_value};
    end else if (record_state == RECORD_HEADER) begin
      write_now  = 1'b1;
      write_at   = header_pointer;
      write_word = header_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_load <= 1'b1;
    end else begin
      pointer_load <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_clear) begin
      write_pointer <= '0;
    end else if (pointer_load) begin
      write_pointer <= fifo_committed_pointer;
    end else if (open_record || (write_now && record_state != RECORD_HEADER)) begin
      write_pointer <= write_pointer + 9'd1;
    end

    if (open_record) begin
      header_pointer <= write_pointer[7:0];
    end

    fifo_write_valid    <= write_now;
    fifo_write_address  <= write_at;
    fifo_write_data     <= write_word;
    fifo_commit_valid   <= record_done;
    fifo_commit_pointer <= write_pointer;
    fifo_pointer_clear  <= pointer_clear;
  end

  always_ff @(posedge clk) begin
    if (pointer_clear) begin
      delivered_known <= 1'b0;
      delivered_base  <= '0;
    end else if (pointer_load) begin
      delivered_known <= 9'(fifo_committed_pointer - fifo_delivered_pointer) <= 9'd256;
      delivered_base  <= fifo_committed_pointer;
    end else if (restart_done) begin
      delivered_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    free_words <= 9'd256 - (write_pointer - delivered_view);
  end

  // ledger of records that the link side has not finished

  localparam int LEDGER_DEPTH = 16;

  logic [8:0]  ledger_end   [LEDGER_DEPTH];
  logic [15:0] ledger_lost  [LEDGER_DEPTH];
  logic        ledger_self  [LEDGER_DEPTH];
  logic [4:0]  ledger_flags [LEDGER_DEPTH];
  logic [3:0]  ledger_head;
  logic [3:0]  ledger_tail;
  logic [4:0]  ledger_count;
  logic        ledger_retire;
  logic        ledger_pop;

  // The oldest record is read into registers, so a pop can follow only a cycle without a pop
  // or a push. Records leave far more slowly than that.
  logic [8:0] head_end;
  logic       head_current;

  always_ff @(posedge clk) begin
    head_end       <= ledger_end[ledger_head];
    rollback_lost  <= ledger_lost[ledger_head];
    rollback_self  <= ledger_self[ledger_head];
    rollback_flags <= ledger_flags[ledger_head];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_current <= 1'b0;
    end else begin
      head_current <= !ledger_pop && !record_done;
    end
  end

  assign ledger_full = ledger_count == 5'd16;
  assign ledger_retire = restart_state == RESTART_IDLE && ledger_count != 5'd0 && head_current
                         && 9'(delivered_view - head_end) < 9'd256;
  assign rollback_pop = restart_state == RESTART_ROLLBACK && ledger_count != 5'd0 && head_current;
  assign ledger_pop = ledger_retire || rollback_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ledger_head  <= '0;
      ledger_tail  <= '0;
      ledger_count <= '0;
    end else begin
      if (ledger_pop) begin
        ledger_head <= ledger_head + 4'd1;
      end
      if (record_done) begin
        ledger_tail <= ledger_tail + 4'd1;
      end
      ledger_count <= ledger_count + 5'(record_done) - 5'(ledger_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (record_done) begin
      ledger_end[ledger_tail]   <= write_pointer;
      ledger_lost[ledger_tail]  <= trailer_lost;
      ledger_self[ledger_tail]  <= record_self;
      ledger_flags[ledger_tail] <= trailer_flags;
    end
  end

  // link restart

  logic [3:0] settle_count;
  logic       delivered_equal;
  logic       trailer_phase;

  assign trailer_phase = record_state == RECORD_GAP || record_state == RECORD_COUNT
                         || record_state == RECORD_TRAILER_CRC
                         || record_state == RECORD_CRC_WAIT || record_state == RECORD_TRAILER
                         || record_state == RECORD_HEADER || record_state == RECORD_COMMIT;
  assign restart_block = restart_state != RESTART_IDLE || fifo_restart_request;
  assign restart_quiet = restart_state == RESTART_IDLE && !trailer_phase;
  assign pointer_clear = restart_quiet && fifo_restart_request && fresh && record_state == RECORD_IDLE;
  assign restart_acknowledge = restart_state == RESTART_SETTLE && settle_count == 4'd15
                               && fifo_publish_idle;
  assign restart_done = restart_state == RESTART_ACK && delivered_equal && !fifo_restart_request
                        && fifo_delivered_pointer == fifo_committed_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_state    <= RESTART_IDLE;
      fifo_restart_ack <= 1'b0;
      settle_count     <= '0;
      delivered_equal  <= 1'b0;
    end else begin
      case (restart_state)
        RESTART_IDLE: begin
          if (fifo_restart_request && !trailer_phase) begin
            restart_state <= RESTART_ROLLBACK;
          end
        end

        RESTART_ROLLBACK: begin
          if (ledger_count == 5'd0) begin
            restart_state <= RESTART_SETTLE;
            settle_count  <= '0;
          end
        end

        // Acknowledge only after the published pointer has stood still long enough to reach the
        // link side ahead of the acknowledge.
        RESTART_SETTLE: begin
          if (!fifo_publish_idle) begin
            settle_count <= '0;
          end else if (restart_acknowledge) begin
            restart_state    <= RESTART_ACK;
            fifo_restart_ack <= 1'b1;
            delivered_equal  <= 1'b0;
          end else begin
            settle_count <= settle_count + 4'd1;
          end
        end

        // The delivered pointer jumps to the published one, so it must read equal twice.
        RESTART_ACK: begin
          delivered_equal <= !fifo_restart_request && fifo_delivered_pointer == fifo_committed_pointer;
          if (restart_done) begin
            restart_state    <= RESTART_IDLE;
            fifo_restart_ack <= 1'b0;
          end
        end

        default: begin
          restart_state <= RESTART_IDLE;
        end
      endcase
    end
  end

endmodule
