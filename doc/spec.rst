.. ==========================================================================
.. spec.rst : Megrim-DBF block specification
.. ==========================================================================

==================================
Megrim-DBF block specification
==================================

1 Design
========

Megrim-DBF is the scan-on-receive elevation beamformer of a spaceborne SAR
digital receiver. Eight elevation channels enter as 8-bit I/Q samples at
28.75 Msps each. Each channel is delayed by a whole number of samples, split
into four sub-bands, delayed by a fraction of a sub-band sample and weighted
in each sub-band, summed across the eight channels and rebuilt into one
16-bit I/Q beam at 28.75 Msps. The delay and weight of every channel and
sub-band change along the receive window in 128 range segments, so the beam
follows the ground echo. The receiver ASIC carries two instances, one per
receive polarization.

The block is implemented flat in IHP SG13G2 at 115 MHz with 12 SRAM macros.
The core clock runs four cycles for every sample, and every lane shares its
multipliers across those cycles.

The fractional-delay method follows "Design of an FPGA-based precise
time-delay wideband beamformer for torpedo homing", sections 2.1 to 2.3
(windowed-sinc design with a Hamming window). The sub-band method follows
"Wideband beamforming" (collection of seven articles), article 2,
sections 2.2 and 2.3 (analysis bank, decimation, interpolation and
synthesis bank around per-band beamforming).

1.1 Oversampled filter bank
---------------------------

The four sub-bands are centred on 0, +fs/4, fs/2 and -fs/4 (fs = 28.75 MHz)
and are decimated by 2, not by 4. A critically sampled bank puts every band
edge on the sub-band Nyquist frequency, where no real fractional-delay FIR
can apply a delay (a tone at fs/8 with a half-sample fraction is cancelled
by the symmetric 4-tap filter) and where the images of the per-band
processing are no longer cancelled. With decimation by 2 the band edges sit
at half the sub-band Nyquist frequency. The cost is twice the sub-band rate:
each lane computes four band samples every eight cycles, one every two
cycles, and the multiplier count per lane doubles against the first plan
(section 10).

2 Clocks, resets and modes
==========================

The clocks are given in the table below.

=========  ========  =========  =============================================
Clock      Period    Frequency  Use
=========  ========  =========  =============================================
``clk``    8.695 ns  115 MHz    datapath, sequencer, registers
``pclk``   20 ns     50 MHz     APB4 bridge, asynchronous to ``clk``
shift      40 ns     25 MHz     both clocks in scan shift
=========  ========  =========  =============================================

No clock groups are declared. Every crossing is bounded from its named start
points by ``set_max_delay -ignore_clock_latency`` of at most 8 ns with
``set_false_path -hold`` (doc/interface.rst, section 5).

The clock trees are built by the flow with the project's own trunk
(doc/floorplan.rst, section 11). Their targets are given in the table below, with
arrivals at the slow corner including the 5% derate. The skew is the spread
of arrivals over every register and SRAM clock pin of the clock, because it
comes off the period of every path between branches.
``scripts/clock_report.tcl`` measures both figures.

=========  ==========  ===============
Clock      Skew        Insertion delay
=========  ==========  ===============
``clk``    0.30 ns     4.0 ns
``pclk``   0.30 ns     4.0 ns
=========  ==========  ===============

The insertion delay follows from the die, since the tree of ``clk`` crosses
2.9 mm with repeaters. The port budgets count from the mean arrival of the
tree (doc/interface.rst, section 2).

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. While ``test_mode`` is 1 the raw reset pins
reach the flip-flops directly.

The effect of each reset is given in the table below.

================  =============================================  ==============================================
Event             Core domain (``clk``)                          APB domain (``pclk``)
================  =============================================  ==============================================
``rst_n`` low     All core state and registers cleared,          An access ends with ``apb_pslverr`` and has
                  ``beam_valid`` low, samples and strobes        no effect while the core is in reset
                  ignored
``presetn`` low   Keeps running, registers keep their values     Bridge cleared, ``apb_pready`` low; a core
                                                                 access already started completes in the core
================  =============================================  ==============================================

The core counts as in reset towards the APB side from the assertion of
``rst_n`` until the bridge has recorded that reset with no request open.
The record crosses to ``clk`` and the core's state crosses to ``pclk``,
each through a two-stage synchronizer. A request that was pending across a
short core reset, or that the bridge raised before it saw the reset, is
therefore never executed after the reset, and the bridge always ends it
with ``apb_pslverr``. The cycles, and what a transfer returns around each
reset, are given in doc/interface.rst, section 4.1.

