`timescale 1ns/1ps

package trg_model_pkg;

  // SIZES
  localparam int UNITS = 14;
  localparam int GROUPS = 4;
  localparam int RESULTS = 3 * UNITS;
  localparam int TERMS = 24;
  localparam int EVENTS = 16;
  localparam int LEVELS = 8;
  localparam int NODES = 5;
  localparam int WORD_BITS = 256;
  localparam int CAPTURE_BITS = 320;
  localparam int TIME_BITS = 29;

  // PIPELINE AND DELAY LINE
  // The line depth is 512 words for marina_trg and 256 for marina_trg_d256, set by the same define as the RTL's.
`ifdef TRG_LINE_DEPTH
  parameter int LINE_DEPTH = `TRG_LINE_DEPTH;
`else
  parameter int LINE_DEPTH = 512;
`endif
  localparam int DELAY_BITS = $clog2(LINE_DEPTH);
  localparam int EVENT_LATENCY = 5;
  localparam int TRACE_LATENCY = 5;
  localparam int DELAY_MIN = 6;
  localparam int DELAY_MAX = LINE_DEPTH - 1;
  localparam int DELAY_RESET = LINE_DEPTH / 2;
  localparam int HISTORY = 1024;
  localparam int RELEASE_EDGES = 2;

  // RING
  localparam int RING_LATENCY = 5;
  localparam int FRAME_BYTES = 11;
  localparam int FRAME_GAP = 12;
  localparam int TRANSFER_RING_CYCLES = 12;
  localparam real NOMINAL_CLK_NS = 9.09;
  localparam int CFG_ASSERT_RING_CYCLES = 3;
  // cfg_rst_n is released at the second or third ring edge after the clk domain leaves reset, and the second
  // edge can follow it by little more than one ring cycle.
  localparam int CFG_RELEASE_MIN_RING_CYCLES = 1;
  localparam int CFG_RELEASE_MAX_RING_CYCLES = 3;

  // Landing and capture windows are stretched by this many clk cycles, because the model applies
  // qualifier and offset registers at the event and trace stages while the design may use them earlier.
  localparam int STAGE_SLACK_CYCLES = 10;
  localparam int ARMED_SYNC_RING_CYCLES = 3;
  localparam int MAX_BRANCHES = 256;

  // STATUS CODES
  localparam bit [7:0] STATUS_OK = 8'h01;
  localparam bit [7:0] STATUS_BUSY = 8'h02;
  localparam bit [7:0] STATUS_ADDRESS = 8'h03;
  localparam bit [7:0] STATUS_VALUE = 8'h04;
  localparam bit [7:0] STATUS_RESET = 8'h05;
  localparam bit [7:0] STATUS_ARMED = 8'h06;
  localparam bit [7:0] STATUS_NO_DATA = 8'h07;
  localparam bit [7:0] STATUS_OPCODE = 8'h08;

  // OPERATIONS
  localparam bit [1:0] OP_WRITE = 2'd0;
  localparam bit [1:0] OP_READ_REQUEST = 2'd1;
  localparam bit [1:0] OP_READ_DATA = 2'd2;
  localparam bit [1:0] OP_UNDEFINED = 2'd3;

  // TOP NODE ADDRESSES
  localparam bit [7:0] ADDR_EVENT_MASK = 8'h00;
  localparam bit [7:0] ADDR_ADVANCE_MASK = 8'h20;
  localparam bit [7:0] ADDR_COUNT = 8'h21;
  localparam bit [7:0] ADDR_RESTART_MASK = 8'h22;
  localparam bit [7:0] ADDR_STORE_MASK = 8'h23;
  localparam bit [7:0] ADDR_LAST_LEVEL = 8'h40;
  localparam bit [7:0] ADDR_CONTROL = 8'h41;
  localparam bit [7:0] ADDR_DELAY = 8'h42;
  localparam bit [7:0] ADDR_STATUS = 8'h48;
  localparam bit [7:0] ADDR_OCCURRENCES = 8'h49;

  // PARTITION NODE ADDRESSES
  localparam bit [7:0] ADDR_LOW = 8'h00;
  localparam bit [7:0] ADDR_HIGH = 8'h01;
  localparam bit [7:0] ADDR_MASK = 8'h02;
  localparam bit [7:0] ADDR_TERM_SELECT = 8'h40;

  // WHAT A CONTROL WRITE MET AT ITS EDGE
  localparam int CONTROL_MET_NONE = 0;
  localparam int CONTROL_MET_FIRE = 1;
  localparam int CONTROL_MET_REARM = 2;

  typedef enum int {
    REG_NONE,
    REG_PLAIN,
    REG_READ_ONLY,
    REG_LEVEL,
    REG_CONTROL,
    REG_DELAY
  } reg_kind_e;

  typedef struct packed {
    bit valid;
    bit defer;
    bit [3:0] index;
    bit [7:0] data;
    bit [63:0] key;
  } ring_slot_t;

  // REGISTER MAP
  function automatic reg_kind_e register_kind(int node, bit [7:0] address);
    if (node == 0) begin
      if (address < 8'h10) return REG_PLAIN;
      if (address >= ADDR_ADVANCE_MASK && address <= ADDR_LAST_LEVEL) return REG_LEVEL;
      if (address == ADDR_CONTROL) return REG_CONTROL;
      if (address == ADDR_DELAY) return REG_DELAY;
      if (address == ADDR_STATUS || address == ADDR_OCCURRENCES) return REG_READ_ONLY;
      return REG_NONE;
    end
    if (address < 4 * UNITS && address[1:0] != 2'd3) return REG_PLAIN;
    if (address >= ADDR_TERM_SELECT && address < ADDR_TERM_SELECT + TERMS) return REG_PLAIN;
    return REG_NONE;
  endfunction

  function automatic int register_width(int node, bit [7:0] address);
    if (node == 0) begin
      if (address < 8'h10) return TERMS;
      if (address >= ADDR_ADVANCE_MASK && address < ADDR_LAST_LEVEL) return 16;
      case (address)
        ADDR_LAST_LEVEL: return LEVELS;
        ADDR_CONTROL: return 2;
        ADDR_DELAY: return DELAY_BITS;
        ADDR_STATUS: return 5;
        ADDR_OCCURRENCES: return 16;
        default: return 0;
      endcase
    end
    if (address < 4 * UNITS) return 64;
    return RESULTS;
  endfunction

  function automatic bit [63:0] register_reset(int node, bit [7:0] address);
    if (node == 0 && address == ADDR_DELAY) return DELAY_RESET;
    return 0;
  endfunction

  function automatic bit [63:0] width_mask(int width);
    if (width >= 64) return '1;
    return (64'd1 << width) - 64'd1;
  endfunction

  function automatic string status_name(bit [7:0] code);
    case (code)
      STATUS_OK: return "OK";
      STATUS_BUSY: return "BUSY";
      STATUS_ADDRESS: return "ADDRESS";
      STATUS_VALUE: return "VALUE";
      STATUS_RESET: return "RESET";
      STATUS_ARMED: return "ARMED";
      STATUS_NO_DATA: return "NO_DATA";
      STATUS_OPCODE: return "OPCODE";
      default: return $sformatf("0x%02h", code);
    endcase
  endfunction

  function automatic string status_set_name(bit [15:0] allowed);
    string text = "";
    for (int code = 0; code < 16; code++) begin
      if (allowed[code]) text = {text, (text == "") ? "" : "|", status_name(8'(code))};
    end
    return (text == "") ? "none" : text;
  endfunction

  // First status that applies, in priority order, for one hypothesis about the node.
  function automatic bit [7:0] decide_status(int node, bit [1:0] op, bit [7:0] address, bit [63:0] data,
                                             bit cfg_reset, bit busy, bit armed, bit held_match);
    reg_kind_e kind;
    kind = register_kind(node, address);
    if (cfg_reset) return STATUS_RESET;
    if (op == OP_UNDEFINED) return STATUS_OPCODE;
    if (busy) return STATUS_BUSY;
    if (kind == REG_NONE || (op == OP_WRITE && kind == REG_READ_ONLY)) return STATUS_ADDRESS;
    if (op == OP_WRITE && kind == REG_LEVEL && armed) return STATUS_ARMED;
    if (op == OP_WRITE && kind == REG_DELAY && (data < DELAY_MIN || data > DELAY_MAX)) return STATUS_VALUE;
    if (op == OP_READ_DATA && !held_match) return STATUS_NO_DATA;
    return STATUS_OK;
  endfunction

  // CONFIGURATION
  class trg_config;
    bit [TERMS-1:0] event_mask [EVENTS];
    bit [15:0] advance_mask [LEVELS];
    bit [15:0] count [LEVELS];
    bit [15:0] restart_mask [LEVELS];
    bit [15:0] store_mask [LEVELS];
    bit [LEVELS-1:0] last_level;
    bit [DELAY_BITS-1:0] delay;
    bit [63:0] low [GROUPS][UNITS];
    bit [63:0] high [GROUPS][UNITS];
    bit [63:0] mask [GROUPS][UNITS];
    bit [RESULTS-1:0] term_select [GROUPS][TERMS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int e = 0; e < EVENTS; e++) event_mask[e] = 0;
      for (int l = 0; l < LEVELS; l++) begin
        advance_mask[l] = 0;
        count[l] = 0;
        restart_mask[l] = 0;
        store_mask[l] = 0;
      end
      last_level = 0;
      delay = DELAY_RESET;
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < UNITS; u++) begin
          low[g][u] = 0;
          high[g][u] = 0;
          mask[g][u] = 0;
        end
        for (int t = 0; t < TERMS; t++) term_select[g][t] = 0;
      end
    endfunction

    function trg_config copy();
      trg_config other = new();
      other.event_mask = event_mask;
      other.advance_mask = advance_mask;
      other.count = count;
      other.restart_mask = restart_mask;
      other.store_mask = store_mask;
      other.last_level = last_level;
      other.delay = delay;
      other.low = low;
      other.high = high;
      other.mask = mask;
      other.term_select = term_select;
      return other;
    endfunction

    function bit same(trg_config other);
      if (other == this) return 1;
      if (last_level != other.last_level || delay != other.delay) return 0;
      for (int e = 0; e < EVENTS; e++) if (event_mask[e] != other.event_mask[e]) return 0;
      for (int l = 0; l < LEVELS; l++) begin
        if (advance_mask[l] != other.advance_mask[l] || count[l] != other.count[l]) return 0;
        if (restart_mask[l] != other.restart_mask[l] || store_mask[l] != other.store_mask[l]) return 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < UNITS; u++) begin
          if (low[g][u] != other.low[g][u] || high[g][u] != other.high[g][u]) return 0;
          if (mask[g][u] != other.mask[g][u]) return 0;
        end
        for (int t = 0; t < TERMS; t++) if (term_select[g][t] != other.term_select[g][t]) return 0;
      end
      return 1;
    endfunction

    // Configuration registers only; the branch answers CONTROL and the status registers.
    function bit [63:0] read(int node, bit [7:0] address);
      int group;
      if (node == 0) begin
        if (address < 8'h10) return 64'(event_mask[address[3:0]]);
        if (address >= ADDR_ADVANCE_MASK && address < ADDR_LAST_LEVEL) begin
          case (address[1:0])
            2'd0: return 64'(advance_mask[address[4:2]]);
            2'd1: return 64'(count[address[4:2]]);
            2'd2: return 64'(restart_mask[address[4:2]]);
            default: return 64'(store_mask[address[4:2]]);
          endcase
        end
        if (address == ADDR_LAST_LEVEL) return 64'(last_level);
        if (address == ADDR_DELAY) return 64'(delay);
        return 0;
      end
      group = node - 1;
      if (address < 4 * UNITS) begin
        case (address[1:0])
          2'd0: return low[group][address[7:2]];
          2'd1: return high[group][address[7:2]];
          2'd2: return mask[group][address[7:2]];
          default: return 0;
        endcase
      end
      if (address >= ADDR_TERM_SELECT && address < ADDR_TERM_SELECT + TERMS)
        return 64'(term_select[group][address - ADDR_TERM_SELECT]);
      return 0;
    endfunction

    function void write(int node, bit [7:0] address, bit [63:0] data);
      int group;
      if (node == 0) begin
        if (address < 8'h10) event_mask[address[3:0]] = data[TERMS-1:0];
        else if (address >= ADDR_ADVANCE_MASK && address < ADDR_LAST_LEVEL) begin
          case (address[1:0])
            2'd0: advance_mask[address[4:2]] = data[15:0];
            2'd1: count[address[4:2]] = data[15:0];
            2'd2: restart_mask[address[4:2]] = data[15:0];
            default: store_mask[address[4:2]] = data[15:0];
          endcase
        end
        else if (address == ADDR_LAST_LEVEL) last_level = data[LEVELS-1:0];
        else if (address == ADDR_DELAY) delay = data[DELAY_BITS-1:0];
        return;
      end
      group = node - 1;
      if (address < 4 * UNITS) begin
        case (address[1:0])
          2'd0: low[group][address[7:2]] = data;
          2'd1: high[group][address[7:2]] = data;
          2'd2: mask[group][address[7:2]] = data;
          default: ;
        endcase
      end
      else if (address >= ADDR_TERM_SELECT && address < ADDR_TERM_SELECT + TERMS)
        term_select[group][address - ADDR_TERM_SELECT] = data[RESULTS-1:0];
    endfunction

    function bit [RESULTS-1:0] unit_results(int group, bit [63:0] slice);
      bit [RESULTS-1:0] results;
      for (int u = 0; u < UNITS; u++) begin
        bit [63:0] masked;
        bit [63:0] lower;
        bit [63:0] upper;
        masked = slice & mask[group][u];
        lower = low[group][u];
        upper = high[group][u];
        results[3*u] = (masked == (lower & mask[group][u]));
        results[3*u+1] = (lower <= masked) && (masked <= upper);
        results[3*u+2] = (masked < lower) || (masked > upper);
      end
      return results;
    endfunction

    function bit [TERMS-1:0] terms(bit [WORD_BITS-1:0] word, bit valid);
      bit [TERMS-1:0] value;
      if (!valid) return '0;
      value = '1;
      for (int g = 0; g < GROUPS; g++) begin
        bit [RESULTS-1:0] results;
        results = unit_results(g, word[64*g +: 64]);
        for (int t = 0; t < TERMS; t++) begin
          if ((results & term_select[g][t]) != term_select[g][t]) value[t] = 1'b0;
        end
      end
      return value;
    endfunction

    function bit [EVENTS-1:0] events(bit [WORD_BITS-1:0] word, bit valid);
      bit [EVENTS-1:0] value;
      bit [TERMS-1:0] term_value;
      term_value = terms(word, valid);
      for (int e = 0; e < EVENTS; e++) value[e] = |(term_value & event_mask[e]);
      return value;
    endfunction
  endclass

  // ONE OUTCOME OF THE CLK DOMAIN
  class trg_branch;
    trg_config cfg;
    bit armed;
    bit rearm;
    bit triggered;
    bit [2:0] level;
    bit [15:0] count;
    bit [2:0] level_before;
    bit [15:0] count_before;
    bit rearmed;                 // the sequencer re-armed itself at this edge
    int control_met;             // what the last CONTROL write met at its edge
    bit [EVENTS-1:0] event_reg;
    int delay_used;
    longint last_delivered;
    longint marked_word;
    bit [HISTORY-1:0] mark_tag;
    bit [HISTORY-1:0] store_tag;
    bit out_deliverable;
    bit out_valid;
    bit out_mark;
    bit out_store;
    bit [WORD_BITS-1:0] out_data;
    bit [TIME_BITS-1:0] out_time;
    bit [63:0] applied;
    int capture_node [$];
    bit [63:0] capture_value [$];

    function new();
      cfg = new();
      armed = 0;
      rearm = 0;
      triggered = 0;
      level = 0;
      count = 0;
      level_before = 0;
      count_before = 0;
      rearmed = 0;
      control_met = CONTROL_MET_NONE;
      event_reg = 0;
      delay_used = DELAY_RESET;
      last_delivered = -1;
      marked_word = -1;
      mark_tag = '0;
      store_tag = '0;
      out_deliverable = 0;
      out_valid = 0;
      out_mark = 0;
      out_store = 0;
      out_data = '0;
      out_time = '0;
      applied = 0;
    endfunction

    function trg_branch copy();
      trg_branch other = new();
      other.cfg = cfg;
      other.armed = armed;
      other.rearm = rearm;
      other.triggered = triggered;
      other.level = level;
      other.count = count;
      other.level_before = level_before;
      other.count_before = count_before;
      other.rearmed = rearmed;
      other.control_met = control_met;
      other.event_reg = event_reg;
      other.delay_used = delay_used;
      other.last_delivered = last_delivered;
      other.marked_word = marked_word;
      other.mark_tag = mark_tag;
      other.store_tag = store_tag;
      other.out_deliverable = out_deliverable;
      other.out_valid = out_valid;
      other.out_mark = out_mark;
      other.out_store = out_store;
      other.out_data = out_data;
      other.out_time = out_time;
      other.applied = applied;
      other.capture_node = capture_node;
      other.capture_value = capture_value;
      return other;
    endfunction

    function bit same(trg_branch other);
      if (armed != other.armed || triggered != other.triggered) return 0;
      if (rearm != other.rearm || control_met != other.control_met) return 0;
      if (level != other.level || count != other.count) return 0;
      if (event_reg != other.event_reg || delay_used != other.delay_used) return 0;
      if (last_delivered != other.last_delivered || applied != other.applied) return 0;
      if (out_deliverable != other.out_deliverable || out_valid != other.out_valid) return 0;
      if (out_mark != other.out_mark || out_store != other.out_store) return 0;
      if (out_deliverable && (out_data != other.out_data || out_time != other.out_time)) return 0;
      if (mark_tag != other.mark_tag || store_tag != other.store_tag) return 0;
      if (!cfg.same(other.cfg)) return 0;
      other.cfg = cfg;
      return 1;
    endfunction

    function bit [63:0] read(int node, bit [7:0] address);
      if (node == 0) begin
        case (address)
          ADDR_CONTROL: return {62'd0, rearm, armed};
          ADDR_STATUS: return {59'd0, level, triggered, armed};
          ADDR_OCCURRENCES: return 64'(count);
          default: ;
        endcase
      end
      return cfg.read(node, address);
    endfunction

    function void add_capture(int node, bit [63:0] value);
      foreach (capture_node[i]) begin
        if (capture_node[i] == node && capture_value[i] == value) return;
      end
      capture_node.push_back(node);
      capture_value.push_back(value);
    endfunction

    function void clear_captures(int node);
      int kept_node [$];
      bit [63:0] kept_value [$];
      foreach (capture_node[i]) begin
        if (capture_node[i] != node) begin
          kept_node.push_back(capture_node[i]);
          kept_value.push_back(capture_value[i]);
        end
      end
      capture_node = kept_node;
      capture_value = kept_value;
    endfunction

    function bit has_capture(int node, bit [63:0] value);
      foreach (capture_node[i]) begin
        if (capture_node[i] == node && capture_value[i] == value) return 1;
      end
      return 0;
    endfunction

    function string captures_text(int node);
      string text = "";
      foreach (capture_node[i]) begin
        if (capture_node[i] == node) text = {text, $sformatf(" %h", capture_value[i])};
      end
      return (text == "") ? " none" : text;
    endfunction

    function void merge_captures(trg_branch other);
      foreach (other.capture_node[i]) add_capture(other.capture_node[i], other.capture_value[i]);
    endfunction
  endclass

  // A WRITE OR READ CAPTURE CROSSING TO THE CLK DOMAIN
  class trg_transfer;
    int slot;
    int node;
    bit [7:0] address;
    bit [63:0] data;
    bit is_read;
    longint frame_key;
    real t_low;
    real t_high;
    bit optional;
    bit conditional;
    bit cancelled;
    bit retired;

    function new();
      slot = -1;
      optional = 0;
      conditional = 0;
      cancelled = 0;
      retired = 0;
    endfunction
  endclass

  // RING NODE
  class trg_node;
    bit in_frame;
    longint key;
    longint first_edge;
    bit acting;
    bit decided;
    bit [1:0] op;
    bit [7:0] address;
    bit [63:0] data;
    bit [15:0] allowed;
    bit ok_effective;
    real t_decide;
    bit recheck;           // decided in test mode, where rst_n may still change before the node registers it
    bit has_accept;
    bit accept_certain;
    bit accept_was_read_request;
    longint accept_edge;
    real accept_time;
    bit held_valid;
    bit [7:0] held_address;
    bit held_uncertain;
    bit held_any;

    function new();
      clear();
    endfunction

    function void clear();
      in_frame = 0;
      key = -1;
      first_edge = 0;
      acting = 0;
      decided = 0;
      op = 0;
      address = 0;
      data = 0;
      allowed = 0;
      ok_effective = 0;
      t_decide = 0;
      recheck = 0;
      has_accept = 0;
      accept_certain = 0;
      accept_was_read_request = 0;
      accept_edge = 0;
      accept_time = 0;
      held_valid = 0;
      held_address = 0;
      held_uncertain = 0;
      held_any = 0;
    endfunction
  endclass

  // ONE FRAME AS SENT AND AS SEEN
  class trg_frame;
    longint key;
    bit [7:0] sent [FRAME_BYTES];
    bit [7:0] seen [FRAME_BYTES];
    int node;
    bit [1:0] op;
    bit [7:0] address;
    bit [15:0] allowed;
    bit replace_possible;
    bit held_any;
    bit held_uncertain;
    int transfer_index;
    bit aborted;
    bit dropped;
    bit complete;
    bit [7:0] status_seen;
    bit [7:0] header_seen;
    bit [63:0] data_seen;
    int latency;

    function new();
      node = -1;
      allowed = 0;
      replace_possible = 0;
      held_any = 0;
      held_uncertain = 0;
      transfer_index = -1;
      aborted = 0;
      dropped = 0;
      complete = 0;
      status_seen = 0;
      header_seen = 0;
      data_seen = 0;
      latency = -1;
    endfunction
  endclass

  typedef struct {
    real t_fall;
    real t_rise;
    real t_exit;
    bit has_rise;
    bit has_exit;
    bit bypass_fall;   // test_mode was 1 when rst_n fell, so cfg_rst_n followed it at once
    bit bypass_rise;   // test_mode was 1 when rst_n rose
  } reset_episode_t;

  typedef struct {
    real t;
    bit any;
    bit all;
  } armed_record_t;

  // THE BLOCK
  // Every clk-domain outcome that the outputs have not ruled out yet is kept as a branch. A write forks the
  // branches at each edge of its landing window, a read collects the values each branch holds over its
  // capture window, and every observed output or read value drops the branches that disagree with it.
  class trg_model;
    string run_name;
    int mismatches;
    int quiet_after;
    int peak_branches;
    real clk_period;
    real ring_period;
    // The spacing and landing bounds hold at the nominal clocks and are stretched in proportion for a slower clk.
    int frame_gap;
    int transfer_cycles;

    // CLK DOMAIN
    longint clk_edge;
    bit rst_level;
    bit clk_reset;
    int high_edges;
    longint words_taken;
    bit [WORD_BITS-1:0] history_data [HISTORY];
    bit history_valid [HISTORY];
    bit [WORD_BITS-1:0] line_data [LINE_DEPTH];
    bit line_valid [LINE_DEPTH];
    longint line_word [LINE_DEPTH];       // word held at each line address
    trg_branch branches [$];
    bit [CAPTURE_BITS-1:0] capture_pipe [2];
    int capture_edges;
    reset_episode_t episodes [$];
    armed_record_t armed_history [$];
    int release_edges;
    longint time_from [$];                  // first word of each timestamp shift
    bit [TIME_BITS-1:0] time_offset [$];

    // TEST MODE
    bit test_mode;
    bit trace_open;                         // trace outputs undefined, from test mode to a reset in function
    int ring_release_edges;

    // TRANSFERS
    trg_transfer transfers [$];

    // RING DOMAIN
    longint ring_edge;
    bit ring_rst_level;
    bit ring_reset;
    int ring_high;
    ring_slot_t stage [NODES];
    ring_slot_t out_slot;
    trg_node nodes [NODES];
    trg_frame frames [longint];
    bit node0_in_frame;
    int node0_index;
    longint node0_key;

    function new(string name, real clk_period_ns, real ring_period_ns);
      run_name = name;
      mismatches = 0;
      quiet_after = 40;
      peak_branches = 1;
      clk_period = clk_period_ns;
      ring_period = ring_period_ns;
      frame_gap = FRAME_GAP;
      transfer_cycles = TRANSFER_RING_CYCLES;
      if (clk_period > 1.01 * NOMINAL_CLK_NS) begin
        frame_gap = int'($ceil(FRAME_GAP * clk_period / NOMINAL_CLK_NS));
        transfer_cycles = int'($ceil(TRANSFER_RING_CYCLES * clk_period / NOMINAL_CLK_NS));
      end
      clk_edge = 0;
      rst_level = 1;
      clk_reset = 1;
      high_edges = 0;
      words_taken = 0;
      capture_edges = 0;
      release_edges = RELEASE_EDGES;
      ring_release_edges = RELEASE_EDGES;
      test_mode = 0;
      trace_open = 0;
      begin
        trg_branch first = new();
        branches.push_back(first);
      end
      ring_edge = 0;
      ring_rst_level = 1;
      ring_reset = 1;
      ring_high = 0;
      for (int k = 0; k < NODES; k++) begin
        nodes[k] = new();
        stage[k] = '0;
      end
      out_slot = '0;
      node0_in_frame = 0;
      node0_index = 0;
      node0_key = -1;
    endfunction

    // REPORTING
    function void mismatch(string what, string expected, string seen);
      mismatches++;
      if (mismatches <= quiet_after) begin
        $display("MISMATCH t=%0.3f ns run=%s: %s", $realtime, run_name, what);
        $display("  expected: %s", expected);
        $display("  seen:     %s", seen);
      end
    endfunction

    // RESETS
    function void set_rst(bit level, real t);
      if (!level && rst_level) begin
        reset_episode_t episode;
        episode.t_fall = t;
        episode.t_rise = 0;
        episode.t_exit = 0;
        episode.has_rise = 0;
        episode.has_exit = 0;
        episode.bypass_fall = test_mode;
        episode.bypass_rise = 0;
        episodes.push_back(episode);
        apply_clk_reset();
      end
      else if (level && !rst_level && episodes.size() > 0) begin
        episodes[episodes.size()-1].t_rise = t;
        episodes[episodes.size()-1].has_rise = 1;
        episodes[episodes.size()-1].bypass_rise = test_mode;
        release_edges = test_mode ? 0 : RELEASE_EDGES;
        if (test_mode) begin
          episodes[episodes.size()-1].t_exit = t;
          episodes[episodes.size()-1].has_exit = 1;
        end
      end
      rst_level = level;
    endfunction

    function void apply_clk_reset();
      trg_branch fresh = new();
      branches.delete();
      branches.push_back(fresh);
      clk_reset = 1;
      high_edges = 0;
      time_from.delete();
      time_offset.delete();
      foreach (transfers[i]) begin
        if (transfers[i].retired) continue;
        if (transfers[i].is_read) nodes[transfers[i].node].held_any = 1;
        transfers[i].cancelled = 1;
        transfers[i].retired = 1;
      end
      compact_transfers();
    endfunction

    function void set_ring_rst(bit level, real t);
      if (!level && ring_rst_level) apply_ring_reset();
      if (level && !ring_rst_level) ring_release_edges = test_mode ? 0 : RELEASE_EDGES;
      ring_rst_level = level;
    endfunction

    function void apply_ring_reset();
      for (int k = 0; k < NODES; k++) begin
        if (stage[k].valid && frames.exists(longint'(stage[k].key))) frames[longint'(stage[k].key)].dropped = 1;
        stage[k] = '0;
        nodes[k].clear();
      end
      if (out_slot.valid && frames.exists(longint'(out_slot.key))) frames[longint'(out_slot.key)].dropped = 1;
      out_slot = '0;
      node0_in_frame = 0;
      foreach (transfers[i]) begin
        if (!transfers[i].retired && !transfers[i].is_read) transfers[i].optional = 1;
      end
      ring_reset = 1;
      ring_high = 0;
    endfunction

    // What the ring nodes may see of cfg_rst_n at time t. In test mode cfg_rst_n is rst_n itself, and a node
    // registers its decision at the ring edge after t, so rst_n counts as it stands there.
    function void cfg_state(real t, output bit can_normal, output bit can_reset, output bit ok_effective);
      real t_edge;
      can_normal = 1;
      can_reset = 0;
      ok_effective = 1;
      t_edge = t + ring_period;
      foreach (episodes[i]) begin
        if (episodes[i].bypass_fall) begin
          if (t_edge < episodes[i].t_fall) continue;
        end
        else begin
          if (t < episodes[i].t_fall) continue;
          if (t <= episodes[i].t_fall + CFG_ASSERT_RING_CYCLES * ring_period) begin
            can_reset = 1;
            ok_effective = 0;
            continue;
          end
        end
        if (episodes[i].bypass_rise) begin
          if (t_edge < episodes[i].t_rise) begin
            can_reset = 1;
            can_normal = 0;
          end
          continue;
        end
        if (!episodes[i].has_exit || t < episodes[i].t_exit + CFG_RELEASE_MIN_RING_CYCLES * ring_period) begin
          can_reset = 1;
          can_normal = 0;
          continue;
        end
        if (t <= episodes[i].t_exit + CFG_RELEASE_MAX_RING_CYCLES * ring_period) can_reset = 1;
      end
    endfunction

    function bit cfg_certainly_reset_between(real t_from, real t_to);
      foreach (episodes[i]) begin
        real t_on;
        real t_off;
        bit has_off;
        t_on = episodes[i].bypass_fall ? episodes[i].t_fall : episodes[i].t_fall + CFG_ASSERT_RING_CYCLES * ring_period;
        t_off = episodes[i].bypass_rise ? episodes[i].t_rise
                                        : episodes[i].t_exit + CFG_RELEASE_MIN_RING_CYCLES * ring_period;
        has_off = episodes[i].bypass_rise ? episodes[i].has_rise : episodes[i].has_exit;
        if (t_on >= t_from && t_on <= t_to) return 1;
        if (t_on < t_from && (!has_off || t_off > t_from)) return 1;
      end
      return 0;
    endfunction

    // TEST MODE AND DEPOSITS
    // The trace outputs are undefined from test mode on until the clk domain leaves a reset in functional operation.
    function void set_test_mode(bit on);
      test_mode = on;
      if (on) trace_open = 1;
    endfunction

    // The capture stations shift scan data, so the bus is undefined until two edges after the shift.
    function void forget_capture();
      capture_edges = 0;
    endfunction

    // A value left in a register by a scan shift, which the design may use from one of the next few clk edges on.
    function void deposit(int node, bit [7:0] address, bit [63:0] data, real t);
      trg_transfer x = new();
      x.node = node;
      x.address = address;
      x.data = data;
      x.is_read = 0;
      x.frame_key = -1;
      x.t_low = t;
      x.t_high = t + 2 * clk_period;
      x.slot = free_slot();
      transfers.push_back(x);
    endfunction

    // Words from from_word on carry their timestamp plus offset, as a deposit into the timestamp counter leaves it.
    function void shift_timestamps(longint from_word, bit [TIME_BITS-1:0] offset);
      time_from.push_back(from_word);
      time_offset.push_back(offset);
    endfunction

    function bit [TIME_BITS-1:0] timestamp(longint word_index);
      bit [TIME_BITS-1:0] value;
      value = word_index[TIME_BITS-1:0];
      foreach (time_from[i]) if (word_index >= time_from[i]) value = value + time_offset[i];
      return value;
    endfunction

    // The word whose timestamp is value, among the words taken since the last reset.
    function longint word_of_time(bit [TIME_BITS-1:0] value);
      bit [TIME_BITS-1:0] word;
      word = value;
      foreach (time_offset[i]) word = word - time_offset[i];
      return longint'(word);
    endfunction

    function bit reset_fell_since(real t);
      foreach (episodes[i]) if (episodes[i].t_fall >= t) return 1;
      return 0;
    endfunction

    function void armed_state(real t, output bit can_armed, output bit can_disarmed);
      real t_from;
      t_from = t - ARMED_SYNC_RING_CYCLES * ring_period;
      can_armed = 0;
      can_disarmed = 0;
      for (int i = armed_history.size() - 1; i >= 0; i--) begin
        if (armed_history[i].any) can_armed = 1;
        if (!armed_history[i].all) can_disarmed = 1;
        if (armed_history[i].t <= t_from) break;
      end
      if (armed_history.size() == 0) can_disarmed = 1;
    endfunction

    function void record_armed(real t);
      armed_record_t record;
      record.t = t;
      record.any = 0;
      record.all = 1;
      foreach (branches[i]) begin
        if (branches[i].armed) record.any = 1;
        else record.all = 0;
      end
      if (armed_history.size() > 0 && armed_history[armed_history.size()-1].any == record.any &&
          armed_history[armed_history.size()-1].all == record.all) return;
      armed_history.push_back(record);
      while (armed_history.size() > 64) void'(armed_history.pop_front());
    endfunction

    // CLK DOMAIN OBSERVATION
    function void clk_check(logic [EVENTS-1:0] event_out, logic trigger_out, logic trace_valid,
                            logic trace_mark, logic trace_store, logic [WORD_BITS-1:0] trace_data,
                            logic [TIME_BITS-1:0] trace_time, logic [CAPTURE_BITS-1:0] capture_out);
      trg_branch kept [$];
      if (capture_edges >= 2 && capture_out !== capture_pipe[1]) begin
        mismatch("capture_out", $sformatf("%h", capture_pipe[1]), $sformatf("%h", capture_out));
      end
      foreach (branches[i]) begin
        trg_branch b;
        b = branches[i];
        if (event_out !== b.event_reg) continue;
        if (trigger_out !== b.triggered) continue;
        if (!trace_open) begin
          if (trace_valid !== b.out_valid || trace_mark !== b.out_mark || trace_store !== b.out_store) continue;
          if (b.out_deliverable && (trace_data !== b.out_data || trace_time !== b.out_time)) continue;
        end
        kept.push_back(b);
      end
      if (kept.size() > 0) begin
        branches = kept;
        return;
      end
      begin
        trg_branch b;
        string expected;
        b = branches[0];
        expected = $sformatf("event_out=%h trigger_out=%b trace_valid=%b mark=%b store=%b", b.event_reg,
                             b.triggered, b.out_valid, b.out_mark, b.out_store);
        if (b.out_deliverable) expected = {expected, $sformatf(" time=%0d data=%h", b.out_time, b.out_data)};
        else expected = {expected, " (not deliverable)"};
        if (branches.size() > 1) expected = {expected, $sformatf(" [first of %0d allowed outcomes]", branches.size())};
        for (longint w = words_taken - 1; w >= 0 && w >= words_taken - HISTORY; w--) begin
          if (history_data[w % HISTORY] === trace_data) begin
            expected = {expected, $sformatf(" (the trace data seen is that of word %0d)", w)};
            break;
          end
        end
        mismatch($sformatf("clk outputs after edge %0d (word %0d of this reset)", clk_edge, words_taken - 1),
                 expected,
                 $sformatf("event_out=%h trigger_out=%b trace_valid=%b mark=%b store=%b time=%0d data=%h",
                           event_out, trigger_out, trace_valid, trace_mark, trace_store, trace_time, trace_data));
      end
    endfunction

    // CLK DOMAIN RISING EDGE
    function void clk_step(bit rst_at_edge, bit [WORD_BITS-1:0] word, bit word_valid,
                           bit [CAPTURE_BITS-1:0] capture_in, real t, longint edge_number);
      longint w;
      trg_config event_configs [$];
      bit [EVENTS-1:0] event_values [$];
      bit [EVENTS-1:0] next_events;
      clk_edge = edge_number;
      capture_pipe[1] = capture_pipe[0];
      capture_pipe[0] = capture_in;
      if (capture_edges < 2) capture_edges++;
      if (!rst_at_edge) begin
        high_edges = 0;
        record_armed(t);
        return;
      end
      if (clk_reset) begin
        high_edges++;
        if (high_edges == release_edges && episodes.size() > 0) begin
          episodes[episodes.size()-1].t_exit = t;
          episodes[episodes.size()-1].has_exit = 1;
        end
        if (high_edges <= release_edges) begin
          record_armed(t);
          return;
        end
        clk_reset = 0;
        words_taken = 0;
        if (!test_mode) trace_open = 0;
      end
      w = words_taken;
      words_taken++;
      history_data[w % HISTORY] = word;
      history_valid[w % HISTORY] = word_valid;
      if (w >= TRACE_LATENCY) write_line(w - TRACE_LATENCY);
      foreach (branches[i]) begin
        trg_branch b;
        int found;
        b = branches[i];
        found = -1;
        foreach (event_configs[j]) if (event_configs[j] == b.cfg) found = j;
        if (found < 0 && w >= EVENT_LATENCY) begin
          event_configs.push_back(b.cfg);
          event_values.push_back(b.cfg.events(history_data[(w - EVENT_LATENCY) % HISTORY],
                                              history_valid[(w - EVENT_LATENCY) % HISTORY]));
          found = event_configs.size() - 1;
        end
        next_events = (w >= EVENT_LATENCY) ? event_values[found] : '0;
        sequencer_step(b, w - EVENT_LATENCY - 1);
        b.event_reg = next_events;
        deliver(b, w);
      end
      land_transfers(t);
      capture_reads(t);
      close_windows(t);
      merge_branches();
      record_armed(t);
    endfunction

    function void sequencer_step(trg_branch b, longint word_index);
      bit advance;
      bit restart;
      bit store;
      bit mark;
      int target;
      advance = |(b.cfg.advance_mask[b.level] & b.event_reg);
      restart = |(b.cfg.restart_mask[b.level] & b.event_reg);
      store = b.armed && |(b.cfg.store_mask[b.level] & b.event_reg);
      mark = 0;
      b.level_before = b.level;
      b.count_before = b.count;
      b.marked_word = -1;
      b.rearmed = 0;
      target = (b.cfg.count[b.level] == 0) ? 1 : int'(b.cfg.count[b.level]);
      // The word after a firing word is not evaluated; with REARM the sequencer re-arms at its edge.
      if (b.armed && b.triggered && b.rearm) begin
        b.triggered = 0;
        b.level = 0;
        b.count = 0;
        b.rearmed = 1;
      end
      else if (b.armed && !b.triggered) begin
        if (advance && int'(b.count) + 1 >= target) begin
          if (b.cfg.last_level[b.level] || b.level == 3'd7) begin
            b.triggered = 1;
            b.count = b.count + 16'd1;
            mark = 1;
          end
          else begin
            b.level = b.level + 3'd1;
            b.count = 0;
          end
        end
        else if (restart) begin
          b.level = 0;
          b.count = 0;
        end
        else if (advance) begin
          b.count = b.count + 16'd1;
        end
      end
      if (word_index >= 0) begin
        b.mark_tag[word_index % HISTORY] = mark;
        b.store_tag[word_index % HISTORY] = store;
        if (mark) b.marked_word = word_index;
      end
    endfunction

    // DELAY LINE
    // The write address wraps from LINE_DEPTH - 1 to 0, and the word is written TRACE_LATENCY edges after the input
    // stage took it, so that a read D addresses behind the newest word lands on the word written D edges before.
    function int line_address(longint word_index);
      return int'(word_index % LINE_DEPTH);
    endfunction

    function void write_line(longint word_index);
      int address;
      address = line_address(word_index);
      line_data[address] = history_data[word_index % HISTORY];
      line_valid[address] = history_valid[word_index % HISTORY];
      line_word[address] = word_index;
    endfunction

    // Whether the word is deliverable follows from its age alone; what leaves is whatever the line holds at the
    // read address.
    function void deliver(trg_branch b, longint w);
      longint read_word;
      longint word;
      int address;
      read_word = w - TRACE_LATENCY - b.delay_used;
      b.out_deliverable = (read_word >= 0) && (read_word > b.last_delivered);
      if (!b.out_deliverable) begin
        b.out_valid = 0;
        b.out_mark = 0;
        b.out_store = 0;
        return;
      end
      address = (line_address(w - TRACE_LATENCY) - b.delay_used + LINE_DEPTH) % LINE_DEPTH;
      word = line_word[address];
      b.out_valid = line_valid[address];
      b.out_mark = b.mark_tag[word % HISTORY];
      b.out_store = b.store_tag[word % HISTORY];
      b.out_data = line_data[address];
      b.out_time = timestamp(word);
      // Tags of words that can never leave again are cleared so that equal outcomes merge.
      for (longint skipped = (b.last_delivered < 0) ? 0 : b.last_delivered + 1; skipped <= read_word; skipped++) begin
        b.mark_tag[skipped % HISTORY] = 0;
        b.store_tag[skipped % HISTORY] = 0;
      end
      b.last_delivered = read_word;
    endfunction

    function void apply_transfer(trg_branch b, trg_transfer x);
      reg_kind_e kind;
      kind = register_kind(x.node, x.address);
      b.applied[x.slot] = 1;
      if (kind == REG_CONTROL) begin
        if (b.marked_word >= 0) b.control_met = CONTROL_MET_FIRE;
        else if (b.rearmed) b.control_met = CONTROL_MET_REARM;
        else b.control_met = CONTROL_MET_NONE;
        b.armed = x.data[0];
        b.rearm = x.data[1];
        b.triggered = 0;
        if (x.data[0]) begin
          b.level = 0;
          b.count = 0;
        end
        else begin
          b.level = b.level_before;
          b.count = b.count_before;
        end
        if (b.marked_word >= 0) b.mark_tag[b.marked_word % HISTORY] = 0;
        return;
      end
      b.cfg = b.cfg.copy();
      b.cfg.write(x.node, x.address, x.data & width_mask(register_width(x.node, x.address)));
      if (kind == REG_DELAY) b.delay_used = (x.data[DELAY_BITS-1:0] < DELAY_MIN) ? DELAY_MIN : x.data[DELAY_BITS-1:0];
    endfunction

    function void land_transfers(real t);
      trg_transfer open [$];
      trg_branch grown [$];
      foreach (transfers[i]) begin
        trg_transfer x;
        x = transfers[i];
        if (x.retired || x.cancelled || x.is_read) continue;
        if (t < x.t_low || t > x.t_high + STAGE_SLACK_CYCLES * clk_period) continue;
        open.push_back(x);
      end
      if (open.size() == 0) return;
      foreach (branches[i]) begin
        trg_branch b;
        trg_transfer waiting [$];
        int combinations;
        b = branches[i];
        grown.push_back(b);
        foreach (open[j]) if (!b.applied[open[j].slot]) waiting.push_back(open[j]);
        if (waiting.size() == 0) continue;
        combinations = (waiting.size() <= 3) ? (1 << waiting.size()) : 0;
        if (combinations > 0) begin
          for (int subset = 1; subset < combinations; subset++) begin
            trg_branch c;
            c = b.copy();
            foreach (waiting[j]) if (subset[j]) apply_transfer(c, waiting[j]);
            grown.push_back(c);
          end
        end
        else begin
          foreach (waiting[j]) begin
            trg_branch c;
            c = b.copy();
            apply_transfer(c, waiting[j]);
            grown.push_back(c);
          end
        end
      end
      branches = grown;
    endfunction

    function void capture_reads(real t);
      foreach (transfers[i]) begin
        trg_transfer x;
        x = transfers[i];
        if (x.retired || x.cancelled || !x.is_read) continue;
        if (t < x.t_low - 2 * clk_period || t > x.t_high + STAGE_SLACK_CYCLES * clk_period) continue;
        foreach (branches[j]) branches[j].add_capture(x.node, branches[j].read(x.node, x.address));
      end
    endfunction

    function void close_windows(real t);
      foreach (transfers[i]) begin
        trg_transfer x;
        x = transfers[i];
        if (x.retired || t <= x.t_high + STAGE_SLACK_CYCLES * clk_period) continue;
        if (!x.is_read && !x.cancelled && !x.optional) begin
          trg_branch kept [$];
          foreach (branches[j]) if (branches[j].applied[x.slot]) kept.push_back(branches[j]);
          if (kept.size() == 0) begin
            mismatch($sformatf("write of node %0d address 0x%02h has not landed by its window end", x.node, x.address),
                     $sformatf("landed within %0d ring cycles after its status byte", transfer_cycles),
                     "every outcome that was seen on the outputs had it still pending");
            foreach (branches[j]) apply_transfer(branches[j], x);
          end
          else begin
            branches = kept;
          end
        end
        retire(x);
      end
      compact_transfers();
    endfunction

    function void retire(trg_transfer x);
      x.retired = 1;
      if (x.slot >= 0) foreach (branches[j]) branches[j].applied[x.slot] = 0;
    endfunction

    function void compact_transfers();
      trg_transfer kept [$];
      foreach (transfers[i]) if (!transfers[i].retired) kept.push_back(transfers[i]);
      transfers = kept;
    endfunction

    function int free_slot();
      bit [63:0] used;
      used = 0;
      foreach (transfers[i]) if (!transfers[i].retired && transfers[i].slot >= 0) used[transfers[i].slot] = 1;
      for (int s = 0; s < 64; s++) if (!used[s]) return s;
      mismatch("model transfer slots exhausted", "at most 64 open transfers", "more");
      return 63;
    endfunction

    function void merge_branches();
      trg_branch kept [$];
      foreach (branches[i]) begin
        bit merged;
        merged = 0;
        foreach (kept[j]) begin
          if (kept[j].same(branches[i])) begin
            kept[j].merge_captures(branches[i]);
            merged = 1;
            break;
          end
        end
        if (!merged) kept.push_back(branches[i]);
      end
      if (kept.size() > MAX_BRANCHES) begin
        mismatch("too many open outcomes in the model", $sformatf("at most %0d", MAX_BRANCHES),
                 $sformatf("%0d; the stimulus leaves too much open at once", kept.size()));
        kept = kept[0:MAX_BRANCHES-1];
      end
      branches = kept;
      if (branches.size() > peak_branches) peak_branches = branches.size();
    endfunction

    // Resolves a conditional transfer once its status byte has been seen.
    function void resolve_transfer(trg_frame f, bit accepted);
      trg_transfer x;
      if (f.transfer_index < 0) return;
      foreach (transfers[i]) begin
        if (transfers[i].frame_key == f.key && !transfers[i].retired) x = transfers[i];
      end
      if (x == null) return;
      if (accepted) begin
        x.conditional = 0;
        return;
      end
      if (!x.is_read) begin
        trg_branch kept [$];
        foreach (branches[j]) if (!branches[j].applied[x.slot]) kept.push_back(branches[j]);
        branches = kept;
      end
      x.cancelled = 1;
      retire(x);
      compact_transfers();
    endfunction

    // RING DOMAIN OBSERVATION
    function void ring_check(logic valid, logic [7:0] data);
      trg_frame f;
      int index;
      if (valid !== out_slot.valid) begin
        mismatch($sformatf("ring_out_valid after ring edge %0d", ring_edge), $sformatf("%b", out_slot.valid),
                 $sformatf("%b", valid));
        return;
      end
      if (!out_slot.valid) return;
      if (!frames.exists(longint'(out_slot.key))) return;
      f = frames[longint'(out_slot.key)];
      index = out_slot.index;
      f.seen[index] = data;
      if (index == 0) begin
        f.latency = int'(ring_edge - f.key);
        f.header_seen = data;
      end
      if (index >= 2 && index <= 9) f.data_seen[8*(index-2) +: 8] = data;
      if (!out_slot.defer && data !== out_slot.data) begin
        mismatch($sformatf("ring_out byte %0d of the frame that entered at ring edge %0d", index, f.key),
                 $sformatf("%h", out_slot.data), $sformatf("%h", data));
      end
      if (index == FRAME_BYTES - 1) begin
        f.status_seen = data;
        f.complete = 1;
        if (f.node >= 0) resolve_frame(f);
      end
    endfunction

    function void resolve_frame(trg_frame f);
      bit accepted;
      if ($isunknown(f.status_seen) || !f.allowed[f.status_seen[3:0]] || f.status_seen[7:4] != 0) begin
        mismatch($sformatf("status of the frame that entered at ring edge %0d (node %0d, op %0d, address 0x%02h)",
                           f.key, f.node, f.op, f.address),
                 status_set_name(f.allowed), status_name(f.status_seen));
        return;
      end
      accepted = (f.status_seen == STATUS_OK);
      if (f.op == OP_READ_DATA) begin
        bit [63:0] sent_data;
        for (int i = 0; i < 8; i++) sent_data[8*i +: 8] = f.sent[2+i];
        if (!accepted) begin
          if (f.data_seen != sent_data) begin
            mismatch($sformatf("data of the refused read-data frame that entered at ring edge %0d", f.key),
                     $sformatf("%h (unchanged)", sent_data), $sformatf("%h", f.data_seen));
          end
        end
        else if (!f.held_any && !f.held_uncertain) begin
          trg_branch kept [$];
          foreach (branches[j]) if (branches[j].has_capture(f.node, f.data_seen)) kept.push_back(branches[j]);
          if (kept.size() == 0) begin
            mismatch($sformatf("read data of node %0d address 0x%02h (frame at ring edge %0d)", f.node, f.address,
                               f.key),
                     $sformatf("one of%s", branches[0].captures_text(f.node)), $sformatf("%h", f.data_seen));
          end
          else branches = kept;
        end
      end
      resolve_transfer(f, accepted);
    endfunction

    // RING DOMAIN RISING EDGE
    function void ring_step(bit in_valid, bit [7:0] in_data, bit ring_rst_at_edge, real t, longint edge_number);
      ring_slot_t slot;
      ring_edge = edge_number;
      if (!ring_rst_at_edge) begin
        ring_high = 0;
        return;
      end
      if (ring_reset) begin
        ring_high++;
        if (ring_high <= ring_release_edges) return;
        ring_reset = 0;
      end
      out_slot = stage[NODES-1];
      for (int k = NODES - 1; k >= 1; k--) stage[k] = node_process(k, stage[k-1], t);
      slot = '0;
      slot.valid = in_valid;
      slot.data = in_data;
      if (in_valid) begin
        trg_frame f;
        if (!node0_in_frame) begin
          f = new();
          f.key = ring_edge;
          frames[ring_edge] = f;
          node0_key = ring_edge;
          node0_index = 0;
        end
        else begin
          f = frames[node0_key];
          node0_index++;
        end
        node0_in_frame = (node0_index < FRAME_BYTES - 1);
        slot.index = 4'(node0_index);
        slot.key = node0_key;
        f.sent[node0_index] = in_data;
      end
      else if (node0_in_frame) begin
        node0_in_frame = 0;
        frames[node0_key].aborted = 1;
      end
      stage[0] = node_process(0, slot, t);
    endfunction

    function ring_slot_t node_process(int k, ring_slot_t slot, real t);
      trg_node n;
      trg_frame f;
      int index;
      n = nodes[k];
      if (!slot.valid) begin
        if (n.in_frame) begin
          n.in_frame = 0;
          n.acting = 0;
        end
        return slot;
      end
      index = slot.index;
      n.in_frame = (index < FRAME_BYTES - 1);
      n.key = slot.key;
      f = frames[longint'(slot.key)];
      if (index == 0) begin
        n.acting = 0;
        n.decided = 0;
        n.first_edge = ring_edge;
        if (!slot.data[7]) begin
          if (slot.data[3:0] == 0) begin
            n.acting = 1;
            n.op = slot.data[6:5];
            slot.data[7] = 1'b1;
            f.node = k;
            f.op = slot.data[6:5];
          end
          else slot.data[3:0] = slot.data[3:0] - 4'd1;
        end
        return slot;
      end
      if (!n.acting) return slot;
      if (index == 1) begin
        n.address = slot.data;
        f.address = slot.data;
        if (n.op == OP_READ_DATA) decide(k, t);
        return slot;
      end
      if (index <= 9) begin
        n.data[8*(index-2) +: 8] = slot.data;
        if (n.op == OP_READ_DATA && f.replace_possible) slot.defer = 1;
        if (index == 9 && n.op != OP_READ_DATA) decide(k, t);
        return slot;
      end
      slot.defer = 1;
      commit(k, t);
      n.acting = 0;
      return slot;
    endfunction

    function void decide(int k, real t);
      trg_node n;
      trg_frame f;
      bit can_normal;
      bit can_reset;
      bit ok_effective;
      bit can_armed;
      bit can_disarmed;
      bit busy_options [$];
      bit [15:0] allowed;
      longint gap;
      n = nodes[k];
      f = frames[n.key];
      cfg_state(t, can_normal, can_reset, ok_effective);
      n.recheck = test_mode && !(n.decided && n.t_decide == t);
      if (n.recheck) begin
        can_normal = 1;
        can_reset = 1;
      end
      armed_state(t, can_armed, can_disarmed);
      gap = n.first_edge - n.accept_edge;
      if (!n.has_accept || gap > frame_gap || cfg_certainly_reset_between(n.accept_time, t)) busy_options.push_back(0);
      else if (gap == 1 && n.op == OP_READ_DATA && n.accept_was_read_request && n.accept_certain) busy_options.push_back(1);
      else begin
        busy_options.push_back(0);
        busy_options.push_back(1);
      end
      allowed = 0;
      if (can_reset) allowed[STATUS_RESET] = 1;
      if (can_normal) begin
        foreach (busy_options[b]) begin
          for (int armed = 0; armed < 2; armed++) begin
            bit held_match;
            bit [7:0] code;
            if (armed == 1 && !can_armed) continue;
            if (armed == 0 && !can_disarmed) continue;
            held_match = n.held_valid && (n.held_address == n.address);
            code = decide_status(k, n.op, n.address, n.data, 0, busy_options[b], armed[0], held_match);
            allowed[code] = 1;
            if (n.held_uncertain && n.op == OP_READ_DATA) begin
              allowed[STATUS_OK] = 1;
              allowed[STATUS_NO_DATA] = 1;
            end
          end
        end
      end
      n.allowed = allowed;
      n.ok_effective = ok_effective;
      n.decided = 1;
      n.t_decide = t;
      f.allowed = allowed;
      f.held_any = n.held_any;
      f.held_uncertain = n.held_uncertain;
      f.replace_possible = allowed[STATUS_OK] && (n.op == OP_READ_DATA);
    endfunction

    function void commit(int k, real t);
      trg_node n;
      trg_frame f;
      bit conditional;
      n = nodes[k];
      f = frames[n.key];
      if (n.decided && n.recheck) decide(k, n.t_decide);
      if (!n.decided || !n.allowed[STATUS_OK]) return;
      conditional = (n.allowed != (16'd1 << STATUS_OK));
      n.has_accept = 1;
      n.accept_certain = !conditional;
      n.accept_was_read_request = (n.op == OP_READ_REQUEST);
      n.accept_edge = ring_edge;
      n.accept_time = t;
      if (n.op == OP_READ_DATA) return;
      if (!n.ok_effective || reset_fell_since(n.t_decide)) begin
        if (n.op == OP_READ_REQUEST) n.held_any = 1;
        return;
      end
      if (n.op == OP_WRITE || n.op == OP_READ_REQUEST) begin
        trg_transfer x = new();
        x.node = k;
        x.address = n.address;
        x.data = n.data;
        x.is_read = (n.op == OP_READ_REQUEST);
        x.frame_key = n.key;
        x.t_low = t;
        x.t_high = t + transfer_cycles * ring_period;
        x.conditional = conditional;
        x.slot = x.is_read ? -1 : free_slot();
        transfers.push_back(x);
        f.transfer_index = transfers.size() - 1;
        if (x.is_read) begin
          if (conditional) n.held_uncertain = 1;
          else begin
            n.held_valid = 1;
            n.held_address = n.address;
            n.held_uncertain = 0;
            n.held_any = 0;
          end
          foreach (branches[j]) branches[j].clear_captures(k);
        end
      end
    endfunction

    // HELPERS FOR THE BENCH
    function bit sequencer_known(output bit armed, output bit triggered, output bit [2:0] level, output bit [15:0] count);
      armed = branches[0].armed;
      triggered = branches[0].triggered;
      level = branches[0].level;
      count = branches[0].count;
      foreach (branches[i]) begin
        if (branches[i].armed != armed || branches[i].triggered != triggered) return 0;
        if (branches[i].level != level || branches[i].count != count) return 0;
      end
      return 1;
    endfunction

    function bit control_met_known(output int met);
      met = branches[0].control_met;
      foreach (branches[i]) if (branches[i].control_met != met) return 0;
      return 1;
    endfunction

    function bit register_known(int node, bit [7:0] address, output bit [63:0] value);
      value = branches[0].read(node, address);
      foreach (branches[i]) if (branches[i].read(node, address) != value) return 0;
      return 1;
    endfunction

    function int open_transfers();
      return transfers.size();
    endfunction

    function bit frame_done(longint key);
      if (!frames.exists(key)) return 0;
      return frames[key].complete || frames[key].dropped;
    endfunction

    function trg_frame frame(longint key);
      if (!frames.exists(key)) return null;
      return frames[key];
    endfunction

  endclass

endpackage
