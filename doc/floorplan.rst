.. ==========================================================================
.. floorplan.rst : Megrim-DBF floorplan and its derivation
.. ==========================================================================

==========================
Megrim-DBF floorplan
==========================

1 Outline
=========

The block is a rectangle of 2944.32 x 1852.20 um (1.59:1), long side
east-west. The core is inset by 15.36 um in x and 15.12 um in y, which
puts it on the site grid (0.48 x 3.78 um) and leaves room for the pins
to reach their first cells. The chip's monitor takes the north-east
corner as a keep-out of 738.24 x 729.54 um, 9.9% of the outline.

The outline is set from the frozen RTL (doc/spec.rst, section 11) so that
the placed standard-cell area before clock tree synthesis, with scan
flip-flops and placement repair, fills 50% of the core less the macros
and the keep-out. The derivation is given in the table below. The repair
area was measured in run p9, in the earlier outline of 2916.48 x 1833.30
um, where the same netlist filled 51.3%. Run p10 places it in this
outline.

==========================================  ============  ==================================
Item                                        Value         Source
==========================================  ============  ==================================
Cells of the synthesis                      92,427        macros and tie cells included
Standard-cell area of the synthesis         1.535 mm2     run p9
Scan flip-flops                             14,365        every register
Scan area                                   0.208 mm2     14,365 x (63.50 - 48.99) um2
Placement repair                            0.123 mm2     run p10
Placed cell area                            1.866 mm2     measured, run p10
Macro area                                  1.061 mm2     8 x 57,521 + 4 x 150,103 um2
Keep-out inside the core                    0.516 mm2     722.88 x 714.42 um
Core area drawn                             5.308 mm2     2913.60 x 1821.96 um
Free area                                   3.731 mm2     core less macros and keep-out
Utilization                                 50.0%         1.866 / 3.731, run p10
==========================================  ============  ==================================

The first synthesis, with the flow's own recipe, gave 1.736 mm2 and
127,043 cells, and a first outline of 2995.20 x 1871.10 um was drawn from
it (run s1). The outline of 2830.08 x 1780.38 um that followed the Booth
synthesis left out the repair buffers and measured 53.6% (run p4).
Utilization is held between 47% and 53% by the floorplan check
(section 9). The final revision adds about 8% of logic and is to land
near 54% in the same outline.

The row under the keep-out's lower edge carries a placement blockage,
because the grid cuts the followpin rails on that edge (run p4).

2 Macros
========

The macros are placed by script from their masters and instance paths:
the first number in a delay line's path is its lane, and in a trajectory
memory's path its band. Every macro is in orientation R0 or MX, since all
its signal pins lie on Metal2 to Metal3 along one edge (the bottom edge in
R0), and it is fixed on the site and row grid. The placement is given in
the table below, with x and y the lower-left corner.

=====  ======  =============  ===========  ===========  =========================
Macro  Lane    Orientation    x (um)       y (um)       Pins face
=====  ======  =============  ===========  ===========  =========================
T0     band 0  MX             15.36        15.12        north, into the south gap
T1     band 1  MX             899.52       15.12        north
T2     band 2  R0             15.36        1644.30      south, into the north gap
T3     band 3  R0             1371.36      1644.30      south
D0     0       MX             15.36        555.66       channel 0
D1     1       R0             15.36        782.46       channel 0
D2     2       MX             474.72       555.66       channel 0
D3     3       R0             474.72       782.46       channel 0
D4     4       MX             15.36        929.88       channel 1
D5     5       R0             15.36        1156.68      channel 1
D6     6       MX             474.72       929.88       channel 1
D7     7       R0             474.72       1156.68      channel 1
=====  ======  =============  ===========  ===========  =========================

The delay lines form two columns of two face-to-face pairs. Each pair
shares a pin channel of 89.83 um with the pair beside it, so channel 0
holds the pins of lanes 0 to 3 and channel 1 those of lanes 4 to 7. A
channel carries 64 channel-bus pins at its west mouth (55 um at two
Metal3 tracks), the deskew logic of four lanes (about 15,000 um2 in
76,000 um2) and the hold buffers of 64 address pins. The array is centred
between the trajectory rows, which leaves west gaps of 349.20 um below it
and 350.65 um above it.

