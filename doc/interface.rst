Blueberry-RFDAC interface
=========================

The block takes two complex samples per clk_dac cycle on a 64-bit stream and
drives four 70-bit lanes, each with its own forwarded clock, to the
switched-capacitor arrays. A register port on clk_cfg writes and reads the
tables and the status. A 256-bit RX bus passes through on clk_rx. This
document gives everything that can be seen at the ports. The arithmetic of the
codes is given in the plan (section Data path arithmetic), which is part of
this specification. It specifies release 1.6 and releases 1.2.1 to 1.5.1,
which take its mend, each at its own clk_dac period. Releases 1.0 to 1.5
differ in four faults at a clk_dac reset, which the Blueberry-RFDAC release
notes list (section Release 1.6), and section Sample stream says where
release 1.0 differs further.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of the
clock named in the table.

================  =====  =====  =========  ==============================================
Port              Dir    Width  Clock      Function
================  =====  =====  =========  ==============================================
clk_dac           in     1                 DAC clock, 1.0625 GHz
rst_dac_n         in     1      async      reset of the clk_dac domain, active low
s_axis_tdata      in     64     clk_dac    two complex samples {Q1, I1, Q0, I0}
s_axis_tvalid     in     1      clk_dac    beat valid; low is an underflow
clk_cfg           in     1                 register port clock, 100 MHz at most
rst_cfg_n         in     1      async      reset of the clk_cfg domain, active low
cfg_req           in     1      clk_cfg    request, held until cfg_ack
cfg_we            in     1      clk_cfg    1 for a write, held with cfg_req
cfg_addr          in     16     clk_cfg    word address, held with cfg_req
cfg_wdata         in     32     clk_cfg    write data, held with cfg_req
cfg_ack           out    1      clk_cfg    one-cycle acknowledge
cfg_err           out    1      clk_cfg    error, valid with cfg_ack, else 0
cfg_rdata         out    32     clk_cfg    read data, valid with cfg_ack, else 0
scan_en           in     1                 scan shift enable, 0 in functional mode
scan_in           in     16                scan chain inputs
scan_out          out    16                scan chain outputs
clk_rx            in     1                 RX clock, 983.04 MHz
rx_in             in     256    clk_rx     RX sample bus in
rx_out            out    256    clk_rx     RX sample bus out
lane_ie_data      out    70     clk_dac    I-even lane code
lane_ie_clk       out    1                 I-even lane clock
lane_io_data      out    70     clk_dac    I-odd lane code
lane_io_clk       out    1                 I-odd lane clock
lane_qe_data      out    70     clk_dac    Q-even lane code
lane_qe_clk       out    1                 Q-even lane clock
lane_qo_data      out    70     clk_dac    Q-odd lane code
lane_qo_clk       out    1                 Q-odd lane clock
================  =====  =====  =========  ==============================================

Sample stream
-------------

Each s_axis beat carries I0 in bits 15:0, Q0 in bits 31:16, I1 in bits 47:32
and Q1 in bits 63:48, each a 16-bit two's complement code. Sample 0 is the
earlier one. The I-even lane takes I0, I-odd takes I1, Q-even takes Q0 and
Q-odd takes Q1, so the I array receives I0 then I1 in each cycle and the Q
array Q0 then Q1. There is no back-pressure. A cycle in which s_axis_tvalid is
low is an underflow, and s_axis_tdata is then ignored. The underflow beat
repeats the beat that entered the chain in the cycle before, all four samples
as they were taken, and is processed like any other beat. UNDERFLOW counts it
when it is live.

A run of underflows therefore holds one beat. Where the beat before was
muted, or entered while the clk_dac domain was in reset, its four input codes
are 0, so a live underflow beat after it has x = 0 on every lane, leaves as
the codes of x = 0 (the idle code, not the zero code) and is counted. An
underflow beat repeats the input codes only. The droop address, the previous
code and the previous unary count of its samples follow from the repeated
codes as for any other beat, so a repeated beat does not in general give a
repeated lane code.

In release 1.0 an underflow beat is four zero samples instead.

