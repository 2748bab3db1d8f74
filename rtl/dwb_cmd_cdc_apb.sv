// APB half of the command and status crossing.
// A doorbell raises the request with the descriptor held beside it and
// waits for the core's answer, or gives up with "core in reset" when the
// core's reset state is seen. A new request starts only once the core's
// acknowledge of the last one is seen low. Status transfers from the core are
// captured and acknowledged, and passed on as a one-cycle report.
module dwb_cmd_cdc_apb (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        test_enable,

  // Register side
  input  logic        doorbell_start,
  input  logic [31:0] doorbell_descriptor,
  output logic        doorbell_done,
  output logic        doorbell_refused_full,
  output logic        doorbell_refused_reset,
  output logic        core_ready,
  output logic [1:0]  free_entries,
  output logic        report_valid,
  output logic [3:0]  report_jobs,
  output logic        report_tlast_error,
  output logic [19:0] report_cycles,

  // Crossing to the core half
  output logic        command_request,
  output logic [31:0] command_descriptor,
  output logic        status_acknowledge,

  // Crossing from the core half
  input  logic        command_acknowledge,
  input  logic        command_refused_full,
  input  logic        core_active,
  input  logic [1:0]  queue_free_gray,
  input  logic        status_request,
  input  logic [3:0]  status_jobs,
  input  logic        status_tlast_error,
  input  logic [19:0] status_cycles
);

  // Synchronizers. The acknowledge resets to 1, so no request starts until
  // the core's acknowledge is seen low after reset.
  logic acknowledge_seen;
  logic status_request_seen;
  logic [1:0] free_gray_seen;

  dwb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (command_acknowledge),
    .data_out (acknowledge_seen)
  );

  dwb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_active_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (core_active),
    .data_out (core_ready)
  );

  dwb_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_free_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (queue_free_gray),
    .data_out (free_gray_seen)
  );

  dwb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  // Gray 00, 01, 11 is 0, 1, 2 free entries. A core reset can jump from 00
  // to 11, and the 10 seen on the way reads as 1.
  assign free_entries = {free_gray_seen[1] & free_gray_seen[0], free_gray_seen[1] ^ free_gray_seen[0]};

  // Doorbell waiting for the channel
  logic waiting;
  logic wanted;
  logic channel_free;
  logic raise;
  logic refuse;
  logic answered;
  logic lost;

  assign wanted = waiting | doorbell_start;
  assign channel_free = ~command_request & ~acknowledge_seen;
  assign raise = wanted & channel_free & core_ready;
  assign refuse = wanted & channel_free & ~core_ready;
  assign answered = command_request & acknowledge_seen & core_ready;
  assign lost = command_request & ~core_ready;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      command_request <= 1'b0;
      doorbell_done <= 1'b0;
      doorbell_refused_full <= 1'b0;
      doorbell_refused_reset <= 1'b0;
    end else begin
      waiting <= wanted & ~raise & ~refuse;
      if (raise) begin
        command_request <= 1'b1;
      end else if (answered || lost) begin
        command_request <= 1'b0;
      end
      doorbell_done <= refuse | answered | lost;
      doorbell_refused_full <= answered & command_refused_full;
      doorbell_refused_reset <= refuse | lost;
    end
  end

  // The held descriptor has no reset and changes only when a request is
  // raised, so an APB reset never changes it under a core capture.
  logic descriptor_clk;

  dwb_clock_gate u_descriptor_clock_gate (
    .clk         (pclk),
    .enable      (raise),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    command_descriptor <= doorbell_descriptor;
  end

  // Status transfer
  logic status_capture;

  assign status_capture = status_request_seen & ~status_acknowledge;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      status_acknowledge <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= status_capture;
      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_seen) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  logic report_clk;

  dwb_clock_gate u_report_clock_gate (
    .clk         (pclk),
    .enable      (status_capture),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_jobs <= status_jobs;
    report_tlast_error <= status_tlast_error;
    report_cycles <= status_cycles;
  end

endmodule
