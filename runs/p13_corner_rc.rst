.. ==========================================================================
.. p13_corner_rc.rst : corner wires, pin strip and ECO in the chain
.. ==========================================================================

=====================================================
p13 Corner wires, SRAM pin strip and ECO in the chain
=====================================================

1 Run
=====

Run p12's whole sign-off left setup at -0.321 ns on 35 endpoints, hold
at -0.053 ns on 5, 40 slew and load pins at SRAM pins, one clock pin and
82 antenna nets (runs/p12_slew_target.rst, section 8). Run p13 takes
each class to its cause. It starts from synthesis, since one cause is in
the RTL, and keeps p12's outline, floorplan scripts, tree settings and
slew target. The work folder is build/flow/p13 (``make final
BASE=build/flow/p13``), eight threads for every stage.

2 Causes
========

2.1 The flow's wires at the slow corner
---------------------------------------

The routed database of p12 (5_3_fillcell.odb) was timed at the slow
corner alone in three sessions that differ in one input each
(scripts/spef_slack.tcl, logs in build/exp/corr).

==============================================  ==========  ==========
Parasitics, constraints and Liberty             WNS (ns)    TNS (ns)
==============================================  ==========  ==========
Sign-off's SPEF, sign-off's SDC and Liberty     -0.321      -5.690
Flow's extraction, sign-off's SDC and Liberty   +0.044      0.000
Sign-off's SPEF, flow's SDC and Liberty         -0.321      -5.656
==============================================  ==========  ==========

