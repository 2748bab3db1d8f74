First synthesis and the lane count
==================================

Runs syn-1 and syn-2 synthesized the whole block at full size, all 15 macros
and the real 909 ps clock, with the project's synthesis script (registers
kept under their RTL names, instantiated clock gates kept, LVT, RVT and SLVT
cells, SLVT kept out of the flops).

========== ======== ========= ================ ================== =====
run        LANES    cells     registers        std-cell area um2  SLVT
========== ======== ========= ================ ================== =====
syn-1      4        80,777    25,808           13,175             7.8%
syn-2      4        81,669    26,211           13,362             9.1%
(scratch)  2        62,080    21,063           10,309             8.3%
========== ======== ========= ================ ================== =====

The specification plans about 85,000 cells. Four lanes come within 4% of
that and two lanes 27% under it, so ``LANES`` stays 4. The outline was sized
from syn-1's 13,175 um2 of standard cells plus 8,848 um2 of macros at 63%:
core 228.96 x 152.82 um. syn-2 is the RTL after the control units were
finished; it would start at 63.5% in the same outline.

In syn-1 the synthesis tool's layout estimate missed the clock by 59 ps on
the accumulator's forwarding loop::

  the latest path runs from g_accumulator[3].u_accumulator.u_prepare.operand_chain
  to g_accumulator[3].u_accumulator.u_add.sum_magnitude[27]

The loop was then shortened in the RTL: the exponent compare and the shift
amount moved to A1, and both outcomes of a carry out of the previous S are
prepared so that the carry only selects at the register. syn-2's estimate
met 909 ps with 3 ps to spare. The estimate has ideal clocks and wires by
fan-out, so it is only a guide to placement.

The two-lane figure comes from a scratch synthesis that is not kept; it is
given only for the choice of ``LANES``.
