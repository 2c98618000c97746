.. ==========================================================================
.. t3_clock_leaves.rst : tree options and leaf changes against the spread
.. ==========================================================================

=====================================================
t3 Tree options and leaf changes against the spread
=====================================================

1 Run
=====

The own clock report still fails its skew target on both revisions: the
arrivals of ``clk`` spread over 0.771 ns on the base's tree (run c1)
against 0.30 ns (doc/spec.rst, section 2). Run t3 tried the tree
builder's options on a copy of the base's placed database, and changes of
the leaf level on a copy of its tree-stage database (``4_cts.odb`` of
c1), with the figures of ``scripts/clock_report.tcl`` and of the trial
scripts, which measure the same arrivals (late, slow corner, with the
derates, placement estimate). Nothing of it was put into the flow.

The tree options ran the flow's tree stage (``do-cts``) in
build/exp/cts with ``CTS_ARGS`` in place of the project's settings and
with flow/post_cts.tcl cut after its branch balance (the port-register
and repair parts left out, which do not move the spread: the trial with
the project's settings, T0, gave c1's figures exactly). The leaf changes
are runs/t3_leaf_trials.tcl.

2 Where the late and early sinks are
=====================================

Per leaf net (the 2,121 nets that drive register clock pins; every leaf
driver is a ``sg13g2_buf_16``), the sinks' arrivals are spread as
follows, in sinks per 50 ps bin of the leaf's mean.

==========  ======  ==========  ======
From (ns)   Sinks   From (ns)   Sinks
==========  ======  ==========  ======
3.15        5       3.55        1,471
3.20        6       3.60        567
3.25        31      3.65        178
3.30        174     3.70        143
3.35        579     3.75        61
3.40        2,070   3.80        36
3.45        3,431   3.85        24
3.50        5,448   3.90        27
==========  ======  ==========  ======

Between the first and the 99th percentile the sinks span 3.342 to
3.761 ns, 0.42 ns, so even without its tails the tree misses 0.30 ns. The
latest leaves (3.84 to 3.95 ns) sit in the top row of cells, at y = 1,620
to 1,640 um (the trajectory capture registers and the sequencer of the
ungated branch), and at the west ends of lanes 4 and 6; 29 of their
parent nets reach leaf inputs at over 0.25 ns of slew (up to 0.81 ns),
from 300 to 550 um of wire with four to seven ``buf_16`` inputs on each.

3 Trials
========

=====  ====================================================  =======  ========  ===========
Trial  Change                                                Spread   Latest    Clock pin
                                                             (ns)     (ns)      slew (ns)
=====  ====================================================  =======  ========  ===========
T0     the project's settings (cluster 8, 50 um, 200 um)     0.771    3.950     0.514
T1     T0 with ``-balance_levels``                           0.771    3.950     -
T2     T1 with repeaters every 100 um                        0.769    4.568     -
A      the leaves of the 29 slow parents to ``buf_8``        0.656    3.835     0.495
S8     every leaf to ``buf_8``                               0.641    3.826     0.542
S4     every leaf to ``buf_4``                               0.875    4.125     0.649
B      a repeater at the far half of each slow parent        0.771    3.950     0.312
C      a clone of each slow parent's driver for its far      0.718    3.897     0.247
       half, fed from the grandparent net (29 clones)
C2     C, then a second round (7 more clones)                0.776    3.954     0.247
=====  ====================================================  =======  ========  ===========

The tree builder reports ``-balance_levels`` as obsolete (CTS-0132) and
builds the same tree with it. Shorter repeater distance added 0.62 ns of
insertion and changed nothing of the spread. Smaller leaves take load off
the slow parents and pull the latest leaves in by about 0.12 ns; drive-8
leaves everywhere gave the best spread of the run (0.641 ns) with the
worst register clock pin at 0.542 ns of slew against 0.514 ns on the tree
as built (slow corner, before the ECO stage repairs clock pins over
0.150 ns), and drive 4 is slower everywhere. Neither a repeater nor a clone at the far leaves brings the
top row in: their arrival is late above the last level, on the long
route of the ungated branch to the top edge, and the second round of
clones made the latest leaf later (its clone's input net grew longer).

Delay buffers at the early leaves would have to meet a window below the
latest leaf. With the latest at 3.835 ns (trial A), a 0.27 ns window
starts at 3.565 ns and leaves about 80% of the sinks below it, some 1,700
leaves; run t1's leaf balance, with a window of 0.20 ns below the latest
leaf, inserted 4,006 buffers in its first round.

4 On the finished database
==========================

``make clock-report`` judges the tree stage's database with the placement
estimate. On c1's finished database (``6_final.odb``) with the flow's
extraction (``6_final.spef``, nominal wires) the same script reads a
wider spread and an earlier tree, in ns:

============  ======  ======  ======  ======
Clock         Min     Mean    Max     Spread
============  ======  ======  ======  ======
``clk``       2.781   3.028   3.737   0.955
``pclk``      -       -       -       0.308
============  ======  ======  ======  ======

The adder tree's gated branch spreads over 0.717 ns there (0.427 ns at
the tree stage) and the ungated branch over 0.728 ns: the ECO rounds'
buffers at register clock pins and the routed clock wires move the
arrivals after the tree stage. On the finished database ``pclk`` also
misses its 0.30 ns by 8 ps.

5 Outcome
=========

No tree change came out of t3, and the flow keeps p13's tree. The spread
of the stock tree builder's branches over this die, 0.42 ns between the
first and 99th percentile of the sinks and 0.77 ns in all, does not come
within 0.30 ns by settings or by local changes of the leaf level: that
needs a tree balanced above the leaves, for example a trunk of the
project's own to the top row and the lanes' west ends. The own target
stays unmet, as in p6, p9, p12, p13 and t1, with its best figure on the
signed-off databases (0.771 ns on the base, 0.870 ns on the flight).
Leaf sizing (trials A and S8) is the one change that helps, by 0.115 to
0.130 ns of spread and of the latest arrival, which would bring the
flight's insertion of 4.135 ns near its 4.0 ns; it was not put into the
flow, since it meets neither target and any tree change means a new
layout of both revisions.
