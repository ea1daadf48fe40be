Routing runs
============

Routing runs in two stages, each with its own database. ``flow/global_route.tcl`` runs pin
access and global routing on M2 to M7, repairs slew and then setup and hold on global-route
parasitics, reroutes what legalization moved, and runs antenna repair (``5_1_grt.odb``).
``flow/detailed_route.tcl`` runs the detailed router on 8 threads (``5_route.odb``).
``flow/eco.tcl`` repairs timing on extracted parasitics by threshold-voltage swaps alone
(``5_2_eco.odb``), and ``flow/finish.tcl`` fills the rows, writes the final views and times them on
extracted wires at SS and FF. Timing is in functional mode with ``scan_en`` held at 0. Runs B4 and B5 used one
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

Up to run 11, ``eco.tcl`` followed the routed database more closely. It extracts, repairs with a 5 ps setup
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

Three more runs on run 11's databases, each with 4 to 6 threads beside other work and stopped in the
first pass, narrowed this down:

==========================================================  ==========  ===========================
Database and session                                        At 20%      At 30%
==========================================================  ==========  ===========================
``5_route.odb`` unchanged, router alone                     0           142
``5_route.odb`` extracted first, as in the ECO              0 (at 10%)  not reached (stopped)
ECO database written after repair, router in a new session  0           934,810
==========================================================  ==========  ===========================

So the router takes the routed database as it stands, and neither extraction nor the session is the
cause. The markers come with the ECO's edits, in the part of the die that the pass reaches between
20% and 30%, and in the same number whatever the guides. Eight delay cells cannot account for them
alone. The next step is a run with all markers written out at the end of that pass, to see where
they lie. That run was not made, and the incremental-route ECO was replaced (see run 12).

