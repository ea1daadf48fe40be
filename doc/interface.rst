Honiton-NoC interface
=====================

Honiton-NoC carries memory requests from twelve requesters to one LPDDR5X controller and carries read data back. This document gives what is seen at the block's ports and registers, with every number and rule that verification needs. The internal structure is in the plan.

Clocks and resets
-----------------

The fabric runs on ``clk`` at 850 MHz. The register port runs on ``cfg_clk`` at 100 MHz, asynchronous to ``clk``. The crossing between the two domains needs ``clk`` to run at least four times as fast as ``cfg_clk``. Every port except the register port and ``cfg_rst_n`` belongs to ``clk``.

Each domain has its own active-low reset, ``rst_n`` for the fabric and ``cfg_rst_n`` for the register port. Both may assert asynchronously and are released inside the block through a two-flop synchronizer. A reset must be held for at least two cycles of its own clock.

``rst_n`` resets the whole fabric clock domain, which includes the channel logic of the requesters and of the controller. They must be reset with the block, because a packet cut by the reset cannot be reframed and the controller's credits cannot be recounted.

Request ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``req{P}_valid``
     - in
     - 1
     - Flit offered by requester P (0 to 11)
   * - ``req{P}_ready``
     - out
     - 1
     - Block accepts a flit from requester P
   * - ``req{P}_flit``
     - in
     - 128
     - Request flit

A flit is transferred on a rising edge of ``clk`` where both valid and ready are high. ``req{P}_ready`` comes straight from a register, so it never depends on ``req{P}_valid`` in the same cycle. Once valid is raised, the flit must be held until it is transferred.

A packet is one head flit, followed for a write by one to eight data flits. The head carries these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``addr``
     - Byte address
   * - 42:40
     - ``len``
     - Beats minus one: a write carries ``len + 1`` data flits, a read asks for ``len + 1`` response flits
   * - 43
     - reserved
     - Carried unchanged
   * - 44
     - ``write``
     - 1 for a write, 0 for a read
   * - 47:45
     - reserved
     - Carried unchanged
   * - 50:48
     - ``flow``
     - Flow number within the port
   * - 51
     - ``urgent``
     - Urgency of this packet
   * - 55:52
     - ``source``
     - Overwritten by the block with the port number P
   * - 127:56
     - user
     - Carried unchanged

Each port owns ``FLOWS / 4`` flows, 4 in the delivered configuration (``FLOWS`` = 16). ``FLOWS`` is 8, 16 or 32, so that ``FLOWS`` / 4 is a power of two. Only the low ``log2(FLOWS / 4)`` bits of ``flow`` select the flow, and the field is carried unchanged. Data flits are carried unchanged.

Once a head is transferred, its data flits must be offered on consecutive cycles. Ready may still stall them. A cycle after a head has been transferred and before the packet's last flit has been transferred, in which ``req{P}_valid`` is low, is a gap. The block delivers the packet whole, and sets port P's bit in the ``GAP`` status register.

Memory controller request port
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``mc_req_valid``
     - out
     - 1
     - A flit is on ``mc_req_flit`` in this cycle
   * - ``mc_req_flit``
     - out
     - 128
     - Request flit, as received from the requester with ``source`` filled in
   * - ``mc_req_last``
     - out
     - 1
     - Last flit of a packet (the head of a read, the last data flit of a write)
   * - ``mc_req_credit``
     - in
     - 1
     - One credit returned for each cycle in which it is high

The request port has no ready. The block sends a flit only while it holds a credit. After a fabric reset it holds ``MC_CREDITS`` credits, the value committed before that reset. The controller returns one credit for each flit that leaves its buffer, so ``MC_CREDITS`` must not exceed the controller's request buffer. The reset value of 8 is safe for any controller with at least 8 entries.

The flits of one packet leave without any other packet's flits between them. Idle cycles between them are possible, while the block waits for a data flit from the requester or for a controller credit.

Memory controller response port and response channels
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``mc_rsp_valid``
     - in
     - 1
     - Response flit offered by the controller
   * - ``mc_rsp_ready``
     - out
     - 1
     - Block accepts a response flit; comes straight from a register
   * - ``mc_rsp_flit``
     - in
     - 128
     - Read data
   * - ``mc_rsp_last``
     - in
     - 1
     - Last flit of a response
   * - ``mc_rsp_id``
     - in
     - 7
     - Destination: ``{port[3:0], flow[2:0]}``, as taken from the request's ``source`` and ``flow`` fields
   * - ``rsp{G}_valid``
     - out
     - 1
     - Response flit for group G (0 to 2)
   * - ``rsp{G}_ready``
     - in
     - 1
     - Group G takes the flit
   * - ``rsp{G}_flit``
     - out
     - 128
     - Read data, unchanged
   * - ``rsp{G}_last``
     - out
     - 1
     - Last flit, unchanged
   * - ``rsp{G}_id``
     - out
     - 5
     - ``{port[1:0], flow[2:0]}``, with port counted within the group

