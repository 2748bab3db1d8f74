// Test programs of the dwb testbench
package dwb_tb_env_pkg;
  import dwb_tb_pkg::*;
  import dwb_tb_scoreboard_pkg::*;
  import dwb_tb_apb_pkg::*;
  import dwb_tb_source_pkg::*;
  import dwb_tb_sink_pkg::*;
  import dwb_tb_knobs_pkg::*;

  // Loops carry a pragma that keeps one simulator from unrolling them,
  // since the unrolled scoreboard and test programs exhausted its memory.

  // Resets, job submission and the test programs. Every job goes
  // through submit, which rings the doorbell, gives the input beats to the
  // source and the expected beats to the sink, and replays the job on the
  // scoreboard in doorbell order, so drains check the accumulator slots.
  class dwb_tb_env;

    localparam real CORE_RESET_NS = 50.0;
    localparam real APB_RESET_NS = 30.0;
    localparam int HANG_CYCLES = 40000;

    // Value mixes
    localparam int VALUES_NORMAL = 0;
    localparam int VALUES_WIDE = 1;
    localparam int VALUES_SPECIAL = 2;
    localparam int VALUES_TIES = 3;
    localparam int VALUES_CANCEL = 4;

    // tlast faults
    localparam int TLAST_RIGHT = 0;
    localparam int TLAST_EARLY = 1;
    localparam int TLAST_MISSING = 2;

    virtual dwb_tb_if bus;
    dwb_tb_apb apb;
    dwb_tb_source source;
    dwb_tb_sink sink;
    dwb_tb_knobs knobs;

    real period_ns = 0.909;
    string test = "workload";
    int seed = 1;
    int lane_count = 4;

    // Jobs
    int job_count = 0;
    logic [31:0] job_descriptor [JOB_LIMIT];
    longint job_ring_cycle [JOB_LIMIT];
    longint job_done_cycle [JOB_LIMIT];
    longint job_cycles_register [JOB_LIMIT];
    int pending_done [$];
    int outstanding [$];
    logic [31:0] jobs_done_seen = 0;
    bit jobs_done_resync = 1;

    bit debug = 0;

    // Reset watch
    int core_low_edges = 0;
    int core_high_edges = 0;
    int core_last_low_run = 0;
    int apb_high_edges = 0;

    // Reset and doorbell handshakes between forked branches
    bit flag_reset_done = 0;
    bit flag_ring_done = 0;
    bit ring_error = 0;
    bit ring_aborted = 0;
    logic [31:0] ring_data = 0;

    // Halo map
    logic [15:0] map_x [16][40][40];
    logic [15:0] map_dy [16][40][40];

    // Shared case files
    localparam int CASE_LINES = 8192;
    localparam int JOB_LINES = 65536;
    logic [319:0] dot_lines [CASE_LINES];
    logic [159:0] acc_lines [CASE_LINES];
    logic [255:0] job_lines [JOB_LINES];

    function new(virtual dwb_tb_if bus);
      this.bus = bus;
      apb = new(bus);
      source = new(bus);
      sink = new(bus);
      knobs = new;
    endfunction

    //--------------------------------------------------------------------------
    // Port watch

    // The synchronizer output falls on the second edge that samples rst_n
    // low and the core's registers take the reset on the third, where
    // tready may still be sampled high. The stream ports are checked from
    // the fourth low edge to the second high edge.
    task watch_core_reset();
      forever begin
        @(posedge bus.clk);
        if (!bus.rst_n) begin
          core_low_edges++;
          core_high_edges = 0;
          core_last_low_run = core_low_edges;
        end
        else begin
          core_high_edges++;
          core_low_edges = 0;
        end
        if ((!bus.rst_n && core_low_edges >= 4) || (bus.rst_n && core_high_edges <= 2 && core_last_low_run >= 3)) begin
          if (bus.s_axis_tready !== 1'b0)
            fail($sformatf("s_axis_tready is %b while the core is in reset (cycle %0d)", bus.s_axis_tready, bus.core_cycle));
          if (bus.m_axis_tvalid !== 1'b0)
            fail($sformatf("m_axis_tvalid is %b while the core is in reset (cycle %0d)", bus.m_axis_tvalid, bus.core_cycle));
        end
        if (sink.checking && bus.rst_n && core_high_edges > 2 && $isunknown(bus.s_axis_tready))
          fail("s_axis_tready is unknown after reset");
      end
    endtask

    // tready may be high only while a queued job, or one whose doorbell is
    // still being answered, expects input.
    function bit input_expected();
      if (source.doorbell_pending)
        return 1;
      foreach (outstanding[i])
        if (source.job_accepted[outstanding[i]] < input_beats(job_descriptor[outstanding[i]]))
          return 1;
      return 0;
    endfunction

    task watch_idle_ready();
      forever begin
        @(negedge bus.clk);
        if (bus.rst_n && core_high_edges > 2 && sink.checking && bus.s_axis_tready === 1'b1 && !input_expected())
          fail($sformatf("s_axis_tready is 1 in cycle %0d with no queued job expecting input", bus.core_cycle));

      end
    endtask

    // apb_prdata keeps the last word read until the next read transfer
    // starts, in idle cycles and through writes alike.
    task watch_apb();
      logic [31:0] held_prdata;
      bit prdata_held;

      prdata_held = 0;
      forever begin
        @(posedge bus.pclk);
        apb_high_edges = bus.presetn ? apb_high_edges + 1 : 0;
        if (apb_high_edges > 2 && sink.checking) begin
          if ($isunknown(bus.irq))
            fail("irq is unknown after reset");
          if (bus.apb_psel && bus.apb_penable && $isunknown({bus.apb_pready, bus.apb_pslverr}))
            fail("apb_pready or apb_pslverr is unknown in an access");
        end

        if (!sink.checking || apb_high_edges <= 3 || (bus.apb_psel && !bus.apb_pwrite))
          prdata_held = 0;
        else if (!prdata_held) begin
          held_prdata = bus.apb_prdata;
          prdata_held = 1;
        end
        else if (bus.apb_prdata !== held_prdata)
          fail($sformatf("apb_prdata changed from 0x%08h to 0x%08h outside a read transfer", held_prdata, bus.apb_prdata));
      end
    endtask

    task watchdog(input int limit_us);
      #(limit_us * 1000.0);
      fail($sformatf("watchdog: test %s still running after %0d us", test, limit_us));
      $fatal(1, "watchdog");
    endtask

    //--------------------------------------------------------------------------
    // Register access

    // Every register transfer but a doorbell completes in its first access
    // cycle. Right after an APB reset the synchronizer still holds the
    // domain in reset for a few edges, and pready waits for it.
    function bit apb_settled();
      return apb_high_edges > apb.access_cycles + 4;
    endfunction

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error, aborted;
      apb.transfer(1, address, data, 0, unused, error, aborted);
      if (error)
        fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
      if (!aborted && apb.access_cycles != 1 && apb_settled())
        fail($sformatf("write to 0x%03h took %0d access cycles", address, apb.access_cycles));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error, aborted;
      apb.transfer(0, address, 0, 0, data, error, aborted);
      if (error)
        fail($sformatf("read of 0x%03h ended with pslverr", address));
      if (!aborted && apb.access_cycles != 1 && apb_settled())
        fail($sformatf("read of 0x%03h took %0d access cycles", address, apb.access_cycles));
      if (!aborted && $isunknown(data))
        fail($sformatf("read of 0x%03h returned %h", address, data));
    endtask

    task read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    task read_status(output int free, output bit ready);
      logic [31:0] data;
      apb_read(REG_STATUS, data);
      free = int'(data[2:1]);
      ready = data[0];
      if (data[2:1] == 2'b11)
        fail($sformatf("STATUS shows 3 free entries (0x%08h)", data));
      if (data[3] != (data[2:1] != 2))
        fail($sformatf("STATUS busy bit disagrees with its free entries (0x%08h)", data));
    endtask

    // ERROR must hold exactly the expected bits, apart from refusals the
    // bench caused by retrying; all of them are then cleared.
    task check_errors(input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(REG_ERROR, data);
      if ((data & ~(knobs.errors_allowed & ~expected)) != expected)
        fail($sformatf("%s: ERROR reads 0x%08h, expected 0x%08h", what, data, expected));
      apb_write(REG_ERROR, data);
      knobs.errors_allowed = 0;
    endtask

    task clear_errors();
      logic [31:0] data;
      apb_read(REG_ERROR, data);
      if ((data & ~knobs.errors_allowed) != 0)
        fail($sformatf("ERROR reads 0x%08h, only 0x%08h was caused", data, knobs.errors_allowed));
      apb_write(REG_ERROR, data);
      apb_write(REG_IRQ_STATUS, 32'h3);
      knobs.errors_allowed = 0;
    endtask

    //--------------------------------------------------------------------------
    // Done accounting

    // JOBS_DONE counts in queue order, so each new count is stamped on the
    // oldest job the bench has not seen done. Stamps lag by the APB polling.
    task poll_done();
      logic [31:0] value, delta;
      apb_read(REG_JOBS_DONE, value);
      delta = value - jobs_done_seen;
      jobs_done_seen = value;
      if (jobs_done_resync)
        return;
      if (delta > 32'(pending_done.size()))
        fail($sformatf("JOBS_DONE advanced by %0d with %0d jobs outstanding", delta, pending_done.size()));
      else if (delta > 0) begin
        logic [31:0] cycles;
        int job;
        /* verilator unroll_disable */
        repeat (delta) begin
          job = pending_done.pop_front();
          job_done_cycle[job] = bus.core_cycle;
        end
        if (delta == 1) begin
          apb_read(REG_LAST_CYCLES, cycles);
          job_cycles_register[job] = cycles;
        end
      end
    endtask

    task wait_free();
      int free;
      bit ready;
      longint start;
      start = bus.core_cycle;
      forever begin
        read_status(free, ready);
        if (free > 0 && ready)
          break;
        if (!jobs_done_resync)
          poll_done();
        if (bus.core_cycle - start > 4*HANG_CYCLES) begin
          fail($sformatf("no free queue entry for %0d cycles", bus.core_cycle - start));
          break;
        end
      end
    endtask

    // Everything accepted has finished: streams empty and the queue free
    task wait_idle();
      int free;
      bit ready;
      longint progress, moved_in, moved_out;
      progress = bus.core_cycle;
      moved_in = source.accepted;
      moved_out = sink.beats;
      forever begin
        if (source.idle() && sink.idle()) begin
          read_status(free, ready);
          if (free == 2 && ready)
            break;
        end
        else
          repeat (64) @(posedge bus.clk);
        if (source.accepted != moved_in || sink.beats != moved_out) begin
          moved_in = source.accepted;
          moved_out = sink.beats;
          progress = bus.core_cycle;
        end
        if (bus.core_cycle - progress > HANG_CYCLES) begin
          fail($sformatf("hang: no progress for %0d cycles, %0d input beats and %0d output beats outstanding",
                         HANG_CYCLES, source.queue.size(), sink.expected.size()));
          return;
        end
      end

      // The count crosses behind STATUS, one status transfer at a time, so
      // it is given 40 pclk cycles to catch up. After a reset the bench
      // cannot know the count and takes it as the new base.
      if (jobs_done_resync) begin
        /* verilator unroll_disable */
        repeat (20) @(posedge bus.pclk);
        poll_done();
        pending_done = {};
        jobs_done_resync = 0;
      end
      else begin
        longint start;
        start = bus.core_cycle;
        poll_done();
        /* verilator unroll_disable */
        while (pending_done.size() != 0 && bus.core_cycle - start < 40 * 11)
          poll_done();
        if (pending_done.size() != 0)
          fail($sformatf("JOBS_DONE is %0d, %0d jobs short", jobs_done_seen, pending_done.size()));
      end
      outstanding = {};
    endtask

    //--------------------------------------------------------------------------
    // Test data

    function logic [15:0] random_value();
      logic [15:0] value;
      int pick;
      case (knobs.value_mode)
        VALUES_WIDE: begin
          if (random_percent(4))
            return 16'h0000;
          value = 16'(random_word());
          value[14:7] = 8'(random_range(1, 254));
          return value;
        end
        VALUES_SPECIAL: begin
          pick = random_range(0, 27);
          case (pick)
            0: return 16'h0000;
            1: return 16'h8000;
            2: return 16'h0001;
            3: return 16'h807F;
            4: return 16'h3F80;
            5: return 16'hBF80;
            6: return 16'h3FFF;
            7: return 16'hBFFF;
            8: return 16'h3FF8;
            9: return 16'hBFF8;
            10: return 16'h7F7F;
            11: return 16'hFF7F;
            12: return 16'h0080;
            13: return 16'h8080;
            14: return 16'h7F80;
            15: return 16'hFF80;
            16: return 16'h7FC0;
            17: return 16'hFFC1;
            18: return 16'h7F81;
            19: return 16'h1F80;
            20: return 16'h5F80;
            21: return {1'(random_word()), 8'(random_range(1, 40)), 7'(random_word())};
            22: return {1'(random_word()), 8'(random_range(215, 254)), 7'(random_word())};
            default: begin
              value = 16'(random_word());
              value[14:7] = 8'(random_range(118, 136));
              return value;
            end
          endcase
        end
        VALUES_TIES: begin
          pick = random_range(0, 9);
          case (pick)
            0: return 16'h3F80;
            1: return 16'h3F81;
            2: return 16'hBF80;
            3: return 16'h3380;
            4: return 16'hB380;
            5: return 16'h3400;
            6: return 16'h3300;
            7: return 16'h4000;
            8: return 16'h3FC0;
            default: return 16'h0000;
          endcase
        end
        VALUES_CANCEL: begin
          pick = random_range(0, 5);
          case (pick)
            0: return 16'h4040;
            1: return 16'hC040;
            2: return 16'h3F80;
            3: return 16'hBF80;
            4: return 16'h3B80;
            default: return 16'hBB80;
          endcase
        end
        default: begin
          if (random_percent(5))
            return 16'h0000;
          value = 16'(random_word());
          value[14:7] = 8'(random_range(118, 136));
          return value;
        end
      endcase
    endfunction

    function beat_t random_pixel();
      beat_t beat;
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++)
        beat[16*c +: 16] = random_value();
      return beat;
    endfunction

    function void make_beats(int count, output beat_t beats[$]);
      beats = {};
      /* verilator unroll_disable */
      repeat (count)
        beats.push_back(random_pixel());
    endfunction

    function beat_t uniform_pixel(logic [15:0] value);
      beat_t beat;
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++)
        beat[16*c +: 16] = value;
      return beat;
    endfunction

    // Row lengths of a job's input in stream order
    function void input_rows(logic [31:0] value, output int rows[$], output bit activation[$]);
      rows = {};
      activation = {};
      case (descriptor_kind(value))
        KIND_LOAD: begin
          rows.push_back(9);
          activation.push_back(0);
        end
        KIND_DX:
          repeat (input_height(value)) begin
            rows.push_back(input_width(value));
            activation.push_back(0);
          end
        KIND_DW: begin
          if (halo_top(value)) begin
            rows.push_back(input_width(value));
            activation.push_back(1);
          end
          /* verilator unroll_disable */
          repeat (descriptor_height(value)) begin
            rows.push_back(input_width(value));
            activation.push_back(1);
            rows.push_back(descriptor_width(value));
            activation.push_back(0);
          end
          if (halo_bottom(value)) begin
            rows.push_back(input_width(value));
            activation.push_back(1);
          end
        end
        default: ;
      endcase
    endfunction

    function void push_input(int job, logic [31:0] value, const ref beat_t beats[$], input int tlast_fault);
      int rows[$];
      bit activation[$];
      int index, early;
      input_rows(value, rows, activation);
      early = beats.size() > 1 ? random_range(0, beats.size() - 2) : -1;
      index = 0;
      /* verilator unroll_disable */
      foreach (rows[r]) begin
        int first;
        first = activation[r] && halo_left(value) ? -1 : 0;
        /* verilator unroll_disable */
        for (int x = 0; x < rows[r]; x++) begin
          int gap, column;
          bit last;
          column = first + x;
          gap = 0;
          if (knobs.starve_percent > 0 && random_percent(knobs.starve_percent))
            gap += random_range(1, knobs.starve_max);
          if (x == 0 && knobs.row_starve_percent > 0 && random_percent(knobs.row_starve_percent))
            gap += random_range(1, knobs.row_starve_max);
          if (column > 0 && column % 3 == 0 && knobs.block_starve_percent > 0 && random_percent(knobs.block_starve_percent))
            gap += random_range(1, knobs.block_starve_max);
          last = index == beats.size() - 1;
          if (tlast_fault == TLAST_MISSING && last)
            last = 0;
          if (tlast_fault == TLAST_EARLY && index == early)
            last = 1;
          source.push(beats[index], last, gap, job);
          index++;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Jobs

    task submit(input logic [31:0] value, input beat_t beats[$], input bit retry,
                output int job, input int tlast_fault = TLAST_RIGHT,
                input bit input_first = 0, input bit hold_input = 0,
                input bit replaying = 0, input beat_t given_results[$] = {});
      beat_t results[$];
      int kind, slot, seen;
      logic [31:0] unused;
      bit error, aborted, checked;

      kind = descriptor_kind(value);
      slot = descriptor_slot(value);
      job = -1;
      if (job_count >= JOB_LIMIT) begin
        fail("the bench ran out of job records");
        return;
      end
      if (beats.size() != input_beats(value))
        fail($sformatf("bench error: %0d input beats for %s", beats.size(), describe(value)));

      // Expected output
      results = {};
      checked = 1;
      if (kind == KIND_DX) begin
        checked = kernel_known[slot];
        if (!checked && !replaying)
          fail($sformatf("bench error: dX tile on unknown kernel slot %0d", slot));
        dx_tile(value, beats, results);
      end
      else if (kind == KIND_DRAIN) begin
        drain_beats(slot, results);
        checked = accumulator_known[slot];
      end
      if (kind == KIND_DW && !accumulator_known[slot] && !replaying)
        fail($sformatf("bench error: dW tile on unknown accumulator slot %0d", slot));

      // Beats given by the reference model, which the scoreboard must match
      if (replaying) begin
        if (checked && results.size() == given_results.size())
          foreach (results[i])
            if (results[i] !== given_results[i]) begin
              fail($sformatf("scoreboard and model differ on %s, output beat %0d", describe(value), i));
              break;
            end
        if (!checked)
          $display("note: the scoreboard does not know the state behind %s", describe(value));
        results = given_results;
        checked = 1;
      end

      // Input offered ahead of the doorbell, at once
      source.doorbell_pending = beats.size() > 0;
      if (input_first) begin
        push_input(job_count, value, beats, tlast_fault);
        source.offer_now();
      end

      // Expected beats go to the sink before the doorbell, because a drain
      // can start sending before the write completes on APB.
      forever begin
        /* verilator unroll_disable */
        foreach (results[i])
          sink.expect_beat(results[i], kind == KIND_DRAIN, i == results.size() - 1, job_count, i, 1, checked);
        apb_write(REG_JOB, value);
        apb.transfer(1, REG_DOORBELL, 32'h0, 0, unused, error, aborted);
        if (!error && !aborted)
          break;
        seen = sink.withdraw();
        if (seen > 0)
          fail($sformatf("%0d output beats came from a refused %s", seen, describe(value)));
        knobs.errors_allowed[ERROR_FULL] = 1;
        knobs.errors_allowed[ERROR_RESET] = 1;
        if (!retry) begin
          source.doorbell_pending = 0;
          return;
        end
        wait_free();
      end
      sink.confirm();
      check_queue_room(value);
      job = job_count;
      accept_job(value, beats);
      source.doorbell_pending = 0;

      if (tlast_fault != TLAST_RIGHT)
        knobs.errors_allowed[ERROR_TLAST] = 1;
      if (!input_first && !hold_input)
        push_input(job, value, beats, tlast_fault);
    endtask

    // A job still missing input or output beats is surely not done, so two
    // of them leave no room for an accepted doorbell.
    function void check_queue_room(logic [31:0] value);
      int running;
      running = 0;
      foreach (outstanding[i]) begin
        int job;
        job = outstanding[i];
        if (source.job_accepted[job] < input_beats(job_descriptor[job])
            || sink.job_beats[job] < output_beats(job_descriptor[job]))
          running++;
      end
      if (running >= 2)
        fail($sformatf("doorbell for %s accepted while %0d jobs were queued", describe(value), running));
    endfunction

    // Record an accepted job and replay it on the scoreboard in doorbell order
    function void accept_job(logic [31:0] value, beat_t beats[$] = {});
      int job, slot;
      job = job_count;
      job_count++;
      job_descriptor[job] = value;
      job_ring_cycle[job] = bus.core_cycle;
      job_done_cycle[job] = -1;
      job_cycles_register[job] = -1;
      pending_done.push_back(job);
      outstanding.push_back(job);
      slot = descriptor_slot(value);
      case (descriptor_kind(value))
        KIND_LOAD: kernel_load(slot, beats);
        KIND_DW: dw_tile(value, beats, knobs.count_distances);
        KIND_DRAIN: drain_done(slot, value[7]);
        KIND_CLEAR: clear_slot(slot);
        default: ;
      endcase
    endfunction

    task run_job(input logic [31:0] value, input beat_t beats[$] = {});
      int job;
      submit(value, beats, 1, job);
    endtask

    task load_kernel(input int slot);
      beat_t beats[$];
      make_beats(9, beats);
      run_job(descriptor(KIND_LOAD, slot), beats);
    endtask

    task run_tile(input int kind, input int slot, input int height, input int width,
                  input logic [3:0] halos = 4'b0000);
      beat_t beats[$];
      logic [31:0] value;
      value = descriptor(kind, slot, height, width, halos);
      make_beats(input_beats(value), beats);
      run_job(value, beats);
    endtask

    task drain(input int slot, input bit clear = 1);
      run_job(descriptor(KIND_DRAIN, slot, 1, 1, 4'b0000, clear));
    endtask

    task clear_accumulator(input int slot);
      run_job(descriptor(KIND_CLEAR, slot));
    endtask

    // A core reset loses every outstanding job, and the slots they touch
    function void forget_outstanding();
      /* verilator unroll_disable */
      foreach (outstanding[i]) begin
        logic [31:0] value;
        value = job_descriptor[outstanding[i]];
        case (descriptor_kind(value))
          KIND_LOAD: kernel_known[descriptor_slot(value)] = 0;
          KIND_DW, KIND_CLEAR: accumulator_known[descriptor_slot(value)] = 0;
          KIND_DRAIN: if (value[7]) accumulator_known[descriptor_slot(value)] = 0;
          default: ;
        endcase
      end
      outstanding = {};
      pending_done = {};
      jobs_done_resync = 1;
      forget();
    endfunction

    function logic [3:0] random_halos(int width);
      return fit_halos(4'(random_word()), width);
    endfunction

    // Side halos that would make the input row wider than 32 are dropped
    function logic [3:0] fit_halos(logic [3:0] halos, int width);
      if (width + int'(halos[2]) + int'(halos[3]) > 32)
        halos[3] = 0;
      if (width + int'(halos[2]) + int'(halos[3]) > 32)
        halos[2] = 0;
      return halos;
    endfunction

    //--------------------------------------------------------------------------
    // Resets

    // Assert at the current time. The streams keep their beats until the
    // core has surely entered reset, then drop them with the lost jobs, and
    // random beats are offered while the reset lasts.
    task core_reset(input real length_ns, input bit noise = 1);
      real start;
      start = $realtime;
      bus.request_rst_n = 0;
      -> pins_changed;
      /* verilator unroll_disable */
      repeat (3) @(posedge bus.clk);
      @(negedge bus.clk);
      source.flush();
      sink.flush();
      forget_outstanding();
      source.random_mode = noise;
      #(start + length_ns - $realtime);
      source.random_mode = 0;
      source.flush();
      bus.request_rst_n = 1;
      -> pins_changed;
    endtask

    task apb_reset(input real length_ns, input bit noise = 1);
      bus.request_presetn = 0;
      -> pins_changed;
      jobs_done_resync = 1;
      jobs_done_seen = 0;
      knobs.errors_allowed = 0;
      fork
        begin
          wait (!apb.busy);
          apb.random_mode = noise;
        end
        #(length_ns);
      join
      apb.go_idle();
      bus.request_presetn = 1;
      -> pins_changed;
    endtask

    task both_reset(input real core_ns, input real apb_ns);
      fork
        core_reset(core_ns);
        apb_reset(apb_ns);
      join
    endtask

    // Start-up reset with every input random beforehand
    task power_up(input bit noise);
      source.random_mode = noise;
      sink.random_mode = noise;
      apb.random_mode = noise;
      #(noise ? 37.3 : 2.1);
      bus.request_rst_n = 0;
      bus.request_presetn = 0;
      -> pins_changed;
      #(APB_RESET_NS);
      apb.go_idle();
      bus.request_presetn = 1;
      -> pins_changed;
      #(CORE_RESET_NS - APB_RESET_NS);
      source.random_mode = 0;
      sink.random_mode = 0;
      source.flush();
      bus.request_rst_n = 1;
      -> pins_changed;
      sink.checking = 1;
      /* verilator unroll_disable */
      repeat (8) @(posedge bus.pclk);
    endtask

    task read_id();
      logic [31:0] id;
      apb_read(REG_ID, id);
      if (id[31:16] != 16'h4457 || id[15:8] != 8'h01)
        fail($sformatf("ID reads 0x%08h", id));
      lane_count = int'(id[7:0]);
      if (lane_count != 2 && lane_count != 4)
        fail($sformatf("ID gives %0d lanes", lane_count));
      reset_model(lane_count);
      $display("dwb with %0d lanes", lane_count);
    endtask

    //--------------------------------------------------------------------------
    // Workload

    task test_workload();
      int dx_jobs[$];
      int dw_jobs[$];
      int job;
      beat_t beats[$];
      logic [31:0] value;
      longint total;

      if (lane_count != 4)
        $display("note: the figures are specified at four lanes, this design has %0d", lane_count);
      load_kernel(0);

      // Back-to-back dX tiles
      value = descriptor(KIND_DX, 0, 32, 32);
      /* verilator unroll_disable */
      repeat (4) begin
        make_beats(input_beats(value), beats);
        submit(value, beats, 1, job);
        dx_jobs.push_back(job);
      end

      // Back-to-back dW tiles into a cleared slot
      clear_accumulator(1);
      value = descriptor(KIND_DW, 1, 32, 32);
      reset_distances();
      knobs.count_distances = 1;
      /* verilator unroll_disable */
      repeat (4) begin
        make_beats(input_beats(value), beats);
        submit(value, beats, 1, job);
        dw_jobs.push_back(job);
      end
      knobs.count_distances = 0;
      drain(1);
      wait_idle();

      // Job times
      /* verilator unroll_disable */
      for (int j = 0; j < job_count; j++) begin
        int kind;
        string done;
        kind = descriptor_kind(job_descriptor[j]);
        if (kind == KIND_DX || kind == KIND_DRAIN)
          done = $sformatf("doorbell to last output beat %0d cycles", sink.job_last_cycle[j] - job_ring_cycle[j]);
        else if (job_done_cycle[j] >= 0)
          done = $sformatf("doorbell to done seen on APB %0d cycles", job_done_cycle[j] - job_ring_cycle[j]);
        else
          done = "done not seen apart from the next job";
        if (kind == KIND_DW)
          done = $sformatf("%s, doorbell to last input beat %0d cycles", done, source.job_last_cycle[j] - job_ring_cycle[j]);
        if (job_cycles_register[j] >= 0)
          done = $sformatf("%s, LAST_CYCLES %0d", done, job_cycles_register[j]);
        $display("job %0d %s: %s", j, describe(job_descriptor[j]), done);
      end

      // Tile periods
      total = 0;
      /* verilator unroll_disable */
      for (int k = 1; k < 4; k++) begin
        longint interval;
        interval = sink.job_last_cycle[dx_jobs[k]] - sink.job_last_cycle[dx_jobs[k - 1]];
        $display("dX tile %0d to %0d: %0d cycles between last output beats", k - 1, k, interval);
        total += interval;
      end
      if (failures == 0)
      $display("FIGURE dx_tile_cycles %0d", (total + 1) / 3);
      total = 0;
      /* verilator unroll_disable */
      for (int k = 1; k < 4; k++) begin
        longint interval;
        interval = source.job_last_cycle[dw_jobs[k]] - source.job_last_cycle[dw_jobs[k - 1]];
        $display("dW tile %0d to %0d: %0d cycles between last input beats", k - 1, k, interval);
        if (job_done_cycle[dw_jobs[k]] >= 0 && job_done_cycle[dw_jobs[k - 1]] >= 0)
          $display("dW tile %0d to %0d: %0d cycles between done events seen on APB", k - 1, k,
                   job_done_cycle[dw_jobs[k]] - job_done_cycle[dw_jobs[k - 1]]);
        total += interval;
      end
      $display("FIGURE dw_tile_cycles %0d", (total + 1) / 3);
      $display("FIGURE acc_back_to_back %0d", distance_count[1]);

      // Band, group, block and tile changes cost no cycle, so back-to-back
      // dW tiles follow each other at exactly their issue cycles.
      if ((total + 1) / 3 != longint'(11 * 11 * 9 * 16 / lane_count))
        fail($sformatf("dW tile period %0d differs from the %0d issue cycles of a 32x32 tile",
                       (total + 1) / 3, 11 * 11 * 9 * 16 / lane_count));
      print_distances();
    endtask

    function void print_distances();
      $display("accumulator updates in the schedule: %0d", updates_counted);
      /* verilator unroll_disable */
      for (int d = 1; d <= 6; d++)
        $display("same-address distance %0d: %0d updates", d, distance_count[d]);
    endfunction

    //--------------------------------------------------------------------------
    // Forwarding

    task test_forwarding();
      int heights[$] = '{3, 6, 4, 2, 7, 3, 5, 9, 1, 4};
      int widths[$] = '{32, 9, 28, 5, 13, 4, 2, 31, 30, 7};
      /* verilator unroll_disable */
      for (int s = 0; s < 3; s++)
        clear_accumulator(s);
      reset_distances();
      knobs.count_distances = 1;
      /* verilator unroll_disable */
      foreach (heights[i]) begin
        int slot;
        slot = (i / 2) % 3;

        // Stalls at rows and at block columns
        knobs.starve_percent = random_range(0, 8);
        knobs.starve_max = random_range(1, 6);
        knobs.row_starve_percent = random_range(30, 90);
        knobs.row_starve_max = random_range(1, 40);
        knobs.block_starve_percent = random_range(20, 70);
        knobs.block_starve_max = random_range(1, 12);
        run_tile(KIND_DW, slot, heights[i], widths[i], i % 2 ? random_halos(widths[i]) : 4'b0000);


        // Two tiles a slot before each drain, so chains run across tiles

        if (i % 2 == 1) begin
          knobs.no_stalls();
          wait_idle();
          drain(slot, i % 4 == 3);
        end
      end
      knobs.count_distances = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < 3; s++)
        drain(s);
      wait_idle();
      print_distances();
    endtask

    //--------------------------------------------------------------------------
    // dW shapes

    task test_dw_shapes();
      int widths[$] = '{28, 4, 10, 1, 2};
      int heights[$] = '{1, 2, 4, 31};
      int count;
      /* verilator unroll_disable */
      for (int s = 0; s < 7; s++)
        clear_accumulator(s);
      count = 0;
      /* verilator unroll_disable */
      foreach (heights[h])
        foreach (widths[w]) begin
          int slot;
          slot = count % 7;
          run_tile(KIND_DW, slot, heights[h], widths[w], count % 2 ? random_halos(widths[w]) : 4'b0000);
          drain(slot, 1);
          count++;
        end

      // Back-to-back tiles into one slot, drained right after the last update
      run_tile(KIND_DW, 1, 31, 28, 4'b0000);
      run_tile(KIND_DW, 1, 2, 10, 4'b1111);
      run_tile(KIND_DW, 1, 4, 28, 4'b0101);
      drain(1, 1);
      run_tile(KIND_DW, 2, 4, 4, 4'b0000);
      run_tile(KIND_DW, 2, 1, 1, 4'b1111);
      run_tile(KIND_DW, 3, 2, 2, 4'b1010);
      drain(2, 0);
      drain(3, 1);
      drain(2, 1);
      wait_idle();
    endtask

    //--------------------------------------------------------------------------
    // Special values

    task uniform_kernel(input int slot, input logic [15:0] value, input bit mixed);
      beat_t beats[$];
      /* verilator unroll_disable */
      for (int t = 0; t < 9; t++) begin
        beat_t beat;
        beat = uniform_pixel(value);
        if (mixed)
          for (int c = 0; c < 16; c++)
            beat[16*c + 15] = (c + t) % 2;
        beats.push_back(beat);
      end
      run_job(descriptor(KIND_LOAD, slot), beats);
    endtask

    function void uniform_input(logic [31:0] value, logic [15:0] x, logic [15:0] dy,
                                bit mixed, output beat_t beats[$]);
      int rows[$];
      bit activation[$];
      beats = {};
      input_rows(value, rows, activation);
      /* verilator unroll_disable */
      foreach (rows[r])
        for (int i = 0; i < rows[r]; i++) begin
          beat_t beat;
          beat = uniform_pixel(activation[r] ? x : dy);
          if (mixed)
            for (int c = 0; c < 16; c++)
              beat[16*c + 15] = (c + i + r) % 3 == 0;
          beats.push_back(beat);
        end
    endfunction

    task test_specials();
      logic [15:0] windows[$] = '{16'h3FFF, 16'h3FF8};
      beat_t beats[$];
      logic [31:0] value;
      int slot;

      // Full windows of 0x3FFF and 0x3FF8, every sign combination
      slot = 0;
      /* verilator unroll_disable */
      foreach (windows[v])
        for (int signs = 0; signs < 5; signs++) begin
          logic [15:0] kernel_value, data_value;
          kernel_value = windows[v] | (signs == 1 || signs == 3 ? 16'h8000 : 16'h0000);
          data_value = windows[v] | (signs == 2 || signs == 3 ? 16'h8000 : 16'h0000);
          uniform_kernel(slot, kernel_value, signs == 4);
          value = descriptor(KIND_DX, slot, 3, 3, 4'b1111);
          uniform_input(value, 16'h0000, data_value, signs == 4, beats);
          run_job(value, beats);
          value = descriptor(KIND_DX, slot, 4, 5, 4'b0000);
          uniform_input(value, 16'h0000, data_value, signs == 4, beats);
          run_job(value, beats);
          slot = (slot + 1) % 7;

          clear_accumulator(0);
          value = descriptor(KIND_DW, 0, 3, 3, 4'b1111);
          uniform_input(value, kernel_value, data_value, signs == 4, beats);
          run_job(value, beats);
          run_job(value, beats);
          value = descriptor(KIND_DW, 0, 6, 6, 4'b0000);
          uniform_input(value, kernel_value, data_value, signs == 4, beats);
          run_job(value, beats);
          drain(0, 1);
        end

      // Infinity times zero padding, overflow and flush in the lanes
      uniform_kernel(1, 16'h7F80, 0);
      run_tile(KIND_DX, 1, 3, 4, 4'b0000);
      uniform_kernel(2, 16'h7F7F, 0);
      value = descriptor(KIND_DX, 2, 2, 3, 4'b1111);
      uniform_input(value, 16'h0000, 16'h7F7F, 0, beats);
      run_job(value, beats);
      uniform_kernel(3, 16'h0080, 0);
      uniform_input(value, 16'h0000, 16'h0080, 0, beats);
      value[6:4] = 3;
      run_job(value, beats);

      // Accumulator overflow, a chain past the FP32 range, infinities, NaN
      clear_accumulator(4);
      value = descriptor(KIND_DW, 4, 1, 4, 4'b1111);
      uniform_input(value, 16'h7F00, 16'h3E80, 0, beats);
      /* verilator unroll_disable */
      repeat (4)
        run_job(value, beats);
      drain(4, 0);
      value = descriptor(KIND_DW, 4, 1, 1, 4'b1111);
      uniform_input(value, 16'hFF80, 16'h3F80, 0, beats);
      run_job(value, beats);
      drain(4, 0);
      uniform_input(value, 16'h7FC1, 16'h3F80, 1, beats);
      run_job(value, beats);
      drain(4, 1);

      // Random special, tie-prone and cancelling values in both modes
      /* verilator unroll_disable */
      for (int mode = VALUES_WIDE; mode <= VALUES_CANCEL; mode++) begin
        knobs.value_mode = mode;
        /* verilator unroll_disable */
        for (int s = 0; s < 3; s++)
          load_kernel(s);
        clear_accumulator(5);
        clear_accumulator(6);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          int height, width;
          height = random_range(1, 8);
          width = random_range(1, 12);
          run_tile(KIND_DX, k % 3, height, width, random_halos(width));
          run_tile(KIND_DW, 5 + k % 2, random_range(1, 7), width, random_halos(width));
        end
        drain(5, 1);
        drain(6, 1);
      end
      knobs.value_mode = VALUES_NORMAL;
      wait_idle();
    endtask

    //--------------------------------------------------------------------------
    // Halo tiles of a 40x40 map


    function beat_t map_pixel(bit activation, int y, int x);
      beat_t beat;
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++)
        beat[16*c +: 16] = activation ? map_x[c][y][x] : map_dy[c][y][x];
      return beat;
    endfunction

    function void map_tile(int kind, int row, int height, int column, int width,
                           output logic [31:0] value, output beat_t beats[$]);
      logic [3:0] halos;
      int first_column, last_column;
      halos = {column + width < 40, column > 0, row + height < 40, row > 0};
      value = descriptor(kind, kind == KIND_DX ? 0 : 2, height, width, halos);
      first_column = column - int'(halos[2]);
      last_column = column + width - 1 + int'(halos[3]);
      beats = {};
      if (kind == KIND_DX)
        for (int y = row - int'(halos[0]); y <= row + height - 1 + int'(halos[1]); y++)
          for (int x = first_column; x <= last_column; x++)
            beats.push_back(map_pixel(0, y, x));
      else begin
        if (halos[0])
          for (int x = first_column; x <= last_column; x++)
            beats.push_back(map_pixel(1, row - 1, x));
        /* verilator unroll_disable */
        for (int y = row; y < row + height; y++) begin
          /* verilator unroll_disable */
          for (int x = first_column; x <= last_column; x++)
            beats.push_back(map_pixel(1, y, x));
          /* verilator unroll_disable */
          for (int x = column; x < column + width; x++)
            beats.push_back(map_pixel(0, y, x));
        end
        if (halos[1])
          for (int x = first_column; x <= last_column; x++)
            beats.push_back(map_pixel(1, row + height, x));
      end
    endfunction

    // Whole-map result of one pixel and channel, padding outside the map
    function logic [31:0] map_dx(int c, int y, int x);
      logic [8:0][15:0] a, b;
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) begin
          int row, column;
          row = y + i - 1;
          column = x + j - 1;
          a[3*i + j] = row < 0 || row >= 40 || column < 0 || column >= 40 ? 16'h0000 : map_dy[c][row][column];
          b[3*i + j] = kernel[0][c][3*(2 - i) + (2 - j)];
        end
      return lane_dot(a, b);
    endfunction

    task test_halo_map();
      int row_cuts[$] = '{0, 32, 40};
      int dx_column_cuts[$] = '{0, 31, 40};
      int dw_row_cuts[$] = '{0, 20, 40};
      int dw_column_cuts[$] = '{0, 14, 26, 40};
      logic [31:0] value;
      beat_t beats[$];
      beat_t results[$];

      /* verilator unroll_disable */
      /* verilator unroll_disable */
      for (int c = 0; c < 16; c++) begin
        /* verilator unroll_disable */
        for (int y = 0; y < 40; y++) begin
          /* verilator unroll_disable */
          for (int x = 0; x < 40; x++) begin
            map_x[c][y][x] = random_value();
            map_dy[c][y][x] = random_value();
          end
        end
      end
      load_kernel(0);
      clear_accumulator(2);

      // dX tiles, each also checked against the whole map
      /* verilator unroll_disable */
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 2; k++) begin
          int row, column, height, width;
          row = row_cuts[r];
          height = row_cuts[r + 1] - row;
          column = dx_column_cuts[k];
          width = dx_column_cuts[k + 1] - column;
          map_tile(KIND_DX, row, height, column, width, value, beats);
          dx_tile(value, beats, results);
          /* verilator unroll_disable */
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
              for (int c = 0; c < 16; c++)
                if (results[2*(y*width + x) + c/8][32*(c%8) +: 32] != map_dx(c, row + y, column + x)) begin
                  fail($sformatf("bench error: halo tile differs from the whole map at channel %0d (%0d, %0d)",
                                 c, row + y, column + x));
                  return;
                end
          run_job(value, beats);
        end

      // dW tiles of the map into one slot
      /* verilator unroll_disable */
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 3; k++) begin
          int row, column;
          row = dw_row_cuts[r];
          column = dw_column_cuts[k];
          map_tile(KIND_DW, row, dw_row_cuts[r + 1] - row, column, dw_column_cuts[k + 1] - column, value, beats);
          run_job(value, beats);
        end
      drain(2, 1);
      wait_idle();
    endtask

    //--------------------------------------------------------------------------
    // Resets


    task check_reset_values(input string what);
      read_expect(REG_ID, {16'h4457, 8'h01, 8'(lane_count)}, what);
      read_expect(REG_JOB, 0, what);
      read_expect(REG_DOORBELL, 0, what);
      read_expect(REG_STATUS, 32'h5, what);
      read_expect(REG_ERROR, 0, what);
      read_expect(REG_IRQ_ENABLE, 0, what);
      read_expect(REG_IRQ_STATUS, 0, what);
      read_expect(REG_JOBS_DONE, 0, what);
      read_expect(REG_LAST_CYCLES, 0, what);
    endtask

    // A write in the first pclk cycle after presetn rises must take effect
    task apb_first_access(input string what);
      logic [31:0] pattern, data;
      bit error, aborted;
      pattern = descriptor(KIND_DW, 5, 7, 9, 4'b0110);
      apb.transfer(1, REG_JOB, pattern, 1, data, error, aborted);
      if (error || aborted)
        fail($sformatf("%s: first write after the APB reset failed", what));
      $display("%s: first APB write after the reset took %0d access cycles", what, apb.access_cycles);
      read_expect(REG_JOB, pattern, what);
    endtask

    // A small dX job whose first beat is offered as the core leaves reset
    task first_cycle_job(input string what);
      beat_t beats[$];
      logic [31:0] value;
      int job;
      value = descriptor(KIND_DX, 0, 2, 3, 4'b1001);
      make_beats(input_beats(value), beats);
      submit(value, beats, 1, job, TLAST_RIGHT, 1);
      knobs.errors_allowed[ERROR_RESET] = 1;
      $display("%s: first input beat offered at the end of the core reset, job accepted", what);
    endtask

    // Core reset at the minimum length with a doorbell rung inside it
    task core_reset_with_doorbell(input string what);
      logic [31:0] error_bits;
      flag_reset_done = 0;
      flag_ring_done = 0;
      fork
        begin
          core_reset(CORE_RESET_NS);
          flag_reset_done = 1;
        end
        begin
          #5.0;
          apb.transfer(1, REG_DOORBELL, 32'h0, 0, ring_data, ring_error, ring_aborted);
          flag_ring_done = 1;
        end
      join_none
      wait (flag_reset_done);
      first_cycle_job(what);
      wait (flag_ring_done);
      if (!ring_error)
        fail($sformatf("%s: a doorbell during the core reset was accepted", what));
      apb_read(REG_ERROR, error_bits);
      if (!error_bits[ERROR_RESET])
        fail($sformatf("%s: ERROR reads 0x%08h after a doorbell in a core reset", what, error_bits));
    endtask

    task wait_input(input int job, input int count);
      longint start;
      start = bus.core_cycle;
      /* verilator unroll_disable */
      while (source.job_accepted[job] < count && bus.core_cycle - start < HANG_CYCLES)
        @(posedge bus.clk);
      #(period_ns * (random_range(5, 95) / 100.0));
    endtask

    task wait_output(input int job, input int count);
      longint start;
      start = bus.core_cycle;
      /* verilator unroll_disable */
      while (sink.job_beats[job] < count && bus.core_cycle - start < HANG_CYCLES)
        @(posedge bus.clk);
      #(period_ns * (random_range(5, 95) / 100.0));
    endtask

    task wait_ready();
      int free;
      bit ready;
      longint start;
      start = bus.core_cycle;
      forever begin
        read_status(free, ready);
        if (ready && free == 2)
          break;
        if (bus.core_cycle - start > 2000) begin
          fail($sformatf("STATUS shows ready %0d, %0d free entries long after the reset", ready, free));
          break;
        end
      end
    endtask

    task small_jobs(input int slot);
      run_tile(KIND_DX, 1, 3, 5, 4'b0110);
      clear_accumulator(slot);
      run_tile(KIND_DW, slot, 4, 5, 4'b1001);
      drain(slot, 1);
      wait_idle();
    endtask

    // One reset during a doorbell. Mode 0 resets the core, mode 1 the APB
    // side, mode 2 both; k is the delay in core cycles from the start of the
    // transfer.
    task sweep_trial(input int mode, input int k);
      logic [31:0] value, done_before, done_after, error_bits;
      beat_t beats[$];
      beat_t results[$];
      int candidate, free, full;
      bit ready;

      // A drain of a zero slot shows a ghost at once; in the APB-only case a
      // dX tile with its input held back shows whether the job was queued.
      done_before = 0;
      if (mode == 0)
        apb_read(REG_JOBS_DONE, done_before);
      if (mode == 1) begin
        value = descriptor(KIND_DX, 0, 1, 2);
        make_beats(input_beats(value), beats);
        dx_tile(value, beats, results);
      end
      else begin
        value = descriptor(KIND_DRAIN, 5);
        beats = {};
        drain_beats(5, results);
      end
      candidate = job_count;
      source.doorbell_pending = mode == 1;
      apb_write(REG_JOB, value);
      @(posedge bus.pclk);
      #1.3;
      if (debug)
        $display("sweep mode %0d k %0d starts in cycle %0d", mode, k, bus.core_cycle);
      /* verilator unroll_disable */
      foreach (results[i])
        sink.expect_beat(results[i], mode != 1, i == results.size() - 1, candidate, i, 1);

      fork
        begin
          apb.transfer(1, REG_DOORBELL, 32'h0, 1, ring_data, ring_error, ring_aborted);
          if (mode != 1) begin
            if (!ring_error && !ring_aborted) begin
              sink.confirm();
              accept_job(value);
            end
            else if (!ring_aborted)
              void'(sink.withdraw());
          end
        end
        begin
          #(k * period_ns + 0.25);
          case (mode)
            0: core_reset(CORE_RESET_NS);
            1: apb_reset(APB_RESET_NS);
            default:
              if (k % 2)
                both_reset(CORE_RESET_NS, APB_RESET_NS);
              else
                both_reset(CORE_RESET_NS, CORE_RESET_NS + 13.3);
          endcase
        end
      join

      if (debug)
        $display("sweep mode %0d k %0d: error %0d aborted %0d, %0d beats seen, cycle %0d", mode, k, ring_error, ring_aborted,
                 sink.job_beats[candidate], bus.core_cycle);
      if (mode == 1) begin
        /* verilator unroll_disable */
        repeat (8) @(posedge bus.pclk);
        read_status(free, ready);
        if (free == 1) begin
          if (ring_error && !ring_aborted)
            fail($sformatf("APB reset %0d cycles into a doorbell: refused, yet the job was queued", k));
          sink.confirm();
          accept_job(value);
          source.doorbell_pending = 0;
          push_input(candidate, value, beats, TLAST_RIGHT);
          wait_idle();
          read_expect(REG_JOBS_DONE, 1, $sformatf("APB reset %0d cycles into a doorbell, job kept", k));
        end
        else begin
          if (!ring_error && !ring_aborted)
            fail($sformatf("APB reset %0d cycles into a doorbell: accepted, yet no job was queued", k));
          if (sink.withdraw() > 0)
            fail("output beats came from a lost doorbell");
          source.doorbell_pending = 0;

          read_expect(REG_JOBS_DONE, 0, $sformatf("APB reset %0d cycles into a doorbell, job dropped", k));
        end
        read_expect(REG_ERROR, 0, $sformatf("APB reset %0d cycles into a doorbell", k));
        return;
      end

      // No ghost of the lost drain, and a count of at most the drain that finished
      wait_ready();
      /* verilator unroll_disable */
      repeat (40) @(posedge bus.clk);
      full = sink.job_beats[candidate] == 18;
      apb_read(REG_JOBS_DONE, done_after);
      if (done_after - done_before > 32'(full))
        fail($sformatf("%s reset %0d cycles into a doorbell: JOBS_DONE went from %0d to %0d",
                       mode == 0 ? "core" : "both", k, done_before, done_after));
      apb_read(REG_ERROR, error_bits);
      if (mode == 0 && ring_error && !ring_aborted && !error_bits[ERROR_RESET])
        fail($sformatf("core reset %0d cycles into a doorbell: refused, but ERROR reads 0x%08h", k, error_bits));
      knobs.errors_allowed[ERROR_RESET] = mode == 0;
      clear_errors();
    endtask

    task sweep(input int mode, input int cycles, input int step);
      /* verilator unroll_disable */
      for (int k = 0; k <= cycles; k += step) begin
        sweep_trial(mode, k);
        if (k % (8 * step) == 0 || k + step > cycles) begin
          drain(5, 0);
          wait_idle();
        end
      end
    endtask

    task test_reset();
      logic [31:0] done_before, done_after;
      real start;
      int job, ring_cycles;

      // Power-up from random inputs, then known slots
      check_reset_values("after power-up");
      load_kernel(0);
      load_kernel(1);
      /* verilator unroll_disable */
      for (int s = 2; s <= 5; s++)
        clear_accumulator(s);
      run_tile(KIND_DW, 2, 5, 7, 4'b0110);
      drain(2, 0);
      wait_idle();

      // Core reset during a dX tile's output
      apb_read(REG_JOBS_DONE, done_before);
      run_tile(KIND_DX, 0, 8, 32);
      wait_output(job_count - 1, 100);
      core_reset_with_doorbell("core reset in dX output");
      wait_idle();
      apb_read(REG_JOBS_DONE, done_after);
      if (done_after != done_before + 1)
        fail($sformatf("core reset in dX output: JOBS_DONE went from %0d to %0d, one job ran", done_before, done_after));
      clear_errors();

      // Core reset during a dW tile; slot 2 must keep its contents
      apb_read(REG_JOBS_DONE, done_before);
      run_tile(KIND_DW, 3, 32, 16);
      wait_input(job_count - 1, 400);
      core_reset_with_doorbell("core reset in a dW tile");
      wait_idle();
      apb_read(REG_JOBS_DONE, done_after);
      if (done_after != done_before + 1)
        fail($sformatf("core reset in a dW tile: JOBS_DONE went from %0d to %0d, one job ran", done_before, done_after));
      drain(2, 0);
      small_jobs(3);
      clear_errors();

      // Core reset during a clearing drain
      sink.set_ready(25, 4);
      drain(2, 1);
      wait_output(job_count - 1, 5);
      core_reset_with_doorbell("core reset in a drain");
      sink.set_ready(100, 1);
      wait_idle();
      drain(4, 0);
      small_jobs(2);
      clear_errors();

      // APB reset during a dX tile's output, with a read in flight
      run_tile(KIND_DX, 1, 16, 32);
      job = job_count - 1;
      wait_output(job, 50);
      fork
        begin
          logic [31:0] data;
          apb_read(REG_STATUS, data);
        end
      join_none
      @(posedge bus.pclk);
      #1.1;
      apb_reset(APB_RESET_NS);
      apb_first_access("APB reset in dX output");
      read_expect(REG_ERROR, 0, "APB reset in dX output");
      read_expect(REG_IRQ_ENABLE, 0, "APB reset in dX output");
      read_expect(REG_IRQ_STATUS, 0, "APB reset in dX output");
      read_expect(REG_JOBS_DONE, 0, "APB reset in dX output");
      if (sink.job_beats[job] == 1024)
        fail("bench error: the dX tile ended before the register checks");
      wait_idle();
      read_expect(REG_JOBS_DONE, 1, "APB reset in dX output, job done after it");
      read_expect(REG_IRQ_STATUS, 1, "APB reset in dX output, job done after it");
      apb_write(REG_IRQ_STATUS, 1);
      small_jobs(3);

      // APB reset during a dW tile and during a slow drain; both jobs go on
      clear_accumulator(4);
      run_tile(KIND_DW, 4, 12, 20, 4'b0101);
      wait_input(job_count - 1, 200);
      apb_reset(APB_RESET_NS);
      apb_first_access("APB reset in a dW tile");
      wait_idle();
      read_expect(REG_JOBS_DONE, 1, "APB reset in a dW tile, job done after it");
      sink.set_ready(10, 8);
      drain(4, 1);
      wait_output(job_count - 1, 4);
      apb_reset(APB_RESET_NS);
      sink.set_ready(100, 1);
      wait_idle();
      read_expect(REG_JOBS_DONE, 1, "APB reset in a drain, job done after it");

      // Both resets during a dW tile, APB released first
      run_tile(KIND_DW, 3, 16, 16);
      wait_input(job_count - 1, 300);
      both_reset(CORE_RESET_NS, APB_RESET_NS);
      first_cycle_job("both resets in a dW tile");
      wait_idle();
      read_expect(REG_JOBS_DONE, 1, "both resets in a dW tile");
      clear_errors();
      small_jobs(3);

      // Both resets during dX output, core released first
      run_tile(KIND_DX, 0, 8, 20);
      wait_output(job_count - 1, 30);
      both_reset(CORE_RESET_NS, CORE_RESET_NS + 20.0);
      apb_first_access("both resets in dX output");
      read_expect(REG_ERROR, 0, "both resets in dX output");
      read_expect(REG_IRQ_STATUS, 0, "both resets in dX output");
      read_expect(REG_JOBS_DONE, 0, "both resets in dX output");
      small_jobs(4);
      clear_errors();

      // Length of an undisturbed doorbell
      apb_write(REG_JOB, descriptor(KIND_DRAIN, 5));
      @(posedge bus.pclk);
      #1.3;
      start = $realtime;
      if (!sink.idle())
        fail("bench error: output expected before the reference doorbell");
      begin
        beat_t results[$];
        drain_beats(5, results);
        /* verilator unroll_disable */
        foreach (results[i])
          sink.expect_beat(results[i], 1, i == 17, job_count, i, 1);
      end
      apb.transfer(1, REG_DOORBELL, 32'h0, 1, ring_data, ring_error, ring_aborted);
      if (ring_error || ring_aborted)
        fail("the reference doorbell was refused");
      sink.confirm();
      accept_job(descriptor(KIND_DRAIN, 5));
      ring_cycles = $rtoi(($realtime - start) / period_ns) + 1;
      wait_idle();
      $display("a doorbell takes %0d core cycles from its setup phase to pready", ring_cycles);

      // Resets swept over the command transfer
      sweep(0, ring_cycles + 6, 1);
      sweep(1, ring_cycles + 6, 1);
      sweep(2, ring_cycles + 6, 2);
      small_jobs(5);
    endtask

    //--------------------------------------------------------------------------
    // Back-pressure

    task test_backpressure();
      load_kernel(0);
      load_kernel(1);

      // Gaps in m_axis_tready during dX tiles
      sink.set_ready(50, 1);
      run_tile(KIND_DX, 0, 6, 32);
      wait_idle();
      sink.set_ready(80, 40);
      run_tile(KIND_DX, 1, 9, 17, random_halos(17));
      wait_idle();
      sink.set_ready(30, 3);
      knobs.starve_percent = 20;
      knobs.starve_max = 10;
      run_tile(KIND_DX, 0, 32, 5, 4'b0011);
      run_tile(KIND_DX, 1, 3, 30, 4'b1100);
      run_tile(KIND_DX, 0, 2, 2, 4'b1111);
      wait_idle();
      sink.set_ready(97, 200);
      knobs.starve_percent = 0;
      run_tile(KIND_DX, 0, 4, 32);
      run_tile(KIND_DX, 1, 5, 31, 4'b0100);
      wait_idle();

      // Output held from before a tile starts
      sink.set_ready(100, 1);
      sink.stall_for(300);
      run_tile(KIND_DX, 1, 2, 24);
      wait_idle();

      // Starved dW input, then clearing drains under gaps
      clear_accumulator(2);
      knobs.starve_percent = 15;
      knobs.starve_max = 20;
      knobs.row_starve_percent = 50;
      knobs.row_starve_max = 30;
      run_tile(KIND_DW, 2, 9, 10, random_halos(10));
      run_tile(KIND_DW, 2, 5, 32);
      knobs.starve_percent = 0;
      knobs.row_starve_percent = 0;
      sink.set_ready(40, 8);
      drain(2, 1);
      sink.set_ready(70, 2);
      drain(2, 0);
      wait_idle();

      // Clearing drain with the output held at its start, then a zero drain
      clear_accumulator(3);
      run_tile(KIND_DW, 3, 7, 7, 4'b1111);
      wait_idle();
      sink.set_ready(100, 1);
      sink.stall_for(120);
      drain(3, 1);
      sink.set_ready(60, 6);
      drain(3, 0);
      wait_idle();

      // dX tiles, drains and stalls back to back
      clear_accumulator(4);
      run_tile(KIND_DW, 4, 3, 9);
      sink.set_ready(75, 5);
      knobs.starve_percent = 10;
      knobs.starve_max = 4;
      run_tile(KIND_DX, 0, 3, 16);
      drain(4, 1);
      run_tile(KIND_DX, 1, 2, 32);
      drain(4, 0);
      run_tile(KIND_DX, 0, 1, 1);
      wait_idle();
      sink.set_ready(100, 1);
      knobs.starve_percent = 0;
    endtask

    //--------------------------------------------------------------------------
    // Small tiles and kernel slot changes

    task test_small_tiles();
      int count;
      /* verilator unroll_disable */
      for (int s = 0; s < 7; s++)
        load_kernel(s);

      // Back to back, each tile on another slot
      count = 0;
      /* verilator unroll_disable */
      for (int height = 1; height <= 4; height++)
        for (int width = 1; width <= 4; width++) begin
          run_tile(KIND_DX, count % 7, height, width, count % 3 == 0 ? random_halos(width) : 4'b0000);
          count++;
        end
      wait_idle();
      sink.set_ready(60, 3);
      /* verilator unroll_disable */
      for (int width = 1; width <= 4; width++)
        for (int height = 1; height <= 4; height++) begin
          run_tile(KIND_DX, (count * 3) % 7, height, width, random_halos(width));
          count++;
        end
      wait_idle();
      sink.set_ready(100, 1);

      // Kernel loads queued behind a dX tile on their slot
      run_tile(KIND_DX, 3, 4, 4);
      load_kernel(3);
      run_tile(KIND_DX, 3, 2, 3);
      load_kernel(3);
      run_tile(KIND_DX, 3, 1, 1, 4'b1111);
      run_tile(KIND_DX, 4, 1, 2);
      load_kernel(4);
      load_kernel(5);
      run_tile(KIND_DX, 4, 2, 1);
      run_tile(KIND_DX, 5, 3, 2);
      wait_idle();

      // Small dW tiles
      clear_accumulator(5);
      clear_accumulator(6);
      count = 0;
      /* verilator unroll_disable */
      for (int height = 1; height <= 4; height++)
        for (int width = 1; width <= 4; width++) begin
          if ((height + width) % 2 == 0 || height == width)
            run_tile(KIND_DW, 5 + count % 2, height, width, random_halos(width));
          count++;
        end
      drain(5, 1);
      drain(6, 1);
      wait_idle();
    endtask

    //--------------------------------------------------------------------------
    // Errors and registers

    task expect_refusal(input logic [31:0] value, input int bit_number, input string what);
      logic [31:0] unused, error_bits;
      bit error, aborted;
      int free;
      bit ready;
      apb_write(REG_JOB, value);
      apb.transfer(1, REG_DOORBELL, 32'h0, 0, unused, error, aborted);
      if (!error)
        fail($sformatf("%s (0x%08h) was accepted", what, value));
      if (bit_number == ERROR_INVALID && apb.access_cycles != 1)
        fail($sformatf("%s (0x%08h) took %0d access cycles to refuse", what, value, apb.access_cycles));
      apb_read(REG_ERROR, error_bits);
      if (error_bits != (32'h1 << bit_number))
        fail($sformatf("%s: ERROR reads 0x%08h", what, error_bits));
      apb_write(REG_ERROR, error_bits);
      read_expect(REG_ERROR, 0, $sformatf("%s, after W1C", what));
      apb_write(REG_IRQ_STATUS, 32'h2);
    endtask

    task expect_irq(input bit level, input string what);
      /* verilator unroll_disable */
      repeat (2) @(posedge bus.pclk);
      if (bus.irq !== level)
        fail($sformatf("%s: irq is %b", what, bus.irq));
    endtask

    task test_errors();
      logic [31:0] value, data, done_before;
      beat_t beats[$];
      int held, other, job, free;
      bit ready;
      longint start;

      // Reset values, ID and holes in the map
      check_reset_values("after reset");
      read_expect(12'h024, 0, "unlisted address");
      read_expect(12'h100, 0, "unlisted address");
      read_expect(12'hFFC, 0, "unlisted address");
      apb_write(12'h024, 32'hFFFF_FFFF);
      apb_write(12'h800, 32'hFFFF_FFFF);
      read_expect(12'h024, 0, "unlisted address after a write");
      read_expect(REG_ID, {16'h4457, 8'h01, 8'(lane_count)}, "ID after writes");
      apb_write(REG_ID, 32'h0);
      read_expect(REG_ID, {16'h4457, 8'h01, 8'(lane_count)}, "ID after a write");
      read_expect(REG_STATUS, 32'h5, "STATUS after reading DOORBELL");

      // JOB holds all 32 bits
      value = descriptor(KIND_DW, 5, 17, 9, 4'b1010, 1) | 32'hF0E0_E008;
      apb_write(REG_JOB, value);
      read_expect(REG_JOB, value, "JOB");
      value = ~value;
      apb_write(REG_JOB, value);
      read_expect(REG_JOB, value, "JOB");

      // Invalid descriptors, refused at once
      /* verilator unroll_disable */
      for (int kind = 5; kind <= 7; kind++)
        expect_refusal(descriptor(kind, 0), ERROR_INVALID, $sformatf("kind %0d", kind));
      /* verilator unroll_disable */
      for (int kind = 0; kind <= 4; kind++)
        expect_refusal(descriptor(kind, 7, 2, 2), ERROR_INVALID, $sformatf("%s on slot 7", kind_name(kind)));
      expect_refusal(descriptor(KIND_DX, 0, 4, 32, 4'b0100), ERROR_INVALID, "dX 32 wide with a left halo");
      expect_refusal(descriptor(KIND_DX, 0, 4, 31, 4'b1100), ERROR_INVALID, "dX 31 wide with both halos");
      expect_refusal(descriptor(KIND_DW, 0, 4, 32, 4'b1000), ERROR_INVALID, "dW 32 wide with a right halo");
      expect_refusal(descriptor(KIND_DW, 0, 2, 31, 4'b1111), ERROR_INVALID, "dW 31 wide with both halos");
      read_expect(REG_STATUS, 32'h5, "STATUS after refused descriptors");
      read_expect(REG_JOBS_DONE, 0, "JOBS_DONE after refused descriptors");

      // Widest rows and ignored bits
      load_kernel(0);
      run_tile(KIND_DX, 0, 2, 30, 4'b1111);
      run_tile(KIND_DX, 0, 1, 31, 4'b0100);
      clear_accumulator(1);
      run_tile(KIND_DW, 1, 2, 31, 4'b1000);
      value = descriptor(KIND_DRAIN, 1, 32, 32, 4'b1111, 1) | 32'hF0E0_E008;
      run_job(value);
      value = descriptor(KIND_CLEAR, 1, 32, 32, 4'b1111, 1) | 32'hF0E0_E008;
      run_job(value);
      wait_idle();
      check_errors(0, "ERROR after valid jobs");
      apb_write(REG_IRQ_STATUS, 32'h3);
      drain(1, 0);
      wait_idle();
      read_expect(REG_IRQ_STATUS, 1, "IRQ_STATUS after a job");
      apb_write(REG_IRQ_STATUS, 1);
      read_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after W1C");

      // Interrupts and W1C
      expect_irq(0, "irq with nothing enabled");
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      read_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
      expect_irq(0, "irq with no status");
      apb_write(REG_IRQ_ENABLE, 32'h0);
      apb_write(REG_JOB, descriptor(6, 0));
      apb.transfer(1, REG_DOORBELL, 32'h0, 0, data, ring_error, ring_aborted);
      read_expect(REG_ERROR, 32'h8, "ERROR after an invalid kind");
      read_expect(REG_STATUS, 32'h15, "STATUS with an error");
      read_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after an error");
      expect_irq(0, "irq with the error not enabled");
      apb_write(REG_IRQ_ENABLE, 32'h2);
      expect_irq(1, "irq with the error enabled");
      apb_write(REG_ERROR, 32'h7);
      read_expect(REG_ERROR, 32'h8, "ERROR after W1C of other bits");
      apb_write(REG_ERROR, 32'h8);
      read_expect(REG_ERROR, 32'h0, "ERROR after W1C");
      read_expect(REG_STATUS, 32'h5, "STATUS with the error cleared");
      expect_irq(1, "irq with IRQ_STATUS still set");
      apb_write(REG_IRQ_STATUS, 32'h1);
      expect_irq(1, "irq after W1C of the other bit");
      apb_write(REG_IRQ_STATUS, 32'h2);
      expect_irq(0, "irq after W1C");
      apb_write(REG_IRQ_ENABLE, 32'h1);
      drain(1, 0);
      wait_idle();
      read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a job");
      expect_irq(1, "irq after a job with done enabled");
      apb_write(REG_IRQ_STATUS, 32'h1);
      expect_irq(0, "irq after W1C of done");
      apb_write(REG_IRQ_ENABLE, 32'h0);

      // LAST_CYCLES of a drain started on an idle engine
      apb_read(REG_JOBS_DONE, done_before);
      drain(1, 0);
      job = job_count - 1;
      wait_idle();
      read_expect(REG_JOBS_DONE, done_before + 1, "JOBS_DONE after a drain");
      apb_read(REG_LAST_CYCLES, data);
      if (data < 18 || data > 32'(sink.job_last_cycle[job] - job_ring_cycle[job] + 200))
        fail($sformatf("LAST_CYCLES reads %0d for a drain that ran %0d cycles from doorbell to last beat",
                       data, sink.job_last_cycle[job] - job_ring_cycle[job]));
      $display("LAST_CYCLES of a drain from an idle engine: %0d", data);

      // Wrong tlast: early, missing, both; results still checked
      value = descriptor(KIND_DX, 0, 3, 4, 4'b0011);
      make_beats(input_beats(value), beats);
      submit(value, beats, 1, job, TLAST_EARLY);
      wait_idle();
      read_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after an early tlast");
      check_errors(32'h1, "ERROR after an early tlast");
      apb_write(REG_IRQ_STATUS, 32'h3);
      make_beats(input_beats(value), beats);
      submit(value, beats, 1, job, TLAST_MISSING);
      run_tile(KIND_DX, 0, 1, 2);
      wait_idle();
      check_errors(32'h1, "ERROR after a missing tlast");
      value = descriptor(KIND_DW, 1, 4, 5, 4'b1001);
      make_beats(input_beats(value), beats);
      submit(value, beats, 1, job, TLAST_EARLY);
      make_beats(9, beats);
      submit(descriptor(KIND_LOAD, 2), beats, 1, job, TLAST_MISSING);
      run_tile(KIND_DX, 2, 2, 2);
      drain(1, 1);
      wait_idle();
      check_errors(32'h1, "ERROR after tlast faults in dW and a kernel load");
      run_tile(KIND_DX, 2, 2, 3);
      wait_idle();
      check_errors(32'h0, "ERROR after a job with the right tlast");
      apb_write(REG_IRQ_STATUS, 32'h3);

      // A full queue while the running job waits for its input
      value = descriptor(KIND_DX, 0, 4, 4);
      make_beats(input_beats(value), beats);
      submit(value, beats, 0, held, TLAST_RIGHT, 0, 1);
      if (held < 0)
        fail("a doorbell to an empty queue was refused");
      clear_accumulator(3);
      other = job_count - 1;
      /* verilator unroll_disable */
      repeat (6) @(posedge bus.pclk);
      read_expect(REG_STATUS, 32'h9, "STATUS with a full queue");
      expect_refusal(descriptor(KIND_DRAIN, 3), ERROR_FULL, "doorbell to a full queue");
      read_expect(REG_JOBS_DONE, jobs_done_seen, "JOBS_DONE while the queue waits for input");
      push_input(held, value, beats, TLAST_RIGHT);
      wait_idle();
      drain(3, 0);
      wait_idle();
      check_errors(0, "ERROR after the full queue drained");

      // Doorbell and STATUS during a long core reset
      fork
        core_reset(300.0);
        begin
          #60.0;
          read_status(free, ready);
          if (ready)
            fail("STATUS shows the core ready during its reset");
          apb_write(REG_JOB, descriptor(KIND_DRAIN, 3));
          apb.transfer(1, REG_DOORBELL, 32'h0, 0, data, ring_error, ring_aborted);
          if (!ring_error)
            fail("a doorbell during a core reset was accepted");
          read_expect(REG_ERROR, 32'h4, "ERROR after a doorbell in a core reset");
          apb_write(REG_ERROR, 32'h4);
          apb_write(REG_IRQ_STATUS, 32'h3);
        end
      join
      wait_ready();
      read_expect(REG_ERROR, 0, "ERROR after the core reset");
      drain(3, 1);
      wait_idle();
    endtask

    //--------------------------------------------------------------------------
    // Random job mixes

    function int random_size();
      case (random_range(0, 6))
        0: return 1;
        1: return 2;
        2: return 4;
        3: return 28;
        4: return 31;
        5: return 32;
        default: return random_range(1, 32);
      endcase
    endfunction

    function int known_slot(bit kernels);
      int slots[$];
      /* verilator unroll_disable */
      for (int s = 0; s < 7; s++)
        if (kernels ? kernel_known[s] : accumulator_known[s])
          slots.push_back(s);
      if (slots.size() == 0)
        return -1;
      return slots[random_range(0, slots.size() - 1)];
    endfunction

    task test_random();
      longint budget;
      int jobs;
      load_kernel(random_range(0, 6));
      clear_accumulator(random_range(0, 6));
      budget = 70000;
      jobs = 0;
      /* verilator unroll_disable */
      while (budget > 0) begin
        int pick, slot, height, width;
        logic [3:0] halos;

        // Back-pressure and starvation
        if (random_percent(30))
          case (random_range(0, 4))
            0: sink.set_ready(100, 1);
            1: sink.set_ready(90, 2);
            2: sink.set_ready(70, 8);
            3: sink.set_ready(40, 2);
            default: sink.set_ready(97, 60);
          endcase
        if (random_percent(30)) begin
          knobs.starve_percent = random_percent(50) ? 0 : random_range(1, 20);
          knobs.starve_max = random_range(1, 8);
          knobs.row_starve_percent = random_percent(50) ? 0 : random_range(10, 80);
          knobs.row_starve_max = random_range(1, 40);
          knobs.block_starve_percent = random_percent(50) ? 0 : random_range(10, 60);
          knobs.block_starve_max = random_range(1, 10);
        end

        height = random_size();
        width = random_size();
        halos = fit_halos(4'(jobs), width);

        pick = random_range(0, 99);
        if (pick < 35) begin
          slot = known_slot(1);
          if (slot < 0)
            load_kernel(random_range(0, 6));
          else begin
            run_tile(KIND_DX, slot, height, width, halos);
            budget -= height * width * 16 / lane_count + 40;
          end
        end
        else if (pick < 65) begin
          slot = known_slot(0);
          if (slot < 0)
            clear_accumulator(random_range(0, 6));
          else begin
            run_tile(KIND_DW, slot, height, width, halos);
            budget -= ((height + 2) / 3) * ((width + 2) / 3) * 9 * 16 / lane_count + 40;
          end
        end
        else if (pick < 75)
          load_kernel(random_range(0, 6));
        else if (pick < 90) begin
          drain(random_range(0, 6), random_percent(50));
          budget -= 40;
        end
        else
          clear_accumulator(random_range(0, 6));
        jobs++;
        if (random_percent(10))
          wait_idle();
      end
      sink.set_ready(100, 1);
      knobs.no_stalls();
      /* verilator unroll_disable */
      for (int s = 0; s < 7; s++)
        if (accumulator_known[s])
          drain(s, 1);
      wait_idle();
      $display("random run: %0d jobs", jobs);
    endtask

    //--------------------------------------------------------------------------
    // Shared cases of the reference model


    task test_model_cases();
      int count;
      string names[$] = '{"dx_small", "dw_small", "specials", "map"};
      sum_t first, second;

      // Worked examples
      if (lane_dot({128'h0, 16'h3F80}, {128'h0, 16'h3F80}) != 32'h3F80_0000)
        fail("scoreboard: 1.0 times 1.0 is not 0x3F800000");
      first = sum_add(sum_unpack(32'h3F80_0000), sum_unpack(32'h3380_0000));
      second = sum_add(first, sum_unpack(32'h3380_0000));
      if (sum_round(first) != 32'h3F80_0000 || sum_round(second) != 32'h3F80_0001
          || sum_round(sum_add(sum_unpack(sum_round(first)), sum_unpack(32'h3380_0000))) != 32'h3F80_0000)
        fail("scoreboard: the chained tie example does not give 0x3F800001");

      // Lane dot products
      /* verilator unroll_disable */
      foreach (dot_lines[i])
        dot_lines[i] = '1;
      $readmemh("tests/cases/dot_cases.hex", dot_lines);
      count = 0;
      /* verilator unroll_disable */
      while (count < CASE_LINES && dot_lines[count] != '1) begin
        logic [8:0][15:0] a, b;
        logic [31:0] result;
        /* verilator unroll_disable */
        for (int i = 0; i < 9; i++) begin
          a[i] = dot_lines[count][319 - 16*i -: 16];
          b[i] = dot_lines[count][175 - 16*i -: 16];
        end
        result = lane_dot(a, b);
        if (result !== dot_lines[count][31:0])
          fail($sformatf("scoreboard and model differ on dot case %0d: 0x%08h, model 0x%08h",
                         count, result, dot_lines[count][31:0]));
        count++;
      end
      if (count == 0)
        fail("no dot cases read from tests/cases/dot_cases.hex");
      $display("dot cases: %0d agree", count);

      // Accumulator adds, rounded and chained
      /* verilator unroll_disable */
      foreach (acc_lines[i])
        acc_lines[i] = '1;
      $readmemh("tests/cases/acc_cases.hex", acc_lines);
      count = 0;
      /* verilator unroll_disable */
      while (count < CASE_LINES && acc_lines[count] != '1) begin
        logic [31:0] bank, y1, y2;
        bank = acc_lines[count][159:128];
        y1 = acc_lines[count][127:96];
        y2 = acc_lines[count][95:64];
        first = sum_add(sum_unpack(bank), sum_unpack(y1));
        second = sum_add(first, sum_unpack(y2));
        if (sum_round(first) !== acc_lines[count][63:32] || sum_round(second) !== acc_lines[count][31:0])
          fail($sformatf("scoreboard and model differ on accumulator case %0d: 0x%08h 0x%08h, model 0x%08h 0x%08h",
                         count, sum_round(first), sum_round(second), acc_lines[count][63:32], acc_lines[count][31:0]));
        count++;
      end
      if (count == 0)
        fail("no accumulator cases read from tests/cases/acc_cases.hex");
      $display("accumulator cases: %0d agree", count);

      // Job streams on the design
      /* verilator unroll_disable */
      foreach (names[n])
        replay(names[n]);
    endtask

    task replay(input string name);
      int line, jobs;
      /* verilator unroll_disable */
      foreach (job_lines[i])
        job_lines[i] = '1;
      $readmemh({"tests/cases/jobs_", name, ".hex"}, job_lines);
      line = 0;
      jobs = 0;
      /* verilator unroll_disable */
      while (line < JOB_LINES - 3 && job_lines[line] != '1) begin
        logic [31:0] value;
        int inputs, outputs, job;
        beat_t beats[$];
        beat_t results[$];
        value = job_lines[line][31:0];

        inputs = int'(job_lines[line + 1]);
        outputs = int'(job_lines[line + 2]);
        line += 3;
        beats = {};
        results = {};
        /* verilator unroll_disable */
        repeat (inputs) begin
          beats.push_back(job_lines[line]);
          line++;
        end
        /* verilator unroll_disable */
        repeat (outputs) begin
          results.push_back(job_lines[line]);
          line++;
        end
        if (outputs != output_beats(value))
          fail($sformatf("jobs_%s job %0d: %0d output beats for %s", name, jobs, outputs, describe(value)));
        submit(value, beats, 1, job, TLAST_RIGHT, 0, 0, 1, results);
        jobs++;
      end
      wait_idle();

      if (jobs == 0)
        fail($sformatf("no jobs read from tests/cases/jobs_%s.hex", name));
      $display("jobs_%s: %0d jobs replayed", name, jobs);
    endtask

    //--------------------------------------------------------------------------
    // Two-lane smoke run

    task test_lanes2();
      load_kernel(0);
      load_kernel(3);
      run_tile(KIND_DX, 0, 5, 7, 4'b1111);
      run_tile(KIND_DX, 3, 2, 3);
      run_tile(KIND_DX, 0, 1, 32);
      clear_accumulator(1);
      run_tile(KIND_DW, 1, 7, 8, 4'b0110);
      run_tile(KIND_DW, 1, 4, 2);
      run_tile(KIND_DW, 1, 3, 28, 4'b1001);
      drain(1, 1);
      drain(1, 0);
      wait_idle();
    endtask

    //--------------------------------------------------------------------------
    // Run

    task finish_run();
      logic [31:0] data;
      wait_idle();
      apb_read(REG_ERROR, data);
      if ((data & ~knobs.errors_allowed) != 0)
        fail($sformatf("ERROR reads 0x%08h at the end, only 0x%08h was caused", data, knobs.errors_allowed));
      apb_read(REG_IRQ_ENABLE, data);
      if (data == 0 && bus.irq !== 1'b0)
        fail("irq is set with no interrupt enabled");
      if (bus.scan_out !== 16'h0000)
        fail($sformatf("scan_out is %h in functional mode", bus.scan_out));
      $display("%0d jobs, %0d input beats, %0d output beats, %0d core cycles", job_count, source.accepted,
               sink.beats, bus.core_cycle);
      if (failures == 0)
        $display("BENCH PASS");
      $finish;
    endtask

    //--------------------------------------------------------------------------
    // Run

    task run();
      int watchdog_us;
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("failures=%d", failure_limit))
        failure_limit = 1;
      if (!$value$plusargs("watchdog_us=%d", watchdog_us))
        watchdog_us = 1000;
      debug = $test$plusargs("debug");
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.909;

      random_seed(seed);
      sink.random_state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
      $display("test %s, seed %0d, core clock %0.3f ns", test, seed, period_ns);

      fork
        watch_core_reset();
        watch_idle_ready();
        watch_apb();
        apb.run();
        source.run();
        sink.run();
        watchdog(watchdog_us);
      join_none

      power_up(test == "reset");
      read_id();
      wait_idle();
      case (test)
        "workload": test_workload();
        "forwarding": test_forwarding();
        "dw_shapes": test_dw_shapes();
        "specials": test_specials();
        "halo_map": test_halo_map();
        "reset": test_reset();
        "backpressure": test_backpressure();
        "small_tiles": test_small_tiles();
        "errors": test_errors();
        "random": test_random();
        "model_cases": test_model_cases();
        "lanes2": test_lanes2();
        default: fail($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask

  endclass

endpackage
