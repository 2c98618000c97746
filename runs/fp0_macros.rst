.. ==========================================================================
.. fp0_macros.rst : floorplan and grid on the macros alone
.. ==========================================================================

==================================
fp0: floorplan on the macros alone
==================================

1 Purpose
=========

Before the RTL elaborated, the floorplan scripts were run on a netlist
that holds only the twelve SRAM macros and the block's ports, in a
provisional outline of 2592.0 x 1620.0 um. The run placed the macros by
query, the pins from the pin order, the keep-out and the power grid, and
the floorplan check was run on its database.

2 Findings
==========

Metal5 straps over the whole core, as first drawn, stopped the grid
generator. Every Metal1 rail band under them was reported unconnected for
VSS:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (15.3600, 234.1400) - (2576.6400, 249.7000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (867.3600, 460.9400) - (2576.6400, 476.5000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The core straps on Metal5 were dropped. Metal1 now joins the TopMetal1
straps directly, and Metal5 is drawn only over the SRAMs. The run then
reported the rails of the 10 um gap between the delay-line columns, which
no strap reaches:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (437.7600, 430.7000) - (442.5600, 582.3400) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Row pieces under 20 um are now removed when the rows are cut. The
floorplan check then found the rows that cut_rows leaves across the
keep-out, since it cuts only at macros:

.. code-block:: text

   FAIL keepout: row ROW_391_3 is in the keep-out
   check_floorplan: 168 failures

The rows are now trimmed at the keep-out edge. After these three fixes
the grid was built without warnings and the check passed on everything
but utilization, which has no cells to measure. The pin placer of the
flow was run again on the database and kept every pin that the pin
script had placed.

3 Picture
=========

The picture of this run was drawn by a renderer outside the repository
and is not kept. The pictures of runs p7 (runs/p7_layout.png) and p10
(runs/p10_layout.png) are drawn by
scripts/layout_dump.tcl and scripts/layout_picture.py.
