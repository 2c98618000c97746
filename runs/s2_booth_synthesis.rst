.. ==========================================================================
.. s2_booth_synthesis.rst : synthesis with Booth multipliers
.. ==========================================================================

===============================
S2 Synthesis, Booth multipliers
===============================

1 Run
=====

``flow/synth.tcl`` replaces the flow's synthesis script: ``synth -flatten
-booth`` with ripple adders, the lane hierarchy kept, ``dfflibmap``, then
``abc -D 8695`` with Yosys's own script. The same recipe was run outside the
flow with ``FD_TAPS`` = 3 to see what the size parameter gives.

2 Result
========

The counts are given below. S2 is the flow run; the last column is the
recipe outside the flow with three taps.

==================================  ==========  ==========  ==========
Figure                              S1          S2          S2, 3 taps
==================================  ==========  ==========  ==========
Cells, whole design                 127,043     88,279      81,747
Cells per lane                      13,189      8,938       -
Standard-cell area (mm2)            1.736       1.475       1.366
Flip-flops                          13,200      13,902      12,748
Synthesis time                      -           2 min 52 s  -
==================================  ==========  ==========  ==========

The per-lane figure is the largest of the eight lanes.

3 Decision on FD_TAPS
=====================

No value of ``FD_TAPS`` comes near the estimate of 31,000 cells: three taps
save 6,500 cells (7%) and the design stays 2.6 times the estimate. Three
taps also fail two of the model's own checks (``python3
model/check_model.py`` with ``FD_TAPS`` = 3): the worst image rises to
-47.6 dB against -48 dB, and the delay of fraction 16 in band 0 is 0.675
input samples against 0.5. The function is kept whole with four taps, as
planned. The count and its cause are recorded in doc/spec.rst, section 10.

The synthesized count of 88,279 (88,215 without macros and ties) is under
the sign-off bar of 93,000, with a margin of 5%.
