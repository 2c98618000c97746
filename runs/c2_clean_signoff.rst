.. ==========================================================================
.. c2_clean_signoff.rst : both revisions from a clean checkout, scan_en
.. timed in the shift mode
.. ==========================================================================

==================================================================
c2 and f5 Both revisions from a clean checkout of commit c8b6d04
==================================================================

1 Run
=====

Commit c8b6d04 made the shift mode time ``scan_en`` (run t2, section 4)
and changed the comments of the flow's hooks on its setup, which changed
the tree-stage hashes of both revisions. A new clone of that commit, with
an empty build folder of its own, ran ``make signoff RECORD=1
NUM_CORES=8`` (the base, run c2) and ``make signoff RECORD=1
REVISION=flight NUM_CORES=8`` (the flight revision, run f5) side by side
from 23:54: every level of each revision from the checkout, the flight
through its eco/ patches and its fourth and fifth ECO rounds, the own
checks and the whole sign-off run. This is the first time the flight was
built in one ``make signoff`` from an empty folder.

The stage hashes at that commit are as follows.

==========  ================  ================
Stage       Base (c2)         Flight (f5)
==========  ================  ================
netlist     41ddde1cc5459481  5080565bd18c96d7
synth       99fac265df8182e8  302512300f76b623
floorplan   e6c343477d7adc62  4de8c95d22e198f8
place       91664dd337b61710  ef84b9b50cc789f3
cts         8ef23bda57a91872  66fc5d1e592a63b6
route       6abf713e29ef84b3  5925e20a5a1e139e
eco         a5df474e54408346  e12142a55aebcb67
chains      -                 6bb61358cba09f40
final       2f97ca8509ac7967  808b981e7b2bdd93
==========  ================  ================

The synthesis to placement hashes are those of c1 and f4. The tree-stage
databases (``4_cts.odb``), the detailed routes (``5_2_route.odb``) and,
for the base, the finished database (``6_final.odb``) have the same MD5
sums as c1's and f4's: the rebuild repeated them bit for bit at eight
threads. Only the GDS files differ, in their header's date.

2 Base, run c2
==============

The sign-off run ended as follows (runs/c2_signoff_whole.txt):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 469 s
   PASS  clocks       16 of 16 items passed, 762 s
   PASS  lvs          11 of 11 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1504 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS megrim_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make: *** [Makefile:247: signoff] Error 1

Every recorded figure of the layout equals c1's (setup +0.156 ns, hold
+0.020 ns, 234.4 mW). Three recorded figures
moved, all with ``scan_en``'s paths in the shift mode: timed endpoints
86,699 to 101,035, exceptions 7 to 9 and excepted endpoints 28,766 to
28,958 (run t2, section 4).

The make target exits with an error because the clock report fails its
own skew target, as on c1 (``clk`` spread 0.771 ns against 0.30 ns; runs
t1 and t3). The floorplan check, the four-state simulation (XPROP PASS,
1,765 cycles, 395 beam samples) and the scan shift simulation through
all nine chains (SCAN PASS) pass.

The whole ``make signoff`` took 3 h 5 min (c1: 2 h 51 min), beside the
flight's run at eight threads and, in its first hour, two scratch sign-off
runs at six jobs each.

3 Flight, run f5
================

The sign-off run ended as follows (runs/f5_signoff_whole.txt):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 515 s
   PASS  slack        39 of 39 items passed, 1510 s
   PASS  routing      6 of 6 items passed, 1686 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS megrim_dbf_flight: 30 passed; not applicable: rebuilt, levels, faults, record
   make: *** [Makefile:247: signoff] Error 1

The finished database has the same MD5 sum as f4's, and every recorded
figure of the layout equals f4's (setup +0.106 ns, hold +0.021 ns,
242.6 mW). As on the base, three recorded figures moved with
``scan_en``'s shift paths: timed endpoints 91,603 to 106,757, exceptions
7 to 9 and excepted endpoints 30,426 to 30,620.

The floorplan check against the base's database, the four-state
simulation of the flight's sources (XPROP PASS, 1,765 cycles) and the
scan shift simulation through all nine chains (SCAN PASS) pass. The clock
report fails its own targets as on f4: ``clk`` spread 0.870 ns against
0.30 ns and latest insertion 4.135 ns against 4.0 ns.

The whole ``make signoff REVISION=flight`` took 4 h 2 min from the empty
folder, beside the base's run and, after it, the base's release run.

4 Outcome
=========

Both revisions rebuild from a clean checkout to the same databases and
sign off with ``scan_en`` timed in the shift mode. The figures of the
README and runs/f4_comparison.rst stand for c2 and f5 as they did for c1
and f4.
