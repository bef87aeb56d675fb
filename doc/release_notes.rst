Blueberry-RFDAC release notes
=============================

One section per release, newest first: what the release adds, its figures
with the runs that made them, and what stays open. Runs are named as in the
table of runs (Runs), which gives each run's build, stage and outcome. The
README (Blueberry-RFDAC, sections Which releases are handed off and
Targets and results) says which releases are handed off and signed off and
sets the specification's targets against the results of release 1.6, the
standard block. Each section holds its release's targets table,
the specification's targets against that release's results with the run
of each figure, and ends with a table of where the release's build,
configuration and records are.

In the targets tables, slacks, throughput, latency, IR drop, outline,
DRC, LVS, routing, coverage, mutants and power come from sign-off (the
testbench inside it for throughput and latency), clock, lane, cell and
leakage figures from the project's own reports of the layout, and placed
slack from the flow's placement report. Utilization counts cells
(synthesized at the floorplan, sign-off's cell area routed) and the
macros. The SRAMs and register files have only a typical timing view, so
every figure through them is an estimate.

Releases 1.2.1 to 1.5.1: the mend of release 1.6 on the other releases
----------------------------------------------------------------------

Releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 are the power recovery, the compact
derivative, the speed grade and the register-file derivative with the four
faults at a clk_dac reset mended (section Release 1.6, F1 to F4). Each is
ECO eco3, the change of release 1.6, on the routed database of release 1.2,
1.3, 1.4 or 1.5, and keeps that release's ports, pins, outline, clock trees,
lane outputs, scan chains, settings, clk_dac period and limits. Outside a
clk_dac reset each has the function of its start at the ports; around one
it does what the interface specifies (sections Table access outcomes and
Resets).

=======  ============================================  ===================================================
Release  Start                                         Build
=======  ============================================  ===================================================
1.2.1    release 1.2, the power recovery on 1.1        ``make ECO=eco3 ON=eco2 final``, ``build/eco2-eco3``
1.3.1    release 1.3, the compact derivative           ``make VARIANT=compact ECO=eco3 final``,
                                                       ``build/compact-eco3``
1.4.1    release 1.4, the speed grade at 1.2 GHz       ``make VARIANT=fast ECO=eco3 final``,
                                                       ``build/fast-eco3``
1.5.1    release 1.5, the register-file derivative     ``make VARIANT=regfile ECO=eco3 final``,
                                                       ``build/regfile-eco3``
=======  ============================================  ===================================================

Each make builds its start first from the start's own tree, with the final
DEF of its release run (md5 99f71df8, d63f414b, 26ff87d0 and 132c7f1a), and
then copies the new fan-in cones of the 145 changed endpoints into the
start's database, removes the cells that then drive nothing and routes the
touched nets again. The tree of each is release
1.6's; the speed grade's and the register-file derivative's take their own
patch after ``eco/eco3.patch``. The run record (ECO eco3 on releases 1.2 to
1.5: releases 1.2.1 to 1.5.1) gives the cones, the goals, the stage, what
failed on the way and the reset tests on each tree, each of which failed on
the start's RTL and passed on the mended one.

Releases 1.2.1 to 1.5.1 are commit 71c311b. Sign-off ran twice on each
layout: the recording run (runs mend-eco2, mend-compact, mend-fast and
mend-regfile, ``signoff run signoff/rfdac_eco3_NAME.toml --record``), and
the release run (runs release-1.2.1 to release-1.5.1, ``--release``). The
own checks ran on each layout (``make ... own-checks``):

=======  ===============================  ===============================  =================================
Release  Recording run                    Release run                      Own checks
=======  ===============================  ===============================  =================================
1.2.1    SIGNOFF FAIL on the power goal   SIGNOFF FAIL, 29 passed, the     all pass but the clock arrivals,
         alone, before its row stood in   power goal open                  a listed miss
         ``tb/pending``
1.3.1    SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks          all pass but the clock arrivals,
                                                                           a listed miss
1.4.1    SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30                 all pass but the clock arrivals,
                                                                           a listed miss
1.5.1    SIGNOFF FAIL on the power goal   SIGNOFF FAIL, 29 passed, the     all pass but the clock arrivals,
         alone, before its row stood in   power goal open                  a listed miss
         ``tb/pending``
=======  ===============================  ===============================  =================================

Releases 1.2.1 and 1.5.1 fail their own power goals as releases 1.2 and
1.5 do, by the same causes (sections Release 1.2 and Release 1.5): 88.17 mW
against 86.9 mW (``rfdac_eco3_eco2:goals:power_mw`` in ``tb/pending``) and
123.44 mW against 88.53 mW (``rfdac_eco3_regfile:goals:power_mw``). Every
other check of both passes. ``make ... views`` wrote the views of each
release into its build folder's ``views/``, and their check against the
sign-off figures of the recording run and the check's self test passed on
each. The integration notes (section Releases) compare them with the
start's. Run clean13 rebuilt the four final DEFs byte for byte from a clean
checkout of commit 71c311b, and run full15, ``make signoff`` on a clean
checkout of commit 12e664d, gave SIGNOFF PASS for releases 1.6, 1.3.1 and
1.4.1 and SIGNOFF OPEN for 1.2.1 on its listed power goal before it was
stopped during release 1.5.1 (run record).

The ECO's figures, of the recording runs and the own checks:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
   * - cells added, removed (goals, set from the cones)
     - 370, 261 (400, 446)
     - 374, 260 (400, 482)
     - 379, 255 (406, 473)
     - 374, 256 (395, 482)
   * - cells resized, moved
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets routed again (goal)
     - 1,044 (1,592)
     - 1,092 (1,628)
     - 1,076 (1,625)
     - 1,102 (1,623)
   * - lane and clock figures against the start, SS / FF, 0.5 ps at most
     - 0.4 / 0.3 ps
     - 0.4 / 0.2 ps
     - 0.3 / 0.3 ps
     - 0.5 / 0.5 ps
   * - clock pins beyond 0.5 ps of the start at SS (at most); at FF
     - 761 of 7,075 (1.02 ps); 376 (0.57 ps)
     - 115 of 7,075 (0.91 ps); none
     - 14 of 7,075 (0.57 ps); none
     - 96 of 7,103 (0.65 ps); none
   * - the resets' reach through gates
     - flip-flop data inputs only: 183 in clk_dac, 39 in clk_cfg, in each
     -
     -
     -

Targets and results, each figure of the recording run of its release or
of the project's reports of its layout; the placement is the start's.
Limits are the specification's, at 0.833 ns for release 1.4.1 and with the
derivatives' own outline goals.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Target
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
   * - setup, func, SS, TT, FF
     - +3.6, +3.0, +3.0 ps
     - +2.8, +2.5, +2.6 ps
     - +2.8, +2.4, +2.5 ps
     - +3.4, +3.0, +3.2 ps
   * - hold, func, SS, TT, FF
     - +2.4, +7.5, +8.1 ps
     - +2.5, +7.6, +4.9 ps
     - +2.2, +7.5, +6.7 ps
     - +3.0, +7.9, +6.3 ps
   * - setup, scan_shift, SS / FF
     - +260.0 / +615.9 ps
     - +168.8 / +554.4 ps
     - +119.5 / +475.4 ps
     - +247.5 / +607.9 ps
   * - hold, scan_shift, SS / FF
     - +25.6 / +8.1 ps
     - +23.2 / +4.9 ps
     - +21.1 / +6.7 ps
     - +25.1 / +6.3 ps
   * - throughput per array; latency, spread
     - 2.1254 GS/s; 17 cycles, 0
     - 2.1254 GS/s; 17 cycles, 0
     - 2.4010 GS/s; 17 cycles, 0
     - 2.1254 GS/s; 17 cycles, 0
   * - clk_dac insertion / skew, SS; FF
     - 217.1 / 29.6 ps; 132.5 / 20.8 ps
     - 201.2 / 34.5 ps; 123.1 / 21.2 ps
     - 211.8 / 33.0 ps; 136.5 / 31.4 ps
     - 212.1 / 38.6 ps; 126.9 / 25.4 ps
   * - clk_rx insertion, SS / FF
     - 147.0 / 98.4 ps
     - 149.3 / 99.6 ps
     - 137.9 / 92.2 ps
     - 151.8 / 101.6 ps
   * - lane data offset, SS; FF
     - -15.9..-4.9; -11.2..-1.3 ps
     - -15.9..-4.1; -11.4..-0.8 ps
     - -15.9..-4.1; -11.4..-0.7 ps
     - -15.6..-4.7; -11.4..-1.4 ps
   * - lane window margin, SS / FF
     - +2.9 / +3.2 ps
     - +2.9 / +2.7 ps
     - +2.9 / +2.6 ps
     - +3.3 / +3.2 ps
   * - array setup / hold to spare
     - 369.4 / 378.1 ps
     - 367.8 / 378.8 ps
     - 315.3 / 324.7 ps
     - 368.0 / 377.3 ps
   * - lane-to-lane spread, SS / FF
     - 3.8 / 3.8 ps
     - 2.3 / 2.7 ps
     - 3.3 / 3.5 ps
     - 6.5 / 6.7 ps
   * - lane clock pins: setup at SS, hold at FF
     - 17.6, 8.9 ps
     - 0.7, 8.3 ps
     - 11.1, 6.4 ps
     - 13.2, 9.0 ps
   * - lane clock duty cycle, SS; FF
     - 49.5 to 49.6%; 49.2 to 49.3%
     - 49.7 to 49.8%; 49.3%
     - 49.2 to 49.5%; 49.2 to 49.3%
     - 49.5 to 49.7%; 49.1 to 49.3%
   * - SLVT share, of logic cells / of instances
     - 14.0% / 9.4%
     - 14.9% / 12.2%
     - 21.1% / 10.8%
     - 24.6% / 16.4%
   * - static IR drop, VDD / VSS
     - 1.19% / 1.13%
     - 1.09% / 1.07%
     - 1.35% / 1.28%
     - 1.30% / 1.49%
   * - outline
     - 217.728 by 136.080 um, 29,628 um2
     - 193.536 by 120.960 um, 23,410 um2
     - 217.728 by 136.080 um, 29,628 um2
     - 200.448 by 125.280 um, 25,112 um2
   * - utilization routed
     - 54.4%
     - 69.0%
     - 54.6%
     - 54.2%
   * - DRC windows drawn; judged markers, LVS, router violations
     - 62 of 308; 0, clean, 0
     - 52 of 260; 0, clean, 0
     - 62 of 308; 0, clean, 0
     - 55 of 273; 0, clean, 0
   * - placed cells
     - 45,931
     - 45,235
     - 45,794
     - 45,536
   * - coverage, lines / branches; mutants caught
     - 100% / 98.8%; 29 of 30, 18 of 20
     - 100% / 98.8%; 29 of 30, 18 of 20
     - 100% / 98.8%; 29 of 30, 18 of 20
     - 100% / 98.9%; 29 of 30, 18 of 20
   * - power, workload at TT; the macros' part
     - 88.17 mW; 56.9 mW
     - 88.08 mW; 57.0 mW
     - 99.63 mW; 64.2 mW
     - 123.44 mW; 92.5 mW
   * - leakage of the logic at SS
     - 0.536 mW
     - 0.580 mW
     - 0.795 mW
     - 0.793 mW

The worst setup and hold slack of each equal its start's to the
femtosecond (``runs/signoff.csv``), the power rose by 0.04 to 0.09 mW, and
the lane windows, the spread and the clock trees' figures are the start's
to within the 0.5 ps that the own comparison allows. The lane clock pins'
setup of release 1.3.1 at SS, 0.7 ps, is 0.7 ps below release 1.3's, and
the scan_shift setup slacks moved as release 1.6's did against release 1.1.

=======================  =====================================================
Releases 1.2.1 to 1.5.1  Where
=======================  =====================================================
build                    the make commands above, each into its own folder,
                         after its start
views                    ``make ECO=eco3 ON=eco2 views`` and ``make
                         VARIANT=NAME ECO=eco3 views`` into each folder's
                         ``views/``
sign-off configuration   ``signoff/rfdac_eco3_eco2.toml``,
                         ``signoff/rfdac_eco3_compact.toml``,
                         ``signoff/rfdac_eco3_fast.toml``,
                         ``signoff/rfdac_eco3_regfile.toml``
patch                    ``eco/eco3.patch``, after ``eco/eco1.patch`` and
                         before a derivative's own patch
excerpts                 ``runs/signoff-mend-NAME.txt``,
                         ``runs/paths-mend-NAME.txt``,
                         ``runs/lane-skew-mend-NAME.txt``,
                         ``runs/power-mend-NAME.txt`` (NAME eco2, compact,
                         fast, regfile), ``runs/signoff-release-1.2.1.txt``
                         to ``runs/signoff-release-1.5.1.txt``
run record               ``runs/2026-12-23-mends.rst``
pictures                 ``runs/layout-NAME-eco3.png``,
                         ``runs/mend-NAME-area.png``
=======================  =====================================================

Release 1.6: four faults at a clk_dac reset mended
--------------------------------------------------

Release 1.6 is release 1.1 with four faults at a reset of the clk_dac
domain mended. Its ports, function at the ports outside a clk_dac reset,
latency, clocks, modes and targets are those of release 1.1, and so are its
pins, outline, clock trees, lane outputs and scan chains.

=====  =====================================================================
Fault  In releases 1.0 to 1.5
=====  =====================================================================
F1     A table or counter access sampled right behind another, after a
       clk_dac reset that began and ended before it was raised, is
       performed and answered without cfg_err.
F2     A rst_dac_n pulse shorter than one clk_dac cycle leaves one
       discarded clipped sample counted in SATURATE.
F3     The fall of rst_dac_n moves the droop SRAMs' chip enable and address
       at any moment of the clk_dac cycle, inside the macros' setup and
       hold window too, which may disturb a stored droop word.
F4     A clk_dac reset changes the error flag under a high acknowledge, so
       an answer can reach cfg_ack torn (cfg_err 0 with read bits 0, or
       cfg_err 1 with data) or a port flip-flop metastable.
=====  =====================================================================

Releases 1.0 to 1.5 keep all four. The power recovery (1.2), the compact
derivative (1.3), the speed grade (1.4) and the register-file derivative
(1.5) carry the function of release 1.1 and take the same mend as releases
1.2.1 to 1.5.1 (section Releases 1.2.1 to 1.5.1). The design review
(section Release 1.6 faults at a clk_dac reset) gives each fault with its
mend and its test, and the interface specifies release 1.6.

The mend is a functional ECO on the routed database of release 1.1, as
release 1.1 was on release 1.0: ``eco/eco3.patch``, applied after
``eco/eco1.patch``, changes the RTL and adds the tests, and ``make ECO=eco3
eco`` copies the new fan-in cones of the 145 changed endpoints into release
1.1's database, removes the 261 cells that then drive nothing and routes the
touched nets again. The run record (ECO eco3: four faults at a clk_dac reset
mended (release 1.6)) gives the cones, the stage, what failed on the way
and what the tests leave unchecked.

.. figure:: ../runs/eco3-area.png
   :alt: cells that the ECO of release 1.6 added and removed
   :width: 400

   The cells that the ECO of release 1.6 added and removed.

Release 1.6 is commit 5adf313. The commits after it change documents, run
records, the way the reset checks pass file paths, and the ECO stage for
releases 1.2.1 to 1.5.1, after which ``make ECO=eco3 final`` gave the same
final DEF (md5 2d563903, run record of releases 1.2.1 to 1.5.1). Run clean12,
``make ECO=eco3 signoff-layout`` on a clean checkout of that commit, rebuilt
releases 1.0 and 1.1 and the ECO and gave SIGNOFF PASS with 30 checks, and
every own check passed but the listed comparison of clock arrivals with
release 1.1 (``own:rfdac_eco3:check-eco-arrivals`` in ``tb/pending``).
``signoff run signoff/rfdac_eco3.toml --release`` (run release-1.6) gave
SIGNOFF PASS with the release bars, 30 checks passed and nothing left out.
``make ECO=eco3 views`` wrote the views of release 1.6 into
``build/eco3/views/`` from the same layout (final DEF md5 2d563903), and its
check against the sign-off figures of run eco3 and the check's self test
passed. The integration notes (section Releases) compare them with release
1.1's.

The ECO's figures, of run clean12:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - cells added, removed, resized, moved
     - 400, 446, 0, 0 at most (set from the change's cones)
     - 373, 261, 0, 0
     - sign-off frozen and goals
   * - nets routed again
     - 1,591 at most
     - 1,047
     - sign-off frozen and goals
   * - lane and clock figures against release 1.1
     - 0.5 ps
     - within 0.4 ps at SS and 0.2 ps at FF
     - own comparison
   * - clock arrival of each register against release 1.1
     - 0.5 ps
     - 1,325 of 7,075 pins beyond it at SS, 0.70 ps at most; none at FF;
       a listed miss
     - own comparison
   * - the resets' reach through gates
     - flip-flop data inputs only
     - 183 clk_dac and 39 clk_cfg flip-flops, no SRAM pin
     - own trace of the final netlist

Targets and results of release 1.6, each figure of run clean12, from
sign-off or from the project's reports of its layout; the placement is
release 1.0's, which the ECOs keep.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.6
   * - setup, func, SS, TT, FF
     - no negative slack at 0.941 ns
     - +3.6, +3.0, +3.0 ps
   * - setup, scan_shift, SS / FF
     - no negative slack
     - +257.2 / +614.3 ps
   * - hold, func, SS, TT, FF
     - no negative slack
     - +2.4, +7.5, +8.2 ps
   * - hold, scan_shift, SS / FF
     - no negative slack
     - +25.6 / +8.2 ps
   * - placed design at SS
     - WNS no worse than -47 ps (5% of the period), with scan and clock
       gates, ideal clocks
     - +3.6 ps (release 1.0's placement, run full6)
   * - throughput per array
     - 2.125 GS/s
     - 2.1254 GS/s
   * - latency to the pins
     - 20 cycles at most from the input register, fixed
     - 17 cycles, spread 0
   * - clk_dac insertion / skew
     - 350 / 80 ps
     - 217.1 / 29.6 ps at SS, 132.5 / 21.0 ps at FF
   * - clk_rx insertion
     - 350 ps
     - 147.0 ps at SS, 98.4 ps at FF
   * - lane data offset
     - 35 ps from the lane clock's half-period point
     - -15.9 to -4.9 ps at SS, -11.2 to -1.3 ps at FF
   * - lane window margin
     - no negative margin, with uncertainty and derates
     - +2.9 ps at SS, +3.2 ps at FF (worst bit)
   * - lane-to-lane spread
     - 120 ps
     - 3.8 ps at SS and at FF
   * - forwarded clock duty cycle
     - stated
     - 49.5 to 49.6% at SS, 49.2 to 49.3% at FF
   * - SLVT share
     - 32% of instances at most
     - 9.9% of instances, 19.2% of logic cells
   * - static IR drop, VDD / VSS
     - 2% per rail
     - 1.19% (8.35 mV) / 1.13%
   * - outline
     - 1.6:1, 29,630 um2 at most
     - 217.728 by 136.080 um, 29,628 um2
   * - utilization
     - 50% at the floorplan
     - 50.4% at the floorplan, 54.5% routed
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 judged DRC markers in the 62 windows drawn of 308, LVS clean, 0
       router violations
   * - size
     - about 50,000 placed instances
     - 45,934 logic cells and 3,438 taps
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30, 14 of 20
     - 100% of lines, 98.8% of branches; 29 of 30 and 18 of 20 caught
   * - power, workload at TT
     - reported
     - 88.57 mW, 56.9 mW of it the SRAMs'
   * - leakage of the logic at SS
     - reported
     - 0.656 mW

Scan_shift setup is 13.1 ps lower at SS and 6.2 ps lower at FF than in
release 1.1 (+270.3 / +620.5 ps); every other slack is within 0.1 ps of
release 1.1's.

=======================  =====================================================
Release 1.6              Where
=======================  =====================================================
build                    ``make ECO=eco3 final`` into ``build/eco3``, after
                         release 1.0 into ``build/rfdac`` and release 1.1 into
                         ``build/eco1``
views                    ``make ECO=eco3 views`` into ``build/eco3/views/``
sign-off configuration   ``signoff/rfdac_eco3.toml``
patch                    ``eco/eco3.patch``, after ``eco/eco1.patch``
own checks               ``make ECO=eco3 check-reset-hazards``,
                         ``check-reset-paths`` and their self tests
excerpts                 ``runs/signoff-clean12.txt`` (run clean12),
                         ``runs/paths-clean12.txt``,
                         ``runs/lane-skew-clean12.txt``,
                         ``runs/power-clean12.txt``,
                         ``runs/signoff-release-1.6.txt`` (run release-1.6)
run record               ``runs/2026-12-23-eco3.rst``
pictures                 ``runs/layout-eco3.png``, ``runs/eco3-area.png``
=======================  =====================================================

Release 1.5: the register-file derivative
-----------------------------------------

Release 1.5 adds a derivative of the block whose cell-error tables are
register files: each lane's 64 by 256-bit table is held in four
fakeregfile_64x64 read together at one address, in place of one
fakeram7_64x256. It has the function of release 1.1 bit for bit and its
latency of exactly 17 cycles, the same ports, clocks, modes and targets,
and a die of 200.448 by 125.280 um (25,112 um2, within its goal of
25,120 um2, against release 1.0's 29,628 um2). ``make VARIANT=regfile
final`` builds it from release 1.1's tree with the patch
``eco/regfile.patch``, which changes only the cell-error wrapper, adds the
project's model of the register file and adds the bench test
cell_error_chunks. The plan's section Register-file derivative gives the
wrapper, the outline and the place of the 20 macros, and its review is the
design review's section Register-file derivative review (findings R1 to
R6). The floorplans tried and the sign-off runs are in the run record
Register-file derivative.

.. figure:: ../runs/layout-regfile.png
   :alt: routed layout of the register-file derivative
   :width: 400

   The routed layout of the register-file derivative.

The macros take 6,554.2 um2 in place of 9,033.4 um2. Each lane's four
register files stand in two stacks of two against the sides of its lane
column, pin edges facing across the lane's logic. Each file's write clock
runs through a clock gate of its own, open only in the write cycle, and a
register-port write reaches one file under the write mask, so no
read-modify-write of the whole word remains; the answer comes on the same
cycle as in release 1.1.

=============================  ======================  ======================
Figure                         Standard block          Register-file
                               (release 1.2, run       derivative (run
                               full9)                  regfile)
=============================  ======================  ======================
die                            29,628 um2              25,112 um2
macros                         9,033.4 um2, 8          6,554.2 um2, 20
utilization at the floorplan   50.4%                   48.8%
setup, func, SS / TT / FF      +3.6 / +3.0 / +3.0 ps   +3.4 / +3.0 / +3.2 ps
hold, func, SS / TT / FF       +2.4 / +7.5 / +8.1 ps   +3.0 / +7.9 / +6.3 ps
clk_dac skew, SS / FF          29.8 / 21.1 ps          38.6 / 25.4 ps
lane windows, worst bit        2.9 / 3.2 ps            3.3 / 3.2 ps
static IR drop, VDD / VSS      1.19 / 1.13%            1.30 / 1.49%
power on the workload, TT      88.13 mW                123.34 mW
SLVT share of logic cells      14.0%                   24.7%
=============================  ======================  ======================

The derivative meets every target of its limits. Its sign-off (run
regfile, ``signoff run signoff/rfdac_regfile.toml --record``) gives SIGNOFF
OPEN: every check passes but its own power goal of 88.53 mW, release 1.1's,
which is listed among the open sign-off items. The kit's views charge 1.345 pJ for every edge of
every clock pin of a memory macro, whatever its size, so the 16 register
files' read clocks, which run on every live cycle, draw 45.8 mW where
release 1.1's four cell-error SRAMs drew 11.4 mW. The logic takes 31.2 mW,
less than release 1.1's, but no design that reads four register files on
every cycle meets the goal by these views. The bench, coverage and mutants
pass at release 1.1's figures (100% of lines, 99.4% of branches, 29 of 30
and 19 of 20 mutants caught), and cell_error_chunks shows that a write of
one chunk leaves the other seven unchanged, which release 1.1's tests did
not show. Every figure through the register files rests on their typical
timing view and is an estimate.

Run full14, ``make signoff`` on a clean checkout of commit 549dc26 (154
min), built every release and the derivative and gave SIGNOFF PASS for
releases 1.0 and 1.1, the compact derivative and the speed grade, and
SIGNOFF OPEN for release 1.2 and the derivative, each on its own power goal
alone. Every own check passed on all six layouts but release 1.1's listed
clock-arrival comparison; the five earlier final DEFs equal run full13's
byte for byte, and the derivative's equals its working build's (md5
132c7f1a). The release run (run release-1.5, ``signoff run
signoff/rfdac_regfile.toml --release``) gives SIGNOFF FAIL with 28
checks passed, on the power goal alone, since the release bars allow
nothing open. The derivative's views pass their check (``make
VARIANT=regfile check-views``) and its self test. Release 1.5 is commit
190811c: the commits after it up to 549dc26, whose build run full14 made,
change only documents and run records.

Targets and results of the register-file derivative, each figure of run
regfile (``signoff run signoff/rfdac_regfile.toml --record`` on its working
build) or of the project's reports and the flow's placement report of that
layout. Its limits are the standard block's, but where its own limits set
them: a latency of exactly 17 cycles, a die of at most 25,120 um2, and a
stated power of 1.25 mW for each register file.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.5
   * - setup, func, SS, TT, FF
     - no negative slack at 0.941 ns
     - +3.4, +3.0, +3.2 ps (regfile)
   * - setup, scan_shift, SS / FF
     - no negative slack
     - +245 / +607 ps (regfile)
   * - hold, func, SS, TT, FF
     - no negative slack
     - +3.0, +7.9, +6.3 ps (regfile)
   * - hold, scan_shift, SS / FF
     - no negative slack
     - +25.1 / +6.3 ps (regfile)
   * - placed design at SS
     - WNS no worse than -47 ps (5% of the period), with scan and clock
       gates, ideal clocks
     - -0.7 ps (the flow's placement report of the signed-off layout)
   * - throughput per array
     - 2.125 GS/s
     - 2.1254 GS/s (regfile)
   * - latency to the pins
     - exactly 17 cycles
     - 17 cycles, spread 0 (regfile)
   * - clk_dac insertion / skew
     - 350 / 80 ps
     - 211.9 / 38.6 ps at SS, 126.9 / 25.4 ps at FF (regfile)
   * - clk_rx insertion
     - 350 ps
     - 151.9 ps at SS, 101.6 ps at FF (regfile)
   * - lane data offset
     - 35 ps from the lane clock's half-period point
     - -15.6 to -4.7 ps at SS, -11.4 to -1.4 ps at FF (regfile)
   * - lane window margin
     - no negative margin, with uncertainty and derates
     - +3.3 ps at SS, +3.2 ps at FF (worst bit, regfile)
   * - lane-to-lane spread
     - 120 ps
     - 6.5 ps at SS, 6.7 ps at FF (regfile)
   * - forwarded clock duty cycle
     - stated
     - 49.5 to 49.7% at SS, 49.1 to 49.3% at FF (regfile)
   * - SLVT share
     - 32% of instances at most
     - 24.7% of logic cells, 16.5% with fill and taps (regfile)
   * - static IR drop, VDD / VSS
     - 2% per rail
     - 1.30 / 1.49% (regfile)
   * - outline
     - 25,120 um2 at most
     - 25,112 um2, 200.448 by 125.280 um (regfile)
   * - utilization
     - 50% at the floorplan
     - 48.8% at the floorplan, 54.1% routed (regfile)
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 judged DRC markers in the 55 windows drawn of 273, LVS clean, 0
       router violations (regfile)
   * - size
     - about 50,000 placed instances
     - 45,418 logic cells and 4,845 taps (regfile)
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30, 14 of 20
     - 100% lines, 99.4% branches; 96.7% and 95% caught (regfile)
   * - power, workload at TT
     - own goal 88.53 mW, release 1.1's
     - 123.34 mW, 92.5 mW of it the macros'; missed, listed (regfile)
   * - leakage of the logic at SS
     - reported
     - 0.79 mW (regfile)

=======================  =====================================================
Release 1.5              Where
=======================  =====================================================
build                    ``make VARIANT=regfile final`` into ``build/regfile``
views                    ``make VARIANT=regfile views`` into
                         ``build/regfile/views/``, with the standard file names
sign-off configuration   ``signoff/rfdac_regfile.toml``, limits
                         ``signoff/rfdac_regfile.limits.toml``
patch                    ``eco/regfile.patch``, after ``eco/eco1.patch``
excerpts                 ``runs/signoff-regfile.txt`` (run regfile),
                         ``runs/paths-regfile.txt``,
                         ``runs/lane-skew-regfile.txt``,
                         ``runs/power-regfile.txt``,
                         ``runs/signoff-release-1.5.txt`` (run release-1.5)
run record               ``runs/2026-12-22-regfile.rst``
pictures                 ``runs/layout-regfile.png``,
                         ``runs/units-regfile.png``
=======================  =====================================================

Release 1.4: the speed grade
----------------------------

Release 1.4 adds a speed grade, fast, for a SoC that runs each capacitor
array at 2.4 GS/s: the standard block at a clk_dac period of 0.833 ns
(1.2 GHz), in the standard outline with the same pins, SRAMs and pin
order, and the function and latency (17 cycles) of release 1.1. clk_rx,
clk_cfg and the scan clocks keep their periods, and every other target
keeps its absolute figure. ``make VARIANT=fast final`` builds it from
release 1.1's tree, synthesized against the grade's period, with the
standard flow's scripts; the period comes from the variant's settings and
reaches each mode's SDC as a variable. The plan's section Speed grade
derives how each path class closes from a baseline of release 1.1 at
0.833 ns (routed -78.8 ps at SS over 524 endpoints), and its review is the
design review's section Speed grade review (findings G1 to G12). The first
placed and routed trial (run fast1) was made before that review; the review
asked for no change to it. No RTL change was needed: synthesis against the
period, with SLVT on 20.2% of the synthesized cells against 13.5%, closed
every class, and the layout closed with the standard flow's stages. The
attempts and each class's slack before and after are in the run record
Speed grade at 0.833 ns.

.. figure:: ../runs/layout-fast.png
   :alt: routed layout of the speed grade
   :width: 400

   The routed layout of the speed grade.

================================  ======================  ======================
Figure                            Standard block          Speed grade
                                  (release 1.2, run       (release 1.4, run
                                  full9)                  fast4)
================================  ======================  ======================
clk_dac period                    0.941 ns                0.833 ns
array rate                        2.125 GS/s              2.401 GS/s
utilization at the floorplan      50.4%                   50.5%
utilization routed                54.0%                   54.5%
setup, func, SS / TT / FF         +3.6 / +3.0 / +3.0 ps   +2.8 / +2.4 / +2.5 ps
hold, func, SS / TT / FF          +2.4 / +7.5 / +8.1 ps   +2.2 / +7.5 / +6.8 ps
setup, scan_shift, SS / FF        +270 / +621 ps          +115 / +474 ps
hold, scan_shift, SS / FF         +25.6 / +8.1 ps         +21.2 / +6.8 ps
lane windows, worst bit, SS / FF  2.9 / 3.2 ps            2.9 / 2.6 ps
lane clock spread, SS / FF        3.8 / 3.8 ps            3.3 / 3.5 ps
clk_dac insertion, SS / FF        216.9 / 132.4 ps        211.5 / 136.4 ps
clk_dac skew, SS / FF             29.8 / 21.1 ps          32.8 / 31.6 ps
static IR drop, VDD               1.19%                   1.35%
power on the workload, TT         88.13 mW                99.54 mW
SLVT share of logic cells         14.0%                   21.2%
logic cells                       45,822                  45,670
================================  ======================  ======================

The grade's figures come from run fast4, ``make VARIANT=fast
signoff-layout`` on a clean checkout of commit 6600592, whose final DEF
equals that of the grade's working build (md5 26ff87d0, runs fast1 to
fast3). Slacks are sign-off's, lane and clock figures the project's own
reports', and the SLVT share the cell report's. Power is taken on the
sign-off workload at 0.833 ns, with the stated SRAM power scaled to the
clock (36.16 mW of the 99.54 mW); the power report reads 99.96 mW, 0.42%
over sign-off, as on the other layouts, from the router's extraction.

The grade is signed off with its own patch of the bench. Release 1.1's
bench, run at 0.833 ns, fails its test underflow_edges with two errors:
after two clk_dac reset scripts the mute that closes the script, aimed at a
clk_cfg edge in a fixed window of clk_dac's phase, lands after the end of
the model's 400-beat tail, because at this period a clk_cfg edge moves
only 4 ps against clk_dac. Every beat it compares matches (run fast4, whose
sign-off was SIGNOFF OPEN on that listed miss, and run release-1.4, whose
release run failed on it). The patch ``eco/fast.patch``, which make applies
to the grade's copy of the tree after ``eco/eco1.patch``, aims a script's
closing mute together with the script, so that it lands within the tail,
and lengthens the model's tail to 1,200 beats; every script, event,
comparison and error condition stays, and at 0.941 ns its underflow_edges
log is release 1.1's line for line. With it every bench run passes at
0.833 ns, coverage reaches 100% of lines and 99.4% of branches, the mutants
are caught as release 1.1's configuration catches them at 0.941 ns (29 of
30 and 19 of 20, the same draw and verdicts), and the gate-level runs pass
on the synthesized and final netlists. ``signoff run
signoff/rfdac_fast.toml --record`` (run fast5) gave SIGNOFF PASS with 28
checks, and the release run (run release-1.4b, ``--release``) SIGNOFF PASS
with 29; both ran on the tree of commit 9bccafa, which is release 1.4.
The own check ``check-bench-aim`` still runs release 1.1's bench
alone at 0.833, 0.830 and 0.840 ns, and ``bench-tail-selftest`` sees the
patched bench fail on one wrong tail beat. The derivation of the longest
wait and of the periods at which the aim can't hold is in the run record
(section The bench at the grade's period). Every other check and every own
check passed, and the grade's views passed their check.

``make signoff`` on a clean checkout of commit 6600592 (run full12, 131
min, with the grade's own build and CI running beside it) rebuilt releases
1.0 to 1.3 and the grade: their final DEFs equal run full11's byte for byte
(89b52d44, 1ae5e81a, 99f71df8, d63f414b) and the grade's equals run
fast4's (26ff87d0). It gave SIGNOFF PASS for releases 1.0 and 1.1 and the
compact derivative, SIGNOFF OPEN for release 1.2 on its power goal alone
and for the grade on the bench's listed miss, and every own check passed on
all five layouts but release 1.1's clock arrival comparison, its listed
miss; make ended well.

``make signoff`` on a clean checkout of commit 25c82f9, with the grade's
bench patch (run full13, 116 min, nothing else on the machine), rebuilt all
five layouts with final DEFs equal to run full12's byte for byte, and gave
SIGNOFF PASS for releases 1.0 and 1.1, the compact derivative and the
grade, and SIGNOFF OPEN for release 1.2 on its power goal alone; every own
check passed but release 1.1's clock arrival comparison, its listed miss,
and make ended well.

Also in this release: the power report takes the SRAM power from the
limits that the layout's sign-off configuration includes, its activity
run keeps the bench's timescale (before, the kit's cell models gave it a
10 ps step and clk_dac ran at 0.940 ns), and it checks clk_dac's period in
the activity against the design's. On the compact derivative the
report's 0.45% over sign-off is the router's extraction (53.28 pF of net
capacitance against sign-off's 49.02 pF) but for 0.01 mW.

Open in release 1.4:

- The grade's bench is release 1.1's with the grade's patch: release 1.1's
  bench alone still misses at 0.833 ns as above (``check-bench-aim``). The
  bench refuses no period finer than its 1 ps time precision, and stops
  itself at such periods (0.8325 and 0.8335 ns), and at 95 whole-picosecond
  periods from 0.700 to 1.100 ns it can aim no event (Runs, section
  Verification notes).
- The lane windows keep 2.9 ps at SS and 2.6 ps at FF, as in the other
  layouts.
- Sign-off's drc checks a draw of 62 of the grade's 308 windows.
- The open items of the earlier releases below still stand.

Targets and results of the speed grade, each figure with its run: run
fast4 (``make VARIANT=fast signoff-layout`` on a clean checkout of commit
6600592, whose final DEF equals that of the grade's working build, md5
26ff87d0), or run fast3 or fast5 (the grade's sign-off with its bench
patch, on the same layout) where named. Its limits are the standard
block's, but where the grade's own limits set them: clk_dac and the lane
clocks at 0.833 ns, at least 2.4 GS/s per array, a latency of at most 17
cycles with no spread, a placed WNS no worse than -41.6 ps, and no power
limit, the stated SRAM power being scaled to the clock.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.4
   * - setup, func, SS, TT, FF
     - no negative slack at 0.833 ns
     - +2.8, +2.4, +2.5 ps (fast4)
   * - setup, scan_shift, SS / FF
     - no negative slack
     - +115 / +474 ps (fast4)
   * - hold, func, SS, TT, FF
     - no negative slack
     - +2.2, +7.5, +6.8 ps (fast4)
   * - hold, scan_shift, SS / FF
     - no negative slack
     - +21.2 / +6.8 ps (fast4)
   * - placed design at SS
     - WNS no worse than -41.6 ps (5% of the period), with scan and clock
       gates, ideal clocks
     - +20.3 ps (fast4)
   * - throughput per array
     - 2.4 GS/s
     - 2.401 GS/s (fast4)
   * - latency to the pins
     - 17 cycles at most from the input register, no spread
     - 17 cycles, spread 0 (fast4)
   * - clk_dac insertion / skew
     - 350 / 80 ps
     - 211.5 / 32.8 ps at SS, 136.4 / 31.6 ps at FF (fast4)
   * - clk_rx insertion
     - 350 ps
     - 137.9 ps at SS, 92.2 ps at FF (fast4)
   * - lane data offset
     - 35 ps from the lane clock's half-period point
     - -15.9 to -4.1 ps at SS, -11.4 to -0.7 ps at FF (fast4)
   * - lane window margin
     - no negative margin, with uncertainty and derates
     - +2.9 ps at SS, +2.6 ps at FF (worst bit, fast4)
   * - lane-to-lane spread
     - 120 ps
     - 3.3 ps at SS, 3.5 ps at FF (fast4)
   * - forwarded clock duty cycle
     - stated
     - 49.2 to 49.5% at SS, 49.2 to 49.3% at FF (fast4)
   * - SLVT share
     - 32% of instances at most
     - 21.2% of logic cells, 10.8% with fill and taps (fast4)
   * - static IR drop, VDD / VSS
     - 2% per rail
     - 1.35% (9.4 mV) / 1.28% (fast3)
   * - outline
     - 29,630 um2 at most
     - as the standard block
   * - utilization
     - 50% at the floorplan
     - 50.5% at the floorplan, 54.5% routed (fast4)
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 judged DRC markers in the 62 windows drawn, LVS clean, 0 router
       violations (fast4)
   * - size
     - about 50,000 placed instances
     - 45,670 logic cells and 3,438 taps (fast4)
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30, 14 of 20
     - 100% lines, 99.4% branches; 96.7% and 95% caught, at 0.833 ns
       (fast5)
   * - power, workload at TT
     - none
     - 99.54 mW at 1.2 GHz, 36.16 mW of it stated SRAM power (fast4)
   * - leakage of the logic at SS
     - reported
     - 0.79 mW (fast4)

=======================  =====================================================
Release 1.4              Where
=======================  =====================================================
build                    ``make VARIANT=fast final`` into ``build/fast``, with
                         the variant's settings in ``flow/variant.tcl``
bench patch              ``eco/fast.patch``, after ``eco/eco1.patch``
sign-off configuration   ``signoff/rfdac_fast.toml``, with the grade's limits
run record               Speed grade at 0.833 ns
excerpts                 ``runs/paths-fast.txt``, ``runs/signoff-fast.txt``,
                         ``runs/lane-skew-fast.txt``, ``runs/power-fast.txt``
pictures                 ``runs/layout-fast.png``, ``runs/units-fast.png``
=======================  =====================================================

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 adds a compact derivative of the block for a smaller slot: the
function of release 1.1, synthesized afresh, in a die of 193.536 by
120.960 um (23,410 um2, 79.0% of release 1.0 and within the 23,700 um2 asked
for), with the same 1.6:1 shape, pin edges and pin order. The plan's bands
do not fit that height, so the derivative has a floorplan of its own (the
plan, Blueberry-RFDAC plan, section Compact derivative): the droop SRAMs
stand on the south edge and the cell-error SRAMs under the north strip,
each lane pair's pin edges facing each other across the pair's logic, and
the encoders run through the middle band between them. ``make
VARIANT=compact final`` builds it with the standard flow's scripts and the
variant's settings. The section was reviewed before layout work (Design
review, section Compact derivative review), and the four floorplans tried
are in the run record Compact derivative floorplans.

.. figure:: ../runs/layout-compact.png
   :alt: routed layout of the compact derivative
   :width: 400

   The routed layout of the compact derivative.

.. figure:: ../runs/units-compact.png
   :alt: placement of the compact derivative by unit
   :width: 400

   The placement of the compact derivative with each unit in its own
   colour, beside its routed layout.

The derivative beside the standard block as release 1.2 has it:

================================  ======================  ======================
Figure                            Standard block          Compact derivative
                                  (release 1.2, run       (release 1.3, run
                                  full9)                  compact)
================================  ======================  ======================
die                               217.728 x 136.080 um,   193.536 x 120.960 um,
                                  29,628 um2              23,410 um2
utilization at the floorplan      50.4%                   63.9%
utilization routed                54.0%                   68.4%
setup, func, SS / FF              +3.6 / +3.0 ps          +2.8 / +2.6 ps
hold, func, SS / FF               +2.4 / +8.1 ps          +2.5 / +4.9 ps
setup, scan_shift, SS / FF        +270 / +621 ps          +187 / +563 ps
hold, scan_shift, SS / FF         +25.6 / +8.1 ps         +23.6 / +4.9 ps
lane windows, worst bit, SS / FF  2.9 / 3.2 ps            2.9 / 2.7 ps
lane clock spread, SS / FF        3.8 / 3.8 ps            2.3 / 2.7 ps
clk_dac insertion, SS / FF        216.9 / 132.4 ps        201.0 / 123.0 ps
clk_dac skew, SS / FF             29.8 / 21.1 ps          34.5 / 21.2 ps
clk_rx insertion, SS / FF         147.0 / 98.4 ps         149.3 / 99.6 ps
static IR drop, VDD / VSS         1.19 / 1.13%            1.09 / 1.07%
power on the workload, TT         88.13 mW                88.01 mW
SLVT share of logic cells         14.0%                   15.0%
logic cells                       45,822                  45,121
================================  ======================  ======================

Utilization counts the synthesized cells and the SRAMs at the floorplan,
and sign-off's cell area and the SRAMs routed; logic cells leave out taps
and fill. Slacks are sign-off's worst per mode and corner (the path
excerpts of both layouts), lane figures come from the per-lane skew report
and clock figures from the project's clock report (``make report``), IR
drop and power from sign-off, and the SLVT share and cell counts from the
cell report. The compact figures are of run compact, the working build of
commit b963c42, whose final DEF run full11 rebuilt byte for byte; the
standard block's are of run full9.

