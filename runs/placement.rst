Placement runs
==============

Placement runs in two steps. ``flow/global_place.tcl`` places the cells globally and then
stitches the scan chains by location. ``flow/place.tcl`` moves the tie cells to their loads,
repairs slew, capacitance and fanout, repairs setup with ideal clocks and legalizes. Timing is at
the slow corner (LVT, SS, 0.63 V, 100 C) with the scan flops, the clock gates, 5% OCV on cells
and nets, 10% on the SRAM and 35 ps of setup uncertainty.

The flow times ``scan_en`` as a free input, so that its tree is built and sized now. The
figures marked "func" hold it at 0, as the functional mode does at sign-off.

scan_en and the reset grew buffer chains
----------------------------------------

In the first run the timing-driven global placer reported a worst slack of 4 ns::

    [INFO GPL-0106] Timing-driven: worst slack -4e-09

The worst path ran from ``scan_en`` through 60 buffers in a row to a flop 2.6 ns later. The
placer's ``repair_design`` fixes slew by cutting a long net into segments, and on a net with
10,000 loads that gives a chain instead of a tree. The synchronized resets suffered the same
way. With ``set_max_fanout 20`` in the flow (``repair(max_fanout)``), repair builds fanout trees
first, and the ``scan_en`` path closed with 28 ps to spare.

Timing-driven global placement
------------------------------

Both runs below are on the same netlist and floorplan and used the same repair in
``place.tcl``. The slack is as the flow times it.

==============================  ===========  ===========  ================
Global placement                WNS          TNS          Placer run time
==============================  ===========  ===========  ================
Timing-driven, two iterations   +36.1 ps     0            5 min 24 s
Wirelength only                 -15.5 ps     -226 ps      1 min 41 s
==============================  ===========  ===========  ================

Timing-driven placement is worth about 50 ps, but with it the CI flow took 11.6 minutes to
global placement against a budget of 10. One timing-driven iteration at 30% overflow still
took 3 min 50 s. The flow places for wirelength (``place(timing_driven)`` = 0), which keeps
within the target of -59 ps. The setting can come back once the clock tree stage is in and the
CI budget is set for the whole flow.

Tie cells
---------

Synthesis shares one tie-high cell across the die. After repair it still drove the reset
synchronizers' data and set pins with a slew of 17.8 ns::

    u_config_reset.stage1$_DFF_PN0_/D     320.00 17764.11 -17444.11 (VIOLATED)

``repair_tie_fanout`` now puts a tie cell beside each load (774 tie-high, 6 tie-low). A second
``repair_design`` after setup repair clears most of the slew misses that the first pass leaves
on long fanout spans.

Reset nets that are constant in functional mode
-----------------------------------------------

On a later netlist the slew report showed 78 pins near 840 ps::

    _78549_/B                             320.00  844.18 -524.18 (VIOLATED)

Their net is the output of ``NAND2(test_mode, ...)`` with 44 loads. Synthesis folded the test
mode bypass of ``noc_reset_sync`` into every reset gate, so these nets are constant while
``test_mode`` is 0 and repair skips them, yet in shift mode they carry the reset pins. Freeing
``test_mode`` for the whole flow was tried first, and it put ``cfg_rst_n`` to ``cfg_ack`` on the
1 ns bound of the functional reset (-3,176 ps), a path that only exists in test mode. The flow now
keeps ``test_mode`` at 0 and runs one more ``repair_design`` with it at 1. Thirteen pins remain
up to 19 ps over the 320 ps limit in either view (``3_place_electrical*.rpt``).

Placed timing
-------------

The last run, on the RTL as of this record (``build/flow/reports/3_place_*.rpt``):

==========================  ==========================
WNS (func)                  -2.9 ps
TNS (func)                  -8.7 ps
WNS, TNS (flow)             -2.9 ps, -9.9 ps
Failing endpoints (func)    8
Standard cells              53,113, 7,906 um2
Utilization with SRAMs      47.1%
SLVT cells                  0
Run time, setup to placed   7 min 53 s
==========================  ==========================

All eight failing endpoints are data bits of a request port's first buffer entry. The paths and
their RTL origin:

