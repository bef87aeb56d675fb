Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. A second review added cases S1 and S2.
Each row gives the failing case, its severity, the fix and what covers it.
Bench runs are named by their plusarg (test=NAME), and model checks by the
script and check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - -32768, and +32764 to +32767, round to a magnitude of 4096, a unary
       count of 64 that wraps to 0, so a full-scale peak leaves as a zero
       code.
     - serious
     - The rounded magnitude is clamped to 4095.
     - test=fullscale, with corrections that cross full scale
   * - R2
     - Mute by zero fill still reads droop word {8, 8} and shows its
       correction, and unwritten table contents reach the encoder state
       before the first table write.
     - serious
     - A mute flag travels with each beat and the output register loads the
       zero code; no table read and encoder states held at zero while muted;
       the first sample after unmute has previous code 0.
     - test=mute; the four-state reset simulation
   * - R3
     - A reset of one domain alone loses, replays or falsely answers a table
       access in flight under a toggle handshake.
     - serious
     - Four-phase handshake; each side leaves reset from its synchronized
       view of the other; the clk_dac side answers an error to a request
       found raised in or on leaving reset and never performs it.
     - test=reset_dac, test=reset_cfg
   * - R4
     - Counters that cross to clk_cfg bit by bit read incoherent values.
     - serious
     - Counters stay in clk_dac and are read as a snapshot through the
       handshake.
     - test=counters
   * - R5
     - With 5% derates an RVT output path leaves the lane window a band of
       6 ps, which the leaf net's spread uses up.
     - serious
     - SLVT output flip-flops driving their pins and SLVT forwarding
       chains, on a shared leaf net per lane, trimmed per lane by a scripted
       stage on the routed block.
     - sign-off slack on lane data at SS and FF; the per-lane skew report
   * - R6
     - At unary counts of 61 to 63 the nodes on the path to the unused leaf
       are forced with one sign and a second-order state grows without
       bound.
     - minor
     - States are 4 bits, clamped to -7 to +7, and take forced choices
       into account (see S2).
     - model/check_encoder.py; test=high_counts with the state assertion
   * - R7
     - The subtraction of the cell error is clipped near each unary step.
     - minor
     - None in the structure, since the lane has six binary LSBs. The
       clip is specified and counted per lane.
     - test=binary_edges; clip rate printed by test=workload
   * - R8
     - One tester clock on three ports turns the crossings into same-clock
       paths in scan shift, which miss hold.
     - minor
     - One scan clock per clock port, asynchronous to each other, with the
       crossings bounded as in functional mode.
     - sign-off slack and constraint checks in scan_shift at FF
   * - R9
     - The array's setup margin was overstated.
     - minor
     - 470.6 - 35 - 70 = 366 ps, less the forwarded clock's duty-cycle
       error.
     - the per-lane skew report (duty cycle at SS and FF)
   * - R10
     - Four 54 um columns and two RX columns exceed the core, and a centred
       macro leaves channels too narrow for taps.
     - minor
     - 51.5 um columns, each macro against one side of its column.
     - the floorplan check in CI; the early sign-off tap rule
   * - S1
     - The lanes are sign-magnitude, so a negative sample inverts the error
       of its cells. An encoder that sees only the count, with signs
       +, -, -, + and count 1, produces a constant error at the array.
     - serious
     - The sign enters the encoder with the count, and each node shapes
       t = s for a positive sample and t = -s for a negative one.
     - model/check_encoder.py (signed running sum, spectrum); test=shaping
   * - S2
     - A node that freezes its state on forced choices leaves them
       uncancelled: counts 48 and 16 force the four-leaf node on the unused
       path every other sample, and its mean choice stays at +1/2. Forcing
       happens from a count of 33 up, not only at 61 to 63.
     - serious
     - Forced choices update the state like free ones, with clamped
       states, so later free choices cancel them.
     - model/check_encoder.py (mean of t); test=shaping

Release 1.1 change review
-------------------------