The modes are ``func`` (main) and ``shift``. In ``shift`` mode ``test_mode``
is 1, ``scan_en`` is 1 while the chains shift and 0 for each capture, and
both clocks run at 25 MHz in step from the tester. ``scan_en`` is timed
there as an input of the shift clock (doc/integration.rst, section 7).

3 Data format and cadence
=========================

3.1 Sample slots
----------------

Channel c (0 to 7) occupies ``ch_data[16c+15:16c]``, with I in the high byte
and Q in the low byte, both two's complement. The front end delivers all
eight channels together once every four cycles.

After ``CTRL.ENABLE`` is set, the first cycle with ``ch_valid`` high defines
slot 0. Slot n starts in cycle C0 + 4n, where C0 is that cycle, and every
slot is processed from then on whether or not a sample arrives in it. The
rules are:

* ``ch_valid`` high in the first cycle of a slot delivers the slot's sample.
* A slot whose first cycle has ``ch_valid`` low is processed with all
  channels zero, and sets ``STATUS.CADENCE_ERR``.
* ``ch_valid`` high in any other cycle of a slot is dropped, and sets
  ``STATUS.CADENCE_ERR``.

The notation x_c[n] is the sample of channel c in slot n, and x_c[n] = 0
for n < 0.

3.2 Blocks
----------

A block is two slots. Block m holds slots 2m-1 and 2m and is complete with
slot 2m. One band sample of every band is computed per block, so the
sub-band rate is fs/2. Block 0 holds only slot 0, since slot -1 is zero.

3.3 Latency
-----------

Each slot gives one beam sample. ``beam_valid`` is high for one cycle for
slot n in cycle C0 + 4n + 33, and ``beam_data`` then holds y[n]. The
pipeline latency from a slot's ``ch_valid`` to its ``beam_valid`` is
therefore 33 cycles for every slot. Cycles are counted at the ports:
``ch_valid`` and ``beam_valid`` are each counted in the cycle that ends with
the rising edge that samples them. The filters' group delays and the
programmed delays are in the data, not in this latency.

The latency is budgeted as follows, with P the cycle in which slot 2m's
``ch_valid`` is at the port.

================================================  ========  ==============
Stage                                             Cycles    Ready at
================================================  ========  ==============
Input register                                    1         P+1
Deskew write, read and capture register           3         P+4
Analysis (last product, branch sum, DFT, round)   4         P+8
Fractional delay of band 0                        4         P+12
Weight of band 0                                  4         P+16
Band serialization (band k at +2k)                6         P+22
Adder tree                                        3         P+25
Synthesis and output register                     8         P+33
Total                                             33
================================================  ========  ==============

The limit is 40 cycles (block specification, Targets). One spare cycle
splits each synthesis product at bit 10 of its operand, because the whole
12 x 21 bit product missed the period by 1.8 ns after placement (run p7).
The seven spare cycles left are kept for the SRAM and multiplier paths.

4 Datapath
==========

All arithmetic is two's complement. Two helper functions are used:

* rnd(a, s) = floor((a + 2^(s-1)) / 2^s), an arithmetic right shift by s
  after adding half an output step (round half up).
* satN(a) clamps a to the range -2^(N-1) to 2^(N-1)-1.

Complex values are written as re + j im. Each rail (re, im) is rounded and
saturated on its own. Multiplication by j maps (re, im) to (-im, re).

4.1 Deskew
----------

Each channel has a delay line of one two-port 256x16 SRAM. The sample of
slot n is written at address n mod 256 in the cycle after the input
register, and the read at address (n - D_c) mod 256 follows one cycle
later, so a delay of 0 reads the sample just written. D_c is
``DELAY[c]`` (0 to 255). The output is::

    xd_c[n] = x_c[n - D_c]   when n >= D_c
    xd_c[n] = 0              otherwise

The zero rule comes from a fill count of slots written since enable, not
from the memory contents.

4.2 Analysis bank
-----------------

The 16-tap prototype h (12-bit, sum 2048) is a Hamming-windowed sinc with a
cutoff of 0.15 fs, rounded to the nearest integer with ties away from zero.

======  =====  =====  =====  =====  =====  =====  =====  =====
i       0      1      2      3      4      5      6      7
h[i]    5      -2     -24    -51    -17    141    389    583
======  =====  =====  =====  =====  =====  =====  =====  =====

The table is symmetric: h[15-i] = h[i].

