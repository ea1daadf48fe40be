Routing runs
============

Routing runs in two stages, each with its own database. ``flow/global_route.tcl`` runs pin
access and global routing on M2 to M7, repairs slew and then setup and hold on global-route
parasitics, reroutes what legalization moved, and runs antenna repair (``5_1_grt.odb``).
``flow/detailed_route.tcl`` runs the detailed router on 8 threads (``5_route.odb``).
``flow/eco.tcl`` repairs timing on extracted parasitics and routes the changes (``5_2_eco.odb``),
and ``flow/finish.tcl`` fills the rows, writes the final views and times them on extracted wires
at SS and FF. Timing is in functional mode with ``scan_en`` held at 0. Runs B4 and B5 used one
script, ``flow/route.tcl``, for both steps, on the back end's own copy of run 9's placement.

Global route
------------

Every layer keeps the platform's 25% capacity adjustment. In a band 20 um wide along the west edge,
60% of M5 and M7 is held back for revision B, whose group 0 nets will run about 110 um north along
that band. The band has about 416 M5 and 312 M7 tracks, so some 440 stay free for those 656 nets,
and M3 can take the rest. The revision B ECO removes the band's setting.

Neither run overflowed. The design uses a quarter of the routing resources, and M7 hardly at all:

=====  ===========  ========  ======
Layer  Resources    Demand    Usage
=====  ===========  ========  ======
M2     541,036      188,601   34.9%
M3     745,092      314,147   42.2%
M4     571,485      132,754   23.2%
M5     516,957      104,618   20.2%
M6     395,678      58,694    14.8%
M7     357,647      6,597     1.8%
=====  ===========  ========  ======

The first run repaired slew without a margin. It left 17 pins up to 7 ps over the 320 ps limit,
on two long nets (``_37164_``, an ``OR4x1`` driving 11 loads over 50 um, and ``_27925_``), because
legalization then moved their loads. The second run repairs with 10% margins on slew and
capacitance and left none.

=================================  ================  ================
Global route                       Run 1             Run 2
=================================  ================  ================
slew repair                        9 nets            51 nets, 97 buf.
setup SS before repair (ps)        -64.2 / -10,192   -64.2 / -10,192
hold FF before repair (ps)         -13.7 / -124.6    -13.7 / -124.6
setup SS after repair (ps)         0.0               -2.5 / -9.7
hold FF after repair (ps)          +5.0              +5.0
slew violations left               17                0
overflow                           0                 0
run time                           20 min            17 min
=================================  ================  ================

Slack is WNS / TNS. The technology LEF has no antenna rules and the kit no diode cell, so
``repair_antennas`` finds nothing (``GRT-0246 No diode with LEF class CORE ANTENNACELL found``) and
``check_antennas`` reports 0 nets. Global routing also printed two ``GRT-0114 Underflow in
reduce: cap, reducedCap: 0, 65532`` warnings, which were not traced.

Detailed route
--------------

The detailed router converged to no marker in five passes. It took 1 h 56 min and 22.5 GB at its
peak, with 5 h 36 min of CPU time in the second pass alone.

======  ===========  =========
Pass    Markers      Time
======  ===========  =========
0       21,119       31 min
1       2,352        44 min
2       1,570        26 min
3       64           13 min
4       0            1 min
======  ===========  =========

Most markers of the first passes were M2 end-of-line keep-outs and M3 spacing. The result has
475,152 um of wire and 671,658 vias.

Timing on extracted wires
-------------------------

``finish.tcl`` on the routed database reported setup and hold misses that global route had not
shown:

====================  ==================  =========
Check                 WNS / TNS (ps)      Endpoints
====================  ==================  =========
setup SS              -29.6 / -99.7       8
hold FF               -6.6 / -41.4        19
====================  ==================  =========

==========  ==========================================================  ===========================================
Slack (ps)  Path                                                        RTL
==========  ==========================================================  ===========================================
-29.6       ``g_satellite[0].u_satellite.status_flow[1]`` to            status read-back: a satellite's flow status,
            ``u_regs.u_cdc.status_holding[0]``                          muxed across the die into the register
                                                                        port's holding register
-15.2       ``g_satellite[1].u_satellite.g_flow[6].token_entry[7]`` to  ``noc_satellite`` activity window, urgent
            ``g_satellite[1].u_satellite.head_seen_urgent[3]``          head seen per flow
-11.9       ``u_fabric_reset.stage2`` to ``mc_req_flit[119]``           the synchronized fabric reset, from the
                                                                        south edge to the east output register
hold -6.6   ``bb_link_flit[752]`` to an SRAM's ``wdata_in[48]``         a link register into the queue SRAM, which
                                                                        needs 58 ps of hold
