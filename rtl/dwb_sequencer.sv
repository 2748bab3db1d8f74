// Job queue and the issue of every lane operation.
//
// One queued job at a time issues, while done events, which can land after
// the next job has started, are reported in queue order. dX issues each row
// half pixel by pixel and group by group, reading the new window column as it
// goes and preloading the next half's windows on the fourth port. dW issues
// nine-cycle block periods that compute one block and fetch the next, which
// may belong to the next queued dW tile, so tile changes cost no cycle.
module dwb_sequencer #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // command crossing
  input  logic                        job_push,
  input  logic [31:0]                 job_descriptor,
  output logic [1:0]                  queue_free,
  output logic                        job_done,
  output logic                        job_tlast_error,
  output logic [19:0]                 job_cycles,

  // input stream
  output logic [1:0]                  queue_valid,
  output dwb_pkg::job_t [1:0]         queue_job,
  output logic [1:0]                  kernel_write_allowed,
  input  logic [1:0]                  base_valid,
  input  logic [1:0][4:0]             base_row,
  input  logic [1:0]                  tlast_error,

  // line buffer rows
  input  logic [4:0]                  complete_row,
  output logic [4:0]                  release_row,

  // kernel store
  input  logic                        kernel_load_done,
  output logic                        kernel_read_valid,
  output logic [7:0]                  kernel_read_address,

  // L0 line-buffer reads
  output logic [3:0][7:0]             read_bank_select,
  output logic [3:0][7:0]             read_address,

  // L3 staging control
  output logic                        dx_shift,
  output logic                        dx_shift_set,
  output logic                        dx_shift_quad,
  output logic                        dx_preload,
  output logic                        dx_preload_set,
  output logic                        dx_preload_quad,
  output logic [1:0]                  dx_preload_row,
  output logic                        dw_fetch,
  output logic [3:0]                  dw_fetch_step,
  output logic                        dw_fetch_first,
  output logic                        dw_fetch_parity,
  output logic                        dw_copy_west,
  output logic                        dw_copy_active,

  // L4 lane operation
  output logic                        op_valid,
  output logic                        op_gradient,
  output logic                        op_set,
  output logic [2:0]                  op_window,
  output logic [2:0]                  op_group,
  output logic [3:0]                  op_tap,
  output logic [1:0]                  op_rows,
  output logic [1:0]                  op_columns,
  output dwb_pkg::lane_tag_t          op_tag,

  // completions
  input  logic                        dw_exit_last,
  input  logic                        beat_sent,
  input  logic                        last_sent,

  // accumulators
  input  logic                        accumulator_busy,
  output logic                        forget,
  output logic                        drain_read,
  output logic [6:0]                  drain_word,
  output logic                        drain_last,
  output logic                        clear_write,
  output logic [6:0]                  clear_word
);

  import dwb_pkg::*;

  localparam int GROUPS = 16 / LANES;
  localparam int HALF_GROUPS = 8 / LANES;
  localparam int WINDOWS_PER_QUAD = 4 / LANES;
  localparam int CREDITS = OUTPUT_FIFO_DEPTH + 1;

  // ring compare: row_seq is complete if it lies before complete_row
  function automatic logic row_complete(input logic [4:0] row_seq, input logic [4:0] tail,
                                        input logic [4:0] complete);
    return 5'(row_seq - tail) < 5'(complete - tail);
  endfunction

  //------------------------------------------------------------------------
  // Job queue

  logic [1:0]       entry_valid;
  logic             head;
  logic [1:0]       finished;
  logic [1:0]       processed;
  logic [1:0]       fetch_started;
  logic [1:0]       kernels_read;
  logic             push_entry;
  logic             pop;
  logic [19:0]      job_clock;
  job_t [1:0]       entry_job;

  assign queue_valid = entry_valid;
  assign queue_job = entry_job;
  assign queue_free = 2'(JOB_QUEUE_DEPTH) - 2'(entry_valid[0]) - 2'(entry_valid[1]);
  assign push_entry = entry_valid[head] ? !head : head;
  assign pop = entry_valid[head] && finished[head];

  for (genvar e = 0; e < 2; e++) begin : g_kernel_write
    assign kernel_write_allowed[e] = !(entry_valid[1-e] && head == 1'(1-e) &&
                                       entry_job[1-e].kind == JOB_DX_TILE && !kernels_read[1-e]);
  end

  // oldest entry of a kind that has not finished
  function automatic logic oldest(input logic [1:0] kind_match, input logic [1:0] valid,
                                  input logic [1:0] done, input logic first);
    if (valid[first] && kind_match[first] && !done[first]) begin
      return first;
    end
    return !first;
  endfunction

  logic [1:0] is_load;
  logic [1:0] is_output;
  logic [1:0] is_gradient;
  logic       dw_written;
  logic [ACC_UPDATE_LATENCY-1:0] dw_exit_delay;

  for (genvar e = 0; e < 2; e++) begin : g_kind
    assign is_load[e] = entry_job[e].kind == JOB_KERNEL_LOAD;
    assign is_output[e] = entry_job[e].kind == JOB_DX_TILE || entry_job[e].kind == JOB_DRAIN;
    assign is_gradient[e] = entry_job[e].kind == JOB_DW_TILE;
  end

  // a dW job is done once its last update is in the bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dw_exit_delay <= '0;
    end else begin
      dw_exit_delay <= {dw_exit_delay[ACC_UPDATE_LATENCY-2:0], dw_exit_last};
    end
  end

  assign dw_written = dw_exit_delay[ACC_UPDATE_LATENCY-1];

  // run entry and its completion (set below by the engines)
  logic run_entry;
  logic run_done;
  job_t run_job;
  logic run_current;

  assign run_job = entry_job[run_entry];
  assign run_current = entry_valid[run_entry] && !processed[run_entry];

  logic       dx_kernels_issued;
  logic       fetch_claim;
  logic       fetch_claim_entry;
  logic       clear_engine_done;
  logic       clear_engine_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_job <= '0;
      head <= 1'b0;
      finished <= '0;
      processed <= '0;
      fetch_started <= '0;
      kernels_read <= '0;
      run_entry <= 1'b0;
      job_done <= 1'b0;
      job_tlast_error <= 1'b0;
      job_cycles <= '0;
      job_clock <= '0;
    end else begin
      // completions
      if (kernel_load_done) begin
        finished[oldest(is_load, entry_valid, finished, head)] <= 1'b1;
      end
      if (dw_written) begin
        finished[oldest(is_gradient, entry_valid, finished, head)] <= 1'b1;
      end
      if (last_sent) begin
        finished[oldest(is_output, entry_valid, finished, head)] <= 1'b1;
      end
      if (clear_engine_done) begin
        finished[clear_engine_entry] <= 1'b1;
      end
      if (dx_kernels_issued) begin
        kernels_read[run_entry] <= 1'b1;
      end
      if (fetch_claim) begin
        fetch_started[fetch_claim_entry] <= 1'b1;
      end
      if (run_done) begin
        processed[run_entry] <= 1'b1;
        run_entry <= !run_entry;
      end

      // done, in queue order
      job_done <= pop;
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
        job_tlast_error <= tlast_error[head];
        job_cycles <= job_clock;
        job_clock <= '0;
      end else if (entry_valid[head] && job_clock != '1) begin
        job_clock <= job_clock + 1'b1;
      end

      // new job
      if (job_push) begin
        entry_valid[push_entry] <= 1'b1;
        entry_job[push_entry] <= decode_job(job_descriptor);
        finished[push_entry] <= job_descriptor[2:0] > JOB_CLEAR;
        processed[push_entry] <= 1'b0;
        fetch_started[push_entry] <= 1'b0;
        kernels_read[push_entry] <= 1'b0;
      end
    end
  end

  //------------------------------------------------------------------------
  // Output credits

  logic [4:0] credits;
  logic       credit_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits - 5'(credit_take) + 5'(beat_sent);
    end
  end

  //------------------------------------------------------------------------
  // Issue of this cycle (towards the L0 registers)

  logic [3:0][7:0] issue_bank_select;
  logic [3:0][7:0] issue_address;
  logic            issue_dx_shift;
  logic            issue_dx_shift_set;
  logic            issue_dx_shift_quad;
  logic            issue_dx_preload;
  logic            issue_dx_preload_set;
  logic            issue_dx_preload_quad;
  logic [1:0]      issue_dx_preload_row;
  logic            issue_dw_fetch;
  logic [3:0]      issue_dw_fetch_step;
  logic            issue_dw_fetch_first;
  logic            issue_dw_fetch_parity;
  logic            issue_dw_copy_west;
  logic            issue_dw_copy_active;
  logic            issue_op;
  logic            issue_gradient;
  logic            issue_set;
  logic [2:0]      issue_window;
  logic [2:0]      issue_group;
  logic [3:0]      issue_tap;
  logic [1:0]      issue_rows;
  logic [1:0]      issue_columns;
  lane_tag_t       issue_tag;

  //------------------------------------------------------------------------
  // dX engine

  logic       dx_active;
  logic [5:0] kernel_count;
  logic [1:0] kernel_quad;
  logic [3:0] kernel_tap;
  logic [4:0] dx_y;
  logic       dx_half;
  logic [4:0] dx_x;
  logic [2:0] dx_part;
  logic [4:0] dx_row;
  logic [1:0] dx_ready;
  logic       preload_active;
  logic [3:0] preload_count;
  logic       preload_half;
  logic [4:0] preload_y;
  logic [4:0] preload_row;

  logic       dx_start;
  logic       dx_kernel_read;
  logic       dx_op;
  logic       dx_reads;
  logic       dx_reserve;
  logic       dx_part_last;
  logic       dx_pixel_last;
  logic       dx_half_last;
  logic       dx_tile_last;
  logic [1:0] dx_quad;
  logic [4:0] dx_column;
  logic [2:0] dx_row_exists;
  logic       dx_column_exists;
  logic [2:0][2:0] dx_bank;

  logic       preload_issue;
  logic       preload_rows_ok;
  logic       preload_below;
  logic [1:0] preload_i;
  logic       preload_u;
  logic       preload_s;
  logic       preload_zero;
  logic [3:0] preload_slot;
  logic [4:0] preload_column;
  logic [1:0] preload_quad;
  logic [2:0] preload_bank;
  logic       preload_conflict;

  assign dx_start = run_current && run_job.kind == JOB_DX_TILE && !dx_active && base_valid[run_entry];
  assign dx_kernel_read = dx_active && kernel_count != 6'd36;
  assign dx_kernels_issued = dx_kernel_read && kernel_count == 6'd35;

  assign dx_op = dx_active && kernel_count == 6'd36 && dx_ready[dx_half] &&
                 (!dx_reserve || credits != '0);
  assign dx_reserve = dx_half && (dx_part % 3'(WINDOWS_PER_QUAD)) == 3'(WINDOWS_PER_QUAD - 1);
  assign dx_reads = (dx_part % 3'(WINDOWS_PER_QUAD)) == '0;
  assign dx_part_last = dx_part == 3'(HALF_GROUPS - 1);
  assign dx_pixel_last = dx_x == run_job.width_m1;
  assign dx_half_last = dx_part_last && dx_pixel_last;
  assign dx_tile_last = dx_half_last && dx_half && dx_y == run_job.height_m1;

  // the three window rows at column x + 1
  assign dx_quad = {dx_half, 1'(dx_part / 3'(WINDOWS_PER_QUAD))};
  assign dx_column = dx_x + 5'(run_job.halo_left) + 5'd1;
  assign dx_row_exists = {dx_y != run_job.height_m1 || run_job.halo_bottom, 1'b1,
                          dx_y != '0 || run_job.halo_top};
  assign dx_column_exists = dx_x != run_job.width_m1 || run_job.halo_right;

  for (genvar d = 0; d < 3; d++) begin : g_dx_bank
    assign dx_bank[d] = lb_bank(4'(dx_row + 5'(d) - 5'd1), dx_column[2:0], dx_quad);
  end

  // preload word n = 6u + 2i + s: quad u, row i, column hl - 1 + s
  assign preload_u = preload_count >= 4'd6;
  assign preload_i = 2'((preload_count - (preload_u ? 4'd6 : 4'd0)) >> 1);
  assign preload_s = preload_count[0];
  assign preload_below = preload_y != run_job.height_m1 || run_job.halo_bottom;
  assign preload_rows_ok = row_complete(preload_row + 5'(preload_below), release_row, complete_row);
  assign preload_zero = (preload_i == 2'd0 && preload_y == '0 && !run_job.halo_top) ||
                        (preload_i == 2'd2 && !preload_below) ||
                        (!preload_s && !run_job.halo_left);
  assign preload_slot = 4'(preload_row + 5'(preload_i) - 5'd1);
  assign preload_column = 5'(run_job.halo_left) - 5'd1 + 5'(preload_s);
  assign preload_quad = {preload_half, preload_u};
  assign preload_bank = lb_bank(preload_slot, preload_column[2:0], preload_quad);

  always_comb begin
    preload_conflict = 1'b0;
    for (int d = 0; d < 3; d++) begin
      if (dx_op && dx_reads && dx_row_exists[d] && dx_column_exists && dx_bank[d] == preload_bank) begin
        preload_conflict = 1'b1;
      end
    end
  end

  assign preload_issue = dx_active && preload_active && preload_rows_ok && (preload_zero || !preload_conflict);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dx_active <= 1'b0;
      kernel_count <= '0;
      kernel_quad <= '0;
      kernel_tap <= '0;
      dx_y <= '0;
      dx_half <= 1'b0;
      dx_x <= '0;
      dx_part <= '0;
      dx_row <= '0;
      dx_ready <= '0;
      preload_active <= 1'b0;
      preload_count <= '0;
      preload_half <= 1'b0;
      preload_y <= '0;
      preload_row <= '0;
    end else begin
      if (dx_start) begin
        dx_active <= 1'b1;
        kernel_count <= '0;
        kernel_quad <= '0;
        kernel_tap <= '0;
        dx_y <= '0;
        dx_half <= 1'b0;
        dx_x <= '0;
        dx_part <= '0;
        dx_row <= base_row[run_entry] + 5'(run_job.halo_top);
        dx_ready <= '0;
        preload_active <= 1'b1;
        preload_count <= '0;
        preload_half <= 1'b0;
        preload_y <= '0;
        preload_row <= base_row[run_entry] + 5'(run_job.halo_top);
      end

      // kernel words, quad by quad
      if (dx_kernel_read) begin
        kernel_count <= kernel_count + 1'b1;
        kernel_tap <= kernel_tap + 1'b1;
        if (kernel_tap == 4'd8) begin
          kernel_tap <= '0;
          kernel_quad <= kernel_quad + 1'b1;
        end
      end

      // preload of the next row half
      if (preload_issue) begin
        preload_count <= preload_count + 1'b1;
        if (preload_count == 4'd11) begin
          preload_active <= 1'b0;
          dx_ready[preload_half] <= 1'b1;
        end
      end

      if (dx_op) begin
        dx_part <= dx_part + 1'b1;
        if (dx_part_last) begin
          dx_part <= '0;
          dx_x <= dx_x + 1'b1;
          if (dx_pixel_last) begin
            dx_x <= '0;
            dx_ready[dx_half] <= 1'b0;
            dx_half <= !dx_half;
            if (dx_half) begin
              dx_y <= dx_y + 1'b1;
              dx_row <= dx_row + 1'b1;
            end
          end
        end

        // the set of the next half is free once this half has begun
        if (dx_x == '0 && dx_part == '0 && !(dx_half && dx_y == run_job.height_m1)) begin
          preload_active <= 1'b1;
          preload_count <= '0;
          preload_half <= !dx_half;
          preload_y <= dx_y + 5'(dx_half);
          preload_row <= dx_row + 5'(dx_half);
        end

        if (dx_tile_last) begin
          dx_active <= 1'b0;
        end
      end
    end
  end

  //------------------------------------------------------------------------
  // dW engine

  // fetch iterator: the block fetched in the current block period
  logic       fetch_valid;
  logic       fetch_entry;
  logic [4:0] fetch_y;
  logic [2:0] fetch_group;
  logic [4:0] fetch_x;
  logic [4:0] fetch_window;
  logic [4:0] fetch_height_m1;
  logic [4:0] fetch_width_m1;
  logic       fetch_halo_top;
  logic       fetch_halo_bottom;
  logic       fetch_halo_left;
  logic       fetch_halo_right;

  assign fetch_height_m1 = entry_job[fetch_entry].height_m1;
  assign fetch_width_m1 = entry_job[fetch_entry].width_m1;
  assign fetch_halo_top = entry_job[fetch_entry].halo_top;
  assign fetch_halo_bottom = entry_job[fetch_entry].halo_bottom;
  assign fetch_halo_left = entry_job[fetch_entry].halo_left;
  assign fetch_halo_right = entry_job[fetch_entry].halo_right;

  // block being computed
  logic       compute_valid;
  logic       compute_entry;
  logic [2:0] compute_group;
  logic       compute_reverse;
  logic [1:0] compute_rows;
  logic [1:0] compute_columns;
  logic [6:0] compute_word_base;
  logic       compute_job_last;

  // block period
  logic       period_active;
  logic [3:0] period_step;
  logic       period_fetch;
  logic       period_compute;

  logic       fetch_first;
  logic       fetch_run_last;
  logic       fetch_band_last;
  logic       fetch_tile_last;
  logic [1:0] fetch_rows;
  logic [1:0] fetch_columns;
  logic [5:0] rows_left;
  logic [5:0] columns_left;
  logic [7:0] activation_rows_exist;
  logic [7:0] activation_columns_exist;
  logic [3:0] gradient_rows_exist;
  logic [3:0] gradient_columns_exist;
  logic [1:0] fetch_quad;
  logic [4:0] window_column;
  logic [2:0] window_bank;
  logic [4:0] need_offset;
  logic       fetch_rows_ok;
  logic [4:0] fetch_release;

  // remaining rows and columns from the block's corner
  assign rows_left = 6'(fetch_height_m1) + 6'd1 - 6'(fetch_y);
  assign columns_left = 6'(fetch_width_m1) + 6'd1 - 6'(fetch_x);
  assign fetch_rows = rows_left >= 6'd3 ? 2'd3 : 2'(rows_left);
  assign fetch_columns = columns_left >= 6'd3 ? 2'd3 : 2'(columns_left);
  assign fetch_first = fetch_x == '0;
  assign fetch_run_last = columns_left <= 6'd3;
  assign fetch_band_last = fetch_run_last && fetch_group == 3'(GROUPS - 1);
  assign fetch_tile_last = fetch_band_last && rows_left <= 6'd3;

  // activation row y0 - 1 + i lies in -halo_top .. H - 1 + halo_bottom
  for (genvar i = 0; i < 5; i++) begin : g_activation_exist
    assign activation_rows_exist[i] = (fetch_y != '0 || i != 0 || fetch_halo_top) &&
                                      6'(fetch_y) + 6'(i) <= 6'(fetch_height_m1) + 6'd1 + 6'(fetch_halo_bottom);
    assign activation_columns_exist[i] = (fetch_x != '0 || i != 0 || fetch_halo_left) &&
                                         6'(fetch_x) + 6'(i) <= 6'(fetch_width_m1) + 6'd1 + 6'(fetch_halo_right);
  end

  for (genvar i = 0; i < 3; i++) begin : g_gradient_exist
    assign gradient_rows_exist[i] = 6'(fetch_y) + 6'(i) <= 6'(fetch_height_m1);
    assign gradient_columns_exist[i] = 6'(fetch_x) + 6'(i) <= 6'(fetch_width_m1);
  end

  // The fetch decode indexes these flags by three-bit rows and columns and
  // two-bit gradient rows and columns. Entries past the window never exist.
  assign activation_rows_exist[7:5] = '0;
  assign activation_columns_exist[7:5] = '0;
  assign gradient_rows_exist[3] = 1'b0;
  assign gradient_columns_exist[3] = 1'b0;

  // west column of the window in the stored row
  assign fetch_quad = 2'(fetch_group / 3'(WINDOWS_PER_QUAD));
  assign window_column = fetch_x + 5'(fetch_halo_left) - 5'd1;

  // bank of the window's west activation word; every other word of the block
  // sits at a fixed offset from it (lb_bank)
  assign window_bank = lb_bank(fetch_window[3:0], window_column[2:0], fetch_quad);

  // last row the band needs, relative to activation row y0 - 1
  always_comb begin
    logic [5:0] activation_last;
    logic [5:0] gradient_last;
    activation_last = 6'(fetch_height_m1) + 6'd1 + 6'(fetch_halo_bottom) - 6'(fetch_y);
    if (activation_last > 6'd4) begin
      activation_last = 6'd4;
    end
    gradient_last = 6'(fetch_rows) - 6'd1;
    need_offset = 5'(2 * activation_last);
    if (5'(2 * gradient_last + 3) > need_offset) begin
      need_offset = 5'(2 * gradient_last + 3);
    end
  end

  assign fetch_rows_ok = row_complete(fetch_window + need_offset, release_row, complete_row);

  // end of the tile: past the last row of the tile (X[H] with a bottom halo)
  assign fetch_release = fetch_tile_last
                         ? fetch_window + {2'b00, fetch_rows, 1'b0} + 5'd2 + 5'(fetch_halo_bottom)
                         : fetch_window + 5'd6;

  // block period start
  logic period_start;
  logic period_wait;
  logic fetch_go;
  logic step_fetch;
  logic step_compute;
  logic [3:0] step;
  logic period_end;

  // wait for rows of the same job; never hold a job for the next one's input
  assign fetch_go = fetch_valid && fetch_rows_ok;
  assign period_wait = fetch_valid && !fetch_rows_ok && (!compute_valid || compute_entry == fetch_entry);
  assign period_start = !period_active && !period_wait && (compute_valid || fetch_go);
  assign step = period_active ? period_step : 4'd0;
  assign step_fetch = period_active ? period_fetch : (period_start && fetch_go);
  assign step_compute = period_active ? period_compute : (period_start && compute_valid);
  assign period_end = (period_active && period_step == 4'd8);

  // next fetch iterator job
  logic fetch_next_ok;
  logic fetch_start;
  logic fetch_start_entry;

  assign fetch_next_ok = entry_valid[!fetch_entry] && is_gradient[!fetch_entry] &&
                         !fetch_started[!fetch_entry] && !processed[!fetch_entry] &&
                         base_valid[!fetch_entry];
  assign fetch_start_entry = fetch_started[run_entry] ? !run_entry : run_entry;
  assign fetch_start = !fetch_valid && run_current && run_job.kind == JOB_DW_TILE &&
                       entry_valid[fetch_start_entry] && is_gradient[fetch_start_entry] &&
                       !fetch_started[fetch_start_entry] && !processed[fetch_start_entry] &&
                       base_valid[fetch_start_entry];
  assign fetch_claim = fetch_start || (period_end && period_fetch && fetch_tile_last && fetch_next_ok);
  assign fetch_claim_entry = fetch_start ? fetch_start_entry : !fetch_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_entry <= 1'b0;
      fetch_y <= '0;
      fetch_group <= '0;
      fetch_x <= '0;
      fetch_window <= '0;
      compute_valid <= 1'b0;
      compute_entry <= 1'b0;
      compute_group <= '0;
      compute_reverse <= 1'b0;
      compute_rows <= '0;
      compute_columns <= '0;
      compute_word_base <= '0;
      compute_job_last <= 1'b0;
      period_active <= 1'b0;
      period_step <= '0;
      period_fetch <= 1'b0;
      period_compute <= 1'b0;
    end else begin
      if (period_start) begin
        period_active <= 1'b1;
        period_step <= 4'd1;
        period_fetch <= fetch_go;
        period_compute <= compute_valid;
      end else if (period_active) begin
        period_step <= period_step + 1'b1;
      end

      if (period_end) begin
        period_active <= 1'b0;
        compute_valid <= period_fetch;
        if (period_fetch) begin
          compute_entry <= fetch_entry;
          compute_group <= fetch_group;
          compute_reverse <= 1'(fetch_x / 5'd3);
          compute_rows <= fetch_rows;
          compute_columns <= fetch_columns;
          compute_word_base <= 7'(entry_job[fetch_entry].slot * 18);
          compute_job_last <= fetch_tile_last;

          // fetch iterator: block, group, band, then the next dW tile
          fetch_x <= fetch_x + 5'd3;
          if (fetch_run_last) begin
            fetch_x <= '0;
            fetch_group <= fetch_group + 1'b1;
            if (fetch_band_last) begin
              fetch_group <= '0;
              fetch_y <= fetch_y + 5'd3;
              fetch_window <= fetch_window + 5'd6;
              if (fetch_tile_last) begin
                fetch_y <= '0;
                fetch_valid <= fetch_next_ok;
                fetch_entry <= !fetch_entry;
                fetch_window <= base_row[!fetch_entry] + 5'(2 * entry_job[!fetch_entry].halo_top) - 5'd2;
              end
            end
          end
        end
      end

      if (fetch_start) begin
        fetch_valid <= 1'b1;
        fetch_entry <= fetch_start_entry;
        fetch_y <= '0;
        fetch_group <= '0;
        fetch_x <= '0;
        fetch_window <= base_row[fetch_start_entry] + 5'(2 * entry_job[fetch_start_entry].halo_top) - 5'd2;
      end
    end
  end

  // reads of this step (the package's fetch table)
  logic [3:0][7:0] dw_bank_select;
  logic [3:0][7:0] dw_address;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dw_fetch_word_t word;
      logic           exists;
      logic [3:0]     slot;
      logic [1:0]     column;
      logic [2:0]     bank;
      word = dw_fetch_word(step, 2'(p));
      if (word.gradient) begin
        exists = gradient_rows_exist[word.row[1:0]] && gradient_columns_exist[word.column[1:0]];
        slot = 4'(fetch_window) + 4'(2 * word.row) + 4'd3;
        column = 2'((window_column + 5'd1 + 5'(word.column)) >> 3);
        bank = window_bank + 3'(word.column) + 3'(3 * word.row) + 3'd1;
      end else begin
        exists = activation_rows_exist[word.row] && activation_columns_exist[word.column];
        slot = 4'(fetch_window) + 4'(2 * word.row);
        column = 2'((window_column + 5'(word.column)) >> 3);
        bank = window_bank + 3'(word.column) + 3'(3 * word.row);
      end
      if (word.valid && exists && step_fetch && (step >= 4'd3 || fetch_first)) begin
        dw_bank_select[p] = 8'(1) << bank;
      end else begin
        dw_bank_select[p] = '0;
      end
      dw_address[p] = lb_address(slot, column, fetch_quad);
    end
  end

  // dW operation of this step
  logic [3:0] compute_tap;
  logic [2:0] group_pair;

  assign compute_tap = compute_reverse ? 4'd8 - step : step;
  // channel L*g / 2: bit 2 the accumulator pair, bit 1 the half, bit 0 the bank pair
  assign group_pair = 3'(compute_group * 3'(LANES / 2));

  //------------------------------------------------------------------------
  // Drain and clear engine

  logic       drain_active;
  logic       drain_running;
  logic [4:0] drain_count;
  logic       drain_access;
  logic       drain_is_clear;
  logic [1:0] clear_pending;
  logic [1:0][6:0] clear_pending_word;
  logic [2:0] clear_finish;
  logic       clear_finish_entry;
  logic       clear_after;
  logic [6:0] drain_slot_word;

  assign drain_is_clear = run_job.kind == JOB_CLEAR;
  assign drain_slot_word = 7'(run_job.slot * 18);
  assign drain_access = drain_running && (drain_is_clear || credits != '0);
  assign clear_after = run_job.clear_after;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      drain_running <= 1'b0;
      drain_count <= '0;
      forget <= 1'b0;
      drain_read <= 1'b0;
      drain_word <= '0;
      drain_last <= 1'b0;
      clear_write <= 1'b0;
      clear_word <= '0;
      clear_pending <= '0;
      clear_pending_word <= '0;
      clear_finish <= '0;
      clear_finish_entry <= 1'b0;
    end else begin
      forget <= 1'b0;
      drain_read <= 1'b0;
      drain_last <= 1'b0;
      clear_pending <= {clear_pending[0], 1'b0};
      clear_pending_word[1] <= clear_pending_word[0];
      clear_write <= clear_pending[1];
      clear_word <= clear_pending_word[1];
      clear_finish <= {clear_finish[1:0], 1'b0};

      if (run_current && (run_job.kind == JOB_DRAIN || drain_is_clear) && !drain_active) begin
        drain_active <= 1'b1;
        drain_count <= '0;
      end

      // every earlier job done, every update written
      if (drain_active && !drain_running && head == run_entry && !accumulator_busy) begin
        drain_running <= 1'b1;
        forget <= 1'b1;
      end

      if (drain_access) begin
        drain_count <= drain_count + 1'b1;
        drain_read <= !drain_is_clear;
        drain_word <= drain_slot_word + 7'(drain_count);
        drain_last <= drain_count == 5'd17;
        if (drain_is_clear || clear_after) begin
          clear_pending[0] <= 1'b1;
          clear_pending_word[0] <= drain_slot_word + 7'(drain_count);
        end
        if (drain_count == 5'd17) begin
          drain_active <= 1'b0;
          drain_running <= 1'b0;
          if (drain_is_clear) begin
            clear_finish[0] <= 1'b1;
            clear_finish_entry <= run_entry;
          end
        end
      end
    end
  end

  assign clear_engine_done = clear_finish[2];
  assign clear_engine_entry = clear_finish_entry;

  //------------------------------------------------------------------------
  // Completion of the run entry and credits

  assign run_done = (run_current && run_job.kind == JOB_KERNEL_LOAD && finished[run_entry]) ||
                    (run_current && run_job.kind > JOB_CLEAR) ||
                    (dx_op && dx_tile_last) ||
                    (step_compute && step == 4'd8 && compute_job_last) ||
                    (drain_access && drain_count == 5'd17);
  assign credit_take = (dx_op && dx_reserve) || (drain_access && !drain_is_clear);

  //------------------------------------------------------------------------
  // Row release

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_row <= '0;
    end else begin
      if (dx_op && dx_half && dx_half_last) begin
        release_row <= dx_tile_last ? dx_row + 5'd1 + 5'(run_job.halo_bottom) : dx_row;
      end
      if (period_end && period_fetch && fetch_band_last) begin
        release_row <= fetch_release;
      end
    end
  end

  //------------------------------------------------------------------------
  // Issue mux (the engines never issue in one cycle)

  always_comb begin
    issue_bank_select = '0;
    issue_address = '0;
    issue_dx_shift = 1'b0;
    issue_dx_shift_set = dx_half;
    issue_dx_shift_quad = dx_quad[0];
    issue_dx_preload = preload_issue;
    issue_dx_preload_set = preload_half;
    issue_dx_preload_quad = preload_u;
    issue_dx_preload_row = preload_i;
    issue_dw_fetch = step_fetch;
    issue_dw_fetch_step = step;
    issue_dw_fetch_first = fetch_first;
    issue_dw_fetch_parity = fetch_group[0];
    issue_dw_copy_west = step_fetch && step == '0 && !fetch_first;
    issue_dw_copy_active = step_compute && step == '0;
    issue_op = 1'b0;
    issue_gradient = 1'b0;
    issue_set = dx_half;
    issue_window = dx_part;
    issue_group = 3'(dx_half ? dx_part + 3'(HALF_GROUPS) : dx_part);
    issue_tap = compute_tap;
    issue_rows = compute_rows;
    issue_columns = compute_columns;
    issue_tag = '0;

    if (dx_op) begin
      issue_op = 1'b1;
      issue_dx_shift = dx_reads;
      for (int d = 0; d < 3; d++) begin
        if (dx_reads && dx_row_exists[d] && dx_column_exists) begin
          issue_bank_select[d] = 8'(1) << dx_bank[d];
        end
        issue_address[d] = lb_address(4'(dx_row + 5'(d) - 5'd1), dx_column[4:3], dx_quad);
      end
      issue_tag.half = dx_half;
      issue_tag.pixel = dx_x;
      issue_tag.part = 2'(dx_part);
      issue_tag.pixel_last = dx_part_last;
      issue_tag.job_last = dx_tile_last;
    end
    if (preload_issue) begin
      if (!preload_zero) begin
        issue_bank_select[3] = 8'(1) << preload_bank;
      end
      issue_address[3] = lb_address(preload_slot, preload_column[4:3], preload_quad);
    end
    if (step_fetch) begin
      issue_bank_select = dw_bank_select;
      issue_address = dw_address;
    end
    if (step_compute) begin
      issue_op = 1'b1;
      issue_gradient = 1'b1;
      issue_tag.gradient = 1'b1;
      issue_tag.job_last = compute_job_last && step == 4'd8;
      issue_tag.word = compute_word_base + 7'(2 * compute_tap) + 7'(group_pair[2]);
      issue_tag.word_half = group_pair[1];
      issue_tag.bank_pair = group_pair[0];
    end
  end

  //------------------------------------------------------------------------
  // L0 registers and the staging and operation pipelines

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_bank_select <= '0;
      kernel_read_valid <= 1'b0;
    end else begin
      read_bank_select <= issue_bank_select;
      kernel_read_valid <= dx_kernel_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= issue_address;
    kernel_read_address <= {6'(run_job.slot * 4'd9 + 6'(kernel_tap)), kernel_quad};
  end

  typedef struct packed {
    logic       dx_shift;
    logic       dx_shift_set;
    logic       dx_shift_quad;
    logic       dx_preload;
    logic       dx_preload_set;
    logic       dx_preload_quad;
    logic [1:0] dx_preload_row;
    logic       dw_fetch;
    logic [3:0] dw_fetch_step;
    logic       dw_fetch_first;
    logic       dw_fetch_parity;
    logic       dw_copy_west;
    logic       dw_copy_active;
  } staging_t;

  typedef struct packed {
    logic       valid;
    logic       gradient;
    logic       set;
    logic [2:0] window;
    logic [2:0] group;
    logic [3:0] tap;
    logic [1:0] rows;
    logic [1:0] columns;
    lane_tag_t  tag;
  } operation_t;

  staging_t   issue_staging;
  operation_t issue_operation;
  staging_t   [3:0] staging_pipe;
  operation_t [4:0] operation_pipe;

  assign issue_staging = '{
    dx_shift: issue_dx_shift,
    dx_shift_set: issue_dx_shift_set,
    dx_shift_quad: issue_dx_shift_quad,
    dx_preload: issue_dx_preload,
    dx_preload_set: issue_dx_preload_set,
    dx_preload_quad: issue_dx_preload_quad,
    dx_preload_row: issue_dx_preload_row,
    dw_fetch: issue_dw_fetch,
    dw_fetch_step: issue_dw_fetch_step,
    dw_fetch_first: issue_dw_fetch_first,
    dw_fetch_parity: issue_dw_fetch_parity,
    dw_copy_west: issue_dw_copy_west,
    dw_copy_active: issue_dw_copy_active
  };

  assign issue_operation = '{
    valid: issue_op,
    gradient: issue_gradient,
    set: issue_set,
    window: issue_window,
    group: issue_group,
    tap: issue_tap,
    rows: issue_rows,
    columns: issue_columns,
    tag: issue_tag
  };

  // valid bits reset, the rest follows them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_pipe <= '0;
      operation_pipe <= '0;
    end else begin
      staging_pipe <= {staging_pipe[2:0], issue_staging};
      operation_pipe <= {operation_pipe[3:0], issue_operation};
    end
  end

  assign dx_shift = staging_pipe[3].dx_shift;
  assign dx_shift_set = staging_pipe[3].dx_shift_set;
  assign dx_shift_quad = staging_pipe[3].dx_shift_quad;
  assign dx_preload = staging_pipe[3].dx_preload;
  assign dx_preload_set = staging_pipe[3].dx_preload_set;
  assign dx_preload_quad = staging_pipe[3].dx_preload_quad;
  assign dx_preload_row = staging_pipe[3].dx_preload_row;
  assign dw_fetch = staging_pipe[3].dw_fetch;
  assign dw_fetch_step = staging_pipe[3].dw_fetch_step;
  assign dw_fetch_first = staging_pipe[3].dw_fetch_first;
  assign dw_fetch_parity = staging_pipe[3].dw_fetch_parity;
  assign dw_copy_west = staging_pipe[3].dw_copy_west;
  assign dw_copy_active = staging_pipe[3].dw_copy_active;

  assign op_valid = operation_pipe[4].valid;
  assign op_gradient = operation_pipe[4].gradient;
  assign op_set = operation_pipe[4].set;
  assign op_window = operation_pipe[4].window;
  assign op_group = operation_pipe[4].group;
  assign op_tap = operation_pipe[4].tap;
  assign op_rows = operation_pipe[4].rows;
  assign op_columns = operation_pipe[4].columns;
  assign op_tag = operation_pipe[4].tag;

endmodule
