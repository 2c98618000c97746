.. ==========================================================================
.. f3_window_control.rst : the flight's window control and channel room
.. ==========================================================================

==================================================
f3 The flight's window control and channel room
==================================================

1 Run
=====

Run f2 ended SIGNOFF FAIL with setup, recovery, slew, load, one antenna
net and one clock leaf net open (runs/f2_monitor_fences.rst, section 9).
Its section 8 named the changes that need a new flight layout. Run f3
makes two of them before synthesis and placement:

* the monitor's window control no longer reaches the eight lanes in the
  cycle in which a strobe is judged (section 2);
* global placement leaves room in the two channels of the delay-line
  array for the cells that the repairs add there (section 3).

The flight was built again from synthesis at commit bc7e372 (``make route
REVISION=flight NUM_CORES=8``, work folder build/flow/flight), beside the
base's ECO stage on p13's routes. The base's stage hashes are unchanged by
the commit (the new hook is the flight's own).

2 Window control
================

2.1 The paths of run f2
-----------------------

Sign-off's functional view at the slow corner (build/signoff/
megrim_dbf_flight/timing/func/slow_1p08V_125C, run f2) had 86 failing
setup endpoints. Grouped by start and end point:

=============================================================  ==========  =========
Start point to end point                                       Endpoints   Worst (ns)
=============================================================  ==========  =========
``ch_data_q[*]`` to ``u_powermon/g_lane[*].product[*]``        7           -0.968
``win_strobe_q`` to ``u_powermon/g_lane[*].product[*]``        72          -0.715
``u_powermon/add_stage[*]`` to ``g_lane[*].product[*]``        1           -0.176
``u_synthesis/step[*]`` to ``u_synthesis/operand[*]``          1           -0.163
``win_strobe_q`` to ``u_powermon/active``                      1           -0.162
``win_strobe_q`` to ``u_powermon/slots_left[*]``               2           -0.133
``u_regs.core_address_full[*]`` to ``u_powermon/read_data``    1           -0.043
``win_strobe_q`` to ``u_powermon/last_stage[*]``               1           -0.034
=============================================================  ==========  =========

The path from ``win_strobe_q`` to ``g_lane[0].product[2]`` took 1.17 ns
at the flip-flop (0.42 pF), 1.02 ns in the AND of the arming term behind
its 1.34 ns slew, 1.65 ns in the take, the offset multiplexer and the
16-bit zero test (``or3``, ``nor4``, ``nand4``), and then 3.65 ns through
ten buffers with routes of 0.1 to 0.49 pF to the product registers of the
eight lanes, whose load enable was the added-slot signal. The worst path,
from ``ch_data_q[27]``, is electrical: the drive-1 input register drove
0.50 pF at 3.15 ns of slew into the squarer.

2.2 Change
----------

In ``dbf_powermon`` (eco/flight_rtl.patch):

* The Q hold register and the product register of each lane load in
  every cycle. The adder reads the product only in the two cycles after
  an added slot (``add_stage[1]``, ``add_stage[2]``), and the squarer
  reads the hold register only in the first of them. A nonzero
  ``add_stage`` in cycle u needs the monitor armed in cycle u-1, and in
  that cycle the old enable (``slot_add || add_stage[1]`` for the
  product, ``slot_add`` for the hold) was true, so each read sees the
  value that the old enable gave. No other logic reads the two registers.
* The zero tests of the offset, the length and the slot count are made on
  the registers, and the strobe's take selects among them: ``(take ?
  offset : slots_left) == 0`` becomes ``take ? (offset == 0) :
  (slots_left == 0)``, and the same for the window's count. This is the
  same function.

The window control now reaches the lanes only through its registered
tags (``add_stage``, ``first_stage``, ``load``), each with a whole cycle.
The behaviour at the ports is unchanged, so doc/interface.rst, the model
and the cases are unchanged; doc/spec.rst, section 12.3, says how the
registers load.

2.3 Bench
---------

The flight's bench ran on the changed sources (``make flight-bench``,
build/ci/flight_bench):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 458 s
   figures: bench_cycles_per_beam_sample=4 ... bench_pipeline_latency_cycles=33

No proof of the equivalence of the old and new monitor was run; the
argument of section 2.2 and the bench stand for it. The mutants of the
flight run in its whole sign-off run.

