// Operand staging of one lane: dX windows and dW block buffers.
//
// dX keeps a 3x3 window per channel group in two sets, one per row half, so
// one set is preloaded while the other slides a column per arriving word.
// dW fetches the next block into B, in the steps of the package's fetch
// table, and copies B into A when the block's first tap reaches this stage.
// Later blocks of a run take their two west columns from B's east ones.
module dwb_lane_staging #(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_enable,

  // L2 port data for this lane
  input  logic [3:0][64/LANES-1:0]             port_data,

  // L3 staging control
  input  logic                                 dx_shift,
  input  logic                                 dx_shift_set,
  input  logic                                 dx_shift_quad,
  input  logic                                 dx_preload,
  input  logic                                 dx_preload_set,
  input  logic                                 dx_preload_quad,
  input  logic [1:0]                           dx_preload_row,
  input  logic                                 dw_fetch,
  input  logic [3:0]                           dw_fetch_step,
  input  logic                                 dw_fetch_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 dw_fetch_parity,   // two lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 dw_copy_west,
  input  logic                                 dw_copy_active,

  // staged operands
  output logic [1:0][8/LANES-1:0][2:0][2:0][15:0] dx_window,
  output logic [4:0][4:0][15:0]                dw_activation,
  output logic [2:0][2:0][15:0]                dw_gradient
);

  import dwb_pkg::*;

  localparam int WINDOWS = 8 / LANES;
  localparam int WINDOWS_PER_QUAD = 4 / LANES;

  // dX windows
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      for (genvar i = 0; i < 3; i++) begin : g_row
        logic            row_clk;
        logic            shift_hit;
        logic            preload_hit;
        logic [2:0][15:0] row_value;

        assign shift_hit = dx_shift && dx_shift_set == 1'(s) && dx_shift_quad == 1'(w / WINDOWS_PER_QUAD);
        assign preload_hit = dx_preload && dx_preload_set == 1'(s) &&
                             dx_preload_quad == 1'(w / WINDOWS_PER_QUAD) && dx_preload_row == 2'(i);

        dwb_clock_gate u_gate (
          .clk         (clk),
          .enable      (shift_hit | preload_hit | ~reset_n),
          .test_enable (test_enable),
          .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
          row_value[0] <= row_value[1];
          row_value[1] <= row_value[2];
          if (shift_hit) begin
            row_value[2] <= port_data[i][16*(w % WINDOWS_PER_QUAD) +: 16];
          end else begin
            row_value[2] <= port_data[3][16*(w % WINDOWS_PER_QUAD) +: 16];
          end
        end

        assign dx_window[s][w][i] = row_value;
      end
    end
  end

  // dW fetch words of this lane's channel
  logic [3:0][15:0] fetch_word;

  for (genvar p = 0; p < 4; p++) begin : g_fetch_word
    if (LANES == 4) begin : g_one
      assign fetch_word[p] = port_data[p];
    end else begin : g_pick
      assign fetch_word[p] = dw_fetch_parity ? port_data[p][31:16] : port_data[p][15:0];
    end
  end

  // buffer B, one clock gate per fetch step
  logic [4:0][4:0][15:0] next_activation;
  logic [2:0][2:0][15:0] next_gradient;
  logic [DW_FETCH_STEPS-1:0] step_clk;

  for (genvar s = 0; s < DW_FETCH_STEPS; s++) begin : g_step
    logic step_write;

    if (s < 3) begin : g_west
      assign step_write = (dw_fetch && dw_fetch_first && dw_fetch_step == 4'(s)) || dw_copy_west;
    end else begin : g_east
      assign step_write = dw_fetch && dw_fetch_step == 4'(s);
    end

    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_write | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (step_clk[s])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_activation_row
    for (genvar m = 0; m < 5; m++) begin : g_activation_column
      localparam logic [3:0] STEP = dw_activation_step(i, m);
      localparam logic [1:0] PORT = dw_activation_port(i, m);

      logic [15:0] value;

      if (m < 2) begin : g_west
        always_ff @(posedge step_clk[STEP]) begin
          value <= dw_copy_west ? next_activation[i][m+3] : fetch_word[PORT];
        end
      end else begin : g_east
        always_ff @(posedge step_clk[STEP]) begin
          value <= fetch_word[PORT];
        end
      end

      assign next_activation[i][m] = value;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_gradient_row
    for (genvar m = 0; m < 3; m++) begin : g_gradient_column
      localparam logic [3:0] STEP = dw_gradient_step(i);
      localparam logic [1:0] PORT = dw_gradient_port(2'(m));

      logic [15:0] value;

      always_ff @(posedge step_clk[STEP]) begin
        value <= fetch_word[PORT];
      end

      assign next_gradient[i][m] = value;
    end
  end

  // buffer A
  logic active_clk;

  dwb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (dw_copy_active | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    dw_activation <= next_activation;
    dw_gradient <= next_gradient;
  end

  // a window row never takes a shift and a preload word at once
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(dx_shift && dx_preload && dx_shift_set == dx_preload_set));

endmodule
