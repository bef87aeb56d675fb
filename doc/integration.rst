Blueberry-RFDAC integration notes
=================================

rfdac is delivered as a hard block of 217.728 by 136.080 um, one flat ASAP7
level with eight SRAM macros, and its core is inset by 1.08 um on every
side. The signal pins lie on the die edge, on M5 along the north and south
edges and on M6 along the west and east edges. VDD and VSS are pins on M9
straps that cross the core from south to north. The ports, their protocols
and the register map are specified in the Blueberry-RFDAC interface and are
not repeated here.

Releases
--------

Release 1.6 is the standard block to integrate. The power recovery, the
compact derivative (section Compact derivative), the speed grade (section
Speed grade) and the register-file derivative (section Register-file
derivative) are handed off as releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1: each
is release 1.6's mend on the layout of release 1.2, 1.3, 1.4 or 1.5
(section Releases 1.2.1 to 1.5.1). Releases 1.6, 1.3.1 and 1.4.1 pass
sign-off under the release bars, and their views are the signed-off ones.
Releases 1.2.1 and 1.5.1 meet every target of the specification, but their
release runs fail on the power goals that releases 1.2 and 1.5 set
themselves (86.9 mW, measured 88.17 mW; 88.53 mW, measured 123.44 mW), so
their views are checked but not signed off. Releases 1.0 to 1.5 keep four
faults at a clk_dac reset that these releases mend (Blueberry-RFDAC release
notes, section Release 1.6) and are no longer handed off. The speed grade's
function is judged at 0.833 ns by release 1.6's bench with the grade's own
patch, which changes only how the bench aims its events and how long the
model's tail is; the patch changes no RTL, constraint or layout (final DEF
of release 1.4 md5 26ff87d0 before and after).

Release 1.6 is a functional ECO on the layout of release 1.1. At the ports
it changes only what happens around a clk_dac reset (the Blueberry-RFDAC
interface, sections Table access outcomes and Resets). The ECO replaced the
fan-in cones of 145 endpoints in the register port, the table handshake,
stage 1, the droop SRAMs' pins and the saturation flags, and kept every
other cell in its place and size, so pins, outline, layers, supply, clock
trees, lane outputs and scan chains are those of release 1.1. Its views
compare with those of release 1.1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.6 against release 1.1
   * - ``rfdac.lef``
     - the same, byte for byte
   * - ``rfdac.gds``, ``rfdac.v``
     - 373 cells added and 261 removed, by the input and register-port pins
       on the south edge, the droop SRAMs' pin edges and the cell-error
       SRAMs
   * - ``rfdac_slow.spef``, ``rfdac_fast.spef``
     - rewritten from the ECO layout, with 189 nets new and 77 gone
   * - ``rfdac_slow.lib``, ``rfdac_fast.lib``
     - rewritten from the ECO layout. The view check holds every port of
       each view within 2 ps of flat timing on its own layout
   * - plain SDC per mode and corner
     - port delays resolved on the ECO layout. They follow the mean clock
       arrival at the port registers and moved by 1.2 ps at most at SS and
       1.0 ps at FF (the lane clocks' minimum output delays and
       s_axis_tdata), and by 0.8 ps at most in scan_shift
   * - ``lane_skew_ss.txt``, ``lane_skew_ff.txt``
     - every figure within 0.3 ps at SS and 0.1 ps at FF

Release 1.2, the start of release 1.2.1, is a power recovery on the layout
of release 1.1: cells with
slack to spare took a higher threshold voltage or a smaller drive in the
place they had, and only nets clear of every clock wire were routed again.
Its function, ports, pins, outline, clock trees, lane outputs and scan
chains are those of release 1.1, and it takes 88.13 mW on the sign-off
workload at TT against 88.53 mW. Its views compare with those of release
1.1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2 against release 1.1
   * - ``rfdac.lef``
     - the same, byte for byte
   * - ``rfdac.gds``, ``rfdac.v``
     - 9,602 cells with another master in the same place: 6,254 at a
       higher threshold voltage, 3,348 at a smaller drive
   * - ``rfdac_slow.spef``, ``rfdac_fast.spef``
     - the pins of the changed cells, and 2,370 nets routed again
   * - ``rfdac_slow.lib``, ``rfdac_fast.lib``
     - rewritten from the recovery's layout. The view check holds every
       port of each view within 2 ps of flat timing on its own layout
   * - plain SDC per mode and corner
     - port delays within 0.04 ps at SS and 0.16 ps at FF of release 1.1's
   * - ``lane_skew_ss.txt``, ``lane_skew_ff.txt``
     - every figure within 0.1 ps

