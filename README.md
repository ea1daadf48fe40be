# Honiton-NoC

Honiton-NoC is the quality-of-service network for one LPDDR5X channel. It carries memory requests from twelve requesters on the west edge through three satellite steering units and three backbone routers, which hold twelve 64x64 SRAMs, to one memory controller on the east edge, and carries read data back. A register port on its own 100 MHz clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, `honiton_noc`, in ASAP7 at 850 MHz at the slow corner.

![Placed layout](doc/layout.png)

*Placed database of run 10, by unit: request ports orange, satellites green, backbones blue, root red, response distributor purple, register port dark grey, unnamed logic light grey, SRAMs dark blue. West is left. Drawn by `scripts/placement_picture.py`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/).

## Targets and results

Figures are from commit `d83d036` (the RTL of the satellite's re-claim rule) unless a row says otherwise. The bench figures come from `signoff run --only design,bench`, the placed figures from run 10 in [runs/runs.rst](runs/runs.rst), and the clock-tree and routing figures (runs B1 to B5) from the back end on the netlist of commit `59a3060`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Request throughput | at least 0.99 flit per cycle | 1.00 | bench `workload`, `stream9` |
| Response throughput | at least 0.99 flit per cycle | 1.00 | bench `workload` |
| Request latency, zero load | at most 7 cycles | 6 | bench `latency` |
| Response latency, zero load | at most 4 cycles | 2 | bench `latency` |
| Setup at 850 MHz, SS, 5% OCV, 35 ps uncertainty | slack at least 0 | -5.4 ps placed (ideal clocks); +1.4 ps after the clock tree; -2.5 ps after global route and repair; -29.6 ps routed (flow's own extraction) | runs 10, B3 to B5 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | +1.4 ps after the clock tree; +5.0 ps after global route and repair; -6.6 ps routed | runs B3 to B5 |
| Size | about 48,000 cells | 50,554 logic cells at synthesis, 53,174 placed, 58,976 after the clock tree | [runs/synthesis.rst](runs/synthesis.rst) |
| Outline | 1.5:1, west and east long | die 127.44 x 191.16 um, core 123.12 x 184.68 um | [runs/floorplan.rst](runs/floorplan.rst) |
| Starting utilization | 46% | 46.15% at floorplan, 47.3% placed | `make utilization` |
| SLVT share | at most 35% of cells | 0% | `make slvt-share` |
| Scan | full scan, 16 chains, per domain | 15 chains of 655 or 656 on `clk`, one of 556 on `cfg_clk`; shift passes on all | `make scan-shift` |
| Mutants | 26 of 30, 14 of 20 in control | pass | `make test` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `signoff run --only coverage` |
| Layers | signals M1 to M7 | global route on M2 to M7 with no overflow | run B4 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Routing, DRC, LVS, antennas | clean | router's check 0 markers on the netlist of `59a3060`; sign-off's DRC and LVS not run | run B5 |

## Status

The block is not signed off. No whole `signoff run` has been made yet, and [signoff/pending](signoff/pending) lists every check that has not passed.

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst)), the review table with both cases of the second review, the Murphi models of the token protocol (which found two faults in the plan, now fixed in the plan and the satellite), the full RTL at `FLOWS` = 16, the testbench with twelve runs and its reference model, mutants, the constraints for both modes, and the flow through placement with scan flops swapped in and the chains stitched. CI runs `make ci` (about 22 minutes on this machine), which holds the flow to the floorplan and scan targets and runs the early sign-off on the placed database.

Open:

* The clock tree, routing and GDS stages (`flow/cts.tcl`, `flow/route.tcl`, `flow/finish.tcl`, `flow/backend.mk`) work through the clock tree and global route on the netlist of commit `59a3060` (0 overflow, -2.5 ps setup, +5.0 ps hold after repair), and detailed routing of that netlist finished with no router marker and a streamed GDS, at -29.6 ps setup (SS) and -6.6 ps hold (FF) by the flow's own extraction. A first scripted ECO stage on that routed database (`flow/eco.tcl`) has not completed: its detailed route diverged and was stopped. A picture of the routed GDS is [runs/routed_b5.png](runs/routed_b5.png). They start from their own copy of the placed database in `build/flow-back/` and are not yet chained to `make place`.
* Gate-level simulation, equivalence, crossings on the final netlist, power, IR drop, DRC and LVS have not run. Coverage passes but is not yet in CI, which adds it at the netlist freeze.
* `make clock-report` fails on 12 scan-port registers behind clock gates, where chains start or end on gated registers; they lie within the skew bound (worst -25.6 ps at SS) but the stitching must avoid them.
* The RTL is not frozen, so the outline still follows the netlist.
* Six to eight mutants survive the bench, within the bars; they are listed in [runs/verification.rst](runs/verification.rst) and need better tests.
* Revision B, the change order, has not started.

The block is one level, so flat timing across a hierarchy does not apply.

## Using it

The tools are those of the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`, and the `signoff` command, which is the project's sign-off. rumur (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `signoff run signoff/honiton_noc.toml --only lock,design,bench,mutants` |
| `make ci` | Everything CI runs: the test command, the flow through global placement with its constraint, macro and supply checks, the early sign-off on the placed database, and the floorplan check |
| `make model` | The Murphi models of the token protocol (about 90 s, outside CI); `make model-faults` runs their fault variants |
| `make synth`, `make floorplan`, `make place` | The flow stage by stage, each saving a database in `build/flow/` and rerunning when its inputs change by content |
| `make reset-xcheck`, `make scan-shift`, `make slvt-share`, `make utilization`, `make check-floorplan` | The project's own checks |

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.
