Honiton-NoC plan
================

Honiton-NoC is the quality-of-service network that carries memory requests from twelve requesters on the west edge to one LPDDR5X controller on the east edge, and read data back. Requests enter through three satellite steering units, queue in three backbone routers that hold the twelve SRAMs, and leave through one root router. Responses return through a response distributor. A register port on its own clock holds the weights, queue partitions, token limits and activity window. The block is one flat level, ``honiton_noc``, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C). The steering and token rules follow the thesis "Quality-of-Service for Network-on-Chip-based Smartphone/Tablet Systems-on-Chip", section 4.2, with one link for each satellite-backbone pair instead of one for each flow. What is seen at the ports and registers is specified in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Contents
   * - Request port
     - ``noc_req_port``
     - 12
     - Two-entry input buffer with registered ready, head decode, source stamp, flit counter marking head and last, gap flag
   * - Satellite
     - ``noc_satellite``
     - 3
     - Flow table (``FLOWS`` entries), activity window, steering, packet arbitration of four ports onto two links, credit counters, token agent, drain records. One register on each outgoing link and no flit storage
   * - Backbone
     - ``noc_backbone``
     - 3
     - Two link queues (``noc_link_queue``, each two ``noc_sram_64x64`` side by side), last marks in flops, three virtual queues per link, weighted round-robin over the six virtual queues, three-entry output buffer, token manager, credit return
   * - Root
     - ``noc_root``
     - 1
     - Weighted round-robin over the three backbones, packet lock, controller credit counter, east output register, retire events
   * - Response distributor
     - ``noc_rsp_dist``
     - 1
     - Two-entry east input buffer with registered ready, routing by destination port, one output register per group, discard of unknown ids
   * - Register port
     - ``noc_regs``, ``noc_cfg_cdc``
     - 1
     - Staged and committed registers on ``cfg_clk``, request/acknowledge handshake, commit handshake into the fabric's shadow registers, status read-back
   * - Wrappers
     - ``noc_sram_64x64``, ``noc_clock_gate``, ``noc_sync``, ``noc_reset_sync``
     -
     - ``fakeregfile_64x64`` with the write mask tied high, ASAP7 ICG with test enable, two-flop synchronizer, reset synchronizer

The sizing parameter is ``FLOWS``, the flows tracked by each satellite. ``FLOWS`` is 8, 16 or 32, so that ``FLOWS`` / 4 is a power of two. Each request port owns ``FLOWS / 4`` of them. The twelve SRAMs are fixed. The first synthesis gave 44,337 logic cells (no buffers or ties) at ``FLOWS`` = 8, 50,554 at 16 and 62,560 at 32, so ``FLOWS`` is 16, the count nearest the estimate of 48,000.

Topology
--------

Group g is request ports 4g to 4g+3 and satellite Sg. Group 0 (ISP, display, camera) has the highest priority, then group 1, then group 2. Backbone B0 has the highest priority, then B1, then B2.

.. list-table::
   :header-rows: 1

   * - Satellite
     - Higher backbone
     - Lower backbone
   * - S0
     - B0, link 0
     - B1, link 0
   * - S1
     - B0, link 1
     - B2, link 0
   * - S2
     - B1, link 1
     - B2, link 1

Each backbone takes exactly two links, and link 0 always comes from the higher-priority satellite. B0 never serves group 2.

Pipelines
---------

A request takes six cycles at zero load, against the specification's limit of seven.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - The request port's buffer captures the flit from the pins
   * - 2
     - The satellite steers, arbitrates the link and checks the virtual queue's credit, and the link register captures
   * - 3
     - The backbone writes the SRAM pair and the flit marks, and updates the virtual queue counters
   * - 4
     - The backbone's round-robin grants a virtual queue and launches the SRAM read address
   * - 5
     - Read data enters the backbone's output buffer
   * - 6
     - The root grants under controller credit and the east output register captures; the controller samples at edge 7

The spare cycle belongs to the satellite, in case placed timing needs a second steering stage. No stage is added across the block's width. A response takes two cycles against a limit of four: the east input buffer captures at edge 1 and the group output register at edge 2.

Two loops close in one cycle. In the backbone, the round-robin over six virtual queues selects a read pointer, launches the SRAM read and updates the pointer, count and packet lock. The lock is released from a registered copy of the next flit's last mark, never from SRAM data. In the root, the round-robin over three backbones checks the credit count, decrements it and pops the backbone's output buffer. The output buffer keeps the root's grant out of the SRAM launch loop.

The output buffer has three entries because a slot is held for three cycles (launch, arrival, pop). The backbone launches a read whenever the entries held plus the read in flight number two or fewer. With two entries, one busy backbone would issue only two flits in three cycles.

Flow control
------------

