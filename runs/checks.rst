Flow checks on bad inputs
=========================

``make ci-flow`` runs ``flow/ci_checks.tcl`` on the globally placed database in each mode, and
``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the flow settings, the floorplan
and the placed database. Each check was seen to fail once on an edited copy of its input. The
copies lived outside the repository, and each was given to the script through its environment
variable (``CHECK_SDC``, ``CHECK_ODB``, ``CHECK_CONFIG``, ``CHECK_FLOORPLAN``, ``CHECK_PLACED``).
Every run below exited with status 1.

ci_checks.tcl
-------------

=============================================  =====================================================================
Edited input                                   Output
=============================================  =====================================================================
``func.sdc`` with ``mc_req_credits`` for       ``ci: FAIL ...: get_ports mc_req_credits matches nothing``
``mc_req_credit``                              ``ci: FAIL func: 1 unconstrained endpoints``
``func.sdc`` without ``cfg_ack`` in the        ``ci: FAIL func: 1 unconstrained endpoints``
register port's outputs
database with one SRAM moved 1 um off its      ``ci: FAIL macro ...u_sram_low.u_macro overlaps ...u_sram_high.u_macro``
neighbour's corner
database with one flop's VDD pin cut           ``ci: FAIL bb_count_free\[0\]$_DFF_P_/VDD is not on VDD``
database with one SRAM 24 nm lower and no      ``ci: FAIL macro ...u_sram_high.u_macro is PLACED, not fixed``
longer fixed, and another moved to x = 0       ``ci: FAIL macro ...u_sram_high.u_macro has 206 pins off the M4 tracks``
                                               ``ci: FAIL macro ...u_sram_low.u_macro lies outside the core``
a database file that does not exist            ``Error: ci_checks.tcl, 19 ORD-0007``
=============================================  =====================================================================

The first version of the query check wrapped each query as a whole, and missed the misspelt
port because the other ports in the same list matched. It now checks every pattern alone. The
first version of the supply check also ran ``check_power_grid`` with the cells, which fails on
any globally placed database because the cells are not on their rows yet. It now runs with
``-floorplanning`` and leaves the cells to the pin check.

check_floorplan.tcl
-------------------

=============================================  =====================================================================
Edited input                                   Output
=============================================  =====================================================================
``config.tcl`` with utilization 0.50 and top   ``fail: starting utilization setting 0.50 is 0.46``
layer M8                                       ``fail: top signal layer setting M8 is M7``
floorplan with the core 10 um shorter at the   ``fail: core margins 2160, 2160, 3240, 13240 (dbu) are equal ...``
top                                            ``fail: starting utilization 48.53% ... is 46% within 0.5``
placed database with one SRAM turned from MY   ``fail: SRAM orientations R0 7 MY 5: half MY, half R0``
to R0, one pin moved to the east edge and      ``fail: 1306 standard cells in the SRAM keep-outs``
one flop's SI cut                              ``fail: west pins by group in thirds, ... (2 misplaced)``
                                               ``fail: chain 9 runs from scan_in[9] to scan_out[9] through 125 flops``
                                               ``fail: chains on clk balanced (647 ... 125 ... 648)``
``config.tcl`` with aspect 1.4, south margin   ``fail: aspect setting 1.4 is 1.5``
3.0, halo 0.5, west pins on M4 and M5 and      ``fail: margins 2.16 and 3.0 are in the outline's proportion``
clock routing from M8                          ``fail: signal layers M2 to M7 lie within M1 to M7``
                                               ``fail: SRAM keep-out setting 0.5 um is at least 1 um``
                                               ``fail: west pin layers M4 M5 are horizontal layers below M7``