For block m, branch p (0 to 3) and band k (0 to 3)::

    u_p[m] = sum over l = 0..3 of  h[p + 4l] * xd[2m - p - 4l]
    V_k[m] = (-1)^(k m) * sum over p = 0..3 of  j^(k p) * u_p[m]
    v_k[m] = rnd(V_k[m], 8)

The products are exact (8-bit by 12-bit). Band k is centred on k fs/4 and
the factor (-1)^(km) moves it to zero frequency. The sign is applied before
the rounding. The sum of the magnitudes of h bounds the magnitude of v_k to 1212, so v_k fits 12 bits
without a clamp.

4.3 Fractional delay
--------------------

Each lane filters every band with an FD_TAPS-tap FIR (``FD_TAPS`` is 4)
whose row is selected by the fraction f = delay[5:0] of the
trajectory entry of that channel, band and block::

    z_k[m] = rnd(sum over t = 0..T-1 of  c_f[t] * v_k[m - t], 10)

with T = FD_TAPS and v_k[m] = 0 for m < 0. The row c_f (12-bit, sum 1024)
is a Hamming-windowed sinc centred on D = (T-2)/2 + f/64 sub-band samples::

    x      = t - D
    c_f[t] = sinc(x) * (0.54 + 0.46 cos(2 pi x / T))

scaled to a sum of 1024, rounded to the nearest integer with ties away from
zero, with the rounding residue added to the largest tap. For T = 4 the
delay runs from 1 to 1 + 63/64 sub-band samples in steps of 1/64 (1/32 of
an input sample). Some rows are given below for reference. The complete
table is generated by ``model/dbf_model.py``.

=====  =========================
f      c_f[0..3]
=====  =========================
0      0, 1024, 0, 0
16     -67, 887, 219, -15
32     -46, 558, 558, -46
48     -15, 219, 887, -67
63     -1, 9, 1024, -8
=====  =========================

The largest row sum of the magnitudes of c_f (1210 for four taps) bounds
the magnitude of z_k to 1432,
so z_k fits 12 bits without a clamp.

The filter carries only the envelope delay. The carrier phase of the band
is part of the complex weight: a change of the fraction by d (d/32 input
samples) needs a factor exp(-j 2 pi c_k d / 32) on the weight of band k,
with c_k = 0, 1/4, 1/2 and -1/4. Fraction 32 with the weights 1, -j, -1
and j gives the beam of fraction 0 with weight 1.0, delayed by one input
sample. The trajectory is computed with these factors.

4.4 Weight
----------

The weight W = Wi + j Wq of the entry is 12-bit with 10 fraction bits
(1024 is 1.0)::

    a_k[m] = sat16(rnd(W * z_k[m], 7))

The complex product is exact before rounding.

4.5 Adder tree
--------------

For each band the eight lane outputs are summed exactly into 19 bits::

    s_k[m] = sum over c = 0..7 of a_c,k[m]

The tree has three register stages, one per level.

4.6 Synthesis bank
------------------

The 16-tap synthesis prototype g (12-bit, sum 2048) is a Hamming-windowed
sinc with a cutoff of 0.2 fs, rounded as h.

======  =====  =====  =====  =====  =====  =====  =====  =====
i       0      1      2      3      4      5      6      7
g[i]    0      11     16     -34    -104   0      377    758
======  =====  =====  =====  =====  =====  =====  =====  =====

The table is symmetric: g[15-i] = g[i]. For each block the bands are
combined by a 4-point inverse DFT (exact, 21 bits)::

    w_p[m] = sum over k = 0..3 of  j^(k p) * (-1)^(k m) * s_k[m]

with w_p[m] = 0 for m < 0. Beam sample n is::

    y[n] = sat16(rnd(sum over r = 0..15 with r = n (mod 2) of
                     g[r] * w_(r mod 4)[(n - r) / 2], 12))

so y[2m] and y[2m+1] both use block m as their newest block. When the
saturation clamps either rail, ``STATUS.SATURATION`` is set.

``beam_data`` is {y_re[15:0], y_im[15:0]}.

4.7 Gain
--------

A constant I input A on one channel, with delay 0, fraction 0 and weight
1.0 (1024), gives 16 A at the beam output once the filters have settled.
Eight coherent channels at full scale (127) give 16,256, about half the
output range, so a weight up to 2.0 or a rotated complex input can reach
the saturation. With all weights at 1.0, fraction 0 and all delays equal,
the magnitude response of the bank is flat within 0.7 dB for frequencies
up to 0.4 fs, and its aliases are below -48 dB. The delay is exact only within
one band: where two bands overlap, a fractional delay is in error by up to
about 0.15 input samples, and band 2, which straddles fs/2, cannot carry a
delay that is not a whole number of input samples on both of its sides.

