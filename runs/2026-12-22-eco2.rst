ECO eco2: power recovery on the routed layout of release 1.1 (release 1.2)
==========================================================================

Release 1.2 keeps the function, the ports, the clock trees and the lane
outputs of release 1.1 and takes power out of the logic that has slack to
spare. The flow's repair sizes cells up for timing, and nothing had sized
them back. The recovery is a scripted ECO on the routed database of release
1.1, which make rebuilds first (``make ECO=eco2 recover``, stages in
``flow/recover.mk``). Figures are from ``make power-report`` (project
report, TT, extracted wires, the sign-off workload's streaming window) and
from sign-off (``power_mw``), each named where it is given.

Where the power goes
--------------------

The power report of release 1.1 (``build/eco1/power/power.rpt``) gives
88.92 mW, 0.4% over sign-off's 88.53 mW. The difference is in switching
power (13.87 against 13.47 mW). Internal and leakage power agree to the
figure, and the flow's own parasitics give the same switching power as the
report's extraction, so the difference lies between sign-off's extraction
and the router's; it was not traced further.

===================  ======  ========  =========  =======  ======  =======
Group (mW)           Cells   Internal  Switching  Leakage  Stated  Total
===================  ======  ========  =========  =======  ======  =======
clock network        528     11.251    3.249      0.012            14.513
registers            6269    2.471     1.606      0.004            4.081
lane outputs         560     0.419     0.139      0.021            0.579
hold buffers         2177    0.343     0.115      0.000            0.458
RX pass-through      2068    0.582     1.543      0.000            2.125
SRAMs                8       22.869    1.086      1.031    32.000  56.987
combinational logic  34217   3.980     6.130      0.071            10.180
total                        41.915    13.868     1.139    32.000  88.922
===================  ======  ========  =========  =======  ======  =======

The clock network carries the part of each register's internal power that
its clock pin causes (the report computes each register a second time with
its other pins idle), so the registers' own group holds only their data
power. Leakage at TT is 1.1 mW, 0.1 mW of it in the logic; at SS it is
0.66 mW in the logic, of which 0.53 mW in the 8,800 SLVT cells.

The target
----------

A recovery may touch the combinational logic, the hold buffers and the RX
pass-through: 12.76 mW of the report's 31.94 mW of logic. The clock network,
the clock gates, the lane output registers, their port buffers and the
forwarding chains stay as they are by the release's terms. The registers
stay too: the scan flip-flops are already at the smallest drive, and a
higher threshold voltage would change the capacitance of their clock pins
(0.49 fF for LVT against 0.48 fF for RVT in the kit's TT Liberty of
SDFHx1), and so the clock arrivals that the release keeps.

What each class could give was first estimated before the layout work, in
a scratch timing session with sign-off's activity of release 1.1 (about
0.8 mW for the threshold voltage and 1.5 mW with every smaller drive), and
then measured with the project's report by ``make ECO=eco2 power-bound``,
which puts every candidate of the classes (the selection of step 2 below,
with its structural rules and no timing guard at all) on its twin of least
power in the layout of release 1.1 and computes the report's power again on
the same wires and activity:

=============================  ==========  ======  ==========
Classes, no timing guard       Candidates  Saved   Report total
=============================  ==========  ======  ==========
higher threshold voltage       15,437      0.75    88.17
and smaller drives             17,538      0.97    87.95
and the kit's smallest drives  25,232      1.85    87.07
=============================  ==========  ======  ==========