Release 1.1 is a functional ECO on the layout of release 1.0. Its one change
at the ports is the underflow beat, which repeats the beat before instead of
four zero samples (the Blueberry-RFDAC interface, section Sample stream).
The ECO replaced the fan-in cones of the 64 stage-1 registers and of 24
droop SRAM address pins and kept every other cell in its place and size, so
pins, outline, layers, supply, clock trees, lane outputs and scan chains are
those of release 1.0. Its views compare with those of release 1.0 as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1 against release 1.0
   * - ``rfdac.lef``
     - the same, byte for byte
   * - ``rfdac.gds``, ``rfdac.v``
     - 143 cells added and 118 removed in the input alignment and by the
       droop SRAMs' pin edges
   * - ``rfdac_slow.spef``, ``rfdac_fast.spef``
     - the nets that the ECO touched
   * - ``rfdac_slow.lib``, ``rfdac_fast.lib``
     - rewritten from the ECO layout. The arcs of scan_out[0] and
       scan_out[2] differ most, because the last flip-flops of chains 0 and
       2 (s_axis_tdata bits 4 and 40) also feed the new cones. The view check
       holds every port of each view within 2 ps of flat timing on its own
       layout.
   * - plain SDC per mode and corner
     - port delays resolved on the ECO layout. They follow the mean clock
       arrival at the port registers, which moved by 1.1 ps at SS and by
       0.3 ps or less in the other files
   * - ``lane_skew_ss.txt``, ``lane_skew_ff.txt``
     - every figure within 0.2 ps at SS and 0.1 ps at FF

Releases 1.2.1 to 1.5.1
-----------------------

Each of releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 is ECO eco3, the change of
release 1.6, on the routed database of its start, release 1.2, 1.3, 1.4 or
1.5. At the ports each changes only what happens around a clk_dac reset
(the Blueberry-RFDAC interface, sections Table access outcomes and
Resets), and it keeps its start's pins, outline, layers, supply, clock
trees, lane outputs, scan chains, clk_dac period and macros; the sections
Compact derivative, Register-file derivative and Speed grade give the
mended releases' figures. ``make ECO=eco3 ON=eco2 views`` writes the views
of release 1.2.1 to ``build/eco2-eco3/views/``, and ``make VARIANT=NAME
ECO=eco3 views`` those of the derivative NAME (compact, fast, regfile) to
``build/NAME-eco3/views/``, with the standard file names. Against the
start's views, as ``flow/compare_views.py`` reads them:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - View, against the start's
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
   * - ``rfdac.lef``
     - the same, byte for byte
     - the same, byte for byte
     - the same, byte for byte
     - the same, byte for byte
   * - ``rfdac.gds``, ``rfdac.v``
     - 370 cells added, 261 removed
     - 374 added, 260 removed
     - 379 added, 255 removed
     - 374 added, 256 removed
   * - ``rfdac_slow.spef``, ``rfdac_fast.spef``
     - 370 nets new, 261 gone
     - 374 new, 260 gone
     - 379 new, 255 gone
     - 374 new, 256 gone
   * - ``rfdac_slow.lib``, ``rfdac_fast.lib``
     - rewritten from the ECO layout; the view check holds every port of
       each within 2 ps of flat timing on its own layout
     - the same
     - the same
     - the same
   * - plain SDC, largest port delay move: func SS, FF; scan_shift SS, FF
     - 0.42, 1.03; 0.75, 0.27 ps
     - 0.49, 0.35; 0.29, 0.21 ps
     - 1.03, 0.17; 1.06, 0.28 ps
     - 0.49, 0.07; 1.12, 0.07 ps
   * - ``lane_skew_ss.txt``, ``lane_skew_ff.txt``
     - within 0.3 ps at SS, 0.2 ps at FF
     - within 0.3 ps at SS, 0.2 ps at FF
     - within 0.3 ps at SS, 0.2 ps at FF
     - within 0.5 ps at SS and FF