The derivative's own sign-off configuration adds goals of 23,700 um2 for
the die and 88.53 mW for power (release 1.1's, with release 1.2's 88.13 mW
as the aim). Its function is checked by the same testbench runs on release
1.1's tree, and its own checks are those of every layout: clock reports,
scan shift through every chain, the four-state simulation, the per-lane
skew report at SS and FF, the cell report, the power report and the
floorplan check, which holds it to the derivative's own floorplan targets
(Blueberry-RFDAC plan, section Floorplan targets).

Release 1.3 is commit 8e63299; the commits after it that record the release
change only documents and run records. ``make signoff`` from a clean
checkout of that commit (run full11, 91 min) rebuilt releases 1.0, 1.1 and
1.2 and the derivative and gave SIGNOFF PASS for release 1.0 (29 checks),
release 1.1 (30 checks) and the derivative (29 checks), and SIGNOFF OPEN for
release 1.2 (29 checks passed) on its power goal alone, and make ended well.
Every own check passed on all four layouts, but the clock arrival
comparison of release 1.1, its listed miss. The final DEFs of releases 1.0,
1.1 and 1.2 equal those of run full9 byte for byte (md5 89b52d44, 1ae5e81a
and 99f71df8), and the derivative's equals the working build's (d63f414b),
whose views passed their check and whose release run (run release-1.3,
``signoff run signoff/rfdac_compact.toml --release``) gave SIGNOFF PASS
with 29 checks.

