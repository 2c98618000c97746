.. ==========================================================================
.. t4_clock_trunk.rst : the project's own clock trunk
.. ==========================================================================

=================================
t4 The project's own clock trunk
=================================

1 Run
=====

Run t3 (runs/t3_clock_leaves.rst) left the own clock report failing its
skew target: the arrivals of ``clk`` spread over 0.771 ns on the base's
tree and 0.870 ns on the flight's, against 0.30 ns (doc/spec.rst,
section 2), and it found that 0.30 ns needs a tree balanced above the
leaves, since the sinks span 0.42 ns between their first and 99th
percentile. Run t4 built such a tree of the project's own ahead of the
tree builder, tried it on copies of the base's placed database
(``3_place.odb`` of run c2, equal to c1's) and put it into the flow.

Each trial ran the flow's tree stage (``do-cts`` or ``do-4_1_cts``) in
build/exp/trunk at 4 threads, with the trial's versions of the tree
hooks. Trials TK2 and TK3 stopped after the tree builder and the SRAM
clock pins, and saved that database; their balance was then run on it in
a session of its own with the slow corner alone. The figures are those of
``scripts/clock_report.tcl`` (late arrivals, slow corner, with the
derates, placement estimate) and of runs/t4_tap_arrivals.tcl, which
prints each tap's input arrival and the arrivals of the sinks below it.

2 The trunk
===========

flow/clock_trunk.tcl runs in the tree stage's first hook, once the SRAM
clock pins are off the clock nets (flow/pre_cts.tcl):

* each branch of ``clk`` (the 726 registers on the port's own net, and
  the registers behind each of the nine clock gates) is cut by halves
  across the longer side of its box, by count, until every cluster holds
  at most ``TRUNK_CLUSTER`` sinks and spans at most ``TRUNK_SPAN`` um;
* each cluster gets a tap, a ``sg13g2_buf_16`` at its centre, that drives
  its sinks;
* a tree of ``buf_16``, each driving at most four, joins the taps of a
  branch: each level cuts the loads by halves twice and puts a buffer at
  the centre of its children; a wire longer than ``TRUNK_REPEAT`` um gets
  repeaters along its way;
* each clock gate moves to the centre of its branch's taps, and a tree of
  the same kind joins the clock port to the nine gates and to the
  ungated branch's root;
* no buffer is put on a macro (with 10 um around it) or a placement
  blockage;
* the tree builder then builds only the taps' nets and ``pclk``
  (``-clk_nets``), with the project's settings.

flow/trunk_balance.tcl runs in the last hook (flow/post_cts.tcl) once
the SRAM clock pins hang on their leaves. It takes each tap's median sink
arrival, and from the top of the trunk down gives each load as many
``buf_16`` stages of ``TRUNK_STAGE`` ns as every tap below it still lacks
against the latest tap, counting the stages given above it. It repeats
that on fresh arrivals until no load lacks a whole stage.

3 Trials
========

==========  ===========================================  =======  ======  ========  ======  ========  ==========
Trial       Trunk and balance                            Taps     Tap     Balance   Spread  Latest    Report
                                                                  inputs  buffers   (ns)    (ns)
                                                                  (ns)
==========  ===========================================  =======  ======  ========  ======  ========  ==========
c1 (stock)  tree builder alone, branch balance           -        -       11        0.771   3.950     fail
TK1         binary trunk, taps by count (96), repeaters  168      -       2,549     0.751   5.374     fail
            every 400 um, each tap padded alone
TK2         trunk of four, taps by 96 sinks and 400 um,  293      2.100   326       0.214   3.798     pass
            repeaters every 600 um, top-down balance              to
            in stages of 0.10 ns                                  3.251
TK3         taps by 64 sinks and 300 um, otherwise TK2,  531      2.152   379       0.158   3.466     pass
            stages of 0.12 ns                                     to
                                                                  3.095
==========  ===========================================  =======  ======  ========  ======  ========  ==========

TK1 showed that small trees under the taps spread little: the gated
branches came within 0.111 to 0.328 ns each. Its ungated branch spread
over 0.677 ns, since taps cut by count alone spanned the registers of the
top row and of the APB side in one cluster, and its binary trunk with
repeaters every 400 um put the taps 1.75 ns apart (2.858 to 4.607 ns),
so that padding every tap to the latest took 2,549 buffers and an
insertion of 5.374 ns.

TK2 and TK3 limit a tap's span as well as its count and halve the
trunk's levels. Under one tap the sinks then spread very little:

=====  =============  =============  =============  ====================
Trial  Spread under   Spread under   Spread under   Largest median less
       a tap, p50     a tap, p90     a tap, max     minimum under a tap
=====  =============  =============  =============  ====================
TK2    0.020 ns       0.053 ns       0.159 ns       0.144 ns
TK3    0.007 ns       0.020 ns       0.063 ns       0.039 ns
=====  =============  =============  =============  ====================

The taps' own arrivals (at their input, read on every tap whose net the
script found in the log: all but one net name of TK2's and two of TK3's,
which the log had broken across lines) still differ by about 1 ns (gate or none, levels,
repeaters), which the balance takes up. Three forms of it were tried on
TK3's database:

====================================================  ==============  =============  ========
Balance                                               Tap medians     Latest tap     Buffers
                                                      after (ns)      moved (ns)
====================================================  ==============  =============  ========
at each trunk net, early loads to their latest        3.429 to 3.669  +0.224         246
sibling, whole stages of 0.08 ns
the same, stages of 0.11 ns                           3.136 to 3.456  +0.011         156
top-down, stages counted from above, 0.09 ns          3.475 to 3.576  +0.131         626, still
                                                                                     moving after
                                                                                     5 rounds
