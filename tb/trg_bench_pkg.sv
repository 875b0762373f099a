`timescale 1ns/1ps

package trg_bench_pkg;
  import trg_model_pkg::*;

  // DEPOSIT TARGETS
  localparam int BACKDOOR_DELAY = 1;
  localparam int BACKDOOR_TIME = 2;
  localparam int BACKDOOR_MEMORY = 3;

  // HOST SIDE OF ONE FRAME
  class host_frame;
    bit [7:0] bytes [FRAME_BYTES];
    int length;        // bytes sent; fewer than eleven aborts the frame
    int node;          // node that acts on it, -1 for none
    bit no_gap;        // sent without the spacing of its node
    longint key;       // ring edge at which byte 0 is sampled
    bit started;

    function new();
      length = FRAME_BYTES;
      node = -1;
      no_gap = 0;
      key = -1;
      started = 0;
    endfunction
  endclass

  function automatic host_frame build_frame(bit [1:0] op, int hop, bit [7:0] address, bit [63:0] data,
                                            bit done, bit [7:0] status);
    host_frame f = new();
    f.bytes[0] = {done, op, 1'b0, 4'(hop)};
    f.bytes[1] = address;
    for (int i = 0; i < 8; i++) f.bytes[2+i] = data[8*i +: 8];
    f.bytes[10] = status;
    f.node = (!done && hop < NODES) ? hop : -1;
    return f;
  endfunction

  typedef struct {
    int node;
    bit [7:0] address;
    bit [63:0] data;
  } reg_access_t;

  typedef reg_access_t reg_access_list_t [$];

  // REGISTER LISTS
  function automatic void node_registers(int node, ref bit [7:0] list [$]);
    if (node == 0) begin
      for (int e = 0; e < EVENTS; e++) list.push_back(ADDR_EVENT_MASK + 8'(e));
      for (int a = 8'h20; a < 8'h40; a++) list.push_back(8'(a));
      list.push_back(ADDR_LAST_LEVEL);
      list.push_back(ADDR_CONTROL);
      list.push_back(ADDR_DELAY);
      list.push_back(ADDR_STATUS);
      list.push_back(ADDR_OCCURRENCES);
      return;
    end
    for (int u = 0; u < UNITS; u++) begin
      list.push_back(8'(4 * u) + ADDR_LOW);
      list.push_back(8'(4 * u) + ADDR_HIGH);
      list.push_back(8'(4 * u) + ADDR_MASK);
    end
    for (int t = 0; t < TERMS; t++) list.push_back(ADDR_TERM_SELECT + 8'(t));
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [319:0] random320();
    bit [319:0] value;
    for (int i = 0; i < 10; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  // One event per sample bit: event e is bit e/4 of slice e%4.
  function automatic int event_bit(int e);
    return 64 * (e % GROUPS) + e / GROUPS;
  endfunction

  function automatic bit [255:0] event_word(bit [EVENTS-1:0] events, bit [255:0] filler);
    bit [255:0] value;
    value = filler;
    for (int e = 0; e < EVENTS; e++) value[event_bit(e)] = events[e];
    return value;
  endfunction
  class trg_bench;
    virtual trg_bench_if vif;
    localparam real SAMPLE_LEAD = 0.2;
    localparam real EDGE_CLEARANCE = 0.6;
    localparam real RESET_NS = 8 * 40.0;
    localparam int STREAM_IDLE = 0;
    localparam int STREAM_RANDOM = 1;
    localparam int STREAM_EVENTS = 2;
    localparam int STREAM_WORKLOAD = 3;
    localparam int FIELD_UNITS = 6;
    localparam int FIELD_TERMS = 12;
    localparam int SHIFT_CLK_CYCLES = 5700;
    localparam int SHIFT_RING_CYCLES = 1300;


    function new(virtual trg_bench_if port);
      vif = port;
    endfunction

    // RUN SETTINGS
    string test_name;
    string tests [$];
    bit rtl_checks;    // +backdoor: deposits and the checks that only hold in RTL
    bit scan_outputs_gated;    // scan outputs are 0 while test_mode is 0
    int seed;
    int error_limit;
    int bench_errors;
    bit finished;
    real clk_period;
    real ring_period;
    real clk_phase;
    real ring_phase;
    real watchdog_ns;
    trg_model model;

    // CLOCK BOOKKEEPING
    longint clk_edges;
    longint ring_edges;
    longint ring_rise_edges;
    real clk_edge_time;
    real ring_edge_time;
    bit clk_checking;
    bit ring_checking;

    // WORD SOURCE
    typedef struct packed {
      bit valid;
      bit [255:0] data;
    } word_t;
    word_t word_queue [$];
    int stream_mode;
    int valid_permille;
    int event_permille;
    bit [EVENTS-1:0] event_enable;
    longint workload_count;

    // RING HOST
    host_frame ring_queue [$];
    host_frame ring_current;
    int ring_index;
    bit ring_hold;
    bit ring_force_idle;
    longint node_ready [NODES];
    host_frame sent_frames [$];

    // MEASUREMENTS
    bit measuring;
    longint measure_cycles;
    longint measure_valid;
    real measure_first_edge;
    real measure_last_edge;
    longint probe_edge;
    bit [EVENTS-1:0] probe_events;
    int probe_latency;
    int marks_seen;
    int trigger_rises;
    int trigger_run;       // cycles that trigger_out has been 1 without a break
    int trigger_longest;
    int stores_seen;
    longint valid_seen;
    longint last_valid_time;
    bit [28:0] last_mark_time;
    longint reset_first_time;
    bit reset_first_pending;
    int wraps_seen;
    bit jump_pending;
    int busy_accepted;
    bit [TIME_BITS-1:0] jump_floor;

    // REPORTING
    function void bench_error(string what, string expected, string seen);
      bench_errors++;
      if (!finished && (bench_errors <= 40 || bench_errors <= error_limit)) begin
        $display("MISMATCH t=%0.3f ns run=%s: %s", $realtime, test_name, what);
        $display("  expected: %s", expected);
        $display("  seen:     %s", seen);
      end
    endfunction

    function int total_errors();
      return bench_errors + ((model == null) ? 0 : model.mismatches);
    endfunction

    // The verdict is the last line; other processes may still wake in the same time step, so they are muted.
    task finish_run();
      if (finished) begin
        #1;
        return;
      end
      finished = 1;
      if (model != null) model.quiet_after = -1;
      $display("FIGURE cycles %0d", clk_edges);
      if (model != null) $display("run %s: at most %0d open outcomes in the model", test_name, model.peak_branches);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("run %s: %0d mismatches", test_name, total_errors());
        $display("BENCH FAIL");
        $error("run %s failed with %0d mismatches", test_name, total_errors());
      end
      $finish;
      #1;
    endtask

    task check_limit();
      if (total_errors() >= error_limit) finish_run();
    endtask

    function real edge_distance(real t, real phase, real period);
      real half;
      real offset;
      real position;
      half = period / 2;
      offset = t - phase;
      position = offset - half * $floor(offset / half);
      return (position < half - position) ? position : half - position;
    endfunction

    // Asynchronous resets change well away from every clock edge, so that each edge sees one level.
    task wait_clear_of_edges();
      while (edge_distance($realtime, clk_phase, clk_period) < EDGE_CLEARANCE ||
             edge_distance($realtime, ring_phase, ring_period) < EDGE_CLEARANCE) #(0.37);
    endtask

    // RESET PINS
    task drive_rst(bit level);
      wait_clear_of_edges();
      vif.rst_n = level;
      model.set_rst(level, $realtime);
      if (!level) begin
        last_valid_time = -1;
        reset_first_pending = 1;
      end
    endtask

    task drive_ring_rst(bit level);
      wait_clear_of_edges();
      vif.ring_rst_n = level;
      model.set_ring_rst(level, $realtime);
      if (!level) begin
        ring_hold = 1;
        ring_current = null;
        for (int k = 0; k < NODES; k++) node_ready[k] = 0;
      end
    endtask

    // Releases the ring host two edges after ring_rst_n rises, so its first byte is sampled at the third edge.
    task release_ring_host();
      @(posedge vif.ring_clk);
      @(posedge vif.ring_clk);
      ring_hold = 0;
    endtask

    task pulse_rst(real length_ns);
      drive_rst(0);
      #(length_ns);
      drive_rst(1);
    endtask

    task pulse_ring_rst(real length_ns);
      drive_ring_rst(0);
      #(length_ns);
      drive_ring_rst(1);
      ring_rise_edges = ring_edges;
      release_ring_host();
    endtask

    task pulse_both(real length_ns);
      wait_clear_of_edges();
      vif.rst_n = 0;
      vif.ring_rst_n = 0;
      model.set_rst(0, $realtime);
      model.set_ring_rst(0, $realtime);
      last_valid_time = -1;
      reset_first_pending = 1;
      ring_hold = 1;
      ring_current = null;
      for (int k = 0; k < NODES; k++) node_ready[k] = 0;
      #(length_ns);
      wait_clear_of_edges();
      vif.rst_n = 1;
      vif.ring_rst_n = 1;
      model.set_rst(1, $realtime);
      model.set_ring_rst(1, $realtime);
      ring_rise_edges = ring_edges;
      release_ring_host();
    endtask

    // WORD SOURCE
    function void drive_word();
      word_t word;
      // Generated words go through the queue too, so that no branch assigns a popped value.
      if (word_queue.size() == 0) word_queue.push_back(generate_word());
      word = word_queue.pop_front();
      vif.sample_in = word.data;
      vif.sample_valid_in = word.valid;
      vif.capture_in = random320();
    endfunction

    function word_t generate_word();
      word_t word;
      bit [EVENTS-1:0] events;
      word.data = random256();
      word.valid = ($urandom_range(999) < valid_permille);
      case (stream_mode)
        STREAM_IDLE: word.valid = 0;
        STREAM_EVENTS: begin
          for (int e = 0; e < EVENTS; e++) events[e] = event_enable[e] && ($urandom_range(999) < event_permille);
          word.data = event_word(events, word.data);
        end
        STREAM_WORKLOAD: word.data = workload_word();
        default: ;
      endcase
      return word;
    endfunction

    // A bus-like state word: an address that mostly counts, a data field, slow control lines and noise.
    bit [63:0] workload_address;
    bit [63:0] workload_control;
    function bit [255:0] workload_word();
      bit [255:0] value;
      workload_count++;
      if ($urandom_range(63) == 0) workload_address = {32'h0, $urandom()} & 64'h0000_0000_0003_ffff;
      else workload_address = workload_address + 64'd4;
      if ($urandom_range(31) == 0) begin
        int line;
        line = $urandom_range(15);
        workload_control[line] = !workload_control[line];
      end
      value[63:0] = workload_address | (64'(workload_count[11:8]) << 56);
      value[127:64] = random64();
      value[191:128] = workload_control | (64'($urandom_range(255)) << 32);
      value[255:192] = random64();
      return value;
    endfunction

    function void push_word(bit [255:0] data, bit valid);
      word_t word;
      word.data = data;
      word.valid = valid;
      word_queue.push_back(word);
    endfunction

    function void push_events(bit [EVENTS-1:0] events);
      push_word(event_word(events, random256()), 1);
    endfunction

    function void push_invalid(int count);
      for (int i = 0; i < count; i++) push_word(event_word('1, random256()), 0);
    endfunction

    task wait_words();
      while (word_queue.size() > 0) @(posedge vif.clk);
    endtask

    // Lets the last queued word reach the sequencer and the outputs settle before a check.
    task drain();
      push_invalid(2);
      wait_words();
      wait_clk(14);
      #(clk_period * 0.5);
    endtask

    task wait_clk(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_ring(int count);
      repeat (count) @(posedge vif.ring_clk);
    endtask

    // CLK SIDE LOOP
    task clk_loop();
      forever begin
        @(posedge vif.clk);
        clk_edges++;
        clk_edge_time = $realtime;
        #(clk_period * 0.25);
        drive_word();
        if (probe_edge == 0) probe_edge = clk_edges + 1;
        #(clk_period * 0.75 - SAMPLE_LEAD);
        if (clk_checking) begin
          model.clk_check(vif.event_out, vif.trigger_out, vif.trace_valid_out, vif.trace_mark_out, vif.trace_store_out, vif.trace_data_out,
                          vif.trace_time_out, vif.capture_out);
          observe_clk();
        end
        model.clk_step(vif.rst_n, vif.sample_in, vif.sample_valid_in, vif.capture_in, clk_edge_time + clk_period, clk_edges + 1);
        check_limit();
      end
    endtask

    function void observe_clk();
      if (probe_edge > 0 && probe_latency < 0 && (vif.event_out & probe_events) == probe_events) begin
        probe_latency = int'(clk_edges - probe_edge + 1);
      end
      if (measuring) begin
        if (measure_cycles == 0) measure_first_edge = clk_edge_time;
        measure_last_edge = clk_edge_time;
        measure_cycles++;
        if (vif.trace_valid_out === 1'b1) measure_valid++;
      end
      if (scan_outputs_gated && !vif.test_mode && (vif.scan_out !== 8'h00)) begin
        bench_error("scan_out while test_mode is 0", "00", $sformatf("%h", vif.scan_out));
      end
      if (vif.trigger_out === 1'b1) begin
        if (trigger_run == 0) trigger_rises++;
        trigger_run++;
        if (trigger_run > trigger_longest) trigger_longest = trigger_run;
      end
      else trigger_run = 0;
      if (model.trace_open) return;
      if (vif.trace_valid_out === 1'b1) begin
        bit [TIME_BITS-1:0] step;
        valid_seen++;
        // The timestamp counts modulo 2**29, so a step is taken as the distance forward from the last one.
        step = vif.trace_time_out - TIME_BITS'(last_valid_time);
        // A deposit into the timestamp counter moves it forward once, by nearly the whole range.
        if (jump_pending && vif.trace_time_out >= jump_floor && last_valid_time < longint'(jump_floor)) begin
          jump_pending = 0;
          step = 1;
        end
        if (last_valid_time >= 0 && (step == 0 || step[TIME_BITS-1])) begin
          bench_error("timestamps of valid trace words must strictly increase",
                      $sformatf("above %0d", last_valid_time), $sformatf("%0d", vif.trace_time_out));
        end
        if (last_valid_time >= 0 && longint'(vif.trace_time_out) < last_valid_time) wraps_seen++;
        if (reset_first_pending) begin
          reset_first_time = vif.trace_time_out;
          reset_first_pending = 0;
        end
        last_valid_time = vif.trace_time_out;
      end
      if (vif.trace_mark_out === 1'b1) begin
        marks_seen++;
        last_mark_time = vif.trace_time_out;
      end
      if (vif.trace_store_out === 1'b1) stores_seen++;
    endfunction

    // RING SIDE LOOP
    task ring_loop();
      forever begin
        @(posedge vif.ring_clk);
        ring_edges++;
        ring_edge_time = $realtime;
        #(ring_period * 0.25);
        drive_ring();
        #(ring_period * 0.75 - SAMPLE_LEAD);
        if (ring_checking) model.ring_check(vif.ring_out_valid, vif.ring_out);
        if (ring_checking && scan_outputs_gated && !vif.test_mode && vif.scan_ring_out !== 1'b0) begin
          bench_error("scan_ring_out while test_mode is 0", "0", $sformatf("%b", vif.scan_ring_out));
        end
        model.ring_step(vif.ring_in_valid, vif.ring_in, vif.ring_rst_n, ring_edge_time + ring_period, ring_edges + 1);
        check_limit();
      end
    endtask

    function void drive_ring();
      longint next_edge;
      next_edge = ring_edges + 1;
      vif.ring_in_valid = 0;
      vif.ring_in = 8'($urandom());
      if (ring_hold) begin
        ring_current = null;
        return;
      end
      if (ring_force_idle) begin
        ring_force_idle = 0;
        return;
      end
      if (ring_current == null && ring_queue.size() > 0) begin
        host_frame head;
        head = ring_queue[0];
        if (head.no_gap || head.node < 0 || next_edge >= node_ready[head.node]) begin
          void'(ring_queue.pop_front());
          ring_current = head;
          ring_index = 0;
          head.key = next_edge;
          head.started = 1;
          sent_frames.push_back(head);
          if (head.node >= 0) node_ready[head.node] = next_edge + head.length - 1 + model.frame_gap + 1;
        end
      end
      if (ring_current != null) begin
        vif.ring_in_valid = 1;
        vif.ring_in = ring_current.bytes[ring_index];
        ring_index++;
        if (ring_index >= ring_current.length) begin
          if (ring_current.length < FRAME_BYTES) ring_force_idle = 1;
          ring_current = null;
        end
      end
    endfunction

    // RING HELPERS
    function host_frame send(bit [1:0] op, int hop, bit [7:0] address, bit [63:0] data);
      host_frame f;
      f = build_frame(op, hop, address, data, 0, 0);
      ring_queue.push_back(f);
      return f;
    endfunction

    function host_frame send_raw(host_frame f);
      ring_queue.push_back(f);
      return f;
    endfunction

    task wait_frame(host_frame f);
      int guard;
      guard = 0;
      while (!f.started) begin
        @(posedge vif.ring_clk);
        guard++;
        if (guard > 50000) begin
          bench_error("ring host", "frame sent", "frame still queued after 50000 ring cycles");
          finish_run();
        end
      end
      if (f.length < FRAME_BYTES) begin
        while (ring_edges < f.key + f.length + RING_LATENCY + 1) @(posedge vif.ring_clk);
        return;
      end
      while (!model.frame_done(f.key)) begin
        @(posedge vif.ring_clk);
        guard++;
        if (guard > 50000) begin
          bench_error("ring host", "frame seen on ring_out", "no frame after 50000 ring cycles");
          finish_run();
        end
      end
    endtask

    task wait_ring_empty();
      while (ring_queue.size() > 0 || ring_current != null) @(posedge vif.ring_clk);
      wait_ring(RING_LATENCY + 3);
    endtask

    task expect_status(host_frame f, bit [7:0] code, string what);
      trg_frame result;
      wait_frame(f);
      result = model.frame(f.key);
      if (result == null || !result.complete) begin
        bench_error(what, status_name(code), "frame did not come out whole");
        return;
      end
      if (result.status_seen !== code) bench_error(what, status_name(code), status_name(result.status_seen));
    endtask

    function bit [7:0] status_of(host_frame f);
      trg_frame result;
      result = model.frame(f.key);
      if (result == null || !result.complete) return 8'hff;
      return result.status_seen;
    endfunction

    task ring_write(int node, bit [7:0] address, bit [63:0] data, bit [7:0] code);
      host_frame f;
      f = send(OP_WRITE, node, address, data);
      expect_status(f, code, $sformatf("status of a write to node %0d address 0x%02h", node, address));
    endtask

    task ring_read(int node, bit [7:0] address, output bit [63:0] value);
      host_frame request;
      host_frame answer;
      request = send(OP_READ_REQUEST, node, address, random64());
      answer = send(OP_READ_DATA, node, address, random64());
      expect_status(request, STATUS_OK, $sformatf("read request of node %0d address 0x%02h", node, address));
      expect_status(answer, STATUS_OK, $sformatf("read data of node %0d address 0x%02h", node, address));
      value = (model.frame(answer.key) == null) ? 64'd0 : model.frame(answer.key).data_seen;
    endtask

    task expect_read(int node, bit [7:0] address, bit [63:0] expected, string what);
      bit [63:0] value;
      ring_read(node, address, value);
      if (value !== expected) begin
        bench_error($sformatf("%s: node %0d address 0x%02h", what, node, address), $sformatf("%h", expected),
                    $sformatf("%h", value));
      end
    endtask

    // Sends writes in node order round robin so that frames for other nodes fill each node's spacing.
    task write_batch(reg_access_t items [$]);
      host_frame frames [$];
      reg_access_t ordered [$];
      ordered = round_robin(items);
      foreach (ordered[i]) frames.push_back(send(OP_WRITE, ordered[i].node, ordered[i].address, ordered[i].data));
      foreach (frames[i]) begin
        expect_status(frames[i], STATUS_OK, $sformatf("status of a write to node %0d address 0x%02h", ordered[i].node,
                                                      ordered[i].address));
      end
    endtask

    // Orders accesses node by node in turn, keeping the order within each node.
    function reg_access_list_t round_robin(reg_access_t items [$]);
      reg_access_t ordered [$];
      int rank [$];
      int top;
      top = 0;
      foreach (items[i]) begin
        int r;
        r = 0;
        for (int j = 0; j < i; j++) if (items[j].node == items[i].node) r++;
        rank.push_back(r);
        if (r > top) top = r;
      end
      for (int r = 0; r <= top; r++) begin
        for (int k = 0; k < NODES; k++) begin
          foreach (items[i]) if (rank[i] == r && items[i].node == k) ordered.push_back(items[i]);
        end
      end
      return ordered;
    endfunction

    // Reads in node order round robin and compares with the expected values. With complement set, each read
    // request carries the complement of the expected value in its data bytes, which pass unchanged.
    task read_batch(reg_access_t items [$], string what, bit complement = 0);
      host_frame requests [$];
      host_frame answers [$];
      reg_access_t ordered [$];
      ordered = round_robin(items);
      foreach (ordered[i]) begin
        requests.push_back(send(OP_READ_REQUEST, ordered[i].node, ordered[i].address,
                                complement ? ~ordered[i].data : random64()));
        if (i + 1 == ordered.size() || ordered[i+1].node <= ordered[i].node) begin
          for (int j = answers.size(); j <= i; j++) answers.push_back(send(OP_READ_DATA, ordered[j].node,
                                                                           ordered[j].address, random64()));
        end
      end
      foreach (ordered[i]) begin
        trg_frame result;
        expect_status(requests[i], STATUS_OK, $sformatf("%s: read request node %0d address 0x%02h", what,
                                                        ordered[i].node, ordered[i].address));
        expect_status(answers[i], STATUS_OK, $sformatf("%s: read data node %0d address 0x%02h", what,
                                                       ordered[i].node, ordered[i].address));
        result = model.frame(answers[i].key);
        if (result != null && result.complete && result.status_seen == STATUS_OK &&
            result.data_seen !== ordered[i].data) begin
          bench_error($sformatf("%s: node %0d address 0x%02h", what, ordered[i].node, ordered[i].address),
                      $sformatf("%h", ordered[i].data), $sformatf("%h", result.data_seen));
        end
      end
    endtask

    function reg_access_t access(int node, bit [7:0] address, bit [63:0] data);
      reg_access_t item;
      item.node = node;
      item.address = address;
      item.data = data;
      return item;
    endfunction

    function reg_access_list_t sample_registers();
      reg_access_list_t items;
      items.push_back(access(0, ADDR_EVENT_MASK + 8'd3, 0));
      items.push_back(access(0, ADDR_COUNT, 0));
      items.push_back(access(0, ADDR_LAST_LEVEL, 0));
      items.push_back(access(0, ADDR_CONTROL, 0));
      items.push_back(access(0, ADDR_DELAY, 0));
      items.push_back(access(0, ADDR_STATUS, 0));
      items.push_back(access(1, ADDR_HIGH + 8'd8, 0));
      items.push_back(access(2, ADDR_LOW + 8'd8, 0));
      items.push_back(access(2, ADDR_TERM_SELECT, 0));
      items.push_back(access(3, ADDR_MASK + 8'd44, 0));
      items.push_back(access(4, ADDR_MASK + 8'd4, 0));
      items.push_back(access(4, ADDR_TERM_SELECT + 8'd23, 0));
      return items;
    endfunction

    task read_reset_values(reg_access_list_t items, string what);
      foreach (items[i]) items[i].data = register_reset(items[i].node, items[i].address);
      read_batch(items, what);
    endtask

    task read_all_reset_values(string what);
      reg_access_t items [$];
      for (int k = 0; k < NODES; k++) begin
        bit [7:0] list [$];
        node_registers(k, list);
        foreach (list[i]) items.push_back(access(k, list[i], register_reset(k, list[i])));
      end
      read_batch(items, what);
    endtask

    // CONFIGURATION HELPERS
    task setup_bit_events();
      reg_access_t items [$];
      for (int e = 0; e < EVENTS; e++) begin
        int g;
        int u;
        g = e % GROUPS;
        u = e / GROUPS;
        items.push_back(access(g + 1, 8'(4 * u) + ADDR_LOW, 64'd1 << u));
        items.push_back(access(g + 1, 8'(4 * u) + ADDR_MASK, 64'd1 << u));
        items.push_back(access(g + 1, ADDR_TERM_SELECT + 8'(e), 64'd1 << (3 * u)));
        items.push_back(access(0, ADDR_EVENT_MASK + 8'(e), 64'd1 << e));
      end
      write_batch(items);
    endtask

    task set_level(int level, bit [15:0] advance, bit [15:0] count, bit [15:0] restart, bit [15:0] store);
      reg_access_t items [$];
      items.push_back(access(0, ADDR_ADVANCE_MASK + 8'(4 * level), 64'(advance)));
      items.push_back(access(0, ADDR_COUNT + 8'(4 * level), 64'(count)));
      items.push_back(access(0, ADDR_RESTART_MASK + 8'(4 * level), 64'(restart)));
      items.push_back(access(0, ADDR_STORE_MASK + 8'(4 * level), 64'(store)));
      write_batch(items);
    endtask

    task clear_levels();
      for (int l = 0; l < LEVELS; l++) set_level(l, 0, 0, 0, 0);
    endtask

    task arm(bit on);
      ring_write(0, ADDR_CONTROL, 64'(on), STATUS_OK);
    endtask

    // Arming under traffic leaves level and count open until a trigger shows them, so the words pause meanwhile.
    task arm_quiet(bit on);
      int mode;
      mode = stream_mode;
      stream_mode = STREAM_IDLE;
      wait_clk(8);
      arm(on);
      settle();
      stream_mode = mode;
    endtask

    task set_delay(int value);
      ring_write(0, ADDR_DELAY, 64'(value), STATUS_OK);
    endtask

    // An offset chosen for the 512-word line, scaled to the line built, so that the runs at 512 keep their values.
    function int line_offset(int value);
      value = value * LINE_DEPTH / 512;
      return (value < DELAY_MIN) ? DELAY_MIN : value;
    endfunction

    // DELAY values outside 6 to N - 1. All 64 data bits count, so a value whose low bits are in range is refused too.
    function void refused_delays(ref bit [63:0] values [$]);
      values.delete();
      values.push_back(64'd0);
      values.push_back(64'd5);
      values.push_back(64'(LINE_DEPTH));
      values.push_back(64'h0200);
      values.push_back(64'(LINE_DEPTH + DELAY_RESET));
      values.push_back(64'(2 * LINE_DEPTH - 1));
      values.push_back((64'd1 << 32) | 64'(DELAY_RESET));
      values.push_back(64'hffff_ffff_ffff_ffff);
    endfunction

    // Waits until every crossing is closed; outcomes that only a later read can tell apart may stay open.
    task settle();
      int guard;
      guard = 0;
      wait_ring_empty();
      while (model.open_transfers() > 0) begin
        @(posedge vif.clk);
        guard++;
        if (guard > 20000) begin
          bench_error("model", "every crossing closed", $sformatf("%0d still open", model.open_transfers()));
          return;
        end
      end
      wait_clk(4);
    endtask

    task expect_sequencer(bit armed, bit triggered, int level, int count, string what);
      bit model_armed;
      bit model_triggered;
      bit [2:0] model_level;
      bit [15:0] model_count;
      if (!model.sequencer_known(model_armed, model_triggered, model_level, model_count)) begin
        bench_error(what, "a known sequencer state", "several states still open");
        return;
      end
      if (model_armed != armed || model_triggered != triggered || model_level != level || model_count != count) begin
        bench_error({what, " (model)"}, $sformatf("armed=%b triggered=%b level=%0d count=%0d", armed, triggered, level,
                                                    count),
                    $sformatf("armed=%b triggered=%b level=%0d count=%0d", model_armed, model_triggered, model_level,
                              model_count));
      end
      if (vif.trigger_out !== triggered) bench_error({what, " (trigger_out)"}, $sformatf("%b", triggered),
                                                  $sformatf("%b", vif.trigger_out));
    endtask

    task expect_status_register(bit armed, bit triggered, int level, int count, string what);
      expect_read(0, ADDR_STATUS, {59'd0, 3'(level), triggered, armed}, {what, " STATUS"});
      expect_read(0, ADDR_OCCURRENCES, 64'(count), {what, " OCCURRENCES"});
    endtask

    // Random registers with random values, refusals avoided, as a start state for the reset runs.
    task random_configuration(int count);
      reg_access_t items [$];
      for (int i = 0; i < count; i++) begin
        int node;
        bit [7:0] list [$];
        bit [7:0] address;
        bit [63:0] data;
        node = $urandom_range(NODES - 1);
        node_registers(node, list);
        address = list[$urandom_range(list.size() - 1)];
        data = random64();
        if (node == 0 && (address == ADDR_STATUS || address == ADDR_OCCURRENCES || address == ADDR_CONTROL)) continue;
        if (node == 0 && address == ADDR_DELAY) data = $urandom_range(DELAY_MAX, DELAY_MIN);
        items.push_back(access(node, address, data));
      end
      write_batch(items);
    endtask

    // TESTS
    task test_workload();
      reg_access_t items [$];
      real throughput;
      real measured_period;
      // qualifier units on the address, data and control fields
      items.push_back(access(1, 8'h00, 64'h0000_0000_0000_1000));
      items.push_back(access(1, 8'h01, 64'h0000_0000_0001_7fff));
      items.push_back(access(1, 8'h02, 64'h0000_0000_0003_ffff));
      items.push_back(access(1, 8'h04, 64'h0000_0000_0002_0000));
      items.push_back(access(1, 8'h05, 64'h0000_0000_0002_ffff));
      items.push_back(access(1, 8'h06, 64'h0000_0000_0003_ffff));
      items.push_back(access(1, 8'h08, 64'h0000_0000_0000_0040));
      items.push_back(access(1, 8'h0a, 64'h0000_0000_0000_00f0));
      items.push_back(access(2, 8'h00, 64'h0000_0000_0000_0000));
      items.push_back(access(2, 8'h01, 64'h3fff_ffff_ffff_ffff));
      items.push_back(access(2, 8'h02, 64'hffff_ffff_ffff_ffff));
      items.push_back(access(2, 8'h04, 64'h0000_0000_0000_0005));
      items.push_back(access(2, 8'h06, 64'h0000_0000_0000_000f));
      items.push_back(access(3, 8'h04, 64'h0000_0000_0000_0010));
      items.push_back(access(3, 8'h05, 64'h0000_00f0_0000_0000));
      items.push_back(access(3, 8'h06, 64'h0000_00ff_0000_fff0));
      items.push_back(access(4, 8'h00, 64'h8000_0000_0000_0000));
      items.push_back(access(4, 8'h01, 64'hffff_ffff_ffff_ffff));
      items.push_back(access(4, 8'h02, 64'hc000_0000_0000_0000));
      items.push_back(access(4, 8'h04, 64'h0000_0000_0000_0abc));
      items.push_back(access(4, 8'h06, 64'h0000_0000_0000_0fff));
      // terms on address windows, data ranges and control states
      items.push_back(access(1, ADDR_TERM_SELECT + 0, 36'h000_000_002));
      items.push_back(access(1, ADDR_TERM_SELECT + 1, 36'h000_000_010));
      items.push_back(access(2, ADDR_TERM_SELECT + 1, 36'h000_000_002));
      items.push_back(access(1, ADDR_TERM_SELECT + 2, 36'h000_000_040));
      items.push_back(access(2, ADDR_TERM_SELECT + 3, 36'h000_000_008));
      items.push_back(access(3, ADDR_TERM_SELECT + 4, 36'h000_000_010));
      items.push_back(access(4, ADDR_TERM_SELECT + 5, 36'h000_000_002));
      items.push_back(access(4, ADDR_TERM_SELECT + 6, 36'h000_000_004));
      items.push_back(access(4, ADDR_TERM_SELECT + 7, 36'h000_000_008));
      items.push_back(access(0, 8'h00, 24'h000_001));
      items.push_back(access(0, 8'h01, 24'h000_002));
      items.push_back(access(0, 8'h02, 24'h000_004));
      items.push_back(access(0, 8'h03, 24'h000_008));
      items.push_back(access(0, 8'h04, 24'h000_020));
      items.push_back(access(0, 8'h05, 24'h000_040));
      items.push_back(access(0, 8'h06, 24'h000_010));
      items.push_back(access(0, 8'h07, 24'h000_080));
      write_batch(items);
      set_level(0, 16'h0001, 16'd40, 16'h0000, 16'h0010);
      set_level(1, 16'h0002, 16'd100, 16'h0080, 16'h000a);
      set_level(2, 16'h0004, 16'd5, 16'h0000, 16'h0004);
      ring_write(0, ADDR_LAST_LEVEL, 64'h04, STATUS_OK);
      set_delay(line_offset(384));
      arm(1);
      settle();

      // event latency from an isolated word
      stream_mode = STREAM_IDLE;
      wait_clk(20);
      probe_events = 16'h0001;
      push_word({192'd0, 64'h0000_0000_0000_1234}, 1);
      probe_edge = 0;
      wait_words();
      wait_clk(12);
      if (probe_latency < 0) bench_error("event latency probe", "event 0 on event_out", "no event");
      $display("FIGURE event_latency_cycles %0d", probe_latency);
      if (probe_latency > 8) bench_error("event latency", "at most 8 edges", $sformatf("%0d", probe_latency));

      // sustained stream
      valid_permille = 999;
      stream_mode = STREAM_WORKLOAD;
      wait_clk(line_offset(384) + 20);
      measuring = 1;
      wait_clk(12000);
      measuring = 0;
      // The period is taken from the clock edges seen, so that the figure holds at whatever clock the run is given.
      measured_period = (measure_last_edge - measure_first_edge) / (measure_cycles - 1);
      throughput = (measure_valid * 256.0) / (measure_cycles * measured_period);
      $display("FIGURE throughput_gbps %0.2f", throughput);
      $display("workload: clk period %0.3f ns measured, %0.3f valid words per cycle", measured_period,
               real'(measure_valid) / measure_cycles);
      $display("workload: %0d valid trace words in %0d cycles, %0d marks, %0d stores", measure_valid, measure_cycles,
               marks_seen, stores_seen);
      if (real'(measure_valid) / measure_cycles < 0.99) begin
        bench_error("throughput", "one word per cycle", $sformatf("%0.3f valid words per cycle",
                                                                   real'(measure_valid) / measure_cycles));
      end
      if (throughput < 28.0) bench_error("throughput", "at least 28.0 Gb/s", $sformatf("%0.2f", throughput));
      if (!vif.trigger_out) bench_error("workload trigger", "trigger_out high after the stream", "low");
      if (marks_seen != 1) bench_error("workload marks", "exactly one marked word", $sformatf("%0d", marks_seen));
      stream_mode = STREAM_IDLE;
      wait_clk(400);
    endtask

    task test_ring();
      host_frame f;
      host_frame g;
      reg_access_t writes [$];
      reg_access_t reads [$];
      bit [63:0] value;
      bit [63:0] held;
      trg_frame result;
      int abort_lengths [4];
      bit [63:0] refused [$];

      abort_lengths[0] = 1;
      abort_lengths[1] = 2;
      abort_lengths[2] = 6;
      abort_lengths[3] = 10;

      // no held value yet
      f = send(OP_READ_DATA, 0, ADDR_DELAY, random64());
      expect_status(f, STATUS_NO_DATA, "read data with no held value, top node");
      f = send(OP_READ_DATA, 3, 8'h05, random64());
      expect_status(f, STATUS_NO_DATA, "read data with no held value, partition node");

      // reset values, then every register written and read back
      read_all_reset_values("reset value");
      for (int k = 0; k < NODES; k++) begin
        bit [7:0] list [$];
        node_registers(k, list);
        foreach (list[i]) begin
          reg_kind_e kind;
          bit [63:0] data;
          kind = register_kind(k, list[i]);
          if (kind == REG_READ_ONLY || kind == REG_CONTROL) continue;
          data = random64();
          if (kind == REG_DELAY) data = $urandom_range(DELAY_MAX, DELAY_MIN);
          writes.push_back(access(k, list[i], data));
          reads.push_back(access(k, list[i], data & width_mask(register_width(k, list[i]))));
        end
      end
      write_batch(writes);
      read_batch(reads, "written value");

      // the complements, so that every bit of every register is read back as 0 and as 1
      foreach (writes[i]) begin
        writes[i].data = ~writes[i].data;
        if (register_kind(writes[i].node, writes[i].address) == REG_DELAY)
          writes[i].data = $urandom_range(DELAY_MAX, DELAY_MIN);
        reads[i].data = writes[i].data & width_mask(register_width(writes[i].node, writes[i].address));
      end
      write_batch(writes);
      read_batch(reads, "complemented value");

      // read-only registers and unknown addresses
      ring_write(0, ADDR_STATUS, random64(), STATUS_ADDRESS);
      ring_write(0, ADDR_OCCURRENCES, random64(), STATUS_ADDRESS);
      ring_write(0, 8'h10, random64(), STATUS_ADDRESS);
      ring_write(0, 8'h43, random64(), STATUS_ADDRESS);
      ring_write(0, 8'hff, random64(), STATUS_ADDRESS);
      ring_write(1, 8'h03, random64(), STATUS_ADDRESS);
      ring_write(2, 8'(4 * UNITS), random64(), STATUS_ADDRESS);
      ring_write(3, 8'h58, random64(), STATUS_ADDRESS);
      ring_write(4, 8'hff, random64(), STATUS_ADDRESS);
      f = send(OP_READ_REQUEST, 0, 8'h47, random64());
      expect_status(f, STATUS_ADDRESS, "read request of an unknown top address");
      f = send(OP_READ_REQUEST, 2, 8'h2f, random64());
      expect_status(f, STATUS_ADDRESS, "read request of an unknown partition address");
      f = send(OP_READ_DATA, 4, 8'h3b, random64());
      expect_status(f, STATUS_ADDRESS, "read data of an unknown partition address");

      // undefined operation
      f = send(OP_UNDEFINED, 0, ADDR_EVENT_MASK + 8'd2, random64());
      expect_status(f, STATUS_OPCODE, "operation 3 to the top node");
      f = send(OP_UNDEFINED, 2, 8'h00, random64());
      expect_status(f, STATUS_OPCODE, "operation 3 to a partition node");
      f = send(OP_UNDEFINED, 4, 8'hee, random64());
      expect_status(f, STATUS_OPCODE, "operation 3 to an unknown address");
      expect_read(0, ADDR_EVENT_MASK + 8'd2, lookup(reads, 0, ADDR_EVENT_MASK + 8'd2), "register after operation 3");

      // offset values
      refused_delays(refused);
      foreach (refused[i]) ring_write(0, ADDR_DELAY, refused[i], STATUS_VALUE);
      ring_write(0, ADDR_DELAY, 64'd6, STATUS_OK);
      expect_read(0, ADDR_DELAY, 64'd6, "DELAY after 6");
      ring_write(0, ADDR_DELAY, 64'(DELAY_MAX), STATUS_OK);
      expect_read(0, ADDR_DELAY, 64'(DELAY_MAX), $sformatf("DELAY after %0d", DELAY_MAX));

      // CONTROL and refusals while armed
      ring_write(0, ADDR_CONTROL, 64'hffff_ffff_ffff_ffff, STATUS_OK);
      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL armed, REARM set");
      expect_read(0, ADDR_STATUS, 64'd1, "STATUS armed");
      ring_write(0, ADDR_COUNT + 8'd12, random64(), STATUS_ARMED);
      ring_write(0, ADDR_LAST_LEVEL, random64(), STATUS_ARMED);
      ring_write(0, ADDR_ADVANCE_MASK, random64(), STATUS_ARMED);
      ring_write(0, ADDR_STORE_MASK + 8'd28, random64(), STATUS_ARMED);
      ring_write(0, ADDR_STATUS, random64(), STATUS_ADDRESS);
      ring_write(0, ADDR_EVENT_MASK + 8'd9, 64'h00aa_5501, STATUS_OK);
      expect_read(0, ADDR_COUNT + 8'd12, lookup(reads, 0, ADDR_COUNT + 8'd12), "COUNT[3] after a refused write");
      expect_read(0, ADDR_EVENT_MASK + 8'd9, 64'h00aa_5501, "EVENT_MASK written while armed");
      ring_write(0, ADDR_CONTROL, 64'hffff_ffff_ffff_fffe, STATUS_OK);
      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL disarmed, REARM set");
      ring_write(0, ADDR_COUNT + 8'd12, 64'h1_0007, STATUS_OK);
      expect_read(0, ADDR_COUNT + 8'd12, 64'h0007, "COUNT[3] after disarm");

      // a read data frame right after its request is refused, later ones return the held value
      ring_write(2, 8'h15, 64'h0123_4567_89ab_cdef, STATUS_OK);
      f = send(OP_READ_REQUEST, 2, 8'h15, random64());
      g = send(OP_READ_DATA, 2, 8'h15, random64());
      g.no_gap = 1;
      expect_status(f, STATUS_OK, "read request before a read data frame with no gap");
      expect_status(g, STATUS_BUSY, "read data right after its read request");
      f = send(OP_READ_DATA, 2, 8'h15, random64());
      expect_status(f, STATUS_OK, "read data after the spacing");
      result = model.frame(f.key);
      if (result.data_seen !== 64'h0123_4567_89ab_cdef) bench_error("held value", "0123456789abcdef",
                                                                     $sformatf("%h", result.data_seen));
      f = send(OP_READ_DATA, 2, 8'h15, random64());
      expect_status(f, STATUS_OK, "second read data of one held value");
      result = model.frame(f.key);
      if (result.data_seen !== 64'h0123_4567_89ab_cdef) bench_error("held value again", "0123456789abcdef",
                                                                     $sformatf("%h", result.data_seen));
      f = send(OP_READ_DATA, 2, 8'h16, random64());
      expect_status(f, STATUS_NO_DATA, "read data for another address than the held one");

      // read data frames leave the registers alone, whatever their data bytes
      begin
        reg_access_t items [$];
        reg_access_t others [$];
        host_frame frames [$];
        for (int k = 0; k < NODES; k++) begin
          bit [7:0] address;
          address = (k == 0) ? ADDR_EVENT_MASK + 8'd11 : ADDR_HIGH + 8'(4 * (2 * k + 1));
          items.push_back(access(k, address, random64() & width_mask(register_width(k, address))));
        end
        write_batch(items);
        foreach (items[i]) frames.push_back(send(OP_READ_REQUEST, items[i].node, items[i].address, random64()));
        foreach (items[i]) frames.push_back(send(OP_READ_DATA, items[i].node, items[i].address, ~items[i].data));
        foreach (items[i]) frames.push_back(send(OP_READ_DATA, items[i].node, items[i].address, random64()));
        foreach (frames[i]) expect_status(frames[i], STATUS_OK, "read request and read data of a written register");
        read_batch(items, "register after read data frames");

        // the held value keeps its address through a later write of the node
        others = items;
        foreach (others[i]) begin
          others[i].address = (others[i].node == 0) ? ADDR_EVENT_MASK + 8'd12
                                                    : ADDR_MASK + 8'(4 * (2 * others[i].node + 1));
          others[i].data = random64() & width_mask(register_width(others[i].node, others[i].address));
        end
        write_batch(others);
        frames.delete();
        foreach (items[i]) frames.push_back(send(OP_READ_DATA, items[i].node, items[i].address, random64()));
        foreach (others[i]) frames.push_back(send(OP_READ_DATA, others[i].node, others[i].address, random64()));
        foreach (items[i]) begin
          expect_status(frames[i], STATUS_OK, "read data of the held address after a write of its node");
          result = model.frame(frames[i].key);
          if (result.data_seen !== items[i].data) begin
            bench_error($sformatf("held value of node %0d after a write of the node", items[i].node),
                        $sformatf("%h", items[i].data), $sformatf("%h", result.data_seen));
          end
        end
        foreach (others[i]) begin
          expect_status(frames[items.size() + i], STATUS_NO_DATA, "read data of the address that was last written");
        end
      end

      // a refused frame leaves the node free at once
      f = send(OP_WRITE, 1, 8'h33, random64());
      g = send(OP_WRITE, 1, 8'h09, 64'hfeed_0000_0000_beef);
      g.no_gap = 1;
      expect_status(f, STATUS_ADDRESS, "write to an unknown address");
      expect_status(g, STATUS_OK, "write right after a refused frame");
      expect_read(1, 8'h09, 64'hfeed_0000_0000_beef, "write right after a refused frame");

      // aborted frames have no effect
      ring_write(0, ADDR_EVENT_MASK + 8'd5, 64'h0000_5a5a, STATUS_OK);
      foreach (abort_lengths[i]) begin
        f = build_frame(OP_WRITE, 0, ADDR_EVENT_MASK + 8'd5, random64(), 0, 0);
        f.length = abort_lengths[i];
        void'(send_raw(f));
        wait_frame(f);
      end
      f = build_frame(OP_WRITE, 3, ADDR_TERM_SELECT + 8'd1, random64(), 0, 0);
      f.length = 10;
      void'(send_raw(f));
      g = send(OP_WRITE, 4, ADDR_TERM_SELECT + 8'd2, 64'h9_8765_4321);
      expect_status(g, STATUS_OK, "full frame one idle cycle after an aborted frame");
      expect_read(0, ADDR_EVENT_MASK + 8'd5, 64'h0000_5a5a, "register after aborted writes");
      expect_read(3, ADDR_TERM_SELECT + 8'd1, lookup(reads, 3, ADDR_TERM_SELECT + 8'd1), "register after an aborted write");
      expect_read(4, ADDR_TERM_SELECT + 8'd2, 64'h9_8765_4321, "write right after an aborted frame");

      // an aborted read request leaves the held value alone
      f = send(OP_READ_REQUEST, 1, 8'h08, random64());
      expect_status(f, STATUS_OK, "read request before an aborted one");
      held = lookup(reads, 1, 8'h08);
      f = build_frame(OP_READ_REQUEST, 1, 8'h0c, random64(), 0, 0);
      f.length = 10;
      void'(send_raw(f));
      wait_frame(f);
      f = send(OP_READ_DATA, 1, 8'h08, random64());
      expect_status(f, STATUS_OK, "read data after an aborted read request");
      result = model.frame(f.key);
      if (result.data_seen !== held) bench_error("held value after an aborted read request", $sformatf("%h", held),
                                                 $sformatf("%h", result.data_seen));
      f = send(OP_READ_DATA, 1, 8'h0c, random64());
      expect_status(f, STATUS_NO_DATA, "read data for the address of an aborted read request");

      // frames that pass every node
      for (int hop = 5; hop < 16; hop++) begin
        bit [1:0] op;
        bit [7:0] status;
        op = 2'($urandom_range(3));
        status = 8'($urandom());
        f = build_frame(op, hop, 8'($urandom()), random64(), 0, status);
        void'(send_raw(f));
        expect_frame_header(f, {1'b0, op, 1'b0, 4'(hop - 5)}, status, "frame with hop past the last node");
      end
      for (int i = 0; i < 8; i++) begin
        bit [1:0] op;
        bit [7:0] status;
        int hop;
        op = 2'($urandom_range(3));
        hop = $urandom_range(15);
        status = 8'($urandom());
        f = build_frame(op, hop, 8'($urandom()), random64(), 1, status);
        void'(send_raw(f));
        expect_frame_header(f, {1'b1, op, 1'b0, 4'(hop)}, status, "done frame");
      end

      // ring latency of every whole frame
      wait_ring_empty();
      foreach (sent_frames[i]) begin
        trg_frame seen;
        if (sent_frames[i].length != FRAME_BYTES) continue;
        seen = model.frame(sent_frames[i].key);
        if (seen == null || !seen.complete) continue;
        if (seen.latency != RING_LATENCY) bench_error($sformatf("ring latency of the frame at ring edge %0d",
                                                                 sent_frames[i].key),
                                                       $sformatf("%0d", RING_LATENCY), $sformatf("%0d", seen.latency));
      end
    endtask

    task expect_frame_header(host_frame f, bit [7:0] header, bit [7:0] status, string what);
      trg_frame seen;
      wait_frame(f);
      seen = model.frame(f.key);
      if (seen == null || !seen.complete) begin
        bench_error(what, "a whole frame on ring_out", "none");
        return;
      end
      if (seen.header_seen !== header || seen.status_seen !== status) begin
        bench_error(what, $sformatf("header %h status %h", header, status),
                    $sformatf("header %h status %h", seen.header_seen, seen.status_seen));
      end
    endtask

    task test_sequencer();
      int marks_before;
      int stores_before;
      bit [63:0] value;
      setup_bit_events();
      set_delay(6);
      stream_mode = STREAM_IDLE;

      // a count of 0 acts as 1
      set_level(0, 16'h0001, 16'd0, 16'h0000, 16'h0000);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      arm(1);
      settle();
      marks_before = marks_seen;
      push_invalid(3);
      push_events(16'h0002);
      push_events(16'h0001);
      push_events(16'h0001);
      drain();
      expect_sequencer(1, 1, 0, 1, "count 0");
      expect_status_register(1, 1, 0, 1, "count 0");
      if (marks_seen - marks_before != 1) bench_error("marks for count 0", "1", $sformatf("%0d", marks_seen - marks_before));

      // count 1, then re-arm and count 2 with back-to-back occurrences
      arm(0);
      settle();
      expect_sequencer(0, 0, 0, 1, "disarm after firing");
      set_level(0, 16'h0001, 16'd1, 16'h0000, 16'h0000);
      arm(1);
      settle();
      expect_sequencer(1, 0, 0, 0, "re-armed");
      push_events(16'h0001);
      drain();
      expect_sequencer(1, 1, 0, 1, "count 1");
      arm(0);
      set_level(0, 16'h0001, 16'd2, 16'h0000, 16'h0000);
      arm(1);
      settle();
      push_events(16'h0001);
      push_word(event_word(16'h0001, random256()), 0);
      push_events(16'h0000);
      drain();
      expect_sequencer(1, 0, 0, 1, "count 2 after one occurrence and an invalid word");
      push_events(16'h0001);
      push_events(16'h0001);
      drain();
      expect_sequencer(1, 1, 0, 2, "count 2 back to back");
      expect_status_register(1, 1, 0, 2, "count 2");

      // several levels with restarts
      arm(0);
      set_level(0, 16'h0001, 16'd3, 16'h0004, 16'h0000);
      set_level(1, 16'h0002, 16'd2, 16'h0004, 16'h0000);
      set_level(2, 16'h0008, 16'd1, 16'h0000, 16'h0000);
      ring_write(0, ADDR_LAST_LEVEL, 64'h04, STATUS_OK);
      arm(1);
      settle();
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0004);
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0002);
      drain();
      expect_sequencer(1, 0, 1, 1, "level 1 after a restart and three occurrences");
      expect_status_register(1, 0, 1, 1, "level 1");
      ring_write(0, ADDR_COUNT, 64'd9, STATUS_ARMED);
      ring_write(0, ADDR_LAST_LEVEL, 64'hff, STATUS_ARMED);
      expect_read(0, ADDR_COUNT, 64'd3, "COUNT[0] after a refused write");
      push_events(16'h0004);
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0002);
      push_events(16'h0002);
      push_events(16'h0008);
      drain();
      expect_sequencer(1, 1, 2, 1, "LAST_LEVEL on level 2");

      // firing freezes level and count, the store bit follows the last level's mask
      ring_write(0, ADDR_CONTROL, 64'h0, STATUS_OK);
      set_level(2, 16'h0008, 16'd1, 16'h0001, 16'h0200);
      arm(1);
      settle();
      push_events(16'h0201);
      push_events(16'h0201);
      push_events(16'h0201);
      push_events(16'h0002);
      push_events(16'h0002);
      drain();
      expect_sequencer(1, 0, 2, 0, "level 2 before firing");
      marks_before = marks_seen;
      stores_before = stores_seen;
      push_events(16'h0208);
      push_events(16'h0209);
      push_events(16'h0008);
      push_events(16'h0200);
      push_word(event_word(16'h0200, random256()), 0);
      push_events(16'h0201);
      drain();
      expect_sequencer(1, 1, 2, 1, "frozen after firing");
      expect_status_register(1, 1, 2, 1, "frozen");
      if (marks_seen - marks_before != 1) bench_error("marks after firing", "1", $sformatf("%0d", marks_seen - marks_before));
      if (stores_seen - stores_before != 4) bench_error("store bits on level 2 and after firing", "4",
                                                        $sformatf("%0d", stores_seen - stores_before));

      // disarm keeps level and count and clears triggered
      arm(1);
      settle();
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0001);
      push_events(16'h0002);
      push_events(16'h0002);
      drain();
      expect_sequencer(1, 0, 2, 0, "re-armed and back on level 2");
      stores_before = stores_seen;
      arm(0);
      settle();
      expect_sequencer(0, 0, 2, 0, "disarmed");
      push_events(16'h0208);
      push_events(16'h0201);
      drain();
      expect_sequencer(0, 0, 2, 0, "disarmed ignores events");
      if (stores_seen != stores_before) bench_error("store bits while disarmed", "none",
                                                    $sformatf("%0d", stores_seen - stores_before));
      expect_status_register(0, 0, 2, 0, "disarmed");

      // advance and restart on consecutive words, completion and restart on one word
      set_level(0, 16'h0001, 16'd1, 16'h0001, 16'h0000);
      set_level(1, 16'h0006, 16'd2, 16'h0002, 16'h0000);
      set_level(2, 16'h0008, 16'd1, 16'h0000, 16'h0000);
      arm(1);
      settle();
      push_events(16'h0001);
      push_events(16'h0002);
      push_events(16'h0001);
      push_events(16'h0004);
      push_events(16'h0002);
      drain();
      expect_sequencer(1, 0, 2, 0, "completion wins over restart");
      push_events(16'h0008);
      drain();
      expect_sequencer(1, 1, 2, 1, "fired on level 2");

      // level 7 fires without LAST_LEVEL
      arm(0);
      ring_write(0, ADDR_LAST_LEVEL, 64'h00, STATUS_OK);
      for (int l = 0; l < LEVELS; l++) set_level(l, 16'(1 << l), 16'd1, 16'h8000, 16'h0000);
      arm(1);
      settle();
      for (int l = 0; l < LEVELS - 1; l++) begin
        push_events(16'(1 << l));
        push_events(16'(1 << ((l + 3) % 8)) & ~16'(1 << l) & ~16'(1 << (l + 1)));
      end
      drain();
      expect_sequencer(1, 0, 7, 0, "level 7 reached");
      push_events(16'h8080);
      drain();
      expect_sequencer(1, 1, 7, 1, "level 7 fires");

      // a disarm that lands around the completing occurrence, either order allowed
      arm(0);
      set_level(0, 16'h0001, 16'd120, 16'h0000, 16'h0001);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      arm(1);
      settle();
      event_enable = 16'h0001;
      event_permille = 1000;
      valid_permille = 1000;
      stream_mode = STREAM_EVENTS;
      wait_clk(50);
      arm(0);
      settle();
      stream_mode = STREAM_IDLE;
      drain();
      ring_read(0, ADDR_OCCURRENCES, value);
      ring_read(0, ADDR_STATUS, value);
      if (value[1:0] !== 2'b00) bench_error("STATUS after a disarm near firing", "armed 0, triggered 0",
                                            $sformatf("%h", value));

      // a long count, read while running
      arm(0);
      set_level(0, 16'h0001, 16'hffff, 16'h0000, 16'h0000);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      arm(1);
      settle();
      marks_before = marks_seen;
      event_enable = 16'h0001;
      event_permille = 1000;
      valid_permille = 1000;
      stream_mode = STREAM_EVENTS;
      wait_clk(20000);
      ring_read(0, ADDR_OCCURRENCES, value);
      if (value < 20000 || value > 30000) bench_error("OCCURRENCES while running", "between 20000 and 30000",
                                                      $sformatf("%0d", value));
      ring_read(0, ADDR_STATUS, value);
      if (value !== 64'h1) bench_error("STATUS while running", "1", $sformatf("%h", value));
      while (!vif.trigger_out) @(posedge vif.clk);
      stream_mode = STREAM_IDLE;
      wait_clk(30);
      expect_sequencer(1, 1, 0, 16'hffff, "count 65535");
      expect_status_register(1, 1, 0, 16'hffff, "count 65535");
      if (marks_seen - marks_before != 1) bench_error("marks for count 65535", "1",
                                                      $sformatf("%0d", marks_seen - marks_before));
    endtask

    // AUTOMATIC RE-ARM
    int marks_from;
    int rises_from;

    task control(bit [1:0] value);
      ring_write(0, ADDR_CONTROL, 64'(value), STATUS_OK);
    endtask

    task stream_all(bit [EVENTS-1:0] events);
      event_enable = events;
      event_permille = 1000;
      valid_permille = 1000;
      stream_mode = STREAM_EVENTS;
    endtask

    // Counts marks and trigger_out pulses from here on, with the sequencer quiet.
    function void start_firings();
      marks_from = marks_seen;
      rises_from = trigger_rises;
      trigger_longest = trigger_run;
    endfunction

    function void expect_firings(int firings, string what);
      if (marks_seen - marks_from != firings) bench_error({what, ": marked words"}, $sformatf("%0d", firings),
                                                        $sformatf("%0d", marks_seen - marks_from));
      if (trigger_rises - rises_from != firings) bench_error({what, ": trigger_out pulses"},
                                                           $sformatf("%0d", firings),
                                                           $sformatf("%0d", trigger_rises - rises_from));
      if (firings > 0 && trigger_longest != 1) bench_error({what, ": longest trigger_out pulse"}, "1 cycle",
                                                            $sformatf("%0d cycles", trigger_longest));
    endfunction

    task test_rearm();
      bit [63:0] value;
      int stores_before;
      int rises_before;
      longint edges_before;
      int window;
      bit seen_firing_status;
      bit seen_firing_count;
      int met;
      int disarm_met [3];
      int arm_met [3];
      setup_bit_events();
      set_delay(6);
      stream_mode = STREAM_IDLE;

      // every write of CONTROL sets REARM, which reads back and neither arms nor disarms
      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after reset");
      control(2'b10);
      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after 0x02");
      expect_read(0, ADDR_STATUS, 64'd0, "STATUS after 0x02");
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      control(2'b11);
      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after 0x03");
      expect_read(0, ADDR_STATUS, 64'd1, "STATUS after 0x03");
      ring_write(0, ADDR_COUNT, 64'd1, STATUS_ARMED);
      control(2'b01);
      expect_read(0, ADDR_CONTROL, 64'd1, "CONTROL after 0x01");
      ring_write(0, ADDR_CONTROL, 64'hffff_ffff_ffff_fffe, STATUS_OK);
      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after a write with bits above its width");
      control(2'b00);
      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after 0x00");

      // REARM at 0 fires once and holds trigger_out
      set_level(0, 16'h0001, 16'd0, 16'h0000, 16'h0000);
      control(2'b01);
      settle();
      start_firings();
      repeat (4) push_events(16'h0001);
      drain();
      expect_sequencer(1, 1, 0, 1, "REARM 0 after firing");
      expect_status_register(1, 1, 0, 1, "REARM 0 after firing");
      if (marks_seen - marks_from != 1 || trigger_rises - rises_from != 1 || vif.trigger_out !== 1'b1 ||
          trigger_run < 100) begin
        bench_error("REARM 0", "one mark and trigger_out held high",
                    $sformatf("%0d marks, %0d rises, trigger_out %b for %0d cycles", marks_seen - marks_from,
                              trigger_rises - rises_from, vif.trigger_out, trigger_run));
      end

      // 0x03 from the triggered state; count 0 on consecutive words fires on every second one
      control(2'b11);
      settle();
      expect_sequencer(1, 0, 0, 0, "armed with REARM");
      start_firings();
      repeat (6) push_events(16'h0001);
      push_events(16'h0000);
      push_events(16'h0000);
      push_events(16'h0001);
      drain();
      expect_firings(4, "count 0 with REARM");
      expect_sequencer(1, 0, 0, 0, "re-armed after count 0");
      expect_status_register(1, 0, 0, 0, "re-armed after count 0");
      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after self re-arms");

      // counts 1 and 2: the count starts from 0 after every firing
      control(2'b00);
      set_level(0, 16'h0001, 16'd1, 16'h0000, 16'h0000);
      control(2'b11);
      settle();
      start_firings();
      repeat (5) push_events(16'h0001);
      drain();
      expect_firings(3, "count 1 with REARM");
      control(2'b00);
      ring_write(0, ADDR_COUNT, 64'd2, STATUS_OK);
      control(2'b11);
      settle();
      start_firings();
      repeat (9) push_events(16'h0001);
      drain();
      expect_firings(3, "count 2 with REARM");
      expect_sequencer(1, 0, 0, 0, "re-armed after count 2");

      // two levels with a restart; the word after a firing keeps the firing level's store mask
      control(2'b00);
      set_level(0, 16'h0001, 16'd1, 16'h0000, 16'h0000);
      set_level(1, 16'h0002, 16'd2, 16'h0004, 16'h0008);
      ring_write(0, ADDR_LAST_LEVEL, 64'h02, STATUS_OK);
      control(2'b11);
      settle();
      start_firings();
      stores_before = stores_seen;
      push_events(16'h0001);
      push_events(16'h0002);
      push_events(16'h000a);
      push_events(16'h0009);
      push_events(16'h0002);
      push_events(16'h0002);
      push_events(16'h0001);
      push_events(16'h0002);
      push_events(16'h0004);
      push_events(16'h0001);
      push_events(16'h0002);
      push_events(16'h0002);
      push_events(16'h0003);
      drain();
      expect_firings(2, "two levels with REARM");
      if (stores_seen - stores_before != 2) bench_error("store bits of the firing word and the word after it", "2",
                                                        $sformatf("%0d", stores_seen - stores_before));
      expect_sequencer(1, 0, 0, 0, "re-armed after two levels");

      // a firing on every third word; each read returns the state of the cycle of its capture
      control(2'b00);
      set_level(1, 16'h0002, 16'd1, 16'h0000, 16'h0000);
      control(2'b11);
      settle();
      start_firings();
      stream_all(16'h0003);
      seen_firing_status = 0;
      seen_firing_count = 0;
      // A random gap beyond the frame spacing before each read keeps the capture cycle from locking to one phase of
      // the firings. With the spacing alone, two reads take 330 clk cycles at 16 ns, a multiple of three.
      for (int i = 0; i < 16 && !(seen_firing_status && seen_firing_count); i++) begin
        wait_ring(model.frame_gap + $urandom_range(3));
        ring_read(0, ADDR_STATUS, value);
        if (value == 64'h07) seen_firing_status = 1;
        else if (value != 64'h01 && value != 64'h05) bench_error("STATUS while re-arming", "01, 05 or 07",
                                                                 $sformatf("%h", value));
        wait_ring(model.frame_gap + $urandom_range(3));
        ring_read(0, ADDR_OCCURRENCES, value);
        if (value == 64'd1) seen_firing_count = 1;
        else if (value != 64'd0) bench_error("OCCURRENCES while re-arming", "0 or 1", $sformatf("%h", value));
      end
      if (!seen_firing_status) bench_error("STATUS while re-arming", "07 from a capture in a firing cycle",
                                           "not within 16 reads");
      if (!seen_firing_count) bench_error("OCCURRENCES while re-arming", "1 from a capture in a firing cycle",
                                          "not within 16 reads");
      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL while re-arming");

      // level writes are refused while the sequencer keeps re-arming
      ring_write(0, ADDR_COUNT + 8'd4, 64'd5, STATUS_ARMED);
      ring_write(0, ADDR_LAST_LEVEL, 64'hff, STATUS_ARMED);
      ring_write(0, ADDR_RESTART_MASK, 64'h0001, STATUS_ARMED);
      expect_read(0, ADDR_COUNT + 8'd4, 64'd1, "COUNT[1] after refused writes while re-arming");
      expect_read(0, ADDR_LAST_LEVEL, 64'h02, "LAST_LEVEL after a refused write while re-arming");

      // ring_rst_n alone keeps REARM, and the firings go on at one per three clk cycles
      rises_before = trigger_rises;
      edges_before = clk_edges;
      pulse_ring_rst(RESET_NS);
      wait_clk(30);
      window = int'(clk_edges - edges_before);
      if (trigger_rises - rises_before < window / 3 - 1) begin
        bench_error($sformatf("trigger_out pulses across ring_rst_n alone, in %0d clk cycles", window),
                    $sformatf("%0d or more", window / 3 - 1), $sformatf("%0d", trigger_rises - rises_before));
      end
      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after ring_rst_n alone");
      stream_mode = STREAM_IDLE;
      drain();
      if (trigger_rises == rises_from || marks_seen - marks_from != trigger_rises - rises_from ||
          trigger_longest != 1) begin
        bench_error("firings on every third word", "one mark and one pulse of one cycle each",
                    $sformatf("%0d marks, %0d pulses, longest %0d cycles", marks_seen - marks_from,
                              trigger_rises - rises_from, trigger_longest));
      end
      $display("rearm: %0d firings on every third word", trigger_rises - rises_from);

      // rst_n alone while re-arming clears REARM and the sequencer
      stream_all(16'h0003);
      wait_clk(60);
      pulse_rst(RESET_NS);
      wait_clk(20);
      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after rst_n alone while re-arming");
      expect_status_register(0, 0, 0, 0, "after rst_n alone while re-arming");
      read_reset_values(sample_registers(), "after rst_n alone while re-arming");
      if (vif.trigger_out !== 1'b0) bench_error("trigger_out after rst_n", "0", $sformatf("%b", vif.trigger_out));

      // CONTROL writes that land in the cycle of a self re-arm, with a firing on every second word. One or two idle
      // words at random shift the firings by one cycle or none, whichever slot they fall on, so that the landing
      // edge meets a firing or a re-arm with even odds.
      stream_mode = STREAM_IDLE;
      setup_bit_events();
      set_delay(6);
      set_level(0, 16'h0001, 16'd0, 16'h0000, 16'h0000);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      stream_all(16'h0001);
      foreach (disarm_met[i]) disarm_met[i] = 0;
      foreach (arm_met[i]) arm_met[i] = 0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        if (disarm_met[CONTROL_MET_REARM] > 0 && disarm_met[CONTROL_MET_FIRE] > 0) break;
        control(2'b11);
        wait_ring(model.frame_gap + $urandom_range(3));
        push_invalid(1 + $urandom_range(1));
        control(2'b10);
        settle();
        ring_read(0, ADDR_OCCURRENCES, value);
        if (!model.control_met_known(met)) begin
          bench_error("disarm in a firing stream", "one known outcome after reading OCCURRENCES", "several");
          continue;
        end
        disarm_met[met]++;
        if (met == CONTROL_MET_REARM && value !== 64'd1) bench_error("OCCURRENCES after a disarm met a self re-arm",
                                                                     "1", $sformatf("%h", value));
        if (met == CONTROL_MET_FIRE && value !== 64'd0) bench_error("OCCURRENCES after a disarm met a firing", "0",
                                                                    $sformatf("%h", value));
        if (met == CONTROL_MET_NONE) bench_error("disarm in a firing stream",
                                                 "a firing or a self re-arm at its edge", "neither");
        expect_sequencer(0, 0, 0, value, "disarmed in a firing stream");
        expect_read(0, ADDR_STATUS, 64'd0, "STATUS after a disarm in a firing stream");
      end
      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after 0x02 in a firing stream");
      if (disarm_met[CONTROL_MET_REARM] == 0 || disarm_met[CONTROL_MET_FIRE] == 0) begin
        bench_error("disarm in a firing stream", "landings in a self re-arm cycle and in a firing cycle",
                    $sformatf("%0d and %0d in 12", disarm_met[CONTROL_MET_REARM], disarm_met[CONTROL_MET_FIRE]));
      end
      for (int attempt = 0; attempt < 12; attempt++) begin
        if (arm_met[CONTROL_MET_REARM] > 0 && arm_met[CONTROL_MET_FIRE] > 0) break;
        control(2'b11);
        wait_ring(model.frame_gap + $urandom_range(3));
        push_invalid(1 + $urandom_range(1));
        control(2'b01);
        settle();
        if (!model.control_met_known(met)) begin
          bench_error("0x01 in a firing stream", "one known outcome", "several");
          continue;
        end
        arm_met[met]++;
        if (met == CONTROL_MET_NONE) bench_error("0x01 in a firing stream", "a firing or a self re-arm at its edge",
                                                 "neither");
        expect_sequencer(1, 1, 0, 1, "0x01 in a firing stream holds the next firing");
      end
      expect_status_register(1, 1, 0, 1, "0x01 in a firing stream");
      expect_read(0, ADDR_CONTROL, 64'd1, "CONTROL after 0x01 in a firing stream");
      if (arm_met[CONTROL_MET_REARM] == 0 || arm_met[CONTROL_MET_FIRE] == 0) begin
        bench_error("0x01 in a firing stream", "landings in a self re-arm cycle and in a firing cycle",
                    $sformatf("%0d and %0d in 12", arm_met[CONTROL_MET_REARM], arm_met[CONTROL_MET_FIRE]));
      end
      $display("rearm: disarm met %0d firings and %0d self re-arms, 0x01 met %0d and %0d",
               disarm_met[CONTROL_MET_FIRE], disarm_met[CONTROL_MET_REARM], arm_met[CONTROL_MET_FIRE],
               arm_met[CONTROL_MET_REARM]);
      control(2'b00);
      stream_mode = STREAM_IDLE;
    endtask

    task test_delay_align();
      int offsets [3];
      offsets[0] = DELAY_MIN;
      offsets[1] = line_offset(100 + (seed * 37) % 300);
      offsets[2] = DELAY_MAX;
      setup_bit_events();
      set_level(0, 16'h0001, 16'd3, 16'h0000, 16'h0002);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      foreach (offsets[i]) begin
        int marks_before;
        int stores_before;
        int guard;
        stream_mode = STREAM_IDLE;
        arm(0);
        set_delay(offsets[i]);
        arm(1);
        settle();
        marks_before = marks_seen;
        stores_before = stores_seen;
        event_enable = 16'h0003;
        event_permille = 120;
        valid_permille = 550;
        stream_mode = STREAM_EVENTS;
        guard = 0;
        while (!vif.trigger_out && guard < 5000) begin
          @(posedge vif.clk);
          guard++;
        end
        wait_clk(offsets[i] + 40);
        stream_mode = STREAM_RANDOM;
        valid_permille = 500;
        wait_clk(offsets[i] + 20);
        if (!vif.trigger_out) bench_error($sformatf("trigger at D=%0d", offsets[i]), "fired", "not fired");
        if (marks_seen - marks_before != 1) bench_error($sformatf("marked words at D=%0d", offsets[i]), "1",
                                                        $sformatf("%0d", marks_seen - marks_before));
        if (stores_seen == stores_before) bench_error($sformatf("store bits at D=%0d", offsets[i]), "some", "none");
        $display("delay_align: D=%0d mark at time %0d, %0d store bits", offsets[i], last_mark_time,
                 stores_seen - stores_before);
      end
    endtask

    task test_delay_offset();
      bit [63:0] refused [$];
      setup_bit_events();
      set_level(0, 16'h0001, 16'd60, 16'h0000, 16'h0002);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      arm(1);
      settle();
      event_enable = 16'h0003;
      event_permille = 40;
      valid_permille = 800;
      stream_mode = STREAM_EVENTS;
      set_delay(line_offset(100));
      wait_clk(400);

      // refused values leave the offset alone
      refused_delays(refused);
      foreach (refused[i]) ring_write(0, ADDR_DELAY, refused[i], STATUS_VALUE);
      expect_read(0, ADDR_DELAY, 64'(line_offset(100)), "DELAY after refused values");

      // limits, up, unchanged and down
      set_delay(6);
      wait_clk(200);
      set_delay(DELAY_MAX);
      wait_clk(700);
      set_delay(line_offset(160));
      wait_clk(300);
      set_delay(line_offset(230));
      wait_clk(400);
      set_delay(line_offset(230));
      wait_clk(300);
      set_delay(line_offset(60));
      wait_clk(300);

      // two changes before the line catches up
      set_delay(line_offset(420));
      set_delay(line_offset(250));
      wait_clk(700);
      set_delay(line_offset(40));
      set_delay(line_offset(300));
      wait_clk(700);
      set_delay(line_offset(120));
      set_delay(line_offset(480));
      set_delay(line_offset(500));
      wait_clk(800);
      stream_mode = STREAM_RANDOM;
      wait_clk(600);
      $display("delay_offset: %0d valid trace words", valid_seen);
    endtask

    // LINE WRAP
    // Valid words on every cycle for more than two passes of the line at each offset, with the limits first. The
    // model checks every word that leaves, and here each cycle must deliver the next word in order. At the limits
    // every refused value of DELAY, and a set bit in each position above the register's width, leave it unchanged.
    task test_line_wrap();
      int offsets [$];
      bit [63:0] refused [$];

      // reset value, before any write; 256 is accepted only by the 512-word line
      expect_read(0, ADDR_DELAY, 64'(DELAY_RESET), "DELAY after reset");
      ring_write(0, ADDR_DELAY, 64'd256, (LINE_DEPTH > 256) ? STATUS_OK : STATUS_VALUE);
      expect_read(0, ADDR_DELAY, (LINE_DEPTH > 256) ? 64'd256 : 64'(DELAY_RESET), "DELAY after a write of 256");
      refused_delays(refused);
      for (int b = DELAY_BITS; b < 64; b++) refused.push_back((64'd1 << b) | 64'(DELAY_RESET + 1));

      offsets.push_back(DELAY_MIN);
      offsets.push_back(DELAY_MAX);
      offsets.push_back(DELAY_MIN + 1);
      offsets.push_back(DELAY_RESET);
      offsets.push_back(DELAY_MAX - 1);
      offsets.push_back($urandom_range(DELAY_MAX - 2, DELAY_MIN + 2));
      stream_mode = STREAM_RANDOM;
      valid_permille = 1000;
      foreach (offsets[i]) begin
        longint time_before;
        int window;
        set_delay(offsets[i]);
        settle();
        wait_clk(offsets[i] + 20);
        if (i < 2) begin
          foreach (refused[j]) ring_write(0, ADDR_DELAY, refused[j], STATUS_VALUE);
          expect_read(0, ADDR_DELAY, 64'(offsets[i]), $sformatf("DELAY %0d after refused values", offsets[i]));
        end

        // one word per cycle, each the one after the last
        window = 2 * LINE_DEPTH + offsets[i] + 40;
        time_before = -1;
        for (int c = 0; c < window; c++) begin
          @(posedge vif.clk);
          #(clk_period * 0.5);
          if (vif.trace_valid_out !== 1'b1) begin
            bench_error($sformatf("trace word %0d of the window at D=%0d", c, offsets[i]), "valid",
                        $sformatf("%b", vif.trace_valid_out));
            break;
          end
          if (time_before >= 0 && vif.trace_time_out !== TIME_BITS'(time_before + 1)) begin
            bench_error($sformatf("timestamp of trace word %0d of the window at D=%0d", c, offsets[i]),
                        $sformatf("%0d", time_before + 1), $sformatf("%0d", vif.trace_time_out));
            break;
          end
          time_before = vif.trace_time_out;
        end
        $display("line_wrap: D=%0d, %0d words in order, last timestamp %0d", offsets[i], window, time_before);
      end
      expect_read(0, ADDR_DELAY, 64'(offsets[$]), "DELAY after the windows");
    endtask

    task test_reset_clk();
      bit [63:0] value;
      // random start state
      random_configuration(40);
      setup_bit_events();
      set_level(0, 16'h00ff, 16'd5, 16'h0100, 16'h00f0);
      arm(1);
      settle();
      event_enable = 16'h01ff;
      event_permille = 150;
      valid_permille = 900;
      stream_mode = STREAM_EVENTS;
      wait_clk(900);

      // rst_n alone in mid-traffic, valid words on both sides of it
      valid_permille = 1000;
      pulse_rst(RESET_NS);
      wait_clk(DELAY_RESET + 40);
      if (reset_first_pending || reset_first_time != 0) bench_error("first valid word after rst_n", "timestamp 0",
                                                                    reset_first_pending ? "none" :
                                                                    $sformatf("%0d", reset_first_time));
      valid_permille = 850;
      read_all_reset_values("after rst_n");

      // rst_n across every cycle of a write and its crossing
      for (int offset = 0; offset < 28; offset++) begin
        host_frame f;
        int node;
        bit [7:0] address;
        bit [63:0] data;
        node = (offset % 2 == 0) ? 0 : 4;
        address = (node == 0) ? ADDR_EVENT_MASK + 8'(offset % 16) : ADDR_LOW + 8'(4 * (offset % UNITS));
        data = random64() | 64'h1;
        f = send(OP_WRITE, node, address, data);
        while (!f.started) @(posedge vif.ring_clk);
        while (ring_edges < f.key - 1 + offset) @(posedge vif.ring_clk);
        #(ring_period * (0.1 + 0.8 * ($urandom_range(1000) / 1000.0)));
        pulse_rst(RESET_NS);
        wait_frame(f);
        settle();
        ring_read(node, address, value);
        if (status_of(f) != STATUS_OK && value !== 64'd0) begin
          bench_error($sformatf("register after a refused write and rst_n at offset %0d", offset), "0",
                      $sformatf("%h", value));
        end
        if (value !== 64'd0 && value !== (data & width_mask(register_width(node, address)))) begin
          bench_error($sformatf("register after rst_n at offset %0d", offset), "reset value or written value",
                      $sformatf("%h", value));
        end
      end

      // a write in the first ring cycle after rst_n rises is accepted and lands
      begin
        host_frame f;
        longint rise_edge;
        wait_ring_empty();
        wait_ring(FRAME_BYTES + model.frame_gap + 2);
        drive_rst(0);
        #(RESET_NS);
        @(posedge vif.ring_clk);
        f = send(OP_WRITE, 0, ADDR_EVENT_MASK + 8'd7, 64'h00c3_3c5a);
        #(ring_period / 2);
        drive_rst(1);
        rise_edge = ring_edges;
        expect_status(f, STATUS_OK, "write in the first ring cycle after rst_n rises");
        if (f.key != rise_edge + 1) bench_error("write in the first ring cycle after rst_n rises", $sformatf("byte 0 at ring edge %0d", rise_edge + 1), $sformatf("at ring edge %0d", f.key));
        expect_read(0, ADDR_EVENT_MASK + 8'd7, 64'h00c3_3c5a, "write in the first ring cycle after rst_n rises");
      end
    endtask
    task test_reset_ring();
      bit [63:0] value;
      setup_bit_events();
      set_level(0, 16'h00ff, 16'd400, 16'h0000, 16'h000f);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      arm(1);
      settle();
      event_enable = 16'h00ff;
      event_permille = 60;
      valid_permille = 900;
      stream_mode = STREAM_EVENTS;
      wait_clk(300);

      // ring_rst_n across a write frame and its crossing
      for (int offset = 0; offset < 26; offset++) begin
        host_frame f;
        host_frame g;
        int node;
        bit [7:0] address;
        bit [63:0] old_value;
        bit [63:0] data;
        longint release_edge;
        longint valid_before;
        node = (offset % 2 == 0) ? 0 : 3;
        address = (node == 0) ? ADDR_EVENT_MASK + 8'(12 + offset % 4) : ADDR_HIGH + 8'(4 * (offset % UNITS));
        settle();
        if (!model.register_known(node, address, old_value)) bench_error("ring reset sweep", "known register", "open");
        data = random64();
        f = send(OP_WRITE, node, address, data);
        while (!f.started) @(posedge vif.ring_clk);
        while (ring_edges < f.key - 1 + offset) @(posedge vif.ring_clk);
        #(ring_period * (0.1 + 0.8 * ($urandom_range(1000) / 1000.0)));
        valid_before = valid_seen;
        pulse_ring_rst(RESET_NS);
        release_edge = ring_rise_edges + 2;
        g = send(OP_WRITE, 1 + offset % 4, ADDR_HIGH + 8'(4 * ((offset + 5) % UNITS)), random64());
        expect_status(g, STATUS_OK, "write at the third ring edge after ring_rst_n rises");
        if (g.key != release_edge + 1) bench_error("frame after ring_rst_n", $sformatf("byte 0 at ring edge %0d",
                                                                                       release_edge + 1),
                                                   $sformatf("at ring edge %0d", g.key));
        if (valid_seen == valid_before) bench_error("trace during ring_rst_n", "valid words delivered", "none");
        wait_frame(f);
        settle();
        ring_read(node, address, value);
        data = data & width_mask(register_width(node, address));
        if (value !== old_value && value !== data) begin
          bench_error($sformatf("register after ring_rst_n at offset %0d", offset),
                      $sformatf("%h or %h", old_value, data), $sformatf("%h", value));
        end
      end

      // bytes sampled at the two ring edges that release ring_rst_n are not taken, the next frame is served
      begin
        host_frame f;
        host_frame g;
        longint rise_edge;
        wait_ring_empty();
        drive_ring_rst(0);
        #(RESET_NS);
        f = build_frame(OP_WRITE, 1, ADDR_TERM_SELECT + 8'd5, {random64() >> 8, 8'h80 | 8'($urandom())}, 0, 0);
        void'(send_raw(f));
        drive_ring_rst(1);
        rise_edge = ring_edges;
        ring_hold = 0;
        wait_ring(FRAME_BYTES + RING_LATENCY + 4);
        if (!f.started || f.key > rise_edge + 2) begin
          bench_error("frame at the release of ring_rst_n", $sformatf("byte 0 at ring edge %0d or %0d", rise_edge + 1,
                                                                      rise_edge + 2),
                      f.started ? $sformatf("at ring edge %0d", f.key) : "not sent");
        end
        g = send(OP_WRITE, 1, ADDR_TERM_SELECT + 8'd6, 64'h2_4681_3579);
        expect_status(g, STATUS_OK, "write after a frame cut by the release of ring_rst_n");
        expect_read(1, ADDR_TERM_SELECT + 8'd6, 64'h2_4681_3579,
                    "write after a frame cut by the release of ring_rst_n");
      end

      // held values are dropped
      begin
        host_frame f;
        f = send(OP_READ_REQUEST, 2, 8'h05, random64());
        expect_status(f, STATUS_OK, "read request before ring_rst_n");
        wait_ring(model.frame_gap + 2);
        pulse_ring_rst(RESET_NS);
        f = send(OP_READ_DATA, 2, 8'h05, random64());
        expect_status(f, STATUS_NO_DATA, "read data after ring_rst_n");
      end

      // ring_rst_n in a stream of frames for every node
      for (int round = 0; round < 4; round++) begin
        host_frame list [$];
        for (int i = 0; i < 10; i++) list.push_back(send(OP_WRITE, i % NODES, (i % NODES == 0) ?
                                                         ADDR_EVENT_MASK + 8'(8 + i) : ADDR_HIGH + 8'(4 * i),
                                                         random64()));
        wait_ring(20 + 13 * round + $urandom_range(9));
        pulse_ring_rst(RESET_NS);
        foreach (list[i]) if (list[i].started) wait_frame(list[i]);
        wait_ring_empty();
      end
      settle();
      expect_read(0, ADDR_STATUS, {59'd0, 3'(model.branches[0].level), model.branches[0].triggered, 1'b1},
                  "sequencer state after ring resets");
    endtask

    task test_reset_both();
      host_frame f;
      random_configuration(40);
      setup_bit_events();
      set_level(0, 16'h000f, 16'd3, 16'h0010, 16'h00ff);
      arm(1);
      settle();
      event_enable = 16'h00ff;
      event_permille = 100;
      valid_permille = 950;
      stream_mode = STREAM_EVENTS;
      wait_clk(800);

      // both together from a random start
      valid_permille = 1000;
      pulse_both(RESET_NS);
      wait_clk(DELAY_RESET + 40);
      if (reset_first_pending || reset_first_time != 0) bench_error("first valid word after both resets", "timestamp 0",
                                                                    reset_first_pending ? "none" :
                                                                    $sformatf("%0d", reset_first_time));
      valid_permille = 900;
      read_all_reset_values("after both resets");

      // staggered, rst_n first, with a write in flight
      ring_write(0, ADDR_EVENT_MASK + 8'd3, 64'h00ff_00ff, STATUS_OK);
      f = send(OP_WRITE, 2, ADDR_LOW + 8'd8, 64'h1111_2222_3333_4444);
      while (!f.started) @(posedge vif.ring_clk);
      wait_ring(4);
      drive_rst(0);
      #(3 * ring_period);
      drive_ring_rst(0);
      #(RESET_NS);
      drive_rst(1);
      #(3 * ring_period);
      drive_ring_rst(1);
      release_ring_host();
      wait_frame(f);
      settle();
      read_reset_values(sample_registers(), "after rst_n then ring_rst_n");

      // staggered, ring_rst_n first
      ring_write(4, ADDR_MASK + 8'd4, 64'h0f0f_0f0f_0f0f_0f0f, STATUS_OK);
      f = send(OP_WRITE, 0, ADDR_DELAY, 64'd77);
      while (!f.started) @(posedge vif.ring_clk);
      wait_ring(9);
      drive_ring_rst(0);
      #(2 * ring_period + 7.3);
      drive_rst(0);
      #(RESET_NS);
      drive_ring_rst(1);
      fork
        release_ring_host();
      join_none
      #(5 * ring_period);
      drive_rst(1);
      wait_frame(f);
      settle();
      expect_read(4, ADDR_MASK + 8'd4, 64'd0, "register after ring_rst_n then rst_n");
      expect_read(0, ADDR_DELAY, 64'(DELAY_RESET), "DELAY after ring_rst_n then rst_n");

      // one after the other
      ring_write(1, ADDR_HIGH + 8'd8, 64'h5555_6666, STATUS_OK);
      pulse_rst(RESET_NS);
      pulse_ring_rst(RESET_NS);
      settle();
      expect_read(1, ADDR_HIGH + 8'd8, 64'd0, "register after rst_n and ring_rst_n in turn");
      ring_write(1, ADDR_HIGH + 8'd8, 64'h7777_8888, STATUS_OK);
      expect_read(1, ADDR_HIGH + 8'd8, 64'h7777_8888, "write after both resets");
    endtask

    task test_capture();
      stream_mode = STREAM_RANDOM;
      valid_permille = 700;
      wait_clk(600);
      pulse_rst(RESET_NS);
      wait_clk(200);
      pulse_ring_rst(RESET_NS);
      wait_clk(200);
      pulse_both(RESET_NS);
      wait_clk(300);
      pulse_rst(RESET_NS + 3.1);
      wait_clk(400);
    endtask

    task test_qualifier();
      bit [63:0] low [GROUPS][UNITS];
      bit [63:0] high [GROUPS][UNITS];
      bit [63:0] mask [GROUPS][UNITS];
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < UNITS; u++) begin
          low[g][u] = 0;
          high[g][u] = 0;
          mask[g][u] = 0;
        end
      end
      for (int round = 0; round < 5; round++) begin
        reg_access_t items [$];
        stream_mode = STREAM_RANDOM;
        valid_permille = 0;

        // units with edge values
        for (int g = 0; g < GROUPS; g++) begin
          for (int u = 0; u < UNITS; u++) begin
            if ($urandom_range(round == 0 ? 1 : 3) != 0) continue;
            case ($urandom_range(7))
              0: begin
                mask[g][u] = random64();
                low[g][u] = random64() & mask[g][u];
                high[g][u] = low[g][u];
              end
              1: begin
                mask[g][u] = random64();
                low[g][u] = 0;
                high[g][u] = '1;
              end
              2: begin
                mask[g][u] = '1;
                low[g][u] = random64() >> 1;
                high[g][u] = low[g][u] + (random64() >> $urandom_range(63, 2));
              end
              3: begin
                mask[g][u] = 0;
                low[g][u] = random64() >> $urandom_range(63);
                high[g][u] = random64();
              end
              4: begin
                mask[g][u] = 64'd1 << $urandom_range(63);
                low[g][u] = mask[g][u];
                high[g][u] = mask[g][u];
              end
              5: begin
                mask[g][u] = 64'hffff_ffff << $urandom_range(32);
                high[g][u] = random64() & mask[g][u];
                low[g][u] = high[g][u] + 64'd1;
              end
              6: begin
                mask[g][u] = '1;
                low[g][u] = '1;
                high[g][u] = '1;
              end
              default: begin
                mask[g][u] = random64();
                low[g][u] = random64();
                high[g][u] = random64();
              end
            endcase
            items.push_back(access(g + 1, ADDR_LOW + 8'(4 * u), low[g][u]));
            items.push_back(access(g + 1, ADDR_HIGH + 8'(4 * u), high[g][u]));
            items.push_back(access(g + 1, ADDR_MASK + 8'(4 * u), mask[g][u]));
          end
          for (int t = 0; t < TERMS; t++) begin
            bit [63:0] select;
            if ($urandom_range(round == 0 ? 1 : 3) != 0) continue;
            select = 0;
            if ($urandom_range(99) < 45) begin
              select[$urandom_range(RESULTS - 1)] = 1;
              if ($urandom_range(2) == 0) select[$urandom_range(RESULTS - 1)] = 1;
            end
            if ($urandom_range(19) == 0) select = random64();
            items.push_back(access(g + 1, ADDR_TERM_SELECT + 8'(t), select));
          end
        end
        for (int e = 0; e < EVENTS; e++) begin
          bit [63:0] select;
          if ($urandom_range(round == 0 ? 1 : 2) != 0) continue;
          select = 0;
          for (int i = $urandom_range(3); i > 0; i--) select[$urandom_range(TERMS - 1)] = 1;
          if ($urandom_range(9) == 0) select = random64();
          items.push_back(access(0, ADDR_EVENT_MASK + 8'(e), select));
        end
        write_batch(items);
        settle();

        // words on and around the bounds
        for (int i = 0; i < 1200; i++) begin
          bit [255:0] data;
          data = random256();
          for (int g = 0; g < GROUPS; g++) begin
            int u;
            bit [63:0] x;
            u = $urandom_range(UNITS - 1);
            case ($urandom_range(6))
              0: x = low[g][u];
              1: x = high[g][u];
              2: x = low[g][u] - 64'd1;
              3: x = high[g][u] + 64'd1;
              4: x = (low[g][u] & mask[g][u]) | (random64() & ~mask[g][u]);
              5: x = (high[g][u] & mask[g][u]) | (random64() & ~mask[g][u]);
              default: x = random64();
            endcase
            data[64*g +: 64] = x;
          end
          push_word(data, $urandom_range(99) < 85);
        end
        wait_words();
      end
      stream_mode = STREAM_IDLE;
      sweep_term_plane();
      sweep_bounds();
    endtask

    // Every unit compares a two-bit field of its own (unit u bits 2u+1:2u, LOW 1, HIGH 2), so each result of each unit
    // can be set alone. Field value 0 gives equal 0, in range 0; 1 gives 1, 1; 2 gives 0, 1; 3 gives 0, 0.
    function bit [1:0] field_one(int kind);
      case (kind)
        0: return 2'd1;
        1: return 2'($urandom_range(2, 1));
        default: return ($urandom_range(1) == 0) ? 2'd0 : 2'd3;
      endcase
    endfunction

    function bit [63:0] field_slice(int kind, int zero_unit, bit [1:0] zero_value);
      bit [63:0] slice;
      slice = random64();
      for (int u = 0; u < UNITS; u++) slice[2*u +: 2] = (u == zero_unit) ? zero_value : field_one(kind);
      return slice;
    endfunction

    function bit [255:0] field_word(int kind, int zero_group, int zero_unit, bit [1:0] zero_value);
      bit [255:0] word;
      for (int g = 0; g < GROUPS; g++) begin
        word[64*g +: 64] = field_slice(kind, (g == zero_group) ? zero_unit : -1, zero_value);
      end
      return word;
    endfunction

    // Every term of every partition selects one result kind of all units; then each word holds all selected
    // results at 1 but at most one, so that each select bit is seen both taken and left out.
    task sweep_term_plane();
      reg_access_t items [$];
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < UNITS; u++) begin
          items.push_back(access(g + 1, ADDR_LOW + 8'(4 * u), 64'd1 << (2 * u)));
          items.push_back(access(g + 1, ADDR_HIGH + 8'(4 * u), 64'd2 << (2 * u)));
          items.push_back(access(g + 1, ADDR_MASK + 8'(4 * u), 64'd3 << (2 * u)));
        end
      end
      write_batch(items);
      for (int kind = 0; kind < 3; kind++) begin
        bit [63:0] select;
        select = 0;
        for (int u = 0; u < UNITS; u++) select[3*u + kind] = 1;
        items.delete();
        for (int t = 0; t < TERMS; t++) begin
          for (int g = 0; g < GROUPS; g++) items.push_back(access(g + 1, ADDR_TERM_SELECT + 8'(t), select));
        end
        write_batch(items);

        // events show terms 0 to 15 or terms 8 to 23, in turn
        for (int pass = 0; pass < 2; pass++) begin
          int view;
          view = (kind + pass) % 2;
          if (kind == 0 || pass == 1) begin
            items.delete();
            for (int e = 0; e < EVENTS; e++) begin
              items.push_back(access(0, ADDR_EVENT_MASK + 8'(e), 64'd1 << (8 * view + e)));
            end
            write_batch(items);
          end
          settle();
          for (int g = 0; g < GROUPS; g++) begin
            for (int u = 0; u < UNITS; u++) begin
              for (int value = 0; value < 4; value++) begin
                if (kind == 0 && value == 1) continue;
                if (kind == 1 && (value == 1 || value == 2)) continue;
                if (kind == 2 && (value == 0 || value == 3)) continue;
                push_word(field_word(kind, g, u, 2'(value)), 1);
                push_word(field_word(kind, -1, -1, 0), $urandom_range(7) != 0);
              end
            end
          end
          wait_words();
        end
      end
      stream_mode = STREAM_IDLE;
      drain();
    endtask

    // All units of a partition share one pair of bounds over the whole slice, and the terms AND each result kind
    // of all units of one partition. The bounds take both values in every bit, differ only in bit 0, or are equal.
    function void bounds_pattern(int pattern, bit [63:0] seed_value, output bit [63:0] low, output bit [63:0] high);
      bit [63:0] top;
      top = 64'h8000_0000_0000_0000;
      case (pattern)
        0: begin
          low = seed_value & ~top;
          high = ~seed_value | top;
        end
        1: begin
          low = ~seed_value & ~top;
          high = seed_value | top;
        end
        2: begin
          low = (seed_value >> 1) & ~64'd1;
          high = low | 64'd1;
        end
        default: begin
          low = {1'b1, seed_value[62:1], 1'b0};
          high = low;
        end
      endcase
    endfunction

    function bit [63:0] bounds_probe(int choice, bit [63:0] low, bit [63:0] high);
      case (choice)
        0: return low - 64'd1;
        1: return low;
        2: return high;
        3: return high + 64'd1;
        4: return (high > low) ? low + 64'd1 + (random64() % (high - low)) : low;
        5: return low ^ (64'd1 << $urandom_range(63));
        default: return random64();
      endcase
    endfunction

    task sweep_bounds();
      reg_access_t items [$];
      bit [63:0] seed_value [GROUPS];
      for (int g = 0; g < GROUPS; g++) seed_value[g] = random64();
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < UNITS; u++) items.push_back(access(g + 1, ADDR_MASK + 8'(4 * u), '1));
        for (int t = 0; t < TERMS; t++) begin
          bit [63:0] select;
          select = 0;
          if (t / 3 == g) begin
            for (int u = 0; u < UNITS; u++) select[3*u + t % 3] = 1;
          end
          items.push_back(access(g + 1, ADDR_TERM_SELECT + 8'(t), select));
        end
      end
      for (int e = 0; e < EVENTS; e++) begin
        items.push_back(access(0, ADDR_EVENT_MASK + 8'(e), (e < 3 * GROUPS) ? 64'd1 << e : 0));
      end
      write_batch(items);
      for (int step = 0; step < 4; step++) begin
        bit [63:0] low [GROUPS];
        bit [63:0] high [GROUPS];
        items.delete();
        for (int g = 0; g < GROUPS; g++) begin
          bounds_pattern((g + step) % 4, seed_value[g], low[g], high[g]);
          for (int u = 0; u < UNITS; u++) begin
            items.push_back(access(g + 1, ADDR_LOW + 8'(4 * u), low[g]));
            items.push_back(access(g + 1, ADDR_HIGH + 8'(4 * u), high[g]));
          end
        end
        write_batch(items);
        settle();
        for (int i = 0; i < 56; i++) begin
          bit [255:0] word;
          for (int g = 0; g < GROUPS; g++) word[64*g +: 64] = bounds_probe((i + 3 * g) % 7, low[g], high[g]);
          push_word(word, i % 9 != 8);
        end
        wait_words();
      end
      drain();
    endtask

    // Register traffic and a trigger with clk well below its nominal rate, where each crossing takes more ring cycles.
    task test_slow_clock();
      reg_access_t writes [$];
      reg_access_t reads [$];
      host_frame f;
      host_frame g;
      trg_frame result;
      bit [63:0] value;

      // ten registers of each node written and read back
      for (int k = 0; k < NODES; k++) begin
        bit [7:0] list [$];
        node_registers(k, list);
        list.shuffle();
        foreach (list[i]) begin
          reg_kind_e kind;
          bit [63:0] data;
          kind = register_kind(k, list[i]);
          if (kind == REG_READ_ONLY || kind == REG_CONTROL) continue;
          data = random64();
          if (kind == REG_DELAY) data = $urandom_range(DELAY_MAX, DELAY_MIN);
          writes.push_back(access(k, list[i], data));
          reads.push_back(access(k, list[i], data & width_mask(register_width(k, list[i]))));
          if (writes.size() == 10 * (k + 1)) break;
        end
      end
      write_batch(writes);
      read_batch(reads, "written value with a slow clk");

      // frames of one node back to back
      for (int k = 0; k < NODES; k++) begin
        host_frame h;
        bit [7:0] address;
        bit [63:0] data;
        address = (k == 0) ? ADDR_EVENT_MASK + 8'd4 : ADDR_LOW + 8'(4 * (k + 6));
        data = random64() & width_mask(register_width(k, address));
        f = send(OP_WRITE, k, address, data);
        g = send(OP_READ_REQUEST, k, address, random64());
        h = send(OP_READ_DATA, k, address, random64());
        g.no_gap = 1;
        h.no_gap = 1;
        expect_status(f, STATUS_OK, "write before a read request with no gap");
        wait_frame(g);
        wait_frame(h);
        if (status_of(g) == STATUS_OK) begin
          if (status_of(h) != STATUS_BUSY) bench_error("read data right after an accepted read request", "BUSY",
                                                       status_name(status_of(h)));
          f = send(OP_READ_DATA, k, address, random64());
          expect_status(f, STATUS_OK, "read data after a read request with no gap");
          result = model.frame(f.key);
          if (result.data_seen !== data) bench_error("read data after a write and a read request with no gap",
                                                     $sformatf("%h", data), $sformatf("%h", result.data_seen));
        end
        expect_read(k, address, data, "register after frames with no gap");
      end

      // a trigger from the reset state, with the sequencer read while it counts
      pulse_rst(RESET_NS);
      wait_ring(6);
      setup_bit_events();
      set_level(0, 16'h0001, 16'd3, 16'h0000, 16'h0003);
      set_level(1, 16'h0002, 16'd200, 16'h0000, 16'h0002);
      ring_write(0, ADDR_LAST_LEVEL, 64'h02, STATUS_OK);
      set_delay(40);
      arm_quiet(1);
      event_enable = 16'h0003;
      event_permille = 300;
      valid_permille = 900;
      stream_mode = STREAM_EVENTS;
      wait_clk(200);
      ring_read(0, ADDR_STATUS, value);
      ring_read(0, ADDR_OCCURRENCES, value);
      while (!vif.trigger_out) @(posedge vif.clk);
      stream_mode = STREAM_RANDOM;
      wait_clk(100);
      expect_status_register(1, 1, 1, 200, "trigger with a slow clk");
    endtask

    task test_random();
      reg_access_t items [$];
      bit [63:0] value;
      bit resets_done;
      bit ring_reset_done;
      setup_bit_events();
      for (int i = 0; i < 12; i++) begin
        int g;
        int u;
        g = $urandom_range(GROUPS - 1);
        u = $urandom_range(UNITS - 1, 4);
        items.push_back(access(g + 1, ADDR_LOW + 8'(4 * u), random64() >> 2));
        items.push_back(access(g + 1, ADDR_HIGH + 8'(4 * u), random64()));
        items.push_back(access(g + 1, ADDR_MASK + 8'(4 * u), random64()));
        items.push_back(access(g + 1, ADDR_TERM_SELECT + 8'(16 + i % 8), 64'd1 << (3 * u + 1 + $urandom_range(1))));
      end
      items.push_back(access(0, ADDR_EVENT_MASK + 8'd14, 64'h00ff_0000));
      items.push_back(access(0, ADDR_EVENT_MASK + 8'd15, 64'h0000_00f0));
      write_batch(items);
      resets_done = 0;
      ring_reset_done = 0;
      random_levels();
      set_delay($urandom_range(DELAY_MAX, DELAY_MIN));
      arm_quiet(1);
      for (int action = 0; action < 36; action++) begin
        case ($urandom_range(11))
          0, 1, 2, 3: begin
            stream_mode = ($urandom_range(3) == 0) ? STREAM_RANDOM : STREAM_EVENTS;
            event_enable = 16'($urandom());
            event_permille = $urandom_range(300, 5);
            valid_permille = $urandom_range(1000, 300);
            wait_clk($urandom_range(800, 150));
          end
          4: begin
            int g;
            int u;
            g = $urandom_range(GROUPS - 1);
            u = $urandom_range(UNITS - 1, 4);
            ring_write(g + 1, ADDR_LOW + 8'(4 * u) + 8'($urandom_range(2)), random64(), STATUS_OK);
            settle();
          end
          5: begin
            ring_write(0, ADDR_EVENT_MASK + 8'($urandom_range(15)), random64() & 64'h00ff_ffff, STATUS_OK);
            settle();
          end
          6: begin
            set_delay($urandom_range(DELAY_MAX, DELAY_MIN));
            settle();
          end
          7: arm_quiet($urandom_range(3) != 0);
          8: begin
            arm_quiet(0);
            random_levels();
            arm_quiet(1);
          end
          9: begin
            ring_read(0, ADDR_STATUS, value);
            ring_read(0, ADDR_OCCURRENCES, value);
          end
          10: if (!resets_done) begin
            resets_done = 1;
            pulse_rst(RESET_NS);
            setup_bit_events();
            random_levels();
            arm_quiet(1);
          end
          default: if (!ring_reset_done) begin
            ring_reset_done = 1;
            ring_write(0, ADDR_EVENT_MASK + 8'd1, 64'h0000_0003, STATUS_OK);
            pulse_ring_rst(RESET_NS + 11.0);
          end
        endcase
      end
      stream_mode = STREAM_RANDOM;
      valid_permille = 800;
      wait_clk(600);
    endtask

    task random_levels();
      reg_access_t items [$];
      for (int l = 0; l < 4; l++) begin
        items.push_back(access(0, ADDR_ADVANCE_MASK + 8'(4 * l), 64'($urandom() & 16'hffff)));
        items.push_back(access(0, ADDR_COUNT + 8'(4 * l), 64'($urandom_range(6))));
        items.push_back(access(0, ADDR_RESTART_MASK + 8'(4 * l), 64'($urandom() & $urandom() & 16'hffff)));
        items.push_back(access(0, ADDR_STORE_MASK + 8'(4 * l), 64'($urandom() & 16'hffff)));
      end
      items.push_back(access(0, ADDR_LAST_LEVEL, 64'(8'h08 | 8'($urandom()))));
      write_batch(items);
    endtask

    // CHAINED TESTS
    // The next test of a run starts from both resets and a bench with nothing in flight.
    task next_test();
      stream_mode = STREAM_IDLE;
      wait_words();
      settle();
      pulse_both(RESET_NS);
      wait_ring(4);
      marks_seen = 0;
      stores_seen = 0;
      valid_seen = 0;
      wraps_seen = 0;
      trigger_rises = 0;
      trigger_longest = 0;
      event_enable = 0;
      event_permille = 0;
      valid_permille = 1000;
    endtask

    // DEPOSITS
    task require_backdoor(string what);
      if (!rtl_checks || vif.backdoor_present !== 1'b1) begin
        bench_error(what, "an RTL build with tb/trg_backdoor.sv and +backdoor", "no deposits in this build");
        finish_run();
      end
    endtask

    // Lands just after the next rising clk edge and returns what the target held before.
    task backdoor(int target, bit [63:0] value, output bit [63:0] seen, output real t);
      int serial;
      serial = vif.backdoor_request + 1;
      vif.backdoor_target = target;
      vif.backdoor_value = value;
      vif.backdoor_request = serial;
      while (vif.backdoor_done != serial) #(0.1);
      seen = vif.backdoor_seen;
      t = $realtime;
    endtask

    task deposit_delay(int value);
      bit [63:0] seen;
      real t;
      backdoor(BACKDOOR_DELAY, 64'(value), seen, t);
      model.deposit(0, ADDR_DELAY, 64'(value), t);
    endtask

    // Moves the timestamp counter to its last 512 values, keeping its low nine bits, which hold the tag macro's
    // address at either line depth.
    task deposit_time_near_wrap(output longint wrap_word);
      bit [63:0] seen;
      bit [TIME_BITS-1:0] old_time;
      bit [TIME_BITS-1:0] new_time;
      longint word;
      real t;
      backdoor(BACKDOOR_TIME, 64'({20'hfffff, 9'd0}), seen, t);
      old_time = seen[TIME_BITS-1:0];
      new_time = {20'hfffff, old_time[8:0]};
      word = model.word_of_time(old_time);
      model.shift_timestamps(word, new_time - old_time);
      jump_pending = 1;
      jump_floor = new_time;
      wrap_word = word + (longint'(1) << TIME_BITS) - longint'(new_time);
      $display("time_wrap: word %0d now has timestamp %0d, word %0d will have 0", word, new_time, wrap_word);
    endtask

    task memory_sum(output bit [63:0] sum);
      real t;
      backdoor(BACKDOOR_MEMORY, 0, sum, t);
    endtask

    // Returns 1 ns after ring edge n, once the ring loop has counted it.
    task after_ring_edge(longint n);
      while (ring_edges < n) begin
        @(posedge vif.ring_clk);
        #(1.0);
      end
    endtask

    // TEST MODE
    task set_test_mode(bit on);
      wait_clear_of_edges();
      vif.test_mode = on;
      model.set_test_mode(on);
    endtask

    // Units 0 to 5 each compare a two-bit field of their own (see field_one). Terms 0 to 5 take equal or in range of
    // one unit in every partition, terms 6 to 11 a different result kind in each partition, terms 9 to 11 also in
    // range of a second unit, and every event ORs two of these terms.
    task setup_field_terms();
      reg_access_t items [$];
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < FIELD_UNITS; u++) begin
          items.push_back(access(g + 1, ADDR_LOW + 8'(4 * u), 64'd1 << (2 * u)));
          items.push_back(access(g + 1, ADDR_HIGH + 8'(4 * u), 64'd2 << (2 * u)));
          items.push_back(access(g + 1, ADDR_MASK + 8'(4 * u), 64'd3 << (2 * u)));
        end
        for (int t = 0; t < FIELD_TERMS; t++) begin
          bit [63:0] select;
          select = 64'd1 << (3 * (t % FIELD_UNITS) + ((t < FIELD_UNITS) ? t % 2 : (t + g) % 3));
          if (t >= 9) select = select | (64'd1 << (3 * ((t + 2) % FIELD_UNITS) + 1));
          items.push_back(access(g + 1, ADDR_TERM_SELECT + 8'(t), select));
        end
      end
      for (int e = 0; e < EVENTS; e++) begin
        items.push_back(access(0, ADDR_EVENT_MASK + 8'(e), (64'd1 << (e % FIELD_TERMS)) |
                                                           (64'd1 << ((5 * e + 3) % FIELD_TERMS))));
      end
      write_batch(items);
    endtask

    // A word whose fields give each unit a random result, with some fields forced to make whole terms true.
    function bit [255:0] field_random_word();
      bit [255:0] word;
      int favoured;
      favoured = $urandom_range(FIELD_UNITS - 1);
      for (int g = 0; g < GROUPS; g++) begin
        bit [63:0] slice;
        slice = random64();
        for (int u = 0; u < FIELD_UNITS; u++) begin
          slice[2*u +: 2] = 2'($urandom_range(3));
          if (u == favoured) slice[2*u +: 2] = 2'd1;
        end
        word[64*g +: 64] = slice;
      end
      return word;
    endfunction

    // The first and last register of every kind in every node.
    function reg_access_list_t scan_reset_registers();
      reg_access_list_t items;
      items.push_back(access(0, ADDR_EVENT_MASK, 0));
      items.push_back(access(0, ADDR_EVENT_MASK + 8'd15, 0));
      for (int a = 8'h20; a < 8'h24; a++) items.push_back(access(0, 8'(a), 0));
      for (int a = 8'h3c; a < 8'h40; a++) items.push_back(access(0, 8'(a), 0));
      items.push_back(access(0, ADDR_LAST_LEVEL, 0));
      items.push_back(access(0, ADDR_CONTROL, 0));
      items.push_back(access(0, ADDR_DELAY, 0));
      items.push_back(access(0, ADDR_STATUS, 0));
      items.push_back(access(0, ADDR_OCCURRENCES, 0));
      for (int k = 1; k < NODES; k++) begin
        items.push_back(access(k, ADDR_LOW, 0));
        items.push_back(access(k, ADDR_HIGH, 0));
        items.push_back(access(k, ADDR_MASK, 0));
        items.push_back(access(k, ADDR_LOW + 8'(4 * (UNITS - 1)), 0));
        items.push_back(access(k, ADDR_HIGH + 8'(4 * (UNITS - 1)), 0));
        items.push_back(access(k, ADDR_MASK + 8'(4 * (UNITS - 1)), 0));
        items.push_back(access(k, ADDR_TERM_SELECT, 0));
        items.push_back(access(k, ADDR_TERM_SELECT + 8'(TERMS - 1), 0));
      end
      return items;
    endfunction

    task test_scan();
      bit [63:0] memory_before;
      bit [63:0] memory_after;
      host_frame f;
      host_frame g;
      longint rise_edge;
      int marks_before;
      bit [EVENTS-1:0] events_high;
      bit [EVENTS-1:0] events_low;

      // configuration and a sequencer that fires in capture
      setup_field_terms();
      set_level(0, 16'h0003, 16'd12, 16'h0000, 16'h0004);
      set_level(1, 16'h0030, 16'd4, 16'h0100, 16'h0008);
      ring_write(0, ADDR_LAST_LEVEL, 64'h02, STATUS_OK);
      set_delay(30);
      arm(1);
      settle();

      // CAPTURE
      // scan_en low and test_mode high: qualification, events and the sequencer run as in functional operation
      set_test_mode(1);
      wait_clk(4);
      if (rtl_checks) memory_sum(memory_before);
      for (int i = 0; i < 900; i++) push_word(field_random_word(), $urandom_range(9) != 0);
      events_high = '0;
      events_low = '0;
      while (word_queue.size() > 0) begin
        @(posedge vif.clk);
        #(clk_period * 0.5);
        events_high |= vif.event_out;
        events_low |= ~vif.event_out;
      end
      drain();
      if (events_high !== '1 || events_low !== '1) bench_error("events in capture", "every event seen high and low",
                                                               $sformatf("high %h, low %h", events_high, events_low));
      if (!vif.trigger_out) bench_error("sequencer in capture", "trigger_out high", "low");

      // rst_n without its synchronizer: a frame decided after rst_n falls is refused, one decided after it rises is
      // served and lands. Node k decides a write at ring edge key + 10 + k.
      wait_ring_empty();
      wait_ring(model.frame_gap + 2);
      f = send(OP_WRITE, 0, ADDR_EVENT_MASK + 8'd6, 64'h00a5_5a01);
      g = send(OP_WRITE, 3, ADDR_HIGH + 8'd20, 64'h7777_0000_3333_1111);
      while (!f.started) @(posedge vif.ring_clk);
      after_ring_edge(f.key + 9);
      #(ring_period * 0.5);
      drive_rst(0);
      while (!g.started) @(posedge vif.ring_clk);
      after_ring_edge(g.key + 12);
      #(ring_period * 0.5);
      drive_rst(1);
      expect_status(f, STATUS_RESET, "write decided just after rst_n falls in test mode");
      expect_status(g, STATUS_OK, "write decided just after rst_n rises in test mode");
      expect_read(3, ADDR_HIGH + 8'd20, 64'h7777_0000_3333_1111, "write decided just after rst_n rises in test mode");
      expect_read(0, ADDR_EVENT_MASK + 8'd6, 64'd0, "write refused in test mode");

      // ring_rst_n without its synchronizer: a frame sampled at the first ring edge after the release is served
      wait_ring_empty();
      drive_ring_rst(0);
      #(RESET_NS);
      f = send(OP_WRITE, 2, ADDR_TERM_SELECT + 8'd9, 64'h1_2345_6789);
      @(posedge vif.ring_clk);
      #(1.0);
      drive_ring_rst(1);
      rise_edge = ring_edges;
      ring_hold = 0;
      expect_status(f, STATUS_OK, "write at the first ring edge after ring_rst_n rises in test mode");
      if (f.key != rise_edge + 1) bench_error("frame after ring_rst_n in test mode",
                                              $sformatf("byte 0 at ring edge %0d", rise_edge + 1),
                                              $sformatf("at ring edge %0d", f.key));
      expect_read(2, ADDR_TERM_SELECT + 8'd9, 64'h1_2345_6789, "write after ring_rst_n in test mode");
      settle();

      // SHIFT
      // Both chains' clocks run for more cycles than the longest chain has flops, so that in a netlist every flop
      // has shifted; the outputs are undefined meanwhile and are not checked.
      clk_checking = 0;
      ring_checking = 0;
      stream_mode = STREAM_RANDOM;
      valid_permille = 500;
      vif.scan_en = 1;
      fork
        repeat (SHIFT_CLK_CYCLES) begin
          @(posedge vif.clk);
          #(clk_period * 0.3);
          vif.scan_in = 8'($urandom());
          if (rtl_checks && vif.scan_out !== 8'h00) bench_error("scan_out of the RTL in shift", "00",
                                                                $sformatf("%h", vif.scan_out));
        end
        repeat (SHIFT_RING_CYCLES) begin
          @(posedge vif.ring_clk);
          #(ring_period * 0.3);
          vif.scan_ring_in = 1'($urandom());
          if (rtl_checks && vif.scan_ring_out !== 1'b0) bench_error("scan_ring_out of the RTL in shift", "0",
                                                                    $sformatf("%b", vif.scan_ring_out));
        end
      join
      @(negedge vif.clk);
      vif.scan_en = 0;
      model.forget_capture();
      stream_mode = STREAM_IDLE;
      if (rtl_checks) begin
        memory_sum(memory_after);
        if (memory_after !== memory_before) bench_error("SRAM contents over capture and shift", "unchanged",
                                                        "written");
        $display("scan: SRAM contents %h before and %h after test mode", memory_before, memory_after);
      end

      // Functional operation starts with both resets, here asserted in test mode, which then ends.
      wait_clear_of_edges();
      vif.rst_n = 0;
      vif.ring_rst_n = 0;
      model.set_rst(0, $realtime);
      model.set_ring_rst(0, $realtime);
      last_valid_time = -1;
      reset_first_pending = 1;
      ring_hold = 1;
      ring_current = null;
      for (int k = 0; k < NODES; k++) node_ready[k] = 0;
      clk_checking = 1;
      ring_checking = 1;
      #(3 * ring_period);
      set_test_mode(0);
      stream_mode = STREAM_RANDOM;
      valid_permille = 1000;
      #(RESET_NS);
      wait_clear_of_edges();
      vif.rst_n = 1;
      vif.ring_rst_n = 1;
      model.set_rst(1, $realtime);
      model.set_ring_rst(1, $realtime);
      release_ring_host();
      wait_clk(DELAY_RESET + 40);
      if (reset_first_pending || reset_first_time != 0) bench_error("first valid word after scan", "timestamp 0",
                                                                    reset_first_pending ? "none" :
                                                                    $sformatf("%0d", reset_first_time));
      read_reset_values(scan_reset_registers(), "after scan and reset");

      // a trigger from the reset state, with the trace checked from the first word
      setup_bit_events();
      set_level(0, 16'h0001, 16'd5, 16'h0000, 16'h0003);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      set_delay(DELAY_MIN + 3);
      arm_quiet(1);
      marks_before = marks_seen;
      event_enable = 16'h0003;
      event_permille = 100;
      valid_permille = 900;
      stream_mode = STREAM_EVENTS;
      while (!vif.trigger_out) @(posedge vif.clk);
      wait_clk(60);
      if (marks_seen - marks_before != 1) bench_error("marked words after scan", "1",
                                                      $sformatf("%0d", marks_seen - marks_before));
    endtask

    // Read-data frames cut after each byte, at every node, each followed at once by another access to the node.
    task test_abort_read();
      bit [7:0] address [NODES][2];
      bit [63:0] value [NODES][2];
      int held [NODES];
      bit [63:0] held_value [NODES];
      reg_access_t items [$];
      host_frame requests [$];

      // two registers per node, one of them held
      for (int k = 0; k < NODES; k++) begin
        address[k][0] = (k == 0) ? ADDR_EVENT_MASK + 8'd13 : ADDR_LOW + 8'(4 * (k + 3));
        address[k][1] = (k == 0) ? ADDR_EVENT_MASK + 8'd14 : ADDR_MASK + 8'(4 * (k + 7));
        for (int j = 0; j < 2; j++) begin
          value[k][j] = random64() & width_mask(register_width(k, address[k][j]));
          items.push_back(access(k, address[k][j], value[k][j]));
        end
        held[k] = 0;
        held_value[k] = value[k][0];
      end
      write_batch(items);
      for (int k = 0; k < NODES; k++) requests.push_back(send(OP_READ_REQUEST, k, address[k][0], random64()));
      foreach (requests[k]) expect_status(requests[k], STATUS_OK, "read request before the aborted frames");

      for (int length = 1; length < FRAME_BYTES; length++) begin
        host_frame cut [NODES];
        host_frame next [NODES];
        int kind [NODES];
        bit on_held [NODES];
        wait_ring_empty();
        wait_ring(model.frame_gap + 2);
        for (int k = 0; k < NODES; k++) begin
          int other;
          other = 1 - held[k];
          kind[k] = (length + k) % 3;
          on_held[k] = ((length + 2 * k) % 4 != 3);
          cut[k] = build_frame(OP_READ_DATA, k, address[k][on_held[k] ? held[k] : other], random64(), 0, 0);
          cut[k].length = length;
          void'(send_raw(cut[k]));
          // an aborted frame is not accepted, so the next one needs no spacing after it
          case (kind[k])
            0: next[k] = send(OP_READ_DATA, k, address[k][held[k]], random64());
            1: begin
              value[k][other] = random64() & width_mask(register_width(k, address[k][other]));
              next[k] = send(OP_WRITE, k, address[k][other], value[k][other]);
            end
            default: next[k] = send(OP_READ_REQUEST, k, address[k][other], random64());
          endcase
          next[k].no_gap = 1;
        end
        for (int k = 0; k < NODES; k++) begin
          trg_frame seen;
          string what;
          what = $sformatf("read data cut after %0d bytes at node %0d", length, k);
          wait_frame(cut[k]);
          seen = model.frame(cut[k].key);
          if (seen == null) begin
            bench_error(what, "its bytes on ring_out", "none");
            continue;
          end
          // the bytes that passed leave as the node made them, data replaced only for the held address
          for (int i = 2; i < length; i++) begin
            bit [7:0] expected;
            expected = on_held[k] ? held_value[k][8*(i-2) +: 8] : cut[k].bytes[i];
            if (seen.seen[i] !== expected) bench_error($sformatf("%s: byte %0d", what, i), $sformatf("%h", expected),
                                                       $sformatf("%h", seen.seen[i]));
          end
          case (kind[k])
            0: begin
              expect_status(next[k], STATUS_OK, {what, ", then read data"});
              seen = model.frame(next[k].key);
              if (seen != null && seen.data_seen !== held_value[k]) begin
                bench_error({what, ", then read data"}, $sformatf("%h", held_value[k]),
                            $sformatf("%h", seen.data_seen));
              end
            end
            1: expect_status(next[k], STATUS_OK, {what, ", then a write"});
            default: begin
              expect_status(next[k], STATUS_OK, {what, ", then a read request"});
              held[k] = 1 - held[k];
              held_value[k] = value[k][held[k]];
            end
          endcase
        end
      end

      // the held values and the registers
      items.delete();
      for (int k = 0; k < NODES; k++) begin
        host_frame h;
        trg_frame seen;
        h = send(OP_READ_DATA, k, address[k][held[k]], random64());
        expect_status(h, STATUS_OK, "read data after the aborted frames");
        seen = model.frame(h.key);
        if (seen != null && seen.data_seen !== held_value[k]) bench_error(
            $sformatf("held value of node %0d after the aborted frames", k), $sformatf("%h", held_value[k]),
            $sformatf("%h", seen.data_seen));
        for (int j = 0; j < 2; j++) items.push_back(access(k, address[k][j], value[k][j]));
      end
      read_batch(items, "register after the aborted frames");
    endtask

    // With clk as slow as ring_clk, a frame that follows an accepted one of its node with no gap is decided while
    // the transfer's acknowledge is still high. If it is accepted, the read must return the register's value.
    task test_busy_end();
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < NODES; k++) begin
          bit [7:0] first;
          bit [7:0] second;
          bit [63:0] first_value;
          bit [63:0] second_value;
          host_frame f;
          host_frame g;
          host_frame h;
          first = (k == 0) ? ADDR_EVENT_MASK + 8'(2 * round) : ADDR_LOW + 8'(4 * (round + 2 * k));
          second = (k == 0) ? ADDR_EVENT_MASK + 8'(2 * round + 1) : ADDR_HIGH + 8'(4 * (round + 2 * k));
          first_value = random64() & width_mask(register_width(k, first));
          second_value = random64() & width_mask(register_width(k, second));

          // the read holding register keeps the first register's value
          ring_write(k, first, first_value, STATUS_OK);
          expect_read(k, first, first_value, "first register");

          // a write, then a read request of the same register with no gap
          f = send(OP_WRITE, k, second, second_value);
          g = send(OP_READ_REQUEST, k, second, random64());
          g.no_gap = 1;
          expect_status(f, STATUS_OK, "write before a read request with no gap");
          wait_frame(g);
          h = send(OP_READ_DATA, k, second, random64());
          wait_frame(h);
          if (status_of(g) == STATUS_OK) begin
            busy_accepted++;
            if (status_of(h) != STATUS_OK || model.frame(h.key).data_seen !== second_value) begin
              bench_error($sformatf("read request of node %0d with no gap after a write", k),
                          $sformatf("OK and %h", second_value),
                          $sformatf("%s and %h", status_name(status_of(h)), model.frame(h.key).data_seen));
            end
          end
          else if (status_of(h) != STATUS_NO_DATA) begin
            bench_error($sformatf("read data of node %0d after a refused read request", k), "NO_DATA",
                        status_name(status_of(h)));
          end

          // a write, then operation 3 with no gap, which gets OPCODE even while the node is busy
          f = send(OP_WRITE, k, second, second_value);
          g = send(OP_UNDEFINED, k, second, random64());
          g.no_gap = 1;
          expect_status(f, STATUS_OK, "write before operation 3 with no gap");
          expect_status(g, STATUS_OPCODE, $sformatf("operation 3 to node %0d with no gap after a write", k));

          // a read request, then one of another register with no gap
          f = send(OP_READ_REQUEST, k, first, random64());
          g = send(OP_READ_REQUEST, k, second, random64());
          g.no_gap = 1;
          expect_status(f, STATUS_OK, "read request before another with no gap");
          wait_frame(g);
          h = send(OP_READ_DATA, k, second, random64());
          wait_frame(h);
          if (status_of(g) == STATUS_OK) begin
            busy_accepted++;
            if (status_of(h) != STATUS_OK || model.frame(h.key).data_seen !== second_value) begin
              bench_error($sformatf("read request of node %0d with no gap after a read request", k),
                          $sformatf("OK and %h", second_value),
                          $sformatf("%s and %h", status_name(status_of(h)), model.frame(h.key).data_seen));
            end
          end
          else if (status_of(h) != STATUS_NO_DATA) begin
            bench_error($sformatf("read data of node %0d after a refused read request", k), "NO_DATA",
                        status_name(status_of(h)));
          end
          expect_read(k, second, second_value, "second register");
        end
      end
      $display("busy_end: %0d of %0d frames with no gap accepted", busy_accepted, 6 * NODES);
    endtask

    // An offset below 6, as a scan shift can leave it, stands in DELAY by a deposit; functional operation goes on.
    task test_delay_clamp();
      int values [$];
      int marks_before;
      require_backdoor("delay_clamp");
      setup_bit_events();
      set_level(0, 16'h0001, 16'd25, 16'h0000, 16'h0002);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      set_delay(100);
      settle();
      event_enable = 16'h0003;
      event_permille = 50;
      valid_permille = 800;
      stream_mode = STREAM_EVENTS;
      wait_clk(300);
      marks_before = marks_seen;
      for (int v = 0; v < DELAY_MIN; v++) values.push_back(v);
      values.shuffle();
      foreach (values[i]) begin
        deposit_delay(values[i]);
        wait_clk(150);
        if (i == 0) arm(1);
        expect_read(0, ADDR_DELAY, 64'(values[i]), "DELAY after a deposit below 6");
        ring_write(0, ADDR_DELAY, (i % 2 == 0) ? 64'd5 : 64'h0200, STATUS_VALUE);
        ring_write(0, ADDR_DELAY, 64'(LINE_DEPTH), STATUS_VALUE);
        expect_read(0, ADDR_DELAY, 64'(values[i]), "DELAY after refused writes");
        if (i == 2) begin
          set_delay(DELAY_MIN);
          wait_clk(100);
        end
        if (i == 4) begin
          set_delay(90);
          wait_clk(200);
        end
      end
      wait_clk(200);
      if (marks_seen - marks_before != 1) bench_error("marked words with a deposited offset", "1",
                                                      $sformatf("%0d", marks_seen - marks_before));
      set_delay(200);
      wait_clk(300);
    endtask

    // The timestamp counter is moved near its wrap by a deposit, at the smallest and the largest offset.
    task test_time_wrap();
      longint wrap_word;
      int offsets [2];
      require_backdoor("time_wrap");
      offsets[0] = DELAY_MIN;
      offsets[1] = DELAY_MAX;
      setup_bit_events();
      set_level(0, 16'h0001, 16'd3, 16'h0000, 16'h0002);
      set_level(1, 16'h0002, 16'd2000, 16'h0000, 16'h0003);
      ring_write(0, ADDR_LAST_LEVEL, 64'h02, STATUS_OK);
      foreach (offsets[i]) begin
        set_delay(offsets[i]);
        arm_quiet(1);
        event_enable = 16'h0003;
        event_permille = 150;
        valid_permille = 850;
        stream_mode = STREAM_EVENTS;
        wait_clk(offsets[i] + 20);
        deposit_time_near_wrap(wrap_word);
        wait_clk(512 + offsets[i] + 40);
        if (wraps_seen != i + 1) bench_error($sformatf("timestamp wraps at D=%0d", offsets[i]),
                                             $sformatf("%0d", i + 1), $sformatf("%0d", wraps_seen));
        stream_mode = STREAM_IDLE;
      end
    endtask

    // STATUS ORDER
    task expect_statuses(host_frame frames [$], bit [7:0] codes [$], string whats [$]);
      foreach (frames[i]) expect_status(frames[i], codes[i], whats[i]);
    endtask

    // Frames to which several conditions apply, each of which must get the first status of the list.
    task test_status_order();
      host_frame frames [$];
      bit [7:0] codes [$];
      string whats [$];
      host_frame f;
      host_frame g;
      reg_access_t items [$];
      bit [7:0] held [NODES];
      bit [7:0] other [NODES];
      bit [63:0] other_value [NODES];
      trg_frame result;

      // a held value at every node, and the sequencer armed
      for (int k = 0; k < NODES; k++) begin
        held[k] = (k == 0) ? ADDR_EVENT_MASK + 8'd10 : ADDR_LOW + 8'(4 * (k + 1));
        other[k] = (k == 0) ? ADDR_EVENT_MASK + 8'd11 : ADDR_MASK + 8'(4 * (k + 6));
        other_value[k] = random64() & width_mask(register_width(k, other[k]));
        items.push_back(access(k, held[k], random64() & width_mask(register_width(k, held[k]))));
        items.push_back(access(k, other[k], other_value[k]));
      end
      write_batch(items);
      for (int k = 0; k < NODES; k++) frames.push_back(send(OP_READ_REQUEST, k, held[k], random64()));
      foreach (frames[k]) expect_status(frames[k], STATUS_OK, "read request before the status checks");
      arm(1);
      settle();

      // OPCODE before ADDRESS, ARMED and VALUE, and before OK on the held address
      frames.delete();
      codes.delete();
      whats.delete();
      frames.push_back(send(OP_UNDEFINED, 0, ADDR_COUNT + 8'd8, random64()));
      whats.push_back("operation 3 to a level register while armed");
      frames.push_back(send(OP_UNDEFINED, 0, ADDR_LAST_LEVEL, random64()));
      whats.push_back("operation 3 to LAST_LEVEL while armed");
      frames.push_back(send(OP_UNDEFINED, 0, ADDR_DELAY, 64'd3));
      whats.push_back($sformatf("operation 3 to DELAY with a value outside 6 to %0d", DELAY_MAX));
      frames.push_back(send(OP_UNDEFINED, 0, ADDR_OCCURRENCES, random64()));
      whats.push_back("operation 3 to a read-only register");
      for (int k = 0; k < NODES; k++) begin
        frames.push_back(send(OP_UNDEFINED, k, held[k], random64()));
        whats.push_back($sformatf("operation 3 to the held address of node %0d", k));
        frames.push_back(send(OP_UNDEFINED, k, 8'h5b, random64()));
        whats.push_back($sformatf("operation 3 to an unknown address of node %0d", k));
      end
      foreach (frames[i]) codes.push_back(STATUS_OPCODE);
      expect_statuses(frames, codes, whats);

      // OPCODE before BUSY, for operation 3 with no gap after an accepted write
      for (int k = 0; k < NODES; k++) begin
        f = send(OP_WRITE, k, other[k], other_value[k]);
        g = send(OP_UNDEFINED, k, other[k], random64());
        g.no_gap = 1;
        expect_status(f, STATUS_OK, $sformatf("write of node %0d before operation 3 with no gap", k));
        expect_status(g, STATUS_OPCODE, $sformatf("operation 3 to node %0d with no gap after a write", k));
      end

      // BUSY before ADDRESS and NO_DATA, and before OK on the held address, for read data right after a read request
      for (int k = 0; k < NODES; k++) begin
        f = send(OP_READ_REQUEST, k, other[k], random64());
        g = send(OP_READ_DATA, k, (k % 2 == 0) ? 8'h5c : held[k], random64());
        g.no_gap = 1;
        expect_status(f, STATUS_OK, $sformatf("read request of node %0d before read data with no gap", k));
        expect_status(g, STATUS_BUSY, $sformatf("read data of node %0d with no gap after a read request, %s", k,
                                                (k % 2 == 0) ? "unknown address" : "address held before"));
        f = send(OP_READ_DATA, k, other[k], random64());
        expect_status(f, STATUS_OK, $sformatf("read data of node %0d after the spacing", k));
        result = model.frame(f.key);
        if (result != null && result.data_seen !== other_value[k]) begin
          bench_error($sformatf("held value of node %0d after a refused read data frame", k),
                      $sformatf("%h", other_value[k]), $sformatf("%h", result.data_seen));
        end
        held[k] = other[k];
      end

      // RESET before every other status, and frames for no node pass
      drive_rst(0);
      wait_ring(CFG_ASSERT_RING_CYCLES + 1);
      frames.delete();
      codes.delete();
      whats.delete();
      frames.push_back(send(OP_WRITE, 0, ADDR_STATUS, random64()));
      whats.push_back("write to a read-only register in reset");
      frames.push_back(send(OP_WRITE, 0, ADDR_DELAY, 64'd2));
      whats.push_back($sformatf("write to DELAY with a value outside 6 to %0d in reset", DELAY_MAX));
      frames.push_back(send(OP_WRITE, 0, ADDR_STORE_MASK + 8'd4, random64()));
      whats.push_back("write to a level register in reset");
      for (int k = 0; k < NODES; k++) begin
        frames.push_back(send(OP_UNDEFINED, k, held[k], random64()));
        whats.push_back($sformatf("operation 3 to node %0d in reset", k));
        frames.push_back(send(OP_WRITE, k, 8'h5d, random64()));
        whats.push_back($sformatf("write to an unknown address of node %0d in reset", k));
        frames.push_back(send(OP_READ_DATA, k, held[k], random64()));
        whats.push_back($sformatf("read data of the held address of node %0d in reset", k));
        frames.push_back(send(OP_READ_DATA, k, held[k] + 8'd4, random64()));
        whats.push_back($sformatf("read data of another address of node %0d in reset", k));
        frames.push_back(send(OP_READ_REQUEST, k, 8'h5e, random64()));
        whats.push_back($sformatf("read request of an unknown address of node %0d in reset", k));
      end
      foreach (frames[i]) codes.push_back(STATUS_RESET);
      f = build_frame(OP_WRITE, 7, ADDR_EVENT_MASK, random64(), 0, 8'h5a);
      void'(send_raw(f));
      expect_statuses(frames, codes, whats);
      expect_frame_header(f, {1'b0, OP_WRITE, 1'b0, 4'd2}, 8'h5a, "frame with hop 7 in reset");
      drive_rst(1);
      settle();
      read_reset_values(sample_registers(), "after the frames in reset");
    endtask

    // Write and read-request frames cut after each of bytes 1 to 10 at every node, each followed at once by another
    // access to the node. A frame cut after byte 10 has been decided but is never accepted.
    task test_abort_write();
      bit [7:0] address [NODES][2];
      bit [63:0] value [NODES][2];
      int held [NODES];
      reg_access_t items [$];
      host_frame requests [$];

      // two registers per node, the first one held
      for (int k = 0; k < NODES; k++) begin
        address[k][0] = (k == 0) ? ADDR_EVENT_MASK + 8'd8 : ADDR_HIGH + 8'(4 * (k + 2));
        address[k][1] = (k == 0) ? ADDR_EVENT_MASK + 8'd9 : ADDR_TERM_SELECT + 8'(3 * k);
        for (int j = 0; j < 2; j++) begin
          value[k][j] = random64() & width_mask(register_width(k, address[k][j]));
          items.push_back(access(k, address[k][j], value[k][j]));
        end
        held[k] = 0;
      end
      write_batch(items);
      for (int k = 0; k < NODES; k++) requests.push_back(send(OP_READ_REQUEST, k, address[k][0], random64()));
      foreach (requests[k]) expect_status(requests[k], STATUS_OK, "read request before the cut frames");

      for (int length = 1; length < FRAME_BYTES; length++) begin
        host_frame cut [NODES];
        host_frame next [NODES];
        int kind [NODES];
        wait_ring_empty();
        wait_ring(model.frame_gap + 2);
        for (int k = 0; k < NODES; k++) begin
          int target;
          target = (length + k) % 2;
          kind[k] = (length + 2 * k) % 3;
          if ((length + k) % 2 == 0) begin
            cut[k] = build_frame(OP_WRITE, k, address[k][target], ~value[k][target], 0, 0);
          end
          else begin
            cut[k] = build_frame(OP_READ_REQUEST, k, address[k][1 - held[k]], random64(), 0, 0);
          end
          cut[k].length = length;
          void'(send_raw(cut[k]));
          case (kind[k])
            0: next[k] = send(OP_READ_DATA, k, address[k][held[k]], random64());
            1: begin
              value[k][1 - held[k]] = random64() & width_mask(register_width(k, address[k][1 - held[k]]));
              next[k] = send(OP_WRITE, k, address[k][1 - held[k]], value[k][1 - held[k]]);
            end
            default: next[k] = send(OP_READ_REQUEST, k, address[k][1 - held[k]], random64());
          endcase
          next[k].no_gap = 1;
        end
        for (int k = 0; k < NODES; k++) begin
          trg_frame seen;
          string what;
          what = $sformatf("%s cut after %0d bytes at node %0d", (cut[k].bytes[0][6:5] == OP_WRITE) ? "write" :
                           "read request", length, k);
          wait_frame(cut[k]);
          if (model.frame(cut[k].key) == null) bench_error(what, "its bytes on ring_out", "none");
          case (kind[k])
            0: begin
              expect_status(next[k], STATUS_OK, {what, ", then read data"});
              seen = model.frame(next[k].key);
              if (seen != null && seen.data_seen !== value[k][held[k]]) begin
                bench_error({what, ", then read data"}, $sformatf("%h", value[k][held[k]]),
                            $sformatf("%h", seen.data_seen));
              end
            end
            1: expect_status(next[k], STATUS_OK, {what, ", then a write"});
            default: begin
              expect_status(next[k], STATUS_OK, {what, ", then a read request"});
              held[k] = 1 - held[k];
            end
          endcase
        end
      end

      // the held values and the registers
      items.delete();
      for (int k = 0; k < NODES; k++) begin
        host_frame h;
        trg_frame seen;
        h = send(OP_READ_DATA, k, address[k][held[k]], random64());
        expect_status(h, STATUS_OK, "read data after the cut frames");
        seen = model.frame(h.key);
        if (seen != null && seen.data_seen !== value[k][held[k]]) begin
          bench_error($sformatf("held value of node %0d after the cut frames", k), $sformatf("%h", value[k][held[k]]),
                      $sformatf("%h", seen.data_seen));
        end
        for (int j = 0; j < 2; j++) items.push_back(access(k, address[k][j], value[k][j]));
      end
      read_batch(items, "register after the cut frames");
    endtask

    // Time of the ring edge at which the node took the status byte of the frame, or -1 until it has
    function real status_edge_time(host_frame f);
      foreach (model.transfers[i]) if (model.transfers[i].frame_key == f.key) return model.transfers[i].t_low;
      return -1;
    endfunction

    // Both resets within a write or read request, then a write at the first ring edge served and a read-data frame.
    // With clk_cycle below 0 the reset falls at a random phase in ring cycle offset of the frame. Otherwise it falls
    // in the middle of the given clk cycle counted from the ring edge that raises the request, and bin returns the
    // clk edges seen between that ring edge and the reset.
    task reset_in_transfer(bit read, int node, int offset, int clk_cycle, output int bin);
      host_frame f;
      host_frame g;
      host_frame h;
      bit [7:0] address;
      bit [63:0] data;
      bit [63:0] value;
      longint release_edge;
      string where;
      address = (node == 0) ? ADDR_EVENT_MASK + 8'(offset % 16) : ADDR_HIGH + 8'(4 * (offset % UNITS));
      data = random64() | 64'h1;
      if (read) ring_write(node, address, data, STATUS_OK);
      f = send(read ? OP_READ_REQUEST : OP_WRITE, node, address, read ? random64() : data);
      while (!f.started) @(posedge vif.ring_clk);
      bin = -1;
      if (clk_cycle < 0) begin
        where = $sformatf("offset %0d", offset);
        while (ring_edges < f.key - 1 + offset) @(posedge vif.ring_clk);
        #(ring_period * (0.1 + 0.8 * ($urandom_range(1000) / 1000.0)));
        pulse_both(RESET_NS);
      end
      else begin
        real request_time;
        real first_clk;
        real target;
        real reset_time;
        where = $sformatf("clk cycle %0d of the crossing", clk_cycle);
        while (status_edge_time(f) < 0) begin
          @(posedge vif.ring_clk);
          #(ring_period * 0.9);
        end
        request_time = status_edge_time(f) + ring_period;
        first_clk = clk_phase + ($floor((request_time - clk_phase) / clk_period) + 1) * clk_period;
        target = (clk_cycle == 0) ? (request_time + first_clk) / 2 : first_clk + (clk_cycle - 0.5) * clk_period;
        #(target - $realtime);
        wait_clear_of_edges();
        reset_time = $realtime;
        bin = int'($floor((reset_time - clk_phase) / clk_period) - $floor((request_time - clk_phase) / clk_period));
        pulse_both(RESET_NS);
      end
      release_edge = ring_rise_edges + 2;

      // the first frame served after the release is a write, and a held value from before is gone
      data = random64() | 64'h2;
      g = send(OP_WRITE, node, address, data);
      h = send(OP_READ_DATA, node, address, random64());
      expect_status(g, STATUS_OK, $sformatf("write at the third ring edge after both resets at %s", where));
      if (g.key != release_edge + 1) begin
        bench_error($sformatf("first frame after both resets at %s", where),
                    $sformatf("byte 0 at ring edge %0d", release_edge + 1), $sformatf("at ring edge %0d", g.key));
      end
      expect_status(h, STATUS_NO_DATA, $sformatf("read data after both resets cut a %s at %s",
                                                 read ? "read request" : "write", where));
      wait_frame(f);
      settle();
      ring_read(node, address, value);
      if (value !== (data & width_mask(register_width(node, address)))) begin
        bench_error($sformatf("register after both resets at %s and a write", where),
                    $sformatf("%h", data & width_mask(register_width(node, address))), $sformatf("%h", value));
      end
    endtask

    // Both resets together, at their minimum length, in each ring cycle of a write and of a read request from the
    // first byte at ring_in to the end of the crossing, then in each clk cycle of the crossing. Each is followed by a
    // write in the first ring cycle served.
    task test_reset_transfer();
      int bin;
      int cycles;
      int hits [4][64];
      random_configuration(40);
      setup_bit_events();
      set_level(0, 16'h00ff, 16'd4, 16'h0100, 16'h00f0);
      arm(1);
      settle();
      event_enable = 16'h01ff;
      event_permille = 150;
      valid_permille = 900;
      stream_mode = STREAM_EVENTS;
      wait_clk(600);

      // every ring cycle of the frame and of the crossing
      for (int offset = 0; offset < 56; offset++) begin
        reset_in_transfer(offset >= 28, (offset % 2 == 0) ? 0 : 4, offset % 28, -1, bin);
        if (offset % 7 == 3) read_reset_values(sample_registers(), "after both resets in a transfer");
      end

      // every clk cycle from the request's rising edge through the ring cycle after the request is cleared
      cycles = int'($ceil(5 * ring_period / clk_period));
      for (int kind = 0; kind < 4; kind++) begin
        for (int cycle = 0; cycle < 64; cycle++) hits[kind][cycle] = 0;
        for (int cycle = 0; cycle <= cycles; cycle++) begin
          reset_in_transfer(kind >= 2, (kind % 2 == 0) ? 0 : 4, cycle, cycle, bin);
          if (bin >= 0 && bin < 64) hits[kind][bin]++;
        end
      end
      // hit table, one row per transfer, one column per count of clk edges after the request rose
      for (int kind = 0; kind < 4; kind++) begin
        string row;
        row = "";
        for (int cycle = 0; cycle <= cycles; cycle++) begin
          row = {row, $sformatf(" %0d", hits[kind][cycle])};
          if (cycle > 0 && hits[kind][cycle] == 0) begin
            bench_error($sformatf("both resets in the crossing, %s at node %0d", (kind >= 2) ? "read" : "write",
                                  (kind % 2 == 0) ? 0 : 4),
                        $sformatf("a reset after %0d clk edges", cycle), "none");
          end
        end
        $display("reset_transfer: %-5s node %0d, resets after 0 to %0d clk edges:%s", (kind >= 2) ? "read" : "write",
                 (kind % 2 == 0) ? 0 : 4, cycles, row);
      end
    endtask

    // RESET OUTPUTS
    // Level 0 fires on every second word with REARM set, and every word carries an advance and a store event. With an
    // odd offset the marked words leave in the cycles of the trigger_out pulses, so every second cycle has each
    // output that rst_n clears at 1.
    task firing_stream();
      setup_bit_events();
      set_delay(DELAY_MIN + 1);
      set_level(0, 16'h0001, 16'd0, 16'h0000, 16'h0001);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      control(2'b11);
      settle();
      stream_all(16'h0001);
      wait_clk(DELAY_MIN + 30);
    endtask

    // Returns, clear of every clock edge, inside a clk cycle in which all of these outputs are 1.
    task wait_outputs_high(string what);
      bit found;
      found = 0;
      for (int i = 0; i < 400 && !found; i++) begin
        real edge_time;
        @(posedge vif.clk);
        #(clk_period * 0.3);
        edge_time = clk_edge_time;
        if (vif.event_out !== 16'h0 && vif.trigger_out === 1'b1 && vif.trace_valid_out === 1'b1 &&
            vif.trace_mark_out === 1'b1 && vif.trace_store_out === 1'b1) begin
          wait_clear_of_edges();
          found = (clk_edge_time == edge_time) && ($realtime < edge_time + clk_period - EDGE_CLEARANCE);
        end
      end
      if (!found) begin
        bench_error(what, "a cycle with event_out, trigger_out and the trace valid, mark and store bits high",
                    "none in 400 cycles");
      end
    endtask

    task expect_outputs_low(string what);
      if (vif.event_out !== 16'h0 || vif.trigger_out !== 1'b0 || vif.trace_valid_out !== 1'b0 ||
          vif.trace_mark_out !== 1'b0 || vif.trace_store_out !== 1'b0) begin
        bench_error({what, ": outputs cleared at once"}, "event_out 0000 trigger_out 0 trace valid 0 mark 0 store 0",
                    $sformatf("event_out %h trigger_out %b trace valid %b mark %b store %b", vif.event_out,
                              vif.trigger_out, vif.trace_valid_out, vif.trace_mark_out, vif.trace_store_out));
      end
    endtask

    task wait_ring_out_high(string what);
      bit found;
      found = 0;
      for (int i = 0; i < 400 && !found; i++) begin
        real edge_time;
        @(posedge vif.ring_clk);
        #(ring_period * 0.3);
        edge_time = ring_edge_time;
        if (vif.ring_out_valid === 1'b1) begin
          wait_clear_of_edges();
          found = (ring_edge_time == edge_time);
        end
      end
      if (!found) bench_error(what, "a ring cycle with ring_out_valid high", "none in 400 ring cycles");
    endtask

    // Each reset is asserted in a cycle in which the outputs that it clears are 1, and they must be 0 well before
    // the next clock edge.
    task test_reset_outputs();
      for (int round = 0; round < 2; round++) begin
        // rst_n alone
        firing_stream();
        wait_outputs_high("rst_n alone");
        fork
          pulse_rst(RESET_NS);
          begin
            #(0.2);
            expect_outputs_low("rst_n alone");
          end
        join
        wait_ring(6);
        expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after rst_n alone while re-arming");

        // ring_rst_n alone, with frames passing every node, while the sequencer goes on firing
        firing_stream();
        for (int i = 0; i < 6; i++) void'(send_raw(build_frame(OP_WRITE, 5 + i, 8'($urandom()), random64(), 0, 0)));
        wait_ring_out_high("ring_rst_n alone");
        fork
          pulse_ring_rst(RESET_NS);
          begin
            #(0.2);
            if (vif.ring_out_valid !== 1'b0) bench_error("ring_rst_n alone: ring_out_valid cleared at once", "0",
                                                         $sformatf("%b", vif.ring_out_valid));
          end
        join
        wait_ring_empty();
        wait_outputs_high("after ring_rst_n alone");
        expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after ring_rst_n alone while re-arming");

        // both together
        wait_outputs_high("both resets");
        fork
          pulse_both(RESET_NS);
          begin
            #(0.2);
            expect_outputs_low("both resets");
            if (vif.ring_out_valid !== 1'b0) bench_error("both resets: ring_out_valid", "0",
                                                         $sformatf("%b", vif.ring_out_valid));
          end
        join
        wait_ring(6);
        expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after both resets while re-arming");
        expect_status_register(0, 0, 0, 0, "after both resets while re-arming");
        stream_mode = STREAM_IDLE;
      end
    endtask

    // CONTROL WRITES UNDER TRAFFIC
    // A write to CONTROL replaces rules 1 to 4 at the edge where it lands, and the word of that edge gets its store
    // bit from armed and level before the edge. The marked word or a later read of OCCURRENCES shows which edge it was.
    task test_control_edge();
      bit [63:0] value;
      bit armed;
      bit triggered;
      bit [2:0] level;
      bit [15:0] count;
      int marks_before;
      int met;
      int met_count [3];
      setup_bit_events();
      set_delay(DELAY_MIN);

      // arm under advance and store events on every word, five occurrences to fire
      set_level(0, 16'h0001, 16'd5, 16'h0000, 16'h0002);
      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
      stream_all(16'h0003);
      for (int round = 0; round < 6; round++) begin
        marks_before = marks_seen;
        wait_ring($urandom_range(3));
        control(2'b01);
        settle();
        wait_clk(DELAY_MIN + 20);
        expect_sequencer(1, 1, 0, 5, "armed under a stream, fired");
        if (marks_seen - marks_before != 1) bench_error("marked words after arming under a stream", "1",
                                                        $sformatf("%0d", marks_seen - marks_before));
        control(2'b00);
        settle();
        wait_clk(DELAY_MIN + 20);
      end

      // disarm under the stream while the level counts
      set_level(0, 16'h0001, 16'd60000, 16'h0000, 16'h0002);
      for (int round = 0; round < 6; round++) begin
        control(2'b01);
        settle();
        wait_clk($urandom_range(40, 10));
        control(2'b00);
        settle();
        ring_read(0, ADDR_OCCURRENCES, value);
        wait_clk(DELAY_MIN + 20);
        expect_sequencer(0, 0, 0, int'(value), "disarmed under a stream");
      end

      // with REARM, writes that meet firings and self re-arms, and store masks that differ by level
      set_level(0, 16'h0001, 16'd1, 16'h0000, 16'h0002);
      set_level(1, 16'h0001, 16'd2, 16'h0000, 16'h0004);
      ring_write(0, ADDR_LAST_LEVEL, 64'h02, STATUS_OK);
      event_enable = 16'h0007;
      event_permille = 700;
      foreach (met_count[i]) met_count[i] = 0;
      for (int round = 0; round < 24; round++) begin
        // Only writes whose edge the outputs and reads decide are tallied. A disarm that met a firing and one that
        // met a self re-arm leave the same state, so some stay open.
        if (round >= 8 && met_count[CONTROL_MET_FIRE] > 0 && met_count[CONTROL_MET_REARM] > 0) break;
        control(2'b11);
        wait_ring(model.frame_gap + $urandom_range(3));
        control(($urandom_range(1) == 0) ? 2'b11 : 2'b01);
        wait_ring(model.frame_gap + $urandom_range(3));
        if (model.control_met_known(met)) met_count[met]++;
        control(2'b10);
        settle();
        ring_read(0, ADDR_OCCURRENCES, value);
        ring_read(0, ADDR_STATUS, value);
        wait_clk(DELAY_MIN + 20);
        if (!model.sequencer_known(armed, triggered, level, count)) begin
          bench_error("sequencer after a disarm with REARM", "one known state after STATUS and OCCURRENCES",
                      "several");
        end
        if (model.control_met_known(met)) met_count[met]++;
        expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after 0x02 under a stream");
      end
      $display("control_edge: CONTROL writes with REARM met %0d firings and %0d self re-arms",
               met_count[CONTROL_MET_FIRE], met_count[CONTROL_MET_REARM]);
      if (met_count[CONTROL_MET_FIRE] == 0 || met_count[CONTROL_MET_REARM] == 0) begin
        bench_error("CONTROL writes with REARM under a stream", "landings in a firing cycle and in a self re-arm cycle",
                    $sformatf("%0d and %0d", met_count[CONTROL_MET_FIRE], met_count[CONTROL_MET_REARM]));
      end
      stream_mode = STREAM_IDLE;
      control(2'b00);
    endtask

    // REGISTERS AND THE LAST TRANSFER
    // A node's clk side keeps the address and data of its last transfer, a read request's data bytes included.
    // Every writable register is read twice, each read request carrying the complement of the register's value, so
    // a register that takes that data without a write differs at the second read.
    task test_read_repeat();
      reg_access_t items [$];
      for (int k = 0; k < NODES; k++) begin
        bit [7:0] list [$];
        node_registers(k, list);
        foreach (list[i]) begin
          bit [63:0] value;
          if (k == 0 && (list[i] == ADDR_STATUS || list[i] == ADDR_OCCURRENCES || list[i] == ADDR_CONTROL)) continue;
          value = random64() & width_mask(register_width(k, list[i]));
          if (k == 0 && list[i] == ADDR_DELAY) value = $urandom_range(DELAY_MAX, DELAY_MIN);
          items.push_back(access(k, list[i], value));
        end
      end
      write_batch(items);
      read_batch(items, "first read", 1);
      read_batch(items, "second read", 1);
    endtask

    // Register whose write or read is the last transfer of node k before rst_n in the given round
    function bit [7:0] last_access_register(int k, int round);
      if (k == 0) begin
        case (round % 4)
          0: return ADDR_EVENT_MASK + 8'($urandom_range(EVENTS - 1));
          1: return ADDR_ADVANCE_MASK + 8'($urandom_range(4 * LEVELS - 1));
          2: return ADDR_LAST_LEVEL;
          default: return ADDR_DELAY;
        endcase
      end
      if (round < 2) return ADDR_MASK + 8'd24;
      case ((round + k) % 4)
        0: return ADDR_LOW + 8'(4 * $urandom_range(UNITS - 1));
        1: return ADDR_HIGH + 8'(4 * $urandom_range(UNITS - 1));
        2: return ADDR_MASK + 8'(4 * $urandom_range(UNITS - 1));
        default: return ADDR_TERM_SELECT + 8'($urandom_range(TERMS - 1));
      endcase
    endfunction

    // rst_n alone while the last transfer of every node was a write or a read request of one register, which must
    // read its reset value from the first frame after the reset on. The first two rounds take MASK[6].
    task test_reset_last_access();
      for (int round = 0; round < 8; round++) begin
        reg_access_t items [$];
        bit read;
        read = round % 2;
        for (int k = 0; k < NODES; k++) begin
          bit [7:0] address;
          bit [63:0] value;
          address = last_access_register(k, round);
          value = (random64() | 64'h1) & width_mask(register_width(k, address));
          if (k == 0 && address == ADDR_DELAY) value = $urandom_range(DELAY_RESET - 1, DELAY_MIN);
          items.push_back(access(k, address, value));
        end
        write_batch(items);
        if (read) read_batch(items, "read request before rst_n", 1);
        settle();
        pulse_rst(RESET_NS);
        if (read) read_reset_values(items, "rst_n after a read request of the register");
        else read_reset_values(items, "rst_n after a write of the register");
      end
    endtask

    // READ SPACING
    // A read request and a read-data frame for the same node with exactly the given number of idle ring cycles
    // between the request's status byte and the read data's first byte. busy returns the read data's refusal, and
    // offset how long after the ring edge that took the request's status byte at the node the next clk edge came.
    task spaced_read(int node, bit [7:0] address, bit [63:0] expected, int spacing, output bit busy,
                     output real offset);
      host_frame request;
      host_frame answer;
      host_frame again;
      trg_frame seen;
      bit [63:0] sent;
      real status_time;
      real cycles;
      string what;
      what = $sformatf("read data of node %0d address 0x%02h %0d ring cycles after a read request", node, address,
                       spacing);
      busy = 0;
      request = send(OP_READ_REQUEST, node, address, random64());
      while (!request.started) @(posedge vif.ring_clk);
      after_ring_edge(request.key + FRAME_BYTES - 1 + spacing);
      if (ring_current != null || ring_queue.size() > 0) bench_error(what, "an idle ring host", "a frame in progress");
      answer = send(OP_READ_DATA, node, address, random64());
      answer.no_gap = 1;
      expect_status(request, STATUS_OK, $sformatf("read request of node %0d before spaced read data", node));
      wait_frame(answer);
      if (answer.key != request.key + FRAME_BYTES + spacing) begin
        bench_error(what, $sformatf("first byte at ring edge %0d", request.key + FRAME_BYTES + spacing),
                    $sformatf("at ring edge %0d", answer.key));
      end

      // the node takes the status byte at ring edge key + 10 + node, edge n being at ring_phase + (n - 1) periods
      status_time = ring_phase + (request.key + FRAME_BYTES - 2 + node) * ring_period;
      cycles = (status_time - clk_phase) / clk_period;
      offset = (cycles - $floor(cycles + 1.0e-6)) * clk_period;
      offset = (offset < 1.0e-3) ? 0.0 : clk_period - offset;

      seen = model.frame(answer.key);
      if (seen == null || !seen.complete) begin
        bench_error(what, "the frame on ring_out", "none");
        return;
      end
      for (int i = 0; i < 8; i++) sent[8*i +: 8] = answer.bytes[2+i];
      if (seen.status_seen == STATUS_OK) begin
        if (seen.data_seen !== expected) bench_error(what, $sformatf("OK and %h", expected),
                                                     $sformatf("OK and %h", seen.data_seen));
        return;
      end
      if (seen.status_seen != STATUS_BUSY) begin
        bench_error(what, "OK or BUSY", status_name(seen.status_seen));
        return;
      end
      busy = 1;
      if (seen.data_seen !== sent) bench_error({what, ", BUSY"}, $sformatf("data bytes %h unchanged", sent),
                                               $sformatf("%h", seen.data_seen));

      // a refused frame leaves the held value and the busy state, so the next read data returns the register
      again = send(OP_READ_DATA, node, address, random64());
      again.no_gap = 1;
      expect_status(again, STATUS_OK, {what, ", then read data after the BUSY frame"});
      seen = model.frame(again.key);
      if (seen != null && seen.complete && seen.data_seen !== expected) begin
        bench_error({what, ", then read data after the BUSY frame"}, $sformatf("%h", expected),
                    $sformatf("%h", seen.data_seen));
      end
    endtask

    // Read data 12 and 13 ring cycles after a read request at every node, over sixteen phases of clk against
    // ring_clk. The first phase puts clk edges on ring edges, and each later one moves them later by a sixteenth of
    // a clk period. 13 cycles must give OK at any clk down to 25 MHz, and 12 at the nominal clk. At a slower clk 12
    // gives OK with the register's value or BUSY with no effect.
    localparam int SPACING_PHASES = 16;

    task test_read_spacing();
      bit [7:0] address [NODES][2];
      bit [63:0] value [NODES][2];
      int held [NODES];
      int busy_count [2];
      reg_access_t items [$];
      bit nominal;
      real start_phase;
      real shift;
      nominal = clk_period <= 1.01 * NOMINAL_CLK_NS;
      start_phase = clk_phase;
      if (clk_period > 1.001 * ring_period) begin
        bench_error("read_spacing clock", "clk period at most 40 ns", $sformatf("%0.3f ns", clk_period));
      end
      for (int k = 0; k < NODES; k++) begin
        for (int j = 0; j < 2; j++) begin
          address[k][j] = (k == 0) ? ADDR_EVENT_MASK + 8'(4 + j) : ADDR_MASK + 8'(4 * (3 * k + j));
          value[k][j] = random64() & width_mask(register_width(k, address[k][j]));
          items.push_back(access(k, address[k][j], value[k][j]));
        end
        held[k] = 0;
      end
      write_batch(items);
      busy_count[0] = 0;
      busy_count[1] = 0;

      for (int phase = 0; phase < SPACING_PHASES; phase++) begin
        string row;
        real offset;
        // Clk edges move only while nothing crosses, and always later, so that no clk cycle is shortened.
        settle();
        if (phase == 0) begin
          shift = (ring_phase - clk_phase) / clk_period;
          shift = (shift - $floor(shift)) * clk_period;
        end
        else shift = clk_period / SPACING_PHASES;
        clk_phase = clk_phase + shift;
        wait_clk(4);
        row = "";
        for (int spacing = 12; spacing <= 13; spacing++) begin
          row = {row, $sformatf("  %0d cycles:", spacing)};
          for (int k = 0; k < NODES; k++) begin
            bit busy;
            held[k] = 1 - held[k];
            spaced_read(k, address[k][held[k]], value[k][held[k]], spacing, busy, offset);
            row = {row, busy ? " BUSY" : " OK"};
            if (busy) busy_count[spacing - 12]++;
            if (busy && (spacing == 13 || nominal)) begin
              bench_error($sformatf("read data of node %0d %0d ring cycles after a read request, clk %0.2f ns", k,
                                    spacing, clk_period), "OK", "BUSY");
            end
          end
        end
        $display("read_spacing: phase %2d, clk edge %5.2f ns after the status edge,%s", phase, offset, row);
      end
      $display("read_spacing: BUSY at 12 cycles %0d of %0d, at 13 cycles %0d of %0d", busy_count[0],
               NODES * SPACING_PHASES, busy_count[1], NODES * SPACING_PHASES);
      read_batch(items, "registers after the spaced reads");

      // back to the starting phase for the tests chained after this one
      settle();
      shift = (start_phase - clk_phase) / clk_period;
      clk_phase = clk_phase + (shift - $floor(shift)) * clk_period;
    endtask

    function bit [63:0] lookup(reg_access_t list [$], int node, bit [7:0] address);
      foreach (list[i]) if (list[i].node == node && list[i].address == address) return list[i].data;
      return 0;
    endfunction

    task watchdog();
      #(watchdog_ns);
      bench_error("watchdog", $sformatf("run %s finished within %0.0f ns", test_name, watchdog_ns), "still running");
      finish_run();
    endtask

    task start_run();
      // Both resets stay high for a few ring cycles first, so that the synchronizers leave their start state and
      // the assertion reaches every register as a falling edge, also those behind closed clock gates.
      #(4 * ring_period + 0.3);
      vif.rst_n = 0;
      vif.ring_rst_n = 0;
      model.set_rst(0, $realtime);
      model.set_ring_rst(0, $realtime);
      ring_hold = 1;
      clk_checking = 1;
      ring_checking = 1;
      #(10 * ring_period);
      wait_clear_of_edges();
      vif.rst_n = 1;
      vif.ring_rst_n = 1;
      model.set_rst(1, $realtime);
      model.set_ring_rst(1, $realtime);
      release_ring_host();
      wait_ring(4);
    endtask

    // RUN SETTINGS FROM THE PLUSARGS
    function void configure();
      string rest;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      // A run may chain several tests, as in +test=ring,abort_read, each from a reset of both domains.
      rest = test_name;
      while (rest.len() > 0) begin
        int cut;
        cut = rest.len();
        for (int i = 0; i < rest.len(); i++) if (rest[i] == ",") begin
          cut = i;
          break;
        end
        tests.push_back(rest.substr(0, cut - 1));
        rest = (cut + 1 < rest.len()) ? rest.substr(cut + 1, rest.len() - 1) : "";
      end
      rtl_checks = $test$plusargs("backdoor");
      // Only the top's layout gates the scan outputs with test_mode. The partition's runs put its stitched netlist
      // under the top's RTL, which passes the chain ends to the ports, so there the check is left out.
`ifdef UNGATED_SCAN_OUTPUTS
      scan_outputs_gated = 0;
