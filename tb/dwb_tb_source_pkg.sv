// Input stream driver
package dwb_tb_source_pkg;
  import dwb_tb_pkg::*;

  // Loops carry a pragma that keeps one simulator from unrolling them,
  // since the unrolled scoreboard and test programs exhausted its memory.

  class dwb_tb_source;

    typedef struct packed {
      beat_t data;
      logic last;
      int gap;
      int job;
    } entry_t;

    virtual dwb_tb_if bus;
    entry_t queue [$];
    bit started = 0;
    bit offer = 0;
    int gap_left = 0;
    bit random_mode = 0;
    // Set while a doorbell of a job with input is being answered; kept here
    // rather than in the test programs for the reason given with the knobs
    bit doorbell_pending = 0;

    longint accepted = 0;

    longint job_first_cycle [JOB_LIMIT];
    longint job_last_cycle [JOB_LIMIT];
    int job_accepted [JOB_LIMIT];

    function new(virtual dwb_tb_if bus);
      this.bus = bus;
      /* verilator unroll_disable */
      for (int j = 0; j < JOB_LIMIT; j++) begin
        job_accepted[j] = 0;
        job_first_cycle[j] = -1;
        job_last_cycle[j] = -1;
      end
    endfunction

    function void push(beat_t data, bit last, int gap, int job);
      entry_t entry;
      entry.data = data;
      entry.last = last;
      entry.gap = gap;
      entry.job = job;
      queue.push_back(entry);
    endfunction

    // Beats of jobs lost in a core reset go away, and tvalid falls at once
    function void flush();
      queue = {};
      started = 0;
      offer = 0;
      bus.request_s_axis_tvalid = 0;
      -> pins_changed;
    endfunction

    // Offer the head now rather than at the next edge
    function void offer_now();
      if (queue.size() > 0) begin
        started = 1;
        offer = 1;
        gap_left = 0;
        bus.request_s_axis_tvalid = 1;
        bus.request_s_axis_tdata = queue[0].data;
        bus.request_s_axis_tlast = queue[0].last;
        -> pins_changed;
      end
    endfunction

    function bit idle();
      return queue.size() == 0;
    endfunction

    // The handshake is sampled on the rising edge and the next beat driven
    // on the falling edge, so no input changes at an edge the design samples.
    task run();
      bus.request_s_axis_tdata = '0;
      bus.request_s_axis_tvalid = 0;
      bus.request_s_axis_tlast = 0;
      -> pins_changed;
      forever begin
        @(posedge bus.clk);

        // Handshake
        if (!random_mode && bus.s_axis_tvalid && bus.s_axis_tready && queue.size() > 0) begin
          int job;
          job = queue[0].job;
          if (job >= 0 && job < JOB_LIMIT) begin
            if (job_accepted[job] == 0)
              job_first_cycle[job] = bus.core_cycle;
            job_accepted[job]++;
            job_last_cycle[job] = bus.core_cycle;
          end
          accepted++;
          void'(queue.pop_front());
          started = 0;
        end

        // Stall before the next beat
        offer = 0;
        if (queue.size() > 0) begin
          if (!started) begin
            started = 1;
            gap_left = queue[0].gap;
          end
          if (gap_left > 0)
            gap_left--;
          else
            offer = 1;
        end

        @(negedge bus.clk);
        if (random_mode) begin
          bus.request_s_axis_tvalid = 1'($urandom);
          bus.request_s_axis_tlast = 1'($urandom);
          bus.request_s_axis_tdata = {8{$urandom}};
        end
        else if (offer && queue.size() > 0) begin
          bus.request_s_axis_tvalid = 1;
          bus.request_s_axis_tdata = queue[0].data;
          bus.request_s_axis_tlast = queue[0].last;
        end
        else begin
          bus.request_s_axis_tvalid = 0;
          bus.request_s_axis_tdata = {8{$urandom}};
          bus.request_s_axis_tlast = 1'($urandom);
        end
        -> pins_changed;
      end
    endtask



  endclass

endpackage
