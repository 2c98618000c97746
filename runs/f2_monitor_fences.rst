.. ==========================================================================
.. f2_monitor_fences.rst : the flight's monitor in the lane fences
.. ==========================================================================

==========================================
f2 The flight's monitor in the lane fences
==========================================

1 Run
=====

Run f1 placed the flight's power monitor by its connections, and the
placer filled the delay-line array's channels with it: global routing
stopped there on 5,041 overflows (runs/f1_flight_layout.rst, section 5).
Run f2 gives each channel's part of the monitor to the fence of its lane
(flow/flight/floorplan.tcl, doc/floorplan.rst, section 10). The fences
carry the global placer's blockage charge already, so no new region is
needed. The flight was built again from synthesis (``make final
REVISION=flight``, eight threads, work folder build/flow/flight), with
the base's settings of run p13 and the ECO stage of commit 4b6aed9.

2 Floorplan and placement
=========================

Synthesis names only the monitor's registers by channel. The floorplan
hook gave each other cell the channel of its neighbours on nets of at
most 8 sinks, in 8 rounds:

.. code-block:: text

   Monitor channel 0: 596 cells, 10825 um2 in its lane fence
   ...
   Monitor channel 7: 589 cells, 10868 um2 in its lane fence
   Monitor: 635 cells, 12608 um2 outside the fences, after 8 rounds

Global placement converged, and the floorplan check passed on the placed
database, with the macros compared against p13's routed database
(``make check-floorplan REVISION=flight``):

.. code-block:: text

   utilization 0.537 (cells 2004096 um2, free 3731449 um2, band 0.50 to 0.57)
   macros: 12 placed as in 6_final.odb
   region lanes_0_1 density 0.552
   region lanes_2_3 density 0.552
   region lanes_4_5 density 0.548
   region lanes_6_7 density 0.559
   check_floorplan: pass

The table below compares the placement and the tree with run f1 (sign-off's
functional view, scripts/stage_timing.tcl on 4_cts.odb).

=====================================  ============  ============
Figure                                 f1            f2
=====================================  ============  ============
Utilization (doc/floorplan.rst)        53.6%         53.7%
Highest lane fence density             0.525         0.559
Worst setup slack after the tree (ns)  -1.570        -0.573
Failing setup endpoints after the tree 7             5
Total negative slack after the tree    -3.84         -1.70
Worst hold slack after the tree (ns)   +0.043        +0.037
clk spread (scripts/clock_report.tcl)  0.624         0.810 (*)
=====================================  ============  ============

(*) Read again on the tree database of the rebuild of section 5, whose
setup and hold figures equal those above to the picosecond: clk spreads
from 3.342 to 4.152 ns over 15,048 registers and 20 SRAM clock pins
(latest insertion 4.152 ns, over the own 4.0 ns), pclk over 0.160 ns.
The 0.624 ns first entered here for f2 was not reproduced and is
withdrawn.

The failing endpoints after the tree are lane 1's weight output
(out_im[1], -0.57 ns), as in the base before its repair on the routes,
and three product registers of the monitor's channel 2 (-0.27 ns to
-0.09 ns), which now lie at the west end of the lanes 2 and 3 fence and
take their samples through channel 0.

3 Global routing
================

The first global route stopped on congestion after 24 minutes, with 470
overflows in 432 global-routing cells (f1: 5,041), copied to
build/exp/f2_grt1:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          697195        308998           44.32%             0 /  1 / 39
   Metal3          955494        485285           50.79%             3 /  0 / 52
   Metal4          907126         85889            9.47%             0 /  2 / 163
   Metal5         1100564        115478           10.49%             4 /  1 / 216
   Total          3660379        995650           27.20%             7 /  4 / 470
   [ERROR GRT-0116] Global routing finished with congestion.

Most congested cells lie at x = 750 to 900 um and y = 600 to 1,250 um,
the east ends of the two channels and the Metal5 over the delay-line
SRAMs beside them, where the nets leave the array for the lane fences.
The nets named most often in the report are the deskew outputs
(g_lane[*].u_lane/analysis.deskew_sample, 424 cells), the input
registers (ch_data_q, 241), which now also feed the monitor channels of
lanes 2 to 5 at the fences' west ends, and the monitor's results (60).
The base's global route had no overflow on the same floorplan (run p13).

