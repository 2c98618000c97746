# Megrim-DBF

Megrim-DBF is the scan-on-receive elevation beamformer of a spaceborne SAR
digital receiver. Eight channels of 8-bit I/Q samples at 28.75 Msps are
delayed by whole samples in SRAM, split into four oversampled sub-bands,
delayed by a fraction of a sub-band sample and weighted along a trajectory
held in SRAM, summed across the channels and rebuilt into one 16-bit I/Q
beam. The block runs at 115 MHz in IHP SG13G2 with 12 SRAM macros, and is
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of run f8, the signed-off flight revision: lanes in blue, green, gold and purple with the power monitor's channels in cyan at their west ends, adder tree and synthesis bank in red, control in grey, macros in slate, the keep-out in pink](runs/f8_layout.png)

**Status: both revisions are signed off.**
By the block specification's definition a revision is signed off when
one `make signoff` gives SIGNOFF PASS at every level and the project's
own scripts pass. At commit 141b4c9 the base's run c5 did both
(`SIGNOFF PASS megrim_dbf: 29 passed`, runs/c5_signoff_whole.txt). The
flight's run f8 did both from commit efcad81, which adds one Metal2
patch for the notch that its first whole run failed DRC on
(`SIGNOFF PASS megrim_dbf_flight: 30 passed`, runs/f8_signoff_whole.txt;
the first run is runs/f8_signoff_first.txt). signoff/pending is empty.

The RTL changed after release 1.1 (doc/spec.rst, section 11; run r1): the
core stays in reset towards the APB bridge until the bridge has recorded
the reset, and the trajectory macro pins come only from registers without
an asynchronous reset. Both revisions were laid out again from synthesis
with it (runs c5 and f8, runs/c5_reset_rebuild.rst). Room kept at the
delay-line channels' west mouths during placement took the base through
its route stage, which c4 could not pass, and the tree stage meets the
project's own clock targets on both. The ECO stage gained three steps
(section 6 of the record): its fourth round buffers weak drivers of long
wires on failing paths and the `test_mode` pin, a step after the fifth
round buffers SRAM inputs over their slew limit, and a metal patch list
per revision mends DRC results that the router's checker passes.
Run c5 (base): setup +0.011 ns, hold +0.020 ns, 92,814 cells, 265.7 mW,
worst static IR drop 0.546%. Run f8 (flight): setup +0.031 ns, hold
+0.021 ns, 97,459 cells, 274.4 mW, 0.372%. Power is about 31 mW above
release 1.1's on both; the own clock trunk's 1,379 (flight: 1,333)
buf_16 cells draw 32.2 mW (31.7 mW) of it (scripts/power_groups.py,
runs/c5_reset_rebuild.rst, section 8). The release 1.1 figures below
are those of the previous layouts.