Closed in this release: the derivative's outline, floorplan, layout,
sign-off, views and release run; the per-register clock arrival check in
the own checks of every ECO, with release 1.1's miss listed; and the
statement of which releases are signed off (README, section Which releases
are signed off).

Open in release 1.3, and written down in the run records:

- The lane windows keep 2.9 ps at SS and 2.7 ps at FF on the derivative,
  short of the 5 ps aimed at, as in the standard block.
- Sign-off's drc checks a draw of 52 of the derivative's 260 windows; two
  more draws passed, and their union was not counted.
- The power report reads 88.41 mW on the derivative, 0.45% over sign-off's
  88.01 mW, in switching power, as on the standard block; it was not
  traced.
- The review's alternative floorplan, with the cell-error SRAMs stacked in
  columns at the die's edges, was not tried.
- The open items of the earlier releases below still stand.

Targets and results of the compact derivative, each figure with its run
(run compact, the working build of commit b963c42, or the release run
release-1.3). Its limits are the standard block's, but where its own
floorplan targets and goals set them (utilization, outline, power):

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.3
   * - setup, func, SS, FF
     - no negative slack at 0.941 ns
     - +2.8 ps at SS, +2.6 ps at FF (compact)
   * - setup, scan_shift, SS / FF
     - no negative slack
     - +187 / +563 ps (compact)
   * - hold, func, SS, FF
     - no negative slack
     - +2.5 ps at SS, +4.9 ps at FF (compact)
   * - hold, scan_shift, SS / FF
     - no negative slack
     - +23.6 / +4.9 ps (compact)
   * - clk_dac insertion / skew
     - 350 / 80 ps
     - 201.0 / 34.5 ps at SS, 123.0 / 21.2 ps at FF (compact)
   * - clk_rx insertion
     - 350 ps
     - 149.3 ps at SS, 99.6 ps at FF (compact)
   * - lane window margin
     - no negative margin, with uncertainty and derates
     - +2.9 ps at SS, +2.7 ps at FF (worst bit, compact)
   * - lane-to-lane spread
     - 120 ps
     - 2.3 ps at SS, 2.7 ps at FF (compact)
   * - SLVT share
     - 32% of instances at most
     - 15.0% of logic cells (compact)
   * - static IR drop, VDD / VSS
     - 2% per rail
     - 1.09 / 1.07% (compact)
   * - outline
     - 29,630 um2 at most; own goal 23,700 um2
     - 23,410 um2, 193.536 by 120.960 um (compact)
   * - utilization
     - 58 to 70% of the core at placement, the derivative's own floorplan
       target
     - 63.9% at the floorplan, 68.4% routed (compact)
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - SIGNOFF PASS, drc on 52 of the 260 windows (release-1.3)
   * - size
     - about 50,000 placed instances
     - 45,121 logic cells (compact)
   * - power, workload at TT
     - own goal 88.53 mW
     - 88.01 mW (compact)

