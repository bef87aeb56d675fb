Blueberry-RFDAC plan
====================

Blueberry-RFDAC generates the capacitor-array codes of one transmit chain.
Every clk_dac cycle it takes two complex samples and drives four 70-bit lanes
(I-even, I-odd, Q-even, Q-odd) to the switched-capacitor arrays on the north
edge, each with its own forwarded clock, so each array updates at 2.125 GS/s
with clk_dac at 1.0625 GHz. The 256-bit RX bus passes through from west to
east on clk_rx. The block is one flat level, rfdac, in ASAP7, with eight SRAM
macros. This plan is the specification of the block together with the
interface description (Blueberry-RFDAC interface).

Data path arithmetic
--------------------

The reference model implements this section bit for bit. All shifts of
signed values are arithmetic, and a right shift rounds towards minus
infinity.

Lane split and previous codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A live beat gives the four input codes x (I0, I1, Q0, Q1). When s_axis_tvalid
is low, each x keeps its value of the beat before, since the stage-1 register
loads its own output (release 1.0 set each x to 0 instead). A muted beat, and
a beat that enters during reset, gives x = 0 on every lane. The previous
code p of a sample is the input code of the sample before it on the same
array: for I-odd it is I-even of the same beat, for I-even it is I-odd of the
beat before. The same holds for Q. After reset p is 0.

Predistorter
~~~~~~~~~~~~

The droop table of a lane has 256 words of 64 bits. The word address is
{cell(x), cell(p)}, where cell(v) is bits 15:12 of v with bit 15 inverted
(offset binary), so the current code selects bits 7:4. A word holds four
signed 16-bit corner corrections:

=======  ======  =========================================
Bits     Name    Corner
=======  ======  =========================================
15:0     c00     lower edge of both cells
31:16    c10     upper edge of the current code's cell
47:32    c01     upper edge of the previous code's cell
63:48    c11     upper edge of both cells
=======  ======  =========================================

With the fractions fx = x[11:0] and fp = p[11:0] (0 to 4095), the correction
is interpolated first along the current code, keeping four fraction bits,
then along the previous code:

.. code-block:: text

   a0   = (4096 c00 + (c10 - c00) fx + 128) >> 8
   a1   = (4096 c01 + (c11 - c01) fx + 128) >> 8
   corr = (4096 a0 + (a1 - a0) fp + 32768) >> 16

corr always lies between the smallest and the largest corner. The corrected
code is y = x + corr, saturated to -32768 and 32767.

Rounding and split
~~~~~~~~~~~~~~~~~~

The magnitude is rounded half up to 12 bits and clamped:

.. code-block:: text

   m = min(4095, (abs(y) + 4) >> 3)

The clamp keeps -32768 and the codes that round
to 4096 at the largest code instead of wrapping to zero. The unary count is
u = m[11:6] (0 to 63), the binary field b = m[5:0], and the sign is
g = 1 when y < 0 and m > 0, else 0. A muted sample has u = 0, b = 0, g = 0.

Encoder
~~~~~~~

Each array has one encoder, shared by its even and odd samples. The encoder
is a binary tree of six levels with 63 nodes (1, 2, 4, 8, 16 and 32 from the
root). The node k of level L (k = 0 at the west, the lowest leaves) covers
the leaves 2^(6-L) k to 2^(6-L) (k + 1) - 1, and leaf j drives unary cell j
for j = 0 to 62. Leaf 63 has no cell.

A node receives a count c and a sign g, and splits c between its children:
the lower child receives (c + s) / 2 and the upper child (c - s) / 2, where
s = 0 when c is even and s is +1 or -1 when c is odd. The root receives u.

Because the cells of a negative sample are switched with inverted polarity,
the error that a node adds to the array is proportional to t = s when g = 0
and t = -s when g = 1. The encoder shapes t, not s.

The nodes on the path to leaf 63 (the highest node k = 2^L - 1 of each level)
have a capacity of 2^(6-L) - 1. Such a node with c equal to its capacity has
no free choice: s = +1, forced, so that leaf 63 is never selected. Every
other odd count is a free choice.

Each node holds a shaping state. A node of the first SECOND_ORDER_LEVELS
levels (counting the root as level 0) is second order, and holds two signed
4-bit values x1 and x2. A deeper node is first order and holds one signed
4-bit value r. All states reset to 0. The state changes only when c is odd,
free or forced:

.. code-block:: text

   second order:  v = 2 x1 + x2
                  t = -1 if v > 0, +1 if v < 0          (free choice)
                  t = -1 if x1 > 0 else +1, when v = 0
                  x1 <= clamp(x1 + t, -7, +7)
                  x2 <= clamp(x2 + clamp(x1 + t, -7, +7), -7, +7)
   first order:   t = -1 if r > 0 else +1               (free choice)
                  r <= clamp(r + t, -7, +7)

x1 is the running sum of t and x2 the running sum of x1, over the samples in
which the node acts. For a forced choice t follows from s = +1 and g, and the
state is updated with that t in the same way, so that later free choices
cancel the forced ones. When forced and free choices alternate, a
second-order node cannot keep x2 bounded, so x2 rests at its clamp and the
free choices fall back to cancelling x1, which keeps the mean of t at 0. s
follows from t and g as s = t for g = 0 and s = -t for g = 1.

The last node of level 5 (cell 62 and leaf 63) can only ever be forced, so
it holds no state.

Within a cycle each node first takes the even sample, then the odd sample
with the state that the even sample left. A muted beat clears every state of
the encoder as it passes each level.

