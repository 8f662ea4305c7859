diff -ru a/rtl/bellatrix_iq.sv b/rtl/bellatrix_iq.sv
--- a/rtl/bellatrix_iq.sv
+++ b/rtl/bellatrix_iq.sv
@@ -196,6 +196,7 @@
   logic [PORTS-1:0]        drain_active;
   logic [PORTS-1:0]        slice_idle;
   logic [PORTS-1:0]        defer_event;
+  logic [PORTS-1:0]        defer_drop;
   logic [PORTS-1:0][5:0]   bank_fail;
   logic [PORTS-1:0][1:0]   payload_fail;
 
@@ -241,6 +242,7 @@
       .drain_active       (drain_active[p]),
       .slice_idle         (slice_idle[p]),
       .defer_event        (defer_event[p]),
+      .defer_drop         (defer_drop[p]),
       .bank_fail          (bank_fail[p]),
       .payload_fail       (payload_fail[p])
     );
@@ -300,6 +302,7 @@
     .block_empty      (block_empty),
     .issue_event      (issue_valid),
     .defer_event      (defer_event),
+    .defer_drop       (defer_drop),
     .violation_event  (violation_event),
     .restore_event    (restore_apply),
     .macro_fail       (macro_fail),
diff -ru a/rtl/biq_bank_pair.sv b/rtl/biq_bank_pair.sv
--- a/rtl/biq_bank_pair.sv
+++ b/rtl/biq_bank_pair.sv
@@ -42,6 +42,7 @@
   output logic                   pair_empty,
   output logic                   drain_active,
   output logic                   defer_event,
+  output logic                   defer_drop,
   output logic [5:0]             bank_fail
 );
 
@@ -89,6 +90,7 @@
   assign full       = ahead(tail_now, head) == (SLOT_W + 1)'(SLOTS);
   assign write_now  = defer_valid & ~reset & ~full;
   assign write_ckpt = defer_word[FW_CKPT];
+  assign defer_drop = defer_valid & ~reset & full;
 
   // head slot: cleared if it lies before the mark of its checkpoint
   logic                   not_empty;
diff -ru a/rtl/biq_control.sv b/rtl/biq_control.sv
--- a/rtl/biq_control.sv
+++ b/rtl/biq_control.sv
@@ -37,6 +37,7 @@
   input  logic                   block_empty,
   input  logic [PORTS-1:0]       issue_event,
   input  logic [PORTS-1:0]       defer_event,
+  input  logic [PORTS-1:0]       defer_drop,
   input  logic [LANES-1:0]       violation_event,
   input  logic [CHECKPOINTS-1:0] restore_event,
   input  logic [MACROS-1:0]      macro_fail,
@@ -122,6 +123,7 @@
     .block_empty      (block_empty),
     .issue_event      (issue_event),
     .defer_event      (defer_event),
+    .defer_drop       (defer_drop),
     .violation_event  (violation_event),
     .restore_event    (restore_event),
     .defer_disable    (defer_disable),
diff -ru a/rtl/biq_regs.sv b/rtl/biq_regs.sv
--- a/rtl/biq_regs.sv
+++ b/rtl/biq_regs.sv
@@ -31,6 +31,7 @@
   input  logic                   block_empty,
   input  logic [PORTS-1:0]       issue_event,
   input  logic [PORTS-1:0]       defer_event,
+  input  logic [PORTS-1:0]       defer_drop,
   input  logic [LANES-1:0]       violation_event,
   input  logic [CHECKPOINTS-1:0] restore_event,
 
@@ -155,6 +156,21 @@
     end
   end
 
+  // Dropped deferrals. The flag is kept as three sticky bits, one for ports
+  // 0 and 1 and one each for ports 2 and 3, so that each bit can sit beside
+  // its bank pairs. A clear or a core reset reaches them one cycle late, from
+  // clear_pending, and a drop in that cycle wins over the clear.
+  logic       clear_pending;
+  logic [2:0] drop_seen;
+  logic [2:0] drop_now;
+
+  assign drop_now = {defer_drop[3], defer_drop[2], defer_drop[1] | defer_drop[0]};
+
+  always_ff @(posedge clk) begin
+    clear_pending <= !rst_n || counter_clear;
+    drop_seen <= drop_now | (drop_seen & ~{3{clear_pending}});
+  end
+
   // read decode
   always_comb begin
     address_mapped = 1'b1;
@@ -162,7 +178,7 @@
     case (request_address)
       ADDR_ID:            read_data = {ID_CODE, 8'(ENTRIES)};
       ADDR_CONTROL:       read_data = {30'b0, defer_disable, count_enable};
-      ADDR_STATUS:        read_data = {19'b0, mbist_busy, drain_active, pair_empty, queue_empty};
+      ADDR_STATUS:        read_data = {18'b0, |drop_seen, mbist_busy, drain_active, pair_empty, queue_empty};
       ADDR_ISSUE_COUNT:   read_data = issue_count;
       ADDR_DEFER_COUNT:   read_data = defer_count;
       ADDR_VIOLATION:     read_data = violation_count;
diff -ru a/rtl/biq_slice.sv b/rtl/biq_slice.sv
--- a/rtl/biq_slice.sv
+++ b/rtl/biq_slice.sv
@@ -56,6 +56,7 @@
   output logic                              drain_active,
   output logic                              slice_idle,
   output logic                              defer_event,
+  output logic                              defer_drop,
   output logic [5:0]                        bank_fail,
   output logic [1:0]                        payload_fail
 );
@@ -285,6 +286,7 @@
     .pair_empty        (pair_empty_now),
     .drain_active      (drain_active),
     .defer_event       (defer_event),
+    .defer_drop        (defer_drop),
     .bank_fail         (bank_fail)
   );
 
