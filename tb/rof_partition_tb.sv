// Partition testbench
`timescale 1ns/1ps

module rof_partition_tb;

  // Clock periods
  localparam real BC_PERIOD = 24.950;
  localparam real CORE_PERIOD = 8.510;

  // Sizes
  localparam int BUFFER_ROWS = 512;
  localparam int COUNT_MODULUS = 8192;
  localparam int STORE_CREDITS = 2;
  localparam int MAX_WORDS = 11;

  // Partition registers
  localparam logic [3:0] REG_PARITY_ERRORS = 4'd12;
  localparam logic [3:0] REG_TAG_ERRORS = 4'd13;
  localparam logic [3:0] REG_UNWRITTEN_READS = 4'd14;
  localparam logic [3:0] REG_PART_ID = 4'd15;
  localparam logic [15:0] PART_ID_VALUE = 16'h0C12;

  // Fragment status bits, counted from bit 42
  localparam int STATUS_PARITY = 0;
  localparam int STATUS_TAG = 1;
  localparam int STATUS_UNWRITTEN = 2;
  localparam int STATUS_INVALID = 4;

  // Reset timing of the partition
  localparam int FIRST_WRITE_EDGE = 5;
  localparam int READY_EDGE = 5;
  localparam int MIN_BC_RESET = 16;
  localparam int MIN_CORE_RESET = 32;

  // Buffer write of one bc edge
  localparam int WRITE_NONE = 0;
  localparam int WRITE_DONE = 1;
  localparam int WRITE_UNKNOWN = 2;

  // Grant timing
  localparam int GRANT_EARLY = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_LATE = 2;

  // Run options
  string test_name = "refill";
  int unsigned seed = 1;
  real core_period = CORE_PERIOD;
  real watchdog_ns = 400000.0;

  // Bench random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return random_range(0, 999) < per_mille;
  endfunction

  function automatic int wrap(int count);
    return ((count % COUNT_MODULUS) + COUNT_MODULUS) % COUNT_MODULUS;
  endfunction

  // Errors and progress
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("[%10.1f ns] ERROR: %s", $realtime, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  logic bc_clk = 1'b0;
  logic core_clk = 1'b0;
  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    forever begin
      #(BC_PERIOD / 2.0);
      bc_clk = ~bc_clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(1.7);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Partition pins
  logic         bc_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic [119:0] tower_data = '0;
  logic         tower_valid = 1'b0;
  logic [12:0]  wr_count = '0;
  logic         rd_valid = 1'b0;
  logic [12:0]  rd_start = '0;
  logic [2:0]   rd_window = '0;
  logic [3:0]   rd_seq = '0;
  wire          rd_credit;
  logic         frag_grant = 1'b0;
  wire  [63:0]  frag_data;
  wire          frag_valid;
  wire          frag_last;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [15:0]  cfg_wdata = '0;
  wire  [15:0]  cfg_rdata;
  wire          part_ready;
  wire  [3:0]   scan_out;

  rof_partition dut (
    .bc_clk      (bc_clk),
    .core_clk    (core_clk),
    .bc_rst_n    (bc_rst_n),
    .core_rst_n  (core_rst_n),
    .tower_data  (tower_data),
    .tower_valid (tower_valid),
    .wr_count    (wr_count),
    .rd_valid    (rd_valid),
    .rd_start    (rd_start),
    .rd_window   (rd_window),
    .rd_seq      (rd_seq),
    .rd_credit   (rd_credit),
    .frag_grant  (frag_grant),
    .frag_data   (frag_data),
    .frag_valid  (frag_valid),
    .frag_last   (frag_last),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .part_ready  (part_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // Crossings and the latency buffer as the bench knows them

  typedef struct packed {
    logic [12:0]  count;
    logic         valid;
    logic [119:0] energy;
  } crossing_t;

  // A row as the SRAMs hold it, four words of three towers, parity and valid or tag
  typedef struct packed {
    logic         known;
    logic [3:0][31:0] word;
  } row_t;

  row_t      buffer_row [BUFFER_ROWS];
  int        row_write_edge [BUFFER_ROWS];
  crossing_t pin_crossing;
  crossing_t taken [4];
  int        bc_edge = 0;
  int        count_jump = 0;
  int        valid_per_mille = 1000;
  int        zero_per_mille = 100;

  // bc reset and refill state, in bc edges
  bit bc_in_reset = 1'b1;
  bit bc_was_running = 1'b0;
  int bc_release_edge = 0;
  int bc_assert_edge = 0;
  bit first_valid = 1'b0;
  int first_count = 0;
  int writes_since_reset = 0;
  bit filled = 1'b0;
  int refill_change_edge = 0;

  // Bit errors. With +sram_flip=MARKER the SRAM model stores a word whose bits 19:0 equal MARKER with
  // the bit that its bits 24:20 number inverted. A planned crossing carries the marker in the first two
  // towers of each word to be hit and the bit number in the third.
  bit          flip_on = 1'b0;
  logic [19:0] flip_marker = '0;
  int          flip_plan [int];
  int          flip_valid [int];
  bit          flip_each = 1'b0;
  int          flip_each_plan = 0;

  function automatic logic [4:0] flip_bit(int plan, int k);
    return 5'(plan >> (8 * k));
  endfunction

  function automatic bit flip_hit(int plan, int k);
    return plan[8 * k + 7];
  endfunction

  // Plan bit errors in the row of a crossing: word k gets bit[k] inverted where bit[k] >= 0
  function automatic void plan_flip(int count, int bit0, int bit1, int bit2, int bit3, int valid = -1);
    int bits [4];
    int plan;
    bits = '{bit0, bit1, bit2, bit3};
    plan = 0;
    for (int k = 0; k < 4; k++) begin
      if (bits[k] >= 0) plan |= (32'h80 | (bits[k] & 31)) << (8 * k);
    end
    flip_plan[wrap(count)] = plan;
    if (valid >= 0) flip_valid[wrap(count)] = valid;
  endfunction

  function automatic crossing_t new_crossing(int count);
    crossing_t crossing;
    int plan;
    crossing.count = 13'(wrap(count));
    crossing.valid = chance(valid_per_mille);
    for (int t = 0; t < 12; t++) begin
      crossing.energy[10*t +: 10] = chance(zero_per_mille) ? 10'd0 : 10'(random_range(1, 1023));
    end
    if (!flip_on) return crossing;

    plan = 0;
    if (flip_plan.exists(wrap(count))) begin
      plan = flip_plan[wrap(count)];
      flip_plan.delete(wrap(count));
    end else if (flip_each) begin
      plan = flip_each_plan;
    end
    if (flip_valid.exists(wrap(count))) begin
      crossing.valid = flip_valid[wrap(count)][0];
      flip_valid.delete(wrap(count));
    end
    for (int k = 0; k < 4; k++) begin
      if (flip_hit(plan, k)) begin
        crossing.energy[30*k +: 20] = flip_marker;
        crossing.energy[30*k + 20 +: 5] = flip_bit(plan, k);
      end else if (crossing.energy[30*k +: 20] == flip_marker) begin
        crossing.energy[30*k] = ~crossing.energy[30*k];
      end
    end
    return crossing;
  endfunction

  // Row words in the SRAM row format, then the bit errors that the model injects
  function automatic logic [3:0][31:0] row_words(crossing_t crossing);
    logic [3:0][31:0] words;
    logic [3:0] top;
    top = {crossing.count[11:9], crossing.valid};
    for (int k = 0; k < 4; k++) begin
      logic [29:0] towers;
      towers = crossing.energy[30*k +: 30];
      words[k] = {top[k], ^{top[k], towers}, towers};
      if (flip_on && words[k][19:0] == flip_marker) words[k][words[k][24:20]] = ~words[k][words[k][24:20]];
    end
    return words;
  endfunction

  function automatic void drive_pins();
    tower_data = pin_crossing.energy;
    tower_valid = pin_crossing.valid;
  endfunction

  // The partition writes from the 5th edge after bc_rst_n rises. Writes right after bc_rst_n falls
  // are not specified, so their rows are marked unknown.
  function automatic int write_state(int edge_index);
    if (bc_in_reset) begin
      return (bc_was_running && edge_index < bc_assert_edge + 3) ? WRITE_UNKNOWN : WRITE_NONE;
    end
    return (edge_index >= bc_release_edge + FIRST_WRITE_EDGE - 1) ? WRITE_DONE : WRITE_NONE;
  endfunction

  // Apply the buffer write of edge e, which stores the sample taken at edge e - 3
  function automatic void record_write(int edge_index);
    int state;
    int row;
    crossing_t crossing;
    state = write_state(edge_index);
    crossing = taken[(edge_index + 1) % 4];
    row = int'(crossing.count[8:0]);
    if (state == WRITE_DONE) begin
      buffer_row[row] = {1'b1, row_words(crossing)};
      row_write_edge[row] = edge_index;
      if (!first_valid) begin
        first_valid = 1'b1;
        first_count = int'(crossing.count);
        writes_since_reset = 0;
        refill_change_edge = edge_index;
      end
      if (!filled) begin
        writes_since_reset++;
        if (writes_since_reset == BUFFER_ROWS) begin
          filled = 1'b1;
          refill_change_edge = edge_index;
        end
      end
    end else if (state == WRITE_UNKNOWN) begin
      buffer_row[row].known = 1'b0;
      row_write_edge[row] = edge_index;
    end
  endfunction

  // Drive one crossing per bc edge
  initial begin
    for (int r = 0; r < BUFFER_ROWS; r++) begin
      buffer_row[r] = '0;
      row_write_edge[r] = -100;
    end
    for (int k = 0; k < 4; k++) taken[k] = '0;
    wait (clocks_running);
    forever begin
      @(posedge bc_clk);
      bc_edge++;
      taken[bc_edge % 4] = pin_crossing;
      record_write(bc_edge);
      #1;
      wr_count = pin_crossing.count;
      pin_crossing = new_crossing(int'(pin_crossing.count) + 1 + count_jump);
      count_jump = 0;
      drive_pins();
    end
  end

  task automatic bc_wait(int edges);
    repeat (edges) begin
      @(posedge bc_clk);
      #2;
    end
  endtask

  // Wait until the crossing on the tower pins has the given count
  task automatic wait_pin_count(int count);
    int limit;
    limit = 0;
    while (int'(pin_crossing.count) != wrap(count)) begin
      bc_wait(1);
      limit++;
      if (limit > COUNT_MODULUS) begin
        fail($sformatf("bench: crossing count %0d never came", wrap(count)));
        break;
      end
    end
  endtask

  task automatic assert_bc_reset();
    bc_wait(1);
    assert_bc_reset_now();
  endtask

  task automatic assert_bc_reset_now();
    bc_rst_n = 1'b0;
    bc_was_running = !bc_in_reset;
    bc_in_reset = 1'b1;
    bc_assert_edge = bc_edge + 1;
    first_valid = 1'b0;
    filled = 1'b0;
    writes_since_reset = 0;
    refill_change_edge = bc_edge + 1;
  endtask

  task automatic release_bc_reset();
    bc_wait(1);
    bc_rst_n = 1'b1;
    bc_in_reset = 1'b0;
    bc_release_edge = bc_edge + 1;
  endtask

  // Release the bc reset so that the first write is crossing first_target
  task automatic release_for_first(int first_target);
    wait_pin_count(first_target - FIRST_WRITE_EDGE + 3);
    release_bc_reset();
  endtask

  // Reset the partition's bc side alone for the minimum length
  task automatic reset_bc_side(int first_target);
    wait_pin_count(first_target - FIRST_WRITE_EDGE + 3 - MIN_BC_RESET);
    assert_bc_reset();
    bc_wait(MIN_BC_RESET - 1);
    release_for_first(first_target);
  endtask

  // Core side

  int core_edge = 0;
  bit monitors_on = 1'b0;

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      core_edge++;
    end
  end

  // Every bench action on the core side happens 1 ns after a core_clk edge.
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  // Idle command and configuration fields carry random values
  initial begin
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      #2;
      if (!rd_valid) begin
        rd_start = 13'(random32());
        rd_window = 3'(random32());
        rd_seq = 4'(random32());
      end
      if (!cfg_valid) begin
        cfg_write = 1'(random32());
        cfg_addr = 4'(random32());
        cfg_wdata = 16'(random32());
      end
    end
  end

  // Configuration port
  logic [9:0] threshold [12];

  task automatic write_register(logic [3:0] address, logic [15:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    step();
    cfg_valid = 1'b0;
  endtask

  task automatic read_register(logic [3:0] address, output logic [15:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    step();
    cfg_valid = 1'b0;
    step();
    data = cfg_rdata;
  endtask

  task automatic expect_register(logic [3:0] address, int value, string name);
    logic [15:0] data;
    read_register(address, data);
    if (data !== 16'(value)) begin
      fail($sformatf("%s reads 0x%04h, expected 0x%04h", name, data, 16'(value)));
    end
  endtask

  task automatic set_thresholds(int mode);
    for (int t = 0; t < 12; t++) begin
      case (mode)
        0: threshold[t] = 10'd0;
        1: threshold[t] = 10'd1023;
        2: threshold[t] = 10'(random_range(0, 1023));
        3: threshold[t] = chance(500) ? 10'd1023 : 10'(random_range(0, 300));
        default: threshold[t] = 10'(random_range(700, 1023));
      endcase
      write_register(4'(t), {6'(random32()), threshold[t]});
    end
  endtask

  // Expected fragments

  typedef struct packed {
    logic [3:0]                 length;
    logic [MAX_WORDS-1:0][63:0] word;
  } fragment_t;

  int expected_parity_errors = 0;
  int expected_tag_errors = 0;
  int expected_unwritten_reads = 0;

  // The refill state in the core domain trails the bc side by a synchronizer, so a window is read
  // only while that state is steady.
  function automatic bit refill_steady();
    if (bc_edge < refill_change_edge + 3) return 1'b0;
    if (!bc_in_reset && !first_valid && bc_edge >= bc_release_edge + FIRST_WRITE_EDGE - 5) return 1'b0;
    if (first_valid && !filled && writes_since_reset >= BUFFER_ROWS - 3) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit counts_as_written(int crossing);
    if (filled) return 1'b1;
    return first_valid && wrap(crossing - first_count) < BUFFER_ROWS;
  endfunction

  // A row is steady when it was not written in the last two edges and is not written in the next four
  function automatic bit row_steady(int row);
    if (row_write_edge[row] > bc_edge - 2) return 1'b0;
    for (int e = 1; e <= 3; e++) begin
      if (write_state(bc_edge + e) != WRITE_NONE && int'(taken[(bc_edge + e + 1) % 4].count[8:0]) == row) begin
        return 1'b0;
      end
    end
    if (int'(pin_crossing.count[8:0]) == row) return 1'b0;
    return 1'b1;
  endfunction

  function automatic fragment_t expected_fragment(int start, int window, int seq, output int parity_rows,
                                                  output int tag_rows, output bit unwritten);
    fragment_t fragment;
    logic [9:0] sample [5][12];
    logic [11:0] bitmap;
    logic [4:0] status;
    logic [703:0] stream;
    int bits;
    int words;

    if (!refill_steady()) fail("bench: window read while the refill state changes");
    parity_rows = 0;
    tag_rows = 0;
    unwritten = 1'b0;
    bitmap = '0;
    status = '0;
    stream = '0;
    for (int j = 0; j < window; j++) begin
      int crossing;
      int row;
      logic [3:0][31:0] words;
      crossing = wrap(start + j);
      row = crossing % BUFFER_ROWS;
      for (int t = 0; t < 12; t++) sample[j][t] = '0;
      if (!counts_as_written(crossing)) begin
        unwritten = 1'b1;
      end else begin
        if (!buffer_row[row].known || !row_steady(row)) begin
          fail($sformatf("bench: window row %0d (row %0d) has no known content", crossing, row));
        end
        words = buffer_row[row].word;
        if ((^words[0]) || (^words[1]) || (^words[2]) || (^words[3])) begin
          status[STATUS_PARITY] = 1'b1;
          parity_rows++;
        end
        if ({words[3][31], words[2][31], words[1][31]} != 3'(crossing >> 9)) begin
          status[STATUS_TAG] = 1'b1;
          tag_rows++;
        end
        if (!words[0][31]) begin
          status[STATUS_INVALID] = 1'b1;
        end else begin
          for (int t = 0; t < 12; t++) begin
            sample[j][t] = words[t / 3][10 * (t % 3) +: 10];
            if (sample[j][t] > threshold[t]) bitmap[t] = 1'b1;
          end
        end
      end
    end

    if (unwritten) begin
      status[STATUS_UNWRITTEN] = 1'b1;
      bitmap = '0;
    end

    bits = 0;
    for (int t = 0; t < 12; t++) begin
      if (bitmap[t]) begin
        for (int j = 0; j < window; j++) begin
          stream[bits +: 10] = sample[j][t];
          bits += 10;
        end
      end
    end
    words = 1 + (bits + 63) / 64;

    fragment = '0;
    fragment.length = 4'(words);
    fragment.word[0] = {4'hC, 2'b00, 4'(seq), 3'(window), 4'(words), status, 30'd0, bitmap};
    for (int w = 1; w < words; w++) begin
      fragment.word[w] = stream[64*(w-1) +: 64];
    end
    return fragment;
  endfunction

  // Read commands and credits

  fragment_t expected_queue [$];
  int issue_edges [$];
  int end_edges [$];
  int issued_count = 0;
  int granted_count = 0;
  int received_count = 0;
  int credits = STORE_CREDITS;
  int next_seq = 0;
  int windows_unwritten = 0;
  int windows_parity = 0;
  int windows_tag = 0;
  int windows_invalid = 0;

  // Every read command goes through one driver, so the expected fragment is built in one place.
  int command_pending = 0;

  // A command to an idle partition is registered at the next edge (cycle 0), and its credit comes in
  // cycle W + k + 6 for k kept towers, after the header in cycle W + 5 and one tower a cycle.
  localparam int CREDIT_CYCLE = 6;
  int credit_due_edge = -1;
  int command_start [$];
  int command_window [$];

  task automatic issue(int start, int window);
    command_start.push_back(start);
    command_window.push_back(window);
    command_pending++;
    step();
  endtask

  task automatic send_command(int start, int window);
    fragment_t fragment;
    int parity_rows;
    int tag_rows;
    bit unwritten;
    fragment = expected_fragment(start, window, next_seq, parity_rows, tag_rows, unwritten);
    expected_parity_errors += parity_rows;
    expected_tag_errors += tag_rows;
    expected_unwritten_reads += int'(unwritten);
    windows_unwritten += int'(unwritten);
    windows_parity += int'(fragment.word[0][42 + STATUS_PARITY]);
    windows_tag += int'(fragment.word[0][42 + STATUS_TAG]);
    windows_invalid += int'(fragment.word[0][42 + STATUS_INVALID]);
    if (credits <= 0) fail("bench: read command without a credit");
    if (credits == STORE_CREDITS && issued_count == received_count && !grant_open && command_pending == 0) begin
      credit_due_edge = core_edge + 1 + window + $countones(fragment.word[0][11:0]) + CREDIT_CYCLE;
    end
    credits--;
    expected_queue.push_back(fragment);
    issue_edges.push_back(core_edge);
    issued_count++;
    rd_valid = 1'b1;
    rd_start = 13'(wrap(start));
    rd_window = 3'(window);
    rd_seq = 4'(next_seq);
    next_seq = (next_seq + 1) % 16;
    step();
    rd_valid = 1'b0;
  endtask

  initial begin
    wait (clocks_running);
    forever begin
      wait (command_pending != 0);
      command_pending--;
      send_command(command_start.pop_front(), command_window.pop_front());
    end
  end

  // Count returned credits
  initial begin
    wait (clocks_running);
    forever begin
      step();
      if (monitors_on && rd_credit === 1'b1) begin
        if (credit_due_edge >= 0 && core_edge != credit_due_edge) begin
          fail($sformatf("rd_credit %0d cycles after its idle-partition cycle", core_edge - credit_due_edge));
        end
        credit_due_edge = -1;
        credits++;
        if (credits > STORE_CREDITS) fail("rd_credit returned more credits than commands");
      end
    end
  end

  // Grants, one fragment at a time
  int grant_mode = GRANT_EARLY;
  bit grant_open = 1'b0;
  int grant_edge = 0;
  bit grant_certain = 1'b0;

  function automatic bit fragment_surely_complete(int index);
    if (issue_edges[index] + 60 > core_edge) return 1'b0;
    if (index >= 2 && end_edges[index - 2] + 60 > core_edge) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    wait (clocks_running);
    forever begin
      step();
      if (monitors_on && !grant_open && granted_count < issued_count) begin
        case (grant_mode)
          GRANT_RANDOM: step(random_range(0, 40));
          GRANT_LATE: step(random_range(70, 140));
          default: ;
        endcase
        grant_certain = fragment_surely_complete(granted_count);
        grant_open = 1'b1;
        grant_edge = core_edge;
        granted_count++;
        frag_grant = 1'b1;
        step();
        frag_grant = 1'b0;
      end
    end
  end

  // Receive and check fragments
  fragment_t current;
  bit receiving = 1'b0;
  int word_index = 0;
  int fragment_words = 0;

  initial begin
    wait (clocks_running);
    forever begin
      step();
      if (!monitors_on) begin
        receiving = 1'b0;
      end else if (frag_valid === 1'b1) begin
        if (!receiving) begin
          if (!grant_open) begin
            fail("fragment word without a grant");
          end else if (grant_certain && core_edge != grant_edge + 2) begin
            fail($sformatf("first fragment word %0d edges after the grant, expected 2", core_edge - grant_edge));
          end else if (core_edge < grant_edge + 2) begin
            fail("fragment word sooner than two edges after the grant");
          end
          if (expected_queue.size() == 0) begin
            fail("fragment with no read command");
            current = '0;
            current.length = 4'd1;
          end else begin
            current = expected_queue.pop_front();
          end
          receiving = 1'b1;
          word_index = 0;
        end
        if (word_index < int'(current.length) && frag_data !== current.word[word_index]) begin
          fail($sformatf("fragment %0d word %0d is %016h, expected %016h", received_count, word_index, frag_data,
                         current.word[word_index]));
        end
        if (frag_last !== (word_index == int'(current.length) - 1)) begin
          fail($sformatf("fragment %0d: frag_last is %b on word %0d of %0d", received_count, frag_last, word_index,
                         current.length));
        end
        word_index++;
        fragment_words++;
        if (frag_last === 1'b1 || word_index > MAX_WORDS) begin
          receiving = 1'b0;
          grant_open = 1'b0;
          end_edges.push_back(core_edge);
          received_count++;
        end
      end else if (receiving) begin
        fail($sformatf("gap in fragment %0d after word %0d", received_count, word_index));
        receiving = 1'b0;
        grant_open = 1'b0;
        end_edges.push_back(core_edge);
        received_count++;
      end
    end
  end

  // Wait until every command has its fragment and both credits are back
  task automatic wait_idle();
    int limit;
    limit = 0;
    while (received_count != issued_count || credits != STORE_CREDITS || grant_open) begin
      step();
      limit++;
      if (limit > 3000) begin
        fail($sformatf("not idle: %0d commands, %0d fragments, %0d credits", issued_count, received_count, credits));
        break;
      end
    end
    step(2);
  endtask

  task automatic issue_and_wait(int start, int window);
    issue(start, window);
    wait_idle();
  endtask

  task automatic wait_for_credits(int needed = 1);
    int limit;
    limit = 0;
    while (credits < needed) begin
      step();
      limit++;
      if (limit > 3000) begin
        fail("no credit came back");
        break;
      end
    end
  endtask

  // Newest crossing that the buffer surely holds
  function automatic int newest_written();
    return wrap(int'(pin_crossing.count) - 6);
  endfunction

  // Start of a window that ends the given number of crossings before the newest written one
  function automatic int recent_start(int window, int age);
    return newest_written() - window + 1 - age;
  endfunction

  // Resets

  // Count core edges from the release of core_rst_n to part_ready
  task automatic release_core_reset();
    int edges;
    step();
    core_rst_n = 1'b1;
    edges = 0;
    while (part_ready !== 1'b1 && edges < 40) begin
      step();
      edges++;
    end
    if (edges != READY_EDGE) begin
      fail($sformatf("part_ready rose on core edge %0d after the release, expected %0d", edges, READY_EDGE));
    end
    credits = STORE_CREDITS;
    next_seq = 0;
  endtask

  // Pull the resets low after time 0, so that the flip-flops see a falling edge from any start value
  task automatic power_up(int start_count);
    #1;
    core_rst_n = 1'b0;
    bc_rst_n = 1'b0;
    pin_crossing = new_crossing(start_count);
    wr_count = 13'(wrap(start_count - 1));
    drive_pins();
    clocks_running = 1'b1;
    bc_wait(MIN_BC_RESET + 4);
    monitors_on = 1'b1;
    if (part_ready !== 1'b0) fail("part_ready is high during the core reset");
    release_bc_reset();
    release_core_reset();
    for (int t = 0; t < 12; t++) threshold[t] = '0;
    progress("out of reset");
  endtask

  task automatic wait_filled();
    while (!filled || !refill_steady()) bc_wait(1);
    bc_wait(4);
    step();
  endtask

  function automatic int saturated(int count);
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic check_counters(string label);
    expect_register(REG_TAG_ERRORS, saturated(expected_tag_errors), {label, ": TAG_ERRORS"});
    expect_register(REG_UNWRITTEN_READS, saturated(expected_unwritten_reads), {label, ": UNWRITTEN_READS"});
    expect_register(REG_PARITY_ERRORS, saturated(expected_parity_errors), {label, ": PARITY_ERRORS"});
  endtask

  // Refill run

  task automatic refill_windows(string label);
    int f;
    f = first_count;
    progress($sformatf("%s: windows around the first write F = %0d", label, f));
    issue_and_wait(f - 1, 1);
    issue_and_wait(f - 1, 2);
    issue_and_wait(f - 3, 5);
    issue_and_wait(f, 5);
    issue_and_wait(f + 2, 3);
    issue_and_wait(f - 700, 4);
    check_counters(label);
  endtask

  // Rows at S + j - F = 507 to 511 count as written and still hold the data of the previous lap
  task automatic refill_boundary(string label);
    int f;
    f = first_count;
    progress($sformatf("%s: windows at S + j - F = 507 to 512 before the buffer is filled", label));
    issue_and_wait(f + 507, 5);
    issue_and_wait(f + 508, 5);
    issue_and_wait(f + 511, 1);
    issue_and_wait(f + 512, 1);
    issue_and_wait(f + 511, 2);
    check_counters(label);
  endtask

  task automatic run_refill();
    int f1;
    int f2;
    f1 = 'h1E4C;
    f2 = 'h01B3;
    valid_per_mille = 950;
    power_up(f1 - 700);
    set_thresholds(2);
    while (!first_valid || !refill_steady()) bc_wait(1);
    bc_wait(10);
    step();
    refill_windows("power-up");

    progress("fill the whole buffer");
    wait_filled();
    issue_and_wait(recent_start(5, 300), 5);

    progress($sformatf("bc reset of the partition alone, first write at %0d", f1));
    wait_pin_count(f1 - FIRST_WRITE_EDGE + 3 - 80);
    assert_bc_reset();
    bc_wait(4);
    step();
    issue_and_wait(recent_start(5, 20), 5);
    issue_and_wait(recent_start(2, 200), 2);
    check_counters("during the bc reset");
    release_for_first(f1);
    bc_wait(12);
    step();
    if (first_count != f1) fail($sformatf("bench: first write at %0d, planned %0d", first_count, f1));
    refill_windows("after bc reset");
    refill_boundary("after bc reset");

    progress("just before the 512th write");
    while (writes_since_reset < BUFFER_ROWS - 6) bc_wait(1);
    step();
    issue_and_wait(f1 - 1, 2);
    check_counters("before the 512th write");

    progress("after the 512th write");
    wait_filled();
    issue_and_wait(f1 - 1, 2);
    issue_and_wait(f1 + 508, 5);
    issue_and_wait(f1 - 3, 5);
    issue_and_wait(recent_start(4, 100), 4);
    check_counters("filled");

    progress($sformatf("second bc reset, first write at %0d", f2));
    reset_bc_side(f2);
    bc_wait(12);
    step();
    if (first_count != f2) fail($sformatf("bench: first write at %0d, planned %0d", first_count, f2));
    refill_windows("second bc reset");
    refill_boundary("second bc reset");

    progress("UNWRITTEN_READS write sets 0");
    write_register(REG_UNWRITTEN_READS, 16'hA5A5);
    expected_unwritten_reads = 0;
    check_counters("cleared");
  endtask

  // Tag run

  task automatic jump_and_read(int jump, string label);
    int joined;
    progress($sformatf("crossing count jumps by %0d (%s)", jump, label));
    bc_wait(1);
    count_jump = jump;
    bc_wait(1);
    joined = int'(pin_crossing.count);
    bc_wait(14);
    step();
    issue_and_wait(joined - 3, 5);
    issue_and_wait(joined - 1, 2);
    issue_and_wait(joined - 5, 5);
    issue_and_wait(joined - 200, 3);
    issue_and_wait(joined + 2, 5);
  endtask

  task automatic run_tag();
    valid_per_mille = 900;
    power_up('h0A37);
    set_thresholds(2);
    wait_filled();

    progress("windows with crossings of tower_valid low");
    for (int n = 0; n < 12; n++) begin
      int window;
      window = random_range(1, 5);
      issue_and_wait(recent_start(window, random_range(0, 400)), window);
    end
    check_counters("tower_valid");

    jump_and_read(BUFFER_ROWS, "one lap, the tag differs");
    jump_and_read(4096, "the tag covers 4096 crossings, so it matches");
    jump_and_read(-3 * BUFFER_ROWS, "three laps back");
    jump_and_read(700, "not a whole lap");
    check_counters("after the jumps");

    progress("windows one lap ahead of their rows");
    for (int n = 0; n < 6; n++) begin
      issue_and_wait(newest_written() + BUFFER_ROWS - random_range(20, 400), random_range(1, 5));
    end
    check_counters("lap ahead");

    progress("TAG_ERRORS write sets 0");
    write_register(REG_TAG_ERRORS, 16'h3C3C);
    expected_tag_errors = 0;
    check_counters("cleared");
  endtask

  // Commands run

  task automatic run_commands();
    power_up('h1777);
    wait_filled();

    for (int batch = 0; batch < 12; batch++) begin
      int occupancy;
      int pattern;
      occupancy = batch % 5;
      pattern = batch % 3;
      grant_mode = (batch / 3) % 3;
      valid_per_mille = chance(500) ? 1000 : 900;
      zero_per_mille = random_range(0, 600);
      set_thresholds(occupancy);
      progress($sformatf("batch %0d: thresholds %0d, commands %0d, grants %0d", batch, occupancy, pattern,
                         grant_mode));
      for (int n = 0; n < 16; n++) begin
        int window;
        window = random_range(1, 5);
        wait_for_credits();
        case (pattern)
          0: begin
            // two commands in consecutive cycles
            wait_for_credits(2);
            issue(recent_start(window, random_range(0, 470)), window);
            window = random_range(1, 5);
            issue(recent_start(window, random_range(0, 470)), window);
            n++;
          end
          1: begin
            // the second command arrives while the first window is read
            wait_for_credits(2);
            issue(recent_start(window, random_range(0, 470)), window);
            step(random_range(0, window));
            window = random_range(1, 5);
            issue(recent_start(window, random_range(0, 470)), window);
            n++;
          end
          default: begin
            step(random_range(0, 30));
            issue(recent_start(window, random_range(0, 470)), window);
          end
        endcase
      end
      wait_idle();
    end

    progress("full fragments into a derandomizer that fills");
    zero_per_mille = 0;
    valid_per_mille = 1000;
    bc_wait(24);
    step();
    set_thresholds(0);
    grant_mode = GRANT_LATE;
    for (int n = 0; n < 8; n++) begin
      wait_for_credits();
      issue(recent_start(5, random_range(0, 12)), 5);
    end
    wait_idle();
    progress("first kept tower at each index, one fragment at a time");
    zero_per_mille = 0;
    grant_mode = GRANT_EARLY;
    bc_wait(24);
    step();
    for (int first = 0; first < 12; first++) begin
      int window;
      for (int t = 0; t < 12; t++) begin
        if (t == first) threshold[t] = 10'd0;
        else if (t < first || chance(500)) threshold[t] = 10'd1023;
        else threshold[t] = 10'(random_range(0, 500));
        write_register(4'(t), {6'd0, threshold[t]});
      end
      window = 1 + first % 5;
      issue_and_wait(recent_start(window, random_range(0, 400)), window);
    end

    progress($sformatf("%0d fragments, %0d words", received_count, fragment_words));
    check_counters("commands");
  endtask

  // Registers run

  // Find the read slot at which a counter first shows the increment of one window
  task automatic increment_slot(logic [3:0] address, int start, int window, output int slot);
    logic [15:0] seen [40];
    slot = -1;
    write_register(address, 16'hFFFF);
    step(2);
    issue(start, window);
    for (int k = 0; k < 40; k++) begin
      cfg_valid = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = address;
      step();
      if (k >= 1) seen[k - 1] = cfg_rdata;
    end
    cfg_valid = 1'b0;
    step();
    seen[39] = cfg_rdata;
    for (int k = 0; k < 40; k++) begin
      if (seen[k] != 16'd0 && slot < 0) slot = k;
    end
    wait_idle();
  endtask

  // A write in the cycle of an increment leaves 1, a write before it leaves 1, a write after it 0
  task automatic same_cycle_rule(logic [3:0] address, int start, string name);
    int slot;
    logic [15:0] data;
    increment_slot(address, start, 1, slot);
    if (slot < 2) begin
      fail($sformatf("%s counted at read slot %0d", name, slot));
      return;
    end
    progress($sformatf("%s counts at read slot %0d after the command", name, slot));
    for (int offset = -1; offset <= 1; offset++) begin
      write_register(address, 16'h0001);
      step(2);
      issue(start, 1);
      step(slot - 1 + offset);
      write_register(address, 16'h8000);
      step(20);
      read_register(address, data);
      if (data !== 16'(offset <= 0 ? 1 : 0)) begin
        fail($sformatf("%s reads %0d after a write %0d cycles from its increment", name, data, offset));
      end
      wait_idle();
    end
  endtask

  task automatic run_registers();
    logic [15:0] data;
    logic [15:0] held;
    int row_crossing;
    int row;

    power_up('h0555);
    progress("PART_ID and reset values");
    expect_register(REG_PART_ID, PART_ID_VALUE, "PART_ID");
    write_register(REG_PART_ID, 16'h1234);
    expect_register(REG_PART_ID, PART_ID_VALUE, "PART_ID after a write");
    for (int i = 0; i < 12; i++) expect_register(4'(i), 0, $sformatf("THRESHOLD %0d at reset", i));
    check_counters("reset");

    progress("thresholds");
    set_thresholds(2);
    for (int i = 0; i < 12; i++) expect_register(4'(i), threshold[i], $sformatf("THRESHOLD %0d", i));

    progress("read data timing");
    read_register(4'd5, held);
    write_register(4'd5, 16'h0077);
    threshold[5] = 10'h077;
    step(3);
    if (cfg_rdata !== held) fail("cfg_rdata changed without a read");
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 4'd5;
    step();
    cfg_valid = 1'b0;
    if (cfg_rdata !== held) fail("cfg_rdata changed one cycle after cfg_valid");
    step();
    if (cfg_rdata !== 16'h0077) fail($sformatf("cfg_rdata two cycles after cfg_valid is %04h", cfg_rdata));
    write_register(4'd6, 16'h0123);
    threshold[6] = 10'h123;
    expect_register(4'd6, 16'h0123, "THRESHOLD 6 read in the cycle after its write");

    progress("threshold compare at the sample value");
    bc_wait(12);
    step();
    row_crossing = newest_written() - 2;
    row = row_crossing % BUFFER_ROWS;
    for (int t = 0; t < 12; t++) begin
      logic [9:0] energy;
      energy = buffer_row[row].word[t / 3][10 * (t % 3) +: 10];
      if (t % 2 == 0 || energy == 10'd0) threshold[t] = energy;
      else threshold[t] = energy - 10'd1;
      write_register(4'(t), {6'd0, threshold[t]});
    end
    issue_and_wait(row_crossing, 1);

    progress("UNWRITTEN_READS before the buffer is filled");
    issue_and_wait(first_count - 2, 3);
    check_counters("one unwritten window");
    same_cycle_rule(REG_UNWRITTEN_READS, first_count - 1, "UNWRITTEN_READS");
    write_register(REG_UNWRITTEN_READS, 16'h0001);
    expected_unwritten_reads = 0;

    progress("TAG_ERRORS");
    wait_filled();
    set_thresholds(2);
    check_counters("filled");
    issue_and_wait(newest_written() + BUFFER_ROWS - 40, 5);
    check_counters("five tag rows");
    same_cycle_rule(REG_TAG_ERRORS, newest_written() + BUFFER_ROWS - 60, "TAG_ERRORS");
    write_register(REG_TAG_ERRORS, 16'h0000);
    expected_tag_errors = 0;
    write_register(REG_PARITY_ERRORS, 16'hFFFF);
    check_counters("cleared");

    progress("core reset alone");

    // leave a count for the reset to clear
    issue_and_wait(newest_written() + BUFFER_ROWS - 80, 2);
    step();
    core_rst_n = 1'b0;
    step();
    if (part_ready !== 1'b0) fail("part_ready is high during the core reset");
    write_register(4'd3, 16'h0155);
    step(MIN_CORE_RESET - 2);
    release_core_reset();
    write_register(4'd0, 16'h02AA);
    for (int t = 0; t < 12; t++) threshold[t] = '0;
    threshold[0] = 10'h2AA;
    expected_tag_errors = 0;
    expected_unwritten_reads = 0;
    expect_register(4'd0, 16'h02AA, "THRESHOLD 0 written in the first cycle after the core reset");
    expect_register(4'd3, 0, "THRESHOLD 3 written during the core reset");
    for (int i = 1; i < 12; i++) expect_register(4'(i), 0, $sformatf("THRESHOLD %0d after the core reset", i));
    check_counters("after the core reset");
    expect_register(REG_PART_ID, PART_ID_VALUE, "PART_ID after the core reset");
    issue_and_wait(recent_start(5, 50), 5);

    progress("read command in the first cycle after a core reset");
    core_rst_n = 1'b0;
    step(MIN_CORE_RESET);
    release_core_reset();
    for (int t = 0; t < 12; t++) threshold[t] = '0;
    issue_and_wait(recent_start(4, 30), 4);
    check_counters("second core reset");

    progress("TAG_ERRORS saturates at 65535");
    set_thresholds(1);
    for (int n = 0; n <= 65535 / 5; n++) begin
      wait_for_credits();
      issue(newest_written() + BUFFER_ROWS - 40, 5);
    end
    wait_idle();
    check_counters("TAG_ERRORS saturated");

    // Hold the bc side in reset, so that every window is unwritten
    progress("UNWRITTEN_READS saturates at 65535");
    assert_bc_reset();
    bc_wait(4);
    step();
    for (int n = 0; n <= 65535; n++) begin
      wait_for_credits();
      issue(recent_start(1, 10), 1);
      if (n % 16384 == 16383) progress($sformatf("%0d unwritten windows", n + 1));
    end
    wait_idle();
    check_counters("UNWRITTEN_READS saturated");
    write_register(REG_UNWRITTEN_READS, 16'h0000);
    write_register(REG_TAG_ERRORS, 16'h0000);
    expected_tag_errors = 0;
    expected_unwritten_reads = 0;
    check_counters("cleared after saturation");
    release_bc_reset();
  endtask

  // Workload run

  localparam int WORKLOAD_LATENCY = 480;
  localparam int WORKLOAD_WINDOW = 5;
  localparam int AGE_LIMIT = 504;
  localparam real WORKLOAD_NS = 300000.0;
  localparam real CROSSINGS_PER_ACCEPT = 40.08;

  // Trigger rules: at most LIMIT accepts in any SPAN consecutive crossings
  localparam int RULE_SPAN [4] = '{3, 25, 100, 40080};
  localparam int RULE_LIMIT [4] = '{1, 2, 3, 1000};

  bit accepts_on = 1'b0;
  int accept_edges [$];
  int accept_counts [$];
  int accept_rule_history [$];
  int accepts_made = 0;
  int accepts_first_edge = 0;
  int command_delay_max = 0;

  function automatic bit rules_allow(int edge_index);
    while (accept_rule_history.size() != 0 && accept_rule_history[0] <= edge_index - RULE_SPAN[3]) begin
      void'(accept_rule_history.pop_front());
    end
    for (int r = 0; r < 4; r++) begin
      int seen;
      seen = 0;
      for (int n = accept_rule_history.size() - 1; n >= 0; n--) begin
        if (accept_rule_history[n] <= edge_index - RULE_SPAN[r]) break;
        seen++;
      end
      if (seen >= RULE_LIMIT[r]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Draw accepts under the trigger rules, paced to one per 40.08 crossings on average
  initial begin
    wait (clocks_running);
    forever begin
      bc_wait(1);
      if (accepts_on && rules_allow(bc_edge)) begin
        if (real'(accepts_made) < real'(bc_edge - accepts_first_edge) / CROSSINGS_PER_ACCEPT && chance(300)) begin
          accept_rule_history.push_back(bc_edge);
          accept_edges.push_back(bc_edge);
          accept_counts.push_back(int'(taken[bc_edge % 4].count));
          accepts_made++;
        end
      end
    end
  end

  // Turn each accept into a read command as the event builder does, a crossing and two core cycles
  // after the accept, once a credit is free
  initial begin
    int accept_edge;
    int start;
    int age;
    wait (clocks_running);
    forever begin
      step();
      if (accept_edges.size() != 0 && bc_edge >= accept_edges[0] + 1) begin
        accept_edge = accept_edges.pop_front();
        start = accept_counts.pop_front() - WORKLOAD_LATENCY;
        step(2);
        wait_for_credits();
        age = wrap(int'(taken[bc_edge % 4].count) - start);
        if (bc_edge - accept_edge > command_delay_max) command_delay_max = bc_edge - accept_edge;
        if (age + WORKLOAD_WINDOW > AGE_LIMIT) begin
          fail($sformatf("accept of crossing %0d waited %0d crossings, past the age limit", wrap(start + WORKLOAD_LATENCY),
                         bc_edge - accept_edge));
        end
        issue(start, WORKLOAD_WINDOW);
      end
    end
  end

  task automatic run_workload();
    int first_fragments;
    int first_accepts;
    realtime window_start;
    real window_ns;
    int rate;

    valid_per_mille = 1000;
    zero_per_mille = 0;
    power_up('h03A0);
    set_thresholds(0);
    grant_mode = GRANT_RANDOM;
    wait_filled();

    progress($sformatf("accepts under the trigger rules at 1 MHz, latency %0d, window %0d, every tower kept",
                       WORKLOAD_LATENCY, WORKLOAD_WINDOW));
    accepts_first_edge = bc_edge;
    accepts_on = 1'b1;
    #(20000.0);
    first_fragments = received_count;
    first_accepts = accepts_made;
    window_start = $realtime;
    #(WORKLOAD_NS);
    window_ns = $realtime - window_start;
    rate = int'((received_count - first_fragments) / (window_ns / 1.0e6));
    accepts_on = 1'b0;
    progress($sformatf("%0d accepts and %0d fragments of %0d words in %0.1f us of steady state",
                       accepts_made - first_accepts, received_count - first_fragments, fragment_words,
                       window_ns / 1000.0));
    progress($sformatf("longest wait from accept to read command: %0d crossings", command_delay_max));
    while (accept_edges.size() != 0) step();
    wait_idle();
    check_counters("workload");
    $display("FIGURE event_rate_khz %0d", rate);
  endtask

  // Parity run

  // Plan bit errors in a crossing that has not reached the tower pins yet, and return its count
  function automatic int crossing_ahead(int crossings);
    return wrap(int'(pin_crossing.count) + crossings);
  endfunction

  task automatic wait_written(int count);
    while (wrap(newest_written() - count) > BUFFER_ROWS) bc_wait(1);
  endtask

  task automatic run_parity();
    int c;
    int f;

    if (!flip_on) begin
      fail("the parity run needs +sram_flip=MARKER for the SRAM model");
      $display("BENCH FAIL");
      $finish;
    end
    valid_per_mille = 950;
    power_up('h0C40);
    set_thresholds(2);
    wait_filled();

    progress("single bit errors, one word at a time");
    c = crossing_ahead(8);
    plan_flip(c, -1, 7, -1, -1, 1);
    plan_flip(c + 3, 30, -1, -1, -1, 1);
    plan_flip(c + 6, -1, -1, -1, 31, 1);
    plan_flip(c + 9, 31, -1, -1, -1, 1);
    plan_flip(c + 12, 31, -1, -1, -1, 0);
    plan_flip(c + 15, 3, 12, 22, 29, 1);
    plan_flip(c + 16, 30, 30, 30, 30, 1);
    plan_flip(c + 18, -1, -1, 0, -1, 1);
    wait_written(c + 20);
    bc_wait(2);
    step();
    issue_and_wait(c, 1);
    check_counters("data bit of word 1");
    issue_and_wait(c, 3);
    issue_and_wait(c - 2, 3);
    issue_and_wait(c + 1, 2);
    check_counters("windows beside the error");
    issue_and_wait(c + 3, 1);
    check_counters("parity bit of word 0");
    issue_and_wait(c + 6, 1);
    check_counters("tag bit of word 3");
    issue_and_wait(c + 9, 1);
    issue_and_wait(c + 12, 1);
    check_counters("valid bit of word 0");
    issue_and_wait(c + 15, 1);
    issue_and_wait(c + 16, 1);
    check_counters("every word of one row");
    issue_and_wait(c + 12, 5);
    issue_and_wait(c + 14, 5);
    issue_and_wait(c + 4, 5);
    check_counters("windows with several error rows");

    progress("PARITY_ERRORS write and increment in one cycle");
    c = crossing_ahead(8);
    plan_flip(c, -1, -1, 17, -1);
    wait_written(c + 4);
    bc_wait(2);
    step();
    same_cycle_rule(REG_PARITY_ERRORS, c, "PARITY_ERRORS");
    write_register(REG_PARITY_ERRORS, 16'h5A5A);
    expected_parity_errors = 0;
    check_counters("cleared");

    // Rows 507 to 511 after the first write count as written and still hold the last lap before the
    // reset, so their errors are counted. Rows before the first write count as unwritten, so theirs are not.
    f = crossing_ahead(640);
    progress($sformatf("bit errors around a bc reset, first write at %0d", f));
    plan_flip(f - 515, 9, -1, -1, -1, 1);
    plan_flip(f - 514, -1, -1, -1, 30, 1);
    plan_flip(f - 40, -1, 2, -1, -1, 1);
    plan_flip(f - 38, 30, -1, 5, -1, 1);
    reset_bc_side(f);
    bc_wait(12);
    step();
    if (first_count != f) fail($sformatf("bench: first write at %0d, planned %0d", first_count, f));
    issue_and_wait(f - 40, 3);
    issue_and_wait(f - 41, 5);
    check_counters("unwritten rows with errors");
    issue_and_wait(f + 507, 5);
    issue_and_wait(f + 509, 2);
    issue_and_wait(f + 510, 1);
    check_counters("rows of the last lap with errors");
    wait_filled();

    progress("PARITY_ERRORS saturates at 65535");
    set_thresholds(4);
    flip_each_plan = 32'h84;
    flip_each = 1'b1;
    bc_wait(16);
    step();
    for (int n = 0; n <= 65535 / 5; n++) begin
      wait_for_credits();
      issue(recent_start(5, random_range(0, 20)), 5);
      if (n % 4096 == 4095) progress($sformatf("%0d windows with errors", n + 1));
    end
    wait_idle();
    flip_each = 1'b0;
    check_counters("PARITY_ERRORS saturated");

    progress("core reset clears PARITY_ERRORS");
    core_rst_n = 1'b0;
    step(MIN_CORE_RESET);
    release_core_reset();
    for (int t = 0; t < 12; t++) threshold[t] = '0;
    expected_parity_errors = 0;
    expected_tag_errors = 0;
    expected_unwritten_reads = 0;
    check_counters("after the core reset");
    c = crossing_ahead(8);
    plan_flip(c, -1, -1, -1, 11, 1);
    wait_written(c + 4);
    bc_wait(2);
    step();
    issue_and_wait(c - 1, 3);
    check_counters("first error after the core reset");
  endtask

  // Resets run

  // Start a core reset in traffic. The fragments in flight and the counters go with it.
  task automatic start_core_reset();
    monitors_on = 1'b0;
    step();
    core_rst_n = 1'b0;
    credit_due_edge = -1;
    for (int n = issued_count - received_count; n > 0; n--) end_edges.push_back(core_edge);
    expected_queue.delete();
    received_count = issued_count;
    granted_count = issued_count;
    grant_open = 1'b0;
    expected_parity_errors = 0;
    expected_tag_errors = 0;
    expected_unwritten_reads = 0;
    for (int t = 0; t < 12; t++) threshold[t] = '0;
  endtask

  task automatic hold_core_reset(int cycles);
    repeat (cycles) begin
      step();
      if (frag_valid !== 1'b0 || rd_credit !== 1'b0 || part_ready !== 1'b0) begin
        fail($sformatf("frag_valid %b, rd_credit %b, part_ready %b during the core reset", frag_valid, rd_credit,
                       part_ready));
      end
    end
  endtask

  // A read command and a threshold write while the core side is in reset must have no effect
  task automatic requests_in_core_reset();
    rd_valid = 1'b1;
    rd_start = 13'(recent_start(5, 10));
    rd_window = 3'd5;
    rd_seq = 4'(random32());
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 4'(random_range(0, 11));
    cfg_wdata = 16'h03FF;
    step();
    rd_valid = 1'b0;
    cfg_valid = 1'b0;
  endtask

  task automatic end_core_reset();
    release_core_reset();
    monitors_on = 1'b1;
  endtask

  task automatic run_resets();
    int f;
    int window;

    valid_per_mille = 980;
    grant_mode = GRANT_EARLY;
    power_up('h15F0);
    wait_filled();

    progress("core reset alone at each cycle of two windows in flight");
    for (int offset = 0; offset < 48; offset++) begin
      if (offset % 8 == 0) set_thresholds(offset % 16 == 0 ? 3 : 2);
      wait_for_credits(2);
      issue(recent_start(5, random_range(0, 400)), 5);
      window = random_range(1, 5);
      issue(recent_start(window, random_range(0, 400)), window);
      step(offset);
      start_core_reset();
      hold_core_reset(6);
      requests_in_core_reset();
      hold_core_reset(MIN_CORE_RESET - 8);
      end_core_reset();

      // first command in the first cycle after part_ready
      window = random_range(1, 5);
      issue(recent_start(window, random_range(0, 400)), window);
      wait_idle();
      if (offset % 8 == 7) begin
        for (int i = 0; i < 12; i++) expect_register(4'(i), 0, $sformatf("THRESHOLD %0d after the core reset", i));
        check_counters($sformatf("core reset at offset %0d", offset));
      end
    end

    // The reads of both windows end before the bc reset reaches the core side, and the fragments
    // are still being packed or sent.
    progress("bc reset alone with fragments in flight");
    set_thresholds(0);
    for (int n = 0; n < 6; n++) begin
      f = crossing_ahead(MIN_BC_RESET + 20);
      wait_for_credits(2);
      issue(recent_start(5, random_range(0, 300)), 5);
      issue(recent_start(5, random_range(0, 300)), 5);
      step(12 + 3 * n);
      assert_bc_reset_now();
      wait_idle();
      bc_wait(4);
      step();
      issue_and_wait(recent_start(3, 5), 3);
      release_for_first(f);
      bc_wait(12);
      step();
      if (first_count != f) fail($sformatf("bench: first write at %0d, planned %0d", first_count, f));
      refill_windows($sformatf("bc reset %0d in traffic", n));
    end

    progress("bc reset again at each edge after its release");
    assert_bc_reset();
    bc_wait(MIN_BC_RESET - 1);
    for (int delay = 0; delay < 10; delay++) begin
      release_bc_reset();
      bc_wait(delay);
      assert_bc_reset();
      bc_wait(4);
      step();
      issue_and_wait(recent_start(2, 3), 2);
      bc_wait(MIN_BC_RESET - 5);
    end
    f = crossing_ahead(12);
    release_for_first(f);
    bc_wait(12);
    step();
    if (first_count != f) fail($sformatf("bench: first write at %0d, planned %0d", first_count, f));
    refill_windows("after the short releases");

    progress("both resets together in traffic");
    for (int n = 0; n < 4; n++) begin
      f = crossing_ahead(MIN_BC_RESET + 24);
      set_thresholds(2);
      wait_for_credits(2);
      issue(recent_start(5, random_range(0, 300)), 5);
      issue(recent_start(4, random_range(0, 300)), 4);
      step(5 * n);
      start_core_reset();
      assert_bc_reset_now();
      hold_core_reset(MIN_CORE_RESET);
      end_core_reset();
      issue(recent_start(5, 2), 5);
      wait_idle();
      release_for_first(f);
      bc_wait(12);
      step();
      if (first_count != f) fail($sformatf("bench: first write at %0d, planned %0d", first_count, f));
      refill_windows($sformatf("both resets %0d", n));
    end
  endtask

  // Runs

  task automatic run_test(string name);
    case (name)
      "refill": run_refill();
      "tag": run_tag();
      "commands": run_commands();
      "registers": run_registers();
      "workload": run_workload();
      "parity": run_parity();
      "resets": run_resets();
      default: fail({"unknown test ", name});
    endcase
    wait_idle();
    if (expected_queue.size() != 0) fail($sformatf("%0d fragments never came", expected_queue.size()));
    progress($sformatf("%0d windows: %0d unwritten, %0d with PARITY, %0d with TAG, %0d with INVALID", issued_count,
                       windows_unwritten, windows_parity, windows_tag, windows_invalid));
    if (issued_count == 0) fail("no window was read");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  endtask

  // Start
  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) test_name = name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = CORE_PERIOD;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if ($value$plusargs("sram_flip=%h", flip_marker)) flip_on = 1'b1;
    if (test_name == "registers" || test_name == "parity") watchdog_ns = 8.0e6;
    progress($sformatf("seed %0d, core_clk period %0.3f ns, watchdog %0.0f us", seed, core_period,
                       watchdog_ns / 1000.0));
    run_test(test_name);
  end

  // Stop a run that hangs
  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_ns / 1000.0));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
