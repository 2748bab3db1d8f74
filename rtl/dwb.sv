// Depthwise-convolution backward engine
module dwb #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // output stream
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  // registers
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import dwb_pkg::*;

  localparam int TAG_WIDTH = $bits(lane_tag_t);

  //------------------------------------------------------------------------
  // Resets

  logic core_reset_n;
  logic apb_reset_n;

  dwb_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  dwb_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .reset_n    (apb_reset_n)
  );

  //------------------------------------------------------------------------
  // Registers and the command crossing

  logic        doorbell_start;
  logic [31:0] doorbell_descriptor;
  logic        doorbell_done;
  logic        doorbell_refused_full;
  logic        doorbell_refused_reset;
  logic        core_ready;
  logic [1:0]  free_entries;
  logic        report_valid;
  logic [3:0]  report_jobs;
  logic        report_tlast_error;
  logic [19:0] report_cycles;

  dwb_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk                   (pclk),
    .reset_n                (apb_reset_n),
    .test_enable            (scan_en),
    .apb_paddr              (apb_paddr),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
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
    .report_cycles          (report_cycles)
  );

  logic        job_push;
  logic [31:0] job_descriptor;
  logic [1:0]  queue_free;
  logic        job_done;
  logic        job_tlast_error;
  logic [19:0] job_cycles;

  dwb_cmd_cdc u_cmd_cdc (
    .pclk                   (pclk),
    .apb_reset_n            (apb_reset_n),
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
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .job_push               (job_push),
    .job_descriptor         (job_descriptor),
    .queue_free             (queue_free),
    .job_done               (job_done),
    .job_tlast_error        (job_tlast_error),
    .job_cycles             (job_cycles),
    .test_enable            (scan_en)
  );

  //------------------------------------------------------------------------
  // Sequencer

  logic [1:0]       queue_valid;
  job_t [1:0]       queue_job;
  logic [1:0]       kernel_write_allowed;
  logic [1:0]       base_valid;
  logic [1:0][4:0]  base_row;
  logic [1:0]       tlast_error;
  logic [4:0]       complete_row;
  logic [4:0]       release_row;
  logic             kernel_load_done;
  logic             kernel_read_valid;
  logic [7:0]       kernel_read_address;
  logic [3:0][7:0]  read_bank_select;
  logic [3:0][7:0]  read_address;
  logic             dx_shift;
  logic             dx_shift_set;
  logic             dx_shift_quad;
  logic             dx_preload;
  logic             dx_preload_set;
  logic             dx_preload_quad;
  logic [1:0]       dx_preload_row;
  logic             dw_fetch;
  logic [3:0]       dw_fetch_step;
  logic             dw_fetch_first;
  logic             dw_fetch_parity;
  logic             dw_copy_west;
  logic             dw_copy_active;
  logic             op_valid;
  logic             op_gradient;
  logic             op_set;
  logic [2:0]       op_window;
  logic [2:0]       op_group;
  logic [3:0]       op_tap;
  logic [1:0]       op_rows;
  logic [1:0]       op_columns;
  lane_tag_t        op_tag;
  logic             dw_exit_last;
  logic             beat_sent;
  logic             last_sent;
  logic             accumulator_busy;
  logic             forget;
  logic             drain_read;
  logic [6:0]       drain_word;
  logic             drain_last;
  logic             clear_write;
  logic [6:0]       clear_word;

  dwb_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .job_push             (job_push),
    .job_descriptor       (job_descriptor),
    .queue_free           (queue_free),
    .job_done             (job_done),
    .job_tlast_error      (job_tlast_error),
    .job_cycles           (job_cycles),
    .queue_valid          (queue_valid),
    .queue_job            (queue_job),
    .kernel_write_allowed (kernel_write_allowed),
    .base_valid           (base_valid),
    .base_row             (base_row),
    .tlast_error          (tlast_error),
    .complete_row         (complete_row),
    .release_row          (release_row),
    .kernel_load_done     (kernel_load_done),
    .kernel_read_valid    (kernel_read_valid),
    .kernel_read_address  (kernel_read_address),
    .read_bank_select     (read_bank_select),
    .read_address         (read_address),
    .dx_shift             (dx_shift),
    .dx_shift_set         (dx_shift_set),
    .dx_shift_quad        (dx_shift_quad),
    .dx_preload           (dx_preload),
    .dx_preload_set       (dx_preload_set),
    .dx_preload_quad      (dx_preload_quad),
    .dx_preload_row       (dx_preload_row),
    .dw_fetch             (dw_fetch),
    .dw_fetch_step        (dw_fetch_step),
    .dw_fetch_first       (dw_fetch_first),
    .dw_fetch_parity      (dw_fetch_parity),
    .dw_copy_west         (dw_copy_west),
    .dw_copy_active       (dw_copy_active),
    .op_valid             (op_valid),
    .op_gradient          (op_gradient),
    .op_set               (op_set),
    .op_window            (op_window),
    .op_group             (op_group),
    .op_tap               (op_tap),
    .op_rows              (op_rows),
    .op_columns           (op_columns),
    .op_tag               (op_tag),
    .dw_exit_last         (dw_exit_last),
    .beat_sent            (beat_sent),
    .last_sent            (last_sent),
    .accumulator_busy     (accumulator_busy),
    .forget               (forget),
    .drain_read           (drain_read),
    .drain_word           (drain_word),
    .drain_last           (drain_last),
    .clear_write          (clear_write),
    .clear_word           (clear_word)
  );

  //------------------------------------------------------------------------
  // Input stream, line buffer and kernel store

  logic [7:0]       write_ready;
  logic [7:0]       write_valid;
  logic [7:0][7:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [4:0]       write_row;
  logic [4:0]       pushed_row;
  logic             kernel_beat_ready;
  logic             kernel_beat_valid;
  logic [255:0]     kernel_beat_data;
  logic [3:0]       kernel_beat_tap;
  logic [2:0]       kernel_beat_slot;
  logic             kernel_beat_last;

  dwb_stream_in u_stream_in (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .queue_valid          (queue_valid),
    .queue_job            (queue_job),
    .kernel_write_allowed (kernel_write_allowed),
    .base_valid           (base_valid),
    .base_row             (base_row),
    .tlast_error          (tlast_error),
    .release_row          (release_row),
    .write_ready          (write_ready),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_row            (write_row),
    .pushed_row           (pushed_row),
    .kernel_ready         (kernel_beat_ready),
    .kernel_valid         (kernel_beat_valid),
    .kernel_data          (kernel_beat_data),
    .kernel_tap           (kernel_beat_tap),
    .kernel_slot          (kernel_beat_slot),
    .kernel_last          (kernel_beat_last)
  );

  logic [7:0][63:0] bank_data;

  dwb_line_buffer u_line_buffer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .hold_off         (scan_en),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_row        (write_row),
    .write_ready      (write_ready),
    .pushed_row       (pushed_row),
    .complete_row     (complete_row),
    .read_bank_select (read_bank_select),
    .read_address     (read_address),
    .bank_data        (bank_data)
  );

  logic        kernel_valid;
  logic [63:0] kernel_word;

  dwb_kernel_store u_kernel_store (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_enable  (scan_en),
    .hold_off     (scan_en),
    .beat_valid   (kernel_beat_valid),
    .beat_data    (kernel_beat_data),
    .beat_tap     (kernel_beat_tap),
    .beat_slot    (kernel_beat_slot),
    .beat_last    (kernel_beat_last),
    .beat_ready   (kernel_beat_ready),
    .load_done    (kernel_load_done),
    .read_valid   (kernel_read_valid),
    .read_address (kernel_read_address),
    .kernel_valid (kernel_valid),
    .kernel_word  (kernel_word)
  );

  //------------------------------------------------------------------------
  // Transpose and lanes

  logic [LANES-1:0][3:0][64/LANES-1:0] lane_port_data;

  dwb_transpose #(
    .LANES (LANES)
  ) u_transpose (
    .clk              (clk),
    .read_bank_select (read_bank_select),
    .bank_data        (bank_data),
    .lane_port_data   (lane_port_data)
  );

  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][31:0]  lane_sum;
  lane_tag_t               exit_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LANE_TAG_WIDTH = (l == 0) ? TAG_WIDTH : 1;

    logic [64/LANES-1:0]       lane_kernel_word;
    logic [LANE_TAG_WIDTH-1:0] lane_tag_in;
    logic [LANE_TAG_WIDTH-1:0] lane_tag_out;

    // channels l, l + LANES, ... of the kernel word
    for (genvar u = 0; u < 4 / LANES; u++) begin : g_channel
      assign lane_kernel_word[16*u +: 16] = kernel_word[16*(l + LANES*u) +: 16];
    end

    // lane 0 carries the operation's tag for all lanes
    if (l == 0) begin : g_tag
      assign lane_tag_in = op_tag;
      assign exit_tag = lane_tag_out;
    end else begin : g_no_tag
      assign lane_tag_in = 1'b0;
    end

    dwb_lane #(
      .LANES     (LANES),
      .TAG_WIDTH (LANE_TAG_WIDTH)
    ) u_lane (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .test_enable     (scan_en),
      .port_data       (lane_port_data[l]),
      .dx_shift        (dx_shift),
      .dx_shift_set    (dx_shift_set),
      .dx_shift_quad   (dx_shift_quad),
      .dx_preload      (dx_preload),
      .dx_preload_set  (dx_preload_set),
      .dx_preload_quad (dx_preload_quad),
      .dx_preload_row  (dx_preload_row),
      .dw_fetch        (dw_fetch),
      .dw_fetch_step   (dw_fetch_step),
      .dw_fetch_first  (dw_fetch_first),
      .dw_fetch_parity (dw_fetch_parity),
      .dw_copy_west    (dw_copy_west),
      .dw_copy_active  (dw_copy_active),
      .kernel_valid    (kernel_valid),
      .kernel_word     (lane_kernel_word),
      .op_valid        (op_valid),
      .op_gradient     (op_gradient),
      .op_set          (op_set),
      .op_window       (op_window),
      .op_group        (op_group),
      .op_tap          (op_tap),
      .op_rows         (op_rows),
      .op_columns      (op_columns),
      .op_tag          (lane_tag_in),
      .out_valid       (lane_valid[l]),
      .out_sum         (lane_sum[l]),
      .out_tag         (lane_tag_out)
    );

    // every lane leaves in step with lane 0
    if (l != 0) begin : g_check
      assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
        lane_valid[l] == lane_valid[0] && lane_tag_out == 1'b0);
    end
  end

  logic exit_valid;
  logic result_valid;
  logic update_valid;

  assign exit_valid = lane_valid[0];
  assign result_valid = exit_valid && !exit_tag.gradient;
  assign update_valid = exit_valid && exit_tag.gradient;
  assign dw_exit_last = update_valid && exit_tag.job_last;

  //------------------------------------------------------------------------
  // Results and output stream

  logic [LANES*32-1:0] bank_part;

  dwb_result_buffer #(
    .LANES (LANES)
  ) u_result_buffer (
    .clk          (clk),
    .hold_off     (scan_en),
    .result_valid (result_valid),
    .result_half  (exit_tag.half),
    .result_pixel (exit_tag.pixel),
    .result_part  (exit_tag.part),
    .result_sum   (lane_sum),
    .read_part    (bank_part)
  );

  logic [3:0][63:0] drain_data;

  dwb_stream_out #(
    .LANES (LANES)
  ) u_stream_out (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .result_valid      (result_valid),
    .result_half       (exit_tag.half),
    .result_part       (exit_tag.part),
    .result_pixel_last (exit_tag.pixel_last),
    .result_job_last   (exit_tag.job_last),
    .result_sum        (lane_sum),
    .bank_part         (bank_part),
    .drain_read        (drain_read),
    .drain_last        (drain_last),
    .drain_data        (drain_data),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .beat_sent         (beat_sent),
    .last_sent         (last_sent)
  );

  //------------------------------------------------------------------------
  // Accumulators: channel c updates bank c mod 4

  logic [3:0] bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_accumulator
    logic        bank_update;
    logic [31:0] bank_value;

    if (LANES == 4) begin : g_direct
      assign bank_update = update_valid;
      assign bank_value = lane_sum[b];

      // a lane feeds one bank, so the bank pair never shows
      assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
        !(update_valid && exit_tag.bank_pair));
    end else begin : g_paired
      assign bank_update = update_valid && exit_tag.bank_pair == 1'(b / 2);
      assign bank_value = lane_sum[b % 2];
    end

    dwb_accumulator u_accumulator (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .test_enable  (scan_en),
      .hold_off     (scan_en),
      .update_valid (bank_update),
      .update_word  (exit_tag.word),
      .update_half  (exit_tag.word_half),
      .update_value (bank_value),
      .drain_read   (drain_read),
      .drain_word   (drain_word),
      .drain_data   (drain_data[b]),
      .clear_write  (clear_write),
      .clear_word   (clear_word),
      .forget       (forget),
      .busy         (bank_busy[b])
    );
  end

  assign accumulator_busy = |bank_busy;

  //------------------------------------------------------------------------
  // Scan: the chains are stitched by the flow

  logic [15:0] chain_out;

  assign chain_out = '0;
  assign scan_out = {16{test_mode}} & chain_out;

endmodule