The change of release 1.1 (an underflow repeats the beat before) was
reviewed before its layout work, against the requirements, this
specification, and the changed RTL and model. The cases worked through were
an underflow as the first beat after rst_dac_n ends, at CTRL.mute 0 and 1,
in the first cycle after an unmute and in the cycle of each mute change,
runs of 1, 2 and 100 underflows in mid-stream, the droop address and the
previous unary count across a repeated beat, table accesses that meet
underflows, each reset alone with an underflow in the first cycle after it,
the UNDERFLOW counter and its clear, the 17-cycle latency and the stage-1
registers, which have no reset, from an unknown start. The RTL and the model
agreed with each other and with the specification in every case, beat by
beat. The faults were in the specification's text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The interface gave the release 1.0 and 1.1 outcomes of an underflow
       side by side without saying which one it specifies. A valid beat
       followed by an underflow gives x = 0 on every lane by one and the
       beat before by the other, and a bench may follow either.
     - medium
     - The interface specifies release 1.1 and says where release 1.0
       differs.
     - test=underflow (runs of 1, 2 and 100, droop address and previous
       unary count across repeated beats) and test=underflow_edges, both of
       which fail on the RTL of release 1.0
   * - E2
     - The plan's pipeline table still gave stage 1 a zero fill.
     - minor
     - Stage 1 holds the beat on an underflow.
     - none (text)
   * - E3
     - An underflow after a muted beat was said to be zero, which reads as
       the zero code. It is live, leaves as the code of x = 0 (the idle
       code) and is counted.
     - minor
     - The text names the idle code and the count.
     - test=underflow_edges (first live beat after rst_dac_n, an unmute or
       a table write, and after rst_cfg_n), which expects the idle code and
       the count

Release 1.6 faults at a clk_dac reset
-------------------------------------

