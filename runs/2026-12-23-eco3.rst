ECO eco3: four faults at a clk_dac reset mended (release 1.6)
=============================================================

Release 1.6 mends four faults that releases 1.0 to 1.5 have at a reset of
the clk_dac domain. The change is ``eco/eco3.patch`` (RTL and testbench),
which make applies after ``eco/eco1.patch`` to a copy of the released tree
in ``build/eco3/src``. The layout is an ECO on the routed database of release
1.1, which make rebuilds from its own tree first (``make ECO=eco3 eco``, the
stages of ECO eco1 with ``ECO_START_eco3 = eco1``).

The faults and their mends
--------------------------

=====  ===================================================  ===================================================
Fault  Release 1.1                                          Release 1.6
=====  ===================================================  ===================================================
F1     a request right behind another waits low at          the request is raised on its sampling edge; its
       clk_cfg for the acknowledge before to fall, and a     answer is taken once that acknowledge was seen
       clk_dac reset inside the wait leaves no trace: the    low; the handshake stays in reset one edge past the
       access is performed and answered without cfg_err      synchronizer
F2     a rst_dac_n pulse under one cycle leaves one          the stage-16 saturation flag is cleared by the
       discarded clipped sample counted in SATURATE          lane's reset, like the code that the lane drops
F3     the synchronizer's output reaches the droop SRAMs'    stage 1 takes the reset only through the
       chip enable and address through gates, at any         registered entry mute
       moment of the cycle
F4     the reset sets the error flag under a high            the flag holds under a high acknowledge, and
       acknowledge, and clk_cfg takes it into 33             clk_cfg samples it into one register, from which
       flip-flops on one edge                                cfg_err and the read-data gate follow
=====  ===================================================  ===================================================

For F2 the counters could instead have left reset with the lanes' copy of
the reset. That changes the next state of all 160 counter bits, whose cones
hold the five 32-bit incrementers: the first cone of the change had 301
endpoints and 1,002 gates, 720 of them the counters'. Clearing the flag at
its source gives the same counts with four endpoints.

The cone
--------

The equivalence checker compared the synthesis of the patched tree with
that of release 1.1's tree, registers paired by name, and 145 points differ.
Their new fan-in cones hold 363 gates, and the old cones 446 cells in the
layout of release 1.1.

==============================================  =========  ==========
Endpoints                                       Count      New gates
==============================================  =========  ==========
stage-1 codes, mutes and underflow flag          69         77
droop SRAM chip enables and addresses            28         91
clk_cfg port state, request, answer and data     39         115
clk_dac handshake state, acknowledge, error       5         33
stage-16 saturation flags                         4         76
==============================================  =========  ==========

The groups' cones share gates, so the column adds up to 392 for the 363.

Targets set from the cone
-------------------------

The ECO's goals in ``signoff/rfdac_eco3.toml`` were set from these cones:
at most 400 cells added (the 363 gates and a tenth more for repair buffers),
446 removed, none resized or moved, and 1,591 nets routed again (the new
cones' 383 nets and a tenth more, the 466 nets of the old cones, and the 354
and 350 nets that the new and old cones read).

The stage and its result
------------------------

``flow/eco_apply.tcl`` did what it does for ECO eco1 on the final database
of release 1.1: 145 endpoints moved to their new nets, 363 cells were added
and 261 removed, the repair of the new nets made 373 of the new cells, 16,317
fillers gave way, and keep-outs around 519 clock nets (51,926 rectangles on
M4 to M7) stood while the touched nets were routed. The paths through the
ECO, with extracted wires (``build/eco3/eco``):

=======  ================================================  ================================================
Corner   Setup, worst over 364 paths                       Hold, worst over 290 paths
=======  ================================================  ================================================
SS       +139.5 ps, ``u_ea_ie.saturation`` D                +85.4 ps, ``u_cfg.request_refused`` D
FF       +548.3 ps, qo droop address bit 1                  +22.6 ps, qe droop address bit 6
=======  ================================================  ================================================

No pin is over 288 ps of slew at SS. The worst slack of the whole block
stayed at +3.7 ps setup and +2.9 ps hold at SS in the flow's timer.

.. image:: eco3-area.png
   :alt: the changed area of ECO eco3
   :width: 700

