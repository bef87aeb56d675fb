Runs
====

Every layout run of the block, from 2026-12-21 to 2026-12-24, with the figures that decided
the next step. Slacks are the worst at SS unless stated. "Flow" figures come
from the flow's own timer (``make report``, router extraction, propagated
clocks); "sign-off" figures from ``signoff run``. Each record named in the
last column gives the paths and the diagnosis.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 9 9 9 8 6 12 23

   * - Run
     - Build
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Outcome
   * - place-1
     - first full RTL, commit a3e3b04 before the lane fix
     - placement
     - -45.3 ps
     - -3,752 ps
     - -8.0 ps (ideal clocks)
     - n/a
     - n/a
     - 5,464.8 um2 at synthesis
     - every miss on the lane windows; output registers now hold the
       complement (2026-12-21-first-placement)
   * - size-4, size-5
     - SECOND_ORDER_LEVELS 4 and 5
     - placement
     - not judged
     - not judged
     - not judged
     - n/a
     - n/a
     - 39,106 and 41,787 instances
     - setting 6 kept (plan, section Size)
   * - route-1
     - 21f6609 working tree, 09:13
     - GDS
     - +4.8 ps (flow)
     - 0
     - +0.1 ps (flow)
     - 0
     - 0 (router)
     - 6,568 um2
     - sign-off timing only: setup +0.8 ps, hold -24.3 ps, 35 clock pins over
       60 ps at TT
   * - route-2
     - 21f6609 working tree, 09:51
     - GDS
     - +5.8 ps (flow)
     - 0
     - +0.2 ps (flow)
     - 0
     - 0 (router)
     - 6,568.1 um2
     - full1: 18 checks pass; nets named like cells stop eight checks
       (2026-12-21-routing-and-signoff)
   * - route-3
     - unique net names, 10:13
     - GDS
     - +1.1 ps (sign-off)
     - 0
     - +0.18 ps (sign-off)
     - 0
     - pass
     - 6,568.1 um2
     - full2: 26 checks pass; ir 2.36% and TT clock slew 76 ps fail
       (2026-12-21-routing-and-signoff)
   * - route-4
     - smaller clock leaves and denser top mesh, commit 4ef0727
     - GDS
     - +1.0 ps (sign-off)
     - 0
     - +0.16 ps (sign-off)
     - 0
     - pass
     - 6,585.4 um2
     - full3: 27 checks pass; electrical fails on 9 scan-enable pins at
       323 ps of slew against 320 ps; ir 1.19%, clocks pass
   * - route-5
     - slew repair with margin after the tree, commit ed0107c
     - GDS
     - +1.0 ps (sign-off)
     - 0
     - +0.16 ps (sign-off)
     - 0
     - pass
     - 6,584.9 um2
     - full4 (``make signoff``): SIGNOFF PASS, 29 checks, and every own
       check passes
   * - lane0 to lane16
     - lane interface experiments, builds ``build/laneN``
     - GDS
     - lane windows only
     - n/a
     - lane windows only
     - 0
     - n/a
     - n/a
     - worst window side from 0.1 to at most 4.6 ps
       (2026-12-21-lane-margin)
   * - route-6
     - flip-flops driving their pins, commit acf9aed (lane6)
     - GDS
     - +4.1 ps (sign-off)
     - 0
     - +4.1 ps (sign-off)
     - 0
     - pass
     - 6,537.7 um2
     - preview: 27 checks pass; electrical fails port_buffers on the 280
       lane data pins, so the port buffers came back
   * - route-7
     - port buffers back, commit 66fd940 (lane15)
     - GDS
     - +3.2 ps (sign-off)
     - 0
     - +1.4 ps (sign-off)
     - 0
     - pass
     - 6,557.5 um2
     - record15: electrical fails slew at SS on one scan_en inverter,
       343 ps against 320 ps; rx_in hold at FF 3.9 ps
   * - route-8
     - slew ECO, hold repaired to 10 ps, commit ad7f187 (lane17)
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,578.2 um2
     - record17 (``signoff run --record``): SIGNOFF PASS, 28 checks;
       figures in ``signoff.csv``
   * - full5
     - clean clone of commit 32a55ec
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,578.2 um2
     - ``make signoff``: SIGNOFF PASS, 29 checks, every own check passes;
       the layout of lane17, byte for byte
   * - full6
     - clean clone of commit 271a0f2, release 1.0
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,578.2 um2
     - ``make signoff``: SIGNOFF PASS, 29 checks, every own check passes;
       views and release run (2026-12-21-release-1.0)
   * - eco-1
     - ECO eco1 on the layout of release 1.0, new gates as synthesized
     - GDS
     - -2.1 ps (flow, ECO paths)
     - not judged
     - -4.1 ps at FF (flow, ECO paths)
     - 0
     - 0 (router)
     - 136 cells added
     - new cells up to 87 um from their targets and unrepaired nets; the
       stage then repairs the new nets (2026-12-21-eco1)
   * - eco-2
     - eco1 with the repair of the new nets
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - 0 (router)
     - 6,582 um2
     - sign-off structure found a pin left undriven by a removed full
       adder, and power needed the workload's plusargs in full
   * - eco-3 to eco-12
     - eco1, routing keep-outs around clock nets; from eco-10 on, an
       endpoint whose net serves other pins moves alone
     - detailed routing, then GDS
     - not judged
     - not judged
     - not judged
     - 0
     - 47, 12, 6, then 0 (router)
     - 6,582 um2
     - eco-2 had lane and clock figures 0.6 ps off release 1.0's; three
       keep-out sets left router violations, the next four 1.6, 0.3, 0.3
       and 0.2 ps, then 0.5, 0.3 with a clock leaf rerouted, and 0.3 with
       none; the last kept (2026-12-21-eco1)
   * - eco1
     - eco1 of commit 5d81bd5, ECO=eco1
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,582.0 um2
     - ``signoff run signoff/rfdac_eco1.toml --record``: SIGNOFF PASS, 29
       checks; the figures in ``signoff.csv`` (2026-12-21-eco1)
   * - full7
     - clean clone of commit 2c3a06b, release 1.0 and eco1
     - GDS
     - +3.0 ps (sign-off, both)
     - 0
     - +2.4 ps (sign-off, both)
     - 0
     - pass
     - 6,578.2 and 6,579.0 um2
     - ``make signoff``: SIGNOFF PASS for both and every own check passes,
       but make ends with an error from the copy of sign-off's output
   * - full8
     - clean clone of commit 6fd8a3a, release 1.0 and eco1 (release 1.1)
     - GDS
     - +3.0 ps (sign-off, both)
     - 0
     - +2.4 ps (sign-off, both)
     - 0
     - pass
     - 6,578.2 and 6,579.0 um2
     - ``make signoff`` ends well: SIGNOFF PASS for release 1.0 (29
       checks) and eco1 (30 checks), every own check passes on both
       layouts; views and release run of release 1.1 (2026-12-21-eco1)

   * - eco2-1
     - power recovery on the layout of release 1.1, threshold voltage and
       smaller drives in place only
     - GDS
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
     - attempt 1: 8,861 cells changed, every guard kept; ``--only
       frozen,routing,power``: power_mw 88.196 (2026-12-22-eco2)
   * - eco2-2
     - all three classes, every net whose pins moved routed again
       (``CLOCK_BAND_UM=0``)
     - guard check
     - +3.65 ps (router)
     - 0
     - +2.93 ps (router)
     - 0
     - not run
     - n/a
     - attempt 2: clock arrivals moved, worst hold at FF 8.91 to 5.59 ps
       and scan shift's worst setup by 2.8 ps; the guards failed in three
       rounds, no layout (2026-12-22-eco2)
   * - eco2
     - attempt 3 of commit b756c65, ECO=eco2
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - lost
     - 6,558.7 um2
     - ``signoff run signoff/rfdac_eco2.toml --record``: the figures in
       ``signoff.csv``; power_mw 88.13 against the goal of 86.9; its drc
       found no GDS, which an own-check run at another thread count had
       rewritten meanwhile, so the run counts only for the record
   * - full9
     - clean clone of commit b756c65, release 1.0, eco1 and eco2 (release
       1.2)
     - GDS
     - +3.0 ps (sign-off, all three)
     - 0
     - +2.4 ps (sign-off, all three)
     - 0
     - pass
     - 6,578.2, 6,579.0 and 6,558.7 um2
     - ``make signoff`` ends well in 73 min: SIGNOFF PASS for release 1.0
       (29 checks) and eco1 (30 checks), SIGNOFF OPEN for eco2 (29 checks
       passed, the power goal open at 88.13 mW), every own check passes on
       all three layouts; the three final DEFs equal those of the working
       build byte for byte. The release run (release-1.2) on that build
       gives SIGNOFF FAIL on the power goal alone, 29 checks passed
       (2026-12-22-eco2)
   * - compact-fp1
     - compact derivative, floorplan 1 (the plan as reviewed), working
       tree on f445f15
     - GDS
     - +2.7 ps (sign-off)
     - 0
     - +3.2 ps (sign-off)
     - 3 edges (global route)
     - pass
     - 6,506 um2
     - placed +20.6 ps at 73.4% of the free area; sign-off failed electrical
       (rst_cfg_n unbuffered) and record (2026-12-22-compact)
   * - compact-fp2
     - middle cell-error SRAMs abutted, lane regions 16 rows, spine in the
       north strip, scratch build
     - detailed route
     - +1.7 ps (router)
     - 0
     - +1.8 ps (router)
     - 0
     - 4 (router)
     - n/a
     - placed +18.8 ps; spacing violations between the abutted SRAMs
       (2026-12-22-compact)
   * - compact-fp2b
     - middle cell-error SRAMs one x step apart
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.1 ps (sign-off)
     - 0
     - pass
     - 6,547 um2
     - placed +11.4 ps; sign-off failed ir (4.18% at the spine) and
       electrical (rst_cfg_n buffer removed after the tree)
       (2026-12-22-compact)
   * - compact
     - floorplan 2c: core grid 1.8 um from the SRAMs, port buffer kept;
       working build of commit b963c42
     - GDS
     - +2.5 ps (sign-off)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - pass
     - 6,527.5 um2
     - ``signoff run signoff/rfdac_compact.toml --record``: SIGNOFF PASS,
       28 checks, die 23,410 um2, power_mw 88.01; every own check passes
       (2026-12-22-compact)
   * - full10
     - clean clone of commit 81acb1e, releases 1.0, 1.1, 1.2 and the compact
       derivative
     - stopped in the compact trim
     - +3.0 ps (sign-off, releases 1.0 to 1.2)
     - 0
     - +2.4 ps (sign-off, releases 1.0 to 1.2)
     - 0
     - pass
     - n/a
     - SIGNOFF PASS for release 1.0 (29 checks) and eco1 (30 checks),
       SIGNOFF OPEN for eco2 (29 checks passed, the power goal open), every
       own check passed but eco1's clock arrivals, its listed miss; then the
       disk filled up during the compact's lane trim, where a database could not be written, and make
       stopped after 74.5 min. Old build folders were removed and the run
       repeated as full11
   * - full11
     - clean clone of commit 8e63299, releases 1.0, 1.1, 1.2 and the compact
       derivative (release 1.3)
     - GDS
     - +3.0 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact)
     - 0
     - +2.4 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact)
     - 0
     - pass
     - 6,578.2, 6,579.0, 6,558.7 and 6,527.5 um2
     - ``make signoff`` ends well in 91 min: SIGNOFF PASS for release 1.0
       (29 checks), eco1 (30 checks) and compact (29 checks), SIGNOFF OPEN
       for eco2 (29 checks passed, the power goal open); every own check
       passes on all four layouts but eco1's clock arrivals, its listed
       miss; the final DEFs equal those of full9 and of the working build
       of the derivative byte for byte (2026-12-22-compact)
   * - release-1.3
     - the layout of run compact, after ``make VARIANT=compact views``,
       whose check passed
     - GDS
     - +2.5 ps (sign-off)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - pass
     - 6,527.5 um2
     - ``signoff run signoff/rfdac_compact.toml --release``: SIGNOFF PASS,
       29 checks, the record within its bounds (2026-12-22-compact)
   * - baseline-fast
     - release 1.1's synthesized netlist and final database (DEF 1ae5e81a)
       timed at 0.833 ns, ``make VARIANT=fast path-classes
       CLASS_BUILD=build/eco1``
     - timing only
     - -78.8 ps (routed), -124.8 ps (synthesized, ideal clocks)
     - -13.6 ns over 524 endpoints (routed)
     - +2.9 ps
     - n/a
     - n/a
     - n/a
     - the predistorter's interpolation, the SRAM reads and the encoder
       state loop each miss by about 77 ps routed (2026-12-22-speed-grade)
   * - fast1
     - release 1.1's tree synthesized at 0.833 ns, standard floorplan and
       flow
     - GDS
     - +20.3 ps (placed), +3.7 ps (route gate; +2.7 ps at FF)
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - sign-off's slack and electrical checks pass (2026-12-22-speed-grade)
   * - fast2
     - fast1's layout, the whole sign-off run
     - GDS
     - +2.4 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - pass
     - n/a
     - SIGNOFF FAIL on the locked bench's underflow_edges at 0.833 ns in the
       bench, coverage, mutants and gatesim runs (2026-12-22-speed-grade)
   * - fast3
     - the flow with the clk_dac scan-port budget made exact, the same
       layout, ``--record``
     - GDS
     - +2.4 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - pass
     - 6,611.1 um2
     - SIGNOFF OPEN with 24 checks passed and the bench's miss listed; every
       own check passed (2026-12-22-speed-grade)
   * - fast4
     - clean clone of commit 6600592, ``make VARIANT=fast signoff-layout``
     - GDS
     - +2.4 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - pass
     - 6,611.1 um2
     - final DEF equal to fast3's (26ff87d0); SIGNOFF OPEN with 25 checks
       passed, bench, coverage, mutants and gatesim open on the listed miss;
       every own check passed; the views written from it passed their check
       (2026-12-22-speed-grade)
   * - release-1.4
     - the layout of run fast4, after ``make VARIANT=fast views``
     - GDS
     - +2.4 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - pass
     - 6,611.1 um2
     - ``signoff run signoff/rfdac_fast.toml --release``: SIGNOFF FAIL, 25
       checks passed, bench, coverage, mutants and gatesim failed on the
       listed miss (2026-12-22-speed-grade)
   * - full12
     - clean clone of commit 6600592, releases 1.0 to 1.4
     - GDS
     - +3.0 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact), +2.4 ps
       (fast)
     - 0
     - +2.4 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact), +2.2 ps
       (fast)
     - 0
     - pass
     - n/a
     - ``make signoff`` ends well in 131 min (beside fast4 and CI): SIGNOFF
       PASS for release 1.0 (29 checks), eco1 (30
       checks) and compact (29 checks), SIGNOFF OPEN for eco2 (29 checks
       passed, the power goal open) and for fast (25 checks passed, the
       bench's miss listed); every own check passed on all five layouts but
       eco1's clock arrivals, its listed miss; the final DEFs of releases 1.0
       to 1.3 equal full11's byte for byte, and the grade's equals fast4's
       (2026-12-22-speed-grade)
   * - sweep
     - the grade's bench with ``eco/fast.patch`` (and release 1.1's alone)
       in underflow_edges at every whole picosecond from 0.700 to 1.100 ns,
       ``make VARIANT=fast bench-sweep``
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 306 of 401 periods pass (269 with release 1.1's bench); the other 95
       stop with the bench's own message in 11 bands, the same for both;
       ``bench-sweep-fast.tsv`` (2026-12-22-speed-grade)
   * - fast5
     - commit 9bccafa, the grade's layout of fast4 (DEF 26ff87d0), the bench
       with ``eco/fast.patch``, ``signoff run signoff/rfdac_fast.toml
       --record``
     - GDS
     - +2.4 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - pass
     - 6,611.1 um2
     - SIGNOFF PASS, 28 checks: bench, coverage (100% lines, 99.4%
       branches), mutants (29 of 30, 19 of 20) and gatesim pass at
       0.833 ns; every own check of the grade passed, with
       ``bench-tail-selftest`` (2026-12-22-speed-grade)
   * - release-1.4b
     - the layout of run fast5
     - GDS
     - +2.4 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - pass
     - 6,611.1 um2
     - ``signoff run signoff/rfdac_fast.toml --release --out
       build/signoff/release-1.4b``: SIGNOFF PASS, 29 checks
       (2026-12-22-speed-grade)
   * - ci7
     - clean clone of commit d82e957, ``.ci/run`` with an empty HOME, alone
       on the machine
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 29 steps passed in 1,190 s, the grade's function checks among
       them
   * - ci8
     - clean clone of commit 3ae6fd4, ``.ci/run`` with an empty HOME,
       beside other jobs (load average 3.6 at the start, 22 to 41 for
       most of the run)
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35 steps in six chains, three at once, in 854 s; the 30 outside the
       register-file derivative's layout passed, and its five layout steps
       failed at macro placement
   * - regfile-fp1
     - register-file derivative, floorplan fp1 (the plan as reviewed), die
       200.448 by 125.280 um
     - global route
     - +11.1 ps placed, +4.2 ps (global route)
     - 0
     - +0.2 ps (global route)
     - 0
     - n/a
     - 5,350.1 um2 at synthesis
     - routed clean; led to run regfile1 (2026-12-22-regfile)
   * - regfile-fp2
     - floorplan fp2, the outline for exactly 50% (196.992 by 123.120 um),
       in a scratch copy
     - global route
     - +4.8 ps placed
     - 0
     - n/a
     - 1 edge (M6, over the Q-even west stack)
     - n/a
     - as regfile-fp1
     - stopped at the route gate; fp1's outline kept (2026-12-22-regfile)
   * - regfile1
     - the routed fp1
     - GDS
     - met (sign-off)
     - 0
     - -2.0 ps at FF (sign-off, s_axis inputs)
     - 0
     - pass
     - n/a
     - SIGNOFF FAIL on slack, clocks (152 ps of clock slew at TT), sdc
       (derate), ir (3.66 and 4.14%) and power (168.91 mW); clk_dac skew
       93.9 ps in the clock report; the layout was rebuilt at 4 threads
       during the run (2026-12-22-regfile)
   * - regfile2
     - fp1b: write-clock gates, one macro clock pin to a leaf, spine two
       rows higher, M7 every 10.8 um
     - GDS
     - +2.7 ps (sign-off)
     - 0
     - +3.0 ps (sign-off)
     - 0
     - pass
     - 6,506.1 um2
     - SIGNOFF FAIL on clocks (61.2 ps of clock slew at TT) and the power
       goal (123.3 mW) (2026-12-22-regfile)
   * - regfile3, regfile
     - fp1c: a leaf that takes a macro clock pin driven one size up
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +3.0 ps (sign-off)
     - 0
     - pass
     - 6,523.3 um2
     - regfile3: every group passes but the power goal; run regfile
       (``--record``): SIGNOFF OPEN, 27 checks passed, the power goal
       (123.34 mW against 88.53 mW) open and listed (2026-12-22-regfile)
   * - ci9
     - clean clone of commit 3ae6fd4, ``.ci/run`` with an empty HOME, alone
       at the start, beside another sign-off run for the last five minutes
       (load average 2.5, at most 19)
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35 steps in 669 s, the chain of the speed grade the longest at
       489 s; the same 30 passed and 5 failed
   * - ci10
     - clean clone of commit e82a2a1, ``.ci/run`` with an empty HOME, alone
       (load average 1.2 at the start)
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 35 steps passed in 753 s (``make ci`` 745 s), the chains of the
       speed grade (552 s) and the register-file derivative (519 s) the
       longest, then rfdac (333 s), compact (246 s), eco (221 s) and
       function (182 s); the longest steps were the function checks of
       the register-file derivative (257 s), of the speed grade (245 s), of
       ECO eco1 (221 s) and of the standard block (182 s), and the four
       early sign-off runs (107 to 128 s)
   * - ci11
     - clean clone of commit ac43e40, ``.ci/run`` with an empty HOME, alone
       (load average 0.15 at the start)
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 35 steps passed in 891 s (``make ci`` 883 s), the chains of the
       speed grade (631 s) and the register-file derivative (600 s) the
       longest, then rfdac (393 s), compact (296 s), eco (278 s) and
       function (221 s); each chain took 14 to 26% longer than in ci10,
       with the same steps and scheme, and the cause was not traced
   * - full13
     - clean clone of commit 25c82f9, releases 1.0 to 1.4 with the grade's
       bench patch
     - GDS
     - +3.0 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact), +2.4 ps
       (fast)
     - 0
     - +2.4 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact), +2.2 ps
       (fast)
     - 0
     - pass
     - n/a
     - ``make signoff`` ends well in 116 min, alone: SIGNOFF PASS for
       release 1.0 (29 checks), eco1 (30), compact (29) and fast (29),
       SIGNOFF OPEN for eco2 (29 passed, the power goal open); every own
       check passed on all five layouts but eco1's clock arrivals, its
       listed miss; the five final DEFs equal full12's byte for byte
       (2026-12-22-speed-grade)
   * - full14
     - clean clone of commit 549dc26, releases 1.0 to 1.5
     - GDS
     - +3.0 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact), +2.4 ps
       (fast), +3.0 ps (regfile)
     - 0
     - +2.4 ps (sign-off, releases 1.0 to 1.2), +2.5 ps (compact), +2.2 ps
       (fast), +3.0 ps (regfile)
     - 0
     - pass
     - n/a
     - ``make signoff`` ends well in 154 min, alone: SIGNOFF PASS for
       release 1.0 (29 checks), eco1 (30), compact (29) and fast (29),
       SIGNOFF OPEN for eco2 (29 passed) and regfile (28 passed), each on
       its power goal alone; every own check passed on all six layouts but
       eco1's clock arrivals, its listed miss; the five earlier final DEFs
       equal full13's byte for byte, and regfile's equals its working
       build's (132c7f1a) (2026-12-22-regfile)
   * - clean11
     - clean clone of commit b2d42d4, releases 1.0 and 1.1, on 2026-12-23
     - GDS
     - +3.0 ps (sign-off, release 1.1)
     - 0
     - +2.4 ps (sign-off, release 1.1)
     - 0
     - pass
     - 6,579.0 um2
     - ``make ECO=eco1 signoff-layout`` (32 min) and then ``make
       signoff-layout`` (21 min), alone: SIGNOFF PASS for eco1 (30 checks)
       and release 1.0 (29 checks), every own check passed but eco1's clock
       arrivals, its listed miss; final DEFs equal full14's (89b52d44,
       1ae5e81a); the figures of the README's targets table and of the
       release notes' section Release 1.1, and the layout picture
       ``layout-eco1.png``
   * - eco3-2
     - ECO eco3 on the layout of release 1.1, commit 4c99104 working tree
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,590 um2
     - sign-off: electrical fails port_buffers, since the new gates read
       cfg_addr, cfg_we and cfg_req at the ports; the stage now takes the
       copy behind each port buffer (2026-12-23-eco3)
   * - eco3-3
     - eco3 with the port buffers, commit 4c99104 working tree, the bench
       before its reset sequences
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,590.4 um2
     - ``make ECO=eco3 signoff-layout``: 29 checks pass and record has no
       row yet; every own check passes but the clock arrivals against
       release 1.1 (1,325 pins beyond 0.5 ps at SS, 0.70 ps at most), a
       listed miss; final DEF 2d563903
   * - eco3
     - the same layout with the final bench, commit 2d5ad13
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,590.4 um2
     - ``signoff run signoff/rfdac_eco3.toml --record``: SIGNOFF PASS, 29
       checks, figures in ``signoff.csv``; ``make ECO=eco3
       check-reset-hazards`` passes all 12 runs with the checks bound, and
       its self test catches each of the four faults on release 1.1's RTL
   * - release-1.6
     - the layout of run eco3, commit 5adf313
     - GDS
     - +3.0 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - pass
     - 6,590.4 um2
     - ``signoff run signoff/rfdac_eco3.toml --release``: SIGNOFF PASS
       with the release bars, 30 checks, record within its bounds
       (``signoff-release-1.6.txt``)
   * - clean12
     - clean clone of commit 5adf313, releases 1.0, 1.1 and 1.6
     - GDS
     - +3.0 ps (sign-off, release 1.6)
     - 0
     - +2.4 ps (sign-off, release 1.6)
     - 0
     - pass
     - 6,590.4 um2
     - ``make ECO=eco3 signoff-layout`` in 45 min, with the release run
       and two views runs beside it for its first 25 min: it built releases 1.0 and 1.1 and the ECO, SIGNOFF
       PASS for eco3 (30 checks, record within its bounds), every own check
       passed but the listed clock arrivals against release 1.1 (1,325 pins
       beyond 0.5 ps at SS, 0.70 ps at most), the reset checks passed with
       their self tests; final DEFs equal runs eco3's and full14's
       (2d563903, 1ae5e81a, 89b52d44); the figures of the README's targets
       table and of the release notes' section Release 1.6. ``make ECO=eco1
       power-report`` afterwards gave release 1.1's power report for the
       excerpt
   * - ci12
     - clean clone of commit 9c8562b, ``.ci/run`` with an empty HOME, alone
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 37 steps passed in 1,196 s (``make ci`` 1,187 s), the chains of
       the speed grade (627 s), the register-file derivative (601 s) and
       the ECOs (581 s) the longest, then rfdac (385 s), compact (290 s)
       and function (210 s); the ECOs' function checks, now of eco1 and
       eco3 in turn, took 551 s against 221 s for eco1 alone in ci10, and
       the two reset checks of release 1.6 15 s each
   * - mend-1
     - ECO eco3 on releases 1.3, 1.4 and 1.5, commit 103c6ac working tree
     - GDS for 1.4 and 1.5; the ECO stage of 1.3
     - +2.9, +3.5 ps (flow, 1.4 and 1.5)
     - 0
     - +3.0, +3.3 ps (flow, 1.4 and 1.5)
     - 0
     - n/a
     - n/a
     - on the compact derivative the stage stopped at ``dbNet_getWire:
       the object was destroyed`` after the repair had rebuilt a new cone's
       logic; the stage now finds the touched nets again by name, and the
       register-file mend made again with it kept its final DEF (278c6199)
       (2026-12-23-mends)
   * - mend-compact-1
     - ECO eco3 on release 1.3, the stage that finds the nets again
     - GDS
     - +2.8 ps (sign-off)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - pass
     - 6,532 um2
     - ``make VARIANT=compact ECO=eco3 signoff-layout``: 29 checks pass
       and record has no row yet; every own check passes but the clock
       arrivals against release 1.3 (115 pins beyond 0.5 ps at SS, 0.91 ps
       at most)
   * - mend-fast, mend-regfile, mend-eco2, mend-compact
     - ECO eco3 on releases 1.4, 1.5, 1.2 and 1.3, commit ac72693 working
       tree
     - GDS
     - +2.4, +3.0, +3.0, +2.5 ps (sign-off, worst corner)
     - 0
     - +2.2, +3.0, +2.4, +2.5 ps (sign-off, worst corner)
     - 0
     - pass
     - 6,616.9, 6,532.8, 6,567.7, 6,532.0 um2
     - ``signoff run signoff/rfdac_eco3_NAME.toml --record``, one at a
       time: SIGNOFF PASS for fast and compact (29 checks), FAIL for
       regfile and eco2 on the power goal alone (123.44 and 88.17 mW),
       before its row stood in ``tb/pending``; ``make ... own-checks``:
       every own check passed but the clock arrivals, listed, and on
       regfile the unchanged check, whose 0.5 ps read as 0.5000000000000284
       until the comparison rounded to the figures' decimals (then passed);
       reset checks on the trees of fast and regfile passed with their self
       tests (2026-12-23-mends)
   * - release-1.2.1 to release-1.5.1
     - the layouts of the recording runs, commit 71c311b
     - GDS
     - as recorded
     - 0
     - as recorded
     - 0
     - pass
     - as recorded
     - ``signoff run signoff/rfdac_eco3_NAME.toml --release``, one at a
       time: SIGNOFF PASS with 30 checks for 1.3.1 and 1.4.1, SIGNOFF FAIL
       with 29 passed for 1.2.1 and 1.5.1, each on its open power goal alone
       (``signoff-release-1.2.1.txt`` to
       ``signoff-release-1.5.1.txt``)
   * - clean13
     - clean clone of commit 71c311b, releases 1.2.1 to 1.5.1 with their
       starts, beside the release runs
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``make ... final`` for each in 613, 261, 316 and 290 s: every final
       DEF equals the working build's (ddfd861a, 96260d04, 58fd5007,
       278c6199) and the starts' their release runs'; no sign-off run
       (2026-12-23-mends)
   * - ci13
     - clean clone of commit 069a64b, ``.ci/run`` with an empty HOME, alone
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 41 steps passed in 863 s (``make ci`` 856 s), the chains of the
       ECOs (534 s), the register-file mend (332 s) and the speed grade's
       mend (319 s) the longest; the mends' function checks took the place
       of the unmended derivatives' trees, and the four reset checks of
       their trees 12 to 16 s each
   * - full15
     - clean clone of commit 12e664d, ``make signoff``, alone
     - GDS
     - +3.0, +3.0, +2.5, +2.4 ps (sign-off, 1.6 to 1.4.1)
     - 0
     - +2.4, +2.4, +2.5, +2.2 ps (sign-off, 1.6 to 1.4.1)
     - 0
     - pass
     - as recorded
     - stopped after 155 min during the sign-off of release 1.5.1, to land
       within the session: SIGNOFF PASS for 1.6, 1.3.1 and 1.4.1 (30
       checks), OPEN for 1.2.1 on its listed power goal; every own check
       passed but the listed clock arrivals; final DEFs equal the working
       builds' (2026-12-23-mends)

