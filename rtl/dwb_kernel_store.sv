// Kernel store: one single-port bank of flipped kernels for seven slots.
//
// A kernel load beat (tap t) is held and written as four words at tap 8 - t
// in the next free cycles. Words read at a dX tile start pass a register
// beside the bank and a broadcast register on their way to the lanes.
module dwb_kernel_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         hold_off,

  // kernel load beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_tap,
  input  logic [2:0]   beat_slot,
  input  logic         beat_last,
  output logic         beat_ready,
  output logic         load_done,

  // reads for the lanes
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic         kernel_valid,
  output logic [63:0]  kernel_word
);

  logic [255:0] held_beat;
  logic [7:0]   held_base;
  logic         held_last;
  logic         writing;
  logic [1:0]   write_quad;
  logic         bank_write;
  logic         beat_take;
  logic         beat_clk;
  logic [63:0]  read_data;
  logic         read_done;
  logic         word_valid;
  logic [63:0]  read_word;
  logic         word_clk;
  logic         broadcast_clk;

  assign beat_ready = !writing;
  assign beat_take = beat_valid && beat_ready;
  assign bank_write = writing && !read_valid;

  // held beat
  dwb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    held_beat <= beat_data;
    held_base <= {6'(beat_slot * 4'd9 + 6'(4'd8 - beat_tap)), 2'b00};
    held_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
      write_quad <= '0;
      load_done <= 1'b0;
    end else begin
      load_done <= bank_write && write_quad == 2'd3 && held_last;
      if (beat_take) begin
        writing <= 1'b1;
        write_quad <= '0;
      end else if (bank_write) begin
        write_quad <= write_quad + 1'b1;
        if (write_quad == 2'd3) begin
          writing <= 1'b0;
        end
      end
    end
  end

  dwb_sram_sp_256x64 u_bank (
    .clk          (clk),
    .hold_off     (hold_off),
    .enable       (read_valid | bank_write),
    .write_enable (!read_valid),
    .address      (read_valid ? read_address : held_base + {6'd0, write_quad}),
    .write_data   (held_beat[64*write_quad +: 64]),
    .read_data    (read_data)
  );

  // read data beside the bank, then towards the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
      word_valid <= 1'b0;
      kernel_valid <= 1'b0;
    end else begin
      read_done <= read_valid;
      word_valid <= read_done;
      kernel_valid <= word_valid;
    end
  end

  dwb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_done | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= read_data;
  end

  dwb_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (word_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    kernel_word <= read_word;
  end

endmodule