top-down, stages counted from above, 0.12 ns          3.338 to 3.458  +0.013         379
====================================================  ==============  =============  ========

Balanced at each net alone, the part of a stage left at every level adds
up down the trunk (0.32 ns at 0.11 ns); with stages shorter than a
buffer's delay, loads overshoot and the latest tap moves on every round.
Counted from the top down, with a stage a little longer than a buffer's
delay, the taps came within 0.120 ns of each other and the latest tap
stayed where it was. The flow takes TK3's settings: 64 sinks, 300 um,
repeaters every 600 um, stages of 0.12 ns (flow/config.mk, section Clock
tree).

4 The flow's tree stage
=======================

With the hooks in the flow (commit e570a54), the whole tree stage ran at 4
threads on the placed databases of both revisions (build/exp/trunk/I_base
and I_flight), repair included, and ``scripts/clock_report.tcl`` judged
its ``4_cts.odb``:

================================  ===========  ===========  ===========  ===========
Figure                            Base, c1     Base, t4     Flight, f4   Flight, t4
================================  ===========  ===========  ===========  ===========
``clk`` spread (ns)               0.771        0.170        0.870        0.188
``clk`` latest arrival (ns)       3.950        3.487        4.135        3.573
``clk`` spread under a gate (ns)  0.244 to     0.091 to     -            0.069 to
                                  0.771        0.145                     0.137
``pclk`` spread (ns)              0.216        0.216        -            0.223
Taps                              -            531          -            483
Trunk buffers                     -            902          -            846
Balance buffers                   11           376          -            354
Tree builder's buffers            2,787        3,325        -            3,375
Port registers off the mean       -            0.076 ns     -            -
Setup after the tree's repair     -0.022 ns    +0.100 ns    +0.055 ns    +0.011 ns
Hold buffers of that repair       1,280        869          1,250        836
Design area after the tree        3.101 mm2    3.159 mm2    -            -
Clock report                      fail         pass         fail         pass
================================  ===========  ===========  ===========  ===========

The c1 and f4 columns are those runs' tree-stage logs and clock reports.
The own trunk costs about 1,800 more ``buf_16`` in the tree (1.9% more
design area at the tree stage), and saves about 400 hold buffers. The
port registers sit within 0.076 ns of ``clk``'s mean arrival, so the
tree stage moved none (p9 had them up to 0.814 ns off).

5 The route stage of c3
=======================

The base's rebuild from the tree stage on (run c3, commit e570a54,
``make signoff RECORD=1`` at 8 threads) stopped in its route stage, in the
incremental global route after the repair on the global routes::

    [ERROR GRT-0183] Net net717: heap underflow during 3D maze routing.

A copy of the stage with a tracing hook (build/exp/grt/B) showed the
net: the tie-low of ``g_lane[1]``'s delay-line SRAM pin ``A_BIST_BM[2]``
(D1's south edge, x = 55 um), with its SRAM edge diode
``sram_antenna_293`` at x = 15.36 um, y = 540.54 um, on the core's west
edge under D0, 240 um from the pin. flow/pre_global_route.tcl puts a
diode beside each SRAM input pin; that row edge lies in the SRAM's halo,
so legalization moves every diode to the nearest free site, and where
the channel mouths are full it moves some far. Measured from each pin
(runs/t4_pin_diodes.tcl on the global-route databases), c1's base had diodes up
to 281 um off and f4 none over 97 um; the median is 20 um. With the
trunk's taps and the tree builder's leaves for the channel registers,
the mouth of channel 0 (x under 100 um) holds 0.96 of its area in cells
at the tree stage, against 0.93 in c1.

The hook now puts a pin's diode that legalization moved more than 100 um
back on the row site nearest its pin, holds it there (FIRM) while the
cells around it are legalized again, and reports each one (commits
9173a1d and 7c62bdb). On the base's tree stage this put back 114
diodes, and the second legalization moved one cell 166 um. Replayed on
the flight's tree-stage database of f6 (the hook's insertion and
legalization alone, runs/t4_diode_replay.tcl), no diode moved more than
94.47 um, so the hook does on the flight exactly what it did before.

The second start of c3 got further. Its first global route had no
overflow, 44.6% of Metal2 and 47.2% of Metal3 in use, and 8,988,436 um
of wire (c1: 8,910,936 um). The repair on the global routes left setup
at -0.552 ns on 4 endpoints (c2: -0.490 ns) and hold at -0.084 ns at
``ch_data_q[61]/SCD``, and the legalization after it moved one cell
247.7 um. The incremental global route after that repair
(``global_route -end_incremental`` in the flow's global_route.tcl) then
ran on one thread in the maze router for more than 45 minutes without a
line of output, and was still there when the machine was restarted, so
c3 has no routed database. Its log was lost with the machine; the
figures above were read from it while it ran.

6 Outcome
=========

The own trunk meets the clock report's targets at the tree stage on both
revisions' placements; the placement and every stage before it are
unchanged. The base did not get through its route stage with it (c3,
section 5). The flight's rebuild from the tree stage (f6) passed its
route stage (repair on the global routes: -0.323 ns on 8 endpoints,
f4: -0.443 ns) and its detailed route, and its first ECO round left
setup at +0.038 ns and hold at +0.005 ns; it was in its second ECO round
when the machine was restarted. Neither run has a sign-off result.
Run t5 (runs/t5_channel_room.rst) takes the base's route stage up again.
