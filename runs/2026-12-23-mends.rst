ECO eco3 on releases 1.2 to 1.5: releases 1.2.1 to 1.5.1
=========================================================

Release 1.6 mends four faults that releases 1.0 to 1.5 have at a reset of
the clk_dac domain (run record ECO eco3: four faults at a clk_dac reset
mended (release 1.6)). Releases 1.2 to 1.5 carry the function of release
1.1, so each has all four. Releases 1.2.1 to 1.5.1 are the same mend, ECO
eco3, on the routed database of each of them, as release 1.6 is on release
1.1's:

=======  ==============================  ======================================  ==========================
Release  Start, its layout               Make command, build folder              Tree
=======  ==============================  ======================================  ==========================
1.2.1    release 1.2, the power          ``make ECO=eco3 ON=eco2 final``,        release 1.6's
         recovery (``build/eco2``)       ``build/eco2-eco3``
1.3.1    release 1.3, the compact        ``make VARIANT=compact ECO=eco3         release 1.6's
         derivative (``build/compact``)  final``, ``build/compact-eco3``
1.4.1    release 1.4, the speed grade    ``make VARIANT=fast ECO=eco3 final``,   release 1.6's, then
         (``build/fast``)                ``build/fast-eco3``                     ``eco/fast.patch``
1.5.1    release 1.5, the register-file  ``make VARIANT=regfile ECO=eco3         release 1.6's, then
         derivative (``build/regfile``)  final``, ``build/regfile-eco3``         ``eco/regfile.patch``
=======  ==============================  ======================================  ==========================

Each make first builds its start from the start's own tree and settings,
and the start's layout is the one released: in this work the final DEFs of
releases 1.2 to 1.5 came out with md5 99f71df8, d63f414b, 26ff87d0 and
132c7f1a, those of their release runs. The derivative's settings in
``flow/variant.tcl``, its clk_dac period, its macros and its limits stay
those of the derivative.

The trees
---------

Each tree is the released tree with ``eco/eco1.patch`` and
``eco/eco3.patch`` applied, and for a derivative with a patch of its own
that patch after them. The trees of releases 1.2.1 and 1.3.1 hold the same
files as release 1.6's tree but for the paths in ``design.json``, and their
synthesized netlists equal release 1.6's byte for byte. ``eco/regfile.patch``
applies after ``eco/eco3.patch`` with line offsets only. ``eco/fast.patch``
applies with a fuzz of 2 at its first hunk of ``tb/rfdac_tb.sv``, whose
trailing context ``eco/eco3.patch`` changed with one parameter (SPARE_WORDS
after MAX_ACCESSES); the patched bench was read there and holds TAIL_BEATS =
1200 with MAX_ACCESSES and SPARE_WORDS after it.

The reset tests on each tree
----------------------------

``make VARIANT=fast ECO=eco3 check-reset-hazards`` and the same for regfile
ran the twelve runs of each tree's design.json with both checks of
``tb/rfdac_checks.sv`` bound: 12 of 12 passed on each, with the checks
silent, the speed grade's at its 0.833 ns. Each self test runs the four
sequences of test=reset_dac on the RTL of the release that the ECO starts
from, with the new tree's bench, and each sequence caught its fault there:

=============  ======================================  ======================================
Sequence       Release 1.4, at 0.833 ns                Release 1.5
=============  ======================================  ======================================
chained        read of 0x0011 right behind another,    the same line at 7434.700 ns
               rst_dac_n low for 0.5 cycles from
               0.30 cycles after its sampling edge:
               completed without cfg_err, at
               7414.700 ns
short_pulse    SATURATE ie reads 1 after a rst_dac_n   the same line at 7304.700 ns
               pulse of 0.50 cycles at phase 0.10,
               at 7294.700 ns
sram_pins      ``u_pd_ie.u_droop.u_droop_ram``: addr   the same at 7170.249 ns
               changed off the rising edge of clk at
               7157.020 ns
torn_answer    ``u_dac_access.answer_check``:          the same
               table_error changed from 0 to 1 with
               table_acknowledge high
=============  ======================================  ======================================

The first self test of the speed grade ran the sequences at the bench's
default period of 0.941 ns and also caught each fault; the self test now
gives a tree's own clk_dac period to each sequence, as design.json gives it
to every other run. The trees of releases 1.2.1 and 1.3.1 are release 1.6's
tree; the own checks of each (``make ECO=eco3 ON=eco2 own-checks`` and
``make VARIANT=compact ECO=eco3 own-checks``) ran the same check on it, and
12 of 12 runs passed with the checks bound, and their self tests, on the
RTL of releases 1.2 and 1.3, which is release 1.1's, caught each fault with
the lines of release 1.6's run record (chained at 7434.700 ns, short_pulse
at 7304.700 ns). The own checks of releases 1.4.1 and 1.5.1 ran the checks
above once more, with the same results. ``check-reset-paths`` traced each
final netlist (section Sign-off).

The cones and the goals
-----------------------

