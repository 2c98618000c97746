.. ==========================================================================
.. integration.rst : notes for the chip integration of Megrim-DBF
.. ==========================================================================

==============================
Megrim-DBF integration notes
==============================

1 Instances
===========

The receiver ASIC carries two instances of ``megrim_dbf``, one per receive
polarization. The instances share no logic and no state. Each has its own
channel bus, beam bus and APB slave, and both are placed with the same
orientation so that the channel bus faces the front end on the west side.

The engineering model carries two instances of the base revision and the
flight model two of the flight revision (block specification, Final RTL
drop). The revisions share their ports, pins, outline, macros, keep-out and
power grid, so one chip floorplan serves both. Section 8 gives the
differences.

2 Hand-off views
================

The hand-off views of each revision are built by ``make views`` from a
clean checkout, into ``build/views/base`` and ``build/views/flight``.
``make views`` builds the base revision and ``make views REVISION=flight``
the flight revision. The table below lists the views.

=========================  ==============================================
View                       Source
=========================  ==============================================
GDS                        flow final stage (``6_final.gds``)
LEF abstract               written from the final database, with
                           obstructions outside the keep-out on Metal1
                           to TopMetal1 only (section 6)
Liberty (slow, typ, fast)  written from the final database, one corner a
                           session (1.08 V 125 C, 1.20 V 25 C,
                           1.32 V -40 C)
Netlist                    final netlist with scan
SPEF                       the flow's OpenRCX extraction (``6_final.spef``);
                           the sign-off run writes one per corner
SDC                        ``megrim_dbf_func.sdc`` and
                           ``megrim_dbf_shift.sdc``, which both read
                           ``megrim_dbf_common.sdc``
=========================  ==============================================

2.1 Timing models
-----------------

Every view is written from the final database (``6_final.odb``) of the
revision's work folder, which ``make final`` leaves after the ECO stage.
The views of the two revisions describe two layouts and must not be mixed,
although their pins and outline are the same.

Each timing view is written in a session that has only its own corner
loaded, since a session with several corners gives the fast view the slow
clock-to-output delays and hides hold misses at the chip level. In the
views of run p11 the clock-to-output of ``apb_prdata[0]`` spans 2.77 to
4.10 ns in the slow view and 1.18 to 1.72 ns in the fast one. The models
are written by ``scripts/timing_model.tcl`` from the functional
constraints as sign-off reads them (``test_mode`` and ``scan_en`` at 0),
with clocks propagated and no source latency. The constraints' driving
cell stands for the chip's drivers of the data inputs and stays on them;
on ``clk`` and ``pclk`` it is left out, since the chip's own clock tree
drives those pins and the model would otherwise count the driving cell
into every arc (0.094 ns of the base's slow clock-to-output at the
smallest clock slew). The script stops when a clock port keeps a driver.

Sign-off times the slow corner with the extracted capacitance scaled by
1.12 and the fast corner with it scaled by 0.88 (runs/p13_corner_rc.rst,
section 2.1). Each model reads the extraction at its own corner's scale:
the slow model ``6_final_slow.spef`` and the fast model
``6_final_fast.spef``, copies of the nominal ``6_final.spef`` whose
``C_UNIT`` carries the scale, and the typical model the nominal file. The
script stops on a SPEF whose scale is not its corner's. A chip that times
the block flat reads the same copies.

The block is signed off, by the block specification's definition, only
when one ``make signoff`` gives SIGNOFF PASS at every level and the
project's own scripts pass. Until then each miss stands in
``signoff/pending`` with its figure, and a view made before carries those
misses. The Liberty models hold only the paths at the ports, so they do
not show a miss inside the block. Release 1.1 (runs c2 and f5,
runs/c2_clean_signoff.rst) passed sign-off on both revisions, but its own
clock report failed (``clk`` spread 0.771 ns on the base and 0.870 ns on
the flight revision against 0.30 ns, and the flight's latest insertion
4.135 ns against 4.0 ns), so it is not signed off by that definition.
The README gives the state of the latest layout.

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are given in the table below.

=========  ===============  ==========  ==========================================
Port       Functional mode  Shift mode  Domain
=========  ===============  ==========  ==========================================
``clk``    115 MHz          25 MHz      datapath, sequencer, registers, the
                                        flight revision's monitor
