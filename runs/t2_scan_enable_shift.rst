.. ==========================================================================
.. t2_scan_enable_shift.rst : scan_en timed in the shift mode, a trial
.. ==========================================================================

==============================================
t2 scan_en timed in the shift mode, a trial
==============================================

1 Run
=====

Both sign-off modes hold ``scan_en`` by case analysis, so its tree to
14,365 scan pins is timed in no mode (README, Known weaknesses). Run t2
tried the shift mode with only ``test_mode`` held and ``scan_en`` given
its port budget (40% of the 40 ns shift period, as every other port), on
run c1's database, in a scratch copy of the sign-off configuration
(build/exp/scan_en, not committed) whose shift SDC differs from
constraints/megrim_dbf_shift.sdc in ``held_ports`` alone. Only the timing
checks ran (``signoff run ... --only parasitics,corners,slack,sdc,
constrained,exceptions,crossings``, six jobs).

2 Result
========

Every path from ``scan_en`` into a ``clk`` register meets the shift
period: the shift mode's worst setup slack stayed at +1.043 ns (a
recovery path, as in c1) and its hold at +0.020 ns, with about 14,300 more timed
endpoints than in c1. The 96 scan flip-flops of the APB domain fail:

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 160 s
         fail setup/shift/slow_1p08V_125C: -15.487 ns (at least 0), scan_en to u_apb.prdata[0]$_DFF_PN0_/SCE; 96 of 42998 endpoints miss, by 1408 ns in all

The shared constraints (constraints/megrim_dbf_common.sdc) bound a free
test pin's paths into ``pclk`` like a crossing, by ``set_max_delay
-ignore_clock_latency 8.0``, which is right in the functional mode, where
the flow leaves ``scan_en`` free and the clocks are asynchronous. In the
shift mode the tester drives both clocks, so the bound does not apply,
and with the 16 ns input budget inside it the path cannot meet it. The
tree itself takes 3.96 ns from the port to the farthest pin, through ten
levels of buffers that the electrical repair made (drive 1 and 2):

.. code-block:: text

   16.0000   19.0840 ^ input external delay
    0.1458   19.2360 ^ input2048/X (sg13g2_buf_2)
    ...
    0.4602   23.0516 ^ fanout13334/X (sg13g2_buf_1)
             23.0541   data arrival time
    8.0000    8.0000   max_delay

A first attempt replaced the bound in the shift SDC by one of a shift
period (``set_max_delay 40``). Its slack passed, but the sdc check failed
(``set_max_delay: 40 (at most 8)``), since the lock allows no bound
above 8 ns, and a crossing entry for ``scan_en`` in the shift mode was
refused by the crossings check, which takes ``scan_en`` as 0 there. The
command ``reset_path`` that would remove the bound is not in this
OpenSTA.

3 Outcome
=========

No change was committed with the trial itself. It showed that the tree
into the ``clk`` domain meets the shift period with the present layout,
and that the crossing bound of the shared constraints must not apply in
the shift mode. The change of section 4 keeps it out of the shift mode
from the shift constraints alone, and keeps the flow's constraints and
repair as they were.

4 The change
============

The crossing bound could be kept out of the shift mode without touching
the shared constraints: the shift constraints
(constraints/megrim_dbf_shift.sdc, commit c8b6d04) now hold only
``test_mode``, and after reading the shared file they take its bound on
the free test pin into ``pclk`` off again with ``unset_path_exceptions``,
since the tester drives both clocks at one period and phase there.
``scan_en`` is then timed by its 16 ns budget against ``clk`` into the
scan flip-flops and clock gates of both domains, setup and hold. The
functional constraints, which the flow reads, are unchanged, and so is
what the flow does: it keeps ``scan_en`` free for the hold repair of the
shift paths and its setup at the functional period false, which is void
there, since the functional mode holds ``scan_en`` at 0. Its hooks now
say so (flow/post_cts.tcl, flow/pre_global_route.tcl, flow/eco.tcl), and
those comments change the tree-stage hashes of both revisions.

Whole sign-off runs with the new shift constraints on the databases of
c1 and f4 (build/signoff/se_whole_base and se_whole_flight, not recorded)
passed every check but ``record``, whose figures moved with the new
endpoints: timed endpoints 86,699 to 101,040 on the base, exceptions 7 to
9 and excepted endpoints 28,766 to 28,958 (sign-off counts the two
commands that the shift file takes off again). The worst paths of
``scan_en`` in the shift mode read as follows, in ns.

==========================  =============  ===============
Check                       Base (c1 db)   Flight (f4 db)
==========================  =============  ===============
Setup, slow, into ``clk``   +16.709        +16.774
Setup, slow, into ``pclk``  +17.321        +16.774
Hold, fast, into ``clk``    +0.208         +0.353
Hold, fast, into ``pclk``   +1.359         +1.554
==========================  =============  ===============

The base's worst setup endpoint is the test enable of the adder tree's
clock gate, ``u_sum_gate.u_cell/SCE``, whose clock comes early (0.86 ns
of insertion against the registers' 3.5 ns). The recorded runs of both
revisions at this commit are c2 and f5.

