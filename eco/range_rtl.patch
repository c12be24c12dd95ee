diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-27 04:27:47.186263740 +0000
+++ b/design.json	2026-12-27 04:27:47.196316636 +0000
@@ -20,10 +20,12 @@
     "rtl/log2_level.sv",
     "rtl/window_sum.sv",
     "rtl/tilt_fit.sv",
+    "rtl/loop_range.sv",
     "rtl/level_pi.sv",
     "rtl/alarm_hist.sv",
     "rtl/dlm_back.sv",
     "rtl/reg_port.sv",
+    "rtl/csr_range.sv",
     "rtl/csr.sv",
     "rtl/amble_dlm.sv"
   ],
diff -ruN a/rtl/alarm_hist.sv b/rtl/alarm_hist.sv
--- a/rtl/alarm_hist.sv	2026-12-27 04:27:47.184012134 +0000
+++ b/rtl/alarm_hist.sv	2026-12-27 04:27:47.196668836 +0000
@@ -28,6 +28,7 @@
   output logic              hist_read_ack,
 
   output logic              busy,
+  output logic [2:0]        state,
   output logic              event_alarm,
   output logic [63:0]       alarm_set,
 
@@ -50,7 +51,6 @@
   logic        clear_start_seen;
 
   // deviation from the fitted line
-  logic [2:0]  state;
   logic [2:0]  step;
   logic [5:0]  window;
   logic [15:0] window_level;
diff -ruN a/rtl/amble_dlm.sv b/rtl/amble_dlm.sv
--- a/rtl/amble_dlm.sv	2026-12-27 04:27:47.184348213 +0000
+++ b/rtl/amble_dlm.sv	2026-12-27 04:27:47.196929253 +0000
@@ -141,6 +141,10 @@
   logic [31:0]        loop_gains;
   logic [9:0]         gain_init;
   logic [7:0]         tilt_init;
+  logic [9:0]         gain_min;
+  logic [9:0]         gain_max;
+  logic [7:0]         tilt_min;
+  logic [7:0]         tilt_max;
   logic [15:0]        alarm_limit;
   logic [3:0]         hist_shift;
   logic               hist_clear_start;
@@ -150,10 +154,18 @@
   logic [23:0]        fit_slope;
   logic               fit_valid;
   logic               back_busy;
+  // unit registers behind back_busy, named to sort after them
+  logic [2:0]         unit_sum_state;
+  logic [3:0]         unit_log2_tokens;
+  logic               unit_log2_done;
+  logic [2:0]         unit_fit_state;
+  logic [1:0]         unit_loop_state;
+  logic [2:0]         unit_alarm_state;
   logic               event_dwell;
   logic               event_table;
   logic               event_fit_invalid;
   logic               event_alarm;
+  logic               event_range;
   logic [63:0]        alarm_set;
   logic               hist_read_req;
   logic [7:0]         hist_read_word;
@@ -319,6 +331,10 @@
     .loop_gains          (loop_gains),
     .gain_init           (gain_init),
     .tilt_init           (tilt_init),
+    .gain_min            (gain_min),
+    .gain_max            (gain_max),
+    .tilt_min            (tilt_min),
+    .tilt_max            (tilt_max),
     .alarm_limit         (alarm_limit),
     .hist_shift          (hist_shift),
     .hist_clear_start    (hist_clear_start),
@@ -328,10 +344,17 @@
     .fit_slope           (fit_slope),
     .fit_valid           (fit_valid),
     .back_busy           (back_busy),
+    .unit_sum_state      (unit_sum_state),
+    .unit_log2_tokens    (unit_log2_tokens),
+    .levels_done         (unit_log2_done),
+    .unit_fit_state      (unit_fit_state),
+    .unit_loop_state     (unit_loop_state),
+    .unit_alarm_state    (unit_alarm_state),
     .event_dwell         (event_dwell),
     .event_table         (event_table),
     .event_fit_invalid   (event_fit_invalid),
     .event_alarm         (event_alarm),
+    .event_range         (event_range),
     .alarm_set           (alarm_set),
     .hist_read_req       (hist_read_req),
     .hist_read_word      (hist_read_word),
@@ -417,6 +440,10 @@
     .loop_gains         (loop_gains),
     .gain_init          (gain_init),
     .tilt_init          (tilt_init),
+    .gain_min           (gain_min),
+    .gain_max           (gain_max),
+    .tilt_min           (tilt_min),
+    .tilt_max           (tilt_max),
     .alarm_limit        (alarm_limit),
     .hist_shift         (hist_shift),
     .hist_clear_start   (hist_clear_start),
@@ -426,11 +453,18 @@
     .fit_slope          (fit_slope),
     .fit_valid          (fit_valid),
     .back_busy          (back_busy),
+    .unit_sum_state     (unit_sum_state),
+    .unit_log2_tokens   (unit_log2_tokens),
+    .unit_log2_done     (unit_log2_done),
+    .unit_fit_state     (unit_fit_state),
+    .unit_loop_state    (unit_loop_state),
+    .unit_alarm_state   (unit_alarm_state),
     .back_clock_request (back_request_south),
     .event_dwell        (event_dwell),
     .event_table        (event_table),
     .event_fit_invalid  (event_fit_invalid),
     .event_alarm        (event_alarm),
+    .event_range        (event_range),
     .alarm_set          (alarm_set),
     .hist_read_req      (hist_read_req),
     .hist_read_word     (hist_read_word),
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-27 04:27:47.184541155 +0000
+++ b/rtl/csr.sv	2026-12-27 04:27:47.197241188 +0000
@@ -42,6 +42,10 @@
   output logic [31:0]        loop_gains,
   output logic [9:0]         gain_init,
   output logic [7:0]         tilt_init,
+  output logic [9:0]         gain_min,
+  output logic [9:0]         gain_max,
+  output logic [7:0]         tilt_min,
+  output logic [7:0]         tilt_max,
   output logic [15:0]        alarm_limit,
   output logic [3:0]         hist_shift,
   output logic               hist_clear_start,
@@ -52,11 +56,18 @@
   input  logic [23:0]        fit_slope,
   input  logic               fit_valid,
   input  logic               back_busy,
