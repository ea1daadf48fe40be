# Honiton-NoC

Honiton-NoC is the quality-of-service network for one LPDDR5X channel. It carries memory requests from twelve requesters on the west edge through three satellite steering units and three backbone routers, which hold twelve 64x64 SRAMs, to one memory controller on the east edge, and carries read data back. A register port on its own 100 MHz clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, `honiton_noc`, in ASAP7 at 850 MHz at the slow corner, routed on M1 to M7.

![Unit map of revision A](doc/layout.png)

*Final database of run 23 (revision A): standard cells coloured by unit, the twelve SRAMs with a bar on their pin edge, and the west pins by group, west on the left. Drawn by `scripts/unit_picture.py`; the routed GDS of the same run is in [runs/](runs/routed_revision_a.png).*

The plan is in [Honiton-NoC plan](doc/plan.rst), the ports and registers in [Honiton-NoC interface](doc/interface.rst), the review of the plan in [Honiton-NoC design review](doc/design_review.rst), the hand-off in [Honiton-NoC integration notes](doc/integration.rst), and the run records in [runs/](runs/), starting with [Runs](runs/runs.rst).

## Targets and results

The RTL is frozen as of commit `d83d036`, with one later fix: the fabric status read of commit `852540c` compares the flow field in six bits, so that the `FLOW` registers read correctly at `FLOWS` = 32 (the same logic at 16). The constraints of commit `ec3696f` raise the SRAM's setup and hold requirements by 10%, as they derate its delays. The revision A column comes from run 23 ([Runs](runs/runs.rst)), which `make` built from synthesis to GDS in an empty build folder on the RTL, constraints and flow of commit `ec3696f`, followed by `make signoff-a`: the hand-off views, the whole `signoff run --record` ([Sign-off runs](runs/signoff.rst), figures in [runs/signoff.csv](runs/signoff.csv)) and the project's checks. The revision B column comes from run 23 too: `make revision-b` on run 23's revision A with the scripts of commit `c7e6f06`, then `make signoff-b`, whose `signoff run --record` failed `routing`, `lvs` and `electrical` and passed the other 26 checks, so its figures are not recorded in runs/signoff.csv ([Revision B ECO](runs/revision_b.rst)).

