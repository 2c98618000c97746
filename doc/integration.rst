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

2 Hand-off views
================

The hand-off views of each revision are built by ``make views`` from a
clean checkout, into ``build/views``. The table below lists them.

=========================  ==============================================
View                       Source
=========================  ==============================================
GDS                        flow final stage (``6_final.gds``)
LEF abstract               written from the final database
Liberty (slow, typ, fast)  written from the final database, one corner a run
Netlist                    final netlist with scan
SPEF                       the flow's OpenRCX extraction (``6_final.spef``);
                           the sign-off run writes one per corner
SDC                        ``constraints/megrim_dbf_func.sdc`` and
                           ``constraints/megrim_dbf_shift.sdc``
=========================  ==============================================

Each timing view is written in a session that has only its own corner
loaded, since a session with several corners gives the fast view the slow
clock-to-output delays and hides hold misses at the chip level. In the
views of run p11 the clock-to-output of ``apb_prdata[0]`` spans 2.77 to
4.10 ns in the slow view and 1.18 to 1.72 ns in the fast one. The models
are written from the functional constraints, whose driving cell on every
input, the clock ports included, is counted into their arcs; a chip that
drives the clocks otherwise should allow for that.

3 Clocks and resets
===================

``clk`` (115 MHz) and ``pclk`` (50 MHz) are unrelated. The chip must not
declare them as clock groups, because a group removes the bounds of the
block's crossings. The crossings are bounded inside the block by
``set_max_delay -ignore_clock_latency 8`` and need nothing at the chip
level.

``rst_n`` and ``presetn`` may be asserted asynchronously and at any time.
Each is released inside the block through its own synchronizer. The effect
of each reset alone is given in doc/spec.rst, section 2.

4 Pins
======

The pin order is written in ``flow/pin_order.tcl``. The channel bus and
``win_strobe`` are on the west edge, level with the delay-line channels,
the beam bus is on the east edge below the monitor keep-out, and APB, the
APB clock and reset and the test ports are on the south edge. No pin is on
the north edge.

5 Power
=======

The block's supply pins are its TopMetal1 vertical straps (``VDD`` and
``VSS``). TopMetal2 belongs to the chip, and the block draws nothing on it.
The chip's TopMetal2 horizontal straps must cross the block's TopMetal1
straps, and a via stack must be placed at every crossing. The IR-drop
analysis of the block feeds it only at these crossings, with the chip's
TopMetal2 straps at a pitch of 100 um, one pair of ``VDD`` and ``VSS``
straps per pitch. In block coordinates the ``VDD`` straps are centred at
y = 50 + 100k um and the ``VSS`` straps at y = 100 + 100k um. The feed
points are listed in ``signoff/megrim_dbf.sources.toml``, which
``scripts/feed_points.py`` writes from the grid of the database. None lies
over the keep-out.

The static IR-drop limit of 2% per rail (block specification, Targets) is
shared between the levels, since their drops add. The sign-off bar of the
block is the whole 2% from the crossings to its cells. The grid is designed
for 1.0% of that, so that the chip grid down to the crossings can have the
other 1.0%. The measured drop of the block, once it is run, is reported in
runs/ and sets the chip's share.

The block's power on the workload is reported in runs/ with the run that
gave it.

6 Monitor keep-out
==================

The north-east corner of the outline is left free for the chip's process
and total-dose monitor. The block draws no cell, wire or grid shape there,
on any layer. Its size and place are in doc/floorplan.rst.

7 Test
======

The block has eight scan chains on ``clk`` and one on ``pclk``
(``scan_in[8:0]``, ``scan_out[8:0]``). In shift mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 25 MHz. While ``test_mode`` is 1
the reset pins reach the flip-flops directly, and the SRAMs are disabled.