+  input  logic [2:0]         unit_sum_state,
+  input  logic [3:0]         unit_log2_tokens,
+  input  logic               unit_log2_done,
+  input  logic [2:0]         unit_fit_state,
+  input  logic [1:0]         unit_loop_state,
+  input  logic [2:0]         unit_alarm_state,
   input  logic               back_clock_request,
   input  logic               event_dwell,
   input  logic               event_table,
   input  logic               event_fit_invalid,
   input  logic               event_alarm,
+  input  logic               event_range,
   input  logic [63:0]        alarm_set,
 
   output logic               hist_read_req,
@@ -382,6 +393,8 @@
   logic [63:0] alarm_new;
   logic [31:0] alarm0_clear;
   logic [31:0] alarm1_clear;
+  logic        irq_next;
+  logic        irq_d;
 
   assign status_set = {event_drop_q, event_abandon_q, event_spacing_q, event_fit_invalid_q,
                        event_table_q, event_alarm_q, event_dwell_q};
@@ -391,6 +404,7 @@
   assign alarm_new = event_alarm ? alarm_set : 64'd0;
   assign alarm0_clear = (write_strobe && access_address == ADDRESS_ALARM0) ? access_write_data : 32'd0;
   assign alarm1_clear = (write_strobe && access_address == ADDRESS_ALARM1) ? access_write_data : 32'd0;
+  assign irq_next = |(status_next & irq_enable);
 
   always_ff @(posedge clk_control or negedge rst_n) begin
     if (!rst_n) begin
@@ -402,7 +416,7 @@
       status <= status_next;
       alarm0 <= (alarm0 & ~alarm0_clear) | alarm_new[31:0];
       alarm1 <= (alarm1 & ~alarm1_clear) | alarm_new[63:32];
-      irq <= |(status_next & irq_enable);
+      irq <= irq_d;
     end
   end
 
@@ -534,110 +548,143 @@
 
   assign hist_blocked = hist_clear_busy | hist_clear_requested;
 
-  always_ff @(posedge clk_control or negedge rst_n) begin
-    if (!rst_n) begin
-      state <= STATE_IDLE;
-      access_ack <= 1'b0;
-      coef_write_req <= 1'b0;
-      hist_read_req <= 1'b0;
-      hist_high <= 32'd0;
-      request_lost <= 1'b0;
-    end else begin
-      if (state == STATE_IDLE) begin
-        request_lost <= 1'b0;
-      end else if (!access_request) begin
-        request_lost <= 1'b1;
-      end
+  state_t      state_next;
+  logic [2:0]  state_d;
+  logic        access_ack_next;
+  logic        access_ack_d;
+  logic        coef_write_req_next;
+  logic        hist_read_req_next;
+  logic [31:0] hist_high_next;
+  logic        request_lost_next;
+
+  always_comb begin
+    state_next = state;
+    access_ack_next = access_ack;
+    coef_write_req_next = coef_write_req;
+    hist_read_req_next = hist_read_req;
+    hist_high_next = hist_high;
+    request_lost_next = request_lost;
+
+    if (state == STATE_IDLE) begin
+      request_lost_next = 1'b0;
+    end else if (!access_request) begin
+      request_lost_next = 1'b1;
+    end
 
-      case (state)
-        STATE_IDLE: begin
-          if (access_ack && !access_request) begin
-            access_ack <= 1'b0;
-          end else if (new_access) begin
-            if (access_write) begin
-              if (coef_access) begin
-                coef_write_req <= 1'b1;
-                state <= STATE_COEF_WAIT;
-              end else if (blocked) begin
-                state <= STATE_HOLD;
-              end else begin
-                state <= STATE_COMMIT;
-              end
-            end else if (hist_low_access) begin
-              if (hist_blocked) begin
-                state <= STATE_HIST_HOLD;
-              end else begin
-                hist_read_req <= 1'b1;
-                state <= STATE_HIST_WAIT;
-              end
+    case (state)
+      STATE_IDLE: begin
+        if (access_ack && !access_request) begin
+          access_ack_next = 1'b0;
+        end else if (new_access) begin
+          if (access_write) begin
+            if (coef_access) begin
+              coef_write_req_next = 1'b1;
+              state_next = STATE_COEF_WAIT;
+            end else if (blocked) begin
+              state_next = STATE_HOLD;
+            end else begin
+              state_next = STATE_COMMIT;
+            end
+          end else if (hist_low_access) begin
+            if (hist_blocked) begin
+              state_next = STATE_HIST_HOLD;
             end else begin
-              state <= STATE_READ;
+              hist_read_req_next = 1'b1;
+              state_next = STATE_HIST_WAIT;
             end
+          end else begin
+            state_next = STATE_READ;
           end
         end
+      end
 
-        // a request that drops here was taken away by a register-port reset
-        STATE_HOLD: begin
-          if (!access_request) begin
-            state <= STATE_IDLE;
-          end else if (!blocked) begin
-            state <= STATE_COMMIT;
-          end
+      // a request that drops here was taken away by a register-port reset
+      STATE_HOLD: begin
+        if (!access_request) begin
+          state_next = STATE_IDLE;
+        end else if (!blocked) begin
+          state_next = STATE_COMMIT;
         end
+      end
 
-        STATE_COMMIT: begin
-          if (blocked) begin
-            state <= STATE_HOLD;
-          end else begin
-            access_ack <= answer;
-            state <= STATE_IDLE;
-          end
+      STATE_COMMIT: begin
+        if (blocked) begin
+          state_next = STATE_HOLD;
+        end else begin
+          access_ack_next = answer;
+          state_next = STATE_IDLE;
         end
+      end
 
-        STATE_COEF_WAIT: begin
-          if (coef_write_ack) begin
-            coef_write_req <= 1'b0;
-            access_ack <= answer;
-            state <= STATE_IDLE;
-          end
+      STATE_COEF_WAIT: begin
+        if (coef_write_ack) begin
+          coef_write_req_next = 1'b0;
+          access_ack_next = answer;
+          state_next = STATE_IDLE;
         end
+      end
 
