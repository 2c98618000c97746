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
N1 to N4 from the second). Each finding is stated with its concrete case. The table gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench
runs are named by their ``+test`` argument.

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

