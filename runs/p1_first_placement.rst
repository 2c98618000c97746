.. ==========================================================================
.. p1_first_placement.rst : first placement with two-box lane fences
.. ==========================================================================

==========================================
p1: first placement, with two-box fences
==========================================

1 Setup
=======

The full design (126,859 cells before buffer removal) was placed in the
outline of doc/floorplan.rst. The lane fences were strips of equal area,
the bottom and top ones with a second box over the west gap beside the
delay-line array, and the third one with a second box beside the keep-out.

2 Global placement refused the fences
=====================================

The global placer stopped at once:

.. code-block:: text

   [INFO GPL-0015] Region area:                820387.085 um^2
   [INFO GPL-0017] Fixed instances area:       558942.250 um^2
   [INFO GPL-0019] Utilization:                   155.724 %
   [ERROR GPL-0301] Utilization 155.724 % exceeds 100%.

The fixed area is the same for every fence and equals the keep-out
blockage plus the soft channel blockages: the placer charges every
placement blockage to every fence, wherever it lies. The keep-out
blockage was lifted for global placement, since the keep-out has no rows.

3 Fences spread over their bounding box
=======================================

Global placement then converged (overflow 0.099 after 1,787 iterations),
but each two-box fence was filled over its whole bounding box. Cells of
lanes 4 and 5 landed in the keep-out and cells of lanes 0 and 1 in the
strip of lanes 2 and 3 (picture below). Placement repair met the fanout
limit of 8 with 11,452 buffers:

.. code-block:: text

   [INFO RSZ-0035] Found 1765 fanout violations.
   [INFO RSZ-0038] Inserted 11452 buffers in 2290 nets.
   Design area 3020175 um^2 55% utilization.

Detailed placement then failed on a buffer that no legal site outside the
fences could take within its reach:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance g_lane\[0\].u_lane/fanout4147.

4 Fix
=====

Every fence is now one rectangle, or two boxes whose bounding box is
closed by the keep-out, and during global placement the keep-out
blockage is cut down to the part inside that bounding box. Cells made by
repair join the fence they stand in before detailed placement. The
utilization of this run after repair was 50.8% (1.960 mm2 of cells in
3.859 mm2), inside the band.

The picture of this run was drawn by a renderer outside the repository
and is not kept. The pictures of runs p7 (runs/p7_layout.png) and p10
(runs/p10_layout.png) are drawn by
scripts/layout_dump.tcl and scripts/layout_picture.py.