(mW; the report's total of release 1.1 is 88.92.) Only the last line reaches
a twentieth of the logic power, and only with every cell of the candidate
set changed whatever its slack.

The release's goal is sign-off's ``power_mw`` at most 86.9 mW, a twentieth
of the logic power of release 1.1 (31.6 mW of 88.53 mW by sign-off), with
a tenth (85.4 mW) as the aim; workload, window, activity and the SRAMs'
stated power are those of release 1.1. The bounds above show that only the
kit's smallest drives could reach it, and only with every candidate changed
whatever its slack. The goal was set as the release asks and not lowered,
so a miss stands in the open.

The stage
---------

1. Each cell's worst setup and hold slack over the paths through it, in
   func and scan_shift at SS, TT and FF, one session each, with extracted
   wires (``flow/recover_slack.tcl``).
2. Candidates (``flow/recover_select.py``): every cell but the clock
   network, registers, clock gates, lane output registers and their port
   buffers and loads, forwarding chains, the scan enable tree (constant in
   both modes, so only its slew guards it), macros and physical cells. A
   cell is kept out when its setup slack at SS is below 5% of the period
   (50.85 ps, the clk_rx figure, which covers clk_dac's 47.05 ps) or below
   500 ps in scan_shift, when a cell it drives or that drives it lies on
   such a path, since its loads move that path and with it the worst slack
   of the mode, or when its hold slack, or that of a neighbour, comes
   within 5 ps of the 10 ps floor in any mode and corner. Each candidate
   gets its twins of lower power: the same drive at a higher threshold
   voltage, or a smaller drive at the same or a higher one, including the
   kit's smallest drives (``xp``), which synthesis leaves out to ease
   congestion and which a routed block can take.
3. A smaller cell keeps its place and its nets keep their wires where the
   first metal around every via that lands on it is the same in both
   masters (``flow/recover_pins.py``). Elsewhere its nets are routed again,
   and that is allowed only where every one of them lies 0.25 um clear of
   every clock wire, so that no clock net gains or loses a neighbour.
4. The changes (``flow/recover_apply.tcl``), in one session at SS with the
   start's extracted wires, cell by cell from the most slack down: each
   twin is tried in turn and kept if the paths through the cell keep the
   guard with 5 ps in hand, its neighbours keep the guard or what they
   had, hold keeps 10 ps or what it had, and slew stays within nine tenths
   of 288 ps on its nets and the nets it drives. A mirrored cell keeps its
   lower left corner.
5. Nets whose pins moved are routed again incrementally, with keep-outs on
   M2 to M7 around the clock wires; a keep-out that blocks a pin's access
   is lifted where the router met it. Fillers fill the sites that smaller
   cells left. Fill, GDS, final DEF and netlist follow in the flow's final
   stage.
6. Every cell's slack is measured again in the six sessions on the new
   database, and ``flow/recover_check.py`` holds each changed cell to the
   guards, the worst setup and hold slack of each mode and corner to the
   start's within 0.5 ps, the paths into clk_cfg to 5% of its period, and
   every pin to its slew and capacitance limits. A cell that breaks a
   guard is kept out of the next round, which starts afresh; three rounds
   at most.

Candidates and changes
----------------------

Of the 45,819 cells, the selection kept out 7,067 registers, clock gates,
macros and physical cells, 514 cells of the clock trees and lane outputs,
280 lane port buffers and the 280 loads of the lane output registers, 489
cells of the scan enable tree, 764 and 140 cells below the setup guard at
SS in func and scan_shift, 1,367 cells beside such a path, 223 cells near
the hold floor, 8 on clock nets and 11,949 with no twin of lower power:
22,738 candidates. 10,496 of them lost their smaller twins because a net
passes a clock wire, and 15,807 kept a twin. The change step tried them all
and changed 9,602, and the guard check passed in the first round (run
full9 repeats it). Earlier builds of the same stage needed a second round,
once for two pins over the slew limit after their nets were routed again.

===================================  ======  ======  ==========
Class of change                      Cells   Nets    Saved (mW)
===================================  ======  ======  ==========
threshold voltage alone              6,254   0       0.241
smaller drive in place               1,335   0       0.049
smaller drive, nets routed again     2,013   2,370   0.100
all                                  9,602   2,370   0.398
===================================  ======  ======  ==========

(Each class alone on the start's layout, by ``make ECO=eco2 power-bound``;
the classes interact, so their savings add up to 0.390. The nets are
sign-off's ``nets_rerouted``: the stage routed 4,092 nets again, and
sign-off finds 2,370 of them with wires other than before.) Across the changes, 4,686
went from LVT to RVT, 1,366 from SLVT to RVT and 1,007 from SLVT to LVT,
counting the cells that also took a smaller drive. 3,348 cells took a
smaller drive, 2,963 of them one of the kit's smallest (2,039 INVx1 to
INVxp33, and XOR2, NOR2 and NAND2 gates to their xp drives), and 108 BUFx4
hold buffers became BUFx2.

The configuration's bounds were set from the candidate list of that run
before sign-off: ``cells_resized`` at most 15,807 (every candidate that kept
a twin), ``nets_rerouted`` at most 5,547 (every net of a candidate that may
be routed again), ``cells_added``, ``cells_moved`` and ``cells_removed`` 0.

==================  ==============  ==============
Power (mW, report)  Release 1.1     Release 1.2
==================  ==============  ==============
clock network       14.513          14.513
registers           4.081           4.062
lane outputs        0.579           0.579
hold buffers        0.458           0.455
RX pass-through     2.125           2.100
SRAMs               56.987          56.986
combinational       10.180          9.830
internal            41.915          41.676
switching           13.868          13.730
leakage             1.139           1.118
total               88.922          88.524
sign-off power_mw   88.53           88.13
==================  ==============  ==============

===================  ===============  ===============
Leakage at SS (mW)   Release 1.1      Release 1.2
===================  ===============  ===============
RVT                  0.047 (28,381)   0.052 (34,433)
LVT                  0.077 (8,641)    0.048 (4,962)
SLVT                 0.531 (8,800)    0.434 (6,427)
logic                0.655            0.534
SRAMs (typical)      1.031            1.031
===================  ===============  ===============

(cells in brackets.) The SLVT share of the logic cells fell from 19.2% to
14.0% (``make ECO=eco2 cell-report``).

Attempts
--------

=======  ==============================  =======  ============  =========================================
Attempt  Classes and routing             Changes  power_mw      Outcome
=======  ==============================  =======  ============  =========================================
1        threshold voltage and smaller   8,861    88.196        every guard kept (sign-off run eco2-try1,
         drives, in place only                    (eco2-try1)   frozen, routing and power)
2        all three classes, every net    16,336   not signed    the clock arrivals moved by up to 1.64 ps
         whose pins moved routed again            off           at SS, the worst hold slack at FF fell
                                                                from 8.91 to 5.59 ps and scan shift's
                                                                worst setup by 2.8 ps; the guards failed
                                                                in all three rounds. Its first round's
                                                                changes would save 1.02 mW on the
                                                                start's wires
3        all three classes, nets routed  9,602    88.13         every guard and check kept; release 1.2
         again only clear of the clock            (full9)
         wires by 0.25 um
=======  ==============================  =======  ============  =========================================

Attempt 1 ran with ``RECOVER_CLASSES=vt,down RECOVER_REROUTE=0`` and
attempt 2 with ``CLOCK_BAND_UM=0``. The goal of 86.9 mW is missed by all
three. What limits it is the guards: with no timing guard the classes could
give 1.85 mW, the timing guards alone leave about 1.0 mW (attempt 2), and
keeping every clock net's neighbours leaves 0.40 mW. The rest of the logic
power, 15.1 mW of clock network and lane outputs, is not the recovery's to
touch. The goal stays listed in ``tb/pending``.

Timing and clocks, release 1.1 against release 1.2
---------------------------------------------------

From sign-off (run full8 for release 1.1, full9 for release 1.2; ps):

=====================================  =====================  =====================
Figure                                 Release 1.1            Release 1.2
=====================================  =====================  =====================
setup, func, SS / TT / FF              3.6 / 3.0 / 3.0        3.6 / 3.0 / 3.0
hold, func, SS / TT / FF               2.36 / 7.53 / 8.17     2.36 / 7.53 / 8.14
setup, scan_shift, SS / TT / FF        270.3 / 497.7 / 620.5  270.3 / 497.7 / 620.5
hold, scan_shift, SS / TT / FF         25.6 / 16.3 / 8.17     25.6 / 16.3 / 8.14
clk_dac insertion and skew at SS       191.0 and 30.1         191.0 and 30.1
port skew                              12.0                   12.0
IR drop                                1.19%                  1.19%
=====================================  =====================  =====================

The per-lane skew reports at SS and FF and the clock reports of both
corners are within 0.1 ps of release 1.1's (``make ECO=eco2
check-eco-unchanged``, which now holds the worst slack lines too), and every
register's clock arrival is within 0.03 ps at SS and 0.02 ps at FF (``make
ECO=eco2 check-eco-arrivals``, 7,075 clock pins). The lane windows are
those of release 1.1: 2.9 ps at SS and 3.2 ps at FF.