=======================  =====================================================
Release 1.3              Where
=======================  =====================================================
build                    ``make VARIANT=compact final`` into ``build/compact``,
                         with the variant's settings in ``flow/variant.tcl``
sign-off configuration   ``signoff/rfdac_compact.toml``
run record               ``runs/2026-12-22-compact.rst``
excerpts                 ``runs/paths-compact.txt``,
                         ``runs/signoff-release-1.3.txt`` (run release-1.3)
pictures                 ``runs/layout-compact.png``, ``runs/units-compact.png``
=======================  =====================================================

Release 1.2: power recovery
---------------------------

Release 1.2 is a power recovery on the routed layout of release 1.1, with
the function, ports, pins, outline, clock trees and lane outputs of release
1.1. ``make ECO=eco2 recover`` measures each cell's slack in both modes at
SS, TT and FF, and swaps 9,602 cells that have slack to spare for their twin
at a higher threshold voltage (6,254) or at a smaller drive (3,348), in the
place they had. A change is kept only where every path through the cell
keeps 5% of its clock's period of setup slack at SS and hold slack of 10 ps
or what it had at every corner, and only nets that lie clear of every clock
wire were routed again (2,370), so every register's clock arrival is within
0.03 ps of release 1.1's. The run record (ECO eco2: power recovery on the
routed layout of release 1.1 (release 1.2)) gives the power breakdown
before and after, the candidates and guards, what each class saved, the
attempts and what failed on the way.

