.. ==========================================================================
.. p9_first_route.rst : frozen RTL, clock tree and routing, first pass
.. ==========================================================================

==========================================
p9 Frozen RTL through clock tree and route
==========================================

1 Run
=====

The netlist of the frozen RTL (doc/spec.rst, section 11) in the outline of
run p5. The synthesis bank and the adder tree are mapped without Yosys's
generic ABC pass, the products are split, and the bank's data registers
have no clear. The clock tree hangs each SRAM clock pin on the leaf of its
capture registers and balances the gated branches against the free one
(``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). Placement ran on four
threads, the tree and routing on six.

2 Synthesis and placement
=========================

The netlist and the placed design are given below.

===========================================  ==============
Figure                                       p9
===========================================  ==============
Cells (logic cells for sign-off)             92,427 (92,401)
Registers                                    14,365
Placed standard-cell area                    1.864 mm2
Utilization (doc/floorplan.rst definition)   51.3%
Lane region density, highest                 0.534
Worst setup slack, placed                    -1.20 ns
Total negative slack, placed                 -115.3 ns
Failing endpoints, placed                    557
===========================================  ==============

Placed figures are at the slow corner with placement parasitics and ideal
clocks, with ``scan_en`` free as the flow times it. The worst paths are now
in the lanes: a 12 x 12 bit product of the weight stage (-1.20 ns), the
analysis transform (-0.96 ns) and the fractional-delay products (-0.78 ns).
Each starts with a chain of drive-1 fanout buffers and ends on a gate that
drives a long wire. The synthesis transform, its products and the adder
tree, which failed by up to 2.15 ns in p7, are within 1.1 ns.

3 Clock tree
============

The tree figures are given below, from the flow's log and from
``scripts/clock_report.tcl`` (slow corner, 5% derate, placement
parasitics).

===========================================  ============  ============
Figure                                       p6            p9
===========================================  ============  ============
``clk`` arrival spread, all sinks            1.738 ns      0.724 ns
``clk`` arrival spread, SRAM clock pins      1.455 ns      0.370 ns
``clk`` insertion delay, latest              5.080 ns      3.997 ns
``pclk`` arrival spread                      0.152 ns      0.267 ns
Branch balance buffers                       -             13
Hold buffers                                 978           1,046
Worst setup slack (``scan_en`` held)         -             -1.12 ns
Total negative slack (``scan_en`` held)      -             -73.64 ns
Worst hold slack, slow corner                -             +0.038 ns
===========================================  ============  ============

The branch medians of ``clk`` end within 0.12 ns of each other, but the
free branch spreads on its own: the earliest and the latest sinks are both
registers of the sequencer's trajectory word (3.273 and 3.997 ns), so the
0.30 ns skew target is missed by the free branch, not by the gates. The
clock report fails on it:

.. code-block:: text

   Clock clk
     sinks       count      min     mean      max   spread
     registers   14227    3.273    3.531    3.997    0.724
     SRAM           20    3.474    3.619    3.843    0.370

The setup repair after the tree stopped with 801 endpoints failing in the
flow's own view, whose worst path ends on a scan-enable pin
(``u_apb.held_wdata[23]/SCE``, -1.19 ns). With ``scan_en`` held at 0, as
sign-off times the functional mode, 264 endpoints fail, worst -1.12 ns in
the lane analysis transform.

4 Global routing
================

Global routing used the layer adjustments of ``flow/pre_global_route.tcl``
(0.3, 0.2, 0.1 and 0.1 on Metal2 to Metal5), with the tree's non-default
rules removed, because the stricter adjustments left up to 1,010
overflows at the delay-line columns in trials on the p7 placement. The
figures are given below.

===========================================  ==============
Figure                                       p9
===========================================  ==============
Overflow                                     0
Metal2, Metal3, Metal4, Metal5 usage         43.1%, 47.4%, 9.2%, 10.6%
Wire length                                  8.89 m
Vias                                         864,879
Antenna violations after repair              0 (58 diodes, 6 jumpers)
Worst setup slack (``scan_en`` held)         -7.65 ns
Total negative slack (``scan_en`` held)      -735.8 ns
Worst hold slack                             -0.598 ns
===========================================  ==============

The router's congestion reports show where the overflow of the early
iterations sat: at the east mouth of delay-line channel 0 (x 857 to 864 um),
where the sequencer's write data, the deskew read data, the adder tree and
several clock trunks all pass the columns. The report of iteration 15, the
last one with any overflow, holds a single gcell:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:traj_load[2] net:u_sequencer.u_traj_sram0.wdata[0]
           net:g_lane[2].u_lane/deskew/line.read_data[1] net:u_sum/_0267_ ...
           net:clknet_2_0_1_clk_regs net:clknet_5_2_0_sum_clk ...
     comment: capacity:27 usage:28 overflow:1
     bbox = (856.8000, 705.6000) - (864.0000, 712.8000)

