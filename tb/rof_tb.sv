// Leyte-ROF top-level testbench
`timescale 1ns/1ps

module rof_tb;
  import rof_tb_pkg::*;

  // Run options
  string test_name = "workload";
  bit trace = 1'b0;
  int unsigned seed = 1;
  real core_period = CORE_PERIOD;
  real watchdog_ns = 1.0e6;

  // Bench random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // Errors and progress
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("[%10.1f ns] ERROR: %s", $realtime, message);
    end
  endfunction

  function automatic void progress(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  logic bc_clk = 1'b0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  bit clock_enable [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit clocks_started = 1'b0;
  real clock_phase [4] = '{0.0, 0.0, 0.0, 0.0};

  initial begin
    wait (clocks_started);
    #(clock_phase[BC]);
    forever begin
      #(BC_PERIOD / 2.0);
      if (bc_clk) bc_clk = 1'b0;
      else if (clock_enable[BC]) bc_clk = 1'b1;
    end
  end

  initial begin
    wait (clocks_started);
    #(clock_phase[CORE]);
    forever begin
      #(core_period / 2.0);
      if (core_clk) core_clk = 1'b0;
      else if (clock_enable[CORE]) core_clk = 1'b1;
    end
  end

  initial begin
    wait (clocks_started);
    #(clock_phase[LINK]);
    forever begin
      #(LINK_PERIOD / 2.0);
      if (link_clk) link_clk = 1'b0;
      else if (clock_enable[LINK]) link_clk = 1'b1;
    end
  end

  initial begin
    wait (clocks_started);
    #(clock_phase[HCLK]);
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (hclk) hclk = 1'b0;
      else if (clock_enable[HCLK]) hclk = 1'b1;
    end
  end

  // Resets
  logic bc_rst_n;
  logic core_rst_n;
  logic link_rst_n;
  logic hresetn;

  // Tower and trigger pins
  logic [119:0] tower_data [4];
  logic [3:0] tower_valid;
  logic ttc_accept;
  logic ttc_bc0;
  wire ttc_busy;

  // DAQ pins
  wire [63:0] daq_data;
  wire daq_valid;
  logic daq_ready;

  // AHB pins
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // Close the AHB ready loop as the bus does for a single slave
  assign hready = hreadyout;

  rof_top dut (
    .bc_clk(bc_clk),
    .core_clk(core_clk),
    .link_clk(link_clk),
    .hclk(hclk),
    .bc_rst_n(bc_rst_n),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .hresetn(hresetn),
    .tower0_data(tower_data[0]),
    .tower1_data(tower_data[1]),
    .tower2_data(tower_data[2]),
    .tower3_data(tower_data[3]),
    .tower0_valid(tower_valid[0]),
    .tower1_valid(tower_valid[1]),
    .tower2_valid(tower_valid[2]),
    .tower3_valid(tower_valid[3]),
    .ttc_accept(ttc_accept),
    .ttc_bc0(ttc_bc0),
    .ttc_busy(ttc_busy),
    .daq_data(daq_data),
    .daq_valid(daq_valid),
    .daq_ready(daq_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Programmed state as software knows it

  int latency_setting = LATENCY_RESET;
  int window_setting = WINDOW_RESET;
  logic [3:0] run_setting = 4'h0;
  logic [3:0] stop_setting = 4'h0;
  logic [9:0] threshold [4][12];

  // Thresholds before the last write made while windows waited, and when that write ended
  logic [9:0] threshold_before [4][12];
  realtime threshold_switch [4] = '{-1.0, -1.0, -1.0, -1.0};

  // Value history of registers and partition states
  localparam int RUN_LINE = 0;
  localparam int OUT_LINE = 4;
  localparam int FILL_LINE = 8;
  localparam int LATENCY_LINE = 12;
  localparam int WINDOW_LINE = 13;
  localparam int LINE_COUNT = 14;
  localparam realtime FILL_MARGIN = 1500.0;

  value_history history [LINE_COUNT];
  row_history rows [4];

  // Software stop requests, for fragments replaced after a drain time-out
  realtime stop_request_time [4][$];

  function automatic bit stop_possible(int partition, realtime accept_time);
    foreach (stop_request_time[partition][k]) begin
      if (stop_request_time[partition][k] > accept_time - 40000.0 && stop_request_time[partition][k] < $realtime) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reset bookkeeping

  realtime reset_release_time [4];
  int reset_count [4] = '{0, 0, 0, 0};
  longint bc_edges = 0;
  longint bc_release_edge = 0;
  longint bc_assert_edge = 0;
  int bc_epoch = 0;
  int epoch_counted = 0;
  int epoch_uncertain = 0;
  bit seq_known [4];
  int seq_next [4];
  realtime seq_restarts [4][$];
  realtime seq_seen_accept [4] = '{-1.0, -1.0, -1.0, -1.0};
  bit checks_enabled = 1'b0;

  // Flags that the next record must carry, and when each may appear
  bit flag_needed [3];
  realtime flag_release [3];
  realtime flag_last_reset [3] = '{-1.0, -1.0, -1.0};
  realtime flag_last_accept [3] = '{-1.0e9, -1.0e9, -1.0e9};
  realtime flag_last_delivery [3] = '{-1.0e9, -1.0e9, -1.0e9};
  bit link_flag_next = 1'b0;
  realtime last_link_reset = -1.0e9;
  bit stop_timeout_possible = 1'b0;

  function automatic void note_reset_asserted(int domain);
    realtime now = $realtime;
    reset_release_time[domain] = FOREVER;
    reset_count[domain]++;
    case (domain)
      BC: begin
        bc_epoch++;
        epoch_counted = 0;
        epoch_uncertain = 0;
        bc_assert_edge = bc_edges;
        orbit_enable = 1'b0;
        for (int p = 0; p < 4; p++) begin
          history[FILL_LINE + p].set(now, now + 300.0, 0);
          rows[p].open(now);
        end
        flag_needed[FLAG_BC_RESET] = 1'b1;
        flag_release[FLAG_BC_RESET] = FOREVER;
        flag_last_reset[FLAG_BC_RESET] = now;
      end
      CORE: begin
        for (int p = 0; p < 4; p++) begin
          history[RUN_LINE + p].set(now, now, 0);
          seq_restarts[p].push_back(now);
          unwritten_since_reset[p] = 0;
          if (stop_setting[p]) begin
            history[FILL_LINE + p].set(now, now, 0);
            history[OUT_LINE + p].set(now, now + 1000.0, 0);
            history[FILL_LINE + p].set(now + (REFILL_CROSSINGS - 4) * BC_PERIOD,
                                       now + REFILL_CROSSINGS * BC_PERIOD + 2.0 * FILL_MARGIN, 1);
            rows[p].close(now, now + 3000.0);
          end
        end
        stop_setting = 4'h0;
        history[LATENCY_LINE].set(now, now, LATENCY_RESET);
        history[WINDOW_LINE].set(now, now, WINDOW_RESET);
        flag_needed[FLAG_CORE_RESET] = 1'b1;
        flag_release[FLAG_CORE_RESET] = FOREVER;
        flag_last_reset[FLAG_CORE_RESET] = now;
      end
      LINK: begin
        flag_needed[FLAG_LINK_RESET] = 1'b1;
        flag_release[FLAG_LINK_RESET] = FOREVER;
        flag_last_reset[FLAG_LINK_RESET] = now;
        for (int p = 0; p < 4; p++) begin
          seq_known[p] = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void note_reset_released(int domain);
    realtime now = $realtime;
    reset_release_time[domain] = now;
    case (domain)
      BC: begin
        bc_release_edge = bc_edges;
        orbit_enable = orbit_after_reset;
        orbit_next = bc_edges + 24;
        for (int p = 0; p < 4; p++) begin
          rows[p].close(now, now + 12 * BC_PERIOD);
          history[FILL_LINE + p].set(now + (REFILL_CROSSINGS - 4) * BC_PERIOD,
                                     now + REFILL_CROSSINGS * BC_PERIOD + FILL_MARGIN, 1);
        end
        flag_release[FLAG_BC_RESET] = now;
      end
      CORE: flag_release[FLAG_CORE_RESET] = now;
      LINK: flag_release[FLAG_LINK_RESET] = now;
      default: ;
    endcase
  endfunction

  function automatic void drive_reset(int domain, logic level);
    if (trace) progress($sformatf("%s reset %s", domain_name(domain), level ? "released" : "asserted"));
    case (domain)
      BC: bc_rst_n = level;
      CORE: core_rst_n = level;
      LINK: link_rst_n = level;
      default: hresetn = level;
    endcase
    if (level) note_reset_released(domain);
    else note_reset_asserted(domain);
  endfunction

  function automatic logic reset_level(int domain);
    case (domain)
      BC: return bc_rst_n;
      CORE: return core_rst_n;
      LINK: return link_rst_n;
      default: return hresetn;
    endcase
  endfunction

  task automatic wait_rise(int domain);
    case (domain)
      BC: @(posedge bc_clk);
      CORE: @(posedge core_clk);
      LINK: @(posedge link_clk);
      default: @(posedge hclk);
    endcase
  endtask

  task automatic wait_fall(int domain);
    case (domain)
      BC: @(negedge bc_clk);
      CORE: @(negedge core_clk);
      LINK: @(negedge link_clk);
      default: @(negedge hclk);
    endcase
  endtask

  // Reset sequences run in one process per domain
  int reset_number [4] = '{0, 0, 0, 0};
  int reset_served [4] = '{0, 0, 0, 0};
  bit reset_stop [4];
  real reset_stopped_ns [4];
  int reset_cycles [4];

  // Apply one reset at a pin, with its clock stopped low first when asked
  task automatic pin_reset(int domain, bit stop_clock, real stopped_ns, int cycles);
    int number;
    wait (reset_served[domain] == reset_number[domain]);
    reset_stop[domain] = stop_clock;
    reset_stopped_ns[domain] = stopped_ns;
    reset_cycles[domain] = cycles;
    reset_number[domain]++;
    number = reset_number[domain];
    wait (reset_served[domain] == number);
  endtask

  for (genvar d = 0; d < 4; d++) begin : reset_sequencer
    initial begin
      forever begin
        wait (reset_served[d] != reset_number[d]);
        wait_fall(d);
        if (reset_stop[d]) begin
          clock_enable[d] = 1'b0;
          #(0.5);
        end
        drive_reset(d, 1'b0);
        if (reset_stop[d]) begin
          #(reset_stopped_ns[d]);
          clock_enable[d] = 1'b1;
        end
        repeat (reset_cycles[d]) wait_rise(d);
        wait_fall(d);
        #(0.2);
        drive_reset(d, 1'b1);
        reset_served[d] = reset_number[d];
      end
    end
  end

  // Crossings: tower samples, accepts and crossing-zero as driven

  localparam int HISTORY = 16384;

  logic [119:0] sample_data [4][HISTORY];
  logic [3:0] sample_valid [HISTORY];
  bit edge_accept [HISTORY];
  bit edge_bc0 [HISTORY];
  realtime edge_time [HISTORY];
  int edge_bcid [HISTORY];
  int edge_bcid_slack [HISTORY];

  typedef enum int {DATA_IDLE, DATA_FULL, DATA_RANDOM, DATA_FILE} data_mode_t;
  typedef enum int {ACCEPT_OFF, ACCEPT_BUSY, ACCEPT_RULES, ACCEPT_EVERY} accept_mode_t;

  data_mode_t data_mode = DATA_IDLE;
  accept_mode_t accept_mode = ACCEPT_OFF;
  int accept_spacing = 3;
  int rules_per_mille = 65;
  int invalid_per_mille = 0;
  int occupancy [4] = '{1000, 1000, 1000, 1000};
  longint scripted_accepts [$];
  longint scripted_bc0 [$];
  longint rule_history [$];
  longint last_accept_crossing = -100;
  bit orbit_enable = 1'b0;
  bit orbit_after_reset = 1'b1;
  longint orbit_next = 0;
  int bcid_now = -1;
  int bcid_slack = 0;
  bit loss_forbidden = 1'b0;

  // Model case stimulus
  logic [487:0] stim_line [4096];
  int stim_count = 0;
  int stim_index = 0;

  function automatic int slot_of(longint crossing);
    return int'(crossing % HISTORY);
  endfunction

  function automatic bit rules_allow(longint crossing);
    int size;
    int in25 = 0;
    int in100 = 0;
    while (rule_history.size() > 0 && crossing - rule_history[0] >= 40080) begin
      void'(rule_history.pop_front());
    end
    size = rule_history.size();
    for (int k = (size > 3 ? size - 3 : 0); k < size; k++) begin
      if (crossing - rule_history[k] < 3) return 1'b0;
      if (crossing - rule_history[k] < 25) in25++;
      if (crossing - rule_history[k] < 100) in100++;
    end
    return in25 < 2 && in100 < 3 && size < 1000;
  endfunction

  function automatic logic [9:0] random_sample(int partition, int tower);
    int limit = int'(threshold[partition][tower]);
    if (limit < 1023 && chance(occupancy[partition])) begin
      return 10'(limit + 1 + random_below(1023 - limit));
    end
    return 10'(random_below(limit + 1));
  endfunction

  // Prepare the pins for the next bc_clk edge
  function automatic void drive_crossing();
    longint next = bc_edges + 1;
    int slot = slot_of(next);
    logic accept = 1'b0;
    logic bc0 = 1'b0;
    logic [119:0] data;
    logic [3:0] valid;
    logic [487:0] line;
    bit from_file = 1'b0;
    line = '0;
    if (data_mode == DATA_FILE) begin
      from_file = 1'b1;
      line = stim_line[stim_index];
      stim_index++;
      if (stim_index >= stim_count) data_mode = DATA_IDLE;
    end
    if (data_mode == DATA_RANDOM && next % 256 == 0) begin
      for (int p = 0; p < 4; p++) begin
        case (random_below(6))
          0: occupancy[p] = 0;
          1: occupancy[p] = 20;
          2: occupancy[p] = 100;
          3: occupancy[p] = 300;
          default: occupancy[p] = 1000;
        endcase
      end
    end
    for (int p = 0; p < 4; p++) begin
      data = '0;
      valid[p] = 1'b1;
      if (from_file) begin
        data = line[120 * p +: 120];
        valid[p] = line[480 + p];
      end else if (data_mode == DATA_FULL) begin
        for (int i = 0; i < 12; i++) data[10 * i +: 10] = 10'(1 + random_below(1023));
      end else if (data_mode == DATA_RANDOM) begin
        valid[p] = !chance(invalid_per_mille);
        for (int i = 0; i < 12; i++) data[10 * i +: 10] = random_sample(p, i);
      end
      sample_data[p][slot] = data;
      tower_data[p] = data;
    end
    if (from_file) begin
      accept = line[484];
      bc0 = line[485];
    end else if (bc_rst_n === 1'b1) begin
      case (accept_mode)
        ACCEPT_BUSY: accept = ttc_busy === 1'b0 && next - last_accept_crossing >= 3;
        ACCEPT_RULES: accept = rules_allow(next) && chance(rules_per_mille);
        ACCEPT_EVERY: accept = next - last_accept_crossing >= accept_spacing;
        default: ;
      endcase
      while (scripted_accepts.size() > 0 && scripted_accepts[0] < next) void'(scripted_accepts.pop_front());
      if (scripted_accepts.size() > 0 && scripted_accepts[0] == next) begin
        accept = 1'b1;
        void'(scripted_accepts.pop_front());
      end
      if (orbit_enable && next >= orbit_next) begin
        bc0 = 1'b1;
      end
      while (scripted_bc0.size() > 0 && scripted_bc0[0] < next) void'(scripted_bc0.pop_front());
      if (scripted_bc0.size() > 0 && scripted_bc0[0] == next) begin
        bc0 = 1'b1;
        void'(scripted_bc0.pop_front());
      end
    end
    if (bc0) orbit_next = next + ORBIT_LENGTH;
    if (accept) begin
      last_accept_crossing = next;
      rule_history.push_back(next);
    end
    sample_valid[slot] = valid;
    edge_accept[slot] = accept;
    edge_bc0[slot] = bc0;
    tower_valid = valid;
    ttc_accept = accept;
    ttc_bc0 = bc0;
  endfunction

  always @(negedge bc_clk) drive_crossing();

  // Accepts waiting for their record
  typedef struct {
    longint crossing;
    realtime time_ns;
    int epoch;
    int index_min;
    int index_max;
    int bcid;
    int bcid_slack;
    bit must_drop;
    bit maybe_drop;
    bit no_loss;
  } accept_t;

  accept_t pending [$];
  int accepts_driven = 0;

  function automatic void record_accept();
    accept_t entry;
    longint offset = bc_edges - bc_release_edge;
    entry.crossing = bc_edges;
    entry.time_ns = $realtime;
    entry.epoch = bc_epoch;
    entry.bcid = bcid_now;
    entry.bcid_slack = bcid_slack;
    entry.must_drop = offset <= HOLD_OFF_CROSSINGS;
    entry.maybe_drop = offset <= HOLD_OFF_CROSSINGS + 8;
    entry.no_loss = loss_forbidden && !entry.maybe_drop;
    entry.index_min = epoch_counted;
    entry.index_max = epoch_counted + epoch_uncertain;
    if (offset <= 4) epoch_uncertain++;
    else epoch_counted++;
    pending.push_back(entry);
    accepts_driven++;
  endfunction

  // Sample each bc_clk edge
  always @(posedge bc_clk) begin
    int slot;
    bc_edges++;
    slot = slot_of(bc_edges);
    edge_time[slot] = $realtime;
    if (bc_rst_n !== 1'b1) begin
      bcid_now = -1;
    end else if (edge_bc0[slot]) begin
      bcid_now = 0;
      bcid_slack = 0;
    end else if (bcid_now >= 0) begin
      bcid_now = (bcid_now + 1) % ORBIT_LENGTH;
    end else begin
      bcid_now = 0;
      bcid_slack = 4;
    end
    edge_bcid[slot] = bcid_now;
    edge_bcid_slack[slot] = bcid_slack;
    if (bc_rst_n === 1'b1 && edge_accept[slot]) record_accept();
    if (checks_enabled) begin
      if (bc_rst_n === 1'b0 && bc_edges > bc_assert_edge + 3 && ttc_busy !== 1'b1) begin
        fail("ttc_busy is low while bc_rst_n is asserted");
      end
      if (bc_rst_n === 1'b1 && bc_edges > bc_release_edge && bc_edges <= bc_release_edge + HOLD_OFF_CROSSINGS
          && ttc_busy !== 1'b1) begin
        fail($sformatf("ttc_busy is low %0d crossings after the bc reset", bc_edges - bc_release_edge));
      end
    end
  end

  // DAQ receiver and record checker

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_per_mille = 700;

  always @(negedge link_clk) begin
    case (ready_mode)
      READY_HIGH: daq_ready = 1'b1;
      READY_LOW: daq_ready = 1'b0;
      default: daq_ready = chance(ready_per_mille);
    endcase
  end

  logic [63:0] rx_words [$];
  int rx_length = 0;
  int rx_gap_cycles = 0;
  bit rx_previous_valid = 1'b0;
  bit rx_previous_ready = 1'b0;
  logic [63:0] rx_previous_data;
  bit capture_enable = 1'b0;
  logic [63:0] captured [$];
  realtime last_word_time = 0.0;
  int rx_last_length = 0;
  int rx_last_index = 0;
  event rx_word_event;

  // Receiver statistics
  int records_received = 0;
  longint words_received = 0;
  int records_cut = 0;
  int records_empty = 0;
  int records_bad = 0;
  int fragments_unwritten = 0;
  int unwritten_since_reset [4] = '{0, 0, 0, 0};
  int fragments_stopped = 0;
  int fragments_invalid = 0;
  int lost_reported = 0;
  int accepts_skipped = 0;
  int flag_count [5] = '{0, 0, 0, 0, 0};
  int window_histogram [6] = '{0, 0, 0, 0, 0, 0};
  int fragments_with_data [4] = '{0, 0, 0, 0};
  int fragments_stopped_in [4] = '{0, 0, 0, 0};
  int records_naming [4] = '{0, 0, 0, 0};
  int bitmaps_partial [4] = '{0, 0, 0, 0};
  int bitmaps_before [4] = '{0, 0, 0, 0};

  // Fields of the last record that passed its framing checks
  int last_count = -1;
  int last_epoch = -1;
  int last_lost = -1;
  int last_gap = -1;
  bit last_incomplete = 1'b0;
  logic [7:0] last_flags = '0;

  // Accept-count continuity
  bit have_previous = 1'b0;
  int previous_count = 0;
  int previous_epoch = 0;
  int window_segment_floor = 0;

  // Lost-count bookkeeping for LOST_COUNT register checks
  int lost_history [$];

  always @(negedge link_rst_n) begin
    if (rx_words.size() > 0) begin
      records_cut++;
      rx_words.delete();
    end
    rx_gap_cycles = 0;
    link_flag_next = 1'b1;
    last_link_reset = $realtime;
    rx_previous_valid = 1'b0;
  end

  // Skip the first edge of the power-on reset only: a flop that starts at 1 with its reset already
  // low at time zero sees no reset edge in simulation and is cleared only by that clock edge.
  bit link_released = 1'b0;
  int power_on_link_edges = 0;

  always @(posedge link_rst_n) begin
    link_released = 1'b1;
  end

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      if (checks_enabled && (link_released || power_on_link_edges > 0) && daq_valid !== 1'b0) begin
        fail("daq_valid is high while link_rst_n is asserted");
      end
      if (!link_released) begin
        power_on_link_edges++;
      end
      rx_previous_valid = 1'b0;
    end else if (checks_enabled) begin
      if (rx_previous_valid && !rx_previous_ready && (daq_valid !== 1'b1 || daq_data !== rx_previous_data)) begin
        fail("the DAQ word changed while daq_ready was low");
      end
      if (rx_words.size() > 0 && daq_valid !== 1'b1) begin
        if (rx_gap_cycles == 0) begin
          fail($sformatf("daq_valid dropped after word %0d of a %0d-word record", rx_words.size(), rx_length));
        end
        rx_gap_cycles++;
      end else if (rx_gap_cycles > 0) begin
        progress($sformatf("daq_valid was low for %0d cycles inside a record", rx_gap_cycles));
        rx_gap_cycles = 0;
      end
      if (daq_valid === 1'b1 && daq_ready === 1'b1) receive_word(daq_data);
      rx_previous_valid = daq_valid === 1'b1;
      rx_previous_ready = daq_ready === 1'b1;
      rx_previous_data = daq_data;
    end
  end

  function automatic void receive_word(logic [63:0] word);
    words_received++;
    last_word_time = $realtime;
    if (capture_enable) captured.push_back(word);
    if (rx_words.size() == 0) begin
      if (word[63:56] != EVENT_MARKER) begin
        fail($sformatf("DAQ word %016h outside a record has no event marker", word));
        return;
      end
      rx_length = int'(word[16:9]);
      if (rx_length < 2 || rx_length > 46) begin
        fail($sformatf("event header %016h gives %0d words", word, rx_length));
        return;
      end
    end
    rx_words.push_back(word);
    rx_last_length = rx_length;
    rx_last_index = rx_words.size();
    if (rx_words.size() == rx_length) begin
      check_record();
      rx_words.delete();
    end
    -> rx_word_event;
  endfunction

  // Prediction of one fragment
  logic [63:0] predicted_words [11];
  int predicted_length;
  logic [11:0] predicted_bitmap;
  bit predicted_invalid;

  function automatic void predict_fragment(int partition, longint first, int window, bit old_limits);
    logic [9:0] samples [12][5];
    logic [9:0] limit;
    int position = 0;
    int slot;
    predicted_invalid = 1'b0;
    predicted_bitmap = '0;
    for (int j = 0; j < window; j++) begin
      slot = slot_of(first + j);
      if (!sample_valid[slot][partition]) predicted_invalid = 1'b1;
      for (int i = 0; i < 12; i++) begin
        samples[i][j] = sample_valid[slot][partition] ? sample_data[partition][slot][10 * i +: 10] : 10'd0;
        limit = old_limits ? threshold_before[partition][i] : threshold[partition][i];
        if (samples[i][j] > limit) predicted_bitmap[i] = 1'b1;
      end
    end
    for (int k = 0; k < 11; k++) predicted_words[k] = '0;
    for (int i = 0; i < 12; i++) begin
      if (predicted_bitmap[i]) begin
        for (int j = 0; j < window; j++) begin
          for (int b = 0; b < 10; b++) begin
            predicted_words[position / 64][position % 64] = samples[i][j][b];
            position++;
          end
        end
      end
    end
    predicted_length = 1 + (position + 63) / 64;
  endfunction

  // Compare one fragment with the samples driven at the pins
  function automatic bit check_fragment(int partition, int position, int latency, accept_t entry, bit report,
                                        output bit incomplete);
    logic [63:0] header = rx_words[position];
    logic [4:0] status = header[46:42];
    int window = int'(header[53:51]);
    longint first = entry.crossing - latency;
    string where = $sformatf("record %0d accept %0d partition %0d", records_received, int'(rx_words[0][55:32]),
                             partition);
    int class_now;
    incomplete = 1'b0;
    if (status[STATUS_STOPPED]) begin
      incomplete = 1'b1;
      if (report) begin
        fragments_stopped++;
        fragments_stopped_in[partition]++;
        if (!stop_possible(partition, entry.time_ns)) fail({where, ": STOPPED fragment without a stop request"});
      end
      return 1'b1;
    end
    if (first < 1 || bc_edges - first >= HISTORY - 16) begin
      if (report) fail({where, ": window lies outside the bench history"});
      return 1'b0;
    end
    class_now = rows[partition].classify(edge_time[slot_of(first)], entry.time_ns, $realtime);
    if (status[STATUS_UNWRITTEN]) begin
      incomplete = 1'b1;
      if (report) begin
        fragments_unwritten++;
        unwritten_since_reset[partition]++;
        if (class_now == DATA_CERTAIN) fail({where, ": UNWRITTEN fragment for rows written since the last reset"});
      end
      return 1'b1;
    end
    if (class_now == DATA_ABSENT) begin
      if (report) fail({where, ": samples sent for rows not written since the partition's bc reset"});
      return 1'b0;
    end
    predict_fragment(partition, first, window, 1'b0);

    // A window compared before the last threshold write keeps the bitmap of the old thresholds
    if (header[11:0] != predicted_bitmap && entry.time_ns < threshold_switch[partition]) begin
      predict_fragment(partition, first, window, 1'b1);
      if (report && header[11:0] == predicted_bitmap) bitmaps_before[partition]++;
    end
    if (header[11:0] != predicted_bitmap) begin
      if (report) fail($sformatf("%s: bitmap %03h, expected %03h (window from crossing %0d, latency %0d)", where,
                                 header[11:0], predicted_bitmap, first, latency));
      return 1'b0;
    end
    if (status[STATUS_INVALID] != predicted_invalid) begin
      if (report) fail($sformatf("%s: INVALID is %0d, expected %0d", where, status[STATUS_INVALID], predicted_invalid));
      return 1'b0;
    end
    if (int'(header[50:47]) != predicted_length) begin
      if (report) fail($sformatf("%s: %0d words, expected %0d", where, header[50:47], predicted_length));
      return 1'b0;
    end
    for (int k = 1; k < predicted_length; k++) begin
      if (rx_words[position + k] != predicted_words[k - 1]) begin
        if (report) fail($sformatf("%s: data word %0d is %016h, expected %016h", where, k, rx_words[position + k],
                                   predicted_words[k - 1]));
        return 1'b0;
      end
    end
    if (report && status[STATUS_INVALID]) fragments_invalid++;
    return 1'b1;
  endfunction

  function automatic bit count_matches(int count, int low, int high);
    return ((count - low) & 24'hFF_FFFF) <= (high - low);
  endfunction

  function automatic bit bcid_matches(accept_t entry, int bcid, int latency);
    int expected;
    int slot = slot_of(entry.crossing - latency);
    if (entry.bcid < 0) return 1'b1;
    expected = (entry.bcid - latency + 2 * ORBIT_LENGTH) % ORBIT_LENGTH;
    if ((expected - bcid + ORBIT_LENGTH) % ORBIT_LENGTH <= entry.bcid_slack) return 1'b1;
    return edge_bcid[slot] >= 0 && (edge_bcid[slot] - bcid + ORBIT_LENGTH) % ORBIT_LENGTH <= edge_bcid_slack[slot];
  endfunction

  // Check one complete record from its in-band fields, then against the stimulus
  function automatic void check_record();
    int n = rx_words.size();
    logic [63:0] header = rx_words[0];
    logic [63:0] trailer = rx_words[n - 1];
    int count = int'(header[55:32]);
    int bcid = int'(header[31:20]);
    int window = int'(header[19:17]);
    logic [3:0] mask = header[8:5];
    logic [7:0] flags = trailer[55:48];
    int lost = int'(trailer[47:32]);
    int fragment_at [4];
    int position = 1;
    bit framed = 1'b1;
    logic [31:0] crc;
    string where;
    int found = -1;
    int latency = -1;
    int skipped_same_epoch = 0;
    int matched_epoch;
    int gap;
    bit incomplete = 1'b0;
    bit fragment_incomplete;
    accept_t entry;
    int run_mask;
    int out_mask;
    int fill_mask;
    bit can_yes;
    bit can_no;
    bit ok;
    bit restarted;

    records_received++;
    where = $sformatf("record %0d (accept count %0d)", records_received, count);

    // Check the framing
    if (header[4:0] != 5'd0) fail({where, ": reserved header bits are set"});
    if (window < 1 || window > 5) begin
      fail($sformatf("%s: window length %0d", where, window));
      framed = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      fragment_at[p] = -1;
      if (framed && mask[p]) begin
        if (position >= n - 1) begin
          fail($sformatf("%s: the fragment of partition %0d is missing", where, p));
          framed = 1'b0;
        end else begin
          logic [63:0] fragment = rx_words[position];
          int length = int'(fragment[50:47]);
          int expected_length;
          logic [4:0] status = fragment[46:42];
          if (fragment[63:60] != FRAGMENT_MARKER || int'(fragment[59:58]) != p) begin
            fail($sformatf("%s: word %0d (%016h) is not the fragment header of partition %0d", where, position,
                           fragment, p));
            framed = 1'b0;
          end else begin
            if (int'(fragment[53:51]) != window) begin
              fail($sformatf("%s: fragment %0d has window %0d", where, p, fragment[53:51]));
            end
            if (fragment[41:12] != '0) fail($sformatf("%s: reserved bits of fragment %0d are set", where, p));
            if (status[STATUS_PARITY] || status[STATUS_TAG]) begin
              fail($sformatf("%s: fragment %0d has PARITY or TAG set (status %05b)", where, p, status));
            end
            if (status[STATUS_UNWRITTEN] || status[STATUS_STOPPED]) begin
              expected_length = 1;
              if (fragment[11:0] != '0) fail($sformatf("%s: fragment %0d has a bitmap without samples", where, p));
            end else begin
              expected_length = fragment_words(count_ones(fragment[11:0]), window);
            end
            if (length != expected_length || position + length > n - 1) begin
              fail($sformatf("%s: fragment %0d gives %0d words, its bitmap needs %0d, %0d remain", where, p,
                             length, expected_length, n - 1 - position));
              framed = 1'b0;
            end else begin
              fragment_at[p] = position;
              position += length;
            end
          end
        end
      end
    end
    if (framed && position != n - 1) begin
      fail($sformatf("%s: the fragments fill %0d of %0d words", where, position - 1, n - 2));
      framed = 1'b0;
    end
    if (trailer[63:56] != TRAILER_MARKER) begin
      fail($sformatf("%s: last word %016h has no trailer marker", where, trailer));
      framed = 1'b0;
    end
    if (trailer[55:53] != 3'd0) fail({where, ": reserved cause flags are set"});

    // Check the CRC over fragments, header and trailer flags
    crc = 32'hFFFF_FFFF;
    for (int k = 1; k < n - 1; k++) crc = crc32_bytes(crc, rx_words[k], 8);
    crc = crc32_bytes(crc, header, 8);
    crc = crc32_bytes(crc, {32'd0, trailer[63:32]}, 4);
    crc = ~crc;
    if (crc != trailer[31:0]) begin
      fail($sformatf("%s: CRC %08h, computed %08h", where, trailer[31:0], crc));
      framed = 1'b0;
    end
    if (!framed) begin
      records_bad++;
      return;
    end
    if (mask == 4'h0) records_empty++;
    window_histogram[window]++;
    for (int f = 0; f < 5; f++) begin
      if (flags[f]) flag_count[f]++;
    end
    lost_reported += lost;
    lost_history.push_back(lost);
    if (trace && (lost != 0 || flags != 0)) progress($sformatf("%s: lost %0d, flags %02h", where, lost, flags));

    // Find the accept of this record
    for (int k = 0; k < 2 * pending.size() && found < 0; k++) begin
      int index = k % pending.size();
      if (k < pending.size() && pending[index].must_drop) continue;
      if (count_matches(count, pending[index].index_min, pending[index].index_max)) begin
        history[LATENCY_LINE].collect(pending[index].time_ns, $realtime);
        foreach (history[LATENCY_LINE].found_values[c]) begin
          if (found < 0 && bcid_matches(pending[index], bcid, history[LATENCY_LINE].found_values[c])) begin
            found = index;
            latency = history[LATENCY_LINE].found_values[c];
          end
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: no accept driven matches this record (crossing number %0d)", where, bcid));
      records_bad++;
      return;
    end
    matched_epoch = pending[found].epoch;
    for (int k = 0; k < found; k++) begin
      entry = pending.pop_front();
      accepts_skipped++;
      if (entry.epoch == matched_epoch) skipped_same_epoch++;
      if (entry.no_loss) begin
        fail($sformatf("%s: the accept at crossing %0d has no record", where, entry.crossing));
      end
    end
    entry = pending.pop_front();
    if (loss_forbidden && lost != 0 && !entry.maybe_drop) fail($sformatf("%s: lost count %0d", where, lost));
    if (entry.must_drop) fail({where, ": the accept came during the bc hold-off and must have been dropped"});

    // Check the window length against WINDOW as programmed
    history[WINDOW_LINE].collect(entry.time_ns, $realtime);
    ok = 1'b0;
    foreach (history[WINDOW_LINE].found_values[c]) begin
      if (!ok && history[WINDOW_LINE].found_values[c] == window
          && history[WINDOW_LINE].found_segments[c] >= window_segment_floor) begin
        ok = 1'b1;
        window_segment_floor = history[WINDOW_LINE].found_segments[c];
      end
    end
    if (!ok) fail($sformatf("%s: window length %0d was not in force, or is older than the previous record's", where,
                            window));

    // Check the partition mask against RUN, stops and refill
    for (int p = 0; p < 4; p++) begin
      run_mask = history[RUN_LINE + p].mask(entry.time_ns, $realtime);
      out_mask = history[OUT_LINE + p].mask(entry.time_ns, $realtime);
      fill_mask = history[FILL_LINE + p].mask(entry.time_ns, $realtime);
      can_yes = run_mask[1] && out_mask[0] && fill_mask[1];
      can_no = run_mask[0] || out_mask[1] || fill_mask[0];
      if (mask[p] && !can_yes) fail($sformatf("%s: partition %0d is in the mask but could not take part", where, p));
      if (!mask[p] && !can_no) fail($sformatf("%s: partition %0d is missing from the mask", where, p));
      if (mask[p]) records_naming[p]++;
    end

    // Check every fragment against the samples at the pins
    for (int p = 0; p < 4; p++) begin
      if (fragment_at[p] >= 0) begin
        logic [63:0] fragment = rx_words[fragment_at[p]];
        if (!fragment[42 + STATUS_STOPPED]) begin
          restarted = 1'b0;
          foreach (seq_restarts[p][r]) begin
            if (seq_restarts[p][r] > seq_seen_accept[p] && seq_restarts[p][r] < entry.time_ns) restarted = 1'b1;
          end
          if (restarted) begin
            if (last_link_reset < seq_seen_accept[p] && fragment[57:54] != 4'd0) begin
              fail($sformatf("%s: first fragment %0d after a reset has sequence number %0d", where, p,
                             fragment[57:54]));
            end
          end else if (seq_known[p] && int'(fragment[57:54]) != seq_next[p]) begin
            fail($sformatf("%s: fragment %0d has sequence number %0d, expected %0d", where, p, fragment[57:54],
                           seq_next[p]));
          end
          seq_known[p] = 1'b1;
          seq_next[p] = (int'(fragment[57:54]) + 1) % 16;
          seq_seen_accept[p] = entry.time_ns;
        end else begin
          seq_known[p] = 1'b0;
        end
        void'(check_fragment(p, fragment_at[p], latency, entry, 1'b1, fragment_incomplete));
        incomplete |= fragment_incomplete;
        if (!fragment_incomplete) begin
          fragments_with_data[p]++;
          if (fragment[11:0] != 12'hFFF) bitmaps_partial[p]++;
        end
      end
    end

    // Check the lost count against the accept-count gap
    if (flags[FLAG_SEQUENCE]) fail({where, ": SEQUENCE flag set"});
    if (flags[FLAG_STOP_TIMEOUT] && !stop_timeout_possible) fail({where, ": STOP_TIMEOUT flag without a stop"});
    last_gap = -1;
    if (have_previous && previous_epoch == entry.epoch) begin
      gap = (count - previous_count - 1) & 24'hFF_FFFF;
      last_gap = gap;
      if (gap != skipped_same_epoch && entry.index_min == entry.index_max) begin
        fail($sformatf("%s: accept-count gap %0d, but %0d accepts were driven in between", where, gap,
                       skipped_same_epoch));
      end
      if (!flags[FLAG_CORE_RESET] && !flags[FLAG_BC_RESET]) begin
        if (lost != (gap + incomplete > 65535 ? 65535 : gap + incomplete)) begin
          fail($sformatf("%s: lost count %0d, accept-count gap %0d, incomplete %0d, flags %02h", where, lost, gap,
                         incomplete, flags));
        end
      end else if (lost > gap + incomplete) begin
        fail($sformatf("%s: lost count %0d exceeds the accept-count gap %0d", where, lost, gap));
      end
    end else if (!flags[FLAG_CORE_RESET] && !flags[FLAG_LINK_RESET]) begin
      if (lost != (count + incomplete > 65535 ? 65535 : count + incomplete)) begin
        fail($sformatf("%s: first record after a bc reset has lost count %0d, expected %0d", where, lost,
                       count + incomplete));
      end
    end
    have_previous = 1'b1;
    previous_count = count;
    previous_epoch = entry.epoch;
    last_count = count;
    last_epoch = entry.epoch;
    last_lost = lost;
    last_incomplete = incomplete;
    last_flags = flags;

    // Check the cause flags against the resets applied
    for (int f = 0; f < 3; f++) begin
      if (flags[f]) begin
        if (!(flag_last_reset[f] > flag_last_accept[f] || last_link_reset > flag_last_delivery[f]
              || entry.time_ns < flag_last_delivery[f])) begin
          fail($sformatf("%s: cause flag %0d set with no reset since the last record that carried it", where, f));
        end
        flag_needed[f] = 1'b0;
        flag_last_accept[f] = entry.time_ns;
        flag_last_delivery[f] = $realtime;
      end else if (f != FLAG_LINK_RESET && flag_needed[f] && entry.time_ns > flag_release[f]) begin
        if (!(flags[FLAG_CORE_RESET] && flag_last_reset[FLAG_CORE_RESET] > flag_last_reset[f])) begin
          fail($sformatf("%s: cause flag %0d missing from the first record after the reset", where, f));
        end
        flag_needed[f] = 1'b0;
      end
    end

    // A core reset clears the flags pending before it, so CORE_RESET stands for them
    if (link_flag_next && !flags[FLAG_LINK_RESET]
        && !(flags[FLAG_CORE_RESET] && flag_last_reset[FLAG_CORE_RESET] > last_link_reset)) begin
      fail({where, ": LINK_RESET missing after a link reset"});
    end
    link_flag_next = 1'b0;
  endfunction

  // AHB-Lite master

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORT} ahb_result_t;

  bit ahb_lock = 1'b0;
  bit ahb_immediate = 1'b0;
  int ahb_transfers = 0;
  int ahb_last_cycles = 0;
  int ahb_longest = 0;
  int hclk_reset_edges = 0;
  event ahb_address_phase;
  localparam int AHB_BOUND = BRIDGE_TIMEOUT_CYCLES + 16;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endfunction

  // Check the slave outputs while hresetn is asserted and until the slave's reset has ended
  // The first edge of the power-on reset is skipped, as for daq_valid. The slave's reset ends two
  // edges after the pin rises, so hreadyout must be low at those two edges.
  bit hclk_released = 1'b0;
  int hclk_release_edges = 0;

  always @(posedge hresetn) begin
    hclk_released = 1'b1;
    hclk_release_edges = 0;
  end

  always @(negedge hresetn) begin
    if (hclk_released) begin
      #(1.0);
      if (checks_enabled && hresetn === 1'b0 && hreadyout !== 1'b1) begin
        fail("hreadyout is not high 1 ns after hresetn falls");
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (checks_enabled && (hclk_released || hclk_reset_edges > 0) && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("AHB slave is not idle while hresetn is asserted");
      end
      hclk_reset_edges++;
    end else begin
      if (checks_enabled && hclk_released && hclk_release_edges < 2 && hreadyout !== 1'b0) begin
        fail("hreadyout is high before the AHB slave's reset has ended");
      end
      hclk_release_edges++;
      hclk_reset_edges = 0;
    end
  end

  // Transfers run one at a time in a single process, so the bus sequence exists once
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  int request_number = 0;
  int served_number = 0;
  logic [31:0] response_data;
  ahb_result_t response;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output ahb_result_t result);
    wait (!ahb_lock);
    ahb_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_number++;
    wait (served_number == request_number);
    read_data = response_data;
    result = response;
    ahb_lock = 1'b0;
  endtask

  // Check every PART_STATUS answer
  // A draining or stopped partition lies between its STOP write and the end of its restart, so its
  // part_ready bit must read 0 in the same answer.
  function automatic void check_part_status(logic [31:0] status);
    if ((status[3:0] & (status[7:4] | status[15:12])) != 4'd0) begin
      fail($sformatf("PART_STATUS %08h shows a partition ready while it drains or is stopped", status));
    end
    if (status[31:16] != 16'd0) fail($sformatf("PART_STATUS %08h has unused bits set", status));
  endfunction

  // Run one single transfer with a bound on its length
  initial begin : ahb_master
    int cycles;
    int address_cycles;
    bit error_first;
    forever begin
      wait (served_number != request_number);
      cycles = 0;
      error_first = 1'b0;
      response = AHB_ABORT;
      response_data = '0;
      ahb_transfers++;
      address_cycles = 0;
      if (!ahb_immediate) @(negedge hclk or negedge hresetn);
      ahb_immediate = 1'b0;
      if (hresetn === 1'b1) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = request_address;
        hwrite = request_write;
        hsize = request_size;

        // Hold the address phase until the slave shows hready
        address_cycles = 0;
        do begin
          @(posedge hclk or negedge hresetn);
          address_cycles++;
        end while (hresetn === 1'b1 && hreadyout !== 1'b1 && address_cycles <= AHB_BOUND);
        if (address_cycles > AHB_BOUND) fail($sformatf("AHB address phase at %03h hung", request_address));
        if (hresetn === 1'b1 && address_cycles <= AHB_BOUND) begin
          -> ahb_address_phase;
          @(negedge hclk or negedge hresetn);
          ahb_idle();
          hwdata = request_write ? request_data : 32'h0;
          while (hresetn === 1'b1) begin
            @(posedge hclk or negedge hresetn);
            if (hresetn !== 1'b1) break;
            cycles++;
            if (hreadyout === 1'b1) begin
              response = hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
              response_data = hrdata;
              if (hresp === 1'b1 && !error_first) begin
                fail($sformatf("ERROR response at %03h without its first cycle", request_address));
              end
              break;
            end
            error_first = hresp === 1'b1;
            if (cycles > AHB_BOUND) begin
              fail($sformatf("AHB transfer to %03h hung for %0d cycles", request_address, cycles));
              break;
            end
          end
        end
      end
      ahb_idle();
      if (!request_write && request_address == REG_PART_STATUS && response == AHB_OKAY) begin
        check_part_status(response_data);
      end
      ahb_last_cycles = cycles;
      if (cycles > ahb_longest) ahb_longest = cycles;
      if (trace) begin
        $display("[%10.1f ns] AHB %s %03h %08h: %s %08h after %0d + %0d cycles", $realtime,
                 request_write ? "write" : "read", request_address, request_data, result_name(response), response_data,
                 address_cycles, cycles);
      end
      served_number = request_number;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output ahb_result_t result);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, 3'd2, unused, result);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output ahb_result_t result);
    ahb_access(1'b0, address, 32'h0, 3'd2, data, result);
  endtask

  function automatic string result_name(ahb_result_t result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input ahb_result_t wanted);
    ahb_result_t result;
    reg_write(address, data, result);
    if (result != wanted) begin
      fail($sformatf("write of %08h to %03h ended %s, expected %s", data, address, result_name(result),
                     result_name(wanted)));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted_data, input ahb_result_t wanted);
    ahb_result_t result;
    logic [31:0] data;
    reg_read(address, data, result);
    if (result != wanted) begin
      fail($sformatf("read of %03h ended %s, expected %s", address, result_name(result), result_name(wanted)));
    end else if (result == AHB_OKAY && data !== wanted_data) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", address, data, wanted_data));
    end
  endtask

  // Retry an access as software does until the register answers OKAY
  task automatic software_write(input logic [11:0] address, input logic [31:0] data, output realtime first_try,
                          output realtime done);
    ahb_result_t result;
    first_try = $realtime;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      reg_write(address, data, result);
      if (result == AHB_OKAY) break;
      if (attempt == 999) fail($sformatf("write to %03h kept failing", address));
      #(4 * HCLK_PERIOD);
    end
    done = $realtime;
  endtask

  task automatic software_read(input logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    data = '0;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      reg_read(address, data, result);
      if (result == AHB_OKAY) break;
      if (attempt == 999) fail($sformatf("read of %03h kept failing", address));
      #(4 * HCLK_PERIOD);
    end
  endtask

  // Software sequences

  task automatic set_latency(int value);
    realtime first_try;
    realtime done;
    software_write(REG_LATENCY, 32'(value), first_try, done);
    latency_setting = value;
    history[LATENCY_LINE].set(first_try, done, value);
  endtask

  task automatic set_window(int value);
    realtime first_try;
    realtime done;
    software_write(REG_WINDOW, 32'(value), first_try, done);
    window_setting = value;
    history[WINDOW_LINE].set(first_try, done, value);
  endtask

  task automatic set_run(logic [3:0] value);
    realtime first_try;
    realtime done;
    software_write(REG_RUN, {28'd0, value}, first_try, done);
    run_setting = value;
    for (int p = 0; p < 4; p++) begin
      history[RUN_LINE + p].set(first_try, done, int'(value[p] && !stop_setting[p]));
    end
  endtask

  task automatic load_thresholds(int partition);
    realtime first_try;
    realtime done;
    for (int i = 0; i < 12; i++) begin
      software_write(partition_register(partition, i), {22'd0, threshold[partition][i]}, first_try, done);
    end
    if (trace) progress($sformatf("thresholds of partition %0d loaded from %0.1f to %0.1f ns", partition, first_try,
                                  done));
  endtask

  function automatic bit thresholds_zero(int partition);
    for (int i = 0; i < 12; i++) begin
      if (threshold[partition][i] != 10'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Poll PART_STATUS until a field has the wanted bits
  task automatic wait_part_status(int field, logic [3:0] bits, logic [3:0] wanted, real limit_ns, string what);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      software_read(REG_PART_STATUS, status);
      if ((status[4 * field +: 4] & bits) == wanted) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: PART_STATUS stayed %04h for %0.0f ns", what, status[15:0], $realtime - start));
        break;
      end
      #(100.0);
    end
  endtask

  // Bring the core registers back after power-on or a core reset
  task automatic software_init();
    wait_part_status(0, ~stop_setting, ~stop_setting, 20000.0, "part_ready after reset");
    if (latency_setting != LATENCY_RESET) set_latency(latency_setting);
    if (window_setting != WINDOW_RESET) set_window(window_setting);
    for (int p = 0; p < 4; p++) begin
      if (!thresholds_zero(p)) load_thresholds(p);
    end
    set_run(run_setting);
  endtask

  // Stop a group of partitions with one STOP write, so that their drains start in one core cycle
  task automatic stop_group(logic [3:0] group, output realtime done);
    realtime first_try;
    for (int p = 0; p < 4; p++) begin
      if (group[p]) begin
        stop_setting[p] = 1'b1;
        stop_request_time[p].push_back($realtime);
        rows[p].open($realtime);
      end
    end
    software_write(REG_STOP, {28'd0, stop_setting}, first_try, done);
    for (int p = 0; p < 4; p++) begin
      if (group[p]) begin
        history[OUT_LINE + p].set(first_try, done, 1);
        history[RUN_LINE + p].set(first_try, done, 0);
      end
    end
  endtask

  // Stop one partition by software and wait until it shows stopped
  task automatic stop_partition(int partition, bit wait_stopped);
    realtime done;
    if (trace) progress($sformatf("stop partition %0d", partition));
    stop_group(4'(1 << partition), done);
    if (wait_stopped) begin
      wait_part_status(1, 4'(1 << partition), 4'(1 << partition), 2.0 * DRAIN_TIMEOUT_CYCLES * core_period + 5000.0,
                       $sformatf("stop of partition %0d", partition));
    end
  endtask

  // Restart one partition and reload its thresholds before it rejoins
  task automatic restart_partition(int partition, bit wait_ready);
    realtime first_try;
    realtime done;
    if (trace) progress($sformatf("restart partition %0d", partition));
    stop_setting[partition] = 1'b0;
    first_try = $realtime;
    history[FILL_LINE + partition].set(first_try, first_try, 0);
    software_write(REG_STOP, {28'd0, stop_setting}, first_try, done);
    history[FILL_LINE + partition].set(first_try, first_try, 0);
    history[OUT_LINE + partition].set(first_try, done, 0);
    history[FILL_LINE + partition].set(first_try + (REFILL_CROSSINGS - 4) * BC_PERIOD,
                 done + REFILL_CROSSINGS * BC_PERIOD + FILL_MARGIN, 1);
    rows[partition].close(first_try, done + 2000.0);
    seq_restarts[partition].push_back(first_try);
    unwritten_since_reset[partition] = 0;
    if (wait_ready) begin
      wait_part_status(0, 4'(1 << partition), 4'(1 << partition), 20000.0,
                       $sformatf("restart of partition %0d", partition));
      if (!thresholds_zero(partition)) begin
        load_thresholds(partition);
        if ($realtime > first_try + (REFILL_CROSSINGS - 4) * BC_PERIOD) begin
          fail("bench: thresholds were reloaded after the partition could rejoin");
        end
      end
      if (run_setting[partition]) set_run(run_setting);
    end
  endtask

  // Run steps

  task automatic release_after_fall(int domain);
    wait_fall(domain);
    #(0.2);
    drive_reset(domain, 1'b1);
  endtask

  task automatic power_on();
    progress("power-on reset of every domain");
    for (int d = 0; d < 4; d++) begin
      if (reset_level(d) !== 1'b0) drive_reset(d, 1'b0);
    end
    have_previous = 1'b0;
    pending.delete();
    checks_enabled = 1'b1;
    #(18 * BC_PERIOD);
    fork
      release_after_fall(BC);
      release_after_fall(CORE);
      release_after_fall(LINK);
      release_after_fall(HCLK);
    join
    software_init();
    progress("registers programmed");
  endtask

  // Wait until every partition may take part in events again
  task automatic wait_refilled();
    realtime later = reset_release_time[BC] + REFILL_CROSSINGS * BC_PERIOD + FILL_MARGIN;
    if ($realtime < later) #(later - $realtime);
  endtask

  function automatic void set_full_thresholds();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 12; i++) threshold[p][i] = 10'd0;
    end
  endfunction

  function automatic void set_random_thresholds();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 12; i++) threshold[p][i] = 10'(random_below(400));
    end
  endfunction

  // Wait until the DAQ port has been quiet for a while
  task automatic wait_quiet(real quiet_ns, real limit_ns);
    realtime start = $realtime;
    forever begin
      #(200.0);
      if ($realtime - last_word_time > quiet_ns && rx_words.size() == 0 && daq_valid !== 1'b1) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("DAQ port did not go quiet within %0.0f ns", limit_ns));
        break;
      end
    end
  endtask

  // Stop the stimulus, flush any loss into one last record, and end the run
  task automatic finish_run();
    longint flush_at;
    realtime start;
    accept_mode = ACCEPT_OFF;
    ready_mode = READY_HIGH;
    wait_quiet(3000.0, 200000.0);
    if (bc_rst_n === 1'b1 && ttc_busy !== 1'b0) fail("ttc_busy is high with the readout idle");
    flush_at = bc_edges + 4;
    scripted_accepts.push_back(flush_at);
    wait (bc_edges > flush_at);
    start = $realtime;
    while (pending.size() != 0 && $realtime - start < 50000.0) #(200.0);
    if (pending.size() != 0) fail($sformatf("%0d accepts have no record at the end", pending.size()));
    wait_quiet(1000.0, 50000.0);
    progress($sformatf("%0d accepts, %0d records, %0d words, %0d lost, %0d cut, %0d empty, %0d bad",
                       accepts_driven, records_received, words_received, lost_reported, records_cut, records_empty,
                       records_bad));
    progress($sformatf("fragments: %0d unwritten, %0d stopped, %0d invalid; flags core %0d bc %0d link %0d timeout %0d",
                       fragments_unwritten, fragments_stopped, fragments_invalid, flag_count[0], flag_count[1],
                       flag_count[2], flag_count[3]));
    progress($sformatf("windows 1..5: %0d %0d %0d %0d %0d; %0d AHB transfers, longest %0d cycles",
                       window_histogram[1], window_histogram[2], window_histogram[3], window_histogram[4],
                       window_histogram[5], ahb_transfers, ahb_longest));
    progress($sformatf("resets: bc %0d, core %0d, link %0d, hclk %0d", reset_count[BC], reset_count[CORE],
                       reset_count[LINK], reset_count[HCLK]));
    if (records_received == 0) fail("no record was received");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  endtask

  // Runs

  // Time limit of each run in ns
  function automatic real run_limit(string name);
    case (name)
      "workload": return 400000.0;
      "random_1mhz": return 600000.0;
      "stop_restart": return 800000.0;
      "resets": return 800000.0;
      "ahb": return 2000000.0;
      "model_cases": return 800000.0;
      "r1_r2_r4": return 400000.0;
      "r3_bursts": return 400000.0;
      "r5_refill": return 800000.0;
      "r6_core_stop": return 800000.0;
      "r7_stop_offsets": return 1500000.0;
      "r8_r10_loss": return 800000.0;
      "drain_restart": return 400000.0;
      "rejoin_after_run": return 400000.0;
      "power_on_late_link": return 300000.0;
      default: return 100000.0;
    endcase
  endfunction

  function automatic void full_workload(int latency);
    latency_setting = latency;
    window_setting = 5;
    run_setting = 4'hF;
    set_full_thresholds();
    data_mode = DATA_FULL;
  endfunction

  // Put an accept on the very next bc_clk edge
  function automatic void accept_next_edge();
    edge_accept[slot_of(bc_edges + 1)] = 1'b1;
    ttc_accept = 1'b1;
    last_accept_crossing = bc_edges + 1;
    rule_history.push_back(bc_edges + 1);
  endfunction

  function automatic int full_record_words();
    return 2 + 4 * fragment_words(12, window_setting);
  endfunction

  // Wait until a given word of a record of a given length has moved on the DAQ port
  task automatic wait_record_word(int length, int index);
    realtime start = $realtime;
    forever begin
      @(rx_word_event);
      if (rx_last_length == length && rx_last_index == index) break;
      if ($realtime - start > 40000.0) begin
        fail($sformatf("no word %0d of a %0d-word record within 40 us", index, length));
        break;
      end
    end
  endtask

  // Read LATENCY in the first hclk cycle after a reset ends
  task automatic first_cycle_access(int domain);
    logic [31:0] data;
    ahb_result_t result;
    ahb_immediate = 1'b1;
    reg_read(REG_LATENCY, data, result);
    case (domain)
      HCLK: begin
        if (result == AHB_ERROR || (result == AHB_OKAY && ahb_last_cycles > 1 && data != 32'(latency_setting))) begin
          fail($sformatf("first access after hresetn ended %s with %08h", result_name(result), data));
        end
      end
      CORE: begin
        if (result == AHB_OKAY && data != 32'(LATENCY_RESET)) begin
          fail($sformatf("first access after core_rst_n gave LATENCY %0d, not its reset value", data));
        end
      end
      default: begin
        if (result != AHB_OKAY || data != 32'(latency_setting)) begin
          fail($sformatf("first access after the %s reset ended %s with %08h", domain_name(domain),
                         result_name(result), data));
        end
      end
    endcase
  endtask

  // Sustained workload at full occupancy and its event rate

  task automatic run_workload();
    int first_records;
    realtime window_start;
    real window_ns;
    int rate;
    full_workload(100);
    loss_forbidden = 1'b1;
    power_on();
    wait_refilled();
    progress("full occupancy, window 5, accepts as fast as ttc_busy allows");
    accept_mode = ACCEPT_BUSY;
    #(15000.0);
    first_records = records_received;
    window_start = $realtime;
    #(100000.0);
    window_ns = $realtime - window_start;
    rate = int'((records_received - first_records) / (window_ns / 1.0e6));
    progress($sformatf("%0d records in %0.1f us of steady state", records_received - first_records,
                       window_ns / 1000.0));
    $display("FIGURE event_rate_khz %0d", rate);
  endtask

  // Random accepts at 1 MHz under the trigger rules, latency 480, no loss allowed

  task automatic run_random_1mhz();
    int first_accepts;
    realtime start;
    latency_setting = 480;
    window_setting = 5;
    run_setting = 4'hF;
    set_random_thresholds();
    data_mode = DATA_RANDOM;
    invalid_per_mille = 10;
    loss_forbidden = 1'b1;
    power_on();
    wait_refilled();
    progress("clearing ORBIT_ERROR of the first crossing-zero after the reset");
    expect_write(REG_EVENT_STATUS, 32'h20, AHB_OKAY);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);
    progress("random accepts under the trigger rules at 1 MHz");
    accept_mode = ACCEPT_RULES;
    rules_per_mille = 65;
    first_accepts = accepts_driven;
    start = $realtime;
    #(250000.0);
    accept_mode = ACCEPT_OFF;
    progress($sformatf("%0d accepts in %0.1f us, %0.3f MHz", accepts_driven - first_accepts,
                       ($realtime - start) / 1000.0,
                       (accepts_driven - first_accepts) / (($realtime - start) / 1000.0)));
    wait_quiet(3000.0, 100000.0);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);
    expect_read(REG_EVENT_COUNT, 32'(records_received), AHB_OKAY);
    expect_read(REG_LOST_COUNT, 32'(lost_reported), AHB_OKAY);
    for (int p = 0; p < 4; p++) begin
      expect_read(partition_register(p, PREG_PARITY_ERRORS), 32'h0, AHB_OKAY);
      expect_read(partition_register(p, PREG_TAG_ERRORS), 32'h0, AHB_OKAY);
      expect_read(partition_register(p, PREG_UNWRITTEN_READS), 32'h0, AHB_OKAY);
    end
  endtask

  // Every clock stopped at its pin and every partition stopped by software, ten times each

  task automatic run_stop_restart();
    int events [$];
    int pick;
    int kind;
    realtime start;
    real cycles;
    full_workload(100);
    power_on();
    wait_refilled();
    accept_mode = ACCEPT_BUSY;
    #(3000.0);
    for (int k = 0; k < 10; k++) begin
      for (int e = 0; e < 8; e++) events.push_back(e);
    end
    start = $realtime;
    progress("80 stops under the sustained workload");
    while (events.size() > 0) begin
      pick = random_below(events.size());
      kind = events[pick];
      events.delete(pick);
      #(1200.0 + random_below(2400));
      if (kind < 4) begin
        pin_reset(kind, 1'b1, 50.0 + random_below(400), MIN_RESET_CYCLES[kind]);
        if (kind == CORE) software_init();
      end else begin
        stop_partition(kind - 4, 1'b1);
        #(100.0 + random_below(600));
        restart_partition(kind - 4, 1'b1);
      end
      if (events.size() % 10 == 0) progress($sformatf("%0d stops left", events.size()));
    end
    cycles = ($realtime - start) / core_period;
    progress($sformatf("the stops took %0.0f core cycles", cycles));
    if (cycles > 40000.0) fail($sformatf("the stops took %0.0f core cycles, more than 40,000", cycles));
    #(3000.0);
  endtask

  // Resets alone and together, from a random start, and across transfers between clocks

  task automatic random_pins(real duration_ns);
    realtime later = $realtime + duration_ns;
    data_mode = DATA_FULL;
    accept_mode = ACCEPT_RULES;
    ready_mode = READY_RANDOM;
    while ($realtime < later) begin
      @(negedge hclk);
      hsel = chance(500);
      htrans = 2'(random_below(4));
      haddr = 12'(random_below(4096)) & 12'h1FC;
      hwrite = chance(300);
      hsize = chance(900) ? 3'd2 : 3'(random_below(8));
      hwdata = random32();
    end
    ahb_idle();
    accept_mode = ACCEPT_OFF;
    ready_mode = READY_HIGH;
  endtask

  task automatic all_resets_minimum();
    fork
      pin_reset(BC, 1'b0, 0.0, MIN_RESET_CYCLES[BC]);
      pin_reset(CORE, 1'b0, 0.0, MIN_RESET_CYCLES[CORE]);
      pin_reset(LINK, 1'b0, 0.0, MIN_RESET_CYCLES[LINK]);
      pin_reset(HCLK, 1'b0, 0.0, MIN_RESET_CYCLES[HCLK]);
    join
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] other;
    ahb_result_t result;
    int order [4] = '{LINK, HCLK, CORE, BC};
    latency_setting = 120;
    window_setting = 4;
    run_setting = 4'hF;
    set_full_thresholds();
    progress("random start: pins toggle with every reset released");
    random_pins(500.0 + random_below(3000));
    progress("every reset together at its minimum length from that state");
    have_previous = 1'b0;
    pending.delete();
    checks_enabled = 1'b1;
    all_resets_minimum();
    first_cycle_access(CORE);
    software_init();
    wait_refilled();
    data_mode = DATA_FULL;
    accept_mode = ACCEPT_BUSY;
    #(4000.0);

    // Reset each domain alone in mid-traffic
    foreach (order[k]) begin
      progress($sformatf("%s reset alone at its minimum length", domain_name(order[k])));
      pin_reset(order[k], 1'b0, 0.0, MIN_RESET_CYCLES[order[k]]);
      if (order[k] == BC) accept_next_edge();
      first_cycle_access(order[k]);
      if (order[k] == CORE) software_init();
      if (order[k] == HCLK) begin
        expect_read(REG_LATENCY, 32'(latency_setting), AHB_OKAY);
        pin_reset(HCLK, 1'b0, 0.0, MIN_RESET_CYCLES[HCLK]);
        ahb_immediate = 1'b1;
        reg_write(REG_LATENCY, 32'(latency_setting + 1), result);
        reg_read(REG_LATENCY, data, result);
        if (result != AHB_OKAY || (data != 32'(latency_setting) && data != 32'(latency_setting + 1))) begin
          fail($sformatf("LATENCY reads %08h (%s) after a write in the first cycle after hresetn", data,
                         result_name(result)));
        end
        set_latency(latency_setting);
      end
      #(3000.0);
    end
    wait_refilled();
    #(3000.0);

    progress("every reset together in mid-traffic");
    all_resets_minimum();
    accept_next_edge();
    first_cycle_access(CORE);
    software_init();
    wait_refilled();
    #(3000.0);

    // Sweep a core reset over the cycles of a bridge transfer
    progress("core reset swept over the cycles of a bridge transfer");
    for (int k = 0; k < 14; k++) begin
      fork
        reg_read(REG_WINDOW, data, result);
        begin
          @(ahb_address_phase);
          repeat (k) @(posedge hclk);
          pin_reset(CORE, 1'b0, 0.0, MIN_RESET_CYCLES[CORE]);
        end
      join
      if (result == AHB_OKAY && data != 32'(window_setting) && data != 32'(WINDOW_RESET)) begin
        fail($sformatf("bridge read cut by a core reset at cycle %0d gave %08h", k, data));
      end
      first_cycle_access(CORE);
      software_init();
      #(200.0);
    end

    // Sweep hresetn over the cycles of a bridge transfer
    progress("hresetn swept over the cycles of a bridge transfer");
    for (int k = 0; k < 14; k++) begin
      fork
        reg_read(REG_WINDOW, data, result);
        begin
          @(ahb_address_phase);
          repeat (k) @(posedge hclk);
          pin_reset(HCLK, 1'b0, 0.0, MIN_RESET_CYCLES[HCLK]);
        end
      join
      if (result == AHB_OKAY && data != 32'(window_setting)) begin
        fail($sformatf("bridge read cut by hresetn at cycle %0d gave %08h", k, data));
      end
      ahb_immediate = 1'b1;
      reg_read(REG_LATENCY, other, result);
      if (result == AHB_OKAY && ahb_last_cycles > 1 && other != 32'(latency_setting)) begin
        fail($sformatf("first read after hresetn at cycle %0d gave LATENCY %08h", k, other));
      end
      expect_read(REG_LATENCY, 32'(latency_setting), AHB_OKAY);
      expect_read(REG_WINDOW, 32'(window_setting), AHB_OKAY);
    end

    // Sweep a link reset over the words of a record on the DAQ port
    progress("link reset swept over the words of a record");
    for (int k = 1; k <= full_record_words(); k++) begin
      int received;
      wait_record_word(full_record_words(), k);
      pin_reset(LINK, 1'b0, 0.0, MIN_RESET_CYCLES[LINK]);
      received = records_received;
      wait (records_received > received);
    end
    #(2000.0);

    // Sweep a bc reset over the crossings after an accept
    progress("bc reset swept over the crossings after an accept");
    accept_mode = ACCEPT_OFF;
    for (int k = 0; k < 8; k++) begin
      longint at = bc_edges + 3;
      scripted_accepts.push_back(at);
      wait (bc_edges >= at + k);
      pin_reset(BC, 1'b0, 0.0, MIN_RESET_CYCLES[BC]);
      #(24 * BC_PERIOD);
    end

    // Reset bc with the accept FIFO empty
    // Each bit of an RTL synchronizer has the same latency, so the skew between the accept FIFO
    // pointer and the builder's copy of the bc reset, which could show a phantom entry on silicon,
    // cannot be made in this simulation. The structural check of the netlist for reset-free pointer
    // flops (check_reset_free.tcl) covers that part.
    progress("case R16: bc reset with the accept FIFO empty, no phantom record");
    for (int k = 0; k < 6; k++) begin
      int received;
      longint at;
      #(2000.0);
      wait_quiet(500.0, 20000.0);
      received = records_received;

      // Move the reset across the phases of core_clk and lengthen it by a cycle each time
      #(k * 1.7);
      pin_reset(BC, 1'b0, 0.0, MIN_RESET_CYCLES[BC] + k);
      #(120 * BC_PERIOD);
      if (records_received != received) begin
        fail($sformatf("case R16: %0d records after a bc reset with no accept", records_received - received));
      end
      at = bc_edges + 5;
      scripted_accepts.push_back(at);
      scripted_accepts.push_back(at + 40);
      wait (bc_edges > at + 80);
      wait_quiet(500.0, 20000.0);
      if (records_received != received + 2 || last_epoch != bc_epoch || last_count != 1) begin
        fail($sformatf("case R16: %0d records for the 2 accepts after the bc reset, the last with accept count %0d",
                       records_received - received, last_count));
      end
    end
    progress("case R16: 6 bc resets with an empty accept FIFO, 12 records, each matched to its accept");

    // Compare UNWRITTEN_READS with the UNWRITTEN fragments received
    wait_quiet(1000.0, 20000.0);
    for (int p = 0; p < 4; p++) begin
      expect_read(partition_register(p, PREG_UNWRITTEN_READS), 32'(unwritten_since_reset[p]), AHB_OKAY);
    end
    progress($sformatf("UNWRITTEN fragments since the last core reset: %0d %0d %0d %0d", unwritten_since_reset[0],
                       unwritten_since_reset[1], unwritten_since_reset[2], unwritten_since_reset[3]));

    // Clear UNWRITTEN_READS by a write
    for (int p = 0; p < 4; p++) begin
      expect_write(partition_register(p, PREG_UNWRITTEN_READS), 32'h0, AHB_OKAY);
      expect_read(partition_register(p, PREG_UNWRITTEN_READS), 32'h0, AHB_OKAY);
      unwritten_since_reset[p] = 0;
    end

    // Sweep a core reset over the core cycles after an accept
    progress("core reset swept over the core cycles after an accept");
    for (int k = 0; k < 24; k++) begin
      longint at = bc_edges + 3;
      scripted_accepts.push_back(at);
      wait (bc_edges >= at);
      #(k * core_period);
      pin_reset(CORE, 1'b0, 0.0, MIN_RESET_CYCLES[CORE]);
      software_init();
      #(300.0);
    end
    wait_refilled();
    accept_mode = ACCEPT_BUSY;
    #(5000.0);
  endtask

  // Registers, responses and the requests that meet on one register

  task automatic idle_transfer(logic [1:0] kind);
    wait (!ahb_lock);
    ahb_lock = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = kind;
    haddr = REG_LATENCY;
    hwrite = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("htrans %0d did not get a zero-wait OKAY", kind));
    ahb_lock = 1'b0;
  endtask

  task automatic expect_size_error(bit write, logic [11:0] address, logic [2:0] size);
    logic [31:0] data;
    ahb_result_t result;
    ahb_access(write, address, 32'h0000_0009, size, data, result);
    if (result != AHB_ERROR) fail($sformatf("hsize %0d at %03h ended %s", size, address, result_name(result)));
  endtask

  // Stop the link and send accepts until EVENT_COUNT stands still, so the output FIFO is full
  task automatic fill_output_fifo(string what);
    logic [31:0] data;
    ahb_result_t result;
    int written = -1;
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_BUSY;
    for (int k = 0; k < 40; k++) begin
      #(1000.0);
      reg_read(REG_EVENT_COUNT, data, result);
      if (int'(data) == written) break;
      written = int'(data);
      if (k == 39) fail({what, ": the output FIFO did not fill"});
    end
    accept_mode = ACCEPT_OFF;
  endtask

  // One drain of partitions 0 to 2 that the link ends a given time after their STOP write
  // Partitions 0 and 1 send header-only fragments, so the last fragments of a record come a few
  // core cycles apart. Partition 2 is restarted while it drains, and accepts on six successive
  // crossings, outside the trigger rules on purpose, reach the builder at the expected time-out.
  task automatic drain_trial(real delay_ns, output logic [2:0] timeouts);
    realtime stop_done;
    realtime first_try;
    realtime done;
    realtime expiry;
    realtime rejoin;
    longint at;
    logic [31:0] data;
    ahb_result_t result;

    // Fill the output FIFO with the link stopped
    wait_quiet(1000.0, 50000.0);
    fill_output_fifo("drain trial");

    // Stop partitions 0 to 2 in one write, then restart partition 2 before its drain ends
    stop_group(4'h7, stop_done);
    expiry = stop_done + DRAIN_TIMEOUT_CYCLES * core_period;
    stop_setting[2] = 1'b0;
    software_write(REG_STOP, {28'd0, stop_setting}, first_try, done);
    history[OUT_LINE + 2].set(first_try, done, 0);
    history[FILL_LINE + 2].set(first_try, first_try, 0);
    seq_restarts[2].push_back(first_try);
    at = bc_edges + longint'((expiry - 120.0 - $realtime) / BC_PERIOD);
    for (int j = 0; j < 6; j++) scripted_accepts.push_back(at + j);

    // Start the link, which lets the builder take the waiting fragments
    if (stop_done + delay_ns < $realtime) fail("drain trial: the STOP writes took longer than the link delay");
    #(stop_done + delay_ns - $realtime);
    ready_mode = READY_HIGH;

    // Partition 2 restarts only after its drain, which the link cannot end before now
    rejoin = expiry + 300.0 * core_period + REFILL_CROSSINGS * BC_PERIOD;
    history[FILL_LINE + 2].set($realtime + (REFILL_CROSSINGS - 4) * BC_PERIOD, rejoin + FILL_MARGIN, 1);
    rows[2].close($realtime, expiry + 300.0 * core_period + 2000.0);

    // Read which drains timed out once partitions 0 and 1 show stopped
    wait_part_status(1, 4'h3, 4'h3, 20000.0, "drain trial: stop of partitions 0 and 1");
    #(500.0);
    reg_read(REG_EVENT_STATUS, data, result);
    if (result != AHB_OKAY || data[5:3] != 3'd0) fail($sformatf("drain trial: EVENT_STATUS %08h", data));
    timeouts = data[2:0];
    expect_write(REG_EVENT_STATUS, 32'h7, AHB_OKAY);

    // Restart partitions 0 and 1 and wait until all three have refilled
    restart_partition(0, 1'b0);
    restart_partition(1, 1'b0);
    wait_part_status(0, 4'h7, 4'h7, 20000.0, "drain trial: part_ready after the restarts");
    load_thresholds(0);
    load_thresholds(1);
    set_run(run_setting);
    if (rejoin < $realtime + REFILL_CROSSINGS * BC_PERIOD) rejoin = $realtime + REFILL_CROSSINGS * BC_PERIOD;
    #(rejoin + FILL_MARGIN - $realtime);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] status;
    ahb_result_t result;
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    int lost_base;
    int suffix;
    int lost_at_clear;
    bit found;
    bit okay_seen;
    int data_before [4];
    int stopped_before [4];
    int partial_before;
    int timeouts_before;
    real link_stop_ns;
    latency_setting = 100;
    window_setting = 5;
    run_setting = 4'h0;
    set_full_thresholds();
    data_mode = DATA_FULL;
    orbit_after_reset = 1'b0;
    power_on();

    progress("reset values");
    expect_read(REG_ID, ID_VALUE, AHB_OKAY);
    if (ahb_last_cycles != 2) fail($sformatf("ID answered in %0d cycles, not one wait state", ahb_last_cycles));
    expect_read(REG_BRIDGE_STATUS, 32'h0, AHB_OKAY);
    if (ahb_last_cycles != 2) fail("BRIDGE_STATUS did not answer in one wait state");
    expect_read(REG_LATENCY, 32'(LATENCY_RESET), AHB_OKAY);
    expect_read(REG_WINDOW, 32'(WINDOW_RESET), AHB_OKAY);
    expect_read(REG_RUN, 32'h0, AHB_OKAY);
    expect_read(REG_STOP, 32'h0, AHB_OKAY);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);
    expect_read(REG_EVENT_COUNT, 32'h0, AHB_OKAY);
    expect_read(REG_LOST_COUNT, 32'h0, AHB_OKAY);
    reg_read(REG_PART_STATUS, status, result);
    if (result != AHB_OKAY || status[7:0] != 8'h0F || status[15:12] != 4'h0 || status[31:16] != 16'h0) begin
      fail($sformatf("PART_STATUS after reset is %08h (%s)", status, result_name(result)));
    end
    if (status[11:8] != 4'h0) fail($sformatf("PART_STATUS %08h shows refilled partitions right after reset", status));
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 15; i++) expect_read(partition_register(p, i), 32'h0, AHB_OKAY);
      expect_read(partition_register(p, PREG_PART_ID), PART_ID_VALUE, AHB_OKAY);
    end

    progress("read-write registers, limits and unused bits");
    expect_write(REG_LATENCY, 32'd8, AHB_OKAY);
    expect_read(REG_LATENCY, 32'd8, AHB_OKAY);
    expect_write(REG_LATENCY, 32'd480, AHB_OKAY);
    expect_read(REG_LATENCY, 32'd480, AHB_OKAY);
    expect_write(REG_LATENCY, 32'd7, AHB_ERROR);
    expect_write(REG_LATENCY, 32'd481, AHB_ERROR);
    expect_write(REG_LATENCY, 32'd0, AHB_ERROR);
    expect_write(REG_LATENCY, 32'd511, AHB_ERROR);
    expect_read(REG_LATENCY, 32'd480, AHB_OKAY);
    expect_write(REG_LATENCY, 32'(latency_setting), AHB_OKAY);
    history[LATENCY_LINE].set($realtime, $realtime, latency_setting);
    for (int w = 1; w <= 5; w++) begin
      expect_write(REG_WINDOW, 32'(w), AHB_OKAY);
      expect_read(REG_WINDOW, 32'(w), AHB_OKAY);
    end
    expect_write(REG_WINDOW, 32'd0, AHB_ERROR);
    expect_write(REG_WINDOW, 32'd6, AHB_ERROR);
    expect_write(REG_WINDOW, 32'd7, AHB_ERROR);
    expect_read(REG_WINDOW, 32'd5, AHB_OKAY);
    expect_write(REG_RUN, 32'hFFFF_FFF5, AHB_OKAY);
    expect_read(REG_RUN, 32'h5, AHB_OKAY);
    expect_write(REG_RUN, 32'h0, AHB_OKAY);
    expect_read(REG_RUN, 32'h0, AHB_OKAY);
    history[RUN_LINE + 0].set($realtime - 2000.0, $realtime, 0);
    history[RUN_LINE + 2].set($realtime - 2000.0, $realtime, 0);
    expect_write(REG_LOST_COUNT, 32'h1234, AHB_OKAY);
    expect_read(REG_LOST_COUNT, 32'h0, AHB_OKAY);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 12; i++) begin
        expect_write(partition_register(p, i), 32'hFFFF_FC00 | 32'(37 * p + 53 * i), AHB_OKAY);
      end
      for (int i = 0; i < 12; i++) expect_read(partition_register(p, i), 32'(37 * p + 53 * i), AHB_OKAY);
      for (int i = 12; i < 15; i++) begin
        expect_write(partition_register(p, i), 32'hFFFF, AHB_OKAY);
        expect_read(partition_register(p, i), 32'h0, AHB_OKAY);
      end
      for (int i = 0; i < 12; i++) expect_write(partition_register(p, i), 32'h0, AHB_OKAY);
    end

    progress("read-only registers");
    expect_write(REG_ID, 32'h0, AHB_ERROR);
    expect_write(REG_BRIDGE_STATUS, 32'h3, AHB_ERROR);
    expect_write(REG_PART_STATUS, 32'h0, AHB_ERROR);
    expect_write(REG_EVENT_COUNT, 32'h55, AHB_ERROR);
    expect_read(REG_ID, ID_VALUE, AHB_OKAY);
    expect_read(REG_EVENT_COUNT, 32'h0, AHB_OKAY);
    for (int p = 0; p < 4; p++) begin
      expect_write(partition_register(p, PREG_PART_ID), 32'h0, AHB_ERROR);
      expect_read(partition_register(p, PREG_PART_ID), PART_ID_VALUE, AHB_OKAY);
    end

    progress("sizes, unmapped addresses, IDLE and BUSY");
    expect_size_error(1'b0, REG_ID, 3'd0);
    expect_size_error(1'b0, REG_ID, 3'd1);
    expect_size_error(1'b0, REG_LATENCY, 3'd3);
    expect_size_error(1'b1, REG_LATENCY, 3'd1);
    expect_size_error(1'b1, partition_register(0, 1), 3'd0);
    expect_read(REG_LATENCY, 32'(latency_setting), AHB_OKAY);
    expect_read(partition_register(0, 1), 32'h0, AHB_OKAY);
    foreach (unmapped[k]) begin
      expect_read(unmapped[k], 32'h0, AHB_ERROR);
      expect_write(unmapped[k], 32'hFFFF_FFFF, AHB_ERROR);
    end
    idle_transfer(2'b00);
    idle_transfer(2'b01);

    progress("EVENT_COUNT and LOST_COUNT under traffic");
    set_run(4'hF);
    wait_refilled();
    for (int k = 0; k < 5; k++) scripted_accepts.push_back(bc_edges + 10 + 40 * k);
    #(220 * BC_PERIOD);
    wait_quiet(2000.0, 50000.0);
    expect_read(REG_EVENT_COUNT, 32'(records_received), AHB_OKAY);
    lost_base = lost_reported;
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 3;
    #(300 * BC_PERIOD);
    accept_mode = ACCEPT_OFF;
    ready_mode = READY_HIGH;
    wait_quiet(2000.0, 100000.0);
    expect_read(REG_EVENT_COUNT, 32'(records_received), AHB_OKAY);
    expect_read(REG_LOST_COUNT, 32'(lost_reported), AHB_OKAY);
    if (lost_reported == lost_base) fail("the overflow lost no accept");

    // Clear LOST_COUNT while trailers with losses are written
    progress("LOST_COUNT cleared while lost events are added");
    ready_mode = READY_RANDOM;
    ready_per_mille = 300;
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 4;
    #(4000.0);
    for (int k = 0; k < 12; k++) begin
      #(137.0 + random_below(300));
      lost_at_clear = lost_history.size();
      expect_write(REG_LOST_COUNT, 32'h0, AHB_OKAY);
    end
    accept_mode = ACCEPT_OFF;
    ready_mode = READY_HIGH;
    wait_quiet(2000.0, 100000.0);
    reg_read(REG_LOST_COUNT, data, result);
    found = 1'b0;
    suffix = 0;
    for (int k = lost_history.size() - 1; k >= 0 && k >= lost_at_clear - 20; k--) begin
      if (k >= lost_at_clear - 20 && suffix == int'(data)) found = 1'b1;
      suffix += lost_history[k];
    end
    if (suffix == int'(data)) found = 1'b1;
    if (!found) fail($sformatf("LOST_COUNT %0d after the last clear is no sum of the trailers written after it", data));

    // Set ORBIT_ERROR and clear it, also near the set
    progress("ORBIT_ERROR set by an unexpected crossing-zero and cleared");
    scripted_bc0.push_back(bc_edges + 10);
    #(40 * BC_PERIOD);
    reg_read(REG_EVENT_STATUS, data, result);
    if (result != AHB_OKAY || data[5] != 1'b1) fail($sformatf("ORBIT_ERROR not set (EVENT_STATUS %08h)", data));
    expect_write(REG_EVENT_STATUS, 32'h20, AHB_OKAY);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);
    for (int k = 0; k < 12; k++) begin
      longint at = bc_edges + 8;
      scripted_bc0.push_back(at);
      wait (bc_edges >= at - 4);
      #(k * 12.0);
      expect_write(REG_EVENT_STATUS, 32'h20, AHB_OKAY);
      #(400.0);
      reg_read(REG_EVENT_STATUS, data, result);
      if (result != AHB_OKAY || data[31:6] != 0 || data[4:0] != 0) begin
        fail($sformatf("EVENT_STATUS %08h after a clear meeting a set", data));
      end
    end
    expect_write(REG_EVENT_STATUS, 32'h20, AHB_OKAY);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);

    // Core reset as the bridge sees it
    progress("core domain in reset: BRIDGE_STATUS and ERROR at once");
    wait_fall(CORE);
    drive_reset(CORE, 1'b0);
    #(8 * HCLK_PERIOD);
    expect_read(REG_BRIDGE_STATUS, 32'h1, AHB_OKAY);
    expect_read(REG_LATENCY, 32'h0, AHB_ERROR);
    if (ahb_last_cycles > 3) fail($sformatf("core register in reset answered after %0d cycles", ahb_last_cycles));
    expect_read(REG_ID, ID_VALUE, AHB_OKAY);
    repeat (MIN_RESET_CYCLES[CORE]) wait_rise(CORE);
    wait_fall(CORE);
    drive_reset(CORE, 1'b1);
    #(10 * HCLK_PERIOD);
    expect_read(REG_BRIDGE_STATUS, 32'h0, AHB_OKAY);
    software_init();

    // Bridge time-out with core_clk stopped
    progress("bridge time-out with core_clk stopped");
    wait_fall(CORE);
    clock_enable[CORE] = 1'b0;
    expect_read(REG_LATENCY, 32'h0, AHB_ERROR);
    if (ahb_last_cycles < BRIDGE_TIMEOUT_CYCLES || ahb_last_cycles > BRIDGE_TIMEOUT_CYCLES + 8) begin
      fail($sformatf("bridge time-out after %0d cycles", ahb_last_cycles));
    end
    expect_read(REG_BRIDGE_STATUS, 32'h2, AHB_OKAY);
    expect_read(REG_WINDOW, 32'h0, AHB_ERROR);
    if (ahb_last_cycles > 3) fail($sformatf("access with a timed-out request open took %0d cycles", ahb_last_cycles));
    expect_read(REG_ID, ID_VALUE, AHB_OKAY);
    clock_enable[CORE] = 1'b1;
    #(20 * HCLK_PERIOD);
    expect_read(REG_BRIDGE_STATUS, 32'h0, AHB_OKAY);
    expect_read(REG_LATENCY, 32'(latency_setting), AHB_OKAY);

    // Partition registers of a stopped partition
    progress("R9: threshold access on a stopped partition and after its restart");
    run_setting = 4'hD;
    set_run(run_setting);
    for (int k = 0; k < 8; k++) begin
      stop_partition(1, 1'b1);
      expect_write(partition_register(1, 5), 32'h55, AHB_ERROR);
      expect_read(partition_register(1, 5), 32'h0, AHB_ERROR);
      expect_read(partition_register(1, PREG_PART_ID), 32'h0, AHB_ERROR);
      expect_read(partition_register(0, PREG_PART_ID), PART_ID_VALUE, AHB_OKAY);
      restart_partition(1, 1'b0);
      #(k * core_period / 2.0);
      okay_seen = 1'b0;
      for (int attempt = 0; attempt < 200; attempt++) begin
        reg_write(partition_register(1, 5), 32'(16'h100 + k), result);
        if (result == AHB_OKAY) begin
          okay_seen = 1'b1;
          expect_read(partition_register(1, 5), 32'(16'h100 + k), AHB_OKAY);
          break;
        end
      end
      if (!okay_seen) fail("threshold write never became OKAY after the restart");
      expect_read(partition_register(1, 4), 32'h0, AHB_OKAY);
      expect_write(partition_register(1, 5), 32'h0, AHB_OKAY);
      reg_read(REG_PART_STATUS, status, result);
      if (status[1] != 1'b1 || status[5] != 1'b0) fail($sformatf("PART_STATUS %08h after the restart", status));
    end

    // Load thresholds between part_ready and RUN
    progress("case R19: thresholds of partition 1 written after its restart, with part_ready high and RUN 0");
    stop_partition(1, 1'b1);
    restart_partition(1, 1'b0);
    wait_part_status(0, 4'h2, 4'h2, 20000.0, "case R19: part_ready of partition 1 after its restart");
    expect_read(REG_RUN, 32'h0000_000D, AHB_OKAY);
    for (int i = 0; i < 12; i++) begin
      threshold[1][i] = 10'(150 + 61 * i);
      expect_write(partition_register(1, i), {22'd0, threshold[1][i]}, AHB_OKAY);
    end
    for (int i = 0; i < 12; i++) expect_read(partition_register(1, i), {22'd0, threshold[1][i]}, AHB_OKAY);
    reg_read(REG_PART_STATUS, status, result);
    if (status[1] != 1'b1 || status[5] != 1'b0) fail($sformatf("case R19: PART_STATUS %08h after the loads", status));
    progress("case R19: 12 thresholds written and read back with OKAY before RUN");

    run_setting = 4'hF;
    set_run(run_setting);
    reg_read(REG_PART_STATUS, status, result);
    if (status[9] != 1'b0) fail($sformatf("PART_STATUS %08h shows partition 1 refilled at once", status));
    #((REFILL_CROSSINGS + 60) * BC_PERIOD);
    expect_read(REG_PART_STATUS, 32'h0F0F, AHB_OKAY);

    // Check the bitmaps of the rejoined partition against the loaded thresholds
    progress("case R19: partition 1 rejoins, its bitmaps checked against the loaded thresholds");
    data_before[1] = fragments_with_data[1];
    partial_before = bitmaps_partial[1];
    for (int k = 0; k < 8; k++) scripted_accepts.push_back(bc_edges + 10 + 40 * k);
    #(340 * BC_PERIOD);
    wait_quiet(2000.0, 50000.0);
    if (fragments_with_data[1] - data_before[1] < 8) begin
      fail($sformatf("case R19: %0d fragments of partition 1 with samples after it rejoined, expected 8",
                     fragments_with_data[1] - data_before[1]));
    end
    if (bitmaps_partial[1] == partial_before) fail("case R19: no bitmap of partition 1 left a tower out");
    progress($sformatf("case R19: %0d fragments of partition 1 checked, %0d with towers left out",
                       fragments_with_data[1] - data_before[1], bitmaps_partial[1] - partial_before));

    // Drain time-out of a partition that cannot be granted
    progress("drain time-out of a stopped partition");
    stop_timeout_possible = 1'b1;
    wait_refilled();
    #(REFILL_CROSSINGS * BC_PERIOD + FILL_MARGIN);
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 3;
    #(200 * BC_PERIOD);
    accept_mode = ACCEPT_OFF;
    stop_partition(0, 1'b0);
    #((DRAIN_TIMEOUT_CYCLES + 200) * core_period);
    reg_read(REG_EVENT_STATUS, data, result);
    if (result != AHB_OKAY || data[0] != 1'b1) fail($sformatf("no drain time-out shown (EVENT_STATUS %08h)", data));
    wait_part_status(1, 4'h1, 4'h1, 5000.0, "stop after a drain time-out");
    ready_mode = READY_HIGH;
    wait_quiet(2000.0, 100000.0);
    if (fragments_stopped == 0) fail("no STOPPED fragment after the drain time-out");
    if (flag_count[FLAG_STOP_TIMEOUT] == 0) fail("no STOP_TIMEOUT flag after the drain time-out");
    expect_write(REG_EVENT_STATUS, 32'h1, AHB_OKAY);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);
    restart_partition(0, 1'b1);
    #((REFILL_CROSSINGS + 60) * BC_PERIOD);

    // Drain time-out while link_clk is stopped with its reset
    progress("case R15: link_clk stopped with its reset until the output FIFO is full");
    for (int p = 0; p < 4; p++) stopped_before[p] = fragments_stopped_in[p];
    timeouts_before = flag_count[FLAG_STOP_TIMEOUT];
    accept_mode = ACCEPT_BUSY;
    #(2000.0);
    link_stop_ns = 6000.0 + (DRAIN_TIMEOUT_CYCLES + 200) * core_period + 10000.0;
    fork
      pin_reset(LINK, 1'b1, link_stop_ns, MIN_RESET_CYCLES[LINK]);
    join_none
    wait (link_rst_n === 1'b0);
    #(6000.0);
    if (ttc_busy !== 1'b1) fail("case R15: ttc_busy is low 6 us after link_clk stopped");
    accept_mode = ACCEPT_OFF;
    progress("case R15: partition 2 stopped with its issued fragments waiting for a grant");
    stop_partition(2, 1'b0);
    reg_read(REG_PART_STATUS, status, result);
    if (result != AHB_OKAY || status[14] != 1'b1 || status[6] != 1'b0) begin
      fail($sformatf("case R15: PART_STATUS %08h (%s) right after the STOP write, partition 2 not draining", status,
                     result_name(result)));
    end
    #((DRAIN_TIMEOUT_CYCLES + 200) * core_period);
    reg_read(REG_EVENT_STATUS, data, result);
    if (result != AHB_OKAY || data[2] != 1'b1) begin
      fail($sformatf("case R15: no drain time-out shown (EVENT_STATUS %08h)", data));
    end
    wait_part_status(1, 4'h4, 4'h4, 5000.0, "case R15: stop of partition 2 after the drain time-out");
    if (link_rst_n !== 1'b0) fail("case R15: link_clk came back before the drain had timed out");

    // Let the link return and check what follows
    wait (reset_served[LINK] == reset_number[LINK]);
    progress("case R15: link_clk back, traffic without partition 2");
    for (int p = 0; p < 4; p++) data_before[p] = fragments_with_data[p];
    accept_mode = ACCEPT_BUSY;
    #(5000.0);
    accept_mode = ACCEPT_OFF;
    wait_quiet(2000.0, 100000.0);
    if (fragments_stopped_in[2] == stopped_before[2]) fail("case R15: no STOPPED fragment of partition 2");
    for (int p = 0; p < 4; p++) begin
      if (p != 2 && fragments_stopped_in[p] != stopped_before[p]) begin
        fail($sformatf("case R15: %0d STOPPED fragments of partition %0d", fragments_stopped_in[p] - stopped_before[p],
                       p));
      end
      if (p != 2 && fragments_with_data[p] == data_before[p]) begin
        fail($sformatf("case R15: no record with partition %0d after the link returned", p));
      end
    end
    if (flag_count[FLAG_STOP_TIMEOUT] == timeouts_before) fail("case R15: no STOP_TIMEOUT flag");
    progress($sformatf("case R15: %0d STOPPED fragments of partition 2, each counted as lost",
                       fragments_stopped_in[2] - stopped_before[2]));
    expect_write(REG_EVENT_STATUS, 32'h4, AHB_OKAY);
    expect_read(REG_EVENT_STATUS, 32'h0, AHB_OKAY);

    // Restart partition 2 and see it rejoin
    progress("case R15: partition 2 restarted");
    restart_partition(2, 1'b1);
    #((REFILL_CROSSINGS + 60) * BC_PERIOD);
    data_before[2] = fragments_with_data[2];
    for (int k = 0; k < 4; k++) scripted_accepts.push_back(bc_edges + 10 + 40 * k);
    #(180 * BC_PERIOD);
    wait_quiet(2000.0, 50000.0);
    if (fragments_with_data[2] - data_before[2] < 4) begin
      fail($sformatf("case R15: %0d records with partition 2 after its restart, expected 4",
                     fragments_with_data[2] - data_before[2]));
    end

    // Sweep the drain time-out across the last fragments of partitions 0 to 2
    // The three drains start in one cycle and end in partition order, so the set of time-outs
    // grows from partition 2 downwards. A coarse search finds the first time-out, and steps of
    // one link cycle then move the end of the drains across it.
    progress("drain time-out swept across the last fragments of partitions 0 to 2");
    accept_mode = ACCEPT_OFF;
    wait_quiet(2000.0, 50000.0);
    for (int i = 0; i < 12; i++) begin
      threshold[0][i] = 10'd1023;
      threshold[1][i] = 10'd1023;
    end
    load_thresholds(0);
    load_thresholds(1);
    run_setting = 4'h7;
    set_run(run_setting);
    begin
      real delay = (DRAIN_TIMEOUT_CYCLES - 200) * core_period;
      real coarse = 8 * LINK_PERIOD;
      logic [2:0] outcome;
      int outcomes [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      int trials = 0;
      int beyond = 0;
      int phase = 0;
      while (trials < 40 && beyond < 3) begin
        drain_trial(delay, outcome);
        trials++;
        outcomes[outcome]++;
        if ((outcome[0] && !outcome[1]) || (outcome[1] && !outcome[2])) begin
          fail($sformatf("drain trial %0d: time-outs %03b, a partition timed out while a later one drained", trials,
                         outcome));
        end
        progress($sformatf("drain trial %0d: link started %0.1f ns after the STOP write, time-outs of 2 to 0: %03b",
                           trials, delay, outcome));

        // Step back until no drain times out, forward until one does, then in link cycles
        if (phase == 0 && outcome != 3'b000) begin
          delay -= 4 * coarse;
        end else if (phase == 0) begin
          phase = 1;
          delay += coarse;
        end else if (phase == 1 && outcome == 3'b000) begin
          delay += coarse;
        end else if (phase == 1) begin
          phase = 2;
          delay -= coarse - LINK_PERIOD;
        end else begin
          if (outcome[0]) beyond++;
          delay += LINK_PERIOD;
        end
      end
      if (beyond < 3 || outcomes[3'b100] == 0) begin
        fail($sformatf("drain sweep: %0d trials, %0d with partition 2 alone timed out, %0d with all three", trials,
                       outcomes[3'b100], outcomes[3'b111]));
      end
      progress($sformatf("drain sweep: %0d trials, time-outs none %0d, partition 2 %0d, 1 and 2 %0d, all %0d", trials,
                         outcomes[0], outcomes[3'b100], outcomes[3'b110], outcomes[3'b111]));
    end
  endtask

  // Records of the Python model compared word by word

  logic [31:0] case_config [52];
  logic [63:0] case_expect [4096];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_model_cases();
    string names [4] = '{"basic", "r2_adjacent", "full", "sparse"};
    string stem;
    int cases = 0;
    int expected_words;
    int mismatches;
    foreach (names[c]) begin
      stem = {"tests/cases/", names[c]};
      if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".stim.hex"})
          || !file_exists({stem, ".expect.hex"})) begin
        progress({"no case files for ", names[c]});
        continue;
      end
      cases++;
      for (int k = 0; k < 4096; k++) begin
        stim_line[k] = '0;
        case_expect[k] = '1;
      end
      $readmemh({stem, ".cfg.hex"}, case_config);
      $readmemh({stem, ".stim.hex"}, stim_line);
      $readmemh({stem, ".expect.hex"}, case_expect);
      expected_words = 0;
      while (expected_words < 4096 && case_expect[expected_words] != '1) expected_words++;
      latency_setting = int'(case_config[0]);
      window_setting = int'(case_config[1]);
      run_setting = case_config[2][3:0];
      stim_count = int'(case_config[3]);
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 12; i++) threshold[p][i] = case_config[4 + 12 * p + i][9:0];
      end
      progress($sformatf("case %s: latency %0d, window %0d, RUN %h, %0d crossings, %0d words", names[c],
                         latency_setting, window_setting, run_setting, stim_count, expected_words));
      data_mode = DATA_IDLE;
      accept_mode = ACCEPT_OFF;
      orbit_after_reset = 1'b0;
      power_on();
      captured.delete();
      capture_enable = 1'b1;
      @(posedge bc_clk);
      stim_index = 0;
      data_mode = DATA_FILE;
      wait (data_mode == DATA_IDLE);
      wait_quiet(3000.0, 100000.0);
      capture_enable = 1'b0;
      mismatches = 0;
      if (captured.size() != expected_words) begin
        fail($sformatf("case %s: %0d DAQ words, the model expects %0d", names[c], captured.size(), expected_words));
      end
      for (int k = 0; k < captured.size() && k < expected_words; k++) begin
        if (captured[k] != case_expect[k]) begin
          mismatches++;
          if (mismatches <= 5) fail($sformatf("case %s: word %0d is %016h, the model expects %016h", names[c], k,
                                              captured[k], case_expect[k]));
        end
      end
      progress($sformatf("case %s: %0d words compared, %0d differ", names[c], captured.size(), mismatches));
      pending.delete();
    end
    if (cases == 0) fail("no model case files in tests/cases");
  endtask

  // R1, R2, R4: back-to-back fragments, close accepts, WINDOW changed with accepts queued

  // DERAND_DEPTH is set by its default and cannot be overridden, so only the default depth is run

  task automatic run_r1_r2_r4();
    int windows [5] = '{2, 4, 1, 3, 5};
    int latencies [4] = '{8, 480, 37, 100};
    full_workload(100);
    power_on();
    wait_refilled();
    progress("R1: back-to-back full fragments at the ttc_busy limit");
    accept_mode = ACCEPT_BUSY;
    #(12000.0);
    progress("R1: the same with daq_ready low in 30% of the cycles");
    ready_mode = READY_RANDOM;
    ready_per_mille = 700;
    #(12000.0);
    accept_mode = ACCEPT_OFF;
    wait_quiet(1000.0, 50000.0);
    ready_mode = READY_HIGH;
    progress("R1: three accepts on successive crossings, outside the trigger rules on purpose");
    for (int k = 0; k < 5; k++) begin
      longint at = bc_edges + 5 + random_below(3);
      for (int j = 0; j < 3; j++) scripted_accepts.push_back(at + j);
      #(250 * BC_PERIOD);
    end
    progress("R2: two accepts one and two crossings apart with distinct energies");
    for (int k = 0; k < 8; k++) begin
      longint at = bc_edges + 5 + random_below(3);
      scripted_accepts.push_back(at);
      scripted_accepts.push_back(at + 1 + k % 2);
      #(150 * BC_PERIOD);
    end
    progress("R4: WINDOW written while accepts are queued");
    foreach (windows[k]) begin
      ready_mode = READY_LOW;
      accept_mode = ACCEPT_BUSY;
      #(60 * BC_PERIOD);
      set_window(windows[k]);
      #(10 * BC_PERIOD);
      ready_mode = READY_HIGH;
      #(3000.0);
    end
    progress("LATENCY written while accepts are queued");
    foreach (latencies[k]) begin
      ready_mode = READY_LOW;
      #(60 * BC_PERIOD);
      set_latency(latencies[k]);
      ready_mode = READY_HIGH;
      #(3000.0);
    end
    progress("RUN changed under traffic");
    for (int k = 0; k < 12; k++) begin
      set_run(4'(random_below(16)));
      #(1000.0 + random_below(2000));
    end
    set_run(4'hF);
    #(2000.0);
    accept_mode = ACCEPT_OFF;

    // Write thresholds while full windows wait in the window stores
    // With the output FIFO full no window is being read, so a waiting window must keep the bitmap
    // of the old thresholds, and a mix of old and new bitmap bits is an error. The single accept
    // before the last trial makes the waiting window use each of the two stores at least once.
    for (int k = 0; k < 3; k++) begin
      int old_bitmaps [4];
      realtime first_try;
      realtime done;
      if (k == 2) begin
        longint at = bc_edges + 5;
        scripted_accepts.push_back(at);
        wait (bc_edges > at);
        #(2000.0);
      end
      wait_quiet(1000.0, 50000.0);
      for (int p = 0; p < 4; p++) begin
        threshold_switch[p] = -1.0;
        threshold[p][10] = 10'd0;
        threshold[p][11] = 10'd1023;
        old_bitmaps[p] = bitmaps_before[p];
        software_write(partition_register(p, 10), 32'd0, first_try, done);
        software_write(partition_register(p, 11), 32'd1023, first_try, done);
      end
      progress($sformatf("THRESHOLD trial %0d: daq_ready low until the output FIFO is full", k + 1));
      fill_output_fifo("THRESHOLD");
      #(1000.0);
      for (int p = 0; p < 4; p++) begin
        threshold_before[p] = threshold[p];
        threshold[p][10] = 10'd1023;
        threshold[p][11] = 10'd0;
        software_write(partition_register(p, 10), 32'd1023, first_try, done);
        software_write(partition_register(p, 11), 32'd0, first_try, done);
        threshold_switch[p] = done;
      end
      ready_mode = READY_HIGH;
      wait_quiet(2000.0, 50000.0);
      for (int p = 0; p < 4; p++) begin
        if (bitmaps_before[p] == old_bitmaps[p]) begin
          fail($sformatf("THRESHOLD trial %0d: no fragment of partition %0d kept the old thresholds", k + 1, p));
        end
      end
      progress($sformatf("THRESHOLD trial %0d: fragments with the old bitmap: %0d %0d %0d %0d", k + 1,
                         bitmaps_before[0] - old_bitmaps[0], bitmaps_before[1] - old_bitmaps[1],
                         bitmaps_before[2] - old_bitmaps[2], bitmaps_before[3] - old_bitmaps[3]));
    end
  endtask

  // R3: trigger bursts at latency 480

  // Only the default DERAND_DEPTH is run, because the bench may not override it. Three full accepts
  // within 25 crossings are all issued before they age, so no loss is allowed here.

  // Check a list of accept crossings, in increasing order, against the trigger rules
  function automatic bit schedule_keeps_rules(longint schedule [$]);
    int size = schedule.size();
    for (int k = 0; k < size; k++) begin
      if (k + 1 < size && schedule[k + 1] - schedule[k] < 3) return 1'b0;
      if (k + 2 < size && schedule[k + 2] - schedule[k] < 25) return 1'b0;
      if (k + 3 < size && schedule[k + 3] - schedule[k] < 100) return 1'b0;
      if (k + 1000 < size && schedule[k + 1000] - schedule[k] < 40080) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_r3_bursts();
    int patterns [3][3] = '{'{0, 6, -1}, '{0, 3, 6}, '{0, 3, 25}};
    int middles [2] = '{3, 22};
    full_workload(480);
    loss_forbidden = 1'b1;
    power_on();
    wait_refilled();
    foreach (patterns[n]) begin
      progress($sformatf("bursts at crossings %0d, %0d, %0d", patterns[n][0], patterns[n][1], patterns[n][2]));
      for (int k = 0; k < 6; k++) begin
        longint at = bc_edges + 5 + random_below(4);
        for (int j = 0; j < 3; j++) begin
          if (patterns[n][j] >= 0) scripted_accepts.push_back(at + patterns[n][j]);
        end
        #(160 * BC_PERIOD);
      end
    end

    // Repeat the densest bursts that the trigger rules allow
    // Three accepts at 0, k and 25 with 75 quiet crossings after them is the densest pattern
    // that keeps 2 in 25 and 3 in 100. Both ends of k are run, each 24 times.
    foreach (middles[n]) begin
      longint at = bc_edges + 5;
      longint schedule [$];
      int accepts_before = accepts_driven;
      int records_before = records_received;
      int lost_before = lost_reported;
      progress($sformatf("case R20: accepts at 0, %0d and 25 in every 100 crossings, latency 480, window 5",
                         middles[n]));
      if (last_accept_crossing + 100 > at) at = last_accept_crossing + 100;
      for (int k = 0; k < 24; k++) begin
        schedule.push_back(at + 100 * k);
        schedule.push_back(at + 100 * k + middles[n]);
        schedule.push_back(at + 100 * k + 25);
      end
      if (!schedule_keeps_rules(schedule)) fail("case R20: the burst schedule breaks the trigger rules");
      foreach (schedule[k]) scripted_accepts.push_back(schedule[k]);
      wait (bc_edges > schedule[schedule.size() - 1]);
      wait_quiet(2000.0, 50000.0);
      if (accepts_driven - accepts_before != 72 || records_received - records_before != 72
          || lost_reported != lost_before) begin
        fail($sformatf("case R20: %0d accepts, %0d records, %0d lost", accepts_driven - accepts_before,
                       records_received - records_before, lost_reported - lost_before));
      end
      progress($sformatf("case R20: %0d accepts, %0d records, %0d lost", accepts_driven - accepts_before,
                         records_received - records_before, lost_reported - lost_before));
    end
  endtask

  // R5: refill after a bc reset at crossing count 3700 and after a long software stop

  // A refilling partition is left out of the mask, so its records carry no samples that could be stale

  task automatic run_r5_refill();
    full_workload(480);
    power_on();
    wait_refilled();
    accept_mode = ACCEPT_BUSY;
    progress("workload until crossing count 3700");
    wait (bc_edges - bc_release_edge >= 3700);
    progress("bc_clk stopped with its reset at crossing count 3700");
    pin_reset(BC, 1'b1, 300.0, MIN_RESET_CYCLES[BC]);
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 10;
    #(700 * BC_PERIOD);
    accept_mode = ACCEPT_BUSY;
    wait_refilled();
    #(3000.0);
    progress("partition 1 stopped by software for 4096 crossings");
    stop_partition(1, 1'b1);
    #(4096 * BC_PERIOD);
    restart_partition(1, 1'b1);
    #((REFILL_CROSSINGS + 120) * BC_PERIOD);
  endtask

  // R6: core_clk stopped at every word of a record on the DAQ port, link_clk mid-record

  task automatic run_r6_core_stop();
    int link_words [4] = '{3, 12, 23, 40};
    full_workload(100);
    power_on();
    wait_refilled();
    accept_mode = ACCEPT_BUSY;
    #(3000.0);
    progress("core_clk stopped with its reset after each word of a full record");
    for (int k = 1; k <= 46; k++) begin
      wait_record_word(46, k);
      pin_reset(CORE, 1'b1, 50.0 + random_below(200), MIN_RESET_CYCLES[CORE]);
      software_init();
      if (k % 10 == 0) progress($sformatf("word %0d done", k));
    end
    progress("link_clk stopped with its reset in mid-record");
    foreach (link_words[k]) begin
      wait_record_word(46, link_words[k]);
      pin_reset(LINK, 1'b1, 100.0 + random_below(300), MIN_RESET_CYCLES[LINK]);
    end

    // Stop core_clk while committed records leave, then watch for stale words
    progress("case R16: core reset while the link sends committed records");
    accept_mode = ACCEPT_OFF;
    #(3000.0);
    wait_quiet(1000.0, 50000.0);
    for (int k = 0; k < 3; k++) begin
      longint at = bc_edges + 5;
      int waiting = pending.size();
      int received;
      int cut;
      longint words;
      ready_mode = READY_LOW;
      for (int j = 0; j < 4; j++) scripted_accepts.push_back(at + 30 * j);
      wait (bc_edges > at + 90);

      // Four full records are 184 words, so all of them are committed into the 256-word FIFO
      #(3000.0);
      if (pending.size() != waiting + 4) begin
        fail($sformatf("case R16: %0d new accepts wait, expected 4", pending.size() - waiting));
      end
      received = records_received;
      cut = records_cut;
      words = words_received;
      ready_mode = READY_HIGH;
      wait_record_word(46, 5 + 15 * k);
      pin_reset(CORE, 1'b1, 6000.0, MIN_RESET_CYCLES[CORE]);
      if (records_received != received + 4 || records_cut != cut) begin
        fail($sformatf("case R16: %0d of 4 committed records received and %0d cut during the core reset",
                       records_received - received, records_cut - cut));
      end
      if (words_received != words + 4 * 46) begin
        fail($sformatf("case R16: %0d words sent during the core reset, the committed records hold %0d",
                       words_received - words, 4 * 46));
      end
      software_init();
      #(4000.0);
      if (words_received != words + 4 * 46) begin
        fail($sformatf("case R16: %0d stale words after the core reset", words_received - words - 4 * 46));
      end
      progress($sformatf("case R16: core reset at word %0d, every committed record finished, no stale word",
                         5 + 15 * k));
    end
    accept_mode = ACCEPT_BUSY;
    #(3000.0);
  endtask

  // R7: partition 2 stopped at successive core-cycle offsets after its read commands

  task automatic run_r7_stop_offsets();
    full_workload(100);
    power_on();
    wait_refilled();
    progress("STOP of partition 2 written at 76 offsets, one core cycle apart, around three read commands");
    for (int k = 0; k < 76; k++) begin
      longint at = bc_edges + 10;
      real offset = -120.0 + k * core_period + 0.001 * random_below(1000);
      for (int j = 0; j < 3; j++) scripted_accepts.push_back(at + 3 * j);
      wait (bc_edges >= at - 8);
      #(8 * BC_PERIOD + offset);
      stop_partition(2, 1'b1);
      #(300.0);
      restart_partition(2, 1'b1);
      for (int j = 0; j < 5; j++) scripted_accepts.push_back(bc_edges + 40 + 100 * j);
      #((REFILL_CROSSINGS + 60) * BC_PERIOD);
      if (k % 19 == 18) progress($sformatf("%0d stops done", k + 1));
    end
  endtask

  // Power-on with the link reset held until records wait in the output FIFO

  task automatic release_at_minimum(int domain);
    repeat (MIN_RESET_CYCLES[domain]) wait_rise(domain);
    wait_fall(domain);
    #(0.2);
    drive_reset(domain, 1'b1);
  endtask

  task automatic run_power_on_late_link();
    int received;
    real hold_ns;
    logic [31:0] written;
    latency_setting = 120;
    window_setting = 3;
    run_setting = 4'hF;
    set_random_thresholds();
    data_mode = DATA_RANDOM;
    checks_enabled = 1'b1;

    // Note the link reset here, because a pin that starts low shows no falling edge
    last_link_reset = $realtime;
    link_flag_next = 1'b1;
    progress("power-on: bc_rst_n, core_rst_n and hresetn released at their minimum lengths, link_rst_n held low");
    fork
      release_at_minimum(BC);
      release_at_minimum(CORE);
      release_at_minimum(HCLK);
    join
    software_init();

    // Start the accepts so that the first records are written about 10 us after power-on
    if ($realtime < 9500.0) #(9500.0 - $realtime);
    progress("random accepts under the trigger rules at 1 MHz");
    accept_mode = ACCEPT_RULES;
    rules_per_mille = 65;
    hold_ns = 20000.0 + random_below(40001);
    #(hold_ns);
    if (records_received != 0) fail("a record left the DAQ port while link_rst_n was low");
    software_read(REG_EVENT_COUNT, written);
    if (written == 0) fail("no record was written into the output FIFO while link_rst_n was low");
    progress($sformatf("%0d accepts driven and %0d records written in %0.1f us, link_rst_n released",
                       accepts_driven, written, hold_ns / 1000.0));
    received = records_received;
    wait_fall(LINK);
    #(0.2);
    drive_reset(LINK, 1'b1);

    // Check that the first delivered trailer counts every accept before it and both reset flags
    wait_next_record(20000.0, "first record after the link release");
    if (records_received > received) begin
      if (last_count != accepts_skipped || last_lost != last_count + int'(last_incomplete)
          || !last_flags[FLAG_CORE_RESET] || !last_flags[FLAG_LINK_RESET]) begin
        fail({$sformatf("first record after the link release: accept count %0d after %0d accepts, ", last_count,
                        accepts_skipped),
              $sformatf("lost %0d (%0d expected), flags %02h (CORE_RESET and LINK_RESET expected)", last_lost,
                        last_count + int'(last_incomplete), last_flags)});
      end
      progress($sformatf("first record after the link release: accept count %0d, lost %0d, flags %02h", last_count,
                         last_lost, last_flags));
    end
    #(10000.0);
  endtask

  // R8 and R10: losses across resets and long stalls

  // Poll a counter register until it passes a value
  task automatic wait_register_above(logic [11:0] address, int floor, real limit_ns, string what, output int value);
    logic [31:0] data;
    ahb_result_t result;
    realtime start = $realtime;
    value = floor;
    forever begin
      reg_read(address, data, result);
      if (result == AHB_OKAY && int'(data) > floor) begin
        value = int'(data);
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: register %03h stayed at %0d for %0.0f ns", what, address, data, limit_ns));
        break;
      end
    end
  endtask

  // Wait for the next record with a time limit
  task automatic wait_next_record(real limit_ns, string what);
    int received = records_received;
    realtime start = $realtime;
    while (records_received == received && $realtime - start < limit_ns) #(100.0);
    if (records_received == received) fail($sformatf("%s: no record within %0.0f ns", what, limit_ns));
  endtask

  function automatic bit accept_waiting(longint crossing);
    foreach (pending[k]) begin
      if (pending[k].crossing == crossing) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_r8_r10_loss();
    int accepts_before;
    int lost_written;
    int lost_base;
    int received_base;
    int queued;
    int written;
    int written_before;
    logic [31:0] data;
    ahb_result_t result;
    longint held_accept;
    full_workload(100);
    power_on();
    wait_refilled();
    progress("R8: daq_ready low until 7 accepts are dropped by overflow");
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 3;
    wait (ttc_busy === 1'b1);
    #(40 * BC_PERIOD);
    accepts_before = accepts_driven;
    wait (accepts_driven >= accepts_before + 9);
    accept_mode = ACCEPT_OFF;
    progress("R8: core_clk stopped with its reset after the overflow");
    pin_reset(CORE, 1'b1, 200.0, MIN_RESET_CYCLES[CORE]);
    software_init();
    ready_mode = READY_HIGH;
    accept_mode = ACCEPT_BUSY;
    #(8000.0);
    progress("R8: every reset together in mid-traffic");
    all_resets_minimum();
    software_init();
    wait_refilled();
    #(4000.0);

    // Hold the trailer of an overflow in the output FIFO and discard it by a link reset
    progress("case R18: overflow drops with daq_ready low");
    accept_mode = ACCEPT_OFF;
    wait_quiet(1000.0, 50000.0);
    expect_write(REG_LOST_COUNT, 32'h0, AHB_OKAY);
    reg_read(REG_EVENT_COUNT, data, result);
    written_before = int'(data);
    lost_base = lost_reported;
    received_base = records_received;
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 3;
    wait (ttc_busy === 1'b1);
    #(40 * BC_PERIOD);
    accept_mode = ACCEPT_OFF;
    progress("case R18: daq_ready partly high until the trailer with the losses is written");
    ready_mode = READY_RANDOM;
    ready_per_mille = 500;
    wait (ttc_busy === 1'b0);
    held_accept = bc_edges + 2;
    scripted_accepts.push_back(held_accept);
    wait_register_above(REG_LOST_COUNT, 0, 60000.0, "case R18: trailer with the losses", lost_written);
    ready_mode = READY_LOW;
    reg_read(REG_EVENT_COUNT, data, result);
    queued = int'(data) - written_before - (records_received - received_base);
    if (lost_reported != lost_base || !accept_waiting(held_accept)) begin
      fail("case R18: a trailer with losses left before the link reset");
    end
    if (queued < 2) fail($sformatf("case R18: %0d records in the output FIFO, none ahead of the trailer", queued));
    progress($sformatf("case R18: trailer with %0d lost written, %0d records in the output FIFO", lost_written,
                       queued));
    pin_reset(LINK, 1'b1, 300.0, MIN_RESET_CYCLES[LINK]);
    ready_mode = READY_HIGH;
    #(500.0);
    scripted_accepts.push_back(bc_edges + 5);
    wait_next_record(20000.0, "case R18: record after the link reset");
    if (!last_flags[FLAG_LINK_RESET] || last_lost < lost_written + 1 || last_lost != last_gap) begin
      fail($sformatf("case R18: next trailer has lost %0d, flags %02h, accept-count gap %0d, after %0d were discarded",
                     last_lost, last_flags, last_gap, lost_written));
    end
    progress($sformatf("case R18: next delivered trailer: lost %0d, accept-count gap %0d, flags %02h", last_lost,
                       last_gap, last_flags));
    wait_quiet(1000.0, 50000.0);

    // Discard the first trailer after a bc reset
    progress("case R18: bc reset, then a link reset that discards the first trailer after it");
    reg_read(REG_EVENT_COUNT, data, result);
    written_before = int'(data);
    ready_mode = READY_LOW;
    pin_reset(BC, 1'b0, 0.0, MIN_RESET_CYCLES[BC]);
    #(40 * BC_PERIOD);
    scripted_accepts.push_back(bc_edges + 3);
    wait_register_above(REG_EVENT_COUNT, written_before, 20000.0, "case R18: record after the bc reset", written);
    pin_reset(LINK, 1'b1, 300.0, MIN_RESET_CYCLES[LINK]);
    ready_mode = READY_HIGH;
    #(500.0);
    scripted_accepts.push_back(bc_edges + 5);
    wait_next_record(20000.0, "case R18: record after the bc and link resets");
    if (!last_flags[FLAG_BC_RESET] || !last_flags[FLAG_LINK_RESET]) begin
      fail($sformatf("case R18: first delivered trailer after the bc reset has flags %02h, not BC_RESET and LINK_RESET",
                     last_flags));
    end
    progress($sformatf("case R18: first delivered trailer after the bc reset: lost %0d, flags %02h", last_lost,
                       last_flags));
    wait_refilled();
    #(2000.0);
    progress("R10: daq_ready low for 210 us with accepts queued at latency 100");
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_EVERY;
    accept_spacing = 40;
    #(210000.0);
    ready_mode = READY_HIGH;
    accept_mode = ACCEPT_BUSY;
    #(6000.0);
  endtask

  // Restart written while the partition drains

  // The output FIFO is full, so partition 2's issued fragments wait and its drain cannot end before
  // daq_ready rises. Software follows its restart steps and must end with its thresholds in force.
  task automatic run_drain_restart();
    int partition = 2;
    logic [3:0] bit_mask = 4'(1 << partition);
    realtime stop_done;
    realtime first_try;
    realtime done;
    realtime expiry;
    realtime link_start;
    realtime rejoin;
    logic [31:0] status;
    ahb_result_t result;
    int polls_ready = 0;
    int writes_okay = 0;
    int naming_before;
    latency_setting = 100;
    window_setting = 5;
    run_setting = 4'hF;
    set_random_thresholds();
    data_mode = DATA_RANDOM;
    power_on();
    wait_refilled();
    accept_mode = ACCEPT_RULES;
    #(5000.0);

    // Fill the output FIFO with the link stopped, then stop partition 2
    fill_output_fifo("drain restart");
    progress("partition 2 stopped with its fragments waiting behind a full output FIFO");
    stop_group(bit_mask, stop_done);
    expiry = stop_done + DRAIN_TIMEOUT_CYCLES * core_period;
    reg_read(REG_PART_STATUS, status, result);
    if (result != AHB_OKAY || status[12 + partition] != 1'b1) begin
      fail($sformatf("PART_STATUS %08h (%s) after the STOP write, partition 2 not draining", status,
                     result_name(result)));
    end

    // Restart it while it still drains
    progress("0 written to STOP bit 2 while partition 2 drains");
    stop_setting[partition] = 1'b0;
    software_write(REG_STOP, {28'd0, stop_setting}, first_try, done);
    history[OUT_LINE + partition].set(first_try, done, 0);
    history[FILL_LINE + partition].set(first_try, first_try, 0);
    seq_restarts[partition].push_back(first_try);
    unwritten_since_reset[partition] = 0;

    // Poll and write as software would while the stop's reset is still to come
    for (int k = 0; k < 10; k++) begin
      reg_read(REG_PART_STATUS, status, result);
      if (result == AHB_OKAY && status[partition] == 1'b1) polls_ready++;
      reg_write(partition_register(partition, 0), {22'd0, threshold[partition][0]}, result);
      if (result == AHB_OKAY) writes_okay++;
      #(200.0);
    end
    if (polls_ready != 0) begin
      fail($sformatf("PART_STATUS showed partition 2 ready in %0d of 10 polls while its drain could not end",
                     polls_ready));
    end
    if (writes_okay != 0) begin
      fail($sformatf("%0d of 10 threshold writes to partition 2 ended OKAY while its drain could not end",
                     writes_okay));
    end
    progress($sformatf("during the drain: %0d of 10 polls ready, %0d of 10 threshold writes OKAY", polls_ready,
                       writes_okay));

    // Start the link, so the drain ends and the stop completes
    if ($realtime > expiry - 2000.0) fail("bench: the drain restart came too close to the drain time-out");
    ready_mode = READY_HIGH;
    link_start = $realtime;
    rejoin = expiry + 300.0 * core_period + REFILL_CROSSINGS * BC_PERIOD;
    history[FILL_LINE + partition].set(link_start + (REFILL_CROSSINGS - 4) * BC_PERIOD, rejoin + FILL_MARGIN, 1);
    rows[partition].close(link_start, expiry + 300.0 * core_period + 2000.0);

    // Follow the restart steps: part_ready, thresholds, RUN
    wait_part_status(0, bit_mask, bit_mask, 40000.0, "part_ready of partition 2 after the restart");
    load_thresholds(partition);
    set_run(run_setting);
    accept_mode = ACCEPT_RULES;
    if (rejoin < $realtime + REFILL_CROSSINGS * BC_PERIOD) rejoin = $realtime + REFILL_CROSSINGS * BC_PERIOD;
    #(rejoin + FILL_MARGIN - $realtime);

    // The thresholds written are in force once the partition has rejoined
    progress("thresholds of partition 2 read back after it rejoined");
    for (int i = 0; i < 12; i++) begin
      expect_read(partition_register(partition, i), {22'd0, threshold[partition][i]}, AHB_OKAY);
    end
    naming_before = records_naming[partition];
    #(150 * BC_PERIOD);
    if (records_naming[partition] == naming_before) fail("no record named partition 2 after it rejoined");
    progress($sformatf("%0d records with partition 2 checked against its thresholds",
                       records_naming[partition] - naming_before));
  endtask

  // A restarted partition stays out of events until its RUN bit is set again

  task automatic run_rejoin_after_run();
    int partition = 1;
    logic [3:0] bit_mask = 4'(1 << partition);
    logic [31:0] data;
    ahb_result_t result;
    int naming_before;
    int received_before;
    realtime ready_time;
    latency_setting = 100;
    window_setting = 5;
    run_setting = 4'hF;
    set_random_thresholds();
    data_mode = DATA_RANDOM;
    power_on();
    wait_refilled();
    accept_mode = ACCEPT_RULES;
    #(5000.0);

    // Stop and restart partition 1 without writing its thresholds or RUN
    progress("partition 1 stopped and restarted, RUN not written");
    stop_partition(partition, 1'b1);
    reg_read(REG_RUN, data, result);
    if (result != AHB_OKAY || data != {28'd0, run_setting & ~bit_mask}) begin
      fail($sformatf("RUN read %08h (%s) with partition 1 stopped, expected %08h", data, result_name(result),
                     {28'd0, run_setting & ~bit_mask}));
    end

    // A RUN write while the partition is stopped is lost
    set_run(run_setting);
    expect_read(REG_RUN, {28'd0, run_setting & ~bit_mask}, AHB_OKAY);
    restart_partition(partition, 1'b0);
    wait_part_status(0, bit_mask, bit_mask, 20000.0, "part_ready of partition 1 after the restart");
    ready_time = $realtime;
    reg_read(REG_RUN, data, result);
    if (result != AHB_OKAY || data != {28'd0, run_setting & ~bit_mask}) begin
      fail($sformatf("RUN read %08h (%s) after the restart, expected %08h", data, result_name(result),
                     {28'd0, run_setting & ~bit_mask}));
    end

    // Records from well before the refill to well after it must leave partition 1 out
    #(4000.0);
    naming_before = records_naming[partition];
    received_before = records_received;
    #(ready_time + (REFILL_CROSSINGS + 200) * BC_PERIOD - $realtime);
    if (records_naming[partition] != naming_before) begin
      fail($sformatf("%0d records named partition 1 after its restart and before its RUN bit was set",
                     records_naming[partition] - naming_before));
    end
    progress($sformatf("%0d records while RUN bit 1 was clear, %0d of them with partition 1",
                       records_received - received_before, records_naming[partition] - naming_before));

    // Load the thresholds and set RUN, after which it rejoins
    progress("thresholds of partition 1 loaded and RUN set");
    load_thresholds(partition);
    set_run(run_setting);
    naming_before = records_naming[partition];
    #(150 * BC_PERIOD);
    if (records_naming[partition] == naming_before) fail("partition 1 did not rejoin once its RUN bit was set");
    progress($sformatf("%0d records with partition 1 after RUN was set", records_naming[partition] - naming_before));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "random_1mhz": run_random_1mhz();
      "stop_restart": run_stop_restart();
      "resets": run_resets();
      "ahb": run_ahb();
      "model_cases": run_model_cases();
      "r1_r2_r4": run_r1_r2_r4();
      "r3_bursts": run_r3_bursts();
      "r5_refill": run_r5_refill();
      "r6_core_stop": run_r6_core_stop();
      "r7_stop_offsets": run_r7_stop_offsets();
      "r8_r10_loss": run_r8_r10_loss();
      "drain_restart": run_drain_restart();
      "rejoin_after_run": run_rejoin_after_run();
      "power_on_late_link": run_power_on_late_link();
      default: begin
        fail({"unknown test ", name});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  endtask

  // Start

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) test_name = name;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = CORE_PERIOD;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int d = 0; d < 4; d++) begin
      clock_phase[d] = 0.1 + 0.001 * random_below(5000);
    end
    for (int line = 0; line < LINE_COUNT; line++) begin
      history[line] = new(line == LATENCY_LINE ? LATENCY_RESET : (line == WINDOW_LINE ? WINDOW_RESET : 0));
    end
    for (int p = 0; p < 4; p++) rows[p] = new();
    for (int p = 0; p < 4; p++) begin
      seq_known[p] = 1'b0;
      seq_next[p] = 0;
    end
    set_full_thresholds();
    tower_valid = 4'hF;
    ttc_accept = 1'b0;
    ttc_bc0 = 1'b0;
    daq_ready = 1'b1;
    if (test_name == "resets") begin
      bc_rst_n = 1'b1;
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
      hresetn = 1'b1;
    end else begin
      bc_rst_n = 1'b0;
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      hresetn = 1'b0;
      for (int d = 0; d < 4; d++) note_reset_asserted(d);
    end
    drive_crossing();
    watchdog_ns = run_limit(test_name);
    progress($sformatf("seed %0d, core_clk period %0.3f ns, watchdog %0.0f us", seed, core_period,
                       watchdog_ns / 1000.0));
    clocks_started = 1'b1;
    run_test(test_name);
  end

  // Stop a run that hangs
  initial begin
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_ns / 1000.0));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
