module csr (
  input  logic               clk_free,
  input  logic               clk_north,
  input  logic               test_enable,
  input  logic               rst_n,
  output logic               clock_request,

  input  logic               access_request,
  input  logic               access_write,
  input  logic [11:0]        access_address,
  input  logic [31:0]        access_write_data,
  output logic               access_ack,
  output logic [31:0]        access_read_data,

  output logic               cfg_enable,
  output logic               cfg_enable_rise,
  output logic [7:0]         cfg_dwell,
  output logic [3:0]         cfg_seg_count_m1,
  output logic               cfg_loop,
  output logic               cfg_hist,

  output logic               coef_write_req,
  output logic [7:0]         coef_write_address,
  output logic [63:0]        coef_write_data,
  input  logic               coef_write_ack,

  input  logic               event_sample,
  input  logic               event_spacing,
  input  logic               event_abandon,
  input  logic               event_frame,
  input  logic               event_drop,
  input  logic               segment_valid,
  input  logic [3:0]         segment_current,
  input  logic               dwell_pending,

  output logic [63:0][31:0]  window_table,
  output logic               window_write,
  output logic [5:0]         window_write_index,
  output logic [19:0]        level_target,
  output logic [23:0]        slope_target,
  output logic [13:0]        fit_ref,
  output logic [31:0]        loop_gains,
  output logic [9:0]         gain_init,
  output logic [7:0]         tilt_init,
  output logic [15:0]        alarm_limit,
  output logic [3:0]         hist_shift,
  output logic               hist_clear_start,
  input  logic               hist_clear_busy,

  input  logic [63:0][17:0]  level_table,
  input  logic [19:0]        fit_level,
  input  logic [23:0]        fit_slope,
  input  logic               fit_valid,
  input  logic               back_busy,
  input  logic               back_clock_request,
  input  logic               event_dwell,
  input  logic               event_table,
  input  logic               event_fit_invalid,
  input  logic               event_alarm,
  input  logic [63:0]        alarm_set,

  output logic               hist_read_req,
  output logic [7:0]         hist_read_word,
  input  logic               hist_read_ack,
  input  logic [63:0]        hist_read_data,

  input  logic [9:0]         eq_gain,
  input  logic [7:0]         eq_tilt,
  output logic               irq
);

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL          = 12'h001;
  localparam logic [11:0] ADDRESS_DWELL         = 12'h002;
  localparam logic [11:0] ADDRESS_SEG_COUNT     = 12'h003;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_EN        = 12'h005;
  localparam logic [11:0] ADDRESS_ALARM0        = 12'h006;
  localparam logic [11:0] ADDRESS_ALARM1        = 12'h007;
  localparam logic [11:0] ADDRESS_LEVEL_TARGET  = 12'h008;
  localparam logic [11:0] ADDRESS_SLOPE_TARGET  = 12'h009;
  localparam logic [11:0] ADDRESS_FIT_REF       = 12'h00A;
  localparam logic [11:0] ADDRESS_LOOP_GAINS    = 12'h00B;
  localparam logic [11:0] ADDRESS_CODE_INIT     = 12'h00C;
  localparam logic [11:0] ADDRESS_CODES         = 12'h00D;
  localparam logic [11:0] ADDRESS_FIT_LEVEL     = 12'h00E;
  localparam logic [11:0] ADDRESS_FIT_SLOPE     = 12'h00F;
  localparam logic [11:0] ADDRESS_ALARM_CFG     = 12'h010;
  localparam logic [11:0] ADDRESS_COEF_LOW      = 12'h011;
  localparam logic [11:0] ADDRESS_STATE         = 12'h012;
  localparam logic [11:0] ADDRESS_SAMPLE_COUNT  = 12'h013;
  localparam logic [11:0] ADDRESS_FRAME_COUNT   = 12'h014;
  localparam logic [11:0] ADDRESS_DWELL_COUNT   = 12'h015;
  localparam logic [11:0] ADDRESS_ABANDON_COUNT = 12'h016;

  localparam logic [31:0] ID_VALUE = 32'h414D0001;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_COMMIT,
    STATE_COEF_WAIT,
    STATE_HIST_HOLD,
    STATE_HIST_WAIT,
    STATE_READ
  } state_t;

  state_t state;

  // event capture, ungated
  logic event_sample_q;
  logic event_spacing_q;
  logic event_abandon_q;
  logic event_frame_q;
  logic event_drop_q;
  logic event_dwell_q;
  logic event_table_q;
  logic event_fit_invalid_q;
  logic event_alarm_q;
  logic event_any;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      event_sample_q <= 1'b0;
      event_spacing_q <= 1'b0;
      event_abandon_q <= 1'b0;
      event_frame_q <= 1'b0;
      event_drop_q <= 1'b0;
      event_dwell_q <= 1'b0;
      event_table_q <= 1'b0;
      event_fit_invalid_q <= 1'b0;
      event_alarm_q <= 1'b0;
    end else begin
      event_sample_q <= event_sample;
      event_spacing_q <= event_spacing;
      event_abandon_q <= event_abandon;
      event_frame_q <= event_frame;
      event_drop_q <= event_drop;
      event_dwell_q <= event_dwell;
      event_table_q <= event_table;
      event_fit_invalid_q <= event_fit_invalid;
      event_alarm_q <= event_alarm;
    end
  end

  assign event_any = event_sample | event_spacing | event_abandon | event_frame | event_drop
                   | event_dwell | event_table | event_fit_invalid | event_alarm;

  // address decode
  logic window_access;
  logic level_access;
  logic coef_access;
  logic hist_access;
  logic hist_low_access;
  logic hist_high_access;
  logic bank_target;
  logic holdoff_target;
  logic blocked;
  logic new_access;

  assign window_access = (access_address[11:6] == 6'h01);
  assign level_access = (access_address[11:6] == 6'h02);
  assign coef_access = (access_address[11:8] == 4'h1);
  assign hist_access = (access_address[11:9] == 3'b010);
  assign hist_low_access = hist_access & ~access_address[0];
  assign hist_high_access = hist_access & access_address[0];

  always_comb begin
    case (access_address)
      ADDRESS_CTRL,
      ADDRESS_DWELL,
      ADDRESS_SEG_COUNT,
      ADDRESS_IRQ_EN,
      ADDRESS_LEVEL_TARGET,
      ADDRESS_SLOPE_TARGET,
      ADDRESS_FIT_REF,
      ADDRESS_LOOP_GAINS,
      ADDRESS_CODE_INIT,
      ADDRESS_ALARM_CFG,
      ADDRESS_COEF_LOW: bank_target = 1'b1;
      default: bank_target = window_access;
    endcase
  end

  // dwell-end inputs wait until no dwell end is in flight
  always_comb begin
    case (access_address)
      ADDRESS_LEVEL_TARGET,
      ADDRESS_SLOPE_TARGET,
      ADDRESS_FIT_REF,
      ADDRESS_LOOP_GAINS,
      ADDRESS_ALARM_CFG: holdoff_target = 1'b1;
      default: holdoff_target = window_access;
    endcase
  end

  assign blocked = holdoff_target & (dwell_pending | back_busy);
  assign new_access = access_request & ~access_ack;

  // clock requests
  logic control_request;
  logic bank_request;
  logic control_enable;
  logic bank_enable;
  logic clk_control;
  logic clk_bank;
  logic go_commit;
  logic hist_clear_requested;

  always_comb begin
    case (state)
      STATE_IDLE: go_commit = new_access & access_write & ~coef_access & ~blocked;
      STATE_HOLD: go_commit = access_request & ~blocked;
      default: go_commit = 1'b0;
    endcase
  end

  // Alarm bits are taken straight from alarm_set without a capture flop. The
  // back end raises its clock request the cycle before any of its event
  // pulses, so following that request keeps this clock running for them.
  assign control_request = access_request | access_ack | (state != STATE_IDLE) | event_any
                         | back_clock_request | hist_clear_requested;

  // the bank clock runs only in the cycle that commits a write
  assign bank_request = control_enable & go_commit & bank_target;

  assign clock_request = control_request | bank_request;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      bank_enable <= 1'b0;
    end else begin
      control_enable <= control_request;
      bank_enable <= bank_request;
    end
  end

  clock_gate u_gate_control (
    .clk         (clk_north),
    .enable      (control_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_control)
  );

  clock_gate u_gate_bank (
    .clk         (clk_north),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_bank)
  );

  // write strobe, checked again against a dwell end that starts meanwhile
  logic write_strobe;

  assign write_strobe = (state == STATE_COMMIT) & ~blocked;

  // register bank
  logic        ctrl_enable;
  logic        ctrl_loop;
  logic        ctrl_hist;
  logic [7:0]  dwell_q;
  logic [3:0]  seg_count_q;
  logic [6:0]  irq_enable;
  logic [19:0] level_target_q;
  logic [23:0] slope_target_q;
  logic [13:0] fit_ref_q;
  logic [31:0] loop_gains_q;
  logic [9:0]  gain_init_q;
  logic [7:0]  tilt_init_q;
  logic [15:0] alarm_limit_q;
  logic [3:0]  hist_shift_q;
  logic [31:0] coef_low;

  always_ff @(posedge clk_bank or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_loop <= 1'b0;
      ctrl_hist <= 1'b0;
      dwell_q <= 8'd4;
      seg_count_q <= 4'd15;
      irq_enable <= 7'd0;
      level_target_q <= 20'd0;
      slope_target_q <= 24'd0;
      fit_ref_q <= 14'd0;
      loop_gains_q <= 32'd0;
      gain_init_q <= 10'd512;
      tilt_init_q <= 8'd128;
      alarm_limit_q <= 16'hFFFF;
      hist_shift_q <= 4'd6;
      coef_low <= 32'd0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_CTRL: begin
          ctrl_enable <= access_write_data[0];
          ctrl_loop <= access_write_data[1];
          ctrl_hist <= access_write_data[2];
        end
        ADDRESS_DWELL: dwell_q <= access_write_data[7:0];
        ADDRESS_SEG_COUNT: seg_count_q <= access_write_data[3:0];
        ADDRESS_IRQ_EN: irq_enable <= access_write_data[6:0];
        ADDRESS_LEVEL_TARGET: level_target_q <= access_write_data[19:0];
        ADDRESS_SLOPE_TARGET: slope_target_q <= access_write_data[23:0];
        ADDRESS_FIT_REF: fit_ref_q <= access_write_data[13:0];
        ADDRESS_LOOP_GAINS: loop_gains_q <= access_write_data;
        ADDRESS_CODE_INIT: begin
          gain_init_q <= access_write_data[9:0];
          tilt_init_q <= access_write_data[23:16];
        end
        ADDRESS_ALARM_CFG: begin
          alarm_limit_q <= access_write_data[15:0];
          hist_shift_q <= access_write_data[19:16];
        end
        ADDRESS_COEF_LOW: coef_low <= access_write_data;
        default: ;
      endcase
    end
  end

  // window table
  // Each window register has its own gate, so the wide table needs no hold
  // multiplexers. The enable takes write_strobe as it stands in the commit
  // cycle, because a dwell end that starts in that cycle must still stop it.
  for (genvar w = 0; w < 64; w++) begin : g_window
    logic       write_here;
    logic       clk_window;
    logic       enable;
    logic       pilot;
    logic [3:0] segment;
    logic [7:0] start;
    logic [7:0] stop;

    assign write_here = bank_enable & write_strobe & window_access & (access_address[5:0] == w);

    clock_gate u_gate_window (
      .clk         (clk_north),
      .enable      (write_here),
      .test_enable (test_enable),
      .clk_gated   (clk_window)
    );

    always_ff @(posedge clk_window or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        pilot <= 1'b0;
        segment <= 4'd0;
        start <= 8'd0;
        stop <= 8'd0;
      end else begin
        enable <= access_write_data[31];
        pilot <= access_write_data[24];
        segment <= access_write_data[19:16];
        start <= access_write_data[15:8];
        stop <= access_write_data[7:0];
      end
    end

    assign window_table[w] = {enable, 6'd0, pilot, 4'd0, segment, start, stop};
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_loop = ctrl_loop;
  assign cfg_hist = ctrl_hist;
  assign cfg_dwell = dwell_q;
  assign cfg_seg_count_m1 = seg_count_q;
  assign level_target = level_target_q;
  assign slope_target = slope_target_q;
  assign fit_ref = fit_ref_q;
  assign loop_gains = loop_gains_q;
  assign gain_init = gain_init_q;
  assign tilt_init = tilt_init_q;
  assign alarm_limit = alarm_limit_q;
  assign hist_shift = hist_shift_q;

  // status, alarms and interrupt
  logic [6:0]  status;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;
  logic [6:0]  status_next;
  logic [31:0] alarm0;
  logic [31:0] alarm1;
  logic [63:0] alarm_new;
  logic [31:0] alarm0_clear;
  logic [31:0] alarm1_clear;

  assign status_set = {event_drop_q, event_abandon_q, event_spacing_q, event_fit_invalid_q,
                       event_table_q, event_alarm_q, event_dwell_q};
  assign status_clear = (write_strobe && access_address == ADDRESS_STATUS) ? access_write_data[6:0] : 7'd0;
  assign status_next = (status & ~status_clear) | status_set;

  assign alarm_new = event_alarm ? alarm_set : 64'd0;
  assign alarm0_clear = (write_strobe && access_address == ADDRESS_ALARM0) ? access_write_data : 32'd0;
  assign alarm1_clear = (write_strobe && access_address == ADDRESS_ALARM1) ? access_write_data : 32'd0;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      status <= 7'd0;
      alarm0 <= 32'd0;
      alarm1 <= 32'd0;
      irq <= 1'b0;
    end else begin
      status <= status_next;
      alarm0 <= (alarm0 & ~alarm0_clear) | alarm_new[31:0];
      alarm1 <= (alarm1 & ~alarm1_clear) | alarm_new[63:32];
      irq <= |(status_next & irq_enable);
    end
  end

  // counters
  logic [31:0] sample_count;
  logic [31:0] frame_count;
  logic [31:0] dwell_count;
  logic [31:0] abandon_count;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
      frame_count <= 32'd0;
      dwell_count <= 32'd0;
      abandon_count <= 32'd0;
    end else begin
      sample_count <= sample_count + {31'd0, event_sample_q};
      frame_count <= frame_count + {31'd0, event_frame_q};
      dwell_count <= dwell_count + {31'd0, event_dwell_q};
      abandon_count <= abandon_count + {31'd0, event_abandon_q};
    end
  end

  // read selects
  logic        read_start;
  logic        clk_read_select;
  logic [22:0] select_fixed;
  logic [7:0]  select_entry_high;
  logic [7:0]  select_entry_low;
  logic [63:0] select_entry;
  logic        select_window;
  logic        select_level;
  logic        select_hist_high;

  assign read_start = (state == STATE_IDLE) & new_access & ~access_write & ~hist_low_access;

  clock_gate u_gate_read_select (
    .clk         (clk_north),
    .enable      (read_start),
    .test_enable (test_enable),
    .clk_gated   (clk_read_select)
  );

  // loaded once per read, so no reset
  always_ff @(posedge clk_read_select) begin
    for (int n = 0; n < 23; n++) begin
      select_fixed[n] <= (access_address == 12'(n));
    end
    for (int n = 0; n < 8; n++) begin
      select_entry_high[n] <= (access_address[5:3] == 3'(n));
      select_entry_low[n] <= (access_address[2:0] == 3'(n));
    end
    select_window <= window_access;
    select_level <= level_access;
    select_hist_high <= hist_high_access;
  end

  // read data
  logic [31:0]       hist_high;
  logic [22:0][31:0] fixed_value;
  logic [31:0]       read_value;

  assign fixed_value[ADDRESS_ID] = ID_VALUE;
  assign fixed_value[ADDRESS_CTRL] = {28'd0, hist_clear_requested | hist_clear_busy, ctrl_hist, ctrl_loop, ctrl_enable};
  assign fixed_value[ADDRESS_DWELL] = {24'd0, dwell_q};
  assign fixed_value[ADDRESS_SEG_COUNT] = {28'd0, seg_count_q};
  assign fixed_value[ADDRESS_STATUS] = {25'd0, status};
  assign fixed_value[ADDRESS_IRQ_EN] = {25'd0, irq_enable};
  assign fixed_value[ADDRESS_ALARM0] = alarm0;
  assign fixed_value[ADDRESS_ALARM1] = alarm1;
  assign fixed_value[ADDRESS_LEVEL_TARGET] = {12'd0, level_target_q};
  assign fixed_value[ADDRESS_SLOPE_TARGET] = {8'd0, slope_target_q};
  assign fixed_value[ADDRESS_FIT_REF] = {18'd0, fit_ref_q};
  assign fixed_value[ADDRESS_LOOP_GAINS] = loop_gains_q;
  assign fixed_value[ADDRESS_CODE_INIT] = {8'd0, tilt_init_q, 6'd0, gain_init_q};
  assign fixed_value[ADDRESS_CODES] = {8'd0, eq_tilt, 6'd0, eq_gain};
  assign fixed_value[ADDRESS_FIT_LEVEL] = {{12{fit_level[19]}}, fit_level};
  assign fixed_value[ADDRESS_FIT_SLOPE] = {{8{fit_slope[23]}}, fit_slope};
  assign fixed_value[ADDRESS_ALARM_CFG] = {12'd0, hist_shift_q, alarm_limit_q};
  assign fixed_value[ADDRESS_COEF_LOW] = coef_low;
  assign fixed_value[ADDRESS_STATE] = {24'd0, segment_current, 1'b0, segment_valid, dwell_pending | back_busy, fit_valid};
  assign fixed_value[ADDRESS_SAMPLE_COUNT] = sample_count;
  assign fixed_value[ADDRESS_FRAME_COUNT] = frame_count;
  assign fixed_value[ADDRESS_DWELL_COUNT] = dwell_count;
  assign fixed_value[ADDRESS_ABANDON_COUNT] = abandon_count;

  // table entries are selected in two one-hot halves, which take a quarter of the flops of a full one-hot select
  for (genvar w = 0; w < 64; w++) begin : g_select_entry
    assign select_entry[w] = select_entry_high[w / 8] & select_entry_low[w % 8];
  end

  // one balanced and-or tree per bit
  logic [63:0][31:0] level_value;

  for (genvar w = 0; w < 64; w++) begin : g_level_value
    assign level_value[w] = {level_table[w][17:16], 14'd0, level_table[w][15:0]};
  end

  for (genvar b = 0; b < 32; b++) begin : g_read_bit
    logic [22:0] fixed_bit;
    logic [63:0] window_bit;
    logic [63:0] level_bit;

    for (genvar n = 0; n < 23; n++) begin : g_fixed
      assign fixed_bit[n] = fixed_value[n][b];
    end

    for (genvar w = 0; w < 64; w++) begin : g_entry
      assign window_bit[w] = window_table[w][b];
      assign level_bit[w] = level_value[w][b];
    end

    assign read_value[b] = (|(fixed_bit & select_fixed))
                         | (select_window & (|(window_bit & select_entry)))
                         | (select_level & (|(level_bit & select_entry)))
                         | (select_hist_high & hist_high[b]);
  end

  // access sequence
  logic [31:0] coef_high;
  logic        hist_blocked;
  logic        request_lost;
  logic        answer;

  // A request that falls while its access is under way was removed by a
  // register-port reset. The access still completes, but its acknowledge is
  // dropped, because a new request may already stand in its place.
  assign answer = access_request & ~request_lost;

  assign hist_blocked = hist_clear_busy | hist_clear_requested;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      access_ack <= 1'b0;
      coef_write_req <= 1'b0;
      hist_read_req <= 1'b0;
      hist_high <= 32'd0;
      request_lost <= 1'b0;
    end else begin
      if (state == STATE_IDLE) begin
        request_lost <= 1'b0;
      end else if (!access_request) begin
        request_lost <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (access_ack && !access_request) begin
            access_ack <= 1'b0;
          end else if (new_access) begin
            if (access_write) begin
              if (coef_access) begin
                coef_write_req <= 1'b1;
                state <= STATE_COEF_WAIT;
              end else if (blocked) begin
                state <= STATE_HOLD;
              end else begin
                state <= STATE_COMMIT;
              end
            end else if (hist_low_access) begin
              if (hist_blocked) begin
                state <= STATE_HIST_HOLD;
              end else begin
                hist_read_req <= 1'b1;
                state <= STATE_HIST_WAIT;
              end
            end else begin
              state <= STATE_READ;
            end
          end
        end

        // a request that drops here was taken away by a register-port reset
        STATE_HOLD: begin
          if (!access_request) begin
            state <= STATE_IDLE;
          end else if (!blocked) begin
            state <= STATE_COMMIT;
          end
        end

        STATE_COMMIT: begin
          if (blocked) begin
            state <= STATE_HOLD;
          end else begin
            access_ack <= answer;
            state <= STATE_IDLE;
          end
        end

        STATE_COEF_WAIT: begin
          if (coef_write_ack) begin
            coef_write_req <= 1'b0;
            access_ack <= answer;
            state <= STATE_IDLE;
          end
        end

        STATE_HIST_HOLD: begin
          if (!access_request) begin
            state <= STATE_IDLE;
          end else if (!hist_blocked) begin
            hist_read_req <= 1'b1;
            state <= STATE_HIST_WAIT;
          end
        end

        STATE_HIST_WAIT: begin
          if (hist_read_ack) begin
            hist_read_req <= 1'b0;
            hist_high <= hist_read_data[63:32];
            access_ack <= answer;
            state <= STATE_IDLE;
          end
        end

        STATE_READ: begin
          access_ack <= answer;
          state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // transferred data, held by the handshake
  always_ff @(posedge clk_control) begin
    if (state == STATE_READ) begin
      access_read_data <= read_value;
    end
    if (state == STATE_HIST_WAIT && hist_read_ack) begin
      access_read_data <= hist_read_data[31:0];
    end
    if (state == STATE_IDLE && new_access && access_write && coef_access) begin
      coef_write_address <= access_address[7:0];
      coef_high <= access_write_data;
    end
    if (state == STATE_IDLE && new_access && hist_low_access) begin
      hist_read_word <= access_address[8:1];
    end
  end

  assign coef_write_data = {coef_high, coef_low};

  // pulses to the data path
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable_rise <= 1'b0;
      window_write <= 1'b0;
      window_write_index <= 6'd0;
      hist_clear_start <= 1'b0;
      hist_clear_requested <= 1'b0;
    end else begin
      cfg_enable_rise <= write_strobe && access_address == ADDRESS_CTRL && access_write_data[0] && !ctrl_enable;
      window_write <= write_strobe & window_access;
      if (write_strobe && window_access) begin
        window_write_index <= access_address[5:0];
      end
      hist_clear_start <= write_strobe && access_address == ADDRESS_CTRL && access_write_data[3] && !hist_blocked;
      if (write_strobe && access_address == ADDRESS_CTRL && access_write_data[3] && !hist_blocked) begin
        hist_clear_requested <= 1'b1;
      end else if (hist_clear_busy) begin
        hist_clear_requested <= 1'b0;
      end
    end
  end

endmodule