5 Trajectory and window
=======================

5.1 Trajectory memory
---------------------

Band k has its own single-port 512x64 SRAM (T0 to T3). Word address
{segment[6:0], pair[1:0]} holds the entries of channels 2 pair (bits 31:0)
and 2 pair + 1 (bits 63:32). An entry is::

    [31:24] delay   delay[5:0] is the fraction f, delay[7:6] are reserved
    [23:12] weight_q
    [11:0]  weight_i

The memory is written and read over APB only while ``CTRL.ENABLE`` is 0,
with the byte strobes as bit masks (doc/interface.rst). The reserved bits
delay[7:6] are stored and read back, and the datapath ignores them.

5.2 Segments
------------

``SEG_LEN`` (1 to 4096) is the segment length in blocks and ``SEG_COUNT``
(1 to 128) the number of segments. A window lasts SEG_COUNT * SEG_LEN
blocks. Block j of a window (j = 0 first) uses segment floor(j / SEG_LEN).
Every block outside a window, and every block from enable until the first
window, uses segment 0.

5.3 Window strobe
-----------------

``win_strobe`` is accepted in any cycle while the block is enabled. A strobe
in cycle t marks the slot that starts in cycle t, or if none does, the next
slot. A strobe before slot 0 (enabled, no ``ch_valid`` yet) marks slot 0.

A strobe that marks slot n starts its window at block
b = ceil((n + 1) / 2), the first block whose first slot (2b-1) is at or
after slot n. The offset 2b - 1 - n (0 or 1 samples) is reported in
``STATUS.STROBE_OFFSET``.

A strobe whose block b lies before the end of the last accepted window
(b < b0 + SEG_COUNT * SEG_LEN) is ignored and sets ``STATUS.WIN_OVERLAP``.
A window that starts exactly when the previous one ends is accepted.

5.4 Entry timing
----------------

Every lane captures band k's entry for block m in band k's own slot and
carries it with the data through the fractional delay and the weight, so
consecutive blocks in different segments never share an entry register.

The sequencer delivers each word with one flag per lane pair and band
slot, registered in the cycle before delivery. A lane loads its staging
register on its own pair's flag, without comparing a pair number, and
each flag drives two lanes.

6 Control
=========

Setting ``CTRL.ENABLE`` starts the block: it waits for the first
``ch_valid`` (slot 0). Clearing it stops the block at once. No
``beam_valid`` follows, the cadence, filter histories, deskew fill counts,
adder tree and synthesis state are cleared, and the next enable starts
afresh. The memory contents are kept, but the fill counts make the
deskew read zeros.

Static configuration (``DELAY``, ``SEG_LEN``, ``SEG_COUNT``) and the
trajectory memory are written only while ``CTRL.ENABLE`` is 0. Such a write
while enabled, and any trajectory access while enabled, ends with
``apb_pslverr`` and has no effect, so the sequencer always owns the
trajectory memory while the block runs.

The status bits are sticky and cleared by writing 1. Clearing ``ENABLE``
keeps them.

The lanes, the adder tree and the synthesis bank run on ``clk`` through
nine clock gates, one per lane and one for the adder tree and the
synthesis bank. A gated clock gives its first edge at the second rising
edge of ``clk`` after the edge that sets ``ENABLE`` in the core. After the
edge that clears it, the gated clock gives four more edges, so that the
lanes take the clear, and then stops. It also runs while ``rst_n`` is low
and up to the third rising edge of ``clk`` after it rises.

7 Memories
==========

The 12 macros are used as follows. Every macro sits behind a wrapper that
ties ``A_DLY`` and ``B_DLY`` to 1, ties the BIST inputs inactive and holds
the memory enables low while ``test_mode`` is 1.

============  =====  ====================================  ================  ========================================
Macro         Count  Kit cell                              Size (um)         Use
============  =====  ====================================  ================  ========================================
D0 to D7      8      ``RM_IHPSG13_2P_256x16_c2_bm_bist``   419.95 x 136.97   deskew, port A writes, port B reads
T0 to T3      4      ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34   trajectory, one per band
============  =====  ====================================  ================  ========================================

At the slow corner the read access is 5.2 ns for the 2P macro and 6.6 ns
for the 1P macro against a period of 8.695 ns. Read data are captured by a
register at the macro pins with no logic before it.

8 Test
======