`else
      scan_outputs_gated = 1;
`endif
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      error_limit = 1;
      void'($value$plusargs("error_limit=%d", error_limit));
      clk_period = 9.09;
      void'($value$plusargs("period_ns=%f", clk_period));
      // One run slows the sample clock, and every crossing must still deliver its transfer.
      void'($value$plusargs("clock_ns=%f", clk_period));
      ring_period = 40.0;
      void'($urandom(seed));
      clk_phase = 1.0 + (seed % 7) * 0.613;
      ring_phase = 2.9 + (seed % 13) * 1.931 + 0.0037;
      watchdog_ns = 0;
      foreach (tests[i]) begin
        case (tests[i])
          "ring": watchdog_ns += 3.0e6;
          "sequencer": watchdog_ns += 3.0e6;
          "workload": watchdog_ns += 1.0e6;
          default: watchdog_ns += 2.0e6;
        endcase
      end
      model = new(test_name, clk_period, ring_period);
      model.quiet_after = (error_limit > 40) ? error_limit : 40;
    endfunction

    // MAIN
    task run();
      vif.rst_n = 1;
      vif.ring_rst_n = 1;
      vif.sample_in = '0;
      vif.sample_valid_in = 0;
      vif.capture_in = '0;
      vif.ring_in = '0;
      vif.ring_in_valid = 0;
      vif.scan_en = 0;
      vif.test_mode = 0;
      vif.scan_in = '0;
      vif.scan_ring_in = 0;
      bench_errors = 0;
      finished = 0;
      clk_edges = 0;
      ring_edges = 0;
      clk_edge_time = 0;
      ring_edge_time = 0;
      clk_checking = 0;
      ring_checking = 0;
      stream_mode = STREAM_IDLE;
      valid_permille = 1000;
      event_permille = 0;
      event_enable = 0;
      workload_count = 0;
      workload_address = 64'h1000;
      workload_control = 64'h5;
      ring_current = null;
      ring_index = 0;
      ring_hold = 1;
      ring_force_idle = 0;
      for (int k = 0; k < NODES; k++) node_ready[k] = 0;
      measuring = 0;
      measure_cycles = 0;
      measure_valid = 0;
      measure_first_edge = 0;
      measure_last_edge = 0;
      probe_edge = -1;
      probe_events = 0;
      probe_latency = -1;
      marks_seen = 0;
      stores_seen = 0;
      trigger_rises = 0;
      trigger_run = 0;
      trigger_longest = 0;
      valid_seen = 0;
      last_valid_time = -1;
      last_mark_time = 0;
      reset_first_time = -1;
      reset_first_pending = 0;
      wraps_seen = 0;
      busy_accepted = 0;
      jump_pending = 0;
      jump_floor = 0;
      vif.backdoor_request = 0;
      vif.backdoor_target = 0;
      vif.backdoor_value = '0;

      $display("run %s seed %0d clk %0.3f ns ring %0.1f ns", test_name, seed, clk_period, ring_period);

      fork
        clk_loop();
        ring_loop();
        watchdog();
      join_none
      start_run();

      foreach (tests[i]) begin
        if (i > 0) next_test();
        case (tests[i])
          "workload": test_workload();
          "ring": test_ring();
          "sequencer": test_sequencer();
          "rearm": test_rearm();
          "delay_align": test_delay_align();
          "delay_offset": test_delay_offset();
          "line_wrap": test_line_wrap();
          "reset_clk": test_reset_clk();
          "reset_ring": test_reset_ring();
          "reset_both": test_reset_both();
          "capture": test_capture();
          "qualifier": test_qualifier();
          "random": test_random();
          "slow_clock": test_slow_clock();
          "scan": test_scan();
          "abort_read": test_abort_read();
          "busy_end": test_busy_end();
          "delay_clamp": test_delay_clamp();
          "time_wrap": test_time_wrap();
          "status_order": test_status_order();
          "abort_write": test_abort_write();
          "reset_transfer": test_reset_transfer();
          "reset_outputs": test_reset_outputs();
          "control_edge": test_control_edge();
          "read_repeat": test_read_repeat();
          "reset_last_access": test_reset_last_access();
          "read_spacing": test_read_spacing();
          default: bench_error("plusarg +test", "a known test name", tests[i]);
        endcase
      end

      wait_ring_empty();
      stream_mode = STREAM_RANDOM;
      valid_permille = 700;
      wait_clk(40);
      finish_run();
    endtask
  endclass
endpackage