3 Channel room
==============

3.1 What filled the channels
----------------------------

The two channels between the delay-line rows (y = 692.63 to 782.46 um
and 1,066.85 to 1,156.68 um, x = 15.36 to 894.67 um, about 153,000 um2 of
rows) face the SRAM pins. The cell area in them, by module, read from
run f2's databases (runs/f3_channel_cells.tcl, cells whose centre lies
in the channels' rows):

=====================================  ============  ============  ============
Cells in the channels (um2)            f2 global     f2 placed     f2 final
                                       placement
=====================================  ============  ============  ============
Deskew logic, 8 lanes                  40,661        41,190        47,330
Adder tree (``u_sum``)                 12,089        12,075        12,075
Synthesis bank (``u_synthesis``)       8,170         9,453         9,631
SRAM pin diodes (``sram_antenna_``)    -             -             8,165
Hold cells                             -             -             6,124
Repair and port buffers, other         17,097        24,313        35,110
Total                                  78,017        87,031        118,435
=====================================  ============  ============  ============

In 40 um bins (runs/f3_density_bins.tcl) the final channels read 0.95 to 1.05 of their row area
along the SRAM pin edges and 0.85 to 1.0 at the west mouths.

3.2 Trials
----------

The global placer takes a partial blockage (``create_blockage
-max_density``) as fixed area of (100 - d)% of the box, and charges it to
each lane fence as it does the other blockages (the fences' reported
utilization rose from 69% to 75% at d = 75). Its density target then
applies to what the blockage leaves, so the channels come out near 0.55
times d. Global placement alone was run on f2's netlist and floorplan
with the blockage over both channels (build/exp/mouth, four and three
threads), and then in run f3 on its own netlist:

=========================  ========  ========  ========  ========  ========
Cells in the channels      none      d = 35    d = 42    d = 50    d = 75
after global placement     (f2)                                    (f3)
=========================  ========  ========  ========  ========  ========
Deskew logic (um2)         40,661    26,398    27,963    33,304    40,178
Adder tree and synthesis   20,259    0         0         0         7,881
bank (um2)
Total (um2)                78,017    36,457    42,185    47,851    63,754
=========================  ========  ========  ========  ========  ========

At d = 50 and below the placer pushed deskew logic of lanes 0, 2, 6
and 7 out of the channels, away from its SRAM pins. At d = 75 all of it
stays, and the adder tree and the synthesis bank keep 7,900 um2 of the
20,300 that they took in f2. The channels then read 0.30 to 0.65 in 40 um
bins. The blockages are removed after global placement
(flow/flight/global_place.tcl), so that the repair, tree, hold and ECO
cells can use the room.

4 Input registers outside their channel
=======================================

In run f2 the input register ``ch_data_q[22]`` (lane 1) sat at y = 544 um,
below the delay-line SRAM of lane 0, while its pin, its deskew logic and
the other input registers of lanes 0 to 3 lie in the first channel
(y = 692.63 to 782.46 um); in the flight it also feeds its channel of the
monitor in the lanes 0 and 1 fence further south. Three of f2's sign-off
misses meet at it:

* the clock tree put it on the leaf net ``clknet_leaf_42_clk_regs`` with
  sinks in the channel, whose route went round the SRAM: 782 ps of clock
  slew at the typical corner, 0.824 ns from the clock's mean arrival, and
  an antenna ratio of 363.1 on Metal3;
* the reset's fanout buffer ``fanout10133`` (drive 1), placed in the
  channel, drove it with seven sinks in the channel on 569 fF, 3.58 ns of
  slew, and the deskew sample of lane 1 behind it missed recovery by
  0.675 ns.

Of the 128 input registers, f2's final database had 127 in the channels
and this one outside; p13's base had all 128 in them. Run f3's global
placement left one again, ``ch_data_q[0]`` at y = 548.7 um. The flight's
post-placement hook now moves any input register outside its channel to
the channel's nearest row, at the same x, before the base's hook
stitches the scan chains by location (flow/flight/global_place.tcl,
commit fb89675). The run was restarted from its floorplan with it:

.. code-block:: text

   Input register ch_data_q\[0\]$_DFF_PN0_ moved from y = 548.7 to 696.4 um
   Input registers moved into their channels: 1
   Channel blockages removed: 2