Full scan uses ``sg13g2_sdfrbpq_1`` flip-flops inserted by the flow. Clock
gating uses ``sg13g2_slgcp_1`` through one wrapper, with its test enable on
``scan_en``. There are eight chains on ``clk`` and one on ``pclk``
(``scan_in[8:0]``, ``scan_out[8:0]``, chain 8 on ``pclk``), stitched by
location. The scan ports are declared in the RTL with the outputs tied low,
so the LEF and the RTL agree. No chain ends on a synchronizer's first
stage.

9 Floorplan
===========

The floorplan is given in doc/floorplan.rst with its derivation.

10 Size
=======

The multipliers per lane follow from the products per block (eight cycles).

================  ===========================  ========  ===========
Unit              Products per block           Width     Multipliers
================  ===========================  ========  ===========
Analysis          16 taps x 2 rails = 32       8 x 12    4
Fractional delay  4 bands x 4 taps x 2 = 32    12 x 12   4
Weight            4 bands x 4 = 16             12 x 12   2
Synthesis         2 samples x 8 taps x 2 = 32  11 x 12   8 (block)
================  ===========================  ========  ===========

The block has 88 multipliers, against 42 in the first plan. Each synthesis
product is split at bit 10 of its 21-bit operand (section 3.3).

The first synthesis gave 127,043 cells with the flow's own recipe and
88,279 cells with Booth multipliers, ripple adders and Yosys's own ABC
mapping (runs/s1_first_synthesis.rst and runs/s2_booth_synthesis.rst). The
estimate of about 31,000 cells assumed 42 multipliers of about 400 cells
each. With the bank oversampled and without a full-adder cell in the kit,
the multipliers alone take about 50,000 cells and the flip-flops 13,900.
No value of ``FD_TAPS`` comes near the estimate (three taps give 81,747
cells and fail two of the model's checks), so four taps are kept and the
function is whole.

The generic ABC pass inside Yosys's ``synth`` turns the prefix adders into
carry chains (an 18-bit sum took 35 gates and 8.3 ns after placement in run
p7). The synthesis bank and the adder tree therefore skip that pass and
are mapped by ABC's standard-cell mapper with gate sizing (``map -B 0.9``,
``upsize``, ``dnsize``), which kept a 20-bit add and subtract pair at 10
gates (1.6 ns at the slow corner without wires) in a trial, against 23. The
lanes, the synthesis products (``dbf_product``) and the control keep the
delay-target mapping, because the mapper there would give more than the
sign-off ceiling of the time, 93,000 logic cells (102,985 cells with it on
the whole top level and the lanes). The netlist of run p9 has 92,401 logic
cells (92,427 with buffers and ties) and 14,365 registers.

The planned size in the locked limits has since been corrected to the
measured one. The ceiling is now 200,000 cells, twice the base netlist
with the flight revision's monitor, so it no longer decides the mapping.
A mapping change is judged by its timing and by the utilization it leaves
the flight revision in the frozen outline (doc/floorplan.rst).

11 RTL freeze
=============

The RTL is frozen at the state of run p9 (``rtl/`` as of the commit that
split the mapping of the synthesis bank). The outline is set from the
placed, scan-inserted netlist of that RTL at 50% utilization
(doc/floorplan.rst). Any later change of the RTL needs a reason from a
report, a review finding or a failing test, and is recorded with it in
runs/.

The changes that led to the freeze, each with its report, are given below.

=========================================  ==========================================
Change                                     Reason
=========================================  ==========================================
Butterflies of the synthesis transform     transform two carry trees deep, -2.15 ns
registered                                 after placement (run p7)
Synthesis products split at bit 10,        12 x 21 bit product 9.0 ns after
one cycle of latency                       placement, -1.79 ns (run p7)
Synthesis bank and adder tree mapped       ripple carries from the generic ABC pass,
without the generic ABC pass               -2.15 ns on one 20-bit sum (run p8)
History and data registers of the bank     logic cells over the sign-off ceiling of
without clear                              93,000 with the new mapping (run p9)
=========================================  ==========================================

Three changes followed the freeze, each given below with its reason.
None moves an entry in time, so the model is unchanged.

=========================================  ==========================================
Change                                     Reason
=========================================  ==========================================
Trajectory delivery decoded per lane       worst routed path, -0.321 ns at the slow
pair, one stage ahead of the staging       corner from the pair number to lane 5's
registers (section 5.4)                    staging registers (run p12)
Core held in reset towards the bridge      a write whose request the bridge raised on
until the bridge has recorded the reset    a copy of the core's state from before a
with no request open (``dbf_apb``,         short ``rst_n`` pulse was executed although
``dbf_regs``, section 2)                   it ended with ``apb_pslverr``, and so was a
                                           write waiting at the release of both
                                           resets on the base (the reset-pulse test
                                           of the bench's ``resets`` run,
                                           runs/r1_reset_crossings.rst)
