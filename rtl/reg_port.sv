module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        core_clear_n,
  input  logic        clk_free,
  input  logic        rst_core_n,
  input  logic        reg_clear_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ack,
  input  logic [31:0] access_read_data
);

  logic request_q;
  logic echo_seen;
  logic orphan;
  logic ack_level;
  logic echo_level;
  logic core_ready;
  logic load_request;
  logic load_read;
  logic clk_request_hold;
  logic clk_read_hold;
  logic hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_write_data;
  logic request_synced;
  logic capture;
  logic clk_capture;

  // request side, clk_reg
  // A request starts only when the core's echo of the last one and its
  // acknowledge are both seen low through synchronizers that no core reset has
  // cleared for two cycles, and it falls only after its own echo is seen. This
  // keeps every acknowledge with the request that is up, across a core reset
  // too. An access whose reg_req falls early finishes without a requester.
  assign load_request = reg_req & ~request_q & core_ready & ~echo_level & ~ack_level;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_q <= 1'b0;
      echo_seen <= 1'b0;
      orphan <= 1'b0;
    end else if (!request_q) begin
      request_q <= load_request;
      echo_seen <= 1'b0;
      orphan <= 1'b0;
    end else begin
      request_q <= (reg_req & ~orphan) | ~echo_seen;
      echo_seen <= echo_seen | echo_level;
      orphan <= orphan | ~reg_req;
    end
  end

  clock_gate u_gate_request (
    .clk         (clk_reg),
    .enable      (load_request),
    .test_enable (test_enable),
    .clk_gated   (clk_request_hold)
  );

  // held until the echo returns, so no reset
  always_ff @(posedge clk_request_hold) begin
    hold_write <= reg_we;
    hold_address <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  // request into clk_core
  sync_3ff u_sync_request (
    .clk     (clk_free),
    .rst_n   (rst_core_n),
    .clear_n (reg_clear_n),
    .d       (request_q),
    .q       (request_synced)
  );

  // capture in clk_core
  // A core reset clears access_request, so a request that is still up is
  // captured again when the core leaves reset.
  assign capture = request_synced & ~access_request;

  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_request <= 1'b0;
    end else begin
      access_request <= request_synced;
    end
  end

  clock_gate u_gate_capture (
    .clk         (clk_free),
    .enable      (capture),
    .test_enable (test_enable),
    .clk_gated   (clk_capture)
  );

  // loaded once per request, so no reset
  always_ff @(posedge clk_capture) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_write_data <= hold_write_data;
  end

  // acknowledge and request echo back into clk_reg
  sync_3ff u_sync_ack (
    .clk     (clk_reg),
    .rst_n   (rst_reg_n),
    .clear_n (core_clear_n),
    .d       (access_ack),
    .q       (ack_level)
  );

  sync_3ff u_sync_echo (
    .clk     (clk_reg),
    .rst_n   (rst_reg_n),
    .clear_n (core_clear_n),
    .d       (access_request),
    .q       (echo_level)
  );

  // low while a core reset clears the two synchronizers above, and two cycles after
  sync_3ff u_sync_core_ready (
    .clk     (clk_reg),
    .rst_n   (rst_reg_n),
    .clear_n (core_clear_n),
    .d       (1'b1),
    .q       (core_ready)
  );

  assign load_read = ack_level & request_q & ~orphan & ~reg_ack;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_level & request_q & ~orphan & reg_req;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk_reg),
    .enable      (load_read),
    .test_enable (test_enable),
    .clk_gated   (clk_read_hold)
  );

  always_ff @(posedge clk_read_hold) begin
    reg_rdata <= access_read_data;
  end

endmodule