Each congested cell is about one track over, so the second attempt keeps
half of the base's layer reserve (flow/flight/pre_global_route.tcl).
The placement and tree are kept. The flow's stamps of the earlier stages
were renamed to the new stage hashes, since the stages' inputs did not
change in content: the flight's settings were split into sections, one
for each stage, and the route stage gained its own.

4 Second global route: half the reserve
========================================

With half of the base's layer reserve on every layer (Metal2 0.15,
Metal3 0.10, Metal4 and Metal5 0.05; flow/flight/pre_global_route.tcl of
commit 28ac29a), the initial
global route of the same placement and tree ended without overflow. The
repair on the global routes then read 720 setup endpoints failing in the
flow's view and repaired them to -0.055 ns, and buffered 257 hold
endpoints. Its incremental global route of the repaired nets stopped on
4 overflows (GRT-0232), again at the array's east end, and the router
advised (GRT-0704) a reserve of 0% on the layers that still kept 5%,
Metal4 and Metal5. No route database was written. The logs of this
attempt lay in the machine's build cache, which did not survive a
change of machine; the figures above are those read from them at the
time.

The third attempt keeps the reserve of the second on Metal2 (0.15) and
Metal3 (0.10) and sets none on Metal4 and Metal5 (commit ca97d8c), since
the two upper layers ran at about 10% of their capacity in the first
attempt and the overflow there was local to the array's edge.

5 Third global route: no reserve on Metal4 and Metal5
======================================================

The flight was rebuilt from a clean checkout of commit 710c933 (``make
final REVISION=flight NUM_CORES=8``, work folder build/flow/flight) on a
new machine, beside the base's rebuild. Its synthesis, placement and
tree equal the first attempt's: the same setup and hold after the tree
to the picosecond (scripts/stage_timing.tcl on 4_cts.odb). With the
reserve of commit ca97d8c (Metal2 0.15, Metal3 0.10, Metal4 and Metal5
none), the global route ended without overflow, before and after the
repair, in 69 minutes (5_1_grt.log):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          844074        330318           39.13%             0 /  0 /  0
   Metal3         1102340        483614           43.87%             0 /  0 /  0
   Metal4         1055218         65823            6.24%             0 /  0 /  0
   Metal5         1250824         93147            7.45%             0 /  0 /  0
   Total          4252456        972902           22.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9351129 um
   [INFO RSZ-0094] Found 667 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 519 buffers.
   [INFO RSZ-0051] Resized 1116 instances: 1116 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 252 hold buffers.
   [INFO GRT-0015] Inserted 667 diodes.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -0.558
   worst slack min 0.016
   tns max -13.468

The base's rebuild, on its own reserve (Metal2 0.3, Metal3 0.2, Metal4
and Metal5 0.1), in the same session:

=====================================  ==================  ==================
Global route                           base (p13 rebuild)  flight (f2, third)
=====================================  ==================  ==================
Metal2 usage                           43.92%              39.13%
Metal3 usage                           47.66%              43.87%
Metal4 usage                           7.81%               6.24%
Metal5 usage                           8.44%               7.45%
Overflow                               0                   0
Wire length (m)                        8.911               9.351
Setup endpoints repaired               458                 667
Setup WNS after repair (flow, ns)      -0.508              -0.558
Setup TNS after repair (flow, ns)      -3.86               -13.47
Hold WNS after repair (flow, ns)       -0.270              +0.016
Design area (flow, um2)                -                   3,273,503 (62%)
=====================================  ==================  ==================

The usage percentages count each layer's capacity after its reserve,
so they do not compare directly between the two. The flow's view at
global route is pessimistic against sign-off's (runs/p13_corner_rc.rst,
section 3.2); the base went from -0.508 ns there to -0.895 ns routed
and +0.156 ns after the ECO stage.

6 Detailed routing
==================

Detailed routing of the third attempt's global routes ended with no
router violation after 10 iterations (5_2_route.log; base p13: 8), in
3 h 36 min on eight threads at a lower priority than the base's run,
with a peak of 7.4 GB. The violations after the iterations ran 62,001,
32,475, 29,127, 1,264, 676, 252, 68, 56 (base: 43,357 after the first).
It left 143 antenna nets (base: 78) for the ECO stage.

7 ECO stage, first attempt
==========================