On a replaced machine with an empty build folder, `make signoff
RECORD=1` of both revisions (runs c6 and f9, runs/c6_rebuild.rst; started
at commit 4f43ad5 and resumed at 1e92541 from the kept build folder after
a session's stop) ended `SIGNOFF PASS megrim_dbf: 29 passed` and `SIGNOFF
PASS megrim_dbf_flight: 30 passed` (runs/c6_signoff_whole.txt,
runs/f9_signoff_whole.txt). runs/signoff.csv came out unchanged, so the
committed files rebuild the signed-off layouts with c5's and f8's
figures.

Release 1.1 passed sign-off on both revisions but failed the project's
own clock report, so it is not signed off by that definition.

Release 1.1: from a clean checkout of
commit c8b6d04 with an empty build folder, `make signoff RECORD=1` (run
c2) and `make signoff RECORD=1 REVISION=flight` (run f5) ran side by side
and ended `SIGNOFF PASS megrim_dbf: 29 passed` and `SIGNOFF PASS
megrim_dbf_flight: 30 passed` (runs/c2_clean_signoff.rst, 3 h 5 min and
4 h 2 min). Both rebuilt the databases of runs c1 and f4 bit for bit, so
the layout figures below are those of c1 and f4 and hold for c2 and f5.
`signoff run --release` then passed on both (`SIGNOFF PASS megrim_dbf:
30 passed` at commit 127c0ff and `SIGNOFF PASS megrim_dbf_flight: 31
passed` at 0dd6a7c, runs/c2_release_whole.txt and
runs/f5_release_whole.txt). Release 1.1 adds the timing of `scan_en` in
the shift mode (runs/t2_scan_enable_shift.rst, section 4) and timing
models without a driver on the clock ports; release 1.0 (commit 6c6f4eb)
held `scan_en` constant in both sign-off modes. One of the project's own
checks fails on release 1.1: the clock report's own skew target (below),
so its `make signoff` exits with an error although sign-off passes, and
release 1.1 is not signed off. Its signoff/pending was empty, so
`signoff run --release` passed with that miss open.

| Figure of release 1.1 (sign-off, slow corner unless named) | Base, runs c1 and c2 | Flight, runs f4 and f5 |
|---|---|---|
| Setup, functional mode | +0.156 ns | +0.106 ns |
| Setup, shift mode | +1.043 ns | +0.748 ns |
| `scan_en` in the shift mode, setup (slow) and hold (fast), run t2 | +16.709 ns, +0.208 ns | +16.774 ns, +0.353 ns |
| Hold, fast corner | +0.020 ns | +0.021 ns |
| Antenna nets, slew and load pins over limits | 0, 0, 0 | 0, 0, 0 |
| DRC (main deck), LVS, routing | clean | clean |
| Static IR drop, VDD and VSS | 0.15%, 0.31% | 0.14%, 0.28% |
| Power, workload activity | 234.4 mW | 242.6 mW |
| Logic cells (size check) | 92,641 | 97,554 (5.3% more) |

The base's run c1 reproduced run e14 exactly: its stage hashes are e14's
and every recorded figure is equal. The flight revision was built again
from synthesis in run f4 with two changes against f3: the APB bridge now
judges no transfer until its copy of the core's reset state holds a
sample (doc/design_review.rst, B1), and the route stage repairs setup a
second time on the global routes without adding buffers, which took the
flight from -1.145 to -0.443 ns there. The shared ECO rounds then left
one monitor read path at -0.240 ns, and the flight's own fourth round
sized its five drive-1 buffers to drive 4, which closed it at +0.106 ns.
The comparison of the two revisions per corner, per layer and per rail is
runs/f4_comparison.rst.

Of the project's own checks, the floorplan check, the four-state
simulation and the scan shift simulation through all nine chains pass on
both revisions (c1, f4); the clock report fails its own targets on both
(`clk` spread 0.771 ns on the base's tree and 0.870 ns on the flight's
against 0.30 ns, and on the flight latest insertion 4.135 ns against
4.0 ns; runs t1 and f4). The RTL after the reset change (run r1) passes
its testbench (twelve runs, among them the reset-pulse test at four clock
ratios, and a clock-gate bench; 100% of lines and 99.8% of branches;
29 of 30 and 20 of 20 mutants caught), and so does the flight's bench
with the monitor and the reset-overlap runs (100% of lines, 99.8% of
branches). The surviving mutant, band 1's trajectory read enable stuck at
1, turns a trajectory write into a write-through that no port can show
(runs/r1_reset_crossings.rst, section 3).

* Run p13 (runs/p13_corner_rc.rst) rebuilt the block from synthesis with
  each class of p12's misses fixed at its cause and ended SIGNOFF PASS;
  run e14 settled its ECO stage, and c1 rebuilt it from a clean checkout.
* Runs f2 and f3 placed and routed the flight's netlist in the base's
  floorplan; f2 failed on the monitor's window control and full channels,
  f3 on rebuffer runs on lanes 0 and 1's weight paths (-0.625 ns), and
  f3's work folder was lost before its fourth ECO round ended.
* Run t1 found where the spread of the clk tree comes from and rejected
  two tree trials; no tree change has been made.
* Run t2 timed `scan_en` in the shift mode on c1's database: the `clk`
  domain meets the shift period, and the 96 `pclk` pins miss the shared
  constraints' 8 ns crossing bound, so the change waits for the next
  rebuild of both revisions (Known weaknesses).

## Targets

The targets of the block specification are compared below with the latest
measured figures of each revision. Each figure names the run that made it
(runs/README.rst).

| Target | Specification | Base | Flight |
|---|---|---|---|
| Throughput | one beam sample every 4 cycles | 4.0 cycles (bench `+test=workload`) | 4.0 cycles (flight bench) |
| Latency beyond filter and programmed delay | at most 40 cycles, constant | 33 cycles, the same in every run | 33 cycles, the same in every run |
| Clock | 115 MHz (8.695 ns), setup at the slow corner with OCV | routed, sign-off: +0.011 ns over both modes (c5) | routed, sign-off: +0.031 ns over both modes (f8) |
| Hold | slow and fast corners | routed, sign-off: +0.020 ns (c5) | routed, sign-off: +0.021 ns (f8) |
| Cells | about 31,000 (about 33,500 with the flight's monitor) | 92,814 by sign-off's size check (c5) | 97,459 by sign-off's size check, 5.0% more (f8) |
| Utilization | 50% at RTL freeze, the flight in the same outline | 50.9% by doc/floorplan.rst's definition after placement repair (p13, c1) | 53.6% by the same definition, lane fences 0.548 to 0.557 (f4) |
| Static IR drop | 2% per rail | 0.546% on the worse rail (c5) | 0.372% on the worse rail (f8) |
| Power | - | 265.7 mW with the workload's activity (c5) | 274.4 mW (f8) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | global route without overflow, no router violation, DRC clean on the main deck (extra decks not run above 10,000 cells), LVS clean, no antenna net, no slew or load pin over its limit (c5) | the same (f8, with one Metal2 patch) |
| Port budgets | 3.5 ns in, 4.3 ns out, APB 9 ns | met at sign-off in both modes (c5) | met at sign-off in both modes (f8) |

The flight's figures beside the base's, per corner and per layer, are in
runs/f4_comparison.rst (run f4's record, section 7).

The cell count is 3.0 times the estimate. The four sub-bands are
decimated by 2 rather than 4 (doc/design_review.rst, N1), which doubles
the multipliers, and the kit has no full-adder cell.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (`megrim_dbf_tb`) and clock-gate testbench (`megrim_dbf_gate_tb`) |
| `model/` | bit-true reference model, case generator and model self-check |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `tests/xprop/` | four-state check of control outputs after reset |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | run table and run records |

`flow/eco/rename_clock_delay_nets.tcl` is outside the flow and CI: it
renamed the branch-balance nets of run p9's final database, built at
commit cb21a0e (runs/p9_first_route.rst, section 6). The tree hook names
those nets apart from commit fecf7ab on, so later layouts do not need it.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff run signoff/megrim_dbf.toml` is
sign-off.

## Own checks

These scripts cover what the sign-off command does not measure. Each was
seen to fail on a bad input (runs/checks.rst).

| Script | Holds |
|---|---|
| `model/check_model.py` | the reference model against the specification's gain, flatness, image, band-edge and delay properties |
| `scripts/xprop_sim.sh` | no control output unknown after reset (four-state, Icarus) |
| `scripts/scan_shift_sim.sh` | a pattern shifted through each of the nine scan chains of the placed or routed netlist |
| `scripts/check_floorplan.tcl` | utilization as doc/floorplan.rst defines it, keep-out, pin sides, macro placement and orientation against the plan, region density, chains, routing layers |
| `scripts/clock_report.tcl` | arrival spread (skew) and insertion delay of each clock over its registers and SRAM clock pins, and the spread under each clock gate |
| `flow/check_flow.tcl` | unconstrained endpoints, unmatched constraints, macro legality, unconnected supplies |

Flat timing across a hierarchy does not apply: the block is one level and
is signed off flat. `scripts/feed_points.py` writes the IR-drop feed points
of doc/integration.rst into `signoff/megrim_dbf.sources.toml`; it is a
generator, not a check.

## Known weaknesses

* The ECO stage bounds the moves of sized cells but not of new cells: on
  the flight a new hold cell at a channel-bus input landed on a 0.72 pF
  route (f2, section 8). Its antenna repair may also hang diodes on a net
  that carries some already (eight on one net in f2). Both are unchanged
  at this commit, since the ECO stage is shared with the base.
* Global placement keeps the west 160 um of delay-line channels 0 and 1
  half empty (flow/keepout_release.tcl), so that the tree stage's cells
  and the route stage's repairs find rows there. The mouth bins of c5
  fill 0.35 to 0.41 of their rows after placement and 0.55 to 0.69 after
  the tree stage, against 0.93 to 1.00 on c4's tree stage
  (runs/c5_reset_rebuild.rst, section 2).
* The placement spreads each lane's logic along its band of the outline
  (lane 1's weight registers of c5 from x = 407 to 2309 um, p10 to p90),
  so some of a lane's results travel up to 1.5 mm to the adder tree
  within one cycle. On c5 the three shared ECO rounds left -0.497 ns
  there, through gates of drive 1 or 2 on those wires, which the kit has
  no larger size of. The fourth round (flow/flight/eco_chains.tcl) now
  puts a drive-8 buffer beside each such gate on a failing path (13 on
  c5), and the fifth round's sizing and the SRAM-pin step took the base
  to +0.011 ns in sign-off: its setup margin is 11 ps
  (runs/c5_reset_rebuild.rst, section 6; runs/c6_rebuild.rst).
* The repairs after the tree and on the global routes can string runs of
  rebuffer cells, each driving only the next (up to 47 on c5's tree-stage
  database); the fourth ECO round removes those on failing paths. On c5
  none was left on a failing path by then.
* The functional constraints hold `test_mode` by case analysis, so the
  flow's repairs never buffer its net; the fourth ECO round puts one
  drive-16 buffer beside its pin (run c5, section 6). A buffer tree for
  it at placement waits for the next layout from placement.
* flow/drc_patch.tcl adds the metal patches of a list per revision
  before the final stage. Each list holds one Metal2 patch for an M2.b
  notch that the routes left beside a via pad 5 nm wider than its wire
  and that the router's checker passes (c5 at a Via1 and Via2 stack,
  f8 at a Via1 pad; runs/c5_reset_rebuild.rst, sections 6 and 7). A
  patch list is tied to one layout: a new layout from any earlier stage
  needs its list emptied and made again from its own DRC results, which
  costs a second whole sign-off run.
* The flight's global routes of f3 read -0.781 ns on 36 endpoints after
  the flow's repair (lanes 0 and 1's weight), and the repair strung up to
  46 rebuffer cells in a row on some of those paths
  (runs/f3_window_control.rst, section 5). The flight's route stage now
  repairs setup a second time without new buffers (run f4). That second
  repair is the flight's own and was not tried on the base; the fourth
  ECO round runs on both revisions.