Four faults at a reset of the clk_dac domain were found in release 1.1 after
its sign-off. Releases 1.0 to 1.5 have all four, since none of their
changes touches the reset paths. Release 1.6 mends them, and releases 1.2.1
to 1.5.1 take the same mend on the layouts of releases 1.2 to 1.5. Each test
below fails on the RTL of release 1.1 and passes on that of release 1.6; the
runs that show it are in the run record of the release (ECO eco3: four
faults at a clk_dac reset mended (release 1.6)). The sequences run at the
end of test=reset_dac, and the two checks of F3 and F4 are bound into the
design by ``make ECO=eco3 check-reset-hazards``, whose self test runs each
sequence on the RTL of the release that the ECO starts from. The trees of
releases 1.4.1 and 1.5.1 differ from release 1.6's in the speed grade's
bench and the register files, and each test fails on the RTL of release 1.4
or 1.5 and passes on the mended one (run record of releases 1.2.1 to
1.5.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A request sampled right behind another waited at clk_cfg for the
       acknowledge of the one before to fall before it was raised. A clk_dac
       reset that began and ended in that wait left no trace, and the access
       was performed after it and answered without cfg_err.
     - serious
     - A remote request is raised on the edge that samples it, and its
       answer is taken once the acknowledge before has been seen low. The
       clk_dac side stays in reset one edge longer, so that a request raised
       before rst_dac_n rises is still met.
     - test=reset_dac (+only=chained): reads and table writes right behind
       another, rst_dac_n pulses of 0.5 to 10 cycles falling 0.3 to 4 cycles
       after the sampling edge
   * - F2
     - A rst_dac_n pulse shorter than one clk_dac cycle left one discarded
       clipped sample counted in SATURATE, since the counters left reset one
       edge before the error adders and the lane registers.
     - medium
     - The saturation flag of stage 16 is cleared with the lane's reset,
       like the code that the lane register drops.
     - test=reset_dac (+only=short_pulse): half-cycle pulses at five phases
       on a stream that clips every sample, and a 1.2-cycle control
   * - F3
     - The synchronizer's output, which rises as soon as rst_dac_n falls,
       reached the droop SRAMs' chip enable and address through logic, so
       both could change inside the macro's setup and hold window, on a path
       that no timing check covers.
     - serious
     - Stage 1 takes the reset only through the registered entry mute, so
       every SRAM pin changes only after a clk_dac edge.
     - the SRAM pin check of tb/rfdac_checks.sv on test=reset_dac
       (+only=sram_pins): no pin of any SRAM changes off a rising edge of
       its clock
   * - F4
     - The reset set the error flag under a high acknowledge, and clk_cfg
       took the flag into cfg_err and the 32 read-data gates on one edge, so
       an answer could be torn or a port flip-flop metastable.
     - serious
     - The flag holds while the acknowledge is high, and clk_cfg samples it
       into one register, from which cfg_err and the read-data gate follow.
     - the answer check of tb/rfdac_checks.sv on test=reset_dac
       (+only=torn_answer): the error flag, read data and counter snapshot
       hold while the acknowledge is high

Compact derivative review
-------------------------

The plan's section on the compact derivative (plan, Compact derivative) was
reviewed before its layout work, as the plan was, against the specification
and that section alone. The review worked the outline, bands, SRAM places,
channels, pins, clock trunk, supply grid and lane window through concrete
cases. The section as reviewed had the two middle cell-error SRAMs 8.65 um
apart, 18.59 um channels between each pair's pin edges, lane regions over
the whole north strip and the spine under it. Runs fp1 to fp2b of the
derivative's floorplan record (runs, Compact derivative floorplans) cover
the layout items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two cell-error pin edges, each with at least 518 M4 pins, faced one
       18.59 um channel, 9.3 um for each edge, less than the 11.6 um beside
       a cell-error SRAM for which the standard bands were rejected. The
       floorplan check counted the whole channel for each SRAM.
     - serious
     - The middle cell-error SRAMs stand one x step apart at the centre,
       which widens each channel to 22.48 um (11.24 um an edge). The check
       halves room that two pin edges share and wants 11 um an edge.
     - run fp1 (3 overflowing gcell edges at the Q channel's mouth), run
       fp2b (no overflow, no routing violation); the floorplan check
   * - C2
     - The occupancy figures left out the error adders that spill from
       their channels and counted the RX columns as free, and the placer
       found the free area 73.4% full, above its 0.60 target.
     - moderate
     - The lane regions take only the top 16 rows, which frees about
       770 um2 of the north strip for the error adders, and the plan gives
       the placer's own figure.
     - run fp2b (65.9% of the free area at placement, placed setup slack
       at SS within 5% of the period); sign-off slack at SS and FF
   * - C3
     - Error adders pushed into the middle band pull read data down and send
       sums back up across the cell-error band to the lane registers, with
       no stage to add.
     - moderate
     - The north strip rows under the lane regions are open to the error
       adders, above their channels.
     - sign-off slack at SS; placed timing of runs fp1 to fp2b
   * - C4
     - Halos cut rows into strips of 4.3 to 4.8 um in the centre channel
       and the RX columns, which the supply straps might miss, and the
       moved SRAMs need straps over their supply pins.
     - moderate
     - None in the grid. The flow's grid check after placement and
       sign-off's grid check find a rail or SRAM pin off its net.
     - the flow's supply check at placement; sign-off grid and ir
   * - C5
     - The static drop was not worked out again for the same power in 79%
       of the area with 11% fewer M9 straps.
     - moderate
     - None in the plan; sign-off's static drop check judges the
       derivative against the 2% limit.
     - sign-off ir on every compact run
   * - C6
     - The RX crossing has few repeater sites in the cell-error band, and
       clk_rx insertion and the rank-to-rank paths over 185 um were not
       derived.
     - moderate
     - None in the floorplan: the repairs place repeaters in the middle
       band and the north strip. The plan says M6 and M7.
     - sign-off slack on clk_rx at SS and FF, clocks, electrical
   * - C7
     - All s_axis pins lie over the I pair, so the Q half of every sample
       travels about 100 um to the Q predistorters, and the register port
       over the Q pair writes the I-side SRAMs, with no stage to add.
     - moderate
     - None in the floorplan; the plan states the distance.
     - placed setup slack at SS of runs fp1 to fp2b; sign-off slack at SS
   * - C8
     - The clk_dac trunk was not drawn: its rows in the cell-error band
       and the spine's place beside the Q-even chain inverter.
     - moderate
     - The trunk has buffers in the droop band's centre channel and the
       middle band, and the spine stands in the north strip under the lane
       regions; the tree builder clocks the rest.
     - the clock report (clk_dac insertion and skew at SS and FF); sign-off
       clocks
   * - C9
     - Hold buffers at the SRAM inputs were sized as in the standard block
       while the SRAMs' clock arrivals change.
     - moderate
     - None; hold repair at both corners places them, and the keep-outs
       only keep global placement out.
     - sign-off hold slack at FF
   * - C10
     - The lane window was assumed unchanged with new neighbours: the I-even
       chain inverter beside the west RX column and the inner lanes no
       longer mirror images.
     - moderate
     - None in the floorplan; the trim sizes each chain from its window
       slack at SS and FF.
     - the per-lane skew report at SS and FF; sign-off slack on the lane
       ports
   * - C11
     - Number slips: the north strip's first row lies at 111.51 um inside
       the halo, the centre channel's edges overlapped SRAMs, the middle
       band's edges were not row edges, and the die's width and height
       were given in the wrong order.
     - minor
     - The plan gives rows and edges as built.
     - none (text)

Speed grade review
------------------

The plan's section on the speed grade (plan, Speed grade) was reviewed
against the specification, the grade's limits and that section alone. The
review came after the first routed trial of the grade (runs fast1 and
fast2 of the speed grade's run record), which had been made to test the
derivation that synthesis at the period closes the classes; the section as
reviewed did not yet give that trial's figures. The section now answers each
item below, and the trial's sign-off figures cover most of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis's estimate met 0.833 ns with 1 ps to spare while the same
       netlist, with ideal clocks and no wires, missed by 14.2 ps, and
       release 1.1's ideal netlist missed its own 0.941 ns by 16.8 ps. The
       closure figures did not share one basis, and layout would start at
       about 1 ps of margin.
     - serious
     - The section says that the estimate counts repair's sizing after
       placement and the plain timing does not, and judges the grade on
       the placed and routed database, not on synthesis.
     - run fast2: register setup +15.7 ps at SS (sign-off), every class
       +11 ps or more at SS with extracted wires (make path-classes)
   * - G2
     - The 42 ps placement gate lets through a class that routing makes
       worse: release 1.1's encoder loop lost 27.6 ps from synthesis to
       routing, and its SRAM reads went from 27 to 62 failing endpoints.
     - serious
     - The gate is the specification's; the section adds a routed trial
       that times every class at SS, TT and FF in both modes before the
       closure stages are judged.
     - runs fast1 (placed +20.3 ps at SS) and fast2 (every mode and corner
       passes setup and hold at sign-off)
   * - G3
     - The encoder state loop, the largest class, is already 80% SLVT on
       its worst routed paths, gains nothing from useful skew and had no
       fallback.
     - serious
     - The section names the fallback: the node's odd and forced decode
       registered one level earlier beside the counts, out of the loop,
       with the function and 17 stages kept. The trial did not need it.
     - run fast2: the loop keeps +11.1 ps at SS with extracted wires and
       +15.7 ps at sign-off
   * - G4
     - The SRAM reads rest on a typical-only macro view, and skew taken for
       them costs the SRAM inputs, which keep only 11 ps.
     - serious
     - The section marks their figures as estimates, which carry the 10%
       derate of the constraints, and gives the address side's 40 ps for
       useful skew if the reads missed.
     - run fast2: SRAM reads +11.6 ps at SS; sign-off notes the estimate
   * - G5
     - Release 1.1's 3 ps at 0.941 ns cannot lie on a full-cycle path that
       then misses by 78.8 ps at 0.833 ns; it is the lane window, the
       thinnest margin, which the section called unchanged.
     - moderate
     - The section says that the 3 ps is a lane window and that the
       register paths keep 29 ps; the trim runs per lane at SS and FF as
       in the standard flow, and the per-lane skew report states the
       duty cycle.
     - run fast2: output setup +2.8 / +2.4 / +2.5 ps and output hold
       +2.2 / +7.5 / +10.7 ps at SS / TT / FF; the per-lane skew reports
   * - G6
     - Hold at FF and the scan_shift mode were taken from release 1.1,
       while the grade's mapping has more SLVT and shorter paths.
     - moderate
     - None in the section: sign-off times hold in both modes at every
       corner on the grade's own layout.
     - run fast2: hold +6.8 ps at FF in both modes; the scan shift check
       through all 16 chains
   * - G7
     - TT was not covered, and the lane window's data and clock paths
       scale differently with corner.
     - moderate
     - None: sign-off times TT in both modes, and the trim's binding
       corners are SS and FF, between which TT lies.
     - run fast2: output setup +2.4 ps and output hold +7.5 ps at TT
   * - G8
     - The bounds that follow the period were not listed; a 0.941 ns bound
       left in a constraint would be 108 ps loose, and the synchronizers'
       settling time falls by 108 ps.
     - moderate
     - The section lists every constraint that follows the period. The kit
       gives no settling constant, so no MTBF is computed; every crossing
       keeps its two-stage synchronizer.
     - run fast2: recovery +800 ps at SS, the crossings and sdc checks; the
       grade's plain SDC of each mode and corner
   * - G9
     - The testbench at the new period was not planned: the clk_cfg to
       clk_dac ratio becomes 12.005, and the throughput goal has 0.04% of
       margin.
     - moderate
     - The grade's design description runs every bench test at 0.833 ns.
       Throughput is two codes a cycle by the bench's own count, so
       2 / 0.833 = 2.401 GS/s holds exactly.
     - run fast2: array_rate_gsps 2.401, latency 17, spread 0. The ratio
       breaks release 1.1's bench's aiming in underflow_edges (then listed
       in the open sign-off items, and the own check check-bench-aim); the
       grade's bench patch eco/fast.patch mends it (runs fast5 and
       release-1.4b, SIGNOFF PASS), and bench-tail-selftest covers it
   * - G10
     - The power estimate scaled all power as switching, and 1.19% x 1.13
       is 1.34%, not 1.35%.
     - moderate
     - The section corrects the figure and reports leakage apart.
     - run fast2: 99.54 mW at TT, IR drop 1.35% (VDD) and 1.28% (VSS); the
       power report
   * - G11
     - The s_axis budget inside the block falls from 493 to 385 ps.
     - minor
     - The section states it; the input alignment registers keep their
       standard place by the south edge.
     - run fast2: setup in every mode and corner, port skew 6.5 ps at SS
   * - G12
     - The SLVT share and utilization were counted at synthesis, not as
       sign-off counts them.
     - minor
     - None in the section: the cell report counts the routed layout.
     - run fast2's layout: SLVT 21.2% of logic cells and 10.8% of all
       standard cells (cell report); 50.5% utilization at the floorplan

Register-file derivative review
-------------------------------

The plan's section on the register-file derivative (plan, Register-file
derivative) was reviewed against the specification, the derivative's limits,
the kit's views of its macros and that section alone. The review came after
the first placement and global route of the derivative, which the section
as reviewed did not quote. The section now answers each item below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each array's encoder serves two lane columns, but the droop SRAMs of
       a pair and the register-file stacks on their common boundary wall
       the two columns off from y 10.96 to 116.40 um, apart from a 3.36 um
       gap without rows. About 80 bits an array must cross the wall, over
       the macros on M6 or through the gap, and M6 is the layer that
       overflowed in the smaller outline.
     - moderate
     - None to the floorplan: the placer puts each encoder on one side and
       the crossings route. The section states the wall and the run record
       gives the route's figures on M6 and the encoder paths.
     - runs regfile-fp1 and regfile: no overflow at global route, setup
       +3.4 ps at SS at sign-off; the unit picture ``units-regfile.png``
       shows each encoder beside its walls
   * - R2
     - The spine buffer at y 116.10 um stands inside the 2 um halo of the
       upper register files at the die's centre, where no row is left.
     - moderate
     - The spine is placed two rows higher, at y 116.64 um, the first row
       clear of the halo; legalization set it at (110.97, 115.29) um, east
       of the halo.
     - run regfile: placement and the floorplan check pass
   * - R3
     - The files' 32 clock pins join leaves of the register tree after the
       tree is balanced, 0.8 pF in all against 0.2 pF for the standard
       block's eight SRAM pins, so the leaves that take them are late.
     - serious
     - A leaf takes one macro clock pin at most, and is driven one size up
       in this derivative. The write clocks run through clock gates of
       their own and stay on the tree.
     - run regfile1 showed it: two files on one leaf put it 50 ps late and
       clk_dac skew at 93.9 ps; run regfile: skew 38.6 ps at SS (clock
       report) and clock slew within 60 ps at TT (sign-off's clocks check)
   * - R4
     - The kit's view charges 1.345 pJ for each edge of every clock pin, so
       each file's two clock pins draw 5.72 mW on the workload against the
       1.25 mW that the limits state, and the 20 macros draw 103 mW against
       the standard block's 23 mW by the same views. The power goal and the
       2% drop are then at risk.
     - serious
     - Each file's write clock is gated to its write cycle. The read clocks
       must run on every live cycle, so the files still draw 45.8 mW from
       their views against 11.4 mW for the four cell-error SRAMs, and the
       power goal of 88.53 mW cannot be met; it is a listed miss with its
       figure. The derivative's grid has M7 straps every 10.8 um.
     - run regfile1: 168.9 mW, drop 3.66% and 4.14%; run regfile:
       123.34 mW, drop 1.30% and 1.49%, the power goal listed
   * - R5
     - The section did not say what the answer carries for a write.
     - minor
     - The section says that the register port answers 0 for a write, as in
       release 1.1, and that the wrapper loads the answer in the write
       cycle from the read cycle's data.
     - the bench's registers and cell_error_chunks tests
   * - R6
     - The limits' comment gives 49.5% for release 1.0's cells and the
       derivative's macros in the core, where they fill 49.4%.
     - minor
     - None: the figure is a comment of the locked limits, and no check
       reads it. The section's 48.8% is for the derivative's own cells.
     - none needed
