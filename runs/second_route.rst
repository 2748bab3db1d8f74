Second routed layout
====================

Run route-2 is the flow of commit ``19f9a2e`` from RTL to the ECO stage, at
four threads for synthesis and placement and six for the rest. It answers
the three misses of route-1.

Shift-mode hold at the scan inputs. The layout read only the functional
SDC, where scan_en and test_mode are held at 0, so repair never saw the
scan input paths and sign-off found::

  fail hold/shift/SS: -0.022171 ns, scan_in[2] to
       u_stream_out.g_entry[14].stored_data[231]$_DFF_P_/SI

The layout stages now read ``constraints/dwb_flow.sdc``: the functional
constraints with scan_en and test_mode left free and the scan ports' minimum
budgets, so hold repair covers the scan paths too. The sign-off modes are
unchanged. Shift mode is reported at the end of each stage from the shift
SDC.

Router markers. The 32 markers at the register-file macros came from their
west edge standing half an M5 pitch off the track grid: the last via in
front of a macro then ended 1 nm from the M4 obstruction over it, against
24 nm of end-of-line spacing. The macros' west edge now sits on an M5 track.

Raw reset in the crossing check. Synthesis had merged the reset
synchronizers' test bypass into an OA222 with a consensus term, so holding
test_mode at 0 did not cut rst_n off the logic and the crossing check found
rst_n and presetn reaching 1,179 registers and clock-gate enables. The
bypass is now an inverter and an AO22 from the kit, kept by synthesis; the
crossing check then passed all 8 items on this layout.

========================================= ============== ==============
figure                                    route-1        route-2
========================================= ============== ==============
setup WNS / TNS at SS (func, extracted)   +17.0 / 0 ps   +23.2 / 0 ps
hold, worst of SS and FF (func)           +4.9 ps        +4.0 ps
shift hold at FF (flow's timing)          -26.3 ps       +3.8 ps
shift setup at SS                         not reported   +689.2 ps
router markers / overflow                 32 / 0         0 / 0
standard cells (no fill)                  118,941        114,722
utilization                               77%            76%
SLVT share                                5.7%           7.0%
forwarding loop at SS, worst bank         +54.5 ps       +56.9 ps
forwarding loop at FF, worst bank         not reported   +415.3 ps
core_clk insertion at SS, mean            354.2 ps       309.4 ps
port registers from the mean at SS        8.6 ps         10.6 ps
========================================= ============== ==============

The worst shift hold (+3.8 ps at FF) leaves little room: on route-1's
database the flow's timing read the scan_in[2] path about 4 ps more
optimistic than sign-off. The whole sign-off run on this layout is recorded
in the run table.