The excerpts of release 1.5, the register-file derivative, are
``signoff-regfile.txt``, ``paths-regfile.txt``, ``lane-skew-regfile.txt``,
``power-regfile.txt`` and the picture ``units-regfile.png``, from ``make
VARIANT=regfile records RECORD_NAME=regfile`` on the layout of run regfile,
the layout picture ``layout-regfile.png``, and ``signoff-release-1.5.txt``
from the release run.

The excerpts of release 1.3, the compact derivative, are
``signoff-compact.txt``, ``paths-compact.txt``, ``lane-skew-compact.txt``,
``power-compact.txt`` and the picture ``units-compact.png``, from ``make
VARIANT=compact records RECORD_NAME=compact`` on the layout of run compact,
the layout picture ``layout-compact.png``, and ``signoff-release-1.3.txt``
from the release run.

The excerpts of release 1.4, the speed grade, are ``signoff-fast.txt``,
``paths-fast.txt``, ``lane-skew-fast.txt``, ``power-fast.txt`` and the
picture ``units-fast.png``, from ``make VARIANT=fast records
RECORD_NAME=fast`` on the layout of run fast4, the layout picture
``layout-fast.png``, and ``signoff-release-1.4.txt`` from the release run.
Since the grade's bench patch, ``signoff-fast.txt`` is the output of run
fast5 and ``signoff-release-1.4.txt`` that of run release-1.4b.