The equivalence checker compared each tree's synthesis with that of the
start's function, registers paired by name, and found the same 145 changed
endpoints as for release 1.6. ``flow/eco_goals.py`` (``make ... eco-goals``)
then traced the old cones in each start's final netlist and set the ECO's
goals before the layout work, with the rule of release 1.6's goals: the new
cones' gates and a tenth more, the old cones' cells, no kept cell resized or
moved, and the new cones' nets and a tenth more with the nets that the old
cones drive and the nets that both read. On release 1.1's netlist it gives
release 1.6's figures, but 1,592 nets where release 1.6's configuration
holds 1,591, as a tenth is rounded up here.

=======  ==========  ==========  ============  ============  ====================  ===================
Release  New cells   New nets    Old cells in  Old nets in   Goals: added,         Goal: nets routed
                                 the layout    the layout    removed               again
=======  ==========  ==========  ============  ============  ====================  ===================
1.2.1    363         383         446           466           400, 446              1,592
1.3.1    363         383         482           502           400, 482              1,628
1.4.1    369         389         473           493           406, 473              1,625
1.5.1    359         379         482           502           395, 482              1,623
=======  ==========  ==========  ============  ============  ====================  ===================

Every cone reads 354 nets new and 350 old. The speed grade's synthesis at
0.833 ns and the register-file derivative's differ from release 1.6's in a
few gates of the same cones.

The stage and its result
------------------------

