.. ==========================================================================
.. interface.rst : Megrim-DBF ports, timing and registers
.. ==========================================================================

===========================
Megrim-DBF interface
===========================

1 Ports
=======

Every input is registered at the port and every output comes from a
register. The ports are listed in the table below.

====================  =====  =====  ===============================================
Port                  Dir    Width  Description
====================  =====  =====  ===============================================
``clk``               in     1      core clock, 115 MHz
``rst_n``             in     1      core reset, active low, asynchronous assertion
``ch_valid``          in     1      channel sample valid
``ch_data``           in     128    channel c at bits 16c+15..16c, I high byte
``win_strobe``        in     1      receive-window strobe, one cycle
``beam_valid``        out    1      beam sample valid, one cycle per slot
``beam_data``         out    32     beam sample, I in 31..16, Q in 15..0
``pclk``              in     1      APB clock, 50 MHz
``presetn``           in     1      APB reset, active low, asynchronous assertion
``apb_paddr``         in     16     byte address
``apb_psel``          in     1      select
``apb_penable``       in     1      enable (access phase)
``apb_pwrite``        in     1      1 for a write
``apb_pwdata``        in     32     write data
``apb_pstrb``         in     4      write byte strobes
``apb_pprot``         in     3      protection type, ignored
``apb_prdata``        out    32     read data
``apb_pready``        out    1      transfer done
``apb_pslverr``       out    1      transfer error, valid with ``apb_pready``
``test_mode``         in     1      1 in scan shift
``scan_en``           in     1      scan shift enable
``scan_in``           in     9      scan chain inputs, chain 8 on ``pclk``
``scan_out``          out    9      scan chain outputs, tied low in the RTL
====================  =====  =====  ===============================================

2 Timing at the ports
=====================

The port budgets in ``func`` mode are given below. Every budget counts from
the mean clock arrival at the registers.

=============================================  ========  ==========  ===========
Ports                                          Clock     Input (ns)  Output (ns)
=============================================  ========  ==========  ===========
``ch_valid``, ``ch_data``, ``win_strobe``      ``clk``   3.5         -
``beam_valid``, ``beam_data``                  ``clk``   -           4.3
``apb_*``                                      ``pclk``  9.0         9.0
=============================================  ========  ==========  ===========

Inputs are driven by ``sg13g2_buf_4``. Outputs carry 10 fF, and ``beam_*``
20 fF. The minimum external delay is 0 ns for hold.

3 Channel and beam buses
========================

The cadence rules are in doc/spec.rst, section 3. In short, the first
``ch_valid`` after enable starts a four-cycle cadence. ``beam_valid`` is
high for one cycle for every slot, 33 cycles after the slot's first cycle,
whether or not a sample arrived in the slot. The beam bus has no ready.

``win_strobe`` is taken in any cycle while enabled and marks the slot that
starts in that cycle, or else the next slot (doc/spec.rst, section 5.3).
``ch_valid``, ``ch_data`` and ``win_strobe`` are ignored while
``CTRL.ENABLE`` is 0 and while the core is in reset.

4 APB and registers
===================

4.1 Transfers
-------------

The slave follows APB4. A transfer crosses to ``clk`` through a four-phase
handshake, so ``apb_pready`` is low for several ``pclk`` cycles in every
access phase (typically 6 to 10). ``apb_pslverr`` is valid only with
``apb_pready`` high. ``apb_pprot`` and address bits 1:0 are ignored, so an
access at any byte address of a register or trajectory word acts exactly
as one at the word's aligned address. Register writes honour the byte
strobes: a byte whose strobe is 0 is unchanged.

A transfer ends with ``apb_pslverr`` high and has no effect when:

* the address is unmapped;
* it writes a read-only register, or the monitor space in the base
  revision (section 4.6 gives the flight revision);
* it writes ``DELAY``, ``SEG_LEN`` or ``SEG_COUNT`` while ``CTRL.ENABLE``
  is 1;
* it reads or writes the trajectory memory while ``CTRL.ENABLE`` is 1;
* the core is in reset when the bridge takes the transfer.

An error read returns 0.