.. figure:: ../runs/eco2-area.png
   :alt: cells that the power recovery changed
   :width: 400

   The cells that the power recovery of release 1.2 changed. The routed
   layout of release 1.2 is ``runs/layout-eco2.png``.

Release 1.2 is commit 9569f32. ``make signoff`` from a clean checkout of
commit b756c65 (run full9), whose stages, checks and sign-off
configurations 9569f32 keeps, rebuilt releases 1.0 and 1.1 and the
recovery, gave SIGNOFF PASS for release 1.0 (29 checks) and for release 1.1
(30 checks), and SIGNOFF OPEN for release 1.2 (29 checks passed), whose one
open item is the power goal. Every own check passed on all three layouts.
The commits after b756c65 change the CI step of the function checks, the
record scripts, the bound target and the pending row's wording. ``make
ECO=eco2 views``, on a working build whose three final DEFs equal those of
full9 byte for byte, wrote the views of release 1.2 into
``build/eco2/views/`` from the recovery's layout, and their check (``make
ECO=eco2 check-views``) passed. ``signoff run signoff/rfdac_eco2.toml
--release`` (run release-1.2) gave SIGNOFF FAIL, with 29 checks passed and
goals failed on the power goal alone, which the release bars do not let
stand open.

=====================================  ============  ============
Power on the sign-off workload, TT     Release 1.1   Release 1.2
=====================================  ============  ============
sign-off ``power_mw``                  88.53 mW      88.13 mW
power report, logic only               31.94 mW      31.54 mW
leakage of the logic at SS             0.655 mW      0.534 mW
SLVT share of logic cells              19.2%         14.0%
=====================================  ============  ============