Trajectory macro pins driven only by       ``rst_n`` inside the setup window of a
registers without an asynchronous reset    trajectory write could write part of a
(``dbf_sequencer``)                        word at another address
                                           (scripts/traj_reset_check.py, 88 such
                                           registers before the change)
=========================================  ==========================================

12 Flight revision
==================

The flight revision adds a power monitor (``dbf_powermon``) for the
internal calibration pulses. Over a window of slots started by the window
strobe, it sums I squared plus Q squared of each channel's samples and
holds the eight sums of the last completed window for APB. The ports, the
beamformer and ``beam_data`` are those of the base revision. Its
registers are given in doc/interface.rst, section 4.6.

The flight revision is the RTL of the frozen base (section 11) with a
patch in eco/ that adds the monitor and its connections in the register
file and the top level, so ``rtl/`` stays the base revision. The patched
RTL is synthesized and laid out in full in the frozen floorplan of the
base, with the same outline, pins and macro placement and the same
targets. The flow stitches the scan chains again over the new netlist.

12.1 Tap point
--------------

The monitor takes each channel's sample as it enters the lane, after
the input register and before the deskew. This is x_c[n] of section 3.1,
and a slot without a sample enters as zero. The calibration plan measures
the power of the calibration pulses per channel as the front end delivers
them. The deskew moves a channel by whole samples and leaves that power
unchanged, but a tap after it would shift each channel's window by its
own ``DELAY[c]`` and read zeros for the first ``DELAY[c]`` slots after
enable (section 4.1). The raw input also keeps the squarer and
accumulator of every lane beside the channel-bus pins on the west edge,
in the delay-line channels with the deskew logic (doc/floorplan.rst,
section 2).

12.2 Window
-----------

The monitor is armed in every cycle in which the sequencer accepts a
strobe (section 5.3) while ``MON_CTRL.ENABLE`` and ``CTRL.ENABLE`` are
both 1. It judges each strobe by the slot that the strobe marks and by
nothing else. A taken strobe that marks slot n starts a window of L
slots, from slot a = n + F to slot b = a + L - 1. F is ``MON_OFFSET``
(0 to 65535) and L is ``MON_LEN.LEN_M1`` + 1 (1 to 65536). A slot holds
one sample of every channel, so L is also the window length in samples.
A window is in progress from its taken strobe until its slot b has been
added.

The outcome of a strobe is given below.

==============================================  ======================================
Strobe                                          Outcome
==============================================  ======================================
Armed, no window in progress                    Taken
Armed, marks slot b + 1 or later of the window  Taken, also before that window's
in progress                                     results have loaded
Armed, marks a slot at or before slot b of the  Ignored, sets ``MON_STATUS.OVERLAP``
window in progress, offset slots included
Not armed                                       Ignored without a flag
==============================================  ======================================

A strobe that marks slot b + 1 starts the next window back to back with
the last, and every result still covers exactly L slots. A strobe never
restarts a window. The monitor judges each strobe by its own window
alone, so a strobe that the sequencer ignores as an overlap can start a
monitor window, and the reverse.

The monitor is restarted by clearing ``MON_CTRL.ENABLE`` and setting it
again. Clearing it abandons a window in progress and discards its partial
sums. The held results, ``COUNT`` and ``OVERLAP`` are kept. The next
strobe taken after ``ENABLE`` is set again starts a new window, whatever
the slots of the abandoned one. Writing 1 while ``ENABLE`` is 1 changes
nothing. ``MON_OFFSET`` and ``MON_LEN`` are written only while
``MON_CTRL.ENABLE`` is 0, so a window never changes its offset or length.

12.3 Accumulation
-----------------

For channel c, the window from slot a to slot b gives::

    P_c = sum over n = a..b of  (I_c[n]^2 + Q_c[n]^2)

with x_c[n] = I_c[n] + j Q_c[n] as in section 3.1. A slot without
``ch_valid`` in its first cycle is one of the L slots and adds zero. An
off-cadence ``ch_valid`` is dropped and adds nothing. Both set
``STATUS.CADENCE_ERR`` as in the base revision. Either of them in a slot
from a to b also sets the window's ``MON_STATUS.CADENCE_ERR``, which is
held with its results. An off-cadence ``ch_valid`` belongs to the slot in
whose cycles it falls.

The accumulator width follows from the largest sum, as given below.