The columns stand 39.41 um apart. The macros block Metal2 to Metal4, so
every net that crosses the array on those layers goes through this gap
or round the east end of the columns. In runs p9 and p10 the gap was
9.65 um: the 282 nets that cross the array (141 between channel 0 and
the strip under D0 and D2, 49 from south to north, 92 between channel 1
and the north strip) met at the east mouth of channel 0, where global
routing overflowed in every trial and the incremental global route after
the repair stopped on congestion (p10). Run p11 is the first with the
wider gap; it costs the lane fences 29.76 um of width.

T0 and T1 leave a gap of 99.68 um on the south edge for the test pins.
T3 ends 50.24 um west of the keep-out. The trajectory pins face the lane
band, and a strip of 20 um in front of them is kept free of lane fences
for the capture registers and hold buffers.

3 Channels and blockages
========================

Every channel narrower than 40 um between two macros, or between a macro
and the core edge, gets a soft placement blockage. These are the 39.41 um
gap between the delay-line columns, the 10.45 um gap between the
delay-line rows and the 1.44 um strip above T2 and T3. Row pieces
shorter than 20 um are removed, because no strap reaches their rails.

The keep-out carries a hard placement blockage and a routing obstruction
on every routing and cut layer. Its rows are removed, so no followpin
rail is drawn there. The rail on its lower edge would lie half inside it
and is cut with the grid, so the row below the keep-out gets a hard
blockage over the keep-out's width and holds no cell.

4 Lane regions
==============

Each pair of lanes is held in an exclusive placement region (a fence)
level with its delay-line channel, so that the lane outputs converge on
the adder tree at the east end of the band. The deskew logic of every
lane stays in its channel, outside the fences. The fences are given in
the table below (x0 y0 x1 y1, um).

==========  =====================================================  ==========
Fence       Boxes                                                  Area (um2)
==========  =====================================================  ==========
lanes_0_1   15.36 226.46 2808.96 477.84                            702,262
lanes_2_3   904.67 487.84 2808.96 856.62                           702,262
lanes_4_5   904.67 866.62 2808.96 1112.66,                         702,262
            904.67 1112.66 2196.08 1293.65
lanes_6_7   15.36 1303.65 2196.08 1624.30                          699,248
==========  =====================================================  ==========

The bottom fence runs under the delay-line array and the top fence over
it. The edges between the lower three are set so that they have equal
areas. A column of 120 um at the east end, the strip east of T1 and the
north gap between T2 and T3 are left to the adder tree, the synthesis
bank, the APB registers and the trajectory broadcast. The fences are
10 um apart, which leaves passages for cells of no lane.

The global placer spreads a fence over its bounding box, so every fence
is one rectangle, or two whose bounding box is closed by the keep-out.
It also charges every placement blockage to each fence as fixed area,
so during global placement the keep-out blockage is cut down to the part
inside that bounding box and restored afterwards. Once global placement
has placed the lanes, the groups are dissolved and the regions are kept
as suggestions. Repair and clock buffers join no group, and detailed
placement could otherwise find no site for them inside a full fence.

A fence must stay at or below 60% density before clock tree synthesis,
counting every cell whose centre lies in it. In run p10 the four fences
held 50.5% to 51.9%, and in run p11, with the narrower fences, 51.2% to
51.8%.

5 Pins
======

Pins are placed in the written order of flow/pin_order.tcl, evenly over
the stretch of edge that their group faces, at least two tracks apart.
Pins on the west and east edges are on Metal3 and those on the south edge
on Metal2. The groups are given in the table below.

=================  =====  ===================================  =====  ==========
Group              Edge   Stretch                              Pins   Layer
=================  =====  ===================================  =====  ==========
clk, rst_n         west   between T0 and D0                    2      Metal3
ch_data, ch_valid  west   channel 0: lanes 0 to 3,             66     Metal3
win_strobe                ch_valid and win_strobe
ch_data            west   channel 1: lanes 4 to 7              64     Metal3
test               south  between T0 and T1                    20     Metal2
APB                south  east of T1                           94     Metal2
beam               east   below the keep-out                   33     Metal3
=================  =====  ===================================  =====  ==========

Within a channel the pins of the lanes below the channel come first (south
to north), then those of the lanes above it, so every bus enters level
with its delay line.

6 Power grid
============

The grid has Metal1 followpin rails and TopMetal1 straps, which are also
the block's supply pins. The chip joins them from its TopMetal2 straps,
and the block draws nothing on TopMetal2. The SRAM supplies (VDD!,
VDDARRAY! and VSS!) come up on Metal4 columns and are crossed by Metal5
straps, which join the TopMetal1 straps above them. The grid stops at the
keep-out. The layers are given in the table below.

