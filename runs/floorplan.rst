Floorplan derivation
====================

The outline is sized from the synthesized netlist by ``flow/floorplan.tcl``. It swaps every
plain flop for its scan twin first, so the cell area that sets the outline is the area after
scan insertion. The figures below are from run 11, on the frozen RTL (commit ``d83d036``, ``FLOWS``
= 16, ``build/flow/2_floorplan.sizes``).

Core and die
------------

A core of ``10n`` sites (0.054 um) by ``3n`` rows (0.27 um) is ``0.54n`` by ``0.81n`` um, which
is exactly 1.5 times as tall as wide. The margins are 2.16 um west and east and 3.24 um south
and north. Both are whole multiples of the site and of the row, and they are in the same 1:1.5
proportion, so the die stays at exactly 1.5:1 whatever ``n`` is.

``n`` is the integer nearest ``sqrt(A / 0.46 / 0.4374)``, where ``A`` is the standard-cell area
after scan insertion plus the twelve SRAMs and 0.4374 um2 is the area of one 0.54 by 0.81 um
unit. For the frozen netlist ``A`` = 10,512.3 um2 gives ``sqrt(52,247)`` = 228.6, so ``n`` = 229.

==============================  ===================
Standard cells after scan       7,703.3 um2
SRAMs (12 x 8.36 x 28 um)       2,809.0 um2
Core area at 46%                22,853 um2 wanted
``n``                           229
Core                            123.66 x 185.49 um
Die                             127.98 x 191.97 um
Starting utilization            45.83%
==============================  ===================

The plan expected a core near 109 by 163 um from about 5,400 um2 of cells. The netlist has more
cell area than that (see the record Synthesis runs), so the outline grew with it. At RTL freeze the core
width went into ``floorplan(core_width)`` in ``flow/config.tcl``, and the outline no longer moves.
With it set, the floorplan stage wrote a database identical byte for byte to the one that the
utilization rule had given.

Taps, endcaps and repair buffers are left out of the starting figure. Repair after placement
brought the cells to 7,906 um2 (47.1% with the SRAMs).

West pins
---------

Each third of the west edge spans a third of the core height, 61.56 um. The north third must
hold 1,312 pins in revision B (group 0 and group 2, 656 each).

=========================================  ==========================
Layer, spacing                             Slots in one third
=========================================  ==========================
M4 every track (0.048 um)                  1,282
M6 every track (0.064 um)                  962
M4 and M6, every track                     2,244
M4 and M6, every other track               1,122 (short of 1,312)
M2 as the pin placer allows (one a row)    228
=========================================  ==========================

With every other track, M4 and M6 fall short and M2 would have to make up the difference at
almost every row it has (1,350 for 1,312). We use every track of M4 and M6 instead and leave M2
to the cells. Each third gets 1,312 slots spread evenly over its 2,244, taken as 656 pairs.
Revision A puts pin ``k`` of group ``g`` on the first slot of pair ``k`` in third ``g``, south to
north in port order. Revision B puts group 0 on the second slots of the north third in the same
order, with no other pin moved. In the south and middle thirds the second slots stay empty, so
every third has the same pattern.

The memory controller pins sit on the east edge within 20 um of mid-height, on every other
M4 and M6 track. The register port lies west of ``clk`` at the south edge centre, and the
resets, test and scan pins lie east of it, on every fourth M5 track.

SRAM tiles
----------

Each backbone tile holds two link queues side by side. A queue's two SRAMs face each other
across an 18 um channel, the left one mirrored (MY) so that its pins face the channel. The two
queues stand back to back 4 um apart, which is the two 2 um halos, so no row is left between
them. Inside a channel 14 um of row remains between the halos, which is enough for a tap.

==========================  ===========================================
Tile width                  4 x 8.36 + 2 x 18 + 4 = 73.44 um
Tile columns                27.00 to 100.43 um, centred on the die
Bands west and east         24.8 um each
Tile rows (SRAM bottom)     20.016, 81.600 and 143.136 um (B0, B1, B2)
Channels between tiles      33.6 um, 29.6 um of rows between halos
==========================  ===========================================

SRAM corners snap to the site grid in x and to the M4 track pitch (0.048 um) in y, so that
their M4 pins are on track. ``tapcell`` cuts the rows by the 2 um halo and put in 664 taps and
1,368 endcaps.