| Target | Specification | Revision A (run 23) | Revision B (run 23) | Where |
|---|---|---|---|---|
| Request throughput | at least 0.99 flit per cycle | 1.00 | same RTL | bench `workload`, `stream9` |
| Response throughput | at least 0.99 flit per cycle | 1.00 | same RTL | bench `workload` |
| Request latency, zero load | at most 7 cycles | 6 | same RTL | bench `latency` |
| Response latency, zero load | at most 4 cycles | 2 | same RTL | bench `latency` |
| East budgets outside the block | A: 470 ps; B: 645 ps out, 590 ps in | 470 ps | 645 ps out, 590 ps in, every east port | constraints |
| Setup at 850 MHz, SS, 5% OCV, 35 ps uncertainty | slack at least 0 | met in both modes, worst +6.4 ps | met in both modes at the revised budgets, worst +5.5 ps (`rsp0_ready` in); the flow had -0.7 ps on extracted wires before 16 SLVT swaps on the routed database | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met in both modes, worst +3.2 ps (SRAM write data), with the SRAM's hold requirement raised by 10% | met in both modes, worst +2.3 ps (SRAM write address), with the SRAM's hold requirement raised by 10% | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 306.7 ps at SS (limit 320) | **slew missed** on one pin: `output2745/A` 328.2 ps, a repeater driving 186.8 um of wire; capacitance met | sign-off `electrical` |
| Port buffers | a buffer or pad at each switching port | every port, 0 meet logic directly | every port | sign-off `electrical`; B: ECO |
| Size | about 48,000 cells | 55,182 cells at synthesis, 55,516 placed, 63,072 routed (without fill and taps) | 63,789 (717 added to run 23's 63,072) | [Synthesis runs](runs/synthesis.rst) |
| Changed cells | B: at most 4% added, resized or moved | (none) | 1,496 of 63,072 (2.37%): 717 added, 124 resized, 732 moved, none removed | `make frozen-compare` |
| Outline, frozen | 1.5:1, west and east long, die at most 24,570 um2 | die 127.98 x 191.97 um (24,568.3 um2), core 123.66 x 185.49 um | unchanged; supply wiring, the other 1,696 pins and the SRAMs as revision A's | [Floorplan derivation](runs/floorplan.rst) |
| Utilization | 46% at the start | 45.83% at floorplan, 51.65% routed | 52.03% routed | `make utilization` |
| SLVT share | at most 35% of cells | 0.69% (442 of 63,852 cells) | 0.86% (555 of 64,569 cells) | `make slvt-share` |
| Clock | arrival at port registers near the mean | `clk` mean 290.8 ps at SS, skew 50.8 ps; every port register within the bound of 58.8 ps; clock slew 25.5 ps at TT (bound 60 ps) | tree cells unchanged; `clk` mean 293.2 ps at SS, skew 52.2 ps; every port register within the bound of 58.8 ps; clock slew 25.5 ps | `make clock-report`, sign-off `clocks` |
| Scan | full scan, 16 chains, per domain | 15 chains of 656 or 657 on `clk`, one of 556 on `cfg_clk`; shift passes on the routed netlist | 16 chains unchanged; shift passes on the routed netlist | `make scan-shift` |
| Static IR drop | at most 3% per rail | 1.92% worst, on `VDD` (estimate: typical SRAM view) | 1.92% worst, on `VDD` (estimate) | sign-off `ir` |
| Power | (none) | 92.5 mW on the `workload` run (estimate: typical SRAM view) | 93.2 mW on the `workload` run (estimate) | sign-off `power` |
| Routing, DRC, LVS | clean | router 0 markers; sign-off routing, LVS (metal traced to pins, no device extraction on ASAP7) and DRC (52 of 260 windows drawn, stock-block rules not judged) pass | router 0 markers in every round; DRC (52 of 260 windows drawn) passes; **routing and LVS fail** on 6 shorts between routed and held wires that the scratch route's last round found and did not act on | sign-off |
| Equivalence | proved equal to the RTL | `equiv` proved; `rtl` 33,632 of 33,650 points proved, 18 on random runs | `equiv` proved; `rtl` 33,632 of 33,650 points proved against the fixed RTL, the same 18 on random runs | sign-off `equiv`, `rtl` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | same RTL | `make test` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | same RTL | `make test` |

## Status

Revision A is **signed off**: the whole `signoff run --record` on run 23 ended `SIGNOFF PASS honiton_noc: 28 passed` with an empty pending list, `equiv` and `rtl` against the fixed RTL among them, and the project's checks pass on the same database ([Sign-off runs](runs/signoff.rst)). `frozen`, `antenna`, `rebuilt`, `levels` and `faults` had nothing to judge. Its release run has not been made; run 15's release run passed on run 13, under the earlier constraints. Revision B is **not signed off**: on run 23's database, sign-off passed 26 checks, timing at the revised budgets with the SRAM allowance, IR drop, DRC, `frozen`, `equiv` and `rtl` against the fixed RTL among them, and the project's checks pass (the frozen compare, scan shift, reset, SLVT share, utilization, clock report), but `routing` and `lvs` fail on 6 shorts between routed and held wires and `electrical` on one pin's slew. Each miss stands in `signoff/pending` with its figure and cause ([Revision B ECO](runs/revision_b.rst)).

Closed: the specification, the review table, the Murphi models of the token protocol, the full RTL at `FLOWS` = 16 (frozen), the testbench with twelve runs and its reference model, mutants and coverage (both in CI), the constraints for both modes and both revisions, and the flow from the sources to a routed database, GDS and hand-off views with its checks. Run 13 puts a buffer at every port, which this version of `signoff` checks, and was the first run of `make signoff` as one command from a clean checkout ([Placement runs](runs/placement.rst), [Clock tree runs](runs/clock_tree.rst), [Routing runs](runs/routing.rst)).

Revision B, the change order, is a script on revision A's final database (`make revision-b`). It moves group 0's 656 pins to the north third with their port cells, puts a `BUFx4f` repeater on each long wire (an input's 20 um east of its port cell, out of the port band), repairs on global-route parasitics, and reroutes the changed nets together with every other net in the north third's port band or with wiring over a changed cell, 2.35% of the standard cells changed at that point (run 23). Its global route has no overflow and meets setup (+31.4 ps worst, +43.3 ps on group 0's ports, +34.2 ps on the east ports) and hold (+10.7 ps) at the revised budgets, with every east input at 590 ps and every east output at 645 ps. The detailed route runs in a scratch session that holds every other net as fixed regular wiring, so that their wires cannot change, in at most six rounds of at most 16 passes each, and the routed nets' wires are then copied back. A held net keeps its pins when each lies inside one gcell, since the router's connectivity check deletes the wire of a net without connected pins from its own view, and the held wires it still deletes are checked again with the router's rules after each round. A timing ECO of threshold-voltage swaps on extracted wires follows ([Revision B ECO](runs/revision_b.rst)). Its own sign-off configuration (`signoff/honiton_noc_rev_b.toml`) has the east limits and a `[frozen]` table against revision A's final database, and `scripts/frozen_compare.py` holds the supply wiring, every other pin and group 0's bit order.

Open:

* Revision B is not routed clean. Its scratch route ran six rounds on run 23's revision A (6 h 14 min); every round's router ended at 0 markers, and the check of routed against held wires with the router's rules over 40 um tiles found 247, 139, 92, 37, 84 and 12 markers between routed and held wires. The last round rips up nothing, so its 12 markers, all shorts beside the held wire of `revision_b_repeater_1_net` that the router's connectivity check had deleted and on `net6632`, reached the database, and sign-off's `routing` and `lvs` found them as 6 shorts. The tile check also keeps the false markers that a bare `drt::check_drc` reports at its tiles' edges, which sign-off leaves out, so the rounds chase markers that do not count, and a round costs about 50 minutes however few nets it routes, since the router's first two passes visit the whole die. Run 22's corner spacing on M2 (held `_29131_`, routed `net1451`) is gone. Runs 16 to 22 are the history of the scratch route ([Revision B ECO](runs/revision_b.rst)).
* Revision B misses the slew limit on one pin: `output2745/A`, group 0's port buffer for `rsp0_flit[32]`, at 328.2 ps at SS (limit 320 ps). The ECO places an output's repeater beside the output's driver, here at y = 55 um, and it drives 186.8 um of wire to the port cell at y = 180 um; global route estimated no miss, and the timing ECO's threshold-voltage swap cannot reach 320 ps. An output's repeater must stand mid-span, or a long wire take two, which reruns the ECO.
* Release 1.0 has not been made. Run 15 was started as the release run (`make -j2 signoff` in a clean clone in an empty build folder), but `signoff` refuses `--record` together with `--release`, since a release compares its figures with the committed record, so revision A's sign-off run stopped at once. Make ended after 158 minutes, once revision B's ECO beside it had finished, with revision A built to GDS, its hand-off views written and its project checks passed. `make signoff SIGNOFF_FLAGS=--release` then went on in the same folder at commit `b7bd419`, which changes only the Makefile's comment and this README, and redid no stage. Revision A's `--release` sign-off passed there after 3 hours 20 minutes on 3 cores. Its revision B route was stopped then, so revision B has neither a passing `--record` run nor its release run, and the wall time of one whole `make signoff` is still not known.
* Equivalence: on revision A, `rtl` proves 33,632 of 33,650 compare points. The other 18, bit 6 of each partition size in the fabric's copy of the configuration, rest on 64 random runs of 20,000 cycles. No accepted partition write reaches 64, so these flops read 0 from the first move after a fabric reset, but they have no reset, so the proof cannot take 0 as their start value. The 252 next-state proofs that read them assume that value. `equiv` is a full proof.
* The timing ECO of revision A only swaps threshold voltages. The 934,810 router markers of run 11's resizing ECO were traced to extraction, which rewrites every wire in the session's database, so an ECO that routes must write its database from a session that never extracted ([Routing runs](runs/routing.rst)).
* Hold at FF is thin: revision A's worst path, an SRAM write data input, has +3.2 ps at FF on extracted wires after a 12 ps margin at global route, and revision B's, an SRAM write address, +2.3 ps.
* Two mutants survive in control logic (regs line 202, backbone line 343), both out of reach, and the line 451 mutant survives for flow 15 of S1 and S2, where no check that the interface supports was found. The line 202 mutant needs a clock ratio below four to one, shown with a late-synchronizer mode of the bench (`make late-sync`), in which `drain` misses on the bench's own schedule ([Verification runs](runs/verification.rst)).

The block is one level, so flat timing across a hierarchy does not apply. The SRAM model `fakeregfile_64x64` has a typical timing view only, so every figure that rests on it (the SRAM paths, power and IR drop) is an estimate.

## Using it

The tools are those of the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is needed for `make test` and `make signoff`. rumur (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run signoff/honiton_noc.toml --only lock,design,bench,mutants,coverage` |
| `make ci` | Everything CI runs: the test command, the flow through global placement with its constraint, macro and supply checks, the early sign-off on the placed database, the floorplan check, and every bench run at `FLOWS` = 32 (about 24 minutes before the last, which adds about 11) |
| `make signoff` | Both revisions from the sources: revision A's flow to GDS, revision B's ECO, route, fill, extraction and stream, the hand-off views and pin list, each sign-off run with `--record` (`SIGNOFF_FLAGS=--release` for a release, which compares its figures with the committed record), and the project's checks on each final database; `make -j2 signoff` runs revision A's sign-off beside revision B's ECO |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | Revision A stage by stage, each saving a database in `build/flow/` and rerunning when its inputs change by content |
| `make eco` | Revision A's timing ECO on the routed database: SLVT swaps on extracted wires, no new routing |
| `make revision-b` | Revision B on revision A's final database: the ECO to an incremental global route, the changed nets routed with every other net held, their wires copied back, a timing ECO of threshold-voltage swaps on extracted wires, then fill, extraction, timing and GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each revision in `build/handoff/rev_a/` and `rev_b/`, and the pin list of both |
| `make pin-trial` | The revision B pin trial on the placed database |
| `make model` | The Murphi models of the token protocol (about 90 s); `make model-faults` runs their fault variants |
| `make reset-xcheck`, `scan-shift`, `slvt-share`, `utilization`, `clock-report`, `check-floorplan`, `frozen-compare`, `pin-list` | The project's own checks, each seen to fail on a bad input ([Flow checks on bad inputs](runs/checks.rst)) |
| `make late-sync` | Every bench run with each synchronizer resolving a cycle late at random, outside sign-off |
| `make flows32` | Every bench run and the `FLOW` register sweep with the block built at `FLOWS` = 32, outside sign-off |

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.