The port delays of the plain SDC follow the mean clock arrival at the port
registers; the largest moves are at lane_qo_clk, cfg_rdata[9], scan_in[9],
scan_out[9] and scan_out[15]. The starts' views were written for this
comparison only.

Compact derivative
------------------

Release 1.3.1 is a second footprint of the block, the compact derivative,
for a slot of at most 23,700 um2, on the layout of release 1.3. It has the
function of release 1.6 and the ports of release 1.1, and the same clocks,
modes, port budgets, lane window and supply pins, in a die of 193.536 by
120.960 um (23,410 um2) with the core inset by 1.08 um. Its pins keep the
standard block's edges, layers and order; their positions follow below.

.. list-table::
   :header-rows: 1
   :widths: 9 7 48 36

   * - Edge
     - Layer
     - Pins, in order
     - Placement
   * - north
     - M5
     - as in the standard block
     - 0.384 um, 71 pins centred on each lane, with the lane clock at
       x = 29.5, 74.4, 119.2 and 164.0 um
   * - south
     - M5
     - s_axis_tdata as in the standard block, then s_axis_tvalid and
       rst_dac_n
     - about 0.66 um, from x = 28.4 to 71.3 um
   * - south
     - M5
     - clk_dac
     - x = 96.8 um
   * - south
     - M5
     - the register port, as in the standard block
     - about 0.25 um, from x = 121.9 to 143.4 um
   * - south
     - M5
     - scan_en, scan_in[0] to [15], scan_out[0] to [15]
     - 0.6 um, from x = 145.8 to 165.0 um
   * - west, east
     - M6
     - as in the standard block
     - about 0.462 um, 257 places over the core height, with clk_rx at
       y = 60.5 um

The SRAMs lie on the south edge and under the north strip instead of in
bands across the core, so the M8 and M9 straps, which keep the standard
pitch of 10.8 um, carry 18 pin shapes per net instead of 20. Every view of
the derivative differs from the standard block's: it is a layout of its own,
with its own netlist, parasitics, timing views, port delays in the plain SDC
and per-lane skew reports. ``make VARIANT=compact ECO=eco3 views`` writes
them to ``build/compact-eco3/views/`` with the standard file names, and
``make VARIANT=compact ECO=eco3 check-views`` checks them as for the
standard block. The scan chains are stitched on release 1.3's placement:
they have the lengths of the table in section Scan, and their order is in
``build/compact/scan_chains.tsv``.

Both footprints carry the cell name rfdac, since the function and ports are
the same, so one SoC netlist can hold only one of them. They are told apart
by the abstract's SIZE line (193.536 BY 120.960 against 217.728 BY 136.080)
and the GDS's bounding box, and by the folder that the views come from.

Register-file derivative
------------------------

Release 1.5.1 is a third footprint of the block, the register-file
derivative, for a slot of at most 25,120 um2, on the layout of release 1.5.
It has the function of release 1.6, the latency of 17 clk_dac cycles and
the ports of release 1.1, and the same
clocks, modes, port budgets, lane window and supply pins, in a die of
200.448 by 125.280 um (25,112 um2) with the core inset by 1.08 um. Each
lane's cell-error table is held in four fakeregfile_64x64 (8.36 by
28.0 um) in place of a fakeram7_64x256, and the droop tables keep their
fakeram_256x64, so the block holds 20 macros:

==================  =====  ================================================
Macro               Count  Instances
==================  =====  ================================================
fakeram_256x64      4      ``u_pd_LANE.u_droop.u_droop_ram``
fakeregfile_64x64   16     ``u_ea_LANE.u_cell_error.g_file[F].u_cell_error_file``,
                           F = 0 to 3
==================  =====  ================================================

