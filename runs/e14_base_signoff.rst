.. ==========================================================================
.. e14_base_signoff.rst : the base's ECO stage without the diode return
.. ==========================================================================

=====================================================
e14 The base's ECO stage without the diode return
=====================================================

1 Run
=====

Run e13 showed that the ECO stage's return of SRAM edge diodes cost the
base two sign-off checks (runs/e13_bounded_moves.rst, section 3). The
return was taken out (commit 9ad32b1); the bound on sized cells stays
(flow/eco_placement.tcl). The ECO stage's files have not changed since,
so the base's ECO and final stages were run again on p13's routes at
commit 5fbb978 (``make final NUM_CORES=8``, work folder build/flow/base;
route stage hash dc2a971d219d39b8, ECO stage hash 188eade4129a1556, final
stage hash ef7dff62e368128c), beside the flight's run f3. The same hashes
hold at commit bc7e372 and after it, whose changes are the flight's own
(checked with the Makefile's stage hashes before and after the change).

2 ECO rounds
============

The rounds read as follows in the ECO's view, slow corner for setup and
fast corner for hold, in ns (5_4_eco*.log):

=====================  ==========  ==========  ===================================
Round                  Setup       Hold        Repair
=====================  ==========  ==========  ===================================
Routed (p13's routes)  -0.895      -0.071      -
1, after the repair    +0.156      -0.103      183 diodes, 19 clock buffers,
                                               2 cells sized, 53 hold cells;
                                               0 cells kept at their sites
2, after the repair    +0.156      +0.020      14 diodes, 7 hold cells
3, after the repair    +0.156      +0.020      1 slew buffer, 1 inverter sized,
                                               1 hold cell; 0 slew and 0 load
                                               misses in the ECO's view
=====================  ==========  ==========  ===================================

No sized cell moved more than 10 um, so the bound sent none back. These
figures equal those of p13's own ECO stage (runs/p13_corner_rc.rst,
section 3.5).

3 Sign-off
==========

The first whole run (``make signoff RECORD=1 NUM_CORES=8``) ended
``SIGNOFF FAIL`` with 27 checks passed. Its only failures were the two
pending rows of e13, which sign-off holds against a check that passes:

::

   FAIL  antenna      1 of 2 items passed, 331 s
           fail pending/*: nothing fails under the pending row megrim_dbf:antenna: remove the row
   FAIL  electrical   19 of 20 items passed, 1139 s
           fail pending/*: nothing fails under the pending row megrim_dbf:electrical: remove the row

The two rows were removed from signoff/pending and the whole run was made
again on the same database (``make signoff RECORD=1 NUM_CORES=8``,
runs/e14_signoff_whole.txt):

::

   SIGNOFF PASS megrim_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ============  ============  ============
Figure                                 p13 rebuild   e13           e14
=====================================  ============  ============  ============
Verdict                                PASS          FAIL          PASS
Setup, slow corner, func (ns)          +0.156        +0.156        +0.156
Worst of shift, slow corner (ns)       +1.043        +1.061        +1.043
                                       (recovery)    (recovery)    (recovery)
Hold, fast corner (ns)                 +0.020        +0.017        +0.020
Antenna nets                           0             3             0
Pins over the slew limit               0             1             0
Worst slew at a limit (ns)             -             0.742 of      0.584 of
                                                     0.595         0.595
Static IR drop, VDD and VSS (%)        0.153, 0.309  0.154, 0.307  0.153, 0.309
Power (mW)                             234.4         234.4         234.4
Wire length (m)                        6.827         6.828         6.827
=====================================  ============  ============  ============

The worst setup paths at the slow corner are inside the lanes: lane 6's
analysis bank (``analysis.quarter[4]`` to ``analysis.band_sample[11]``,
+0.156 ns) and lane 3's weight (``weight.second_product[7]`` to
``weight.re_pending[1]``, +0.194 ns). The worst hold paths at the fast
corner are scan paths into the sequencer and register file (+0.020 ns).
The port skew of ``clk`` reads 0.330 ns against 0.5 ns, and the worst
clock slew 113.6 ps against 150 ps at the typical corner.

The own scripts ran on the same database as part of ``make signoff``:
the floorplan check, the four-state simulation and the scan shift
through all nine chains (1,778 to 1,779 flip-flops in chains 0 to 7, 96
in chain 8) passed; the clock report failed its own skew target as
before (``clock_report: fail clk skew 0.771 ns over 0.30 ns``; run t1),
so ``make signoff`` exits with an error after the sign-off's PASS.

The layout picture is runs/e14_layout.png (lanes in blue, green, gold and
purple, adder tree and synthesis bank in red, control in grey, macros in
slate, the monitor keep-out in pink).
