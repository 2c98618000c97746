.. ==========================================================================
.. p5_placement.rst : placement after the RTL and outline fixes of p4
.. ==========================================================================

===============================================
p5 Placement, registered transform input
===============================================

1 Run
=====

The RTL with band 3 registered before the synthesis transform and the APB
request copied into ``clk`` was synthesized by ``flow/synth.tcl`` (89,579
cells) and placed in the outline of 2916.48 x 1833.30 um with a keep-out
of 731.04 x 721.98 um. The flow was run as ``make place``.

2 Result
========

The figures after detailed placement are given below next to p4 (slow
corner, placement parasitics, ideal clocks, 5% derates, 0.26 ns
uncertainty).

===========================================  ============  ============
Figure                                       p4            p5
===========================================  ============  ============
Cells of the synthesis                       89,393        89,579
Repair buffers                               13,322        13,415
Worst setup slack                            -4.43 ns      -2.07 ns
Total negative slack                         -929.65 ns    -454.19 ns
Violating endpoints                          -             1,437
Utilization (doc/floorplan.rst definition)   53.6%         50.0%
Lane fence density                           55% to 59%    52% to 54%
Floorplan check                              fail          pass
Flow check (constraints, macros, supplies)   fail          pass
Placer's routing overflow estimate           -             790 (27.8% of tiles)
===========================================  ============  ============

The floorplan check reads ``utilization 0.500 (cells 1818499 um2, free
3636739 um2)``, every region between 52.1% and 53.6%, and nine chains of
1,732 flip-flops on ``clk`` and 96 on ``pclk``.

The worst path still runs from the stored bands through the synthesis
transform into the history (-2.07 ns). Its 40 cells hold two carry trees
and a chain of nine ``rebuffer`` cells of drive 1 that the setup repair
strung on the net between them:

.. code-block:: text

   Startpoint: u_synthesis.band_im[22]$_DFFE_PN0P_
   Endpoint: u_synthesis.w01_history[457]$_DFFE_PN0P_
   ... rebuffer15732/X ... rebuffer15699/X (sg13g2_buf_1, nine in a row)
   -2.07   slack (VIOLATED)

The failing endpoints are spread over the units: 88 in the synthesis
history (worst -2.07 ns), the synthesis products (-1.75 ns), the weight
stages of every lane (-1.2 to -1.5 ns), the analysis sums of lanes 0, 1,
4 and 5 (-0.8 to -1.4 ns) and the tree outputs (-1.26 ns). The target at
placement, about -0.43 ns, is not met.

3 Next
======

* Remove the ``rebuffer`` chains after the setup repair (they are 240
  cells) and repeat the repair.
* Give the adder tree and the synthesis bank a region of their own east of
  T1 and in the east column, since the picture shows them spread along the
  east edge and into the north gap.
* Split the weight stage's product and sum over two cycles, which the
  latency budget allows (eight spare cycles).
