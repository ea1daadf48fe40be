Revision B ECO
==============

Revision B moves group 0's request and response buses (ports 0 to 3 and response channel 0, 656
pins) from the south third of the west edge to the north third in the same bit order, and moves the
memory controller farther away. The east request outputs then get 645 ps outside the block and the
response inputs 590 ps. ``constraints/func_rev_b.sdc`` is the functional constraints with every
east input at 590 ps and every east output at 645 ps. The change order names only the request
outputs and the response inputs, but the credit input and the response ready run beside them, so
they take the same budgets. The credit input is registered at its pin and the ready comes from
registers through one gate. On the ECO's global routes the east ports' worst setup slack went from
+31.9 ps, with those two at 470 ps, to +28.7 ps with every east port at the revised budgets. Scan
shift keeps 4 ns on every port, so shift is timed with its revision A constraints.

``eco/revision_b.tcl`` makes the change on revision A's final database and stops after an
incremental global route, so that the change is judged before a detailed route is paid for.
``eco/revision_b_timing.tcl`` then times scan shift on the result. Both modes are timed on
global-route parasitics, setup at SS and hold at FF. ``make revision-b`` runs these and the route
and finish steps below, each as a stage of its own that reruns when its inputs change by content.
The ECO runs on 8 threads as revision A's stages do, beside revision A's sign-off in
``make signoff``, and the router on 12.

What the script does
--------------------

1. It removes the fill, places every pin with the revision B map of the pin plan, and stops unless
   group 0's 656 pins moved and every other pin has exactly the shapes it had.
2. It moves the cell that each group 0 port meets to the port's new pin, and adds a port buffer
   (``BUFx2``) there where the port meets logic. A ``BUFx4f`` repeater then drives the long wire,
   beside the port cell for an input and beside the driver for an output.
3. It legalizes the new and moved cells with every other cell locked, destroys the wires of every
   net whose pins changed or whose cells changed, and of every other net with wiring in the north
   third's pin strip (see "Pin strip" below), and reroutes those nets in an incremental global
   route, together with any net whose guides miss one of its pins. The west band's capacity
   setting of revision A is left out.
4. It repairs slew and setup on global-route parasitics with the flow's margins (25% slew, 20%
   capacitance, 30 ps setup), without buffer removal, pin swaps or cloning, and legalizes and
   reroutes what changed in a second incremental round.
5. It counts the added, moved and resized instances against revision A, checks that every changed
   cell is on both supplies, times the functional mode and writes ``revision_b.odb``. It also
   writes sign-off's ``[frozen]`` table with every start cell that it moved, and make stops unless
   that table equals the committed ``signoff/honiton_noc_rev_b.frozen.toml``.

The incremental route starts from the guides of every other net. Without them the router saw an
empty grid and the parasitics left those nets out, and hold then read -33 ps where a new session on
the same database read +10.8 ps.

Ports and repeaters
-------------------

``revision_b_west.png`` beside this file is the west 40 um of run 16's final database, drawn by
``scripts/unit_picture.py``: cells coloured by unit and group 0's pins, marked G0, in the north
third beside group 2's.

Every group 0 pin moves by two thirds of the core height, about 124 um. The port registers stay
where they are, on their clock leaves and scan chains. A port path has 671 ps for a buffer and a
wire, while the registers' other side runs into the satellites with a whole cycle of logic, so the
long wire belongs on the port side. On run 13's database each input meets a hold delay cell
(``HB4xp67``) that hold repair put ahead of the ``BUFx2`` port buffer, and each output meets
its port buffer. Those 656 cells move to the pins, and the ``BUFx2`` behind each hold cell stays
near the registers.

A ``BUFx2`` or an x1 gate does not drive 124 um. On run 12's database, with port buffers at the pins
and no repeaters, 289 pins broke the 320 ps slew limit at SS, up to 584 ps, and the ready outputs
missed setup by up to 34 ps. With a ``BUFx4f`` on each long wire no ready output failed, and run
13's global-route database had no pin over the limit. On run 12's, 22 pins stayed over it where a
moved hold cell's net fans out to logic across the west band, and slew repair cleared them. Run 13's
final database is a different case, described below.

The misses left after the repeaters all start at ``rsp0_ready``, which is not registered at its pin.
It enables group 0's response output register in the distributor through an ``OR2x2`` and a fanout
tree, and now runs from the north-west corner down to that gate and then to the east band. Before
repair it missed by 66 ps on 156 endpoints of run 13's global-route database (112 ps on 166 of
run 12's), and setup repair closed it by sizing and SLVT swaps along that tree. No register, clock
tree cell or clock net changed.

Results
-------

Run 12's final database has no port buffers, so the script adds them there. Run 13's global-route
database (``5_1_grt.odb``) has them, and served as a rehearsal of run 13's final database before
that existed. Run 13's final database is the real case. Instances are counted against the standard
cells of the start database, without taps, tie cells and fill. Slack is WNS at global route, in ps.

==================================  ================  ================  ================
Figure                              Run 12 final      Run 13 global     Run 13 final
                                                      route
==================================  ================  ================  ================
pins moved, pins in place           656, 1,696        656, 1,696        656, 1,696
port cells moved                    513               656               656
port buffers added                  143               0                 0
repeaters added                     656               656               656
added by repair                     119               17                200
instances added, moved, resized     918, 522, 60      673, 666, 75      856, 669, 76
changed, of standard cells          1,491 (2.42%)     1,403 (2.23%)     1,587 (2.52%)
overflow, both rounds               0, 0              0, 0              0, 0
func setup SS before repair         -112.1            -65.9             -124.6
func setup SS                       +31.1             +30.4             +27.4
func hold FF                        +10.8             +11.3             +11.3
shift setup SS                      +428.5            +394.0            +393.9
shift hold FF                       +10.8             +11.3             +11.3
slew, capacitance over limit        0, 0              0, 0              0, 0
run time (4 threads)                7 min             5 min             9 min
==================================  ================  ================  ================

