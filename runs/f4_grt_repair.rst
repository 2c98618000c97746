.. ==========================================================================
.. f4_grt_repair.rst : the flight with a second repair on the global routes
.. ==========================================================================

=====================================================
f4 The flight with a second repair on global routes
=====================================================

1 Run
=====

Run f3's work folder was lost with its machine while its fourth ECO round
ran (runs/f3_window_control.rst, section 9), so the flight was built again
from synthesis. Run f4 makes two changes against f3:

* the APB bridge judges no transfer until its copy of the core's reset
  state holds a sample (section 2, commit 5758d69);
* the route stage runs a second setup repair on the global routes, which
  may remove buffers but adds none, ahead of the antenna repair (section
  3, commit 0122a66).

The flight was built with ``make final REVISION=flight NUM_CORES=8`` at
commit 5758d69 (work folder build/flow/flight, stage hashes: netlist
5080565bd18c96d7, route 60e6e0005a3a99bd), at a lower priority beside the
base's rebuild from a clean checkout (run c1, runs/c1_clean_signoff.rst).
The base's stage hashes are unchanged by both commits.

2 Bridge after presetn
======================

The README listed a fault of the bridge, found by reading it: after
``presetn`` its copy of the core's reset state starts from "out of reset".
A bench run now shows it. Both resets fall together, ``presetn`` rises
first and a write starts in its first cycle, and ``rst_n`` rises 0 to 7
``pclk`` cycles later at three phases (``write_across_both_resets`` in the
flight bench's ``resets`` run). The bridge's own reset synchronizer holds
the write's access phase until its second edge, and at the next edge the
port registers load ``psel`` and ``penable`` together, so the bridge
judges the write before its synchronizer of the core's state has taken a
sample. On the base's bridge, 5 of the 24 writes ended with
``apb_pslverr`` and still took effect:

.. code-block:: text

   ERROR 103874000 bench: read at 0x002c: 0x00000072, expected 0x00000000
   ERROR 104534000 bench: read at 0x002c: 0x00000073, expected 0x00000000
   ERROR 105194000 bench: read at 0x002c: 0x00000074, expected 0x00000000
   ERROR 105854000 bench: read at 0x002c: 0x00000075, expected 0x00000000
   ERROR 106514000 bench: read at 0x002c: 0x00000076, expected 0x00000000
   BENCH FAIL 5 errors

A first fix started that synchronizer from "in reset". It refused the
first transfer after every ``presetn`` pulse, also with the core out of
reset, and failed two reads of the same run against doc/interface.rst,
section 4.1, so it was dropped. The flight's bridge instead has one more
register after ``armed``, ``settled``, and judges no transfer until it is
set, one ``pclk`` cycle later. The first transfer after ``presetn`` is
then taken at the fifth rising edge rather than the fourth. With it the
``resets`` run passes (22 writes refused, 2 taken, each with the
matching effect), and so does the whole flight bench (``make
flight-bench``: 16 of 16 items), the coverage (100% of lines, 99.8% of
branches) and the mutants (96.7% of all, 100% of the control mutants).
The base is frozen and keeps the fault (doc/integration.rst, section 3;
doc/design_review.rst, B1).

3 Repair on the global routes
=============================

On f3's global routes the flow's repair left runs of up to 46 rebuffer
cells, and a trial there showed that a repair without new buffers took
setup from -0.779 to -0.162 ns (runs/f3_window_control.rst, section 5).
flow/flight/post_global_route.tcl runs it in the route stage, after the
flow's repair and before the base's antenna repair, with the global
routes' parasitics. Its lines in 5_1_grt.log:

.. code-block:: text

   Flight: setup on the global routes before the second repair
   worst slack max -1.145
   tns max -4.786
   [INFO RSZ-0094] Found 53 endpoints with setup violations.
   [INFO RSZ-0059] Removed 18 buffers.
   [INFO RSZ-0051] Resized 81 instances: 81 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 199 instances.
   Flight: setup on the global routes after the second repair
   worst slack max -0.444
   worst slack min 0.001
   tns max -1.433

(RSZ-0040's count of inserted buffers, 584, is the session's total, the
same as after the flow's repair.) After the diodes the stage ended at
-0.443 ns (TNS -1.53 ns) and hold +0.010 ns in the flow's view, with no
antenna net on the global routes.

The stages before routing, in the figures of f3's record:

=====================================  ==================  ==================
Figure                                 f3                  f4
=====================================  ==================  ==================
Setup after the tree, sign-off's       -0.800 (15)         -1.323 (4),
view, ns (failing endpoints)                               TNS -1.87
Hold after the tree (ns)               +0.026              +0.045
Global route overflow                  0                   0
Wire length, global route (m)          9.184               9.161
Metal2 / Metal3 usage                  39.3% / 43.5%       39.1% / 43.5%
Setup after the flow's repair on the   -0.781              -1.145,
global routes, flow's view (ns)                            TNS -4.79
The same after the second repair and   -                   -0.443,
the diodes (ns)                                            TNS -1.53
=====================================  ==================  ==================

The tree's figure is scripts/stage_timing.tcl on 4_cts.odb. Its worst
path, lane 0's ``weight.second_product[9]`` (-1.32 ns), is one of the
four failing endpoints, all in lane 0's weight unit; the flow's repair
on the global routes had 603 failing endpoints to work on, against 53
before the second repair.

4 Detailed route and the shared ECO rounds
==========================================

The route stage's detailed routing ended without violations in 50 min on
eight threads (f3: 1 h 59 min on the earlier machine), with 149 antenna
nets. The ECO stage (stage hash 3aeae77dad5e7782) read, in the ECO's
view, slow corner for setup and fast corner for hold, in ns:

=====================  ================  ==============  ==============================
Round                  Setup (TNS)       Hold            Repair
=====================  ================  ==============  ==============================
Routed                 -0.272 (-0.47)    -0.137          -
1, after the repair    -0.207 (-0.29)    -0.049          304 diodes, clock buffers for
                                                         33 pins, 364 cells added
2, after the repair    -0.194 (-0.19)    +0.021          15 cells added
3, after the repair    -0.240 (-0.24)    +0.021          slew 0 and load 0 pins
=====================  ================  ==============  ==============================

Against f3 (-0.637 ns routed, -0.625 ns after three rounds, 29 failing
endpoints in lanes 0 and 1's weight units), f4 left one failing endpoint
after the third round, and no run of rebuffer cells on it. The path is a
monitor read, from the register file's address register through the
address decoding into ``u_powermon/read_data[2]`` (5_4_eco_3.odb with its
extraction, scripts/spef_slack.tcl):

.. code-block:: text

   0.141    0.889    0.814    4.911 ^ fanout13434/X (sg13g2_buf_1)
   0.043    0.280    0.544    5.455 ^ fanout13433/X (sg13g2_buf_1)
   0.062    0.325    0.461    6.349 v u_powermon/fanout5791/X (sg13g2_buf_1)
   0.136    0.702    0.894    7.579 v u_powermon/fanout5790/X (sg13g2_buf_1)
   0.056    0.294    0.550    8.129 v u_powermon/fanout5786/X (sg13g2_buf_1)
   0.212    1.059    0.866   10.033 v u_powermon/_6315_/Y (sg13g2_nand2_2)
   0.109    0.814    1.054   11.086 ^ u_powermon/_6319_/Y (sg13g2_a21oi_2)
                                      -0.240   slack (VIOLATED)

Each round sized ``fanout13434`` to drive 2, the legalizer moved it
14.8 um, and the shared rounds' bound of 10 um (flow/eco_placement.tcl)
sent it back to drive 1. Five drive-1 buffers on the path take 0.45 to
0.81 ns each.

The fourth round, which is the flight's own, now also sizes every
buffer of drive 1 or 2 whose stage takes over 0.4 ns on a failing path
to drive 4, with every other cell locked and 40 um of room, and routes
their nets again (flow/flight/eco_chains.tcl, commit 29c395c). The fifth
round then runs the shared repair once more. The first form of the
fourth round, which only removed rebuffer runs, found none and passed the
third round's database on; it was stopped during the fifth round for
this change.

5 Fourth and fifth rounds, and the final stage
==============================================

The fourth round (chains stage hash 21a0e24e69686d71) found no run of
rebuffer cells and five weak buffers, sized all five without sending one
back, and routed their 8 nets again without violations. The fifth round
found nothing to repair (5_4_eco_4.log, 5_4_eco_5.log):

.. code-block:: text

   eco round 4: 0 runs of rebuffer cells, 0 cells
   eco round 4: 5 buffers of drive 1 or 2 over 0.4 ns on failing paths
   eco round 4: 5 buffers sized, 0 kept
   eco round 4: 8 nets to route again
   eco round 4, after routing: setup wns 0.106 ns tns 0.00 ns, hold wns 0.021 ns
   eco round 5, routed: setup wns 0.106 ns tns 0.00 ns, hold wns 0.021 ns tns 0.00 ns
   eco round 5, routed: slew 0, load 0 violations
   eco round 5: nothing to repair

The worst setup path left in the ECO's view is the synthesis bank's
``w01_history[459]`` (+0.106 ns). The final stage (hash
332b4cca73831c59) wrote the GDS. Of the project's own checks on the
flight database, the floorplan check passed (lane fences 0.548 to 0.557)
and the clock report failed its own targets on the tree stage's database:
``clk`` spread 0.870 ns against 0.30 ns, and latest insertion 4.135 ns
against 4.0 ns, at the adder tree's ``u_sum`` registers under their clock
gate (f3's tree: 0.810 and 4.152 ns).

The routed layout (scripts/layout_picture.py on 6_final.odb) is below;
the monitor's channel cells (cyan) sit in their lane fences at the west
ends, as in f2 and f3.

.. image:: f4_layout.png

6 Sign-off
==========

``make signoff RECORD=1 REVISION=flight NUM_CORES=8`` ran the own checks
and the whole sign-off run on this database at commit 29c395c, with the
flight's rows removed from signoff/pending beforehand, since each named a
figure of f2. The run passed (runs/f4_signoff_whole.txt):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 386 s
   PASS  electrical   19 of 19 items passed, 766 s
   PASS  slack        39 of 39 items passed, 769 s
   PASS  drc          3 of 3 items passed, 1245 s
   PASS  clocks       16 of 16 items passed, 1459 s
   PASS  mutants      2 of 2 items passed, 1781 s
   SIGNOFF PASS megrim_dbf_flight: 30 passed; not applicable: rebuilt, levels, faults, record

The flight's worst setup slack at sign-off is +0.106 ns at the slow
corner (the ECO's view read +0.106 ns), hold +0.021 ns at the fast
corner, and the shift mode's setup +0.748 ns. No antenna net and no pin
over a slew or load limit is left. The make target ended with an error
for the own clock report alone (section 5); the scan shift simulation
(SCAN PASS, chains of 1,881 flip-flops on ``clk`` and 97 on ``pclk``) and
the four-state simulation (XPROP PASS) passed.

Release runs (``signoff run ... --release``, seven jobs each) on c1's and
f4's databases at commit 6c6f4eb passed on both, with the release bars
and nothing pending (runs/c1_release_whole.txt, runs/f4_release_whole.txt):

.. code-block:: text

   SIGNOFF PASS megrim_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS megrim_dbf_flight: 31 passed; not applicable: rebuilt, levels, faults

At a release the mutants check counts the design's own bench alone; the
datapath clock gate's enable stuck at 1 survives there (96.7% caught),
as the README's Known weaknesses state.

7 The revisions compared
========================

The table below compares run c1's base with f4's flight, both from their
whole sign-off runs (scripts/compare_revisions.py, which reads the two
sign-off reports, global-route logs and floorplan check logs).

.. include:: f4_comparison.rst
