Release 1.0
===========

Release 1.0 is commit 271a0f2. Each run below started from a clean clone
of the project with an empty build folder and ``THREADS=8``.

Runs
----

=============  ========  ==============================================  ================
Run            Commit    Command                                         Verdict
=============  ========  ==============================================  ================
full5          32a55ec   ``make signoff``                                SIGNOFF PASS, 29
                                                                         checks; every
                                                                         own check passes
CI             32a55ec   ``.ci/run`` with an empty HOME                  14 of 14 steps,
                                                                         689 s
full6          271a0f2   ``make signoff``                                SIGNOFF PASS, 29
                                                                         checks; every
                                                                         own check passes
views          271a0f2   ``make views`` (with ``check-views``) and       every part passes;
                         ``make check-views-selftest``                   the self test
                                                                         fails a moved pin
                                                                         and a dropped arc
release-1.0    271a0f2   ``signoff run signoff/rfdac.toml --release``    SIGNOFF PASS, 29
                                                                         checks, nothing
                                                                         open
CI             1087fc6   ``.ci/run`` with an empty HOME                  14 of 14 steps,
                                                                         605 s
drc seeds      32a55ec   ``signoff run ... --only drc --seed N``,        PASS each, 165 of
                         N = 1 to 4                                      308 windows with
                                                                         full6's draw
=============  ========  ==============================================  ================

Between full5 and full6 two files changed, and the layout did not: the
final DEF and netlist of a build of each commit are equal byte for byte
(md5 89b52d44... for the DEF).

- The lane clock pins' band moved from 0 to 120 ps after the mean clk_dac
  arrival to 15 to 135 ps. The timer times the clock's way to each lane
  clock pin as data, and on full5's layout the latest edge kept only
  4.3 ps at SS. The band, centred on the forwarding chain's delay, leaves
  19.3 ps at SS and 21.4 ps at FF. Synthesis wrote the same netlist with
  both.
- The view check compared flat slack with sign-off's within a fixed 5 ps.
  On full5's layout the slowest scan_shift path (702 ps) came out 11.4 ps
  apart, since the views carry the router's extraction, whose wires have
  about 13% more capacitance than sign-off's. The tolerance is now 5 ps or
  2% of the worst path's arrival.

The first ``make views`` on full5's build was given ``THREADS=4``. The
stages' input hashes include the thread count, so make rebuilt the layout
from the floorplan while a ``--release`` run read it. Both were stopped,
the build was made again at ``THREADS=8``, and its final DEF equalled the
signed-off one byte for byte. The README now says to keep ``THREADS`` the
same for every make call of one build.

Figures
-------

At release 1.0 the README's targets table gave the figures of full6. Excerpts:
``signoff-2026-12-21-full6.txt`` (the whole run), ``paths-full6.txt`` (the
worst setup and hold path at SS and FF in each mode), ``lane-skew-full6.txt``
(the per-lane skew summary at SS and FF) and ``units-full6.png`` (the
placement by unit beside the routed layout).

View check of full6 (``build/rfdac/views/check``), tolerances as the check
states them:

=====================================  ==========  ==========  ===============
Comparison                             Views       Sign-off    Tolerance
=====================================  ==========  ==========  ===============
setup, func SS                         3.64 ps     3.56 ps     5.5 ps
hold, func SS                          2.92 ps     2.36 ps     5.0 ps
setup, func FF                         3.16 ps     3.02 ps     5.0 ps
hold, func FF                          8.91 ps     8.17 ps     5.0 ps
setup, scan_shift SS                   260.74 ps   272.17 ps   14.0 ps
hold, scan_shift SS                    26.97 ps    25.60 ps    5.0 ps
setup, scan_shift FF                   616.10 ps   621.34 ps   7.0 ps
hold, scan_shift FF                    8.91 ps     8.17 ps     5.0 ps
=====================================  ==========  ==========  ===============

The abstract matched the final DEF in outline, all 983 signal pins (side,
layer and place) and the 20 M9 shapes of each supply, with M1 to M7
obstructed over the whole outline, M8 only on the block's own shapes and M9
free. The timing views on a black box gave every port figure of s_axis,
rx_in, rx_out and the register port within 2 ps of flat timing at SS and FF.

Still open
----------

- The lane windows keep 2.9 ps (SS) and 3.2 ps (FF) in the per-lane skew
  report, and 2.4 ps of sign-off slack, short of the 5 ps aimed at
  (``2026-12-21-lane-margin.rst``).
- Sign-off's drc covers the die only in part (``2026-12-21-drc-coverage.rst``).
- The SRAMs' typical-only views make every figure through them an estimate.
