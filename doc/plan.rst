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

The sizing parameter is ``FLOWS``, the flows tracked by each satellite, a multiple of 4 from 8 to 32. Each request port owns ``FLOWS / 4`` of them. The twelve SRAMs are fixed. The first synthesis gave 44,337 logic cells (no buffers or ties) at ``FLOWS`` = 8, 50,554 at 16 and 62,560 at 32, so ``FLOWS`` is 16, the count nearest the estimate of 48,000.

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
* Claims that meet in one cycle are served in satellite priority order, then flow number.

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

In mode ``func`` both clocks run at their own periods. In mode ``shift`` both run at 10 ns, ``test_mode`` is 1, and ``scan_en`` is left free so that it is timed.

Each domain has its own reset, asserted asynchronously and released through ``noc_reset_sync``. Scannable flops use synchronous reset, since ASAP7 has no scan flop with an asynchronous reset. Every ready and valid output, and ``cfg_ack``, is therefore ANDed after its register with the synchronized reset, which asserts asynchronously, so no port completes a transfer on the first edge of a reset. In ``test_mode`` the synchronized reset comes straight from the pin.

The register port keeps three copies of the configuration. Software writes the staged registers. A write to ``COMMIT`` copies them into the committed set, which then moves to the fabric's shadow registers as one whole through a request/acknowledge handshake. A configuration reset returns the staged and committed sets to their reset values and leaves the fabric's copy alone. A fabric reset always loads the committed set, and the fabric's ports accept nothing until it has arrived. Reset-applied fields (partitions, token limits and controller credits) change only at that load, because counters and queue bounds cannot change under traffic.

Scan is full, with one chain set per clock domain and no chain mixing domains: 15 chains on ``clk`` and one on ``cfg_clk``, balanced within each domain. No chain ends on a synchronizer's first stage. Clock gates are explicit ``noc_clock_gate`` instances whose test enable is ``scan_en``. They gate the configuration registers, the fabric's shadow registers, the flow table entries and the flit mark arrays. No register on a port path is behind a clock gate, so the port registers sit on balanced leaves of the tree near its mean arrival.

Port budgets
------------

In ``func`` the west and east ports have 470 ps outside the block in each direction, and the register port 4 ns. In ``shift`` every port has 4 ns of a 10 ns period. Each input is driven by ``BUFx2_ASAP7_75t_L`` and each output loaded with 5 fF. With 35 ps of setup uncertainty, an input register has 1176.5 - 470 - 35 = 671 ps, less clock skew, to take a flit from its pin, and an output register has the same from its clock to the pin. Every west and east port is therefore registered right at its pin, with no logic on the way but a buffer.

Revision B moves the memory controller farther away: the east request outputs get 645 ps and the response inputs 590 ps. That leaves 496 ps and 551 ps, still enough for a registered port.

Floorplan
---------

The die is a 1.5:1 rectangle, 1.5 times as tall as it is wide, so that west and east are the long edges. The core is derived from the die with margins in the same proportion, so that it is 1.5:1 too. It is sized at the netlist freeze for 46% starting utilization, counting standard cells after scan insertion and the twelve SRAMs over the core, because the block is wire-bound. The planned 48,000 cells of about 5,400 um2 and 12 SRAMs of 8.36 by 28 um (2,809 um2) give a core area of (5,400 + 2,809) / 0.46 = 17,846 um2, so a core near 109 by 164 um.

The RTL is frozen as of commit ``d83d036``. Its netlist has 7,703.3 um2 of standard cells after scan insertion, which with the SRAMs gives 229 units of 0.54 by 0.81 um, so the outline is fixed as follows.

==============================  ======================
Core                            123.66 x 185.49 um
Die                             127.98 x 191.97 um
Starting utilization            45.83%
==============================  ======================

The core width stands in ``floorplan(core_width)`` of the flow's settings, so the outline no longer follows the netlist. Later RTL changes need a reason from a report, a review or a failing test.

The west edge is cut into thirds. Group 0 (four request ports and its response channel, 4 x 130 + 136 = 656 pins) takes the south third, group 1 the middle third and group 2 the north third, each in port order. Revision B moves group 0 into the north third in the same bit order with every other pin unmoved. Revision A therefore fills only every other pin slot of the north third, and the north third needs 1,312 slots. A third of a 170 um edge holds about 1,180 M4 tracks and 885 M6 tracks. Pins at two-track spacing give about 1,030 slots on those two layers, so M2 takes the rest at two-track spacing. The west band holds the request port buffers at their pins and each satellite beside its third. Revision B's group 0 nets run about 110 um north along this band, so its vertical tracks on M5 and M7 are partly reserved in revision A by a global-route adjustment that the revision B change removes.

The three backbones sit in a centre column: B0 level with the south third, B1 with the middle third and B2 with the north third. Links S0-B0 and S2-B2 are local, and the other four run about 55 um. Each backbone tile places its two link queues side by side. A queue's two SRAMs face each other across a channel that holds that queue's logic, the left one mirrored (MY) and the right one unmirrored, since every ``fakeregfile_64x64`` pin is on its left edge in M4. The horizontal channels between tiles carry the links and the response buses that fan back west. The root and the response distributor sit in the east band at mid-height beside the east pins. The register port, clock, resets and scan pins are on the south edge, with the register logic behind them.

The power grid has M1 and M2 rails and straps on M5, M6 and M7, with supply pins on M7 for the top level's M8 and M9. M5 straps cross the SRAMs to meet their M4 supply pins. Signals stay on M1 to M7. The clock enters at the south edge centre and a trunk runs up the centre column. SRAM clock pins are hung on the register tree once it is built.

The SRAM's Liberty view is typical only, so its timing carries a 10% derate and every figure that rests on it is an estimate.
