# Megrim-DBF

Megrim-DBF is the scan-on-receive elevation beamformer of a spaceborne SAR
digital receiver. Eight channels of 8-bit I/Q samples at 28.75 Msps are
delayed by whole samples in SRAM, split into four oversampled sub-bands,
delayed by a fraction of a sub-band sample and weighted along a trajectory
held in SRAM, summed across the channels and rebuilt into one 16-bit I/Q
beam. The block runs at 115 MHz in IHP SG13G2 with 12 SRAM macros, and is
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout in the frozen outline, run p12: lanes in blue, green, gold and purple, adder tree and synthesis bank in red, control in grey, macros in slate, the monitor keep-out in pink](runs/p12_layout.png)

**Status: not signed off.** The RTL is frozen (doc/spec.rst, section 11)
and passes its testbench (twelve runs and a clock-gate bench, 100% of
lines and 99.8% of branches, 29 of 30 and 20 of 20 mutants caught). The
outline is set from the frozen netlist at 50.0% utilization (run p10).

Run p11 took the frozen netlist in that outline to GDS, and its whole
sign-off run in both modes ran to its end and was recorded in
`runs/signoff.csv` at commit 7ff0c7c, which p12's run has since rewritten
(runs/p11_column_channel.rst, section 5; runs/p11_signoff_whole.txt). It passes the bench, coverage, mutants,
gate-level simulation, equivalence, RTL match, crossings, size, structure,
placement, macros, grid, routing, parasitics, corners, power, IR drop
(0.18% per rail), LVS and DRC (the main deck and all six extra decks, 0
markers). It fails setup at the slow corner (-1.98 ns on 157 endpoints;
typical met), hold at the fast corner (-0.028 ns on 5 endpoints), reset
recovery (-0.136 ns), slew and load (104 and 78 pins at the slow corner),
clock slew (167 ps on 4 pins) and antennas (127 nets).

Run p12 repairs every stage to the flow's own slew target of 1.0 ns in
place of the kit's 2.51 ns (flow/repair_targets.tcl;
runs/p12_slew_target.rst). That took the placed worst slack from -0.98
to -0.22 ns (TNS -94.8 to -1.5 ns; target about -0.43 ns), the slack
after the tree from -0.98 to -0.13 ns in sign-off's view, and the
routed antenna nets from 127 to 82. Its whole sign-off run in both modes
(section 8 of its record; runs/p12_signoff_whole.txt) ends SIGNOFF OPEN,
recorded in `runs/signoff.csv`: 25 checks pass, DRC (main deck) and LVS
among them, with IR drop at 0.15% on VDD and 0.36% on VSS. Open are setup
at the slow corner (-0.321 ns on 35 endpoints, TNS -5.65 ns; p11
-1.985 ns on 157), hold (-0.053 ns at the fast corner on 5 endpoints,
-0.005 ns at the typical on 1), slew and load at SRAM pins (7 and 33 pins
at the slow corner; p11 104 and 78), clock slew (220 ps on 1 pin) and
antennas (82 nets). Every miss stands in `signoff/pending` with its figure
and cause. The hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS)
are written by `make views`. A repair stage on the extracted routes
(`make eco`) now routes its changes without router violations on a copy of
p11, but its timing came out worse, so it stays outside the chain of
stages. The flight revision's power monitor is specified
(doc/spec.rst, section 12) and written as RTL and testbench patches in
eco/ that `make flight-src` applies to a copy of the frozen sources. Its
bench passes (`make flight-bench`), covering every RTL line and 465 of 466
branches, and catches 29 of 30 drawn mutants and 20 of 20 in control
logic. The flight netlist and layout have not been built yet.

## Targets

