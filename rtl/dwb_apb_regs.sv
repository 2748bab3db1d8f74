// APB3 register block of the engine.
// Each transfer is decided at its first edge with psel high, normally the
// setup phase, and completes in the next cycle with the registered pready,
// prdata and pslverr. A doorbell with a valid descriptor instead holds pready
// low until the crossing reports the core's answer.
module dwb_apb_regs #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        test_enable,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Command and status crossing
  output logic        doorbell_start,
  output logic [31:0] doorbell_descriptor,
  input  logic        doorbell_done,
  input  logic        doorbell_refused_full,
  input  logic        doorbell_refused_reset,
  input  logic        core_ready,
  input  logic [1:0]  free_entries,
  input  logic        report_valid,
  input  logic [3:0]  report_jobs,
  input  logic        report_tlast_error,
  input  logic [19:0] report_cycles
);

  import dwb_pkg::*;

  // Byte addresses. An address that is not listed, unaligned ones
  // included, reads 0 and ignores writes.
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_JOB         = 12'h004;
  localparam logic [11:0] ADDRESS_DOORBELL    = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR       = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] ADDRESS_JOBS_DONE   = 12'h01C;
  localparam logic [11:0] ADDRESS_LAST_CYCLES = 12'h020;

  localparam logic [15:0] ID_MAGIC   = 16'h4457;
  localparam logic [7:0]  ID_VERSION = 8'h01;
  localparam logic [7:0]  ID_LANES   = 8'(LANES);

  // Registers
  logic [31:0] job;
  logic [3:0]  error;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [31:0] jobs_done;
  logic [19:0] last_cycles;

  // Transfer phases
  logic decided;
  logic decision;
  logic completion;
  logic write_access;

  assign decision = apb_psel & ~decided;
  assign completion = apb_psel & apb_penable & apb_pready;
  assign write_access = completion & apb_pwrite;

  // Descriptor check: kind 5 to 7, slot 7, or a tile row wider than 32
  logic [2:0] job_kind;
  logic [2:0] job_slot;
  logic       job_is_tile;
  logic [5:0] job_row_pixels;
  logic       job_invalid;

  assign job_kind = job[2:0];
  assign job_slot = job[6:4];
  assign job_is_tile = (job_kind == JOB_DX_TILE) | (job_kind == JOB_DW_TILE);
  assign job_row_pixels = {1'b0, job[20:16]} + 6'd1 + {5'd0, job[26]} + {5'd0, job[27]};
  assign job_invalid = (job_kind > JOB_CLEAR) | (job_slot >= 3'(KERNEL_SLOTS)) | (job_is_tile & (job_row_pixels > 6'(MAX_ROW_PIXELS)));

  logic doorbell_write;
  logic doorbell_invalid;
  logic doorbell_to_core;

  assign doorbell_write = apb_pwrite & (apb_paddr == ADDRESS_DOORBELL);
  assign doorbell_invalid = doorbell_write & job_invalid;
  assign doorbell_to_core = doorbell_write & ~job_invalid;

  // Handshake outputs
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      decided <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      doorbell_start <= 1'b0;
    end else begin
      doorbell_start <= decision & doorbell_to_core;
      if (completion) begin
        decided <= 1'b0;
        apb_pready <= 1'b0;
      end else if (decision) begin
        decided <= 1'b1;
        apb_pready <= ~doorbell_to_core;
        apb_pslverr <= doorbell_invalid;
      end else if (doorbell_done) begin
        apb_pready <= 1'b1;
        apb_pslverr <= doorbell_refused_full | doorbell_refused_reset;
      end
    end
  end

  assign doorbell_descriptor = job;

  // Read data
  logic [31:0] read_value;
  logic        busy;

  assign busy = free_entries != 2'd2;

  always_comb begin
    case (apb_paddr)
      ADDRESS_ID:           read_value = {ID_MAGIC, ID_VERSION, ID_LANES};
      ADDRESS_JOB:          read_value = job;
      ADDRESS_STATUS:       read_value = {27'd0, error != 4'd0, busy, free_entries, core_ready};
      ADDRESS_ERROR:        read_value = {28'd0, error};
      ADDRESS_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
      ADDRESS_IRQ_STATUS:   read_value = {30'd0, irq_status};
      ADDRESS_JOBS_DONE:    read_value = jobs_done;
      ADDRESS_LAST_CYCLES:  read_value = {12'd0, last_cycles};
      default:              read_value = 32'd0;
    endcase
  end

  logic read_decision;
  logic prdata_clk;

  assign read_decision = decision & ~apb_pwrite;

  dwb_clock_gate u_prdata_clock_gate (
    .clk         (pclk),
    .enable      (read_decision | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!reset_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // JOB
  logic job_write;
  logic job_clk;

  assign job_write = write_access & (apb_paddr == ADDRESS_JOB);

  dwb_clock_gate u_job_clock_gate (
    .clk         (pclk),
    .enable      (job_write | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!reset_n) begin
      job <= 32'd0;
    end else begin
      job <= apb_pwdata;
    end
  end

  // ERROR and IRQ_STATUS events. A new event wins over a clear in the
  // same cycle.
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [3:0] error_next;
  logic [1:0] irq_status_set;
  logic [1:0] irq_status_clear;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;

  assign error_set[0] = report_valid & report_tlast_error;
  assign error_set[1] = doorbell_done & doorbell_refused_full;
  assign error_set[2] = doorbell_done & doorbell_refused_reset;
  assign error_set[3] = decision & doorbell_invalid;
  assign error_clear = (write_access & (apb_paddr == ADDRESS_ERROR)) ? apb_pwdata[3:0] : 4'd0;
  assign error_next = (error & ~error_clear) | error_set;

  assign irq_status_set = {error_set != 4'd0, report_valid};
  assign irq_status_clear = (write_access & (apb_paddr == ADDRESS_IRQ_STATUS)) ? apb_pwdata[1:0] : 2'd0;
  assign irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;

  assign irq_enable_next = (write_access & (apb_paddr == ADDRESS_IRQ_ENABLE)) ? apb_pwdata[1:0] : irq_enable;

  // irq is a flop, loaded from the next state so that it never lags
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      error <= 4'd0;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq <= 1'b0;
    end else begin
      error <= error_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Job counters
  logic counters_clk;

  dwb_clock_gate u_counters_clock_gate (
    .clk         (pclk),
    .enable      (report_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (counters_clk)
  );

  always_ff @(posedge counters_clk) begin
    if (!reset_n) begin
      jobs_done <= 32'd0;
      last_cycles <= 20'd0;
    end else begin
      jobs_done <= jobs_done + {28'd0, report_jobs};
      last_cycles <= report_cycles;
    end
  end

endmodule
