diff --git a/design.json b/design.json
index a8d1483..7cccae8 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
     "plusargs": [
       "+test=workload",
       "+test=ring,abort_read",
-      "+test=sequencer",
+      "+test=sequencer,rearm",
       "+test=delay_align",
       "+test=delay_offset",
       "+test=reset_clk",
diff --git a/model/trg_model.sv b/model/trg_model.sv
index 85955d1..142f110 100644
--- a/model/trg_model.sv
+++ b/model/trg_model.sv
@@ -75,6 +75,11 @@ package trg_model_pkg;
   localparam bit [7:0] ADDR_MASK = 8'h02;
   localparam bit [7:0] ADDR_TERM_SELECT = 8'h40;
 
+  // WHAT A CONTROL WRITE MET AT ITS EDGE
+  localparam int CONTROL_MET_NONE = 0;
+  localparam int CONTROL_MET_FIRE = 1;
+  localparam int CONTROL_MET_REARM = 2;
+
   typedef enum int {
     REG_NONE,
     REG_PLAIN,
@@ -113,7 +118,7 @@ package trg_model_pkg;
       if (address >= ADDR_ADVANCE_MASK && address < ADDR_LAST_LEVEL) return 16;
       case (address)
         ADDR_LAST_LEVEL: return LEVELS;
-        ADDR_CONTROL: return 1;
+        ADDR_CONTROL: return 2;
         ADDR_DELAY: return 9;
         ADDR_STATUS: return 5;
         ADDR_OCCURRENCES: return 16;
@@ -346,11 +351,14 @@ package trg_model_pkg;
   class trg_branch;
     trg_config cfg;
     bit armed;
+    bit rearm;
     bit triggered;
     bit [2:0] level;
     bit [15:0] count;
     bit [2:0] level_before;
     bit [15:0] count_before;
+    bit rearmed;                 // the sequencer re-armed itself at this edge
+    int control_met;             // what the last CONTROL write met at its edge
     bit [EVENTS-1:0] event_reg;
     int delay_used;
     longint last_delivered;
@@ -370,11 +378,14 @@ package trg_model_pkg;
     function new();
       cfg = new();
       armed = 0;
+      rearm = 0;
       triggered = 0;
       level = 0;
       count = 0;
       level_before = 0;
       count_before = 0;
+      rearmed = 0;
+      control_met = CONTROL_MET_NONE;
       event_reg = 0;
       delay_used = DELAY_RESET;
       last_delivered = -1;
@@ -394,11 +405,14 @@ package trg_model_pkg;
       trg_branch other = new();
       other.cfg = cfg;
       other.armed = armed;
+      other.rearm = rearm;
       other.triggered = triggered;
       other.level = level;
       other.count = count;
       other.level_before = level_before;
       other.count_before = count_before;
+      other.rearmed = rearmed;
+      other.control_met = control_met;
       other.event_reg = event_reg;
       other.delay_used = delay_used;
       other.last_delivered = last_delivered;
@@ -419,6 +433,7 @@ package trg_model_pkg;
 
     function bit same(trg_branch other);
       if (armed != other.armed || triggered != other.triggered) return 0;
+      if (rearm != other.rearm || control_met != other.control_met) return 0;
       if (level != other.level || count != other.count) return 0;
       if (event_reg != other.event_reg || delay_used != other.delay_used) return 0;
       if (last_delivered != other.last_delivered || applied != other.applied) return 0;
@@ -434,7 +449,7 @@ package trg_model_pkg;
     function bit [63:0] read(int node, bit [7:0] address);
       if (node == 0) begin
         case (address)
-          ADDR_CONTROL: return 64'(armed);
+          ADDR_CONTROL: return {62'd0, rearm, armed};
           ADDR_STATUS: return {59'd0, level, triggered, armed};
           ADDR_OCCURRENCES: return 64'(count);
           default: ;
@@ -1032,8 +1047,16 @@ package trg_model_pkg;
       b.level_before = b.level;
       b.count_before = b.count;
       b.marked_word = -1;
+      b.rearmed = 0;
       target = (b.cfg.count[b.level] == 0) ? 1 : int'(b.cfg.count[b.level]);
-      if (b.armed && !b.triggered) begin
+      // The word after a firing word is not evaluated; with REARM the sequencer re-arms at its edge.
+      if (b.armed && b.triggered && b.rearm) begin
+        b.triggered = 0;
+        b.level = 0;
+        b.count = 0;
+        b.rearmed = 1;
+      end
+      else if (b.armed && !b.triggered) begin
         if (advance && int'(b.count) + 1 >= target) begin
           if (b.cfg.last_level[b.level] || b.level == 3'd7) begin
             b.triggered = 1;
@@ -1088,7 +1111,11 @@ package trg_model_pkg;
       kind = register_kind(x.node, x.address);
       b.applied[x.slot] = 1;
       if (kind == REG_CONTROL) begin
+        if (b.marked_word >= 0) b.control_met = CONTROL_MET_FIRE;
+        else if (b.rearmed) b.control_met = CONTROL_MET_REARM;
+        else b.control_met = CONTROL_MET_NONE;
         b.armed = x.data[0];
+        b.rearm = x.data[1];
         b.triggered = 0;
         if (x.data[0]) begin
           b.level = 0;
@@ -1514,6 +1541,12 @@ package trg_model_pkg;
       return 1;
     endfunction
 
+    function bit control_met_known(output int met);
+      met = branches[0].control_met;
+      foreach (branches[i]) if (branches[i].control_met != met) return 0;
+      return 1;
+    endfunction
+
     function bit register_known(int node, bit [7:0] address, output bit [63:0] value);
       value = branches[0].read(node, address);
       foreach (branches[i]) if (branches[i].read(node, address) != value) return 0;
diff --git a/tb/bench.mk b/tb/bench.mk
index f2f2778..96e709c 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -14,7 +14,7 @@ BENCH_KIT_MODELS := tb/sky130_sram_2kbyte_1rw1r_32x512_8.v \
 
 # The sign-off bench chains some of these runs (design.json); delay_clamp and time_wrap need deposits into the
 # design, which only this build compiles in (tb/trg_backdoor.sv), and +backdoor turns them on.
-BENCH_RUNS := workload ring sequencer delay_align delay_offset reset_clk reset_ring reset_both capture qualifier random \
+BENCH_RUNS := workload ring sequencer rearm delay_align delay_offset reset_clk reset_ring reset_both capture qualifier random \
 	slow_clock scan abort_read busy_end delay_clamp time_wrap
 BENCH_ARGS_random := +seed=7
 BENCH_ARGS_slow_clock := +clock_ns=20 +seed=3
diff --git a/tb/trg_bench_pkg.sv b/tb/trg_bench_pkg.sv
index 1ff94f1..81f043d 100644
--- a/tb/trg_bench_pkg.sv
+++ b/tb/trg_bench_pkg.sv
@@ -165,6 +165,9 @@ package trg_bench_pkg;
     bit [EVENTS-1:0] probe_events;
     int probe_latency;
     int marks_seen;
+    int trigger_rises;
+    int trigger_run;       // cycles that trigger_out has been 1 without a break
+    int trigger_longest;
     int stores_seen;
     longint valid_seen;
     longint last_valid_time;
@@ -409,6 +412,12 @@ package trg_bench_pkg;
       if (scan_outputs_gated && !vif.test_mode && (vif.scan_out !== 8'h00)) begin
         bench_error("scan_out while test_mode is 0", "00", $sformatf("%h", vif.scan_out));
       end
+      if (vif.trigger_out === 1'b1) begin
+        if (trigger_run == 0) trigger_rises++;
+        trigger_run++;
+        if (trigger_run > trigger_longest) trigger_longest = trigger_run;
+      end
+      else trigger_run = 0;
       if (model.trace_open) return;
       if (vif.trace_valid_out === 1'b1) begin
         bit [TIME_BITS-1:0] step;
@@ -960,7 +969,7 @@ package trg_bench_pkg;
 
       // CONTROL and refusals while armed
       ring_write(0, ADDR_CONTROL, 64'hffff_ffff_ffff_ffff, STATUS_OK);
-      expect_read(0, ADDR_CONTROL, 64'd1, "CONTROL armed");
+      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL armed, REARM set");
       expect_read(0, ADDR_STATUS, 64'd1, "STATUS armed");
       ring_write(0, ADDR_COUNT + 8'd12, random64(), STATUS_ARMED);
       ring_write(0, ADDR_LAST_LEVEL, random64(), STATUS_ARMED);
@@ -971,7 +980,7 @@ package trg_bench_pkg;
       expect_read(0, ADDR_COUNT + 8'd12, lookup(reads, 0, ADDR_COUNT + 8'd12), "COUNT[3] after a refused write");
       expect_read(0, ADDR_EVENT_MASK + 8'd9, 64'h00aa_5501, "EVENT_MASK written while armed");
       ring_write(0, ADDR_CONTROL, 64'hffff_ffff_ffff_fffe, STATUS_OK);
-      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL disarmed");
+      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL disarmed, REARM set");
       ring_write(0, ADDR_COUNT + 8'd12, 64'h1_0007, STATUS_OK);
       expect_read(0, ADDR_COUNT + 8'd12, 64'h0007, "COUNT[3] after disarm");
 
@@ -1334,6 +1343,271 @@ package trg_bench_pkg;
                                                       $sformatf("%0d", marks_seen - marks_before));
     endtask
 
+    // AUTOMATIC RE-ARM
+    int marks_from;
+    int rises_from;
+
+    task control(bit [1:0] value);
+      ring_write(0, ADDR_CONTROL, 64'(value), STATUS_OK);
+    endtask
+
+    task stream_all(bit [EVENTS-1:0] events);
+      event_enable = events;
+      event_permille = 1000;
+      valid_permille = 1000;
+      stream_mode = STREAM_EVENTS;
+    endtask
+
+    // Counts marks and trigger_out pulses from here on, with the sequencer quiet.
+    function void start_firings();
+      marks_from = marks_seen;
+      rises_from = trigger_rises;
+      trigger_longest = trigger_run;
+    endfunction
+
+    function void expect_firings(int firings, string what);
+      if (marks_seen - marks_from != firings) bench_error({what, ": marked words"}, $sformatf("%0d", firings),
+                                                        $sformatf("%0d", marks_seen - marks_from));
+      if (trigger_rises - rises_from != firings) bench_error({what, ": trigger_out pulses"},
+                                                           $sformatf("%0d", firings),
+                                                           $sformatf("%0d", trigger_rises - rises_from));
+      if (firings > 0 && trigger_longest != 1) bench_error({what, ": longest trigger_out pulse"}, "1 cycle",
+                                                            $sformatf("%0d cycles", trigger_longest));
+    endfunction
+
+    task test_rearm();
+      bit [63:0] value;
+      int stores_before;
+      int rises_before;
+      bit seen_firing_status;
+      bit seen_firing_count;
+      int met;
+      int disarm_met [3];
+      int arm_met [3];
+      setup_bit_events();
+      set_delay(6);
+      stream_mode = STREAM_IDLE;
+
+      // every write of CONTROL sets REARM, which reads back and neither arms nor disarms
+      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after reset");
+      control(2'b10);
+      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after 0x02");
+      expect_read(0, ADDR_STATUS, 64'd0, "STATUS after 0x02");
+      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
+      control(2'b11);
+      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after 0x03");
+      expect_read(0, ADDR_STATUS, 64'd1, "STATUS after 0x03");
+      ring_write(0, ADDR_COUNT, 64'd1, STATUS_ARMED);
+      control(2'b01);
+      expect_read(0, ADDR_CONTROL, 64'd1, "CONTROL after 0x01");
+      ring_write(0, ADDR_CONTROL, 64'hffff_ffff_ffff_fffe, STATUS_OK);
+      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after a write with bits above its width");
+      control(2'b00);
+      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after 0x00");
+
+      // REARM at 0 fires once and holds trigger_out
+      set_level(0, 16'h0001, 16'd0, 16'h0000, 16'h0000);
+      control(2'b01);
+      settle();
+      start_firings();
+      repeat (4) push_events(16'h0001);
+      drain();
+      expect_sequencer(1, 1, 0, 1, "REARM 0 after firing");
+      expect_status_register(1, 1, 0, 1, "REARM 0 after firing");
+      if (marks_seen - marks_from != 1 || trigger_rises - rises_from != 1 || vif.trigger_out !== 1'b1 ||
+          trigger_run < 100) begin
+        bench_error("REARM 0", "one mark and trigger_out held high",
+                    $sformatf("%0d marks, %0d rises, trigger_out %b for %0d cycles", marks_seen - marks_from,
+                              trigger_rises - rises_from, vif.trigger_out, trigger_run));
+      end
+
+      // 0x03 from the triggered state; count 0 on consecutive words fires on every second one
+      control(2'b11);
+      settle();
+      expect_sequencer(1, 0, 0, 0, "armed with REARM");
+      start_firings();
+      repeat (6) push_events(16'h0001);
+      push_events(16'h0000);
+      push_events(16'h0000);
+      push_events(16'h0001);
+      drain();
+      expect_firings(4, "count 0 with REARM");
+      expect_sequencer(1, 0, 0, 0, "re-armed after count 0");
+      expect_status_register(1, 0, 0, 0, "re-armed after count 0");
+      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after self re-arms");
+
+      // counts 1 and 2: the count starts from 0 after every firing
+      control(2'b00);
+      set_level(0, 16'h0001, 16'd1, 16'h0000, 16'h0000);
+      control(2'b11);
+      settle();
+      start_firings();
+      repeat (5) push_events(16'h0001);
+      drain();
+      expect_firings(3, "count 1 with REARM");
+      control(2'b00);
+      ring_write(0, ADDR_COUNT, 64'd2, STATUS_OK);
+      control(2'b11);
+      settle();
+      start_firings();
+      repeat (9) push_events(16'h0001);
+      drain();
+      expect_firings(3, "count 2 with REARM");
+      expect_sequencer(1, 0, 0, 0, "re-armed after count 2");
+
+      // two levels with a restart; the word after a firing keeps the firing level's store mask
+      control(2'b00);
+      set_level(0, 16'h0001, 16'd1, 16'h0000, 16'h0000);
+      set_level(1, 16'h0002, 16'd2, 16'h0004, 16'h0008);
+      ring_write(0, ADDR_LAST_LEVEL, 64'h02, STATUS_OK);
+      control(2'b11);
+      settle();
+      start_firings();
+      stores_before = stores_seen;
+      push_events(16'h0001);
+      push_events(16'h0002);
+      push_events(16'h000a);
+      push_events(16'h0009);
+      push_events(16'h0002);
+      push_events(16'h0002);
+      push_events(16'h0001);
+      push_events(16'h0002);
+      push_events(16'h0004);
+      push_events(16'h0001);
+      push_events(16'h0002);
+      push_events(16'h0002);
+      push_events(16'h0003);
+      drain();
+      expect_firings(2, "two levels with REARM");
+      if (stores_seen - stores_before != 2) bench_error("store bits of the firing word and the word after it", "2",
+                                                        $sformatf("%0d", stores_seen - stores_before));
+      expect_sequencer(1, 0, 0, 0, "re-armed after two levels");
+
+      // a firing on every third word; each read returns the state of the cycle of its capture
+      control(2'b00);
+      set_level(1, 16'h0002, 16'd1, 16'h0000, 16'h0000);
+      control(2'b11);
+      settle();
+      start_firings();
+      stream_all(16'h0003);
+      seen_firing_status = 0;
+      seen_firing_count = 0;
+      for (int i = 0; i < 16 && !(seen_firing_status && seen_firing_count); i++) begin
+        ring_read(0, ADDR_STATUS, value);
+        if (value == 64'h07) seen_firing_status = 1;
+        else if (value != 64'h01 && value != 64'h05) bench_error("STATUS while re-arming", "01, 05 or 07",
+                                                                 $sformatf("%h", value));
+        ring_read(0, ADDR_OCCURRENCES, value);
+        if (value == 64'd1) seen_firing_count = 1;
+        else if (value != 64'd0) bench_error("OCCURRENCES while re-arming", "0 or 1", $sformatf("%h", value));
+      end
+      if (!seen_firing_status) bench_error("STATUS while re-arming", "07 from a capture in a firing cycle",
+                                           "not within 16 reads");
+      if (!seen_firing_count) bench_error("OCCURRENCES while re-arming", "1 from a capture in a firing cycle",
+                                          "not within 16 reads");
+      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL while re-arming");
+
+      // level writes are refused while the sequencer keeps re-arming
+      ring_write(0, ADDR_COUNT + 8'd4, 64'd5, STATUS_ARMED);
+      ring_write(0, ADDR_LAST_LEVEL, 64'hff, STATUS_ARMED);
+      ring_write(0, ADDR_RESTART_MASK, 64'h0001, STATUS_ARMED);
+      expect_read(0, ADDR_COUNT + 8'd4, 64'd1, "COUNT[1] after refused writes while re-arming");
+      expect_read(0, ADDR_LAST_LEVEL, 64'h02, "LAST_LEVEL after a refused write while re-arming");
+
+      // ring_rst_n alone keeps REARM, and the firings go on
+      rises_before = trigger_rises;
+      pulse_ring_rst(RESET_NS);
+      wait_clk(30);
+      if (trigger_rises - rises_before < 20) bench_error("trigger_out pulses across ring_rst_n alone", "20 or more",
+                                                         $sformatf("%0d", trigger_rises - rises_before));
+      expect_read(0, ADDR_CONTROL, 64'd3, "CONTROL after ring_rst_n alone");
+      stream_mode = STREAM_IDLE;
+      drain();
+      if (trigger_rises == rises_from || marks_seen - marks_from != trigger_rises - rises_from ||
+          trigger_longest != 1) begin
+        bench_error("firings on every third word", "one mark and one pulse of one cycle each",
+                    $sformatf("%0d marks, %0d pulses, longest %0d cycles", marks_seen - marks_from,
+                              trigger_rises - rises_from, trigger_longest));
+      end
+      $display("rearm: %0d firings on every third word", trigger_rises - rises_from);
+
+      // rst_n alone while re-arming clears REARM and the sequencer
+      stream_all(16'h0003);
+      wait_clk(60);
+      pulse_rst(RESET_NS);
+      wait_clk(20);
+      expect_read(0, ADDR_CONTROL, 64'd0, "CONTROL after rst_n alone while re-arming");
+      expect_status_register(0, 0, 0, 0, "after rst_n alone while re-arming");
+      read_reset_values(sample_registers(), "after rst_n alone while re-arming");
+      if (vif.trigger_out !== 1'b0) bench_error("trigger_out after rst_n", "0", $sformatf("%b", vif.trigger_out));
+
+      // CONTROL writes that land in the cycle of a self re-arm, with a firing on every second word. One or two idle
+      // words at random shift the firings by one cycle or none, whichever slot they fall on, so that the landing
+      // edge meets a firing or a re-arm with even odds.
+      stream_mode = STREAM_IDLE;
+      setup_bit_events();
+      set_delay(6);
+      set_level(0, 16'h0001, 16'd0, 16'h0000, 16'h0000);
+      ring_write(0, ADDR_LAST_LEVEL, 64'h01, STATUS_OK);
+      stream_all(16'h0001);
+      foreach (disarm_met[i]) disarm_met[i] = 0;
+      foreach (arm_met[i]) arm_met[i] = 0;
+      for (int attempt = 0; attempt < 12; attempt++) begin
+        if (disarm_met[CONTROL_MET_REARM] > 0 && disarm_met[CONTROL_MET_FIRE] > 0) break;
+        control(2'b11);
+        wait_ring(model.frame_gap + $urandom_range(3));
+        push_invalid(1 + $urandom_range(1));
+        control(2'b10);
+        settle();
+        ring_read(0, ADDR_OCCURRENCES, value);
+        if (!model.control_met_known(met)) begin
+          bench_error("disarm in a firing stream", "one known outcome after reading OCCURRENCES", "several");
+          continue;
+        end
+        disarm_met[met]++;
+        if (met == CONTROL_MET_REARM && value !== 64'd1) bench_error("OCCURRENCES after a disarm met a self re-arm",
+                                                                     "1", $sformatf("%h", value));
+        if (met == CONTROL_MET_FIRE && value !== 64'd0) bench_error("OCCURRENCES after a disarm met a firing", "0",
+                                                                    $sformatf("%h", value));
+        if (met == CONTROL_MET_NONE) bench_error("disarm in a firing stream",
+                                                 "a firing or a self re-arm at its edge", "neither");
+        expect_sequencer(0, 0, 0, value, "disarmed in a firing stream");
+        expect_read(0, ADDR_STATUS, 64'd0, "STATUS after a disarm in a firing stream");
+      end
+      expect_read(0, ADDR_CONTROL, 64'd2, "CONTROL after 0x02 in a firing stream");
+      if (disarm_met[CONTROL_MET_REARM] == 0 || disarm_met[CONTROL_MET_FIRE] == 0) begin
+        bench_error("disarm in a firing stream", "landings in a self re-arm cycle and in a firing cycle",
+                    $sformatf("%0d and %0d in 12", disarm_met[CONTROL_MET_REARM], disarm_met[CONTROL_MET_FIRE]));
+      end
+      for (int attempt = 0; attempt < 12; attempt++) begin
+        if (arm_met[CONTROL_MET_REARM] > 0 && arm_met[CONTROL_MET_FIRE] > 0) break;
+        control(2'b11);
+        wait_ring(model.frame_gap + $urandom_range(3));
+        push_invalid(1 + $urandom_range(1));
+        control(2'b01);
+        settle();
+        if (!model.control_met_known(met)) begin
+          bench_error("0x01 in a firing stream", "one known outcome", "several");
+          continue;
+        end
+        arm_met[met]++;
+        if (met == CONTROL_MET_NONE) bench_error("0x01 in a firing stream", "a firing or a self re-arm at its edge",
+                                                 "neither");
+        expect_sequencer(1, 1, 0, 1, "0x01 in a firing stream holds the next firing");
+      end
+      expect_status_register(1, 1, 0, 1, "0x01 in a firing stream");
+      expect_read(0, ADDR_CONTROL, 64'd1, "CONTROL after 0x01 in a firing stream");
+      if (arm_met[CONTROL_MET_REARM] == 0 || arm_met[CONTROL_MET_FIRE] == 0) begin
+        bench_error("0x01 in a firing stream", "landings in a self re-arm cycle and in a firing cycle",
+                    $sformatf("%0d and %0d in 12", arm_met[CONTROL_MET_REARM], arm_met[CONTROL_MET_FIRE]));
+      end
+      $display("rearm: disarm met %0d firings and %0d self re-arms, 0x01 met %0d and %0d",
+               disarm_met[CONTROL_MET_FIRE], disarm_met[CONTROL_MET_REARM], arm_met[CONTROL_MET_FIRE],
+               arm_met[CONTROL_MET_REARM]);
+      control(2'b00);
+      stream_mode = STREAM_IDLE;
+    endtask
+
     task test_delay_align();
       int offsets [3];
       offsets[0] = DELAY_MIN;
@@ -2134,6 +2408,8 @@ package trg_bench_pkg;
       stores_seen = 0;
       valid_seen = 0;
       wraps_seen = 0;
+      trigger_rises = 0;
+      trigger_longest = 0;
       event_enable = 0;
       event_permille = 0;
       valid_permille = 1000;
@@ -2789,6 +3065,9 @@ package trg_bench_pkg;
       probe_latency = -1;
       marks_seen = 0;
       stores_seen = 0;
+      trigger_rises = 0;
+      trigger_run = 0;
+      trigger_longest = 0;
       valid_seen = 0;
       last_valid_time = -1;
       last_mark_time = 0;
@@ -2817,6 +3096,7 @@ package trg_bench_pkg;
           "workload": test_workload();
           "ring": test_ring();
           "sequencer": test_sequencer();
+          "rearm": test_rearm();
           "delay_align": test_delay_align();
           "delay_offset": test_delay_offset();
           "reset_clk": test_reset_clk();
