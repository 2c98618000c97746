.. ==========================================================================
.. c6_rebuild.rst : both revisions built again from an empty build folder
.. on a replaced machine, commit 4f43ad5
.. ==========================================================================

=====================================================================
c6 and f9 Both revisions from an empty build folder at commit 4f43ad5
=====================================================================

1 Run
=====

The machine that built runs c5 and f8 was replaced, and its build folder
was lost with it. On the new machine, with an empty build folder, ``make
signoff RECORD=1 NUM_CORES=8`` (the base, run c6) and ``make signoff
RECORD=1 REVISION=flight NUM_CORES=8`` (the flight, run f9) were started
side by side at 18:35 UTC from commit 4f43ad5. That commit differs from
the commits of c5 (141b4c9) and f8 (efcad81) in documents, run records
and scripts/power_groups.py only: every stage input is the same. The aim
is to show that the committed files give the signed-off layouts again.

The session that started the runs had to end about six hours after its
start, before either run reached the sign-off tool. This record gives
what the two runs had printed by then (logs ``c6_signoff_4f43ad5.log``
and ``f9b_signoff_4f43ad5.log`` of the build folder, which is not kept).
The flight's run f8 was built at 7 threads (runs/c5_reset_rebuild.rst,
section 1); f9 runs at 8.

2 Figures against c5 and f8
===========================

Each figure below is printed by the flow's own log.

===============================================  =====================  =====================
Figure (flow's view)                             c5, then c6            f8, then f9
===============================================  =====================  =====================
Hold buffers after the tree                      874, 874               826, 826
First global route, Metal2 and Metal3 usage      44.29% 46.69%, same    39.93% 42.96%, same
Repair on the global routes, end                 -0.598 ns on 31, same  -0.415 ns on 8, same
Detailed route, wire length                      6,754,470 um, same     7,102,177 um, same
ECO round 1, routed                              -0.499, -5.39, -0.210  -0.336, -3.80, -0.080
                                                 same                   same
ECO round 1, after its repair                    -0.530, -5.63, -0.014  -0.911, -7.88, -0.210
                                                 same                   same
ECO round 2, after its repair                    -0.466, -4.44, +0.011  (not in the record)
                                                 same                   +0.034, 0.00, +0.021
ECO round 3, routed                              -0.466, -4.44, +0.011  +0.034, 0.00, +0.021
                                                 same                   same
ECO round 3, after its repair                    -0.497, -4.94, +0.020  +0.032, 0.00, +0.021
                                                 same                   same
ECO round 4, buffers                             13 drivers, test_mode  test_mode only
                                                 same                   same
ECO round 4, after routing                       -0.020, -0.02, +0.020  +0.031, 0.00, +0.021
                                                 same                   not reached
ECO round 5, after its repair                    +0.007, 0.00, +0.020   +0.031, 0.00, +0.021
                                                 +0.011, 0.00, +0.020   not reached
SRAM inputs over their slew limit, buffers       1 (macro 1 ``A_WEN``,  0
                                                 29.8 um), same         not reached
Metal patch list, patches on their nets          1, lane 4 ``_06976_``  1, lane 7 ``_01589_``
                                                 same                   not reached
===============================================  =====================  =====================

ECO figures are setup WNS, setup TNS and hold WNS in ns, at the slow
corner for setup and the fast corner for hold, on the extracted routes.
For c5 and f8 they are those of runs/c5_reset_rebuild.rst, sections 4
to 7.

Every figure that both runs reached is equal, except one: the base's fifth
ECO round ended at +0.011 ns on c6, where section 6 of the c5 record gives
+0.007 ns. The rounds before it are equal to the picosecond, and c5's
macro-pin step and sign-off read +0.011 ns (section 6 of that record and
runs/c5_signoff_whole.txt). c5's round-5 log was
lost with the old machine, so which figure that round printed can no
longer be read; the cause of the difference is not known.

3 Outcome
=========

At 00:25 UTC, when the session stopped the runs, c6 had applied its
metal patch (``5_4_eco_7``) and was in the final stage, and f9 was
routing its fourth ECO round's ``test_mode`` buffer. Up to there both runs repeated c5 and f8 in every figure that the
flow printed, except the base's fifth-round figure above; the flight did so
at 8 threads where f8 ran at 7. Neither run finished the final stage or reached the own scripts or the sign-off tool, so this record
does not show that the committed files give a signed-off layout again:
that needs both runs whole (about 6.5 h side by side on this machine,
sign-off included). The sign-off results of both revisions remain those
of runs c5 and f8.
