.. ==========================================================================
.. e13_bounded_moves.rst : the base's ECO stage with bounded moves
.. ==========================================================================

==============================================
e13 The base's ECO stage with bounded moves
==============================================

1 Run
=====

The flight's first ECO attempt showed that the ECO stage's legalization
could carry a sized cell far from its site (runs/f2_monitor_fences.rst,
section 7). The stage now bounds the moves (flow/eco_placement.tcl): a
sized cell moved more than 10 um goes back to its old master and site,
and an SRAM edge diode more than 50 um from its pin is set in front of
the pin again and keeps the new site only if that is nearer the pin. The
change is in the ECO stage of both revisions, so the base's stage was run
again on p13's routes (``make final``, eight threads, the route stage's
database kept, stage hash dc2a971d219d39b8).

In all three rounds of p13's own ECO stage no sized cell had moved more
than 0.5 um (build/exp/disp, the placed instances of each round's
database compared), so the bound on sized cells changes nothing in the
base. The diodes do change it: the first round set 241 of the base's
SRAM edge diodes in front of their pins.

2 First attempt
===============

The first attempt (commit 0bea813) ran its three rounds, and the final
stage stopped in its report on the supply connectivity:

::

   [WARNING PSM-0039] Unconnected instance sram_antenna_319/VDD at location (24.720um, 695.520um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The diodes that found no nearer site had gone back to their old sites
with the orientation of the row that the legalization had tried, so their
supply pins faced the wrong rails. A cell sent back now takes its old
row's orientation first and its location after it, since the location is
the corner of the oriented cell (commit dcba3a2). On a copy of the
flight's routed database the check then found no cell against its row's
orientation and no overlap (build/exp/flight_eco/guard_test.tcl).

3 Second attempt
================

The second attempt (commit dcba3a2) ran the three rounds and the final
stage. Its rounds read as follows in the ECO's view, slow corner for
setup and the fast corner for hold, in ns.

=====================  ==========  ==========  =========================
Round                  Setup       Hold        Moves
=====================  ==========  ==========  =========================
Routed (p13's routes)  -0.895      -0.071      -
1, after the repair    +0.156      -0.103      241 diodes set in front
                                               of their pins, 68 cells
                                               kept at their sites
2, after the repair    +0.156      +0.020      215 diodes, 71 kept
3, after the repair    +0.156      +0.017      214 diodes, 76 kept
=====================  ==========  ==========  =========================

The cells kept at their sites were all SRAM edge diodes that found no
nearer site; no sized cell of the base moved more than 10 um. Each round
took up again the diodes that were still over 50 um from their pins.

The whole sign-off run (``signoff run signoff/megrim_dbf.toml -j 7
--record``) passed setup and hold in both modes at every corner (setup
+0.156 ns at the slow corner, as in p13), but failed two checks that p13
had passed, both at the deskew SRAM of lane 5:

::

   FAIL  antenna      0 of 1 items passed, 552 s
           fail nets: 3 nets break an antenna rule: net1222 on Metal4 at g_lane[5].u_lane/deskew/line.memory/A_BIST_DIN[0] (ratio 231.82, at most 200.00), net1268 on Metal4 at g_lane[5].u_lane/deskew/line.memory/B_BIST_DIN[0] (ratio 233.09, at most 200.00), net1304 on Metal4 at g_lane[5].u_lane/deskew/line.memory/B_DIN[0] (ratio 235.37, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 1080 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[5].u_lane/deskew/line.memory/A_DIN[1] 0.7424 ns (at most 0.5952)

The three antenna nets are tie-offs of the SRAM's BIST and data inputs,
whose diodes sit 142 um from their pins, above the SRAM, where the
legalization before the global route had put them. The diode return
moved them and could not bring them nearer, so they went back; their
nets were routed again on Metal4 with the diode still far, and the
router's antenna check, which cannot see the SRAM's pins, passed them.
The slew pin's net, driven by a hold delay cell that has no larger
drive, also kept its far diode and was routed again, and the antenna
repair then hung a second diode on it 110 um from the pin. The diode
return therefore costs the base two checks and gains it nothing, since
p13's diodes closed both checks where they were.

The sign-off log is runs/e13_signoff_whole.txt. The figures against p13's
run are given below.

=====================================  ============  ============
Figure                                 p13 rebuild   e13
=====================================  ============  ============
Verdict                                PASS          FAIL
Setup, slow corner, func (ns)          +0.156        +0.156
Setup, slow corner, shift (ns)         +1.043        +1.061
Hold, fast corner (ns)                 +0.020        +0.017
Antenna nets                           0             3
Pins over the slew limit               0             1
Static IR drop, VDD and VSS (%)        0.153, 0.309  0.154, 0.307
Power (mW)                             234.4         234.4
Wire length (m)                        6.827         6.828
=====================================  ============  ============

The own checks on e13's database: the floorplan check, the four-state
simulation and the scan shift through all nine chains pass, and the
clock report fails its skew target as before (0.771 ns, run t1).

4 Outcome
=========

The return of SRAM edge diodes is taken out of the ECO stage, and the
bound on sized cells stays (flow/eco_placement.tcl, the commit after
dcba3a2). With it the base's ECO stage does what p13's did, since no sized
cell of p13 moved more than 0.5 um. That stage has not been run on the
base; until it is, signoff/pending carries e13's two checks.
