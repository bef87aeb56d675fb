DRC coverage of the die
=======================

The die of 217.728 x 136.080 um is checked by the sign-off's drc in windows.
It has ceil(217.728 / 10) = 22 columns and ceil(136.080 / 10) = 14 rows, and
the die is divided equally, so each of the 308 windows measures 9.8967 x
9.7200 um. Every shape within 0.6 um of a window is written whole into that
window's GDS, together with the nearest tap cell, and the flow's KLayout deck
runs on each file. A run checks 62 windows, a fifth of the die rounded up.
Windows are named ``xCyR`` below, by column and row from the lower left.

Runs on the layout of full4: ``signoff run signoff/rfdac.toml --only drc
--seed N --out build/drc/seed_N -j 4`` for seeds 1 and 2, one after the
other, on ``build/rfdac/final/rfdac.gds`` (sha256 aea36081...568c5a). Seed 0
is the draw of full4 itself (``make signoff``, ``build/signoff/rfdac``). The
section Final layout gives the same for the layout of release 1.0.

Windows of each run
-------------------

The window files record no place. ``tests/drc_windows.py`` takes each
``window*.gds`` of a run folder as the grid square whose box, grown by 0.6 um,
touches at least 90% of the file's shapes and leads the next square by 0.1 or
more. It fails on a file that fits no single square, and when the number of
files differs from the count in the run's report. ``--self-test`` builds small
runs and shows it failing on such inputs. Counting shape centres instead puts
the sparse window x17y4 into x18y4, because the wires that reach over the SRAM
there start in the next column.

The draw is a weighted sample without replacement, and each seed gives a new
one. It favours windows with more signal wiring. A window without signal wires
weighs about a hundredth of the busiest, so windows over the SRAMs are seldom
drawn.

=====  =========  ========  =====  ============  =======  ==============  ===========  ==========
Seed   Run        Windows   New    Union after   drc      Outside stock   Stock        Time
                                                          rules           markers
=====  =========  ========  =====  ============  =======  ==============  ===========  ==========
0      full4      62        62     62            PASS     0               29,980       998 s at
                                                                          (16 rules)   -j 8
1      seed_1     62        44     106           PASS     0               30,754       919 s,
                                                                          (15 rules)   3,145 s CPU
2      seed_2     62        25     131           PASS     0               29,681       804 s,
                                                                          (13 rules)   2,790 s CPU
=====  =========  ========  =====  ============  =======  ==============  ===========  ==========

Seed 0 ran inside the whole sign-off, beside other checks, so its CPU time
was not measured. Times of seeds 1 and 2 are wall and CPU (user and system)
of the whole ``signoff run`` command at ``-j 4``.

No run found a marker outside the rules that stock blocks break, so there was
no miss to trace to a cell or wire. The stock markers by rule:

==============  =======  =======  =======
Rule            Seed 0   Seed 1   Seed 2
==============  =======  =======  =======
V4.M5.AUX.2     7,948    7,801    7,976
V7.M8.AUX.2     7,261    7,579    6,279
V2.M3.AUX.2     3,501    3,601    3,691
V5.M6.AUX.2     3,345    3,555    3,559
V6.M7.AUX.2     2,816    3,000    2,496
M1.S.2          2,263    2,306    2,525
LIG.S.4-5       2,262    2,297    2,527
M4.S.5          475      511      524
M5.S.5          56       70       72
M4.S.3          19       12       18
GATE.S.1        11       0        0
LIG.LISD.S.7    8        4        0
V0.S.1          6        5        3
M4.S.4          3        8        10
V1.S.4          4        4        0
LIG.SDT.S.8     2        1        1
==============  =======  =======  =======

Coverage of the layout of full4
-------------------------------

The three draws together checked 131 of the 308 windows. The map gives the
first seed that checked each window, and a dot where none did::

  y13 . 2 . . . . . . . . . . . . . . . . . . . .
  y12 . . . . . . . . . . 1 . . . . . . . . 1 0 .
  y11 . . . . . . . . . . 0 . 1 . . . . . . . . .
  y10 . . 2 . . . . . . 2 0 2 . . . . . . . . 0 .
  y9  . 1 . 0 . . . . . 1 2 0 . . . . . . . 0 . 2
  y8  0 0 . 2 . . . . . 0 0 1 . . . . . . 2 1 1 .
  y7  2 0 0 . 2 1 1 0 0 0 1 . . . . 1 0 0 1 0 0 2
  y6  . 0 1 0 . 0 2 0 2 1 0 1 . . 0 . 2 1 2 0 1 .
  y5  0 0 1 1 1 . . 0 0 1 1 0 . 2 . 0 . 0 0 . 0 .
  y4  . 2 0 0 . . . 0 2 . . . 1 1 . . . 0 1 . 0 .
  y3  . . . . . . . 1 0 . . 1 2 1 . . . . 0 2 1 .
  y2  . 1 . 2 . . . 1 1 . 0 0 . 0 . . . . . 2 . 1
  y1  1 0 0 2 . . 0 . 0 1 0 2 0 0 . . . 1 1 2 0 .
  y0  . . 1 0 0 . 0 0 1 1 . 0 . 1 . 0 0 . 0 1 . 1
      x0                                        x21

Of the 177 windows not checked, 57 lie at least 90% over the SRAMs, where the
GDS holds only the wires and grid above the black boxes. Another 42 lie partly
over them, and 78 lie in the standard-cell area, among them busy windows such
as x14y0, x20y9 and x1y10.

Whole-die run
-------------