The excerpts of release 1.2 are ``signoff-eco2.txt``, ``paths-eco2.txt``,
``lane-skew-eco2.txt``, the picture ``eco2-area.png`` and ``power-eco2.txt``
(the power reports of releases 1.1 and 1.2), from ``make ECO=eco2 records
RECORD_NAME=eco2`` on the layout of full9, and ``signoff-release-1.2.txt``
from the release run. Its layout picture ``layout-eco2.png`` is the
picture that ``make ECO=eco2 final`` draws of that layout.

The excerpts of release 1.1 are ``signoff-eco1.txt``, ``paths-eco1.txt``,
``lane-skew-eco1.txt`` and the picture ``eco1-area.png``, from ``make ECO=eco1
records RECORD_NAME=eco1`` on the layout of full8, and
``signoff-release-1.1.txt`` from the release run. Run clean11 adds
``signoff-clean11.txt``, ``paths-clean11.txt``, ``lane-skew-clean11.txt`` and
``power-clean11.txt`` (the power reports of releases 1.0 and 1.1), from
``make ECO=eco1 record-excerpts record-signoff record-power
RECORD_NAME=clean11``, and the layout picture ``layout-eco1.png``, which
``make ECO=eco1 final`` drew of that layout.

Run clean12 adds ``signoff-clean12.txt``, ``paths-clean12.txt``,
``lane-skew-clean12.txt`` and ``power-clean12.txt`` (the power reports of
releases 1.1 and 1.6), from ``make ECO=eco3 record-excerpts record-signoff
record-power RECORD_NAME=clean12``, the picture of the ECO's area
``eco3-area.png`` (``make ECO=eco3 record-eco-picture RECORD_NAME=eco3``)
and the layout picture ``layout-eco3.png``, which ``make ECO=eco3 final``
drew of that layout. ``signoff-release-1.6.txt`` is the release run's.

