.. ==========================================================================
.. p11_column_channel.rst : routing channel between the delay-line columns
.. ==========================================================================

=================================================
p11 Routing channel between the delay-line columns
=================================================

1 Run
=====

The frozen netlist (doc/spec.rst, section 11) in the frozen outline of
run p10, with three changes:

* The delay-line columns stand 39.41 um apart instead of 9.65 um
  (flow/macro_place.tcl; doc/floorplan.rst, section 2). The lane fences
  east of the array lose 29.76 um of width.
* The flow's slew, load, setup and hold repair on the global routes runs
  again (SKIP_INCREMENTAL_REPAIR = 0), with the setup of scan_en's own
  paths set false for it (flow/pre_global_route.tcl).
* After the tree, registers on port paths are brought within 0.30 ns of
  their clock's mean arrival (flow/post_cts.tcl, section Port registers).

Synthesis ran again from the committed RTL on a new machine, and gave the
netlist of p9 and p10. Placement ran on 14 threads, the tree on 7, global
routing on 9.

2 Placement and clock tree
==========================

===================================================  ============  ============
Figure                                               p10           p11
===================================================  ============  ============
Utilization (doc/floorplan.rst definition)           50.0%         50.0%
Lane region density, highest                         0.519         0.518
Worst setup slack, placed (flow's view)              -0.78 ns      -0.98 ns
Total negative slack, placed (flow's view)           -9.78 ns      -94.79 ns
``clk`` arrival spread                               0.728 ns      0.597 ns
``clk`` latest insertion delay                       4.033 ns      3.900 ns
``pclk`` arrival spread                              -             0.177 ns
Port registers off the mean, after the tree          -             0.236 ns
Hold buffers at the tree                             1,193         1,037
Setup after the tree (scan_en held), worst, total    -             -0.981 ns, -54.94 ns
Setup endpoints failing after the tree               -             285
Hold after the tree (scan_en held)                   +0.055 ns     -0.066 ns
===================================================  ============  ============

The placed figures are the flow's (3_detailed_place.rpt: slow corner,
placement parasitics, ideal clocks, scan_en free). The tree figures are
from scripts/clock_report.tcl and scripts/stage_timing.tcl, which reads
the functional constraints with scan_en held at 0 as sign-off does; the
flow's own tree report is written before flow/post_cts.tcl reads the
constraints again. On the placed database stage_timing.tcl reads
-1.294 ns and -88.79 ns where the flow's report reads -0.98 ns; the cause
of that difference was not found.

The placed worst paths are the lane analysis transform (lane 7, quarter
to band sample, -0.98 ns), the fractional-delay and weight products and
the synthesis partial products. The wider channel moves the lane fences
29.76 um east and costs the placed slack 0.2 ns against p10.

The port-register section found 163 registers of ``clk`` and 87 of
``pclk`` on port paths, the worst 0.236 ns from its clock's mean, and
changed none of them.

3 Global routing with repair
============================

===================================================  ============
Figure                                               p11
===================================================  ============
Overflow, first global route                         0 (after 3 extra iterations)
Metal2 / Metal3 / Metal4 / Metal5 usage              43.1% / 46.4% / 7.9% / 8.5%
Slew, fanout and load repair                         444 buffers in 114 nets
Setup repair                                         463 buffers, 128 removed, 711 resized
Worst setup slack after setup repair                 -0.773 ns, 10 endpoints
Hold repair                                          328 buffers
Incremental global routes after the repairs          no overflow, no GRT-0232
Antenna repair                                       510 violations, 0 after five rounds
Worst setup / hold after antennas                    -0.897 ns / -0.207 ns
Total negative setup slack after antennas            -5.85 ns
Stage time                                           66 minutes (repair 44)
===================================================  ============

All figures are the flow's (slow and fast corners, global-route
parasitics, scan_en free). The incremental global routes that stopped p10
passed with the channel. The repair left 12 pins of the trajectory SRAMs
at up to 2.96 ns of slew against 0.60 ns: net ``net17433`` is driven by a
drive-1 fanout buffer at the lane band's west end and runs to the data
pins of T0 and T1. The lane analysis stays the worst setup path.

4 Detailed routing
==================

Detailed routing ran on nine threads with fill placed before it, and
ended without router violations after five iterations:

=========  ==========  ==========
Iteration  p9          p11
=========  ==========  ==========
0          43,306      43,980
1          16,829      18,687
2          15,213      16,842
3          238         304
4          3           0
5          0           -
=========  ==========  ==========

The router took 80 minutes (90 with pin access) with a peak of 6.5 GB,
and left 6.78 m of wire (Metal2 2.20 m, Metal3 3.25 m, Metal4 0.65 m,
Metal5 0.67 m) and 838,947 vias. The antenna check after routing found
127 nets and 148 pins over the ratio, against 0 on the global routes after
their repair; they are not repaired (signoff/pending, antenna).

The make process of the route stage was stopped by a process pattern
meant for a second work folder while the router ran; the router went on
and wrote 5_2_route.odb with the result above. The stage's remaining
steps (the flow's fill-cell step and the copies to 5_route.odb and
5_route.sdc) were then run with the flow's own targets
(do-5_3_fillcell, do-5_route, do-5_route.sdc), and the stage's stamp set
by hand.

5 Finishing and sign-off
========================

The flow's finishing stage wrote the final database, parasitics, netlist
and GDS (6_final.*). The netlist declares no name as both a wire and a
cell. The whole sign-off run in both modes (signoff run
signoff/megrim_dbf.toml -D base=build/flow/base --record, ten cores)
gave, check by check, up to the time of this record (rebuilt and frozen
are not applicable; levels, goals and faults had not reported):

