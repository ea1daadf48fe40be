Revision B ECO to global route
==============================

Revision B moves group 0's request and response buses (ports 0 to 3 and response channel 0, 656
pins) from the south third of the west edge to the north third in the same bit order, and moves the
memory controller farther away. The east request outputs then get 645 ps outside the block and the
response inputs 590 ps. ``constraints/func_rev_b.sdc`` is the functional constraints with those two
budgets changed. The credit input and the response ready keep 470 ps, and scan shift keeps 4 ns on
every port, so shift is timed with its revision A constraints.

``eco/revision_b.tcl`` makes the change on revision A's final database and stops after an
incremental global route, so that the change is judged before a detailed route is paid for.
``make revision-b`` runs it on the flow's final database and then times scan shift on the result
with ``eco/revision_b_timing.tcl``. Both modes are timed on global-route parasitics, setup at SS and
hold at FF.

What the script does
--------------------

1. It removes the fill, places every pin with the revision B map of the pin plan, and stops unless
   group 0's 656 pins moved and every other pin has exactly the shapes it had.
2. It moves the cell that each group 0 port meets to the port's new pin, and adds a port buffer
   (``BUFx2``) there where the port meets logic. A ``BUFx4f`` repeater then drives the long wire,
   beside the port cell for an input and beside the driver for an output.
3. It legalizes the new and moved cells with every other cell locked, destroys the wires of every
   net whose pins changed or whose cells changed, and reroutes those nets in an incremental global
   route, together with any net whose guides miss one of its pins. The west band's capacity
   setting of revision A is left out.
4. It repairs slew and setup on global-route parasitics with the flow's margins (25% slew, 20%
   capacitance, 30 ps setup), without buffer removal, pin swaps or cloning, and legalizes and
   reroutes what changed in a second incremental round.
5. It counts the added, moved and resized instances against revision A, checks that every changed
   cell is on both supplies, times the functional mode and writes ``revision_b.odb``.

The incremental route starts from the guides of every other net. Without them the router saw an
empty grid and the parasitics left those nets out, and hold then read -33 ps where a new session on
the same database read +10.8 ps.

Ports and repeaters
-------------------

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

``eco/revision_b_route.tcl`` takes ``revision_b.odb`` on in two sessions. The first
(``REVISION_B_STEP=route``, the default) opens it with the revision B constraints, runs
``global_connect`` and the detailed router with the flow's options and routing layers, checks
antennas and writes ``revision_b_route.odb``. It records each net's encoded wire before and after,
so that unchanged nets that lost or changed their wires are counted, and it never extracts. The
second (``REVISION_B_STEP=finish``) fills the rows as ``flow/finish.tcl`` does, writes
``revision_b_final.odb``, extracts and times the functional mode, setup at SS and hold at FF.

The database has 2,314 nets with two or more pins and no wires, not 1,458. The other 856 are the
nets of the added cells (656 repeaters and 200 repair buffers), which revision A never had. The
64,204 nets with wires hold 6,974,888 wire entries.

The first session was run by hand on run 13's final result (``FLOW_DIR`` on a folder that holds
it, 8 threads, beside a sign-off run), and was stopped after 74 minutes as pass 2 began. Pin access
took 5.4 min and track assignment 0.5 min, as in the full route of revision A. By its sources, the
router keeps the wires of routed nets in its first three passes and routes only the others. Each
of those passes still cost as much as a pass of the full route.

==============================  ======================  ==========================
Figure                          Revision A, full route  Revision B, ECO route
==============================  ======================  ==========================
pass 0 markers, time            22,807, 29.1 min        16,554, 33.0 min
pass 1 markers, time            2,559, 43.8 min         2,007, 32.9 min
markers at the end              0 (7 passes, 1 h 57)    not reached
wire length (um)                488,009                 476,219 before, 613,647
vias                            705,967                 692,151 before, 756,824
peak memory                     22.2 GB                 24.0 GB
==============================  ======================  ==========================

The ECO figures after pass 1 are the router's own. Those before it are revision A's wires without
the 1,458 destroyed nets, summed from a DEF of ``revision_b.odb``. The 2,314 new routes thus add
about 137,000 um and 65,000 vias, most of it on M5 to M7 (M5 115,505 um and M7 32,867 um, against
61,559 and 6,093 um after revision A's first pass). Shorts and end-of-line keep-outs made up most of
pass 0's markers (7,103 and 4,140), and after pass 1 84 M1 spacing markers remained exactly as in
pass 0. M1 carries no routing here, so these lie between pins or patches that the router does not
move::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing       84    360      0    160      0     29      0      7      0      1      0
    Short                0    244     10    135      2    123      1     44      0      6      0

The second session, the antenna check, the count of unchanged nets whose wires changed, and
extraction and timing on extracted wires were not run, since the route wrote no database. A router
run on revision A's unchanged routed database, for comparison, was not made either.

Still open
----------

* The detailed route must run to the end, which will take about two hours on 8 threads, and then
  the second session of ``eco/revision_b_route.tcl``. Its figures for timing on extracted wires,
  slew and capacitance, final markers and unchanged nets whose wires changed are still missing. The
  84 M1 spacing markers must be located before then.
* Sign-off of revision B needs its own configuration: the functional mode on
  ``constraints/func_rev_b.sdc``, tighter east port budgets (0.645 ns out, 0.590 ns in), and a
  ``[frozen]`` table against revision A's final database that keeps ports, logic, the clock tree and
  the outline, and keeps placement except for the moved port cells and the fill, with a reason.
* Equivalence to the unchanged RTL (``rtl`` and ``equiv``) has not been run on the revision B
  netlist.
* Why the first round on run 13's final database routes the long nets higher and longer than on the
  global-route database has not been looked into beyond the figures above.
