Honiton-NoC integration notes
=============================

``honiton_noc`` is delivered as one hard block, placed and routed flat on M1 to M7 in ASAP7. The top
level owns M8 and M9 and feeds the block's supplies from them. This note lists the views that come
with the block, and what the top level must provide and can expect at its edges. The ports and
their protocols are in the Honiton-NoC interface specification.

Views
-----

``make handoff`` writes the views of the final database into ``build/handoff/``. Each comes from
the routed database that sign-off judged, so they match the GDS.

============================  ==========================================================
File                          Content
============================  ==========================================================
``honiton_noc.gds``           Layout, streamed with the platform's layer map. The twelve
                              SRAMs are black boxes of ``fakeregfile_64x64``.
``honiton_noc.lef``           Abstract: outline, pins, and obstructions on M1 to M7
``honiton_noc.v``             Final netlist, without fill and tap cells
``honiton_noc.spef``          Parasitics extracted from the routed database
``honiton_noc_ss.lib``        Timing model at the slow corner (SS), from the final
                              database and its parasitics
``honiton_noc_ff.lib``        Timing model at the fast corner (FF)
``honiton_noc_func.sdc``      Functional constraints
``honiton_noc_shift.sdc``     Scan shift constraints
============================  ==========================================================

Each timing model is written in a session that holds only its own corner, because with both
corners loaded the fast model takes the slow clock-to-output delays and would hide hold misses at
the top. The clock ports have an ideal input edge while the models are written, so that no driving
cell is counted into the arcs.

Outline and supplies
--------------------

The die is 127.98 by 191.97 um, with west and east as the long edges. ``VDD`` and ``VSS`` straps
run on M7 every 10.8 um and are the block's supply pins. The top level drops its M8 straps onto
them. The SRAMs' supply pins are on M4 and are reached from the block's own M5 straps.

Port buffers
------------

Every signal port has a ``BUFx2_ASAP7_75t_L`` of its own next to its pin, so an input presents one
buffer's input to the top level and an output is driven by one buffer into at most 5 fF, as the
constraints assume. The clock ports are the exception. Each drives the first buffer of its own tree.

Clocks
------

``clk`` (850 MHz) and ``cfg_clk`` (100 MHz) enter on the south edge. ``clk`` is buffered by a
trunk up the centre column and an H-tree, with a mean insertion delay of 291 ps at SS and
174 ps at FF to the registers on run 13. The SRAMs hang on the register tree. The two clocks are
asynchronous, and every crossing between them inside the block has a synchronizer. The timing
models carry the latency, so the top level balances its own registers against them.

Pin maps
--------

Revision A puts the four request ports and the response channel of each group in one third of the
west edge: group 0 in the south third, group 1 in the middle and group 2 in the north, each in port
order, on M4 and M6. Revision B moves group 0 into the north third in the same bit order, using
the second slot of each pin pair there, and leaves every other pin where it is. The memory
controller's pins are on the east edge at mid-height, and the register port, resets, test and scan
pins on the south edge. ``flow/pins.tcl`` places them and is the pin list for both revisions.

Test
----

Full scan with 16 chains: 15 on ``clk`` and one on ``cfg_clk``. ``scan_en`` selects shift and
opens every clock gate, and ``test_mode`` passes the reset pins straight through the reset
synchronizers. In functional
operation both must be held at 0. The chains start and end on ungated flops. Every flop is a
mux-scan flop with inverting output, so each chain inverts at every stage. ``build/flow/3_1_scan_chains.txt``
lists each chain's length and end flops.
