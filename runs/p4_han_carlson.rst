.. ==========================================================================
.. p4_han_carlson.rst : placement of the netlist with Han-Carlson adders
.. ==========================================================================

==================================
p4 Placement, Han-Carlson adders
==================================

1 Run
=====

The flow's synthesis with Booth multipliers and Han-Carlson carry trees
gave 89,393 cells. The netlist was placed in the outline of p3, with one
setup repair pass after placement repair.

2 Result
========

The figures after detailed placement are given below (slow corner,
placement parasitics, ideal clocks, 5% derates, 0.26 ns uncertainty).

===========================================  ============
Figure                                       p4
===========================================  ============
Worst setup slack                            -4.43 ns
Total negative slack                         -929.65 ns
Repair buffers                               13,322
Utilization (doc/floorplan.rst definition)   53.6%
Lane fence density                           55.1% to 59.4%
===========================================  ============

The failing endpoints by unit were counted with an STA script on
``3_place.odb``: 264 endpoints in the synthesis history (worst -4.43 ns),
the synthesis operand and product registers (-2.4 ns), the tree outputs
(-1.3 ns), and one crossing path:

.. code-block:: text

   Startpoint: u_apb.held_address[10]$_DFFE_PP_
   Endpoint: u_regs.delay[57]$_DFFE_PN0P_
        -1.65   slack (VIOLATED)

The picture (runs/p4_placement.png, lanes in blue, green, gold and
purple, adder tree and synthesis bank in red, control in grey) shows the
synthesis bank spread over the east column, the south-east corner and
the north gap between T2 and T3.

The floorplan check failed on utilization (53.6% against 47% to 53%), and
the flow check on 13,322 repair buffers without supply connections and on
cells under the keep-out whose followpin rail the grid had cut.

3 Fix
=====

* RTL: band 3 is registered before the synthesis transform, and the APB
  request is copied into ``clk`` before its decode, so the crossing path
  ends on a register (doc/interface.rst, section 5).
* Flow: ``global_connect`` after the setup repair, and a one-row
  placement blockage under the keep-out.
* Outline: 2916.48 x 1833.30 um, sized with the repair buffers measured
  here (doc/floorplan.rst).