The ECO stage of commit 8779262 was started on the routed and filled
database in the next session. The extracted routes read far worse than
the flow's view at global route (-0.558 ns):

::

   eco round 1, routed: setup wns -3.105 ns tns -161.98 ns, hold wns -0.182 ns tns -1.79 ns
   eco round 1, routed: slew 971, load 11 violations

The worst endpoint was a deskew SRAM data pin,
``g_lane[1].u_lane/deskew/line.memory/A_DIN[5]``, behind a hold delay
cell that drove 0.69 pF with a 4.3 ns slew. Its net also carried
``sram_antenna_233``, the SRAM edge diode of that pin, which the
legalization before the global route had left 309 um from the pin, so the
route ran there and back. Over the database 227 of the 2,960 SRAM edge
diodes sat more than 50 um from the nearest pin of their net, up to
315 um (base p13: 178). Behind it came the monitor's product registers of
every channel at -1.5 to -1.9 ns, on the broadcast of the sample enable
from ``ch_valid_q`` and ``u_cadence.running`` through drive-1 and drive-2
buffers on 0.1 to 0.42 pF.

The first round sized 47 cells and swapped pins on 31, which read
+0.025 ns on the old parasitics, added 96 hold buffers and 302 diodes,
and routed 687 nets again. On its own extraction it then read worse:

::

   eco round 1, after the repair: setup wns -4.465 ns tns -427.18 ns, hold wns -0.223 ns tns -0.94 ns

The cause is the legalization of the sized cells. Comparing the placed
instances before and after the round (build/exp/disp), 8 of the 263
changed masters had moved more than 10 um, and ``_1108_``, the inverter
that drives the sample enable, moved 176 um when it was sized from drive 8
to drive 16. Its input net from ``ch_valid_q`` went from 0.03 pF to
0.80 pF, and the monitor's product registers fell to -4.5 ns. The cell
density within 20 um of its old site is 1.00, in the channel of the
delay-line column that holds the input registers, the deskew logic and
the monitor's channels. The hold delay cell of the SRAM pin above moved
122 um in the same way. In all three rounds of the base's p13 ECO no
sized cell moved more than 0.5 um, so the base never met this.

The second round was stopped. The ECO stage now bounds the moves
(flow/eco_placement.tcl, commit 0bea813):

* A sized cell that the legalization moves more than 10 um goes back to
  its old master and site, and the cells that moved are legalized again
  around it.
* With the fill out, each SRAM edge diode more than 50 um from its pin is
  set in front of the pin again and keeps the new site only if that is
  nearer the pin.

On a copy of the routed database (build/exp/flight_eco/guard_test.tcl),
with ``_1108_`` sized up by hand, the inverter went back to its site and
drive, 310 diodes were set in front of their pins, 232 kept the nearer
site, and ``sram_antenna_233`` came to 76 um from its pin.

The change is in the ECO stage of both revisions, so the base's ECO stage
was run again from p13's routes beside the flight's.

8 ECO stage with bounded moves
==============================