The 218 and 203 fanout figures that the reports list are the clock tree's leaf buffers over the
flow's own limit of 20, the same as in revision A. A full global route of every unrouted net of run
12's result, in a separate session, also ended without overflow (2,065 nets, 133,737 um), with the
existing wires taken out of the capacity. On run 12's result the wires of every unchanged net are
exactly as revision A left them, and the changed nets have none. On run 13's final result 64,204
nets keep revision A's wires unchanged and 1,458 have none: the 1,456 changed nets and the two
nets of ``_54845_`` described below, which the detailed router must route with them.

For run 13's final database the two sessions of ``make revision-b`` were run by hand, with
``FLOW_DIR`` on a folder that holds a copy of the database, because in such a folder make would
rebuild the flow up to ``6_final.odb`` first.

Stop on run 13's final database
-------------------------------

The first version of the script stopped in slew repair on this database, after the first round::

    [WARNING EST-0026] Missing route to pin _54845_/A1 in net net4471.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout4488/Y' and net
    'net4471' at grid (14535, 133095): found route to 17 pins, expected 18

The ECO has no part in it. A session that loads revision A's final database, runs an incremental
round with nothing changed and then ``repair_design`` stops with the same error, and the warning
names ``_54845_/Y`` in ``_00093_`` too. The same session without the round gives no warning.

The global router puts a cell pin in the gcell of its preferred access point. ``_54845_`` (an
``OA21x2`` at (12.9, 139.6) um, mirrored) has its ``A1`` and ``Y`` pins across the gcell edge at
y = 139.65 um. In the global-route database their access points lie 81 nm above the cell's origin,
inside the guides of ``net4471`` and ``_00093_``. Pin access in the detailed router moved them to
45 nm, 15 nm below the edge, and the guides kept from global route do not reach that gcell. These
are the only two pins of revision A's final database whose preferred access point lies outside
their net's guides. Run 13's global-route database has none, nor has run 12's final database.
After an incremental round the router places the two pins on those points, and the routes loaded
from the guides miss them.

Marking the two nets for rerouting, as tried first, did not help, because the incremental round
reroutes a dirty net only when one of its pins has changed gcell. It rerouted 1,965 nets with or
without them. The script now looks for pins whose preferred access point is outside their net's
guides before it loads the guides. It takes one such pin off its net, starts the round and connects
the pin again, so the router sees the pin arrive and reroutes the net. On this database it finds
the two pins of ``_54845_``, the round reroutes 1,967 nets, and no EST-0026 warning follows.
On the other two databases the check finds nothing, so their figures stand. Those runs were not
repeated with the new script.

The first round is harder here than on the global-route database. The router takes revision A's
wires out of the capacity, so it reports 2,314,710 resources against 3,266,398, and the repeaters'
output nets take M4 to M7 instead of M3 (9,400 um on M3 and 69,900 um on M5 to M7, against 48,100
and 35,800 um). Before repair 44 pins were over the slew limit, 39 of them the inputs of the
``BUFx2`` port buffers behind the moved hold cells (up to 583 ps), and ``rsp0_ready``'s repeater
drove 38.6 fF against 21.5 fF. Slew repair added 196 buffers on 178 nets, which left setup 87 ps
short on 166 endpoints, and setup repair closed it with 111 resized instances (79 of them SLVT
swaps) and 4 buffers. In the second round the router rerouted 266 of the 526 changed nets, without
overflow.

Detailed route
--------------

First attempt: the whole router on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of ``eco/revision_b_route.tcl`` ran the detailed router with the flow's options
on ``revision_b.odb``, on run 13's final result (8 threads, beside a sign-off run). It was stopped
after 74 minutes as pass 2 began. Pin access took 5.4 min and track assignment 0.5 min, as in the
full route of revision A. By its sources, the router keeps the wires of routed nets in its first
three passes and routes only the others, but each of those passes still cost as much as a pass of
the full route.

==============================  ======================  ==========================
Figure                          Revision A, full route  Revision B, first attempt
==============================  ======================  ==========================
pass 0 markers, time            22,807, 29.1 min        16,554, 33.0 min
pass 1 markers, time            2,559, 43.8 min         2,007, 32.9 min
markers at the end              0 (7 passes, 1 h 57)    not reached
peak memory                     22.2 GB                 24.0 GB
==============================  ======================  ==========================

After pass 1, 84 M1 spacing markers remained exactly as in pass 0. The run was stopped before its
report file was written, so they were not located. No held-net routing runs on M1 in the method
below, and a search of the ECO database found no M1 or V1 shape of another net inside the outline
of any new or moved cell. The method below reports no marker on M1 in any pass.

Routing the changed nets alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route now runs in three steps, so that every net that the change does not touch keeps its wires
by construction.

1. ``REVISION_B_STEP=export`` of ``eco/revision_b_route.tcl`` opens ``revision_b.odb``, connects
   the new cells to the supplies, lists every net of two or more pins without a wire (the nets to
   route), writes their guides from the incremental global route, and writes the DEF.
