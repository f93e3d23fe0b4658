// Leyte-ROF testbench definitions
`timescale 1ns/1ps

package rof_tb_pkg;

  // Clock periods in ns
  localparam real BC_PERIOD = 24.950;
  localparam real LINK_PERIOD = 12.500;
  localparam real HCLK_PERIOD = 20.000;
  localparam real CORE_PERIOD = 8.510;

  // Clock domains
  localparam int BC = 0;
  localparam int CORE = 1;
  localparam int LINK = 2;
  localparam int HCLK = 3;

  // Minimum reset lengths in cycles of the domain's own clock
  localparam int MIN_RESET_CYCLES [4] = '{16, 32, 16, 16};

  // Record markers
  localparam logic [7:0] EVENT_MARKER = 8'hE1;
  localparam logic [7:0] TRAILER_MARKER = 8'hE2;
  localparam logic [3:0] FRAGMENT_MARKER = 4'hC;

  // Fragment status bits, counted from bit 42
  localparam int STATUS_PARITY = 0;
  localparam int STATUS_TAG = 1;
  localparam int STATUS_UNWRITTEN = 2;
  localparam int STATUS_STOPPED = 3;
  localparam int STATUS_INVALID = 4;

  // Cause flags, counted from bit 48
  localparam int FLAG_CORE_RESET = 0;
  localparam int FLAG_BC_RESET = 1;
  localparam int FLAG_LINK_RESET = 2;
  localparam int FLAG_STOP_TIMEOUT = 3;
  localparam int FLAG_SEQUENCE = 4;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BRIDGE_STATUS = 12'h004;
  localparam logic [11:0] REG_LATENCY = 12'h010;
  localparam logic [11:0] REG_WINDOW = 12'h014;
  localparam logic [11:0] REG_RUN = 12'h018;
  localparam logic [11:0] REG_STOP = 12'h01C;
  localparam logic [11:0] REG_PART_STATUS = 12'h020;
  localparam logic [11:0] REG_EVENT_STATUS = 12'h024;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h028;
  localparam logic [11:0] REG_LOST_COUNT = 12'h02C;

  // Partition registers
  localparam int PREG_PARITY_ERRORS = 12;
  localparam int PREG_TAG_ERRORS = 13;
  localparam int PREG_UNWRITTEN_READS = 14;
  localparam int PREG_PART_ID = 15;

  // Reset and constant register values
  localparam logic [31:0] ID_VALUE = 32'h524F_4601;
  localparam logic [31:0] PART_ID_VALUE = 32'h0000_0C12;
  localparam int LATENCY_RESET = 100;
  localparam int WINDOW_RESET = 5;

  // Window classes of the row history
  localparam int DATA_CERTAIN = 0;
  localparam int DATA_UNCERTAIN = 1;
  localparam int DATA_ABSENT = 2;

  // Fixed sizes of the design
  localparam int ORBIT_LENGTH = 3564;
  localparam int HOLD_OFF_CROSSINGS = 16;
  localparam int REFILL_CROSSINGS = 520;
  localparam int BRIDGE_TIMEOUT_CYCLES = 64;
  localparam int DRAIN_TIMEOUT_CYCLES = 2048;

  function automatic logic [11:0] partition_register(int partition, int index);
    return 12'h100 + 12'(64 * partition + 4 * index);
  endfunction

  // CRC-32 of IEEE 802.3, reflected, over the low bytes of a word
  function automatic logic [31:0] crc32_bytes(logic [31:0] crc, logic [63:0] word, int bytes);
    for (int k = 0; k < bytes; k++) begin
      crc = crc ^ {24'd0, word[8*k +: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic int fragment_words(int kept, int window);
    return 1 + (10 * kept * window + 63) / 64;
  endfunction

  function automatic int count_ones(logic [11:0] bits);
    int total = 0;
    for (int i = 0; i < 12; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

  localparam realtime FOREVER = 1.0e15;

  // Values a register or state had over time, with spans in which either of two values held
  class value_history;
    realtime starts [$];
    realtime ends [$];
    int values [$];
    int found_values [$];
    int found_segments [$];

    function new(int initial_value);
      starts.push_back(0.0);
      ends.push_back(FOREVER);
      values.push_back(initial_value);
    endfunction

    // Set a new value that takes effect somewhere between two times
    function void set(realtime from, realtime later, int value);
      while (starts.size() > 1 && starts[starts.size() - 1] > from) begin
        void'(starts.pop_back());
        void'(ends.pop_back());
        void'(values.pop_back());
      end
      ends[ends.size() - 1] = later;
      starts.push_back(from);
      ends.push_back(FOREVER);
      values.push_back(value);
    endfunction

    // Give the values of 0 and 1 seen in a span as a two-bit mask
    function int mask(realtime from, realtime later);
      int result = 0;
      for (int k = 0; k < starts.size(); k++) begin
        if (starts[k] <= later && ends[k] >= from) result |= 1 << values[k];
      end
      return result;
    endfunction

    // Collect every value seen in a span, with the index of its segment
    function void collect(realtime from, realtime later);
      found_values.delete();
      found_segments.delete();
      for (int k = 0; k < starts.size(); k++) begin
        if (starts[k] <= later && ends[k] >= from) begin
          found_values.push_back(values[k]);
          found_segments.push_back(k);
        end
      end
    endfunction
  endclass

  // Spans in which a partition's buffer rows may be missing
  class row_history;
    realtime starts [$];
    realtime release_min [$];
    realtime release_max [$];

    function void open(realtime at);
      starts.push_back(at);
      release_min.push_back(FOREVER);
      release_max.push_back(FOREVER);
    endfunction

    function void close(realtime earliest, realtime latest);
      for (int k = starts.size() - 1; k >= 0; k--) begin
        if (release_min[k] == FOREVER) begin
          release_min[k] = earliest;
          release_max[k] = latest;
          return;
        end
      end
    endfunction

    // Classify a window as surely written, surely not written, or either
    function int classify(realtime window_time, realtime accept_time, realtime now);
      int result = DATA_CERTAIN;
      for (int k = 0; k < starts.size(); k++) begin
        if (window_time < release_min[k] && accept_time > release_max[k]) return DATA_ABSENT;
        if (starts[k] <= now && release_max[k] >= window_time - BC_PERIOD) result = DATA_UNCERTAIN;
      end
      return result;
    endfunction
  endclass

  function automatic string domain_name(int domain);
    case (domain)
      BC: return "bc";
      CORE: return "core";
      LINK: return "link";
      default: return "hclk";
    endcase
  endfunction

endpackage
