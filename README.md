# Honiton-NoC

Honiton-NoC is the quality-of-service network for one LPDDR5X channel. It carries memory requests from twelve requesters on the west edge through three satellite steering units and three backbone routers, which hold twelve 64x64 SRAMs, to one memory controller on the east edge, and carries read data back. A register port on its own 100 MHz clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, `honiton_noc`, in ASAP7 at 850 MHz at the slow corner, routed on M1 to M7.

![Unit map of revision A](doc/layout.png)

*Final database of run 13 (revision A): standard cells coloured by unit, the twelve SRAMs with a bar on their pin edge, and the west pins by group, west on the left. Drawn by `scripts/unit_picture.py`; the routed GDS of the same run is in [runs/](runs/routed_revision_a.png).*

The plan is in [Honiton-NoC plan](doc/plan.rst), the ports and registers in [Honiton-NoC interface](doc/interface.rst), the review of the plan in [Honiton-NoC design review](doc/design_review.rst), the hand-off in [Honiton-NoC integration notes](doc/integration.rst), and the run records in [runs/](runs/), starting with [Runs](runs/runs.rst).

## Targets and results

The RTL is frozen as of commit `d83d036`. Every figure below comes from run 13 ([Runs](runs/runs.rst)), which `make signoff` built from a clean checkout of commit `33d73c9` in an empty build folder: the flow from synthesis to GDS, the hand-off views, the whole `signoff run --record` ([Sign-off runs](runs/signoff.rst), figures in [runs/signoff.csv](runs/signoff.csv)) and the project's checks. The mutant figures come from `signoff run --only lock,design,bench,mutants,coverage` on the bench of commit `01a071a`, which added one case to `reclaim`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Request throughput | at least 0.99 flit per cycle | 1.00 | bench `workload`, `stream9` |
| Response throughput | at least 0.99 flit per cycle | 1.00 | bench `workload` |
| Request latency, zero load | at most 7 cycles | 6 | bench `latency` |
| Response latency, zero load | at most 4 cycles | 2 | bench `latency` |
| Setup at 850 MHz, SS, 5% OCV, 35 ps uncertainty | slack at least 0 | met in both modes, worst +10.5 ps | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met in both modes, worst +1.6 ps (SRAM read address) | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 318.7 ps at SS (limit 320) | sign-off `electrical` |
| Port buffers | a buffer or pad at each switching port | every port, 0 meet logic directly | sign-off `electrical` |
| Size | about 48,000 cells | 55,182 cells at synthesis, 55,516 placed, 62,930 routed (without fill and taps) | [Synthesis runs](runs/synthesis.rst) |
| Outline, frozen | 1.5:1, west and east long | die 127.98 x 191.97 um, core 123.66 x 185.49 um | [Floorplan derivation](runs/floorplan.rst) |
| Utilization | 46% at the start | 45.83% at floorplan, 51.58% routed | `make utilization` |
| SLVT share | at most 35% of cells | 0.67% (426 of 63,710 cells) | `make slvt-share` |
| Clock | arrival at port registers near the mean | `clk` mean 291 ps at SS, skew 48.7 ps; port registers within 24.0 ps of the mean (bound 58.8 ps); clock slew 25.4 ps at TT (bound 60 ps) | `make clock-report`, sign-off `clocks` |
| Scan | full scan, 16 chains, per domain | 15 chains of 656 or 657 on `clk`, one of 556 on `cfg_clk`; shift passes on the routed netlist | `make scan-shift` |
| Static IR drop | at most 3% per rail | 1.92% worst, on `VDD` (estimate: typical SRAM view) | sign-off `ir` |
| Power | (none) | 92.5 mW on the `workload` run (estimate: typical SRAM view) | sign-off `power` |
| Routing, DRC, LVS | clean | router 0 markers; sign-off routing, LVS (metal traced to pins, no device extraction on ASAP7) and DRC (52 of 260 windows drawn, stock-block rules not judged) pass | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | `make test` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `make test` |

