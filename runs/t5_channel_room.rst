.. ==========================================================================
.. t5_channel_room.rst : legalization across the SRAMs at the channel mouths
.. ==========================================================================

=============================================================
t5 Legalization across the SRAMs at the delay-line channels
=============================================================

1 Run
=====

Run c3, the base's rebuild with the own clock trunk (runs/t4_clock_trunk.rst,
section 5), did not get through its route stage: its first start stopped
on GRT-0183 on the net of a diode that legalization had moved across D0,
and its second start, with those diodes put back beside their pins, ran
for more than 45 minutes in the maze router of the incremental global
route after the repair on the global routes, after a legalization that
had moved one cell 247.7 um. Run t5 looked for the cause on the base's
tree-stage database and changed the tree and route stages.

The machine had been replaced, so the build folder started empty. Both
revisions were built again from synthesis to placement at commit
a08b7b4 (8 threads); their stage hashes up to placement equal c2's and
f5's (netlist ``41ddde1cc5459481``, synthesis ``99fac265df8182e8``,
floorplan ``e6c343477d7adc62``, base). Trials ran in build/exp/t5 on a
copy of the base's ``3_place.odb``: the flow's tree stage at 4 threads
(``do-cts``) with the trial's settings, then the measurements below.
Trial A is the tree stage as at a08b7b4 but for the first version of
flow/clock_room.tcl at a density of 100 (it still moved 20 trunk cells
out of bins with less than half their area in rows); trial B is the same
with a density of 0.80.

2 Where the channel mouths fill
===============================

runs/t5_channel_cells.tcl sums the cells in 40 um bins along channel 0
(the rows between D0 and D1 and between D2 and D3). The west mouth is
full at the tree stage, and most of what fills it comes with the tree
stage:

=========  =========  ===========  ======  ========  ============  ========
Bin x      Placed     Tree (A)     Hold    Tree      Trunk taps    Balance
(um)       density    density      (um2)   builder   and buffers   buffers
                                           (um2)     (um2)         (um2)
=========  =========  ===========  ======  ========  ============  ========
0 to 40    0.729      0.994        767     5         0             0
40 to 80   0.704      1.006        294     376       136           0
80 to 120  0.635      0.926        0       475       136           45
120 to 160 0.595      0.887        0       142       0             45
160 to 200 0.550      0.648        0       5         0             0
=========  =========  ===========  ======  ========  ============  ========

The hold buffers stand on the channel-bus inputs at the west pins; the
tree builder's leaves drive the channel-bus capture registers. Channel 1
reads the same (0.958, 0.991, 0.946, 0.832 in its first four bins at the
tree stage). Trial B's bins differ from A's by at most 0.011: at the
time the trunk is built, the mouth holds 0.70 to 0.73, under the
density limit, so the room rule moved only 27 of the trunk's 1,433 cells
(mean 15 um) and the mouth still filled.

3 Where legalization moves cells
================================

runs/t5_legalization_replay.tcl repeats the route stage's first hook as
it stood at commit e570a54 on trial A's tree-stage database (the narrow
gaps made hard, 2,960 diodes, one legalization) and lists each cell that
legalization moved across a macro:

* 172 cells moved more than 100 um, 74 of them across a macro, the
  largest moves 152.2 um in x and 155.9 um in y;
* 49 of the 74 are diodes of D0's north pins in the mouth of channel 0
  (x 18 to 70 um, y 692.6 um), moved 147 um straight down across D0 to
  the strip under it (y 537 to 548 um), and a few of D0's and D2's pins
  at the column gap;
* 21 are repair buffers (``wire*``) that global placement left in the
  10.45 um gap between D3 and D6 (y 922.3 um), which the hook makes a
  hard blockage; they go 147 um down into channel 0 or up into channel 1;
* 4 are trunk cells in the gaps between stacked SRAMs (below).

Legalization takes the nearest free site with rows and sites counted
alike, so a move of 39 rows (147 um) across an SRAM weighs less than one
of 100 sites (48 um) along a full channel. That is how the diode of
section 1 of run t4 went 240 um to the core's west edge under D0, and it
fits the move of 247.7 um after the repair in c3's second start. A net
from the channel to the strip under D0 can only pass over D0 on Metal5
or round the column's ends.

A bound on the legalizer's moves alone does not serve: with
``-max_displacement {240 30}`` it failed on 3 cells (DPL-0036), the two
trunk cells in the gaps and one lane-0 deskew register, since a cell in
a gap has no row within 30 um.

The trunk cells in the gaps came from clock_trunk.tcl: its keep-out
boxes are the macros with a 10 um margin, and in a 10.45 um gap the
margins of both SRAMs overlap, so pushing a point out of one box left it
in the other (``clock_trunk_824`` and ``clock_trunk_pad17443`` at
y 922.3 um, moved 151 um into channel 0 by legalization).

4 Changes
=========

Tree stage (flow/clock_trunk.tcl, flow/clock_room.tcl, flow/trunk_balance.tcl):

