.. ==========================================================================
.. t1_clock_spread.rst : where the spread of clk arrivals comes from
.. ==========================================================================

==========================================
t1 Spread of the clk tree, and two trials
==========================================

1 Run
=====

The clock report fails its own skew target on every tree so far: the
arrivals of ``clk`` spread over 0.771 ns on p13's tree against 0.30 ns
(doc/spec.rst, section 2). Run t1 reads where the spread comes from on
the base's tree stage (``4_cts.odb`` of the p13 rebuild, commit 710c933),
and tries two changes of the tree on a copy of its placed database
(build/exp/cts_trial, four threads). Neither went past the tree stage.

2 Spread by branch
==================

The clock report now also gives the spread under each clock gate
(scripts/clock_report.tcl, "by clock gate"). On p13's tree it reads as
follows, in ns at the slow corner with the derate.

=========================  ======  =====  =====  =====  ======
Branch                     Sinks   Min    Mean   Max    Spread
=========================  ======  =====  =====  =====  ======
``g_lane[0]`` gate         1,410   3.378  3.513  3.622  0.244
``g_lane[1]`` gate         1,404   3.346  3.512  3.639  0.292
``g_lane[2]`` gate         1,404   3.367  3.535  3.645  0.278
``g_lane[3]`` gate         1,404   3.289  3.457  3.567  0.277
``g_lane[4]`` gate         1,404   3.358  3.508  3.817  0.458
``g_lane[5]`` gate         1,404   3.281  3.429  3.722  0.441
``g_lane[6]`` gate         1,404   3.348  3.536  3.805  0.458
``g_lane[7]`` gate         1,404   3.376  3.538  3.711  0.334
``u_sum_gate``             2,287   3.323  3.509  3.750  0.427
ungated                    726     3.179  3.535  3.950  0.771
=========================  ======  =====  =====  =====  ======

The branch balance of flow/post_cts.tcl holds the means of the
branches within 0.11 ns of each other, so the spread is inside the
branches. The ungated branch carries the whole 0.771 ns: its 726 sinks
are the sequencer, the register file, the input registers and the
capture registers of the four trajectory SRAMs, spread over the die. Its
earliest sinks (``traj_word[64]`` to ``[127]``, 3.179 ns) hang directly on
a level-5 buffer of the tree, and its latest (``traj_word[192]`` to
``[255]``, up to 3.950 ns) on a leaf buffer 0.36 ns of wire away from
its level-5 buffer, whose input slew is 0.76 ns. Four of the gated
branches also exceed 0.30 ns on their own.

A query of the leaf buffers (build/exp/skew, not kept) grouped the sinks
by the input slew of their leaf buffer. The 9,680 sinks behind leaves
with an input slew under 0.1 ns span 3.179 to 3.625 ns; the 184 behind
leaves over 0.5 ns arrive at 3.68 to 3.95 ns. The spread is therefore
made of two parts of similar size: leaves at the end of long unbuffered
wires of the tree's last level, and a level or two of difference between
sinks of one branch.

3 Trials
========

Both trials ran the base's tree stage on p13's placed database with a
copy of flow/post_cts.tcl into which runs/t1_leaf_balance.tcl was
inserted after the branch balance, and without the timing repair. Before
the insertion the copy's own summary read 3.245 to 4.043 ns, 0.798 ns.

1. ``repair_clock_nets -max_wire_length 250`` to cut the long wires of
   the last level. The command buffers every clock wire over 250 um,
   the trunk included, and warned that the length is under its optimum of
   1,388 um. The spread grew to 1.732 ns (3.333 to 5.065 ns) and ``pclk``
   to 0.735 ns. Rejected.
2. A leaf balance without the repair: each leaf whose median arrival is
   more than 0.20 ns below the latest leaf's gets delay buffers at its
   input. Its first round inserted 4,006 buffers, which would add about
   a quarter to the tree's cells and its power, and the trial was stopped
   without a summary. Rejected as it stands.

4 Outcome
=========

No tree change came out of t1, and the base and flight databases keep
p13's tree settings. The next change to try follows from section 2: cut
the last level's long wires by placing its buffers at the centre of
their leaves, or by deeper sink clustering, so that the latest leaves come
in, and then balance what remains with far fewer buffers. Any change of
the tree means a new layout of both revisions from the tree stage.
