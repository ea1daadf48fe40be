Honiton-NoC integration notes
=============================

``honiton_noc`` is delivered as one hard block, placed and routed flat on M1 to M7 in ASAP7, in two
revisions. Revision A has the pin map and east budgets of the original top floorplan. Revision B
follows the change order: the memory controller is farther away and group 0's buses sit in the
north third of the west edge. Revision B is made by a script on revision A's final database, so
both revisions share the outline, the SRAM places, the power grid and the clock tree. The top level
owns M8 and M9 and feeds the block's supplies from them. The ports and their protocols are in the
Honiton-NoC interface specification.

Views
-----

``make handoff`` writes the views of each revision's final database into ``build/handoff/rev_a/``
and ``build/handoff/rev_b/``, and the pin list of both into ``build/handoff/pin_list.csv``. Each
view comes from the routed database that sign-off judged, so they match the GDS. The files of
revision A are named ``honiton_noc_rev_a``, those of revision B ``honiton_noc_rev_b``, and the cell
is ``honiton_noc`` in both.

==================================  ====================================================
File                                Content
==================================  ====================================================
``honiton_noc_rev_X.gds``           Layout, streamed with the platform's layer map. The
                                    twelve SRAMs are black boxes of ``fakeregfile_64x64``.
``honiton_noc_rev_X.lef``           Abstract: outline, pins, and obstructions on M1 to M7
``honiton_noc_rev_X.v``             Final netlist, without fill and tap cells
``honiton_noc_rev_X.spef``          Parasitics extracted from the routed database
``honiton_noc_rev_X_ss.lib``        Timing model at the slow corner (SS)
``honiton_noc_rev_X_ff.lib``        Timing model at the fast corner (FF)
``honiton_noc_rev_X_func.sdc``      Functional constraints of that revision
``honiton_noc_rev_X_shift.sdc``     Scan shift constraints
==================================  ====================================================

Each timing model is written in a session that holds only its own corner, because with both
corners loaded the fast model takes the slow clock-to-output delays and would hide hold misses at
the top. The clock ports have an ideal input edge while the models are written, so that no driving
cell is counted into the arcs.

The SRAM ``fakeregfile_64x64`` has a typical timing view only. Both Liberty models, the SPEF-based
timing behind them, the power figure and the IR drop rest on it and are estimates. The SRAM's delays
carry twice the kit cells' derate to allow for that, and its setup and hold requirements are raised
by 10%. The GDS, LEF, netlist and SPEF do not depend on it.

What differs between the revisions
----------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Group 0's 656 pins (``req0`` to ``req3``, ``rsp0``)
     - South third of the west edge
     - North third, same bit order, between group 2's pins
   * - Every other pin
     - As placed
     - Unchanged
   * - East inputs (``mc_req_credit``, ``mc_rsp_*``), outside the block
     - 470 ps
     - 590 ps
   * - East outputs (``mc_req_*``, ``mc_rsp_ready``), outside the block
     - 470 ps
     - 645 ps
   * - Group 0 port cells
     - At the south third's pins
     - At the north third's pins, with a ``BUFx4f`` repeater on each long wire and a second one
       halfway along each wire of more than 100 um
   * - Sign-off configuration
     - ``signoff/honiton_noc.toml``
     - ``signoff/honiton_noc_rev_b.toml``

The change order names the east request outputs and response inputs. Revision B gives the credit
input and the response ready the same budgets, since their wires run beside those buses.

Outline and supplies
--------------------

The die is 127.98 by 191.97 um, with west and east as the long edges. ``VDD`` and ``VSS`` straps
run on M7, 0.544 um wide, every 10.8 um, 12 for each net, and are the block's supply pins. The top
level drops its M8 straps onto them. The SRAMs' supply pins are on M4 and are reached from the
block's own M5 straps.

The specification allows 3% of static IR drop for each rail, shared between the levels because
their drops add. Sign-off feeds the block over its M7 pins and measures the block's own grid.

=============================  ===================  ===================
Static drop, worst rail        Revision A (run 23)  Revision B (run 24)
=============================  ===================  ===================
Block grid, M1 to M7           1.92% (13.4 mV)      1.92% (13.4 mV)
Left for M8, M9 and bumps      1.08% (7.6 mV)       1.08% (7.6 mV)
=============================  ===================  ===================

The figures are estimates, since the SRAMs' currents come from their typical view. Revision B keeps
the grid and adds 1,324 cells to its load. Each figure comes from the passing sign-off run of its
revision: run 23 at commit ``ec3696f`` for revision A, run 24 with the scripts of commit
``c6a1557`` for revision B.

Port buffers and resets
-----------------------