Its pins keep the standard block's edges, layers and order; their positions
follow the narrower die.

.. list-table::
   :header-rows: 1
   :widths: 9 7 48 36

   * - Edge
     - Layer
     - Pins, in order
     - Placement
   * - north
     - M5
     - as in the standard block
     - 0.384 um, 71 pins centred on each lane, with the lane clock at
       x = 30.3, 77.0, 123.5 and 170.1 um
   * - south
     - M5
     - s_axis_tdata as in the standard block, then s_axis_tvalid and
       rst_dac_n
     - about 1.38 um, from x = 7.8 to 97.5 um
   * - south
     - M5
     - clk_dac
     - x = 100.2 um
   * - south
     - M5
     - clk_cfg, rst_cfg_n and the register port, as in the standard block
     - about 0.81 um, from x = 102.6 to 171.2 um
   * - south
     - M5
     - scan_en, scan_in[0] to [15], scan_out[0] to [15]
     - 0.6 um, from x = 173.9 to 193.1 um
   * - west, east
     - M6
     - as in the standard block
     - 257 places over the core height, with clk_rx at y = 62.7 um

Every view of the derivative differs from the standard block's: it is a
layout of its own, with its own netlist, GDS, parasitics, timing views at SS
and FF, plain SDC per mode and corner, per-lane skew reports and scan chain
order (``build/regfile/scan_chains.tsv``). ``make VARIANT=regfile ECO=eco3
views`` writes them to ``build/regfile-eco3/views/`` with the standard file
names, and ``make VARIANT=regfile ECO=eco3 check-views`` checks them as for
the standard block. The M8 and M9 straps keep the standard pitch, and the
grid has M7 straps every 10.8 um where the standard block has them every
21.6 um. The derivative takes 123.44 mW on the sign-off workload at TT, 92.5
mW of it the macros' (their stated 32 mW, and what the kit's views charge
for their clock pins), against 88.57 mW for release 1.6, and its static IR
drop is 1.30% on VDD and 1.49% on VSS (run mend-regfile). Every figure
through the register files rests on their typical timing view.

All three footprints carry the cell name rfdac, since the function and
ports are the same, so one SoC netlist can hold only one of them. The
derivative is told apart by the abstract's SIZE line (200.448 BY 125.28),
by the GDS's bounding box, by the macro masters in its netlist and by the
folder that its views come from.

Speed grade
-----------

Release 1.4.1 is the speed grade fast, on the layout of release 1.4: the
standard block with clk_dac at 0.833 ns (1.2 GHz), so that each capacitor
array runs at 2.4 GS/s. It shares with release 1.6 the function bit for bit,
the latency of 17 clk_dac cycles from the input register to the pins, the
ports, the outline of 217.728 by 136.080 um, the SRAMs, the supply pins and
every pin's edge, layer and position (the PINS section of release 1.4's
final DEF, run fast4, equals release 1.1's), so one SoC setting of the
predistortion feedback receiver serves both grades in cycles; in time the
latency is 14.2 ns against 16.0 ns. clk_rx, clk_cfg and the scan clocks keep
their periods, and the port budgets, the lane window of 35 ps about each
lane clock's falling edge, the array's setup of 70 ps and hold of 50 ps, and
the limits on lane spread, clock insertion and skew keep their absolute
figures; the lane clock's half period is 416.5 ps.

Every view of the grade differs from the standard block's: it is a layout
of its own, synthesized against 0.833 ns, with its own netlist, GDS,
parasitics, timing views at SS and FF, per-lane skew reports and scan chain
order (``build/fast/scan_chains.tsv``). The abstract has the same SIZE and
pins but its own obstructions. The plain SDC of each mode and corner gives
clk_dac and the lane clocks a period of 833 ps, and the grade is told apart
by that period, by the folder that its views come from
(``build/fast-eco3/views/``, written by ``make VARIANT=fast ECO=eco3
views`` with the standard file names and checked by ``make VARIANT=fast
ECO=eco3 check-views``), and by its GDS's content; both grades carry the
cell name rfdac, so one SoC netlist can hold only one of them. The grade
takes 99.63 mW on the sign-off workload at TT at 1.2 GHz, 36.16 mW of it
the SRAMs' stated power scaled to the clock, and its static IR drop is
1.35% on VDD and 1.28% on VSS (run mend-fast), against 88.57 mW and 1.19%
for release 1.6.