Release 1.2's figures are of run full9: its whole sign-off run of the
recovery's configuration, the testbench inside it, and the project's own
reports on its layout (``make ECO=eco2 report``, ``lane-skew-report``,
``cell-report``, ``power-report``). Release 1.1's sign-off power and
SLVT share are of run full8; its power report and leakage figures are the
power report's on release 1.1's layout, as the run record of release 1.2
gives them (section Candidates and changes). With fill and taps counted,
the SLVT share is 9.4% in release 1.2 and 9.9% in release 1.1, the
release's bound. Of release 1.2's 88.13 mW, 56.9 mW is the SRAMs'.

The recovery's own figures, of run full9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - cells added, removed, resized, moved
     - 0, 0, 15,807, 0 at most (set from its candidates)
     - 0, 0, 9,602, 0
     - sign-off frozen and goals
   * - nets routed again
     - 5,547 at most
     - 2,370, none within 0.25 um of a clock wire
     - sign-off frozen and goals
   * - guards of each changed cell
     - setup at SS 5% of the period, hold 10 ps or the start's
     - kept by all 9,602
     - own guard check in ``make ECO=eco2 recover``
   * - worst slack, lane and clock figures against release 1.1
     - 0.5 ps
     - 0.0 ps (worst slack and clock reports), 0.1 ps (lane reports)
     - own comparison (``make ECO=eco2 check-eco-unchanged``)
   * - each register's clock arrival against release 1.1
     - 0.5 ps
     - 0.03 ps at SS, 0.02 ps at FF, 7,075 clock pins
     - own comparison (``make ECO=eco2 check-eco-arrivals``)
   * - power, workload at TT
     - 86.9 mW at most (the release's own goal, a twentieth of the logic
       power)
     - 88.13 mW: missed, listed among the open sign-off items
     - sign-off power, goals

