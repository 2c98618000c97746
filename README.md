# Megrim-DBF

Megrim-DBF is the scan-on-receive elevation beamformer of a spaceborne SAR
digital receiver. Eight channels of 8-bit I/Q samples at 28.75 Msps are
delayed by whole samples in SRAM, split into four oversampled sub-bands,
delayed by a fraction of a sub-band sample and weighted along a trajectory
held in SRAM, summed across the channels and rebuilt into one 16-bit I/Q
beam. The block runs at 115 MHz in IHP SG13G2 with 12 SRAM macros, and is
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of run f4, the flight revision of release 1.1: lanes in blue, green, gold and purple with the power monitor's channels in cyan at their west ends, adder tree and synthesis bank in red, control in grey, macros in slate, the keep-out in pink](runs/f4_layout.png)

**Status: the block is not signed off.** By the block specification's
definition it is signed off only when one `make signoff` gives SIGNOFF
PASS at every level and the project's own scripts pass, and no layout has
done both yet. signoff/pending lists each open miss of the latest commit
with its figure.

The RTL changed after release 1.1 (doc/spec.rst, section 11; run r1): the
core stays in reset towards the APB bridge until the bridge has recorded
the reset, and the trajectory macro pins come only from registers without
an asynchronous reset. Both revisions were laid out again from synthesis
with it (runs/c5_reset_rebuild.rst). Room kept at the delay-line
channels' west mouths during placement took the base through its route
stage, which c4 could not pass: the global routes had no overflow before
or after the repair. The tree stage meets the project's own clock targets
on both (base `clk` spread 0.156 ns, latest arrival 3.554 ns; flight
0.184 ns and 3.652 ns; limits 0.30 ns and 4.0 ns). The base's detailed
route is clean, but after its three ECO rounds sign-off's slack check
reads -0.497 ns on 24 endpoints of the lanes' weight paths (hold
+0.021 ns; its clock checks pass; runs/c5_slack_clocks.txt), through runs of rebuffer cells that the repairs
string and that sizing cannot remove. The flow now runs the flight's
chain round and a fifth round on the base too; c5 had not run them. The
flight's run f8 reached 0.000 ns at its route stage, routed clean and
read -0.336 ns and hold -0.080 ns on its extracted routes; its ECO rounds
were running at this commit.

Release 1.1 passed sign-off on both revisions but failed the project's
own clock report, so it is not signed off by that definition either.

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
| Clock | 115 MHz (8.695 ns), setup at the slow corner with OCV | routed, sign-off: +0.156 ns in the functional mode; in shift, recovery +1.043 ns and setup +4.025 ns (c1, equal to e14) | routed, sign-off: +0.106 ns in the functional mode, +0.748 ns in shift (f4) |
| Hold | slow and fast corners | routed, sign-off: +0.020 ns at the fast corner (c1) | routed, sign-off: +0.021 ns at the fast corner (f4) |
| Cells | about 31,000 (about 33,500 with the flight's monitor) | 92,641 by sign-off's size check (c1) | 97,554 by sign-off's size check, 5.3% more (f4) |
| Utilization | 50% at RTL freeze, the flight in the same outline | 50.9% by doc/floorplan.rst's definition after placement repair (p13, c1) | 53.6% by the same definition, lane fences 0.548 to 0.557 (f4) |
| Static IR drop | 2% per rail | 0.15% on VDD, 0.31% on VSS (c1) | 0.14% on VDD, 0.28% on VSS (f4) |
| Power | - | 234.4 mW with the workload's activity (c1) | 242.6 mW (f4) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | global route without overflow, no router violation, DRC clean on the main deck (extra decks not run above 10,000 cells), LVS clean, no antenna net, no slew or load pin over its limit (c1) | the same (f4) |
| Port budgets | 3.5 ns in, 4.3 ns out, APB 9 ns | met at sign-off in both modes (c1) | met at sign-off in both modes (f4) |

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
* The repairs after the tree and on the global routes string runs of up
  to 47 rebuffer cells, each driving only the next, on the lanes' weight
  paths. On the base of run c5 they left -0.598 ns at the route stage and
  -0.530 ns after the first ECO round. The chain round that removes them
  (flow/flight/eco_chains.tcl) now runs on both revisions, but had not
  run on c5 at this commit (runs/c5_reset_rebuild.rst).
* The flight's global routes of f3 read -0.781 ns on 36 endpoints after
  the flow's repair (lanes 0 and 1's weight), and the repair strung up to
  46 rebuffer cells in a row on some of those paths
  (runs/f3_window_control.rst, section 5). The flight's route stage now
  repairs setup a second time without new buffers (run f4), and its
  fourth ECO round removes such runs and sizes weak buffers on failing
  paths; both are the flight's own and were not tried on the base.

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
* The base's route stage does not pass with the own clock trunk (run c4,
  runs/t5_channel_room.rst, section 5): the west mouth of delay-line
  channel 0 needs one or two more horizontal tracks than it has in 90
  global-routing cells once the repair on the global routes has placed
  its cells, and the incremental global route stops (GRT-0232). Run t5
  found and removed one cause, legalization moving SRAM pin diodes and
  other cells across D0 (now sited on their own side), and kept trunk
  cells out of the gaps between stacked SRAMs; the congestion of the
  mouth itself is open. The base's last routed layouts (release 1.1) have
  the tree builder's tree alone.
