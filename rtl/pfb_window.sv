module pfb_window #(
  parameter int TRANSFORM_WIDTH = 16
) (
  input  logic        clk_free,
  input  logic        clk_north,
  input  logic        test_enable,
  input  logic        rst_n,
  output logic        clock_request,

  input  logic        sample_wake,
  input  logic        sample_valid,
  input  logic [13:0] sample_i,
  input  logic [13:0] sample_q,
  input  logic [7:0]  sample_index,
  input  logic        sample_in_frame,
  input  logic [1:0]  sample_line,
  input  logic [1:0]  sample_frame_count,

  input  logic        coef_write_req,
  input  logic [7:0]  coef_write_address,
  output logic        coef_write_ack,

  output logic        coef_clk,
  output logic        coef_enable,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  input  logic [63:0] coef_read_data,

  output logic        dly_clk,
  // the delay lines leave bits 15:14 and 31:30 unused
  // verilator lint_off UNUSEDSIGNAL
  output logic        dly0_enable,
  output logic        dly0_write,
  output logic [7:0]  dly0_address,
  output logic [31:0] dly0_write_data,
  input  logic [31:0] dly0_read_data,
  output logic        dly1_enable,
  output logic        dly1_write,
  output logic [7:0]  dly1_address,
  output logic [31:0] dly1_write_data,
  input  logic [31:0] dly1_read_data,
  output logic        dly2_enable,
  output logic        dly2_write,
  output logic [7:0]  dly2_address,
  output logic [31:0] dly2_write_data,
  input  logic [31:0] dly2_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic        window_write_ahead,
  output logic        window_write_soon,
  output logic        window_write,
  output logic        window_write_bank,
  output logic [7:0]  window_write_word,
  output logic [31:0] window_write_data,
  output logic [7:0]  window_write_index,
  output logic [1:0]  window_write_frame_count
);

  localparam int W = TRANSFORM_WIDTH;
  localparam int SHIFT = 16 - W;

  logic unit_enable;
  logic delay_enable;
  logic datapath_enable;
  logic unit_request;
  logic delay_request;
  logic datapath_request;
  logic clk_unit;
  logic clk_delay;
  logic clk_datapath;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
      delay_enable <= 1'b0;
      datapath_enable <= 1'b0;
    end else begin
      unit_enable <= unit_request;
      delay_enable <= delay_request;
      datapath_enable <= datapath_request;
    end
  end

  clock_gate u_gate (
    .clk         (clk_north),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_unit)
  );

  clock_gate u_gate_delay (
    .clk         (clk_north),
    .enable      (delay_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_delay)
  );

  clock_gate u_gate_datapath (
    .clk         (clk_north),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_datapath)
  );

  // the coefficient store stays on the unit clock. a write can start in the first cycle of its request
  // while that clock is open for a sample, and a gate requested by the write would open one cycle late
  assign coef_clk = clk_unit;
  assign dly_clk = clk_delay;

  // stage n holds the sample read n cycles ago
  logic [10:1] stage;
  logic        delay_write;
  logic        read_now;

  assign read_now = sample_valid & sample_in_frame;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      delay_write <= 1'b0;
    end else begin
      stage <= {stage[9:1], read_now};
      delay_write <= sample_valid;
    end
  end

  // coefficient port, window reads first
  logic coef_write_go;
  logic coef_write_done;

  assign coef_write_go = coef_write_req & ~coef_write_done & ~read_now;
  assign coef_enable = read_now | coef_write_go;
  assign coef_write = coef_write_go;
  assign coef_address = read_now ? sample_index : coef_write_address;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_done <= 1'b0;
      coef_write_ack <= 1'b0;
    end else begin
      coef_write_done <= coef_write_req & (coef_write_done | coef_write_go);
      coef_write_ack <= coef_write_go;
    end
  end

  // read all three delay lines, then overwrite the oldest
  logic [31:0] sample_word;

  assign sample_word = {2'b00, sample_q, 2'b00, sample_i};

  assign dly0_enable = read_now | (delay_write & sample_line == 2'd0);
  assign dly1_enable = read_now | (delay_write & sample_line == 2'd1);
  assign dly2_enable = read_now | (delay_write & sample_line == 2'd2);
  assign dly0_write = delay_write & (sample_line == 2'd0);
  assign dly1_write = delay_write & (sample_line == 2'd1);
  assign dly2_write = delay_write & (sample_line == 2'd2);
  assign dly0_address = sample_index;
  assign dly1_address = sample_index;
  assign dly2_address = sample_index;
  assign dly0_write_data = sample_word;
  assign dly1_write_data = sample_word;
  assign dly2_write_data = sample_word;

  // tap select, one tap per cycle from stage 2
  logic [27:0] line0;
  logic [27:0] line1;
  logic [27:0] line2;
  logic [27:0] line_newest;
  logic [27:0] line_middle;
  logic [27:0] line_oldest;
  logic [15:0] coef_tap0;
  logic [15:0] coef_tap1;
  logic [15:0] coef_tap2;
  logic [15:0] coef_tap3;
  logic [15:0] tap_next;
  logic [27:0] past_next;
  logic        operand_load;

  assign coef_tap0 = coef_read_data[15:0];
  assign coef_tap1 = coef_read_data[31:16];
  assign coef_tap2 = coef_read_data[47:32];
  assign coef_tap3 = coef_read_data[63:48];
  assign line0 = {dly0_read_data[29:16], dly0_read_data[13:0]};
  assign line1 = {dly1_read_data[29:16], dly1_read_data[13:0]};
  assign line2 = {dly2_read_data[29:16], dly2_read_data[13:0]};

  always_comb begin
    case (sample_line)
      2'd0: begin
        line_newest = line2;
        line_middle = line1;
        line_oldest = line0;
      end
      2'd1: begin
        line_newest = line0;
        line_middle = line2;
        line_oldest = line1;
      end
      default: begin
        line_newest = line1;
        line_middle = line0;
        line_oldest = line2;
      end
    endcase
  end

  always_comb begin
    if (stage[2]) begin
      tap_next = coef_tap0;
      past_next = {sample_q, sample_i};
    end else if (stage[3]) begin
      tap_next = coef_tap1;
      past_next = line_newest;
    end else if (stage[4]) begin
      tap_next = coef_tap2;
      past_next = line_middle;
    end else begin
      tap_next = coef_tap3;
      past_next = line_oldest;
    end
  end

  assign operand_load = |stage[5:2];

  // multiplier operands
  logic signed [15:0] tap;
  logic signed [13:0] past_i;
  logic signed [13:0] past_q;

  always_ff @(posedge clk_datapath) begin
    if (operand_load) begin
      tap <= tap_next;
      past_i <= past_next[13:0];
      past_q <= past_next[27:14];
    end
  end

  // multiply, first half, in carry-save form
  function automatic logic [59:0] add3(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] sum;
    logic [29:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [59:0] carry_save(input logic signed [15:0] coefficient, input logic [13:0] value);
    logic [29:0] extended;
    logic [29:0] row [15];
    extended = 30'(coefficient);
    for (int j = 0; j < 13; j++) begin
      row[j] = value[j] ? extended << j : '0;
    end

    // the sign bit of the sample weighs -2**13, taken as the inverted tap plus one
    row[13] = value[13] ? ~extended << 13 : '0;
    row[14] = {16'd0, value[13], 13'd0};

    // 15 rows to 10
    for (int g = 0; g < 5; g++) begin
      {row[2*g+1], row[2*g]} = add3(row[3*g], row[3*g+1], row[3*g+2]);
    end

    // 10 to 7
    for (int g = 0; g < 3; g++) begin
      {row[2*g+1], row[2*g]} = add3(row[3*g], row[3*g+1], row[3*g+2]);
    end
    row[6] = row[9];

    // 7 to 5
    for (int g = 0; g < 2; g++) begin
      {row[2*g+1], row[2*g]} = add3(row[3*g], row[3*g+1], row[3*g+2]);
    end
    row[4] = row[6];

    // 5 to 4, 4 to 3, 3 to 2
    {row[1], row[0]} = add3(row[0], row[1], row[2]);
    row[2] = row[3];
    row[3] = row[4];
    {row[1], row[0]} = add3(row[0], row[1], row[2]);
    row[2] = row[3];
    {row[1], row[0]} = add3(row[0], row[1], row[2]);
    return {row[1], row[0]};
  endfunction

  logic [29:0] partial_sum_i;
  logic [29:0] partial_carry_i;
  logic [29:0] partial_sum_q;
  logic [29:0] partial_carry_q;

  always_ff @(posedge clk_datapath) begin
    if (|stage[6:3]) begin
      {partial_carry_i, partial_sum_i} <= carry_save(tap, past_i);
      {partial_carry_q, partial_sum_q} <= carry_save(tap, past_q);
    end
  end

  // multiply, second half, exact modulo 2**30
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;

  always_ff @(posedge clk_datapath) begin
    if (|stage[7:4]) begin
      product_i <= partial_sum_i + partial_carry_i;
      product_q <= partial_sum_q + partial_carry_q;
    end
  end

  // round each product by 13 bits, half to even, and sum the four taps
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic [18:0]        round_up_i;
  logic [18:0]        round_up_q;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [18:0] sum_base_i;
  logic signed [18:0] sum_base_q;

  assign rounded_i = {{2{product_i[29]}}, product_i[29:13]};
  assign rounded_q = {{2{product_q[29]}}, product_q[29:13]};
  assign round_up_i = {18'd0, product_i[12] & ((|product_i[11:0]) | product_i[13])};
  assign round_up_q = {18'd0, product_q[12] & ((|product_q[11:0]) | product_q[13])};
  assign sum_base_i = stage[5] ? 19'sd0 : sum_i;
  assign sum_base_q = stage[5] ? 19'sd0 : sum_q;

  always_ff @(posedge clk_datapath) begin
    if (|stage[8:5]) begin
      sum_i <= sum_base_i + rounded_i + round_up_i;
      sum_q <= sum_base_q + rounded_q + round_up_q;
    end
  end

  // saturate to 16 bits, then round to the transform width
  logic signed [15:0] window_i;
  logic signed [15:0] window_q;
  logic signed [15:0] narrow_i;
  logic signed [15:0] narrow_q;

  assign window_i = (sum_i > 19'sd32767) ? 16'sh7fff : (sum_i < -19'sd32768) ? 16'sh8000 : sum_i[15:0];
  assign window_q = (sum_q > 19'sd32767) ? 16'sh7fff : (sum_q < -19'sd32768) ? 16'sh8000 : sum_q[15:0];

  if (SHIFT == 0) begin : g_full
    assign narrow_i = window_i;
    assign narrow_q = window_q;
  end else begin : g_narrow
    localparam logic [15:0] BELOW = 16'((1 << (SHIFT - 1)) - 1);

    logic [W:0] up_i;
    logic [W:0] up_q;
    logic [W:0] scaled_i;
    logic [W:0] scaled_q;

    // only the positive end can overflow after rounding
    assign up_i = {{W{1'b0}}, window_i[SHIFT-1] & ((|(window_i & BELOW)) | window_i[SHIFT])};
    assign up_q = {{W{1'b0}}, window_q[SHIFT-1] & ((|(window_q & BELOW)) | window_q[SHIFT])};
    assign scaled_i = {window_i[15], window_i[15:SHIFT]} + up_i;
    assign scaled_q = {window_q[15], window_q[15:SHIFT]} + up_q;
    assign narrow_i = (scaled_i[W:W-1] == 2'b01) ? 16'((1 << (W - 1)) - 1) : {{SHIFT{scaled_i[W-1]}}, scaled_i[W-1:0]};
    assign narrow_q = (scaled_q[W:W-1] == 2'b01) ? 16'((1 << (W - 1)) - 1) : {{SHIFT{scaled_q[W-1]}}, scaled_q[W-1:0]};
  end

  // bank write context, taken before the next sample can change it
  logic [7:0] context_index;
  logic [1:0] context_frame_count;

  always_ff @(posedge clk_datapath) begin
    if (stage[5]) begin
      context_index <= sample_index;
      context_frame_count <= sample_frame_count;
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (stage[9]) begin
      window_write_data <= {narrow_q, narrow_i};
      window_write_word <= {context_frame_count[0], context_index[7:1]};
      window_write_bank <= ^context_index;
      window_write_index <= context_index;
      window_write_frame_count <= context_frame_count;
    end
  end

  assign window_write_ahead = stage[3];
  assign window_write_soon = stage[9];
  assign window_write = stage[10];

  // clock requests
  // the datapath registers load only in stages 2 to 9. the delay lines are read in the cycle of
  // sample_valid, then written and captured in the next, so sample_wake and sample_valid open both edges
  assign unit_request = sample_wake | sample_valid | delay_write | (|stage[9:1]) | coef_write_req | coef_write_done;
  assign delay_request = sample_wake | sample_valid;
  assign datapath_request = |stage[8:1];
  assign clock_request = unit_request | delay_request | datapath_request;

  // a register behind a closed gate never has to change
  assert property (@(posedge clk_free) !((|stage[9:2]) && !datapath_enable));
  assert property (@(posedge clk_free) !((read_now || delay_write) && !delay_enable));

endmodule
