Honiton-NoC design review
=========================

The plan was reviewed before design work by reading only the requirements and the plan, and each fault below was shown with a concrete failing case. A second reading of the plan later added two cases (R1 and R2). The fix is in the plan and the interface document, and the last column names the bench run (``+test=NAME``) or project script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - High
     - A two-entry backbone output buffer holds a slot for three cycles (launch, arrival, pop), so one busy backbone issues two flits in three cycles and the east port carries 0.67 flit per cycle.
     - Three-entry output buffer; a read is launched while entries held plus the read in flight are two or fewer.
     - ``stream9`` (one requester, 9-flit writes, one backbone, at least 0.99 flit per cycle); ``workload``
   * - 2
     - High
     - A flow activates onto B2 while its last packet P still sits in B0's class-2 queue, then is promoted to B0 before sending anything on B2. With a drain record for B2 only, a read Q of P's address leaves ahead of P.
     - One drain record per flow (link, class and number of its last packet); every route change waits for that packet; a change before anything was sent keeps the record.
     - ``order``; Murphi cycle model
   * - 3
     - High
     - With urgency per packet, alternating urgency bits change the route at every packet: each packet either waits for a drain (11 cycles against 7) or overtakes an older write to the same address.
     - Urgency and activity are flow state, set at the window's end, so the class never changes between packets.
     - ``order`` (alternating urgency, latency and order checked)
   * - 4
     - High
     - Two flows claim B0's last token in one window. The loser is denied, nobody is below it to evict, and it stays in class 2 while its lower backbone has free tokens.
     - A denial at the higher backbone sends the flow to its lower one at once; the satellite subtracts its outstanding claims; a flow denied at both claims again on a count with a free token.
     - ``tokens``; Murphi message model (two activations in one cycle)
   * - 5
     - High
     - Group 1 holds every B0 token and group 0's display activates. S0's copy of B0's count is 0, so it claims B1 and is served below group 1.
     - Counts also carry the tokens held by the other link; a satellite claims its higher backbone when a token is free or held by the lower-priority satellite, and the claim evicts.
     - ``tokens`` (group 0 lands on B0 over group 1)
   * - 6
     - High
     - A fabric reset alone in mid-packet: the requester resumes with a data flit, which the port decodes as a head, and the root's credits are restored while the controller still returns old ones.
     - ``rst_n`` resets the whole fabric clock domain, the requesters' and controller's channel logic included; a packet cut by the reset is dropped on both sides; the register port keeps working.
     - ``fabric_reset``; ``config_reset``
   * - 7
     - High
     - Ready outputs from flops with synchronous reset: after ``rst_n`` falls mid-cycle a requester still sees ready at the next edge and its flit is lost as the buffer clears. The same holds for ``mc_rsp_ready`` and ``cfg_ack``.
     - Every ready and valid output, and ``cfg_ack``, is ANDed after its register with the synchronized reset, which asserts asynchronously.
     - ``fabric_reset``; ``config_reset``; four-state reset simulation
   * - 8
     - Medium
     - A partition changed one size at a time with a fabric reset between the writes loads 80 credits for 64 entries; a size or weight of 0 stalls a group for good.
     - One register per link for its three sizes; a write is refused unless each is at least 8 and they add up to 64; reset-applied fields come only from the last commit; weight 0 reads as 1.
     - ``config``
   * - 9
     - Medium
     - The backbone reads a head before its data arrives, so a requester presenting a 9-flit write one flit every 4 cycles holds the root for 33 cycles.
     - Data flits follow their head on consecutive cycles; the request port flags a gap in ``GAP``.
     - ``errors``
   * - 10
     - Medium
     - Clock-gated west port buffers and ungated east registers are not balanced under one trunk (84 ps measured on ASAP7), so the east registers sit 66 ps from the mean arrival.
     - No register that a port path reaches is behind a clock gate.
     - Project skew script; sign-off check ``clocks``
   * - 11
     - Low
     - A response whose id names port 12 to 15 has no group, and a distributor waiting for it would hold ``mc_rsp_ready`` low for good.
     - Such a response is accepted, discarded and counted in ``UNKNOWN_ID``.
     - ``errors``
   * - 12
     - Low
     - The south edge holds 77 register-port pins, not 76, so the pin list and plan disagreed.
     - Pin table corrected to 113 south pins.
     - Floorplan check script
   * - 13
     - Low
     - A 1.5:1 core with uniform 2 um margins gives a 1.478:1 die, and the outline is frozen at the netlist freeze.
     - The die is 1.5:1 and the core is derived from it with margins in the same proportion.
     - Floorplan check script
   * - 14
     - Low
     - About 8,600 fabric flops over 15 chains is about 575 a chain, over the plan's 500.
     - Chains are balanced within each domain: 655 or 656 flops on each of the 15 ``clk`` chains and 556 on the ``cfg_clk`` chain.
     - Scan shift simulation; floorplan and scan check script
   * - R1
     - High
     - B0 has one token, held by S1's flow f. S0 claims for g, S1 releases f a cycle later, B0 evicts f for g, and then the release arrives: taken as written it frees a second token, and S1 claims B2 for the already idle f.
     - A backbone ignores a release from a flow that does not hold its token, and a satellite ignores an evict for a flow that has already released that token.
     - ``tokens``; Murphi message model (release-before-evict variant fails without the rule)
   * - R2
     - Medium
     - Software commits 16 controller credits, then the register port alone is reset, then the fabric alone. The fabric's load from the register domain is undefined, and more credits than the controller holds lose requests.
     - The register port keeps a committed set apart from the staged registers; a configuration reset returns both to their defaults; a fabric reset loads the committed set; the default of 8 credits is safe.
     - ``config_reset``

The SRAM's own Verilog model in the platform is a single-port model with other pin names that ORs new data into the old word. The block's SRAM therefore has its own two-port model, written from the Liberty pin list, used for RTL and netlist simulation alike.

The reviews found these parts sound: the 6-cycle request and 2-cycle response pipelines, the 4-cycle credit round trip within the 8-entry minimum, the outline arithmetic, the pin slots of each third in both revisions, revision B's east budgets with registered east ports, both one-cycle loops at the slow corner, the topology, the eviction cascade ending within three handshakes, and the scan plan per clock domain.
