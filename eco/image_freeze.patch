--- a/rtl/amorgos_fme.sv
+++ b/rtl/amorgos_fme.sv
@@ -232,6 +232,8 @@
   logic [31:0] read_data;
   logic        clear_busy;
   logic [63:0] drop_counts;
+  logic        eye_freeze;
+  logic        eye_frozen;
 
   fme_eye u_eye (
     .clk            (clk),
@@ -242,11 +244,13 @@
     .update_voltage (update_voltage),
     .clear_command  (clear_command),
     .stat_clear     (stat_clear),
+    .freeze         (eye_freeze),
     .read_request   (read_request),
     .read_index     (read_index),
     .read_done      (read_done),
     .read_data      (read_data),
     .clear_busy     (clear_busy),
+    .frozen         (eye_frozen),
     .drop_counts    (drop_counts)
   );
 
@@ -317,9 +321,11 @@
     .counter_clear        (counter_clear),
     .clear_command        (clear_command),
     .stat_clear           (stat_clear),
+    .eye_freeze           (eye_freeze),
     .framed               (framed),
     .apply_pending        (apply_pending),
     .clear_busy           (clear_busy),
+    .eye_frozen           (eye_frozen),
     .codeword_event       (codeword_event),
     .uncorrectable_event  (uncorrectable_event),
     .frame_error_event    (frame_error_event),
--- a/rtl/fme_eye.sv
+++ b/rtl/fme_eye.sv
@@ -10,6 +10,7 @@
 
   input  logic        clear_command,
   input  logic        stat_clear,
+  input  logic        freeze,
 
   input  logic        read_request,
   input  logic [10:0] read_index,
@@ -17,6 +18,7 @@
   output logic [31:0] read_data,
 
   output logic        clear_busy,
+  output logic        frozen,
   output logic [63:0] drop_counts
 );
 
@@ -119,6 +121,7 @@
   logic [7:0]  ram_address [4];
   logic [63:0] ram_write_data [4];
   logic [63:0] ram_read_data [4];
+  logic [3:0]  tile_empty;
 
   fme_eye_tile #(.QUARTER(2'd0)) u_tile0 (
     .clk              (clk),
@@ -128,6 +131,7 @@
     .update_quarter   (update_quarter),
     .arrival_entry    (arrival_entry),
     .stat_clear       (stat_clear),
+    .freeze           (freeze),
     .drop_count       (drop_counts[15:0]),
     .hold             (clear_busy),
     .sweep_active     (sweep_active),
@@ -136,6 +140,7 @@
     .read_location    (read_index[8:0]),
     .read_issue       (read_issue[0]),
     .in_flight        (in_flight[0]),
+    .empty            (tile_empty[0]),
     .read_valid       (read_valid[0]),
     .read_word        (read_word[0]),
     .gate_enable      (gate_enable[0]),
@@ -154,6 +159,7 @@
     .update_quarter   (update_quarter),
     .arrival_entry    (arrival_entry),
     .stat_clear       (stat_clear),
+    .freeze           (freeze),
     .drop_count       (drop_counts[31:16]),
     .hold             (clear_busy),
     .sweep_active     (sweep_active),
@@ -162,6 +168,7 @@
     .read_location    (read_index[8:0]),
     .read_issue       (read_issue[1]),
     .in_flight        (in_flight[1]),
+    .empty            (tile_empty[1]),
     .read_valid       (read_valid[1]),
     .read_word        (read_word[1]),
     .gate_enable      (gate_enable[1]),
@@ -180,6 +187,7 @@
     .update_quarter   (update_quarter),
     .arrival_entry    (arrival_entry),
     .stat_clear       (stat_clear),
+    .freeze           (freeze),
     .drop_count       (drop_counts[47:32]),
     .hold             (clear_busy),
     .sweep_active     (sweep_active),
@@ -188,6 +196,7 @@
     .read_location    (read_index[8:0]),
     .read_issue       (read_issue[2]),
     .in_flight        (in_flight[2]),
+    .empty            (tile_empty[2]),
     .read_valid       (read_valid[2]),
     .read_word        (read_word[2]),
     .gate_enable      (gate_enable[2]),
@@ -206,6 +215,7 @@
     .update_quarter   (update_quarter),
     .arrival_entry    (arrival_entry),
     .stat_clear       (stat_clear),
