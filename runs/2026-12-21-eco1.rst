ECO eco1: an underflow repeats the beat before (release 1.1)
============================================================

Release 1.1 changes one function of release 1.0: a beat with s_axis_tvalid
low repeats the beat that entered the chain in the cycle before, where 1.0
gave four zero samples. The change is ``eco/eco1.patch`` (RTL, model and
testbench), applied by ``make ECO=eco1`` to a copy of the released tree in
``build/eco1/src``. The layout is an ECO on the routed database of release
1.0, which make rebuilds from its own tree first (``make ECO=eco1 eco``,
stages in ``flow/eco.mk``).

The cone
--------

Synthesis of the patched RTL gives 39,215 cells against 39,304 for the
release. Flat synthesis numbers and shapes its gates afresh, so the two
netlists were first compared by the structure of each endpoint's fan-in
cone: 5,835 endpoints differed, and their cones held 30,009 gates. That
compare was dropped. The equivalence checker instead compared the two
synthesized netlists with registers paired by name: every point but 88 was
proved equal, and the 88 that differ are

- the D inputs of the 64 stage-1 registers ``u_align.x_ie``, ``x_io``,
  ``x_qe`` and ``x_qo``, which now load their own output on an underflow;
- 24 address pins of the droop SRAMs: bits 7:4 of ie and qe and 7:0 of io
  and qo, which the stage-1 codes' next values address.

Their fan-in cones in the new synthesis hold 131 gates (64 OAI22, 18 AO32,
6 AOI22, 27 INVx1, 8 AND2, 8 OR2), and the old cones 131 gates in the
release's synthesis and 183 cells in its layout, where repair buffers and
hold buffers join them.

Targets set from the cone
-------------------------

The ECO's own targets are goals on sign-off's frozen figures in
``signoff/rfdac_eco1.toml``, set from the cones before the layout work.

=================  =======  ============================================================
Figure             Limit    Derivation
=================  =======  ============================================================
cells_added        145      the new cones' 131 gates, and a tenth more for buffers that
                            the repair of their nets may need
cells_removed      183      every cell of the old cones in the release's layout
cells_resized      0        every kept cell is held during the repair
cells_moved        0        every kept cell is locked while the new cells are legalized
nets_rerouted      502      the new cones' 131 nets, the 166 and 102 nets that the new
                            and the old cones read, the 88 endpoint nets, and 15 nets of
                            repair buffers
=================  =======  ============================================================

The stage
---------

``flow/eco_apply.tcl`` reads the final database of release 1.0:

1. It creates the new cones' gates under the names ``eco1_0`` to
   ``eco1_130`` and their nets.
2. Each endpoint moves to its new net at the highest point of its old
   buffer tree that leads only to endpoints of that net, so the hold
   buffers in front of the SRAM pins stay. An endpoint whose net also
   serves unchanged pins moves alone. 88 loads moved.
3. Each input that comes from a register takes the copy of that register's
   output, through the buffers that carry it already, whose driver lies
   nearest the new gate.
4. Gates that then drive nothing are removed, in rounds: 118 cells.
5. The new cells start at the middle of the pins that they serve. Fillers
   within 2.7 um and 3.5 rows of each give way, every other cell is
   locked, and the new cells are legalized.
6. The new nets get the flow's repair at SS and FF on their placed wires,
   with every cell and net of the release held and a tenth of the slew and
   capacitance limits kept in hand: 3 buffers on two nets with slow slews,
   new sizes for 55 of the new gates, and 1 hold buffer at a hold margin of
   5 ps. The repair's cells are legalized in the same way. 8,386 fillers
   gave way in all.
7. Keep-outs on M4 to M7 around the clock nets near the change (31,624
   rectangles, 0.15 um clear of every wire, via and pin) stand while the
   touched nets are routed incrementally, then go. 8,368 fillers fill the
   gaps.

The final stage of the flow then writes the final report, DEF, netlist and
GDS. The paths that the ECO touched are timed with extracted wires, one
corner a session (``flow/eco_timing.tcl``), and the stage fails on a
violation.