The targets of the block specification are compared below with the latest
measured figures. Each figure names the run that made it (runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one beam sample every 4 cycles | 4.0 cycles | bench `+test=workload` |
| Latency beyond filter and programmed delay | at most 40 cycles, constant | 33 cycles, the same in every run | bench, all runs |
| Clock | 115 MHz (8.695 ns), setup at the slow corner with OCV | placed -0.218 ns in sign-off's view (TNS -1.46 ns, 15 endpoints; target about -0.43 ns); after the tree -0.128 ns; routed, sign-off: -0.321 ns at the slow corner (35 endpoints, TNS -5.65 ns), typical and fast met | p12 |
| | | routed, sign-off: -1.98 ns at the slow corner (157 endpoints, TNS -60.1 ns), typical corner met | p11 |
| Hold | slow and fast corners | routed, sign-off: slow met, -0.005 ns at the typical corner (1 endpoint), -0.053 ns at the fast corner (5 endpoints) | p12 |
| | | routed, sign-off: slow met, -0.028 ns at the fast corner on 5 endpoints | p11 |
| Cells | about 31,000 | 92,401 logic cells (ceiling 93,000; see doc/spec.rst, section 10) | p9 |
| Utilization at RTL freeze | 50% | 50.0% after placement in 2944.32 x 1852.20 um (50.8% with p12's slew repair) | p10, p11, p12 |
| Static IR drop | 2% per rail | 0.153% on VDD, 0.358% on VSS; 0.18% on VDD and on VSS in p11, fed at the chip's strap crossings (doc/integration.rst) | p12, p11 |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | p12: global routing without overflow, detailed routing without router violations on Metal2 to Metal5; sign-off routing check passed; LVS clean; DRC clean on the main deck (extra decks left out); 82 antenna nets not repaired | p12 |
| | | p11: sign-off routing check passed; LVS clean; DRC clean on the main and the six extra decks; 127 antenna nets not repaired | p11 |
| Port budgets | 3.5 ns in, 4.3 ns out, APB 9 ns | constraints pass the early sign-off run | p10 |

The cell count is 3.0 times the estimate. The four sub-bands are
decimated by 2 rather than 4 (doc/design_review.rst, N1), which doubles
the multipliers, and the kit has no full-adder cell. The figure is under
the sign-off ceiling of 93,000 logic cells with 599 to spare.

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
| `scripts/clock_report.tcl` | arrival spread (skew) and insertion delay of each clock over its registers and SRAM clock pins |
| `flow/check_flow.tcl` | unconstrained endpoints, unmatched constraints, macro legality, unconnected supplies |

Flat timing across a hierarchy does not apply: the block is one level and
is signed off flat. `scripts/feed_points.py` writes the IR-drop feed points
of doc/integration.rst into `signoff/megrim_dbf.sources.toml`; it is a
generator, not a check.

## Known weaknesses

* `scan_en` is held constant in both sign-off modes, so its own paths to
  the 14,365 scan-enable pins are timed in no mode; only the flow times
  them, and it sets their setup false on the global routes
  (flow/pre_global_route.tcl). A tester must let `scan_en` settle for
  several cycles before each capture and shift.
* The flow's tree-stage report (4_cts_final.rpt) is written before the
  clock-tree hook reads the constraints again, so its port slacks count
  from an ideal clock. scripts/stage_timing.tcl gives the figures of the
  run records.
* The free branch of `clk` spreads over 0.698 ns, against a target of
  0.30 ns, and its latest insertion is 4.059 ns against 4.00 ns
  (scripts/clock_report.tcl, run p12 after the tree; 0.597 ns in p11).
* In p11 the repair on the global routes left drive-1 gates on routes of
  about 200 fF: the worst setup path at sign-off (synthesis bank,
  -1.98 ns) ran through two of them. Run p12 repairs to a 1.0 ns slew
  target of the flow's own at every stage; its routed figures are in
  runs/p12_slew_target.rst, section 8.
* The repair on the extracted routes (`make eco`) routes its changes
  without router violations since extraction runs in a session of its
  own, but on p11's copy its timing came out at -4.35 ns against -1.11 ns
  before it, with the worst endpoints in the synthesis bank's operand
  registers, and it left 162 antenna nets; the cause is not yet found.
* The route stage leaves antenna nets (82 in p12, worst cumulative ratio
  588 on Metal2 against 200; 127 in p11): antennas are repaired on the
  global routes only.
* After the tree the flow's own setup repair, which leaves `scan_en` free,
  spends its passes on a scan-enable pin (-1.03 ns in p12); the setup of
  `scan_en`'s own paths is set false only from the global routes on.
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
* The bridge's synchronizer of the core's reset state restarts from "out
  of reset" with `presetn`. After `presetn` the bridge can therefore pass an
  access to a core that is still in reset, one `pclk` cycle before the
  synchronized state arrives and ends the access with `apb_pslverr`. If
  `rst_n` rises about one to three `pclk` cycles after `presetn`, the core
  leaves reset in time to execute such a write, which then takes effect
  although it ended with `apb_pslverr`, against doc/interface.rst, section
  4.1. Each reset alone is not affected, and no bench run overlaps the two.
* The APB bridge relies on `clk` running at least 1.5 times as fast as
  `pclk` after a `presetn` (doc/interface.rst, section 5).
* Band 0's trajectory memory is read every cycle from enable until slot 0.
* A fractional delay is exact only within one band; where bands overlap the
  error reaches about 0.15 input samples (doc/spec.rst, section 4.7).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/megrim_dbf.toml --only lock,design,bench`,
the mutants, the coverage (from RTL freeze on), the model self-check, the
four-state check, the flow through global placement (legalized without
repair, flow/ci_legalize.tcl) with the flow and floorplan checks, and
`signoff run --early` on that placement, three targets at a time, and
closes with `ci: 8 passed, 0 failed`. Its last timed run, `.ci/run` on a
clean clone of commit 7ff0c7c with an empty HOME and `NUM_CORES=6`,
passed in 18 minutes 21 seconds while flow runs shared the machine (51
minutes before the flow was cut to global placement). Other targets:

| Target | Action |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each redone when its inputs' content changes (`BASE=` names the work folder) |
| `make signoff` | every level from the checkout to GDS, the own checks, then the whole `signoff run`; outside CI (`RECORD=1` adds `--record`) |
| `make views` | hand-off views of the finished block under `build/views`: abstract LEF, Liberty for the slow, typical and fast corners (each written in a session of its own), netlist, SPEF and GDS |
| `make eco` | repair on the extracted routes and incremental routing (flow/eco_extract.tcl, then flow/eco.tcl); outside the chain of stages, see Known weaknesses |
| `make clock-report` | skew and insertion delay per clock on the tree |
| `make cases` | regenerates `tests/cases/` and `tests/cases_flight/` from the model |
| `make xprop` | four-state Icarus simulation of the control outputs after reset |
| `make coverage` | line and branch coverage of the bench |
| `make flight-src` | copy of the committed `rtl/`, `tb/` and `design.json` under `build/flight/src`, with the patches of `eco/` applied |
| `make flight-bench`, `flight-mutants`, `flight-coverage` | sign-off's bench, mutant and coverage checks of the flight revision (signoff/megrim_dbf_flight.toml) |
| `scripts/scan_shift_sim.sh ODB REPORT` | scan shift simulation of a placed or routed database |

`build/` holds every generated file and may be a link to a cache folder.