The beat sampled on rising edge n of clk_dac appears on the lanes after rising
edge n + 17. The latency is fixed at 17 cycles for every sample, whatever the
mute, underflow or table state.

Lanes
-----

=====  ============================================
Bits   Content
=====  ============================================
62:0   unary cells 0 to 62, 1 selects the cell
68:63  binary LSBs, bit 63 the least significant
69     sign, 1 for a negative sample
=====  ============================================

A code has the magnitude 64 u + b, where u is the number of unary bits set
and b the binary field, and the sign of bit 69. The zero code (all bits 0) is
the mute code. A code with magnitude 0 always has sign 0.

Each lane clock is clk_dac inverted, forwarded alongside its lane. The lane
data changes at the falling edge of its lane clock and the array captures on
the rising edge. At the pins, every data bit of a lane arrives within 35 ps of
the falling edge of its lane clock, and the four lane clocks lie within 120 ps
of each other.

Mute
----

The chain is muted while CTRL.mute is 1, which is its reset value. A mute flag
is attached to each beat as it enters the pipeline, from the synchronized
CTRL.mute, so that a beat is processed either wholly muted or wholly live. A
write of CTRL.mute applies to every beat sampled after the edge of its
cfg_ack. A muted beat leaves as the zero code on all four lanes. Beats already in the
pipeline when mute is set leave as normal codes, and the zero codes follow.
While the pipeline holds muted beats only, no table is read and every encoder
state is held at zero.

When CTRL.mute is cleared, the beats entering from then on are live. The
first live sample of each array starts from the reset state: its previous
code is 0 and its previous unary count is 0 (section Data path arithmetic in
the plan), and every encoder state is zero. A muted sample counts as the
code 0 for the sample that follows it.

STATUS.muted is 1 when the pipeline holds muted beats only. A table access
is performed only then. An accepted table access keeps the chain muted until
it has completed, so a clear of CTRL.mute that meets it takes effect after
it.

Register port
-------------

Protocol
~~~~~~~~

A request is made by raising cfg_req with cfg_we, cfg_addr and cfg_wdata,
and holding all four until cfg_ack has been high for one clk_cfg cycle. The
port raises cfg_ack for exactly one cycle per request, with cfg_err and, for
a read, cfg_rdata. In the cycle after cfg_ack the requester may drop cfg_req
or present the next request. One request is outstanding at a time. cfg_rdata
is 0 for a write and for an error. cfg_ack, cfg_err and cfg_rdata are 0 in
every other cycle.

A request to a register of the clk_cfg domain, or to an address outside the
map, is acknowledged on the second rising clk_cfg edge after the edge that
samples it. A table access or a counter access crosses to clk_dac and takes
at most 6 clk_cfg cycles plus 12 clk_dac cycles from the edge that samples
it, also when it is presented in the cycle after the previous cfg_ack.

Address map
~~~~~~~~~~~

Addresses count 32-bit words. Any address not in the table, and a write to a
read-only register, completes with cfg_err and has no effect.

================  ==========  ======  ========  =================================================
Address           Name        Access  Domain    Content
================  ==========  ======  ========  =================================================
0x0000            ID          RO      clk_cfg   0x52464401
0x0001            CTRL        RW      clk_cfg   bit 0 mute (reset 1), bits 31:1 read 0
0x0002            STATUS      RO      clk_cfg   bit 0 muted, bit 1 dac_ready, bits 31:2 read 0
0x0010            UNDERFLOW   RW      clk_dac   underflow count; a write clears it
0x0011 to 0x0014  SATURATE    RW      clk_dac   saturation count of lane ie, io, qe, qo; a write clears it
0x1000 to 0x17FF  DROOP       RW      clk_dac   droop tables, 0x200 words a lane
0x2000 to 0x27FF  CELL_ERROR  RW      clk_dac   cell-error tables, 0x200 words a lane
================  ==========  ======  ========  =================================================

STATUS.muted and STATUS.dac_ready reach clk_cfg through bit synchronizers.
A read of STATUS returns both bits as they stood within one clk_dac cycle of
the edge that samples it. dac_ready is 1 while the clk_dac domain is out of
reset.