=========  ===========  ==========  ==========  ==================================
Layer      Direction    Width (um)  Pitch (um)  Use
=========  ===========  ==========  ==========  ==================================
Metal1     horizontal   0.44        3.78        followpin rails, via stacks to
                                                TopMetal1
Metal5     horizontal   2.2         25.2        over the SRAMs only, across their
                                                Metal4 supply columns
TopMetal1  vertical     2.2         75.6        block supply pins, VDD and VSS
=========  ===========  ==========  ==========  ==================================

The core has no Metal5 straps. The Metal1 rails reach a TopMetal1 strap
every 37.8 um, and Metal5 is left to the east-west buses that cross the
delay-line array.

7 Routing
=========

Signals route on Metal2 to Metal5. The tracks of Metal1 to Metal5 follow
the cell pin grid, 0.48 um in x and 0.42 um in y, and global routing
reserves 30% of every layer.

8 Scan
======

Every register is replaced by a scan flip-flop (sg13g2_sdfrbpq_1, or
sg13g2_sdfrbp_1 where the inverted output is used) after the floorplan
and before the power grid, with its scan enable on scan_en. After global
placement the flip-flops of clk are cut into eight chains of equal length
(scan_in[7:0] to scan_out[7:0]) and those of pclk form chain 8. Each
domain is walked in serpentine bands of 40 um, so a chain links
neighbours. The tie-low drivers of scan_out in the RTL are removed, and
each chain input gets a buffer at its pin. No chain ends on the first
stage of a synchronizer.

9 Checks
========

The floorplan check (scripts/check_floorplan.tcl) reads the placed
database and the revision's flow settings (flow/config.mk, or
flow/flight/config.mk, which includes it) and fails on:

* utilization outside the revision's band (47% to 53% for the base, 50%
  to 57% for the flight revision);
* any cell, row, wire, pin or grid shape in the keep-out;
* a pin off the edge stretch of its group, or a port missing from the
  pin order;
* a macro in another orientation than R0 or MX, not fixed, or outside
  the core, or, for a revision built in another's floorplan, a macro that
  is not where that revision's database has it (CHECK_REFERENCE);
* a fence above 60% density, counting every cell whose centre lies in it;
* signal routing set to other layers than Metal2 to Metal5, a signal wire
  above Metal5, or grid on TopMetal2;
* a scan chain that breaks, crosses a clock domain, ends on a
  synchronizer's first stage, or leaves a scan flip-flop out.

The flow check (flow/check_flow.tcl) reads the same database with the
functional constraints and fails on an SDC object that matches nothing,
an unconstrained endpoint, an illegal cell placement, a macro that is not
fixed, off the site and row grid, outside the core or over another macro,
and an unconnected supply pin.

10 Flight revision
==================

The flight revision is laid out in full from its own netlist, in the
base's outline, with the same macros, pins, keep-out, grid and lane
fences (flow/flight/config.mk). The monitor keeps its hierarchy through
synthesis (``u_powermon``), so its cells can be found and measured.

The monitor squares and accumulates each channel's raw sample at the
input register, so its cells belong by the channel bus on the west edge.
Channels 0 to 3 enter between the first and second rows of delay-line
SRAMs (y = 710 to 765 um) and channels 4 to 7 between the third and
fourth (y = 1,100 to 1,152 um). Both channels hold the SRAM pin strips
of the rows on either side, the deskew logic and the input registers.

The first plan gave the monitor two fences cut from the west ends of the
outer lane fences, sized from a trial synthesis (5,304 cells, 86,907 um2
before scan) and the fence densities of run p13's placement (0.524 and
0.525), so that every fence stayed under 60%:

==========================================  ============  ============
Item                                        South         North
==========================================  ============  ============
Lane fence                                  lanes 0, 1    lanes 6, 7
Fence area in the base (um2)                702,000       699,000
Monitor cell area, estimate (um2)           59,000        48,000
Region area (um2)                           100,000       80,000
Fence area left (um2)                       618,000       616,000
Fence density expected                      0.595         0.596
==========================================  ============  ============

Global placement diverged on it (GPL-0305, build/flow/flight, first
attempt). The placer charges the whole block's placement blockages, the
keep-out part inside the lanes 4 and 5 fence and the channel blockages,
145,306 um2, to every fence as fixed area. The lane fences absorb that,
but the monitor's regions then read -158% and -65% utilization. A fence
large enough to carry the charge would take the lane fences over 60%.

