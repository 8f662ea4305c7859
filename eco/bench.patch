--- a/model/biq_ref_pkg.sv
+++ b/model/biq_ref_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] REG_BIST_CTRL  = biq_reg_map_pkg::MBIST_CONTROL_ADDRESS;
   localparam logic [11:0] REG_BIST_MAP   = biq_reg_map_pkg::MBIST_FAIL_MAP_ADDRESS;
   localparam logic [11:0] REG_BIST_CYC   = biq_reg_map_pkg::MBIST_CYCLES_ADDRESS;
+  localparam int          STATUS_DEFER_DROP = biq_reg_map_pkg::STATUS_DEFER_DROP_LSB;
   localparam logic [31:0] ID_VALUE       = {24'h424951, 8'(ENTRIES)};
   localparam logic [1:0]  RESP_OKAY      = 2'b00;
   localparam logic [1:0]  RESP_SLVERR    = 2'b10;
@@ -254,6 +255,11 @@
     longint unsigned violation_events;
     longint unsigned restore_events;
 
+    // STATUS.defer_drop: the cycles of dropped deferrals at the pins, and the
+    // cycles whose starting edge served a COUNTER_CLEAR or took a core reset
+    longint  drop_cycles [$];
+    longint  drop_clears [$];
+
     // figures and statistics
     longint  issues_total;
     longint  reissues_total;
@@ -339,6 +345,7 @@
       mode_changed = now;
       mode_unsure = 0;
       clear_counts();
+      drop_flag_clear(now);
     endfunction
 
     // a hold ends when core reset is released at the pins, or MBIST finishes
@@ -1366,12 +1373,34 @@
       foreach (gone[i]) ops.delete(gone[i]);
     endfunction
 
