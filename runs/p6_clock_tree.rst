.. ==========================================================================
.. p6_clock_tree.rst : first clock tree on the p5 placement
.. ==========================================================================

==========================
p6 First clock tree
==========================

1 Run
=====

``make cts`` on the database of p5: the flow's tree builder with a cluster
size of 8 (the kit's fanout limit), a buffer distance of 100 um, then
``flow/post_cts.tcl`` (constraints read again with the tree built, setup
and hold repair with a hold margin of 50 ps, legalization, supplies).

2 Result
========

The figures of the flow's report after the tree are given below (slow
corner for setup, placement parasitics, propagated clocks).

===========================================  ============  ============
Figure                                       p5 (placed)   p6 (tree)
===========================================  ============  ============
Worst setup slack                            -2.07 ns      -2.49 ns
Total negative slack                         -454.19 ns    -912.09 ns
Hold endpoints repaired                      -             1,451
Hold buffers                                 -             978
``clk`` latency, least to most               -             1.31 to 4.59 ns
``clk`` setup skew                           -             3.49 ns
``pclk`` setup skew                          -             0.48 ns
===========================================  ============  ============

The report of the tree:

.. code-block:: text

   Clock clk
      4.59 source latency u_cadence.datapath_on$_DFF_PN1_/CLK ^
     -1.31 target latency g_lane[5].u_gate.u_cell/CLK ^
      3.49 setup skew

The nine clock gates split ``clk`` into separate trees (``sum_clk`` alone
has 1,916 sinks, each lane's gated clock about 1,500), and the builder
does not balance the gated branches against the free ones. The skew of
3.5 ns eats the period.

3 Next
======

* Balance the gated branches against the free registers: build the tree
  of each gated clock first and insert delay at the free branch, or give
  the gates a fixed place at the centre of their lane with a trunk of
  equal length.
* The routing overflow, clock skew per clock and hold after repair are to
  be taken again once the setup repair at placement has removed the
  ``rebuffer`` chains of p5.