Views
-----

``make ECO=eco3 views`` writes the hand-off views of release 1.6 to
``build/eco3/views/``, and the make commands of section Releases 1.2.1 to
1.5.1 those of the other releases handed off; ``make ECO=eco1 views`` and
``make views`` write those of the superseded releases 1.1 and 1.0 to
``build/eco1/views/`` and ``build/rfdac/views/``. The timing views and the parasitics come from one
session per corner, and the timing views describe mode func.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``rfdac.gds``
     - layout, in which the SRAM cells are empty because the kit has no
       layout for them
   * - ``rfdac.v``
     - netlist of the routed block, scan chains included
   * - ``rfdac.lef``
     - abstract with pins and obstructions (section Layers over the block)
   * - ``rfdac_slow.lib``, ``rfdac_fast.lib``
     - timing views at SS and FF
   * - ``rfdac_slow.spef``, ``rfdac_fast.spef``
     - parasitics at SS and FF, extracted with the kit's one set of RC rules
   * - ``rfdac_func_slow.sdc``, ``rfdac_func_fast.sdc``,
       ``rfdac_scan_shift_slow.sdc``, ``rfdac_scan_shift_fast.sdc``
     - the block's constraints per mode and corner as plain SDC, with every
       port delay resolved to a number from the ideal clock edge, and with
       the drivers and loads that sign-off assumed
   * - ``lane_skew_ss.txt``, ``lane_skew_ff.txt``
     - per-lane skew report on the views' own parasitics (section Lane
       interface)

The scan chain order is not in that folder. The layout writes it to
``build/rfdac/scan_chains.tsv`` (section Scan). ``make views`` ends with
``make check-views``, which compares the abstract with the layout, flat
timing on the plain SDC with sign-off, and the timing views with flat timing.
On run full6 the check passed in every part.

Pins
----

The pins of each edge are spread evenly over the span given below and then
placed on the nearest routing track, so neighbouring steps within a group
can differ by one track (0.048 um on M5, 0.064 um on M6). Positions are
measured from the die's south-west corner. The function of every port is
given in the Blueberry-RFDAC interface, section Ports, and the bits of a
lane (unary cells 0 to 62, binary LSBs 63 to 68, sign 69) in section Lanes.

.. list-table::
   :header-rows: 1
   :widths: 9 7 48 36

   * - Edge
     - Layer
     - Pins, in order
     - Placement
   * - north
     - M5
     - four lanes from the west, I-even, I-odd, Q-even and Q-odd, each as
       lane_*_data[0] to [34], lane_*_clk, lane_*_data[35] to [69]
     - 0.384 um (eight M5 tracks), 71 pins centred on the lane's column,
       with the lane clock at x = 32.5, 83.4, 134.3 and 185.2 um
   * - south
     - M5
     - from the west, s_axis_tdata[15:0], [47:32], [31:16] and [63:48]
       (the samples of lanes I-even, I-odd, Q-even and Q-odd), then
       s_axis_tvalid and rst_dac_n
     - about 1.51 um, from x = 7.08 um to 2 um west of the centre
   * - south
     - M5
     - clk_dac
     - at the centre, x = 108.9 um
   * - south
     - M5
     - clk_cfg, rst_cfg_n, cfg_req, cfg_we, cfg_addr[0] to [15],
       cfg_wdata[0] to [31], cfg_ack, cfg_err, cfg_rdata[0] to [31]
     - about 0.91 um, from 2 um east of the centre to 2 um west of the
       scan ports
   * - south
     - M5
     - scan_en, scan_in[0] to [15], scan_out[0] to [15]
     - 0.6 um, over x = 190.85 to 210.65 um, which ends 6 um inside the
       core's east edge
   * - west
     - M6
     - from the south, rx_in[0] to [127], clk_rx, rx_in[128] to [255]
     - about 0.521 um, 257 places over the core height, with clk_rx at
       y = 68.0 um
   * - east
     - M6
     - from the south, rx_out[0] to [255] in the places of rx_in, with the
       place of clk_rx left empty
     - as on the west edge

