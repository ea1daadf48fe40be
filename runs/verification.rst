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
* ``noc_regs`` line 202, ``!move_active`` stuck at 1 in the committed set's clock-gate enable. It matters only when a configuration reset meets a move that the fabric has not yet loaded, and at 850 and 100 MHz the fabric has always loaded it by then (see "Late synchronizers" below).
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

* ``noc_satellite`` line 451 in S2 (the draw took flow 5), and in S0, which was not tested. See
  the next section.
* ``noc_satellite`` line 436 in S2, where S2 is link 1 on both its backbones and can never evict,
  so the mutant only adds a refused claim before each lower claim. It changes timing but no state
  that the ports or registers show.
* ``noc_satellite`` line 285, ``noc_regs`` line 202 and ``noc_backbone`` line 343, for the reasons above.

Starvation in S0 and S2
-----------------------

``reclaim`` now runs the starvation case of S1 in S0 and S2 as well. In S0, B0 gets no token, so
fifteen S0 flows hold B1's tokens while the sixteenth waits. In S2, S0's flows fill B1 so that S2
cannot reach its higher backbone, one S1 flow holds one of B2's sixteen tokens and fifteen S2 flows
the rest. When the S1 flow stops, the waiting S2 flow must take its token. Every check is a
``FLOW`` or ``TOKENS`` read against the token rules of the plan (section "Steering, tokens and
order"). ``reclaim`` grew from 61.9 to 68.9 us of simulated time, and the unchanged RTL passes all
twelve runs (``signoff run --only design,bench``).

The line 451 mutant was switched on for one satellite and one flow at a time in a scratch copy of
the RTL, and ``reclaim`` run for each. The bench was also built once against sign-off's own mutated
netlist for S2 flow 5, where ``reclaim`` fails at cycle 54,875.

=========  ==============  ==============  =========
Satellite  Flows 0 to 13   Flow 14         Flow 15
=========  ==============  ==============  =========
S0         caught          caught          survives
S1         caught          caught          survives
S2         caught          caught          survives
=========  ==============  ==============  =========

Flow 15 is not strictly unobservable. Its extra lower claim loses every same-cycle choice, so with
the usual windows it only takes idle cycles on the channel and lowers the satellite's copy of the
free count for about four cycles. In S2 an extra claim in flight can take a token that an S1
eviction frees ahead of a lower-numbered waiting flow, which the token rules allow either way. With
activity windows of four cycles or fewer, a flow that drops and regains activity while its extra
claim is in flight leaves the satellite believing it holds a token that the backbone has freed. A
scratch stress run with such windows saw that mismatch for 4 to 5 cycles, and it always healed
before a register read, so no bench check catches it yet.

``signoff run --only lock,design,bench,mutants,coverage`` on the new bench then caught 30 of 30
drawn mutants (the line 285 mutant was proved equivalent and replaced) and 18 of 20 in control
logic. The two survivors are ``noc_regs`` line 202 and ``noc_backbone`` line 343, for the reasons
given above. Lines stayed at 99.2% and branches at 98.2%. The bench took 1,095 s and the mutants
1,472 s at two jobs, beside a routing run.

A fabric status read takes about 51 ``clk`` cycles, so the check after each move in ``drain``
reads only 4 of the 12 ports. Before these changes the survivor set differed between two runs on
the same RTL, which was not traced.

The project's own checks on commit ``d83d036``: ``make reset-xcheck`` passes (807 ``clk`` and 95 ``cfg_clk`` edges, every control output known, none high on the first edge of a reset), ``make scan-shift`` passes on all 16 chains of the placed netlist of run 9, and each was seen to fail on a bad input.

Flow 15 of S0
-------------

The line 451 mutant lets a flow that already holds its lower backbone's token claim it again. The
backbone grants such a claim without touching its table, so what the mutant changes is timing. The
flow is busy with the claim for four cycles in every five, and when its higher backbone frees a
token it claims it up to four cycles late. In S0 a late claim can lose B0 to S1, and ``reclaim``
now ends its B0 part with a case where that shows in the settled state. B0 has one token, held by
S0 flow 0, and B1 has two. S0 flow 15 waits on B1 and S1 flow 4 on B2, both for B0. S0 flow 0 stops
in the window in which S1 flow 0 starts, which both its backbones refuse. The two waiting flows see
B0's token free in the same cycle, so S0 flow 15 must take it, S1 flow 4 must keep B2 and S1 flow 0
must go on waiting. When S1 flow 4 reaches B0 first, it releases B2, S1 flow 0 takes that token, and
S1 flow 4 is left with none once S0 flow 15 evicts it. The case runs twice, the second time with
the stop a window later. ``reclaim`` grew from 68.9 to 77.9 us of simulated time, about 3% of the
bench's 275 us.

The mutant was switched on for one satellite and one flow at a time in a scratch copy of the RTL.

=========  ==========  ===========================================================================
Satellite  Flows       ``reclaim``
=========  ==========  ===========================================================================
S0         15          fails at cycle 42,902: S1 flow 4 reads ``41`` (class 2, no token), expected ``39``
S1         15          passes
S2         15          passes
S0 to S2   0 to 14     fail in the starvation cases, as before (flow 0 at cycles 57,537, 51,066, 62,528)
=========  ==========  ===========================================================================

A scratch copy of the bench with six rounds showed the swapped S1 flows in five rounds and, in the
sixth, S1 flow 0 left on B2's link from the round before. Of three single rounds started at other
points, one missed it, presumably because the token freed in the one cycle of five in which flow 15
had no claim out. Both rounds of the bench catch it.

Flow 15 of S1 and S2 still survives, and we found no check that the interface supports. Both
satellites are link 1 on their higher backbone, so every flow that can meet flow 15's promotion
claim in one cycle wins it anyway, S0's flows by satellite order and the satellite's own flows by
flow number. A late claim therefore moves flow 15 up, and frees its lower token, up to four cycles
later with the same winner. The lower count that the extra claim reduces is read only by waiting
flows that hold no token. In S1 such a flow exists only while B2 is full of S1's own tokens, when
flow 15 makes no extra claim. In S2 every waiting flow is held back alike, and S1 takes B2's token
either way. The difference shows only within those few cycles, in when a route changes or in a
``TOKENS`` read that happens to land there. The interface gives no cycle count for the token
exchange, so a check on them would test the RTL's timing rather than the token rules. The
short-window mismatch above remains the other way in, but the flow must lose and regain activity
within the claim's four cycles and then keep it, and a flow whose class changes waits for its last
packet to retire before it sends again, which we expect to end its activity within a window. That
case was not built.

The unchanged RTL passes all twelve runs (``signoff run --only design,bench``, 373 s for the bench
with its build). ``signoff run --only lock,design,bench,mutants,coverage -j 4`` on the new bench
then passed every check: 30 of 30 drawn mutants caught and 18 of 20 in control logic (the
survivors are ``noc_regs`` line 202 and ``noc_backbone`` line 343, as before), 99.2% of lines and
98.2% of branches, with 719 s for the bench and 1,233 s for the mutants, beside a routing run.

Late synchronizers
------------------

In a zero-delay simulation every ``noc_sync`` resolves on its second edge. ``tb/late_sync.sv`` is
bound into each ``noc_sync`` and, with ``+late_sync``, holds the output at its old value for one
more edge on about half of the transitions, drawn per transition from the run's seed.
``make late-sync`` (``scripts/late_sync.sh``) builds the bench with it and runs all twelve runs.
Sign-off's design check refuses a bind into the design (``bench/inside``), so the mode is not one of
sign-off's runs, and a flattened netlist has no ``noc_sync``, so gate-level and mutant runs never see
it.

On the bench of this commit eleven runs pass at the default seed and ``drain`` fails::

    late_sync: drain: BENCH ERROR [drain] cycle 10266: flow whose last packet is held in its old
    queue: FLOW of port 8 flow 2 reads 25 = active higher-token higher-link class 1, expected a5 =
    active higher-token higher-link class 1 draining

This is the bench's schedule, not the design. With a late acknowledge the roughly 19 status reads
of a phase take longer, the controller stall starts 58 cycles before the window's end instead of
150, and the flow's last packet retires before the route change, so ``FLOW`` correctly reads it as
not draining. ``reclaim`` also failed at seed 3 in a hand run, where a window end estimated 32
cycles late let a stopped flow reach its threshold once more. ``fabric_reset``, ``config_reset``,
``config`` and ``errors`` passed at seeds 1 to 30. Both misses stay listed until the bench's window
timing has more slack.

The ``noc_regs`` line 202 mutant, applied by hand to a copy of the RTL, was not caught with or
without the mode. No bench run asserts the configuration reset while a move request is out. A
scratch test that did so 59 times found that the fabric had already loaded the committed set 3.5
to 5.9 ns after the request rose, within one ``cfg_clk`` period, so the mutant loaded the same
values. It changed the loaded values only with ``clk`` at 6 ns, or at 2.5 or 4 ns with late
synchronizers, that is at or below the four-to-one clock ratio that the crossing relies on. No
test at 850 and 100 MHz reaches it. Sign-off's mutants and coverage checks were not run for this.


Fabric reset while draining
---------------------------

A fabric reset must deactivate every flow (interface, section on resets), and that includes a drain
wait that is pending when ``rst_n`` falls. Up to this section no run asserted the reset while a
flow was draining, so the satellite's drain entries could lose their reset without any run failing.
``drain`` now ends with that case. After a fabric reset that applies the token limits of the first
pass, flow 0 of every port moves from class 2 to class 1 while the controller is stalled, and each
of the twelve ``FLOW`` registers must read ``a5`` (active, higher token, class 1, draining). The
fabric is then reset with the stall still on. Afterwards every ``FLOW`` register of the three
satellites must read an idle flow in class 2, and one read on flow 0 of each port must be delivered
within 400 cycles, with no other traffic in the block. ``drain`` grew from 55.9 to 63.4 us of
simulated time (47,473 to 53,885 cycles).

The fault was applied by hand to a scratch copy of the RTL, with ``drain_entry <= '0;`` removed
from the reset branch of the satellite's flow table (``rtl/noc_satellite.sv`` line 641), and the
bench was built with Verilator as sign-off builds it.

====================================  ==============  =============================================
Bench                                 RTL             ``drain``
====================================  ==============  =============================================
this commit                           unchanged       passes, seeds 1 to 10
this commit                           fault           fails at cycle 51,440 at seeds 1 to 10:
                                                      satellite 0 flow 0 reads ``c0`` (class 2,
                                                      draining)
this commit, register check off       fault           fails at cycle 54,239: the twelve reads are
                                                      accepted and never reach ``mc_req``
this commit, the other eleven runs    fault           pass
====================================  ==============  =============================================

The run's schedule does not depend on the seed, so the ten seeds repeat the same cycles. The stale
drain entry keeps the flow waiting for a retire number that the counters, restarted by the reset,
reach only after other flows of the same link and class have sent that many packets, which is why
the check runs with the block otherwise idle.

``make test`` (``signoff run --only lock,design,bench,mutants,coverage``) on this bench passed
every check it runs. It caught 30 of 30 drawn mutants and 18 of 20 in control logic, with the line
285 mutant proved equivalent and replaced and the same two control survivors as above, and covered
99.2% of lines and 98.2% of branches. The bench took 370 s with its build, coverage 386 s and the
mutants 484 s. ``make flows32`` passes every run at ``FLOWS`` = 32, ``drain`` included. With
``make late-sync``, ``drain`` still fails at cycle 10,266 as described above, before it reaches
this case, so the case has not run with late synchronizers. Sign-off's gate-level runs of the
longer ``drain`` have not been made.