The satellite keeps a credit counter for each (link, class), loaded with that virtual queue's size. A flit leaves only with a credit, so backbone queues never overflow and need no ready. The backbone returns a credit when it launches the read of the flit. The credit round trip is four cycles: a credit used at edge 2 is returned by the read at edge 4 at the earliest, registered into the satellite at edge 5 and used again at edge 6. The smallest virtual queue, 8 entries, therefore covers the round trip with margin, and one flow can stream at one flit per cycle.

The root sends a flit only while its count of controller credits is above zero. ``mc_req_credit`` is registered on entry, so a credit comes back three cycles after its flit leaves when the controller frees the entry at once. The reset value of ``MC_CREDITS``, 8, covers that.

The backbone reads a packet's head before its data flits have arrived, so both locks hold until the last flit. The interface therefore requires data flits on consecutive cycles once the head is accepted, and a gap is flagged in ``GAP``.

Steering, tokens and order
--------------------------

Each satellite counts the head flits of every flow over a programmable window and, at the window's end, marks a flow active when its count reaches the threshold, and urgent when any of those heads had urgency set. Class 0 is an active urgent flow with a token, class 1 an active flow with a token, and class 2 every other flow. A flow's class and route therefore change only at a window's end or on a token event, never between two of its packets.

The token rules are these.

* A backbone holds a free-token count, loaded with its limit at reset, and a table of the flows holding its tokens, one bit mask per link. Every cycle it sends each satellite its free count and the number of tokens that the other link's satellite holds.
* A newly active flow claims its satellite's higher backbone when that backbone shows a free token, or shows tokens held by the other, lower-priority satellite. Otherwise it claims its lower backbone. The satellite subtracts its own outstanding claims from its copy of each count.
* A claim on a full backbone from link 0 takes the token of link 1's lowest-numbered holder, which is evicted. The evicted flow's satellite then claims that flow's next lower backbone. A claim that can evict nobody is denied. A flow denied at its higher backbone claims its lower one at once. A flow denied at both stays in class 2 on its last route and claims again when a count shows a free token.
* A flow that goes inactive releases its token. A satellite whose active flow sits on its lower backbone, or has no token, claims the higher backbone's free token (promotion), and releases the old token once granted. Promotion claims never evict.
* A backbone ignores a release from a flow that does not hold its token, and a satellite ignores an evict for a flow that has already released that token. Without both rules, an evict that crosses a release creates a token.
* An active flow sitting below a backbone of which its satellite is link 0 claims that backbone again, as an ordinary claim that can evict, whenever the backbone shows tokens held by the other satellite. Without this rule a stale count can leave a group 0 flow below a group 1 flow for as long as the latter stays active.
* A flow's release leaves before any later claim of the same flow on the same channel, and each channel carries releases ahead of claims. A claim from a flow that still holds the token therefore never reaches a backbone.
* Claims that meet in one cycle are served in satellite priority order, then flow number, lowest first.

Messages run on one token channel per satellite-backbone pair, registered at both ends, so a claim is answered about four cycles after it leaves.

Per-flow order is kept across route changes. A route change waits for the flow's packet boundary and then for the drain of the old route. The root reports each packet's tail as a retire event with its backbone, link and class. The satellite numbers the packets it sends on each (link, class) and keeps one drain record for each flow, the (link, class) and number of the last packet that the flow sent. After any route change the flow sends nothing until that packet has retired. A second change before the flow has sent anything keeps the same record, so a quick activation and promotion cannot let a packet overtake an older one. Packets of one (link, class) retire in the order in which they were sent, since the virtual queue, the output buffer and the root keep their order.

Both rules were model-checked in Murphi before the token logic was written (``make model``, about 90 s, outside CI). The message model has two satellites that share two backbones, a token limit of one and two flows each, with two activations allowed in one cycle. It checks token conservation, one holder per token, one route per flow, that every settled state gives each active flow the best backbone its priority allows, deadlock, and, in a separate target, that every state can settle. To fit five minutes it lets a window end come only when no claim or release is in flight, apart from a single one that changes one flow. The cycle model has one satellite, two backbones, queues of two and fixed urgency per flow, and checks that no packet of a flow retires ahead of an older one. ``make model-faults`` removes one rule from each (the ignored release, and the drain wait after a second change) and expects the models to fail.

The models settled these points, which the interface and RTL follow. A window end is one event for all satellites. A flow that goes inactive cancels a claim that has not left its satellite, and gives back a grant that arrives afterwards. Flows that decide in one cycle all see the same count less the claims outstanding before that cycle. An evict is handled before a reply of the same cycle. Any route change sets the drain wait, a change back to the same route included.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.1765 ns (850 MHz)
     - Fabric, everything but the register port
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - Register port, asynchronous to ``clk``