A response flit goes to group ``port / 4`` with ``port mod 4`` in its id. A flit whose port is 12 to 15 has no group: it is accepted, discarded, and counted in ``UNKNOWN_ID``. Response flits of each group leave in the order in which they were accepted. A flit for another group may pass one held on a group channel that is not ready, and the next flit for that group then stalls the flits behind it once the block's two-entry input buffer is full.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - Access request
   * - ``cfg_ack``
     - out
     - 1
     - Access done, high for one cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - Register number
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high

All signals are on ``cfg_clk``. An access is taken on an edge where ``cfg_req`` is high and ``cfg_ack`` is low. The master holds ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until it sees ``cfg_ack``. ``cfg_ack`` is high for exactly one cycle, one cycle after the access is taken for a register of the configuration domain, and a few cycles later for a fabric status register. In the cycle after ``cfg_ack`` the master may lower ``cfg_req`` or present the next access.

Registers come in three kinds. Staged registers are written by software. A write to ``COMMIT`` copies every staged register into the committed set, which is then moved to the fabric as one whole. Live fields take effect in the fabric when that move completes. Reset-applied fields (partitions, token limits and controller credits) take effect at the next fabric reset, which always loads the committed set. Status registers are read-only.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Kind
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - status
     - [31:16] 0x484E, [15:0] ``FLOWS``
     - 0x484E0010
   * - 0x01
     - ``COMMIT``
     - write
     - any write commits the staged set; reads 0
     - 
   * - 0x02
     - ``STATUS``
     - status
     - [0] partition write refused (write 1 to clear), [1] commit in progress, [2] fabric configured
     - 0
   * - 0x03
     - ``WINDOW``
     - staged, live
     - [15:0] activity window in cycles; the fabric takes 0 as 1
     - 1024
   * - 0x04
     - ``THRESHOLD``
     - staged, live
     - [7:0] heads in a window that make a flow active
     - 4
   * - 0x05
     - ``ROOT_WEIGHT``
     - staged, live
     - [3:0] B0, [7:4] B1, [11:8] B2; the fabric takes 0 as 1
     - 0x124
   * - 0x06
     - ``MC_CREDITS``
     - staged, reset-applied
     - [5:0] controller credits; a write of 0 stores 1
     - 8
   * - 0x07
     - ``TOKEN_LIMIT``
     - staged, reset-applied
     - [4:0] B0, [12:8] B1, [20:16] B2
     - 0x040404
   * - 0x08 to 0x0A
     - ``QUEUE_WEIGHT_B0`` to ``_B2``
     - staged, live
     - [3:0] link 0 class 0, [7:4] link 0 class 1, [11:8] link 0 class 2, [15:12] to [23:20] the same for link 1; the fabric takes 0 as 1
     - 0x148148
   * - 0x10 to 0x15
     - ``PARTITION_Q0`` to ``_Q5``
     - staged, reset-applied
     - queue q = 2 x backbone + link: [6:0] class 0 size, [14:8] class 1, [22:16] class 2
     - 0x101818
   * - 0x20
     - ``GAP``
     - fabric status
     - [11:0] a gap was seen on port P
     - 0
   * - 0x21
     - ``UNKNOWN_ID``
     - fabric status
     - [15:0] response flits discarded, saturating
     - 0
   * - 0x24 to 0x26
     - ``TOKENS_B0`` to ``_B2``
     - fabric status
     - [4:0] free tokens, [12:8] held by link 0, [20:16] held by link 1
     - limit, 0, 0
   * - 0x40 + 32 s + f
     - ``FLOW_S{s}_F{f}``
     - fabric status
     - [0] active, [1] urgent, [2] holds a token of the higher backbone, [3] holds a token of the lower backbone, [4] route link (0 higher, 1 lower), [6:5] route class, [7] waiting for a drain
     - 0x40 (inactive, class 2 on the higher backbone's link)

Numbers 0x40 to 0x9F are all fabric status registers, and those of flows f ≥ ``FLOWS`` read 0. Other numbers read 0 and ignore writes, and are acknowledged one cycle after the access is taken. Registers read back what was written, so a weight or window of 0 reads 0 although the fabric takes it as 1. Reserved bits read 0.

A write to a ``PARTITION`` register is refused unless each of its three sizes is at least 8 and they add up to 64. A refused write leaves the register unchanged and sets ``STATUS[0]``. A write to ``COMMIT`` while a commit, or the load after a fabric reset, is in progress is acknowledged once that has completed. A commit made while the fabric is in reset completes at once, and the load at the reset's end carries it.

Fabric status registers are sampled in the fabric when they are read. ``GAP`` and ``UNKNOWN_ID`` are cleared only by a fabric reset. A read of a fabric status register while the fabric is in reset, or not yet configured, returns 0.

Satellites, backbones and links are numbered as follows. Link 0 of each backbone comes from the higher-priority satellite.

.. list-table::
   :header-rows: 1

   * - Satellite
     - Ports
     - Higher backbone (link)
     - Lower backbone (link)
   * - S0
     - 0 to 3
     - B0 (link 0)
     - B1 (link 0)
   * - S1
     - 4 to 7
     - B0 (link 1)
     - B2 (link 0)
   * - S2
     - 8 to 11
     - B1 (link 1)
     - B2 (link 1)

Flow ``f`` of satellite ``s`` is flow ``f mod (FLOWS / 4)`` of port ``4 s + f / (FLOWS / 4)``.

Resets
------

A fabric reset alone empties every queue, drops every packet in flight, deactivates every flow, restores token and credit counts, and clears ``GAP`` and ``UNKNOWN_ID``. While it is asserted, and from the first edge of ``clk`` after ``rst_n`` falls, every ready and valid output of the fabric is low, so no transfer completes on that edge. The register port keeps working. When the reset ends, the fabric loads the committed set from the register port, and only then raises its ready outputs. This takes about 30 cycles of ``clk`` with ``cfg_clk`` running, and waits for the register port if that is in reset too.

A configuration reset alone returns every staged register and the committed set to their reset values, and clears ``STATUS[1:0]``. ``STATUS[2]`` keeps showing whether the fabric is configured. ``cfg_ack`` is low from the first edge of ``cfg_clk`` after ``cfg_rst_n`` falls. The fabric keeps running on the values it holds, and the next fabric reset loads the reset values. A commit that is in progress when the configuration reset asserts may or may not reach the fabric.

Ordering and arbitration
------------------------

The block keeps the order of every flow: the flits of one flow leave on ``mc_req`` in the order in which they entered, whatever route changes happen in between. The order between different flows is free, within the weights below. Two packets of different flows to the same address can therefore leave in either order. Requesters that need an order between them must use one flow.

Each satellite measures every flow over the activity window, which starts when the fabric is configured after a reset and repeats every ``WINDOW`` cycles. A head is counted one cycle after the satellite sends it on a link, so a head sent in a window's last cycle counts in the next window. A new ``WINDOW`` applies to the window in progress, which ends once it has lasted the new length, or at once if it already has. At the window's end a flow is active if it sent at least ``THRESHOLD`` heads in the window, and urgent if any of those heads had ``urgent`` set. An active flow asks for a token of its satellite's higher backbone, or of the lower one if the higher has none for it. An active urgent flow with a token travels in class 0, an active flow with a token in class 1, and every other flow in class 2 on its last route. The token rules follow the reference thesis "Quality-of-Service for Network-on-Chip-based Smartphone/Tablet Systems-on-Chip", section 4.2, as detailed in the plan.

A queue weight W lets a virtual queue send up to W packets in a row while it has packets, before the round-robin moves to the next virtual queue. The root weights work the same way between backbones. A weight of 0 is read as 1.

Latency and throughput
----------------------

Without contention, with a credit available and no route change pending, a head transferred on the west edge at edge n is presented on ``mc_req`` so that the controller samples it at edge n + 6. A response flit transferred on the east edge at edge n is sampled by the requester at edge n + 2 when ``rsp{G}_ready`` is high. The limits are 7 and 4 cycles.

The request and response paths each carry one flit per cycle without gaps, given enough offered traffic and ``MC_CREDITS`` of 8 or more, when the controller raises ``mc_req_credit`` for a flit no later than 4 cycles after it samples that flit. Each further cycle of credit delay needs one more credit for the same rate. A single requester streaming 9-flit writes on one flow also reaches one flit per cycle.