Result
------

In run full8, ``make signoff`` on commit 6fd8a3a from a clean checkout with
an empty build folder, the configuration of the ECO gave SIGNOFF PASS: 30
checks passed, and antenna, rebuilt, levels and faults were not applicable.
Release 1.0 in the same run gave SIGNOFF PASS with 29 checks, its final DEF
byte for byte that of run full6, and every own check passed on both
layouts. Run release-1.1, ``signoff run signoff/rfdac_eco1.toml --release``
with its own ``--out`` on the layout of full8, gave SIGNOFF PASS with the
release bars, 30 checks passed and nothing left out
(``signoff-release-1.1.txt``). ``make ECO=eco1 views``, on a build whose
ECO layout is byte for byte that of full8 (final DEF md5 1ae5e81a), wrote
the views of release 1.1, and their check against that layout's sign-off
figures passed.
Its record check held the main figures within 2% of those that run eco1
recorded in ``runs/signoff.csv``. The goals check read

::

  cells_added      135 (at most 145)
  cells_removed    118 (at most 183)
  cells_resized      0 (at most 0)
  cells_moved        0 (at most 0)
  nets_rerouted    468 (at most 502)

and frozen passed its seven items: ports, pins, pin order, outline, clock
tree, placement (the 118 removed cells are listed under ``except``), and no
unmatched name. 468 nets is the sum of the 215 nets whose wires changed,
the 135 new nets and the 118 that went with the removed cells. No clock net
and no lane net is among them.

The paths through the ECO, with extracted wires (``build/eco1/eco``):

=======  ======================================  =====================================
Corner   Setup, worst over 176 paths             Hold, worst over 176 paths
=======  ======================================  =====================================
SS       +148.8 ps, io droop address bit 3       +106.1 ps, ``u_align.x_io[15]``
FF       +524.2 ps, io droop address bit 3       +27.3 ps, qe droop address bit 4
=======  ======================================  =====================================

No pin of the block is over 288 ps of slew at SS, the limit that the
release's own slew stage holds.

Sign-off's worst slack per mode and corner and the lane windows of the
per-lane skew reports, release 1.0 against the ECO, both from run full8:

==================================  ============  ============
Figure                              Release 1.0   Release 1.1
==================================  ============  ============
func, SS, setup                     +3.6 ps       +3.6 ps
func, SS, hold                      +2.4 ps       +2.4 ps
func, FF, setup                     +3.0 ps       +3.0 ps
func, FF, hold                      +8.2 ps       +8.2 ps
scan_shift, SS, setup               +272.2 ps     +270.3 ps
scan_shift, SS, hold                +25.6 ps      +25.6 ps
scan_shift, FF, setup               +621.3 ps     +620.5 ps
scan_shift, FF, hold                +8.2 ps       +8.2 ps
lane windows, worst margin, SS      +2.9 ps       +2.9 ps
lane windows, worst margin, FF      +3.2 ps       +3.2 ps
placed cells                        45,805        45,822
cell area                           6,578.2 um2   6,579.0 um2
wire length                         333,737 um    338,845 um
power, workload at TT               88.47 mW      88.53 mW
==================================  ============  ============

The wire grew by 1.5%, more than the new cones need, since the touched nets
that already existed were routed again in whole and around the keep-outs.

The lane outputs, the forwarding chains and the clock trees are not part of
the change. ``make ECO=eco1 check-eco-unchanged`` compares every figure of
the per-lane skew reports at SS and FF and the tree and lane lines of the
clock reports with those of release 1.0, within 0.5 ps. In run full8 the
per-lane skew reports moved by 0.2 ps at most at SS and 0.1 ps at FF. The
clock reports moved by 0.3 ps at SS, where the clk_dac skew went from 29.5
to 29.8 ps and the latest clk_dac pin from 216.7 to 216.9 ps, and by 0.1 ps
at FF. No clock or lane net was routed again, so these shifts come from the
wires that appeared or went near them. Its self test, a copy of the SS clock
report with one lane's clock 0.6 ps late, fails as it must.

