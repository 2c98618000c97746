.. ==========================================================================
.. p8_trial_mapping.rst : placement of the pipelined bank, first mapping
.. ==========================================================================

=====================================================
p8 Pipelined synthesis bank, top level on the mapper
=====================================================

1 Run
=====

Run p7 left three causes at the top level: the transform was two carry
trees deep, the 12 x 21 bit products took 9.0 ns, and the 18-bit output
adder of the tree took 8.3 ns through 35 gates. The paths showed chains of
``a21oi`` and ``o21ai`` gates, one or two a bit, which is a ripple carry.
Three changes went into this run:

* the butterflies of the transform are registered, and step 6 of the tap
  program reads the history one place earlier, so the latency stays;
* each synthesis product is split at bit 10 of its operand and the halves
  are added a cycle later (latency 33 cycles, doc/spec.rst section 3.3);
* the top level is mapped by ABC's standard-cell mapper with gate sizing in
  place of the delay-target script. In a trial on one 12 x 21 bit product
  this took the path from 6.25 to 4.84 ns (slow corner, no wires).

The netlist had 92,790 cells. Placement was stopped after the setup repair,
since the result below showed the cause.

2 Result
========

The figures after the placement repair are given below (slow corner,
placement parasitics, ideal clocks).

==============================================  ============  ============
Figure                                          p7            p8
==============================================  ============  ============
Worst setup slack                               -2.15 ns      -2.15 ns
Total negative slack                            -169.6 ns     -274.1 ns
Adder tree output (``u_sum`` out)               -1.05 ns      +0.34 ns
Synthesis products                              -1.79 ns      +2.23 ns
Butterflies to history                          -2.15 ns      -2.15 ns
==============================================  ============  ============

The products and the tree output are repaired. The new worst path is a
single 20-bit sum of two butterfly registers, still a ripple carry of 40
``nand2`` and ``o21ai`` gates:

.. code-block:: text

   Startpoint: u_synthesis.sum_13_im[1]$_DFFE_PN0P_
   Endpoint: u_synthesis.w01_history[481]$_DFFE_PN0P_
     0.49 ^ u_synthesis.sum_13_im[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     ...    40 gates of nand2 and o21ai
    10.22 ^ u_synthesis.w01_history[481]$_DFFE_PN0P_/D
    -2.15   slack (VIOLATED)

3 Cause and next step
=====================

The ripple carry is made before the standard-cell mapping, by the generic
ABC pass inside Yosys's ``synth``. In a trial without that pass the same
add and subtract pair mapped to 10 gates and 1.61 ns, against 22 gates and
3.81 ns with it. Skipping the pass for the whole design gave 97,193 cells,
over the ceiling of 93,000. Run p9 therefore skips it only for the
synthesis bank and the adder tree, each kept as a module, maps the split
products in a module of their own (``dbf_product``) with the lanes, and
clears the bank's history by valid bits rather than on each of its 1,092
bits.
