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