The flow's ``drc`` target runs ``klayout -zz -rd in_gds=GDS -rd
report_file=REPORT -r $(KLAYOUT_DRC_FILE)``, and on ASAP7 that variable names
the platform's ``drc/asap7.lydrc``. The deck reads the top cell of ``in_gds``,
calls ``tiles(1000.um)`` and then ``deep``, so it runs hierarchically, and it
sets ``threads(8)`` in its own text. The sign-off's window deck is the same
text with those three lines blank, so it runs flat. To pin the
run to 4 threads, the deck ran from a copy in ``build/drc_whole`` with only the
``threads`` line changed. The run on ``build/rfdac/final/rfdac.gds`` (sha256
aea36081...568c5a, the layout of full4) was::

  timeout 3600 klayout -zz -rd in_gds=build/rfdac/final/rfdac.gds \
    -rd report_file=build/drc_whole/rfdac.lyrdb -r build/drc_whole/asap7.lydrc

It did not finish within the hour, and no report was written.

====================  ===================================
Wall time             5,106 s, then killed
CPU time              5,336 s (user and system)
Peak memory           16.0 GiB, still rising when killed
Rules done            44 of the 266 outputs that run
Markers               none listed
====================  ===================================

The well, fin, gate and first active rules took about 1,360 s, as the sum of
the step times in the deck's log. The next rule, the latch-up check
ACTIVE.LUP.1, grows every n-type active area of a transistor by 30 um and
keeps the grown areas that touch no substrate tap (p-type active outside the
n-well). Its ``not_interacting`` step ran on one thread from then until the
process was killed, while memory grew from 5.4 to 16 GiB. The last lines of ``build/drc_whole/drc.log``::

  "-" in: asap7.lydrc:186
      Polygons (raw): 3438 (flat)  4 (hierarchical)
      Elapsed: 3.260s  Memory: 5421.00M
  "&" in: asap7.lydrc:186
      Polygons (raw): 3438 (flat)  4 (hierarchical)
      Elapsed: 1.150s  Memory: 5393.00M
  "not_interacting" in: asap7.lydrc:186

KLayout averaged 1.04 cores over the run, so the 4 threads helped only in the
first rules. Other jobs loaded the machine at the start (load 15 on 15
cores, later 4 to 6). KLayout ignored the TERM signal that ``timeout`` sent at
3,600 s, so the process was killed at 5,106 s.

Final layout
------------

The layout of release 1.0 (full6, whose final DEF equals full5's byte for
byte) was drawn with seed 0 inside ``make signoff`` and with seeds 1 to 4 by
``signoff run signoff/rfdac.toml --only drc --seed N --out build/drc_seed_N
-j 3``, two at a time, on the GDS of full5. ``tests/drc_windows.py`` listed
the windows of each run.

=====  ========  =====  ============  =======  ==============  ===========  ========
Seed   Windows   New    Union after   drc      Outside stock   Stock        Time
                                               rules           markers
=====  ========  =====  ============  =======  ==============  ===========  ========
0      62        62     62            PASS     0               29,847       995 s
1      62        41     103           PASS     0               29,928       1,056 s
2      62        24     127           PASS     0               30,610       1,107 s
3      62        18     145           PASS     0               29,965       960 s
4      62        20     165           PASS     0               30,978       934 s
=====  ========  =====  ============  =======  ==============  ===========  ========

The five draws checked 165 of the 308 windows, and none found a marker
outside the rules that stock blocks break. The map gives the first seed that
checked each window, and a dot where none did::

  y13 . 2 4 . . . . 3 . . . . 1 4 . . . . . . . .
  y12 . 3 . . . . . . . . 0 3 . . . . . . 3 1 0 3
  y11 . . . . . 4 . . . 3 0 . 1 . . . 4 . . . 4 3
  y10 3 4 2 . . . . . . 2 0 2 4 4 . . . . . . 0 .
  y9  . 1 . 0 . . . . . 1 2 0 . . . . . . . 0 3 2
  y8  0 0 4 2 . . . . . 0 0 1 . . . . . . 2 1 1 .
  y7  2 0 0 . 2 1 1 0 0 0 1 4 4 3 4 1 0 0 1 1 0 0
  y6  . 0 1 0 . 0 2 0 2 1 0 1 . 4 0 4 0 1 2 0 1 1
  y5  0 2 1 1 0 . . . 0 1 1 0 3 2 . 0 . . 0 . 0 .
  y4  . . 4 0 . . . 0 2 3 . . 2 . . . . 0 1 4 0 .
  y3  . . 3 4 . . . 1 3 . . 0 2 1 4 . . . 0 . . .
  y2  . 1 3 0 . . . 1 2 4 0 0 1 0 . . . . 3 . . 1
  y1  1 0 0 2 1 2 0 . 0 1 0 2 0 0 . . . 1 1 2 0 3
  y0  . . 2 0 0 1 0 0 1 1 . 0 3 . . 0 0 . 0 1 4 1
      x0                                        x21

Most of the 143 windows left lie over the eight SRAMs, where the weighted
draw seldom goes, since the GDS holds only the grid and a few wires above
their black boxes.

Not covered
-----------

The die is not covered. A simulation of the weighted draw, with weights from
the routed segments of each window in the DEF, reached 129 windows after
three draws on the layout of full4 (131 in the runs) and needed a median of
about 430 draws (318 to 609 for the 10th and 90th percentiles) to reach all
308, about 350 core-hours at 0.8 core-hours a draw. The flow's deck over the
whole die, the project's stand-in for the windows that no draw reached, did
not finish within the hour either, so no check of the project's own covers
them, and the script written for it was not kept.
