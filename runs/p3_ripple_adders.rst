.. ==========================================================================
.. p3_ripple_adders.rst : placement of the netlist with ripple adders
.. ==========================================================================

===============================
p3 Placement with ripple adders
===============================

1 Run
=====

The netlist of s2 (Booth multipliers, ripple adders, 88,279 cells) was
placed in an outline of 2830.08 x 1780.38 um, with ``test_mode`` held at 0
by case analysis in the functional constraints. The run was stopped after
placement repair, since its timing decided the next synthesis.

2 Result
========

The resizer report at the slow corner, with placement parasitics, shows
the worst path from the adder tree into the synthesis history:

.. code-block:: text

   wns max -14.92
   Startpoint: u_sum.out_re[1]$_DFF_PN0_
   Endpoint: u_synthesis.w23_history[585]$_DFFE_PN0P_
        22.99   data arrival time
       -14.92   slack (VIOLATED)

The path runs through 36 cells, 25 of them an a21oi and nor2 carry chain,
the ripple carry of the transform's adders.

The scan shift simulation (``scripts/scan_shift_sim.sh``) passed on this
run's placed netlist: nine chains, 1,720 and 1,721 flip-flops on ``clk``
and 96 on ``pclk``.

3 Fix
=====

The synthesis maps carries with Han-Carlson trees
(``-extra-map +/choices/han-carlson.v``). Outside the flow the same
recipe gave 87,859 cells, against 87,011 with ripple adders, 87,212 with
Sklansky and 90,154 with Kogge-Stone trees.
