.. ==========================================================================
.. checks.rst : the project's own checks and their failing inputs
.. ==========================================================================

==========================
Own checks and bad inputs
==========================

1 Checks
========

The project's own checks cover what the sign-off command does not. Each
was run on the design and once on an input made to fail, as listed below.
Flat timing across a hierarchy does not apply, since the block is signed
off flat as one level.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Check
     - What it holds
     - Run on the design
     - Bad input
   * - ``model/check_model.py``
     - the reference model against properties of the specification (gain,
       flatness, images, band edge, integer and fractional delay)
     - 8 of 8 pass
     - ``--corrupt analysis``, ``synthesis`` and ``fraction`` each fail
       (exit 1); ``FD_TAPS`` = 3 fails images and fractional delay
   * - ``scripts/xprop_sim.sh``
     - no control output (``beam_valid``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out``) unknown after reset, with unknown
       data inputs and memories, in Icarus
     - XPROP PASS, 1,765 cycles, 395 beam samples
     - ``+skip_reset``: XPROP FAIL, 145,936 unknown samples
   * - ``scripts/scan_shift_sim.sh``
     - a pseudo-random pattern shifted through each of the nine chains of
       the placed netlist at 25 MHz, with ``test_mode`` and ``scan_en`` at 1
     - SCAN PASS, chains of 1,720 and 1,721 flip-flops on ``clk`` and 96
       on ``pclk`` (run p3, global placement), and chains of 1,732 and 96
       on the placed netlist of p5; 256 bits compared on each. SCAN PASS
       on the routed netlist of p9, with 0.1 ns on every flip-flop output
       in a run-time copy of the cell models (in zero delay the clock tree
       gave 1,029 mismatches)
     - chain 3 given as 1,722 long: SCAN FAIL, 129 mismatches; on p9,
       chain 3 given 10 flip-flops short: SCAN FAIL, 135 mismatches
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-out, pin sides, macro orientation, region density,
       chains, routing layers (doc/floorplan.rst, section 9)
     - pass on the database of p5
     - each fails on a copy of the p5 database with one fault: a cell in the
       keep-out, ``scan_en`` moved to the north edge, a delay line turned
       to R180 and moved out of the core, lanes 2 and 3 packed to 78% in
       their region, a chain cut, a utilization band of 30% to 40%, and
       TopMetal1 as the top routing layer
   * - ``flow/check_flow.tcl``
     - unconstrained endpoints, unmatched constraints, macro legality,
       unconnected supplies on the placed database
     - pass on the database of p5
     - each fails on one fault: a register with its clock cut (one unclocked
       pin, five unconstrained endpoints), an SDC naming a register that
       does not exist, a delay line moved off the grid onto its neighbour,
       and a register's supply pins disconnected
   * - ``scripts/clock_report.tcl``
     - arrival spread (skew) and insertion delay of ``clk`` and ``pclk``
       over every register and SRAM clock pin, against doc/spec.rst,
       section 2
     - fails on the tree of p9 (``clk`` spread 0.724 ns over 0.30 ns);
       ``pclk`` within its limits
     - fails on the first tree (p6: ``clk`` spread 1.738 ns, insertion
       5.080 ns), on a missing database or SPEF, and on a copy of the
       constraints that disables the root buffer (13,876 sinks without a
       propagated arrival)
   * - ``scripts/timing_model.tcl``
     - no driving cell left on ``clk`` or ``pclk`` when the hand-off
       timing models are written: each clock reaches its first tree cell
       within 0.05 ns
     - pass on the base's database of c1 (each corner's model written)
     - fails with the constraints' driving cell kept on the clock ports
       (``MODEL_CLOCK_DRIVERS=1``): ``clk`` reaches ``wire17095/A`` at
       0.180 ns
   * - ``scripts/timing_model.tcl``, parasitics
     - each corner's model reads the extraction at its own capacitance
       scale (``C_UNIT`` 1.12 pF at slow, 1 at typical, 0.88 at fast, as
       flow/layer_rc.tcl and sign-off)
     - pass on a copy with ``C_UNIT`` 1.12 pF for the slow corner
     - fails on the nominal SPEF for the slow corner, as ``make views``
       passed it before commit 0512632
   * - ``scripts/traj_reset_check.py``
     - no register with an asynchronous reset or set, and no reset port,
       behind any input pin of the four trajectory macros (through gates,
       on the RTL mapped by Yosys), both revisions
     - pass: 560 macro input bits, 91 registers behind them, none with an
       asynchronous reset
     - fails on the RTL of commit 46b9fee with 88 such registers
       (``memory_enable``, ``read_enable``, ``write_enable``,
       ``word_address``, ``write_data``, ``write_mask``), with ``enable``
       gated by ``rst_n``, with an undriven ``A_BM`` and with no macro
   * - ``flow/drc_patch.tcl``, its guard
     - each metal patch of a revision's list touches a wire of its net on
       its layer, so that a list left from another layout stops the
       stage rather than adding metal beside it
     - pass on c5's fifth-round database with flow/drc_patches_base.txt
       (one patch)
     - fails on the same database with the patch moved to (1190.000,
       980.000)-(1190.210, 980.500): ``the patch on Metal2 at 1190000
       980000 touches no wire of g_lane\[4\].u_lane/_06976_``

2 Not yet run
=============

The IR-drop share of doc/integration.rst needs the power of the routed
database, which the whole sign-off run of p9 gives.
