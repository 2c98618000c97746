.. ==========================================================================
.. e12_eco_sizing.rst : ECO on run p12's routes, sizing and corner wires
.. ==========================================================================

========================================================
e12 ECO on run p12's routes with sizing and corner wires
========================================================

1 Run
=====

The ECO stage (flow/eco_extract.tcl, then flow/eco.tcl) on a copy of run
p12's routed and filled database (5_3_fillcell.odb), four threads. Two
attempts, each in a folder of its own:

* e12 (build/flow/e12): setup by sizing and pin swaps only, hold by
  buffers at the endpoints, with the extraction read at its nominal
  capacitance. Stopped in its first detailed-routing iteration once the
  cause of section 2 was found.
* e12b (build/flow/e12b): the same, with the extraction read through a
  copy for each corner, its capacitance scaled by 1.12 at the slow corner
  and 0.88 at the fast one (flow/layer_rc.tcl).

2 Why attempt 9 failed
======================

Attempt 9 on p11's copy came out at -4.35 ns against -1.11 ns before it
(runs/p12_slew_target.rst, section 6). Its worst paths, read on its
database and extraction, ran through buffers that the ECO's own
repair_design had added:

=================  ===========  =========  ===============================
Buffer             Cell         Load (pF)  Net
=================  ===========  =========  ===============================
fanout19230        buf_1        0.740      synthesis operand select, 8 loads
                                           from x = 357 to 1,545 um
fanout19130        buf_1        0.445      synthesis operand select
wire19283          buf_1        0.181      core reset tree
wire19665          buf_1        0.230      held_address[6] to the core
=================  ===========  =========  ===============================

A net that the repair makes has no extracted parasitics, so the repair
judged each new buffer without its wire and chose the smallest. The
stage now repairs setup only by sizing and pin swaps
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), which keep
every net and its extraction, and hold with buffers at the endpoints,
whose new nets are short.

3 The ECO's view against sign-off's
===================================

The first figures of each attempt, on p12's routes before any change,
against p12's whole sign-off run:

=====================================  ===========  ===========  ===========
Figure                                 e12          e12b         Sign-off
=====================================  ===========  ===========  ===========
Setup, slow corner (ns)                +0.044       -0.321       -0.321
Setup TNS (ns)                         0.00         -5.66        -5.65
Hold, fast corner (ns)                 -0.051       -0.053       -0.053
=====================================  ===========  ===========  ===========

With each corner's capacitance the ECO reads sign-off's figures to the
picosecond, so its repair works on the paths that sign-off fails.

4 Repair (e12b)
===============

The setup repair found 42 endpoints and met them all by sizing 17 cells
up and swapping pins on 20, to +0.031 ns (margin 0.03 ns). The hold
repair inserted 13 buffers, to +0.023 ns (margin 0.02 ns). With 148
diodes on the detailed routes' 82 antenna nets, 161 cells were added and
179 nets lost their wires for the incremental route.

5 Rounds
========

The routes that the first round made again cost the worst path what the
sizing had gained, since each resized cell's nets are routed afresh.
Each round therefore starts from the previous round's database and its
extraction (``ECO_ROUND``), all in e12b's folder:

==============================  ============  ============  ==========  ============
Figure                          Routed (p12)  Round 1       Round 2     Round 3
==============================  ============  ============  ==========  ============
Setup, slow corner (ns)         -0.321        -0.273        -0.151      stopped
Setup TNS (ns)                  -5.66         -0.85         -0.29       -
Hold, fast corner (ns)          -0.053        +0.023        +0.023      -
Antenna nets                    82            9             3           -
Cells added                     -             161           21          -
Nets routed again               -             179           45          -
Router violations at the end    -             0             0           -
==============================  ============  ============  ==========  ============

After both rounds the worst path is lane 1's weight output (out_im[12]),
whose o21ai_1 drives 72 fF at a slew of 1.10 ns: the kit has no larger
o21ai, so only a buffer could help, and sizing cannot.

Round 3 tried buffering with the placement estimate set ahead of the
extraction, so that a new net would be estimated rather than left
without wire. The incremental global route then stopped on an
inconsistent parasitics state (EST-0104), and the trial was dropped.

Each round took about 55 minutes on four threads (02:50 to 03:47 and
03:54 to 04:50), most of it in detailed routing.

6 Sign-off on round 2
=====================

Round 2's database went through the final stage (build/flow/e12b, its
5_4_eco_2.odb as 5_route.odb) and sign-off's slack, antenna, electrical
and clocks checks (``signoff run ... -D base=build/flow/e12b --only
slack,antenna,electrical,clocks``, build/signoff/e12b). The lines below
are sign-off's own:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 245 s
           fail nets: 3 nets break an antenna rule: traj_word[98] on Metal3
           (ratio 210.58), net16871 on Metal2 (230.84), clknet_5_0_0_clk_regs
           on Metal2 (223.43), at most 200.00
   OPEN  electrical   9 of 19 items passed, 738 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst
           g_lane[4].u_lane/deskew/line.memory/B_MEN 0.758 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 32 pins over; worst
           u_sequencer.u_traj_sram3.u_macro/A_DOUT[22] 103.1 fF (at most 64)
   OPEN  slack        38 of 39 items passed, 740 s
           fail setup/func/slow_1p08V_125C: -0.15104 ns (at least 0),
           g_lane[1].u_lane/weight.first_product[1]$_DFF_PN0_/Q to
           g_lane[1].u_lane/weight.out_im[12]$_DFFE_PN0P_/D; 2 of 29493
           endpoints miss, by 0.2946 ns in all

Every hold item passes in both modes at the three corners, and setup
misses at the slow corner only, on two endpoints, as the ECO's own view
read it. The antenna nets are the three that the ECO counted. The slew
and load misses at SRAM pins are p12's: the ECO sizes cells and adds no
buffer, and these pins are the SRAMs' own outputs and the memory enables
that run p13 repairs at placement.