-        STATE_HIST_HOLD: begin
-          if (!access_request) begin
-            state <= STATE_IDLE;
-          end else if (!hist_blocked) begin
-            hist_read_req <= 1'b1;
-            state <= STATE_HIST_WAIT;
-          end
+      STATE_HIST_HOLD: begin
+        if (!access_request) begin
+          state_next = STATE_IDLE;
+        end else if (!hist_blocked) begin
+          hist_read_req_next = 1'b1;
+          state_next = STATE_HIST_WAIT;
         end
+      end
 
-        STATE_HIST_WAIT: begin
-          if (hist_read_ack) begin
-            hist_read_req <= 1'b0;
-            hist_high <= hist_read_data[63:32];
-            access_ack <= answer;
-            state <= STATE_IDLE;
-          end
+      STATE_HIST_WAIT: begin
+        if (hist_read_ack) begin
+          hist_read_req_next = 1'b0;
+          hist_high_next = hist_read_data[63:32];
+          access_ack_next = answer;
+          state_next = STATE_IDLE;
         end
+      end
 
-        STATE_READ: begin
-          access_ack <= answer;
-          state <= STATE_IDLE;
-        end
+      STATE_READ: begin
+        access_ack_next = answer;
+        state_next = STATE_IDLE;
+      end
 
