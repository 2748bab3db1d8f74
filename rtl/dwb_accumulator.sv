// One FP32 accumulator bank with its read-modify-write pipeline.
// Every update reads its word in A0, adds in A2 and writes its half back in A4,
// so writes of the two updates ahead of it have not landed when it adds. The
// previous valid update hands over its unrounded sum S when the address (word
// and half) matches, and writes that land during A0 or A1 replace the read data.
module dwb_accumulator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        hold_off,
  input  logic        update_valid,
  input  logic [6:0]  update_word,
  input  logic        update_half,
  input  logic [31:0] update_value,
  input  logic        drain_read,
  input  logic [6:0]  drain_word,
  output logic [63:0] drain_data,
  input  logic        clear_write,
  input  logic [6:0]  clear_word,
  input  logic        forget,
  output logic        busy
);

  // Valid bits of A1 to A4 and of the drain read
  logic a1_valid;
  logic a2_valid;
  logic a3_valid;
  logic a4_valid;
  logic drain_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      a1_valid <= update_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      drain_valid <= drain_read;
    end
  end

  assign busy = a1_valid | a2_valid | a3_valid | a4_valid;

  // Stage clocks
  logic a1_clk;
  logic a2_clk;
  logic a3_clk;
  logic a4_clk;
  logic drain_clk;

  dwb_clock_gate u_a1_clock_gate (
    .clk         (clk),
    .enable      (update_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (a1_clk)
  );

  dwb_clock_gate u_a2_clock_gate (
    .clk         (clk),
    .enable      (a1_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (a2_clk)
  );

  dwb_clock_gate u_a3_clock_gate (
    .clk         (clk),
    .enable      (a2_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (a3_clk)
  );

  dwb_clock_gate u_a4_clock_gate (
    .clk         (clk),
    .enable      (a3_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (a4_clk)
  );

  dwb_clock_gate u_drain_clock_gate (
    .clk         (clk),
    .enable      (drain_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  // Bank
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [6:0]  a4_word;
  logic        a4_half;
  logic [31:0] a4_result;

  assign write_enable = a4_valid | clear_write;
  assign write_address = a4_valid ? a4_word : clear_word;
  assign write_data = a4_valid ? {a4_result, a4_result} : 64'd0;

  // An update writes its half, a clear the whole word
  always_comb begin
    if (!a4_valid) begin
      write_mask = {64{1'b1}};
    end else if (a4_half) begin
      write_mask = {{32{1'b1}}, 32'd0};
    end else begin
      write_mask = {32'd0, {32{1'b1}}};
    end
  end

  dwb_sram_1r1w_128x64 u_bank (
    .clk           (clk),
    .hold_off      (hold_off),
    .read_enable   (update_valid | drain_read),
    .read_address  (update_valid ? update_word : drain_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Drain data
  always_ff @(posedge drain_clk) begin
    drain_data <= read_data;
  end

  // A0: keep the write that lands this cycle
  logic [6:0]  a1_word;
  logic        a1_half;
  logic [31:0] a1_value;
  logic        a1_captured;
  logic [31:0] a1_captured_value;

  always_ff @(posedge a1_clk) begin
    a1_word <= update_word;
    a1_half <= update_half;
    a1_value <= update_value;
    a1_captured <= a4_valid & (a4_word == update_word) & (a4_half == update_half);
    a1_captured_value <= a4_result;
  end

  // A1: bank value, newest write first
  logic        a1_hit;
  logic [31:0] bank_value;

  assign a1_hit = a4_valid & (a4_word == a1_word) & (a4_half == a1_half);

  always_comb begin
    if (a1_hit) begin
      bank_value = a4_result;
    end else if (a1_captured) begin
      bank_value = a1_captured_value;
    end else if (a1_half) begin
      bank_value = read_data[63:32];
    end else begin
      bank_value = read_data[31:0];
    end
  end

  // A1: chain decision
  // The A2 address registers and S are clocked only by valid updates, so across bubbles they still hold the previous valid update.
  logic [6:0] a2_word;
  logic       a2_half;
  logic       previous_valid;
  logic       chain;

  always_ff @(posedge clk) begin
    if (!reset_n || forget) begin
      previous_valid <= 1'b0;
    end else if (a1_valid) begin
      previous_valid <= 1'b1;
    end
  end

  assign chain = previous_valid & (a2_word == a1_word) & (a2_half == a1_half);

  always_ff @(posedge a2_clk) begin
    a2_word <= a1_word;
    a2_half <= a1_half;
  end

  // A1 operands and alignment
  logic        operand_chain;
  logic        bank_negative;
  logic [7:0]  bank_exponent;
  logic [23:0] bank_significand;
  logic        bank_zero;
  logic        bank_nan;
  logic        bank_infinity;
  logic        lane_negative;
  logic [7:0]  lane_exponent;
  logic [23:0] lane_significand;
  logic        lane_zero;
  logic        lane_nan;
  logic        lane_infinity;
  logic        first_larger;
  logic [5:0]  shift;
  logic [9:0]  larger_exponent;
  logic [9:0]  next_base_exponent;
  logic        next_carry;
  logic        sum_nan;
  logic        sum_infinity;
  logic        sum_negative;
  logic [9:0]  sum_exponent;
  logic [31:0] sum_magnitude;

  dwb_accumulator_prepare u_prepare (
    .clk                (a2_clk),
    .chain              (chain),
    .adjacent           (a2_valid),
    .bank_value         (bank_value),
    .lane_value         (a1_value),
    .sum_exponent       (sum_exponent),
    .next_base_exponent (next_base_exponent),
    .next_carry         (next_carry),
    .operand_chain      (operand_chain),
    .bank_negative      (bank_negative),
    .bank_exponent      (bank_exponent),
    .bank_significand   (bank_significand),
    .bank_zero          (bank_zero),
    .bank_nan           (bank_nan),
    .bank_infinity      (bank_infinity),
    .lane_negative      (lane_negative),
    .lane_exponent      (lane_exponent),
    .lane_significand   (lane_significand),
    .lane_zero          (lane_zero),
    .lane_nan           (lane_nan),
    .lane_infinity      (lane_infinity),
    .first_larger       (first_larger),
    .shift              (shift),
    .larger_exponent    (larger_exponent)
  );

  // A2: add into S
  dwb_accumulator_add u_add (
    .clk                (a3_clk),
    .chain              (operand_chain),
    .bank_negative      (bank_negative),
    .bank_exponent      (bank_exponent),
    .bank_significand   (bank_significand),
    .bank_zero          (bank_zero),
    .bank_nan           (bank_nan),
    .bank_infinity      (bank_infinity),
    .lane_negative      (lane_negative),
    .lane_exponent      (lane_exponent),
    .lane_significand   (lane_significand),
    .lane_zero          (lane_zero),
    .lane_nan           (lane_nan),
    .lane_infinity      (lane_infinity),
    .first_larger       (first_larger),
    .shift              (shift),
    .larger_exponent    (larger_exponent),
    .next_base_exponent (next_base_exponent),
    .next_carry         (next_carry),
    .sum_nan            (sum_nan),
    .sum_infinity       (sum_infinity),
    .sum_negative       (sum_negative),
    .sum_exponent       (sum_exponent),
    .sum_magnitude      (sum_magnitude)
  );

  logic [6:0] a3_word;
  logic       a3_half;

  always_ff @(posedge a3_clk) begin
    a3_word <= a2_word;
    a3_half <= a2_half;
  end

  // A3: round, registered for the A4 write
  dwb_accumulator_round u_round (
    .clk           (a4_clk),
    .sum_nan       (sum_nan),
    .sum_infinity  (sum_infinity),
    .sum_negative  (sum_negative),
    .sum_exponent  (sum_exponent),
    .sum_magnitude (sum_magnitude),
    .result        (a4_result)
  );

  always_ff @(posedge a4_clk) begin
    a4_word <= a3_word;
    a4_half <= a3_half;
  end

endmodule