The excerpts of releases 1.2.1 to 1.5.1 are ``signoff-mend-NAME.txt``,
``paths-mend-NAME.txt``, ``lane-skew-mend-NAME.txt``, ``power-mend-NAME.txt``
(the power reports of the start and of the mend) and the picture of the
ECO's area ``mend-NAME-area.png``, NAME being eco2, compact, fast or
regfile, from ``make ECO=eco3 ON=eco2 records RECORD_NAME=mend-eco2`` and
``make VARIANT=NAME ECO=eco3 records RECORD_NAME=mend-NAME`` on the layouts
of the recording runs, the layout pictures ``layout-NAME-eco3.png``, which
``make ... final`` drew of those layouts, and ``signoff-release-1.2.1.txt``
to ``signoff-release-1.5.1.txt`` from the release runs.

Sign-off report excerpts: ``signoff-2026-12-21-full2.txt`` (route-3),
``signoff-2026-12-21-full3.txt`` (route-4), ``signoff-2026-12-21-full4.txt``
(route-5) and ``signoff-2026-12-21-full6.txt`` (full6). ``signoff.csv`` holds
the main figures of run record17, written by ``signoff run --record``, which
full5 and full6 measured again to the last digit. ``paths-full6.txt``,
``lane-skew-full6.txt`` and ``units-full6.png`` come from ``make records`` on
full6.

