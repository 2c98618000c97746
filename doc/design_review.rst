.. ==========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ==========================================================================

=========================
Megrim-DBF design review
=========================

1 Findings
==========

The findings below come from two reviews of the plan, made from the
requirements and the plan alone before the RTL was written (R1 to R9, and
N1 to N4 from the second). The findings M1 to M12 come from a review of the
power monitor's specification (doc/spec.rst, section 12, and
doc/interface.rst, sections 4.6 and 4.7), made from the requirements and
that specification alone, before its RTL. Finding B1 was found after the
RTL, by reading the APB bridge against doc/interface.rst, section 4.1, and
was shown by a bench run. Each finding is stated with its
concrete case. The table gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench
runs are named by their ``+test`` argument, and the runs of the flight
revision's bench (``make flight-bench``) by "flight" before it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``ch_valid`` every fifth cycle, or two samples then a long pause:
       bands that run on their own give a latency that moves with the
       input timing and exceeds 40 cycles.
     - high
     - The first ``ch_valid`` after enable starts a fixed four-cycle
       cadence. A missing sample is processed as zero and an off-cadence
       ``ch_valid`` is dropped, both flagged. ``beam_valid`` follows every
       slot at 33 cycles.
     - ``cadence`` (missing sample, off-cadence sample, pause of 14 slots),
       every run's latency assertion
   * - R2
     - Segment count 2, length 1: "hold the last segment" and "segment 0
       between windows" disagree, so the next window starts with the far
       range entry of the last one.
     - high
     - A window lasts count times length blocks. Outside a window and from
       enable on, segment 0 is read. A strobe during a window is ignored
       and flagged.
     - ``windows`` (back-to-back windows, a strobe before slot 0, an
       overlapping strobe)
   * - R3
     - Segment length 1: one entry register per lane, updated once per
       block, gives one band the next block's segment.
     - medium
     - Entries reach the lanes at a fixed depth. Each lane stages band k's
       entry and copies it into band k's pipeline in band k's slot.
     - ``seglen1``
   * - R4
     - Delay 0 with the read before the write returns the sample 256 slots
       old.
     - medium
     - The write comes one cycle before the read. The deskew takes three
       cycles, inside the 32-cycle budget.
     - ``delays`` (0 and 255 on different channels)
   * - R5
     - A pulse repetition interval that is not a multiple of the block
       moves the segment boundaries from pulse to pulse.
     - medium
     - A window starts at the first block boundary at or after the marked
       slot. With blocks of two samples the offset is 0 or 1 samples and
       is reported in ``STATUS.STROBE_OFFSET``.
     - ``strobe_phase`` (all four cycle offsets and both slot parities)
   * - R6
     - ``clk`` and ``pclk`` declared as asynchronous groups remove every
       crossing's bound, and the sign-off check of constraints fails.
     - high
     - No clock groups. Each crossing has ``set_max_delay
       -ignore_clock_latency`` of 8 ns and ``set_false_path -hold``.
     - ``signoff run --early`` in CI, and the ``constrained`` and
       ``crossings`` checks of the whole run
   * - R7
     - ``presetn`` falls while the core captures a held write, or
       ``rst_n`` clears held read data after the acknowledge has crossed.
     - high
     - Held request and response registers have no reset and load only
       while the handshake is idle. Only request, acknowledge and
       synchronizers are reset.
     - ``resets`` (each reset alone in mid-transfer and mid-traffic, an
       access in the first cycle after each reset, writes at 32 offsets
       across the core's exit from reset)
   * - R8
     - The lane region of the first plan is 71% full before the clock tree
       while the east of the block is 29% full.
     - high
     - Regions are sized from their units' area at no more than 60% local
       density before the clock tree, and the CI floorplan check holds
       them there.
     - ``scripts/check_floorplan.tcl`` in CI, and the placed density of
       the first placement run (runs/)
   * - R9
     - 9,000 scan flip-flops at 63.5 um2 leave too little of 0.9 mm2 for
       the multipliers.
     - medium
     - The outline is derived from the first synthesis's area, not from
       the estimate.
     - cell and area counts of the first synthesis and placement (runs/)
   * - N1
     - A complex tone at fs/8 lies on the edge of bands 0 and 1. With
       decimation by 4 it falls on the sub-band Nyquist frequency, where
       the symmetric 4-tap filter of fraction 32 has a zero, so the tone
       vanishes whatever the weights, and band 0's image at -fs/8 is not
       cancelled.
     - high
     - The bank is oversampled: four band-centred bands decimated by 2, so
       every band edge lies at half the sub-band Nyquist frequency. The
       multipliers per lane double and the band slot is two cycles.
     - ``band_edge``, and the band-edge check of ``model/check_model.py``
   * - N2
     - A core reset of a few cycles while an APB write is pending: the
       core's request synchronizer refills with 1 after the reset and the
       write executes, although the bridge reports an error.
     - high
     - After reset the core accepts no request until its synchronizer has
       shown the request low, and holds the in-reset state sent to the APB
       side until then, so the bridge always ends the access with an
       error.
     - ``resets`` (short ``rst_n`` pulse during a write)
   * - N3
     - A window strobe between sample slots: qualifying it with
       ``ch_valid`` loses it, and the whole window is weighted with
       segment 0 without a flag.
     - medium
     - A strobe is accepted in any cycle while enabled and marks the slot
       that starts in that cycle, or else the next slot.
     - ``strobe_phase``
   * - N4
     - An APB read of the trajectory while enabled meets the sequencer on
       the single-port SRAM: either a lane gets another segment's entry or
       APB gets an unrelated word without an error.
     - medium
     - A trajectory read or write while enabled ends with
       ``apb_pslverr`` and never reaches the SRAM.
     - ``apb`` (trajectory read and write during an active window)
   * - T1
     - Timing report of run p12: the trajectory pair number fans out to
       all eight lanes and is compared in each before the staging
       registers, -0.321 ns at the slow corner on 10 endpoints of lane 5.
     - medium
     - The sequencer registers one delivery flag per lane pair and band
       slot a cycle early, so each lane loads on its own flag (doc/spec.rst,
       section 5.4). No entry moves in time.
     - every bench run on the changed RTL (15 of 15 passed, ``make bench``
       at commit f62b476); ``seglen1``, ``windows`` and ``workload``
       exercise every slot and pair
   * - M1
     - A strobe in the last slot of a window that marks slot b + 1: section
       12.2 takes it, while its first sentence and doc/interface.rst,
       section 4.7 ignore every strobe during a window, so whether windows
       can follow back to back depends on when the results load.
     - high
     - Each strobe is judged by the slot that it marks alone. A window is in
       progress until its last slot has been added, and a strobe that marks
       slot b + 1 or later is taken also before that window's results load.
     - flight ``monitor``, case monitor_window_end (a second strobe in
       every cycle of slots b - 1 to b + 1 for offsets 0 and 3 and lengths
       1 and 4, back-to-back windows of one slot), and monitor_polling
   * - M2
     - Window n + 1 taken before window n loads: section 12.4 lets
       ``BUSY`` fall with that load while a window is in progress, and
       nothing says when it falls after an abandonment.
     - medium
     - ``BUSY`` rises at the edge after the taken strobe's cycle at the
       port, falls with a load only if no later strobe was taken, and falls
       at the edge at which an abandonment takes effect (either ``ENABLE``
       cleared, or ``rst_n``).
     - flight ``monitor``: ``BUSY`` read 1 in every poll of case
       monitor_polling, and 1 during a window and 0 after each kind of
       abandonment in its directed part
   * - M3
     - ``CTRL.ENABLE`` cleared after a window's last slot but before its
       load, a strobe during a ``MON_CTRL`` write of 0, and a ``CTRL`` write
       of 1 while enabled have no stated outcome.
     - medium
     - Rows in doc/interface.rst, section 4.7 and doc/spec.rst, section
       12.5: a load at or before the write's edge completes and none
       follows it, a strobe before that edge is judged as by an armed
       monitor and its window abandoned, and a ``CTRL`` write of 1 while
       enabled changes nothing.
     - flight ``monitor``: writes of 0 to ``CTRL`` and to ``MON_CTRL``
       launched at 32 offsets across a window's end (both outcomes seen,
       never a partial sum), strobes at 40 offsets across a ``MON_CTRL``
       write of 0, ``CTRL`` written 1 during a window
   * - M4
     - Results "at most 8 cycles" after the window and ``BUSY`` "at most
       4 cycles" after the strobe, in core cycles, while nothing says in
       which core cycle an APB read samples, so no test can time them.
     - medium
     - doc/interface.rst, section 4.6 gives the cycle in which the core
       executes an access (the one after its request synchronizer first
       shows it), and section 12.4 the load at the edge that ends the
       second cycle after slot b.
     - flight ``monitor``, case monitor_polling: status, eight results and
       status read without pause over 36 back-to-back windows, and every
       set whose two ``COUNT`` values agree matched to the model's window
   * - M5
     - A squarer and a 32-bit add in one cycle of 8.695 ns at the slow
       corner, where an 18-bit ripple sum alone took 8.3 ns after placement
       (run p7).
     - medium
     - Squarer into a product register, bits 15:0 added with the carry
       registered and bits 31:16 a cycle later, results loaded only after
       the last carry (doc/spec.rst, section 12.3).
     - flight ``monitor``, cases monitor_carry (carry into bit 16 in the
       last slot from the I and from the Q add, back-to-back windows,
       520 slots at full scale) and monitor_longest (0x80000000). The
       period is checked only on the flight layout, which has not been run.
   * - M6
     - Held results and read multiplexer with the register file: 256
       wires cross the die from the monitor at the west edge.
     - medium
     - Held results beside each accumulator, loaded on one shared strobe,
       and only a registered 32-bit read bus with its select to the
       register file (doc/spec.rst, section 12.6).
     - Not covered by a test. The monitor's regions are derived in
       doc/floorplan.rst, section 10, and are checked once the flight
       revision is placed, which has not been run.
   * - M7
     - A write of all ones to ``MON_STATUS``, a register with read-only
       fields and one write-1-to-clear bit, has no stated error or effect.
     - low
     - A ``MON_STATUS`` write never ends with ``apb_pslverr``, and only a 1
       in ``OVERLAP`` with its byte strobe has an effect.
     - flight ``monitor``, its status writes (all ones, ``OVERLAP``
       without its byte strobe, ``COUNT`` bytes) and case monitor_reads
   * - M8
     - Software reads ``ID`` on a flight part and gets the base's value,
       and the addresses that behave otherwise are not listed.
     - low
     - The flight ``ID`` reads 0x4D474247, and doc/interface.rst, section
       4.6 lists every address that differs between the revisions.
     - flight ``apb`` (``ID`` and every listed address), and ``apb`` of
       the base bench
   * - M9
     - ``MON_CTRL`` written 1 against a strobe: "a strobe after the end of
       the transfer is taken" is wrong for a second strobe in the window,
       which is an overlap.
     - low
     - Reworded: a strobe from the write's edge on is judged as by an
       armed monitor (doc/spec.rst, section 12.2).
     - flight ``monitor``, cases monitor_single and monitor_disable
   * - M10
     - Section 12.6 set 3,900 cells with the registers counted apart
       against the base's 92,401 logic cells, which include its 14,365
       flip-flops.
     - low
     - Logic cells on both sides, from a trial synthesis of the monitor
       and the register file: 5,349 with 809 flip-flops, 5.8% of the base
       (doc/spec.rst, section 12.6).
     - The trial synthesis of doc/spec.rst, section 12.6. The flight
       netlist's own count comes with its flow, which has not been run.
   * - M11
     - How the flight revision is built from the frozen base is not
       stated, so neither the kept floorplan nor the scan chains are
       defined.
     - low
     - The base's RTL plus the patch in eco/, synthesized and laid out in
       full in the base's frozen floorplan (outline, pins, macro
       placement), with the scan chains stitched again by the flow
       (doc/spec.rst, section 12).
     - ``make flight-src`` and ``make flight-bench`` build and test the
       patched copy. The flight flow (flow/flight/config.mk) keeps the
       base's outline, pins and macros, and the floorplan check holds the
       macros to the base's database, but the flight layout has not been
       run.
   * - M12
     - The tap point, the window and the raw unsigned sum are stated as
       settled, while the calibration plan that they serve awaits the
       customer's approval.
     - low
     - doc/spec.rst, section 12.7 marks them as pending approval and names
       the registers that each affects.
     - Not covered by a test, since it states a status.
   * - B1
     - ``presetn`` and ``rst_n`` low together, ``presetn`` released first
       and a write started in its first cycle, ``rst_n`` released up to
       about three ``pclk`` cycles later. The bridge leaves its reset with
       the access phase already waiting and judges it against its copy of
       the core's reset state before that copy holds a sample ("out of
       reset"). The request reaches a core that leaves reset in time to
       execute it, while the bridge ends the transfer with
       ``apb_pslverr``.
     - medium
     - Both revisions: the core stays in reset towards the bridge until the
       bridge has recorded the reset with no request open (``dbf_apb``,
       ``reset_taken``), so a request raised on a copy without a sample is
       abandoned and never executed (doc/interface.rst, section 4.1). The
       flight's bridge also judges no transfer until the copy holds a
       sample, one ``pclk`` cycle later (eco/flight_rtl.patch).
     - ``resets`` on both revisions: a write waiting while both resets
       are low, released together or 1 to 5 ``pclk`` cycles apart in
       either order at three phases and four clock ratios, must be refused
       without effect or taken with it; the flight's own 24 such writes
       must all be refused. Before the mend the base failed 7 of them at
       50 MHz (``apb_pslverr`` with effect).
