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

No change was committed. Timing ``scan_en`` in the shift mode needs the
shared constraints to apply the crossing bound only where the clocks are
asynchronous (the functional mode), and the flow's setup false path on
``scan_en`` to go once its tree is built and repaired. Both are inputs of
the synthesis and later stages of both revisions, so they come with the
next rebuild of both; this trial shows that the tree into the ``clk``
domain then meets the shift period with the present layout.