Verification notes
------------------

Two mutants of the sign-off draw survive every bench run. Both change logic
that no legal input can observe, so no test was added for them:

- ``encoder_reset[0]`` stuck at 0 (``rtl/rfdac.v``). Every muted beat clears
  the encoder states as it passes each level, and the chain is muted for at
  least the reset synchronizer's two cycles and the mute synchronizer's two
  after rst_dac_n, so the encoder's own reset only repeats what the muted
  beats do.
- ``u_cfg.accept`` stuck at 1 as the load enable of ``table_write_data``
  (``rtl/cfg_port.v``). The register then follows cfg_wdata in every cycle,
  but the protocol holds cfg_wdata with cfg_req until cfg_ack, and the
  clk_dac side takes the data only after it has seen the request.

In the draws of releases 1.6 and 1.2.1 to 1.5.1 (runs eco3, mend-eco2,
mend-compact, mend-fast and mend-regfile) a third mutant survives the bench:
the high
acknowledge taken as low in the condition that sets the error flag in reset
(``u_dac_access.table_acknowledge`` stuck at 0 in ``rtl/table_access.v`` of
the patched tree). It sets the flag under a high acknowledge again, as
release 1.1 did. The interface allows both outcomes at the ports (cfg_err,
or the answer that clk_dac gave before the reset), so no bench run can tell
them apart. The answer check of ``tb/rfdac_checks.sv`` fired 22 times on it
in one run of the torn_answer sequence, with the mutant put into a copy of
the RTL by hand; ``make ECO=eco3 check-reset-hazards`` does not run
mutants.

