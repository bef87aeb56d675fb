Compact derivative floorplans
=============================

The compact derivative puts release 1.1's function in a die of at most
23,700 um2 (plan, Compact derivative). The outline came out at 193.536 by
120.960 um (23,410 um2) on the first try and stayed, so the floorplans below
differ only inside it. Each was judged at placement and global route before
detailed routing, with ``make VARIANT=compact route``, and the last three
were built in a scratch copy of the working tree so that the sign-off run of
the one before could finish. Placed slack is the flow's at SS with scan
flip-flops, clock gates, derates and uncertainty (``3_place_timing.rpt``),
and the budget there is 47 ps, 5% of the period.

==========  ==========================================  =======  =======  ============  ==========================
Floorplan   Change                                      Free     Placed   Global route  Outcome
                                                        area     setup
==========  ==========================================  =======  =======  ============  ==========================
fp1         the plan as reviewed: 8.65 um centre        73.4%    +20.6    3 edges       routed clean; sign-off
            channel in both SRAM bands, lane regions                      over, 107%    failed electrical
            over the whole north strip, spine under it                    at the Q      (rst_cfg_n unbuffered)
                                                                          channel
fp2         middle cell-error SRAMs abut; lane regions  65.5%    +18.8    no overflow,  4 spacing violations
            the top 16 rows; spine in the north strip;                    103%          between the abutted
            trunk buffers at y 3 and 52 um; a port                                      SRAMs
            buffer for any input left without one
fp2b        middle cell-error SRAMs one x step apart    65.9%    +11.4    no overflow,  routed clean; sign-off
                                                                          103%          failed ir (4.18%) and
                                                                                        electrical again
fp2c        core grid 1.8 um from the SRAMs; the added  65.9%    +12.0    no overflow,  SIGNOFF PASS (run
            port buffer kept from the repair                              102%          compact)
==========  ==========================================  =======  =======  ============  ==========================

"Free area" is the share of the placer's free area that the cells fill
(from the placer's log); above the configured density of 0.60 the placer raises its
target to that figure.

Floorplan 1
-----------

The plan's first floorplan placed with 20.6 ps of setup slack, but the
placer found the cells filling 73.4% of its free area and raised its target
density to 0.74: the lane regions took the whole north strip, about
1,550 um2 of rows for 300 um2 of lane cells. Global routing ended with three
gcell edges over capacity (M3, M6 and M7), the tightest at 107% at
(143.6, 68.4) um, the mouth of the Q pair's cell-error channel, where two
pin edges of 518 signal pins each face 18.59 um. The route stage then did not
check overflow, and detailed routing closed with no violation. The review of
the plan found the same channel too narrow (design review, C1).

Sign-off on that layout passed every check but two: electrical found
rst_cfg_n reaching its synchronizer with no buffer, and the record had no
row yet. The worst setup slack was 2.7 ps and hold 3.2 ps, power_mw 88.23,
and the static drop passed. Port buffering had passed over rst_cfg_n.

The route stage now stops on any overflow in the router's final congestion
report, ahead of the timing gate.

Floorplan 2
-----------

The middle cell-error SRAMs moved to the centre line, which widened each
cell-error channel from 18.59 to 22.91 um. The lane regions shrank to the
top 16 rows, so the rows below them took the spine buffer and error adders,
and the free area fell to 65.5%. The trunk crosses the cell-error band on
its upper layers with buffers in the droop band's centre channel and in the
middle band. An input that port buffering passed over gets a buffer beside
its pin after global placement. Global routing had no overflow, the tightest
gcell at 103%.

Detailed routing left four metal spacing violations on M1 to M4, all at
x = 96.75 to 96.77 um between the two abutted SRAMs. The SRAMs are
33.25 um wide, off the 0.432 um step, so the two stood 14 nm apart, and
their obstructions broke spacing across that gap.

Floorplan 2b and 2c
-------------------

With the middle cell-error SRAMs one x step apart (0.878 um) the layout
routed clean, with channels of 22.48 um. Sign-off failed two checks:

- ir: VDD dropped 4.18% (29.2 mV) at the clk_dac spine, (96.8, 111.51) um,
  and 511 cells of the north strip's first row were over 2%. The core
  grid keeps its M5 straps 2 um from every SRAM, as the rows do, and they
  stopped 18 nm short of that row's rail, which then had vias only in the
  channels and was fed over the 67 um of the middle SRAM pair from its ends.
  The standard block has the same row, but its lane regions left it to
  fillers.
- electrical: rst_cfg_n had lost its buffer again; the timing repair after
  the tree had taken it out.

In 2c the core grid keeps 1.8 um from the SRAMs, so its straps reach the
first rail past every halo, and the added port buffer is kept from the
repairs. ``signoff run --only ir,electrical,drc,grid,slack`` on the scratch
build then passed, with a drop of 1.09% on VDD and 1.07% on VSS.

Result
------

The working build of floorplan 2c (commit b963c42) gave SIGNOFF PASS for
``signoff/rfdac_compact.toml`` with 28 checks passed (run compact, with
``--record``), worst setup slack 2.5 ps and hold 2.5 ps, power_mw 88.01
against release 1.1's 88.53, and a die of 23,410 um2. The lane trim left
each lane's worse side at 3.2 to 3.4 ps in the flow's timer. Releases 1.0,
1.1 and 1.2 rebuilt from the changed scripts to the same final DEFs as in
run full9.

``make VARIANT=compact views`` then wrote the derivative's views, and
their check passed in every part: the abstract against the layout, flat
timing on the plain SDC within the check's bounds of sign-off's worst setup
and hold in both modes at SS and FF (func setup at SS 2.18 against
2.79 ps), and the timing views within 2 ps of flat timing on every lane
figure. ``signoff run signoff/rfdac_compact.toml --release`` on that build
(run release-1.3) gave SIGNOFF PASS with 29 checks.

Sign-off's drc checks a weighted draw of 52 of the derivative's 260
windows. Two more draws on the same GDS (``signoff run
signoff/rfdac_compact.toml --only drc --seed N`` for seeds 1 and 2, each
with its own ``--out``) passed too, with no marker outside the 16 stock
rules. How many windows the three draws cover together was not counted:
``tests/drc_windows.py`` places one window file of seed 1 in no single grid
square (all its shapes touch x12y11 and 92% of them x12y12) and stops there.

Run full11, ``make signoff`` from a clean checkout of commit 8e63299,
rebuilt all four layouts in 91 min. It gave SIGNOFF PASS for the derivative
with 29 checks, the record among them, and every own check passed on it;
its final DEF equals the working build's byte for byte (md5 d63f414b).

Not done: a floorplan with the cell-error SRAMs stacked in columns at the
die's edges, which the review proposed for 17.5 um of room per pin edge,
was not tried, since 2c met every target.