``pclk``   50 MHz           25 MHz      APB bridge
=========  ===============  ==========  ==========================================

``clk`` and ``pclk`` are unrelated. The chip must not declare them as clock
groups, because a group removes the bounds of the block's crossings. The
crossings are bounded inside the block by
``set_max_delay -ignore_clock_latency 8`` and need nothing at the chip
level.

``clk`` must run at least 1.5 times as fast as ``pclk`` (doc/interface.rst,
section 5). Both clocks must run for the core to leave reset, since its
release is handed from ``pclk`` to ``clk`` (doc/interface.rst, section 4.1).
``pclk`` may stop while ``apb_psel`` is low.

3.2 Resets
----------

``rst_n`` and ``presetn`` may be asserted asynchronously and at any time.
Each is released inside the block through its own synchronizer. The effect
of each reset alone is given in the table below (doc/spec.rst, section 2,
and doc/interface.rst, section 4.1).

============  =============================  ==============================  ===================================
Reset alone   Core domain (``clk``)          APB domain (``pclk``)           After release
============  =============================  ==============================  ===================================
``rst_n``     All core state and registers   A transfer ends with            The core leaves reset at the third
              cleared, the monitor's         ``apb_pslverr`` and has no      rising ``clk`` edge after the later
              included, ``beam_valid``       effect while the core is in     of the third rising ``pclk`` edge
              low, samples and strobes       reset                           after ``rst_n`` rises and the fifth
              ignored                                                        after ``presetn`` last rose, or
                                                                             later while an APB request is open
``presetn``   Keeps running, registers       Bridge cleared and              The first transfer is taken at the
              keep their values              ``apb_pready`` low. A core      fourth (flight: fifth) rising
                                             access already started          ``pclk`` edge after ``presetn``
                                             completes in the core           rises at the earliest
============  =============================  ==============================  ===================================

A reset of one domain alone needs no order with the other and may come in
mid-traffic. Where both are low together, as at power-up, they may be
released in any order; the core then leaves reset at the third rising
``clk`` edge after the fifth rising ``pclk`` edge after ``presetn`` rises
at the earliest (doc/interface.rst, section 4.1). The trajectory memory has
no reset, and no register that drives its pins has an asynchronous reset,
so ``rst_n`` leaves every trajectory word as it was, and a write caught by
it completes at its own address.

4 Pins
======

The pin order is written in ``flow/pin_order.tcl``. The channel bus and
``win_strobe`` are on the west edge, level with the delay-line channels,
the beam bus is on the east edge below the monitor keep-out, and APB, the
APB clock and reset and the test ports are on the south edge. No pin is on
the north edge. Pins on the west and east edges are on Metal3 and those on
the south edge on Metal2 (doc/floorplan.rst, section 5).

The full table of the 279 signal pins, with edge, layer and centre, is
doc/pins.rst. It is generated by ``scripts/pin_table.tcl`` from the final
database of run p12. Both revisions have the same pins at the same places.
The flight revision's sign-off holds its pins, pin order and outline to the
base's routed database (the ``[frozen]`` table of
``signoff/megrim_dbf_flight.toml``). The supply pins are not in the table
and are given in section 5.

5 Power
=======

5.1 Supply pins and feed points
-------------------------------

The block's supply pins are its TopMetal1 vertical straps (``VDD`` and
``VSS``), 2.2 um wide at a pitch of 75.6 um (doc/floorplan.rst,
section 6). TopMetal2 belongs to the chip, and the block draws nothing on
it. The chip's TopMetal2 horizontal straps must cross the block's TopMetal1
straps, and a via stack must be placed at every crossing. The IR-drop
analysis of the block feeds it only at these crossings, with the chip's
TopMetal2 straps at a pitch of 100 um, one pair of ``VDD`` and ``VSS``
straps per pitch. The straps and crossings are given below in block
coordinates.

=======  ====================  ====================  ============
Net      Block strap centres   Chip strap centres    Feed points
         (TopMetal1)           (TopMetal2)
=======  ====================  ====================  ============
``VDD``  x = 66.76 um first,   y = 50 + 100k um      621
         every 75.6 um
``VSS``  x = 28.96 um first,   y = 100 + 100k um     634
         every 75.6 um
=======  ====================  ====================  ============