5 Placement, tree and global route
==================================

Run f3 (commit fb89675) placed, built the tree and routed globally in
its own stages on eight threads: placement repair 25 min, detailed
placement 6 min, tree 17 min, global route with its repair 69 min. The
floorplan check on the placed database (``make check-floorplan
REVISION=flight``) passed:

.. code-block:: text

   utilization 0.535 (cells 1998106 um2, free 3731449 um2, band 0.50 to 0.57)
   macros: 12 placed as in 6_final.odb
   region lanes_0_1 density 0.551
   region lanes_2_3 density 0.555
   region lanes_4_5 density 0.548
   region lanes_6_7 density 0.556
   check_floorplan: pass

The monitor's channel cells joined their lane fences as in f2 (545 to
684 cells a channel, 517 cells and 9,812 um2 of shared logic outside the
fences), about 40 cells a channel fewer than in f2, since the hold and
product registers have no load multiplexer.

=====================================  ==================  ==================
Figure                                 f2                  f3
=====================================  ==================  ==================
Utilization (doc/floorplan.rst)        53.7%               53.5%
Highest lane fence density             0.559               0.556
Setup after the tree, sign-off's       -0.573 (5)          -0.800 (15),
view, ns (failing endpoints)                               TNS -5.84
Hold after the tree (ns)               +0.037              +0.026
Global route overflow                  0                   0
Wire length, global route (m)          9.351               9.184
Metal2 / Metal3 usage                  39.1% / 43.9%       39.3% / 43.5%
Setup after the repair on the          -0.558              -0.781 (36),
global routes, flow's view (ns)                            TNS -12.1
Cells in the channels after the        -                   98,045 um2
global route (section 3)
=====================================  ==================  ==================

The tree stage's figure is scripts/stage_timing.tcl on 4_cts.odb; the
global route's is the flow's own repair report (5_1_grt.log), which
inserted 792 buffers, resized 1,103 cells, set 649 diodes (0 antenna nets
left) and buffered 379 hold endpoints. On 5_1_grt.odb sign-off's view
with the global routes' parasitics read -1.434 ns on 77 endpoints (TNS
-21.94 ns), hold -0.024 ns on 5.