The states never leave -7 to +7. The reference model checks how often the
clamps act over long random runs and over runs that hold counts of 61 to 63,
that the running sum of t stays bounded at the root when the sign of a
count of 1 changes, and that the mean of t of every node tends to 0 when
forced and free counts alternate.

Error adder
~~~~~~~~~~~

The cell-error table of a lane has 64 words of 256 bits, addressed by the
previous unary count of the sample: the unary count u of the sample before
it on the same array, taken as 0 after reset and after a muted sample. Bits
4 j + 3 to 4 j of a word hold the signed error of cell j in binary LSBs, and
bits 255:252 are spare. The error of a sample is E, the sum of the errors of
its selected cells, and its binary field becomes b' = b - E clamped to 0 and
63. A clamp that acts is a saturation, and is counted per lane. Near each
unary step the correction is therefore clipped, since the lane format has
only six binary LSBs.

The lane code is {g, b', cells}, and the zero code for a muted sample.

Pipeline
--------

The beat sampled on edge 0 leaves the output register on edge 17.

=====  ================  ==============================================================
Stage  Unit              Work
=====  ================  ==============================================================
0      input alignment   s_axis register
1      input alignment   lane split, underflow hold, mute flag, previous codes; droop address
2      predistorter      droop-table read, corner values registered
3-4    predistorter      first interpolation (a0, a1)
5-6    predistorter      second interpolation (corr)
7      predistorter      add, saturate, round, clamp; u, b and g
8-13   encoder           one tree level a stage, even then odd sample in each node
14     error adder       cell-error read, first half of the masked sum
15     error adder       second half of the masked sum
16     error adder       subtract, clamp, count saturations
17     lane output       output register under the lane pins
=====  ================  ==============================================================

The latency of 17 cycles is within the 20 that the specification allows, and
the three spare stages are kept for timing closure. Each SRAM's address
register is the pipeline register of the stage before its read: the droop
address is presented in stage 1 and read in stage 2, and the cell-error
address, carried from stage 7, is presented in stage 13 so that the read data
meets the encoder's last level in stage 14.

Memories
--------

=============  =================  =================  =============  ==========================
Table          Per lane           Macro              Size (um)      Access
=============  =================  =================  =============  ==========================
droop          256 x 64           fakeram_256x64     16.72 x 42.0   every live cycle
cell error     64 x 256           fakeram7_64x256    33.25 x 46.8   every live cycle
=============  =================  =================  =============  ==========================

Each macro sits behind a wrapper (sram_droop, sram_cell_error). The macros
have only a typical timing view, so every figure through them is an estimate
and carries a 10% derate. Their simulation models are the project's own,
because the kit's models OR each write into the old word or are empty. A
table access reaches the eight wrappers on one 32-bit bus in the clk_dac
domain and is a read, modify and write of the macro word, so that no
256-bit bus crosses the die.

Clocks and resets
-----------------

=================================  =========  =========  =====================================
Clock                              Period     Relation   Use
=================================  =========  =========  =====================================
clk_dac                            0.941 ns   main       data path, table access, counters
lane_ie_clk, lane_io_clk,          0.941 ns   clk_dac    forwarded, inverted clk_dac
lane_qe_clk, lane_qo_clk
clk_rx                             1.017 ns   async      RX pass-through
clk_cfg                            10 ns      async      register port
scan_clk_dac, scan_clk_rx,         10 ns      async      scan shift on the three clock ports
scan_clk_cfg
=================================  =========  =========  =====================================

rst_dac_n and rst_cfg_n each enter a reset synchronizer in their own domain.
These are the only flip-flops with an asynchronous reset and the only ones
outside the scan chains. All other state uses a synchronous reset or none,
because no ASAP7 scan flip-flop has an asynchronous reset. Clock gates are
open while their domain is in reset.

The register port crosses to clk_dac with a four-phase handshake: the request
level and its held address and data are synchronized into clk_dac, the
acknowledge level with its held error and read data is synchronized back.
A request is raised on the edge that samples it, and its answer is taken
once the acknowledge of the request before has been seen low. The error and
read data hold while the acknowledge is high, and clk_cfg takes the error
into one register, from which cfg_err and the read-data gate follow. Each
side leaves reset from its synchronized view of the other. While in reset,
and after leaving it until it has seen the request low, the clk_dac side
answers every request with an error and performs none; its reset ends one
edge after the synchronizer's, so that a request raised before rst_dac_n
rises is still met. The clk_dac reset reaches the SRAM pins only through
registers. CTRL.mute, STATUS.muted and
STATUS.dac_ready cross through bit synchronizers.

The clocks are one per port in scan shift, so that the crossings between
clk_cfg and clk_dac stay crossings there and keep their bound instead of
becoming same-clock paths that miss hold.

Modes
-----

==========  ============  ==============================================  ===========================================
Mode        Constant      Clocks                                          Timed
==========  ============  ==============================================  ===========================================
func        scan_en = 0   clk_dac, four lane clocks, clk_rx, clk_cfg      every path at the specification's budgets
scan_shift  scan_en = 1   scan_clk_dac, scan_clk_rx, scan_clk_cfg, 10 ns  shift paths, scan ports at 40% of the period
==========  ============  ==============================================  ===========================================

There are 16 scan chains. A chain stays within one clock domain and never
ends on the first stage of a synchronizer. The scan ports, scan_en and the
test pin of every clock gate are in the RTL, with scan_out tied low until
the chains are stitched in the layout.

Lane window
-----------

Each lane's 70 output flip-flops and its clock forwarding chain hang on one
leaf net of the clk_dac tree, so the data and the lane clock part only below
that net. The lane clock is clk_dac inverted, and its falling edge marks the
half-period point between two capture edges. Every data bit must reach its
pin within 35 ps of that edge. With 28 ps of setup and 8 ps of hold
uncertainty, the data must therefore arrive between 27 ps before and 7 ps
after the lane clock's falling edge, at SS and at FF.

With a data path D (clock-to-output of the flip-flop and the port buffer)
and a forwarding path C below the shared net, and the 5% derates applied to
both, the window gives:

.. code-block:: text

   1.05 D - 0.95 C <= 7 ps
   0.95 D - 1.05 C >= -27 ps

In RVT, D is about 134 ps at SS, which leaves C a band from 140.7 to 146.9 ps,
narrower than the spread of the leaf net. The output flip-flops, their port
buffers and the four forwarding chains are therefore SLVT, about 1% of the
instances. Because the kit's flip-flops have only an inverted output, each
output register holds the complement of its code, so that no inverter
stands between the flip-flop and its port buffer. Each lane's 71 pins stand
0.384 um apart over the middle of its column. The port buffers stand in the
top row under their pins and the flip-flops in the six rows below, so the
leaf net spans about 27 um.

The forwarding chain is the RTL's inverter, two buffers and the pin's
buffer. The inverter stands 22 um west of the lane centre and takes its
clock from a branch of the leaf net, so that part of C is wire, whose delay
changes little between corners. A buffer's delay falls further from SS to
FF than a flip-flop's does, so a chain of cells alone moves against the data
by several picoseconds between the corners. After routing, a scripted trim
sizes the stages of each lane from the window slack of every candidate,
measured with extracted wires at SS and at FF in sessions of their own, and
routes the changed cells again, in two rounds.

The window is spent as follows, in ps for lane io from the per-lane skew
report of the signed-off layout. The other lanes differ by less than 1 ps.

=============================================  ============  ============
Term                                           SS            FF
=============================================  ============  ============
window after uncertainty                       34.0          34.0
D as built, min to max                         73.2 to 79.8  43.9 to 51.0
C as built, min to max                         85.0 to 88.6  52.7 to 55.0
derates on the unshared paths, both sides      16.3          10.0
spread of the 70 bits, centre to end           3.0           3.5
rise and fall of the data, min and max slews   7.2           6.0
derated offset                                 -23.5 to 3.0  -16.0 to 3.5
centre of the derated offset                   -10.3         -6.3
margin, hold side and setup side               3.5 and 4.0   11.0 and 3.5
=============================================  ============  ============

The centre moves by 4.0 ps between SS and FF, which is the shift of the
forwarding chain against the data path. With the widths above and this
shift, 34 ps leaves 7.0 ps for the two binding sides, the hold side at SS
and the setup side at FF, so the trim can give a lane at most about 3.5 ps
on its worse side. The derates on the unshared paths are the largest term,
and a port buffer at every pin, which sign-off requires, adds about 20 ps to
each of D and C.

The four lane clocks must switch within 120 ps of each other at their pins.
The constraints hold each lane clock edge between 15 and 135 ps after the
mean clk_dac arrival at the registers, a band of 120 ps centred on 75 ps,
between the 55 ps (FF) and 90 ps (SS) by which the forwarding chain follows
the leaf net, whose buffer the clock tree places near the mean arrival.

The array's own setup then has 470.6 - 35 - 70 = 366 ps to spare and its
hold 470.6 - 35 - 50 = 386 ps, less the duty-cycle error of the forwarding
chain, which the per-lane skew report states at SS and FF.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long side north, sized from the
synthesized area for 50% utilization of the core. The data flows from south
to north and the lanes lie side by side from west to east, so the core is cut
into four lane columns between two RX columns.

=========================  =================================================
Region                     Content
=========================  =================================================
west RX column, 6 um       first RX rank, under the rx_in pins
east RX column, 6 um       second RX rank, under the rx_out pins
south strip, 10.8 um       s_axis register, alignment, register port
droop band                 each lane's droop SRAM with its predistorter
middle band                the two encoders, each across its array's columns
cell-error band            each lane's cell-error SRAM with its error adder
north strip, 8.64 um       each lane's output registers and clock chain
=========================  =================================================

Each SRAM sits against one side of its lane column with its pin edge (west,
M4) towards the lane's logic, so the I-even and Q-even macros are placed R0
at the east side of their columns and the I-odd and Q-odd macros MY at the
west side. The channel beside a cell-error SRAM (33.25 um wide in a column of
about 51 um) is then about 17 um, wider than the 14 um below which rows get no
taps. Along each pin edge a soft keep-out leaves room for about five hold
buffers an input pin. No macro enters the RX columns, and the RX bus crosses
the die on M6 and above, over the SRAMs.

Pins: the lanes on the north edge in the order I-even, I-odd, Q-even, Q-odd
from the west, each with unary cells 0 to 62, then the binary LSBs and the
sign, and its lane clock in the middle of its 71 pins; rx_in on the west edge
in bit order with clk_rx in the middle, and rx_out on the east edge in the
same order; on the south edge clk_dac at the centre, s_axis west of it, the
register port and clk_cfg east of it, and the scan ports at the east end.
Signals use M1 to M7. The supply grid has M1 and M2 rails, straps on M5 to
M7, and an M8 and M9 mesh whose M9 straps are the block's supply pins; the
SRAMs' M4 supply pins are reached by M5 straps in a macro grid. The static
drop is limited to 2% per rail, with 5 mW for each fakeram7_64x256 and 3 mW
for each fakeram_256x64 added to the workload's power.

Size
----

The first synthesis of the full RTL, at 0.941 ns with SECOND_ORDER_LEVELS at
6, gave 34,490 cells and 7,061 registers. The tree levels with second-order
shaping move the size most. Each setting was synthesized and placed with the
same flow (make place with SECOND_ORDER_LEVELS set on the command line):

===================  ==================  ====================================
SECOND_ORDER_LEVELS  Cells at synthesis  Placed instances, taps included
===================  ==================  ====================================
4                    31,907              39,106
5                    34,306              41,787
6                    39,304              46,424
===================  ==================  ====================================

The clock trees and hold repair add several thousand instances after
placement, so 6 comes nearest the planned 50,000 placed instances and is
kept. Throughput and latency do not depend on the setting.

RTL freeze
----------

The RTL is frozen at commit 21f6609. At the freeze, synthesis at 0.941 ns
gives 39,296 cells with 5,503.5 um2 of standard-cell area, and the eight
macros take 9,033.4 um2. The outline is frozen with the RTL at 217.728 by
136.080 um (die) and 215.568 by 133.920 um (core). A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded in
the runs.

Compact derivative
------------------

The compact derivative is the same block for a smaller slot: the function of
release 1.1 (the frozen RTL with the first functional ECO), synthesized
afresh, in a die of at most 23,700 um2, four fifths of release 1.0's
29,628 um2. It keeps the 1.6:1 outline with the long side north, the pin
edges and pin order, and every other target of the specification. It is
built by ``make VARIANT=compact`` into its own folder, and every floorplan,
pin, clock and check script takes its figures from the variant's settings.
Release 1.3 is this layout; release 1.3.1, which is handed off, is release
1.6's mend of four faults at a clk_dac reset copied into its routed database
(``make VARIANT=compact ECO=eco3``).

Outline
~~~~~~~

The height stays a multiple of 2.16 um, so the largest outline within the
area is 193.536 um wide and 120.960 um tall (die, 23,410 um2, 79.0% of
release 1.0), with a core of 191.376 by 118.800 um (22,735 um2). The next
step, 123.12 um tall, would give 24,254 um2. The synthesized cells
(5,497 um2) and the eight SRAMs (9,033 um2) fill 63.9% of the core, against
50% in the standard block.

The standard bands do not fit this height. The droop and cell-error SRAMs
are 42.0 and 46.8 um tall, so with the 10.8 um south strip and the 8.64 um
north strip only 10.6 um would be left for the two encoders, which hold
2,250 um2 of cells. A lane column shrinks to 44.84 um, which leaves 11.6 um
beside a 33.25 um cell-error SRAM. The derivative therefore puts the SRAMs
on the edges of the logic instead of across it.

Bands and columns
~~~~~~~~~~~~~~~~~

Rows start 0.27 um apart from y = 1.08 um, and every SRAM keeps the
standard 2 um halo free of rows.

================  =====================  ====================================================
Region            Extent (um)            Content
================  =====================  ====================================================
west RX column    x 1.08 to 7.08         first RX rank, under the rx_in pins; 4.26 um of rows
                                         beside the SRAMs
east RX column    x 186.456 to 192.456   second RX rank, under the rx_out pins; 4.28 to 4.39
                                         um of rows beside the SRAMs
droop band        y 2.16 to 44.16        four droop SRAMs on the south edge; between each
                                         pair its predistorters, the encoder's first stages,
                                         the s_axis register, alignment and the register port
middle band       rows 46.17 to 60.48    encoders, table access, error adders
cell-error band   y 62.64 to 109.44      four cell-error SRAMs; error adders in the channel
                                         between each pair's pin edges
north strip       rows 111.51 to 119.88  lane output regions (top 16 rows, four lane columns
                                         of 44.84 um); below them the clk_dac spine and error
                                         adders
centre channel    x 92.32 to 101.088     droop band only: clk_dac trunk buffers
================  =====================  ====================================================

Each lane pair faces its pin edges across its own logic. The I-even SRAMs
stand against the west RX column and the Q-odd SRAMs against the east one;
the I-odd and Q-even SRAMs stand against the centre of the die. The kit's
SRAMs have their pins on the west edge (M4), so I-even and Q-even are
placed MY and I-odd and Q-odd R0:

==========  ================  ==========  =========  ===========  ========
Lane        SRAM              x (um)      y (um)     Orientation  Pins
==========  ================  ==========  =========  ===========  ========
I-even      droop             7.344       2.160      MY           east
I-odd       droop             75.600      2.160      R0           west
Q-even      droop             101.088     2.160      MY           east
Q-odd       droop             169.344     2.160      R0           west
I-even      cell-error        7.344       62.640     MY           east
I-odd       cell-error        63.072      62.640     R0           west
Q-even      cell-error        97.200      62.640     MY           east
Q-odd       cell-error        152.928     62.640     R0           west
==========  ================  ==========  =========  ===========  ========

Origins lie on the 0.432 um step in x and the 2.16 um step in y of the
standard block. The droop SRAMs of a pair leave 51.5 um between their pin
edges. The middle cell-error SRAMs stand one x step apart (0.878 um),
because their 33.25 um width is off the step and abutting them left a
14 nm gap between their obstructions. Each pair's cell-error channel is
then 22.48 um between the pin edges, 11.24 um for each of the two edges
that face it. Each pin edge has a soft keep-out for hold buffers, 1.08 um
beside a droop SRAM and 3.24 um beside a cell-error SRAM, sized as in the
standard block from five buffers an input pin.

The placer takes the free area outside the lane and RX regions. By the
placed area of release 1.0, the units need about 1,880 um2 for the
predistorters, 2,250 um2 for the encoders, 1,320 um2 for the error adders
and 450 um2 for table access and the south logic. At placement the cells
fill 65.9% of that free area, so the placer raises its target density from
the standard 0.60 to 0.66 and spreads the error adders into the middle band
and the north strip rows under the lane regions.

Pins
~~~~

The north and RX pins keep their standard rules: lane pins 0.384 um apart
centred on the lane columns (centres at 29.50, 74.34, 119.19 and
164.03 um), and rx_in and rx_out in bit order on M6 over the core's height.
The droop SRAMs stand on the south edge, so the south pins lie over the
logic between each pair, 4 um clear of the SRAMs:

=================  ======  ======================  ==============
Group              Pins    x (um)                  Pitch (um)
=================  ======  ======================  ==============
s_axis, rst_dac_n  66      28.06 to 71.60          0.66
clk_dac            1       96.768                  \-
register port      86      121.81 to 143.54        0.25
scan               33      145.54 to 165.34        0.60
=================  ======  ======================  ==============

The Q half of each sample crosses from the s_axis register over the middle
band to the Q predistorters, about 100 um, within its stage.

Clock trunk, power, RX and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_dac trunk climbs from the pin through buffers in the centre channel
of the droop band (y 3.0 um) and in the middle band (y 52.0 um) to the spine
buffer in the north strip (y 111.78 um), crossing the cell-error band
between its middle SRAMs without a buffer. The spine feeds each lane's leaf
buffer, 12 rows below the core's top edge at the lane centre, as in the
standard block; the clock tree builder clocks every other register and the
SRAMs from the pin.

The supply grid is the standard block's, with the same layers, widths and
pitches, and M9 straps as supply pins; sign-off's grid and static drop
checks judge it on the derivative. The RX bus crosses on M6 and M7, over the
SRAMs, as in the standard block.

The lane window budget of the standard block holds, because each lane's
output cells, leaf buffer and forwarding chain keep their places relative
to the lane's pins: port buffers in the top row, flops in the six rows
under them, scan taps in the three rows below those, the leaf 12 rows below
the core's top edge, and the chain's inverter 22 um west of the lane
centre. The outer lanes' leaves are 67 um from the spine and the inner ones
22 um, against 77 and 26 um in the standard block. The forwarding chains are
trimmed per lane on the routed block from their window slack at SS and FF,
as in the standard flow, and the per-lane skew report gives the result.

Floorplan targets
~~~~~~~~~~~~~~~~~

The floorplan check holds the derivative to these targets: 58 to 70% of the
core filled by cells and macros at placement; each SRAM against its anchor
(RX column or centre line) within 1 um and in its band within 2.16 um, with
11 um or more of room for its pin edge, room shared by two facing pin edges
counting half; pin edges towards that room; rows clear of the halos and a
keep-out along every pin edge; pin edges and order as in the standard
block, with the south groups in order about clk_dac at the centre; signals
on M1 to M7 and supply pins on M9; every flip-flop outside the reset
synchronizers on a scan chain with scan_en at its SE pin.

Speed grade
-----------

The speed grade (fast) is the standard block for a product that runs each
capacitor array at 2.4 GS/s: clk_dac and the four lane clocks at 0.833 ns
(1.2 GHz). It keeps the standard outline (217.728 by 136.080 um), pins, pin
order, SRAMs and floorplan, and the function of release 1.1 bit for bit with
the latency of 17 cycles, so that one setting of the SoC's predistortion
feedback receiver serves both grades. clk_rx, clk_cfg and the scan clocks
keep their periods, and every other target of the specification keeps its
absolute figure: port budgets, the 35 ps lane window, array setup and hold,
clock insertion and skew, uncertainty, OCV, SLVT share, IR drop and layers.
Each encoder node still takes the even and then the odd sample in one cycle.

``make VARIANT=fast`` builds the grade in its own folder. Its period comes
from the variant's settings, which the flow passes to the constraints of
each mode as CLK_DAC_PERIOD_PS; the grade's sign-off configuration sets the
same variable for each mode. Release 1.4 is this layout; release 1.4.1, which
is handed off, is release 1.6's mend of four faults at a clk_dac reset copied
into its routed database (``make VARIANT=fast ECO=eco3``).

Baseline
~~~~~~~~

Release 1.1's worst setup slack at 0.941 ns, 3 ps at SS, is a lane window,
which does not depend on the period; its register paths keep 29 ps. Timed
at 0.833 ns, its routed database misses setup at SS by 78.8 ps, with 13.6 ns
of TNS over 524 endpoints, and meets setup at FF (+3.2 ps, a lane window),
hold at both corners and the whole scan_shift mode. Its synthesized netlist,
with ideal clocks and no wires, misses by 124.8 ps. The failing endpoints fall into these classes
(make path-classes on release 1.1's build, worst path of each endpoint):

=============================  ==========================  ==========================  =========================
Class                          Synthesized, ideal          Routed, extracted           Threshold voltages on the
                               (worst, endpoints, TNS)     (worst, endpoints, TNS)     ten worst routed paths
=============================  ==========================  ==========================  =========================
predistorter interpolation     -124.8 ps, 97, -2.28 ns     -78.8 ps, 106, -2.63 ns     LVT 42%, SLVT 33%
(stages 3 to 6)
SRAM reads (droop read into    -72.0 ps, 27, -0.92 ns      -76.7 ps, 62, -1.46 ns      SLVT 73%, LVT 18%
stage 2, cell-error read into
stage 14)
encoder state loop             -48.9 ps, 361, -6.41 ns     -76.5 ps, 354, -9.54 ns     SLVT 80%, LVT 15%
predistorter round and split   met                         -11.7 ps, 1                 LVT 56%, RVT 27%
encoder levels                 -11.4 ps, 6                 -0.4 ps, 1                  SLVT 79%, LVT 15%
table access (counters)        -11.3 ps, 2                 met
lane outputs                   met                         +3.7 ps                     SLVT
=============================  ==========================  ==========================  =========================

Cell delay is 99% or more of every failing path; the wires' own delay is
1% at most. Clock-gate enables, the error adders' masked sum, the SRAM
inputs and the ports keep 11 ps or more at 0.833 ns.

How each class closes
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's netlist was mapped for 0.941 ns, and synthesis stops speeding
up a path once its estimate of the layout meets the clock, so the 108 ps
that the grade takes away fall on every path that was mapped to need most of
the period. The estimate counts the sizing that repair gives after
placement, so a plain timing of the netlist with ideal clocks reads lower:
release 1.1's netlist reads -16.8 ps there at 0.941 ns. The classes are long
chains of cells, so the means are the mapping itself (adder and multiplier
structure), threshold voltage and sizing; the wires' delay shows as the
load of each cell, and placement keeps it as in release 1.1. Synthesized
against 0.833 ns, the same RTL meets the period by synthesis's layout
estimate with 1 ps to spare, and with ideal clocks and no wires it leaves
only two product bits of stage 5 (predistorter interpolation) at -14.2 ps,
which placement repair sizes:

=============================  ===========================  ===============================================
Class                          Synthesized at 0.833 ns      How it closes
=============================  ===========================  ===============================================
predistorter interpolation     -14.2 ps, 2 endpoints        faster multiplier and adder structures, SLVT on
                                                            the product trees, sizing in placement repair
SRAM reads                     +19.8 ps                     SLVT on the corner differences and the masked
                                                            sum's first half
encoder state loop             more than +50 ps             SLVT and a flatter mapping of the two-sample
                                                            update
predistorter round and split,  more than +50 ps             mapping
encoder levels, table access
=============================  ===========================  ===============================================

The cost is threshold voltage and a little area. SLVT cells rise from 13.5%
to 20.2% of the synthesized cells, the synthesized area from 14,319 to
14,373 um2 (+0.4%) and the cell count by 187. The SLVT share counted by the
cell report is expected near 21% of the logic cells, against the
specification's 32% of instances. The floorplan stays the standard one: the
cells fill 50.5% of the core at the floorplan, and the placer's density and
the standard channels are kept. Useful skew is not needed and not used, so
the clk_dac tree keeps the standard block's balance, about 30 ps of skew at
SS against the 80 ps allowed. No class needs a change of RTL, so the grade's
sources are release 1.1's tree, and the encoder nodes keep their two-sample
update in one cycle. The SRAM reads carry the macros' typical
delays with the 10% derate of section Memories, so their figures are
estimates.

A class that misses after the clock tree by more than repair can recover
would be met as follows, keeping the function and the 17 stages. The
predistorter moves logic between its stages 3 to 6 (the partial products of
stage 3 into stage 4's adders). The encoder node decodes its inputs one
stage earlier: whether each count is odd and whether it is forced depends
only on the count, which the level above computes, so registering those four
bits beside the counts takes the decode out of the two-sample state loop.
The droop read takes useful skew from the address side, which keeps 40 ps
at 0.833 ns.

The grade is judged at placement before any routing: the placed design at SS
with scan flip-flops, clock gates, OCV and uncertainty must be within 5% of
the period (42 ps) of setup, and global routing must leave no overflow.
Because release 1.1's classes lost up to 28 ps from synthesis to routing, a
routed trial then times every class at SS, TT and FF in both modes before
the grade's closure stages are judged.

The constraints that follow the period are clk_dac and the lane clocks, the
lane clock pins' setup checks, the clk_dac scan ports' budget in func (40%
of the period), and the one-period bounds on the two reset inputs and on
the crossings between clk_cfg and clk_dac in both modes. The s_axis budget
keeps its absolute 420 ps, which leaves 385 ps inside the block in place of
493 ps.

Lane window and array timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane window is absolute: each data bit within 35 ps of its lane clock's
half-period point, so the budget of section Lane window holds unchanged.
The data path D and the forwarding path C do not depend on the period, and
the forwarding chains are trimmed per lane on the routed block at SS and FF
as in the standard flow. The lane clock band stays 15 to 135 ps after the
mean clk_dac arrival. The half-period point moves from 470.6 to 416.5 ps,
so the array's own setup has 416.5 - 35 - 70 = 311.5 ps to spare and its
hold 331.5 ps, less the duty-cycle error of the forwarding chain.

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAMs are read on every live cycle, so their stated power scales with
the clock to 5.65 mW (cell error) and 3.39 mW (droop), 36.2 mW for the
eight. The logic's switching and internal power scale by 0.941 / 0.833 =
1.13, and the leakage grows with the SLVT share. From release 1.1's
88.53 mW the grade is expected near 100 mW on the workload at TT, and the
static IR drop near 1.19% x 1.13 = 1.34% per rail, within the 2% allowed,
on the standard grid. Leakage is small beside these (0.53 mW at SS in
release 1.2) and is reported apart by threshold voltage. The power workload runs the bench at the grade's
period, so activity and throughput are those of 1.2 GHz.

Floorplan targets
~~~~~~~~~~~~~~~~~

The floorplan check holds the grade to the standard block's targets.

Register-file derivative
------------------------

The register-file derivative (regfile) holds each lane's cell-error table in
register files instead of an SRAM. It has the function of release 1.1 bit
for bit and its latency of exactly 17 cycles, so that one setting of the SoC
serves both blocks, and keeps every other target of the specification: the
clocks and their periods, the modes, corners and OCV, the port budgets, the
lane window and the spread between lanes, clock insertion and skew, the
SLVT share, the layers, IR drop, DRC, LVS and routing. Its die is at most
25,120 um2. ``make VARIANT=regfile`` builds it in its own folder from the
released tree with eco/eco1.patch and then eco/regfile.patch applied.
Release 1.5 is this layout; release 1.5.1, which is handed off, is release
1.6's mend of four faults at a clk_dac reset copied into its routed database
(``make VARIANT=regfile ECO=eco3``), whose tree has eco/eco3.patch between
the two.

Cell-error wrapper
~~~~~~~~~~~~~~~~~~

A lane's table is 64 words of 256 bits. It is held in four fakeregfile_64x64
(64 words of 64 bits, a read port on rclk and a write port on wclk with a
64-bit write mask) that are read together at one address. File f holds bits
64f + 63 to 64f of every word, the errors of cells 16f to 16f + 15 (file 3
also holds the four spare bits), which are the register port's 32-bit chunks
2f and 2f + 1. The read clock of every file is clk_dac. The write clock
is clk_dac through a clock gate of the file's own, open only in the cycle
that writes the file, because the kit's view charges each clock pin's
edges whether or not its port is enabled.

=====================  ===================================================
Port                   Connection
=====================  ===================================================
raddr_in               the previous count from stage 7, or the held word
                       address while an access reads
ren_in                 the stage's read enable (the sample is live), or an
                       access in its read cycle
rdata_out              bits 64f + 63 to 64f of the word to the error adder
waddr_in               the held word address
wdata_in               the held 32-bit chunk on both halves
wmask_in               ones on the chunk's half (bits 63 to 32 for an odd
                       chunk, 31 to 0 for an even one), zeros on the other
wen_in                 the access's write cycle, for a write, in file
                       chunk / 2 only
wclk                   clk_dac gated by wen_in
rclk                   clk_dac
=====================  ===================================================

The data path reads as before: the address is registered by the files' read
clock at the end of stage 13 and the word appears 218 ps after that edge,
as from the SRAM, so it meets the encoder's selection in stage 14 and the
latency does not change. A register-port access keeps its three cycles in
the wrapper: the read cycle reads the addressed word from all four files,
the write cycle writes the chunk into one file under the mask and loads
the chunk's value from before the write, as read in the read cycle, and the
answer cycle returns it. The register port passes that value on for a read
and answers 0 for a write, as in release 1.1, and the answer and its
acknowledge come on the same cycles.
The masked write replaces the read-modify-write of the whole word, so the
other seven chunks are never rewritten and no 256-bit write bus remains.

Tables are accessed only while the pipeline holds muted beats only, so the
data path and an access never read at once, and the read and write of one
access fall on different edges. The project's model of the register file
gives an unknown word for a read with ren_in low and for a read of the word
that the same edge writes, so a collision would show in simulation. Its
ports follow the register file's LEF, which the kit's model does not. Like
the SRAMs, the register files have a typical timing view only (read 218 ps,
setup and hold 50 ps), so every figure through them is an estimate and
carries the 10% derate.

Outline
~~~~~~~

The 16 register files (8.36 by 28.0 um, 234.1 um2 each) and the four droop
SRAMs take 6,554.2 um2, against 9,033.4 um2 in the standard block.
Synthesis at 0.941 ns gives 5,350.1 um2 of cells. The largest 1.6:1 outline
within 25,120 um2 whose height is a multiple of 2.16 um is 200.448 by
125.280 um (die, 25,112.1 um2), with a core of 198.288 by 123.120 um
(24,413.2 um2). Cells and macros then fill 48.8% of the core at the
floorplan. Sizing for exactly 50% gives the next smaller outline, 196.992 by
123.120 um, whose global route overflowed on M6 over the register files
(run record of the register-file derivative), so the derivative takes the
larger one.

Bands and columns
~~~~~~~~~~~~~~~~~

The core keeps the standard block's RX columns and four lane columns, now
46.572 um wide, and its south and north strips. The register files are
shorter than the cell-error SRAM but must stand two high, so they leave no
middle band: the encoders take the lane channels of both bands.

=================  ======================  ==============================================
Region             Extent (um)             Content
=================  ======================  ==============================================
west RX column     x 1.08 to 7.08          first RX rank, under the rx_in pins
east RX column     x 193.368 to 199.368    second RX rank, under the rx_out pins
south strip        y 1.08 to 11.88         s_axis register, alignment, register port
droop band         y 12.96 to 54.96        droop SRAMs, predistorters, the encoders'
                                           first levels
file band          y 58.32 to 114.40       register files, the encoders' last levels,
                                           error adders
north strip        y 115.56 to 124.20      lane output regions, clk_dac spine and leaves
=================  ======================  ==============================================

The droop SRAMs stand as in the standard block. In each lane column the
four register files stand in two stacks of two, against the west and east
sides of the column, with their pin edges (west, M4) facing each other
across the lane's logic. The west stack holds files 0 and 1 (cells 0 to 31)
and the east stack files 2 and 3 (cells 32 to 62), so each file is on the
side of the lane's pins where its cells leave the block. A stack's upper
file stands under the north strip and the lower one on the y step below its
foot, 0.08 um lower, since 28.0 um is off the 2.16 um step.

==========  ====================  =========  =========  ===========  ======
Lane        Macro                 x (um)     y (um)     Orientation  Pins
==========  ====================  =========  =========  ===========  ======
I-even      droop                 36.720     12.960     R0           west
I-even      files 0, 1 (west)     7.344      58.32,     MY           east
                                             86.40
I-even      files 2, 3 (east)     44.928     58.32,     R0           west
                                             86.40
I-odd       droop                 54.000     12.960     MY           east
I-odd       files 0, 1            54.000     as above   MY           east
I-odd       files 2, 3            91.584     as above   R0           west
Q-even      droop                 130.032    12.960     R0           west
Q-even      files 0, 1            100.224    as above   MY           east
Q-even      files 2, 3            138.240    as above   R0           west
Q-odd       droop                 146.880    12.960     MY           east
Q-odd       files 0, 1            146.880    as above   MY           east
Q-odd       files 2, 3            184.896    as above   R0           west
==========  ====================  =========  =========  ===========  ======

Origins lie on the 0.432 um step in x and the 2.16 um step in y. Stacks of
neighbouring lanes stand back to back, 0.28 to 0.71 um apart, because the
8.36 um width is off the step. Each lane's pin edges face a channel of
29.22 um (I lanes) or 29.66 um (Q lanes), which leaves 25 um of rows
between the halos, wide enough for taps. Each pin edge has a soft keep-out
of 2.70 um for hold buffers, sized as in the standard block from five
buffers for each of the file's 142 inputs. The outer stacks leave 4.1 to
4.3 um of rows in the RX columns beside them, as in the compact derivative.

Pins, clock trunk, power and RX
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins keep the standard rules. The lane pins stand 0.384 um apart centred on
the lane columns (30.37, 76.94, 123.51 and 170.08 um), and the south groups
span the lane columns about clk_dac at the die's centre (100.224 um).

The stacks meet back to back on every lane boundary, the die's centre too,
so the clk_dac trunk climbs from its pin through buffers in the south strip
(y 3.0 um) and in the centre channel of the droop band (y 43.0 um), crosses
the file band over the files on M5 without a buffer, and reaches the spine
buffer in the north strip, placed at y 116.64 um, the first row clear of
the files' halo, and moved by legalization to (110.97, 115.29) um, beside
the halo, in the signed-off layout. The spine feeds
each lane's leaf buffer 12 rows below the core's top edge at the lane
centre, as in the standard block. The tree builder clocks every other
register from the pin, the write clock gates among them. The files' rclk
pins, held back from it, join the nearest leaf of the register tree
afterwards, as the SRAMs do, one macro clock pin to a leaf at most, and a
leaf that takes one is driven one size up, since the pins stand up to
28 um from the nearest leaf driver.

The register files' supply pins are M4 stripes across each file every
0.768 um, alternately VDD and VSS, and the macro grid's M5 straps (2.7 um
pitch, three over each file) reach them and join the core's M6 straps. The
macros' stated power is 32 mW in all (1.25 mW a file, 3 mW a droop SRAM),
as in the standard block, but the kit's views add 1.345 pJ for every edge
of every clock pin, 2.86 mW a pin at 1.0625 GHz, whatever the macro's size.
With the write clocks gated, the 16 read clocks draw 45.8 mW against
11.4 mW for the standard block's four cell-error SRAMs, on a sixth of their
area. The grid is the standard block's but for the M7 straps, which stand
every 10.8 um in place of 21.6 um over the whole core, so that the current
of a stack reaches the M8 and M9 mesh within 5.4 um. The derivative's
power on the workload therefore lies about 34 mW above release 1.1's, over
its goal of 88.53 mW.
The RX bus crosses on M6 and M7. Over the file band M6 is the only
horizontal layer that crosses the files, since they block M1 to M4.

Lane window
~~~~~~~~~~~

Each lane's output cells, leaf buffer and forwarding chain keep their
places relative to the lane's pins, as in the standard block: port buffers
in the top row, flops in the six rows under them, the leaf 12 rows below the
core's top edge and the chain's inverter 22 um west of the lane centre. The
budget of section Lane window therefore holds. The outer lanes' leaves are
70 um from the spine and the inner ones 23 um. The forwarding chains are
trimmed per lane on the routed block at SS and FF, and the per-lane skew
report gives the result.

Floorplan targets
~~~~~~~~~~~~~~~~~

The floorplan check holds the derivative to these targets: 45 to 60% of the
core filled by cells and macros at placement; each droop SRAM against one
side of its lane column within 1 um with 14 um or more beside it; each
register file against a side of its lane column within 1 um, with 11 um or
more of room for its pin edge (room shared by two facing pin edges counting
half), and each stack reaching to within 2.16 um of the north strip; pin
edges towards the lane's logic; rows clear of the halos and a keep-out
along every pin edge; the standard pin edges and order; signals on M1 to M7
and supply pins on M9; every flip-flop outside the reset synchronizers on a
scan chain with scan_en at its SE pin.