* a trunk point is pushed out across the four sides of every keep-out
  box it stands in, round by round, and the nearest candidate outside
  all boxes wins, so no trunk cell is left in a gap;
* flow/clock_room.tcl keeps a trunk cell out of a 40 um bin that would
  hold more than 0.80 of its row area in cells, and out of the keep-out
  boxes, moving it to the nearest bin with room within 120 um that is
  not behind a macro; the balance buffers, which insert_buffer places,
  go through the same rule. As section 2 shows, it does little at the
  mouths, where the tree stage's own hold buffers and leaves fill the
  rows after the trunk is built.

Route stage (flow/pre_global_route.tcl):

* each SRAM pin diode goes on the free site nearest its pin, on rows of
  the pin's own side of every macro, within 12 rows (45 um, half a
  channel) and 200 um along the row (``ANTENNA_SITE_ROWS``,
  ``ANTENNA_SITE_REACH`` in flow/config.mk); this replaces the put-back
  of commits 9173a1d and 7c62bdb, which held far diodes beside their pins
  and made legalization push other cells of the full mouth further;
* every legalization of the route stage (the hook's own, and the two
  that the flow's global_route.tcl runs after its repairs) is wrapped: a
  cell that it moved across a macro goes back to the nearest free site
  on its own side by the same search, and the cells are legalized again.

runs/t5_hook_replay.tcl runs the changed hook alone on trial A's
database (commit 874c5df):

========================================  ===============  ===============
Figure                                    Hook at e570a54  Hook at 874c5df
========================================  ===============  ===============
Pin diodes across a macro from their pin  49               0
Pin diodes more than 100 um from the pin  115              121
Farthest pin diode (um)                   168.9            191.4
Cells moved across a macro                74               9
========================================  ===============  ===============

The 9 cells still moved across a macro stand in the hard-blocked gaps
(7 ``wire*`` buffers and the two trunk cells, which the new trunk no
longer puts there): a gap has no row, and their nearest site on their
own side lies beyond the 200 um reach. The diodes more than 100 um from
their pins now stand along their own channel, where the mouth is full.

5 Run c4, the base from the tree stage
======================================

``make signoff RECORD=1 NUM_CORES=8`` at commit 874c5df, started from
the placed database of section 1 (tree-stage hash ``b0660998ff31d7b6``).

Tree stage: the room rule moved 75 trunk cells (mean 25.4 um) and 76
balance buffers (mean 16.8 um); 903 trunk buffers, 531 taps, 395
balance buffers, 815 hold buffers. scripts/clock_report.tcl on its
``4_cts.odb``: ``clk`` spread 0.159 ns, latest arrival 3.414 ns, ``pclk``
0.216 ns; passes.

Route stage:

* the hook sited all 2,960 diodes; its legalization moved 17 cells
  across a macro and put 10 back; the pin diodes: 116 more than 100 um
  from their pins, none across a macro, the farthest 192.93 um;
* first global route: no overflow, Metal2 44.56%, Metal3 47.15%,
  8,969,025 um (c3: 8,988,436 um);
* the flow's repair on the global routes: 156 buffers for slew and
  fanout, then setup from -0.644 ns to -0.560 ns on 4 endpoints (399
  buffers, 839 cells resized) and hold to its margin (290 buffers);
* the legalization after it moved one cell 223.0 um and 37 cells across
  a macro; the wrapper found a free site on their own side for 8 only,
  since the mouths held none within 12 rows and 200 um;
* the incremental global route after that repair ran 60 minutes and
  stopped::

      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  Its congestion report lists 90 global-routing cells over capacity, 122
  tracks in all, each by 1 or 2 tracks on capacities of 17 to 28: 48 in
  the west mouth of channel 0 (x under 300 um), 23 just outside it
  (y 799 um and under D0's north edge), 19 further east in channel 0 and
  none in channel 1. The nets there are the channel-bus inputs and their
  capture registers, the deskew write and read data of lanes 0 to 3, hold
  buffer nets, and the leaves and taps of the trunk
  (``clknet_*_clock_trunk_net_640``, ``_681``, ``_739``, ``_775``).

So c3's second start had not hung either: the same incremental route was
fighting the same congestion. Putting the diodes and the crossed cells
on their own side took away the nets across D0, and what remains is the
mouth of channel 0 itself: with the trunk's taps and the repair's cells
it needs one or two more horizontal tracks than it has, where c2's
placement without the trunk routed. c4 has no routed database.

6 The routes after the repair
=============================

A copy of c4's route stage at 4 threads (build/exp/t5/G, commit 874c5df)
wrote its database right after the legalization that follows the repair
on the global routes; its figures to that point equal c4's (17 and 37
cells moved across a macro, 10 and 8 put back). A fresh global route of
that placement, with the stage's layer adjustments and 30 congestion
iterations, also ended over capacity (GRT-0116), after 767 s:

=======  ========  =========  =============================
Layer    Usage     Overflow   Cells over capacity
=======  ========  =========  =============================
Metal2   44.07%    0
Metal3   48.88%    24
Metal4   8.78%     15
Metal5   9.77%     81
Total    26.27%    120        85
=======  ========  =========  =============================

Of its 85 cells over capacity, 46 lie in the west part of channel 0
(x under 300 um), 14 further east in it, and 25 over D0, D1 and the gap
between D1 and D4 near the west end, where Metal5 is the only layer
across the SRAMs. So the placement that the repair leaves does not
route, whichever way the router starts: the nets of channel 0's west
mouth overflow into Metal5 over the SRAMs beside it. A trial that
lowered the layers' reserve in the mouths alone
(``set_global_routing_region_adjustment``) gave the router negative
resources (-1,083% on Metal2) and was stopped; it is not a candidate.

.. figure:: c4_cts_layout.png

   Run c4's tree stage (``4_cts.odb``), drawn by scripts/layout_dump.tcl
   and scripts/layout_picture.py: lanes in blue, green, gold and purple,
   adder tree and synthesis bank in red, control in grey, macros in
   slate, the keep-out in pink. The delay-line array is the block of
   eight SRAMs on the west side; channel 0 is the lower of its two mixed
   strips, and its west mouth is the overflowing place of section 5.

7 Run f7, the flight from the tree stage
========================================

``make signoff RECORD=1 REVISION=flight NUM_CORES=8`` at commit 874c5df,
from the flight's placed database of section 1, side by side with c4.

* Tree stage: 848 trunk buffers, 483 taps, 365 balance buffers (the
  room rule moved 49 and 74 of them), 798 hold buffers.
  scripts/clock_report.tcl on its ``4_cts.odb``: ``clk`` spread 0.175 ns
  over 15,068 sinks, latest arrival 3.564 ns; ``pclk`` 0.223 ns; passes.
* Route stage: the hook's legalization moved 9 cells across a macro and
  put 8 back; every pin diode stands within 89.25 um of its pin, none
  across a macro. First global route without overflow (Metal2 39.77%,
  Metal3 42.76%). The repair on the global routes left setup at
  -0.143 ns on 4 endpoints (f6: -0.323 ns, f4: -0.443 ns) and hold at its
  margin; none of the three legalizations after it moved a cell across a
  macro, and the incremental global routes passed.
* Detailed route: 0 violations, 7,036,638 um of wire.
* ECO stage, first round on the extracted routes: setup -0.649 ns
  (TNS -3.99 ns), hold -0.083 ns, 618 slew pins; 16 register clock pins
  over 0.150 ns got 6 clock buffers (two on ``pclk`` leaves, four on the
  leaves of trunk tap ``clock_trunk_net_712``). The round was still
  running when this record was written, and f7 has no sign-off result.
  The first round ended at -0.047 ns and hold +0.016 ns, the second left
  them so, and the third read -0.025 ns and +0.020 ns on its routes; the
  run was ended by the session's stop in the third round.

8 Outcome and next steps
========================

The changes of section 4 took every SRAM pin diode and most crossed
cells back to their own side of the SRAMs, and the flight's route stage
runs clean with them. The base's does not: after the repair on the global
routes the west mouth of delay-line channel 0 is over capacity (sections
5 and 6), so the base has no routed layout with the trunk, and release
1.1 stays the last signed-off state of both revisions.

Trial H (build/exp/t5/H) ran the base's tree stage with the room rule at
0.62 in place of 0.80: it moved 323 trunk and 250 balance buffers and
took the trunk's area in channel 0's bins at x 40 to 120 um from 318 to
181 um2 (``clk`` spread 0.147 ns, 789 hold buffers), while the bins
still hold 0.93 to 1.00 of their rows: the mouth is filled mostly by the
channel-bus capture registers, their hold buffers and the tree builder's
leaves. Its route stage, at 4 threads with the hooks of commit 874c5df,
came much closer than c4's: the repair on the global routes left setup
at -0.393 ns (c4: -0.560 ns), the legalization after it moved 2 cells
across a macro (both put back; c4: 37, 8 put back), and the incremental
global route stopped on GRT-0232 with 10 tracks of overflow in 10 cells,
6 in channel 0's east part and 4 in its west mouth (c4: 122 in 90).
Its settings are not in the flow. What is left to try, in the order of
its reach:

* the room rule at about 0.62 (trial H) together with one of the
  changes below, judged at the incremental global route;

* room at the mouths from placement on: a partial placement blockage on
  channel 0's and channel 1's west 160 um, so that the lanes' deskew
  logic and repair cells stand further east and the tree stage's hold
  buffers and leaves find rows (this changes the placement of both
  revisions);
* fewer cells at the mouth at the tree stage: taps outside it, and the
  channel-bus capture registers' leaves driven from one tap east of it;
* a layer reserve for the mouths set on the global-routing grid (the
  region adjustment tried in section 6 failed as called).