The worst paths after the tree and after the global route are in lanes 0
and 1's weight (``weight.second_product`` to ``weight.re_pending`` and
``weight.out_im``), in the lanes 0 and 1 fence that also holds the
monitor's channels 0 and 1; no path of the monitor is among the failing
ones. On the global routes the worst of them runs through 38 rebuffer
cells in a row, each driving only the next, that the repair on the global
routes added (the tree stage's database has none of them). The chains in
5_1_grt.odb (runs/f3_rebuffer_chains.tcl) are:

=========================  ==============================================
Cells in the chain         Chains
=========================  ==============================================
1                          584
2 to 9                     37
14 to 46                   14 (14, 14, 14, 16, 20, 21, 22, 23, 25, 29,
                           35, 37, 46 and one more of 14)
=========================  ==============================================

A trial on 5_1_grt.odb in memory, with placement parasitics (-0.779 ns,
TNS -4.28 ns before), ran the repair that the ECO stage allows plus
buffer removal (sizing, pin swaps, buffer removal, no new buffers):

=============================================  ==========  ==========
Trial                                          WNS (ns)    TNS (ns)
=============================================  ==========  ==========
Repair alone                                   -0.162      -0.31
Chains of 4 or more removed (363 cells)        -0.687      -10.72
The same, then the repair                      -0.412      -2.13
=============================================  ==========  ==========

Removing the chains as a whole makes timing worse; the repair alone,
which took 14 buffers out, sized 6 cells and swapped 42 pins, came to
-0.162 ns. The ECO stage repairs with sizing and pin swaps but without
buffer removal (flow/eco.tcl). The route stage runs detailed routing
right after the global route, and it was left to run on this one: the
base's global routes in p13 read -0.490 ns and its ECO stage came to
+0.156 ns, while f2's routed database read -3.1 ns before its ECO, with
the channels full (section 3). Whether the ECO stage also needs buffer
removal is decided on f3's routed database.

A first attempt of the trial passed remove_buffers a list of cell objects
as one argument; it matched no name and removed every buffer of the
design, the clock tree too (-273 ns), in the scratch copy. The script
now matches each name to one cell and passes the names one by one.

The channels' mouths (x up to 80 um) stayed full on the global routes,
0.84 to 1.08 of their row area in 40 um bins, while the channels as a
whole averaged 0.71. At the mouths the hold cells grew from none after
placement to 2,433 um2 after the tree and 4,115 um2 after the global
route. Of the hold cells there, 224 lead to a port's input buffer that
drives an input register (runs/f3_mouth_hold_cells.tcl, e.g. port, two
hold cells, ``input2052``, ``ch_data_q[9]``), and 10 to deskew logic;
the
ports' input delays count from the mean arrival of the tree with a
minimum of 0 (constraints/megrim_dbf_common.sdc), and in the base's e14
sign-off run the input registers' clock arrived up to 0.33 ns after that
mean at the slow corner (``ch_valid_q``, port skew check), so each input
bit takes delay for hold. The arrival at each of f3's input registers
was not read. The partial blockage does not reach this cause; it is the next item
for the flight's layout.

6 Detailed route
================

Detailed routing of f3 ended in 1 h 59 min on eight threads, against
3 h 36 min for f2 on the same machine, with no violation after eleven
iterations (5_2_route.log):

.. code-block:: text

   violations by iteration: 58918, 29055, 26280, 552, 68, 3, 1, 1, 1, 1, 0
   Total wire length = 7051388 um  (Metal2 2360192, Metal3 3505533, Metal4 609433, Metal5 576229)
   [INFO ANT-0002] Found 126 net violations.

The layout picture of the routed database is runs/f3_layout.png (lanes in
blue, green, gold and purple, the monitor in cyan, adder tree and
synthesis bank in red, macros in slate, the keep-out in pink).

f2's route stage left 143 antenna nets; the ECO stage takes them down
with diodes on the detailed routes. The route stage's stamp
(route.d19e8b880462425c) was written, and the flight's ECO stage was
started on these routes (``make eco REVISION=flight NUM_CORES=8``).

7 ECO stage, first round
========================

The ECO stage's first round on f3's routes read, in its own view (slow
corner for setup, fast for hold; slew counts the flow's 1.0 ns target,
5_4_eco.log), against f2's first round on its routes
(runs/f2_monitor_fences.rst, section 8):

=================================  ==================  ==================
ECO's view                         f2                  f3
=================================  ==================  ==================
Routed: setup WNS, TNS (ns)        -3.105, -161.98     -0.637, -5.62
Routed: hold WNS (ns)              -0.182              -0.136
Routed: slew, load pins            971, 11             510, 0
Round 1 after the repair: setup    -3.192, -64.96      -0.582, -5.47
WNS, TNS (ns)                      (bounded moves)
Round 1 after the repair: hold     -0.033              -0.075
WNS (ns)
=================================  ==================  ==================

The round sized 57 cells, of which the bound sent 27 back (lane 0's
logic among them, 13.8 to 21.9 um away), added 26 clock buffers for 34
register clock pins over 150 ps and 35 hold cells. The routed database
starts 2.5 ns better than f2's and with no load pin over its limit, but
sizing and pin swaps alone moved setup by 0.055 ns: the remaining misses
are the lanes 0 and 1 weight paths of section 5, as the trial there
suggested.

8 State at this record
======================

The flight's ECO stage was in its second round when this record was
written. The
final stage, the own checks and the whole sign-off run of the flight are
still to run, and signoff/pending still carries f2's figures for the
flight.

What the flight's ECO stage is to settle on f3's routes:

* whether sizing and pin swaps close the lanes 0 and 1 weight paths, or
  the stage also needs buffer removal (section 5);
* a bound on the moves of new cells, and no second diode on a net that
  carries one (f2, section 8);
* the ECO stage's files are shared with the base, whose e14 database is
  signed off under their present hash: a change to them reruns the base's
  ECO, final and sign-off stages (about 2.5 hours on eight threads) to
  keep the base's database that of the commit.

9 The ECO stage's three rounds, and a fourth for the rebuffer chains
====================================================================

The flight's ECO stage (``make eco REVISION=flight NUM_CORES=8``, stage
hash c662c0cd9c017b6b) ended after its three rounds. Its own figures, from
the flow's view on each round's extraction (log lines ``eco round N``):