+    .freeze           (freeze),
     .drop_count       (drop_counts[63:48]),
     .hold             (clear_busy),
     .sweep_active     (sweep_active),
@@ -214,6 +224,7 @@
     .read_location    (read_index[8:0]),
     .read_issue       (read_issue[3]),
     .in_flight        (in_flight[3]),
+    .empty            (tile_empty[3]),
     .read_valid       (read_valid[3]),
     .read_word        (read_word[3]),
     .gate_enable      (gate_enable[3]),
@@ -224,6 +235,10 @@
     .ram_read_data    (ram_read_data[3])
   );
 
+  // FREEZE
+  // clear_busy covers a sweep that is pending as well as one that runs.
+  assign frozen = freeze && !clear_busy && (tile_empty == 4'hF);
+
   // CLOCK GATES
   fme_clock_gate u_gate0 (
     .clk         (clk),
--- a/rtl/fme_eye_tile.sv
+++ b/rtl/fme_eye_tile.sv
@@ -11,6 +11,7 @@
   input  logic [19:0] update_quarter,      // phase[5:4] of each UI
   input  logic [99:0] arrival_entry,       // {phase[3:0], voltage} of each UI, one cycle later
   input  logic        stat_clear,
+  input  logic        freeze,
   output logic [15:0] drop_count,
 
   // port control
@@ -21,6 +22,7 @@
   input  logic [8:0]  read_location,       // {word address, half}
   output logic        read_issue,
   output logic        in_flight,
+  output logic        empty,               // nothing past the freeze gate
   output logic        read_valid,
   output logic [31:0] read_word,
   output logic        gate_enable,
@@ -80,10 +82,15 @@
   logic [3:0] arrival_rank [1:9];
   logic [3:0] arrival_total;
 
+  // The freeze gate stands at these registers, so that every UI that has
+  // passed it still reaches the queue.
   always_ff @(posedge clk) begin
     if (reset) begin
       arrival_valid <= 10'd0;
       arrival_total <= 4'd0;
+    end else if (freeze) begin
+      arrival_valid <= 10'd0;
+      arrival_total <= 4'd0;
     end else begin
       arrival_valid <= hit;
       arrival_total <= total_next;
@@ -309,6 +316,7 @@
   assign read_valid = s2_valid && !write_slot;
   assign read_word = (s2_lane[3] || s2_lane[2]) ? word[63:32] : word[31:0];
   assign in_flight = s1_valid || s2_valid;
+  assign empty = (arrival_total == 4'd0) && (count == 5'd0) && !(s1_valid && s1_update) && !write_slot;
   assign gate_enable = (count != 5'd0) || s1_valid || s2_valid || hold || read_pending || reset;
 
 endmodule
--- a/rtl/fme_regs.sv
+++ b/rtl/fme_regs.sv
@@ -25,11 +25,13 @@
   output logic         counter_clear,
   output logic         clear_command,
   output logic         stat_clear,
+  output logic         eye_freeze,
 
   // status, events and counters
   input  logic         framed,
   input  logic         apply_pending,
   input  logic         clear_busy,
+  input  logic         eye_frozen,
   input  logic         codeword_event,
   input  logic         uncorrectable_event,
   input  logic         frame_error_event,
@@ -153,6 +155,14 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
+      eye_freeze <= 1'b0;
+    end else if (write_ctrl) begin
+      eye_freeze <= request_wdata[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       stage_phase_centre <= 18'd0;
       stage_voltage_centre <= 18'd0;
       stage_width <= 18'd0;
@@ -295,11 +305,11 @@
     case (word[5:0])
       6'd0: register_value = ID_VALUE;
       6'd1: begin
-        register_value = {21'd0, instance_number, 7'd0, enable};
+        register_value = {21'd0, instance_number, 6'd0, eye_freeze, enable};
         register_writable = 1'b1;
       end
       6'd2: register_writable = 1'b1;
-      6'd3: register_value = {29'd0, clear_busy, apply_pending, framed};
+      6'd3: register_value = {28'd0, eye_frozen, clear_busy, apply_pending, framed};
       6'd4: register_value = codewords;
       6'd5: register_value = uncorrectable;
       6'd6: register_value = {16'd0, frame_errors};
