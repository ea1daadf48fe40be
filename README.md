# Honiton-NoC

Honiton-NoC is the quality-of-service network for one LPDDR5X channel. It carries memory requests from twelve requesters on the west edge through three satellite steering units and three backbone routers, which hold twelve 64x64 SRAMs, to one memory controller on the east edge, and carries read data back. A register port on its own 100 MHz clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, `honiton_noc`, in ASAP7 at 850 MHz at the slow corner, routed on M1 to M7.

![Unit map of revision A](doc/layout.png)

*Final database of run 23 (revision A): standard cells coloured by unit, the twelve SRAMs with a bar on their pin edge, and the west pins by group, west on the left. Drawn by `scripts/unit_picture.py`; the routed GDS of the same run is in [runs/](runs/routed_revision_a.png).*

The plan is in [Honiton-NoC plan](doc/plan.rst), the ports and registers in [Honiton-NoC interface](doc/interface.rst), the review of the plan in [Honiton-NoC design review](doc/design_review.rst), the hand-off in [Honiton-NoC integration notes](doc/integration.rst), and the run records in [runs/](runs/), starting with [Runs](runs/runs.rst).

## Targets and results

The RTL is frozen as of commit `d83d036`, with one later fix: the fabric status read of commit `852540c` compares the flow field in six bits, so that the `FLOW` registers read correctly at `FLOWS` = 32 (the same logic at 16). The constraints of commit `ec3696f` raise the SRAM's setup and hold requirements by 10%, as they derate its delays. The revision A column comes from run 23 ([Runs](runs/runs.rst)), which `make` built from synthesis to GDS in an empty build folder on the RTL, constraints and flow of commit `ec3696f`, followed by `make signoff-a`: the hand-off views, the whole `signoff run --record` ([Sign-off runs](runs/signoff.rst), figures in [runs/signoff.csv](runs/signoff.csv)) and the project's checks. The revision B column comes from run 24: `make revision-b` on run 23's revision A with the scripts of commit `c6a1557`, then `make signoff-b`, whose `signoff run --record` passed with the figures in runs/signoff.csv, and the project's checks on the same database ([Revision B ECO](runs/revision_b.rst)).

