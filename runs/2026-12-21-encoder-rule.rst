Encoder rule for forced choices
===============================

Run: ``python3 model/check_encoder.py`` on the reference model, first with the
second-order node written as an error-feedback loop with the noise transfer
(1 - z^-1)^2 and 4-bit clamped states, then with the running-sum form that the
specification now gives (commit 9b44bad).

The case was counts of 48 and 16 on alternate samples, all positive. The
four-leaf node on the path to the unused leaf (level 4, node 15) is then
forced to s = +1 on every count of 48, and free on every count of 16. Its
mean choice must tend to 0, or the forced choices leave an unshaped error
that follows the signal.

======================================  ===========  ===========  ===========
Mean of t at level 4 node 15            levels 4     levels 5     levels 6
======================================  ===========  ===========  ===========
state frozen on forced choices          +0.5000      +0.5000      +0.5000
error feedback, 4-bit states            +0.0000      +0.0999      +0.0999
running sums x1, x2, 4-bit states       +0.0000      +0.0000      +0.0000
======================================  ===========  ===========  ===========

With the error-feedback form the loop cannot alternate +1 and -1 for ever:
the double integral of an alternating sequence grows, the state reaches its
clamp, and about one free choice in twenty then goes +1. Wider states only
shrink this (a limit of 127 gave 0.006). In the running-sum form x2 rests at
its clamp, the decision 2 x1 + x2 then follows x1, and every free choice
cancels the forced one before it.

Other figures of the final rule, from the same script:

======================================================  =========  =========  =========
Figure                                                  levels 4   levels 5   levels 6
======================================================  =========  =========  =========
clamp rate, 200,000 random samples                      1.28e-03   6.96e-03   6.96e-03
clamp rate, 60,000 samples at counts 61 to 63           0.592      0.686      0.686
running sum of t at the root, count 1, signs + - - +    1          1          1
in-band array error against random selection, sine      -7.7 dB    -7.3 dB    -5.4 dB
======================================================  =========  =========  =========

The checks fail as they should on the two faults of the second review:
``--broken sign`` (the sign left out of the encoder) fails the signed running
sum with 10,000, and ``--broken forced`` (the state frozen on forced choices)
fails the mean with 0.5. The in-band figure is worse at six second-order
levels than at five; it has no bar, and the setting is chosen for size (see
the plan, section Size).
