module amble_dlm_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_DWELL = 12'h002;
  localparam logic [11:0] ADDRESS_SEG_COUNT = 12'h003;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_EN = 12'h005;
  localparam logic [11:0] ADDRESS_CODE_INIT = 12'h00C;
  localparam logic [11:0] ADDRESS_FIT_REF = 12'h00A;
  localparam logic [11:0] ADDRESS_CODES = 12'h00D;
  localparam logic [11:0] ADDRESS_COEF_LOW = 12'h011;
  localparam logic [11:0] ADDRESS_STATE = 12'h012;
  localparam logic [11:0] ADDRESS_SAMPLE_COUNT = 12'h013;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_DWELL_COUNT = 12'h015;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h040;
  localparam logic [11:0] ADDRESS_LEVEL = 12'h080;
  localparam logic [11:0] ADDRESS_UNLISTED = 12'h0C0;
  localparam logic [11:0] ADDRESS_COEF = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h414D_0001;
  localparam logic [9:0] GAIN_RESET = 10'd512;
  localparam logic [7:0] TILT_RESET = 8'd128;
  localparam logic [31:0] DWELL_RESET = 32'd4;
  localparam logic [31:0] SEG_COUNT_RESET = 32'd15;

  localparam int LATENCY_LIMIT = 2400;
  localparam real RESET_LENGTH_NS = 400.0;
  localparam int ACK_TIMEOUT = 4000;
  localparam int ACK_EDGE_FIRST = 5;
  localparam int ACK_EDGE_LAST = 7;
  localparam int TEST_ACK_LIMIT = 64;
  localparam int STALL_LIMIT = 200000;
  localparam longint CYCLE_LIMIT = 20000000;
  localparam int ERROR_LIMIT = 20;
  localparam int BENCH_SEGMENT = 1280;
  localparam int DWELL_POINTS [6] = '{0, 1, 3, 40, 400, 1200};
  localparam int HOLD_DROP_EDGES [6] = '{-1, 0, 1, 2, 4, 6};
  localparam int HELD_OFF_EDGES [3] = '{1, 4, 8};
  localparam int HELD_OFF_STROBE_OFFSETS [5] = '{-8, -4, -2, 0, 2};

  localparam int SAMPLE_DEPTH = 1 << 20;
  localparam int FIRMWARE_DEPTH = 1 << 16;
  localparam int STROBE_DEPTH = 1 << 16;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h03;
  localparam logic [7:0] OP_WAIT_STROBES = 8'h04;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h05;
  localparam logic [7:0] OP_START_SAMPLES = 8'h06;
  localparam logic [7:0] OP_WAIT_SAMPLES_DONE = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_END = 8'hFF;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [13:0] smp_i = '0;
  logic [13:0] smp_q = '0;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic [9:0] eq_gain;
  logic [7:0] eq_tilt;
  logic eq_strobe;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  amble_dlm dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .eq_gain    (eq_gain),
    .eq_tilt    (eq_tilt),
    .eq_strobe  (eq_strobe),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  real core_period_ns = 7.2727;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg is held low in test mode, where the register port must run on clk_core
  bit reg_clock_on = 1'b1;

  initial begin
    #11.3;
    forever #25.0 clk_reg = reg_clock_on ? ~clk_reg : 1'b0;
  end

  longint core_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // case files
  string case_name = "";
  logic [63:0] sample_word [SAMPLE_DEPTH];
  logic [127:0] firmware_word [FIRMWARE_DEPTH];
  logic [31:0] strobe_word [STROBE_DEPTH];
  int sample_total = 0;
  int firmware_total = 0;
  int strobe_total = 0;

  // run state
  int errors = 0;
  bit checks_on = 1'b0;
  bit samples_started = 1'b0;
  bit samples_done = 1'b0;
  bit bench_stream_on = 1'b0;
  bit strobes_from_case = 1'b1;
  bit firmware_waiting = 1'b0;
  int stall_cycles = 0;

  // firmware shadows
  bit ctrl_enable = 1'b0;
  logic [9:0] gain_init = GAIN_RESET;
  logic [7:0] tilt_init = TILT_RESET;
  logic [6:0] irq_enable = '0;
  bit irq_enable_changing = 1'b0;
  bit enable_rise_window = 1'b0;

  // sample and strobe bookkeeping
  logic sample_frame_last = 1'b0;
  logic sample_dwell_last = 1'b0;
  int samples_sent = 0;
  int frames_sent = 0;
  longint last_sample_cycle = 0;
  longint last_frame_end = -1;
  longint frame_span = 0;
  longint frame_intervals = 0;
  longint dwell_ends[$];
  int strobes_seen = 0;
  int latency_max = 0;
  int latency_count = 0;
  int dwells_missed = 0;
  bit strobe_previous = 1'b0;
  logic [17:0] codes_previous = '0;
  bit segment_plan[$];
  bit segment_tracked = 1'b0;
  bit segment_zero = 1'b0;
  bit steady_spacing = 1'b0;
  int latency_last = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit case_file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case given");
      return;
    end
    folder = {"tests/cases/", case_name, "/"};

    foreach (sample_word[n]) sample_word[n] = '1;
    foreach (firmware_word[n]) firmware_word[n] = '1;
    foreach (strobe_word[n]) strobe_word[n] = '1;

    if (case_file_present({folder, "samples.hex"})) $readmemh({folder, "samples.hex"}, sample_word);
    if (case_file_present({folder, "firmware.hex"})) $readmemh({folder, "firmware.hex"}, firmware_word);
    if (case_file_present({folder, "strobes.hex"})) $readmemh({folder, "strobes.hex"}, strobe_word);

    // each file ends with an all-ones word
    while (sample_total < SAMPLE_DEPTH && sample_word[sample_total] != '1) sample_total++;
    while (firmware_total < FIRMWARE_DEPTH && firmware_word[firmware_total] != '1) firmware_total++;
    while (strobe_total < STROBE_DEPTH && strobe_word[strobe_total] != '1) strobe_total++;
    if (sample_total == SAMPLE_DEPTH || firmware_total == FIRMWARE_DEPTH || strobe_total == STROBE_DEPTH)
      fail($sformatf("case %s: a file has no end word within the bench's depth", case_name));
    $display("case %s: %0d samples, %0d firmware steps, %0d strobes", case_name, sample_total, firmware_total,
             strobe_total);
  endtask

  // sample driver
  task automatic clear_sample_port();
    smp_valid = 1'b0;
    sample_frame_last = 1'b0;
    sample_dwell_last = 1'b0;

    // between samples the resets run shows junk that must be ignored
    if (bench_stream_on) begin
      smp_start = 1'($urandom);
      smp_i = 14'($urandom);
      smp_q = 14'($urandom);
    end else begin
      smp_start = 1'b0;
    end
  endtask

  // inputs change 1 ns after a clk_core edge to keep clear of gated-clock races
  task automatic send_sample(int gap, logic [13:0] i, logic [13:0] q, logic start, logic frame_last,
                             logic dwell_last);
    if (gap > 1) begin
      clear_sample_port();
      repeat (gap - 1) @(posedge clk_core);
      #1;
    end
    smp_i = i;
    smp_q = q;
    smp_start = start;
    smp_valid = 1'b1;
    sample_frame_last = frame_last;
    sample_dwell_last = dwell_last;
    @(posedge clk_core);
    #1;
  endtask

  initial begin : sample_driver
    logic [63:0] word;
    wait (samples_started || bench_stream_on);
    @(posedge clk_core);
    #1;

    if (samples_started) begin
      for (int n = 0; n < sample_total; n++) begin
        word = sample_word[n];
        send_sample(int'(word[63:48]), word[13:0], word[29:16], word[32], word[33], word[34]);
      end
      clear_sample_port();
      samples_done = 1'b1;
    end

    // resets run stream, one dwell of DWELL = 2 per segment
    wait (bench_stream_on);
    forever begin
      for (int n = 0; n < BENCH_SEGMENT; n++) begin
        if (n == 0) begin
          segment_tracked = segment_plan.size() > 0;
          segment_zero = 1'b0;
          if (segment_tracked) segment_zero = segment_plan.pop_front();
        end
        send_sample(steady_spacing ? 6 : $urandom_range(6, 8), segment_zero ? 14'd0 : 14'($urandom), segment_zero ? 14'd0 : 14'($urandom),
                    n == 0, 1'b0, segment_tracked && n == BENCH_SEGMENT - 1);
      end
    end
  end

  // outputs are sampled at the falling edge, after every flop has settled
  always @(negedge clk_core) begin
    logic [17:0] codes;
    int latency;
    codes = {eq_gain, eq_tilt};

    stall_cycles++;
    if (firmware_waiting) stall_cycles = 0;

    // sample taken at the next rising edge
    if (smp_valid) begin
      samples_sent++;
      stall_cycles = 0;
      last_sample_cycle = core_cycle + 1;
      if (smp_start) last_frame_end = -1;
      if (sample_frame_last) begin
        frames_sent++;
        if (last_frame_end >= 0) begin
          frame_span += core_cycle + 1 - last_frame_end;
          frame_intervals++;
        end
        last_frame_end = core_cycle + 1;
      end
      if (sample_dwell_last) dwell_ends.push_back(core_cycle + 1);
    end

    if (checks_on) begin
      if (eq_strobe && strobe_previous) fail("eq_strobe high for more than one cycle");

      if (eq_strobe && !strobe_previous) begin
        stall_cycles = 0;
        strobes_seen++;
        if (dwell_ends.size() > 0) begin
          latency = int'(core_cycle - dwell_ends.pop_front());
          if (latency > latency_max) latency_max = latency;
          latency_last = latency;
          latency_count++;
        end
        if (strobes_from_case) begin
          if (strobes_seen > strobe_total)
            fail($sformatf("strobe %0d not expected (gain %0d, tilt %0d)", strobes_seen, eq_gain, eq_tilt));
          else if (eq_gain != strobe_word[strobes_seen - 1][25:16] || eq_tilt != strobe_word[strobes_seen - 1][7:0])
            fail($sformatf("strobe %0d: gain %0d tilt %0d, expected gain %0d tilt %0d", strobes_seen, eq_gain,
                           eq_tilt, strobe_word[strobes_seen - 1][25:16], strobe_word[strobes_seen - 1][7:0]));
        end else if (codes != codes_previous) begin
          fail($sformatf("strobe %0d moved the codes with the loop off (gain %0d tilt %0d)", strobes_seen,
                         eq_gain, eq_tilt));
        end
      end

      // a dwell end that never strobes
      if (dwell_ends.size() > 0 && core_cycle - dwell_ends[0] > longint'(LATENCY_LIMIT)) begin
        fail($sformatf("no eq_strobe within %0d cycles of the dwell's last sample at cycle %0d", LATENCY_LIMIT,
                       dwell_ends[0]));
        latency_max = LATENCY_LIMIT + 1;
        dwells_missed++;
        void'(dwell_ends.pop_front());
      end

      // codes move with eq_strobe, at an enable rise, or to their reset values
      if (codes != codes_previous && !eq_strobe) begin
        if (!rst_core_n) begin
          if (eq_gain != GAIN_RESET || eq_tilt != TILT_RESET)
            fail($sformatf("codes %0d/%0d during core reset", eq_gain, eq_tilt));
        end else if (enable_rise_window) begin
          if ((eq_gain != codes_previous[17:8] && eq_gain != gain_init) ||
              (eq_tilt != codes_previous[7:0] && eq_tilt != tilt_init))
            fail($sformatf("codes %0d/%0d at enable, CODE_INIT holds %0d/%0d", eq_gain, eq_tilt, gain_init,
                           tilt_init));
        end else begin
          fail($sformatf("codes changed from %0d/%0d to %0d/%0d without eq_strobe", codes_previous[17:8],
                         codes_previous[7:0], eq_gain, eq_tilt));
        end
      end

      if (irq && irq_enable == '0 && !irq_enable_changing) fail("irq high while IRQ_EN is 0");
    end

    strobe_previous = eq_strobe;
    codes_previous = codes;

    // watchdog
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: no sample, strobe or register transfer for %0d cycles", STALL_LIMIT));
      $finish;
    end
    if (core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  end

  // register port rules
  int core_reset_edges = 0;
  bit ack_previous = 1'b0;
  bit request_previous = 1'b0;
  logic [31:0] rdata_previous = '0;
  longint ack_rise_cycle = 0;

  always @(posedge clk_reg) begin
    if (!rst_core_n) core_reset_edges++;
    else core_reset_edges = 0;
  end

  always @(negedge clk_reg) begin
    if (checks_on) begin
      if (reg_ack && !ack_previous && !request_previous) fail("reg_ack rose while reg_req was low");

      // either reset forces the acknowledge low
      if (!reg_ack && ack_previous && request_previous && rst_core_n && rst_reg_n)
        fail("reg_ack fell while reg_req was high");

      if (reg_ack && ack_previous && !reg_we && reg_rdata != rdata_previous)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_previous, reg_rdata));

      if (reg_ack && !rst_reg_n) fail("reg_ack high during register-port reset");
      if (reg_ack && core_reset_edges >= 3)
        fail($sformatf("reg_ack high %0d clk_reg cycles into a core reset", core_reset_edges));
    end
    if (reg_ack && !ack_previous) ack_rise_cycle = reg_cycle;
    ack_previous = reg_ack;
    request_previous = reg_req;
    rdata_previous = reg_rdata;
  end

  // four-phase register transfer, driven 2 ns after a clk_reg edge
  task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input bit immediate, output logic [31:0] read_data,
                                   output bit acknowledged, output realtime ack_time);
    int waited;
    bit irq_at_request;
    int strobes_at_request;
    logic [17:0] codes_at_ack;
    logic [6:0] enabled_status;

    read_data = '0;
    acknowledged = 1'b0;
    ack_time = 0;
    if (immediate) begin
      #1;
    end else begin
      @(posedge clk_reg);
      #2;
    end
    if (!rst_reg_n) return;

    reg_addr = address;
    reg_we = write;
    if (write) reg_wdata = data;
    if (write && address == ADDRESS_CTRL && data[0] && !ctrl_enable) enable_rise_window = 1'b1;
    if (write && address == ADDRESS_IRQ_EN) irq_enable_changing = 1'b1;
    irq_at_request = irq;
    strobes_at_request = strobes_seen;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      #2;
      if (!rst_reg_n) break;
      if (reg_ack) begin
        acknowledged = 1'b1;
        ack_time = $realtime;
        read_data = reg_rdata;
        break;
      end
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for %s 0x%03h", ACK_TIMEOUT,
                       write ? "write" : "read", address));
        break;
      end
    end
    codes_at_ack = {eq_gain, eq_tilt};
    reg_req = 1'b0;

    waited = 0;
    while (rst_reg_n && reg_ack && waited < ACK_TIMEOUT) begin
      @(posedge clk_reg);
      #2;
      waited++;
    end
    if (waited == ACK_TIMEOUT) fail($sformatf("reg_ack stuck high after 0x%03h", address));
    stall_cycles = 0;

    if (acknowledged && write) begin
      case (address)
        ADDRESS_CTRL: ctrl_enable = data[0];
        ADDRESS_CODE_INIT: begin
          gain_init = data[9:0];
          tilt_init = data[23:16];
        end
        ADDRESS_IRQ_EN: irq_enable = data[6:0];
        default: ;
      endcase
    end

    // interrupt against the status read back
    if (acknowledged && !write && address == ADDRESS_STATUS && rst_core_n) begin
      enabled_status = read_data[6:0] & irq_enable;
      if (enabled_status != '0 && !irq)
        fail($sformatf("STATUS %02h with IRQ_EN %02h but irq low", read_data[6:0], irq_enable));
      if (irq_at_request && enabled_status == '0)
        fail($sformatf("irq high before a read of STATUS %02h with IRQ_EN %02h", read_data[6:0], irq_enable));
    end
    if (acknowledged && !write && address == ADDRESS_IRQ_EN) irq_enable = read_data[6:0];

    // CODES against the ports when no strobe came in between
    if (acknowledged && !write && address == ADDRESS_CODES && rst_core_n && !enable_rise_window) begin
      @(negedge clk_core);
      if (strobes_seen == strobes_at_request && codes_at_ack == {eq_gain, eq_tilt} &&
          read_data != {8'd0, eq_tilt, 6'd0, eq_gain})
        fail($sformatf("CODES reads %08h, ports show gain %0d tilt %0d", read_data, eq_gain, eq_tilt));
    end

    if (enable_rise_window) begin
      @(posedge clk_reg);
      #2;
      enable_rise_window = 1'b0;
    end
    irq_enable_changing = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    realtime ack_time;
    register_transfer(1'b1, address, data, 1'b0, unused, acknowledged, ack_time);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    realtime ack_time;
    register_transfer(1'b0, address, '0, 1'b0, data, acknowledged, ack_time);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string context_name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", context_name, address, data, expected));
  endtask

  // firmware engine
  task automatic run_firmware();
    logic [127:0] word;
    logic [7:0] op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] argument;
    logic [31:0] read_data;
    int reads;

    for (int step = 0; step < FIRMWARE_DEPTH; step++) begin
      word = firmware_word[step];
      op = word[127:120];
      address = word[107:96];
      data = word[95:64];
      mask = word[63:32];
      argument = word[31:0];

      case (op)
        OP_WRITE: write_register(address, data);

        OP_READ: begin
          read_register(address, read_data);
          if ((read_data & mask) != (data & mask))
            fail($sformatf("step %0d: 0x%03h reads %08h, expected %08h under mask %08h", step, address,
                           read_data, data, mask));
        end

        OP_WAIT_SAMPLES: begin
          while (samples_sent < argument && !samples_done) @(posedge clk_core);
          if (samples_sent < argument)
            fail($sformatf("step %0d: waits for %0d samples, the case sends %0d", step, argument, samples_sent));
        end

        OP_WAIT_STROBES: begin
          while (strobes_seen < argument) @(posedge clk_core);
        end

        OP_WAIT_CYCLES: begin
          firmware_waiting = 1'b1;
          repeat (argument) @(posedge clk_core);
          firmware_waiting = 1'b0;
        end

        OP_START_SAMPLES: samples_started = 1'b1;

        OP_WAIT_SAMPLES_DONE: begin
          if (!samples_started) fail($sformatf("step %0d: waits for samples that were never started", step));
          else wait (samples_done);
        end

        OP_POLL: begin
          reads = 0;
          do begin
            read_register(address, read_data);
            reads++;
          end while ((read_data & mask) != (data & mask) && reads < argument);
          if ((read_data & mask) != (data & mask))
            fail($sformatf("step %0d: 0x%03h still reads %08h after %0d polls, waiting for %08h under mask %08h",
                           step, address, read_data, reads, data, mask));
        end

        OP_END: return;

        default: fail($sformatf("step %0d: unknown firmware op %02h", step, op));
      endcase
    end
  endtask

  // sustained workload figures
  task automatic report_workload();
    logic [31:0] frame_count;
    longint dropped;
    longint frame_cycles;

    if (samples_started) wait (samples_done);
    firmware_waiting = 1'b1;
    while (core_cycle < last_sample_cycle + longint'(LATENCY_LIMIT) + 100) @(posedge clk_core);
    firmware_waiting = 1'b0;
    read_register(ADDRESS_FRAME_COUNT, frame_count);

    dropped = longint'(frames_sent) - longint'(frame_count);
    frame_cycles = frame_intervals > 0 ? (frame_span + frame_intervals - 1) / frame_intervals : 0;
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE dropped_frames %0d", dropped);
    $display("FIGURE leveling_latency_cycles %0d", latency_max);

    if (frame_intervals == 0) fail("workload: no two frames in one segment to measure the frame period");
    if (latency_count == 0) fail("workload: no dwell end to measure the leveling latency");
    if (dropped != 0) fail($sformatf("workload: %0d frames sent, FRAME_COUNT reads %0d", frames_sent, frame_count));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("workload: leveling latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
  endtask

  // resets
  task automatic note_core_reset();
    ctrl_enable = 1'b0;
    gain_init = GAIN_RESET;
    tilt_init = TILT_RESET;
    irq_enable = '0;
    dwell_ends.delete();
  endtask

  // dwell ends of the next full segments of the bench stream
  task automatic wait_tracked_dwells(int count, string context_name);
    int missed_before;
    missed_before = dwells_missed;
    firmware_waiting = 1'b1;
    wait (latency_count >= count || dwells_missed > missed_before);
    firmware_waiting = 1'b0;
    if (dwells_missed > missed_before) fail($sformatf("%s: a dwell end gave no strobe", context_name));
  endtask

  task automatic expect_dwell_end(string context_name);
    segment_plan.push_back(1'b0);
    wait_tracked_dwells(latency_count + 1, context_name);
  endtask

  task automatic enable_monitor(string context_name);
    logic [9:0] gain;
    logic [7:0] tilt;
    gain = 10'($urandom);
    tilt = 8'($urandom);
    if (gain == GAIN_RESET) gain = gain + 10'd1;
    if (tilt == TILT_RESET) tilt = tilt + 8'd1;
    write_register(ADDRESS_CTRL, 32'd0);
    write_register(ADDRESS_DWELL, 32'd2);
    write_register(ADDRESS_SEG_COUNT, 32'($urandom_range(0, 15)));
    write_register(ADDRESS_IRQ_EN, 32'($urandom_range(0, 127)));
    write_register(ADDRESS_CODE_INIT, {8'd0, tilt, 6'd0, gain});
    write_register(ADDRESS_CTRL, 32'd1);
    if (eq_gain != gain || eq_tilt != tilt)
      fail($sformatf("%s: codes %0d/%0d after enable, CODE_INIT %0d/%0d", context_name, eq_gain, eq_tilt, gain, tilt));
  endtask

  // kind 1: rst_core_n, 2: rst_reg_n, 3: both
  // a dwell point counts core cycles back from a strobe, taking the last dwell's latency at a steady spacing
  task automatic reset_scenario(int kind, int offset, bit with_transfer, bit write_transfer, int dwell_point = -1);
    bit core;
    bit port;
    string name;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] probe;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] first_data;
    bit acknowledged;
    bit first_acknowledged;
    realtime ack_time;
    realtime first_ack_time;
    realtime assert_time;
    realtime release_time;

    core = kind != 2;
    port = kind != 1;
    name = $sformatf("%s reset at transfer cycle %0d%s", kind == 1 ? "core" : kind == 2 ? "port" : "both",
                     offset, with_transfer ? (write_transfer ? " of a write" : " of a read") : " without transfer");
    if (dwell_point >= 0)
      name = $sformatf("%s reset %0d cycles before a strobe", kind == 1 ? "core" : kind == 2 ? "port" : "both",
                       dwell_point);
    old_value = $urandom | 32'h1;
    new_value = old_value ^ ($urandom | 32'h100);
    probe = ~new_value;
    if (probe == old_value) probe = probe ^ 32'h8000_0000;
    acknowledged = 1'b0;
    ack_time = 0;
    data = '0;

    write_register(ADDRESS_COEF_LOW, old_value);
    repeat ($urandom_range(0, 2000)) @(posedge clk_core);

    fork
      begin
        if (dwell_point >= 0) begin
          segment_plan.push_back(1'b0);
          wait (dwell_ends.size() > 0);
          if (dwell_point == 0) begin
            do @(negedge clk_core); while (!eq_strobe);
            #0.5;
          end else begin
            repeat (latency_last + 1 - dwell_point) @(posedge clk_core);
            #($urandom_range(500, 6500) / 1000.0);
          end
        end else begin
          @(posedge clk_reg);
          #2;
          repeat (offset) @(posedge clk_reg);
          #($urandom_range(1000, 45000) / 1000.0);
        end
        assert_time = $realtime;
        if (core) begin
          rst_core_n = 1'b0;
          note_core_reset();
        end
        if (port) rst_reg_n = 1'b0;

        // a request raised inside the port reset must never be taken
        if (port) begin
          repeat (2) @(posedge clk_reg);
          #2;
          reg_addr = ADDRESS_COEF_LOW;
          reg_we = 1'b1;
          reg_wdata = probe;
          reg_req = 1'b1;
          repeat (3) @(posedge clk_reg);
          #2;
          reg_req = 1'b0;
        end

        #(assert_time + RESET_LENGTH_NS - $realtime);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        release_time = $realtime;
      end
      if (with_transfer)
        register_transfer(write_transfer, ADDRESS_COEF_LOW, new_value, 1'b0, data, acknowledged, ack_time);
    join

    // first access after the reset, raised in the cycle of the release
    register_transfer(1'b0, ADDRESS_ID, '0, 1'b1, first_data, first_acknowledged, first_ack_time);
    if (!first_acknowledged || first_data != ID_VALUE)
      fail($sformatf("%s: first read of ID gave %08h", name, first_data));

    // outcome of the transfer that the reset met
    if (with_transfer && !write_transfer && acknowledged) begin
      expected = kind == 1 && ack_time > release_time ? 32'd0 : old_value;
      if (data != expected) fail($sformatf("%s: read returned %08h, expected %08h", name, data, expected));
    end
    read_register(ADDRESS_COEF_LOW, data);
    if (core && port) begin
      expected = 32'd0;
    end else if (core) begin
      expected = with_transfer && write_transfer && acknowledged && ack_time > release_time ? new_value : 32'd0;
    end else if (with_transfer && write_transfer && acknowledged && ack_time < assert_time) begin
      expected = new_value;
    end else begin
      expected = old_value;
    end
    if (kind == 2 && with_transfer && write_transfer && !(acknowledged && ack_time < assert_time)) begin
      if (data != old_value && data != new_value)
        fail($sformatf("%s: COEF_LOW reads %08h, expected %08h or %08h", name, data, old_value, new_value));
    end else if (data != expected) begin
      fail($sformatf("%s: COEF_LOW reads %08h, expected %08h", name, data, expected));
    end

    if (core) begin
      expect_register(ADDRESS_CTRL, 32'd0, name);
      expect_register(ADDRESS_DWELL, DWELL_RESET, name);
      expect_register(ADDRESS_SEG_COUNT, SEG_COUNT_RESET, name);
      expect_register(ADDRESS_IRQ_EN, 32'd0, name);
      expect_register(ADDRESS_STATUS, 32'd0, name);
      expect_register(ADDRESS_CODE_INIT, {8'd0, TILT_RESET, 6'd0, GAIN_RESET}, name);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'd0, name);
      expect_register(ADDRESS_FRAME_COUNT, 32'd0, name);
      expect_register(ADDRESS_DWELL_COUNT, 32'd0, name);
      expect_register(ADDRESS_CODES, {8'd0, TILT_RESET, 6'd0, GAIN_RESET}, name);
      if (eq_gain != GAIN_RESET || eq_tilt != TILT_RESET)
        fail($sformatf("%s: codes %0d/%0d, expected reset values", name, eq_gain, eq_tilt));
      if (irq) fail($sformatf("%s: irq high after core reset", name));
      enable_monitor(name);
    end else begin
      expect_register(ADDRESS_CTRL, 32'd1, name);
      expect_register(ADDRESS_DWELL, 32'd2, name);
      expect_register(ADDRESS_IRQ_EN, {25'd0, irq_enable}, name);
      read_register(ADDRESS_STATUS, data);
    end
  endtask

  // read whose reg_ack edge is counted from the clk_reg edge before the launch
  task automatic counted_read(logic [11:0] address, bit immediate, output logic [31:0] data, output int edges,
                              output bit acknowledged);
    realtime ack_time;
    longint launch_cycle;
    if (!immediate) begin
      @(posedge clk_reg);
      #1;
    end
    launch_cycle = reg_cycle;
    register_transfer(1'b0, address, '0, 1'b1, data, acknowledged, ack_time);
    edges = int'(ack_rise_cycle - launch_cycle);
  endtask

  // the transfers after a reset case, each acknowledged with its own data
  // the ID read is raised at once and only bounded below, because the port may still hold it
  task automatic expect_clean_port(string name, bit immediate);
    logic [31:0] data;
    logic [31:0] value;
    int edges;
    bit acknowledged;

    counted_read(ADDRESS_ID, immediate, data, edges, acknowledged);
    if (!acknowledged || data != ID_VALUE)
      fail($sformatf("%s: next read of ID gave %08h", name, data));
    else if (edges < ACK_EDGE_FIRST)
      fail($sformatf("%s: next read of ID acknowledged at clk_reg edge %0d, before edge %0d", name, edges,
                     ACK_EDGE_FIRST));

    value = $urandom;
    if (value == ID_VALUE) value = ~value;
    write_register(ADDRESS_COEF_LOW, value);
    expect_register(ADDRESS_COEF_LOW, value, name);

    // an idle port, so the transfer follows the interface's edge table
    repeat (6) @(posedge clk_reg);
    counted_read(ADDRESS_ID, 1'b0, data, edges, acknowledged);
    if (!acknowledged || data != ID_VALUE)
      fail($sformatf("%s: read of ID on an idle port gave %08h", name, data));
    else if (edges < ACK_EDGE_FIRST || edges > ACK_EDGE_LAST)
      fail($sformatf("%s: reg_ack of a read on an idle port at clk_reg edge %0d, expected %0d to %0d", name, edges,
                     ACK_EDGE_FIRST, ACK_EDGE_LAST));
  endtask

  function automatic string verdict(int errors_before);
    return errors == errors_before ? "pass" : "FAIL";
  endfunction

  // rst_core_n while reg_ack is up
  // drop_edge is the clk_reg edge after the release at which reg_req falls, 0 holds it to the repeat's reg_ack
  // and -1 drops it inside the reset
  task automatic core_reset_under_ack(bit write, int drop_edge);
    string name;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    bit repeated;
    bit acknowledged;
    int waited;
    int edges;
    realtime assert_time;

    name = $sformatf("core reset under reg_ack of a %s, reg_req %s", write ? string'("write") : string'("read"),
                     drop_edge < 0 ? string'("dropped inside the reset") : drop_edge == 0 ?
                     string'("held to the repeat's reg_ack") :
                     $sformatf("held %0d edges past the release", drop_edge));
    address = write ? ADDRESS_COEF_LOW : ADDRESS_DWELL;
    value = write ? $urandom : 32'($urandom_range(5, 255));
    if (value == ID_VALUE) value = ~value;
    if (!write) write_register(ADDRESS_DWELL, value);

    // the read data register holds ID, so a stray acknowledge shows in the data
    read_register(ADDRESS_ID, data);

    @(posedge clk_reg);
    #2;
    reg_addr = address;
    reg_we = write;
    reg_wdata = write ? value : $urandom;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #2;
      waited++;
    end while (!reg_ack && waited < ACK_TIMEOUT);
    if (!reg_ack) fail($sformatf("%s: no reg_ack before the reset", name));
    else if (!write && reg_rdata != value)
      fail($sformatf("%s: read before the reset returned %08h, expected %08h", name, reg_rdata, value));

    #($urandom_range(0, 45000) / 1000.0);
    assert_time = $realtime;
    rst_core_n = 1'b0;
    note_core_reset();
    if (drop_edge < 0) begin
      repeat (2) @(posedge clk_reg);
      #2;
      reg_req = 1'b0;
    end
    #(assert_time + RESET_LENGTH_NS - $realtime);
    rst_core_n = 1'b1;

    // reg_req is high at the first edge after the release, so the access is performed again
    repeated = 1'b0;
    waited = 0;
    while (drop_edge >= 0) begin
      @(posedge clk_reg);
      #2;
      waited++;
      if (reg_ack && !repeated) begin
        repeated = 1'b1;
        data = reg_rdata;
      end
      if (waited == drop_edge || (drop_edge == 0 && repeated)) break;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("%s: the repeat gave no reg_ack", name));
        break;
      end
    end
    reg_req = 1'b0;
    if (repeated && !write && data != DWELL_RESET)
      fail($sformatf("%s: repeated read returned %08h, expected the reset value %08h", name, data, DWELL_RESET));
    waited = 0;
    while (reg_ack && waited < ACK_TIMEOUT) begin
      @(posedge clk_reg);
      #2;
      waited++;
    end

    // the next request waits for the repeat, so its reg_ack and data are its own
    counted_read(write ? ADDRESS_COEF_LOW : ADDRESS_ID, 1'b0, data, edges, acknowledged);
    expected = !write ? ID_VALUE : drop_edge < 0 ? 32'd0 : value;
    if (!acknowledged || data != expected)
      fail($sformatf("%s: next read of 0x%03h gave %08h, expected %08h", name, write ? ADDRESS_COEF_LOW : ADDRESS_ID,
                     data, expected));
    else if (edges < ACK_EDGE_FIRST)
      fail($sformatf("%s: next read acknowledged at clk_reg edge %0d, before edge %0d", name, edges, ACK_EDGE_FIRST));
    expect_register(ADDRESS_DWELL, DWELL_RESET, name);

    expect_clean_port(name, 1'b0);
    enable_monitor(name);
  endtask

  // a requester that the port reset does not reach keeps reg_req high through it
  task automatic port_reset_held_request(bit write, int offset);
    string name;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    longint release_cycle;
    int waited;
    int edges;

    name = $sformatf("port reset at edge %0d of a %s, reg_req held through it", offset,
                     write ? string'("write") : string'("read"));
    old_value = $urandom | 32'h1;
    new_value = old_value ^ ($urandom | 32'h100);
    write_register(ADDRESS_COEF_LOW, old_value);
    read_register(ADDRESS_ID, data);

    @(posedge clk_reg);
    #2;
    reg_addr = ADDRESS_COEF_LOW;
    reg_we = write;
    reg_wdata = new_value;
    reg_req = 1'b1;
    repeat (offset) @(posedge clk_reg);
    #($urandom_range(2000, 47000) / 1000.0);
    rst_reg_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_reg_n = 1'b1;
    release_cycle = reg_cycle;

    // level sampling takes the request again after the release
    waited = 0;
    do begin
      @(posedge clk_reg);
      #2;
      waited++;
    end while (!reg_ack && waited < ACK_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack after the release", name));
    end else begin
      edges = int'(reg_cycle - release_cycle);
      if (edges < ACK_EDGE_FIRST)
        fail($sformatf("%s: reg_ack at clk_reg edge %0d after the release, before edge %0d", name, edges,
                       ACK_EDGE_FIRST));
      if (!write && reg_rdata != old_value)
        fail($sformatf("%s: read after the release returned %08h, expected %08h", name, reg_rdata, old_value));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < ACK_TIMEOUT) begin
      @(posedge clk_reg);
      #2;
      waited++;
    end

    // a write is performed after the release with its own data, perhaps for the second time
    expect_register(ADDRESS_COEF_LOW, write ? new_value : old_value, name);
    expect_clean_port(name, 1'b0);
  endtask

  // COEF[k] write cut by the port reset, placed in clk_core cycles from the launch
  task automatic coef_write_port_reset(int delay_cycles);
    string name;
    logic [31:0] low;
    logic [31:0] data;
    logic [11:0] address;

    name = $sformatf("port reset %0d clk_core cycles into a COEF write", delay_cycles);
    low = $urandom;
    if (low == ID_VALUE) low = ~low;
    write_register(ADDRESS_COEF_LOW, low);
    expect_register(ADDRESS_COEF_LOW, low, name);

    // the read data register now holds COEF_LOW, which a stray acknowledge would return
    address = ADDRESS_COEF + 12'($urandom_range(0, 255));
    @(posedge clk_reg);
    #2;
    reg_addr = address;
    reg_we = 1'b1;
    reg_wdata = $urandom;
    reg_req = 1'b1;
    fork
      begin
        #(delay_cycles * core_period_ns);
        rst_reg_n = 1'b0;
        #(RESET_LENGTH_NS);
        rst_reg_n = 1'b1;
      end
      begin
        do begin
          @(posedge clk_reg);
          #2;
        end while (rst_reg_n && !reg_ack);
        reg_req = 1'b0;
      end
    join

    // next request raised in the cycle of the release
    expect_clean_port(name, 1'b1);
    expect_register(address, 32'd0, name);
  endtask

  // FIT_REF write held off by a dwell end and cut by the port reset
  // the reset falls edge_offset clk_reg edges after the launch, or with near_strobe set
  // strobe_offset clk_core cycles from the strobe that the last dwell's latency predicts
  task automatic held_off_write_port_reset(bit near_strobe, int edge_offset, int strobe_offset);
    string name;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] early_data;
    longint strobe_cycle;
    bit acknowledged;
    int first;
    int waited;

    name = near_strobe ? $sformatf("port reset %0d clk_core cycles from the strobe under a held-off write",
                                   strobe_offset) :
                         $sformatf("port reset at edge %0d of a held-off write", edge_offset);
    old_value = 32'($urandom_range(0, 8191));
    new_value = old_value ^ 32'($urandom_range(1, 8191));
    write_register(ADDRESS_FIT_REF, old_value);

    first = latency_count;
    segment_plan.push_back(1'b0);
    wait (dwell_ends.size() > 0);
    strobe_cycle = dwell_ends[0] + longint'(latency_last);
    repeat (100) @(posedge clk_core);
    read_register(ADDRESS_STATE, data);
    if (!data[1]) fail($sformatf("%s: STATE reads %08h, no dwell end in flight to hold the write off", name, data));

    @(posedge clk_reg);
    #2;
    reg_addr = ADDRESS_FIT_REF;
    reg_we = 1'b1;
    reg_wdata = new_value;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    fork
      begin
        if (near_strobe) begin
          while (core_cycle < strobe_cycle + longint'(strobe_offset)) @(posedge clk_core);
          #($urandom_range(500, 6500) / 1000.0);
        end else begin
          repeat (edge_offset) @(posedge clk_reg);
          #($urandom_range(2000, 47000) / 1000.0);
        end
        rst_reg_n = 1'b0;
        #(RESET_LENGTH_NS);
        rst_reg_n = 1'b1;
      end
      begin
        waited = 0;
        forever begin
          @(posedge clk_reg);
          #2;
          waited++;
          if (!rst_reg_n) break;
          if (reg_ack) begin
            acknowledged = 1'b1;
            break;
          end
          if (waited == ACK_TIMEOUT) begin
            fail($sformatf("%s: no reg_ack and no reset within %0d clk_reg cycles", name, ACK_TIMEOUT));
            break;
          end
        end
        reg_req = 1'b0;
      end
    join
    if (acknowledged && !near_strobe) fail($sformatf("%s: write acknowledged while a dwell end was in flight", name));

    expect_clean_port(name, 1'b1);
    read_register(ADDRESS_FIT_REF, early_data);
    wait_tracked_dwells(first + 1, name);
    read_register(ADDRESS_FIT_REF, data);

    $display("resets: %s: %s", name, acknowledged ? string'("acknowledged") :
             data == new_value ? string'("performed") : string'("dropped"));

    // a write is performed whole or not at all, and one cut mid-flight falls under the hold-off and is dropped
    if (acknowledged) begin
      if (early_data != new_value || data != new_value)
        fail($sformatf("%s: acknowledged write, FIT_REF reads %08h then %08h, expected %08h", name, early_data, data,
                       new_value));
    end else if (!near_strobe) begin
      if (early_data != old_value || data != old_value)
        fail($sformatf("%s: dropped write, FIT_REF reads %08h then %08h, expected %08h", name, early_data, data,
                       old_value));
    end else if ((early_data != old_value && early_data != new_value) || (data != old_value && data != new_value) ||
                 (early_data == new_value && data != new_value)) begin
      fail($sformatf("%s: FIT_REF reads %08h then %08h, expected %08h or %08h", name, early_data, data, old_value,
                     new_value));
    end
  endtask

  // register-port reset cases
  task automatic port_reset_cases();
    int errors_before;
    int placements;

    errors_before = errors;
    placements = 0;
    for (int write = 0; write <= 1; write++) begin
      foreach (HOLD_DROP_EDGES[n]) begin
        core_reset_under_ack(write[0], HOLD_DROP_EDGES[n]);
        placements++;
      end
    end
    expect_dwell_end("after core resets under reg_ack");
    $display("resets: core reset under reg_ack with reg_req held, %0d placements, %s", placements,
             verdict(errors_before));

    errors_before = errors;
    placements = 0;
    for (int offset = 0; offset <= 9; offset++) begin
      port_reset_held_request(1'b1, offset);
      if (offset % 2 == 1) port_reset_held_request(1'b0, offset);
      placements += 1 + offset % 2;
    end
    $display("resets: port reset with reg_req held through it, %0d placements, %s", placements,
             verdict(errors_before));

    errors_before = errors;
    placements = 0;
    for (int delay = 8; delay <= 64; delay += 2) begin
      coef_write_port_reset(delay);
      placements++;
    end
    $display("resets: port reset under a COEF write, %0d placements, %s", placements, verdict(errors_before));

    // held off by a dwell end, at a steady spacing so that the strobe can be predicted
    errors_before = errors;
    placements = 0;
    steady_spacing = 1'b1;
    expect_dwell_end("before held-off writes");
    foreach (HELD_OFF_EDGES[n]) begin
      held_off_write_port_reset(1'b0, HELD_OFF_EDGES[n], 0);
      placements++;
    end
    foreach (HELD_OFF_STROBE_OFFSETS[n]) begin
      held_off_write_port_reset(1'b1, 0, HELD_OFF_STROBE_OFFSETS[n]);
      placements++;
    end
    steady_spacing = 1'b0;
    $display("resets: port reset under a held-off write, %0d placements, %s", placements, verdict(errors_before));
  endtask

  // windows w and w + 4 share a segment, and only segments 0 and 1 are visited
  function automatic logic [31:0] window_word(int window, int pass);
    int segment;
    int slot;
    logic pilot;
    segment = (window + 2 * pass) % 4;
    slot = window / 4;
    pilot = segment < 2 && (slot == 0 || slot == 15);
    return {1'b1, 6'd0, pilot, 4'd0, 4'(segment), 8'(16 * slot), 8'(16 * slot + 7)};
  endfunction

  task automatic check_levels(int pass, int dwells, string context_name);
    logic [31:0] data;
    int segment;
    bit valid;
    bit fresh;
    for (int w = 0; w < 64; w++) begin
      segment = (w + 2 * pass) % 4;
      valid = segment < dwells;
      fresh = dwells == 1 && segment == 0;
      read_register(ADDRESS_LEVEL + 12'(w), data);
      if (data[31] != valid || data[30] != fresh || data[29:16] != '0)
        fail($sformatf("%s: LEVEL[%0d] reads %08h after %0d dwells of segment %0d", context_name, w, data, dwells,
                       segment));
      else if (valid && segment == 1 && data[15:0] != '0)
        fail($sformatf("%s: LEVEL[%0d] reads %08h for zero input", context_name, w, data));
      else if (valid && segment == 0 && data[15:0] == '0)
        fail($sformatf("%s: LEVEL[%0d] reads 0 for full-scale noise", context_name, w));
    end
  endtask

  // all 64 windows, two visited segments, zero input in the second
  task automatic window_table_pass(int pass);
    logic [31:0] data;
    int first;
    string name;
    name = $sformatf("window table pass %0d", pass);

    write_register(ADDRESS_CTRL, 32'd0);
    firmware_waiting = 1'b1;
    repeat (LATENCY_LIMIT + 500) @(posedge clk_core);
    firmware_waiting = 1'b0;
    write_register(ADDRESS_SEG_COUNT, 32'd1);
    write_register(ADDRESS_DWELL, 32'd2);
    for (int w = 0; w < 64; w++) write_register(ADDRESS_WINDOW + 12'(w), window_word(w, pass));

    // read-only and unlisted addresses ignore writes
    for (int w = 0; w < 64; w++) begin
      write_register(ADDRESS_LEVEL + 12'(w), $urandom);
      write_register(ADDRESS_UNLISTED + 12'(w), $urandom);
    end
    for (int w = 0; w < 64; w++) begin
      expect_register(ADDRESS_WINDOW + 12'(w), window_word(w, pass), name);
      expect_register(ADDRESS_UNLISTED + 12'(w), 32'd0, name);
      read_register(ADDRESS_LEVEL + 12'(w), data);
      if (data[31:30] != 2'b00) fail($sformatf("%s: LEVEL[%0d] reads %08h after its window was written", name, w, data));
    end

    write_register(ADDRESS_STATUS, 32'h7F);
    write_register(ADDRESS_CTRL, 32'd1);
    first = latency_count;
    segment_plan.push_back(1'b0);
    segment_plan.push_back(1'b1);

    wait_tracked_dwells(first + 1, name);
    check_levels(pass, 1, name);
    read_register(ADDRESS_STATE, data);
    if (data[0]) fail($sformatf("%s: STATE.FIT_VALID set before every pilot was measured", name));

    wait_tracked_dwells(first + 2, name);
    check_levels(pass, 2, name);
    read_register(ADDRESS_STATE, data);
    if (!data[0]) fail($sformatf("%s: STATE.FIT_VALID clear after every pilot was measured", name));
    read_register(ADDRESS_STATUS, data);
    if (data[3:2] != 2'b00) fail($sformatf("%s: STATUS reads %02h, no window rejected and no invalid fit", name, data));
  endtask

  // register transfer in test mode, driven 1 ns after a clk_core edge
  task automatic test_mode_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                    output logic [31:0] read_data);
    int waited;
    read_data = '0;
    @(posedge clk_core);
    #1;
    if (reg_ack) fail($sformatf("test mode: reg_ack high before the request for 0x%03h", address));
    reg_addr = address;
    reg_we = write;
    if (write) reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_core);
      #1;
      waited++;
    end while (!reg_ack && waited < TEST_ACK_LIMIT);
    if (!reg_ack) begin
      fail($sformatf("test mode: no reg_ack within %0d clk_core cycles for %s 0x%03h", TEST_ACK_LIMIT,
                     write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack && waited < TEST_ACK_LIMIT) begin
      if (!write && reg_rdata != read_data)
        fail($sformatf("test mode: reg_rdata changed from %08h to %08h while reg_ack was high", read_data,
                       reg_rdata));
      @(posedge clk_core);
      #1;
      waited++;
    end
    if (reg_ack) fail($sformatf("test mode: reg_ack stuck high after 0x%03h", address));
    stall_cycles = 0;
  endtask

  task automatic test_mode_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    test_mode_transfer(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("test mode: register 0x%03h reads %08h, expected %08h", address, data, expected));
  endtask

  // both resets are held while test_mode moves, so neither domain sees the clock switch
  task automatic switch_mode(bit test);
    realtime assert_time;

    @(posedge clk_core);
    #1;
    assert_time = $realtime;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    note_core_reset();
    #(RESET_LENGTH_NS / 4.0);
    test_mode = test;
    reg_clock_on = !test;
    #(assert_time + RESET_LENGTH_NS - $realtime);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic test_mode_phase();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] window;

    write_register(ADDRESS_CTRL, 32'd0);
    switch_mode(1'b1);

    // the synchronizers are bypassed, so the first request may follow the release at once
    test_mode_expect(ADDRESS_ID, ID_VALUE);
    test_mode_expect(ADDRESS_CTRL, 32'd0);
    test_mode_expect(ADDRESS_DWELL, DWELL_RESET);
    test_mode_expect(ADDRESS_SEG_COUNT, SEG_COUNT_RESET);
    test_mode_expect(ADDRESS_CODE_INIT, {8'd0, TILT_RESET, 6'd0, GAIN_RESET});
    test_mode_expect(ADDRESS_COEF_LOW, 32'd0);

    value = $urandom | 32'h1;
    window = {1'b1, 6'd0, 1'b0, 4'd0, 4'($urandom_range(0, 15)), 8'($urandom), 8'($urandom)};
    test_mode_transfer(1'b1, ADDRESS_COEF_LOW, value, data);
    test_mode_transfer(1'b1, ADDRESS_DWELL, 32'd9, data);
    test_mode_transfer(1'b1, ADDRESS_WINDOW + 12'd21, window, data);
    test_mode_transfer(1'b1, ADDRESS_UNLISTED, ~value, data);
    test_mode_expect(ADDRESS_COEF_LOW, value);
    test_mode_expect(ADDRESS_DWELL, 32'd9);
    test_mode_expect(ADDRESS_WINDOW + 12'd21, window);
    test_mode_expect(ADDRESS_UNLISTED, 32'd0);
    test_mode_transfer(1'b0, ADDRESS_LEVEL + 12'd21, '0, data);
    if (data[31:16] != '0) fail($sformatf("test mode: LEVEL[21] reads %08h after its window was written", data));
    if (eq_gain != GAIN_RESET || eq_tilt != TILT_RESET)
      fail($sformatf("test mode: codes %0d/%0d, expected reset values", eq_gain, eq_tilt));

    // back to functional mode, where the same registers read their reset values again
    switch_mode(1'b0);
    expect_register(ADDRESS_ID, ID_VALUE, "after test mode");
    expect_register(ADDRESS_COEF_LOW, 32'd0, "after test mode");
    expect_register(ADDRESS_DWELL, DWELL_RESET, "after test mode");
    expect_register(ADDRESS_WINDOW + 12'd21, 32'd0, "after test mode");
    enable_monitor("after test mode");
    expect_dwell_end("after test mode");
  endtask

  task automatic reset_tests();
    logic [31:0] data;
    longint start_cycle;
    int transfer_cycles;
    int scenarios;

    if (samples_started) wait (samples_done);
    write_register(ADDRESS_CTRL, 32'd0);
    firmware_waiting = 1'b1;
    repeat (LATENCY_LIMIT + 500) @(posedge clk_core);
    firmware_waiting = 1'b0;
    dwell_ends.delete();
    strobes_from_case = 1'b0;

    enable_monitor("before resets");
    bench_stream_on = 1'b1;
    expect_dwell_end("before resets");

    @(posedge clk_reg);
    start_cycle = reg_cycle;
    read_register(ADDRESS_ID, data);
    transfer_cycles = int'(reg_cycle - start_cycle);
    $display("resets: a transfer takes %0d clk_reg cycles", transfer_cycles);

    scenarios = 0;
    for (int kind = 1; kind <= 3; kind++) begin
      reset_scenario(kind, 0, 1'b0, 1'b0);
      scenarios++;
      for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
        reset_scenario(kind, offset, 1'b1, 1'b1);
        reset_scenario(kind, offset, 1'b1, 1'b0);
        scenarios += 2;
      end
      expect_dwell_end($sformatf("after reset kind %0d", kind));
    end

    // dwell-end states, from the strobe cycle back into the transform
    steady_spacing = 1'b1;
    expect_dwell_end("steady stream");
    foreach (DWELL_POINTS[n]) begin
      reset_scenario(1, 0, 1'b0, 1'b0, DWELL_POINTS[n]);
      scenarios++;
    end
    reset_scenario(3, 0, 1'b0, 1'b0, 0);
    scenarios++;
    expect_dwell_end("after dwell-end resets");
    steady_spacing = 1'b0;
    $display("resets: %0d scenarios", scenarios);
    port_reset_cases();

    window_table_pass(0);
    window_table_pass(1);
    test_mode_phase();
  endtask

  // main sequence
  initial begin : control
    $timeformat(-9, 3, " ns", 0);
    load_case();

    #500;
    rst_core_n = 1'b1;
    #37;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    codes_previous = {eq_gain, eq_tilt};
    strobe_previous = eq_strobe;
    checks_on = 1'b1;

    run_firmware();
    if (strobes_seen != strobe_total)
      fail($sformatf("case %s: %0d strobes seen, %0d expected", case_name, strobes_seen, strobe_total));

    if (case_name == "workload") report_workload();
    if (case_name == "resets") reset_tests();

    $display("samples %0d, frames %0d, strobes %0d, leveling latency %0d cycles at most", samples_sent, frames_sent,
             strobes_seen, latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