The core is in reset towards the bridge from the fall of ``rst_n`` until
the bridge has seen that reset with no request open. The bridge keeps a
record of the core's reset, which ``rst_n`` clears and which is set at the
first rising ``pclk`` edge, from the third after ``rst_n`` rises, at which
the bridge's copy of the core's reset state shows the reset and no request
is open. ``presetn`` clears the copy to "out of reset"; from the fourth
rising ``pclk`` edge after ``presetn`` rises the copy shows the core's
state again, as it was at the third. The core leaves reset at the third
rising ``clk`` edge after the record is set. With no transfer open, the
record is set at the later of the third rising ``pclk`` edge after
``rst_n`` rises and the fifth after ``presetn`` last rose. This is the
third after ``rst_n`` rises when ``rst_n`` rises after the second rising
``pclk`` edge after ``presetn`` rose, and the fifth after ``presetn`` rose
when ``rst_n`` rises earlier, as at power-up with ``rst_n`` released
first. On the base revision, a transfer whose setup phase ended by the
second rising ``pclk`` edge after ``presetn`` rose puts the record at the
sixth such edge at the earliest: its request is raised at the fourth on
the cleared copy and abandoned at the fifth. A request that is open when
the reset falls, or that is raised on a copy taken before it, is ended by
the bridge with ``apb_pslverr`` once the copy shows the reset, and the
record is set one ``pclk`` cycle after the request falls, so the core
never executes it.

The bridge sees the core's state through a two-stage synchronizer, so it
judges a transfer by the state at the rising ``pclk`` edge that ends the
transfer's setup phase. When the core leaves reset within the
synchronizer's resolution of that edge, the transfer can end either way,
but never with ``apb_pslverr`` after taking effect.

The result of a transfer during and after each reset is given in the table
below.

============================================  ==================================================
Transfer                                      Result
============================================  ==================================================
Setup phase ends while the core is in reset   ``apb_pslverr`` and no effect, at the third rising
                                              ``pclk`` edge of the access phase; a read
                                              returns 0
Setup phase ends after the core has left      Completes normally
reset
``rst_n`` falls during the access phase       As section 4.5 states
Any, while ``presetn`` is low                 ``apb_pready`` and ``apb_pslverr`` stay low, and
                                              the transfer is lost with the master's own reset
Any, after ``presetn`` rises                  Waits, is taken at the fourth (flight revision:
                                              fifth) rising ``pclk`` edge after ``presetn``
                                              rises at the earliest, and is judged by the
                                              core's state at the third: ``apb_pslverr`` and
                                              no effect if the core was in reset then,
                                              otherwise it completes normally
============================================  ==================================================

At the clock rates of doc/spec.rst, section 2, with no transfer open, the
core leaves reset 57.4 to 86.1 ns after ``rst_n`` rises when ``rst_n``
rises after the second rising ``pclk`` edge after ``presetn`` rose (two to
three ``pclk`` periods and then two to three ``clk`` periods). A transfer
whose setup phase ends within 57 ns of the rise of ``rst_n`` therefore
ends with ``apb_pslverr``, and one whose setup phase ends more than 87 ns
after it completes normally. When ``rst_n`` rises earlier, the core
leaves reset 97.4 to 126.1 ns after ``presetn`` rises (four to five
``pclk`` periods and then two to three ``clk`` periods), or 117.4 to
146.1 ns on the base revision after a transfer whose setup phase ended by
the second rising ``pclk`` edge. With ``presetn`` high since ``rst_n``
fell, that is less than 126.1 ns (146.1 ns) after ``rst_n`` rises. The
core also leaves reset only while ``pclk`` runs.

4.2 Register map
----------------

The register map is given below. Addresses are byte addresses, and every
register is 32 bits wide.

==================  =================  ======  ==========================================
Address             Name               Access  Fields
==================  =================  ======  ==========================================
0x0000              ``CTRL``           RW      [0] ENABLE
0x0004              ``STATUS``         RW1C    [0] CADENCE_ERR, [1] WIN_OVERLAP,
                                               [2] SATURATION (write 1 to clear);
                                               [4] STROBE_OFFSET (read-only)
0x0008              ``SEG_LEN``        RW      [11:0] LEN_M1, segment length - 1 in blocks
0x000C              ``SEG_COUNT``      RW      [6:0] COUNT_M1, segment count - 1
0x0010              ``ID``             RO      0x4D474246 in the base revision
                                               (section 4.6)
0x0020 + 4c         ``DELAY[c]``       RW      [7:0] integer delay of channel c (0 to 7) in samples, 0 to 255
0x0100 to 0x01FC    monitor space      RO      reads 0 in the base revision, section 4.6
0x8000 to 0xBFFC    trajectory         RW      see section 4.4
==================  =================  ======  ==========================================

Every other address is unmapped. Unused fields read 0 and ignore writes.
All registers reset to 0 with ``rst_n``.

4.3 Status bits
---------------

The status bits are given below.

===============  ==============================================================
Bit              Set by
===============  ==============================================================
CADENCE_ERR      a slot without ``ch_valid`` in its first cycle, or a
                 ``ch_valid`` in any other cycle of a slot
WIN_OVERLAP      a strobe ignored because its window would start before the
                 end of the last accepted window
SATURATION       a clamp of either rail of a beam sample
STROBE_OFFSET    offset in samples (0 or 1) between the slot marked by the last
                 accepted strobe and the first slot of its window
===============  ==============================================================