Layers over the block
---------------------

Signals are routed on M2 to M7, and run full6 routed no signal wire on M8
or M9. The supply grid has M1 and M2 rails,
straps on M5 to M7, M5 straps over the SRAMs' M4 supply pins, and a mesh on
M8 (east to west) and M9 (south to north).

The abstract obstructs M1 to M7 over the whole outline. On M8 it obstructs
only the block's own supply shapes, which are the M8 straps and their vias.
M9 carries the VDD and VSS pins and no obstruction. The SoC can therefore
route over the block on M8 and M9 in the channels between the block's strap
pairs, which are 6.0 um wide at a pitch of 10.8 um.

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - pins
     - VDD and VSS, 20 M9 straps each, from y = 1.071 to 135.009 um (layout
       of run full6)
   * - strap width
     - 1.6 um
   * - VSS to VDD spacing
     - 1.6 um, so the centres of a pair are 3.2 um apart
   * - pitch of the pairs
     - 10.8 um
   * - strap centres (layout of run full6)
     - VSS at x = 3.78 + 10.8 k um and VDD at x = 6.98 + 10.8 k um,
       k = 0 to 19
   * - M8 straps below
     - east to west, with the same width, spacing and pitch, joined to the
       M9 straps at every crossing

The SoC's grid must connect to every M9 strap. Sign-off judged the static
drop with ideal supplies on all 20 pin shapes of each net, so any drop in
the SoC's grid up to the straps comes on top of the block's own. The limit
is 2% per rail, and run full6 gave 1.19% (8.3 mV) on VDD, worst at the
droop SRAM of lane Q-odd.

The drop was computed from the power of the workload run of the testbench,
taken over its streaming window at TT in mode func. Run full6 gave 88.5 mW,
of which the SRAMs took 57.0 mW. The SRAMs have only a typical view, and
their power is what that view and the sign-off configuration state (5 mW
for each fakeram7_64x256 and 3 mW for each fakeram_256x64), so the power
and the drop are estimates. The activity comes from a simulation without
cell delays, which leaves out glitch power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 13 29

   * - Clock
     - Port
     - Period
     - Mode
     - Definition
   * - clk_dac
     - clk_dac
     - 941 ps
     - func
     - 1.0625 GHz
   * - lane_ie_clk, lane_io_clk, lane_qe_clk, lane_qo_clk
     - lane_*_clk (outputs)
     - 941 ps
     - func
     - generated from clk_dac, divided by 1 and inverted
   * - clk_rx
     - clk_rx
     - 1017 ps
     - func
     - 983.04 MHz
   * - clk_cfg
     - clk_cfg
     - 10 ns
     - func
     - 100 MHz
   * - scan_clk_dac, scan_clk_rx, scan_clk_cfg
     - clk_dac, clk_rx, clk_cfg
     - 10 ns
     - scan_shift
     - one on each clock port

The clocks fall into three asynchronous groups: clk_dac with its four lane
clocks, clk_rx, and clk_cfg. In scan_shift the three scan clocks are
asynchronous to each other in the same way. clk_rx meets no other clock
inside the block. clk_cfg and clk_dac meet only at two-stage bit
synchronizers and at the table handshake, whose held address and data cross
with a synchronized request or acknowledge. These paths are bounded to
941 ps in each direction and in both modes, without clock latency, and hold
is not checked on them. The SoC's constraints should treat the groups as
asynchronous and leave these bounds to the block.

Every clock carries 28 ps of setup and 8 ps of hold uncertainty. Sign-off
applied derates of 0.95 early and 1.05 late, and 0.90 and 1.10 on the SRAM
cells, and drove each clock port like a BUFx4_ASAP7_75t_R.

Port timing
-----------