=================================  ====================  ============
Quantity                           Largest value         Width (bits)
=================================  ====================  ============
I^2 or Q^2 (I or Q = -128)         16,384 = 2^14         15
I^2 + Q^2                          32,768 = 2^15         16
Slots in a window (L)              65,536 = 2^16
P_c over the longest window        2^15 x 2^16 = 2^31    32
=================================  ====================  ============

Every accumulator and result is 32 bits wide and unsigned, and never
saturates or wraps. The largest sum (0x80000000) is reached only by a
full window of -128 - j128.

A squarer and a 32-bit add in one cycle would not meet the period of
8.695 ns at the slow corner, where an 18-bit ripple sum alone took 8.3 ns
after placement (run p7). Each lane therefore runs the pipeline below.
Its single 8 x 8 squarer serves I and Q in turn, and its accumulator is
split at bit 16, so that no path holds more than the squarer or one
16-bit add. P is the cycle in which the slot's ``ch_valid`` is at the
port, as in section 3.3.

==================================================  ========
Step                                                Ready at
==================================================  ========
Input register, slot judged by the window control   P+1
I^2 in the product register, Q in its hold          P+2
register (both zero for a slot without a sample)
Q^2 in the product register, I^2 added to bits      P+3
15:0 with its carry registered
Q^2 added to bits 15:0 with its carry registered,   P+4
carry of I^2 added to bits 31:16
Carry of Q^2 added to bits 31:16                    P+5
Held results loaded (last slot of a window)         P+6
==================================================  ========

The first slot of a window adds to zero in place of the accumulator, so
the accumulator needs no clear cycle, and a window can start in the slot
after the last one of the window before it. The results load only once
the carry of the last product has been added.

The Q hold register and the product register load in every cycle. The
adder reads the product only in the two cycles after a slot that the
window control added, and the squarer reads the hold register only in the
first of them, so each read sees the value that a load on the added slot
alone would give, and the results are the same. The window control then
reaches the lanes only through its registered pipeline tags, and no net
of it crosses the block in the cycle in which a strobe is judged. Its
zero tests of the offset, the length and the slot count are made on the
registers, beside the strobe's path. In run f2 the control's added-slot
signal ran from ``win_strobe_q`` through the offset compare to the
product registers of all eight lanes in one cycle and missed setup by up
to 0.72 ns (runs/f2_monitor_fences.rst, sections 8 and 9).

12.4 Results
------------

When the last slot of a window has been added, the eight sums are copied
into the held results (``MON_RESULT[c]``), ``MON_STATUS.COUNT`` is
incremented and ``MON_STATUS.CADENCE_ERR`` takes the window's flag. All
of these change together at the ``clk`` edge that ends the second cycle
after the last cycle of slot b at the port (cycle P+5 of section 12.3 for
slot b). The eight held results sit beside their accumulators and load
on one shared strobe from the window control.

``MON_STATUS.BUSY`` is 1 while a taken window has not loaded its results.
It rises at the ``clk`` edge that ends the cycle after the taken strobe's
cycle at the port. It falls at the edge that loads a window's results
only if no later strobe has been taken by then, so it stays 1 across
windows that follow back to back. A strobe in the cycle that ends with the
load edge raises ``BUSY`` again at the next edge. It also falls at the edge at which an
abandonment takes effect (section 12.5).

A read always returns the held copy, so a read during a window returns
the last completed window. ``COUNT`` counts completed windows from
``rst_n``, modulo 65536. Before the first window completes, the results
and ``COUNT`` read 0. No monitor register changes when it is read.

The cycle in which the core samples a read is given in doc/interface.rst,
section 4.6. A read that samples in the cycle that ends with the load
edge, or earlier, returns the value from before the load, and a later one
the value from after it. The eight results take eight transfers, and a
window can complete between them. Software reads ``MON_STATUS`` before
and after the results, and the results belong to one window when both
reads give the same ``COUNT``. An abandoned window leaves ``COUNT``
unchanged.

12.5 Control and resets
-----------------------

The monitor runs on ``clk``, and its registers sit in the core register
file behind the bridge of doc/interface.rst, section 5. It adds no
clock-domain crossing. The outcome of each event for a window in
progress is given below.

================================  =======================  ==================================
Event                             Window in progress       Registers and held results
================================  =======================  ==================================
``MON_CTRL.ENABLE`` cleared       Abandoned                Kept
``CTRL.ENABLE`` cleared           Abandoned                Kept, ``MON_CTRL.ENABLE`` included
Either ``ENABLE`` written 1       Continues                Kept
while it is 1
``rst_n`` low                     Abandoned                Cleared to 0
``presetn`` low                   Continues, completes     Kept, and loaded when the window
                                                           completes