A status bit set in the same cycle as a write of 1 to it stays set.
STROBE_OFFSET is cleared by ``rst_n`` only. It keeps its value when
``CTRL.ENABLE`` is cleared or set, until the next accepted strobe.

A write of 1 to ``CTRL.ENABLE`` is in effect in the core when the transfer
ends (``apb_pready``), so a ``ch_valid`` in the next ``clk`` cycle can
define slot 0.

4.4 Trajectory memory
---------------------

The trajectory of band k, segment s and channel c is at byte address
0x8000 + 0x1000 k + 0x20 s + 4 c. It is bits 32(c mod 2)+31..32(c mod 2)
of word {s, c div 2} of SRAM Tk. Writes use ``apb_pstrb`` as a bit mask of
whole bytes. The memory has no reset.

4.5 Requests that meet
----------------------

The outcome where two requests meet on one address or resource is given
below.

===========================================  ===========================================
Case                                         Outcome
===========================================  ===========================================
Trajectory access against the sequencer      Cannot meet: the access ends with
                                             ``apb_pslverr`` while enabled, and the
                                             sequencer reads only while enabled
``STATUS`` write of 1 against a new event    The bit stays set
``CTRL`` write of 0 against samples in       Samples after the write are ignored; no
flight                                       ``beam_valid`` follows the end of the
                                             write (``apb_pready``)
APB access against ``rst_n``                 ``apb_pslverr`` and no effect when the reset
                                             falls before the core takes the request, also
                                             when it falls and rises inside the access. A
                                             reset that falls after the core took the
                                             request can end the transfer with or
                                             without ``apb_pslverr``. The reset clears
                                             the effect of a register write, and a
                                             trajectory write keeps its effect
APB access against ``presetn``               The bridge is cleared; a core access already
                                             started completes in the core, and its
                                             result is not returned
Strobe during a window                       Ignored, ``WIN_OVERLAP`` set
Two strobes that mark the same slot          The first is accepted, the second is an
                                             overlap
===========================================  ===========================================

4.6 Monitor registers
---------------------

In the flight revision the monitor space holds the registers of the power
monitor (doc/spec.rst, section 12). They are given below. Every other
address of the monitor space reads 0. All monitor registers reset to 0
with ``rst_n`` and keep their values through ``presetn``.

==================  =================  ======  ==========================================
Address             Name               Access  Fields
==================  =================  ======  ==========================================
0x0100              ``MON_CTRL``       RW      [0] ENABLE
0x0104              ``MON_STATUS``     RW1C    [0] BUSY (read-only),
                                               [1] OVERLAP (write 1 to clear),
                                               [2] CADENCE_ERR (read-only),
                                               [31:16] COUNT (read-only)
0x0108              ``MON_OFFSET``     RW      [15:0] OFFSET, slots from the marked slot
                                               to the first slot of the window
0x010C              ``MON_LEN``        RW      [15:0] LEN_M1, window length - 1 in slots
0x0120 + 4c         ``MON_RESULT[c]``  RO      [31:0] sum of I^2 + Q^2 of channel c
                                               (0 to 7) over the last completed window
==================  =================  ======  ==========================================

The fields of ``MON_STATUS`` are given below.

===============  ==============================================================
Field            Meaning
===============  ==============================================================
BUSY             a strobe has been taken and its window's results have not
                 loaded (doc/spec.rst, section 12.4)
OVERLAP          a strobe ignored because it marks a slot of the window in
                 progress or of its offset
CADENCE_ERR      the window of the held results has a slot without a sample
                 or with an off-cadence ``ch_valid``
COUNT            windows completed since ``rst_n``, modulo 65536
===============  ==============================================================

A monitor transfer ends with ``apb_pslverr`` and has no effect when it
writes ``MON_OFFSET`` or ``MON_LEN`` while ``MON_CTRL.ENABLE`` is 1, or
when it writes ``MON_RESULT[c]`` or an unused address of the monitor
space. Writes honour the byte strobes as in section 4.1. A write to
``MON_STATUS`` never ends with ``apb_pslverr``. Only a 1 in bit 1 with
``apb_pstrb[0]`` set has an effect, which clears ``OVERLAP``, and
``BUSY``, ``CADENCE_ERR`` and ``COUNT`` ignore writes.

The core executes a register access in the cycle after the one in which
its request synchronizer first shows the request. A read samples the
register in that cycle, and a write takes effect at the ``clk`` edge that
ends it. This holds for every register of section 4.2 and of this
section. The monitor returns read data through a register of its own, so
a monitor read completes in the core one cycle later. That lengthens the
access phase and does not move the cycle that the read samples. A write
to ``MON_CTRL`` therefore takes effect before the transfer ends
(``apb_pready``). The timing of the held results and of ``BUSY`` is given
in doc/spec.rst, section 12.4.