Placed without a fence by its connections (run f1), the monitor filled
the two channels and the gap below the array, and the flight's first
global route stopped there on 5,041 overflows (run f1, section 5).

Each channel's part of the monitor therefore joins the fence of its lane
(flow/flight/floorplan.tcl), which carries the placer's charge already.
Synthesis names only the monitor's registers by channel
(``u_powermon/g_lane[c]``); each other cell of the monitor takes the
channel of the named or joined cells that it shares a net of at most 8
sinks with, when they are all of one channel. Shared control nets have
more sinks and carry no channel, and a cell that touches two channels
(the read multiplexer above its first level) joins no fence. On the
flight's netlist of run f1 this put 589 to 600 cells (10,825 to 10,935
um2 after scan replacement) of each channel in its lane's fence and left
635 cells (12,608 um2) free, after 8 rounds (build/exp/flfp on
2_2_floorplan_macro.odb). Each pair fence gains about 21,800 um2, 3.1% of
its area, so its density is expected near 0.55, under 60%. The lanes 0,
1 and 6, 7 fences reach the west edge, so their monitors lie by the
channel mouths; those of lanes 2 to 5 lie at their fences' west ends,
east of the array, and their samples cross it in the channels.

11 Clock tree
=============

The targets of the clock trees are those of doc/spec.rst, section 2: the
arrivals of each clock spread over at most 0.30 ns and arrive by 4.0 ns
at the slow corner. The tree builder alone missed the spread of ``clk``
on every layout up to run c2 (0.771 ns on the base, 0.870 ns on the
flight), since each of its branches spans the die: a gated lane reaches
from the channel bus on the west edge to the adder tree, the adder
tree's gate clocks registers on all four sides, and the ungated branch
holds the trajectory capture registers of the top and bottom rows and
the APB side (runs t1 and t3). The tree of ``clk`` is therefore built in
two parts (run t4):

* a trunk of the project's own (flow/clock_trunk.tcl). Each branch, the
  registers behind one clock gate or those on the port's own net, is cut
  by halves across its longer side into clusters of at most 64 sinks and
  300 um, and each cluster gets a tap, a ``sg13g2_buf_16`` at its centre.
  A tree of ``buf_16``, each driving at most four, joins a branch's taps,
  and the same kind of tree joins the clock port to the nine clock gates
  and to the ungated branch. Each gate stands at the centre of its
  branch's taps. A wire of the trunk longer than 600 um gets repeaters,
  and no trunk buffer stands on a macro (with 10 um around it) or on a
  placement blockage.
* a tree under each tap, built by the tree builder with clusters of 8
  sinks within 50 um and buffers every 200 um (the kit's fanout limit of
  8 binds the tree too). The tree builder builds only the taps' nets and
  ``pclk``, whose 96 registers lie along the APB pins.

The SRAM clock pins are taken off the clock nets before either part and
each is hung on the leaf that clocks its own capture registers
(flow/pre_cts.tcl, flow/post_cts.tcl). flow/trunk_balance.tcl then
delays early parts of the trunk by whole ``buf_16`` stages of 0.12 ns,
from the top down, until every tap's median arrival lies within one
stage of the latest tap's. The spread under one tap is small (at most
0.063 ns on the base's placement), so the spread of the clock is about
one stage and that of a tap. The trunk and its balance add about 1,300
``buf_16`` to the tree. Port budgets count from the tree's mean arrival
(doc/interface.rst, section 2), and the port registers lie within
0.08 ns of it.

A trunk cell is pushed out of every keep-out box it stands in, so none is
left in the 10.45 um gaps between stacked delay-line SRAMs, where the
10 um margins of both SRAMs overlap. A trunk cell or balance buffer whose
40 um bin would hold more than 0.80 of its row area in cells goes to the
nearest bin with room within 120 um that is not behind a macro
(flow/clock_room.tcl, run t5).

The trunk does not yet route on the base. At the west mouth of delay-line
channel 0 the tree stage fills the rows to 0.93 to 1.0 of their area
(hold buffers on the channel-bus inputs, the tree builder's leaves for
the capture registers, and taps), and in run c4 the incremental global
route after the repair on the global routes stopped there with 122
tracks of overflow (GRT-0232; runs/t5_channel_room.rst, section 5). The
last signed-off layouts of both revisions (release 1.1, runs c2 and f5)
have the tree builder's tree alone.
