.. ==========================================================================
.. README.rst : table of the implementation runs
.. ==========================================================================

================
Megrim-DBF runs
================

Each run that decided something has a record beside this table. Timing is
at the slow corner with the parasitics of the stage reached, 5% derates
and the specification's uncertainty. Area is the standard-cell area of the
stage, macros excluded. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - s1
     - synthesis, flow recipe
     - -
     - -
     - -
     - -
     - -
     - 1.736
     - s1_first_synthesis.rst
   * - s2
     - synthesis, Booth, ripple adders
     - -
     - -
     - -
     - -
     - -
     - 1.475
     - s2_booth_synthesis.rst
   * - fp0
     - floorplan and grid, macros alone
     - -
     - -
     - -
     - -
     - -
     - -
     - fp0_macros.rst
   * - p1
     - global placement (s1 netlist, two-box fences); detailed placement failed
     - -
     - -
     - -
     - -
     - -
     - 1.960
     - p1_first_placement.rst
   * - p2
     - detailed placement (s1 netlist, rectangular fences)
     - -3.41 (-10.95 before the setup pass)
     - -13,339.3
     - -0.37, not repaired
     - 814.7 (placer estimate)
     - -
     - 2.021
     - p2_rectangular_fences.rst
   * - p3
     - placement repair (s2 netlist), stopped
     - -14.92
     - -23,735
     - not run
     - -
     - -
     - -
     - p3_ripple_adders.rst
   * - p4
     - detailed placement (Han-Carlson adders)
     - -4.43
     - -929.65
     - not run
     - -
     - -
     - 1.807
     - p4_han_carlson.rst
   * - p5
     - detailed placement (registered transform input, 50% outline)
     - -2.07
     - -454.19
     - -0.40, not repaired
     - 790 (placer estimate)
     - -
     - 1.818
     - p5_placement.rst
   * - p6
     - clock tree (p5 database)
     - -2.49
     - -912.09
     - 978 hold buffers, not timed at sign-off
     - -
     - -
     - -
     - p6_clock_tree.rst
   * - p7
     - detailed placement (repair chains removed, second setup pass)
     - -2.15
     - -169.64
     - not repaired
     - -
     - -
     - 1.818
     - p7_second_repair.rst
   * - p8
     - placement repair (pipelined bank, top level on the mapper), stopped
     - -2.15
     - -274.08
     - not run
     - -
     - -
     - -
     - p8_trial_mapping.rst
   * - p9
     - GDS and whole sign-off run (previous outline); detailed routing in 6 iterations
     - -1.12 (tree), -16.3 (routed, sign-off)
     - -73.64 (tree), -1,281 (routed, sign-off)
     - routed -0.243 slow, -0.264 fast; 1,046 hold buffers
     - 0 (global route)
     - 0 router violations, LVS clean, 99 antenna nets; DRC deck not finished
     - 1.864 (placed)
     - p9_first_route.rst
   * - p10
     - clock tree in the outline at 50%; global routing with repair failed (GRT-0232)
     - -0.95 (tree), -0.78 (global route, flow's view)
     - -37.42 (tree)
     - +0.055 slow after the tree, 1,193 hold buffers
     - 0 before repair
     - -
     - 1.866 (placed)
     - p10_frozen_outline.rst

   * - p11
     - GDS and whole sign-off run in the frozen outline; 39.4 um channel between the delay-line columns; repair on the global routes; detailed routing in 5 iterations
     - -0.98 (placed, flow), -0.981 (tree), -0.897 (global route, flow), -1.98 (routed, sign-off, slow)
     - -54.94 (tree), -5.85 (global route, flow), -60.07 (routed, sign-off, slow)
     - routed: slow met, -0.028 fast; 1,037 + 328 hold buffers
     - 0 (global route, before and after repair)
     - 0 router violations; 127 antenna nets; DRC and LVS in section 5 of the record
     - 1.864 (placed)
     - p11_column_channel.rst
   * - p12
     - GDS and whole sign-off run; every repair to the flow's 1.0 ns slew target; detailed routing in 6 iterations
     - -0.218 (placed, sign-off's view), -0.128 (tree), -0.216 (global route, flow), -0.321 (routed, sign-off, slow)
     - -1.46 (placed), -0.26 (tree), -1.02 (global route, flow), -5.65 (routed, sign-off, slow)
     - routed: slow met, -0.005 typical, -0.053 fast; 1,232 hold buffers at the tree
     - 0 (global route, before and after repair)
     - 0 router violations; DRC main deck 0 markers; LVS clean; 82 antenna nets
     - 1.894 (placed)
     - p12_slew_target.rst
   * - e12
     - ECO on p12's routes, setup by sizing only, extraction read at nominal capacitance; stopped in detailed routing
     - +0.044 (routed, ECO's view; sign-off -0.321)
     - 0.00
     - -0.051 fast
     - -
     - -
     - -
     - e12_eco_sizing.rst
   * - e12b
     - ECO on p12's routes in two rounds, each corner's capacitance; final stage and sign-off's slack, antenna, electrical and clocks checks
     - -0.321 (routed, ECO's view and sign-off), -0.273 (round 1), -0.151 (round 2)
     - -5.66, -0.85, -0.29
     - round 2: +0.023 fast
     - -
     - 0 router violations each round; antenna nets 82, 9, 3 (3 in sign-off)
     - -
     - e12_eco_sizing.rst

   * - p13
     - from synthesis: corner wires, SRAM pin strip, delivery flags, ECO in the chain; global routes in four attempts; detailed routing in 8 iterations; ECO in three rounds; whole sign-off after two rounds (section 3.6); rebuilt from a clean checkout of commit 710c933, whole sign-off after three rounds: SIGNOFF PASS (section 3.8)
     - -0.386 (placed, sign-off's view), -0.108 (tree), -0.508 (global route, flow, after diodes), -0.895 (routed, ECO's extracted view), +0.156 (ECO rounds 1 to 3; sign-off after round 2)
     - -2.35 (placed), -0.11 (tree), -3.86 (global route, flow), -7.64 (routed), 0.00 (ECO)
     - -0.034 after the tree, -0.270 fast on the global routes (flow), -0.071 routed, +0.020 fast after ECO round 2 (sign-off); 1,280 hold buffers at the tree, 248 on the global routes, 60 in the ECO
     - 2 (first attempt), 0 (second to fourth)
     - 0 router violations; 78 antenna nets routed, 0 after ECO round 2 (sign-off); 2 pins over slew or load limits after round 2, 0 after round 3 (ECO's view)
     - 1.899 (placed)
     - p13_corner_rc.rst
   * - f1
     - flight revision in the base's floorplan; monitor fences diverged (GPL-0305), placed by its connections; floorplan check passed; global routing stopped on congestion (GRT-0116)
     - -0.221 (placed), -1.570 (tree), sign-off's view
     - -1.95 (placed), -3.84 (tree)
     - +0.043 after the tree
     - 5,041 (global route)
     - -
     - 1.999 (placed)
     - f1_flight_layout.rst
   * - f2
     - flight revision, the monitor's channels in the lane fences; floorplan check passed; global routing: 470 overflows (full reserve), then 0 initial and 4 after the repair (half reserve, GRT-0232), then 0 before and after the repair (no reserve on Metal4 and Metal5)
     - -0.573 (tree, sign-off's view), -0.055 (second global route, flow, after repair), -0.558 (third global route, flow, after repair and diodes)
     - -1.70 (tree), -13.47 (third global route, flow)
     - +0.037 after the tree, +0.016 on the third global route (flow)
     - 470, then 4, then 0
     - third attempt: 0 router violations after 10 iterations; 143 antenna nets; after three ECO rounds and the whole sign-off run (SIGNOFF FAIL, 26 passed): DRC main deck and LVS clean, 1 antenna net, 219 slew and 13 load pins; setup -0.968 ns (86 endpoints, TNS -27.42 ns), hold +0.019 ns
     - 2.004 (placed)
     - f2_monitor_fences.rst
   * - t1
     - clock tree stage only, on p13's placed database: spread of clk by branch; repair_clock_nets at 250 um (spread 1.732 ns) and a leaf balance (4,006 buffers in its first round, stopped), both rejected
     - -
     - -
     - -
     - -
     - -
     - -
     - t1_clock_spread.rst
   * - e13
     - ECO stage with bounded moves and the return of SRAM edge diodes, on p13's routes; first attempt stopped in the final report (PSM-0069, cells sent back with the wrong orientation); second attempt to GDS and whole sign-off run: SIGNOFF FAIL, 27 passed, antenna (3 nets) and electrical (1 slew pin) failed at lane 5's deskew SRAM
     - -0.895 (routed, ECO's view), +0.156 (ECO rounds 1 to 3, and sign-off)
     - 0.00
     - +0.017 fast (sign-off)
     - -
     - 0 router violations, DRC main deck and LVS clean, 3 antenna nets (sign-off)
     - -
     - e13_bounded_moves.rst
   * - e14
     - ECO stage without e13's diode return, on p13's routes (stage hashes from commit 5fbb978 on); GDS; whole sign-off run: SIGNOFF FAIL on e13's two pending rows alone, then SIGNOFF PASS, 29 passed, with the rows removed
     - -0.895 (routed, ECO's view), +0.156 (ECO rounds 1 to 3, and sign-off)
     - 0.00
     - +0.020 fast (sign-off)
     - -
     - 0 router violations, DRC main deck and LVS clean, 0 antenna nets, 0 slew and load pins (sign-off)
     - -
     - e14_base_signoff.rst
   * - f3
     - flight revision: the monitor's hold and product registers load every cycle, partial blockages (75%) over the delay-line channels during global placement, input registers kept in their channels; floorplan check passed; global route without overflow; detailed route without violations in 1 h 59 min (126 antenna nets); three ECO rounds to -0.625 ns (TNS -6.75 ns, flow's view, hold +0.021 ns) on 7 runs of rebuffer cells; its fourth round was lost with the machine
     - -0.800 (tree, sign-off's view), -0.781 (global route, flow, after repair), -1.434 (global route, sign-off's view)
     - -5.84 (tree), -12.1 (global route, flow)
     - +0.026 after the tree
     - 0
     - 0 router violations, 126 antenna nets (route stage)
     - 1.998 (placed)
     - f3_window_control.rst
   * - c1
     - the base from a clean checkout (``make signoff RECORD=1``), stage hashes of e14; every figure equal to e14's; SIGNOFF PASS, 29 passed; own clock report fails its skew target (0.771 ns)
     - -0.508 (global route, flow), +0.156 (ECO and sign-off)
     - 0.00
     - +0.020 fast (sign-off)
     - 0
     - 0 router violations, DRC main deck and LVS clean, 0 antenna nets, 0 slew and load pins (sign-off)
     - -
     - c1_clean_signoff.rst
   * - f4
     - flight revision rebuilt from synthesis with the bridge's settled register and a second repair without new buffers on the global routes; global route without overflow; detailed route without violations in 50 min; three shared ECO rounds, a fourth that sized 5 weak buffers on the last failing path, a fifth with nothing to repair; GDS; whole sign-off run: SIGNOFF PASS, 30 passed
     - -1.323 (tree, sign-off's view), -0.443 (global route, flow, after the second repair), -0.272 (routed, ECO's view), -0.240 (third round), +0.106 (fourth round and sign-off)
     - -1.87 (tree), -1.53 (global route, flow), 0.00 (sign-off)
     - +0.021 fast (sign-off)
     - 0
     - 0 router violations, DRC main deck and LVS clean, 0 antenna nets, 0 slew and load pins (sign-off)
     - 2.208 (final, sign-off)
     - f4_grt_repair.rst
   * - t2
     - timing checks alone on c1's database, with scan_en free in the shift mode (scratch configuration): the clk domain meets the shift period; the 96 pclk scan pins miss the shared 8 ns crossing bound (-15.487 ns); section 4: the shift constraints take that bound off (commit c8b6d04), and whole sign-off runs on the c1 and f4 databases pass all but ``record`` (scan_en in shift: setup +16.709 ns, hold +0.208 ns on the base)
     - +1.043 (shift, slow)
     - -
     - +0.020 (shift, fast)
     - -
     - -
     - -
     - t2_scan_enable_shift.rst
   * - c2
     - the base from a clean checkout of c8b6d04 (``make signoff RECORD=1``), scan_en timed in the shift mode; databases bit-identical to c1's; SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF PASS, 30 passed; own clock report fails its skew target (0.771 ns)
     - +0.156 (sign-off)
     - 0.00
     - +0.020 fast (sign-off)
     - 0
     - 0 router violations, DRC main deck and LVS clean, 0 antenna nets, 0 slew and load pins (sign-off)
     - -
     - c2_clean_signoff.rst
   * - f5
     - the flight in one ``make signoff RECORD=1 REVISION=flight`` from an empty folder at c8b6d04 (4 h 2 min); databases bit-identical to f4's; SIGNOFF PASS, 30 passed; ``--release``: SIGNOFF PASS, 31 passed; own clock report fails (0.870 ns, insertion 4.135 ns)
     - +0.106 (sign-off)
     - 0.00
     - +0.021 fast (sign-off)
     - 0
     - 0 router violations, DRC main deck and LVS clean, 0 antenna nets, 0 slew and load pins (sign-off)
     - 2.208 (final, sign-off)
     - c2_clean_signoff.rst
   * - t3
     - tree options on a copy of c1's placed database (``-balance_levels`` builds the same tree, repeaters every 100 um: spread 0.769 ns, insertion 4.568 ns) and leaf changes on its tree-stage database (drive-8 leaves: 0.641 ns; clones of slow parents: 0.718 ns); no change put into the flow
     - -
     - -
     - -
     - -
     - -
     - -
     - t3_clock_leaves.rst
   * - t4
     - the project's own clock trunk (flow/clock_trunk.tcl, flow/trunk_balance.tcl) on copies of the placed databases: tree stage of the base clk spread 0.170 ns, latest arrival 3.487 ns, setup after the tree's repair +0.100 ns; flight 0.188 ns, 3.573 ns, +0.011 ns; clock report passes on both
     - +0.100 (tree, base)
     - -
     - 869 hold buffers (base)
     - -
     - -
     - 3.159 (tree, base)
     - t4_clock_trunk.rst
   * - c3
     - the base's rebuild from the tree stage with the trunk (commit e570a54, then 7c62bdb): first start stopped in the route stage on GRT-0183 (a diode moved across D0); second start ran more than 45 min in the incremental global route after the repair, until the machine was restarted; no routed database
     - -0.552 (global routes, after repair)
     - -
     - -0.084 (global routes)
     - 0 (first global route)
     - -
     - -
     - t4_clock_trunk.rst
   * - f6
     - the flight's rebuild from the tree stage with the trunk (commit e570a54): route stage passed (-0.323 ns after the repair on the global routes), first ECO round +0.038 ns, hold +0.005 ns; ended by the machine's restart in its second ECO round; no sign-off
     - +0.038 (ECO round 1)
     - -
     - +0.005 (ECO round 1)
     - 0
     - -
     - -
     - t4_clock_trunk.rst
   * - t5
     - legalization across the SRAMs at the delay-line channels, on a copy of the base's tree stage: 49 SRAM pin diodes and 25 other cells moved across a macro by the route stage's first legalization; SRAM pin diodes now sited on their pin's side, the route stage's legalizations wrapped, trunk cells kept out of the gaps between stacked SRAMs (commits 289e733, 874c5df): 0 diodes and 9 gap cells across a macro
     - -
     - -
     - -
     - -
     - -
     - -
     - t5_channel_room.rst
   * - c4
     - the base from the tree stage at 874c5df (``make signoff RECORD=1``, 8 threads): tree stage clk spread 0.159 ns, latest 3.414 ns, clock report passes; first global route without overflow (Metal2 44.56%, Metal3 47.15%); after the repair on the global routes the incremental global route stopped on GRT-0232 (122 tracks of overflow, 71 at channel 0's west mouth); no routed database
     - -0.560 (global routes, after repair)
     - -60.4
     - repaired to its margin (global routes)
     - 122 (incremental)
     - -
     - -
     - t5_channel_room.rst
   * - f7
     - the flight from the tree stage at 874c5df (``make signoff RECORD=1 REVISION=flight``, 8 threads): tree stage clk spread 0.175 ns, latest 3.564 ns, clock report passes; repair on the global routes -0.143 ns; detailed route clean; ECO rounds from -0.649 ns and hold -0.083 ns to -0.025 ns and +0.020 ns (third round), ended by the session's stop; no sign-off result
     - -0.143 (global routes, after repair)
     - -
     - +0.020 (ECO round 3)
     - 0
     - 0 router violations
     - -
     - t5_channel_room.rst
   * - r1
     - RTL change for the reset crossings (commit a142709): the core held in reset towards the bridge until the bridge records the reset; trajectory macro pins only from registers without an asynchronous reset; models at their corners' scaled parasitics. The bench's resets run failed with 1,206 errors on the old RTL and passes; scripts/traj_reset_check.py failed with 88 registers and passes
     - -
     - -
     - -
     - -
     - -
     - -
     - r1_reset_crossings.rst
   * - c5
     - the base from synthesis with the new RTL and room at the channel mouths: tree stage clk spread 0.156 ns, latest 3.554 ns; global routes without overflow; detailed route clean; three shared ECO rounds -0.497 ns; round 4 with 13 buffers beside weak drivers of long wires and one at ``test_mode``, round 5 +0.007 ns; a buffer at trajectory macro 1's ``A_WEN`` and one Metal2 patch; ``make signoff`` at 141b4c9 SIGNOFF PASS, 29 levels, own scripts pass
     - +0.011
     - 0.00
     - +0.020
     - 0
     - clean
     - 2.169
     - c5_reset_rebuild.rst
   * - f8
     - the flight from synthesis with the new RTL: tree stage clk spread 0.184 ns, latest 3.652 ns; route stage 0.000 ns after its second repair; detailed route clean; ECO rounds to +0.031 ns; ``make signoff REVISION=flight`` at 141b4c9: own scripts pass, 29 levels pass, DRC fails on one M2.b notch; one Metal2 patch (efcad81), then ``make signoff REVISION=flight`` from efcad81 SIGNOFF PASS, 30 levels, own scripts pass
     - +0.031
     - 0.00
     - +0.021
     - 0
     - clean
     - 2.274
     - c5_reset_rebuild.rst
   * - c6, f9
     - both revisions from an empty build folder on a replaced machine, 8 threads each, started at 4f43ad5 and resumed at 1e92541 after a session's stop: every flow figure equal to c5's and f8's, except the base's fifth-round setup (+0.011 ns against the +0.007 ns of c5's record); ``make signoff RECORD=1`` SIGNOFF PASS on both (29 and 30 levels), own scripts pass, runs/signoff.csv unchanged
     - +0.011 (base), +0.031 (flight)
     - 0.00
     - +0.020 (base), +0.021 (flight)
     - 0
     - clean
     - 2.169 (base), 2.274 (flight)
     - c6_rebuild.rst
   * - d1
     - documents only: the core's exit from reset where ``rst_n`` rises before the second rising ``pclk`` edge after ``presetn`` rose (record at the fifth edge after ``presetn``); rule and figures checked by a simulation of both revisions' RTL outside the repository (640 runs, record edge as stated in all)
     - -
     - -
     - -
     - -
     - -
     - -
     - d1_reset_exit.rst

The project's own checks and their failing inputs are recorded in
checks.rst, and the floorplan and flow checks on faulty copies of the p5
database in p5_bad_inputs.rst.