The flight revision's ``ID`` reads 0x4D474247, one more than the base's,
so software can tell the revisions apart. The addresses whose behaviour
differs between the revisions are given below. Every other address,
0x0110 to 0x011C and 0x0140 to 0x01FC of the monitor space included,
behaves the same in both.

==================  ============================  ==========================================
Address             Base revision                 Flight revision
==================  ============================  ==========================================
0x0010              ``ID`` reads 0x4D474246       ``ID`` reads 0x4D474247
0x0100              reads 0, a write ends with    ``MON_CTRL``
                    ``apb_pslverr``
0x0104              reads 0, a write ends with    ``MON_STATUS``, a write never ends with
                    ``apb_pslverr``               ``apb_pslverr``
0x0108, 0x010C      reads 0, a write ends with    ``MON_OFFSET`` and ``MON_LEN``, a write
                    ``apb_pslverr``               ends with ``apb_pslverr`` only while
                                                  ``MON_CTRL.ENABLE`` is 1
0x0120 to 0x013C    reads 0, a write ends with    ``MON_RESULT[c]``, a write ends with
                    ``apb_pslverr``               ``apb_pslverr``
==================  ============================  ==========================================

4.7 Monitor requests that meet
------------------------------

The outcome where a monitor request meets another event is given below.
A write takes effect at one ``clk`` edge, as section 4.6 states, and a
strobe counts from its cycle at the port.

===========================================  ===========================================
Case                                         Outcome
===========================================  ===========================================
Strobe during a window or its offset         Ignored by the monitor, ``OVERLAP`` set
Strobe that marks slot b + 1 or later of     Taken, and the new window follows the
the window in progress, before that          last one back to back
window's results load
Two strobes that mark the same slot          The first is taken, the second is an
                                             overlap
``MON_CTRL`` write of 1 against a strobe     A strobe at the port in the cycle that
                                             ends with the write's edge, or later, is
                                             judged as by an armed monitor
                                             (doc/spec.rst, section 12.2). An earlier
                                             one is ignored without a flag.
``MON_CTRL`` write of 0 against a strobe     A strobe at the port before the cycle that
                                             ends with the write's edge is judged as by
                                             an armed monitor, and a window that it
                                             starts is abandoned with the write. A
                                             later one is ignored without a flag.
``MON_CTRL`` or ``CTRL`` write of 0          The window completes if its results load
against the end of a window, also after      at or before the write's edge and is
its last slot has been added                 abandoned otherwise. A partial sum is
                                             never held, and a ``CTRL`` write keeps
                                             ``MON_CTRL.ENABLE``.
``CTRL`` write of 1 while ``CTRL.ENABLE``    Changes nothing. The window in progress
is 1                                         continues and completes.
``MON_STATUS`` write of 1 to ``OVERLAP``     The bit stays set
against a new overlap
Read of ``MON_RESULT[c]`` or ``MON_STATUS``  A read that samples in the cycle that ends
against the load of the results              with the load edge, or earlier, returns the
                                             whole register from before the load, and
                                             a later one from after it
``MON_OFFSET`` or ``MON_LEN`` write          Cannot meet, because the write ends with
against a window                             ``apb_pslverr`` while ``MON_CTRL.ENABLE``
                                             is 1
``CTRL.ENABLE`` cleared during a window      The window is abandoned and
                                             ``MON_CTRL.ENABLE`` is kept
===========================================  ===========================================

5 Clock-domain crossings
========================

The crossings are listed below. Each is bounded by
``set_max_delay -ignore_clock_latency`` of 8 ns from its start points,
with ``set_false_path -hold``.

===========================  ==========  ==========  ==================================================
Signal                       From        To          Scheme
===========================  ==========  ==========  ==================================================
request                      ``pclk``    ``clk``     two-stage synchronizer
address, write data, strobe  ``pclk``    ``clk``     held while the request is high, copied into
                                                     ``clk`` registers in the first cycle that the
                                                     synchronizer shows it
acknowledge                  ``clk``     ``pclk``    two-stage synchronizer
read data, error flag        ``clk``     ``pclk``    held while the acknowledge is high
core-in-reset state          ``clk``     ``pclk``    two-stage synchronizer
``rst_n``, ``presetn``       pin         own domain  reset synchronizer
===========================  ==========  ==========  ==================================================

The held registers have no reset and load only while the handshake is
idle, so a reset of one side cannot change data that the other side is
capturing. After ``presetn`` the bridge waits two ``pclk`` cycles before a
new request, which covers the three ``clk`` cycles that the core needs to
drop its acknowledge.

``clk`` must run at least 1.5 times as fast as ``pclk``. ``pclk`` may stop
while ``apb_psel`` is low. The core leaves a reset only after ``pclk`` has
run for three cycles (section 4.1).