The constraints give each port an external delay against its clock. Each
delay counts from the mean arrival of that clock at the registers of its
domain rather than from the edge at the clock pin, so the budgets below move
with the block's insertion delay. The plain SDC files give them resolved
from the ideal edge, and the timing views include the insertion in their
arcs. Every input other than a clock is driven like a BUFx2_ASAP7_75t_R,
and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Ports (func)
     - Direction
     - Clock
     - Min delay
     - Max delay
   * - s_axis_tdata, s_axis_tvalid
     - in
     - clk_dac
     - 0 ps
     - 420 ps
   * - rx_in
     - in
     - clk_rx
     - 0 ps
     - 520 ps
   * - rx_out
     - out
     - clk_rx
     - 0 ps
     - 520 ps
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata
     - in
     - clk_cfg
     - 0 ps
     - 4500 ps
   * - cfg_ack, cfg_err, cfg_rdata
     - out
     - clk_cfg
     - 0 ps
     - 4500 ps
   * - scan_in[0] to [12], scan_out[0] to [12]
     - in, out
     - clk_dac
     - 0 ps
     - 376.4 ps
   * - scan_in[13], [14], scan_out[13], [14]
     - in, out
     - clk_rx
     - 0 ps
     - 406.8 ps
   * - scan_in[15], scan_out[15]
     - in, out
     - clk_cfg
     - 0 ps
     - 4000 ps

In scan_shift the data ports, the lane pins and the scan ports have 0 and
4000 ps against the scan clock of their domain, 40% of its period. In func
the lane pins and the resets are constrained as described in the sections
Lane interface and Resets.

Resets
------

Each reset is asynchronous and active low and enters a two-stage
synchronizer in its own domain. The synchronizer's output follows the
assertion at once and the release on the second rising clock edge.
The four synchronizer flip-flops are the only ones with an asynchronous
reset. Every other flip-flop resets synchronously, so each clock must run
while its reset is low. The behaviour of the ports around each reset is
given in the Blueberry-RFDAC interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Domain
     - Notes
   * - rst_dac_n
     - clk_dac
     - May be asserted alone, and the clk_cfg domain keeps running. The
       lanes show the zero code from the second rising clk_dac edge after
       the fall. clk_dac must run so that a table or counter access in
       flight is answered (the Blueberry-RFDAC interface, section Table
       access outcomes).
   * - rst_cfg_n
     - clk_cfg
     - May be asserted alone, and the clk_dac domain keeps running. CTRL.mute
       returns to 1, so the chain mutes.

Each reset pin reaches only the two stages of its synchronizer. The path is
bounded by set_max_delay 941 ps from the pin without clock latency, so the
wire inside the block stays short. Hold and removal are not checked,
because the synchronizer absorbs a release near the clock edge. The SoC
needs no timing relation between a reset and any clock.

Lane interface
--------------

Each lane's 70 data flip-flops and its forwarding chain hang on one leaf
net of the clk_dac tree, in the north strip under the lane's pins. Each
data flip-flop (SDFHx4, SLVT) drives its pin through a BUFx3 port buffer
(SLVT) in the top row, right under the pin. The lane clock is clk_dac
inverted by an SLVT inverter that takes its clock from the leaf net 22 um
west of the lane centre, followed by a short chain of SLVT buffers that ends
with the pin's own buffer. A scripted trim on the routed block sizes the
stages of each lane's chain from its window slack at SS and FF.

The array sees each lane as follows. The data changes at the falling edge
of the lane clock, and the array captures it on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - data at the pins
     - within 35 ps of the lane clock's falling edge at SS and FF. With
       the uncertainty, sign-off holds it between 27 ps before and 7 ps
       after that edge.
   * - array setup
     - 70 ps, with a margin of the lane clock's low time less 35 ps less
       70 ps
   * - array hold
     - 50 ps, with a margin of the lane clock's high time less 35 ps less
       50 ps
   * - lane clocks
     - each edge at its pin between 15 and 135 ps after the mean arrival of
       the clk_dac edge that launches it at the registers, so the four lane
       clocks lie within 120 ps of each other
   * - load
     - 5 fF on every lane pin