============  ===================================================================  ===============================================
Slack (ps)    Path                                                                 RTL
============  ===================================================================  ===============================================
-2.9          ``g_satellite[1].u_satellite.g_flow[3].token_entry[7]`` to           ``noc_satellite`` steering: a flow's token
              ``g_port[7].u_port.entry0_flit[25]``                                 state selects the flow that may send, which
                                                                                   makes ``in_ready`` (the port's ``pop``)
-1.3 to -0.3  same start to six more bits of ``g_port[7].u_port.entry0_flit``      ``noc_req_port``: ``!entry0_valid || pop``
                                                                                   loads all 128 bits of ``entry0_flit`` in the
                                                                                   same cycle, through a four-level buffer tree
-0.2          ``g_satellite[0].u_satellite.has_credit[4]`` to                      as above, from the satellite's credit check
              ``g_port[2].u_port.entry0_flit[43]``
============  ===================================================================  ===============================================

The satellite decides ``pop`` late in the cycle, and the port spends about 350 ps fanning it out
to 130 flops. A registered copy of the load enable in the port, or ``pop`` from earlier state in
the satellite, would take it off the path.

An earlier netlist (run 6) failed by -11.1 ps on a different path. Flat synthesis had merged
the three satellites' identical copies of the retire registers into one flop in satellite 0, so
that ``g_satellite[0].u_satellite.retire_class_reg[1]`` drove the drain logic
(``retire_mine``, ``retire_hit``, ``drain_next``) of all three satellites, the farthest 120 um
away. On the current netlist that path has positive slack, but the merge remains and can come
back. A ``keep`` attribute on ``retire_*_reg`` in ``noc_satellite`` would hold one copy in each
satellite.

The early sign-off run passes on this database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 227 s
    PASS  sdc          21 of 21 items passed, 231 s
    SIGNOFF PARTIAL honiton_noc (not signed off): 5 passed; ...

The sign-off crossing check, run with ``files.odb`` pointed at the placed database, passes
8 of 8 items with the ``[[crossing]]`` entries in ``signoff/honiton_noc.toml``.

Not run yet
-----------

Hold, the fast corner, the clock tree, global routing (so no overflow figure) and the shift
mode's own timing after placement. Scan chains are stitched but not simulated. The SLVT share
stays at 0 because repair has not needed it.

Run 10: the satellite's re-claim rule
-------------------------------------

The satellite now claims a link-0 backbone again when it shows tokens of the other satellite, and
keeps its own copy of the retire event. Placed timing in func moved from -2.9 to -5.4 ps
(TNS -72.7 ps over 24 endpoints, 53,174 cells). Every failing endpoint is a drain-record bit of
satellite 0, reached from the registered credit flag through the link grant and the sent count::

    Startpoint: g_satellite[0].u_satellite.has_credit[4]$_DFF_P_
    Endpoint: g_satellite[0].u_satellite.g_flow[9].record_entry[4]$_DFF_P_
                                  -5.4   slack (VIOLATED)

That is within the target of -59 ps at placement, and the repair after the clock tree is left
to close it.

Run 13: a buffer at every port
------------------------------

This version of sign-off checks that every switching port meets a buffer or pad before any logic,
and run 12 failed it on 156 ports (``cfg_ack``, ``cfg_addr[2]`` and others). ``flow/place.tcl``
now runs ``buffer_ports`` on inputs and outputs before the first repair. It skips inputs that the
session holds by case analysis (``test_mode``) and outputs driven by a tie cell, so the script then
gives every port that still meets anything but one buffer a buffer of its own with
``insert_buffer``, and stops if one is left::

    [INFO RSZ-0027] Inserted 1742 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 591 BUFx2_ASAP7_75t_L output buffers.
    place: 7 ports buffered by insert_buffer

Those are ``test_mode`` and the six tied-low bits of ``cfg_rdata`` (24, 25, 26, 28, 29 and 31),
each of which now has a tie cell and a buffer of its own. A first version also buffered the eight
unused bits 24 to 31 of ``cfg_wdata``, whose buffers drove nothing, and was stopped at global
route. The clock ports are left to the tree. Placed timing in func stayed at -5.4 ps (TNS -73.1 ps),
and the flow's own figure with ``scan_en`` free went from -8.6 to -16.5 ps (TNS -647.6 ps), on
55,516 cells and 8,089 um2. On the tree's database every port meets a buffer, which the hold repair
sometimes extends with a delay cell at the pin.
