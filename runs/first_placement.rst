First placement
===============

Run place-1 placed syn-2's netlist in the fixed outline after the floorplan,
power grid and scan flop swap (every flop replaced by its scan twin, scan
inputs tied low until the chains are stitched). Timing is at SS with an ideal
clock, 5% OCV, 10% on the typical-only SRAM views and 27 ps of uncertainty.

============================== ==================
figure                         place-1
============================== ==================
setup WNS / TNS at SS          -4.5 / -32.7 ps
utilization after placement    72% (63.5% at start)
standard cells                 98,993 (6,645 taps)
Vt share of instances          RVT 87.1%, LVT 8.0%, SLVT 4.9%
run time                       14 s, 1.4 GB
============================== ==================

All twenty worst endpoints are in lane 2's round stage (L10), from the
exponent registered in L9 through the exponent increment and the overflow
test to the result mux::

  Startpoint: g_lane[2].u_lane.u_dot.u_round.l9_exponent_base[0]
  Endpoint:   g_lane[2].u_lane.u_dot.u_round.result[2]
   -4.5   slack (VIOLATED)

The miss is within the 45 ps (5% of the period) that placement may leave to
the later repair steps, so no RTL change was made for it. If the clock tree
costs more than the repair wins back, the overflow test can move into L9,
which already knows the exponent before rounding.

The forwarding loop (the S register of each accumulator back to itself) has
positive slack in every bank::

  bank 0: 45 S register bits, slack 59.5 ps
  bank 1: 45 S register bits, slack 53.5 ps
  bank 2: 45 S register bits, slack 39.3 ps
  bank 3: 45 S register bits, slack 63.9 ps

Not run: hold, the fast corner, the clock tree and routing. Congestion was
not measured, since no global route has run yet.