-        default: state <= STATE_IDLE;
-      endcase
+      default: state_next = STATE_IDLE;
+    endcase
+  end
+
+  always_ff @(posedge clk_control or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= STATE_IDLE;
+      access_ack <= 1'b0;
+      coef_write_req <= 1'b0;
+      hist_read_req <= 1'b0;
+      hist_high <= 32'd0;
+      request_lost <= 1'b0;
+    end else begin
+      state <= state_t'(state_d);
+      access_ack <= access_ack_d;
+      coef_write_req <= coef_write_req_next;
+      hist_read_req <= hist_read_req_next;
+      hist_high <= hist_high_next;
+      request_lost <= request_lost_next;
     end
   end
 
   // transferred data, held by the handshake
-  always_ff @(posedge clk_control) begin
+  logic [31:0] access_read_data_next;
+  logic [31:0] access_read_data_d;
+
+  always_comb begin
+    access_read_data_next = access_read_data;
     if (state == STATE_READ) begin
-      access_read_data <= read_value;
+      access_read_data_next = read_value;
     end
     if (state == STATE_HIST_WAIT && hist_read_ack) begin
-      access_read_data <= hist_read_data[31:0];
+      access_read_data_next = hist_read_data[31:0];
     end
+  end
+
+  always_ff @(posedge clk_control) begin
+    access_read_data <= access_read_data_d;
     if (state == STATE_IDLE && new_access && access_write && coef_access) begin
       coef_write_address <= access_address[7:0];
       coef_high <= access_write_data;
@@ -672,4 +719,39 @@
     end
   end
 
+  // equalizer code range
+  csr_range u_range (
+    .clk_free              (clk_free),
+    .clk_control           (clk_control),
+    .clk_bank              (clk_bank),
+    .test_enable           (test_enable),
+    .rst_n                 (rst_n),
+    .state                 (state),
+    .access_request        (access_request),
+    .access_ack            (access_ack),
+    .access_write          (access_write),
+    .access_address        (access_address),
+    .access_write_data     (access_write_data),
+    .dwell_pending         (dwell_pending),
+    .unit_sum_state        (unit_sum_state),
+    .unit_log2_tokens      (unit_log2_tokens),
+    .unit_log2_done        (unit_log2_done),
+    .unit_fit_state        (unit_fit_state),
+    .unit_loop_state       (unit_loop_state),
+    .unit_alarm_state      (unit_alarm_state),
+    .event_range           (event_range),
+    .state_next            (state_next),
+    .state_d               (state_d),
+    .access_ack_next       (access_ack_next),
+    .access_ack_d          (access_ack_d),
+    .access_read_data_next (access_read_data_next),
+    .access_read_data_d    (access_read_data_d),
+    .irq_next              (irq_next),
+    .irq_d                 (irq_d),
+    .gain_min              (gain_min),
+    .gain_max              (gain_max),
+    .tilt_min              (tilt_min),
+    .tilt_max              (tilt_max)
+  );
+
 endmodule
diff -ruN a/rtl/csr_range.sv b/rtl/csr_range.sv
--- a/rtl/csr_range.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/csr_range.sv	2026-12-27 04:27:47.197624986 +0000
@@ -0,0 +1,174 @@
+module csr_range (
+  input  logic        clk_free,
+  input  logic        clk_control,
+  input  logic        clk_bank,
+  input  logic        test_enable,
+  input  logic        rst_n,
+
+  input  logic [2:0]  state,
+  input  logic        access_request,
+  input  logic        access_ack,
+  input  logic        access_write,
+  input  logic [11:0] access_address,
+  // the range fields leave the top bits of each half unused
+  // verilator lint_off UNUSEDSIGNAL
+  input  logic [31:0] access_write_data,
+  // verilator lint_on UNUSEDSIGNAL
+
+  input  logic        dwell_pending,
+  input  logic [2:0]  unit_sum_state,
+  input  logic [3:0]  unit_log2_tokens,
+  input  logic        unit_log2_done,
+  input  logic [2:0]  unit_fit_state,
+  input  logic [1:0]  unit_loop_state,
+  input  logic [2:0]  unit_alarm_state,
+  input  logic        event_range,
+
+  input  logic [2:0]  state_next,
+  output logic [2:0]  state_d,
+  input  logic        access_ack_next,
+  output logic        access_ack_d,
+  input  logic [31:0] access_read_data_next,
+  output logic [31:0] access_read_data_d,
+  input  logic        irq_next,
+  output logic        irq_d,
+
+  output logic [9:0]  gain_min,
+  output logic [9:0]  gain_max,
+  output logic [7:0]  tilt_min,
+  output logic [7:0]  tilt_max
+);
+
+  localparam logic [11:0] ADDRESS_STATUS     = 12'h004;
+  localparam logic [11:0] ADDRESS_IRQ_EN     = 12'h005;
+  localparam logic [11:0] ADDRESS_GAIN_RANGE = 12'h017;
+  localparam logic [11:0] ADDRESS_TILT_RANGE = 12'h018;
+
+  // access states of csr
+  localparam logic [2:0] STATE_IDLE   = 3'd0;
+  localparam logic [2:0] STATE_HOLD   = 3'd1;
+  localparam logic [2:0] STATE_COMMIT = 3'd2;
+  localparam logic [2:0] STATE_READ   = 3'd6;
+
+  // dwell end in flight
+  // registers behind dwell_pending | back_busy, each unit idle at state zero
+  logic dwell_busy;
+
+  assign dwell_busy = dwell_pending | (unit_sum_state != '0) | (|unit_log2_tokens) | unit_log2_done
+                    | (unit_fit_state != '0) | (unit_loop_state != '0) | (unit_alarm_state != '0);
+
+  // write hold-off
+  logic gain_access;
+  logic tilt_access;
+  logic range_blocked;
+  logic range_hold;
+
+  assign gain_access = (access_address == ADDRESS_GAIN_RANGE);
+  assign tilt_access = (access_address == ADDRESS_TILT_RANGE);
+  assign range_blocked = (gain_access | tilt_access) & dwell_busy;
+
+  assign range_hold = range_blocked & (((state == STATE_IDLE) & access_request & ~access_ack & access_write)
+                                     | ((state == STATE_HOLD) & access_request)
+                                     | (state == STATE_COMMIT));
+
+  assign state_d = range_hold ? STATE_HOLD : state_next;
+  assign access_ack_d = ((state == STATE_COMMIT) & range_blocked) ? access_ack : access_ack_next;
+
+  // range registers
+  logic gain_write;
+  logic tilt_write;
+  logic clk_gain_range;
+  logic clk_tilt_range;
+
+  assign gain_write = (state == STATE_COMMIT) & gain_access & ~dwell_busy;
+  assign tilt_write = (state == STATE_COMMIT) & tilt_access & ~dwell_busy;
+
+  clock_gate u_gate_gain (
+    .clk         (clk_free),
+    .enable      (gain_write),
+    .test_enable (test_enable),
+    .clk_gated   (clk_gain_range)
+  );
+
+  clock_gate u_gate_tilt (
+    .clk         (clk_free),
+    .enable      (tilt_write),
+    .test_enable (test_enable),
+    .clk_gated   (clk_tilt_range)
+  );
+
+  always_ff @(posedge clk_gain_range or negedge rst_n) begin
+    if (!rst_n) begin
+      gain_min <= 10'd0;
+      gain_max <= 10'd1023;
+    end else begin
+      gain_min <= access_write_data[9:0];
+      gain_max <= access_write_data[25:16];
+    end
+  end
+
+  always_ff @(posedge clk_tilt_range or negedge rst_n) begin
+    if (!rst_n) begin
+      tilt_min <= 8'd0;
+      tilt_max <= 8'd255;
+    end else begin
+      tilt_min <= access_write_data[7:0];
+      tilt_max <= access_write_data[23:16];
+    end
+  end
+
+  // range event, status and interrupt enable
+  logic event_range_q;
+  logic status_range;
+  logic status_range_clear;
+  logic status_range_next;
+  logic irq_enable_range;
+
+  always_ff @(posedge clk_free or negedge rst_n) begin
+    if (!rst_n) begin
+      event_range_q <= 1'b0;
+    end else begin
+      event_range_q <= event_range;
+    end
+  end
+
+  assign status_range_clear = (state == STATE_COMMIT) & (access_address == ADDRESS_STATUS) & access_write_data[7];
+  assign status_range_next = (status_range & ~status_range_clear) | event_range_q;
+
+  always_ff @(posedge clk_control or negedge rst_n) begin
+    if (!rst_n) begin
+      status_range <= 1'b0;
+    end else begin
+      status_range <= status_range_next;
+    end
+  end
+
+  always_ff @(posedge clk_bank or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_enable_range <= 1'b0;
+    end else if ((state == STATE_COMMIT) && (access_address == ADDRESS_IRQ_EN)) begin
+      irq_enable_range <= access_write_data[7];
+    end
+  end
+
+  assign irq_d = irq_next | (status_range_next & irq_enable_range);
+
+  // read data
+  logic [31:0] range_read;
+
+  always_comb begin
+    range_read = '0;
+    if (state == STATE_READ) begin
+      case (access_address)
+        ADDRESS_STATUS: range_read[7] = status_range;
+        ADDRESS_IRQ_EN: range_read[7] = irq_enable_range;
+        ADDRESS_GAIN_RANGE: range_read = {6'd0, gain_max, 6'd0, gain_min};
+        ADDRESS_TILT_RANGE: range_read = {8'd0, tilt_max, 8'd0, tilt_min};
+        default: ;
+      endcase
+    end
+  end
+
+  assign access_read_data_d = access_read_data_next | range_read;
+
+endmodule
diff -ruN a/rtl/dlm_back.sv b/rtl/dlm_back.sv
--- a/rtl/dlm_back.sv	2026-12-27 04:27:47.184593833 +0000
+++ b/rtl/dlm_back.sv	2026-12-27 04:27:47.197922253 +0000
@@ -24,6 +24,10 @@
   input  logic [31:0]       loop_gains,
   input  logic [9:0]        gain_init,
   input  logic [7:0]        tilt_init,
+  input  logic [9:0]        gain_min,
+  input  logic [9:0]        gain_max,
+  input  logic [7:0]        tilt_min,
+  input  logic [7:0]        tilt_max,
   input  logic [15:0]       alarm_limit,
   input  logic [3:0]        hist_shift,
   input  logic              hist_clear_start,
@@ -34,11 +38,21 @@
   output logic [23:0]       fit_slope,
   output logic              fit_valid,
   output logic              back_busy,
+  // Synthesis names each flop after the first-sorting name on its output net.
+  // These names sort after the unit registers they carry, so the flops keep
+  // their names from the released netlist.
+  output logic [2:0]        unit_sum_state,
+  output logic [3:0]        unit_log2_tokens,
+  output logic              levels_done,
+  output logic [2:0]        unit_fit_state,
+  output logic [1:0]        unit_loop_state,
+  output logic [2:0]        unit_alarm_state,
 
   output logic              event_dwell,
   output logic              event_table,
   output logic              event_fit_invalid,
   output logic              event_alarm,
+  output logic              event_range,
   output logic [63:0]       alarm_set,
 
   input  logic              hist_read_req,
@@ -82,7 +96,6 @@
   logic [63:0]       accepted;
 
   logic              fit_wake;
-  logic              levels_done;
   logic              fit_ready;
 
   logic              divide_request;
@@ -140,6 +153,7 @@
     .read_index     (sum_read_index),
     .back_idle      (back_idle),
     .busy           (sum_busy),
+    .state          (unit_sum_state),
     .stream_active  (stream_active),
     .sum_valid      (sum_valid),
     .sum_window     (sum_window),
@@ -182,6 +196,7 @@
     .read_level         (read_level),
     .level_table        (level_table),
     .busy               (log2_busy),
+    .done_token         (unit_log2_tokens),
     .fit_wake           (fit_wake),
     .levels_done        (levels_done),
     .fit_ready          (fit_ready)
@@ -214,6 +229,7 @@
     .divide_done       (divide_done),
     .divide_quotient   (divide_quotient),
     .busy              (fit_busy),
+    .state             (unit_fit_state),
     .loop_wake         (loop_wake),
     .loop_start        (loop_start),
     .fit_updated       (fit_updated),
@@ -256,13 +272,19 @@
     .loop_gains      (loop_gains),
     .gain_init       (gain_init),
     .tilt_init       (tilt_init),
+    .gain_min        (gain_min),
+    .gain_max        (gain_max),
+    .tilt_min        (tilt_min),
+    .tilt_max        (tilt_max),
     .busy            (loop_busy),
+    .state           (unit_loop_state),
     .alarm_wake      (alarm_wake),
     .alarm_start     (alarm_start),
     .eq_gain         (eq_gain),
     .eq_tilt         (eq_tilt),
     .eq_strobe       (eq_strobe),
-    .event_dwell     (event_dwell)
+    .event_dwell     (event_dwell),
+    .event_range     (event_range)
   );
 
   alarm_hist u_alarm_hist (
@@ -292,6 +314,7 @@
     .hist_read_word   (hist_read_word),
     .hist_read_ack    (hist_read_ack),
     .busy             (alarm_busy),
+    .state            (unit_alarm_state),
     .event_alarm      (event_alarm),
     .alarm_set        (alarm_set),
     .hist_clk         (hist_clk),
diff -ruN a/rtl/level_pi.sv b/rtl/level_pi.sv
--- a/rtl/level_pi.sv	2026-12-27 04:27:47.184942486 +0000
+++ b/rtl/level_pi.sv	2026-12-27 04:27:52.831847945 +0000
@@ -18,14 +18,20 @@
   input  logic [31:0] loop_gains,
   input  logic [9:0]  gain_init,
   input  logic [7:0]  tilt_init,
+  input  logic [9:0]  gain_min,
+  input  logic [9:0]  gain_max,
+  input  logic [7:0]  tilt_min,
+  input  logic [7:0]  tilt_max,
 
   output logic        busy,
+  output logic [1:0]  state,
   output logic        alarm_wake,
   output logic        alarm_start,
   output logic [9:0]  eq_gain,
   output logic [7:0]  eq_tilt,
   output logic        eq_strobe,
-  output logic        event_dwell
+  output logic        event_dwell,
+  output logic        event_range
 );
 
   localparam logic [1:0] IDLE    = 2'd0;
@@ -40,7 +46,6 @@
   logic        clk;
   logic        enable_rise_seen;
 
-  logic [1:0]  state;
   logic [3:0]  step;
 
   logic [20:0] gain_error;
@@ -68,8 +73,8 @@
   logic [7:0]  kp_tilt;
   logic [7:0]  ki_tilt;
 
-  logic [30:0] gain_integral_next;
-  logic [34:0] tilt_integral_next;
+  logic [30:0] gain_integral_sum;
+  logic [34:0] tilt_integral_sum;
   logic [9:0]  gain_rounded;
   logic [7:0]  tilt_rounded;
 
@@ -134,8 +139,8 @@
   end
 
   // clamp and round
-  assign gain_integral_next = {9'd0, gain_integral} + {{2{product[32]}}, product[28:0]};
-  assign tilt_integral_next = {11'd0, tilt_integral} + {{2{product[32]}}, product};
+  assign gain_integral_sum = {9'd0, gain_integral} + {{2{product[32]}}, product[28:0]};
+  assign tilt_integral_sum = {11'd0, tilt_integral} + {{2{product[32]}}, product};
 
   always_comb begin
     logic [18:0] quotient;
@@ -168,6 +173,157 @@
   end
 
   // sequence
+  logic [1:0]  state_next;
+  logic [3:0]  step_next;
+  logic [20:0] gain_error_next;
+  logic [24:0] tilt_error_next;
+  logic [21:0] gain_integral_next;
+  logic [23:0] tilt_integral_next;
+  logic [30:0] gain_sum_next;
+  logic [34:0] tilt_sum_next;
+  logic [9:0]  gain_code_next;
+  logic [7:0]  tilt_code_next;
+  logic [9:0]  eq_gain_next;
+  logic [7:0]  eq_tilt_next;
+  logic        eq_strobe_next;
+  logic        event_dwell_next;
+
+  always_comb begin
+    state_next = state;
+    step_next = step;
+    gain_error_next = gain_error;
+    tilt_error_next = tilt_error;
+    gain_integral_next = gain_integral;
+    tilt_integral_next = tilt_integral;
+    gain_sum_next = gain_sum;
+    tilt_sum_next = tilt_sum;
+    gain_code_next = gain_code;
+    tilt_code_next = tilt_code;
+    eq_gain_next = eq_gain;
+    eq_tilt_next = eq_tilt;
+    eq_strobe_next = 1'b0;
+    event_dwell_next = 1'b0;
+
+    case (state)
+      IDLE: begin
+        if (loop_start) begin
+          step_next = '0;
+          gain_error_next = {level_target[19], level_target} - {fit_level[19], fit_level};
+          tilt_error_next = {slope_target[23], slope_target} - {fit_slope[23], fit_slope};
+          if (fit_updated && cfg_loop) begin
+            state_next = UPDATE;
+          end else begin
+            eq_strobe_next = 1'b1;
+            event_dwell_next = 1'b1;
+            state_next = STROBE;
+          end
+        end
+      end
+
+      UPDATE: begin
+        step_next = step + 4'd1;
+        case (step)
+          4'd4: begin
+            if (gain_integral_sum[30]) begin
+              gain_integral_next = '0;
+            end else if (gain_integral_sum > {9'd0, GAIN_INTEGRAL_MAX}) begin
+              gain_integral_next = GAIN_INTEGRAL_MAX;
+            end else begin
+              gain_integral_next = gain_integral_sum[21:0];
+            end
+          end
+          4'd5: begin
+            if (tilt_integral_sum[34]) begin
+              tilt_integral_next = '0;
+            end else if (tilt_integral_sum > {11'd0, TILT_INTEGRAL_MAX}) begin
+              tilt_integral_next = TILT_INTEGRAL_MAX;
+            end else begin
+              tilt_integral_next = tilt_integral_sum[23:0];
+            end
+          end
+          4'd6: begin
+            gain_sum_next = gain_integral_sum;
+          end
+          4'd7: begin
+            tilt_sum_next = tilt_integral_sum;
+            gain_code_next = gain_rounded;
+          end
+          4'd8: begin
+            tilt_code_next = tilt_rounded;
+          end
+          4'd9: begin
+            eq_gain_next = gain_code;
+            eq_tilt_next = tilt_code;
+            eq_strobe_next = 1'b1;
+            event_dwell_next = 1'b1;
+            state_next = STROBE;
+          end
+          default: begin
+          end
+        endcase
+      end
+
+      STROBE: begin
+        state_next = HANDOFF;
+      end
+
+      default: begin
+        state_next = IDLE;
+      end
+    endcase
+
+    if (enable_rise_seen) begin
+      gain_integral_next = {gain_init, 12'd0};
+      tilt_integral_next = {tilt_init, 16'd0};
+      gain_code_next = gain_init;
+      tilt_code_next = tilt_init;
+      eq_gain_next = gain_init;
+      eq_tilt_next = tilt_init;
+    end
+  end
+
+  // range limits
+  logic [21:0] gain_integral_d;
+  logic [23:0] tilt_integral_d;
+  logic [9:0]  gain_code_d;
+  logic [7:0]  tilt_code_d;
+  logic [9:0]  eq_gain_d;
+  logic [7:0]  eq_tilt_d;
+
+  loop_range u_range (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .gain_min           (gain_min),
+    .gain_max           (gain_max),
+    .tilt_min           (tilt_min),
+    .tilt_max           (tilt_max),
+    .state              (state),
+    .step               (step),
+    .enable_rise_seen   (enable_rise_seen),
+    .event_dwell_next   (event_dwell_next),
+    .gain_init          (gain_init),
+    .tilt_init          (tilt_init),
+    .gain_sum           (gain_sum),
+    .tilt_sum           (tilt_sum),
+    .gain_integral      (gain_integral),
+    .tilt_integral      (tilt_integral),
+    .gain_code          (gain_code),
+    .tilt_code          (tilt_code),
+    .gain_integral_next (gain_integral_next),
+    .gain_integral_d    (gain_integral_d),
+    .tilt_integral_next (tilt_integral_next),
+    .tilt_integral_d    (tilt_integral_d),
+    .gain_code_next     (gain_code_next),
+    .gain_code_d        (gain_code_d),
+    .tilt_code_next     (tilt_code_next),
+    .tilt_code_d        (tilt_code_d),
+    .eq_gain_next       (eq_gain_next),
+    .eq_gain_d          (eq_gain_d),
+    .eq_tilt_next       (eq_tilt_next),
+    .eq_tilt_d          (eq_tilt_d),
+    .event_range        (event_range)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -185,85 +341,20 @@
       eq_strobe <= 1'b0;
       event_dwell <= 1'b0;
     end else begin
-      eq_strobe <= 1'b0;
-      event_dwell <= 1'b0;
-
-      case (state)
-        IDLE: begin
-          if (loop_start) begin
-            step <= '0;
-            gain_error <= {level_target[19], level_target} - {fit_level[19], fit_level};
-            tilt_error <= {slope_target[23], slope_target} - {fit_slope[23], fit_slope};
-            if (fit_updated && cfg_loop) begin
-              state <= UPDATE;
-            end else begin
-              eq_strobe <= 1'b1;
-              event_dwell <= 1'b1;
-              state <= STROBE;
-            end
-          end
-        end
-
-        UPDATE: begin
-          step <= step + 4'd1;
-          case (step)
-            4'd4: begin
-              if (gain_integral_next[30]) begin
-                gain_integral <= '0;
-              end else if (gain_integral_next > {9'd0, GAIN_INTEGRAL_MAX}) begin
-                gain_integral <= GAIN_INTEGRAL_MAX;
-              end else begin
-                gain_integral <= gain_integral_next[21:0];
-              end
-            end
-            4'd5: begin
-              if (tilt_integral_next[34]) begin
-                tilt_integral <= '0;
-              end else if (tilt_integral_next > {11'd0, TILT_INTEGRAL_MAX}) begin
-                tilt_integral <= TILT_INTEGRAL_MAX;
-              end else begin
-                tilt_integral <= tilt_integral_next[23:0];
-              end
-            end
-            4'd6: begin
-              gain_sum <= gain_integral_next;
-            end
-            4'd7: begin
-              tilt_sum <= tilt_integral_next;
-              gain_code <= gain_rounded;
-            end
-            4'd8: begin
-              tilt_code <= tilt_rounded;
-            end
-            4'd9: begin
-              eq_gain <= gain_code;
-              eq_tilt <= tilt_code;
-              eq_strobe <= 1'b1;
-              event_dwell <= 1'b1;
-              state <= STROBE;
-            end
-            default: begin
-            end
-          endcase
-        end
-
-        STROBE: begin
-          state <= HANDOFF;
-        end
-
-        default: begin
-          state <= IDLE;
-        end
-      endcase
-
-      if (enable_rise_seen) begin
-        gain_integral <= {gain_init, 12'd0};
-        tilt_integral <= {tilt_init, 16'd0};
-        gain_code <= gain_init;
-        tilt_code <= tilt_init;
-        eq_gain <= gain_init;
-        eq_tilt <= tilt_init;
-      end
+      state <= state_next;
+      step <= step_next;
+      gain_error <= gain_error_next;
+      tilt_error <= tilt_error_next;
+      gain_integral <= gain_integral_d;
+      tilt_integral <= tilt_integral_d;
+      gain_sum <= gain_sum_next;
+      tilt_sum <= tilt_sum_next;
+      gain_code <= gain_code_d;
+      tilt_code <= tilt_code_d;
+      eq_gain <= eq_gain_d;
+      eq_tilt <= eq_tilt_d;
+      eq_strobe <= eq_strobe_next;
+      event_dwell <= event_dwell_next;
     end
   end
 
diff -ruN a/rtl/log2_level.sv b/rtl/log2_level.sv
--- a/rtl/log2_level.sv	2026-12-27 04:27:47.185081437 +0000
+++ b/rtl/log2_level.sv	2026-12-27 04:27:47.198497340 +0000
@@ -33,6 +33,7 @@
 
   output logic [63:0][17:0] level_table,
   output logic              busy,
+  output logic [3:0]        done_token,
   output logic              fit_wake,
   output logic              levels_done,
   output logic              fit_ready
@@ -45,8 +46,6 @@
   logic [5:0]  window_write_seen_index;
   logic        enable_rise_seen;
 
-  logic [3:0]  done_token;
-
   logic [63:0][15:0] level;
   logic [63:0]       level_valid;
   logic [63:0]       level_fresh;
diff -ruN a/rtl/loop_range.sv b/rtl/loop_range.sv
--- a/rtl/loop_range.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/loop_range.sv	2026-12-27 04:27:52.831122416 +0000
@@ -0,0 +1,202 @@
+module loop_range (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic [9:0]  gain_min,
+  input  logic [9:0]  gain_max,
+  input  logic [7:0]  tilt_min,
+  input  logic [7:0]  tilt_max,
+
+  input  logic [1:0]  state,
+  input  logic [3:0]  step,
+  input  logic        enable_rise_seen,
+  input  logic        event_dwell_next,
+  input  logic [9:0]  gain_init,
+  input  logic [7:0]  tilt_init,
+  input  logic [30:0] gain_sum,
+  input  logic [34:0] tilt_sum,
+  input  logic [21:0] gain_integral,
+  input  logic [23:0] tilt_integral,
+  input  logic [9:0]  gain_code,
+  input  logic [7:0]  tilt_code,
+
+  input  logic [21:0] gain_integral_next,
+  output logic [21:0] gain_integral_d,
+  input  logic [23:0] tilt_integral_next,
+  output logic [23:0] tilt_integral_d,
+  input  logic [9:0]  gain_code_next,
+  output logic [9:0]  gain_code_d,
+  input  logic [7:0]  tilt_code_next,
+  output logic [7:0]  tilt_code_d,
+  input  logic [9:0]  eq_gain_next,
+  output logic [9:0]  eq_gain_d,
+  input  logic [7:0]  eq_tilt_next,
+  output logic [7:0]  eq_tilt_d,
+
+  output logic        event_range
+);
+
+  localparam logic [1:0] IDLE   = 2'd0;
+  localparam logic [1:0] UPDATE = 2'd1;
+
+  // strobes
+  logic strobe_held;
+  logic strobe_update;
+
+  assign strobe_held = (state == IDLE) & event_dwell_next;
+  assign strobe_update = (state == UPDATE) & event_dwell_next;
+
+  // min(max(v, MIN), MAX) takes the maximum for a value below a minimum above it
+  logic [9:0] gain_floor;
+  logic [7:0] tilt_floor;
+
+  assign gain_floor = (gain_min > gain_max) ? gain_max : gain_min;
+  assign tilt_floor = (tilt_min > tilt_max) ? tilt_max : tilt_min;
+
+  // codes
+  // A code is limited from its register one step after the rne result is
+  // loaded (gain at step 8, tilt at step 9), so that the limit adds nothing to
+  // the rounding path; the port codes take the limited codes at step 9. At the
+  // rise of CTRL.EN and at a strobe without an update the limit is taken at
+  // once. The range stands still through a dwell end, whose range writes are
+  // held off.
+  logic [9:0] gain_code_source;
+  logic [7:0] tilt_code_source;
+  logic       gain_code_below;
+  logic       gain_code_above;
+  logic       tilt_code_below;
+  logic       tilt_code_above;
+  logic [9:0] gain_code_limited;
+  logic [7:0] tilt_code_limited;
+  logic       gain_code_limit;
+  logic       tilt_code_limit;
+  logic       eq_gain_limit;
+  logic       eq_tilt_limit;
+
+  assign gain_code_source = enable_rise_seen ? gain_init : gain_code;
+  assign tilt_code_source = enable_rise_seen ? tilt_init : tilt_code;
+
+  assign gain_code_below = gain_code_source < gain_min;
+  assign gain_code_above = gain_code_source > gain_max;
+  assign tilt_code_below = tilt_code_source < tilt_min;
+  assign tilt_code_above = tilt_code_source > tilt_max;
+
+  assign gain_code_limited = gain_code_below ? gain_floor : gain_code_above ? gain_max : gain_code_source;
+  assign tilt_code_limited = tilt_code_below ? tilt_floor : tilt_code_above ? tilt_max : tilt_code_source;
+
+  assign gain_code_limit = enable_rise_seen | strobe_held | ((state == UPDATE) & (step == 4'd8));
+  assign tilt_code_limit = enable_rise_seen | strobe_held | ((state == UPDATE) & (step == 4'd9));
+  assign eq_gain_limit = enable_rise_seen | strobe_held;
+  assign eq_tilt_limit = tilt_code_limit;
+
+  assign gain_code_d = gain_code_limit ? gain_code_limited : gain_code_next;
+  assign tilt_code_d = tilt_code_limit ? tilt_code_limited : tilt_code_next;
+
+  // at step 9 the gain port code takes the gain code limited at step 8
+  assign eq_gain_d = eq_gain_limit ? gain_code_limited : eq_gain_next;
+  assign eq_tilt_d = eq_tilt_limit ? tilt_code_limited : eq_tilt_next;
+
+  // integrators, limited through their code bits
+  logic [9:0]  gain_integral_code;
+  logic [11:0] gain_integral_fraction;
+  logic [7:0]  tilt_integral_code;
+  logic [15:0] tilt_integral_fraction;
+  logic        gain_integral_below;
+  logic        gain_integral_above;
+  logic        tilt_integral_below;
+  logic        tilt_integral_above;
+  logic        gain_integral_load;
+  logic        tilt_integral_load;
+  logic [21:0] gain_integral_limited;
+  logic [23:0] tilt_integral_limited;
+
+  assign gain_integral_code = enable_rise_seen ? gain_init : gain_integral[21:12];
+  assign gain_integral_fraction = enable_rise_seen ? 12'd0 : gain_integral[11:0];
+  assign tilt_integral_code = enable_rise_seen ? tilt_init : tilt_integral[23:16];
+  assign tilt_integral_fraction = enable_rise_seen ? 16'd0 : tilt_integral[15:0];
+
+  assign gain_integral_below = gain_integral_code < gain_min;
+  assign gain_integral_above = {gain_integral_code, |gain_integral_fraction} > {gain_max, 1'b0};
+  assign tilt_integral_below = tilt_integral_code < tilt_min;
+  assign tilt_integral_above = {tilt_integral_code, |tilt_integral_fraction} > {tilt_max, 1'b0};
+
+  assign gain_integral_limited = gain_integral_below ? {gain_floor, 12'd0}
+                               : gain_integral_above ? {gain_max, 12'd0}
+                               : {gain_integral_code, gain_integral_fraction};
+  assign tilt_integral_limited = tilt_integral_below ? {tilt_floor, 16'd0}
+                               : tilt_integral_above ? {tilt_max, 16'd0}
+                               : {tilt_integral_code, tilt_integral_fraction};
+
+  assign gain_integral_load = enable_rise_seen | strobe_held | ((state == UPDATE) & (step == 4'd5));
+  assign tilt_integral_load = enable_rise_seen | strobe_held | ((state == UPDATE) & (step == 4'd6));
+
+  // The integrator update has almost no setup margin, so the limit is taken from
+  // the held value one step later. The old next state then passes one kit
+  // multiplexer with an early select, instantiated so that mapping cannot split it.
+  for (genvar b = 0; b < 22; b++) begin : g_gain_select
+    sg13g2_mux2_1 u_select (
+      .A0 (gain_integral_next[b]),
+      .A1 (gain_integral_limited[b]),
+      .S  (gain_integral_load),
+      .X  (gain_integral_d[b])
+    );
+  end
+
+  for (genvar b = 0; b < 24; b++) begin : g_tilt_select
+    sg13g2_mux2_1 u_select (
+      .A0 (tilt_integral_next[b]),
+      .A1 (tilt_integral_limited[b]),
+      .S  (tilt_integral_load),
+      .X  (tilt_integral_d[b])
+    );
+  end
+
+  // rne results before the code clamp
+  logic [18:0] gain_quotient;
+  logic [18:0] tilt_quotient;
+  logic        gain_result_outside;
+  logic        tilt_result_outside;
+
+  always_comb begin
+    gain_quotient = gain_sum[30:12];
+    if (gain_sum[11] && ((gain_sum[10:0] != '0) || gain_sum[12])) begin
+      gain_quotient = gain_quotient + 19'd1;
+    end
+    tilt_quotient = tilt_sum[34:16];
+    if (tilt_sum[15] && ((tilt_sum[14:0] != '0) || tilt_sum[16])) begin
+      tilt_quotient = tilt_quotient + 19'd1;
+    end
+  end
+
+  assign gain_result_outside = gain_quotient[18] || (gain_quotient[17:10] != '0)
+                            || (gain_quotient[9:0] < gain_min) || (gain_quotient[9:0] > gain_max);
+  assign tilt_result_outside = tilt_quotient[18] || (tilt_quotient[17:8] != '0)
+                            || (tilt_quotient[7:0] < tilt_min) || (tilt_quotient[7:0] > tilt_max);
+
+  // The comparison is registered at step 8 and read at the strobe of step 9:
+  // gain_sum is loaded at step 6 and tilt_sum at step 7, and neither changes
+  // again before the strobe; the range does not change while the loop is out
+  // of IDLE, since range writes are held off through a dwell end. The 19-bit
+  // rounding and the comparisons so get a whole cycle of their own.
+  logic result_outside_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_outside_q <= 1'b0;
+    end else if ((state == UPDATE) && (step == 4'd8)) begin
+      result_outside_q <= gain_result_outside | tilt_result_outside;
+    end
+  end
+
+  // range event, in step with event_dwell
+  // without an update the next code is the held code
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_range <= 1'b0;
+    end else begin
+      event_range <= (strobe_update & result_outside_q)
+                   | (strobe_held & (gain_code_below | gain_code_above | tilt_code_below | tilt_code_above));
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tilt_fit.sv b/rtl/tilt_fit.sv
--- a/rtl/tilt_fit.sv	2026-12-27 04:27:47.186000247 +0000
+++ b/rtl/tilt_fit.sv	2026-12-27 04:27:47.198869998 +0000
@@ -28,6 +28,7 @@
   input  logic [23:0]       divide_quotient,
 
   output logic              busy,
+  output logic [2:0]        state,
   output logic              loop_wake,
   output logic              loop_start,
   output logic              fit_updated,
@@ -73,7 +74,6 @@
   logic        clk;
   logic        enable_rise_seen;
 
-  logic [2:0]  state;
   logic [1:0]  schedule;
   logic [7:0]  step;
 
diff -ruN a/rtl/window_sum.sv b/rtl/window_sum.sv
--- a/rtl/window_sum.sv	2026-12-27 04:27:47.186147543 +0000
+++ b/rtl/window_sum.sv	2026-12-27 04:27:47.199100820 +0000
@@ -21,6 +21,7 @@
   input  logic              back_idle,
 
   output logic              busy,
+  output logic [2:0]        state,
   output logic              stream_active,
   output logic [1:0]        sum_valid,
   output logic [1:0][5:0]   sum_window,
@@ -42,7 +43,6 @@
   logic        clock_enable;
   logic        clk;
 
-  logic [2:0]  state;
   logic        pending_seen;
   logic [3:0]  segment;
   logic [6:0]  walk_index;
