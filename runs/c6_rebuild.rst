.. ==========================================================================
.. c6_rebuild.rst : both revisions built again on a replaced machine
.. ==========================================================================

=========================================================================
c6 and f9 Both revisions from an empty build folder on a replaced machine
=========================================================================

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

The session that started the runs ended about six hours after its
start, at 00:25 UTC, before either run reached the sign-off tool. The
base had then applied its metal patch and was in the final stage, and the
flight was routing its fourth ECO round's ``test_mode`` buffer. The build
folder was kept on the machine, so in the next session the same two
commands were run again at commit 1e92541 from 01:11 UTC. That commit
adds run records only, so every stage hash was unchanged and make resumed
at the first stage without a stamp. The base ran its final stage and
sign-off; the flight ran its fourth and fifth ECO rounds, its macro-pin
and patch steps, the final stage and sign-off. The logs are
``c6_signoff_4f43ad5.log``, ``f9b_signoff_4f43ad5.log``,
``c6_signoff_1e92541.log`` and ``f9_signoff_1e92541.log`` of the build
folder, which is not kept. The flight's run f8 was built at 7 threads
(runs/c5_reset_rebuild.rst, section 1); f9 ran at 8.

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
                                                 same                   same
ECO round 5, after its repair                    +0.007, 0.00, +0.020   +0.031, 0.00, +0.021
                                                 +0.011, 0.00, +0.020   same
SRAM inputs over their slew limit, buffers       1 (macro 1 ``A_WEN``,  0
                                                 29.8 um), same         same
Metal patch list, patches on their nets          1, lane 4 ``_06976_``  1, lane 7 ``_01589_``
                                                 same                   same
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

3 Sign-off
==========

Both runs ended with ``rc=0``. The own scripts passed on both, and the
sign-off tool gave the lines below (runs/c6_signoff_whole.txt and
runs/f9_signoff_whole.txt).

::

    SIGNOFF PASS megrim_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS megrim_dbf_flight: 30 passed; not applicable: rebuilt, levels, faults, record

With ``RECORD=1`` each run wrote its 18 figures to runs/signoff.csv, and
the file came out unchanged, so every recorded figure equals c5's and
f8's. The table below gives the main ones from the sign-off reports.

=========================  ==================  ==================
Figure (sign-off)          c5, then c6         f8, then f9
=========================  ==================  ==================
Setup slack (ns)           +0.011, same        +0.031, same
Hold slack (ns)            +0.020, same        +0.021, same
Synthesized cells          92,814, same        97,459, same
Wire length (um)           6,755,719, same     7,106,086, same
Power (mW)                 265.7, same         274.4, same
Worst static IR drop       0.546%, same        0.372%, same
DRC                        clean, same         clean, same
=========================  ==================  ==================

The layout pictures drawn from c6's and f9's final databases with
scripts/layout_picture.py are byte for byte those of runs c5 and f8
(runs/c5_layout.png and runs/f8_layout.png), so no new picture is kept.

The mutant step drew differently from c5 and f8. On both revisions it
caught 29 of 30 mutants of the ``all`` draw (93.3% by the design's own
bench alone) and 20 of 20 of the control draw. The survivor is band 1's
trajectory read enable stuck at 1, as before. The mutant that removes the
reset of ``ch_valid_q``, a survivor in f8, was proved equivalent by the
tool in both runs.

4 Outcome
=========

The committed files rebuild both signed-off layouts: a replaced machine,
starting from an empty build folder, reached the same flow figures, the
same recorded sign-off figures and SIGNOFF PASS on both revisions. The
one open difference is the base's fifth ECO round figure of section 2,
+0.011 ns here against +0.007 ns in c5's record, whose log is lost; the
stages after it and sign-off agree with c5.

``make views`` and ``make views REVISION=flight`` then ran at commit
ce98082 on the same databases, 4 threads each, and exited 0. Each wrote
the abstract LEF, the slow, typical and fast Liberty models (one corner a
session), the netlist, SPEF, GDS and SDC under ``build/views``. The views
of the old machine are lost, so these were not compared with them.