The feed points are listed in ``signoff/megrim_dbf.sources.toml``, which
``scripts/feed_points.py`` writes from the grid of the database (run p10's
database for the present list). Both revisions have the same grid and their
sign-off configurations read the same list. None lies over the keep-out,
because the block's straps stop at its edges. The measured drop holds only
with a via stack at each of the 1,255 crossings, since a crossing without
one is a feed point that the analysis counted and the chip does not supply.

5.2 Static IR drop
------------------

The static IR-drop limit of 2% per rail (block specification, Targets) is
shared between the levels, since their drops add. The sign-off bar of the
block is the whole 2% from the crossings to its cells. The grid was planned
for 1.0% of that, so that the chip grid down to the crossings can have the
other 1.0%. The latest whole sign-off runs measured the block's drop with
ideal supplies at the crossings and the activity of the workload bench:
0.546% on the worse rail for the base (run c5) and 0.372% for the flight
(run f8; runs/c5_signoff_whole.txt and runs/f8_signoff_whole.txt give the
verdicts, ``ir_drop_pct`` of their sign-off reports the figure). The chip
may therefore take up to 1.454% from its supply to the crossings, for
either revision.

5.3 Power
---------

The base revision draws 265.7 mW and the flight revision 274.4 mW with
the activity of the workload bench, glitch power left out (runs c5 and
f8, ``power_mw`` of their sign-off runs). The clock network takes 112.4 mW
and 116.2 mW of that, the block's own clock trunk 32.2 mW and 31.7 mW
(runs/c5_reset_rebuild.rst, section 8). The chip carries two instances.

6 Monitor keep-out
==================

The north-east corner of the outline is left free for the chip's process
and total-dose monitor. The keep-out is 738.24 x 729.54 um, 9.9% of the
outline (doc/floorplan.rst, section 1). It spans x = 2206.08 to 2944.32 um
and y = 1122.66 to 1852.20 um in block coordinates (``KEEPOUT_AREA`` in
``flow/config.mk``), so it reaches the north and east edges of the outline.

Nothing of the block is in the keep-out on any layer: no cell, row, wire,
pin or grid shape. The block sets a hard placement blockage and a routing
obstruction on every routing and cut layer there, and its grid stops at the
edges (doc/floorplan.rst, sections 3 and 6). The floorplan check fails on
any shape of the block inside it (doc/floorplan.rst, section 9). The row
below the lower edge holds no cell, and the last beam pin is at
y = 1113.42 um (doc/pins.rst).

The keep-out and TopMetal2 are the chip's. The block assumes the
following:

* The chip places its monitor in the keep-out and may route there on any
  layer, Metal1 to TopMetal2.
* Over the rest of the outline the chip draws nothing on Metal1 to
  TopMetal1, which carry the block's signals and grid.
* Over the whole outline TopMetal2 is the chip's, for its supply straps
  (section 5) and any other routing.
* The block's parasitics, timing and IR drop are taken without any shape of
  the chip, so a chip wire over the block is not in the block's figures.

The abstract LEF shows this. Its obstructions cover Metal1 to TopMetal1
over the outline less the keep-out, and leave the keep-out and TopMetal2
free. The flow writes an obstruction of the whole outline on every layer,
and ``make views`` cuts it back with ``scripts/abstract_obs.py``.

7 Test
======

Every register is a scan flip-flop. After global placement the flip-flops
of ``clk`` are cut into eight chains of equal length and those of ``pclk``
form chain 8, each stitched by location (doc/floorplan.rst, section 8). The
chains of the base revision in the layout of run c5 (the scan shift
simulation of its final database) are given below.

=======  ========  ===================================  ====================
Chain    Clock     Ports                                Flip-flops, run c5
=======  ========  ===================================  ====================
0 to 7   ``clk``   ``scan_in[7:0]``, ``scan_out[7:0]``  1,773 or 1,774
                                                        (1,774 in chains 2,
                                                        5 and 7)
8        ``pclk``  ``scan_in[8]``, ``scan_out[8]``      99
=======  ========  ===================================  ====================

The flow stitches the chains again over the flight revision's netlist
(doc/spec.rst, section 12). Its monitor runs on ``clk`` alone
(doc/spec.rst, section 12.5), so the monitor's flip-flops lengthen chains
0 to 7 to 1,875 or 1,876 each, and chain 8 holds 100, one more than the
base's for the bridge's ``settled`` register (the scan shift simulation
of run f8).