The cause was later found in the databases themselves, without routing. Extraction rewrites the
wire of every net in the session's database, and run 11's ECO extracted before it repaired and wrote
its database from the same session. On run 11's ``5_route.odb``, ``extract_parasitics`` took the
encoded wires of the 64,110 routed nets from 3,106,688 entries to 581,178, and their summed length to
less than half (``_01511_``, a port register's data net, from 45 entries to 9). The ECO's database
holds 581,128 entries, the same less the 8 nets whose wires it destroyed, so every routed net reached
the router in that form. The three markers that the stopped run printed lie on nets the ECO never
touched: ``_01511_`` and two scan enable nets, ``net3083`` and ``net2979``, near the west edge. The
run with extraction first was stopped at 10%, before the pass reached the part of the die where the
markers appear, so it did not rule extraction out. The same ECO also left its 8 delay cells without
``VDD`` and ``VSS`` until after routing, because ``global_connect`` ran only then.

============================================  ===========  =============  ================
Database                                      Routed nets  Wire entries   Delay cells' VDD
============================================  ===========  =============  ================
``5_route.odb`` of run 11                     64,110       3,106,688
``5_route.odb`` after ``extract_parasitics``  64,110       581,178
ECO database of run 11                        64,102       581,128        not connected
============================================  ===========  =============  ================

An ECO that routes must therefore write its database from a session that never extracted, and
connect the supplies of its new cells before routing. The revision B ECO does both (Revision B ECO
to global route).

Run 12
------

Run 12 follows the clock tree change of the same name (Clock tree runs), which gives each SRAM a
clock buffer of its own. Global-route repair now keeps 25% of slew and 20% of capacitance in
hand, since run 11 read up to 341 ps on extracted wires after repair with 10%. Its worst pins were
an x1 flop's output spread over 78 um (``u_rsp_dist.entry0_flit[97]``) and inverters driving SRAM
data pins 80 um away.

=================================  ===================  ===================
Global route                       Run 11               Run 12
=================================  ===================  ===================
slew repair                        31 nets, 59 buf.     190 nets, 382 buf.
setup SS before repair (ps)        -37.0 / -4,264       -35.9 / -4,249
hold FF before repair (ps)         -11.5 / -17.4        -2.9 / -7.7
setup SS after repair (ps)         +29.9 / 0            +30.3 / 0
hold FF after repair (ps)          +9.7 / 0             +10.8 / 0
overflow                           0                    0
standard cells                     61,377 (386 SLVT)    61,613 (381 SLVT)
=================================  ===================  ===================

The detailed router converged to no marker in seven passes (21,879, 2,368, 1,599, 26, 3, 3, 0) in
1 h 55 min, with 22.4 GB at its peak, 477,357 um of wire and 690,208 vias.

On extracted wires hold now passed, but setup missed on two endpoints and one pin still broke the
slew limit:

====================  ==================  =========================================
Check (extracted)     Run 11              Run 12, routed
====================  ==================  =========================================
setup SS              +16.9 / 0           -7.9 / -14.9 (``bb_link_flit[668]``, ``[641]``)
hold FF               -3.7 / -5.5         +2.1 / 0
slew pins over 320    7, worst 341 ps     1, ``_66679_/Y`` at 334 ps
====================  ==================  =========================================

Both setup paths end in an ``OAI21x1`` that drives a backbone link register over a long wire, with
274 ps of slew at its output (131 ps of cell delay) where global route had estimated less::

    _59988_/Y (OAI21x1_ASAP7_75t_L)    21.3 fF  slew 274.2  delay 131.3
    bb_link_flit[668]$_DFF_P_/D                          wire 21.1    slack -7.9

ECO by threshold-voltage swaps
------------------------------

An LVT cell and its SLVT twin share outline, pins and metal, so swapping one for the other leaves
every wire valid and needs no router. ``eco.tcl`` now does only that. On extracted wires it swaps
every LVT cell on each path within 5 ps of a setup miss at SS and the driver of each pin over the
slew limit, and then puts back any swapped cell that lies on a hold path within 3 ps at FF. Clock
tree cells, registers and clock gates are left alone. The stage takes about 3 minutes, and ``make
final`` now finishes from its database (``FINAL_INPUT=5_2_eco``).

On run 12 it swapped 19 cells on four setup paths and one slew driver, and put none back:

====================  ==================  ==================
Check (extracted)     Routed              After the ECO
====================  ==================  ==================
setup SS              -7.9 / -14.9        +9.2 / 0
hold FF               +2.1 / 0            +2.1 / 0
slew pins over 320    1                   0
SLVT cells            381 (0.6%)          401 (0.7%)
====================  ==================  ==================

The first version wrote its database after extraction, which drops the router's patches, and the
whole sign-off run on that database failed routing, DRC and LVS (Sign-off runs). ``eco.tcl`` now
writes its list of swaps, and ``eco_apply.tcl`` makes them on ``5_route.odb`` as the router wrote it.

The swaps cannot mend a hold miss or a net that needs a buffer, and a change of cell size or any
new cell still needs routing again, which stays open (see "ECO on run 11").

Run 13
------

Run 13 adds a buffer at every port (Placement runs) and changes nothing in the routing scripts.
Global route overflowed nowhere and repaired about as much as run 12's:

=================================  ==================  ==================
Global route                       Run 12              Run 13
=================================  ==================  ==================
slew repair                        190 nets, 382 buf.  183 nets, 382 buf.
setup SS before repair (ps)        -35.9 / -4,249      -46.2 / -5,120
hold FF before repair (ps)         -2.9 / -7.7         -0.3 / -0.6
setup SS after repair (ps)         +30.3 / 0           +27.4 / 0
hold FF after repair (ps)          +10.8 / 0           +11.3 / 0
overflow                           0                   0
standard cells                     61,613 (381 SLVT)   62,930 (407 SLVT)
=================================  ==================  ==================

The detailed router converged to no marker in seven passes (15,123, 2,177, 1,493, 48, 1, 1, 0) in
1 h 57 min, with 22.2 GB at its peak, 488,009 um of wire and 705,967 vias. On extracted wires one
endpoint missed setup, the fabric status read from ``g_satellite[0]`` through the status
multiplexer into the register port's holding register, and two pins broke the slew limit::

    g_satellite[0].u_satellite.status_flow[1]$_DFFE_PP_/CLK
    u_regs.u_cdc.status_holding[7]$_DFFE_PP_/D                     -4.5   slack (VIOLATED)
    _66679_/Y                             320.00  337.93  -17.93 (VIOLATED)

The ECO swapped 17 cells on that path and the two slew drivers to SLVT, and put none back for
hold:

====================  ==================  ==================
Check (extracted)     Routed              After the ECO
====================  ==================  ==================
setup SS              -4.5 / -4.5         +10.5 / 0
hold FF               +1.6 / 0            +1.6 / 0
slew pins over 320    2                   0
SLVT cells            407 (0.6%)          426 (0.7%)
====================  ==================  ==================

The worst hold path is again an SRAM's input, the read address of ``g_backbone[2]``'s link 0 high
SRAM, at +1.6 ps. After global route the worst hold slack was +11.3 ps, with the flow's 12 ps margin, and the
extracted wires took almost all of that, so this is the figure to watch in a later change.
