// Single-port 256x64 SRAM bank
module dwb_sram_sp_256x64 (
  input  logic        clk,
  input  logic        hold_off,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Scan shift holds the macro idle
  logic chip_enable;
  logic macro_write_enable;

  assign chip_enable = enable & ~hold_off;
  assign macro_write_enable = enable & write_enable & ~hold_off;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
