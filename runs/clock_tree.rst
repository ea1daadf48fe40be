Clock tree runs
===============

``flow/cts.tcl`` builds the trees of ``clk`` and ``cfg_clk`` on the placed database, hangs the
SRAMs on the register tree, delays the early clock gates, and then repairs setup at the slow
corner and hold at the fast one in a single session (SS and FF Liberty, the SRAM's one view in
both). ``make clock-report`` runs ``scripts/clock_report.tcl``, which measures each register's
rising-edge arrival midway between its early and late values, as sign-off does, and fails when a
port register lies further than 5% of the period or 30 ps from the mean (58.8 ps on ``clk``,
500 ps on ``cfg_clk``) or sits behind a clock gate.

The tree is built from ``BUFx12f_ASAP7_75t_L`` only, with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). From the clock pin at the south edge centre (63.7 um), a
trunk of three buffers runs up the backbone column, at (76, 32), (63, 64) and (50 to 76, 96) um,
to the middle of the die. There the H-tree splits north and south (y = 73 and 117 um) and then
east and west (x = 28 to 31 and 74 to 75 um). ``cfg_clk`` gets its own small tree over the
register port in the south.

SRAM clocks
-----------

The 24 SRAM clock pins (``rclk``, ``wclk``) are taken off ``clk`` before the tree is built, since
a macro tree of their own would put the SRAMs well ahead of the registers. After the tree, each
SRAM gets a ``BUFx12f_ASAP7_75t_L`` of its own beside its clock pins, fed from the net that drives
the nearest leaf buffer, so that it sits one level deep like its neighbours. Up to run 11 both pins
hung on that leaf directly, and their 50 fF slowed twelve leaves (see run 12).

Run 1: the scan enable and the clock gates
------------------------------------------

The first run was stopped in setup repair, which was working through 8,000 failing endpoints,
almost all of them scan enable pins::

    [INFO RSZ-0094] Found 8000 endpoints with setup violations.
           0* | ... | -371.263 | ... | 8000 | u_regs.u_committed_gate.u_icg/SE

The flow times ``scan_en`` as a free input. Once the clocks are propagated, its ``cfg_clk`` input
delay starts at the reference register's latency (373 ps), but the bound it meets is the
``set_max_delay 1176.5 -ignore_clock_latency`` of the crossing, so the latency counts against it
only once. No mode times these paths, since functional mode holds ``scan_en`` at 0 and shift mode
has 10 ns. From the tree on, the flow keeps ``scan_en`` held as the functional mode does.

The same run showed the registers behind clock gates early. The builder puts the 104 gates on
``clk`` on a tree of their own and balances their subtrees only roughly. Their registers came
out 26 ps ahead of the mean on average, and those behind the backbone's mark gates 62 ps ahead,
past the 58.8 ps bound.

Run 2: delay buffers ahead of the gates
---------------------------------------

After the tree, the script compares each gate's registers with the mean of the ungated ones and
puts a ``BUFx2_ASAP7_75t_L`` ahead of the gate where they are more than 12 ps early, in up to
three rounds (71, 23 and 7 buffers). Hold repair with buffers only and a 10 ps margin then ran
into the buffer limit::

    [INFO RSZ-0032] Inserted 11946 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most of the misses were input registers. An input's hold is timed from the mean-arrival
register's early clock to the capturing register's late clock, and the shared part of the tree
earns no credit, so each input register needs about 46 ps of delay at FF::

    243.4   bb_link_flit[12]$_DFF_P_/CLK (reference, early)
    258.2   g_port[11].u_port.entry1_flit[91]$_DFF_P_/D
    304.0   data required time (late clock 290.4, uncertainty 8.0, hold 5.6)
    -45.8   slack (VIOLATED)

Run 3: delay cells for hold
---------------------------

The kit's delay cells ``HB1xp67`` to ``HB4xp67`` (kept out by the flow's ``*xp*`` pattern) are
freed for hold repair, and the hold margin is 5 ps. Repair then needed 4,245 cells, 4,240 of them
delay cells, and met both checks on placement estimates.

==================================  ==============  ==============  ==============
Figure                              Run 1           Run 2           Run 3
==================================  ==============  ==============  ==============
clk mean arrival SS / FF (ps)       345.9 / 204.3   350.8 / 207.0   348.8 / 205.7
clk skew SS / FF (ps)               108.8 / 64.3    52.3 / 33.3     53.3 / 33.6
gated registers from the mean (ps)  -25.7           -8.4            -8.7
worst port register SS / FF (ps)    -61.8 / -37.9   -25.3 / -17.8   -25.6 / -17.7
cfg_clk mean SS, skew SS (ps)       251.8, 23.3     251.8, 23.3     251.1, 23.1
setup SS before repair (ps)         -371 (scan)     -154.9          -154.9
hold FF before repair (ps)                          -44.1           -44.1
hold cells                                          11,946 (limit)  4,245
setup / hold after repair (ps)      stopped         stopped         +1.4 / +1.4
standard cells                                                      58,976
==================================  ==============  ==============  ==============

Skew here is the spread of the registers' midpoint arrivals. The setup misses before repair were
the clock gates' enables, since a gate is clocked about 150 ps before the registers that drive
its enable. Sizing and 30 buffers cleared them.

Run 11: the chained flow on the frozen RTL
------------------------------------------