============================  ==============  ==============  ==============
Round                         1               2               3
============================  ==============  ==============  ==============
setup WNS / TNS, routed (ns)  -0.637 / -5.62  -0.582 / -5.47  -0.688 / -4.72
hold WNS, routed (ns)         -0.136          -0.075          +0.014
setup WNS / TNS, after (ns)   -0.582 / -5.47  -0.688 / -4.72  -0.625 / -6.75
hold WNS, after (ns)          -0.075          +0.014          +0.021
slew / load pins, after       517 / 0         520 / 0         1 / 0
clock pins over 150 ps        2               1               4
============================  ==============  ==============  ==============

(Slew counts before the third round are against the flow's 1.0 ns target;
the third reads the kit's limits alone.) Sizing and pin swaps did not
converge on setup: the second round lost 0.106 ns and the third gained
0.063 ns back.

The failing paths on the third round's database (slow corner, its
extraction, the flow's SDC; 29 endpoints, all in lanes 0 and 1's weight
units) were read path by path. Seven runs of rebuffer cells, each cell
driving only the next, lie on them:

===========  ============  =========  ==================================
Cells        Delay (ns)    Span (um)  Endpoint (slack, ns)
===========  ============  =========  ==================================
37           4.484         16         lane 1 re_pending[3] (-0.625)
46           5.327         40         lane 0 second_product[5] (-0.603)
4 and 21     0.539, 2.404  15, 14     lane 0 second_product[15] (-0.517)
4            0.521         12         lane 1 out_im[2] (-0.167)
3            0.326         9          lane 1 re_pending[12] (-0.126)
9            0.976         9          lane 0 second_product[18] (-0.070)
===========  ============  =========  ==================================

They are buffers strung in place, not repeaters on a long wire: 37 cells
within 16 um give 4.5 ns. A trial in memory on the third round's database
(its extraction; the merged nets are read without wire, which over 9 to
40 um is small) removed the 123 cells with remove_buffers, each name as
an argument of its own:

=======================  ===========  ===========
Slow corner, flow view   Round 3      Runs removed
=======================  ===========  ===========
setup WNS (ns)           -0.625       -0.459
setup TNS (ns)           -6.75        -2.62
hold WNS (ns)            +0.074       +0.074
=======================  ===========  ===========

(The hold figure is the trial script's, which reads one corner; the
stage's +0.021 is over both.) A second pass found no run of three or more
on a path under 0.05 ns. What remains is lane 1's final adder into
re_pending and out_im: an o21ai_1 drives 40 to 59 fF towards a buf_8
repeater on a 0.23 to 0.27 pF wire (0.55 to 0.75 ns for the o21ai_1
alone), which sizing cannot mend (the kit has no larger o21ai) and which
the shared rounds do not buffer, since a new net would be read without
wire there (runs/e12_eco_sizing.rst).

The change is flight-only, so the base's stage hashes stay as they are:
flow/flight/eco_chains.tcl is a fourth round on the third round's
database. It removes every run of three or more rebuffer cells on a setup
path under 0.05 ns, routes the merged nets again, and extracts. The
shared flow/eco.tcl then runs a fifth round (ECO_ROUND = 5) on the new
routes, and the flight's final stage takes its database (Makefile, stage
'chains'). The fourth and fifth rounds were started at the commit that
adds them; their figures, the final stage and the flight's sign-off are
not in this record.

Known weakness of the script, found by reading it: it also destroys the
wires of the nets on runs shorter than three cells that it passes over,
so those nets are routed again unchanged.

The trial's scripts were scratch files and are not committed; the
stage's script is the committed form of the same steps.

The fourth round's first two starts stopped at the incremental global
route with GRT-0703 (no routing segment at a pin position) after finding
the 7 runs and 123 cells. flow/eco.tcl checks and repairs antennas before
that step; with the same check, diode repair and parasitics read back
first, the third start went past it (its log: no antenna violation, no
GRT error at the time of this commit). Its routing, the fifth round, the
final stage and the flight's sign-off had not ended when this record was
committed.

The work folder of this run was lost with its machine before the fourth
round ended, so the fourth and fifth rounds' figures were never read.
Run f4 (runs/f4_grt_repair.rst) builds the flight again from synthesis
with a repair on the global routes in place of the fourth round.
