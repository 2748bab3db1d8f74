// Input stream: beats in job order, to the kernel store or, as four words,
// to the line buffer's write queues.
//
// A two-entry FIFO lets s_axis_tready be a register at a beat per cycle.
// Each beat is counted against its job's descriptor for its row, column and
// the tlast check. Rows take ring slots in arrival order, and a dW activation
// row always takes an even slot so that it pairs with its gradient row.
module dwb_stream_in (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // input stream
  input  logic [255:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,

  // job queue
  input  logic [1:0]           queue_valid,
  input  dwb_pkg::job_t [1:0]  queue_job,
  input  logic [1:0]           kernel_write_allowed,
  output logic [1:0]           base_valid,
  output logic [1:0][4:0]      base_row,
  output logic [1:0]           tlast_error,

  // line buffer
  input  logic [4:0]           release_row,
  input  logic [7:0]           write_ready,
  output logic [7:0]           write_valid,
  output logic [7:0][7:0]      write_address,
  output logic [7:0][63:0]     write_data,
  output logic [4:0]           write_row,
  output logic [4:0]           pushed_row,

  // kernel store
  input  logic                 kernel_ready,
  output logic                 kernel_valid,
  output logic [255:0]         kernel_data,
  output logic [3:0]           kernel_tap,
  output logic [2:0]           kernel_slot,
  output logic                 kernel_last
);

  import dwb_pkg::*;

  // input FIFO
  logic [1:0][255:0] fifo_data;
  logic [1:0]        fifo_last;
  logic              fifo_write_pointer;
  logic              fifo_read_pointer;
  logic [1:0]        fifo_count;
  logic              accept;
  logic              pop;
  logic [1:0]        fifo_count_next;

  assign accept = s_axis_tvalid && s_axis_tready;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic         entry_clk;
    logic [255:0] stored_data;
    logic         stored_last;

    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept && fifo_write_pointer == 1'(e)) | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= s_axis_tdata;
      stored_last <= s_axis_tlast;
    end

    assign fifo_data[e] = stored_data;
    assign fifo_last[e] = stored_last;
  end

  assign fifo_count_next = fifo_count + 2'(accept) - 2'(pop);

  // Beats still owed by queued jobs
  // tready rises only while a queued job expects more input than has been
  // accepted. The count of a new entry is registered first and added two
  // cycles after the push, which keeps the multiplier off the tready path.
  logic [1:0]       queue_seen;
  logic [1:0]       queue_counted;
  logic [1:0][11:0] entry_beats;
  logic [12:0]      beats_owed;
  logic [12:0]      beats_added;
  logic [12:0]      beats_owed_next;

  for (genvar e = 0; e < 2; e++) begin : g_beats
    logic [5:0]  rows;
    logic [5:0]  width;
    logic [5:0]  height;
    logic [5:0]  gradient_width;
    logic [11:0] activation_beats;
    logic [11:0] gradient_beats;

    assign height = 6'(queue_job[e].height_m1) + 6'd1;
    assign gradient_width = 6'(queue_job[e].width_m1) + 6'd1;
    assign rows = height + 6'(queue_job[e].halo_top) + 6'(queue_job[e].halo_bottom);
    assign width = gradient_width + 6'(queue_job[e].halo_left) + 6'(queue_job[e].halo_right);
    assign activation_beats = rows * width;
    assign gradient_beats = height * gradient_width;

    always_ff @(posedge clk) begin
      case (queue_job[e].kind)
        JOB_KERNEL_LOAD: entry_beats[e] <= 12'd9;
        JOB_DX_TILE:     entry_beats[e] <= activation_beats;
        JOB_DW_TILE:     entry_beats[e] <= activation_beats + gradient_beats;
        default:         entry_beats[e] <= '0;
      endcase
    end
  end

  always_comb begin
    beats_added = '0;
    for (int e = 0; e < 2; e++) begin
      if (queue_seen[e] && !queue_counted[e]) begin
        beats_added = beats_added + 13'(entry_beats[e]);
      end
    end
  end

  assign beats_owed_next = beats_owed + beats_added - 13'(accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= '0;
      s_axis_tready <= 1'b0;
      queue_seen <= '0;
      queue_counted <= '0;
      beats_owed <= '0;
    end else begin
      queue_seen <= queue_valid;
      queue_counted <= queue_seen & queue_valid;
      beats_owed <= beats_owed_next;
      if (accept) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
      fifo_count <= fifo_count_next;
      s_axis_tready <= fifo_count_next != 2'd2 && beats_owed_next != '0;
    end
  end

  logic [255:0] beat;
  logic         beat_tlast;

  assign beat = fifo_data[fifo_read_pointer];
  assign beat_tlast = fifo_last[fifo_read_pointer];

  // job being received
  logic       entry;
  logic [1:0] consumed;
  logic [2:0] kind;
  logic [4:0] height_m1;
  logic [4:0] width_m1;
  logic       halo_top;
  logic       halo_bottom;
  logic       halo_left;
  logic       halo_right;
  logic [5:0] input_width;
  logic [5:0] input_rows;
  logic       job_active;
  logic       tile;

  assign kind = queue_job[entry].kind;
  assign height_m1 = queue_job[entry].height_m1;
  assign width_m1 = queue_job[entry].width_m1;
  assign halo_top = queue_job[entry].halo_top;
  assign halo_bottom = queue_job[entry].halo_bottom;
  assign halo_left = queue_job[entry].halo_left;
  assign halo_right = queue_job[entry].halo_right;
  assign input_width = 6'(width_m1) + 6'd1 + 6'(halo_left) + 6'(halo_right);
  assign input_rows = 6'(height_m1) + 6'd1 + 6'(halo_top) + 6'(halo_bottom);
  assign job_active = queue_valid[entry] && !consumed[entry];
  assign tile = kind == JOB_DX_TILE || kind == JOB_DW_TILE;

  // position of the beat in its job
  logic [4:0] column;
  logic [5:0] row_index;
  logic       gradient_row;
  logic [3:0] tap;
  logic [4:0] row_slot;
  logic [4:0] allocate_row;
  logic [4:0] pushed;

  logic       row_start;
  logic       row_end;
  logic       skip;
  logic [4:0] slot_row;
  logic [4:0] free_slots;
  logic       slot_ok;
  logic [4:0] store_column;
  logic [2:0] bank_base;
  logic       banks_ready;
  logic       job_last;
  logic       row_last;
  logic       gradient_next;
  logic       tile_pop;
  logic       kernel_pop;
  logic       no_input;
  logic       beat_present;
  logic [5:0] width_of_row;
  logic [5:0] activation_y;

  assign beat_present = fifo_count != 2'd0;
  assign row_start = column == '0;
  assign width_of_row = gradient_row ? 6'(width_m1) + 6'd1 : input_width;
  assign row_end = 6'(column) + 6'd1 == width_of_row;

  // slot of the row (a dW activation row takes an even slot)
  assign skip = kind == JOB_DW_TILE && !gradient_row && allocate_row[0];
  assign free_slots = 5'(5'(ROW_SLOTS) - 5'(allocate_row - release_row));
  assign slot_ok = !row_start || free_slots > 5'(skip);
  assign slot_row = row_start ? allocate_row + 5'(skip) : row_slot;
  assign store_column = column + ((kind == JOB_DW_TILE && gradient_row && halo_left) ? 5'd1 : 5'd0);
  assign bank_base = lb_bank(slot_row[3:0], store_column[2:0], 2'd0);
  assign banks_ready = bank_base[0] ? &{write_ready[7], write_ready[5], write_ready[3], write_ready[1]}
                                    : &{write_ready[6], write_ready[4], write_ready[2], write_ready[0]};

  // row sequence: activation row index y + halo_top, gradient row after it
  assign activation_y = row_index - 6'(halo_top);
  assign gradient_next = kind == JOB_DW_TILE && !gradient_row &&
                         row_index >= 6'(halo_top) && activation_y <= 6'(height_m1);
  always_comb begin
    if (kind == JOB_DX_TILE) begin
      row_last = row_index + 6'd1 == input_rows;
    end else if (gradient_row) begin
      // row_index already counts the activation row of the same y
      row_last = activation_y == 6'(height_m1) + 6'd1 && !halo_bottom;
    end else begin
      row_last = halo_bottom && activation_y == 6'(height_m1) + 6'd1;
    end
  end

  assign job_last = tile ? (row_end && row_last) : tap == 4'd8;
  assign no_input = job_active && !tile && kind != JOB_KERNEL_LOAD;
  assign tile_pop = job_active && tile && beat_present && slot_ok && banks_ready;
  assign kernel_pop = job_active && kind == JOB_KERNEL_LOAD && beat_present &&
                      kernel_ready && kernel_write_allowed[entry];
  assign pop = tile_pop || kernel_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry <= 1'b0;
      consumed <= '0;
      column <= '0;
      row_index <= '0;
      gradient_row <= 1'b0;
      tap <= '0;
      row_slot <= '0;
      allocate_row <= '0;
      pushed <= '0;
      base_valid <= '0;
      base_row <= '0;
      tlast_error <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (!queue_valid[e]) begin
          consumed[e] <= 1'b0;
          base_valid[e] <= 1'b0;
          tlast_error[e] <= 1'b0;
        end
      end

      if (pop && beat_tlast != job_last) begin
        tlast_error[entry] <= 1'b1;
      end

      if (kernel_pop) begin
        tap <= tap + 1'b1;
      end

      if (tile_pop) begin
        if (row_start) begin
          row_slot <= slot_row;
          allocate_row <= slot_row + 1'b1;
          pushed <= slot_row;
          if (row_index == '0 && !gradient_row) begin
            base_valid[entry] <= 1'b1;
            base_row[entry] <= slot_row;
          end
        end
        column <= column + 1'b1;
        if (row_end) begin
          column <= '0;
          pushed <= slot_row + 1'b1;
          if (!gradient_row) begin
            row_index <= row_index + 1'b1;
          end
          gradient_row <= gradient_next;
        end
      end

      if ((pop && job_last) || no_input) begin
        consumed[entry] <= 1'b1;
        entry <= !entry;
        column <= '0;
        row_index <= '0;
        gradient_row <= 1'b0;
        tap <= '0;
      end
    end
  end

  // Write stage: the beat is registered before its words are rotated into
  // the queues, which keeps the wide rotation off the pop decision. Its rows
  // count as pushed only from this stage on.
  logic         stage_valid;
  logic [255:0] stage_beat;
  logic [2:0]   stage_bank;
  logic [3:0]   stage_slot;
  logic [1:0]   stage_column;
  logic [4:0]   stage_row;
  logic [4:0]   stage_pushed;
  logic         stage_clk;

  dwb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (tile_pop | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_beat <= beat;
    stage_bank <= bank_base;
    stage_slot <= slot_row[3:0];
    stage_column <= store_column[4:3];
    stage_row <= slot_row;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_pushed <= '0;
    end else begin
      stage_valid <= tile_pop;
      stage_pushed <= pushed;
    end
  end

  // four words of the beat to banks stage_bank + 2q
  logic [3:0][63:0] rotated;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] = stage_beat[64*2'(2'(k) - stage_bank[2:1]) +: 64];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_write
    assign write_valid[b] = stage_valid && stage_bank[0] == b[0];
    assign write_address[b] = lb_address(stage_slot, stage_column, 2'(2'(b / 2) - stage_bank[2:1]));
    assign write_data[b] = rotated[b / 2];
  end

  assign write_row = stage_row;
  assign pushed_row = stage_pushed;

  // kernel beats
  assign kernel_valid = kernel_pop;
  assign kernel_data = beat;
  assign kernel_tap = tap;
  assign kernel_slot = queue_job[entry].slot;
  assign kernel_last = tap == 4'd8;

endmodule
