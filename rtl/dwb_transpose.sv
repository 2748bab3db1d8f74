// Transpose: the four read ports' words, taken from whichever bank each
// port read, cut into the channels of every lane (L2).
module dwb_transpose #(
  parameter int LANES = 4
) (
  input  logic                                 clk,

  // L0: bank read by each port (one-hot, zero for a padding word)
  input  logic [3:0][7:0]                      read_bank_select,

  // L1: bank read data
  input  logic [7:0][63:0]                     bank_data,

  // L2: channels l, l + LANES, ... of each port's word for lane l
  output logic [LANES-1:0][3:0][64/LANES-1:0]  lane_port_data
);

  localparam int CHANNELS_PER_LANE = 4 / LANES;

  logic [3:0][7:0]  read_select;
  logic [3:0][7:0]  port_select;
  logic [3:0][63:0] port_word;

  // follow the read through the bank (L1)
  always_ff @(posedge clk) begin
    read_select <= read_bank_select;
    port_select <= read_select;
  end

  // bank to port (AND-OR, so a padding word reads zero)
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_word[p] = '0;
      for (int b = 0; b < 8; b++) begin
        port_word[p] = port_word[p] | (port_select[p][b] ? bank_data[b] : 64'd0);
      end
    end
  end

  // channel split into the lanes
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 4; p++) begin
        for (int u = 0; u < CHANNELS_PER_LANE; u++) begin
          lane_port_data[l][p][16*u +: 16] <= port_word[p][16*(l + LANES*u) +: 16];
        end
      end
    end
  end

endmodule
