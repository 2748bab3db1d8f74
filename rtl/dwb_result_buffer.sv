// Result buffer: two single-port banks holding channels 0 to 7 of a dX row.
//
// Half 0 results are written as they leave the lanes and read back as the
// matching half 1 results leave, so each bank does one access a cycle. Word j
// of pixel x (channels 2j and 2j + 1) is in bank j mod 2 at address 2x + j / 2.
module dwb_result_buffer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  hold_off,

  input  logic                  result_valid,
  input  logic                  result_half,
  input  logic [4:0]            result_pixel,
  input  logic [1:0]            result_part,
  input  logic [LANES*32-1:0]   result_sum,

  // half 0 values of the same part, the cycle after
  output logic [LANES*32-1:0]   read_part
);

  logic [1:0]       bank_enable;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;

  if (LANES == 4) begin : g_four
    assign bank_enable = {2{result_valid}};
    assign bank_address[0] = {2'b00, result_pixel, result_part[0]};
    assign bank_address[1] = {2'b00, result_pixel, result_part[0]};

    // a half has two parts at four lanes
    assert property (@(posedge clk) !(result_valid === 1'b1 && result_part[1] === 1'b1));
    assign bank_write_data[0] = result_sum[63:0];
    assign bank_write_data[1] = result_sum[127:64];
    assign read_part = {bank_read_data[1], bank_read_data[0]};
  end else begin : g_two
    logic read_bank;

    assign bank_enable = {result_valid && result_part[0], result_valid && !result_part[0]};
    assign bank_address[0] = {2'b00, result_pixel, result_part[1]};
    assign bank_address[1] = {2'b00, result_pixel, result_part[1]};
    assign bank_write_data[0] = result_sum;
    assign bank_write_data[1] = result_sum;
    assign read_part = bank_read_data[read_bank];

    always_ff @(posedge clk) begin
      read_bank <= result_part[0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dwb_sram_sp_256x64 u_bank (
      .clk          (clk),
      .hold_off     (hold_off),
      .enable       (bank_enable[b]),
      .write_enable (!result_half),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

endmodule
