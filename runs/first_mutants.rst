First mutant runs
=================

Once the testbench passed in sign-off, the sign-off mutant check ran on the
RTL (30 mutants over all modules and 20 in control logic, drawn by the
command). Both bars passed on the first run, with three control survivors::

  survivor 92 (control): rtl/dwb_accumulator.sv:58: '~reset_n' stuck at 1,
    in the logic of g_accumulator[0].u_accumulator.u_a1_clock_gate.enable
  survivor 95 (control): rtl/dwb_sequencer.sv:593: 'assign fetch_next_ok = ...'
    stuck at 0, in the logic of u_sequencer.fetch_next_ok
  survivor 105 (control): rtl/dwb_apb_regs.sv:147: ... inverted in '~reset_n',
    in the logic of u_apb_regs.u_prdata_clock_gate.enable

Survivor 95 turns off the fetch of the next dW tile's first block during the
current tile's last block. Every result stays right and the tile period grows
by nine cycles (4,365 instead of 4,356), still under the 4,400 goal, so no
run failed. The specification says that tile changes cost no cycle, so the
workload run now fails when the dW period differs from the tile's issue
cycles. Run by hand on a copy of the RTL with the mutation, it fails::

  FIGURE dw_tile_cycles 4365
  BENCH FAIL dW tile period 4365 differs from the 4356 issue cycles of a 32x32 tile

The second run (in CI, on commit ``0733ec2``) caught it, and two survivors
remain. Both hold a clock gate open (the accumulator's A1 registers, and the
APB read-data register outside reset). The registers behind them only take
values that nothing reads before the next real load, so the mutants change
power and no port. They stay listed as survivors; the design and the draw
are unchanged.

======================== ============== ==============
figure                   first run      second run
======================== ============== ==============
control survivors        3              2
check time               230 s (-j 6)   161 s
======================== ============== ==============
