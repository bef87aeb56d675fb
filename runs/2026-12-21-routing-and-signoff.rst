Routing and the first whole sign-off runs
=========================================

Runs: ``make final report`` (clock trees, routing, GDS) and
``signoff run signoff/rfdac.toml`` on each result. Figures at SS unless
stated; the flow's timer reads the router's extraction with propagated
clocks.

Netlist names
-------------

The first whole run (full1, on the layout of 09:51) stopped eight checks at
the netlist: the clock and forwarding scripts had given 296 new nets the
names of the cells that drive them (``clock_spine``, ``clock_trunk_0``,
``lane_ie_forward_0``, ``scan_tap_ie_0``), which Verilog does not allow::

  ERROR rtl  ... Cannot add cell `\clock_spine' because a signal with the
  same name was already created
  FAIL  parasitics  296 of 51145 loaded nets have no or partial parasitics

The same clash dropped the inner nodes of those nets from the extracted
parasitics, so the clk_dac trunk looked faster than it is, and hold on the
scan paths out of the lane registers read -24 ps. The nets now carry a
``_net`` suffix. With whole parasitics the same layout meets hold.

==========================  ===============  ===============
Check                       full1 (09:56)    full2 (10:15)
==========================  ===============  ===============
setup slack, worst          +0.8 ps          +1.1 ps
hold slack, worst           -18.4 ps         +0.18 ps
parasitics                  FAIL             PASS
rtl, equiv, structure       ERROR            PASS
crossings, power, gatesim   ERROR            PASS
ir                          ERROR            FAIL, 2.36%
clocks                      FAIL, 76 ps      FAIL, 76 ps
checks passed               18               26
==========================  ===============  ===============

Layout figures of full2
-----------------------

======================================  ==========================
Figure                                  Value
======================================  ==========================
overflow after global routing           0
router violations                       0
DRC                                     no marker outside the 15
                                        rules that stock blocks
                                        break (26,279 markers there)
LVS                                     pass
cells (no taps or fill)                 45,689, SLVT 19.7%
utilization                             54.4%
clk_dac insertion, skew (SS)            221.2 ps, 44.4 ps
clk_rx insertion (SS)                   136.5 ps
lane windows, worst derated (SS, FF)    0.2 ps, 1.3 ps
power (workload, TT)                    87.4 mW
======================================  ==========================

Open after full2
----------------

- ir: 2.36% on VDD (16.5 mV at the Q-odd droop SRAM), against 2%. The
  standard cells see at most 1.37%; the drop is in the SRAMs' own grid and
  the 21.6 um top mesh above them.
- clocks: 120 of 7,061 clock pins have more than 60 ps of slew at TT (worst
  76.3 ps at ``u_ea_qe.code[25]``), behind BUFx4 leaves driving about twenty
  flip-flops each.
- The lane windows pass with 0.2 ps at SS (hold side) and 1.3 ps at FF
  (setup side). Both corners pull the forwarding chain in opposite
  directions, so trimming one lane cannot widen both.

Fixes and result
----------------

- Clock leaves now start at BUFx6f, with clusters of 16 sinks within 40 um
  (``flow/config.mk``). On that build sign-off clocks passed 22 of 22, with
  the worst clock pin at 50 ps of slew at TT.
- The M8/M9 mesh runs at a 10.8 um pitch and the SRAM grid's M5 straps at
  2.7 um (``flow/pdn.tcl``). Static drop fell from 2.36% to 1.19%.
- The next whole run (full3) failed electrical alone: 9 scan-enable pins
  behind INVx1 leaves had 323 ps of slew at SS against the library's 320 ps,
  where the flow's estimate had them under. ``repair_design`` after the tree
  now keeps a fifth of the limit in hand.
- ``make signoff`` on that build (full4) gave SIGNOFF PASS with 29 checks,
  and every own check passed.

==========================  ===============  ===============
Check                       full3            full4
==========================  ===============  ===============
electrical                  FAIL, 323 ps     PASS
ir                          PASS, 1.19%      PASS, 1.20%
clocks                      PASS             PASS
setup, hold (worst)         +1.0, +0.16 ps   +1.0, +0.16 ps
verdict                     FAIL             PASS
==========================  ===============  ===============