``flow/eco_apply.tcl`` did on each start what it does for release 1.6. The
flow's timer on the ECO's database, extracted wires, one corner a session
(``build/*/eco/timing_*.rpt``):

=======  =============  ============  ============  ===============  ==========================
Release  Cells added,   After repair  Nets routed   Block worst at   Through the ECO: violating
         removed                      again         SS: setup/hold   endpoints at SS and FF
=======  =============  ============  ============  ===============  ==========================
1.2.1    363, 261       370           785           +3.7 / +2.9 ps   0
1.3.1    363, 260       374           820           +0.7 / +3.0 ps   0
1.4.1    369, 255       379           825           +2.9 / +3.0 ps   0
1.5.1    359, 256       374           834           +3.5 / +3.3 ps   0
=======  =============  ============  ============  ===============  ==========================

No pin is over 288 ps of slew at SS in any of them.

What failed on the way
----------------------

- The first ECO of release 1.3.1 stopped in ``flow/eco_apply.tcl`` with
  ``dbNet_getWire: the object was destroyed``. The timing repair of the new
  nets had rebuilt the logic of one new cone (RSZ-9903) and so taken away
  nets that the stage had listed to route again. The stage now finds the
  touched nets again by name after the repair and takes the nets of the
  cells that the repair made from those cells. Where the repair takes no
  net away the list is the same: release 1.1 and release 1.5.1, made again
  with the new stage, came out with the same final DEFs (md5 1ae5e81a and
  278c6199), and so did release 1.6 (section Release 1.6 unchanged).
- The first make of release 1.2's layout and a make of the goals ran at
  once, and each made the layout of release 1.1 again in the same folder,
  since the ECO's cones depended on the date of ``flow/eco_cones.py``,
  which the new checkout had made newer than the cones. One of them removed
  the other's files, and its stage failed. The cones now follow the content
  of their inputs, and the ECO's stage its stamp alone; release 1.1 was made
  again alone, with its final DEF as before.
- ``check-eco-arrivals`` fails on each mended release, as on release 1.6,
  and stands as a listed miss in ``tb/pending`` (section Sign-off).

Sign-off
--------

Each layout was signed off with the flow and configurations of commit
71c311b, one sign-off run at a time. ``make VARIANT=compact ECO=eco3
signoff-layout`` (run mend-compact-1) passed 29 checks and failed record,
since ``runs/signoff.csv`` had no row for the new configuration yet. The
recording runs (``signoff run signoff/rfdac_eco3_NAME.toml --record``, runs
mend-fast, mend-regfile, mend-eco2 and mend-compact) then wrote the rows,
and ``make ... own-checks`` ran the own checks on each layout beside the
next recording run. The release runs (``--release``, runs release-1.2.1 to
release-1.5.1) followed, one at a time.

=======  =======================================  ====================  ===============================
Release  Recording run                            Release run           Own checks
=======  =======================================  ====================  ===============================
1.2.1    SIGNOFF FAIL, 28 passed, the power goal  SIGNOFF FAIL, 29      all passed but
         (88.17 mW against 86.9 mW)               passed, the power     ``check-eco-arrivals``, listed
                                                  goal open
1.3.1    SIGNOFF PASS, 29 checks                  SIGNOFF PASS, 30      the same
1.4.1    SIGNOFF PASS, 29 checks                  SIGNOFF PASS, 30      the same
1.5.1    SIGNOFF FAIL, 28 passed, the power goal  SIGNOFF FAIL, 29      the same, after the rerun of
         (123.44 mW against 88.53 mW)             passed, the power     ``check-eco-unchanged`` below
                                                  goal open
=======  =======================================  ====================  ===============================

The power goals of releases 1.2.1 and 1.5.1 are those of releases 1.2 and
1.5, which miss them by the same causes (88.13 and 123.34 mW), and their
rows stood in ``tb/pending`` before the release runs. On release 1.5.1,
``check-eco-unchanged`` first failed: five lane clock arrivals of the
per-lane skew report at SS read 256.1 ps against 255.6 ps, a difference of
0.5 ps that the comparison computed as 0.5000000000000284, over its 0.5 ps
bound, while the same 0.5 ps passed at FF. The comparison now rounds a
difference to the figures' decimals; run again, it passed, and its self
test failed the copy with 0.6 ps as before. The windows and margins of
those lines were the same in both layouts.

The clock arrivals against each start, the own comparison of every
register's clock pin at SS and FF (0.5 ps):

=======  ===========================  ===============================  ====================
Release  Beyond 0.5 ps at SS          Beyond 0.5 ps at FF              Mean move at SS
=======  ===========================  ===============================  ====================
1.2.1    761 of 7,075, 1.02 ps at     376, 0.57 ps at most, all in     +0.31 ps
         most (u_pd_io 419, u_ea_io   u_pd_io
         278, u_enc_q 64)
1.3.1    115 of 7,075, 0.91 ps at     none (0.46 ps at most)           +0.18 ps
         most
1.4.1    14 of 7,075, 0.57 ps at      none (0.39 ps at most)           +0.25 ps
         most
1.5.1    96 of 7,103, 0.65 ps at      none (0.44 ps at most)           +0.07 ps
         most
=======  ===========================  ===============================  ====================

As on release 1.6 (+0.30 ps on average, 1,325 pins beyond 0.5 ps at SS),
nearly every clk_dac pin moved a little and in one direction, which points
at the load of the tree's upper nets; on release 1.2.1 the pins of one lane
branch (io) moved more on top of it, at both corners. The causes were not
traced. Each comparison is a listed miss in ``tb/pending``
(``own:rfdac_eco3_NAME:check-eco-arrivals``). ``check-eco-unchanged``
passed on each: the lane and clock report lines stayed within 0.4, 0.4,
0.3 and 0.5 ps at SS of releases 1.2, 1.3, 1.4 and 1.5.

``check-reset-paths`` traced each final netlist: the clk_dac reset reaches
only the data inputs of 183 flip-flops and the clk_cfg reset those of 39,
in each of the four, and its self test failed on each start's netlist,
where the clk_dac reset reaches the droop SRAMs' pins.

``make ... views check-views check-views-selftest`` wrote and checked the
views of each release against the sign-off figures of its recording run,
and each check and self test passed. For the integration notes' comparison
``make views`` also wrote the starts' views; their own check stopped for
want of a sign-off report of the starts in this work, and they were used
for the comparison alone (``flow/compare_views.py``).

The layouts from a clean checkout
---------------------------------

Run clean13 made the four releases from a clean clone of commit 71c311b,
one after another at 8 threads beside the release runs (``make ECO=eco3
ON=eco2 final`` in 613 s with releases 1.0, 1.1 and 1.2 first, then ``make
VARIANT=NAME ECO=eco3 final`` for compact, fast and regfile in 261, 316 and
290 s with their starts). Every final DEF equals the working build's:
ddfd861a (1.2.1), 96260d04 (1.3.1), 58fd5007 (1.4.1) and 278c6199 (1.5.1),
and the starts' equal those of their release runs (99f71df8 and the rest).
Sign-off was not run on that clone.

The whole sign-off from a clean checkout
----------------------------------------

Run full15, ``make signoff`` on a clean clone of commit 12e664d, alone at 8
threads, made each release handed off after its start and ran sign-off and
the own checks on it, one after another. It was stopped after 155 min,
during the sign-off of release 1.5.1, to land within the session:

=======  ===========================================  =========================================
Release  Sign-off                                     Own checks; final DEF
=======  ===========================================  =========================================
1.6      SIGNOFF PASS, 30 checks                      all passed but the listed clock
                                                      arrivals; 2d563903
1.2.1    SIGNOFF OPEN, 29 passed, the power goal      the same; ddfd861a
         open (listed)
1.3.1    SIGNOFF PASS, 30 checks                      the same; 96260d04
1.4.1    SIGNOFF PASS, 30 checks                      the same; 58fd5007
1.5.1    not reached: stopped during sign-off         not run
=======  ===========================================  =========================================

Every final DEF equals the working build's, and no own check failed that
``tb/pending`` does not list. Release 1.5.1 was signed off only in the
working build (runs mend-regfile and release-1.5.1), and its layout was
rebuilt byte for byte in run clean13.

Release 1.6 unchanged
---------------------

The ECO stage changed for this work, so ``make ECO=eco3 final`` made
release 1.6's ECO again after release 1.1's: the final DEFs came out with
md5 1ae5e81a and 2d563903, those of runs clean12 and release-1.6.

Not checked
-----------

- The reset checks run on RTL in the simulator only, as for release 1.6.
  The self tests of releases 1.4.1 and 1.5.1 show the faults in the RTL of
  releases 1.4 and 1.5; the layouts of those releases were not simulated
  with a reset.
- The causes of the clock arrival moves were not traced further than for
  release 1.6.