In mode ``func`` both clocks run at their own periods, and ``test_mode`` and ``scan_en`` are held at 0. In mode ``shift`` both run at 10 ns, ``test_mode`` is 1, and ``scan_en`` is left free so that it is timed. Setup is checked at the slow corner and hold at the fast corner (FF, 0.77 V, 0 C), with 35 ps of setup and 8 ps of hold uncertainty on both clocks. The two clocks are asynchronous, so a path from one to the other is bounded by one period of ``clk`` in ``func`` (10 ns in ``shift``) without clock latency, and has no hold check.

Each domain has its own reset, asserted asynchronously and released through ``noc_reset_sync``. Scannable flops use synchronous reset, since ASAP7 has no scan flop with an asynchronous reset. Every ready and valid output, and ``cfg_ack``, is therefore ANDed after its register with the synchronized reset, which asserts asynchronously, so no port completes a transfer on the first edge of a reset. In ``test_mode`` the synchronized reset comes straight from the pin.

The register port keeps three copies of the configuration. Software writes the staged registers. A write to ``COMMIT`` copies them into the committed set, which then moves to the fabric's shadow registers as one whole through a request/acknowledge handshake. A configuration reset returns the staged and committed sets to their reset values and leaves the fabric's copy alone. A fabric reset always loads the committed set, and the fabric's ports accept nothing until it has arrived. Reset-applied fields (partitions, token limits and controller credits) change only at that load, because counters and queue bounds cannot change under traffic.

Every flop is a scan flop except the four flops of the two reset synchronizers, which need the asynchronous reset. Each clock domain has its own chains and no chain mixes domains. The chains are stitched by location after global placement, and each starts and ends at the south edge near the scan pins. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops in a chain (run 13)
   * - ``clk``
     - 15
     - 656 or 657, 9,846 in all
   * - ``cfg_clk``
     - 1
     - 556

Clock gates are explicit ``noc_clock_gate`` instances (105 of them) whose test enable is ``scan_en``. They gate the configuration registers, the fabric's shadow registers, the flow table entries and the flit mark arrays. No register on a port path is behind a clock gate, so the port registers sit on balanced leaves of the tree near its mean arrival.

Port budgets
------------

The budgets are the delays outside the block, in each direction, measured from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - West (``req*``, ``rsp*``) and east (``mc_*``)
     - ``clk``
     - 470 ps
     - 4 ns
   * - Register port (``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``)
     - ``cfg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in`` and ``scan_out``, bits 0 to 14
     - ``clk``
     - 470 ps
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 470 ps
     - 4 ns
   * - ``scan_en``
     - both
     - held at 0
     - 4 ns
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 1 ns to the synchronizer
     - 5 ns to every reset

Each input is driven by ``BUFx2_ASAP7_75t_L`` and each output loaded with 5 fF. After the 35 ps of setup uncertainty, an input register has 1176.5 - 470 - 35 = 671.5 ps, less clock skew, to take a flit from its pin, and an output register has the same from its clock to the pin. Every west and east port is therefore registered, with no more than a gate or two of load, enable or reset logic between the pin and its register. The flow also puts a ``BUFx2_ASAP7_75t_L`` at every signal port.

Revision B moves the memory controller farther away: the east request outputs get 645 ps and the response inputs 590 ps. That leaves 496.5 ps and 551.5 ps, still enough for a registered port.

Floorplan
---------

The die is a 1.5:1 rectangle, 1.5 times as tall as it is wide, so that west and east are the long edges. The core is derived from the die with margins in the same proportion, so that it is 1.5:1 too. It is sized at the netlist freeze for 46% starting utilization, counting standard cells after scan insertion and the twelve SRAMs over the core, because the block is wire-bound. The planned 48,000 cells of about 5,400 um2 and 12 SRAMs of 8.36 by 28 um (2,809 um2) give a core area of (5,400 + 2,809) / 0.46 = 17,846 um2, so a core near 109 by 164 um.

The RTL is frozen as of commit ``d83d036``. Its netlist has 7,703.3 um2 of standard cells after scan insertion, which with the SRAMs gives 229 units of 0.54 by 0.81 um, so the outline is fixed as follows.

==============================  ==============================================
Core                            123.66 x 185.49 um
Die                             127.98 x 191.97 um
Margins                         2.16 um west and east, 3.24 um south and north
Starting utilization            45.83%
==============================  ==============================================

The core width stands in ``floorplan(core_width)`` of the flow's settings, so the outline no longer follows the netlist. Later RTL changes need a reason from a report, a review or a failing test.