The flow's timing repair on the global routes was switched off for this
run, because it had not finished in 15 minutes in the trial. The routes
then showed what placement had not: a ``nand4_1`` of the register decode
drives 0.41 pF with a slew of 7.37 ns.

.. code-block:: text

   Startpoint: u_regs.core_address_full[13]$_DFFE_PP_
   Endpoint: u_regs.result_data[6]$_DFFE_PP_
     7    0.41    7.37    5.78   11.37 v _1159_/Y (sg13g2_nand4_1)
     1    0.18    3.40    6.09   17.46 ^ _1842_/Y (sg13g2_a21oi_1)
    -7.65   slack (VIOLATED)

The repair is switched on again for run p10. The route recipe also ran
global routing twice (26 minutes each), since the flow's ``do-route``
includes it, and now calls ``do-route`` alone.

5 Detailed routing
==================

Detailed routing first ran on ten threads, stopped after five iterations
(``DETAILED_ROUTE_END_ITERATION`` of 4), with fill placed before it. The
flow's antenna repair after routing then placed diodes that found no free
site, since fill had taken every one, and detailed placement stopped the
stage (DPL-0036) before the database was written. The stage was run again
on fourteen threads with that repair switched off and one more iteration
allowed. The violations fell as given below, the same in both runs.

=========  ==========
Iteration  Violations
=========  ==========
0          43,306
1          16,829
2          15,213
3          238
4          3 (Metal2 spacing)
5          0
=========  ==========

The second run took 48 minutes with a peak of 7.6 GB, and left 6.82 m of
wire (Metal2 2.14 m, Metal3 3.23 m, Metal4 0.66 m, Metal5 0.79 m) and
833,114 vias. The antenna check after routing found 99 nets and 108 pins
over the ratio, which the repair on the global routes had not foreseen
and which are not repaired.

6 Finishing and sign-off
========================

The flow's finishing stage wrote the final database, parasitics and GDS.
The Verilog written from that database declared a wire and a cell of the
same name for each of the 13 branch-balance buffers (``clock_delayN``),
which stopped the sign-off's netlist checks in Yosys. The nets were
renamed by ``flow/eco/rename_clock_delay_nets.tcl`` on the final database,
without touching its wiring, and ``flow/post_cts.tcl`` now gives them
their own names. The whole sign-off run then used the renamed database
with the bench fix described below, on twelve threads.

The verdicts are given below. A check marked pass failed only because
``signoff/pending`` still listed it, and its row has been removed.

============  ========  ==========================================================
Check         Verdict   Figure or cause
============  ========  ==========================================================
lock          pass
design        pass
size          pass      92,401 logic cells
structure     pass      with ``apb_paddr[1:0]`` and ``apb_pprot`` allowed as unread
bench         pass      15 of 15
coverage      pass      100% lines, 99.8% branches
mutants       pass      29 of 30, 20 of 20
gatesim       pass      22 runs on the synthesized and final netlists
equiv         pass      final netlist against the synthesized one, ``scan_en`` = 0
crossings     pass
placement     pass
macros        pass
grid          pass
routing       pass      no router violation
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
power         pass      on the workload's activity (figure in the run's report)
ir            pass      0.19% on ``VDD`` (2.23 mV) and ``VSS`` (2.28 mV), fed at the
                        616 and 621 strap crossings of doc/integration.rst
lvs           pass      SRAMs as black boxes
antenna       fail      99 nets, worst ratio 246 against 200 on Metal3
electrical    fail      679 pins over the slew limit at the slow corner (worst
                        12.19 ns), 200 over the load limit (worst 756 fF)
slack         fail      setup -16.3 ns slow, -5.15 ns typical; hold -0.243 ns slow,
                        -0.264 ns fast; recovery -3.29 ns
clocks        fail      port skew 0.814 ns (limit 0.5 ns), clock slew 383 ps
                        (limit 150 ps) at the typical corner
rtl           pass      1,505 of 47,002 compare points rest on 20,000 random
                        cycles rather than a proof
drc           open      five of the kit's extra decks found 0 errors; the main
                        deck and the tiled deck had not finished after 86
                        minutes, when this record was written
record        open      no runs/signoff.csv, see signoff/pending
============  ========  ==========================================================

The gate-level runs first failed at time 0 on every netlist, because the
bench judged ``beam_valid`` before any reset while the simulator started
every register at 1. The beam checker now judges outputs only once
``rst_n`` has been low, and the 22 gate-level runs pass (they were run
again on their own after the fix). The setup, slew and load misses come
from the routes that nothing repaired after global routing: the worst
path is the register decode of section 4, now at -16.3 ns with extracted
parasitics. The hold misses are channel-bus inputs whose registers sit
late on the tree, which the port skew figure also shows.

The scan shift simulation (``scripts/scan_shift_sim.sh``) failed on the
routed netlist with 1,029 mismatches in zero delay, since a register late
on the clock tree took its neighbour's new value. With 0.1 ns on each
flip-flop output in a run-time copy of the cell models it passes through
all nine chains.

The picture of the routed database is runs/p9_layout.png.
