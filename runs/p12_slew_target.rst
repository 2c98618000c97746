.. ==========================================================================
.. p12_slew_target.rst : repair to the flow's own slew target
.. ==========================================================================

==========================================
p12 Repair to the flow's own slew target
==========================================

1 Run
=====

The frozen netlist (doc/spec.rst, section 11) in the frozen outline and
floorplan of run p11 (the floorplan stage is p11's, copied), with one
change to the flow: every repair works to a slew of 1.0 ns
(flow/repair_targets.tcl) in place of the kit's 2.51 ns.

* Placement (flow/resize.tcl): after the flow's repair_design, a second
  repair_design to the target, the setup pass as before, and a last
  repair_design.
* After the tree (flow/post_cts.tcl): repair_design to the target before
  the setup and hold repair.
* Global routes (flow/pre_global_route.tcl): the flow's own repair reads
  the target.
* ECO stage (flow/eco.tcl): the target, and diodes on the detailed routes.

The constraints that sign-off reads are unchanged: the target is the
flow's alone.

The work folder is build/flow/p12 (``make final BASE=build/flow/p12``),
eight threads for every stage.

2 Why: the stock repair leaves drive-1 gates on long routes
===========================================================

In run p11 the worst placed path (lane 7, analysis quarter to band sample,
-0.98 ns) spent 1.58 ns in one xnor2_1 driving 0.16 pF at a slew of
2.05 ns, inside the kit's limit of 2.51 ns; the next ones (lane 1's
weight, the synthesis partial products) had the same shape: fanout trees
of buf_1 at 0.7 to 0.9 ns a stage and o21ai_1 driving 0.1 pF. After
routing, sign-off's worst path (synthesis bank, -1.985 ns) ran through
two a21oi_1 on about 200 fF each.

The placement repair was tried on p11's global placement
(3_3_place_gp.odb), with placement parasitics, in the flow's view and
before detailed placement (scripts under build/exp, not kept; one thread
each):

=====================================================  =========  =========  ===========  =========
Step                                                   WNS (ns)   TNS (ns)   Slew pins    Cells
=====================================================  =========  =========  ===========  =========
Stock repair_design (kit limits)                       -6.320     -20,727    214          107,673
then the setup pass of resize.tcl (as p11)             -0.916     -116.5     210          107,686
then repair_design again                               -0.916     -114.1     0            107,846
Stock, then repair_design to 1.0 ns (5,186 pins over)  -1.856     -895.4     22           109,211
then the setup pass                                    -0.186     -0.7       22           109,219
Stock, then repair_design to 0.75 ns (7,875 over)      -1.686     -144.2     33           110,304
then the setup pass                                    -0.274     -1.9       33           110,318
=====================================================  =========  =========  ===========  =========