placed database with ``clk`` 5 um off centre,  ``fail: clk at the south edge centre``
``mc_req_valid`` 60 um up, ``cfg_req`` east    ``fail: memory controller pins on the east edge at mid-height (1 misplaced)``
of ``clk``, ``req0_valid`` on M8, a VDD pin    ``fail: register port west and test pins east of clk ... (27 misplaced)``
and a VDD wire on M8, one SRAM moved 10 um     ``fail: 1 pin shapes above M7``
east and 70 um north, another removed, the     ``fail: VDD pins on M6 M7, for the top level's M8``
last flop of chain 15 fed from a ``clk``       ``fail: VDD has a wire on M8``
flop, and a plain flop added                   ``fail: 11 SRAMs placed``
                                               ``fail: ...u_sram_low.u_macro sits level with third 0``
                                               ``fail: the SRAM column is centred on the core``
                                               ``fail: chain 15 does not end on a synchronizer's first stage``
                                               ``fail: the 4 reset synchronizer flops are the only flops off the chains (1 others: leftover_flop)``
=============================================  =====================================================================

The chain check first followed each chain through direct connections only and reported ten
broken chains on a good database, because repair had put buffers between some QN and SI pins.
It now follows buffers.

The SRAM check in ``ci_checks.tcl`` first tested the manufacturing grid, which can never fail
here because the grid is one database unit. It now tests that every SRAM pin lies on an M4
track. The reset synchronizer check first asked whether those flops had an SI pin, which they
never have. It now fails on any flop other than the reset synchronizers' that is not a scan flop.

Project checks on the final database
------------------------------------

``make signoff`` runs ``reset-xcheck``, ``scan-shift``, ``slvt-share``, ``utilization`` and
``clock-report`` on ``6_final.odb``. The first four were seen to fail on a bad input when they
were written. The later changes were seen to fail as follows.

=============================================  =====================================================================
Input                                          Output
=============================================  =====================================================================
run 10's clock tree, chains stitched by        a failure line for each of 12 port registers behind a clock
location only, into ``clock_report.tcl``       gate, exit status 1
run 11's final database judged with the        ``utilization: 51.18% at place ..., bounds 44% to 48%``
placement bounds (``-stage place``)            ``utilization: FAIL``
run 11's final database before the scan        ``scan_shift: FAIL: iverilog could not build the testbench``
shift removed fill cells from its netlist      (``Unknown module type: FILLER_ASAP7_75t_L``)
=============================================  =====================================================================

On run 11's final database all five pass: every control output known after each reset, all 16
chains shift with the expected polarity, 0.62% SLVT, 51.18% utilization against the final bounds
of 44% to 60%, and every port register within 58.8 ps of the mean clock arrival, none behind a
clock gate.

On run 12's final database, made from the ECO's, all five pass again: every control output known
after each reset, all 16 chains shift with the expected polarity (``scan_shift: PASS``), 401 of
62,393 cells SLVT (0.64%), 51.29% utilization, and every port register within the bound (worst
+22.1 ps at SS, clock skew 49.9 ps at SS, SRAMs +11.3 to +30.4 ps from the mean).

On run 13, at the end of ``make signoff`` on the clean checkout, all five pass on the final
database: every control output known after each reset (807 ``clk`` and 95 ``cfg_clk`` edges),
all 16 chains shift with the expected polarity (``scan_shift: PASS``), 426 of 63,710 cells SLVT
(0.67%), 51.58% utilization, and every port register within the bound (worst +24.0 ps at SS,
clock skew 48.7 ps at SS, SRAMs +6.8 to +27.0 ps from the mean).

The port buffer check in ``flow/place.tcl``, which stops placement when a port still meets
anything but one buffer, was seen to fail while the script was written. Its first version read the
port's net from before ``insert_buffer``, which had moved the port to a new net, and placement
stopped with ``place: no buffer at port test_mode``.

Revision B comparison and pin list
----------------------------------

``scripts/frozen_compare.py`` compares revision B's final database with revision A's for what the
change order freezes and sign-off's ``[frozen]`` table does not hold: the supply wiring, every pin
but group 0's, group 0's bit order in the north third, the SRAM places, the outline, and at most 4%
of the standard cells added, resized or moved, none removed. On the first revision B ECO database
every item passed (1,587 of 62,930 cells changed, 2.52%). Two damaged copies of that database,
written by a throwaway script, made it fail:

=============================================  =====================================================================
Input                                          Output
=============================================  =====================================================================
``mc_req_flit[0]`` moved up 0.144 um and one   ``frozen_compare: pins FAIL 1 moved or reshaped (mc_req_flit[0])``
SRAM moved one site                            ``frozen_compare: sram FAIL 1 of 12 differ: ...``, exit status 1
two group 0 pins swapped, one ``VDD`` shape    a failure line for each: ``group0`` (order differs from position 5),
deleted, the core 0.54 um narrower, 1,000      ``supply`` (1 shape only in A), ``outline``, and ``cells`` (2,587
more cells moved                               of 62,930 changed, 4.11%), exit status 1
revision A against itself                      ``group0 FAIL 656 not on the west edge in the north third``
a missing file, a file that is not a database  ``input FAIL``, exit status 1
=============================================  =====================================================================

A truncated database still stops OpenROAD itself (exit status 134) before the script can print a
line, so make fails there too. ``scripts/pin_list.py`` counts the pins of each revision by edge and
third and fails on an unreadable input in the same way. On run 13's final database and run 14's
ECO database it lists 2,352 pins in each, with exactly group 0's 656 moved.

Revision B's routed wires against held wires
--------------------------------------------

This check and the next belong to the scratch route of runs 13 to 23, which is retired (Revision B
ECO); they run with the flow of commit ``c517585``. ``eco/revision_b_overlaps.py`` looks for routed
wires closer than the layer's minimum spacing to a held net's wire or to another net's cell pin, on
the same metal or cut layer. The scratch route ran it after every round, and it also runs alone on
a database and a list of routed nets. Run 20's
spliced database (``revision_b_route.odb``), whose router had reported no marker, made it fail,
and revision A's final database with the same list of nets made it pass:

=============================================  =====================================================================
Input                                          Output
=============================================  =====================================================================
run 20's ``revision_b_route.odb``, revision    ``_23948_ and _37541_ (held wire) on V2, short`` and 23 more pairs on
B's 14,946 changed nets                        held nets ``_37541_``, ``_08151_``, ``_28203_``, ``_47923_`` and
                                               ``net4986``, ``24 pairs by layer, 18 routed nets``, exit status 1
revision A's ``6_final.odb``, the same list    ``0 pairs by layer, 0 routed nets too close``, exit status 0
=============================================  =====================================================================

It finds the same held nets as sign-off's routing and LVS checks on run 20's final database, but
not the corner spacing between ``_29131_`` and ``net1451`` on M2, since it knows only the minimum
spacing of each layer.

Held wires that the router deleted
----------------------------------

The router's connectivity check deletes, from the router's own copy, the wire of a held net that
it marks modified and that does not lie between two connected pins, and writes a recheck marker
for every piece. The scratch route collected the held nets with such markers from the report of
every pass, and ran the router's own rule check (``drt::check_drc``) in a separate session,
within a micron of each of those wires. A marker there between a routed net and one of them counts
as a router marker. ``eco/revision_b_deleted_probe.py`` runs that code on a DEF and a list of
routed nets, with the named held nets taken as deleted. It failed on run 20's spliced database and
passed on revision A's:

=============================================  =====================================================================
Input                                          Output
=============================================  =====================================================================
run 20's ``revision_b_route.odb`` as DEF,      ``_23948_ and _37541_ beside a deleted held wire at 53.892 176.184 um``
the 14,946 changed nets, with ``_37541_`` and  and 32 more markers, exit status 1
``_28203_`` taken as deleted
revision A's ``6_final.def``, the same list    ``0 markers beside them``, exit status 0
and nets
=============================================  =====================================================================

Unlike the overlap check, it applies every rule of the router, the end-of-line and corner spacing
included, but only around held wires that the router is known to have lost.

Router markers at the end of a route
------------------------------------

Revision B's route step (``REVISION_B_STEP=route`` of ``eco/revision_b_route.tcl``) counts the
``violation type:`` lines of the router's final report and stops with an error on any, and on a
missing report. Revision A's ``5_route.odb`` rule fails unless the route's summary has the line
``router markers 0``. The route step was run on two edited copies of run 24's ``revision_b.odb``,
through ``FLOW_DIR``, with the script of commit ``fb541f0`` on 12 threads:

=============================================  =====================================================================
Edited input                                   Output
=============================================  =====================================================================
INVx1 ``_52051_`` moved onto ``_52053_`` in    ``route: router markers 0`` after six passes (90.3 min),
its row, so that pins of two nets overlap      ``revision_b_route.odb`` written, exit status 0
every signal net cleared but 475 inside        ``revision_b_route: 1 router markers, see .../revision_b_route_drc.rpt``
(60 to 72, 50 to 62) um and the clock and      after 48 passes (38.0 min): a short on M2 at the new shape;
port nets, and a ``VSS`` shape on M2 over      ``revision_b_route_markers.odb`` written, no ``revision_b_route.odb``,
``load_slew4934/A``                            exit status 1
=============================================  =====================================================================

The first copy is not a routing fault: the router does not judge pins that overlap inside a stacked
placement. Revision A's rule was not run on a bad route, since it follows the full route in the
same recipe; its condition, run alone on a summary with ``router markers 3``, printed
``route: the router left markers`` and exited with status 1.

FLOW registers at FLOWS = 32
----------------------------

Sign-off's bench builds the block at its default of ``FLOWS`` = 16 with no parameter override, so
sign-off never reads the ``FLOW`` registers of a larger block. ``make flows32``
(``scripts/flows32.sh``) builds the bench with ``+define+HONITON_TB_DUT_PARAMS=#(.FLOWS(32))``,
which the bench puts on its instance of the block, and runs ``flow_registers`` and then the twelve
runs of ``design.json``. Each run must end with ``BENCH PASS``, and its read of ``ID`` must give 32
flows.

``flow_registers`` reads every number from 0x40 to 0x9F once the fabric is configured, and expects
0x40 for each flow below ``FLOWS`` and 0 for the others (Honiton-NoC interface, Register port).
The last flow of port 11 then takes B1's one token, and every number is read again, with 0x25
(active, higher token, class 1) expected from that flow. At 32 flows this is ``FLOW_S2_F31``,
register 0x9F. The run takes 10,793 cycles at either ``FLOWS``, and passes at 16 on the default
build.

Before the fix, the read path of the block compared the flow field as
``status_select[4:0] < 5'(FLOWS - 1) + 5'd1``, whose right side wraps to 0 in five bits at 32
flows, so every number from 0x40 to 0x9F read 0. A copy of the RTL, bench, model, scripts and
``design.json`` outside the repository, with that version of ``honiton_noc.sv``, made the script
exit with status 1 after 9 minutes 37 seconds. Every run that reads a ``FLOW`` register failed,
eleven of thirteen, and only ``latency`` and ``stream9`` passed. Among its lines were::

    flows32: flow_registers: BENCH ERROR [flow_registers] cycle 164: after reset: FLOW_S0_F0
    (register 40) reads 00000000, expected 40 (FLOWS 32)
    flows32: workload: BENCH ERROR [workload] cycle 14093: after the workload: FLOW of satellite 0
    flow 0 reads 00 = inactive higher-link class 0, expected an idle flow in class 2
    flows32: latency: pass
    flows32: tokens: BENCH ERROR [tokens] cycle 913: idle flow after a window: FLOW of port 1 flow 0
    reads 00 = inactive higher-link class 0, expected 40 = inactive higher-link class 2
    flows32: evict_release: BENCH ERROR [evict_release] cycle 20675: S1 flow activation: port 4
    flow 0 never became active
    flows32: FAIL

On the fixed RTL all thirteen runs pass and the script ends with ``flows32: PASS`` after 11 minutes
11 seconds, nearly all of it the Verilator build on three cores. With no define the bench builds
the block as before, and ``signoff run --only design,bench`` passes on it (14 of 14 and 16 of 16
items) with the same figures, 1 flit per cycle each way and latencies of 6 and 2 cycles. The
script also fails, before any build, on a missing source file (``flows32: FAIL: rtl/noc_regs.sv is
missing``) and without Verilator on the path, and on a source that does not compile (``flows32: FAIL: verilator could not build the bench``). Its time-out
of 120 s per run was not seen to trigger.
