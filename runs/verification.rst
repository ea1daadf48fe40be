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

``signoff run --only lock,design,bench,mutants`` passed on commit ``59a3060`` (386 s) and again in a clean clone run by ``.ci/run`` (404 s). Both runs met the bars, but these mutants survived, and each needs a better test:

* ``noc_satellite`` line 431, ``higher_free`` stuck at 1.
* ``noc_satellite`` line 444, a token bit stuck at 0 in the claim choice.
* ``noc_satellite`` line 339, three mutants of the head-sent decode (``send[link] && send_head[link]`` stuck at 0 or 1, the flow compare stuck at 0).
* ``noc_satellite`` line 640, bit 0 of a drain record stuck at 0 (first run only).
* ``noc_regs`` line 202, ``!move_active`` stuck at 1 in the committed set's clock-gate enable. It matters only when a synchronizer resolves a cycle late, which a zero-delay simulation never does.
* ``noc_backbone`` line 343, the grant to a claim from a flow that already holds the token. The Murphi models show that such a claim never arrives once releases leave ahead of claims, so no test can reach it.

The survivor list moved between the two runs on the same RTL, so the draw or the bench's timing is not fully repeatable yet. The satellite lines above refer to commit ``59a3060``; the re-claim rule moved them slightly.

The project's own checks on commit ``d83d036``: ``make reset-xcheck`` passes (807 ``clk`` and 95 ``cfg_clk`` edges, every control output known, none high on the first edge of a reset), ``make scan-shift`` passes on all 16 chains of the placed netlist of run 9, and each was seen to fail on a bad input.
