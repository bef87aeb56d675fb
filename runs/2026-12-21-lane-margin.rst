Margin on the lane windows
==========================

The signed-off layout of run full4 met the lane windows by 0.1 ps at SS
(hold side) and 1.2 ps at FF (setup side). The aim was 5 ps on both sides of
every lane's window at SS and FF. Every figure below is the worst bit's
margin in the per-lane skew report (``make lane-skew-report``) on the final
layout of the build named, with the router's extraction. The builds were
made with ``make final BUILD=build/laneN`` from the states of the flow
described; all of them judge the same RTL and constraints.

Where the margin went
---------------------

On full4 the window at SS was -26.9 to +0.7 ps after derates and at FF
-15.0 to +5.3 ps. The derates on the 165 ps of unshared path took 16.5 ps
at SS, the min and max slews and the rise and fall of the data 6.7 ps, and
the spread between the lane's bits 4.5 ps, since the leaf net ran 25 um to
each side of its buffer. The centre of the window moved by 8.3 ps from SS to
FF: a buffer's delay falls from SS to FF by a factor of about 0.55, a
flip-flop's by about 0.59, so the four-buffer chain (86 ps at SS) came out
4.9 ps shorter at FF than the flip-flop it has to follow. With that shift,
no chain length could give both binding sides (SS hold, FF setup) more than
about 1 ps.

Attempts
--------

================  ===========================================  ======  ======
Build             Change                                       SS      FF
================  ===========================================  ======  ======
full4             signed-off layout                            0.1     1.2
lane0             flip-flops drive their pins, no port buffer  1.7     2.5
lane1             and the chain's inverter at the leaf's end   -5.7    -1.9
                  (before any trim)
lane2             and pins 0.384 um apart, one trim round      3.9     4.7
lane3             inverter 22 um west of the centre            3.5     4.2
lane5             and a second trim round                      4.6     4.3
lane4             and a BUFx24 leaf buffer                     4.3     4.4
lane8             and the first chain buffer 22 um east        3.9     4.7
lane14            port buffers back, lane5's flow otherwise    2.8     3.1
lane13            and each scan tap sized by bit               3.0     2.9
lane17            lane14 with hold repaired to 10 ps and the   2.9     3.2
                  slew ECO
================  ===========================================  ======  ======

Taking the port buffer off each data bit shortened D and C by about 20 ps
each. Together with the compact pins, which halved the leaf net's span, and
the tap 22 um west, which puts wire delay into C, this reached 4.3 ps
(lane5). A whole sign-off run on that layout (lane6, the same flow) then
failed electrical::

  fail port_buffers: 280 ports meet logic with no buffer or pad between:
  lane_ie_data[0], lane_ie_data[10], ... and 275 more

Sign-off wants a buffer at every port that switches, so the port buffers
came back (lane14), which costs about 2 ps on each side. The second chain
buffer placed 22 um east of the centre (lane8) took the shift between
corners down to about 2 ps but widened the SS window by more. A larger leaf
buffer (lane4) changed nothing. Sizing each bit's scan tap, so that the
bits in the middle of the lane, whose clock comes first, carry more load
(lane13), narrowed the spread of the bits from 3.0 to 1.5 ps but left the
worst side within 0.1 ps of lane14, and it was not kept.

What landed
-----------

The flow keeps lane14, as lane17, with the slew and hold repairs that the
sign-off run record15 called for. The port buffers stand in the top row
under pins 0.384 um apart, the flip-flops in the six rows below, and the
lane clock's inverter 22 um west of the lane centre. The stage between
routing and the final stage (``flow/lane_trim.tcl``) sizes each chain from
every candidate's window slack at SS and at FF, each corner in a session of
its own, and routes the changed cells again, in two rounds. A last step of
that stage (``flow/eco_slew.tcl``) sizes up any driver whose net is over
288 ps of slew at SS on the extracted block. The plan's section Lane window
gives the budget.

Per lane, worst side of the window in ps in the per-lane skew report, before
on full4 and after on the final layout (lane17, which the final run
rebuilds):

======  ==============  ==============  ==============  ==============
Lane    SS before       SS after        FF before       FF after
======  ==============  ==============  ==============  ==============
ie      0.1 (hold)      3.3 (hold)      1.7 (setup)     3.3 (setup)
io      0.2 (hold)      3.5 (hold)      1.3 (setup)     3.5 (setup)
qe      0.3 (hold)      3.5 (hold)      1.2 (setup)     3.2 (setup)
qo      0.3 (hold)      2.9 (hold)      1.3 (setup)     3.5 (setup)
======  ==============  ==============  ==============  ==============

Sign-off's own extraction gives the lane paths slightly less: 2.4 ps of hold
at SS and 3.0 ps of setup at FF on run record17. The flow now repairs hold
to 10 ps (it was 5), since sign-off found 3.9 ps of hold on rx_in at FF on
the layout before (record15). On lane17 every hold path outside the lane
windows keeps 8.2 ps or more at every corner in both modes.

The trim's first round took the worst sides from 1.4 to 1.8 ps, as the
clock tree step had sized the chains on estimated wires with both corners
loaded, to 3.0 to 3.3 ps; the second round added up to 0.3 ps.

Still open
----------

The 5 ps aimed at is not met. The lane window keeps 2.9 ps at SS (lane qo,
hold side) and 3.2 ps at FF (lane qe, setup side) in the per-lane skew
report, and sign-off's slack on the lane paths is 2.4 ps (hold at SS). What
limits it is the derate on about 165 ps of unshared path at SS (16.3 ps of
the 34 ps), the min and max slews and the data's rise and fall (7.2 ps), the
spread of the bits (3.0 ps) and the shift of the chain against the data
between corners (4.0 ps). A larger margin needs a shorter unshared path, which the port
buffer and the flip-flop's own delay bound, or a lane clock launched by a
flip-flop like the data, which is a change of the RTL.
