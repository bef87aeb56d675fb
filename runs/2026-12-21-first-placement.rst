First placement of the full RTL
===============================

Run: ``make place`` on the RTL as first integrated (SECOND_ORDER_LEVELS 6),
SS libraries, 5% derates, 28 ps setup and 8 ps hold uncertainty, placement
parasitics, ideal clocks.

============================  ============
Figure                        Value
============================  ============
setup WNS                     -45.3 ps
setup TNS                     -3,752.3 ps
worst clk_dac path            +11.8 ps
lane windows ie, io, qe, qo   -44.4, -44.2, -45.3, -42.9 ps
hold WNS, ideal clocks        -8.0 ps
placed instances              42,330 and 3,438 taps
utilization                   52.9%
============================  ============

Every failing endpoint was a lane data pin. The paths showed the output
flip-flop, an inverter and the port buffer::

  flip-flop clock to QN   41 ps
  inverter                43 ps
  BUFx3 port buffer       46 ps
  wire                    13 ps
  data path D            143 ps

The kit's flip-flops have only an inverted output, so synthesis kept an
inverter between each output register and its port buffer. That doubles the
data path that the lane window derivation takes (about 81 ps in SLVT) and
leaves the forwarding chain no band to sit in.

Fix: each lane's output register now holds the complement of its code, with
a reset value of all ones, and the pins take the flip-flop's inverted output
straight into the port buffer (commit a3e3b04). The forwarding chain is
built for the shorter path.

After the fix and the clock trees, the routed design's lane windows have
+5.8 to +6.3 ps of setup slack and +0.1 to +0.3 ps of hold slack at SS, with
D of 70 to 71.5 ps and C of 91 ps (see the routing record).