The settings of the test pins are given below.

=============  ===============  ===============
Pin            Functional mode  Shift mode
=============  ===============  ===============
``test_mode``  0                1
``scan_en``    0                1 to shift, 0 to capture
``clk``        115 MHz          25 MHz
``pclk``       50 MHz           25 MHz
=============  ===============  ===============

Every scan and test port is budgeted at 40% of its clock's period in both
modes, ``scan_in[8]`` and ``scan_out[8]`` against ``pclk`` and the others
against ``clk`` (``constraints/megrim_dbf_common.sdc``). While
``test_mode`` is 1 the reset pins reach the flip-flops directly, and the
SRAMs are disabled. The SRAMs' BIST inputs are tied inactive inside their
wrappers (doc/spec.rst, section 7).

``scan_en`` is 1 while the chains shift and 0 for each capture cycle. The
functional mode holds it at 0. The shift mode holds only ``test_mode``
(at 1) and times ``scan_en`` as an input of the 25 MHz shift clock with
its 16 ns budget, into the scan flip-flops and clock gates of both
domains, since the tester drives ``clk`` and ``pclk`` in step there
(``constraints/megrim_dbf_shift.sdc``). Its paths to the 14,365
scan-enable pins meet the shift period with more than 16 ns to spare
(runs/t2_scan_enable_shift.rst, section 4), so ``scan_en`` may change in
any shift cycle, up to its budget before the next edge.

8 Revisions
===========

The flight revision is the frozen base with the power monitor added as a
patch, laid out in full in the base's floorplan (doc/spec.rst, section 12,
and doc/floorplan.rst, section 10). The differences between the revisions
are given below.

=====================  ====================================  ==========================================
Item                   Base revision                         Flight revision
=====================  ====================================  ==========================================
RTL                    ``rtl/``, frozen at run p9 with       the base with ``eco/flight_rtl.patch``,
                       three later changes (doc/spec.rst,    which adds the monitor ``dbf_powermon``
                       section 11)                           and its connections in the register file
                                                             and the top level, and delays the
                                                             bridge's first judgement after
                                                             ``presetn`` (``make flight-src``)
Monitor space          0x0100 to 0x01FC reads 0, and a       ``MON_CTRL``, ``MON_STATUS``,
                       write ends with ``apb_pslverr``       ``MON_OFFSET``, ``MON_LEN`` and
                                                             ``MON_RESULT[c]`` (doc/interface.rst,
                                                             sections 4.6 and 4.7)
``ID`` register        0x4D474246                            0x4D474247 (doc/interface.rst,
                                                             section 4.6)
APB bridge after       takes a waiting transfer at the       judges none until that copy holds a
``presetn``            fourth rising ``pclk`` edge, before   sample; first transfer at the fifth
                       its copy of the core's reset state    rising ``pclk`` edge (design review, B1)
                       holds a sample, and ends it with
                       ``apb_pslverr`` if the core was in
                       reset
Logic cells            92,814 (sign-off's size check, c5)    97,459 (sign-off's size check, f8),
                                                             5.0% more
Crossings              section 3                             the same, the monitor adds none
Ports and pins         doc/pins.rst                          identical
Outline and macros     doc/floorplan.rst, sections 1 and 2   identical
Keep-out               section 6                             identical
Grid and feed points   section 5                             identical
Lane fences            doc/floorplan.rst, section 4          identical, each channel's part of the
                                                             monitor in its lane's fence
                                                             (doc/floorplan.rst, section 10)
Utilization band       47% to 53%                            50% to 57% (doc/floorplan.rst, section 9)
Scan chains            section 7 (run c5)                    section 7 (run f8)
Sign-off               ``signoff/megrim_dbf.toml``           ``signoff/megrim_dbf_flight.toml``, the
                                                             same limits
Layout                 routed, with one Metal2 patch; whole  routed, with one Metal2 patch; whole
                       sign-off run c5 ends SIGNOFF PASS     sign-off run f8 ends SIGNOFF PASS
                       (section 2.1)
Views                  ``make views``                        ``make views REVISION=flight``
=====================  ====================================  ==========================================

Three choices of the monitor rest on the calibration plan, which awaits the
customer's approval (doc/spec.rst, section 12.7). A change to any of them
changes the monitor registers.
