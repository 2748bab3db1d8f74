// One lane: operand staging, kernel registers, operand select (L4) and the
// dot product of nine BF16 pairs.
//
// The kernel registers are a chain of 36 words that shifts once per word
// read at a dX tile start, so the n-th word read ends at place 35 - n. In dW
// the select takes the activations at the tap's offset and zeroes both
// operands of pixels beyond the band or block.
module dwb_lane #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_enable,

  // L2 port data for this lane
  input  logic [3:0][64/LANES-1:0]    port_data,

  // L3 staging control
  input  logic                        dx_shift,
  input  logic                        dx_shift_set,
  input  logic                        dx_shift_quad,
  input  logic                        dx_preload,
  input  logic                        dx_preload_set,
  input  logic                        dx_preload_quad,
  input  logic [1:0]                  dx_preload_row,
  input  logic                        dw_fetch,
  input  logic [3:0]                  dw_fetch_step,
  input  logic                        dw_fetch_first,
  input  logic                        dw_fetch_parity,
  input  logic                        dw_copy_west,
  input  logic                        dw_copy_active,

  // kernel words from the kernel store
  input  logic                        kernel_valid,
  input  logic [64/LANES-1:0]         kernel_word,

  // L4 operation
  input  logic                        op_valid,
  input  logic                        op_gradient,
  input  logic                        op_set,
  input  logic [2:0]                  op_window,
  input  logic [2:0]                  op_group,
  input  logic [3:0]                  op_tap,
  input  logic [1:0]                  op_rows,
  input  logic [1:0]                  op_columns,
  input  logic [TAG_WIDTH-1:0]        op_tag,

  // result
  output logic                        out_valid,
  output logic [31:0]                 out_sum,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  localparam int WINDOWS = 8 / LANES;
  localparam int WINDOWS_PER_QUAD = 4 / LANES;
  localparam int GROUPS = 16 / LANES;

  logic [1:0][WINDOWS-1:0][2:0][2:0][15:0] dx_window;
  logic [4:0][4:0][15:0]                   dw_activation;
  logic [2:0][2:0][15:0]                   dw_gradient;

  dwb_lane_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .port_data       (port_data),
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
    .dx_window       (dx_window),
    .dw_activation   (dw_activation),
    .dw_gradient     (dw_gradient)
  );

  // kernel registers
  logic [35:0][64/LANES-1:0] kernel_chain;
  logic                      kernel_clk;

  dwb_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (kernel_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kernel_chain <= {kernel_chain[34:0], kernel_word};
  end

  // operand select
  logic [8:0][15:0] select_a;
  logic [8:0][15:0] select_b;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      select_a[k] = '0;
      select_b[k] = '0;
    end
    if (op_gradient) begin
      for (int py = 0; py < 3; py++) begin
        for (int px = 0; px < 3; px++) begin
          if (2'(py) < op_rows && 2'(px) < op_columns) begin
            for (int t = 0; t < 9; t++) begin
              if (op_tap == 4'(t)) begin
                select_a[3*py + px] = dw_activation[py + t / 3][px + t % 3];
              end
            end
            select_b[3*py + px] = dw_gradient[py][px];
          end
        end
      end
    end else begin
      for (int k = 0; k < 9; k++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          if (op_window == 3'(w)) begin
            select_a[k] = dx_window[op_set][w][k / 3][k % 3];
          end
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (op_group == 3'(g)) begin
            select_b[k] = kernel_chain[35 - 9 * (g / WINDOWS_PER_QUAD) - k][16 * (g % WINDOWS_PER_QUAD) +: 16];
          end
        end
      end
    end
  end

  logic [8:0][15:0]     dot_a;
  logic [8:0][15:0]     dot_b;
  logic [TAG_WIDTH-1:0] dot_tag;
  logic                 dot_valid;
  logic                 operand_clk;

  dwb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    dot_a <= select_a;
    dot_b <= select_b;
    dot_tag <= op_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= op_valid;
    end
  end

  dwb_lane_dot #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dot (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .in_valid    (dot_valid),
    .in_a        (dot_a),
    .in_b        (dot_b),
    .in_tag      (dot_tag),
    .out_valid   (out_valid),
    .out_sum     (out_sum),
    .out_tag     (out_tag)
  );

  // results leave in issue order, a fixed time after the operands
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    out_valid == $past(dot_valid, dwb_pkg::LANE_DOT_LATENCY));

endmodule