The encoder's assertions (``rtl/encoder_node.v``, ``rtl/encoder.v``) check
only after the reset has acted. A node at level n starts n + 1 edges after it
first sees the reset, when its states are cleared and the counts held before
the reset have passed it, and the check of leaf 63 starts after 7 edges. This
logic is for simulation only (``ifndef SYNTHESIS``), and synthesis wrote the
same netlist, byte for byte, before and after it was added (39,304 cells).
Before the change, the workload run of commit c89aeec from random starts
with seeds 1 to 3 failed the state assertion 13 to 23 times at the first two
clock edges.

``make check-random-start`` runs all 10 testbench runs from random register
values with seeds 1 to 3, and each of the 30 runs must pass with no
assertion fired. Its selftest injects a bad value for each assertion, which
must go unreported before the reset and fire once after it, and runs the
testbench from a random start with the nodes' gate taken out, which must
fail.

CI runs the scan shift through all 16 chains and the four-state simulation
of the RTL and of the netlist written from the placed database, each with its
selftest. ``make signoff`` runs them on the final netlist. In the CI run on
the working tree after commit c89aeec, with other jobs on the machine, every
step passed in 661 s. The random-start check passed all 30 runs, and its
selftest saw each assertion fire once on its fault after the reset and none
before it. The added steps took 67 s.