================================  =======================  ==================================

A write that clears either ``ENABLE`` bit takes effect at one ``clk``
edge (doc/interface.rst, section 4.6), and the abandonment takes effect
at the same edge. Results that load at that edge are kept and counted,
and no results load after it, so a held result is never a partial sum.
This holds also for a window whose last slot has been added but whose
results have not loaded yet. A strobe at the port before the cycle that
ends with that edge is judged as by an armed monitor, and a window that
it starts is abandoned with the write. A strobe from that cycle on is
ignored without a flag. ``BUSY`` reads 0 from that edge on.

``MON_CTRL.ENABLE`` can be written whether or not ``CTRL.ENABLE`` is set.
Clearing ``CTRL.ENABLE`` stops the cadence (section 6), and the monitor
abandons its window as if ``MON_CTRL.ENABLE`` had been cleared. The
monitor is armed again when the block is next enabled, and its next
window starts from a strobe after that enable, with slots counted from
the new slot 0. A held result is therefore never a sum across two runs
of the block.

``presetn`` alone clears the bridge and nothing of the monitor. A monitor
access that the core has already started completes in the core, and its
result is not returned (doc/interface.rst, section 4.5). Because no
monitor register changes when read, an abandoned read loses nothing.

``rst_n`` alone clears every monitor register, the held results and
``COUNT``, and abandons the window. Accesses end with ``apb_pslverr``
while the core is in reset, as for every register.

12.6 Size and placement
-----------------------

The monitor was synthesized on its own with the mapping of
flow/synth.tcl (Booth products, Han-Carlson carry trees and ABC at the
clock period on the kit's slow-corner library), and so was the register
file with and without its changes. The counts are given below in logic
cells as sign-off counts them, buffers and ties aside and flip-flops
included, as the 92,401 logic cells of the frozen base are counted
(section 10). A lane slice was also synthesized alone.

=====================================================  ===========  ==========  ==========
Unit                                                   Logic cells  Flip-flops  Area (um2)
=====================================================  ===========  ==========  ==========
Lane slices (Q hold, squarer, product register,        4,672        696         76,022
split accumulator, held result), 8 x 584
Window control, configuration, status and read bus     632          112         10,885
Register file decode and monitor read wait             45           1           479
Total                                                  5,349        809         87,386
=====================================================  ===========  ==========  ==========

The monitor adds 5,349 logic cells to the 92,401 of the frozen base, or
5.8% against the 8% of the block specification, for 97,750 in all. The
pipeline of section 12.3 accounts for the product registers and the
registered carries (128 flip-flops), and the held results beside the
accumulators for no extra cells. The estimate made before the RTL gave
3,900 cells, because it counted a squarer at 165 cells and left out the
load multiplexers in front of the 809 flip-flops, each of which loads
only in its own pipeline stage. These counts are those of the RTL of
runs f1 and f2; from run f3 on, the 184 hold and product registers load
in every cycle (section 12.3) and have no load multiplexer.

With scan flip-flops (14.51 um2 more each) and the 7% placement repair of
run p10, a lane slice takes about 11,500 um2 and the shared part about
13,400 um2, or 0.106 mm2 in all.

The eight held results sit beside their accumulators and load on one
shared strobe, and only the 32-bit read bus and its 6-bit select run to
the register file. The delay-line channels hold the SRAM pin strips, the
deskew logic and the input registers and have no room for the monitor.
Its cells are therefore placed in two regions cut from the west ends of
the outer lane fences, beside the channel bus: lanes 0 to 3 and the
shared part in the south region, lanes 4 to 7 in the north one. Their
sizes, the fence densities and the utilization of the flight revision
are derived in doc/floorplan.rst, section 10, and are estimates until
the flight revision is placed.

12.7 Assumptions pending approval
---------------------------------

Three choices of this section rest on the calibration plan, which awaits
the customer's approval. Until then they are assumptions, and a change
to any of them changes the registers given below.

=======================================  =======  =============================================
Assumption                               Section  Registers affected
=======================================  =======  =============================================
Tap at the lane input, before the        12.1     ``MON_RESULT[c]``
deskew
Window of L slots from F slots after     12.2     ``MON_OFFSET``, ``MON_LEN``, ``MON_STATUS``
the marked slot, one window at a time             (``BUSY``, ``OVERLAP``, ``CADENCE_ERR``)
Raw unsigned 32-bit sum of I^2 + Q^2,    12.3     ``MON_RESULT[c]``
without scaling or averaging
=======================================  =======  =============================================
