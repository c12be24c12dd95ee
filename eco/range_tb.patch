--- a/tb/amble_dlm_tb.sv
+++ b/tb/amble_dlm_tb.sv
@@ -14,6 +14,8 @@
   localparam logic [11:0] ADDRESS_SAMPLE_COUNT = 12'h013;
   localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h014;
   localparam logic [11:0] ADDRESS_DWELL_COUNT = 12'h015;
+  localparam logic [11:0] ADDRESS_GAIN_RANGE = 12'h017;
+  localparam logic [11:0] ADDRESS_TILT_RANGE = 12'h018;
   localparam logic [11:0] ADDRESS_WINDOW = 12'h040;
   localparam logic [11:0] ADDRESS_LEVEL = 12'h080;
   localparam logic [11:0] ADDRESS_UNLISTED = 12'h0C0;
@@ -52,6 +54,7 @@
   localparam logic [7:0] OP_START_SAMPLES = 8'h06;
   localparam logic [7:0] OP_WAIT_SAMPLES_DONE = 8'h07;
   localparam logic [7:0] OP_POLL = 8'h08;
+  localparam logic [7:0] OP_WRITE_RESET = 8'h09;
   localparam logic [7:0] OP_END = 8'hFF;
 
   logic clk_core = 1'b0;
@@ -125,6 +128,8 @@
   always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;
 
   // case files
+  string case_list = "";
+  string case_names[$];
   string case_name = "";
   logic [63:0] sample_word [SAMPLE_DEPTH];
   logic [127:0] firmware_word [FIRMWARE_DEPTH];
@@ -142,12 +147,19 @@
   bit strobes_from_case = 1'b1;
   bit firmware_waiting = 1'b0;
   int stall_cycles = 0;
+  int run_number = 0;
+  bit driver_idle = 1'b1;
+  longint case_start_cycle = 0;
 
   // firmware shadows
   bit ctrl_enable = 1'b0;
   logic [9:0] gain_init = GAIN_RESET;
   logic [7:0] tilt_init = TILT_RESET;
-  logic [6:0] irq_enable = '0;
+  logic [7:0] irq_enable = '0;
+  logic [9:0] gain_min = '0;
+  logic [9:0] gain_max = 10'd1023;
+  logic [7:0] tilt_min = '0;
+  logic [7:0] tilt_max = 8'd255;
   bit irq_enable_changing = 1'b0;
   bit enable_rise_window = 1'b0;
 
@@ -182,6 +194,19 @@
     end
   endfunction
 
+  // min(max(v, MIN), MAX), so the maximum wins where the minimum is above it
+  function automatic logic [9:0] limit_gain(logic [9:0] value);
+    logic [9:0] raised;
+    raised = value < gain_min ? gain_min : value;
+    return raised > gain_max ? gain_max : raised;
+  endfunction
+
+  function automatic logic [7:0] limit_tilt(logic [7:0] value);
+    logic [7:0] raised;
+    raised = value < tilt_min ? tilt_min : value;
+    return raised > tilt_max ? tilt_max : raised;
+  endfunction
+
   function automatic bit case_file_present(string path);
     int descriptor;
     descriptor = $fopen(path, "r");
@@ -193,13 +218,25 @@
     return 1'b1;
   endfunction
 
-  task automatic load_case();
-    string folder;
-    if (!$value$plusargs("case=%s", case_name)) begin
-      fail("no +case given");
-      return;
+  // +case takes one name or a comma-separated list, run in turn
+  function automatic void split_case_list();
+    int first;
+    first = 0;
+    for (int n = 0; n <= case_list.len(); n++) begin
+      if (n == case_list.len() || case_list[n] == ",") begin
+        if (n > first) case_names.push_back(case_list.substr(first, n - 1));
+        first = n + 1;
+      end
     end
+  endfunction
+
+  task automatic load_case(string name);
+    string folder;
+    case_name = name;
     folder = {"tests/cases/", case_name, "/"};
+    sample_total = 0;
+    firmware_total = 0;
+    strobe_total = 0;
 
     foreach (sample_word[n]) sample_word[n] = '1;
     foreach (firmware_word[n]) firmware_word[n] = '1;
