.. ==========================================================================
.. f3_window_control.rst : the flight's window control and channel room
.. ==========================================================================

==================================================
f3 The flight's window control and channel room
==================================================

1 Run
=====

Run f2 ended SIGNOFF FAIL with setup, recovery, slew, load, one antenna
net and one clock leaf net open (runs/f2_monitor_fences.rst, section 9).
Its section 8 named the changes that need a new flight layout. Run f3
makes two of them before synthesis and placement:

* the monitor's window control no longer reaches the eight lanes in the
  cycle in which a strobe is judged (section 2);
* global placement leaves room in the two channels of the delay-line
  array for the cells that the repairs add there (section 3).

The flight was built again from synthesis at commit bc7e372 (``make route
REVISION=flight NUM_CORES=8``, work folder build/flow/flight), beside the
base's ECO stage on p13's routes. The base's stage hashes are unchanged by
the commit (the new hook is the flight's own).

2 Window control
================

2.1 The paths of run f2
-----------------------

Sign-off's functional view at the slow corner (build/signoff/
megrim_dbf_flight/timing/func/slow_1p08V_125C, run f2) had 86 failing
setup endpoints. Grouped by start and end point:

=============================================================  ==========  =========
Start point to end point                                       Endpoints   Worst (ns)
=============================================================  ==========  =========
``ch_data_q[*]`` to ``u_powermon/g_lane[*].product[*]``        7           -0.968
``win_strobe_q`` to ``u_powermon/g_lane[*].product[*]``        72          -0.715
``u_powermon/add_stage[*]`` to ``g_lane[*].product[*]``        1           -0.176
``u_synthesis/step[*]`` to ``u_synthesis/operand[*]``          1           -0.163
``win_strobe_q`` to ``u_powermon/active``                      1           -0.162
``win_strobe_q`` to ``u_powermon/slots_left[*]``               2           -0.133
``u_regs.core_address_full[*]`` to ``u_powermon/read_data``    1           -0.043
``win_strobe_q`` to ``u_powermon/last_stage[*]``               1           -0.034
=============================================================  ==========  =========

The path from ``win_strobe_q`` to ``g_lane[0].product[2]`` took 1.17 ns
at the flip-flop (0.42 pF), 1.02 ns in the AND of the arming term behind
its 1.34 ns slew, 1.65 ns in the take, the offset multiplexer and the
16-bit zero test (``or3``, ``nor4``, ``nand4``), and then 3.65 ns through
ten buffers with routes of 0.1 to 0.49 pF to the product registers of the
eight lanes, whose load enable was the added-slot signal. The worst path,
from ``ch_data_q[27]``, is electrical: the drive-1 input register drove
0.50 pF at 3.15 ns of slew into the squarer.

2.2 Change
----------

In ``dbf_powermon`` (eco/flight_rtl.patch):

* The Q hold register and the product register of each lane load in
  every cycle. The adder reads the product only in the two cycles after
  an added slot (``add_stage[1]``, ``add_stage[2]``), and the squarer
  reads the hold register only in the first of them. A nonzero
  ``add_stage`` in cycle u needs the monitor armed in cycle u-1, and in
  that cycle the old enable (``slot_add || add_stage[1]`` for the
  product, ``slot_add`` for the hold) was true, so each read sees the
  value that the old enable gave. No other logic reads the two registers.
* The zero tests of the offset, the length and the slot count are made on
  the registers, and the strobe's take selects among them: ``(take ?
  offset : slots_left) == 0`` becomes ``take ? (offset == 0) :
  (slots_left == 0)``, and the same for the window's count. This is the
  same function.

The window control now reaches the lanes only through its registered
tags (``add_stage``, ``first_stage``, ``load``), each with a whole cycle.
The behaviour at the ports is unchanged, so doc/interface.rst, the model
and the cases are unchanged; doc/spec.rst, section 12.3, says how the
registers load.

2.3 Bench
---------

The flight's bench ran on the changed sources (``make flight-bench``,
build/ci/flight_bench):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 458 s
   figures: bench_cycles_per_beam_sample=4 ... bench_pipeline_latency_cycles=33

No proof of the equivalence of the old and new monitor was run; the
argument of section 2.2 and the bench stand for it. The mutants of the
flight run in its whole sign-off run.

3 Channel room
==============

3.1 What filled the channels
----------------------------

The two channels between the delay-line rows (y = 692.63 to 782.46 um
and 1,066.85 to 1,156.68 um, x = 15.36 to 894.67 um, about 153,000 um2 of
rows) face the SRAM pins. The cell area in them, by module, read from
run f2's databases (runs/f3_channel_cells.tcl, cells whose centre lies
in the channels' rows):

=====================================  ============  ============  ============
Cells in the channels (um2)            f2 global     f2 placed     f2 final
                                       placement
=====================================  ============  ============  ============
Deskew logic, 8 lanes                  40,661        41,190        47,330
Adder tree (``u_sum``)                 12,089        12,075        12,075
Synthesis bank (``u_synthesis``)       8,170         9,453         9,631
SRAM pin diodes (``sram_antenna_``)    -             -             8,165
Hold cells                             -             -             6,124
Repair and port buffers, other         17,097        24,313        35,110
Total                                  78,017        87,031        118,435
=====================================  ============  ============  ============

In 40 um bins (runs/f3_density_bins.tcl) the final channels read 0.95 to 1.05 of their row area
along the SRAM pin edges and 0.85 to 1.0 at the west mouths.

3.2 Trials
----------

The global placer takes a partial blockage (``create_blockage
-max_density``) as fixed area of (100 - d)% of the box, and charges it to
each lane fence as it does the other blockages (the fences' reported
utilization rose from 69% to 75% at d = 75). Its density target then
applies to what the blockage leaves, so the channels come out near 0.55
times d. Global placement alone was run on f2's netlist and floorplan
with the blockage over both channels (build/exp/mouth, four and three
threads), and then in run f3 on its own netlist:

=========================  ========  ========  ========  ========  ========
Cells in the channels      none      d = 35    d = 42    d = 50    d = 75
after global placement     (f2)                                    (f3)
=========================  ========  ========  ========  ========  ========
Deskew logic (um2)         40,661    26,398    27,963    33,304    40,178
Adder tree and synthesis   20,259    0         0         0         7,881
bank (um2)
Total (um2)                78,017    36,457    42,185    47,851    63,754
=========================  ========  ========  ========  ========  ========

At d = 50 and below the placer pushed deskew logic of lanes 0, 2, 6
and 7 out of the channels, away from its SRAM pins. At d = 75 all of it
stays, and the adder tree and the synthesis bank keep 7,900 um2 of the
20,300 that they took in f2. The channels then read 0.30 to 0.65 in 40 um
bins. The blockages are removed after global placement
(flow/flight/global_place.tcl), so that the repair, tree, hold and ECO
cells can use the room.
