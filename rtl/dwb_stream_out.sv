// Output stream: joins dX results into pixel beats, queues them with drain
// beats in a register FIFO and drives m_axis from an output register.
//
// In half 1 a pixel's first beat comes from the result banks and its second
// from the lanes, delayed a cycle to line up, and the two are pushed in
// consecutive cycles. Issue runs on credits, so the FIFO never overflows and
// nothing stalls the lanes.
module dwb_stream_out #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  // dX results leaving the lanes
  input  logic                  result_valid,
  input  logic                  result_half,
  input  logic [1:0]            result_part,
  input  logic                  result_pixel_last,
  input  logic                  result_job_last,
  input  logic [LANES*32-1:0]   result_sum,
  input  logic [LANES*32-1:0]   bank_part,

  // drain beats
  input  logic                  drain_read,
  input  logic                  drain_last,
  input  logic [3:0][63:0]      drain_data,

  // output stream
  output logic [255:0]          m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tuser,

  // to the sequencer
  output logic                  beat_sent,
  output logic                  last_sent
);

  localparam int PART_WIDTH = LANES * 32;
  localparam int PARTS = 8 / LANES;
  localparam int DEPTH = dwb_pkg::OUTPUT_FIFO_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // join stage, a cycle after the lanes
  logic                  join_valid;
  logic [1:0]            join_part;
  logic                  join_pixel_last;
  logic                  join_job_last;
  logic [PART_WIDTH-1:0] join_sum;
  logic                  join_clk;
  logic                  second_pending;
  logic                  second_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      join_valid <= 1'b0;
      join_part <= '0;
      join_pixel_last <= 1'b0;
      join_job_last <= 1'b0;
    end else begin
      join_valid <= result_valid && result_half;
      join_part <= result_part;
      join_pixel_last <= result_pixel_last;
      join_job_last <= result_job_last;
    end
  end

  dwb_clock_gate u_join_gate (
    .clk         (clk),
    .enable      ((result_valid && result_half) | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_sum <= result_sum;
  end

  // beat assembly
  logic [255:0] first_beat;
  logic [255:0] second_beat;

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic                  part_clk;
    logic                  part_write;
    logic [PART_WIDTH-1:0] second_part;

    assign part_write = join_valid && join_part == 2'(k);

    dwb_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (part_write | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      second_part <= join_sum;
    end

    assign second_beat[PART_WIDTH*k +: PART_WIDTH] = second_part;

    if (k < PARTS - 1) begin : g_first
      logic [PART_WIDTH-1:0] first_part;

      always_ff @(posedge part_clk) begin
        first_part <= bank_part;
      end

      assign first_beat[PART_WIDTH*k +: PART_WIDTH] = first_part;
    end
  end

  assign first_beat[255 -: PART_WIDTH] = bank_part;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_pending <= 1'b0;
      second_last <= 1'b0;
    end else begin
      second_pending <= join_valid && join_pixel_last;
      second_last <= join_job_last;
    end
  end

  // drain beats, ACC_DRAIN_LATENCY after the read
  logic [dwb_pkg::ACC_DRAIN_LATENCY-1:0] drain_pending;
  logic [dwb_pkg::ACC_DRAIN_LATENCY-1:0] drain_pending_last;
  logic [255:0]                          drain_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_pending <= '0;
      drain_pending_last <= '0;
    end else begin
      drain_pending <= {drain_pending[dwb_pkg::ACC_DRAIN_LATENCY-2:0], drain_read};
      drain_pending_last <= {drain_pending_last[dwb_pkg::ACC_DRAIN_LATENCY-2:0], drain_last};
    end
  end

  // value j of a drain beat is bank j mod 4, half j / 4
  for (genvar j = 0; j < 8; j++) begin : g_drain_value
    assign drain_beat[32*j +: 32] = drain_data[j % 4][32*(j / 4) +: 32];
  end

  // FIFO push
  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         push_user;
  logic         drain_push;
  logic         first_push;

  assign drain_push = drain_pending[dwb_pkg::ACC_DRAIN_LATENCY-1];
  assign first_push = join_valid && join_pixel_last;
  assign push = drain_push || first_push || second_pending;

  always_comb begin
    push_data = second_beat;
    push_last = second_last;
    push_user = 1'b0;
    if (drain_push) begin
      push_data = drain_beat;
      push_last = drain_pending_last[dwb_pkg::ACC_DRAIN_LATENCY-1];
      push_user = 1'b1;
    end else if (first_push) begin
      push_data = first_beat;
      push_last = 1'b0;
    end
  end

  // register FIFO
  logic [DEPTH-1:0][255:0]  entry_data;
  logic [DEPTH-1:0]         entry_last;
  logic [DEPTH-1:0]         entry_user;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     pop;
  logic                     output_load;
  logic                     bypass;
  logic                     store;
  logic                     output_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored_data;
    logic         stored_last;
    logic         stored_user;

    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store && write_pointer == POINTER_WIDTH'(e)) | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_last <= push_last;
      stored_user <= push_user;
    end

    assign entry_data[e] = stored_data;
    assign entry_last[e] = stored_last;
    assign entry_user[e] = stored_user;
  end

  // a beat goes straight to the output register when the FIFO is empty
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign pop = output_load && count != '0;
  assign bypass = output_load && count == '0 && push;
  assign store = push && !bypass;

  // m_axis_tready only enables the output register; the source depends on
  // the FIFO being empty, a register, so the port stays off the data select
  logic output_from_push;

  assign output_from_push = count == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH+1)'(store) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // output register
  dwb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | bypass | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_from_push) begin
      m_axis_tdata <= push_data;
      m_axis_tlast <= push_last;
      m_axis_tuser <= push_user;
    end else begin
      m_axis_tdata <= entry_data[read_pointer];
      m_axis_tlast <= entry_last[read_pointer];
      m_axis_tuser <= entry_user[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= count != '0 || push;
      end
      last_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  // The credit comes back in the transfer cycle itself; a registered return
  // would need a deeper FIFO to keep issue running at one beat a cycle.
  assign beat_sent = m_axis_tvalid && m_axis_tready;

  // pushes never meet, and the credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(drain_push && first_push) && !(drain_push && second_pending) && !(first_push && second_pending));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(store && count == (POINTER_WIDTH+1)'(DEPTH) && !pop));

endmodule