2. ``eco/revision_b_held.py`` reads the kit's LEFs and that DEF in a scratch session, since the
   detailed router crashed on a database read back from ``.odb``. Every other routed net is held:
   up to run 16 it became a special net whose wires were special wiring, shape by shape, and since
   run 17 its wire stays as it is with the ``FIXED`` type (see "Corner spacing against held wires"
   below). The router keeps either as it is and routes around it. The script then reads the guides
   and runs the detailed router with the flow's routing layers.
3. ``eco/revision_b_splice.py`` opens ``revision_b.odb`` and the scratch result and copies each
   routed net's wire across, opcode by opcode, with layers and vias taken by name and junctions
   renumbered. It checks each copy against its source, and compares the encoding of every other
   net's wire before and after, so that a lost or altered wire stops the run.

The finish step of ``eco/revision_b_route.tcl`` then fills the rows as ``flow/finish.tcl`` does,
writes ``revision_b_final.odb``, its DEF and netlist, extracts and times both corners, and streams
the GDS through revision A's run-time layer map.

Pin strip
~~~~~~~~~

The first scratch route, on the prototype ECO database, reported 172 markers within 2 um of the
west edge in the north third after pass 1, most of them shorts between a new group 0 pin and a
group 2 net::

    violation type: Short
        srcs: net:req0_flit[90] net:req8_flit[90]
        bbox = (0.2760, 135.6000) - (0.3170, 135.6240) on Layer M4

Group 0's pins now use the second slot of each pin pair in the north third, between group 2's
pins. In revision A those slots were free, and group 2's pin wires used them. ``req8_flit[90]``
comes in on M6 at y = 135.568 um and drops through M5 to an M4 wire that starts at x = 0.288 um
on the track of ``req0_flit[90]``'s new pin, which ends at 0.200 um. A held wire cannot move off a
new pin, so the ECO now also reroutes every other net with wiring in the north third's pin strip,
up to 1.5 um from the edge. That added 701 nets, and the markers in the strip fell from 172 to 2
after pass 1.

Port band
~~~~~~~~~

With the pin strip rerouted, the scratch route of the ECO database (3,023 nets, 12 threads) went
as follows, pass by pass, before it was stopped:

=====  =======  ========
Pass   Markers  Time
=====  =======  ========
0      6,731    7.8 min
1      2,461    9.2 min
2      2,006    3.4 min
3      1,139    3.0 min
4      898      2.5 min
5      789      2.4 min
6      697      2.1 min
7      658      2.1 min
8      638      2.6 min
9      554      3.9 min
10     479      5.2 min
=====  =======  ========

After pass 7, 632 of the 658 markers lay between 2 and 15 um from the west edge in the north third,
most of them between x = 7 and 12 um and y = 138 and 156 um, and 417 were between a routed net and a
held one (``_05758_`` against ``revision_b_repeater_199_net`` on M2, for example). That is the
north third's port band, where group 0's 656 port cells and 520 input repeaters now stand beside
group 2's port cells. With the band's other wires held, the router had too little room there and
gained less with each pass. The ECO therefore reroutes every other net with wiring in that band,
up to 15 um from the edge. That makes 4,818 nets in the band and 6,786 rerouted at global route,
without overflow.

With the band rerouted, the scratch route of 7,123 nets (12 threads) went as follows:

=====  =======  ========  =====  =======  ========
Pass   Markers  Time      Pass   Markers  Time
=====  =======  ========  =====  =======  ========
0      9,287    9.4 min   7      204      2.4 min
1      3,548    10.2 min  8      166      3.6 min
2      3,004    4.8 min   9      100      3.3 min
3      1,265    6.9 min   10     93       3.9 min
4      858      5.9 min   11     51       2.5 min
5      695      4.3 min   12     44       2.8 min
6      345      3.5 min   13     44       1.7 min
=====  =======  ========  =====  =======  ========

From pass 9 on, 23 markers stayed exactly as they were, each a short on M2 between a routed net and
a held one, and from pass 12 on 18 more between routed nets, so the run was stopped in pass 14. The
23 lie in the east half of the west band, at the output pins of ``BUFx6f`` wire buffers that slew
repair added (``wire11575`` on ``net11558``, for example). Revision A's M2 wires of other nets run
over those pins, and a held wire does not move. The 18 lie in one spot, x = 10 to 12 um and y = 139
to 141 um. There legalization had packed group 0's port cells and repeaters into the free sites of
group 2's port logic: in the box from (7, 136) to (13, 158) um, 786 cells now take 80.1% of the
area with 2,429 signal pins, against 430 cells, 50.1% and 1,717 pins in revision A.

Both are fixed at the cause in the ECO. Legalization keeps one free site on each side of every
changed cell, and every other net with a wire or via on M1 or M2 over a changed cell is rerouted
with the changed nets, after the first round and again after repair.

