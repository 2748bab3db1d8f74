=======================
Leven-DWB design review
=======================

Before design work the architecture was reviewed, each fault with a
concrete case worked step by step. Rows 1 to 10 are those faults, rows 11
to 14 were found while the design was detailed, and rows 15 to 17 in a
review of the signed-off block. Rows 18 to 28 come from a review of release
1.1's change (the ``STALLS`` register and its ECO), made on its
specification and ECO plan before the patch was written. Rows 29 to 42 come
from a review of release 1.2's change (the long-stall bit and its
metal-only ECO), made on its specification, the ECO plan with its first
gate map, and the first run of the ECO stage. Rows 43 and 44 are own checks
that failed in release 1.2's first release run. Rows 45 to 52 come from a
review of release 1.3's ECO plan (commit ``09b4706``), made on the plan,
release 1.1's layout and sign-off reports and a trial patch, before the
first run of the ``eco-1.3`` stage. Rows 53 to 60 were found while release
1.3 was built, rows 61 and 62 in the signed-off release 1.3, and row 63 in
the specification's dX tile period. The design described in Leven-DWB
specification carries every fix. The status column gives the state after
the whole sign-off run on route-6 for rows 1 to 17, after release 1.1's
release run for rows 18 to 28, after release 1.2's release run for rows 29
to 44, after release 1.3's release run for rows 45 to 60, after its second
release run for rows 61 and 62 (see the run table), and after the dX period
run for row 63: a run named there passed, and an open row says what is
left.

