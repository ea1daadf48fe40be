Revision B pin trial
====================

Revision B moves group 0's request and response buses (ports 0 to 3 and response channel 0, 656 pins)
from the south third of the west edge to the north third, in the same bit order. The floorplan keeps
the second slot of every pin pair in the north third free for them, and global routing holds back 60%
of M5 and M7 in a 20 um band along the west edge so that their wires can run north.

``make pin-trial`` (``flow/pin_trial.tcl``) takes revision A's placed database (``3_place.odb`` of
run 11), places the pins once with revision A's map and once with revision B's map, and routes each
globally once with the flow's capacity settings. Revision B's run releases the west band, as the
revision B change will. Nothing else moves, so group 0's logic stays in the south and its wires run
about 110 um north. Both runs use the same placement and ideal clocks.

Both routed without overflow. Revision B's run needed two extra rip-up iterations to reach it.

===========================  ===============  ===============
Global route                 Revision A pins  Revision B pins
===========================  ===============  ===============
overflow                     0                0
M5 demand (usage)            95,500 (18.3%)   163,128 (27.8%)
M7 demand (usage)            5,623 (1.6%)     66,579 (16.5%)
all layers (usage)           24.6%            28.7%
group 0 guide length         11,805 um        100,502 um
===========================  ===============  ===============

.. image:: pin_trial.png

The picture (``scripts/congestion_picture.py``) shows guide demand over track capacity per
global-route cell, revision A on the left and revision B on the right, west edge left in each. White
is unused, yellow half used, red full, and dark red over capacity. The figure counts one track for
every guide in a cell, pin and via guides included, so it reads higher than the router's own count:
it marks 245 cells over capacity for revision A and 414 for revision B, where the router reported
none. It is used here to compare the two runs, not as an overflow count. The band of demand along
revision B's west edge is group 0's wiring on M5 and M7 from the south third to its new pins.

The trial shows that the north third's pins and the west band route at placement. It does not route
revision B in detail, time its revised budgets, or include the clock tree and hold buffers of the
routed revision A database on which the change will be made.