What failed on the way
----------------------

- The first build changed buffers of the scan enable tree, which is
  constant in both modes and so has no slack: 359 pins over the slew limit
  once scan_en was free. The tree is now kept out.
- Cells whose loads sit on the paths that hold a mode's worst slack moved
  that slack: scan shift's worst setup rose by 3 ps and the guard check
  failed on the 0.5 ps tolerance. Cells beside a path below a guard are now
  kept out.
- Paths through changed cells lost up to 2.3 ps once their nets were routed
  again and extracted, so cells at 50.6 ps failed the 50.85 ps guard; the
  changes are now made with 5 ps in hand. Slew after routing rose past
  288 ps on a few nets whose drivers took an xp drive; the change step
  keeps a tenth of the limit in hand, looks one cell further down, and the
  rounds keep out what still breaks it.
- Mirrored cells (FN, S) kept their origin through the swap, so their lower
  left corner, which the DEF gives, moved by the width they lost: sign-off's
  frozen placement failed on 190 cells. The change step now puts the lower
  left corner back.
- Routing again every net whose pins moved, with keep-outs on M3 to M7,
  moved the clock arrivals by up to 2.16 ps at SS (3,544 registers beyond
  0.5 ps); with keep-outs on M2 as well, by 1.64 ps, and the router met 30
  keep-outs at pin access. In trial runs of the change step, holding in
  place the nets that pass within 0.6, 0.25 and 0.1 um of a clock wire left
  0.01, 0.04 and 0.32 ps of arrival shift. The 0.25 um band keeps the shift
  well inside the 0.5 ps tolerance, with room for the difference between
  the router's extraction and sign-off's.