Closed in this release: the power report by group and kind (``make
power-report``), the recovery stage with its guards and their check, the
per-register clock arrival check against the layout an ECO starts from
(``make ECO=eco2 check-eco-arrivals``), and a layout whose worst setup and
hold slack in each mode and corner, lane and clock reports and clock
arrivals equal release 1.1's within 0.1 ps.

Open: the release's power goal of 86.9 mW, a twentieth of the logic power,
is missed by 1.2 mW and stands among the open sign-off items. The classes
of change that the release allows could give 1.85 mW only with no timing
guard at all; the timing guards leave about 1.0 mW, and keeping every clock
net's neighbours as they were leaves 0.40 mW. Buffers that repair no longer
needs were not removed. The open items of release 1.1 below still stand.
The same check of clock arrivals on release 1.1 against release 1.0 finds
207 registers moved by more than 0.5 ps at SS (0.92 ps at most), near the
ECO of that release, which its own comparison of report lines did not show
(``make ECO=eco1 check-eco-arrivals``; see release 1.1 below).

Release 1.1 builds with ``make ECO=eco1 final`` into ``build/eco1`` and
release 1.0 with ``make final`` into ``build/rfdac``, and ``make ECO=eco2
final`` builds both before the recovery.

Targets and results of release 1.2, each figure with its run (full9, or
full6 for the placement that the ECOs keep):

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.2
   * - setup, func, SS, TT, FF
     - no negative slack at 0.941 ns
     - +3.6, +3.0, +3.0 ps (full9)
   * - setup, scan_shift, SS / FF
     - no negative slack
     - +270 / +621 ps (full9)
   * - hold, func, SS, TT, FF
     - no negative slack
     - +2.4, +7.5, +8.1 ps; +8.1 ps and more away from the lane windows
       (full9)
   * - hold, scan_shift, SS / FF
     - no negative slack
     - +25.6 / +8.1 ps (full9)
   * - placed design at SS
     - WNS no worse than -47 ps (5% of the period), with scan and clock
       gates, ideal clocks
     - +3.6 ps (full6, release 1.0, whose placement the ECOs keep)
   * - throughput per array
     - 2.125 GS/s
     - 2 codes per cycle, 2.1254 GS/s (full9)
   * - latency to the pins
     - 20 cycles at most from the input register, fixed
     - 17 cycles in every streaming run, spread 0 (full9)
   * - clk_dac insertion / skew
     - 350 / 80 ps
     - 216.9 / 29.8 ps at SS, 132.4 / 21.1 ps at FF (full9)
   * - clk_rx insertion
     - 350 ps
     - 147.0 ps at SS, 98.4 ps at FF (full9)
   * - lane data offset
     - 35 ps from the lane clock's half-period point
     - -15.9 to -4.9 ps at SS, -11.2 to -1.3 ps at FF (full9)
   * - lane window margin
     - no negative margin, with uncertainty and derates
     - +2.9 ps at SS, +3.2 ps at FF (worst bit); sign-off slack +2.4 ps
       (full9)
   * - lane-to-lane spread
     - 120 ps
     - 3.8 ps at SS and at FF (full9)
   * - lane clock pins
     - each edge 15 to 135 ps after the mean clk_dac arrival, so within
       120 ps of each other
     - slack 19.3 ps at SS (latest edge), 21.4 ps at FF (earliest edge)
       (full6); the ECOs move the lane clocks by 0.2 ps at most
   * - forwarded clock duty cycle
     - stated
     - 49.5 to 49.6% at SS, 49.2 to 49.3% at FF (full9)
   * - SLVT share
     - 32% of instances at most
     - 14.0% of logic cells, 9.4% with fill and taps (full9)
   * - static IR drop, VDD / VSS
     - 2% per rail
     - 1.19% (8.3 mV) / 1.13% (full9)
   * - outline
     - 29,630 um2 at most
     - 29,628 um2, 217.728 by 136.080 um (full9)
   * - utilization
     - 50% at the floorplan
     - 50.4% at the floorplan, 54.0% routed (full9)
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 judged DRC markers in the 62 windows drawn, LVS clean, 0 router
       violations (full9)
   * - size
     - about 50,000 placed instances
     - 45,822 cells and 3,438 taps (full9)
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30, 14 of 20
     - 100% lines, 99.4% branches; 96.7% and 95% caught (full9)
   * - power, workload at TT
     - 86.9 mW at most, the release's own goal
     - 88.13 mW, 56.9 mW of it the SRAMs'; missed, listed (full9)
   * - leakage of the logic at SS
     - reported
     - 0.534 mW (full9)

=======================  =====================================================
Release 1.2              Where
=======================  =====================================================
build                    ``make ECO=eco2 recover`` into ``build/eco2``
sign-off configuration   ``signoff/rfdac_eco2.toml``
run record               ``runs/2026-12-22-eco2.rst``
excerpts                 ``runs/signoff-eco2.txt`` (run full9),
                         ``runs/paths-eco2.txt``, ``runs/lane-skew-eco2.txt``,
                         ``runs/signoff-release-1.2.txt`` (run release-1.2)
open item                ``rfdac_eco2:goals:power_mw`` in ``tb/pending``
pictures                 ``runs/layout-eco2.png``, ``runs/eco2-area.png``
=======================  =====================================================

Release 1.1: an underflow repeats the beat before
-------------------------------------------------

Release 1.1 changes one function: an underflow, a beat with s_axis_tvalid
low, repeats the beat that entered the chain in the cycle before, where
release 1.0 gave four zero samples (the Blueberry-RFDAC interface, section
Sample stream). The change was reviewed before its layout work (Design
review, section Release 1.1 change review) and is a functional ECO on the
routed database of release 1.0: the RTL, model and testbench change is a
patch, which make applies to a copy of the released tree, and ``make
ECO=eco1 eco`` copies the new fan-in cones of the 88 changed endpoints into
the released database, removes the 118 cells that then drive nothing and
routes the touched nets again. Cells kept from release 1.0 keep their place
and size, and the ports, pins, outline and clock trees are those of release
1.0. The run record (ECO eco1: an underflow repeats the beat before
(release 1.1)) gives the cone, the figures and what failed on the way.

.. figure:: ../runs/eco1-area.png
   :alt: cells that the ECO of release 1.1 added and removed
   :width: 400

   The cells that the ECO of release 1.1 added and removed.

Release 1.1 is commit 6fd8a3a. From a clean checkout, ``make signoff`` on
that commit (run full8) rebuilt release 1.0 and the ECO and gave SIGNOFF
PASS for both configurations, and every own check passed on both layouts.
``make ECO=eco1 views`` wrote the views of release 1.1 into
``build/eco1/views/`` and its check passed, and ``signoff run
signoff/rfdac_eco1.toml --release`` (run release-1.1) gave SIGNOFF PASS
with the release bars, with no sign-off item pending.

