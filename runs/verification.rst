Verification runs
=================

The testbench in ``tb/`` was written from the interface specification and runs twelve cases against the reference model in ``model/noc_reference.sv``. Sign-off builds it with Verilator and runs each case from the project's root. Every case passes on the current RTL (``signoff run --only design,bench``, about 180 s with the build and 4 s of simulation). The twelfth, ``reclaim``, was added for the stale-count fault that the token model found, and fails on the satellite before the re-claim rule.

========================  =============================================  ==================
Figure                    Run                                            Value
========================  =============================================  ==================
request_flits_per_cycle   ``workload``, all twelve ports                 1.00
response_flits_per_cycle  ``workload``                                   1.00
stream_flits_per_cycle    ``stream9``, one requester, 9-flit writes      1.00
request_latency_cycles    ``latency``, zero load                         6
response_latency_cycles   ``latency``, zero load                         2
========================  =============================================  ==================

Coverage
--------

``signoff run --only coverage`` on commit ``1d11fa1`` passed with 99.2% of the RTL's lines and 98.2% of its branches covered by the eleven runs of that commit (200 s).

Mutants
-------

The sign-off draw mutates one instance of a module at a time, so a satellite mutant lives in one of
S0, S1 or S2 only. Up to commit ``3f7de8e`` these mutants survived, within the bars:

* ``noc_satellite`` line 436, ``higher_free`` stuck at 1.
* ``noc_satellite`` line 451, a token bit stuck at 0 in the claim choice.
* ``noc_satellite`` line 341, two mutants of the head-sent decode (``send[link] && send_head[link]`` stuck at 1, the flow compare stuck at 0).
* ``noc_satellite`` line 649, bit 0 of a drain record stuck at 0.
* ``noc_satellite`` line 285, one partition bit inverted in the zero test of the credit load. It changes the result only for a size of 64, which a legal partition write never gives.
* ``noc_regs`` line 202, ``!move_active`` stuck at 1 in the committed set's clock-gate enable. It matters only when a synchronizer resolves a cycle late, which a zero-delay simulation never does, and the interface leaves a commit that meets a configuration reset free to land or not.
* ``noc_backbone`` line 343, the grant to a claim from a flow that already holds the token. The Murphi models show that such a claim never arrives once releases leave ahead of claims, so no test can reach it.

The bench then gained checks in two runs, without a new run. ``drain`` makes a second pass in which
every moved flow lands on its lower backbone, reads all three ``TOKENS`` registers after each move,
and ends with route changes of flows whose last packet has already retired. ``reclaim`` adds an S0
flow that both its backbones refused and that must take B0's token ahead of a waiting S1 flow, and
fifteen S1 flows holding B2 while the sixteenth waits. Each mutant was switched on in turn at every
flow, link and satellite in a scratch copy of the RTL (388 variants), and the unchanged RTL passes
all twelve runs. ``drain`` grew from 25 to 56 us and ``reclaim`` from 34 to 62 us of simulated time.

=========================================  ===========================================  =============================
Mutant                                     Before                                       After
=========================================  ===========================================  =============================
436 ``higher_free`` stuck at 1             survives                                     caught in S0 and S1
341 ``send && send_head`` stuck at 1       survives on link 1 for some flows            caught everywhere
341 flow compare stuck at 0                survives on link 1 for some flows            caught everywhere
649 record bit 0 stuck at 0                survives for flows 5, 12 and 13              caught everywhere
451 ``holds[1]`` stuck at 0                survives for every flow                      caught for S1 flows 0 to 14
=========================================  ===========================================  =============================

``signoff run --only design,bench,mutants`` then caught 28 of 30 mutants (bar 85%) and 18 of 20 in
control logic (bar 70%). These still survive, and are open:

* ``noc_satellite`` line 451 in S2 (the draw took flow 5). The same starvation case should work in
  S2, with B1 kept full by S0 and fifteen S2 flows holding B2, and is not written yet. S0 is not
  tested either. For flow 15 the mutant seems unobservable at the ports: the highest-numbered flow's
  repeated claims never win over a waiting flow, and only delay another flow's claim by a few cycles.
* ``noc_satellite`` line 436 in S2, where S2 is link 1 on both its backbones and can never evict,
  so the mutant only adds a refused claim before each lower claim. It changes timing but no state
  that the ports or registers show.
* ``noc_satellite`` line 285, ``noc_regs`` line 202 and ``noc_backbone`` line 343, for the reasons above.

A fabric status read takes about 51 ``clk`` cycles, so the check after each move in ``drain``
reads only 4 of the 12 ports. Before these changes the survivor set differed between two runs on
the same RTL, which was not traced.

The project's own checks on commit ``d83d036``: ``make reset-xcheck`` passes (807 ``clk`` and 95 ``cfg_clk`` edges, every control output known, none high on the first edge of a reset), ``make scan-shift`` passes on all 16 chains of the placed netlist of run 9, and each was seen to fail on a bad input.