Slew pins count the pins over the kit's limits, or over the target where
one is set. The 214 and 210 are the trajectory SRAMs' data pins (limit
0.595 ns), fed from one write-data register per bit across both SRAM
rows; a second repair_design clears them. A target of 0.75 ns set before
the stock pass flagged 84,197 pins, and that pass had not ended after
35 minutes; it was stopped. The target of 1.0 ns gave the best slack for
the fewest cells (1,546 over p11's placement, 1.4%).

3 Placement
===========

===================================================  ============  ============
Figure                                               p11           p12
===================================================  ============  ============
Utilization (doc/floorplan.rst definition)           50.0%         50.8%
Lane region density, highest                         0.518         0.525
Worst setup slack, placed (flow's view)              -0.98 ns      -0.22 ns
Total negative slack, placed (flow's view)           -94.79 ns     -1.46 ns
Worst setup slack, placed (sign-off's view)          -0.977 ns     -0.218 ns
Total negative slack, placed (sign-off's view)       -35.85 ns     -1.46 ns
Failing setup endpoints, placed (sign-off's view)    148           15
Placement stage time                                 18 min (14)   30 min (8)
===================================================  ============  ============

The flow's figures are 3_detailed_place.rpt (slow corner, placement
parasitics, ideal clocks, scan_en free); sign-off's view is
scripts/stage_timing.tcl (scan_en held at 0). The worst placed endpoint is
lane 1's weight output (out_im[10], -0.22 ns). The floorplan check
(scripts/check_floorplan.tcl) passes on the placed database. The resize
step took 16 minutes of the 30 (7 in p11 at 14 threads).

stage_timing.tcl read -1.294 ns on p11's placement where the flow read
-0.98 ns (run p11, section 2). The cause: the script read the cells'
Liberty from the kit's libs.ref (revision 0.1.4), while the flow and
sign-off read the platform's copy (revision 0.1.3). With the platform's
copy it reads -0.977 ns on p11, as the flow does.

4 Clock tree
============

===================================================  ============  ============
Figure                                               p11           p12
===================================================  ============  ============
``clk`` arrival spread (all sinks)                   0.597 ns      0.698 ns
``clk`` latest insertion delay                       3.900 ns      4.059 ns
``pclk`` arrival spread                              0.177 ns      0.128 ns
Port registers off the mean, worst                   0.236 ns      0.170 ns
Hold buffers at the tree                             1,037         1,232
Setup after the tree (sign-off's view), worst, total -0.981 ns,    -0.128 ns,
                                                     -54.94 ns     -0.26 ns
Setup endpoints failing after the tree               285           4
Hold after the tree (sign-off's view)                -0.066 ns     -0.027 ns
Stage time                                           24 min (7)    22 min (8)
===================================================  ============  ============

Arrivals are from scripts/clock_report.tcl (slow corner, late, with the
constraints' derating), slacks from scripts/stage_timing.tcl. The clock
report fails on both of its own targets: spread 0.698 ns against 0.30 ns
(the latest sinks are u_sequencer's trajectory word registers at
4.059 ns, the earliest lane 3's deskew registers at 3.361 ns) and
insertion 4.059 ns against 4.00 ns. In the flow's own view, which leaves
scan_en free, the setup repair after the tree again stopped on a
scan-enable pin (u_apb.held_wdata[2]/SCE, -1.028 ns), as in p11; sign-off
does not time that path.

5 Global routing with repair
============================

===================================================  ============  ============
Figure                                               p11           p12
===================================================  ============  ============
Overflow, first global route                         0 (3 extra    0 (6 extra
                                                     iterations)   iterations)
Metal2 / Metal3 / Metal4 / Metal5 usage              43.1 / 46.4 / 43.6 / 47.1 /
                                                     7.9 / 8.5%    7.7 / 8.3%
Slew, fanout and load repair                         444 buffers   166 buffers
                                                     in 114 nets   in 174 nets
Setup repair                                         463 buffers,  385 buffers,
                                                     128 removed,  82 removed,
                                                     711 resized   701 resized
Worst setup slack after setup repair                 -0.773 ns     -0.140 ns
Hold repair, worst after                             328 buffers   -0.004 ns
                                                                   (RSZ-0064)
Antenna repair                                       510, 0 left   399, 0 left
                                                                   (376 diodes,
                                                                   506 jumpers)
Worst setup / hold after antennas                    -0.897 /      -0.216 /
                                                     -0.207 ns     -0.110 ns
Total negative setup slack after antennas            -5.85 ns      -1.02 ns
Stage time                                           66 min (9)    76 min (8)
===================================================  ============  ============

All figures are the flow's (slow and fast corners, global-route
parasitics, scan_en's setup false, its hold timed). The hold repair, on
408 endpoints, stopped at -0.004 ns against its margin of 0.05 ns on a
trajectory-control scan input (u_sequencer.segment_block[2]/SCD).

6 Incremental detailed routing and the ECO stage
================================================

Whether the router keeps the wires it is given was tried on a copy of
p11's routed database (5_3_fillcell.odb): every 400th signal net (283
nets) lost its wires, the incremental global route gave them guides, and
detailed_route ran three iterations on three threads:

=========================================  ===============  ================
Iteration                                  guides kept      guides of the
                                                            untouched nets
                                                            cleared
=========================================  ===============  ================
0                                          276              385
1                                          16               21
2                                          15               19
After the last repair                      0                6
Time (pin access 11 min, not included)     30 min           30 min
=========================================  ===============  ================

So the router reads back the wires of the other 113,281 nets, SRAM pins
and ports included, and reroutes only what it must. Iterations 0 and 1
visit the whole die, so even a small change costs about half an hour.

The ECO stage (flow/eco.tcl, make eco) was then run on the same copy of
p11, with the 1.0 ns target, on four or five threads:

=======  ==================================================  ==========================================
Attempt  Change                                              Outcome
=======  ==================================================  ==========================================
4        target 1.0 ns; diodes on the detailed routes;        1,154 buffers in 981 nets, 513 resized;
         only changed nets routed again                      setup -1.111 to -0.598 ns, 69 hold buffers,
                                                             271 diodes; 1,494 cells, 7,318 nets; the
                                                             incremental global route legalized all
                                                             118,597 cells, then stopped (GRT-0232)
5        antenna repair before the incremental route;        the router stopped on 18 nets at SRAM pin
         -allow_congestion                                   edges (DRT-1010, non-orthogonal wire)
6, 7     every wire decoded before and after the global      no wire held a non-orthogonal segment; the
         route                                               router stopped on the same nets
8        nets on SRAM pins and ports within 20 um of a       8,828 nets; 12 nets stopped the router
         changed cell routed again
9        extraction in a session of its own                  no DRT-1010; router violations 23,233 /
         (flow/eco_extract.tcl)                              3,751 / 3,173 / 19 / 5 ... 0 in 41 min;
                                                             162 antenna nets; setup -4.352 ns,
                                                             TNS -488.5 ns, hold -0.204 ns, 1,542 slew
                                                             and 72 load pins (flow's view, extracted)
=======  ==================================================  ==========================================

The cause of attempts 5 to 8: a dump of net17583's and net1523's wires
before and after extract_parasitics (script under build/exp, not kept)
shows separate two-point paths before, and after it one ordered path:
track point, corner, off-grid SRAM pin. The router's DRT-1010 names the
segment from the track point to the pin, which skips the corner. The
experiment of the table above ran no extraction, and its 283 nets routed
clean.

Attempt 9 routed without router violations, but its timing on the new
routes is much worse than before the ECO (-4.352 ns against -1.111 ns)
and it left more antenna nets (162 against 127). The cause was not found
by the time of this record. On the ECO's database and its own SPEF, in a
session of their own, the worst endpoints are u_synthesis/operand[65],
[78] and [82] at -4.35 to -4.22 ns; their paths were not yet read. The stage
stays outside the chain of stages, and p12's final database is the route
stage's.

7 Detailed routing and finishing
================================

=========  ==========  ==========
Iteration  p11         p12
=========  ==========  ==========
0          43,980      44,026
1          18,687      17,830
2          16,842      15,961
3          304         272
4          0           2
5          -           0
=========  ==========  ==========

===================================================  ============  ============
Figure                                               p11           p12
===================================================  ============  ============
Detailed routing, time                               80 min (9)    89 min (8)
Wire length                                          6.78 m        6.74 m
Vias                                                 838,947       844,805
Antenna nets after routing                           127           82
Design area, final report (core utilization)         -             3.149 mm2 (59%)
===================================================  ============  ============

The finishing stage wrote 6_final.odb, .v, .spef and the GDS (13 minutes
of report). The picture is runs/p12_layout.png (scripts/layout_dump.tcl
and scripts/layout_picture.py on 6_final.odb): lanes in blue, green, gold
and purple, adder tree and synthesis bank in red, control in grey, macros
in slate, the keep-out in pink.

8 Sign-off
==========

The whole sign-off run in both modes (signoff run signoff/megrim_dbf.toml
-D base=build/flow/p12 --out build/signoff/p12 -j 10 --record, on commit
f71a5ec with the pending rows of this revision; the extra DRC decks left out, see signoff/megrim_dbf.toml) gave:

=============  =======  ========================================================
Check          Verdict  Figure
=============  =======  ========================================================
lock, design   pass
size           pass
structure      pass
bench          pass     15 of 15 items
coverage       pass
crossings      pass
equiv          pass     compared with scan_en = 0
placement      pass
grid           pass
parasitics     pass
corners        pass
macros         pass
gatesim        pass     22 of 22 items
constrained    pass
sdc            pass
power          pass     workload activity, glitch power left out
routing        pass
mutants        pass
slack          open     setup slow -0.321 ns (35 endpoints, TNS -5.65 ns), typ
                        and fast met; hold fast -0.053 ns (5 endpoints), typ
                        -0.005 ns (1), slow met; recovery and removal met
clocks         open     clock slew 220.41 ps on 1 pin at the typical corner
                        (limit 150 ps); port skew met
electrical     open     slow corner: slew on 7 pins (worst 0.731 ns at a
                        delay-line SRAM's B_MEN, limit 0.595 ns), load on 33
                        pins (worst 103.1 fF at a trajectory SRAM's A_DOUT,
                        limit 64 fF); typical 1 and 15, fast 0 and 3
antenna        open     82 nets (worst cumulative ratio 588.15 on Metal2,
                        limit 200)
ir             pass     0.153% on VDD, 0.358% on VSS (limit 2%), fed at the
                        chip's strap crossings
lvs            pass     0 opens, 0 shorts, 295,116 instances, 115,581 nets and
                        281 ports compared; the SRAMs are black boxes
drc            pass     main deck (590 rules): 0 markers; the extra decks left
                        out; density not checked
rtl            pass
goals          pass     3 of 3
record         n/a      18 figures written to runs/signoff.csv, not compared
=============  =======  ========================================================

The verdict is SIGNOFF OPEN: 25 checks pass, and antenna, slack, clocks
and electrical are open, each with its row in signoff/pending. The run
took 2,638 s; runs/p12_signoff_whole.txt is an excerpt of its console
output. Per mode and corner:

=====  ======  ==========================  ==========================  ===========
Mode   Corner  Setup (ns)                  Hold (ns)                   Recovery
=====  ======  ==========================  ==========================  ===========
func   slow    -0.321 (35, TNS -5.65)      +0.061                      +0.984
func   typ     +3.120                      -0.005 (1)                  +3.993
func   fast    +4.059                      -0.053 (5, TNS -0.114)      +5.658
shift  slow    +5.825                      +0.061                      +1.286
shift  typ     +6.723                      -0.005 (1)                  +4.050
shift  fast    +7.181                      -0.053 (5, TNS -0.114)      +5.612
=====  ======  ==========================  ==========================  ===========
=============  =======  ========================================================

Against p11 the setup miss at the slow corner fell from -1.985 ns on 157
endpoints (TNS -60.07 ns) to -0.321 ns on 35 (TNS -5.65 ns), the reset
recovery miss (-0.136 ns) is gone, and slew and load fell from 104 and 78
pins to 7 and 33. The worst setup path runs from u_sequencer's trajectory
pair register to lane 5's staged weight (``traj_pair[1]`` to
``staged[32]``); the hold misses run from u_synthesis's w01 history into
lane 7's deskew scan input (``fill_count[0]/SCD``). The load misses sit on
the trajectory SRAMs' data outputs (limit 64 fF), whose routes run to the
lanes, and the slew misses on the delay-line SRAMs' B_MEN pins (limit
0.595 ns): the flow's 1.0 ns target is looser than those pins' own limits.