.. image:: eco1-area.png
   :alt: the changed area of ECO eco1
   :width: 700

The picture (``make ECO=eco1 records RECORD_NAME=eco1``) shows the area of
the change: the removed cells stood along the south edge beside the input
registers and by the SRAMs' pin edges, and the new cells are placed at the
middle of the pins that they serve, 1.2 um from that point for half of
them, within 30 um for nine tenths and 41 um at most, where the rows are
full.

What failed on the way
----------------------

- The structural compare of the two netlists, as above.
- The first placement left fillers only within one cell width and 1.5
  rows of each target: half of the new cells landed 10 um or more away, one
  87 um. The wider window gave the figures above.
- With the new gates as synthesis sized them, an SS setup path to an io
  droop address missed by 2.1 ps (sample_valid's flop drove 7 loads with a
  315 ps slew, then an OR2 drove 16), and an FF hold path to a qe droop
  address missed by 4.1 ps. The repair of the new nets mended both.
- The first stage moved every load of an endpoint's net onto the new net,
  also where the net served pins outside the change; 15 loads moved so.
  Sign-off's equivalence check passed, since those pins took the same
  function, but the stage now moves such an endpoint alone.
- With the repair on the new cells' targets, before they were legalized,
  one new gate that legalization had moved drove a 344 ps slew at SS
  against the library's 320 ps, which sign-off's electrical check failed.
  The cells are now legalized first and the repair keeps a tenth in hand,
  and the stage's own timing check holds every pin to 288 ps at SS.
- A full adder whose second output still had loads was removed as dead,
  since the test looked at its first output only. Sign-off's structure check
  found the undriven pin, and a cell now counts as dead only when none of
  its outputs has a load.
- New wires on the M7 tracks beside the clk_dac root added 0.2 fF to it and
  moved every clk_dac arrival by up to 0.6 ps at SS, over the 0.5 ps
  allowed. Keep-outs around every clock net in the area (15,643 rectangles,
  twice the spacing from the wires parsed from the DEF) met shapes that they
  did not see and left 47 router violations. Keep-outs around the clock
  roots alone first clashed with the port pins, and with the pins cleared
  the router rerouted clk_dac, clk_cfg and clk_rx themselves (+1.6 ps).
  Keeping 0.1 um from every wire and pin left only clk_cfg rerouted, and
  keeping the same from every via as well left no clock net rerouted
  (0.3 ps). Adding the roots' first nets gave 0.2 ps. With the endpoints
  moved alone, a new wire beside the hand-built clock trunk added 0.4 fF to
  it and 0.5 ps to the lane clocks. Keep-outs around every clock net near
  the change, 0.1 um clear, left one clock leaf rerouted; 0.15 um clear
  left none, and the figures above.
- The power check needs the workload run's plusargs in full once they carry
  the cases folder.
- Run full7, ``make signoff`` on commit 2c3a06b from a clean checkout, gave
  SIGNOFF PASS on both configurations, and every own check passed on both
  layouts, but make ended with an error: the copy of sign-off's output
  could not open its file before sign-off made the folder. Commit 6fd8a3a
  makes the folder first, and run full8 repeated the whole run.

Not checked
-----------

- The comparison with release 1.0 holds the reports' figures: the range and
  skew of each clock's arrivals, the SRAM clock pins and the lane figures.
  It does not compare each register's arrival. The plain SDC of the views,
  whose port delays follow the mean clk_dac arrival at the port registers,
  moved by 1.1 ps at SS, so the arrival at some port registers near the
  change moved by more than the 0.3 ps that the reports show; keep-outs
  cover M4 to M7 only, and the clock leaves there run on M2 and M3.

- Sign-off's drc drew 62 of the die's 308 windows on the ECO layout, as on
  the release; the rest are not checked.
- The SRAMs have typical views only, so every figure through them is an
  estimate.
- The testbench weaknesses of the new runs are listed in ``runs/README.rst``.