.. list-table::
   :header-rows: 1
   :widths: 4 30 14 30 16 6

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - At a dW block boundary tap 7 is updated in cycles n and n+3. The
       second update skipped its bank read because the first was still in
       flight, and by its add in n+5 the first had been written and was no
       longer forwarded, so it was lost. One input bubble does the same at
       distance 4.
     - wrong results
     - The bank read is always issued. A write to the same word and half
       that lands during A0 or A1 replaces the read data. S is the operand
       only when the bank's previous valid update had the same address.
     - forwarding run and the workload run's count of each distance; the
       accumulator unit bench (``tb/unit``) for bubbles inside a run, which
       the ports cannot force
     - runs pass; the unit bench covers distances 1 to 8 with bubbles and
       with other updates between
   * - 2
     - Chaining compared word addresses only. With W = 28 a run ends on tap 0
       of channel l and the next group starts on tap 0 of channel l+4, the
       other half of that word, which then chained from channel l's sum.
       W = 32 never shows it.
     - wrong results
     - An address is a word and a half. The halves never chain into each
       other.
     - dw_shapes run (W of 28, 4 and 10, every group change)
     - run passes
   * - 3
     - The carry-propagate add was 40 bits wide. Nine products of BF16
       0x3FFF x 0x3FFF at one exponent sum to about 1.12 x 2^39 and wrapped
       to a negative value.
     - wrong results
     - The tree, the adder and the leading-zero count are 41 bits wide.
     - specials run (all-0x3FFF and all-0x3FF8 windows of both signs, both
       modes)
     - run passes
   * - 4
     - Every tile edge was padded with zeros. A 64x64 map cut into four
       tiles lost dY[32][x] from dX[31][x] and every dW term across a tile
       edge.
     - wrong results on maps above 32x32
     - Each edge of a job is padding or a halo. Halo rows and columns come in
       the input stream, at most 32 pixels to a row.
     - halo_map run (40x40 map in halo tiles, both modes, against the model
       of the whole map)
     - run passes
   * - 5
     - Ports took transfers during reset. ``s_axis_tready`` was still 1 at
       the first edge of a core reset, a doorbell could complete in the
       cycles before the APB side saw the core reset, and a clock-gated
       register (the accumulator's chaining state) kept a random value
       through reset.
     - wrong results, breaks the reset rules
     - ``s_axis_tready`` is gated by the synchronized core reset. A doorbell
       completes only on the core's answer, with pslverr if the core is or
       goes into reset. Gate enables include the reset, and the chaining
       state is cleared by reset, drain and clear.
     - reset run, and gate-level simulation in sign-off from random and
       all-ones starts
     - reset run and gate-level simulation pass
   * - 6
     - Used as an output queue, the two single-port result banks had two
       accesses a cycle for four needed, so each one-cycle stall of
       ``m_axis_tready`` cost about 28 cycles (eleven stalls miss 4,400),
       and drain beats in flight had no place to go.
     - misses throughput, loses drain beats
     - A dX row runs in two halves. The banks take the first half at two
       words a cycle and return it during the second, so results leave at a
       beat a cycle. A 16-beat register FIFO takes results and drain beats
       in flight, and issue runs on its credits.
     - workload run (figures), and backpressure run (random stalls in dX and in
       a clearing drain)
     - both runs pass
   * - 7
     - Issue did not wait for the kernels. A dX tile with W = 4 issued group
       1 before its kernel words had been read from the single-port kernel
       bank.
     - wrong results
     - The lanes hold all 16 channels' kernels of the tile, and issue waits
       until they are loaded.
     - small_tiles run (W of 1 to 4, slot change between back-to-back tiles)
     - run passes
   * - 8
     - With the macro columns flush with the west edge, about 12 um of edge
       was left for 259 pins that need about 25 um at two M4 tracks each.
     - floorplan does not close
     - A west strip at least 14 um wide holds the port logic, and the pins
       spread over the whole edge on M4 and M6.
     - floorplan check script in CI (pin sides and layers), and the picture
       of the first placement
     - check passes on place-1
   * - 9
     - Four accumulator banks stacked at the lanes' pitch take 134.4 of
       141 um, which leaves no room for the sequencer, the APB side and the
       crossings.
     - floorplan does not close
     - The banks stand two by two, and a south band at least 18 um high
       holds the control logic.
     - first placement (utilization and congestion of the south band)
     - routed with no overflow (route-2)
   * - 10
     - Static IR drop was fed along every M9 strap, which reads a fraction
       of a percent and proves little, and the macros' estimated power was
       added on top of their Liberty power, counting it twice.
     - misleading IR figure, power overstated
     - The grid is fed at points spaced like the NPU top's bumps, and the
       macro power adds only what the Liberty power falls short of 3 mW
       (256x64) and 2 mW (128x64).
     - sign-off power and IR run, with feed points and macro power in its
       run record (``runs/first_ir.rst``)
     - passes on route-6 at the worst bump phase: 2.77% on VDD, 1.40% on
       VSS (row 15)
   * - 11
     - The block's LEF would have obstructed the M7 tracks reserved for the
       NPU top, so the top could not route its buses over the block.
     - top cannot route
     - The reserved tracks are blocked only while the block routes. The LEF
       leaves them open and obstructs the rest of M7.
     - ``scripts/check_lef.py`` on the LEF that ``make views`` writes, and
       its tests on doctored LEFs
     - passes on route-6: 19 open bands, 1,195 of 3,611 tracks
   * - 12
     - With an asynchronously asserted reset ``s_axis_tready`` fell between
       clock edges into the running scratchpad, where some flops could see
       the fall and others not.
     - corrupts the scratchpad's state
     - The reset synchronizer synchronizes assertion as well, so ready falls
       on a clock edge.
     - reset run, and the crossing check in sign-off
     - reset run and crossing check pass
   * - 13
     - A doorbell to a full queue held the APB bus until an entry freed. If
       software must still start the stream of a queued job, no entry ever
       frees.
     - deadlock
     - The doorbell is answered at once, refused with pslverr when the queue
       is full.
     - errors run
     - run passes
   * - 14
     - Fed under bumps 100 um apart, the M8 and M9 straps of 1.6 um every
       12.288 um (13% of each layer for each net) dropped 9.3% on ``VDD``
       and 7.5% on ``VSS``, against 3%.
     - IR limit missed
     - Pairs of narrow straps (now 0.496 um every 1.072 um, 46% of each
       layer for each net), the densest that the LEF's spacing table
       allows. Each bump is taken to land on the straps under a 20 um pad.
     - sign-off IR check in the whole run (``runs/first_ir.rst``)
     - passes on route-6 (see rows 10 and 15)
   * - 15
     - The IR analysis fed ``VDD`` at three bumps in one row, the phase at
       which the 100 um bump grid is centred on the die. At phase (0.25,
       0.875) of the pitch only two ``VDD`` bumps land on the block, and
       the route-5 grid dropped 4.07% (``VSS`` 3.83% at the same geometry).
     - IR limit missed at other placements
     - M5 and M6 straps every 2.16 um (M5 0.216 um wide), M8 and M9 straps
       0.496 um wide and 0.04 um apart (46% of each layer for each net).
       Sign-off feeds the block at the worst phase found.
     - sign-off IR check at 18 phases (``runs/bump_phases.rst``) and in the
       whole run
     - passes at all 18 phases on route-6, worst 2.77%
   * - 16
     - The shift-mode hand-off SDC sourced the sign-off command's helper by
       its installation path, so it could not be read on another machine.
     - hand-off unusable
     - Both hand-off SDCs are written as plain SDC from the routed design.
     - the views build reads each in a fresh timing session with the
       hand-off netlist alone, and its self-test fails on a sourced file
     - passes on route-6
   * - 17
     - The macros' clock pins come up to 43.3 ps after the registers' mean
       at SS, with no stated reason or limit.
     - timing risk on macro reads
     - Kept: every macro path meets at both corners, and the register-file
       read into A1, the one check that it tightens, keeps more than the
       block's worst path. The specification's clocking section gives the
       paths, and the tree is held to port registers within 20 ps and macro
       clock pins from 20 ps before to 60 ps after the mean.
     - ``clocks.rpt`` and ``scripts/check_layout.py`` at every stage
     - passes on route-6
   * - 18
     - The specified span ended when the job was done. A dX tile or drain
       frees its queue entry two edges after its last beat (``last_sent``
       and ``finished`` are both registered), and the cycle counter runs
       to that edge. With ``m_axis_tready`` low across a dX-to-dX
       boundary the two definitions split the waits differently, and
       ``LAST_CYCLES`` differed by 2.
     - wrong result (specification against the frozen RTL)
     - The span is specified by the freeing of the queue entry, with the
       lag of two edges after the last beat for a dX tile or drain. The
       RTL already worked so.
     - bench: exact ``STALLS`` for jobs behind a dX tile or drain with
       back-pressure at the boundary
     - passes in rel-1.1
   * - 19
     - ``head_input_owed`` compared against the younger entry's beat
       count for one cycle after each pop, when the freed entry is still
       marked as counted. Two kernel loads back to back, the second owing
       4 beats, lost the second's first input wait.
     - wrong result
     - The younger entry's count is used only while that entry is valid.
     - bench: back-to-back loads with source gaps at the boundary
     - passes in rel-1.1
   * - 20
     - What a core reset does to a status transfer in flight was not
       specified. A transfer whose request was raised can be taken after
       the core reset began, or lost.
     - untestable
     - Specified as free between taken and lost, and collected but unsent
       jobs as lost.
     - bench: reset run, core reset in each cycle of a status transfer
     - passes in rel-1.1
   * - 21
     - The copied cones joined input ports ahead of their port buffers
       (``s_axis_tvalid``, ``m_axis_tready``, ``apb_paddr``), which the
       electrical check refuses, and the copied APB read logic loses
       release 1.0's hold buffers.
     - sign-off failure
     - A copied input joins the net after the port buffer. Hold and setup
       of the new logic are repaired on the extracted first route, with
       every start cell and net kept.
     - the ECO stage's reports; sign-off electrical and timing checks
     - passes in rel-1.1
   * - 22
     - The plan's limit of four new sinks per clock leaf cannot be met on
       the gated clocks, whose leaves have room for 4 to 24 of the 32 new
       flops each.
     - ECO blocked
     - Groups of up to 16 new flops take a copy of the nearest leaf buffer
       of an ungated net. A group whose leaf hangs on a clock gate joins
       it within the fanout limit of 32, or takes a copy of the smallest
       tree buffer on the gate's output. Copied clock gates were tried and
       dropped, since the equivalence proof found no partner for them.
     - ECO stage log, ``clocks.rpt``, sign-off electrical and equivalence
       checks
     - passes in rel-1.1
   * - 23
     - ``input_idle`` and ``output_held`` are port registers under the 20
       ps skew rule, but a nearest-leaf clock and a placement at the mean
       of their pins would pull ``output_held`` far from the east edge.
     - timing risk
     - A new flop whose data comes from a port is placed at the gate that
       feeds it, beside the port logic, and takes a leaf copy there.
     - ``scripts/check_layout.py`` on the ECO stage
     - passes in rel-1.1
   * - 24
     - Spare flops are off the chains, and the scan check requires every
       flop on a chain.
     - own check failure
     - The scan check takes the names of the flops allowed off the
       chains, and only the spare flops are named.
     - ``make scan-shift`` on the release 1.1 netlist
     - passes in rel-1.1
   * - 25
     - One tie cell per island drove 33 spare inputs against a fanout
       limit of 32, and the kit has no two-input mux.
     - sign-off failure
     - Two tie cells per island, 17 loads each. An AO22 with an inverter
       on its select stands in for the mux.
     - ``scripts/check_spares.py``
     - passes in rel-1.1
   * - 26
     - Eight of the fifteen island points fall on macros or their halos,
       and the distance figure did not say how it is measured.
     - documentation
     - The plan gives the straight-line distance after legalization,
       about 36 um, which the spare check measures.
     - ``scripts/check_spares.py``
     - passes in rel-1.1
   * - 27
     - A bench that sees only the ports cannot place the span's edges of
       a job behind a kernel load, dW tile or clear, whose end is
       internal.
     - partly untestable
     - The bench checks ``STALLS`` exactly where the ports fix the span
       (a job queued alone, a job behind a dX tile or drain, saturation)
       and by bounds elsewhere, and runs every job kind in the exact
       cases.
     - bench runs backpressure, random, errors and model_cases
     - passes in rel-1.1
   * - 28
     - The plan let a new flop join a chain right after a synchronizer's
       first stage, and most new core flops would land on one chain.
     - documentation
     - Synchronizer flops are passed over, and a new core flop goes to
       the shortest chain among the flops near it.
     - ECO stage's chain record (``scan_chains.txt``) and ``make
       scan-shift``
     - passes in rel-1.1
   * - 29
     - The first gate map put gates in the nearest island with a cell of
       their kind, so the logic zig-zagged between islands 0_0, 1_0 and
       0_1 on drive-1 cells; 99 pins broke the 200 ps slew limit at SS,
       up to 437 ps.
     - electrical limit
     - The map script chooses spare cells by estimated slew and wire, the
       stall bits nearest island 1_0 are joined there and sent on through
       a spare buffer, stronger existing nets are tapped, and the new
       wires run on M4 to M7. The islands near the APB corner still hold
       too few cells for the change, so nets between islands remain.
     - sign-off electrical check
     - open: 74 pins over at SS, worst 330 ps, listed in
       ``signoff/pending``
   * - 30
     - The layout's own timing sees the APB reset through the reset
       synchronizer's test bypass and times it against the reset's 909 ps
       bound; the first map missed that by 192 ps at ``irq``.
     - timing (layout constraints)
     - Sign-off holds ``test_mode`` at 0 in the functional mode, where the
       bypass is off, and bounds the reset at 10 ns in shift mode; the
       plan says that the layout's figure is its own.
     - sign-off slack in both modes
     - passes in rel-1.2
   * - 31
     - Of the three scan links planned for hold buffers, only the one into
       ``status_cycles[13]`` is timed below +6.8 ps at FF; the other two
       used island 0_0's buffers, and one came from 69 um away and broke
       the slew limit itself.
     - timing
     - Only the link into ``status_cycles[13]`` gets a spare buffer.
     - sign-off slack and the goal on ``hold_slack_ns``
     - passes in rel-1.2
   * - 32
     - New wires change the coupling of untouched neighbours, about 530
       nets in the first run, clock nets among them, and the +6.8 ps hold
       goal had only 0.02 ps to spare on two line-buffer address inputs.
     - timing risk
     - Judged on the extracted layout by sign-off, every corner and mode.
     - sign-off slack and goals
     - passes in rel-1.2
   * - 33
     - A map that failed its check left its Tcl file behind, and the next
       make took it as up to date.
     - build
     - The script writes the Tcl file only after every check, and the
       Makefile deletes the target of any failed recipe.
     - ``make eco-1.2-map``
     - done
   * - 34
     - The splice of the first runs could carry faults that the scratch
       route did not show (a loop, end-of-line spacing), the router's own
       check commands stood in a flow script, and the plan promised an
       antenna cure that the kit cannot judge.
     - risk, portability
     - The last session checks the spliced layout for opens and rule
       faults and stops on any; the router's own checks moved to
       ``tools/``; antenna is not applicable in the kit and the plan no
       longer names it.
     - ECO stage's last session
     - passes in rel-1.2
   * - 35
     - The database rebuilt from the spliced DEF lost ``dont_touch`` on
       the 285 spare cells.
     - risk
     - The last session sets it again on every spare cell.
     - ECO stage
     - done
   * - 36
     - There was no sign-off target for release 1.2, and release 1.1's
       spare and scan checks would fail by design once spares are wired.
     - untestable
     - ``make signoff-1.2``; the spare check takes the list of used spares
       and the scan check allows exactly the 28 unused spare flops off the
       chains.
     - ``make signoff-1.2``
     - passes in rel-1.2
   * - 37
     - The random addresses of the map script never took some single-bit
       neighbours of the register addresses, so a decode that ignores one
       address bit could pass as a tap.
     - risk
     - A quarter of the patterns take a register address with one bit
       flipped; the chosen taps are unchanged.
     - the map script's endpoint comparison; sign-off equiv
     - passes in rel-1.2
   * - 38
     - The Ordering table left a read during a change free, while the new
       section made it exact, and "the first edge with ``apb_psel`` high"
       is wrong for back-to-back transfers.
     - documentation
     - One rule under Registers: a read returns the register as it was at
       the edge that ends its setup phase.
     - bench run errors (reads at and after the loading edge)
     - passes in rel-1.2
   * - 39
     - The example of 4,100 and 4,095 held edges lacked the conditions
       that make the counts exact.
     - documentation
     - The example names a job queued alone, its source always valid, and
       edges at which ``m_axis_tvalid`` is 1.
     - bench run errors (4,095 and 4,096 on each field)
     - passes in rel-1.2
   * - 40
     - A status transfer taken just before an APB reset is taken again
       after it, which the closing sentence of Resets forbade.
     - documentation
     - The sentence now concerns doorbells, and the second report is
       stated.
     - bench run reset: a long-stall report is loaded half a ``pclk``
       cycle before an APB reset while the core clock runs at 5 MHz, so
       that the core still holds its request; after the reset
       ``IRQ_STATUS`` reads 0, then 0x5 with ``STALLS`` 0x10040000 once
       the report is taken again, and ``irq`` follows bit 2 and its
       enable. A copy of the RTL that sets bit 2 only when ``JOBS_DONE``
       is not 0 fails it and passes the rest of the bench
     - passes in rel-1.2b
   * - 41
     - ``runs/signoff.csv`` gave release 1.1 a hold of 6.81 ps from a
       layout before the last repair.
     - documentation
     - Release 1.1's rows renewed by a whole sign-off run with
       ``--record``.
     - sign-off record check of ``dwb_1_1``
     - done
   * - 42
     - The stage's clock report printed no arrival for core-domain flops.
     - report
     - Each flop is reported on its own clock.
     - ECO stage report ``patch_clock.rpt``
     - done
   * - 43
     - Two nets that the ECO extends ran beside core clock trunks on M6
       and added 1.0 to 1.5 fF to them, so a group of west input
       registers saw the clock 2.5 ps later and lay 20.2 ps from the
       mean, over the layout check's 20 ps.
     - layout
     - The ECO routing widens each fixed clock wire on M4 and above by a
       track on each side, so no new wire runs beside one.
     - layout check of the ECO stage (18.4 ps)
     - passes in rel-1.2b
   * - 44
     - The SS model asked 21.2 ps more hold at ``apb_paddr[2]`` and
       ``[3]`` than the flat block, over the model check's 20 ps, since
       the model writer's timer took two inputs of an AO332x1 on one net
       as switching together.
     - views
     - Release 1.2's views are written with each gate input timed on its
       own.
     - views model check at SS, TT and FF (worst 4.0 ps), views
       self-test
     - passes in rel-1.2b
   * - 45
     - Once the fill is out, no row gap near the APB registers is as wide
       as a scan flop, so the new flops and the island's flops land 13 to
       20 um away. A new bit on the clock leaf of its bit 1 would stretch
       that leaf from about 10 to 65 um, and a scan link after
       ``decided`` would gain a 37 um branch (about 200 ps at SS).
     - layout
     - Each new flop takes the ungated ``pclk`` leaf and the scan
       neighbour nearest to its legal place.
     - stage reports ``new_clocks.rpt`` and ``new_scan.rpt``; sign-off
       electrical
     - passes in the first release run (``0dbf903``): electrical 19 of 19
   * - 46
     - The island check measured only the new branch of a net that exists
       already. The inverted stall bit 28 spans 36.9 um whole at (36, 8)
       um, an estimated 197 to 211 ps at SS.
     - plan
     - Existing nets are measured whole, each map gate takes a cell of
       its kind in the placed island, and the island moves to (42, 8) um
       (31.5 um longest on paper).
     - ``make island-fit-1.3`` on the placed island
     - passes on the working build: 35.1 um longest
   * - 47
     - The trial patch hung three new inverters (4.7 fF) on the APB
       reset's bypass net, which a start cell drives 90 um and which has
       the block's largest slew at TT and FF: an estimated 195 ps at SS.
     - layout
     - New inverters or buffers on one input are merged, and the stage
       reports the worst slew of every existing net that gains a pin.
       Release 1.3's own patch has one inverter and one buffer there.
     - stage report ``gained_slew_ss.rpt``; sign-off electrical
     - passes in the first release run: electrical 19 of 19
   * - 48
     - ``apb_psel`` and ``apb_pwdata[2:0]`` pass a hold buffer and then an
       input buffer, and the patch joined the net between the two, so the
       new port paths skipped the input buffer.
     - layout
     - A port's new loads follow the chain of single-load buffers to its
       end.
     - stage report ``gained_loads.rpt`` (new loads on the input
       buffers' nets); sign-off slack and port budgets
     - done: the new loads of ``apb_pwdata[2:0]`` and ``apb_psel`` sit after the input buffers
   * - 49
     - The spare check counted an island's cells by name alone, so four
       ``BUFx2`` passed for two ``BUFx2`` and two ``BUFx4``, and every tie
       was held to 17 loads.
     - check
     - An island off the grid is given master by master, with its own tie
       limit (16).
     - spare check; it fails on a wrong master and on a tie limit of 15
     - done
   * - 50
     - The scan links into ``collect_cycles[12]`` and ``[13]``, at +7.0
       and +7.1 ps of hold at FF, sit 4 to 5 um from the new hold buffer,
       on a clock leaf whose wires below M4 have no free track.
     - timing
     - Both links get a hold buffer too, and the stage reports every path
       within 0.5 ps of +6.8 ps at FF.
     - stage report ``hold_near_ff.rpt``; sign-off goal ``hold_slack_ns``
     - passes in the first release run: +6.82 ps
   * - 51
     - The interface still gave ``ID`` as 0x44570304.
     - documentation
     - The ``ID`` row gives 0x44570404 and says which versions have bit 2.
     - bench ID checks (0x44570404)
     - passes in the first release run: bench 16 of 16
   * - 52
     - The plan put every APB register under 8 um north; three lie up to
       19 um north.
     - documentation
     - Corrected.
     - none needed
     - done
   * - 53
     - New cells in gaps under held M2 wires left 73 routing faults: the
       scan flops' M2 pins shorted with wires above them, and pin access
       beside held wires broke end-of-line rules.
     - layout
     - New cells take only gaps with at most two M2 wires above them, and
       flops only gaps with none (``scripts/eco_sites.py``).
     - stage route check (opens and rule faults), sign-off routing and DRC
     - passes in the release run of ``5aa22d9``: routing, lvs and drc
   * - 54
     - With a random start, the reset run stopped on RTL assertions at
       0.454 or 1.363 ns for 8 of 12 seeds. The synchronized reset read
       by each disable clause starts random, and Verilator runs the
       bench's initial blocks before it settles continuous assignments,
       so holding assertions until the synchronized resets read 0 still
       let seeds 3 and 7 through.
     - testbench
     - Release 1.3's bench holds every assertion off until each reset
       input has been low at three edges of its clock, then turns all of
       them on for the rest of the run. It reads only ports.
     - reset run on seeds 1 to 12 (12 pass); a forced bank conflict at
       300 ns and a forced result fault at 40 ns each stop the run
     - done
   * - 55
     - The first version of that bench read the synchronized resets inside
       the design, which sign-off's design check refuses.
     - testbench
     - The bench waits on the reset inputs and clocks alone.
     - sign-off design check
     - passes in the first release run: design 14 of 14
   * - 56
     - The repair rounds read a database back from a DEF, which has lost
       the supply rules, so the fill and buffers that they placed had
       their supply pins on no net (400,670 pins), which sign-off's grid
       check failed.
     - layout
     - The repair gives the supply rules again before it joins new cells
       to the rails, and the stage stops if any supply pin is on no net.
     - stage check; sign-off grid
     - passes in the release run of ``5aa22d9``: grid 7 of 7
   * - 57
     - New wires at single spacing on M2 and M3 beside a clock leaf of the
       status payload raised its capacitance from 13.7 to 15.9 fF, and 28
       clock pins rose over the 60 ps slew limit at TT (62.7 ps).
     - layout
     - Double spacing from M2 up brought the leaf to 60.8 ps (19 pins)
       but put 23 data pins over 200 ps at SS. The scratch routing now
       takes the free track beside every held clock wire on M3 to M7
       with keep-out wires (row 58).
     - sign-off clocks
     - passes in the release run of ``5aa22d9``: 58.7 ps
   * - 58
     - The double spacing of the changed nets on M4 and above did not keep
       the track beside clock wires free: the router kept it between
       changed nets only, and the first release run's layout had 273 runs
       over two tracks long next to clock wires on M4 to M7. The leaf of
       row 57 is one of release 1.1's ECO leaves, which are typed as
       signals, so the stage had not treated it as a clock at all.
     - layout
     - Keep-out wires of a pinless net take the free stretches of the
       tracks beside each held clock wire in the scratch session. A clock
       net is one typed as a clock or with a clock pin on it.
     - stage check ``flow/clock_clearance.tcl``, which fails on the first
       release run's layout (273 runs)
     - passes in the release run of ``5aa22d9``: 0 runs over two
       tracks
   * - 59
     - With the clock tracks closed, new nets ran beside untouched nets
       near the slew limit, and three of their pins reached 201.8 ps at SS
       in sign-off (``report_cycles[19]/SI``), where release 1.1 had about
       184 ps. Their drivers keep their sizes, so no repair can mend them.
     - timing
     - The first session lists the 17 nets over 170 ps at SS before the
       change, and the routing keeps their tracks free as well.
     - sign-off electrical
     - passes in the release run of ``5aa22d9``: 19 of 19, worst 196.3
       ps
   * - 60
     - On two nets whose slow pins are existing loads, each repair round
       put a new drive buffer in front of the last one, three in series.
     - layout
     - A drive buffer of an earlier round is no longer taken for a new
       load.
     - stage repair report ``repair.rpt``
     - fixed in ``5aa22d9``: the last two rounds add nothing
   * - 61
     - With ``clk`` at 25 MHz a core reset of its minimum length (4 pclk +
       4 clk, 200 ns) lasts five ``clk`` edges, fewer than the seven stages
       of a lane's dot product. The lane-step assertion in ``dwb`` then
       compared power-up tags of lanes 1 to 3, which have no reset, in
       stages without an operation, and the one in ``dwb_lane`` compared
       ``out_valid`` with ``$past(dot_valid, 7)`` from before the reset.
       Every result stayed correct.
     - false assertion failure at slow clocks
     - The tag is checked only where the lane's output is valid, and
       ``out_valid`` is compared with a record of ``dot_valid`` that the
       reset clears. No gate changes.
     - reset run: power-up and two core resets in traffic at 25 MHz, which
       fail on Verilator seeds 1 to 12 and a zero start before the mend
     - passes in the second release run: bench 16 of 16, and seeds 1 to
       12 from a random start
   * - 62
     - The Liberty model check allowed 20 ps where a model is pessimistic,
       widened for release 1.1's models (17.8 ps more hold at
       ``apb_paddr``) and kept for every later release, while the
       documents gave 8 ps. Nothing showed that the pessimistic bound can
       fail.
     - check weaker than stated
     - The check holds 8 ps on both sides again, and release 1.1's views
       keep the 20 ps that they were released with. The self-test adds an
       SS model with 14 ps more hold at ``s_axis_tvalid``.
     - ``views-selftest``, run by ``make signoff-1.3``
     - passes in the second release run: the shifted model fails at 13.64
       ps against 8 ps, release 1.3's models within 4.99 ps
   * - 63
     - The specification gave back-to-back dX tiles a period of about the
       issue count + 39 cycles at every width. The measured period is the
       issue count + 37 from 9 columns at four lanes (11 with a left halo)
       and from 4 at two lanes; narrower tiles wait for the read-ahead of
       each half row's first two columns, and a 32x1 tile at four lanes
       takes 858 cycles for 128 issue cycles.
     - specification false for narrow tiles
     - Leven-DWB specification, section Input-gradient tiles (dX), gives
       the read-ahead's 13-cycle half row, the widths from which the period
       is the issue count + 37, and the periods of narrower tiles; section
       Tile overlap and its table follow. No RTL changes.
     - dX period run, ``make dx-period``: five back-to-back tiles of each
       shape, every halo set, four and two lanes, release 1.0's and 1.3's
       RTL
     - run of ``9fb421d`` (``runs/dx_tile_period.rst``): all four runs
       pass, both RTLs give the same periods, and the specification's
       table is the run's summary