## Status

The block is **signed off** for revision A: the whole `signoff run` on run 13 ended `SIGNOFF PASS honiton_noc: 27 passed` with an empty pending list, and the project's checks pass on the same database ([Sign-off runs](runs/signoff.rst)). `lock`, `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` had nothing to judge. Revision B is not signed off.

Closed: the specification, the review table, the Murphi models of the token protocol, the full RTL at `FLOWS` = 16 (frozen), the testbench with twelve runs and its reference model, mutants and coverage (both in CI), the constraints for both modes, and the flow from the sources to a routed database, GDS and hand-off views with its checks. Run 13 puts a buffer at every port, which this version of `signoff` checks, and was the first run of `make signoff` as one command from a clean checkout ([Placement runs](runs/placement.rst), [Clock tree runs](runs/clock_tree.rst), [Routing runs](runs/routing.rst)). The revision B pin trial routed both pin maps without overflow ([Revision B pin trial](runs/pin_trial.rst)).

Open:

* Revision B, the change order, is a script on revision A's final database (`make revision-b`) that stops after an incremental global route. On run 13's final database it moves group 0's 656 pins north with their port cells and a repeater each, changes 2.52% of the standard cells, and meets setup (+27.4 ps) and hold (+11.3 ps) at the revised budgets on global-route parasitics without overflow ([Revision B ECO to global route](runs/revision_b.rst)). A first detailed route of its database (`eco/revision_b_route.tcl`) kept the routed nets' wires but took as long a pass as a full route, and was stopped after two passes with 2,007 markers; 84 M1 spacing markers that it cannot move remain to be located. Extraction, sign-off with its own configuration and `[frozen]` table, and equivalence of revision B have not been run.
* The timing ECO of revision A only swaps threshold voltages. The 934,810 router markers of run 11's resizing ECO were traced to extraction, which rewrites every wire in the session's database, so an ECO that routes must write its database from a session that never extracted ([Routing runs](runs/routing.rst)).
* Hold at FF is thin: the worst path, an SRAM read address, has +1.6 ps at FF on extracted wires after a 12 ps margin at global route.
* Two mutants survive in control logic (regs line 202, backbone line 343), both out of reach, and the line 451 mutant survives for flow 15 of S1 and S2, where no check that the interface supports was found ([Verification runs](runs/verification.rst)).
* `signoff`'s `lock` check had nothing to compare in the clean checkout, which sits outside the project's folder. It passes in CI and in the bench run above.

The block is one level, so flat timing across a hierarchy does not apply. The SRAM model `fakeregfile_64x64` has a typical timing view only, so every figure that rests on it (the SRAM paths, power and IR drop) is an estimate.

## Using it

The tools are those of the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is needed for `make test` and `make signoff`. rumur (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run signoff/honiton_noc.toml --only lock,design,bench,mutants,coverage` |
| `make ci` | Everything CI runs: the test command, the flow through global placement with its constraint, macro and supply checks, the early sign-off on the placed database, and the floorplan check (about 24 minutes) |
| `make signoff` | Every result from the sources: the flow to GDS, the hand-off views, the whole sign-off run with `--record`, and the project's checks on the final database (4 h 20 min on 8 threads for run 13) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | The flow stage by stage, each saving a database in `build/flow/` and rerunning when its inputs change by content |
| `make eco` | The timing ECO on the routed database: SLVT swaps on extracted wires, no new routing |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make pin-trial` | The revision B pin trial on the placed database |
| `make revision-b` | The revision B ECO on the final database, up to an incremental global route, with timing in both modes on its global routes |
| `make model` | The Murphi models of the token protocol (about 90 s); `make model-faults` runs their fault variants |
| `make reset-xcheck`, `scan-shift`, `slvt-share`, `utilization`, `clock-report`, `check-floorplan` | The project's own checks, each seen to fail on a bad input ([Flow checks on bad inputs](runs/checks.rst)) |

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.