With those two changes the ECO changed 1,578 standard cells (857 added, 698 moved, 66 resized,
2.51%), rerouted 236 covering nets in the first round and 566 after repair, and met setup (+30.4
ps, east ports +31.8 ps, group 0's ports +81.9 ps) and hold (+11.3 ps) at global route without
overflow or slew misses. Its scratch route of 7,906 nets went as follows before it was stopped:

=====  =======  ========  =====  =======  ========
Pass   Markers  Time      Pass   Markers  Time
=====  =======  ========  =====  =======  ========
0      10,935   12.5 min  6      274      2.7 min
1      3,801    13.4 min  7      172      3.0 min
2      3,338    6.7 min   8      150      4.0 min
3      949      7.0 min   9      126      4.2 min
4      471      4.4 min   10     69       4.7 min
5      367      3.3 min
=====  =======  ========  =====  =======  ========

Pass 5 already had half the markers of the port band's route at that pass. From pass 8 to pass 10,
12 or 13 markers stayed between a routed net and a held one, at four places. Each is a pin of an
unchanged cell on a rerouted net, next to a held wire that serves another pin of the same or the
next cell. At ``_58491_`` (``OA222x2``) the rerouted ``net3490`` enters pin ``B1`` while
``_07698_``'s held M2 jog to pin ``B2`` lies 90 nm below the cell, so the end-of-line keep-out
fails. At ``_77118_`` a held M2 wire of ``_48386_`` runs 8.7 um along the row just over the
cell, across the access to pin ``C`` of the rerouted ``net4010``. The router cannot reach such a
pin without moving the held wire, so the run was stopped.

The rule for covering nets therefore now takes every cell with a pin on a net to reroute, not only
the changed cells, and looks 0.1 um beyond each cell's outline. With it the first round reroutes
12,513 nets (4,818 in the port band and 5,727 covering nets besides the changed ones) and the
repair round 3,034 (2,532 covering nets), without overflow. The cells, their places and the timing
at global route are exactly those of the previous ECO (setup +30.4 ps, hold +11.3 ps, shift setup
+391.9 ps), and its ``[frozen]`` table is the same. Its scratch route holds 51,199 nets and routes
15,320. It reported 16,986 markers after pass 0 (16.0 min), 6,265 after pass 1 (14.9 min) and
5,323 after pass 2 (10.4 min), and was still running when this record was written.

The release run's route
~~~~~~~~~~~~~~~~~~~~~~~

Run 15 (see Runs) built revision A again from a clean clone and ran this ECO and scratch route on its
final database, with the scripts of commit ``b7bd419``. The ECO gave exactly the figures above
(12,513 and 3,034 nets rerouted, 1,578 changed cells, setup +30.4 ps, hold +11.3 ps). The scratch
route held 51,199 nets (952,316 shapes) and routed 15,320 on 12 threads, beside revision A's sign-off
run on 3. Its passes, with the markers that involve a held net and those on M1 counted from the
router's report of each pass (the first pass writes none):

=====  =======  ========  ============  =====
Pass   Markers  Time      Held net      M1
=====  =======  ========  ============  =====
0      21,067   17.4 min  (no report)
1      6,455    17.9 min  2,024         10
2      5,446    8.6 min   1,597         3
3      1,520    8.1 min   150           0
4      876      6.5 min   77            0
5      661      4.9 min   70            0
6      529      3.5 min   65            0
7      443      4.4 min   64            0
8      436      7.3 min   59            0
9      226      4.9 min   59            0
10     200      6.8 min   59            0
=====  =======  ========  ============  =====

The earlier stopped route of this ECO gave the same figures pass for pass as far as it went (pass
4), so the route repeats at 12 threads. Of the 13 markers on M1, six in pass 1 were spacing
markers between two nets at their pins, gone in pass 2, and the rest were the router's own recheck
markers. The 84 M1 markers that stayed in place under the whole router did not appear.

From pass 8 to pass 10, 55 of the 59 markers with a held net stood exactly in place, between 18
pairs of nets with one held net in each. The five pairs that were looked at are the same case as
in the route before: a rerouted net must reach a pin next to a held wire that serves another pin
of the same cell. In each of them the rerouted net is a fanout net of about 20 loads whose driver
did not change, so it is rerouted by a rule, not by a cell change (``net3490`` into
``_58491_/B1``, against ``_07698_``'s held wire to ``_58491_/B2``). The covering rule looks at the cells of the nets that it starts
from, so it does not see the cells that its own covering nets reach. The route was stopped in pass 11.

Two wider rules were measured on the ECO database before anything was changed. Taking the covering
rule once more over the cells of the covering nets adds 28,627 nets (43,947 to route, two thirds
of the block), and a second and third round bring that to 66,403, every net of the block. Taking
only held M1 and M2 wiring within 60 nm of a pin of a net to route adds 18,542 nets, and catches 11
of the 12 stuck nets checked. Either would make the route a full route again.

The scratch route therefore releases the held nets that stand in its markers. It stops the first
round after eight passes, when the markers with a held net have settled, takes the special wiring
of each such net away, gives the net guides over the gcells of its old wire, and runs the router
again, up to three rounds. ``revision_b_released_nets.txt`` lists the released nets, and the splice
replaces their revision A wires with the new ones and keeps checking every other net's wire.

The first route with released nets repeated the passes above and ended its first round at 436
markers after pass 8, with 18 held nets in them, the same 18. It released them with 484 guides, and
the second round stopped at once::

    [WARNING DRT-0216] Pin PIN/rsp1_flit[46] not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net rsp1_flit[46]

The same came for ``rsp1_flit[92]`` and for an SRAM read data net at its ``rdata_out[29]`` pin. The
first reading, that the router takes a pin as reached only under a guide marked as connected to a
terminal, was wrong. Each released net's guides were made to cover its pins' own shapes and marked
so, and a short test in a new scratch session, with four of the released nets (the two ports, the
SRAM net and ``_07698_``) as the only nets with guides, routed all four in three passes, with one
marker in the first and none after. But the next whole route (commit ``e78baaf``, 12 threads)
repeated the first round to the marker (436 after pass 8, the same 18 nets, now 527 guides) and
stopped in the second round in the same way, with three ``DRT-0229`` errors (``genGuides_split
split_indices is empty on V1``) before it.

The difference between the test and the route is the session. The router's check that a pin is
covered looks for one of the pin's access points under a guide, and the second ``detailed_route`` of
one session found the pin access of the first: both rounds report 3,092 pins and 132 SRAM access
points, although the second had two ports and an SRAM pin more on nets to route. In the first round
those nets were held, so their port and SRAM pins got no access point, and no guide can cover one.
Standard cell pins take their access from the cell's pattern, which is why only port and SRAM pins
failed.

Each round of the router therefore now runs in a process of its own. A round that releases held nets
writes the scratch block as DEF (held nets as special wiring, routed nets with their wires, released
nets with none) and the released nets' guides to ``revision_b_released.json``, and make starts the
next round on them. Writing the held nets' special wiring to DEF and reading it back gives the same
952,316 shapes, net for net (a probe on this ECO's export). In a round after the first, the nets
that an earlier round routed have wires, and by its sources the router keeps such wires in its
first three passes and routes only the nets without them, then repairs markers as usual.

Run 16: rounds in processes of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16 (see Runs) is this route on the project's own build folder, with revision A and the ECO as
run 15 made them, on 12 threads with nothing beside it. The first round, from the scripts of
commit ``e78baaf``, gave run 15's passes to the marker and ended after pass 8 with 436 markers and
the same 18 held nets in them, in 59.9 minutes (pass 0 took 12.2 minutes alone, against 17.4 beside
a sign-off run). Its second round in the same session stopped as described above.

The second round then ran in a process of its own, on the DEF and the listing of released nets
that the first round writes with commit ``1c4e777``. Its first try stopped before routing on three
and then four errors of the form::

    [ERROR DRT-0229] genGuides_split split_indices is empty on V1.

Five of the 18 released nets had one guide on V1, a cut layer, taken from a pin shape on V1. The
script now makes guides on routing layers only, and the listing of that round was cut to the same
522 guides by dropping the five V1 entries, which is what the script now writes, instead of
running the first round again. With that the second round passed guide checking with 133 SRAM
access points (132 in the first round: the released SRAM net's pin had none there) and routed.
The router numbers its passes on when it skips one (22, 28 and 29 here); from pass 11 on it
alternates between passes over the guides' tiles and over stubborn tiles:

=====  =======  =====  =======  =====  =======
Pass   Markers  Pass   Markers  Pass   Markers
=====  =======  =====  =======  =====  =======
0      464      10     84       20     1
1      409      11     21       21     1
2      410      12     9        23     1
3      273      13     8        24     1
4      255      14     8        25     1
5      254      15     8        26     1
6      241      16     18       27     1
7      193      17     18       30     1
8      167      18     4        31     1
9      134      19     1
=====  =======  =====  =======  =====  =======

No marker of that round has a held net in it; they lie between routed nets, most of them in the
north third's port band at x = 10 to 20 um, y = 140 to 150 um, and between routed nets and the
supply. 85 markers stood in place from pass 7 to pass 9 and were cleared by pass 19. The one that
is left, in every report from pass 12 on and alone from pass 19 to pass 31, when the round was
stopped, is a spacing marker on M4 between ``VSS`` and the output net of
repeater 279, 12 nm high at (13.21, 141.49) um. The router takes about 80 s a pass there, and
would have gone on to pass 64.

The script therefore stops a round after the first at 24 passes and, when a round ends with markers
but no held net in them, takes the wires off the routed nets in its markers and runs a further
round, whose first three passes route only nets without wires. The second round was run again from
the first round's DEF with the script as committed. It repeated the passes above to pass 24, ended
with the same marker (90.6 minutes for the round), and took the wire off
``revision_b_repeater_279_net`` for a third round.

The third round (45.2 minutes) read the second round's DEF. Its first three passes routed that net
alone, across the port band, where it made shorts with eight nets on M2, M4 and M5; the repair passes
then cleared them and the rest:

=====  =======  =====  =======
Pass   Markers  Pass   Markers
=====  =======  =====  =======
0      51       4      25
1      49       5      25
2      52       6      6
3      34       7      0
=====  =======  =====  =======

The scratch route of revision B thus ended with no marker, every one of the 15,320 changed and 18
released nets routed. Its first round came from the script of commit ``e78baaf``, whose first round
is the same as the committed one's, and the second round's listing was cut by hand as described
above, so make's checksum of the route's inputs was written again before the splice.

Splice and finish
~~~~~~~~~~~~~~~~~

``make`` then ran the splice and the finish step on the scratch result of run 16. The splice
reports::

    splice: 15338 wires copied of 15320 changed nets and 18 released by the scratch route
    splice: 51181 other nets with wires, 0 lost and 0 altered

so every net that the change order does not touch keeps revision A's wire, shape for shape, and
the 18 released nets have new ones. The finish step (3.4 minutes) filled the rows, extracted both
corners and timed them at revision B's budgets::

    func     setup ss  wns -31.9 ps  tns -96.9 ps
    func     hold  ff  wns 1.1 ps  tns 0.0 ps
    func max slew violations 4
    func max capacitance violations 0
    cells 63787  slvt 480 (0.8%)  fill 316332

Setup misses at nine endpoints, all ``bb_link_flit`` registers of the satellite-to-backbone link,
from -1.8 to -31.9 ps. The worst path starts at ``g_satellite[2].u_satellite.has_credit[3]`` and
ends with an ``OAI21x1`` (``_60044_``, in the north third's port band at (5.3, 139.6) um) that
drives ``send_flit[132]``, 100 um of wire to ``bb_link_flit[644]`` at (88.8, 150.4) um: 22.1 fF,
282 ps of slew and 141 ps of cell delay. That net is one of the rerouted ones, and its wire is
100.0 um long against 100.4 um in revision A, so the length of that last wire did not change;
where the 62 ps between global route (+30.4 ps) and the extracted wires went along the path was
not yet traced. The four slew misses are 329.2 ps at ``bb_link_flit[413]``'s D pin, 322.5 and
322.2 ps at the inputs of two port buffers, and 322.5 ps at ``_59612_``, against 320 ps. The
GDS, DEF, netlist and SPEF of ``revision_b_final`` were written. Hold at FF passes, by 1.1 ps.

Timing ECO
~~~~~~~~~~

Revision B's timing ECO is ``eco/revision_b_eco.tcl``, a stage between the splice and the finish
step: it opens the spliced database with revision B's constraints, extracts, and swaps cells to
their SLVT twins by the rules of revision A's ``flow/eco.tcl`` (every cell on each path under a
5 ps margin at SS, then the driver of each pin over the slew limit, then back to LVT on any hold
path under 3 ps at FF). A twin has the same outline, pins and metal, so no cell moves and no wire
changes. It writes the swaps to ``revision_b_swaps.txt``, and the finish step makes them on the
spliced database, which keeps the router's patches, before it fills the rows. Revision A's scripts
stay as they are, so the swap rules are repeated in the new script. On run 16's spliced database::

    routed   setup ss  wns -31.9 ps  tns -96.9 ps
    routed   hold  ff  wns 1.1 ps  tns 0.0 ps
    eco: setup round 1, 16 paths under the margin, 30 cells to SLVT
    eco: 3 slew drivers to SLVT
    eco: 33 cells swapped to SLVT, 0 put back for hold
    eco      setup ss  wns 11.1 ps  tns 0.0 ps
    eco      hold  ff  wns 1.1 ps  tns 0.0 ps

and the finish step then reported, on its own extraction of the final database::

    33 cells swapped to SLVT by the timing ECO
    func     setup ss  wns 11.1 ps  tns 0.0 ps
    func     hold  ff  wns 1.1 ps  tns 0.0 ps
    func max slew violations 0
    func max capacitance violations 0
    cells 63787  slvt 513 (0.8%)  fill 316332

The 33 swaps come on top of the ECO's 1,578 changed cells, so at most 1,611 of revision A's 62,930
standard cells (2.56%) are added, moved or resized; whether any swapped cell was already among the
1,578 was not counted. Make's checksum of the route's inputs was written again by hand once more
before this stage, since the finish step's script also holds the export step, which did not change.
These are the flow's own figures; sign-off has not judged them.

Sign-off probe and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 16's final database, ``signoff run signoff/honiton_noc_rev_b.toml --only
slack,electrical,routing,lvs,frozen,equiv,drc -j 12`` was run as a probe in a folder of its own.
It is not the sign-off run and records nothing. The tool's lines, in the order they came::

    PASS  equiv        6 of 6 items passed, 156 s
    FAIL  frozen       4 of 5 items passed, 300 s
            fail listed: 1 frozen.except names that match no change: FILLER*
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 414 s
    FAIL  drc          3 of 5 items passed, 779 s
            fail rule/M2.S.6: 64 of 'Min. corner-to-corner spacing between two M2 : 20nm' at
            (19.07, 137.03) in honiton_noc, (7.51, 92.20) in honiton_noc, (8.63, 95.25) in
            honiton_noc and 61 more; stock blocks have none
            fail rule/M3.S.6: 203 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
            (9.35, 91.42) in honiton_noc, (6.22, 89.70) in honiton_noc, (5.79, 93.82) in
            honiton_noc and 200 more; stock blocks have none

The probe's ``routing`` item came last::

    FAIL  routing      5 of 8 items passed, 1319 s
            fail rules/Corner_Spacing/M2: 261 in .../routing/violations.txt: _00426_ and net3691
            at 106.981 84.375 um, _00719_ and _21979_ at 53.953 116.973 um, ... and 258 more
            fail rules/Corner_Spacing/M3: 789 in .../routing/violations.txt: ... and 786 more
            fail rules/Corner_Spacing/M4: 16 in .../routing/violations.txt: ... and 13 more
    figures: wire_length_um=6.1904e+05 period_ns=1.1765 setup_slack_ns=0.01109 hold_slack_ns=0.001146
    SIGNOFF FAIL honiton_noc_rev_b (not signed off): 4 passed; failed: frozen, routing, drc

so the whole block has 1,066 corner-spacing misses by the kit's own routing rules. By the net names
in the check's list, every one of them lies between a rerouted net and a held one, the same case as
the DRC deck's markers below. Sign-off's figures agree with the flow's: setup +11.1 ps and hold
+1.1 ps. Its wire length, 619,040 um, is 131,030 um (27%) more than revision A's 488,010 um. A probe
script summed each net's wire in both final databases (the database's own lengths, 488,578 and
619,707 um): the 857 new nets, mostly the repeaters' long wires from group 0's new pins down to
the port registers, carry 118,541 um, the other rerouted nets 181,794 um against 169,210 um in
revision A (+12,584 um, 7.4%), and the 51,181 held nets exactly revision A's 319,179 um. The
growth is thus the change order's own wire, and the detours of the rerouted nets are a small part
of it.

``slack`` passing means setup at SS and hold at FF in both modes at revision B's budgets, on
sign-off's own extraction. ``frozen`` failed only because the table excepted the fill, which did
not change: the ECO no longer writes that entry, the committed table was cut the same way, and
``--only frozen`` on the same database then passed (5 of 5). The revision B database in the build
folder still comes from the ECO script before that change.

The DRC miss is new. Revision A's sign-off (runs 13 and 15) found no M2.S.6 or M3.S.6 marker, and
the detailed router reported none here, so it does not check that corner-to-corner rule. The 267
markers are spread over the block, from x = 0 to 115 um, in 48 squares of 10 by 20 um (40 of them
in the one at x = 0 to 10 um, y = 80 to 100 um, in the west band's middle third), so they are not
confined to the port band. A probe script read the final database and took, for each marker, the
nets with a shape on its layer within 25 nm: every one of the 267 lies between a rerouted net and a
held one. At the first M2 marker, ``net3499`` (rerouted) ends at x = 7.502 um with its wire at
y = 92.178 to 92.196 um, and ``_07692_`` (held) starts at x = 7.510 um at y = 92.214 to 92.232 um:
8 nm across and 18 nm up, 19.7 nm corner to corner, under the 20 nm of M2.S.6. The other two
looked at are the same shape of case (``_07352_`` against ``_14467_``, ``_38562_`` against
``_38581_``).

The first reading was that the held boxes caused it. Each held segment is a special-wiring box of
shape type ``NONE``, and by its sources the router reads such a box as a path with the extended end
style, half a width (9 nm on M2) beyond each end, so it would have seen ``_07692_``'s wire start at
x = 7.501 um, over ``net3499``'s end, as a side-by-side run 18 nm away instead of a corner. A probe
tested that: in a scratch session of the export's DEF with every other net held, it routed only the
228 rerouted nets of the 267 markers (6 passes, 6 threads), once with the held boxes as ``NONE`` and
once as ``COREWIRE``, which the router reads with truncated ends, and counted the corners under
20 nm between their new M2 and M3 shapes and held shapes. ``NONE`` gave 570 on 146 nets and
``COREWIRE`` 470 on 141 nets. The end style is thus at most a small part of it: the router keeps
corner spacing between its own nets, as revision A's clean routing item shows, but evidently not
against held special wiring.

The project's checks passed on the same database (``make`` with ``CHECK_ODB`` and ``CLOCK_ODB``
on ``revision_b_final.odb``): scan shift through all 16 chains (15 of 656 or 657 flops on
``clk``, one of 556 on ``cfg_clk``), the reset X check, SLVT share 0.79% (513 of 64,567 cells),
utilization 52.04%, the clock report (``clk`` mean 305.8 ps at SS and 182.3 ps at FF, skew 54.6
and 43.1 ps, every port register within the bound, at +29.5 ps of the mean at most; ``cfg_clk``
236.1 and 134.7 ps), and ``scripts/frozen_compare.py``: supply wiring identical (60,642 shapes),
the 1,696 pins outside group 0 identical, group 0's 656 pins in the north third in revision A's
order, the SRAMs in place, the outline identical, and 1,609 of 62,930 standard cells changed
(2.56%: 857 added, 97 resized, 698 moved, none removed). The clock tree's cells did not change, but
``clk``'s mean insertion delay at SS rose by 14.7 ps over revision A's 291.1 ps, since some clock
nets were rerouted with the changed nets.

Corner spacing against held wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's own checker (``drt::check_drc``, which sign-off's routing item runs in tiles) was then
run on one window, 6 by 5 um at (104, 82) um around the first marker of sign-off's list, on
three databases with the same shapes:

==================================================  ====================
Database                                            Corner Spacing
==================================================  ====================
final database, every net routed wiring            4
scratch result, held nets as special wiring         0
final database with the held nets' wires FIXED      4
==================================================  ====================

The checker does not look for corner spacing between a routed shape and special wiring, and it does
against fixed regular wiring. DEF's ``FIXED`` wire type says that a tool may not change the wire,
and by its sources the router reads such a net as fixed and never rips it up. The scratch route now
holds every other net that way: its first round copies the export's DEF with ``+ ROUTED`` turned
into ``+ FIXED`` on each held net, checks that every held net's wire reads back as ``FIXED``, and
a released net loses its fixed wire instead of its special wiring.

The probe of the 228 nets was run again with the held nets fixed (8 threads). It ended with no
marker after four passes (1,519, 40, 8 and 0 markers; 22.9, 20.4, 1.6 and 0.3 minutes), and a
script found every one of the 51,199 fixed wires shape for shape as the export wrote it. The
router's checker on the whole result found 42 corner-spacing markers, none of them on the 228
routed nets. The result has 15,092 changed nets without wires, and the checker's markers depend on
its window (a window around two of the 42 found neither, nor does revision A's final database give
the same list in such a window as sign-off's tiled check does), so they were not read further. The
corner count by the probe's own script rose from 470 to 1,044, which shows that script to count
shapes of a net's own polygon as corners, so it was not used again.

The first whole route with fixed held wires (run 17, commit ``3d3e20e``, 12 threads) reported
34,386 markers after pass 0 (20.7 minutes, against 21,067 in 17.4 minutes with special wiring),
since the router now sees the end-of-line keep-outs and spacings to held wires, and 3,117 after
pass 1 (25.7 minutes, against 6,455), 962 of them with a held net. Pass 2 then stopped::

    [ERROR DRT-1231] Pin g_backbone\[2\].u_backbone.slot_flit\[373\]$_DFFE_PP_/SI does not have access point

The pin is on ``_06285_``, a held net whose fixed M2 wire ends on it. By its sources, the router
takes a wire end on a pin as a connection and wants one of the pin's access points inside the
worker's box. It computes access points per cell pattern in its own session, and this session's
differ from revision A's: revision A's final database has one for that pin. With special wiring
the router never looked at a held net's pins. The scratch session now takes the held nets' cell
pins off their nets for the router and connects them again after it, so that such a pin is an
obstacle like any other net's pin. Ports first stayed on their nets, since the router crashed
(signal 11 in ``processBTermsAboveTopLayer``) on a port without a net. That route (commit
``ac15a6a``) reported 36,418 markers after pass 0 (27.0 minutes) and then stopped in the
router's connectivity check::

    Error: req5_flit[103] 1 pin not visited #guides = 18
    Error: checkConnectivity break, net req5_flit[103]

The held wire of that group 1 port does not end on the port's access point of this session either.
Each held port now goes on a single-pin net of its own for the router, and back to its net after.

With that (commit ``6d20e9f``) the first round ran its eight passes:

=====  =======  ==========  =====  =======  ==========
Pass   Markers  Time        Pass   Markers  Time
=====  =======  ==========  =====  =======  ==========
0      36,446   25.3 min    4      565      5.1 min
1      4,966    29.7 min    5      449      4.2 min
2      2,310    17.7 min    6      381      4.4 min
3      792      8.5 min     7      341      3.5 min
=====  =======  ==========  =====  =======  ==========

and ended after pass 8 with 333 markers (108.9 minutes in all). From pass 1 to pass 3 the markers
with a held net fell from 1,514 (488 held nets) to 69 (33 held nets), and at the end none has a
held net in it, against 59 markers with 18 held nets at the same point with special wiring. The
333 are 160 end-of-line keep-outs, 79 shorts, 46 metal spacings, 37 end-of-line spacings, 9 cut
spacings and 2 cut shorts between routed nets, so the round ripped up the 159 routed nets in them
for a second round. That round stopped in pass 0::

    [ERROR DRT-1231] Pin u_rsp_dist.entry1_flit\[19\]$_DFF_P_/D does not have access point

``_00905_`` is a changed net, routed in the first round, whose wire ends on that pin where the
first round's session had an access point and the second round's session has none inside the
worker. The router computes access points once per cell pattern and skips pins without a net, and
which pins of a pattern's first cell are detached decides what the pattern gets, so the same pin
can have different access points in two sessions. The route is therefore not finished. The next
steps are to give the first round enough passes to end without markers, so that no later round
reads routed wires back, or to rip up, at the start of a later round, every routed net whose wire
ends on a pin without an access point in that session.

Run 18: one long first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 18 rebuilt both revisions from the sources in an empty build folder (commit
``9bbde5a``). Revision A came out as in runs 13 and 15 at every stage (setup +10.5 ps, hold
+1.6 ps on the final database), and revision B's ECO as in runs 14 to 16 (857 added, 698 moved, 66
resized, 2.51%; +30.4 ps and +11.3 ps at global route), with the frozen table equal to the
committed one.

The scratch route now gives its first round up to 40 passes, and the router ends a round at the
first pass without markers. A later round no longer reads routed wires back as routed. It marks
every net with a wire ``FIXED``, those routed by earlier rounds too, and routes only the nets that
the round before it ripped up or released, so that no wire ends on a pin whose access point the
new session lacks. A round that ends with markers rips up the routed nets in them and every routed
net with a shape within a micron of one, to give the next round room to move, and releases the
held nets in them as before. The splice copies a wire that a later round held fixed as routed
wiring.

The first round repeated run 17's passes to the marker (36,446 after pass 0, 333 after pass 8)
and went on:

=====  =======  ========  =====  =======  ========  =====  =======  ========
Pass   Markers  Time      Pass   Markers  Time      Pass   Markers  Time
=====  =======  ========  =====  =======  ========  =====  =======  ========
8      333      3.4 min   17     362      1.5 min   26     224      20.2 min
9      205      2.6 min   18     118      6.0 min   27     126      7.3 min
10     124      2.3 min   19     61       2.6 min   28     86       10.1 min
11     110      2.5 min   20     48       4.3 min   29     44       3.4 min
12     80       2.8 min   21     24       1.1 min   30     44       5.3 min
13     71       2.8 min   22     16       0.5 min   31     37       1.9 min
14     71       4.8 min   23     15       1.3 min   32     35       1.8 min
15     71       4.5 min   24     11       0.4 min   33     2,609    1.7 min
16     10       4.5 min   25     1,261    1.6 min   34     581      42.9 min
=====  =======  ========  =====  =======  ========  =====  =======  ========

Passes 0 and 1 took 34.2 minutes together. The markers fall steadily between passes 17, 25 and
33, and jump at each of those. These are the router's passes that rip up every net of a tile
(``RipUpMode::ALL`` in its schedule), which it runs in its incremental mode when the design has
fixed nets, and which here rip up every routed net of every tile, with tiles of 7, 5 and 3
gcells. Pass 16 had 10 markers and pass 24 had 11, and each time the next such pass put back over
a thousand. After pass 24 the 11 markers were two end-of-line keep-outs at an SRAM's read data
pins, six metal spacings to ``VSS`` on M3 beside the supply straps at x = 7.9 and 13.3 um, two
shorts and one cut spacing, all in group 0's port band, none with a held net.

Still open
----------

* Routing and DRC: run 16's database has 1,066 corner-spacing misses on M2 to M4 and 267
  corner-to-corner markers in the DRC deck's 52 windows, each between a rerouted net and a held
  one, because the router checks no corner spacing against special wiring. The route with the held
  nets as fixed wiring (run 17) ended its first round with no marker against a held net and 333
  between routed nets, and its second round stopped on DRT-1231 (see above), so revision B has no
  routed database of that kind yet.
* The sign-off run of ``signoff/honiton_noc_rev_b.toml`` with ``--record``, with IR drop, ``rtl``
  and the timing audit, then revision B's hand-off views (``make signoff-b``) and the release run.
* Hold at FF is 1.1 ps on the flow's extraction, thinner than revision A's 1.6 ps.