hold -4.6   ``g_port[9].u_port.entry1_flit[96]`` to ``[92]/SI``         a scan chain hop between port registers
==========  ==========================================================  ===========================================

The same run showed that 1,000 or more SPEF lines could not be read (``STA-1652 ... pin
clock_gate_delay3360:28 not found``). ``cts.tcl`` names its clock gate delay buffers and their nets
alike, and the SPEF reader then takes a node of such a net for a pin of the buffer, so those clock
nets were timed without wires. ``eco.tcl`` and ``finish.tcl`` now rename a net that shares its name
with an instance. The worst slacks did not move, but the gated registers' clocks are now extracted
too.

ECO
---

``eco.tcl`` reads the routed database, extracts it, and repairs with a 20 ps setup margin (new
nets have no wires yet) and a 5 ps hold margin, with the delay cells freed as in ``cts.tcl``. Only
new and resized cells move in legal placement. It took four attempts:

1. Repair inside an incremental global route, with the changed nets' wires destroyed. The detailed
   router then reassigned every net against the old wires: 910,865 markers half way through its
   first pass, and the run was stopped after 10 minutes.
2. All wires destroyed after repair, without the incremental round. Buffer removal crashed in
   ``GlobalRouter::getPinGridPositions``, called from ``makeBufferedNetGroute``.
3. As 2 with an incremental round open: ``RSZ-0074 Failed to build tree from global routes for pin
   'fanout1346/Y' ... found route to 1 pins, expected 12``.
4. Every signal wire and guide destroyed before repair, and buffer removal skipped. Setup repair
   met 90 endpoints (+3.9 ps against the margin) with 19 resized and 4 new cells and one clone, and
   hold repair added 219 cells. The design is then routed again from fresh guides.

Run 11
------

Run 11 is the chained flow on the frozen RTL. Global-route repair now keeps 30 ps of setup margin,
since run B5 read 27 ps worse after extraction than at global route, and 12 ps of hold margin,
with SLVT cells allowed.

=================================  ================
Global route                       Run 11
=================================  ================
slew repair                        31 nets, 59 buf.
setup SS before repair (ps)        -37.0 / -4,264
hold FF before repair (ps)         -11.5 / -17.4
setup SS after repair (ps)         +29.9 / 0
hold FF after repair (ps)          +9.7 / 0
overflow                           0
standard cells                     61,377 (386 SLVT)
=================================  ================

The detailed router converged to no marker in 2 h 0 min (14 h 52 min of CPU, 22.2 GB at its peak),
with 476,268 um of wire and 687,613 vias:

======  ===========
Pass    Markers
======  ===========
0       21,664
1       2,272
2       1,504
3       27
4, 5    3
6       0
======  ===========

``flow/extract.tcl`` now sets the via resistances of the platform's ``setRC.tcl`` on the cut layers
before extraction, since the technology LEF gives none. On the routed database setup passed with
+16.9 ps at SS, and hold missed by 3.7 ps at FF on three write-data pins of one SRAM, the same
three that the whole sign-off run reports:

====================  ==================  =========
Check                 WNS / TNS (ps)      Endpoints
====================  ==================  =========
setup SS              +16.9 / 0           0
hold FF               -3.7 / -5.5         3
====================  ==================  =========

The slew limit of 320 ps is broken on 7 pins at SS, worst ``_80832_/A`` at 341 ps.

ECO on run 11
-------------

``eco.tcl`` now follows the routed database more closely. It extracts, repairs with a 5 ps setup
and a 3 ps hold margin without buffer removal, locks every unchanged cell around an incremental
legal placement, marks the nets of every new, resized or moved cell dirty to the global router by
connecting their drivers again, and destroys only those nets' wires before detailed routing. On
run 11 the repair found no setup miss and added 8 hold delay cells, which moved 3.5 um in all.
The global router then rerouted only their nets.

The detailed router did not take the routed database as it stood. Both attempts were stopped a
third of the way through the first pass:

1. All nets kept their global-route guides, which ``5_route.odb`` still holds: 626,926 guides were
   read and every net was routed again over its old wires (``Completing 30% with 934810
   violations``, 25.9 GB at 6 min 39 s).
2. Guides cleared on every net but the dirty ones: 99 guides were read and track assignment took
   76 wires, but the first pass again reached ``Completing 30% with 934810 violations``, the same
   count, at 15.5 GB.

The identical count points at the router's view of the existing wires, not at the new ones, and
was not traced further. Until the stage routes, ``make final`` makes the final database from the
detailed router's (``FINAL_INPUT=5_route``), so the three hold misses and the seven slew pins stay
open. The next attempt is the held-net method: route the changed nets in a scratch session in
which every other net is special, and splice their wiring into the routed database.