The lane clock pins carry output delays against clk_dac, and the timer
times the clock's way from clk_dac to each of them as a data path: in func
against the band above, rising and falling edges each, and in scan_shift
against the 4000 ps budget of scan_clk_dac. On the layout of run full6 the
band leaves 19.3 ps at SS (latest edge) and 21.4 ps at FF (earliest edge).

At a duty cycle of 50% the array keeps 366 ps of setup margin and 386 ps of
hold margin (Blueberry-RFDAC plan, section Lane window). The window and the
margins hold at the block's pins, so any skew that the SoC's wires add
between a lane's data and its clock comes out of the array's margins.

The timing views cannot express the window, because they give the data and
the lane clock as separate arcs from clk_dac. The per-lane skew reports
(``lane_skew_ss.txt`` and ``lane_skew_ff.txt``) stand in for them. For each
lane they give the forwarding chain as built, the lane clock's rise and fall
at the pin, each bit's offset from the falling edge with and without the
derates, the worst bit's margin compared with the timer's slack, the high
time and duty cycle with the array's setup and hold margins, and the spread
of the four lane clocks, each with a PASS or FAIL verdict.

Scan
----

The block has 16 chains from scan_in[k] to scan_out[k]. scan_en is held at
0 by the func constraints and at 1 by the scan_shift constraints. It is
therefore timed in neither mode, and the SoC must let it settle before the
next clock edge after a change. Capture cycles run with scan_en at 0 and
fall under the func constraints.

==========================  =======================  =====  ======================
Chains                      Clock (func, shift)      Flops  scan_out gives scan_in
==========================  =======================  =====  ======================
0 to 5, 7 to 11             clk_dac, scan_clk_dac    496    as shifted in
6, 12                       clk_dac, scan_clk_dac    497    inverted
13, 14                      clk_rx, scan_clk_rx      256    as shifted in
15                          clk_cfg, scan_clk_cfg    95     inverted
==========================  =======================  =====  ======================

The lengths come from ``build/rfdac/scan_chains.tsv`` of the layout of run
full6, 7,057 flip-flops in all. Every layout run writes the file again,
one line per flip-flop with the chain, the position (0 next to scan_in),
the instance and the clock, so the hand-off must take the file of the
delivered layout. The four reset synchronizer flip-flops are in no
chain.

The kit's scan flip-flops have only an inverted output (QN), and each
chain is stitched from every flip-flop's QN to the next scan input, so
every stage inverts. The lane flip-flops reach the next stage through a
non-inverting buffer of their own, and each scan port has a non-inverting
buffer. A chain with an odd number of stages therefore delivers scan_in
inverted, and the flip-flop at position p holds the bit that entered at
scan_in inverted p times. An inverter that timing repair puts on a shift path
inverts once more. The scan shift simulation (``make check-scan``) counts
such inverters in the netlist and checks the length and the inversion of
every chain by simulation. On the final netlist of run full6 it confirmed
every row of the table above.

What the timing views leave out
-------------------------------

The timing views are written from the func constraints, with the
constraints' input drivers taken out, so that the integrator's own drivers
are not counted twice. The plain SDC files keep them.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Left out
     - Where it is given instead
   * - lane clocks as generated clocks (each lane clock pin is an output
       with an inverting combinational arc from clk_dac)
     - the integrator creates lane_*_clk on those pins, generated from
       clk_dac, divided by 1 and inverted, as the plain func SDC does
   * - the window between lane data and lane clock (the clock path that
       both share gets no common path credit, and the derates act on all
       of it)
     - per-lane skew reports at SS and FF, and sign-off slack on the flat
       block
   * - the 941 ps bounds between clk_cfg and clk_dac
     - they start and end inside the block, and the plain SDC files carry
       them for flat timing
   * - the 941 ps bounds on rst_dac_n and rst_cfg_n
     - the plain SDC files
   * - mode scan_shift and the scan ports in it
     - the plain scan_shift SDC files, for flat timing with the netlist and
       parasitics

The SRAMs have only a typical view, which serves at SS and at FF with the
derate of 10%. Every sign-off slack on a path that touches an SRAM, the
power at the workload and the IR drop are therefore estimates.
