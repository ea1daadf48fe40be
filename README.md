# Honiton-NoC

Honiton-NoC is the quality-of-service network for one LPDDR5X channel. It carries memory requests from twelve requesters on the west edge through three satellite steering units and three backbone routers, which hold twelve 64x64 SRAMs, to one memory controller on the east edge, and carries read data back. A register port on its own 100 MHz clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, `honiton_noc`, in ASAP7 at 850 MHz at the slow corner, routed on M1 to M7.

![Routed layout](doc/layout.png)

*Routed GDS of run 12: M2 to M7 wiring with the M5 to M7 supply straps, the twelve SRAMs as the dark boxes in the centre column, west on the left. Drawn by `scripts/layout_picture.py`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the hand-off in [doc/integration.rst](doc/integration.rst), and the run records in [runs/](runs/).

## Targets and results

The RTL is frozen as of commit `d83d036`. The layout figures come from run 12 ([runs/runs.rst](runs/runs.rst)), built stage by stage with make from the scripts of commit `a3ad7c4`. The sign-off figures come from the whole `signoff run` on run 12 ([runs/signoff.rst](runs/signoff.rst), figures in [runs/signoff.csv](runs/signoff.csv), written by `signoff run --record`), and the routing, DRC and LVS results from `signoff run --only routing,drc,lvs` on the mended final database of the same run. The bench figures come from the whole run.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Request throughput | at least 0.99 flit per cycle | 1.00 | bench `workload`, `stream9` |
| Response throughput | at least 0.99 flit per cycle | 1.00 | bench `workload` |
| Request latency, zero load | at most 7 cycles | 6 | bench `latency` |
| Response latency, zero load | at most 4 cycles | 2 | bench `latency` |
| Setup at 850 MHz, SS, 5% OCV, 35 ps uncertainty | slack at least 0 | met in both modes, worst +9.2 ps | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met in both modes, worst +2.1 ps (SRAM write data) | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 317 ps at SS (limit 320) | sign-off `electrical` |
| Port buffers | a buffer or pad at each switching port | **156 of 2,352 ports meet logic directly** | sign-off `electrical` |
| Size | about 48,000 cells | 55,182 cells at synthesis, 53,174 placed, 61,613 routed (without fill and taps) | [runs/synthesis.rst](runs/synthesis.rst) |
| Outline, frozen | 1.5:1, west and east long | die 127.98 x 191.97 um, core 123.66 x 185.49 um | [runs/floorplan.rst](runs/floorplan.rst) |
| Utilization | 46% at the start | 45.83% at floorplan, 51.29% routed | `make utilization` |
| SLVT share | at most 35% of cells | 0.64% | `make slvt-share` |
| Clock | arrival at port registers near the mean | `clk` mean 296 ps at SS, skew 49.9 ps; port registers within 22.1 ps of the mean (bound 58.8 ps); clock slew 25.4 ps at TT (bound 60 ps) | `make clock-report`, sign-off `clocks` |
| Scan | full scan, 16 chains, per domain | 15 chains of 656 or 657 on `clk`, one of 556 on `cfg_clk`; shift passes on the routed netlist | `make scan-shift` |
| Static IR drop | at most 3% per rail | 1.92% worst, on `VDD` (estimate: typical SRAM view) | sign-off `ir` |
| Power | (none) | 92.1 mW on the `workload` run (estimate: typical SRAM view) | sign-off `power` |
| Routing, DRC, LVS | clean | router 0 markers; sign-off routing, LVS (metal traced to pins, no device extraction on ASAP7) and DRC (52 of 260 windows drawn, stock-block rules not judged) pass on the mended database | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | `make test` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `make test` |

## Status

The block is **not signed off**. On run 12 every sign-off check passes except `electrical`, whose port-buffer item is the one row in [signoff/pending](signoff/pending). The verdict rests on two runs: the whole run on run 12 ended SIGNOFF FAIL because its routing, DRC and LVS saw a database that had lost the router's patches, and because the three pending rows of run 11 had nothing left under them; `routing`, `drc` and `lvs` then passed on the mended database ([runs/signoff.rst](runs/signoff.rst)). A whole run on the mended database has not been made.

Closed: the specification, the review table, the Murphi models of the token protocol, the full RTL at `FLOWS` = 16 (frozen), the testbench with twelve runs and its reference model, mutants and coverage (both in CI), the constraints for both modes, and the flow from the sources to a routed database and GDS with its checks. Run 12 closed run 11's three misses: each SRAM now has a clock buffer of its own, which took the clock slew from 98 to 25 ps and the hold on the SRAM write data from -3.7 to +2.1 ps, and the ECO stage swaps LVT cells for their SLVT twins on the routed database, which closed setup without routing again ([runs/clock_tree.rst](runs/clock_tree.rst), [runs/routing.rst](runs/routing.rst)). The revision B pin trial routed both pin maps without overflow ([runs/pin_trial.rst](runs/pin_trial.rst)).

Open:

* 156 ports meet logic with no buffer, which this version of `signoff` checks. The flow must buffer the ports after placement, and `scan_en` and `test_mode` need `insert_buffer`, since `buffer_ports` skips inputs under case analysis. That means placement, the tree and routing again.
* The ECO stage can only swap threshold voltages. A repair that resizes or adds a cell needs routing again, and the detailed router's first pass on the edited routed database reached 934,810 markers where the unchanged database had 142 ([runs/routing.rst](runs/routing.rst)).
* `make signoff` has not yet been run as one command from a clean checkout. Run 12 was built with the same make targets one stage at a time in one build folder, and its ECO and final stages were made again after commit `5a0f90d`.
* Two mutants survive in control logic (regs line 202, backbone line 343), both out of reach, and the line 451 mutant survives for flow 15 of each satellite ([runs/verification.rst](runs/verification.rst)).
* Revision B, the change order, has not started beyond the pin trial.

The block is one level, so flat timing across a hierarchy does not apply. The SRAM model `fakeregfile_64x64` has a typical timing view only, so every figure that rests on it (the SRAM paths, power and IR drop) is an estimate.

## Using it

The tools are those of the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is needed for `make test` and `make signoff`. rumur (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run signoff/honiton_noc.toml --only lock,design,bench,mutants,coverage` |
| `make ci` | Everything CI runs: the test command, the flow through global placement with its constraint, macro and supply checks, the early sign-off on the placed database, and the floorplan check (about 24 minutes) |
| `make signoff` | Every result from the sources: the flow to GDS, the hand-off views, the whole sign-off run with `--record`, and the project's checks on the final database (about 4 hours on 8 threads) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | The flow stage by stage, each saving a database in `build/flow/` and rerunning when its inputs change by content |
| `make eco` | The timing ECO on the routed database: SLVT swaps on extracted wires, no new routing |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make pin-trial` | The revision B pin trial on the placed database |
| `make model` | The Murphi models of the token protocol (about 90 s); `make model-faults` runs their fault variants |
| `make reset-xcheck`, `scan-shift`, `slvt-share`, `utilization`, `clock-report`, `check-floorplan` | The project's own checks, each seen to fail on a bad input ([runs/checks.rst](runs/checks.rst)) |

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.
