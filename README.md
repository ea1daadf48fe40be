# Honiton-NoC

Honiton-NoC is the quality-of-service network for one LPDDR5X channel. It carries memory requests from twelve requesters on the west edge through three satellite steering units and three backbone routers, which hold twelve 64x64 SRAMs, to one memory controller on the east edge, and carries read data back. A register port on its own 100 MHz clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, `honiton_noc`, in ASAP7 at 850 MHz at the slow corner, routed on M1 to M7.

![Routed layout](doc/layout.png)

*Routed GDS of run 11: M2 to M7 wiring with the M5 to M7 supply straps, the twelve SRAMs as the dark boxes in the centre column, west on the left. Drawn by `scripts/layout_picture.py`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the hand-off in [doc/integration.rst](doc/integration.rst), and the run records in [runs/](runs/).

## Targets and results

The RTL is frozen as of commit `d83d036`. The layout figures come from run 11 ([runs/runs.rst](runs/runs.rst)), built stage by stage with make from the scripts of commit `f3118fe`, and the sign-off figures from the whole `signoff run` on that database with the bench and configuration of the same commit ([runs/signoff.rst](runs/signoff.rst), figures in [runs/signoff.csv](runs/signoff.csv), written by `signoff run --record`). The bench figures come from the same run.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Request throughput | at least 0.99 flit per cycle | 1.00 | bench `workload`, `stream9` |
| Response throughput | at least 0.99 flit per cycle | 1.00 | bench `workload` |
| Request latency, zero load | at most 7 cycles | 6 | bench `latency` |
| Response latency, zero load | at most 4 cycles | 2 | bench `latency` |
| Setup at 850 MHz, SS, 5% OCV, 35 ps uncertainty | slack at least 0 | met in both modes, worst +16.9 ps | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack at least 0 | **-3.7 ps**, 3 of 21,587 endpoints (SRAM write data), in both modes | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | **7 pins over the 320 ps slew limit at SS**, worst 341 ps | sign-off `electrical` |
| Size | about 48,000 cells | 55,182 cells at synthesis, 53,174 placed, 61,377 routed (without fill and taps) | [runs/synthesis.rst](runs/synthesis.rst) |
| Outline, frozen | 1.5:1, west and east long | die 127.98 x 191.97 um, core 123.66 x 185.49 um | [runs/floorplan.rst](runs/floorplan.rst) |
| Utilization | 46% at the start | 45.83% at floorplan, 51.18% routed | `make utilization` |
| SLVT share | at most 35% of cells | 0.62% | `make slvt-share` |
| Clock | arrival at port registers near the mean | `clk` mean 295 ps at SS, skew 77.5 ps; every port register within 58.8 ps of the mean; **clock slew up to 98 ps on 76 gated register pins** (bound 60 ps at TT) | `make clock-report`, sign-off `clocks` |
| Scan | full scan, 16 chains, per domain | 15 chains of 656 or 657 on `clk`, one of 556 on `cfg_clk`; shift passes on the routed netlist | `make scan-shift` |
| Static IR drop | at most 3% per rail | 1.92% worst, on `VDD` (estimate: typical SRAM view) | sign-off `ir` |
| Power | (none) | 92.0 mW on the `workload` run (estimate: typical SRAM view) | sign-off `power` |
| Routing, DRC, LVS | clean | router 0 markers; sign-off routing, LVS (metal traced to pins, no device extraction on ASAP7) and DRC (52 of 260 windows drawn, stock-block rules not judged) pass | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `make test` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `make test` |

## Status

Run 12 is routed and finished from the scripts of commit `5a0f90d`: each SRAM has a clock buffer of its own, and an ECO stage that swaps cells to SLVT on the routed database closed setup. On the flow's own extraction it meets setup by +9.2 ps at SS and hold by +2.1 ps at FF, with no pin over the slew limit ([runs/routing.rst](runs/routing.rst)). Its whole sign-off run confirmed setup, hold and slew, but it failed routing, DRC and LVS, because the ECO wrote its database after extraction, which drops the router's patches (12,249 M2 minimum-area markers). The ECO now makes its swaps on the routed database as written (`flow/eco_apply.tcl`). The same run's `electrical` check also fails on 156 ports that meet logic without a buffer, which this version of `signoff` checks and run 11's run did not report; the flow buffers no port yet. Until a sign-off run on the mended database lands, the table above and the paragraphs below describe run 11.

The block is **not signed off**. The whole sign-off run on run 11 ended SIGNOFF FAIL: most of its failures were pending rows with nothing left under them, which are now removed, and [signoff/pending](signoff/pending) lists the three misses (hold, slew, clock slew), each with its figure.

Closed: the specification, the review table, the Murphi models of the token protocol, the full RTL at `FLOWS` = 16 (frozen), the testbench with twelve runs and its reference model, mutants and coverage (both in CI), the constraints for both modes, and the flow from the sources to a routed database and GDS with its checks. In the whole sign-off run, setup in both modes at SS, routing, LVS, placement, macros, the supply grid, power, IR drop, DRC, equivalence, the RTL match, crossings, gate-level simulation, coverage and mutants pass. The revision B pin trial routed both pin maps without overflow ([runs/pin_trial.rst](runs/pin_trial.rst)).

Open:

* Hold misses by 3.7 ps at FF on three write-data pins of one SRAM (`g_backbone[1]`, link 0, low SRAM), driven from `bb_link_flit`. The flow's ECO stage (`flow/eco.tcl`, `make eco`) finds and repairs them with 8 delay cells, but its detailed route works through the whole routed database and reports 934,810 markers a third of the way through its first pass, with or without the other nets' guides, so it was stopped both times and the final database is made from the detailed router's (`FINAL_INPUT=5_route`, see [runs/routing.rst](runs/routing.rst)).
* Seven pins end up to 21 ps over the 320 ps slew limit at SS once the wires are extracted. The same ECO stage is where they would be repaired.
* `make signoff` has not yet been run as one command from a clean checkout. Run 11 was built with the same make targets one stage at a time in one build folder, while the scripts changed from commit `754efc5` to `f3118fe`. The floorplan stage with the frozen core width was checked to write the same database.
* Clock slew at the registers reaches 98 ps at TT on 76 of 10,406 clock pins, against the 60 ps bound of sign-off's `clocks` check. They are registers behind clock gates, whose gated nets get no buffers from the tree builder. The whole run could not judge this check because the shift mode's timing audit ran past its 60-minute limit; a second run of the timing checks with `patience = 6` did, and passed `sdc`, `constrained` and `exceptions` ([runs/signoff.rst](runs/signoff.rst)).
* Two mutants survive the bench in the satellite (line 451 in S2 and line 436 in S2), with three that are out of reach (satellite line 285, regs line 202, backbone line 343); see [runs/verification.rst](runs/verification.rst).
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
| `make eco` | The timing ECO on the routed database (open, see above) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make pin-trial` | The revision B pin trial on the placed database |
| `make model` | The Murphi models of the token protocol (about 90 s); `make model-faults` runs their fault variants |
| `make reset-xcheck`, `scan-shift`, `slvt-share`, `utilization`, `clock-report`, `check-floorplan` | The project's own checks, each seen to fail on a bad input ([runs/checks.rst](runs/checks.rst)) |

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.
