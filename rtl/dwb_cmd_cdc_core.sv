// Core half of the command and status crossing.
// A job request from the APB side is answered once per four-phase handshake:
// the descriptor is captured, then pushed in the next cycle if the queue has
// a free entry there, and refused otherwise. Done events are collected and
// sent back in a second handshake, and the free entries and the core's own
// reset state go back as levels.
module dwb_cmd_cdc_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // Sequencer side
  output logic        job_push,
  output logic [31:0] job_descriptor,
  input  logic [1:0]  queue_free,
  input  logic        job_done,
  input  logic        job_tlast_error,
  input  logic [19:0] job_cycles,

  // Crossing from the APB half
  input  logic        command_request,
  input  logic [31:0] command_descriptor,
  input  logic        status_acknowledge,

  // Crossing to the APB half
  output logic        command_acknowledge,
  output logic        command_refused_full,
  output logic        core_active,
  output logic [1:0]  queue_free_gray,
  output logic        status_request,
  output logic [3:0]  status_jobs,
  output logic        status_tlast_error,
  output logic [19:0] status_cycles
);

  // Synchronizers
  logic request_seen;
  logic acknowledge_seen;

  dwb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (command_request),
    .data_out (request_seen)
  );

  // Resets to 1, so no status goes out until the APB half is seen idle
  dwb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (status_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Levels back to the APB half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_active <= 1'b0;
      queue_free_gray <= 2'b11;
    end else begin
      core_active <= 1'b1;
      queue_free_gray <= {queue_free[1], queue_free[1] | queue_free[0]};
    end
  end

  // New request
  logic capture;
  logic pending;
  logic queue_full;

  assign capture = request_seen & ~command_acknowledge & ~pending;
  assign queue_full = queue_free == 2'd0;

  // The push is decided on queue_free of the cycle it happens in
  assign job_push = pending & ~queue_full & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      command_acknowledge <= 1'b0;
    end else begin
      pending <= capture;
      if (pending) begin
        command_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        command_acknowledge <= 1'b0;
      end
    end
  end

  // The answer has no reset, so a reset that clears the acknowledge
  // cannot change it under an APB half that is still sampling it.
  always_ff @(posedge clk) begin
    if (pending) begin
      command_refused_full <= queue_full;
    end
  end

  // Descriptor capture
  logic descriptor_clk;

  dwb_clock_gate u_descriptor_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    job_descriptor <= command_descriptor;
  end

  // Events collected while no status transfer can start
  logic [3:0]  collect_jobs;
  logic        collect_tlast_error;
  logic [19:0] collect_cycles;
  logic        send;
  logic [4:0]  jobs_sum;
  logic [3:0]  jobs_saturated;

  assign send = ~status_request & ~acknowledge_seen & (collect_jobs != 4'd0);
  assign jobs_sum = {1'b0, collect_jobs} + {4'd0, job_done};
  assign jobs_saturated = jobs_sum[4] ? 4'hF : jobs_sum[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collect_jobs <= 4'd0;
      collect_tlast_error <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (send) begin
        collect_jobs <= {3'd0, job_done};
        collect_tlast_error <= job_done & job_tlast_error;
        status_request <= 1'b1;
      end else begin
        collect_jobs <= jobs_saturated;
        collect_tlast_error <= collect_tlast_error | (job_done & job_tlast_error);
        if (acknowledge_seen) begin
          status_request <= 1'b0;
        end
      end
    end
  end

  logic collect_clk;

  dwb_clock_gate u_collect_clock_gate (
    .clk         (clk),
    .enable      (job_done),
    .test_enable (test_enable),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_cycles <= job_cycles;
  end

  // The payload has no reset and loads only with a new request, so it stays
  // stable for an APB half that catches a request cut short by reset.
  logic payload_clk;

  dwb_clock_gate u_payload_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    status_jobs <= collect_jobs;
    status_tlast_error <= collect_tlast_error;
    status_cycles <= collect_cycles;
  end

endmodule