Within the table regions, bits 10:9 of the address select the lane (0 ie,
1 io, 2 qe, 3 qo). A droop address holds the table word in bits 8:1 and the
half in bit 0 (0 for data bits 31:0 of the 64-bit word, 1 for bits 63:32). A
cell-error address holds the table word (the previous unary count, 0 to 63)
in bits 8:3 and the 32-bit chunk in bits 2:0 (chunk k is data bits 32 k + 31
to 32 k). A table write changes only the addressed 32 bits, and a read
returns them. The four spare bits of the cell-error word (255:252) are stored
and read back like any other bits.

Counters
~~~~~~~~

UNDERFLOW counts the live beats that entered with s_axis_tvalid low.
SATURATE counts, for its lane, the live samples whose binary field the error
adder clipped (section Data path arithmetic in the plan). Muted beats are not
counted. Each counter is 32 bits wide, stops at 0xFFFFFFFF, and is cleared by
rst_dac_n and by a write to its address. A read returns a snapshot taken in
the clk_dac cycle in which the request is seen there: it holds every event up
to the one before. An event in the cycle of a clear is counted after the
clear, so the counter then reads 1.

Table access outcomes
~~~~~~~~~~~~~~~~~~~~~

==========================================================  ==============================================
Case                                                        Outcome
==========================================================  ==============================================
access while STATUS.muted is 1 and the clk_dac domain runs  performed, cfg_err 0
access while the chain is not muted                         cfg_err, nothing changed
access while STATUS.dac_ready is 0 at clk_cfg               cfg_err, not forwarded, nothing changed
rst_dac_n asserted with the access in flight                cfg_err, or the answer that clk_dac gave before
                                                            the reset; a write may or may not have landed
request found raised at clk_dac on leaving reset            cfg_err, never performed
rst_cfg_n asserted with the access in flight                no cfg_ack; a write may or may not have landed
clear of CTRL.mute while an access is in flight             access completes, then the chain unmutes
counter read or clear                                       performed in any mute state, cfg_err 0
==========================================================  ==============================================

An access sampled while rst_dac_n is low completes with cfg_err and changes
nothing. The tables are never read by the data path while an access can be
performed, so a table word has one user at a time. Two requests never meet on one
address, since only one is outstanding.

Resets
------

Each reset is asynchronous, active low, and synchronized in its own domain.
A pulse of any width, shorter than a clock period too, is a full reset. A
reset of one domain alone leaves the other domain running.

rst_dac_n alone:

* The lanes show the code due on the first rising clk_dac edge after
  rst_dac_n falls, and the zero code from the second until live beats reach
  the pins again.
* s_axis beats are ignored while the domain is in reset. The encoder states
  and the counters are cleared. The tables keep their contents.
* STATUS.dac_ready falls. A table or counter access in flight completes as
  section Table access outcomes gives. New table and counter accesses
  complete with cfg_err until STATUS.dac_ready is 1 again, which is at most
  3 clk_dac cycles plus 3 clk_cfg cycles after rst_dac_n rises. STATUS.muted
  reads 0 while the clk_dac domain is in reset and for 18 clk_dac cycles
  after it.
* Beats sampled up to the second rising clk_dac edge after rst_dac_n rises
  are ignored. From the third, the chain follows CTRL.mute again, starting as
  after an unmute.

rst_cfg_n alone:

* The port acknowledges nothing while rst_cfg_n is low, and cfg_ack, cfg_err
  and cfg_rdata are 0.
* CTRL.mute returns to 1, so the chain mutes as for a write of CTRL.mute.
* After the reset the port accepts a request once it has seen the clk_dac
  side idle. A request raised in the first cycle after rst_cfg_n rises is
  taken within 6 clk_cfg cycles and completes normally.

RX pass-through
---------------

rx_out is rx_in delayed by two clk_rx cycles, bit for bit. The pass-through
has no reset and no link to the other domains.

Scan
----

scan_en selects the shift path of every scan flip-flop. The 16 chains run
from scan_in[k] to scan_out[k]. Chains never cross a clock domain, and each
runs on the clock of its domain. In functional mode scan_en must be 0.
