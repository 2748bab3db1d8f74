// Command and status crossing between the APB and core clocks
module dwb_cmd_cdc (
  // APB domain
  input  logic        pclk,
  input  logic        apb_reset_n,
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

  // Core domain
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        job_push,
  output logic [31:0] job_descriptor,
  input  logic [1:0]  queue_free,
  input  logic        job_done,
  input  logic        job_tlast_error,
  input  logic [19:0] job_cycles,

  // Scan enable for the clock gates of both halves
  input  logic        test_enable
);

  // Crossing signals
  logic        command_request;
  logic [31:0] command_descriptor;
  logic        command_acknowledge;
  logic        command_refused_full;
  logic        core_active;
  logic [1:0]  queue_free_gray;
  logic        status_request;
  logic [3:0]  status_jobs;
  logic        status_tlast_error;
  logic [19:0] status_cycles;
  logic        status_acknowledge;

  dwb_cmd_cdc_apb u_apb (
    .pclk                   (pclk),
    .reset_n                (apb_reset_n),
    .test_enable            (test_enable),
    .doorbell_start         (doorbell_start),
    .doorbell_descriptor    (doorbell_descriptor),
    .doorbell_done          (doorbell_done),
    .doorbell_refused_full  (doorbell_refused_full),
    .doorbell_refused_reset (doorbell_refused_reset),
    .core_ready             (core_ready),
    .free_entries           (free_entries),
    .report_valid           (report_valid),
    .report_jobs            (report_jobs),
    .report_tlast_error     (report_tlast_error),
    .report_cycles          (report_cycles),
    .command_request        (command_request),
    .command_descriptor     (command_descriptor),
    .status_acknowledge     (status_acknowledge),
    .command_acknowledge    (command_acknowledge),
    .command_refused_full   (command_refused_full),
    .core_active            (core_active),
    .queue_free_gray        (queue_free_gray),
    .status_request         (status_request),
    .status_jobs            (status_jobs),
    .status_tlast_error     (status_tlast_error),
    .status_cycles          (status_cycles)
  );

  dwb_cmd_cdc_core u_core (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .test_enable           (test_enable),
    .job_push              (job_push),
    .job_descriptor        (job_descriptor),
    .queue_free            (queue_free),
    .job_done              (job_done),
    .job_tlast_error       (job_tlast_error),
    .job_cycles            (job_cycles),
    .command_request       (command_request),
    .command_descriptor    (command_descriptor),
    .status_acknowledge    (status_acknowledge),
    .command_acknowledge   (command_acknowledge),
    .command_refused_full  (command_refused_full),
    .core_active           (core_active),
    .queue_free_gray       (queue_free_gray),
    .status_request        (status_request),
    .status_jobs           (status_jobs),
    .status_tlast_error    (status_tlast_error),
    .status_cycles         (status_cycles)
  );

endmodule