The second attempt (commit 0bea813) ran the ECO stage with the bounds of
section 7. Its rounds read as follows on their own extraction, slow
corner, in ns (slew and load count the flow's 1.0 ns slew target with
the kit's load limits).

=================================  ========  ========  ========  ===========
Database                           Setup     TNS       Hold      Slew, load
=================================  ========  ========  ========  ===========
Routed (5_3_fillcell)              -3.105    -161.98   -0.182    971, 11
Round 1, first attempt             -4.465    -427.18   -0.223    1,042, 26
Round 1, bounded moves             -3.192    -64.96    -0.033    990, 17
Round 2, bounded moves             -0.696    -21.82    -0.009    960, 10
=================================  ========  ========  ========  ===========

The first round kept 8 sized cells at their sites, ``_1108_`` and the
SRAM pin's hold delay cell among them, and set 310 diodes in front of
their pins. Its worst endpoint moved to the channel bus:
``ch_data_q[32]`` read -3.192 ns through a new hold delay cell at its
input, which the legalization had placed on a 0.72 pF route, since the
channel mouths of the delay-line array are full (cell density 0.97 to
0.98 within 85 um of the west edge, in the base too). The bounds cover
sized cells and diodes, not new cells. The second round took this back,
and after it 1,011 items were over (setup endpoints, and pins over the
flow's slew target). The worst setup paths are all the monitor's product
registers, -0.3 to -0.7 ns, on the window control, which runs from
``win_strobe_q`` (0.41 pF, 1.29 ns slew) through ten buffers with
routes of 0.1 to 0.42 pF to every channel's product register in one
cycle. The slew misses cluster on the deskew logic of lanes 4 and 5,
where the antenna repair hung eight diodes on each of two nets, and on the
input registers.

The third round was stopped when the base's run of the same commit
stopped in its final stage on cells sent back with the wrong orientation
(runs/e13_bounded_moves.rst, section 2). The stage was run again with
that fix (commit dcba3a2).

What the flight needs beyond the ECO stage follows from these paths, and
each is a change before routing, so a new layout of the flight:

* The window control of the monitor gets a register stage per lane pair,
  with the tapped samples delayed to match, so that no control net
  crosses the block in the cycle that feeds the product registers.
* The channel mouths keep room for the hold cells of the channel bus, for
  example a partial placement blockage at the mouths before global
  placement, and the ECO bounds the moves of new cells as it does those
  of sized cells.
* The antenna repair on the detailed routes stops adding diodes to a net
  that already carries some, and the net is routed again instead.

The return of SRAM edge diodes cost the base two sign-off checks (runs/
e13_bounded_moves.rst) and is taken out of the ECO stage after this run;
the bound on sized cells stays.

9 Third attempt and sign-off
============================

The third attempt (commit dcba3a2, with the orientation fix) ran the
three rounds and the final stage. In the ECO's view the rounds read
-3.281 ns (TNS -58.43 ns) after the first, -0.789 ns (TNS -25.20 ns) after
the second and -0.969 ns (TNS -30.46 ns) after the third, with hold met
(+0.019 ns), 219 pins over the kit's slew limits and 14 over its load
limits.

The whole sign-off run (``signoff run signoff/megrim_dbf_flight.toml -D
base=build/flow/flight -j 10``, runs/f2_signoff_whole.txt) ended:

::

   SIGNOFF FAIL megrim_dbf_flight (not signed off): 26 passed; failed: antenna, slack, clocks, electrical, record; not applicable: rebuilt, levels, faults

The frozen pins, pin order and outline against the base's database, DRC
on the main deck, LVS, the grid, static IR drop, power, the bench, the
equivalence and the mutants passed. The failures are:

* slack: setup -0.968 ns at the slow corner on 86 endpoints (TNS
  -27.42 ns), the monitor's product registers (section 8); recovery
  -0.675 ns on 8 endpoints in the functional mode and -0.971 ns in the
  shift mode, on the reset pins of deskew samples and input registers,
  not analysed yet. Hold passed at every corner (+0.019 ns fast).
* electrical: 219 pins over the slew limits and 13 over the load limits
  at the slow corner, worst a deskew net of lane 5 that carries eight
  antenna diodes (4.71 ns) and a deskew SRAM output (666.7 fF).
* antenna and clocks: the clock leaf net of ``ch_data_q[22]`` at the
  channel mouth, over the antenna ratio on Metal3 (363.1) and at 782 ps
  of clock slew, 0.824 ns from the clock's mean arrival.
* record: the run was made without ``--record``.

The own checks on the same database: the floorplan check passed
(utilization 0.537, lane fences 0.548 to 0.559), the four-state
simulation of the flight's sources passed, the scan shift passed through
all nine chains (1,881 flip-flops in each of chains 0 to 7, 96 in chain
8), and the clock report failed (clk spread 0.810 ns, insertion 4.152 ns,
both on the tree). The hand-off views were written (``make views
REVISION=flight``). The layout picture is runs/f2_layout.png (monitor in
cyan).

10 Flight against base
======================

The figures of the two revisions' latest whole sign-off runs, the base's
of run e13 and the flight's of this run, with the global routes' last
congestion report and the floorplan check, are given below
(scripts/compare_revisions.py). The usage of each layer counts its
capacity after the layer reserve, which differs between the two (section
5).

.. include:: f2_comparison.rst

The flight holds the base's outline, pins and macros, and its IR drop
stays far inside the limit on both rails (0.18% and 0.27% against 2%). It
adds 5.7% of cells, 5.9% of cell area, 7.5% of wire and 4.7% of power
(clock network 86.4 mW against 80.9 mW). It is not signed off: its setup
misses 0.968 ns, and its fixes are before routing (section 8).