- CI ran the function checks of every ECO's patched tree and failed on the
  recovery, which has none (14 of 15 steps in 597 s on commit 5713f5a). It
  now runs them on the functional ECOs, whose function the recovery keeps.
- An own-check run at another thread count restarted the flow from the
  floorplan, since the stage hashes hold the thread count; the layouts came
  out byte for byte the same, but a sign-off run beside it lost its GDS
  and is not counted.

Sign-off
--------

Run full9, ``make signoff`` on commit b756c65 from a clean checkout, rebuilt
releases 1.0 and 1.1 and the recovery in 73 minutes: SIGNOFF PASS for
release 1.0 (29 checks) and release 1.1 (30 checks), SIGNOFF OPEN for
release 1.2 with 29 checks passed and the power goal open
(``runs/signoff-eco2.txt``), and every own check passed on all three
layouts. Its three final DEFs equal those of the working build byte for
byte. The release run (``signoff run signoff/rfdac_eco2.toml --release``,
``runs/signoff-release-1.2.txt``) gives SIGNOFF FAIL on the same goal
alone, since the release bars let nothing stand open. ``make ECO=eco2
views`` wrote the views and ``make ECO=eco2 check-views`` passed.

Not done
--------

- Buffers that repair no longer needs were not removed. Each removal joins
  two nets and routes them again, most buffers drive nets that pass a
  clock wire, and the 1,646 buffers outside the clock network, the hold
  buffers and the lane outputs take 0.28 mW of internal power in all
  (power report of release 1.1), against the 1.2 mW that the goal still
  lacks.
- The registers and the hold buffers' threshold voltage were not changed;
  the reasons are above.
- The check of the ECO's own timing uses the router's extraction. Sign-off
  agrees on every figure above within 0.1 ps.