* On release 1.1's layouts the own clock report fails its own skew
  target on both revisions (the
  flight, run f4: 0.870 ns, and insertion 4.135 ns against 4.0 ns at the
  adder tree's registers): the arrivals of `clk`
  spread over 0.771 ns after p13's tree (3.179 to 3.950 ns over 14,231
  registers and 20 SRAM clock pins), against 0.30 ns (doc/spec.rst,
  section 2; scripts/clock_report.tcl). On the base, insertion (3.950 ns
  against 4.0 ns) and `pclk` (0.216 ns) meet theirs. The trees of p6 (1.74 ns),
  p9 (0.724 ns), p12 (0.698 ns) and p13 (0.771 ns) all missed it; the
  spread sits inside the branches: the ungated branch spans 0.771 ns and
  four gated branches exceed 0.30 ns on their own, from leaves at the end
  of long last-level wires and from level differences (run t1, which
  also rejected two tree trials). Run t3 tried the tree builder's options
  and changes of the leaf level: the best, drive-8 leaves, gave 0.641 ns,
  since the top row's leaves arrive late above the last level; meeting
  0.30 ns needs a tree balanced above the leaves. The report judges the
  tree stage; on c1's finished database with the flow's extraction it
  reads 0.955 ns for `clk` and 0.308 ns for `pclk` (run t3, section 4).
  On both revisions, sign-off's setup and
  hold, which count the actual arrivals of each path, pass with it, and so
  does its port skew check (0.330 ns and 0.306 ns). The target stays
  unmet after those attempts, and a tree change means a new layout of
  both revisions from the tree stage.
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
  driver has no larger cell.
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
`.ci/run` on a clean clone of commit e885430 with an empty HOME, passed
in 93 minutes 28 seconds at the lowest priority, beside both revisions'
layout runs, which held all 15 cores (the flight's bench alone took 57
minutes there). Its previous run, on commit ecd7407 beside one release
run, took 16 minutes 55 seconds. Other targets:

| Target | Action |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, each redone when its inputs' content changes (`BASE=` names the work folder, `REVISION=flight` builds the flight revision in build/flow/flight) |
| `make signoff` | every level from the checkout to GDS, the own checks, then the whole `signoff run`; outside CI (`RECORD=1` adds `--record`) |
| `make views` | hand-off views of the finished block under `build/views/base` (`REVISION=flight`: `build/views/flight`): abstract LEF (obstructions on Metal1 to TopMetal1 outside the keep-out, `scripts/abstract_obs.py`), Liberty for the slow, typical and fast corners (`scripts/timing_model.tcl`, each corner in a session of its own, without a driving cell on the clock ports), netlist, SPEF, GDS and the SDC of each mode |
| `make eco` | repair on the extracted routes and incremental routing in three rounds (flow/eco_extract.tcl, then flow/eco.tcl; the third also sizes and buffers for the kit's slew and load limits, flow/eco_electrical.tcl); `make final` takes its database |
| `make clock-report` | skew and insertion delay per clock on the tree |
| `make cases` | regenerates `tests/cases/` and `tests/cases_flight/` from the model |
| `make xprop` | four-state Icarus simulation of the control outputs after reset |
| `make coverage` | line and branch coverage of the bench |
| `make flight-src` | copy of the committed `rtl/`, `tb/` and `design.json` under `build/flight/src`, with the patches of `eco/` applied |
| `make flight-bench`, `flight-mutants`, `flight-coverage`, `flight-early` | sign-off's bench, mutant, coverage and early checks of the flight revision (signoff/megrim_dbf_flight.toml) |
| `scripts/pin_table.tcl` | the pin table of doc/pins.rst from a database |
| `scripts/spef_slack.tcl` | slow-corner setup of a routed database from a given SPEF, for correlation |
| `scripts/scan_shift_sim.sh ODB REPORT` | scan shift simulation of a placed or routed database |

`build/` holds every generated file and may be a link to a cache folder.
