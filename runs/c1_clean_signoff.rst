.. ==========================================================================
.. c1_clean_signoff.rst : the base rebuilt from a clean checkout
.. ==========================================================================

==========================================
c1 The base rebuilt from a clean checkout
==========================================

1 Run
=====

The work folders of earlier runs were lost with their machine, so the
build folder was empty at the start of this run. ``make signoff RECORD=1
NUM_CORES=8`` was started on the new machine at commit b4d0b59, as the
first step of the session, and ran every level of the base from the
checkout: synthesis, floorplan, placement, tree, routing, the three ECO
rounds, GDS, the project's own checks and the whole sign-off run. The
flight's run f4 shared the machine at a lower priority. The commits made
while it ran changed only the flight's files and documents; the base's
stage hashes stayed as follows throughout (printed with the Makefile
before and after each commit):

==========  ================
Stage       Hash
==========  ================
netlist     41ddde1cc5459481
synth       99fac265df8182e8
floorplan   e6c343477d7adc62
place       91664dd337b61710
cts         ed5ba4b912093ba6
route       dc2a971d219d39b8
eco         188eade4129a1556
final       ef7dff62e368128c
==========  ================

The route, ECO and final hashes are those of run e14.

2 Result
========

The sign-off run ended as follows (build/signoff/megrim_dbf):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 647 s
   PASS  clocks       16 of 16 items passed, 928 s
   PASS  lvs          11 of 11 items passed, 896 s
   PASS  rtl          7 of 7 items passed, 1595 s
   SIGNOFF PASS megrim_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make: *** [Makefile:247: signoff] Error 1

Every figure that it recorded equals run e14's, so runs/signoff.csv was
left unchanged by the recording. Every stage's own figures read along the
way equal those of p13 and e14 too:

=====================================  ===================================
Figure                                 c1 (equal to e14)
=====================================  ===================================
Clock report on the tree (clk)         3.179 to 3.950 ns, spread 0.771 ns
Global route, flow's view              -0.508 ns, hold -0.270 ns
ECO round 1, routed                    -0.895 ns, hold -0.071 ns
ECO rounds 1 to 3, after the repair    +0.156 ns, hold +0.020 ns
Setup, sign-off, slow corner           +0.156 ns (shift +1.043 ns)
Hold, sign-off, fast corner            +0.020 ns
Port skew, sign-off                    0.330 ns
IR drop, worst rail                    0.31% (3.706 mV)
Power, workload                        234.4 mW
Logic cells (size check)               92,641
Wire length                            6.827 m
=====================================  ===================================

The make target exits with an error because one of the project's own
checks fails: the clock report reads a ``clk`` spread of 0.771 ns against
its own target of 0.30 ns (run t1). The floorplan check, the four-state
simulation (XPROP PASS, 1,765 cycles) and the scan shift simulation
through all nine chains (SCAN PASS, 1,778 or 1,779 flip-flops on the
eight ``clk`` chains, 96 on ``pclk``) pass.

The layout is e14's (runs/e14_layout.png); no new picture was made, since
every figure of the database equals e14's.

3 Stage times
=============

On this machine the stages took as follows on eight threads, beside
run f4 (ORFS's own elapsed times, and the stage stamps' times for the ECO stage):

==============================  ============
Stage                           Time
==============================  ============
Synthesis                       2 min
Floorplan                       2 min
Global placement                3 min
Placement repair and legalizer  16 min
Tree and its repair             7 min
Global route and its repair     26 min
Detailed route                  35 min
ECO, three rounds               42 min
Finishing, report and GDS       8 min
Own checks                      4 min
Sign-off run (eight jobs)       27 min
==============================  ============

The whole ``make signoff`` took 2 h 51 min, from 17:28 to 20:19.