The ECO's figures, of run full8:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - cells added, removed, resized, moved
     - 145, 183, 0, 0 at most (set from the change's cones)
     - 135, 118, 0, 0
     - sign-off frozen and goals
   * - nets routed again
     - 502 at most
     - 468, no clock or lane net among them
     - sign-off frozen and goals
   * - lane and clock figures against release 1.0
     -
     - within 0.2 and 0.3 ps of release 1.0's; the lane clocks move by
       0.2 ps at most
     - own comparison
   * - hold at FF
     - no negative slack
     - +8.2 ps
     - sign-off slack
   * - power, workload at TT
     -
     - 88.53 mW
     - sign-off power
   * - SLVT share
     - 32% of instances at most
     - 19.2% of logic cells, 9.9% with fill and taps counted
     - own cell report

The per-register clock arrival comparison that release 1.2 added (``make
ECO=eco1 check-eco-arrivals``) finds that release 1.1's clock arrivals miss
it: 207 of 7,075 clock pins arrive more than 0.5 ps away from release 1.0's
at SS (0.92 ps at most) and none at FF (0.48 ps at most), near the nets
that its ECO routed again. The miss is listed among the open sign-off items
as ``own:rfdac_eco1:check-eco-arrivals``, and ``make signoff`` counts a
failing own check as a listed miss only where such a row names it.

Release 1.1 is the standard block that is handed off, and the README's
targets table gives its figures. Run clean11 made them: ``make ECO=eco1
signoff-layout`` and then ``make signoff-layout`` on a clean checkout of
commit b2d42d4, which rebuilt the final DEFs of releases 1.0 and 1.1 equal
to run full14's byte for byte (md5 89b52d44 and 1ae5e81a), gave SIGNOFF PASS
for both, and passed every own check but the listed clock-arrival
comparison. Against release 1.0 in the same run, release 1.1's figures in
that table differ by more than 0.5 ps or 0.1% only in setup slack of
scan_shift (+270.3 against
+272.2 ps at SS, +620.5 against +621.3 ps at FF); the cause was not
traced.

.. figure:: ../runs/layout-eco1.png
   :alt: routed layout of release 1.1
   :width: 400

   The routed layout of release 1.1 (run clean11).

Targets and results of release 1.1, every figure of run clean11:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Target
     - Limit
     - Release 1.1 (run clean11)
   * - setup, func
     - no negative slack at 0.941 ns, with 28 ps of setup uncertainty and
       5% OCV
     - +3.6, +3.0, +3.0 ps at SS, TT, FF
   * - hold, func
     - no negative slack
     - +2.4, +7.5, +8.2 ps at SS, TT, FF
   * - setup, scan_shift
     - no negative slack at the 10 ns scan clock
     - +270.3 / +620.5 ps at SS / FF (release 1.0: +272.2 / +621.3 ps)
   * - hold, scan_shift
     - no negative slack
     - +25.6 / +8.2 ps at SS / FF
   * - placed WNS at SS
     - WNS no worse than -47 ps (5% of the period), with scan and clock
       gates, ideal clocks
     - +3.6 ps (release 1.0's placement)
   * - throughput per array
     - 2.125 GS/s
     - 2.1254 GS/s, 2 codes a cycle
   * - latency to the pins
     - 20 cycles at most from the input register, fixed
     - 17 cycles, spread 0
   * - clk_dac insertion, skew
     - 350 ps, 80 ps
     - 216.9, 29.8 ps SS; 132.4, 21.1 ps FF
   * - clk_rx insertion
     - 350 ps
     - 147.0 ps at SS, 98.4 ps at FF
   * - lane data offset
     - 35 ps from the lane clock's half-period point
     - -15.9..-4.9 ps SS, -11.2..-1.3 ps FF
   * - lane window margin
     - no negative margin, with 28 / 8 ps of uncertainty and 5% derates
     - 2.9 ps at SS, 3.2 ps at FF
   * - array setup, hold
     - 70 ps, 50 ps at the pins, to the lane clock
     - 369.4 ps, 378.1 ps to spare
   * - lane-to-lane spread
     - 120 ps
     - 3.8 ps at SS and at FF
   * - lane clock pins against clk_dac
     - each edge 15 to 135 ps after the mean clk_dac arrival, so within
       120 ps of each other
     - setup 17.6 ps at SS (the clock report's clk_dac group, 29.2 ps
       without the lane clock pins); hold at least 8.9 ps at FF (that
       group's worst, a scan path)
   * - lane clock duty cycle
     - stated
     - 49.5 to 49.6% SS, 49.2 to 49.3% FF
   * - SLVT share
     - 32% of instances at most
     - 9.9% of instances, 19.2% of logic
   * - static IR drop
     - 2% per rail
     - 1.19% VDD (8.35 mV), 1.13% VSS
   * - outline
     - 1.6:1, long side north, 29,630 um2 at most
     - 217.728 by 136.080 um, 29,628 um2
   * - utilization
     - 50% at the floorplan
     - 50.4% at the floorplan, 54.4% routed
   * - layers
     - signals on M1 to M7, power on M8 and M9
     - no net above M7, supply pins on M9
   * - DRC, LVS, routing
     - no class of marker beyond a stock block's
     - 0 judged DRC markers in the 62 of 308 windows drawn, LVS clean, 0
       router violations
   * - size
     - about 50,000 placed instances
     - 45,822 cells and 3,438 taps
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 99.4% of branches
   * - mutants caught
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
   * - power, workload, TT
     - none; reported
     - 88.53 mW, 56.9 mW of it the SRAMs'
   * - logic leakage at SS
     - none; reported
     - 0.655 mW

Closed in this release: the change itself, with its review, its testbench
runs and their coverage and mutants, an ECO that keeps every other cell,
the ports, pins, outline and clock trees of release 1.0, the lane and clock
figures within 0.2 and 0.3 ps of release 1.0's, and sign-off excerpts whose
paths are relative to the project.

Open in releases 1.0 and 1.1, and written down in the run records:

- The lane windows keep 2.9 ps at SS and 3.2 ps at FF in the per-lane skew
  report, and sign-off's slack on them is 2.4 ps (hold at SS), short of the
  5 ps aimed at, in both releases. The attempts and what limits the margin
  are in the run record Margin on the lane windows and the plan
  (Blueberry-RFDAC plan, section Lane window). A lane clock launched by a
  flip-flop like the data is the way to more margin, and it is an RTL
  change that neither release makes.
- Sign-off's drc checks a sample of the die's 308 windows of 10 um: 62 on
  each layout's own run. On the layout of release 1.0, five draws together
  checked 165 of them (run record DRC coverage of the die).
- The SRAMs have only a typical view, so timing and power through them are
  estimates.
- Two mutants survive in both releases, both of logic that no legal input
  can observe, and the new testbench runs have the weaknesses listed in the
  table of runs (Runs, section Verification notes).

=======================  =====================================================
Release 1.1              Where
=======================  =====================================================
build                    ``make ECO=eco1 eco`` or ``make ECO=eco1 final`` into
                         ``build/eco1``
change                   ``eco/eco1.patch``
sign-off configuration   ``signoff/rfdac_eco1.toml``
run record               ``runs/2026-12-21-eco1.rst``
excerpts                 ``runs/signoff-release-1.1.txt`` (run release-1.1)
open item                ``own:rfdac_eco1:check-eco-arrivals`` in
                         ``tb/pending``
clean11 excerpts         ``runs/signoff-clean11.txt``,
                         ``runs/paths-clean11.txt``,
                         ``runs/lane-skew-clean11.txt``,
                         ``runs/power-clean11.txt``
pictures                 ``runs/layout-eco1.png``, ``runs/eco1-area.png``
=======================  =====================================================

Release 1.0: the standard block
-------------------------------

Release 1.0 is the standard block, commit 271a0f2, signed off by runs full6
(``make signoff``) and release-1.0 (``--release``), and it stays buildable
with the same targets: ``make final`` builds it in ``build/rfdac`` and
``make views`` writes its views into ``build/rfdac/views/``, as on that
commit, and ``make signoff`` rebuilds and signs it off before it builds and
signs off the ECO on it. Its RTL, frozen at commit 21f6609 (Blueberry-RFDAC
plan, section RTL freeze), and its testbench stand unchanged; release 1.1
changes the RTL only through its ECO's patch, and releases 1.2 and 1.3 not
at all.

The lane windows are the thinnest margins of the block, for the reasons in
the plan (Blueberry-RFDAC plan, section Lane window). After routing, a
scripted stage trims each lane's forwarding chain from its window slack at
SS and FF and sizes up any driver left with a slow slew; ``make`` runs it
between routing and the final stage.

.. figure:: ../runs/units-full6.png
   :alt: placement of release 1.0 by unit
   :width: 400

   The placement of release 1.0 with each unit in its own colour, beside
   its routed layout.

Figures of release 1.0 that the later releases keep or that differ from
theirs, of run full6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - placed design at SS, scan and clock gates in, ideal clocks
     - WNS no worse than -47 ps (5% of the period)
     - +3.6 ps
     - flow placement report (``3_place_timing.rpt``)
   * - setup, scan_shift, SS
     - no negative slack
     - +272 ps and more
     - sign-off slack
   * - lane clock pins against the mean clk_dac arrival
     - each edge 15 to 135 ps after it, so within 120 ps of each other
     - slack 19.3 ps at SS (latest edge), 21.4 ps at FF (earliest edge)
     - timer, worst path to each lane clock pin on the layout of full6

Its open items are those listed under release 1.1, which stand for both
releases.

=======================  =====================================================
Release 1.0              Where
=======================  =====================================================
build                    ``make final`` into ``build/rfdac``
views                    ``make views`` into ``build/rfdac/views/``: layout
                         ``rfdac.gds`` and netlist ``rfdac.v`` (from ``make
                         final``), abstract ``rfdac.lef``, timing views
                         ``rfdac_slow.lib`` and ``rfdac_fast.lib``, parasitics
                         ``rfdac_slow.spef`` and ``rfdac_fast.spef``, plain SDC
                         per mode and corner (``rfdac_func_slow.sdc`` and
                         three more), per-lane skew reports
                         ``lane_skew_ss.txt`` and ``lane_skew_ff.txt``, and
                         the views' check in ``check/``; releases 1.1 and 1.2
                         write the same files into ``build/eco1/views/`` and
                         ``build/eco2/views/``
sign-off configuration   ``signoff/rfdac.toml``
excerpts                 ``runs/signoff-2026-12-21-full6.txt`` (run full6),
                         ``runs/signoff-2026-12-21-release-1.0.txt`` (run
                         release-1.0)
run records              ``runs/2026-12-21-release-1.0.rst``,
                         ``runs/2026-12-21-lane-margin.rst``,
                         ``runs/2026-12-21-drc-coverage.rst``
picture                  ``runs/units-full6.png``
=======================  =====================================================