The picture (``make ECO=eco3 record-eco-picture RECORD_NAME=eco3``) shows
the area of the change: most of it lies by the input and register-port pins
at the south edge (stage 1 and the port's state and answer), with smaller
groups by the droop SRAMs' pin edges and by the cell-error SRAMs at the
north edge, where the saturation flags sit.

Sign-off's figures and the lane windows of the per-lane skew reports,
release 1.1 of run clean11 against release 1.6 of run eco3 (the layout of
runs eco3-3, eco3, release-1.6 and clean12):

==================================  ============  ============
Figure                              Release 1.1   Release 1.6
==================================  ============  ============
func, SS, setup                     +3.6 ps       +3.6 ps
func, SS, hold                      +2.4 ps       +2.4 ps
func, FF, setup                     +3.0 ps       +3.0 ps
func, FF, hold                      +8.2 ps       +8.2 ps
scan_shift, SS, setup               +270.3 ps     +257.2 ps
scan_shift, SS, hold                +25.6 ps      +25.6 ps
scan_shift, FF, setup               +620.5 ps     +614.3 ps
scan_shift, FF, hold                +8.2 ps       +8.2 ps
lane windows, worst margin, SS      +2.9 ps       +2.9 ps
lane windows, worst margin, FF      +3.2 ps       +3.2 ps
placed cells                        45,822        45,934
cell area                           6,579.0 um2   6,590.4 um2
wire length                         338,845 um    340,411 um
power, workload at TT               88.53 mW      88.57 mW
branches covered                    99.4%         98.8%
mutants caught, control draw        19 of 20      18 of 20
==================================  ============  ============

The scan_shift setup slack fell by 13.1 ps at SS. Its worst path is the same
in both releases, the crossing bound of 941 ps from ``u_cfg.table_address[12]``
to a counter bit of clk_dac, and in release 1.6 the new cones of the
handshake also read that register, which now drives 5 pins and 3.57 fF at
the head of the path. The new survivor of the
control draw is discussed in the verification notes of the table of runs.


What failed on the way
----------------------

- The first layout (run eco3-2) wired the new gates that read cfg_addr,
  cfg_we and cfg_req to the port nets. Sign-off's electrical check failed
  port_buffers on those 15 ports, since ECO eco1 had read no port. The stage
  now takes the nearest copy behind each port's buffer (run eco3-3).
- In the bench's first form of the F1 sequence, every read with the reset
  falling 2 to 4 cycles after its sampling edge had to end with cfg_err. On
  the mended RTL two such counter reads came back with cfg_err 0 and the
  count from before the reset: clk_dac had answered them before rst_dac_n
  fell, which the interface allows (section Table access outcomes). The
  sequence now asks for cfg_err when the reset falls less than two cycles
  after the sampling edge, before the request can have passed its
  synchronizer, and accepts the earlier answer after that only with the
  count that the stream had reached.
- ``check-eco-arrivals`` fails, a listed miss in ``tb/pending``: 1,325 of
  7,075 clock pins arrive more than 0.5 ps away from release 1.1 at SS,
  0.70 ps at most (``u_pd_io.fp_2[0]``), and none at FF (0.40 ps at most).
  Nearly every clk_dac pin moved, by +0.30 ps on average at SS, which points
  at the load of the tree's upper nets and not at single leaves. The cause
  was not traced. ``check-eco-unchanged`` passed: the lane and clock report
  lines stayed within 0.5 ps of release 1.1's.

The tests
---------

The bench's reset_dac run ends with four sequences, and
``tb/rfdac_checks.sv`` binds two checks into the design. The checks reach
inside the design, which the sign-off bench may not, so ``make ECO=eco3
check-reset-hazards`` compiles them beside the bench and runs all twelve
runs of design.json in the simulator, every register starting at 0. In runs
eco3 and clean12 all twelve passed with both checks silent. Its self test
runs each sequence on release 1.1's RTL, and each caught its fault:

=============  ===================================================================================
Sequence       First failing line on release 1.1
=============  ===================================================================================
chained        read of 0x0011 right behind another, rst_dac_n low for 0.5 clk_dac cycles from 0.30
               cycles after its sampling edge: completed without cfg_err (cfg_rdata 00000000)
short_pulse    SATURATE ie reads 1 after a rst_dac_n pulse of 0.50 clk_dac cycles at phase 0.10,
               expected 0
sram_pins      ``u_pd_ie.u_droop.u_droop_ram.pin_check``: addr_in changed to 8d at 7170.249 ns, off
               the rising edge of clk
torn_answer    ``u_dac_access.answer_check``: table_error changed from 0 to 1 on the clk edge at
               7402.206 ns with table_acknowledge high
=============  ===================================================================================

``make ECO=eco3 check-reset-paths`` traces the final netlist from each reset
synchronizer's output through gates: in release 1.6 the clk_dac reset
reaches only the data inputs of 183 flip-flops and the clk_cfg reset those
of 39. Its self test reads release 1.1's netlist, where the clk_dac reset
also reaches 28 pins of the droop SRAMs, and fails there.

Not checked
-----------

- Each flip-flop that the trace finds takes the asynchronously asserted
  reset at its data input, as the block's synchronous resets do. On the
  first edge after a fall some of them may take the reset and others not,
  or go metastable, and every one takes it on the second edge. Only the
  handshake's error flag crosses to clk_cfg from among them, and F4 holds it
  under a high acknowledge. No timing check covers these paths.
- The chained sequence catches release 1.1 with its reads only. Release 1.1
  answered every chained table write with cfg_err, also in a sweep of 60
  writes over pulse widths of 0.5 to 8 cycles and offsets of 0.3 to 3.9
  cycles.
- The short pulses that fall at phases of 0.5 and later catch release 1.1
  only where the pulse ends before the next edge, so those trials use
  widths of 0.45 and 0.25 cycles.
- The torn_answer sweep aims its falls from one measured latency, which
  moves with the clock phases. On release 1.1, 11 of its 12 trials fired.
- The pin check relies on zero-delay scheduling (an edge and a pin change
  in one time step). It ignores changes at time 0 and knows nothing of the
  macros' real setup and hold windows. Both checks run on the RTL in the
  simulator only, not on the netlists and not in Verilator.
- Releases 1.0 and 1.2 to 1.5 keep the four faults and were not laid out
  again.
- Sign-off's drc drew 62 of the die's 308 windows, as on release 1.1. The
  SRAMs have typical views only, so every figure through them is an
  estimate.