@@ -253,33 +290,41 @@
     #1;
   endtask
 
+  // the driver serves one case at a time, and a new run number sends it back to idle
   initial begin : sample_driver
     logic [63:0] word;
-    wait (samples_started || bench_stream_on);
-    @(posedge clk_core);
-    #1;
+    int run;
+    forever begin
+      driver_idle = 1'b1;
+      wait (samples_started || bench_stream_on);
+      driver_idle = 1'b0;
+      run = run_number;
+      @(posedge clk_core);
+      #1;
 
-    if (samples_started) begin
-      for (int n = 0; n < sample_total; n++) begin
-        word = sample_word[n];
-        send_sample(int'(word[63:48]), word[13:0], word[29:16], word[32], word[33], word[34]);
+      if (samples_started) begin
+        for (int n = 0; n < sample_total && run == run_number; n++) begin
+          word = sample_word[n];
+          send_sample(int'(word[63:48]), word[13:0], word[29:16], word[32], word[33], word[34]);
+        end
+        clear_sample_port();
+        if (run == run_number) samples_done = 1'b1;
       end
-      clear_sample_port();
-      samples_done = 1'b1;
-    end
 
-    // resets run stream, one dwell of DWELL = 2 per segment
-    wait (bench_stream_on);
-    forever begin
-      for (int n = 0; n < BENCH_SEGMENT; n++) begin
-        if (n == 0) begin
-          segment_tracked = segment_plan.size() > 0;
-          segment_zero = 1'b0;
-          if (segment_tracked) segment_zero = segment_plan.pop_front();
+      // resets run stream, one dwell of DWELL = 2 per segment
+      wait (bench_stream_on || run != run_number);
+      while (run == run_number) begin
+        for (int n = 0; n < BENCH_SEGMENT && run == run_number; n++) begin
+          if (n == 0) begin
+            segment_tracked = segment_plan.size() > 0;
+            segment_zero = 1'b0;
+            if (segment_tracked) segment_zero = segment_plan.pop_front();
+          end
+          send_sample(steady_spacing ? 6 : $urandom_range(6, 8), segment_zero ? 14'd0 : 14'($urandom),
+                      segment_zero ? 14'd0 : 14'($urandom), n == 0, 1'b0, segment_tracked && n == BENCH_SEGMENT - 1);
         end
-        send_sample(steady_spacing ? 6 : $urandom_range(6, 8), segment_zero ? 14'd0 : 14'($urandom), segment_zero ? 14'd0 : 14'($urandom),
-                    n == 0, 1'b0, segment_tracked && n == BENCH_SEGMENT - 1);
       end
+      clear_sample_port();
     end
   end
 
@@ -327,10 +372,15 @@
           else if (eq_gain != strobe_word[strobes_seen - 1][25:16] || eq_tilt != strobe_word[strobes_seen - 1][7:0])
             fail($sformatf("strobe %0d: gain %0d tilt %0d, expected gain %0d tilt %0d", strobes_seen, eq_gain,
                            eq_tilt, strobe_word[strobes_seen - 1][25:16], strobe_word[strobes_seen - 1][7:0]));
-        end else if (codes != codes_previous) begin
-          fail($sformatf("strobe %0d moved the codes with the loop off (gain %0d tilt %0d)", strobes_seen,
-                         eq_gain, eq_tilt));
+        end else if (codes != {limit_gain(codes_previous[17:8]), limit_tilt(codes_previous[7:0])}) begin
+          fail($sformatf("strobe %0d moved the codes from %0d/%0d to %0d/%0d with the loop off", strobes_seen,
+                         codes_previous[17:8], codes_previous[7:0], eq_gain, eq_tilt));
         end
+
+        // the limit puts every strobe's codes in the range, or at the maximum where the minimum is above it
+        if (eq_gain != limit_gain(eq_gain) || eq_tilt != limit_tilt(eq_tilt))
+          fail($sformatf("strobe %0d: gain %0d tilt %0d outside the range %0d..%0d and %0d..%0d", strobes_seen,
+                         eq_gain, eq_tilt, gain_min, gain_max, tilt_min, tilt_max));
       end
 
       // a dwell end that never strobes
@@ -348,10 +398,10 @@
           if (eq_gain != GAIN_RESET || eq_tilt != TILT_RESET)
             fail($sformatf("codes %0d/%0d during core reset", eq_gain, eq_tilt));
         end else if (enable_rise_window) begin
-          if ((eq_gain != codes_previous[17:8] && eq_gain != gain_init) ||
-              (eq_tilt != codes_previous[7:0] && eq_tilt != tilt_init))
-            fail($sformatf("codes %0d/%0d at enable, CODE_INIT holds %0d/%0d", eq_gain, eq_tilt, gain_init,
-                           tilt_init));
+          if ((eq_gain != codes_previous[17:8] && eq_gain != limit_gain(gain_init)) ||
+              (eq_tilt != codes_previous[7:0] && eq_tilt != limit_tilt(tilt_init)))
+            fail($sformatf("codes %0d/%0d at enable, CODE_INIT holds %0d/%0d, range %0d..%0d and %0d..%0d", eq_gain,
+                           eq_tilt, gain_init, tilt_init, gain_min, gain_max, tilt_min, tilt_max));
         end else begin
           fail($sformatf("codes changed from %0d/%0d to %0d/%0d without eq_strobe", codes_previous[17:8],
                          codes_previous[7:0], eq_gain, eq_tilt));
@@ -369,7 +419,7 @@
       fail($sformatf("watchdog: no sample, strobe or register transfer for %0d cycles", STALL_LIMIT));
       $finish;
     end
-    if (core_cycle > CYCLE_LIMIT) begin
+    if (core_cycle - case_start_cycle > CYCLE_LIMIT) begin
       fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
       $finish;
     end
@@ -416,7 +466,7 @@
     bit irq_at_request;
     int strobes_at_request;
     logic [17:0] codes_at_ack;
-    logic [6:0] enabled_status;
+    logic [7:0] enabled_status;
 
     read_data = '0;
     acknowledged = 1'b0;
@@ -475,20 +525,28 @@
           gain_init = data[9:0];
           tilt_init = data[23:16];
         end
-        ADDRESS_IRQ_EN: irq_enable = data[6:0];
+        ADDRESS_IRQ_EN: irq_enable = data[7:0];
+        ADDRESS_GAIN_RANGE: begin
+          gain_min = data[9:0];
+          gain_max = data[25:16];
+        end
+        ADDRESS_TILT_RANGE: begin
+          tilt_min = data[7:0];
+          tilt_max = data[23:16];
+        end
         default: ;
       endcase
     end
 
     // interrupt against the status read back
     if (acknowledged && !write && address == ADDRESS_STATUS && rst_core_n) begin
-      enabled_status = read_data[6:0] & irq_enable;
+      enabled_status = read_data[7:0] & irq_enable;
       if (enabled_status != '0 && !irq)
-        fail($sformatf("STATUS %02h with IRQ_EN %02h but irq low", read_data[6:0], irq_enable));
+        fail($sformatf("STATUS %02h with IRQ_EN %02h but irq low", read_data[7:0], irq_enable));
       if (irq_at_request && enabled_status == '0)
-        fail($sformatf("irq high before a read of STATUS %02h with IRQ_EN %02h", read_data[6:0], irq_enable));
+        fail($sformatf("irq high before a read of STATUS %02h with IRQ_EN %02h", read_data[7:0], irq_enable));
     end
-    if (acknowledged && !write && address == ADDRESS_IRQ_EN) irq_enable = read_data[6:0];
+    if (acknowledged && !write && address == ADDRESS_IRQ_EN) irq_enable = read_data[7:0];
 
     // CODES against the ports when no strobe came in between
     if (acknowledged && !write && address == ADDRESS_CODES && rst_core_n && !enable_rise_window) begin
@@ -519,6 +577,85 @@
     register_transfer(1'b0, address, '0, 1'b0, data, acknowledged, ack_time);
   endtask
 
+  // write under a reset asserted `edges` clk_reg edges after its launch, held for the minimum length
+  // the requester drops reg_req at a port reset and otherwise holds it until reg_ack
+  task automatic write_under_reset(logic [11:0] address, logic [31:0] data, logic [1:0] resets, int edges,
+                                   int step);
+    bit acknowledged;
+    int waited;
+    realtime release_time;
+    realtime ack_time;
+
+    acknowledged = 1'b0;
+    @(posedge clk_reg);
+    #2;
+    reg_addr = address;
+    reg_we = 1'b1;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    fork
+      begin
+        repeat (edges) @(posedge clk_reg);
+        #2;
+        if (resets[0]) begin
+          rst_core_n = 1'b0;
+          note_core_reset();
+        end
+        if (resets[1]) rst_reg_n = 1'b0;
+        #(RESET_LENGTH_NS);
+        rst_core_n = 1'b1;
+        rst_reg_n = 1'b1;
+        release_time = $realtime;
+      end
+      begin
+        waited = 0;
+        forever begin
+          @(posedge clk_reg);
+          #2;
+          waited++;
+          if (!rst_reg_n) break;
+          if (reg_ack) begin
+            acknowledged = 1'b1;
+            ack_time = $realtime;
+            break;
+          end
+          if (waited == ACK_TIMEOUT) begin
+            fail($sformatf("step %0d: no reg_ack within %0d clk_reg cycles for a write of 0x%03h under reset", step,
+                           ACK_TIMEOUT, address));
+            break;
+          end
+        end
+        reg_req = 1'b0;
+      end
+    join
+    waited = 0;
+    while (reg_ack && waited < ACK_TIMEOUT) begin
+      @(posedge clk_reg);
+      #2;
+      waited++;
+    end
+    stall_cycles = 0;
+
+    // a write held off by a dwell end is dropped by a port reset and performed after a core reset alone
+    if (resets[1] && acknowledged)
+      fail($sformatf("step %0d: write of 0x%03h acknowledged under a port reset", step, address));
+    if (resets == 2'b01 && !(acknowledged && ack_time > release_time))
+      fail($sformatf("step %0d: write of 0x%03h not acknowledged after the core reset", step, address));
+    if (acknowledged) begin
+      case (address)
+        ADDRESS_GAIN_RANGE: begin
+          gain_min = data[9:0];
+          gain_max = data[25:16];
+        end
+        ADDRESS_TILT_RANGE: begin
+          tilt_min = data[7:0];
+          tilt_max = data[23:16];
+        end
+        default: ;
+      endcase
+    end
+  endtask
+
   task automatic expect_register(logic [11:0] address, logic [31:0] expected, string context_name);
     logic [31:0] data;
     read_register(address, data);
@@ -589,6 +726,8 @@
                            step, address, read_data, reads, data, mask));
         end
 
+        OP_WRITE_RESET: write_under_reset(address, data, argument[1:0], int'(argument[15:8]), step);
+
         OP_END: return;
 
         default: fail($sformatf("step %0d: unknown firmware op %02h", step, op));
@@ -627,6 +766,10 @@
     gain_init = GAIN_RESET;
     tilt_init = TILT_RESET;
     irq_enable = '0;
+    gain_min = '0;
+    gain_max = 10'd1023;
+    tilt_min = '0;
+    tilt_max = 8'd255;
     dwell_ends.delete();
   endtask
 
@@ -655,11 +798,18 @@
     write_register(ADDRESS_CTRL, 32'd0);
     write_register(ADDRESS_DWELL, 32'd2);
     write_register(ADDRESS_SEG_COUNT, 32'($urandom_range(0, 15)));
-    write_register(ADDRESS_IRQ_EN, 32'($urandom_range(0, 127)));
+    write_register(ADDRESS_IRQ_EN, 32'($urandom_range(0, 255)));
     write_register(ADDRESS_CODE_INIT, {8'd0, tilt, 6'd0, gain});
+
+    // a random range in three of four bring-ups, so that a reset has fields to clear
+    if ($urandom_range(0, 3) != 0) begin
+      write_register(ADDRESS_GAIN_RANGE, $urandom);
+      write_register(ADDRESS_TILT_RANGE, $urandom);
+    end
     write_register(ADDRESS_CTRL, 32'd1);
-    if (eq_gain != gain || eq_tilt != tilt)
-      fail($sformatf("%s: codes %0d/%0d after enable, CODE_INIT %0d/%0d", context_name, eq_gain, eq_tilt, gain, tilt));
+    if (eq_gain != limit_gain(gain) || eq_tilt != limit_tilt(tilt))
+      fail($sformatf("%s: codes %0d/%0d after enable, CODE_INIT %0d/%0d, range %0d..%0d and %0d..%0d", context_name,
+                     eq_gain, eq_tilt, gain, tilt, gain_min, gain_max, tilt_min, tilt_max));
   endtask
 
   // kind 1: rst_core_n, 2: rst_reg_n, 3: both
@@ -780,6 +930,8 @@
       expect_register(ADDRESS_IRQ_EN, 32'd0, name);
       expect_register(ADDRESS_STATUS, 32'd0, name);
       expect_register(ADDRESS_CODE_INIT, {8'd0, TILT_RESET, 6'd0, GAIN_RESET}, name);
+      expect_register(ADDRESS_GAIN_RANGE, 32'h03FF_0000, name);
+      expect_register(ADDRESS_TILT_RANGE, 32'h00FF_0000, name);
       expect_register(ADDRESS_SAMPLE_COUNT, 32'd0, name);
       expect_register(ADDRESS_FRAME_COUNT, 32'd0, name);
       expect_register(ADDRESS_DWELL_COUNT, 32'd0, name);
@@ -791,7 +943,9 @@
     end else begin
       expect_register(ADDRESS_CTRL, 32'd1, name);
       expect_register(ADDRESS_DWELL, 32'd2, name);
-      expect_register(ADDRESS_IRQ_EN, {25'd0, irq_enable}, name);
+      expect_register(ADDRESS_IRQ_EN, {24'd0, irq_enable}, name);
+      expect_register(ADDRESS_GAIN_RANGE, {6'd0, gain_max, 6'd0, gain_min}, name);
+      expect_register(ADDRESS_TILT_RANGE, {8'd0, tilt_max, 8'd0, tilt_min}, name);
       read_register(ADDRESS_STATUS, data);
     end
   endtask
@@ -1346,6 +1500,8 @@
     test_mode_expect(ADDRESS_SEG_COUNT, SEG_COUNT_RESET);
     test_mode_expect(ADDRESS_CODE_INIT, {8'd0, TILT_RESET, 6'd0, GAIN_RESET});
     test_mode_expect(ADDRESS_COEF_LOW, 32'd0);
+    test_mode_expect(ADDRESS_GAIN_RANGE, 32'h03FF_0000);
+    test_mode_expect(ADDRESS_TILT_RANGE, 32'h00FF_0000);
 
     value = $urandom | 32'h1;
     window = {1'b1, 6'd0, 1'b0, 4'd0, 4'($urandom_range(0, 15)), 8'($urandom), 8'($urandom)};
@@ -1353,9 +1509,13 @@
     test_mode_transfer(1'b1, ADDRESS_DWELL, 32'd9, data);
     test_mode_transfer(1'b1, ADDRESS_WINDOW + 12'd21, window, data);
     test_mode_transfer(1'b1, ADDRESS_UNLISTED, ~value, data);
+    test_mode_transfer(1'b1, ADDRESS_GAIN_RANGE, value, data);
+    test_mode_transfer(1'b1, ADDRESS_TILT_RANGE, ~value, data);
     test_mode_expect(ADDRESS_COEF_LOW, value);
     test_mode_expect(ADDRESS_DWELL, 32'd9);
     test_mode_expect(ADDRESS_WINDOW + 12'd21, window);
+    test_mode_expect(ADDRESS_GAIN_RANGE, value & 32'h03FF_03FF);
+    test_mode_expect(ADDRESS_TILT_RANGE, ~value & 32'h00FF_00FF);
     test_mode_expect(ADDRESS_UNLISTED, 32'd0);
     test_mode_transfer(1'b0, ADDRESS_LEVEL + 12'd21, '0, data);
     if (data[31:16] != '0) fail($sformatf("test mode: LEVEL[21] reads %08h after its window was written", data));
@@ -1368,6 +1528,8 @@
     expect_register(ADDRESS_COEF_LOW, 32'd0, "after test mode");
     expect_register(ADDRESS_DWELL, DWELL_RESET, "after test mode");
     expect_register(ADDRESS_WINDOW + 12'd21, 32'd0, "after test mode");
+    expect_register(ADDRESS_GAIN_RANGE, 32'h03FF_0000, "after test mode");
+    expect_register(ADDRESS_TILT_RANGE, 32'h00FF_0000, "after test mode");
     enable_monitor("after test mode");
     expect_dwell_end("after test mode");
   endtask
@@ -1427,10 +1589,75 @@
     test_mode_phase();
   endtask
 
-  // main sequence
-  initial begin : control
-    $timeformat(-9, 3, " ns", 0);
-    load_case();
+  // the next case of a list starts from both resets, with the ports, shadows and bookkeeping of time zero
+  task automatic restart_run();
+    checks_on = 1'b0;
+    samples_started = 1'b0;
+    bench_stream_on = 1'b0;
+    run_number++;
+    wait (driver_idle);
+
+    rst_core_n = 1'b0;
+    rst_reg_n = 1'b0;
+    case_start_cycle = core_cycle;
+    test_mode = 1'b0;
+    reg_clock_on = 1'b1;
+    scan_en = 1'b0;
+    scan_in = '0;
+    reg_req = 1'b0;
+    reg_we = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    smp_i = '0;
+    smp_q = '0;
+    smp_valid = 1'b0;
+    smp_start = 1'b0;
+
+    samples_done = 1'b0;
+    strobes_from_case = 1'b1;
+    firmware_waiting = 1'b0;
+    stall_cycles = 0;
+
+    ctrl_enable = 1'b0;
+    gain_init = GAIN_RESET;
+    tilt_init = TILT_RESET;
+    irq_enable = '0;
+    gain_min = '0;
+    gain_max = 10'd1023;
+    tilt_min = '0;
+    tilt_max = 8'd255;
+    irq_enable_changing = 1'b0;
+    enable_rise_window = 1'b0;
+
+    sample_frame_last = 1'b0;
+    sample_dwell_last = 1'b0;
+    samples_sent = 0;
+    frames_sent = 0;
+    last_sample_cycle = 0;
+    last_frame_end = -1;
+    frame_span = 0;
+    frame_intervals = 0;
+    dwell_ends.delete();
+    strobes_seen = 0;
+    latency_max = 0;
+    latency_count = 0;
+    dwells_missed = 0;
+    strobe_previous = 1'b0;
+    codes_previous = '0;
+    segment_plan.delete();
+    segment_tracked = 1'b0;
+    segment_zero = 1'b0;
+    steady_spacing = 1'b0;
+    latency_last = 0;
+
+    ack_previous = 1'b0;
+    request_previous = 1'b0;
+    rdata_previous = '0;
+    ack_rise_cycle = 0;
+  endtask
+
+  task automatic run_case(string name);
+    load_case(name);
 
     #500;
     rst_core_n = 1'b1;
@@ -1446,10 +1673,26 @@
       fail($sformatf("case %s: %0d strobes seen, %0d expected", case_name, strobes_seen, strobe_total));
 
     if (case_name == "workload") report_workload();
-    if (case_name == "resets") reset_tests();
+    if (case_name == "resets" || case_name == "range_resets") reset_tests();
 
     $display("samples %0d, frames %0d, strobes %0d, leveling latency %0d cycles at most", samples_sent, frames_sent,
              strobes_seen, latency_max);
+  endtask
+
+  // main sequence
+  initial begin : control
+    int errors_before;
+    $timeformat(-9, 3, " ns", 0);
+    if ($value$plusargs("case=%s", case_list)) split_case_list();
+    if (case_names.size() == 0) fail("no +case given");
+
+    foreach (case_names[index]) begin
+      if (index > 0) restart_run();
+      errors_before = errors;
+      run_case(case_names[index]);
+      if (case_names.size() > 1) $display("case %s: %s", case_names[index], verdict(errors_before));
+    end
+
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