+    // A deferral dropped at the pins in cycle d sets the flag from d + 1.
+    // Deferrals in core reset or an MBIST session are ignored, not dropped.
+    function void defer_dropped(longint d);
+      drop_cycles.push_back(d);
+    endfunction
+
+    // A clear served at the edge that starts cycle e, or a core reset seen
+    // there, takes the flag to 0 at the next edge. A drop in cycle e itself
+    // comes after the clear and is kept.
+    function void drop_flag_clear(longint e);
+      drop_clears.push_back(e);
+    endfunction
+
+    // the flag as a read served at the edge that starts cycle x returns it
+    function bit drop_flag(longint x);
+      longint since;
+      since = -NEVER;
+      foreach (drop_clears[i]) if (drop_clears[i] + 1 <= x && drop_clears[i] > since) since = drop_clears[i];
+      foreach (drop_cycles[i]) if (drop_cycles[i] + 1 <= x && drop_cycles[i] >= since) return 1;
+      return 0;
+    endfunction
+
     // register values that the model knows exactly when the block is idle
     function logic [31:0] idle_register(logic [11:0] address, bit busy);
       case (address)
         REG_ID:         return ID_VALUE;
         REG_CONTROL:    return {30'b0, defer_disable, count_enable};
-        REG_STATUS:     return {19'b0, busy, 4'b0000, 4'b1111, 4'b1111};
+        REG_STATUS:     return status_value({19'b0, busy, 4'b0000, 4'b1111, 4'b1111}, NEVER);
         REG_ISSUES:     return 32'(issue_events);
         REG_DEFERRALS:  return 32'(defer_events);
         REG_VIOLATIONS: return 32'(violation_events);
@@ -1380,6 +1409,14 @@
         default:        return 32'hx;
       endcase
     endfunction
+
+    // STATUS with the flag of a read served in cycle x, the other bits as given
+    function logic [31:0] status_value(logic [31:0] others, longint x);
+      logic [31:0] value;
+      value = others;
+      value[STATUS_DEFER_DROP] = drop_flag(x);
+      return value;
+    endfunction
   endclass
 
 endpackage
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -122,6 +122,19 @@
 holds ``ENTRIES`` credits for every port, and that the counters and STATUS read
 what the model counted.
 
+The model also keeps STATUS.defer_drop (bit 13). It notes the cycle ``d`` of
+every dropped deferral at the pins, and the cycle ``e`` whose starting edge
+served a COUNTER_CLEAR or took a core reset (A3). A STATUS read that the
+register file serves at the edge that starts cycle ``x`` must return 1 exactly
+when a drop with ``d + 1 <= x`` is no older than the last clear with
+``e + 1 <= x``, so a drop in cycle ``e`` itself outlives its clear. An AXI
+reset and an MBIST session change neither list. Execution in the model's runs
+keeps every reservation, so no deferral is dropped there and the flag reads 0.
+The runs that drop deferrals on purpose drive the pins themselves
+(``test=redefer`` and ``test=defer_drop``) and tell the model which of their
+deferrals a full pair drops. DEFER_COUNT and the drain that follows show that
+the pair did drop them.
+
 AXI4-Lite outputs are checked on every axi_clk edge. The monitor keeps its own
 copy of the slave's reset synchronizer and of the channels it holds, so each
 ready output must be 1 exactly while the slave is out of reset and holds nothing
@@ -351,7 +364,8 @@
                                        taken at F, the axi_clk edge after E2, is served at the
                                        edge that starts cycle R + 4, the cycle of the initial
                                        credits, and reads ``0x000000FF``. Every STATUS read of
-                                       the run must show bits [31:13] at 0
+                                       the run must show bits [31:14] at 0 and defer_drop as
+                                       the model has it
 own grant bus in the look-up           port 0 holds a class 2 op P, four independent ops and a
                                        consumer C of P. P re-issues in ``m + 5``, the four in
                                        ``m + 6`` to ``m + 9`` and C in ``m + 10``, clean
@@ -421,7 +435,8 @@
                                        five deferrals without a reservation follow. DEFER_COUNT
                                        rises by 260, the 256 and the first four extra re-issue
                                        clean in deferral order from ``m + 5``, and the fifth never
-                                       issues
+                                       issues. The fifth sets defer_drop, which reads 1 from
+                                       then on, since the run never clears it
 =====================================  ==========================================================
 
 Each case was seen to fail on a scratch copy of the RTL, kept outside the
@@ -478,7 +493,8 @@
 reservations breaks that rule on purpose, although the interface document
 gives the outcome (section Deferral). The case therefore runs last and turns
 assertions off with ``$assertoff`` before its extra deferrals, so the rest of
-the run is checked by the bench alone.
+the run is checked by the bench alone. With ``+defer_drop`` the cases of section
+Dropped deferrals follow, and their first drain turns the assertions on again.
 
 In sign-off run 4 the case filled pair 3 only, and the mutant that drops the
 full flag from the write enable of slice 1's bank pair survived. The case now
@@ -486,6 +502,117 @@
 every bank pair, it fails on each of them (DEFER_COUNT rises by 261 and the
 fifth extra deferral is re-inserted), and it passes on the RTL as it stands.
 
+Dropped deferrals
+-----------------
+
+``test=defer_drop`` checks STATUS.defer_drop, which a dropped deferral sets
+(interface document, sections Deferral and AXI4-Lite). It drives the pins as
+``test=redefer`` does, and every STATUS read must return the flag that the
+model gives for its serving edge (section What the model checks). Each case
+states the value it expects as well. A STATUS read is placed in a cycle by the
+rule of the STATUS bit 10 reads above, and a COUNTER_CLEAR by the rule of a
+CONTROL write, so that the register file serves it at the edge E that starts
+cycle ``e``. With ``+defer_drop`` the cases also run in ``test=redefer``, after
+its own.
+
+The run fills all four bank pairs at once with 256 poisoned ops behind one
+missed load. Four deferrals without a reservation then go to each pair and are
+written, because the re-insertion queue holds the four oldest ops, and
+DEFER_COUNT must rise by 260 for each pair. Every later deferral without a
+reservation into a pair is dropped until the drain. After the drain, every op
+of the fill and every extra that was written must have re-issued clean once,
+and no dropped one may issue. The bank pair assertions are off from the first
+extra deferral until the drain has ended, and on again after it.
+
+=====================================  ==========================================================
+Case                                   Expected at the ports
+=====================================  ==========================================================
+flag out of reset                      the read taken at F after power-on reads ``0x000000FF``
+a drop on each bank pair               two drops a pair, each after a clear that must read 0. A
+                                       read served in cycle ``d`` of the drop must read 0, and one
+                                       served in ``d + 1`` must read 1. Each falls on one phase of
+                                       axi_clk, so the drop moves by one cycle between the two. A
+                                       read about 40 cycles after the drop must still read 1
+a drop in the clear's cycle            the drop is at the pins in cycle ``e``, after E and before
+                                       E + 1, so two reads after the clear must read 1 (pairs 1
+                                       and 3)
+a drop one cycle before it             the drop is in cycle ``e - 1``, and both reads must give 0
+                                       (pairs 2 and 0)
+drops on several pairs in one cycle    pairs 0 and 1, then 1 to 3, then all four, each from a
+                                       cleared flag. A read in ``d + 1`` must give 1 and
+                                       DEFER_COUNT must read 0, and after the first two one clear
+                                       must take the flag back to 0
+drain of the full pairs                the flag of the last drops still reads 1 after the drain
+AXI reset in traffic                   400 ready ops go to the four ports, and ``axi_rst_n`` is low
+                                       for 10 axi_clk cycles while at least 40 of them issue. A
+                                       read in the first axi_clk cycle out of reset must be taken
+                                       at that edge and read 1, and STATUS reads ``0x000020FF``
+                                       once the block is idle
+MBIST session                          a session on the idle block. STATUS reads busy and the flag
+                                       at 1 during it, and ``0x000020FF`` after done with the
+                                       credits back
+core reset in traffic                  the pin falls in a stream of 400 ready ops, and rename and
+                                       execution drop what they hold. A read in the reset answers
+                                       SLVERR, and a read taken at F is served at the start of
+                                       ``R + 4`` and reads ``0x000000FF``
+count_enable at 0, and a clear during  pair 2 is filled again and CONTROL written with 0. A drop
+an MBIST session                       must still read 1 in ``d + 1``. After the drain, a
+                                       COUNTER_CLEAR served during a session takes the flag from 1
+                                       to 0, and it stays 0 after done
+=====================================  ==========================================================
+
+Each case was seen to fail on a scratch copy of the RTL, kept outside the
+repository, with one change at a time selected by a plusarg. With no change the
+run passes, and so does ``test=redefer`` with ``+defer_drop``:
+
+===========================================  ==============================================
+Change                                       Case that failed, and how
+===========================================  ==============================================
+flag not sticky, 1 for one cycle             each drop on a pair: 1 in ``d + 1`` and 0 forty
+                                             cycles later. Most later cases fail too
+clear wins over a drop in the clear's cycle  drop in the clear's cycle: 0 after the clear
+flag cleared at E, not E + 1                 drop one cycle before the clear's cycle: 1
+                                             after the clear
+flag set one cycle late                      each drop on a pair: 0 in ``d + 1``
+the drop of the current cycle ORed into      each drop on a pair: 1 in cycle ``d``
+the read data
+AXI reset clears the flag                    AXI reset in traffic: 0 in the first read after
+                                             it
+MBIST busy clears the flag                   MBIST session: 0 during the session and after
+                                             done
+core reset leaves the flag                   core reset in traffic: the read at F gives
+                                             ``0x000020FF``
+only pair 0 sets the flag                    drops on pairs 1, 2 and 3 each read 0, as do
+                                             the drop in the clear's cycle on pairs 1 and 3
+                                             and the drops on pairs 1 to 3 in one cycle
+drops on pair 1 lost                         drop on pair 1 and the drop in the clear's cycle
+                                             on pair 1
+drops on pairs 0 and 1 merged by XOR         drops on pairs 0 and 1 in one cycle: 0 in
+                                             ``d + 1``
+a clear during an MBIST session ignored      clear during a session: 1 after the clear and
+                                             after done
+count_enable at 0 stops the flag             drop with count_enable at 0: 0 in ``d + 1``
+the full flag left out of the bank pair's    every drop is written over an unread slot
+write enable                                 instead and the flag stays 0. DEFER_COUNT
+                                             counts the drops on several pairs, and the
+                                             drain re-inserts them and loses ops of the fill
+dropped deferrals counted in DEFER_COUNT     drops on several pairs in one cycle: DEFER_COUNT
+                                             reads 2, 3 and 4
+``s_axi_arready`` one axi_clk cycle late     AXI reset in traffic: the read meant for the
+after an AXI reset                           first cycle out of reset is taken one edge late
+===========================================  ==============================================
+
+On the RTL of release 1.1, which reads bit 13 as 0, every case that expects a 1
+fails, and ``test=redefer`` fails at the first STATUS read after the fifth
+extra deferral.
+
+A deferral in core reset or in an MBIST session never meets a full pair,
+because a session starts only on an empty block and a core reset empties every
+pair, so the rule that such a deferral is ignored is not seen. Neither are a
+drop at A1 or A2 of a core reset, a drop in the cycle of a restore or of a
+drain read, a COUNTER_CLEAR taken at B1 or B2 of an AXI reset, nor a drop of a
+deferral that keeps the rules after extra ones.
+
 Runs
 ----
 
@@ -542,9 +669,15 @@
                        restore during a re-deferral and a rotation, two ret_miss in one
                        drain, a wake in the fifth cycle of the wait, a restore with covered
                        deferrals outstanding, drain times of a full pair with
-                       re-deferrals (NOTE lines), STATUS bit 13 and deferrals beyond the
+                       re-deferrals (NOTE lines), STATUS at reset and deferrals beyond the
                        reservations (section Re-deferral and rotation)
 test=random +seed=N    constrained-random traffic in four phases with register accesses
+test=defer_drop        STATUS.defer_drop: a drop on each bank pair read in its cycle and
+                       the cycle after, drops in and just before a clear's cycle, drops on
+                       several pairs in one cycle, the flag across a drain, an AXI reset
+                       and a core reset in traffic with the access in the first cycle
+                       after each, MBIST sessions with and without a clear, a drop with
+                       count_enable at 0 (section Dropped deferrals)
 =====================  ==================================================================
 
 Each run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
@@ -591,7 +724,6 @@
   holds.
 * The copy of the AXI reset synchronizer ignores ``test_mode``. The bench sets
   ``test_mode`` only while ``axi_rst_n`` is high.
-* STATUS is compared only while the block is idle.
 * A re-inserted op's broadcast cycle is judged only through the wakeup of its
   consumers. Near a restore, or after a re-inserted issue that the model cannot
   tell from a rotation, the model allows every free cycle from the one the class
@@ -601,7 +733,8 @@
   the entry was rotated no later than its fifth cycle of waiting, nor that a
   drain ends once every op it covers is done.
 
-* STATUS is compared only while the block is idle, except in ``test=redefer``.
+* STATUS is compared only while the block is idle, except in ``test=redefer``
+  and ``test=defer_drop``.
 * The bypass of the load pin registers in the re-insertion look-up cannot be
   seen at the ports. An entry that misses a clean return there is woken by its
   slice's load bus one cycle later, before the first select it can take, so a
--- a/tb/bellatrix_iq_tb.sv
+++ b/tb/bellatrix_iq_tb.sv
@@ -120,6 +120,7 @@
   longint         core_release_edge = -1;
   longint         core_clear_edge = 0;
   longint         core_fall_cycle = 0;
+  longint         cycle_offset = 0;
   event           cycle_tick;
   event           axi_tick;
   bit [PORTS-1:0] ports_used;
@@ -575,6 +576,7 @@
     model.core_reset(0);
     running = 1;
     cycles(3);
+    cycle_offset = model.cycle - 1 - core_edges;
     outputs_judged = 1;
     cycles(6);
     core_rst_request = 0;
@@ -2142,6 +2144,7 @@
     check_idle_registers();
     expect_write(REG_CLEAR, 32'h1, 4'b0001, RESP_OKAY);
     model.clear_counts();
+    model.drop_flag_clear(last_write_edge + 3 + cycle_offset);
     check_idle_registers();
     expect_read(REG_CLEAR, 0, RESP_OKAY);
 
@@ -2156,7 +2159,7 @@
       wait_sent();
       cycles(40);
       for (int i = 0; i < PORTS; i++) if (model.ops[first + i].issued >= 0) fail("a poisoned op issued with defer_disable set");
-      expect_read(REG_STATUS, {19'b0, 1'b0, 4'b0000, 4'b1111, 4'b0000}, RESP_OKAY);
+      expect_read(REG_STATUS, model.status_value({19'b0, 1'b0, 4'b0000, 4'b1111, 4'b0000}, NEVER), RESP_OKAY);
 
       // lanes without a credit and second lanes to one sub-queue
       for (int i = 0; i < ENTRIES - 1; i++) send(make_op(0, LAT_ONE, 220, 16, -1));
@@ -2480,6 +2483,7 @@
     longint           due;
     int               id;
     bit [DEFER_W-1:0] word;
+    bit               dropped;
   } direct_deferral_t;
 
   typedef struct {
@@ -2626,6 +2630,7 @@
       if (direct_deferrals[port].size() > 0 && direct_deferrals[port][$].due >= d.due) d.due = direct_deferrals[port][$].due + 1;
       d.id = id;
       d.word = direct_deferral_word(word);
+      d.dropped = 0;
       direct_deferrals[port].push_back(d);
       op.owes_deferral = 1;
     end
@@ -2635,6 +2640,11 @@
     if ($isunknown(issue_valid) || $isunknown(credit_count)) fail($sformatf("unknown control output: issue_valid %b credit_count %h", issue_valid, credit_count));
     for (int p = 0; p < PORTS; p++) begin
       int returned;
+      if (direct_in_reset) begin
+        direct_credits[p] = 0;
+        direct_arriving[p] = 0;
+        continue;
+      end
       returned = credit_count[p*CREDIT_W +: CREDIT_W];
       direct_credits[p] += direct_arriving[p];
       direct_arriving[p] = returned;
@@ -2695,7 +2705,7 @@
       end
     end
 
-    // execution: deferrals in issue order, then the five extra words of one case
+    // execution: deferrals in issue order, then the words without a reservation
     for (int p = 0; p < PORTS; p++) begin
       while (direct_deferrals[p].size() > 0 && direct_ops[direct_deferrals[p][0].id].cancelled_at >= 0) begin
         direct_ops[direct_deferrals[p][0].id].owes_deferral = 0;
@@ -2720,13 +2730,14 @@
       int p;
       d = direct_extra.pop_front();
       p = direct_ops[d.id].port;
-      if (defer_now[p]) fail("bench: an extra deferral met a regular one on its lane");
+      if (defer_now[p]) fail("bench: an extra deferral met another one on its lane");
+      if (d.due != direct_cycle) fail($sformatf("bench: an extra deferral due in cycle %0d went in cycle %0d", d.due, direct_cycle));
       defer_now[p] = 1;
       defer_word_now[p*DEFER_W +: DEFER_W] = d.word;
-      direct_ops[d.id].in_buffer = 1;
+      direct_ops[d.id].in_buffer = !d.dropped;
       direct_ops[d.id].defer_word = d.word;
       direct_ops[d.id].deferred_at = direct_cycle;
-      break;
+      if (d.dropped && !direct_in_reset) model.defer_dropped(direct_cycle);
     end
 
     // load-return lanes
@@ -2870,25 +2881,41 @@
     if (quiet < 40) fail($sformatf("the block was still busy after %0d cycles", limit));
   endtask
 
-  // STATUS, whose bits [31:13] are reserved and must read 0 on every access
+  // STATUS, whose defer_drop bit must match the model on every access and
+  // whose bits [31:14] are reserved and must read 0
   task automatic direct_status(output logic [31:0] data);
     direct_status_read(data, 1'b0);
   endtask
 
   task automatic direct_status_read(output logic [31:0] data, input bit placed);
     logic [1:0] resp;
+    bit flag;
     axi_read(REG_STATUS, data, resp, placed, placed);
+    flag = model.drop_flag(direct_served_cycle(last_read_edge));
     if (resp !== RESP_OKAY) fail($sformatf("STATUS read answered %b", resp));
-    if (data[13] !== 1'b0) fail($sformatf("STATUS bit 13 reads %b (STATUS %h)", data[13], data));
+    else if (data[STATUS_DEFER_DROP] !== flag)
+      fail($sformatf("STATUS defer_drop reads %b in cycle %0d, expected %b (STATUS %h)", data[STATUS_DEFER_DROP], direct_served_cycle(last_read_edge), flag, data));
     if (data[31:14] !== '0) fail($sformatf("STATUS reserved bits [31:14] read %h", data[31:14]));
   endtask
 
+  // the other bits as given, defer_drop as the model has it for the last read
+  function automatic logic [31:0] direct_status_expected(logic [31:0] others);
+    return model.status_value(others, direct_served_cycle(last_read_edge));
+  endfunction
+
   task automatic direct_expect_status(logic [31:0] expected, string when);
     logic [31:0] data;
     direct_status(data);
+    expected = direct_status_expected(expected);
     if (data !== expected) fail($sformatf("STATUS %s reads %h, expected %h", when, data, expected));
   endtask
 
+  // the cycle that starts at the edge where the register file serves an
+  // access taken at the axi_clk edge given (A0 + 3)
+  function automatic longint direct_served_cycle(longint taken);
+    return taken + 3 + cycle_offset;
+  endfunction
+
   task automatic direct_counter(logic [11:0] address, output logic [31:0] data);
     logic [1:0] resp;
     axi_read(address, data, resp);
@@ -2963,18 +2990,7 @@
     direct_expect_status(32'h0000_00FF, {"after ", name});
   endtask
 
-  // Core reset, released so that the first axi_clk edge F after E2 comes one
-  // core_clk edge after it. The register file then serves a read taken at F
-  // at E2 + 4, which starts cycle R + 4, the cycle of the initial credits. A
-  // read taken one axi_clk edge earlier is answered SLVERR.
   task automatic direct_power_on();
-    longint e2;
-    longint f;
-    longint r;
-    logic [31:0] before_data;
-    logic [31:0] at_data;
-    logic [1:0] before_resp;
-    logic [1:0] at_resp;
     axi_idle_master();
     axi_rst_n = 0;
     core_rst_n = 0;
@@ -2986,10 +3002,27 @@
     for (int t = 0; t < REGS; t++) direct_tag_poison[t] = 0;
     direct_active = 1;
     direct_cycles(4);
+    cycle_offset = direct_cycle - core_edges;
     direct_judged = 1;
     direct_cycles(16);
     axi_rst_n = 1;
     direct_cycles(6);
+    direct_release();
+  endtask
+
+  // Core reset, released so that the first axi_clk edge F after E2 comes one
+  // core_clk edge after it. The register file then serves a read taken at F
+  // at E2 + 4, which starts cycle R + 4, the cycle of the initial credits. A
+  // read taken one axi_clk edge earlier is answered SLVERR.
+  task automatic direct_release();
+    longint e2;
+    longint f;
+    longint r;
+    logic [31:0] before_data;
+    logic [31:0] at_data;
+    logic [31:0] expected;
+    logic [1:0] before_resp;
+    logic [1:0] at_resp;
     axi_read(REG_STATUS, before_data, before_resp);
     while (core_edges % 2 == 0) direct_cycles(1);
     direct_release_at = direct_cycle + 1;
@@ -3009,14 +3042,15 @@
     join
     if (last_read_edge != f) fail($sformatf("bench: the STATUS read was taken at edge %0d, planned %0d", last_read_edge, f));
     if (before_resp !== RESP_SLVERR || before_data !== 32'h0) fail($sformatf("STATUS read in core reset answered %b with %h, expected SLVERR and 0", before_resp, before_data));
+    expected = model.status_value(32'h0000_00FF, direct_served_cycle(f));
     if (at_resp !== RESP_OKAY) fail($sformatf("STATUS read taken at F answered %b", at_resp));
-    else if (at_data !== 32'h0000_00FF) fail($sformatf("STATUS read taken at F (served at the start of cycle R + 4) reads %h, expected 000000ff, bit 13 %b", at_data, at_data[13]));
+    else if (at_data !== expected) fail($sformatf("STATUS read taken at F (served at the start of cycle R + 4) reads %h, expected %h, defer_drop %b", at_data, expected, at_data[STATUS_DEFER_DROP]));
     else $display("STATUS served at the start of cycle R + 4 (%0d), the cycle of the initial credits, reads %h", r + CREDIT_DELAY, at_data);
     direct_cycles(8);
     for (int p = 0; p < PORTS; p++) begin
       int total;
       total = 0;
-      foreach (direct_credit_log[p][c]) total += direct_credit_log[p][c];
+      foreach (direct_credit_log[p][c]) if (c >= r) total += direct_credit_log[p][c];
       if (!direct_credit_log[p].exists(r + CREDIT_DELAY) || direct_credit_log[p][r + CREDIT_DELAY] != ENTRIES || total != ENTRIES)
         fail($sformatf("port %0d: initial credits not %0d in cycle R + 4 alone", p, ENTRIES));
     end
@@ -3051,6 +3085,33 @@
     if (!direct_ops[id].in_buffer) fail($sformatf("bench: op %0d was not deferred within %0d cycles", id, limit));
   endtask
 
+  // A deferral without a reservation, of an op that was never dispatched, at
+  // the pins in cycle due. The case says whether its bank pair drops it.
+  function automatic int direct_unreserved(int port, longint due, bit dropped);
+    direct_op op;
+    bit [DEFER_W-1:0] word;
+    op = new(direct_next_id++);
+    op.port = port;
+    op.lat = LAT_ONE;
+    op.ckpt = 0;
+    op.src_valid[0] = 1;
+    op.src[0] = 8'd9;
+    op.dispatched = direct_cycle;
+    word = '0;
+    word[31:0] = op.id;
+    word[63:32] = 32'(rng.next());
+    word[PL_OPCODE_LSB +: PL_OPCODE_W] = 11'(rng.next());
+    word[PL_ROB_LSB +: PL_ROB_W] = 8'(op.id);
+    word[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
+    word[FW_WAIT_LSB +: TAG_W] = 8'd9;
+    word[FW_KIND_LSB +: 2] = KIND_NONE;
+    word[FW_LAT_LSB +: 2] = LAT_ONE;
+    op.payload = word[PAYLOAD_W-1:0];
+    direct_ops[op.id] = op;
+    direct_extra.push_back('{due, op.id, word, dropped});
+    return op.id;
+  endfunction
+
   // Case 1. 256 deferrals that keep the rules fill bank pair 3, four of them
   // in its re-insertion queue. Of five more without a reservation, four are
   // written and the fifth is dropped, and no live slot is overwritten.
@@ -3079,38 +3140,15 @@
     end
 
     // The bank pair asserts execution's reservation rule, which the extra
-    // deferrals break on purpose, so assertions stay off to the end of the run.
+    // deferrals break on purpose, so assertions stay off to the end of the run,
+    // or to the first drain of the cases of test=defer_drop when they follow.
     $assertoff;
-    for (int i = 0; i < 5; i++) begin
-      direct_op op;
-      bit [DEFER_W-1:0] word;
-      op = new(direct_next_id++);
-      op.port = port;
-      op.lat = LAT_ONE;
-      op.ckpt = 0;
-      op.src_valid[0] = 1;
-      op.src[0] = 8'd9;
-      op.dispatched = direct_cycle;
-      word = '0;
-      word[31:0] = op.id;
-      word[63:32] = 32'(rng.next());
-      word[PL_OPCODE_LSB +: PL_OPCODE_W] = 11'(rng.next());
-      word[PL_ROB_LSB +: PL_ROB_W] = 8'(op.id);
-      word[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
-      word[FW_WAIT_LSB +: TAG_W] = 8'd9;
-      word[FW_KIND_LSB +: 2] = KIND_NONE;
-      word[FW_LAT_LSB +: 2] = LAT_ONE;
-      op.payload = word[PAYLOAD_W-1:0];
-      direct_ops[op.id] = op;
-      direct_extra.push_back('{direct_cycle + 1 + i, op.id, word});
-      extra[i] = op.id;
-    end
+    for (int i = 0; i < 5; i++) extra[i] = direct_unreserved(port, direct_cycle + 1 + i, i == 4);
     direct_cycles(12);
     direct_counter(REG_DEFERRALS, count_after);
     if (count_after - count_before != SLOTS + 4) fail($sformatf("DEFER_COUNT rose by %0d, expected %0d (four extra written, the fifth dropped)", count_after - count_before, SLOTS + 4));
     direct_status(status);
     if (status[4 + port] !== 1'b0 || status[11:8] !== 4'b0000) fail($sformatf("STATUS %h with bank pair %0d full and no drain", status, port));
-    direct_ops[extra[4]].in_buffer = 0;
 
     direct_load_return(90, 1'b0, direct_cycle + 1);
     miss = direct_cycle + 4;
@@ -3354,7 +3392,7 @@
     foreach (waiting[i]) if (direct_ops[waiting[i]].issues.size() != 0) fail("restore: a cleared sub-queue entry issued");
     direct_expect_issue(x, 2, -1, 1'b1, "restore: X again in the same drain");
     direct_status(status);
-    if (status !== 32'h0000_00DF) fail($sformatf("STATUS %h after the restore, expected 000000df (pair 1 holds X, pair 2 empty)", status));
+    if (status !== direct_status_expected(32'h0000_00DF)) fail($sformatf("STATUS %h after the restore, expected %h (pair 1 holds X, pair 2 empty)", status, direct_status_expected(32'h0000_00DF)));
     direct_load_return(131, 1'b0, direct_cycle + 1);
     miss = direct_cycle + 4;
     direct_miss_at[miss] = 1;
@@ -3676,6 +3714,369 @@
     for (int port = 0; port < PORTS; port++) redefer_beyond_reservations(port);
     redefer_case("deferrals beyond the reservations", errors);
     $display("redefer: %0d cycles", direct_cycle);
+
+    // the cases of test=defer_drop in the same run, when asked for
+    if ($test$plusargs("defer_drop")) defer_drop_cases();
+  endtask
+
+  // ---------------------------------------------------------------- test=defer_drop
+
+  // STATUS.defer_drop, driven the way test=redefer drives the pins. Every
+  // STATUS read of the run is held to the model's flag by direct_status_read,
+  // and each case states the value it expects as well.
+
+  function automatic void drop_flag_expect(logic [31:0] status, bit expected, string what);
+    if (status[STATUS_DEFER_DROP] !== expected)
+      fail($sformatf("%s: defer_drop reads %b, expected %b (STATUS %h)", what, status[STATUS_DEFER_DROP], expected, status));
+  endfunction
+
+  // the axi_clk edge at which an access is taken to be served in cycle due,
+  // or in the cycle after when due falls between two axi_clk edges
+  function automatic longint direct_taken_edge(longint due);
+    longint taken;
+    taken = due - 3 - cycle_offset;
+    if (taken % 2 == 0) taken++;
+    return taken;
+  endfunction
+
+  // A write of 1 to COUNTER_CLEAR, served in cycle due as direct_taken_edge
+  // places it, or at once when due is -1
+  task automatic direct_counter_clear(longint due, output longint served);
+    logic [1:0] resp;
+    longint taken;
+    if (due >= 0) begin
+      taken = direct_taken_edge(due);
+      wait_axi_edge(taken);
+      axi_write(REG_CLEAR, 32'h1, 4'h1, resp, 1'b1);
+      if (last_write_edge != taken) fail($sformatf("bench: COUNTER_CLEAR taken at edge %0d, planned %0d", last_write_edge, taken));
+    end else begin
+      axi_write(REG_CLEAR, 32'h1, 4'h1, resp);
+    end
+    if (resp !== RESP_OKAY) fail($sformatf("COUNTER_CLEAR write answered %b", resp));
+    served = direct_served_cycle(last_write_edge);
+    model.drop_flag_clear(served);
+  endtask
+
+  // a clear, after which the flag must read 0
+  task automatic drop_flag_cleared(string name);
+    longint served;
+    logic [31:0] status;
+    direct_counter_clear(-1, served);
+    direct_status(status);
+    drop_flag_expect(status, 1'b0, {name, ", after a clear"});
+  endtask
+
+  // Fill the bank pairs given with 256 deferrals that keep the rules, every
+  // op waiting for load tag. Four more without a reservation on each pair
+  // are written, because the re-insertion queue holds the four oldest ops,
+  // so 256 slots of each pair then hold unread ops and every later deferral
+  // into it is dropped until the drain reads it.
+  task automatic drop_fill(bit [PORTS-1:0] pairs, int tag, output int first, output int last, output int written [$]);
+    int sent [PORTS];
+    int filled;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] status;
+    direct_counter(REG_DEFERRALS, count_before);
+    direct_missed_load(3, tag);
+    sent = direct_deferrals_sent;
+    filled = 0;
+    first = direct_next_id;
+    for (int i = 0; i < SLOTS; i++) begin
+      for (int p = 0; p < PORTS; p++) if (pairs[p]) void'(direct_send(p, LAT_ONE, tag, 20 + p, -1));
+    end
+    last = direct_next_id - 1;
+    direct_wait_sent();
+    for (int p = 0; p < PORTS; p++) begin
+      if (!pairs[p]) continue;
+      direct_deferred_count(p, sent[p] + SLOTS, 1000);
+      filled++;
+    end
+    direct_cycles(20);
+    for (int id = first; id <= last; id++) begin
+      if (direct_ops[id].issues.size() != 1 || !direct_ops[id].poisons[0] || !direct_ops[id].in_buffer) begin
+        fail($sformatf("bench: op %0d of a full pair was not issued poisoned and deferred", id));
+        break;
+      end
+    end
+
+    // The bank pair asserts execution's reservation rule, which these
+    // deferrals break on purpose.
+    $assertoff;
+    written.delete();
+    for (int i = 0; i < 4; i++) begin
+      for (int p = 0; p < PORTS; p++) if (pairs[p]) written.push_back(direct_unreserved(p, direct_cycle + 1 + i, 1'b0));
+    end
+    direct_cycles(12);
+    direct_counter(REG_DEFERRALS, count_after);
+    if (count_after - count_before != filled * (SLOTS + 4))
+      fail($sformatf("DEFER_COUNT rose by %0d, expected %0d (256 and four extra on each of %0d pairs)", count_after - count_before, filled * (SLOTS + 4), filled));
+    direct_status(status);
+    if ((status[7:4] & pairs) != '0 || status[11:8] !== 4'b0000) fail($sformatf("STATUS %h with bank pairs %b full and no drain", status, pairs));
+  endtask
+
+  // The drain of the filled pairs re-inserts the 256 and the four written
+  // extras of each, and none of the dropped deferrals.
+  task automatic drop_drain(int tag, int first, int last, int written [$], int dropped [$], string name);
+    longint miss;
+    direct_load_return(tag, 1'b0, direct_cycle + 1);
+    miss = direct_cycle + 4;
+    direct_miss_at[miss] = 1;
+    direct_settle(2000);
+    direct_expect_finished(first, last, name);
+    foreach (written[i]) direct_expect_issue(written[i], 0, -1, 1'b0, {name, ", extra deferral written"});
+    foreach (dropped[i]) begin
+      if (direct_ops[dropped[i]].issues.size() != 0)
+        fail($sformatf("%s: dropped deferral of op %0d was re-inserted in cycle %0d", name, dropped[i], direct_ops[dropped[i]].issues[0]));
+    end
+    $asserton;
+  endtask
+
+  // One drop on bank pair port from a flag at 0. A read placed in the cycle
+  // of the drop must still read 0, and one placed in the cycle after it, the
+  // first in which the flag counts, must read 1. Each read falls on one
+  // axi_clk phase, so first_cycle picks the one to place. The flag must still
+  // read 1 some 30 cycles later.
+  task automatic drop_on_pair(int port, bit first_cycle, ref int dropped [$]);
+    longint planned;
+    longint served;
+    longint drop;
+    logic [31:0] status;
+    logic [31:0] placed;
+    string name;
+    name = $sformatf("drop on bank pair %0d", port);
+    drop_flag_cleared(name);
+    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
+    drop = first_cycle ? planned - 1 : planned;
+    dropped.push_back(direct_unreserved(port, drop, 1'b1));
+    direct_status_in(planned, placed, served);
+    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
+    drop_flag_expect(placed, first_cycle, $sformatf("%s in cycle d, read in d + %0d", name, served - drop));
+    direct_cycles(30);
+    direct_status(status);
+    drop_flag_expect(status, 1'b1, $sformatf("%s in cycle d, read in d + %0d", name, direct_served_cycle(last_read_edge) - drop));
+    $display("defer_drop: pair %0d dropped in cycle %0d, STATUS %h in d + %0d and %h in d + %0d", port, drop, placed, served - drop, status, direct_served_cycle(last_read_edge) - drop);
+  endtask
+
+  // A COUNTER_CLEAR served at the edge E that starts cycle e clears the flag
+  // at E + 1. A drop at the pins in cycle e (between E and E + 1) is kept,
+  // and one in cycle e - 1 is cleared.
+  task automatic drop_beside_clear(int port, int ahead, ref int dropped [$]);
+    longint planned;
+    longint served;
+    logic [31:0] status;
+    string name;
+    name = $sformatf("drop on pair %0d in cycle e - %0d of a clear served at the start of e", port, ahead);
+    drop_flag_cleared(name);
+    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
+    dropped.push_back(direct_unreserved(port, planned - ahead, 1'b1));
+    direct_counter_clear(planned, served);
+    if (served != planned) fail($sformatf("bench: COUNTER_CLEAR served in cycle %0d, planned %0d", served, planned));
+    direct_status(status);
+    drop_flag_expect(status, ahead == 0, name);
+    direct_cycles(10);
+    direct_status(status);
+    drop_flag_expect(status, ahead == 0, {name, ", read again"});
+  endtask
+
+  // Drops on several bank pairs in one cycle set the flag once, from the
+  // cycle after, and count nowhere. One clear takes it back to 0.
+  task automatic drops_in_one_cycle(bit [PORTS-1:0] pairs, bit clear_after, ref int dropped [$]);
+    longint planned;
+    longint served;
+    logic [31:0] status;
+    logic [31:0] count;
+    string name;
+    name = $sformatf("drops on bank pairs %b in one cycle", pairs);
+    drop_flag_cleared(name);
+    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
+    for (int p = 0; p < PORTS; p++) if (pairs[p]) dropped.push_back(direct_unreserved(p, planned - 1, 1'b1));
+    direct_status_in(planned, status, served);
+    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
+    drop_flag_expect(status, 1'b1, {name, ", read in the cycle after"});
+    direct_counter(REG_DEFERRALS, count);
+    if (count !== 32'h0) fail($sformatf("%s: DEFER_COUNT reads %0d after a clear and drops alone", name, count));
+    if (clear_after) drop_flag_cleared(name);
+  endtask
+
+  // A stream of ready ops on every port, with an AXI reset alone in it. The
+  // read in the first axi_clk cycle out of the AXI reset is served and gets
+  // the flag as it was.
+  task automatic drop_flag_axi_reset();
+    int first;
+    longint planned;
+    longint fell;
+    int issued;
+    logic [31:0] status;
+    first = direct_next_id;
+    for (int i = 0; i < 400; i++) void'(direct_send(i % PORTS, LAT_ONE, 1 + i % 3, 4 + i % 5, -1));
+    direct_cycles(30);
+    fell = direct_cycle;
+    axi_idle_master();
+    axi_rst_n = 0;
+    direct_cycles(20);
+    axi_rst_n = 1;
+    do @(axi_tick); while (!axi_out_of_reset);
+    planned = core_edges + 1;
+    direct_status_read(status, 1'b1);
+    if (last_read_edge != planned) fail($sformatf("read in the first axi_clk cycle after an AXI reset taken at edge %0d, expected %0d", last_read_edge, planned));
+    drop_flag_expect(status, 1'b1, "first read after an AXI reset in traffic");
+    issued = 0;
+    for (int p = 0; p < PORTS; p++) foreach (direct_issues[p][i]) if (direct_issues[p][i].cycle > fell && direct_issues[p][i].cycle <= fell + 20) issued++;
+    if (issued < 40) fail($sformatf("bench: only %0d issues while axi_rst_n was low", issued));
+    direct_wait_sent();
+    direct_settle(600);
+    direct_expect_finished(first, direct_next_id - 1, "AXI reset in traffic");
+    direct_expect_idle("AXI reset in traffic");
+  endtask
+
+  // An MBIST session on the idle block. The flag is kept through it, or
+  // cleared by a COUNTER_CLEAR served while it runs.
+  task automatic drop_flag_mbist(bit clear_midway);
+    logic [1:0] resp;
+    logic [31:0] status;
+    logic [31:0] data;
+    longint served;
+    int waited;
+    string name;
+    name = clear_midway ? "MBIST session with a clear" : "MBIST session";
+    axi_write(REG_BIST_CTRL, 32'h1, 4'h1, resp);
+    if (resp !== RESP_OKAY) fail($sformatf("%s: start answered %b", name, resp));
+    direct_in_reset = 1;
+    direct_cycles(100);
+    direct_status(status);
+    if (status[12] !== 1'b1) fail($sformatf("%s: STATUS %h without MBIST busy", name, status));
+    drop_flag_expect(status, 1'b1, {name, ", read while it runs"});
+    if (clear_midway) begin
+      direct_counter_clear(-1, served);
+      direct_status(status);
+      if (status[12] !== 1'b1) fail($sformatf("%s: STATUS %h without MBIST busy", name, status));
+      drop_flag_expect(status, 1'b0, {name, ", read after the clear"});
+    end
+    waited = 0;
+    while (mbist_done !== 1'b1 && waited < 3000) begin
+      direct_cycles(1);
+      waited++;
+    end
+    if (mbist_done !== 1'b1) fail($sformatf("%s: never done", name));
+    direct_in_reset = 0;
+    direct_cycles(10);
+    axi_read(REG_BIST_CTRL, data, resp);
+    if (resp !== RESP_OKAY || data !== 32'h2) fail($sformatf("%s: MBIST_CONTROL answered %b with %h, expected done alone", name, resp, data));
+    direct_status(status);
+    drop_flag_expect(status, !clear_midway, {name, ", read after done"});
+    direct_expect_idle(name);
+  endtask
+
+  // A stream of ready ops on every port, with a core reset alone in it. The
+  // neighbours, reset by the same pin, go idle in the cycle in which it falls
+  // and drop what they hold. The accesses around F and the initial credits
+  // follow direct_release, and the read served at F finds the flag at 0.
+  task automatic drop_flag_core_reset();
+    longint fell;
+    logic [31:0] status;
+    for (int i = 0; i < 400; i++) void'(direct_send(i % PORTS, LAT_ONE, 1 + i % 3, 4 + i % 5, -1));
+    direct_cycles(30);
+    if (issue_valid === '0) fail("bench: no issue just before the core reset");
+    fell = direct_cycle;
+    core_rst_n = 0;
+    direct_in_reset = 1;
+    model.drop_flag_clear(fell + RESET_TO_CLEAR);
+    foreach (direct_ops[id]) begin
+      if (direct_ops[id].clean_at < 0 && direct_ops[id].cancelled_at < 0) direct_ops[id].cancelled_at = fell;
+      direct_ops[id].in_buffer = 0;
+      direct_ops[id].owes_deferral = 0;
+    end
+    direct_lanes.delete();
+    direct_loads.delete();
+    direct_extra.delete();
+    for (int p = 0; p < PORTS; p++) direct_deferrals[p].delete();
+    for (int t = 0; t < REGS; t++) direct_tag_poison[t] = 0;
+    direct_cycles(12);
+    direct_release();
+    direct_status(status);
+    drop_flag_expect(status, 1'b0, "after a core reset in traffic");
+  endtask
+
+  task automatic drop_case(string name, int errors_before);
+    int errors;
+    errors = bench_errors - errors_before;
+    if (errors == 0) $display("defer_drop case %s: passed", name);
+    else $display("defer_drop case %s: %0d errors", name, errors);
+  endtask
+
+  // The cases start from an idle block with assertions on or off, and each
+  // sets the flag it needs, so they can also follow test=redefer.
+  task automatic defer_drop_cases();
+    int errors;
+    int first;
+    int last;
+    int written [$];
+    int dropped [$];
+    logic [31:0] status;
+    longint acting;
+
+    // every pair full at once, then drops one pair at a time
+    errors = bench_errors;
+    drop_fill(4'b1111, 180, first, last, written);
+    for (int p = 0; p < PORTS; p++) begin
+      drop_on_pair(p, 1'b0, dropped);
+      drop_on_pair(p, 1'b1, dropped);
+    end
+    drop_case("a drop on each bank pair", errors);
+
+    errors = bench_errors;
+    drop_beside_clear(1, 0, dropped);
+    drop_beside_clear(2, 1, dropped);
+    drop_beside_clear(3, 0, dropped);
+    drop_beside_clear(0, 1, dropped);
+    drop_case("a drop in the clear's cycle and in the cycle before", errors);
+
+    errors = bench_errors;
+    drops_in_one_cycle(4'b0011, 1'b1, dropped);
+    drops_in_one_cycle(4'b1110, 1'b1, dropped);
+    drops_in_one_cycle(4'b1111, 1'b0, dropped);
+    drop_case("drops on several pairs in one cycle", errors);
+
+    // the flag stays set through the drain
+    errors = bench_errors;
+    drop_drain(180, first, last, written, dropped, "drain of the full pairs");
+    direct_status(status);
+    drop_flag_expect(status, 1'b1, "after the drain");
+    drop_case("drain of the full pairs", errors);
+
+    errors = bench_errors;
+    drop_flag_axi_reset();
+    drop_case("AXI reset in traffic", errors);
+
+    errors = bench_errors;
+    drop_flag_mbist(1'b0);
+    drop_case("MBIST session", errors);
+
+    errors = bench_errors;
+    drop_flag_core_reset();
+    drop_case("core reset in traffic", errors);
+
+    // one more drop with count_enable at 0, then a clear during a session
+    errors = bench_errors;
+    dropped.delete();
+    drop_fill(4'b0100, 184, first, last, written);
+    direct_control_write(32'h0, -1, acting);
+    direct_cycles(4);
+    drop_on_pair(2, 1'b1, dropped);
+    direct_control_write(32'h1, -1, acting);
+    drop_drain(184, first, last, written, dropped, "drain of pair 2");
+    drop_flag_mbist(1'b1);
+    drop_case("drop with count_enable at 0, and a clear during an MBIST session", errors);
+    $display("defer_drop: %0d cycles", direct_cycle);
+  endtask
+
+  task automatic test_defer_drop();
+    int errors;
+    errors = bench_errors;
+    direct_power_on();
+    drop_case("flag at 0 out of reset", errors);
+    defer_drop_cases();
   endtask
 
   // watchdog
@@ -3713,6 +4114,7 @@
       "axi":        test_axi();
       "mbist":      test_mbist();
       "redefer":    test_redefer();
+      "defer_drop": test_defer_drop();
       "random":     test_random();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