Run 13 has its pins on the die edge as follows. Every pin is 0.2 um long.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place
   * - West
     - ``req0`` to ``req11``, ``rsp0`` to ``rsp2``
     - 1,968
     - M4 and M6, every track
     - One third of the core height for each group
   * - East
     - ``mc_req``, ``mc_rsp``
     - 269
     - M4 (162) and M6 (107), every other track
     - Within 20 um of mid-height, 76.0 to 115.9 um
   * - South
     - Register port, ``clk``, resets, test and scan
     - 113
     - M5, every fourth track
     - 49.2 to 70.7 um, ``clk`` on the track nearest the centre (64.0 um), the register port west of it and ``rst_n``, ``test_mode``, ``scan_en`` and the scan pins east of it
   * - Supply
     - ``VDD``, ``VSS``
     - 12 each
     - M7
     - The M7 straps

The west edge is cut into thirds of the core height, 61.83 um each. Group 0 (four request ports and its response channel, 4 x 130 + 136 = 656 pins) takes the south third, group 1 the middle third and group 2 the north third, each in port order. Revision B moves group 0 into the north third in the same bit order with every other pin unmoved, so the north third must then hold 1,312 pins.

.. list-table::
   :header-rows: 1

   * - Layer and spacing
     - Slots in one third (run 13)
   * - M4, every track (0.048 um)
     - 1,288
   * - M6, every track (0.064 um)
     - 966
   * - M4 and M6, every track
     - 2,254
   * - M4 and M6, every other track
     - 1,127, short of 1,312

Every other track of M4 and M6 falls short, and the pin placer gives M2 only one track a row (229 in a third), so every track of M4 and M6 is used and M2 is left to the cells. Each third gets 1,312 slots spread evenly over its 2,254 tracks, taken as 656 pairs. Revision A puts pin k of group g on the first slot of pair k in third g, south to north in port order, so that every third has the same pattern (374 pins on M4 and 282 on M6). Revision B puts group 0 on the second slots of the north third, which moves each of its pins about 124 um north.

The three backbones sit in a centre column, B0 level with the south third, B1 with the middle third and B2 with the north third. Links S0-B0 and S2-B2 are local, and the other four span one third, about 62 um. Each backbone tile places its two link queues side by side. A queue's two SRAMs face each other across an 18 um channel, the left one mirrored (MY) and the right one unmirrored, since every ``fakeregfile_64x64`` pin is on its left edge in M4. The two queues stand back to back 4 um apart, which is their two 2 um halos. SRAM corners snap to the site grid in x and to the M4 track pitch in y, so that their pins are on track. The horizontal channels between tiles carry the links and the response buses that fan back west. The SRAMs of run 13 are placed as follows.

==============================  ==============================================
SRAM                            8.36 x 28.0 um, 2 um halo
Tile width                      4 x 8.36 + 2 x 18 + 4 = 73.44 um
Tile columns                    27.27 to 100.70 um, centred on the core
SRAM rows (bottom edge)         20.160, 81.984 and 143.808 um (B0, B1, B2)
Gap between tiles               33.82 um, 29.82 um between the halos
==============================  ==============================================

Only the pins and the SRAMs are fixed. Global placement has no regions, so the units find their own places. In run 13 the request ports lie in the west band at their pins, with about 90% of each group's port registers within 25 um of the west edge and inside the group's third. Each satellite lies level with its third, mostly 35 to 73 um from the west edge, and takes about 70 to 80% of the cell area in the west channel of its third's tile. The queues' logic lies in the east half of each tile and beyond it. The root's output register sits at the east pins, and the rest of the root and the register port lie east of the die centre around the gap between tiles B0 and B1. The response distributor's group output registers sit at the west pins of their groups, and placement drew its east input buffer west too, to about 20 to 40 um from the west edge at 92 to 122 um up, some 90 um from its pins. Those inputs meet their budget in run 13 all the same.

Revision B's group 0 nets run about 124 um north along the west band. Revision A's global route therefore holds back 60% of M5 and M7 in a band 20 um wide along the west edge, about 440 vertical tracks, and the revision B ECO removes that setting.

The power grid has M1 and M2 rails on every row and straps on M5, M6 and M7, with the M7 straps as supply pins for the top level's M8 and M9. The core's M5 straps run across the SRAMs and drop onto their M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Straps for each net (run 13)
   * - M5
     - Vertical
     - 0.12 um
     - 5.4 um
     - 23
   * - M6
     - Horizontal
     - 0.288 um
     - 5.4 um
     - 35
   * - M7
     - Vertical
     - 0.544 um
     - 10.8 um
     - 12

Signals are routed on M2 to M7 and the clock on M4 to M7. The clock enters at the south edge centre and runs up to the root of the tree near the die centre, which is at (76.5, 97.2) um in run 13. The clock tree tool builds the tree from ``BUFx12f_ASAP7_75t_L``. The SRAM clock pins are taken off the net while the tree is built, and then each SRAM's two clock pins get a tree buffer of their own, fed from the net that drives the nearest leaf of the register tree.

The SRAM's Liberty view is typical only, so its delays carry a 10% derate, twice that of the kit cells, and its setup and hold requirements are raised by 10% as well. Every figure that rests on it is an estimate.