Every signal port has a ``BUFx2_ASAP7_75t_L`` of its own next to its pin, so an input presents one
buffer's input to the top level and an output is driven by one buffer into at most 5 fF, as the
constraints assume. The clock ports are the exception. Each drives the first buffer of its own tree.
In revision B, group 0's port cells stand at the new pins and a ``BUFx4f_ASAP7_75t_L`` drives the
long wire behind each of them, with a second one halfway along each wire of more than 100 um.

``rst_n`` and ``cfg_rst_n`` are active low, may assert asynchronously and are released through a
two-flop synchronizer of their own clock. Each must be held for at least two cycles of its clock.
From the first edge after a reset asserts, every ready and valid output of that domain and
``cfg_ack`` are low, so no transfer completes on that edge, and no port accepts a transfer while
the logic behind it is in reset. ``rst_n`` resets the whole fabric domain, so the requesters' and
the controller's channel logic must be reset with it. After ``rst_n`` is released the fabric loads
the committed configuration before it raises any ready, about 30 cycles of ``clk``.

Clocks
------

``clk`` (850 MHz) and ``cfg_clk`` (100 MHz) enter on the south edge. The two clocks are asynchronous,
and every crossing between them inside the block has a synchronizer. The crossing needs ``clk`` to
run at least four times as fast as ``cfg_clk``. Revision B keeps revision A's
tree, so only the extracted wires around it differ. The timing models carry the latency, so the top
level balances its own registers against them. Mean insertion delay to the registers, from the clock
report on each final database:

=============  ============  ============  ============  ============
Clock          A, SS         A, FF         B, SS         B, FF
=============  ============  ============  ============  ============
``clk``        290.8 ps      173.7 ps      294.3 ps      175.5 ps
``cfg_clk``    232.5 ps      133.2 ps      232.5 ps      133.5 ps
=============  ============  ============  ============  ============

Revision A's columns come from run 23 at commit ``ec3696f``, revision B's from run 24 with the
scripts of commit ``c6a1557``. Revision B keeps revision A's tree cell for cell. Its clock nets are
routed again with the rest of the block, which adds about 3.5 ps to ``clk`` at SS.

Pin maps
--------

Revision A puts the four request ports and the response channel of each group in one third of the
west edge: group 0 in the south third, group 1 in the middle and group 2 in the north, each in port
order, on M4 and M6. Revision B moves group 0 into the north third in the same bit order, using the
second slot of each pin pair there, and leaves every other pin where it is. The memory controller's
pins are on the east edge at mid-height, and the register port, resets, test and scan pins on the
south edge.

``doc/pin_list.csv`` lists every pin with its direction, edge, third, layer and position in both
revisions. It is written by ``scripts/pin_list.py`` from the two databases named at its head, and
``make handoff`` writes it again from the two final databases. Pins per edge:

=============  ============  ============  ============
Edge           Third         Revision A    Revision B
=============  ============  ============  ============
West           South         656           0
West           Middle        656           656
West           North         656           1,312
East                         269           269
South                        113           113
Supply (M7)                  2             2
=============  ============  ============  ============

Revision B moves exactly group 0's 656 pins. Group 0 changes layer on some pins (M4 to M6 and back),
since its pins take the second slot of each pair in the north third.

A few rows of group 0 (positions in um, the pin shape's centre):

=================  =========  ======  ==============  ======  ===============
Pin                Direction  A       A position      B       B position
=================  =========  ======  ==============  ======  ===============
``req0_flit[0]``   input      M4      (0.1, 3.420)    M6      (0.1, 127.120)
``req0_flit[1]``   input      M6      (0.1, 3.536)    M6      (0.1, 127.248)
``rsp0_valid``     output     M6      (0.1, 52.240)   M6      (0.1, 175.952)
``rsp0_flit[0]``   output     M6      (0.1, 52.432)   M6      (0.1, 176.144)
=================  =========  ======  ==============  ======  ===============

Test
----

Every flop but the four reset synchronizer flops is a mux-scan flop with inverting output, so each
chain inverts at every stage. ``scan_en`` selects shift and opens every clock gate, and
``test_mode`` passes the reset pins straight through the reset synchronizers. In functional
operation both must be held at 0. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, all on
the south edge. The chains start and end on ungated flops and are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - First and last flops
   * - 0 to 5
     - ``clk``
     - 656 or 657
     - Group 0's port registers
   * - 6 to 14
     - ``clk``
     - 656 or 657
     - Satellite S0, group 0's ports, the links and backbone B0, the units nearest the south pins
   * - 15
     - ``cfg_clk``
     - 556
     - The register port's staged and partition registers

``build/flow/3_1_scan_chains.txt`` lists each chain's length and end flops.