=============  =======  ========================================================
Check          Verdict  Figure
=============  =======  ========================================================
lock, design   pass
size           pass
structure      pass
bench          pass     15 of 15 items
coverage       pass
mutants        pass
gatesim        pass     22 of 22 items
equiv          pass     compared with scan_en = 0
rtl            pass     1,504 of 47,002 compare points by 20,000 random cycles
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass     router's checker, opens, shorts, wires inside the die
parasitics     pass
corners        pass
sdc            pass
constrained    pass
exceptions     pass
power          pass     workload activity, glitch power left out
ir             pass     0.18% on VDD, 0.18% on VSS, at the chip's strap crossings
lvs            pass     0 mismatches; the SRAMs are black boxes
slack          open     setup slow -1.985 ns (157 endpoints, TNS -60.07 ns);
                        hold fast -0.028 ns (5 endpoints, func and shift);
                        recovery slow -0.136 ns (32 endpoints); typical met
clocks         open     port skew met; clock slew 167.08 ps on 4 pins at the
                        typical corner (limit 150 ps)
electrical     open     slow corner: slew on 104 pins (worst 3.156 ns at a
                        trajectory SRAM data pin, limit 0.595 ns), load on 78
                        pins (worst 492.9 fF at an output-port buffer, limit
                        300 fF); typical 14 and 37, fast 12 and 13
antenna        open     127 nets (worst ratio 360.93 on Metal3, limit 200)
drc            open     extra decks LU.a and LU.d: 0 errors; four extra decks
                        and the main deck not finished when this record was
                        written (the run checks four decks at a time, each on
                        one core, and each took 28 minutes or more)
record         open     written at the end of the run, so not yet
=============  =======  ========================================================

That run was ended by the stop of its session before its DRC decks
finished. A second whole run on the same databases and commit (0161ef9),
on eight cores with ``--record``, ran to its end in 9,350 s
(runs/p11_signoff_whole.txt, an excerpt of its console output). Every
check gave the same verdict and figures as above, and:

=============  =======  ========================================================
Check          Verdict  Figure
=============  =======  ========================================================
drc            clean    the main deck (front end, back end, wells) and all six
                        extra decks: 0 markers; density not checked (no fill
                        layers are drawn). The check printed FAIL only because
                        the pending row for drc had nothing left under it
record         written  18 figures in runs/signoff.csv; printed FAIL only
                        because the pending row for record had nothing left
                        under it
goals          pass     3 of 3
levels, faults n/a      no hardened macro, no listed fault
=============  =======  ========================================================

Its verdict line reads SIGNOFF FAIL, from those two stale pending rows;
they are removed from signoff/pending. With them gone the same results
give SIGNOFF OPEN: antenna, slack, clocks and electrical stay open with
the figures above.

The worst setup path runs in the synthesis bank, from ``band_im[6]`` to
``sum_02_im[11]``: two drive-1 gates (``a21oi_1``) each drive about
200 fF of route and take 2.14 and 2.76 ns. The next are a register read
decode in u_regs (-1.62 ns), a synthesis butterfly (-1.47 ns) and the
lane analysis (-1.39 ns). The global-route estimate had these nets
shorter, so the repair there did not size them. The reset recovery
misses are on u_core_reset.stage2 to lane 6's fractional-delay line.
The port registers, which missed by 0.814 ns in p9, are now within the
limit.

The own checks on the routed database: the scan shift simulation passes
all nine chains (256 bits each, scripts/scan_shift_sim.sh), and the
floorplan check passes (utilization 50.0%, regions 0.512 to 0.518). The
clock report fails on its own skew target (0.597 ns against 0.30 ns).

6 Repair on the extracted routes (ECO stage, not finished)
==========================================================

flow/eco.tcl ran on a copy of the routed database (build/flow/e, four
threads). It extracted the routes with the flow's OpenRCX rules, repaired,
and legalized only new and resized cells:

===================================================  ==================
Figure (flow's view, scan_en setup false)            p11, ECO copy
===================================================  ==================
Setup before the repair, worst and total             -1.111 ns, -10.58 ns
Hold before the repair                               -0.022 ns
Slew and load violations before the repair           36 and 37
Slew, load and fanout repair                         127 buffers in 107 nets
Setup repair (300 passes)                            20 resized; -0.402 ns, 2 endpoints
Hold repair                                          63 buffers
Nets to route again                                  203
===================================================  ==================

Detailed routing then stopped at its first iteration on 49 nets whose
wires held non-orthogonal segments (DRT-1010), among them net40 and the
output nets beam_data[14] and beam_data[27]. A second attempt also
routed again the nets of cells whose pins had been swapped (1,964 nets
in all); it stopped on 33 such nets. Every one of their 33 segments ends
on an SRAM pin edge (y = 1644.43, 1156.81 or 692.5 um) or at a port on
the die edge (y = 0.42 or x = 2943.84 um): the router does not read back
its own off-grid access to those pins. A third attempt, which routes
every net on a macro pin or a port again (4,388 nets), passed the point
where the first two stopped, with no DRT-1010. Its first routing
iteration then reached 80% with 893,102 violations after 15 minutes on
eight threads, against 43,980 for the whole first iteration of the
route stage, and was still running when this record was written; its
result is not part of this record. The stage is therefore kept
out of the chain of stages (make eco writes 5_4_eco.odb beside the routed
database), and the final database of p11 is the route stage's. The first
attempt also crashed in sta::max_fanout_violation_count (signal 11), which
the script no longer calls.
