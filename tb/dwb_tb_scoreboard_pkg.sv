// Scoreboard: kernel slots, accumulator slots and the job schedules
package dwb_tb_scoreboard_pkg;
  import dwb_tb_pkg::*;

  // Loops carry a pragma that keeps one simulator from unrolling them,
  // since the unrolled scoreboard and test programs exhausted its memory.

  int lanes = 4;

  // Kernel slots, tap t = 3i + j as loaded
  logic [15:0] kernel [7][16][9];
  bit kernel_known [7];

  // Accumulator slots and each bank's previous update
  logic [31:0] accumulator [7][16][9];
  bit accumulator_known [7];
  bit previous_valid [4];
  int previous_word [4];
  int previous_half [4];
  sum_t previous_sum [4];

  // Same-address distances in schedule cycles, for the tiles that count them
  longint schedule_cycle = 0;
  longint last_update_cycle [4][128][2];
  longint distance_count [1:6];
  longint updates_counted = 0;

  // Tile planes with a one-pixel border, index 0 is row or column -1
  logic [15:0] plane_x [16][34][34];
  logic [15:0] plane_dy [16][34][34];

  function automatic void reset_model(int lane_count);
    lanes = lane_count;
    /* verilator unroll_disable */
    foreach (kernel_known[s]) begin
      kernel_known[s] = 0;
      accumulator_known[s] = 0;
    end
    forget();
    reset_distances();
  endfunction

  function automatic void forget();
    /* verilator unroll_disable */
    foreach (previous_valid[b]) begin
      previous_valid[b] = 0;
      previous_word[b] = 0;
      previous_half[b] = 0;
      previous_sum[b] = '0;
    end
  endfunction


  function automatic void reset_distances();

    schedule_cycle = 0;
    updates_counted = 0;
    /* verilator unroll_disable */
    foreach (last_update_cycle[b, w, h])
      last_update_cycle[b][w][h] = -1;
    /* verilator unroll_disable */
    for (int d = 1; d <= 6; d++)
      distance_count[d] = 0;
  endfunction

  // Kernel load
  function automatic void kernel_load(int slot, beat_t beats[$]);
    /* verilator unroll_disable */
    for (int t = 0; t < 9; t++)
      for (int c = 0; c < 16; c++)
        kernel[slot][c][t] = beats[t][16*c +: 16];
    kernel_known[slot] = 1;
  endfunction

  // Input rows into a plane, padding as zero
  function automatic void clear_planes();
    /* verilator unroll_disable */
    for (int c = 0; c < 16; c++) begin
      /* verilator unroll_disable */
      for (int y = 0; y < 34; y++) begin
        /* verilator unroll_disable */
        for (int x = 0; x < 34; x++) begin
          plane_x[c][y][x] = 16'h0000;
          plane_dy[c][y][x] = 16'h0000;
        end
      end
    end
  endfunction

  function automatic void fill_row(bit activations, int row, int first_column,
                                   int columns, const ref beat_t beats[$], inout int index);
    /* verilator unroll_disable */
    for (int x = 0; x < columns; x++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++)
        if (activations)
          plane_x[c][row + 1][first_column + x + 1] = beats[index][16*c +: 16];
        else
          plane_dy[c][row + 1][first_column + x + 1] = beats[index][16*c +: 16];
      index++;
    end
  endfunction

  // dX tile: expected output beats, pixel-major, two beats a pixel
  function automatic void dx_tile(logic [31:0] value, beat_t beats[$], output beat_t results[$]);
    int height, width, index, first_row, first_column;
    int slot;
    height = descriptor_height(value);
    width = descriptor_width(value);
    slot = descriptor_slot(value);
    first_row = halo_top(value) ? -1 : 0;
    first_column = halo_left(value) ? -1 : 0;
    clear_planes();
    index = 0;
    /* verilator unroll_disable */
    for (int row = first_row; row < first_row + input_height(value); row++)
      fill_row(0, row, first_column, input_width(value), beats, index);
    results = {};
    /* verilator unroll_disable */
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        beat_t beat [2];
        /* verilator unroll_disable */
        for (int c = 0; c < 16; c++) begin
          logic [8:0][15:0] a, b;
          /* verilator unroll_disable */
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++) begin
              a[3*i + j] = plane_dy[c][y + i][x + j];
              b[3*i + j] = kernel[slot][c][3*(2 - i) + (2 - j)];
            end
          beat[c / 8][32*(c % 8) +: 32] = lane_dot(a, b);
        end
        results.push_back(beat[0]);
        results.push_back(beat[1]);
      end
  endfunction

  // One accumulator update by the bank rule
  function automatic void update(int slot, int channel, int tap, logic [31:0] lane_sum, bit count);
    int bank, word, half;
    sum_t operand, total;
    bank = channel % 4;
    word = (slot*9 + tap)*2 + channel / 8;
    half = (channel / 4) % 2;
    if (previous_valid[bank] && previous_word[bank] == word && previous_half[bank] == half)
      operand = previous_sum[bank];
    else
      operand = sum_unpack(accumulator[slot][channel][tap]);
    total = sum_add(operand, sum_unpack(lane_sum));
    accumulator[slot][channel][tap] = sum_round(total);
    previous_valid[bank] = 1;
    previous_word[bank] = word;
    previous_half[bank] = half;
    previous_sum[bank] = total;
    if (count) begin
      longint last;
      last = last_update_cycle[bank][word][half];
      if (last >= 0 && schedule_cycle - last <= 6)
        distance_count[int'(schedule_cycle - last)]++;
      last_update_cycle[bank][word][half] = schedule_cycle;
      updates_counted++;
    end
  endfunction

  // dW tile: every update in schedule order
  function automatic void dw_tile(logic [31:0] value, beat_t beats[$], bit count = 0);
    int height, width, slot, index, first_column, bands, blocks, groups;
    height = descriptor_height(value);
    width = descriptor_width(value);
    slot = descriptor_slot(value);
    first_column = halo_left(value) ? -1 : 0;
    clear_planes();

    // X rows, each followed by its dY row
    index = 0;
    if (halo_top(value))
      fill_row(1, -1, first_column, input_width(value), beats, index);
    /* verilator unroll_disable */
    for (int y = 0; y < height; y++) begin
      fill_row(1, y, first_column, input_width(value), beats, index);
      fill_row(0, y, 0, width, beats, index);
    end
    if (halo_bottom(value))
      fill_row(1, height, first_column, input_width(value), beats, index);

    // Bands, runs, blocks, serpentine taps
    bands = (height + 2) / 3;
    blocks = (width + 2) / 3;
    groups = 16 / lanes;
    /* verilator unroll_disable */
    for (int band = 0; band < bands; band++)
      for (int group = 0; group < groups; group++)
        for (int block = 0; block < blocks; block++)
          for (int step = 0; step < 9; step++) begin
            int tap, i, j;
            tap = block % 2 == 0 ? step : 8 - step;
            i = tap / 3;
            j = tap % 3;
            /* verilator unroll_disable */
            for (int lane = 0; lane < lanes; lane++) begin
              int channel;
              logic [8:0][15:0] a, b;
              channel = lanes*group + lane;
              /* verilator unroll_disable */
              for (int p = 0; p < 9; p++) begin
                int y, x;
                y = 3*band + p / 3;
                x = 3*block + p % 3;
                if (y < height && x < width) begin
                  a[p] = plane_x[channel][y + i][x + j];
                  b[p] = plane_dy[channel][y + 1][x + 1];
                end
                else begin
                  a[p] = 16'h0000;
                  b[p] = 16'h0000;
                end
              end
              update(slot, channel, tap, lane_dot(a, b), count);
            end
            if (count)
              schedule_cycle++;

          end
  endfunction

  // Drain: beat 2t + p holds tap t, channels 8p to 8p + 7
  function automatic void drain_beats(int slot, output beat_t results[$]);
    results = {};
    /* verilator unroll_disable */
    for (int t = 0; t < 9; t++)
      for (int p = 0; p < 2; p++) begin
        beat_t beat;
        /* verilator unroll_disable */
        for (int j = 0; j < 8; j++)
          beat[32*j +: 32] = accumulator[slot][8*p + j][t];
        results.push_back(beat);
      end
  endfunction

  function automatic void drain_done(int slot, bit clear);
    forget();
    if (clear)
      clear_slot(slot);
  endfunction

  function automatic void clear_slot(int slot);
    forget();
    /* verilator unroll_disable */
    for (int c = 0; c < 16; c++)
      for (int t = 0; t < 9; t++)
        accumulator[slot][c][t] = 32'h0000_0000;
    accumulator_known[slot] = 1;
  endfunction

endpackage
