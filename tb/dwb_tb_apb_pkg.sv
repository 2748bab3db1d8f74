// APB3 master of the testbench
package dwb_tb_apb_pkg;
  import dwb_tb_pkg::*;

  class dwb_tb_apb;

    localparam int HANG_CYCLES = 400;

    virtual dwb_tb_if bus;
    bit busy = 0;
    bit random_mode = 0;
    int access_cycles = 0;

    function new(virtual dwb_tb_if bus);
      this.bus = bus;
    endfunction

    function void go_idle();
      random_mode = 0;
      bus.request_apb_psel = 0;
      bus.request_apb_penable = 0;
      -> pins_changed;
    endfunction

    // Power-up noise
    task run();
      bus.request_apb_paddr = '0;
      bus.request_apb_psel = 0;
      bus.request_apb_penable = 0;
      bus.request_apb_pwrite = 0;
      bus.request_apb_pwdata = '0;
      -> pins_changed;
      forever begin
        @(negedge bus.pclk);
        if (random_mode) begin
          bus.request_apb_paddr = 12'($urandom);
          bus.request_apb_psel = 1'($urandom);
          bus.request_apb_penable = 1'($urandom);
          bus.request_apb_pwrite = 1'($urandom);
          bus.request_apb_pwdata = $urandom;
          -> pins_changed;
        end
      end
    endtask

    // One transfer. Signals change on the falling edge and pready is
    // sampled on the rising one. With immediate set the setup phase starts
    // at once, which puts an access into the first cycle after a reset. A
    // transfer that sees presetn low is aborted.
    task transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                  input bit immediate, output logic [31:0] read_data, output bit error,
                  output bit aborted);
      wait (!busy);
      busy = 1;
      read_data = '0;
      error = 0;
      aborted = 0;
      access_cycles = 0;

      // Setup
      if (immediate) begin
        bus.request_apb_paddr = address;
        bus.request_apb_pwrite = write;
        bus.request_apb_pwdata = write ? data : 32'($urandom);
        bus.request_apb_psel = 1;
        bus.request_apb_penable = 0;
        -> pins_changed;
      end
      else begin
        @(negedge bus.pclk);
        bus.request_apb_paddr = address;
        bus.request_apb_pwrite = write;
        bus.request_apb_pwdata = write ? data : 32'($urandom);
        bus.request_apb_psel = 1;
        bus.request_apb_penable = 0;
        -> pins_changed;
      end

      // Access
      @(posedge bus.pclk);
      if (!bus.presetn)
        aborted = 1;
      else begin
        @(negedge bus.pclk);
        bus.request_apb_penable = 1;
        -> pins_changed;
        forever begin
          @(posedge bus.pclk);
          access_cycles++;
          if (!bus.presetn) begin
            aborted = 1;
            break;
          end
          if (bus.apb_pready) begin
            read_data = bus.apb_prdata;
            error = bus.apb_pslverr;
            break;
          end
          if (access_cycles >= HANG_CYCLES) begin
            fail($sformatf("APB transfer to 0x%03h got no pready in %0d cycles", address, HANG_CYCLES));
            aborted = 1;
            break;
          end
        end
      end

      // Idle
      @(negedge bus.pclk);
      bus.request_apb_psel = 0;
      bus.request_apb_penable = 0;
      bus.request_apb_pwrite = 1'($urandom);
      bus.request_apb_paddr = 12'($urandom);
      bus.request_apb_pwdata = $urandom;
      -> pins_changed;
      busy = 0;

    endtask

  endclass

endpackage
