// Shared constants of the dwb block
package dwb_pkg;

  // Job kinds (descriptor bits 2:0)
  localparam logic [2:0] JOB_KERNEL_LOAD = 3'd0;
  localparam logic [2:0] JOB_DX_TILE     = 3'd1;
  localparam logic [2:0] JOB_DW_TILE     = 3'd2;
  localparam logic [2:0] JOB_DRAIN       = 3'd3;
  localparam logic [2:0] JOB_CLEAR       = 3'd4;

  // Memory shapes
  localparam int KERNEL_SLOTS   = 7;
  localparam int ROW_SLOTS      = 16;
  localparam int MAX_ROW_PIXELS = 32;
  localparam int JOB_QUEUE_DEPTH = 2;
  localparam int OUTPUT_FIFO_DEPTH = 16;

  // Pipeline latencies
  localparam int LANE_DOT_LATENCY   = 7;
  localparam int ACC_DRAIN_LATENCY  = 2;

  // Accumulator update: lane sum in at A0, bank write presented in A4
  localparam int ACC_UPDATE_LATENCY = 5;

  // Line-buffer bank of a word. Slot r = 2j + e: the three rows of a dX
  // window and the 34 words of a dW block keep fixed bank offsets from
  // one another, so the fetch schedule below never meets a conflict.
  function automatic logic [2:0] lb_bank(input logic [3:0] slot, input logic [2:0] column,
                                         input logic [1:0] quad);
    logic [2:0] pair_offset;
    logic [2:0] odd_offset;
    pair_offset = 3'(3 * slot[3:1]);
    odd_offset = slot[0] ? 3'd5 : 3'd0;
    return column + {quad, 1'b0} + pair_offset + odd_offset;
  endfunction

  // Address inside the bank from the column's upper bits
  function automatic logic [7:0] lb_address(input logic [3:0] slot, input logic [1:0] column,
                                            input logic [1:0] quad);
    return {slot, quad, column};
  endfunction

  // dW block fetch: nine steps of up to four words on the four read ports.
  // Activation X(i, m) (5x5) and gradient dY(i, m) (3x3) of the next block,
  // i the row and m the column in the block's window. Steps 0 to 2 carry the
  // two west activation columns, read only for a run's first block.
  localparam int DW_FETCH_STEPS = 9;

  function automatic logic [3:0] dw_activation_step(input int row, input int column);
    if (row == 4 && column < 2) return 4'd2;
    if (row == 4) return 4'(10 - column);
    if (column < 2) return 4'(column);
    return 4'(column + 1);
  endfunction

  function automatic logic [1:0] dw_activation_port(input int row, input int column);
    if (row < 4) return 2'(row);
    if (column < 2) return 2'(column);
    return 2'd3;
  endfunction

  function automatic logic [3:0] dw_gradient_step(input int row);
    return 4'(6 + row);
  endfunction

  function automatic logic [1:0] dw_gradient_port(input logic [1:0] column);
    return column;
  endfunction

  // Word carried by one port in one fetch step (the inverse of the above)
  typedef struct packed {
    logic       valid;
    logic       gradient;
    logic [2:0] row;
    logic [2:0] column;
  } dw_fetch_word_t;

  function automatic dw_fetch_word_t dw_fetch_word(input logic [3:0] step, input logic [1:0] port);
    dw_fetch_word_t word;
    word = '{valid: 1'b1, gradient: 1'b0, row: 3'd0, column: 3'd0};
    if (step <= 4'd1 || (step >= 4'd3 && step <= 4'd5)) begin
      word.row = {1'b0, port};
      word.column = (step <= 4'd1) ? step[2:0] : step[2:0] - 3'd1;
    end else if (step == 4'd2) begin
      word.valid = !port[1];
      word.row = 3'd4;
      word.column = {2'b00, port[0]};
    end else if (port == 2'd3) begin
      word.row = 3'd4;
      word.column = 3'(4'd10 - step);
    end else begin
      word.gradient = 1'b1;
      word.row = 3'(step - 4'd6);
      word.column = {1'b0, port};
    end
    return word;
  endfunction

  // Descriptor fields a queued job keeps
  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] slot;
    logic       clear_after;
    logic [4:0] height_m1;
    logic [4:0] width_m1;
    logic       halo_top;
    logic       halo_bottom;
    logic       halo_left;
    logic       halo_right;
  } job_t;

  // Reserved descriptor bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic job_t decode_job(input logic [31:0] bits);
    job_t job;
    job.kind = bits[2:0];
    job.slot = bits[6:4];
    job.clear_after = bits[7];
    job.height_m1 = bits[12:8];
    job.width_m1 = bits[20:16];
    job.halo_top = bits[24];
    job.halo_bottom = bits[25];
    job.halo_left = bits[26];
    job.halo_right = bits[27];
    return job;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // What a lane operation carries through the dot product to its consumer
  typedef struct packed {
    logic       gradient;    // dW update, else dX result
    logic       job_last;    // last operation of its job
    logic       half;        // dX: row half
    logic [4:0] pixel;       // dX: column x
    logic [1:0] part;        // dX: channel group within the half
    logic       pixel_last;  // dX: last group of the pixel
    logic [6:0] word;        // dW: accumulator word
    logic       word_half;   // dW: accumulator half
    logic       bank_pair;   // dW: lanes feed banks 2 and 3 (two lanes only)
  } lane_tag_t;

  // Canonical special values
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_INF  = 32'h7F80_0000;

endpackage
