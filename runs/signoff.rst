Sign-off runs
=============

Run 11
------

The first whole ``signoff run signoff/honiton_noc.toml --record`` ran on run 11's final database
(``build/flow/6_final.odb`` and ``6_final.gds``, finished from the detailed router's database) and
the synthesized netlist of the frozen RTL, with 8 cores. Its figures are in ``signoff.csv``. It took
78 minutes, most of it in the timing audit of the two modes, and ended SIGNOFF FAIL.

Two checks missed on the layout, and four could not be judged. All six now stand in
``signoff/pending``:

==============  ========================================================================
Check           Result
==============  ========================================================================
slack           setup met in both modes at SS; hold at FF misses by 3.7 ps on 3 of
                21,587 endpoints (func) and 3 of 32,094 (shift), all write data of
                ``g_backbone[1]``'s link 0 low SRAM, from ``bb_link_flit[313]`` and its
                neighbours
electrical      7 pins over the 320 ps slew limit at SS, worst ``_80832_/A`` at 341 ps
clocks, sdc,    not judged: the timing audit of the shift mode had not finished after 60
constrained,    minutes (patience 3). The functional mode's audit finished in about 58
exceptions      minutes. It walks the 2,352 ports one at a time on extracted wires.
                ``patience = 6`` is set for the next run. CI's early run passes ``sdc``,
                ``constrained`` and ``exceptions`` on the placed database.
==============  ========================================================================

The other rows of the old pending list had nothing left under them (antenna, placement,
structure, lvs, grid, equiv, crossings, parasitics, corners, rtl, macros, routing, power,
gatesim, drc, ir and record), so the run failed on those rows alone and they were removed.
``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``size`` and ``goals`` passed outright.
``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``record`` wrote the run's
14 figures to ``signoff.csv``, against which the next run is compared.

Notes that the run printed, and what they leave out:

* ``drc`` ran the deck on 52 of the die's 260 windows, which ``--seed`` draws afresh. 23,090 markers
  lie in 16 rules that stock blocks break too and are not judged. The SRAMs are black boxes.
* ``lvs`` traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck, and took
  the SRAMs as their LEF pins.
* ``rtl`` proved all but 18 of 33,650 compare points; those 18 (bits of ``fabric_config``) rest on
  20,000 random cycles.
* ``equiv``, ``rtl`` and ``crossings`` compare and search with ``scan_en`` and ``test_mode`` at 0,
  so the scan paths are left to the scan shift simulation.
* ``power`` and ``ir`` rest on the SRAM's typical view and the 1.5 mW per SRAM of the
  specification, and the activity comes from the ``workload`` run without cell delays. The worst
  static drop is 1.92% on ``VDD``, fed over its 12 M7 pin shapes.
* ``mutants`` caught 28 of 30 and 18 of 20 in control logic; the survivors are listed in
  Verification runs.
* ``corners`` notes that one set of RC rules serves the slow and the fast corner.

Main figures of the run:

============================  ==============
Figure                        Value
============================  ==============
setup slack, worst (SS)       +16.9 ps
hold slack, worst (FF)        -3.7 ps
power, ``workload`` run       92.0 mW
static drop, worst            1.92% (VDD)
wire length                   476,270 um
standard-cell area            8,931.3 um2
core area                     22,938 um2
die area                      24,568 um2
cells at synthesis            55,182
============================  ==============

The run's last line::

    SIGNOFF FAIL honiton_noc (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
    sdc, constrained, exceptions, record; open: slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

Timing audit with more patience
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --only clocks,sdc,constrained,exceptions`` with ``patience = 6`` then ran on the same
database in 71 minutes. ``sdc``, ``constrained`` and ``exceptions`` pass (55,393 timed endpoints,
19 exceptions, each with its reason), and their pending rows were removed. ``clocks`` misses on
clock slew: 76 of 10,406 register clock pins see up to 98 ps at TT, where the bound is 60 ps, worst
``g_backbone[1].u_backbone.holder[3]``. These are registers behind clock gates, whose gated nets the
tree builder leaves unbuffered. The port registers' arrivals, which ``make clock-report`` judges,
are within their bound.

The clock slew was later traced to the SRAMs rather than the gates. Each of the twelve slow leaves
also drove an SRAM's two clock pins, and ``holder[3]`` sat on one of them (Clock tree runs,
run 12).

Run 12
------

The whole ``signoff run signoff/honiton_noc.toml --record`` ran on run 12's final database with
8 cores in 80 minutes, with the pending list of run 11 (slack, electrical slew, clock slew). It
ended SIGNOFF FAIL, with 22 checks passed. Its figures are in ``signoff.csv``.

The three misses of run 11 are gone. ``slack``, ``clocks`` and ``electrical`` failed only because
their pending rows had nothing left under them, and the rows were removed:

========================  ==========================  ==========================
Figure                    Run 11                      Run 12
========================  ==========================  ==========================
setup slack, SS           +16.9 ps                    +9.2 ps
hold slack, FF            -3.7 ps (3 endpoints)       +2.1 ps
slew over 320 ps, SS      7 pins, worst 341 ps        0, worst 317.2 ps
clock slew at TT          98.0 ps (76 pins over 60)   25.4 ps
clock skew                77.5 ps                     49.9 ps
port register off mean    37.4 ps (bound 58.8)        22.1 ps
static drop, VDD          1.92%                       1.92%
power, ``workload``       92.0 mW                     92.1 mW
wire length               476,270 um                  477,357 um
========================  ==========================  ==========================

Two faults remain:

* ``routing``, ``drc`` and ``lvs`` failed on the database that the first ECO stage wrote. It swapped
  the cells after extracting the routed database, and extraction drops the router's patches, so the
  database lost them (12,249 M2 minimum-area markers, 12,923 V1 enclosure markers in the deck, and
  four M2 shapes that the GDS lacked). ``flow/eco_apply.tcl`` now makes the swaps on the routed
  database as written, and the final database was finished again from it.
* ``electrical`` fails ``port_buffers``: 156 of the 2,352 ports meet logic with no buffer or pad
  between, for example ``cfg_ack`` and ``cfg_addr[2]``. Run 11's run did not report this item. The
  flow puts no buffer at the ports, and adding them needs placement and routing again, so the item
  stands in ``signoff/pending``.

The other notes match run 11's: DRC drew its windows afresh, ``rtl`` rests on random cycles for 18
compare points, and the power and drop figures rest on the SRAM's typical view.

``signoff run --only routing,drc,lvs --out build/signoff-layout`` then ran on the mended final
database and passed all three in 14 minutes: no open, short or routing-rule marker, the deck clean
on 52 of the 260 windows with 23,137 markers in the 16 rules that stock blocks break too, and the
metal traced to every pin. A whole run on the mended database has not been made, so the block's
verdict still rests on the two runs together. On them, every check passes but ``electrical``
(``port_buffers``), which is pending.

Run 13
------

``make signoff`` ran as one command on a clean checkout of commit ``33d73c9`` with an empty build
folder. It built run 13 from synthesis to GDS and the hand-off views in 2 h 53 min, and the whole
``signoff run signoff/honiton_noc.toml --record`` then took 80 minutes with 8 cores and ended::

    SIGNOFF PASS honiton_noc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The pending list was empty. ``electrical`` now finds every port behind a buffer
(``port_buffers``: 0 ports meet logic with no buffer or pad between), and every other check that
passed on run 12 passes again on one database. ``lock`` had nothing to compare, because the clean
checkout lay outside the project's folder, where the locked limits are not found. The same limits
file passed ``lock`` in the bench run on commit ``01a071a`` (Verification runs).

========================  ==========================  ==========================
Figure                    Run 12                      Run 13
========================  ==========================  ==========================
setup slack, SS           +9.2 ps                     +10.5 ps
hold slack, FF            +2.1 ps                     +1.6 ps
slew, worst at SS         317.2 ps                    318.7 ps (limit 320)
ports without a buffer    156                         0
clock slew at TT          25.4 ps                     25.4 ps
clock skew                49.9 ps                     48.7 ps
port register off mean    22.1 ps (bound 58.8)        24.0 ps (bound 58.8) in func
static drop, VDD          1.92%                       1.92%
power, ``workload``       92.1 mW                     92.5 mW
wire length               477,357 um                  488,009 um
utilization               51.29%                      52.12%
========================  ==========================  ==========================

The worst setup path is the link flit of ``g_satellite[2]`` into ``bb_link_flit[675]``, and the
worst hold path the read address of ``g_backbone[2]``'s link 0 high SRAM at FF, the same that the
flow's own extraction showed. The worst slew, 318.7 ps on ``bb_link_flit[413]``'s data pin, is
1.3 ps inside the limit.

The notes match run 12's: DRC ran the deck on 52 of the 260 windows with 23,634 markers in the 16
rules that stock blocks break too, LVS traced the metal to the pins, ``rtl`` rests on random cycles
for 18 compare points, ``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0, and
the power and drop figures rest on the SRAM's typical view. ``record`` wrote the run's 18 figures to
``signoff.csv``.

Run 15, release
---------------

Run 15 rebuilt revision A in a clean clone beside the project's folder (Runs), and its sign-off run
was ``signoff run signoff/honiton_noc.toml --release`` on 3 cores, beside revision B's scratch
route. ``signoff`` refuses ``--record`` with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the release run compares its figures with run 13's record instead of writing them. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS honiton_noc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` compared the project's copy of the locked limits with the lock and found it equal, which
run 13's checkout could not do. ``record`` found each of run 13's 18 recorded figures again, to the digits printed (setup +10.5
ps, hold +1.6 ps, 92.5 mW, 488,010 um of wire, 55,182 cells at synthesis). The mutants (30 of 30,
18 of 20 in control logic, the same two survivors), coverage (99.2% of lines, 98.2% of branches),
the worst static drop (1.92% on ``VDD``), the worst slew (318.7 ps) and the clock figures are
those of run 13, and the notes are the same. The run took 3 hours 20 minutes on 3 cores, of which
the timing audit of the two modes took about two hours. The project's checks passed on the same
database.

Run 23
------

Run 23 rebuilt revision A from synthesis in an empty build folder with two changes: the fabric
status read compares the flow field in six bits, and the constraints raise the SRAM's setup and
hold requirements by 10% (``-cell_check``), so that its checks carry the allowance that its delays
already did. ``make signoff-a`` then wrote the hand-off views and ran ``signoff run
signoff/honiton_noc.toml --record -j 3`` beside revision B's scratch route. It took 3 h 12 min and
ended::

    SIGNOFF PASS honiton_noc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``equiv`` and ``rtl`` compare the routed netlist with the fixed RTL. ``rtl`` proves 33,632 of
33,650 compare points, and the same 18 rest on random runs as before.

========================  ==========================  ==========================
Figure                    Run 13                      Run 23
========================  ==========================  ==========================
setup slack, SS           +10.5 ps                    +6.4 ps
hold slack, FF            +1.6 ps (no allowance)      +3.2 ps
slew, worst at SS         318.7 ps                    306.7 ps (limit 320)
clock slew at TT          25.4 ps                     25.5 ps
clock skew                48.7 ps                     50.8 ps
static drop, VDD          1.92%                       1.92%
power, ``workload``       92.5 mW                     92.5 mW
wire length               488,009 um                  488,169 um
cell area                 9,023.2 um2                 9,038.1 um2
========================  ==========================  ==========================

The worst setup path runs from a token entry of ``g_satellite[2]`` to ``bb_link_flit[641]``, and
the worst hold path from ``bb_link_flit[250]`` into ``wdata_in[58]`` of ``g_backbone[0]``'s link 1
high SRAM at FF. Run 13's worst hold path, an SRAM read address at +1.6 ps, would have read about
-3.4 ps with the 10% allowance. The clock tree's hold repair now sees it and added 164 cells.
Mutants (30 of 30, 18 of 20 in control logic, the same two survivors), coverage (99.2% of lines,
98.2% of branches) and the notes are as in run 13. ``record`` wrote the run's 18 figures to
``signoff.csv``. The project's checks passed on the same database.


Run 23, revision B
------------------

``make signoff-b`` on run 23's revision B ran ``signoff run signoff/honiton_noc_rev_b.toml
--record -j 12`` (1 h 14 min) and the project's checks on the same database. Sign-off ended::

    SIGNOFF FAIL honiton_noc_rev_b (not signed off): 26 passed; failed: routing, lvs, electrical; not applicable: antenna, rebuilt, levels, faults, record

``routing`` found 8 short markers on M2 to M5 and the trace 6 shorts, between routed and held
wires, which the scratch route's last round had found and did not act on; ``lvs`` found them as
two shorted groups; ``electrical`` found ``output2745/A`` at 328.2 ps of slew in both modes
(limit 320 ps), at the end of 186.8 um of wire from one repeater (Revision B ECO). Each stands
in ``signoff/pending``, and run 22's corner-spacing row, under which nothing failed, is removed.
Since the run failed, the figures that ``record`` wrote were not committed.

==============================  ==========================================
Figure                          Run 23, revision B
==============================  ==========================================
setup slack, SS                 +5.5 ps (``rsp0_ready`` in), shift +398.4 ps
hold slack, FF                  +2.3 ps (an SRAM write address)
slew, worst at SS               328.2 ps (limit 320): fails
clock skew, port registers      52.2 ps; port registers within 30.4 ps
static drop, VDD                1.92%
power, ``workload``             93.2 mW
cells added, resized, moved     717, 124, 732 (``frozen`` passes)
``equiv``, ``rtl``              proved; 33,632 of 33,650 points proved
==============================  ==========================================

The project's checks passed on revision B's database: reset, scan shift through all 16 chains,
SLVT share (555 of 64,569 cells, 0.86%), utilization (52.03%), the clock report (every port
register within the bound) and the frozen compare (supply wiring, the 1,696 other pins, group 0's
order, the SRAMs, the outline, and 1,496 of 63,072 standard cells changed, 2.37%).


Run 24, revision B
------------------

``make signoff-b`` on run 24's revision B ran ``signoff run signoff/honiton_noc_rev_b.toml
--record -j 12`` (1 h 10 min) and the project's checks on the same database. ``routing``, ``lvs``
and ``electrical`` found nothing under run 23's eight rows in ``signoff/pending`` and failed on
those rows alone, every other item of theirs passing, so the run ended ``SIGNOFF FAIL`` with 26
checks passed. The rows were removed, its figures in ``signoff.csv`` were not kept, and
``make signoff-b`` ran again on the same database, without rebuilding a stage. It ended::

    SIGNOFF PASS honiton_noc_rev_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Run 24, revision B
==============================  ==========================================
setup slack, SS                 +14.4 ps, shift +406.9 ps
hold slack, FF                  +0.7 ps (``bb_link_flit[754]`` to ``[742]``, scan in)
slew, worst at SS               306.0 ps (``_66732_/Y``, limit 320)
capacitance, worst at SS        13.4 fF (limit 23.0)
routing, LVS                    0 violations, 0 shorts, 0 opens
clock skew, port registers      52.4 ps; port registers within 22.6 ps
static drop, VDD                1.92%
power, ``workload``             93.3 mW
cells added, resized, moved     1,324, 115, 709 (``frozen`` passes)
``equiv``, ``rtl``              proved; 33,632 of 33,650 points proved
==============================  ==========================================

The project's checks passed on revision B's database: reset, scan shift through all 16 chains,
SLVT share (534 of 65,176 cells, 0.82%), utilization (52.33%), the clock report (every port
register within the bound) and the frozen compare (supply wiring, the 1,696 other pins, group 0's
order, the SRAMs, the outline, and 2,094 of 63,072 standard cells changed, 3.32%). The figures
that ``--record`` wrote are committed in ``signoff.csv``.

``mutants`` passed in both runs with different counts. The first caught 30 of 30 with one more
mutant proved equivalent, as revision A's run 23 did. The second caught 29 of 30 (96.7%, limit 85%)
and 18 of 20 in control, and counted mutant 22 as surviving: ``rtl/noc_satellite.sv`` line 285,
bit 6 of a partition size inverted in satellite 1's credit check, the mutant that revision A's run
23 proved equivalent (its sequential proof in 13 s). In the second run both of its proof logs are
empty. Since run 23 proved it equivalent from reset, no bench run can tell it apart, and no test
was added. Why the proof gave no answer in that run was not found.

The second run's ``make signoff-b`` went on to the project's checks, but its prerequisites then
rebuilt revision B's ECO stage, since a later commit changed comments in ``eco/revision_b.tcl``,
and it was stopped there. The project's checks were run again by hand on a copy of the same
``revision_b_final.odb``, with ``CHECK_ODB``, ``CLOCK_ODB`` and ``REVISION_B_ODB`` set to it.