| Target | Specification | Revision A (run 23) | Revision B (run 24) | Where |
|---|---|---|---|---|
| Request throughput | at least 0.99 flit per cycle | 1.00 | same RTL | bench `workload`, `stream9` |
| Response throughput | at least 0.99 flit per cycle | 1.00 | same RTL | bench `workload` |
| Request latency, zero load | at most 7 cycles | 6 | same RTL | bench `latency` |
| Response latency, zero load | at most 4 cycles | 2 | same RTL | bench `latency` |
| East budgets outside the block | A: 470 ps; B: 645 ps out, 590 ps in | 470 ps | 645 ps out, 590 ps in, every east port | constraints |
| Setup at 850 MHz, SS, 5% OCV, 35 ps uncertainty | slack at least 0 | met in both modes, worst +6.4 ps | met in both modes at the revised budgets, worst +14.4 ps (satellite 1's token entries to its sent count); the flow had -13.2 ps on extracted wires before 36 SLVT swaps on the routed database | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met in both modes, worst +3.2 ps (SRAM write data), with the SRAM's hold requirement raised by 10% | met in both modes, worst +0.7 ps (a scan path between two backbone link registers), with the SRAM's hold requirement raised by 10% | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 306.7 ps at SS (limit 320) | met, worst slew 306.0 ps at SS (limit 320); a second repeater halfway along each of group 0's 656 long wires | sign-off `electrical` |
| Port buffers | a buffer or pad at each switching port | every port, 0 meet logic directly | every port | sign-off `electrical`; B: ECO |
| Size | about 48,000 cells | 55,182 cells at synthesis, 55,516 placed, 63,072 routed (without fill and taps) | 64,396 (1,324 added to run 23's 63,072) | [Synthesis runs](runs/synthesis.rst) |
| Changed cells | B: at most 4% added, resized or moved | (none) | 2,094 of 63,072 (3.32%): 1,324 added, 115 resized, 709 moved, none removed | `make frozen-compare` |
| Outline, frozen | 1.5:1, west and east long, die at most 24,570 um2 | die 127.98 x 191.97 um (24,568.3 um2), core 123.66 x 185.49 um | unchanged; supply wiring, the other 1,696 pins and the SRAMs as revision A's | [Floorplan derivation](runs/floorplan.rst) |
| Utilization | 46% at the start | 45.83% at floorplan, 51.65% routed | 52.33% routed | `make utilization` |
| SLVT share | at most 35% of cells | 0.69% (442 of 63,852 cells) | 0.82% (534 of 65,176 cells) | `make slvt-share` |
| Clock | arrival at port registers near the mean | `clk` mean 290.8 ps at SS, skew 50.8 ps; every port register within the bound of 58.8 ps; clock slew 25.5 ps at TT (bound 60 ps) | tree cells unchanged, clock nets rerouted; `clk` mean 294.3 ps at SS, skew 52.4 ps; every port register within the bound of 58.8 ps; clock slew 24.9 ps at TT | `make clock-report`, sign-off `clocks` |
| Scan | full scan, 16 chains, per domain | 15 chains of 656 or 657 on `clk`, one of 556 on `cfg_clk`; shift passes on the routed netlist | 16 chains unchanged; shift passes on the routed netlist | `make scan-shift` |
| Static IR drop | at most 3% per rail | 1.92% worst, on `VDD` (estimate: typical SRAM view) | 1.92% worst, on `VDD` (estimate) | sign-off `ir` |
| Power | (none) | 92.5 mW on the `workload` run (estimate: typical SRAM view) | 93.3 mW on the `workload` run (estimate) | sign-off `power` |
| Routing, DRC, LVS | clean | router 0 markers; sign-off routing, LVS (metal traced to pins, no device extraction on ASAP7) and DRC (52 of 260 windows drawn, stock-block rules not judged) pass | whole block rerouted, router 0 markers; sign-off routing, LVS (metal traced to pins) and DRC (52 of 260 windows drawn) pass | sign-off |
| Equivalence | proved equal to the RTL | `equiv` proved; `rtl` 33,632 of 33,650 points proved, 18 on random runs | `equiv` proved; `rtl` 33,632 of 33,650 points proved against the fixed RTL, the same 18 on random runs | sign-off `equiv`, `rtl` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | same RTL; its sign-off run found 29 of 30, 18 of 20, with mutant 22 counted as surviving | `make test`, sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | same RTL | `make test` |

## Status

Revision A is **signed off**: the whole `signoff run --record` on run 23 ended `SIGNOFF PASS honiton_noc: 28 passed` with an empty pending list, `equiv` and `rtl` against the fixed RTL among them, and the project's checks pass on the same database ([Sign-off runs](runs/signoff.rst)). `frozen`, `antenna`, `rebuilt`, `levels` and `faults` had nothing to judge. Revision B is **signed off** too: the whole `signoff run --record` on run 24 ended `SIGNOFF PASS honiton_noc_rev_b: 29 passed` with an empty pending list, timing at the revised budgets with the SRAM allowance, `routing`, `lvs`, `electrical`, `frozen`, `equiv` and `rtl` against the fixed RTL among them, and the project's checks pass on the same database: the frozen compare, scan shift, reset, SLVT share, utilization and clock report ([Sign-off runs](runs/signoff.rst), [Revision B ECO](runs/revision_b.rst)). `antenna`, `rebuilt`, `levels` and `faults` had nothing to judge.

Closed: the specification, the review table, the Murphi models of the token protocol, the full RTL at `FLOWS` = 16 (frozen), the testbench with twelve runs and its reference model, mutants and coverage (both in CI), the constraints for both modes and both revisions, and the flow from the sources to a routed database, GDS and hand-off views with its checks. Run 13 puts a buffer at every port, which this version of `signoff` checks, and was the first run of `make signoff` as one command from a clean checkout ([Placement runs](runs/placement.rst), [Clock tree runs](runs/clock_tree.rst), [Routing runs](runs/routing.rst)).

Revision B, the change order, is a script on revision A's final database (`make revision-b`). It moves group 0's 656 pins to the north third with their port cells, puts a `BUFx4f` repeater on each long wire (an input's 20 um east of its port cell, out of the port band, an output's beside its driver) and a second one halfway along every span of more than 100 um, repairs on global-route parasitics, and reroutes in an incremental global route the changed nets together with every other net in the north third's port band or with wiring over a changed cell. On run 24, 3.26% of the standard cells changed at that point, and the global route had no overflow and met setup (+31.4 ps worst, +58.0 ps on group 0's ports, +34.2 ps on the east ports) and hold (+10.7 ps) at the revised budgets, with every east input at 590 ps and every east output at 645 ps. The detailed route then routes the whole block from the ECO's guides, with only the placement, the clock tree cells and the supply wiring kept from revision A, and stops with an error if the router leaves any marker, so no database with a marker goes on to the next stage. A timing ECO of threshold-voltage swaps on extracted wires follows ([Revision B ECO](runs/revision_b.rst)). The scratch route of runs 13 to 23, which held revision A's other wires and routed the changed nets alone, is retired; its scripts (`eco/revision_b_held.py`, `revision_b_splice.py`, `revision_b_overlaps.py`, `revision_b_deleted_probe.py`) stay in `eco/`, outside the build and CI, and run with the flow of commit `c517585`. Its own sign-off configuration (`signoff/honiton_noc_rev_b.toml`) has the east limits and a `[frozen]` table against revision A's final database, and `scripts/frozen_compare.py` holds the supply wiring, every other pin and group 0's bit order.

Open:

* Release 1.0 has not been made: neither revision has a `--release` sign-off run at the present commits, and the wall time of one whole `make signoff` in an empty build folder is not known. `signoff` refuses `--record` together with `--release`, since a release compares its figures with the committed record, so the release run comes after the record is committed ([Sign-off runs](runs/signoff.rst)).
* Equivalence: on revision A, `rtl` proves 33,632 of 33,650 compare points. The other 18, bit 6 of each partition size in the fabric's copy of the configuration, rest on 64 random runs of 20,000 cycles. No accepted partition write reaches 64, so these flops read 0 from the first move after a fabric reset, but they have no reset, so the proof cannot take 0 as their start value. The 252 next-state proofs that read them assume that value. `equiv` is a full proof.
* The timing ECO of revision A only swaps threshold voltages. The 934,810 router markers of run 11's resizing ECO were traced to extraction, which rewrites every wire in the session's database, so an ECO that routes must write its database from a session that never extracted ([Routing runs](runs/routing.rst)).
* Hold at FF is thin: revision A's worst path, an SRAM write data input, has +3.2 ps at FF on extracted wires after a 12 ps margin at global route, and revision B's, a scan path between two backbone link registers (`bb_link_flit[754]` to `bb_link_flit[742]`), +0.7 ps.
* Revision B's sign-off run on run 24 counted mutant 22 (`rtl/noc_satellite.sv` line 285, bit 6 of a partition size inverted in satellite 1's credit check) as surviving, with both of its proof logs empty: 29 of 30 caught, against revision A's run 23, where the same check proved that mutant equivalent. Since that proof holds from reset, no bench run can tell it apart. Why the proof gave no answer in that run was not found, and no test was added for it ([Sign-off runs](runs/signoff.rst)).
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
| `make revision-b` | Revision B on revision A's final database: the ECO to an incremental global route, the detailed route of the whole block from its guides, which fails on any router marker, a timing ECO of threshold-voltage swaps on extracted wires, then fill, extraction, timing and GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each revision in `build/handoff/rev_a/` and `rev_b/`, and the pin list of both |
| `make pin-trial` | The revision B pin trial on the placed database |
| `make model` | The Murphi models of the token protocol (about 90 s); `make model-faults` runs their fault variants |
| `make reset-xcheck`, `scan-shift`, `slvt-share`, `utilization`, `clock-report`, `check-floorplan`, `frozen-compare`, `pin-list` | The project's own checks, each seen to fail on a bad input ([Flow checks on bad inputs](runs/checks.rst)) |
| `make late-sync` | Every bench run with each synchronizer resolving a cycle late at random, outside sign-off |
| `make flows32` | Every bench run and the `FLOW` register sweep with the block built at `FLOWS` = 32, outside sign-off |

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.
