// Accumulator bank alone, driven cycle by cycle from a vector file and checked at every write and drain
`timescale 1ns/1ps

module dwb_accumulator_tb;

  localparam realtime PERIOD = 1.0;
  localparam int WRITE_DELAY = 4;
  localparam int DRAIN_LATENCY = dwb_pkg::ACC_DRAIN_LATENCY;
  localparam int HISTORY = 8;
  localparam int LONGEST_DISTANCE = 8;
  localparam int REPORTED_MISMATCHES = 20;
  localparam int DEFAULT_WATCHDOG_CYCLES = 2_000_000;

  typedef struct {
    logic        reset;
    logic        update;
    logic [6:0]  word;
    logic        half;
    logic [31:0] value;
    logic [31:0] result;
    logic        forget;
    logic        drain;
    logic [6:0]  drain_word;
    logic [63:0] expected;
    logic        clear;
    logic [6:0]  clear_word;
  } record_t;

  logic        clk = 1'b1;
  logic        reset_n = 1'b0;
  logic        update_valid = 1'b0;
  logic [6:0]  update_word = '0;
  logic        update_half = 1'b0;
  logic [31:0] update_value = '0;
  logic        drain_read = 1'b0;
  logic [6:0]  drain_word = '0;
  logic [63:0] drain_data;
  logic        clear_write = 1'b0;
  logic [6:0]  clear_word = '0;
  logic        forget = 1'b0;
  logic        busy;

  // Inputs change on the falling edge, so the clock gates' latches see them settled
  always #(PERIOD / 2) clk = ~clk;

  dwb_accumulator dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (1'b0),
    .hold_off     (1'b0),
    .update_valid (update_valid),
    .update_word  (update_word),
    .update_half  (update_half),
    .update_value (update_value),
    .drain_read   (drain_read),
    .drain_word   (drain_word),
    .drain_data   (drain_data),
    .clear_write  (clear_write),
    .clear_word   (clear_word),
    .forget       (forget),
    .busy         (busy)
  );

  // Macro write port, which shows every update's rounded result
  logic        bank_write;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;

  assign bank_write = dut.u_bank.u_macro.wen_in;
  assign bank_write_address = dut.u_bank.u_macro.waddr_in;
  assign bank_write_data = dut.u_bank.u_macro.wdata_in;
  assign bank_write_mask = dut.u_bank.u_macro.wmask_in;

  // The first stage's registers are clocked only on edges that take an
  // update or hold reset. Nothing at the outputs shows extra edges, which
  // only cost power, so the gated clock is counted here.
  int a1_clock_edges = 0;
  int a1_clock_edges_seen = 0;
  int gating_checked = 0;

  always @(posedge dut.a1_clk) begin
    a1_clock_edges++;
  end

  // Results
  int      seed = -1;
  int      cycle = 0;
  int      mismatches = 0;
  int      vector_faults = 0;
  int      updates = 0;
  int      writes_checked = 0;
  int      words_checked = 0;
  int      chained[LONGEST_DISTANCE + 1];
  int      separated[LONGEST_DISTANCE + 1];
  int      last_cycle[256];
  logic    previous_known = 1'b0;
  logic    reset_done = 1'b0;
  int      previous_address = 0;
  record_t history[HISTORY];

  function automatic string where(int issue);
    return $sformatf("seed %0d cycle %0d", seed, issue);
  endfunction

  task automatic mismatch(string message);
    mismatches++;
    if (mismatches <= REPORTED_MISMATCHES) begin
      $display("MISMATCH %s", message);
    end
  endtask

  task automatic vector_fault(string message);
    vector_faults++;
    if (vector_faults <= REPORTED_MISMATCHES) begin
      $display("VECTOR FAULT %s", message);
    end
  endtask

  function automatic logic busy_expected(int now);
    logic result = 1'b0;
    for (int back = 1; back <= WRITE_DELAY; back++) begin
      if (now - back >= 0 && history[(now + HISTORY - back) % HISTORY].update) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // Same-address distances as driven
  task automatic count_distance(record_t record, int now);
    int address = {record.word, record.half};
    int distance;
    if (last_cycle[address] >= 0) begin
      distance = now - last_cycle[address];
      if (distance <= LONGEST_DISTANCE) begin
        if (previous_known && previous_address == address) begin
          chained[distance]++;
        end else begin
          separated[distance]++;
        end
      end
    end
    if (last_cycle[address] >= 0 && last_cycle[address] == now - 2 && history[(now + HISTORY - 1) % HISTORY].update) begin
      vector_fault($sformatf("%s: word %02h half %0d again two cycles after its last update, with another update between",
                             where(now), record.word, record.half));
    end
    last_cycle[address] = now;
    previous_known = 1'b1;
    previous_address = address;
  endtask

  // Checks of one cycle, made late in its low phase
  task automatic check_cycle(int now);
    record_t record;
    record_t issued;
    record_t drained;
    logic [63:0] mask;
    logic [31:0] written;

    record = history[now % HISTORY];

    // Outputs are known only after the first reset edge
    if (!reset_done) begin
      reset_done = record.reset;
      a1_clock_edges_seen = a1_clock_edges;
      return;
    end

    // A1 clock gate, for the edge that ended the previous cycle
    if (now >= 1) begin
      issued = history[(now + HISTORY - 1) % HISTORY];
      gating_checked++;
      if (a1_clock_edges - a1_clock_edges_seen != ((issued.update || issued.reset) ? 1 : 0)) begin
        mismatch($sformatf("%s: the A1 registers took %0d clock edges, expected %0d", where(now - 1),
                           a1_clock_edges - a1_clock_edges_seen, (issued.update || issued.reset) ? 1 : 0));
      end
    end
    a1_clock_edges_seen = a1_clock_edges;

    // Rules of the vectors themselves
    if ((record.drain || record.clear || record.forget) && busy_expected(now)) begin
      vector_fault($sformatf("%s: drain, clear or forget while an update is in flight", where(now)));
    end
    if (record.update && (record.drain || record.clear || record.forget || record.reset)) begin
      vector_fault($sformatf("%s: update beside a drain, clear, forget or reset", where(now)));
    end

    if (busy !== busy_expected(now)) begin
      mismatch($sformatf("%s: busy is %b, expected %b", where(now), busy, busy_expected(now)));
    end

    // Bank write: an update issued four cycles ago, else a clear, else nothing
    issued = history[(now + HISTORY - WRITE_DELAY) % HISTORY];
    if (now >= WRITE_DELAY && issued.update) begin
      mask = issued.half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      written = issued.half ? bank_write_data[63:32] : bank_write_data[31:0];
      writes_checked++;
      if (bank_write !== 1'b1 || bank_write_address !== issued.word || bank_write_mask !== mask) begin
        mismatch($sformatf("%s: update of word %02h half %0d not written in cycle %0d (write %b, word %02h, mask %016h)",
                           where(now - WRITE_DELAY), issued.word, issued.half, now, bank_write, bank_write_address,
                           bank_write_mask));
      end else if (written !== issued.result) begin
        mismatch($sformatf("%s: update of word %02h half %0d with %08h writes %08h, expected %08h",
                           where(now - WRITE_DELAY), issued.word, issued.half, issued.value, written, issued.result));
      end
    end else if (record.clear) begin
      if (bank_write !== 1'b1 || bank_write_address !== record.clear_word || bank_write_mask !== '1
          || bank_write_data !== '0) begin
        mismatch($sformatf("%s: clear of word %02h not written (write %b, word %02h, mask %016h, data %016h)",
                           where(now), record.clear_word, bank_write, bank_write_address, bank_write_mask,
                           bank_write_data));
      end
    end else if (!record.reset && bank_write !== 1'b0) begin
      mismatch($sformatf("%s: unexpected bank write (write %b, word %02h)", where(now), bank_write,
                         bank_write_address));
    end

    // Drain data
    drained = history[(now + HISTORY - DRAIN_LATENCY) % HISTORY];
    if (now >= DRAIN_LATENCY && drained.drain) begin
      words_checked++;
      if (drain_data !== drained.expected) begin
        mismatch($sformatf("%s: drain of word %02h gives %016h, expected %016h", where(now - DRAIN_LATENCY),
                           drained.drain_word, drain_data, drained.expected));
      end
    end
  endtask

  // Vector reader and driver
  initial begin
    string path;
    string line;
    int file;
    int fields;
    int line_cycle;
    logic complete = 1'b0;
    record_t record;
    record_t empty;
    int reset_bit, update_bit, half_bit, forget_bit, drain_bit, clear_bit;

    empty = '{default: '0};
    foreach (history[index]) history[index] = empty;
    foreach (last_cycle[index]) last_cycle[index] = -1;
    foreach (chained[index]) chained[index] = 0;
    foreach (separated[index]) separated[index] = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL no +vectors=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("UNIT FAIL cannot open %s", path);
      $finish;
    end

    while ($fgets(line, file)) begin
      if (line.len() == 0 || line == "\n") begin
        continue;
      end
      if (line.getc(0) == "#") begin
        void'($sscanf(line, "# seed %d", seed));
        complete = complete || line == "# end\n";
        continue;
      end
      fields = $sscanf(line, "%d %d %d %h %d %h %h %d %d %h %h %d %h", line_cycle, reset_bit, update_bit,
                       record.word, half_bit, record.value, record.result, forget_bit, drain_bit,
                       record.drain_word, record.expected, clear_bit, record.clear_word);
      if (fields != 13 || line_cycle != cycle) begin
        $display("UNIT FAIL %s: cannot read the line for cycle %0d: %s", path, cycle, line);
        $finish;
      end
      record.reset = reset_bit[0];
      record.update = update_bit[0];
      record.half = half_bit[0];
      record.forget = forget_bit[0];
      record.drain = drain_bit[0];
      record.clear = clear_bit[0];

      // Drive in the low phase, check before the rising edge
      @(negedge clk);
      reset_n = !record.reset;
      update_valid = record.update;
      update_word = record.word;
      update_half = record.half;
      update_value = record.value;
      forget = record.forget;
      drain_read = record.drain;
      drain_word = record.drain_word;
      clear_write = record.clear;
      clear_word = record.clear_word;
      history[cycle % HISTORY] = record;
      if (record.update) begin
        updates++;
        count_distance(record, cycle);
      end
      if (record.reset || record.forget) begin
        previous_known = 1'b0;
      end
      #(PERIOD / 4);
      check_cycle(cycle);
      cycle++;
    end
    $fclose(file);

    // Let writes and drains in flight finish
    repeat (WRITE_DELAY + DRAIN_LATENCY) begin
      @(negedge clk);
      update_valid = 1'b0;
      forget = 1'b0;
      drain_read = 1'b0;
      clear_write = 1'b0;
      history[cycle % HISTORY] = empty;
      #(PERIOD / 4);
      check_cycle(cycle);
      cycle++;
    end

    // Summary
    $display("vectors %s, seed %0d: %0d cycles, %0d updates, %0d writes, %0d drained words and %0d A1 clock edges checked",
             path, seed, cycle, updates, writes_checked, words_checked, gating_checked);
    for (int distance = 1; distance <= LONGEST_DISTANCE; distance++) begin
      $display("distance %0d: %0d after the same address, %0d with other updates between", distance,
               chained[distance], separated[distance]);
    end
    if (!complete) begin
      $display("UNIT FAIL %s ends before its end line", path);
    end else if (updates == 0 || words_checked == 0) begin
      $display("UNIT FAIL nothing was checked");
    end else if (mismatches != 0 || vector_faults != 0) begin
      $display("UNIT FAIL %0d mismatches, %0d vector faults", mismatches, vector_faults);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = DEFAULT_WATCHDOG_CYCLES;
    end
    repeat (limit) @(posedge clk);
    $display("UNIT FAIL watchdog after %0d cycles", limit);
    $finish;
  end

endmodule
