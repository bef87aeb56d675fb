Register-file derivative
========================

The register-file derivative holds each lane's cell-error table in four
fakeregfile_64x64 (plan, Register-file derivative). It is built with
``make VARIANT=regfile`` at 8 threads, and each floorplan was judged at
placement and global route before detailed routing. Placed slack is the
flow's at SS with scan flip-flops, clock gates, derates and uncertainty
(``3_place_timing.rpt``); the budget there is 47 ps, 5% of the period. The
global-route figures are those of the route gate (``5_route_gate.rpt``), at
SS and FF with wires from the global route.

Floorplans
----------

=========  ===========================================  =======  ===============  ===========================
Floorplan  Change                                       Placed   Global route     Outcome
                                                        setup
=========  ===========================================  =======  ===============  ===========================
fp1        the plan as reviewed: die 200.448 by         +11.1    no overflow;     routed clean; sign-off
           125.280 um (48.8% at the floorplan), the              setup +4.2 /     failed on clocks, IR drop,
           files in stacks against the lane columns'             +3.2 ps, hold    the typical-only derate and
           sides, droop SRAMs as in the standard block           +0.2 / +8.5 ps   hold (run regfile1)
fp2        the outline sized for exactly 50%: die       +4.8     1 gcell edge     stopped at the route gate
           196.992 by 123.120 um (50.5%), the same               over on M6
           places otherwise
fp1b       fp1 with a write-clock gate for each file,   -0.7     no overflow;     sign-off failed on clock
           one macro clock pin to a leaf, the spine              setup +3.0 /     slew at TT (61.2 ps) and
           two rows higher, M7 straps every 10.8 um              +2.2 ps, hold    the power goal (run
                                                                 -1.7 / +6.3 ps   regfile2)
fp1c       fp1b with each leaf that takes a macro       -0.7     as fp1b          every check passes but the
           clock pin driven one size up                                           power goal (runs regfile3
                                                                                  and regfile)
=========  ===========================================  =======  ===============  ===========================

The outline fp1 is the largest 1.6:1 die within the goal of 25,120 um2.
Sizing the core for exactly 50% of the synthesized 5,350.1 um2 of cells and
6,554.2 um2 of macros gives the next smaller height (fp2). The file band
is then as tall as before in a core 2.16 um lower, and global routing left
one edge over capacity on M6 at (106.0, 69.0) um, over the Q-even west
stack, where M6 is the only horizontal layer that crosses the files and
carries the RX bus too. fp1 stayed.

First sign-off
--------------

Run regfile1 (``signoff run signoff/rfdac_regfile.toml``) on fp1 failed five
groups. An own check at 4 threads rebuilt the layout while it ran, so its
slack figures belong to no single layout; each cause below was confirmed on
the rebuilt layout with the project's own reports.

- The clock report gave clk_dac skew 93.9 ps at SS against 80. The files'
  32 clock pins join leaves of the register tree after the tree is built,
  and the two files of lane I-even nearest one leaf both took it: its flops
  arrived at 248 to 253 ps and the files' clock pins at 259.8 and 266.5 ps,
  against 172.6 to 222 ps elsewhere. Sign-off's clocks check gave 152 ps of
  clock slew at TT on the same leaf (196 pins over 60 ps).
- The drop was 3.66% (VDD) and 4.14% (VSS) at the Q-even files, over the
  2% limit, and power_mw 168.91. The kit's view charges 1.345 pJ for every
  edge of every clock pin of a memory macro, 2.86 mW a pin at 1.0625 GHz,
  and each file has two free-running clock pins: 5.72 mW a file on 234 um2,
  against 2.86 mW for a cell-error SRAM on 1,556 um2. The review of the
  plan's section found the same (design review, R3 and R4).
- sdc failed the derate: the constraints took 10% only on cells matching
  ``fakeram*``.
- Hold at FF missed by 2.0 ps on 25 s_axis inputs, timed against the mean
  clk_dac arrival, which the late leaves had moved.

Fixes, in fp1b and fp1c:

- Each file's write clock runs through a clock gate of its own, open only
  in its write cycle (eco/regfile.patch). The read clocks must run on every
  live cycle.
- A leaf takes one macro clock pin at most, and in this derivative a leaf
  that takes one is driven one size up (BUFx6f to BUFx8). Pins behind their
  own clock gate stay on the tree.
- The derivative's grid has M7 straps every 10.8 um in place of 21.6 um.
- The derate covers ``fake*``, so the register files too.
- The spine buffer is placed at y 116.64 um, the first row clear of the
  files' halo (design review, R2); legalization set it at (110.97,
  115.29) um, east of the halo.

Run regfile2, on fp1b, passed every group but clocks and the goals: clock
slew at TT was 61.2 ps at u_ea_qo.code[42], on the leaf that took file 2 of
lane Q-odd 28 um from its driver, and at four more pins. Driving such
leaves one size up (fp1c) cleared it.

Signed-off figures
------------------

Run regfile3 and the recorded run regfile (``--record``) are on the same
layout, fp1c:

=============================  ==================  ==================
Figure                         fp1, regfile1       fp1c, regfile
=============================  ==================  ==================
clk_dac skew at SS             93.9 ps             38.6 ps
clock slew at TT               152 ps              within 60 ps
setup / hold, worst            see above           +2.98 / +3.01 ps
IR drop, VDD / VSS             3.66 / 4.14%        1.30 / 1.49%
power_mw                       168.91              123.34
=============================  ==================  ==================

The power goal of 88.53 mW, release 1.1's, is missed and listed: the files'
read clocks alone draw 16 x 2.86 = 45.8 mW by the kit's views, where release
1.1's four cell-error SRAMs drew 11.4 mW, and the logic draws 31.2 mW, less
than release 1.1's. The project's power report gives 123.69 mW at TT, of
which 92.49 mW is the 20 macros (57.17 mW from their views, 32.0 mW stated,
2.58 mW leakage). No design that reads four register files on every cycle
meets the goal by these views.

Not checked: the figures through the register files rest on their typical
view and are estimates; drc ran on 55 of the die's 273 windows.

The whole sign-off
------------------

Run full14, ``make THREADS=8 signoff`` on a clean checkout of commit
549dc26, alone, ended well in 154 min:

.. code-block:: text

   SIGNOFF PASS rfdac: 29 passed
   SIGNOFF PASS rfdac_eco1: 30 passed
   own check failed: check-eco-arrivals, a listed miss of rfdac_eco1 in tb/pending
   SIGNOFF OPEN rfdac_eco2 (not signed off): 29 passed; open: goals
   SIGNOFF PASS rfdac_compact: 29 passed
   SIGNOFF PASS rfdac_fast: 29 passed
   SIGNOFF OPEN rfdac_regfile (not signed off): 28 passed; open: goals

The final DEFs of releases 1.0 to 1.4 equal run full13's (md5 89b52d44,
1ae5e81a, 99f71df8, d63f414b and 26ff87d0), so the changes to the shared
scripts moved none of them, and the derivative's equals its working build's
(132c7f1a).
