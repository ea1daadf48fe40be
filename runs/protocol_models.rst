Token protocol models
=====================

The Murphi models in ``model/`` were run with rumur 2025.02.02 on 4 threads before the token logic of the satellite and backbone was written (``make model``, ``make model-faults``).

==================================  ======  ==========  ======
Model                               Result  States      Time
==================================  ======  ==========  ======
``token_messages``                  pass    1,361,616   42 s
``token_cycle``                     pass    680,783     44 s
``token_messages`` with liveness    pass    1,361,616   125 s
``token_messages`` fault variant    fails   1,995       < 1 s
``token_cycle`` fault variant       fails   2,768       < 1 s
==================================  ======  ==========  ======

Both models had to be cut down to finish within five minutes. The message model lets a window end come only when no claim or release is in flight, apart from one that changes a single flow; with window ends free at any time the run passed 15 million states and was still growing. The cycle model fixes urgency per flow; with urgency free it took 2.9 million states and 444 s.

Faults found in the planned protocol
------------------------------------

The first runs of the message model failed two invariants on the protocol as planned.

A release could leave after the same flow's later claim. S1's flow g holds B1 and goes inactive, so its release is queued. At the next window end g is active again, finds B0 full and claims B1. The claim leaves first and B1 grants it again without taking a token, as the plan allowed for a claim from a holder. The release then frees g's token while g runs in class 0 on B1, and B1 lists no holder. The fix is that a channel carries a flow's release before any later claim of that flow, so a claim from a holder never arrives.

A stale count could leave a group 0 flow below a group 1 flow for good. S0's flow a holds B0, and S1's flow d holds B1 while waiting to move up. At a window end a goes inactive and S0's flow b activates. b's count shows B0 full with no S1 token on it, so b claims B1 and evicts d there. a's release frees B0 and d's promotion takes it. Under the plan b only claims again on a free token, so it stays on B1 for as long as d is active. The model's invariant "priority holds once settled" failed on this trace. The fix is that an active flow below a backbone of which its satellite is link 0 claims it again, as an evicting claim, whenever the backbone shows tokens of the other satellite.

With both fixes every invariant, the deadlock check and the liveness check pass. Both rules are in the plan's section on steering and tokens.

Fault variants
--------------

``make model-faults`` removes one rule from each model and passes only if rumur reports the named invariant. Without the ignored release, the message model loses token conservation: f and g both claim B0's only token at one window end, f goes inactive, B0 grants f and then evicts it for g, and f's release arrives afterwards and frees a second token. Without the drain wait after a second route change, the cycle model lets a packet of flow 0 on (B1, class 2) retire ahead of its older packet on (B0, class 2). Each check was also seen to fail on a one-line mutant of the model, and a run past its time limit fails.

The testbench covers the eviction crossing a release in its ``evict_release`` run, the stale-count fault in its ``reclaim`` run (which fails on the satellite without the re-claim rule), and the design-review case of the drain wait in its ``order`` and ``drain`` runs.