The testbench of release 1.1 (in ``eco/eco1.patch``) adds the runs
test=underflow and test=underflow_edges, and compares the beats after each
segment with the model's codes. Its weaknesses:

- Where the first live beat is an underflow, release 1.1 repeats a zero
  beat and gives the idle code, as release 1.0 does, so those checks fail on
  the RTL of release 1.0 only through the later underflows of the same
  scripts. They were seen to fail on copies of the RTL that repeat without
  the mute gate, keep the last valid beat through mute and reset, hold the
  previous code, or take a wrong droop address.
- No RTL copy with a wrong previous unary count was built; that fault was
  only emulated in the model, and release 1.0's RTL fails the check.
- The clk_dac edge at which a mute change or a reset reaches the stream is
  measured by a calibration section, not taken from the specification; a
  wrong offset shows as mismatches.
- After rst_cfg_n the chain is muted, so the underflow in the first cycle
  after it rises is checked only as the zero code and as not counted.
- One request is outstanding at a time, so a table access and the unmute
  that follows it cannot overlap.

The speed grade's bench is release 1.1's with ``eco/fast.patch``, which aims
each script's closing mute with the script and makes the model's tail 1,200
beats (2026-12-22-speed-grade, section The bench at the grade's period). Its
weaknesses, beside those above:

- The bench computes clk_dac edge times from the period as given, while its
  clock's delays are rounded to the 1 ps time precision, so a period that is
  not a whole picosecond (0.8325 or 0.8335 ns) drifts from its arithmetic and
  the bench stops itself with "an event was due". It neither rounds nor
  refuses such a period.
- At 95 of the whole-picosecond periods from 0.700 to 1.100 ns, in 11 bands
  near 10 ns = n + 1/4, 1/3, 2/3 or 3/4 clk_dac cycles, underflow_edges can
  aim no event and stops with its own message (run sweep); release 1.1's
  bench stops at the same periods. None of the project's periods is among
  them.
- The aim's calibrated offsets hold for one phase window of clk_cfg against
  clk_dac; the bench does not calibrate others, so an event waits for that
  window before the script starts, up to about 2,500 beats at 0.833 ns.

The register-file derivative's bench is release 1.1's with the test
cell_error_chunks from ``eco/regfile.patch``, which shares the run of
binary_edges through the plusarg ``+then=``, because sign-off's design
check allows at most 12 bench runs. The test writes words 0 and 63 and one
more of every lane chunk by chunk, reads all eight chunks back after each
write, and then plays binary_edges' first segment through the restored
words. It was seen to fail on copies of the wrapper whose write spills into
another chunk of the same file or of another file, which release 1.1's
tests missed or caught only by chance in the reset tests. Its weaknesses,
beside those of release 1.1's bench:

- The data-path part caught none of the faults tried on its own; the
  register-port reads catch each first.
- A write into a lane not yet tested would be overwritten before it is
  read, so the cross-lane check after the last lane is partial.
- The patterns differ for every lane, word and chunk, but a pattern's
  complement is not shown to differ from every other chunk's pattern.
- Of the four mutants that the sign-off draw put in the new wrapper, none
  lands on the write mask or the write enable; the faults above were put
  into a scratch copy of the wrapper, which was not committed.

Known weaknesses:

- CI simulates the scan chains and X propagation on the placed netlist.
  Cells that the clock tree, timing repair and routing add are simulated only
  in ``make signoff``, on the final netlist.
- The random start uses the simulator's two-state mode, which its release
  still calls a trial.
- Sign-off's drc checks a sample of the die's 308 windows
  (2026-12-21-drc-coverage).
- The lane windows keep 2.9 ps at SS and 3.2 ps at FF in the per-lane skew
  report, and 2.4 ps of sign-off slack, short of the 5 ps aimed at
  (2026-12-21-lane-margin).
