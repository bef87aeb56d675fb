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