* The flow leaves `scan_en` free for the hold repair of the shift paths
  and sets its setup at the functional period false from the tree on
  (flow/post_cts.tcl), since the functional mode holds it at 0. Only
  sign-off's shift mode times its setup (run t2, section 4: more than
  16 ns to spare at the 40 ns shift period); a layout change that
  lengthened its tree by that much would show only there.
* The shift constraints take the shared file's crossing bound on `scan_en`
  into `pclk` off again with `unset_path_exceptions` (run t2, section 4),
  since a change of constraints/megrim_dbf_common.sdc changes every stage
  hash of both revisions. Sign-off counts the two commands as exceptions
  (9 in place of 7), and on a netlist without scan, such as the
  synthesized one, they match no path, so its `--early` run fails there
  (the flight's early check in CI now judges its placement). The clean
  form, a bound applied only where the clocks are asynchronous, waits for
  the next rebuild of both revisions.
* The flow's tree-stage report (4_cts_final.rpt) is written before the
  clock-tree hook reads the constraints again, so its port slacks count
  from an ideal clock. scripts/stage_timing.tcl gives the figures of the
  run records.
* The own clock trunk (flow/clock_trunk.tcl) needs room at the west
  mouths of delay-line channels 0 and 1: run c4's route stage stopped
  there with 122 tracks over capacity (runs/t5_channel_room.rst). c5
  passes with partial blockages on the mouths during global placement
  and the trunk's room rule at 0.62; the mouth bins fill 0.55 to 0.69 of
  their rows after the tree stage (runs/c5_reset_rebuild.rst, section 2),
  which leaves little for a larger repair there.
* The own clock report meets its targets on the tree stage of c5 and f8
  (`clk` spread 0.156 ns and 0.184 ns against 0.30 ns, latest arrival
  3.554 ns and 3.652 ns against 4.0 ns). It judges the tree stage's
  database; release 1.1's trees, built without the own trunk, missed the
  spread target (0.771 ns and 0.870 ns, runs t1 and t3).
* In p11 the repair on the global routes left drive-1 gates on routes of
  about 200 fF: the worst setup path at sign-off (synthesis bank,
  -1.98 ns) ran through two of them. Run p12 repairs to a 1.0 ns slew
  target of the flow's own at every stage; its routed figures are in
  runs/p12_slew_target.rst, section 8.
* The repair on the extracted routes sizes cells and swaps pins but adds
  no buffer for setup: with buffering, a new net has no extracted
  parasitics, and the placement estimate set ahead of the extraction stops
  the incremental global route (EST-0104). It buffers only hold
  endpoints, register clock pins and, in its third round, load pins whose
  driver has no larger cell. The fourth round adds buffers beside weak
  drivers on failing paths and routes and extracts them before the fifth
  round repairs; it does not run repair_timing itself.
* The route stage leaves antenna nets (78 in p13), which the ECO stage
  takes down with diodes on the detailed routes (0 left after p13's
  second round).
* The kit's extra DRC decks ran clean on p11's GDS; whole runs from p12 on
  leave them out, as a release of a block of this size does.
* The sign-off's RTL match rests on random simulation for 1,505 of its
  47,002 compare points (run p9).
* The datapath clock gates are checked only by the bench
  `megrim_dbf_gate_tb`, whose probe sits inside the kit's gate cell. The
  design's own bench may not reach inside the design, so the sign-off
  counts that bench for mutants outside a release only. At a release the
  gate enable stuck at 1 survives, since it changes no port and only costs
  power.
* Sign-off's mutants catch 28 of 30 (all) and 20 of 20 (control) on c5
  and f8 (runs/c5_signoff_whole.txt does not carry the notes; the
  survivors are listed in runs/f8_signoff_whole.txt and are the same on
  the base), and 29 of 30 and 20 of 20 on c6 and f9. The survivor in all
  four runs is band 1's trajectory read enable stuck at 1 (above). The
  second survivor of c5 and f8 removes the reset of `ch_valid_q`
  (rtl/megrim_dbf.sv); in c6 and f9 the sign-off tool proved that mutant
  equivalent. Every use of that register, in rtl/dbf_cadence.sv and
  through `slot_strobe` and `sample_zero` in rtl/dbf_deskew.sv, is gated
  by `running`, which is 0 from reset until a write sets `CTRL.ENABLE`,
  and the register is clocked during reset, so its value in reset reaches
  no port.
* `clk` must run at least 1.5 times as fast as `pclk` at all times
  (doc/interface.rst, section 5).
* Band 0's trajectory memory is read every cycle from enable until slot 0.
* A fractional delay is exact only within one band; where bands overlap the
  error reaches about 0.15 input samples (doc/spec.rst, section 4.7).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/megrim_dbf.toml --only lock,design,bench`,
the mutants, the coverage (from RTL freeze on), the model self-check, the
four-state check, the check that no register with an asynchronous reset
drives a trajectory macro (scripts/traj_reset_check.py, both revisions),
the flow through global placement (legalized without
repair, flow/ci_legalize.tcl) with the flow and floorplan checks,
`signoff run --early` on that placement, the flight revision's bench and
its `--early` run on the flight's global placement, four targets at a
time, and closes with `ci: 10 passed, 0 failed`. Its last timed run,
`.ci/run` on a clean clone of commit ce98082 with an empty HOME, passed
in 24 minutes 45 seconds at priority 10, with two `make views` runs on
4 threads each beside it for its first 6 minutes. Its run on commit
efcad81, beside the flight's sign-off run on 8 threads, took 35 minutes
40 seconds. Other targets:

| Target | Action |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, each redone when its inputs' content changes (`BASE=` names the work folder, `REVISION=flight` builds the flight revision in build/flow/flight) |
| `make signoff` | every level from the checkout to GDS, the own checks, then the whole `signoff run`; outside CI (`RECORD=1` adds `--record`) |
| `make views` | hand-off views of the finished block under `build/views/base` (`REVISION=flight`: `build/views/flight`): abstract LEF (obstructions on Metal1 to TopMetal1 outside the keep-out, `scripts/abstract_obs.py`), Liberty for the slow, typical and fast corners (`scripts/timing_model.tcl`, each corner in a session of its own, without a driving cell on the clock ports), netlist, SPEF, GDS and the SDC of each mode |
| `make eco` | repair on the extracted routes and incremental routing in three rounds (flow/eco_extract.tcl, then flow/eco.tcl; the third also sizes and buffers for the kit's slew and load limits, flow/eco_electrical.tcl) |
| `make final` | after `make eco`: the fourth round (flow/flight/eco_chains.tcl: rebuffer runs, weak buffers and weak drivers on failing paths, the `test_mode` buffer), a fifth round of flow/eco.tcl, the metal patches of the revision's list (flow/drc_patch.tcl), then the flow's finishing stage and GDS |
| `make clock-report` | skew and insertion delay per clock on the tree |
| `make cases` | regenerates `tests/cases/` and `tests/cases_flight/` from the model |
| `make xprop` | four-state Icarus simulation of the control outputs after reset |
| `make coverage` | line and branch coverage of the bench |
| `make flight-src` | copy of the committed `rtl/`, `tb/` and `design.json` under `build/flight/src`, with the patches of `eco/` applied |
| `make flight-bench`, `flight-mutants`, `flight-coverage`, `flight-early` | sign-off's bench, mutant, coverage and early checks of the flight revision (signoff/megrim_dbf_flight.toml) |
| `scripts/pin_table.tcl` | the pin table of doc/pins.rst from a database |
| `scripts/spef_slack.tcl` | slow-corner setup of a routed database from a given SPEF, for correlation |
| `scripts/scan_shift_sim.sh ODB REPORT` | scan shift simulation of a placed or routed database |
| `scripts/power_groups.py TSV` | a sign-off power report (`power/instances.tsv`) summed by group: own clock trunk, tree buffers, flip-flops, macros |

`build/` holds every generated file and may be a link to a cache folder.
