.. ==========================================================================
.. p7_second_repair.rst : placement with the repair chains removed
.. ==========================================================================

=======================================
p7 Placement, second setup repair pass
=======================================

1 Run
=====

``flow/resize.tcl`` now removes the 240 ``rebuffer`` cells that the first
setup repair pass leaves on side paths, and runs the pass again. The
netlist, outline and constraints are those of p5 (89,579 cells). The run
used four threads.

.. code-block:: text

   Rebuffer cells after the first pass: 240

2 Result
========

The figures after detailed placement are given below (slow corner,
placement parasitics, ideal clocks).

===========================================  ============  ============
Figure                                       p5            p7
===========================================  ============  ============
Worst setup slack                            -2.07 ns      -2.15 ns
Total negative slack                         -454.19 ns    -169.64 ns
Utilization (doc/floorplan.rst definition)   50.0%         50.0%
Floorplan check                              pass          pass
Flow check                                   pass          pass
===========================================  ============  ============

The total falls to 37% of p5, and the worst path is the same one, from the
stored bands through the synthesis transform into the history:

.. code-block:: text

   Startpoint: u_synthesis.band_re[39]$_DFFE_PN0P_
   Endpoint: u_synthesis.w23_history[583]$_DFFE_PN0P_
   -2.15   slack (VIOLATED)

The picture of this run is runs/p7_layout.png.

3 Next
======

The transform is two carry trees deep, and its operands and the history
are spread over the east column and the south-east corner. The next
change is a register between the two butterfly levels of the transform,
which the schedule allows if step 6 reads the history one place earlier,
and a region for the adder tree and the synthesis bank.
