// Testbench common package

`ifndef MSHR_TB_PKG_SVH
`define MSHR_TB_PKG_SVH

package mshr_tb_pkg;

  localparam int PORTS = 16;
  localparam int BANKS = 4;
  localparam int ENTRY_SLOTS = 32;
  localparam int LINE_BITS = 34;
  localparam int TAG_COUNT = 1024;
  localparam int PREFETCH_TAG_FIRST = 960;
  localparam int CREDIT_CEILING = 63;

  // Clock and run state, written by the top
  longint edge_index = 0;
  bit trace_on = 0;
  int error_count = 0;

  // Revision under test: +eco selects the ECO revision's late merges
  bit eco_revision = 0;

  // Report one failed check, and end the run once too many have failed
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("ERROR edge %0d: %s", edge_index, message);
    if (error_count == 30) begin
      $display("BENCH FAIL: stopped after %0d failed checks", error_count);
      $finish;
    end
  endfunction

  // Stimulus of one request on a PE port
  typedef struct {
    logic [33:0] line;
    logic [3:0]  word;
    logic [1:0]  op;
    int          gap;
    longint      not_before;
  } stimulus_t;

  typedef enum int {
    CREDIT_ALWAYS,
    CREDIT_NONE,
    CREDIT_RANDOM
  } credit_mode_t;

  // Knobs of the PE-cluster models
  stimulus_t pe_queue [PORTS][$];
  credit_mode_t credit_mode [PORTS] = '{default: CREDIT_ALWAYS};
  int credit_permille [PORTS] = '{default: 1000};
  int credit_delay [PORTS] = '{default: 0};
  int credit_early [PORTS] = '{default: 0};
  int pe_unused_credits [PORTS] = '{default: 0};
  bit valid_in_reset = 1;

  // Knobs of the memory model
  int mem_ready_permille = 1000;
  int mem_latency_min = 20;
  int mem_latency_max = 20;
  bit mem_reorder = 0;
  bit mem_interleave = 0;
  int mem_malformed_permille = 0;
  bit mem_garbage_in_reset = 0;
  logic [255:0] mem_config_queue [$];
  logic [7:0] mem_stray_tag_queue [$];
  longint mem_hold_until [logic [33:0]];

  // Xorshift generator, so that stimulus does not depend on the simulator's seeding
  class tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 64'd0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int bound);
      logic [63:0] value;
      if (bound <= 1) return 0;
      value = next();
      return int'(value[62:31] % 32'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  tb_random stimulus_random;

  // Bank of a line under the given hash masks
  function automatic logic [1:0] bank_of(logic [33:0] line, logic [31:0] hash0, logic [31:0] hash1);
    logic [1:0] folded;
    folded[0] = ^(line[33:2] & hash0);
    folded[1] = ^(line[33:2] & hash1);
    return line[1:0] ^ folded;
  endfunction

  // Mix a line and word into 16 check bits
  function automatic logic [15:0] mix16(logic [15:0] version, logic [33:0] line, logic [3:0] word);
    logic [31:0] value;
    value = {line[31:0]} ^ {line[33:32], 10'd0, version, word} ^ 32'h6D2B_79F5;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value[15:0] ^ value[31:16];
  endfunction

  // Word that memory returns for one read; the read number sits in the upper half
  function automatic logic [31:0] memory_word(int version, logic [33:0] line, logic [3:0] word);
    logic [15:0] number;
    number = version[15:0];
    return {number, mix16(number, line, word)};
  endfunction

  // Print an exact ratio, truncated to six decimals
  function automatic string ratio_text(longint numerator, longint denominator);
    longint whole;
    longint rest;
    string text;
    if (denominator <= 0) return "0";
    whole = numerator / denominator;
    rest = numerator % denominator;
    text = $sformatf("%0d.", whole);
    for (int digit = 0; digit < 6; digit++) begin
      rest = rest * 10;
      text = {text, $sformatf("%0d", rest / denominator)};
      rest = rest % denominator;
    end
    return text;
  endfunction

endpackage

`endif