From run 11 on, the back end reads the placed database of ``make place`` and repairs with SLVT
cells allowed, a setup margin of 10 ps and a hold margin of 12 ps (5 ps before). The chains now
start and end on ungated flops (see below). The tree and the delay buffers ahead of the gates (53
and then 11) came out as before. Setup repair needed 27 buffers and 135 resized cells, 106 of them
changed to SLVT, and hold repair 5,741 cells, nearly all delay cells.

==================================  ==============
Figure                              Run 11
==================================  ==============
clk mean arrival SS / FF (ps)       328.4 / 193.4
clk skew SS / FF (ps)               68.4 / 49.7
gated registers from the mean (ps)  -5.0 / -4.0
worst port register SS / FF (ps)    +32.1 / +21.1
cfg_clk mean SS, skew SS (ps)       257.8, 27.7
setup SS before repair (ps)         -200.3
hold FF before repair (ps)          -49.4
hold cells                          5,741
setup / hold after repair (ps)      +12.0 / +6.8
standard cells                      60,495 (321 SLVT)
==================================  ==============

The setup misses before repair were again the clock gates' enables and the satellites' record
registers (``g_flow[13].u_state_gate.u_icg/ENA``, ``record_entry``). The SRAM clocks sit 16.8 to
42.3 ps after the registers' mean at SS, on leaves at most 10.0 um from their buffers.

Run 12: a buffer for each SRAM
------------------------------

Sign-off of run 11 found the clock slew at 76 register clock pins over the 60 ps bound at TT, worst
98 ps. On run 11's extracted wires, the 199 clock pins over 60 ps at SS were all on the twelve
leaves that also drove an SRAM, two pins each. The two clock pins add 50 fF
to a leaf of about 15 fF, and the same leaves put up to 30 ps of wire between the leaf buffer and
the SRAM, which is what the three hold misses on ``wdata_in`` of run 11 lacked::

    clkbuf_leaf_203_clk_regs/Y   22 loads  65.8 fF  slew 39.0  (FF)
    ...u_sram_low.u_macro/wclk              slew 72.1  wire 30.2 ps

Run 12 gives each SRAM its own tree buffer, as described above. A first attempt passed the SRAM's
pin names to ``insert_buffer`` with the database's escaped brackets, which found no pin and left
both pins on the feeding net (131 fF, 152 ps of slew, 128 ps of skew). The script now takes the
pins from the timing graph and stops when a buffer is missing.

==================================  ==============  ==============
Figure                              Run 11          Run 12
==================================  ==============  ==============
clk mean arrival SS / FF (ps)       328.4 / 193.4   328.4 / 193.4
clk skew SS / FF (ps)               68.4 / 49.7     44.9 / 30.8
gated registers from the mean (ps)  -5.0 / -4.0     -4.9 / -4.0
worst port register SS / FF (ps)    +32.1 / +21.1   +14.5 / +11.4
SRAMs from the mean SS (ps)         +16.8 to +42.3  +12.7 to +30.8
setup SS before repair (ps)         -200.3          -174.8
hold FF before repair (ps)          -49.4           -42.1
hold cells                          5,741           5,310
setup / hold after repair (ps)      +12.0 / +6.8    +10.3 / +7.6
standard cells                      60,495          60,078
==================================  ==============  ==============

Scan chain ends
---------------

Up to run 10 ``make clock-report`` failed on 12 port registers behind clock gates. They were not
functional ports but the ends of scan chains 6 to 12, where the chains started or ended on flow
table, record or mark registers (for example ``scan_in[12]`` into
``g_backbone[0].u_backbone.g_link[0].u_queue.last_mark[18]``), because the stitching picked chain
ends by location only. ``flow/scan.tcl`` now moves the nearest ungated flop to the start of each
chain and the nearest ungated flop that is not a synchronizer's first stage to its end. On run
11's tree the report finds none of the 4,306 port registers behind a gate, and every one within
the bound::

    port registers 4306, behind a clock gate 0
    clock: every port register within the bound

Run 13: port buffers
--------------------

Run 13 puts a ``BUFx2_ASAP7_75t_L`` at every signal port before the placement's repair
(Placement runs), so its tree is built on 2,342 more cells than run 12's, with the same scripts.
The buffers sit at the pins and add one buffer's delay to each input path, and the tree's hold
repair needed 252 fewer cells. ``make clock-report`` on the tree's database reads:

==================================  ==============  ==============
Figure                              Run 12          Run 13
==================================  ==============  ==============
clk mean arrival SS / FF (ps)       328.4 / 193.4   323.5 / 189.7
clk skew SS / FF (ps)               44.9 / 30.8     45.2 / 28.2
gated registers from the mean (ps)  -4.9 / -4.0     +0.6 / +0.1
worst port register SS / FF (ps)    +14.5 / +11.4   +17.9 / +13.7
SRAMs from the mean SS (ps)         +12.7 to +30.8  +12.3 to +27.3
setup SS before repair (ps)         -174.8          -164.9
hold FF before repair (ps)          -42.1           -39.1
hold cells                          5,310           5,058
setup / hold after repair (ps)      +10.3 / +7.6    +7.3 / +9.7
standard cells                      60,078          62,168
==================================  ==============  ==============

Run 13 was built by ``make signoff`` from a clean checkout in an empty build folder. The first
version of its placement script (which also buffered eight unused inputs) was built twice, once
stage by stage and once from a clean checkout, and the two gave tree databases identical byte for
byte, as were their synthesis netlists and scan chains.
