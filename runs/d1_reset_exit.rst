.. ==========================================================================
.. d1_reset_exit.rst : core's exit from reset after presetn
.. ==========================================================================

=================================================
d1 Core's exit from reset after a rise of presetn
=================================================

1 Finding
=========

doc/interface.rst, section 4.1, gave the core's exit from reset as the
third rising ``clk`` edge after the third rising ``pclk`` edge after
``rst_n`` rises whenever ``presetn`` had been high since ``rst_n`` fell,
with 57.4 to 86.1 ns at the rated clocks. The bridge's copy of the core's
reset state (``u_core_reset_sync``) is cleared while ``apb_rst_n`` is low,
and ``apb_rst_n`` is released at the second rising ``pclk`` edge after
``presetn`` rises. The copy therefore shows the core's state from the
fourth edge after every rise of ``presetn``, and the record cannot be set
before the fifth. Where ``rst_n`` rises before the second rising ``pclk``
edge after ``presetn`` rose, the record comes at that fifth edge and not
at the third after ``rst_n`` rises, although ``presetn`` was high since
``rst_n`` fell.

In the case below, a read of ``ID`` whose setup phase ended 97 ns after
``rst_n`` rose ended with ``apb_pslverr``, where the documents said it
completes. The answer is safe (no effect, and it comes while the core is
leaving reset), so the documents change and the RTL does not.

2 Change
========

doc/interface.rst, section 4.1, now gives the rule once. With no transfer
open, the record is set at the later of the third rising ``pclk`` edge
after ``rst_n`` rises and the fifth after ``presetn`` last rose, or at the
sixth after ``presetn`` on the base revision when a transfer's setup
phase ended by the second. The 57.4 to 86.1 ns figures are given for
``rst_n`` rising after the second rising ``pclk`` edge after ``presetn``
rose, and figures from the rise of ``presetn`` for the other case.
doc/integration.rst, section 3.2, gives the same rule in the ``rst_n``
row.

3 Check
=======

A throwaway simulation, kept outside the repository, ran the RTL of both
revisions at commit 1e92541 in Icarus Verilog after elaboration by
``read_slang``. The SRAM macros were stubs with their outputs at 0 and the
clock gate a behavioural latch, which leaves the bridge, the
synchronizers and ``dbf_regs`` as written. ``clk`` ran at 8.6957 ns and
``pclk`` at 20 ns. Q1, Q2, and so on are the rising ``pclk`` edges after
``presetn`` rises.

The case of the finding: ``presetn`` low for two ``pclk`` periods and
rising 0.5 ns before Q1, ``rst_n`` low from 2 to 3 ns after Q1, and one
read of ``ID`` set up at Qk. Both revisions gave the same result.

====================  ===============  =================================
Read set up at        Result           Documents before the change
====================  ===============  =================================
Q3, Q4 (57 ns)        ``apb_pslverr``  ``apb_pslverr``
Q5 (77 ns)            ``apb_pslverr``  either way
Q6 (97 ns)            ``apb_pslverr``  completes normally
Q7 (117 ns)           completes        completes normally
====================  ===============  =================================

The record was set at Q5, and the core left reset 102.7 ns after
``rst_n`` rose.

A sweep of 640 runs varied the rise of ``presetn`` (0.5 and 19.5 ns
before Q1), the fall of ``rst_n`` (from 50 ns before the rise of
``presetn`` to 25 ns after Q1), the rise of ``rst_n`` (1 or 19 ns after
its fall, plus 0 to 60 ns), the phase of ``clk`` (0.1, 4.4 and 8.5 ns)
and the transfer (none, or one read set up at Q1 or Q2). The record's edge
equalled the rule of section 2 in all 640 runs. The exit times seen lie
within the bounds that the documents derive from the edge counts, as the
table below shows. The sweep does not reach the ends of the bounds.

===========================================  ==========================  ======================
Case                                         Bound in the documents      Seen
===========================================  ==========================  ======================
``rst_n`` rises after Q2, no transfer        57.4 to 86.1 ns after       59.0 to 85.0 ns
                                             ``rst_n`` rises
``rst_n`` rises before Q2, no transfer       97.4 to 126.1 ns after      101.9 to 125.3 ns
                                             ``presetn`` rises
The same, ``presetn`` high since ``rst_n``   less than 126.1 ns after    81.6 to 124.0 ns
fell                                         ``rst_n`` rises
Base, read set up at Q1 or Q2, record at Q6  117.4 to 146.1 ns after     123.4 to 142.7 ns
                                             ``presetn`` rises
Flight, read set up at Q1 or Q2              as without a transfer       106.0 to 125.3 ns
                                                                         after ``presetn``
===========================================  ==========================  ======================

Every read set up at Q1 or Q2 ended with ``apb_pslverr``.

4 Not covered
=============

* The simulation is not in the repository, so it cannot be run again from
  the committed files. No bench test was added; the bench's resets test
  keeps ``presetn`` high long before each ``rst_n`` pulse.
* The synchronizers were ideal, so the documents' statement on a release
  within their resolution of an edge was not exercised.
* No layout was run. The RTL is unchanged.
