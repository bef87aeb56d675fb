Blueberry-RFDAC integration notes
=================================

rfdac is a hard block of 217.728 by 136.080 um with its signal pins on M5
(north and south edges) and M6 (west and east edges), and its supplies VDD
and VSS as M9 straps at a pitch of 10.8 um. The SoC's mesh must feed the M9
straps. Signals inside the block use M1 to M7, so the SoC may route over the
block on M8 and M9 only where its own straps leave room.

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/rfdac/views/``: the GDS, the Verilog netlist, the abstract (LEF), a
timing view (Liberty) and the parasitics (SPEF) at SS and at FF, and the
constraints of both modes. Each timing view is written in a session that
holds only its own corner, from the constraints without their input
drivers, so the integrator's drivers are not counted twice. The SRAMs have
only a typical view, so the timing views are estimates for paths through
them.

Edges
-----

==========  ================================================================
Edge        Pins, in order
==========  ================================================================
north       lane I-even, I-odd, Q-even, Q-odd from the west; in each lane
            unary cells 0 to 62, the binary LSBs and the sign, with the
            lane clock in the middle of its 71 pins
west        rx_in in bit order, clk_rx in the middle
east        rx_out in the order of rx_in
south       s_axis west of clk_dac (centre), then the register port and
            clk_cfg, and the scan ports at the east end
==========  ================================================================

Clocks and resets
-----------------

The block expects clk_dac at 1.0625 GHz, clk_rx at 983.04 MHz and clk_cfg at
100 MHz, each driven like a BUFx4 cell, and the three asynchronous to each
other. Each reset is asynchronous, active low and synchronized inside the
block in its own domain. clk_dac must run while rst_dac_n is low, so that
the register port's accesses are answered.

Lanes
-----

Each lane's data changes at the falling edge of its lane clock at the pins,
and the array captures on the rising edge. At the pins every data bit lies
within 35 ps of the falling edge at SS and at FF, which leaves the array 366
ps for its setup of 70 ps and 386 ps for its hold of 50 ps, less the duty
cycle error that the per-lane skew report gives. The report
(``make lane-skew-report``) lists each bit's offset, the four lane clocks'
spread and their duty cycle at both corners. Every output pin is timed with a
load of 5 fF.

Scan
----

There are 16 chains from scan_in[k] to scan_out[k], shifted with scan_en at
1: chains 0 to 12 on clk_dac, 13 and 14 on clk_rx and 15 on clk_cfg. Every
stage inverts, so a chain of odd length delivers its input inverted. The
chain order is written by the layout to ``build/rfdac/scan_chains.tsv``. The
two reset synchronizers are not in any chain.
