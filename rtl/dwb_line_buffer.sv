// Line buffer: eight single-port banks holding 16 row slots of input pixels.
//
// Reads from the four ports always win their bank, and each bank's write
// queue writes whenever its bank is not read. A row is complete once every
// queue has written all words of that row and the rows before it, which
// gives the sequencer one ring pointer to compare against.
module dwb_line_buffer #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             hold_off,

  // writes of one beat (four words to four banks)
  input  logic [7:0]       write_valid,
  input  logic [7:0][7:0]  write_address,
  input  logic [7:0][63:0] write_data,
  input  logic [4:0]       write_row,
  output logic [7:0]       write_ready,

  // row ring
  input  logic [4:0]       pushed_row,
  output logic [4:0]       complete_row,

  // reads (L0), one-hot bank per port
  input  logic [3:0][7:0]  read_bank_select,
  input  logic [3:0][7:0]  read_address,
  output logic [7:0][63:0] bank_data
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [7:0]       bank_read;
  logic [7:0][7:0]  bank_read_address;
  logic [7:0]       bank_write;
  logic [7:0][4:0]  head_row;
  logic [7:0]       queue_busy;
  logic [7:0][63:0] head_data;
  logic [7:0][7:0]  head_address;
  logic [7:0]       read_done;

  // port to bank routing
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = 1'b0;
      bank_read_address[b] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_read[b] = bank_read[b] | read_bank_select[p][b];
        bank_read_address[b] = bank_read_address[b] | (read_bank_select[p][b] ? read_address[p] : 8'd0);
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [QUEUE_DEPTH-1:0][63:0] entry_data;
    logic [QUEUE_DEPTH-1:0][7:0]  entry_address;
    logic [QUEUE_DEPTH-1:0][4:0]  entry_row;
    logic [POINTER_WIDTH-1:0]     write_pointer;
    logic [POINTER_WIDTH-1:0]     read_pointer;
    logic [POINTER_WIDTH:0]       count;
    logic [63:0]                  read_data;

    // write queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic        entry_write;
      logic [63:0] stored_data;
      logic [7:0]  stored_address;
      logic [4:0]  stored_row;

      assign entry_write = write_valid[b] && write_pointer == POINTER_WIDTH'(e);

      dwb_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= write_data[b];
        stored_address <= write_address[b];
        stored_row <= write_row;
      end

      assign entry_data[e] = stored_data;
      assign entry_address[e] = stored_address;
      assign entry_row[e] = stored_row;
    end

    assign queue_busy[b] = count != '0;
    assign bank_write[b] = queue_busy[b] && !bank_read[b];
    assign head_data[b] = entry_data[read_pointer];
    assign head_address[b] = entry_address[read_pointer];
    assign head_row[b] = entry_row[read_pointer];
    // room for the beat in the write stage and the one behind it
    assign write_ready[b] = count < (POINTER_WIDTH+1)'(QUEUE_DEPTH - 1);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (write_valid[b]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (bank_write[b]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + (POINTER_WIDTH+1)'(write_valid[b]) - (POINTER_WIDTH+1)'(bank_write[b]);
      end
    end

    dwb_sram_sp_256x64 u_bank (
      .clk          (clk),
      .hold_off     (hold_off),
      .enable       (bank_read[b] | bank_write[b]),
      .write_enable (bank_write[b]),
      .address      (bank_read[b] ? bank_read_address[b] : head_address[b]),
      .write_data   (head_data[b]),
      .read_data    (read_data)
    );

    // read data registered beside the bank (L1)
    logic        data_clk;
    logic [63:0] read_word;

    dwb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_done[b] | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      read_word <= read_data;
    end

    assign bank_data[b] = read_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= '0;
    end else begin
      read_done <= bank_read;
    end
  end

  // Complete rows lie behind the oldest row still queued in any bank. The
  // distances are registered first, so completion shows two cycles late.
  logic [7:0][4:0] bank_distance;
  logic [4:0]      distance_pushed;
  logic [4:0]      queued_distance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_distance <= '0;
      distance_pushed <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_distance[b] <= queue_busy[b] ? 5'(pushed_row - head_row[b]) : 5'd0;
      end
      distance_pushed <= pushed_row;
    end
  end

  always_comb begin
    queued_distance = '0;
    for (int b = 0; b < 8; b++) begin
      if (bank_distance[b] > queued_distance) begin
        queued_distance = bank_distance[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_row <= '0;
    end else begin
      complete_row <= distance_pushed - queued_distance;
    end
  end

  // at most one port per bank
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      $countones({read_bank_select[0][b], read_bank_select[1][b], read_bank_select[2][b], read_bank_select[3][b]}) <= 1);
  end

endmodule