The two extractions are the same file but for their headers. Sign-off
writes ``*C_UNIT 1.12 PF`` into its slow corner's SPEF and ``0.88 PF``
into its fast corner's, that is, it times the slow corner with 12% more
wire capacitance and the fast one with 12% less. The flow's extraction
and every estimate of the flow (the platform's setRC.tcl) are nominal.
So each repair of p12 saw the slow corner's wires 12% light, which cost
0.365 ns on the worst path, and its fast corner's 12% heavy, which hid
hold misses. The margins of the flow cannot stand in for this, since the
error grows with each net's wire.

The fix is flow/layer_rc.tcl, which the flow reads in place of the
platform's file (LAYER_PARASITICS_FILE): it reads the platform's values
and sets them for each corner with the capacitance scaled by 1.12 and
0.88. The ECO stage reads its extraction through a copy for each corner
with the same scale in the SPEF header. scripts/stage_timing.tcl reads
the same file.

With the nominal wires, p12 read -0.128 ns after the tree and -0.216 ns
on the global routes, and its extracted routes +0.044 ns. The global
routes were thus 0.26 ns pessimistic against the extraction at equal
capacitance, and with each corner's wires they should stay on the
pessimistic side of sign-off: their repair takes no setup margin
(SETUP_SLACK_MARGIN = 0). The placement estimate read 0.09 ns better
than the global routes, so the repair after the tree takes 0.1 ns
(CTS_SETUP_MARGIN).

2.2 Setup
---------

Of p12's 35 failing endpoints at the slow corner, in sign-off's report:

=======================================================  =========  ==========
Group                                                    Endpoints  Worst (ns)
=======================================================  =========  ==========
Trajectory pair number to lane 5's staging registers     10         -0.321
Pipeline clear to lane 2's staging registers             17         -0.112
Synthesis butterfly phase to the history registers       4          -0.319
Lane 1's weight product to its output                    4          -0.264
Register address to read data, synthesis operand         2          -0.082
=======================================================  =========  ==========

The first group is the trajectory broadcast that the requirements name as
a risk: two bits of pair number per band slot reached all eight lanes and
were compared in each ahead of the 60 staging registers' enables. The
sequencer now registers one flag per lane pair and band slot in the cycle
before delivery (rtl/dbf_sequencer.sv), so each flag drives two lanes and
the compare leaves the path. No entry moves in time, the bench passes
unchanged (15 of 15 runs), and the change is recorded in doc/spec.rst,
sections 5.4 and 11, and doc/design_review.rst (T1). The staging
registers' logic is also shallower for the second group. The other groups
are ordinary repair work, which now sees the slow corner's wires.

2.3 Hold
--------

All five misses are one scan path, u_synthesis/w01_history[290] into
lane 7's deskew fill_count[0]/SCD, next to each other on a chain stitched
by location. The flow repaired hold on the global routes to -0.004 ns in
its view (within its 0.05 ns margin), and the diodes' legalization that
followed moved cells, after which the flow read -0.110 ns. With the fast
corner's wires 12% heavy in the flow, sign-off read the path 0.05 ns
worse still. In p13 hold is repaired again after the antenna repair on
the global routes (flow/post_global_route.tcl), the fast corner's wires
are scaled, and the ECO stage repairs hold on the extracted routes.

2.4 Slew and load at SRAM pins
------------------------------

The trajectory SRAM output with the highest load (A_DOUT[22] of
trajectory SRAM 3, 103.1 fF against 64) drove a capture register placed
352 um along the macro edge, pulled towards the lanes that read it; the
same holds for the delay-line outputs (B_DOUT[5] of lane 0, 261 um). The
memory enables over their 0.595 ns limit (B_MEN of lane 4) are driven by
drive-1 gates. flow/sram_pins.tcl, after global placement, sets every
register that an SRAM output drives in front of its pin, and puts a
buf_4 at each memory enable pin. Loads are repaired 20% under their
limits (CAP_MARGIN).

2.5 Antennas
------------

The 82 nets broke the ratio after detailed routing by a median of 262
against 200 (worst 588), on Metal3 in 62 cases: the detailed routes
changed layers from the global ones, which had been repaired with a 30%
margin. The repair on the global routes now takes a 60% margin, and the
ECO stage places diodes on the detailed routes after removing the fill.

2.6 Scan enable
---------------

Both sign-off modes hold scan_en. A shift mode with scan_en free was
tried on p12's database: its tree was then timed at the shift clock, and
its paths into pclk's chain, a crossing, took the shared file's bound of
8 ns. Its input delay counts from clk's mean arrival, about 3.2 ns after
the clock port, so the shift budget of 16 ns (40% of 40 ns) and the tree
gave -1.338 ns against that bound (build/signoff/p12_shift). A bound of
24 ns met it (build/signoff/p12_shift2), but the locked limits allow no
set_max_delay above 8 ns, and CI's early check failed on it. With an
input budget of at least 40% of the shift period and bounds of at most
8 ns, a free scan_en cannot reach the pclk chain as a crossing, so the
shift mode holds scan_en again and the class stays open
(signoff/pending). Timing it needs a scan enable of pclk's own for chain
8, an RTL port.

2.7 The ECO stage
-----------------

Attempt 9 on p11's copy came out at -4.35 ns. Its worst paths ran through
buffers that the ECO's repair_design had added, buf_1 cells driving 0.45
to 0.74 pF (fanout19230, fanout19130). A net that the repair makes has no
extracted parasitics, so the repair judged each new buffer without its
wire. The stage now repairs setup by sizing and pin swaps only, which keep
every net and its parasitics, and hold with buffers at the endpoints
(runs/e12_eco_sizing.rst). It is part of the chain: ``make final`` takes
its database.

3 Results so far
================

3.1 Synthesis and placement
---------------------------

The netlist has 92,679 cells (26 buffers and tie cells), 252 more than
the frozen one, from the delivery flags. After global placement
flow/sram_pins.tcl set 384 capture registers in front of their SRAM pins
and put 40 buffers at the memory enables. The placement repair then met
5,479 failing endpoints in the flow's view, more than p12's 2,588, since
the slow corner's wires now weigh 12% more.

=====================================================  ============  ============
Figure (sign-off's view, scripts/stage_timing.tcl)     p12           p13
=====================================================  ============  ============
Wires at the slow corner                               nominal       x 1.12
Worst setup slack, placed (ns)                         -0.218        -0.386
Total negative slack, placed (ns)                      -1.46         -2.35
Failing setup endpoints, placed                        15            13
Worst setup slack after the tree (ns)                  -0.128        -0.108
Failing setup endpoints after the tree                 4             1
Worst hold slack after the tree (ns)                   -0.027        -0.034
Utilization (doc/floorplan.rst)                        50.8%         50.9%
Highest lane fence density                             0.525         0.525
=====================================================  ============  ============

The p13 figures weigh the slow corner's wires as sign-off does, so they
compare with p12's routed -0.321 ns rather than its placed -0.218 ns.
The tree stage repaired 145 setup endpoints with a 0.1 ns margin
(121 cells resized, 76 buffers) and 1,301 hold endpoints with 1,280
buffers, more than p12's 1,232 since the fast corner's wires now weigh
12% less.

The own clock report after the tree (``make clock-report``) fails its
own target, as p12's did:

.. code-block:: text

   Clock clk
     sinks       count      min     mean      max   spread
     registers   14231    3.179    3.506    3.950    0.771
     SRAM           20    3.422    3.620    3.841    0.419
   clock_report: fail clk skew 0.771 ns over 0.30 ns

The latest sinks are the trajectory capture registers of SRAM 3, now
set at that SRAM's pins on the north edge. The latest insertion, 3.950 ns,
now meets the own 4.00 ns.

3.2 Global routing
------------------

The first global route stopped on two overflows on Metal3
(GRT-0116), at y = 928.8 to 936.0 um, x = 518 and 857 um: the 10.45 um
gap between the second and third rows of delay-line SRAMs, where the
SRAMs leave no Metal3 capacity. The tree and the placement repair had put
44 buffers in that gap, which a soft blockage admits. Gaps under 15 um
are now hard blockages before global routing (flow/pre_global_route.tcl),
and the second global route had no overflow.

The second and third attempts each ended on an inconsistent parasitics
state (EST-0104) in a hold repair that flow/post_global_route.tcl ran
after the antenna diodes: the first with an incremental route opened
ahead of the estimate, the second with the estimate alone. That step is
dropped, and the hook is p12's with a 60% antenna margin; the fourth
attempt runs it. The repair on the global routes, the same in each
attempt:

.. code-block:: text

   [INFO RSZ-0094] Found 458 endpoints with setup violations.
       final |      72 |     853 |      376 |      0 |   342 |    +0.2% |   -0.490 |      -60.7 |       -1.2 |      6 |
   [INFO RSZ-0046] Found 300 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 248 hold buffers.
   [INFO GRT-0012] Found 406 antenna violations.
   ...
   [INFO GRT-0012] Found 0 antenna violations.

The global routes read -0.490 ns on 6 endpoints after their repair, in
the flow's view with the slow corner's wires, against the tree's
-0.108 ns: global routes read pessimistic here, as section 2.1 found.
The antenna repair with the 60% margin placed diodes on 406 nets of the
global routes, against p12's 368.

The fourth attempt ran the hook in p12's order and ended in 54 minutes.
After the diodes the flow's view read:

.. code-block:: text

   worst slack max -0.508
   worst slack min -0.270
   tns max -3.863

The hold figure is the fast corner after the diodes' legalization, which
the ECO stage repairs on the extracted routes.

3.3 Detailed routing
--------------------

Detailed routing ended without violations after 8 iterations in 79
minutes (43,357 violations after the first, 235 after the fourth). The
router's antenna check then found 78 nets (p12: 82), so the 60% margin
on the global routes did not help: the detailed routes still change
layers from the global ones.

The ECO stage's first round read the routed database with each corner's
extraction, which section 2.1 showed to equal sign-off's:

.. code-block:: text

   eco round 1, routed: setup wns -0.895 ns tns -7.64 ns, hold wns -0.071 ns tns -0.55 ns
   eco round 1, routed: slew 339, load 2 violations
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 54 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.

The loads over the flow's limits fell from p12's 32 SRAM pins to 2, from
the capture registers at the pins. Setup is worse than p12's: the worst
endpoints are the register file's read data (u_regs.result_data[18],
-0.90 ns, scripts/spef_slack.tcl on 5_3_fillcell.odb), whose address
decode runs through buf_1 fanout buffers on 0.15 to 0.31 pF at slews up
to 1.95 ns, and the core reset tree into lane 3's analysis history. The
ECO's repair resized 2 cells for 26 endpoints, and its own view then
read +0.158 ns with no endpoint failing. A resize keeps the routed
parasitics: on the same database and extraction, sizing fanout13051
from buf_1 to buf_4 alone took u_regs.result_data[18] from -0.895 ns to
+0.283 ns, with its net still at 0.310 pF (build/exp/ecosz, t1), so the
two resizes are a real repair. An earlier version of this record blamed
``-match_cell_footprint`` for the small count, which was wrong; the flag
is taken out all the same, since the kit's cells of other drive
strengths have other footprints. The round was stopped while routing its
266 nets, to add the clock slew repair of section 3.4, and the stage was
run again (section 3.5).

3.4 Clock slew at register clock pins
-------------------------------------

Sign-off limits the slew at register clock pins to 150 ps at the typical
corner (p12: one pin at 220 ps). On p13's routes, read with the kit's
typical libraries and the nominal extraction (build/exp/clk13), 13
register clock pins were over it, the worst 0.282 ns:

.. code-block:: text

   u_sequencer.memory_enable[3]$_DFF_PN0_/CLK      0.282  clknet_5_14_0_clk_regs, buf_16, 0.35 pF, 5 loads
   u_sequencer.traj_hit[13]$_DFF_PN0_/CLK          0.264  clknet_5_15_0_clk_regs, buf_16, 0.34 pF
   u_synthesis/w01_history[460]$_DFFE_PN0P_/CLK    0.234  clknet_7_12_0_sum_clk, buf_16, 0.27 pF
   g_lane[4].u_lane/deskew/fill_count[0]$_DFFE_PN0P_/CLK  0.194  clknet_5_2_0_g_lane[4].u_gate.gclk
   u_synthesis/w23_history[450]$_DFFE_PN0P_/CLK    0.173
   ...
   u_apb.prdata[23]$_DFF_PN0_/CLK                  0.151  clknet_4_9__leaf_pclk, 1,000 um from its driver

Two kinds: registers that the tree left on its upper nets, beside the
leaf buffers that those nets drive, several hundred um from the net's
driver (memory_enable[3] at 363 um, traj_hit[13] at 529 um); and
registers at the far end of a long leaf net (the APB read data on pclk).
The driver is a buf_16 in every case, so the slew is the route's, and
sizing cannot help. The same pins at the slow corner read 1.17 to 1.37
times their typical slew (83 pins over 0.09 ns compared).

The ECO stage now gives each register clock pin over 0.150 ns at the
slow corner, or each group of them within 80 um on one net, a buf_4 of
its own beside it (flow/eco_clock.tcl), ahead of the timing repairs, so
that they see the later arrival; at 1.17 or more times the typical slew
this holds the typical corner under about 0.128 ns. On p13's routes it
inserts 19 buffers for 24 pins (build/exp/ecosz, t2); the hold view then
read -0.124 ns before the hold repair, from -0.071 ns.

3.5 Repair on the routes (ECO stage)
------------------------------------

The ECO stage ran again from the routed and filled database, with the
clock slew repair of section 3.4, eight threads
(build/flow/p13/logs/.../5_4_eco.log and 5_4_eco_2.log):

.. code-block:: text

   eco round 1, routed: setup wns -0.895 ns tns -7.64 ns, hold wns -0.071 ns tns -0.55 ns
   eco round 1, routed: 24 register clock pins over 0.150 ns
   [INFO ANT-0002] Found 78 net violations.
   [INFO GRT-0015] Inserted 183 diodes.
   eco: 19 clock buffers for 24 register clock pins over 0.150 ns
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: 255 cells added, 382 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 8 net violations.
   eco round 1, after the repair: setup wns 0.156 ns tns 0.00 ns, hold wns -0.103 ns tns -0.15 ns
   eco round 2, routed: 0 register clock pins over 0.150 ns
   [INFO GRT-0015] Inserted 14 diodes.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 21 cells added, 40 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco round 2, after the repair: setup wns 0.156 ns tns 0.00 ns, hold wns 0.020 ns tns 0.00 ns
   eco round 2, after the repair: slew 335, load 1 violations

The extraction after each round is the ECO's own (flow/eco.tcl), read
with each corner's capacitance scale, which section 2.1 showed to equal
sign-off's on p12's routes. The slew count is against the flow's own
1.0 ns target, which the stage does not repair (the kit's limit for
standard cells is 2.5 ns); the load is against the Liberty limits.

3.6 Sign-off after two ECO rounds
---------------------------------

The whole sign-off run on the database of the second round (``make
signoff BASE=build/flow/p13 RECORD=1``, eight cores, 41 minutes) ended
SIGNOFF FAIL only because three pending rows had nothing left under
them: setup, hold, clock slew and antennas all passed. One class stayed
open:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row megrim_dbf:antenna: remove the row
   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane/deskew/line.memory/A_DIN[1] 0.6487 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_synthesis/_11044_/Y 305.1 fF (at most 300)
   FAIL  slack        39 of 40 items passed
   FAIL  clocks       16 of 17 items passed
   SIGNOFF FAIL megrim_dbf (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical

Its figures, with p12's for comparison:

===========================================  ============  ============
Figure (sign-off)                            p12           p13, 2 rounds
===========================================  ============  ============
Setup slack, slow corner, functional (ns)    -0.321        +0.156
Hold slack, fast corner, functional (ns)     -0.053        +0.020
Setup slack, slow corner, shift (ns)         -             +1.043
Antenna nets                                 82            0
Pins over slew or load limits (slow)         40            2
Register clock pins over 150 ps (typical)    1             0
Static IR drop (worst rail)                  0.36%         0.31%
Power (mW)                                   232.7         234.4
Cells of the synthesis                       92,427        92,667
Wire length (mm)                             6,736         6,827
===========================================  ============  ============

The SRAM pin over its slew limit is driven by a hold delay cell
(dlygate4sd3_1) on a long route, which has no larger drive, and the
load is on an inv_1 in the synthesis bank. The ECO stage gained a third
round that sizes drivers up to the kit's limits and buffers such a load
pin (flow/eco_electrical.tcl). On the second round's database it sized
the inverter to inv_2 and put a buf_2 beside A_DIN[1], after which its
own view found no pin over a limit (build/exp/ecosz, t3). The rounds
before it are unchanged, so the ECO stamp was renamed to the new stage
hash and the third round was run with the Makefile's own command.

The project's own checks on the same database: the floorplan check, the
four-state simulation and the scan shift simulation through all nine
chains passed. The clock report failed its own skew target for clk
(0.771 ns against 0.30 ns on the placement estimate, doc/spec.rst,
section 2); the insertion delay (3.950 ns) and pclk (0.216 ns) met
theirs. The spread runs between trajectory capture registers of
u_sequencer (traj_word[127] at 3.179 ns, traj_word[254] at 3.950 ns).
Sign-off's setup and hold pass with it.

3.7 Rebuild from a clean checkout, and sign-off after three ECO rounds
----------------------------------------------------------------------

The machine was replaced and its build cache was empty, so the whole
chain ran again from the committed files (commit 710c933; ``make final
NUM_CORES=8``, work folder build/flow/base). The route stage's hash
(dc2a971d219d39b8) and the ECO stage's (336ebebd045874e5) equal p13's,
so the inputs are the same in content. Every figure read along the way
equals p13's: the clock report after the tree (clk 3.179 to 3.950 ns),
the global route (0 overflows; -0.508 ns, hold -0.270 ns in the flow's
view), the detailed route (43,357 violations after the first
iteration, 0 after the last, 78 antenna nets), and the ECO's first two
rounds as listed in section 3.5. Stage times on eight threads, beside
the flight's run on eight more at a lower priority:

==============================  ============
Stage                           Time
==============================  ============
Synthesis (ABC part)            3 min
Global placement                8 min
Placement repair                26 min
Tree and its repair             17 min
Global route and its repair     58 min
Detailed route                  92 min
ECO, three rounds               about 105 min
Finishing and GDS               14 min
==============================  ============

The third round (5_4_eco_3.log) did what section 3.6 describes:

.. code-block:: text

   eco round 3, routed: slew 1, load 1 violations
   eco: eco_slewbuf_0 beside g_lane[1].u_lane/deskew/line.memory/A_DIN[1], whose driver g_lane[1].u_lane/deskew/hold17230 (sg13g2_dlygate4sd3_1) has no larger drive
   eco: u_synthesis/_11044_ sg13g2_inv_1 -> sg13g2_inv_2
   eco: 2 drivers sized up or buffered for the slew and load limits, 0 pins still over
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 2 cells added, 203 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco round 3, after the repair: setup wns 0.156 ns tns 0.00 ns, hold wns 0.020 ns tns 0.00 ns
   eco round 3, after the repair: slew 0, load 0 violations

The electrical row left signoff/pending before the sign-off run, since
nothing was expected under it.

3.8 Sign-off of the rebuild
---------------------------

The two parts of ``make signoff`` ran side by side on the rebuilt
database: ``make own-checks`` on two threads, and ``signoff run
signoff/megrim_dbf.toml -D base=build/flow/base --out
build/signoff/megrim_dbf -j 12 --record`` (33 minutes, beside the
flight's detailed route at a lower priority). The sign-off run passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS megrim_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (runs/signoff.csv) equal those of section 3.6 where the
third round changed nothing: setup +0.156 ns at the slow corner in the
functional mode and +1.043 ns in the shift mode, hold +0.020 ns at the
fast corner in both, power 234.4 mW, static IR drop 0.15% on VDD
(1.84 mV) and 0.31% on VSS (3.71 mV), 6.827 m of wire, 92,667 cells of
the synthesis.

The own checks (build/signoff/base_own.log): the floorplan check on the
run's 3_place.odb passed (utilization 0.509), the clock report on its
4_cts.odb failed its own skew target as in section 3.1 (clk 0.771 ns
against 0.30 ns; insertion 3.950 ns and pclk 0.216 ns met), the
four-state simulation passed (1,765 cycles, 395 beam samples) and the
scan shift simulation passed on 6_final.odb through all nine chains
(256 bits compared in each). ``make signoff`` therefore exits with an
error, from the clock report alone.
