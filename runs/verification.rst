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

``signoff run --only lock,design,bench,mutants`` passed on commit ``59a3060`` (386 s), in a clean clone run by ``.ci/run`` (404 s), and on the twelve runs of the current bench (387 s). All met the bars, but these mutants survived the last run, and each needs a better test:

* ``noc_satellite`` line 436, ``higher_free`` stuck at 1.
* ``noc_satellite`` line 451, a token bit stuck at 0 in the claim choice.
* ``noc_satellite`` line 341, two mutants of the head-sent decode (``send[link] && send_head[link]`` stuck at 1, the flow compare stuck at 0). With either on, no run's output changes.
* ``noc_satellite`` line 649, bit 0 of a drain record stuck at 0.
* ``noc_satellite`` line 285, one partition bit inverted in the zero test of the credit load. It changes the result only for a size of 64, which a legal partition write never gives.
* ``noc_regs`` line 202, ``!move_active`` stuck at 1 in the committed set's clock-gate enable. It matters only when a synchronizer resolves a cycle late, which a zero-delay simulation never does, and the interface leaves a commit that meets a configuration reset free to land or not.
* ``noc_backbone`` line 343, the grant to a claim from a flow that already holds the token. The Murphi models show that such a claim never arrives once releases leave ahead of claims, so no test can reach it.

The survivor list moved between runs on the same RTL, so the draw or the bench's timing is not fully repeatable yet.

The project's own checks on commit ``d83d036``: ``make reset-xcheck`` passes (807 ``clk`` and 95 ``cfg_clk`` edges, every control output known, none high on the first edge of a reset), ``make scan-shift`` passes on all 16 chains of the placed netlist of run 9, and each was seen to fail on a bad input.
