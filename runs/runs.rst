Runs
====

Each row is one run of the flow on the RTL of its day, at the slow corner with ideal clocks.
WNS and TNS are for the functional mode unless marked "flow" (``scan_en`` free). Hold, overflow
and DRC come with the later stages. The records beside this file say what each run decided.

====  ======================================  ===============  ==========  ==========  ======  ========  ========  ===============
Run   Change                                  Stage reached    WNS (ps)    TNS (ps)    Hold    Overflow  DRC       Cell area
====  ======================================  ===============  ==========  ==========  ======  ========  ========  ===============
1     first synthesis, buffer library first   synthesis        ABC crash
2     library order as the platform's         floorplan                                                            8,105 um2
3     timing-driven and routability-driven    global place     flow -4 ns
      placement, no fanout limit
4     fanout limit 20, timing-driven          placed           flow +36.1  flow 0                                  7,624 um2
5     wirelength-driven global placement      placed           flow -15.5  flow -226                               7,624 um2
6     tie cells at their loads, second        placed           -11.1       -32.0                                   7,853 um2
      slew repair                                              flow -11.1  flow -541
7     newer satellite RTL                     placed           -2.9        -8.7                                    7,906 um2
8     test_mode freed for the whole flow      placed           -3,176      -3,186                                  7,907 um2
9     test_mode at 0, one slew repair at 1    placed           -2.9        -8.7                                    7,906 um2
                                                               flow -2.9   flow -9.9
10    satellite re-claim rule, one retire     placed           -5.4        -72.7                                   7,918 um2
      copy per satellite                                       flow -8.6   flow -235
B1    clock tree with scan_en free            clock tree       stopped
B2    delay buffers ahead of clock gates;     clock tree       stopped
      hold repair hit its buffer limit
B3    delay cells freed for hold              clock tree       +1.4        0           +1.4                        58,976 cells
B4    global route, repair at SS and FF       global route     -2.5        -9.7        +5.0    0                   60,034 cells
B5    detailed route, antenna repair, fill    routed, GDS      -29.6       -99.7       -6.6              0         59,254 cells
      and stream
11    frozen RTL, chains end on ungated       placed           -5.4        -72.7                                   7,918 um2
      flops, back end chained to placement                     flow -8.6   flow -235
11    clock tree, SLVT allowed, hold margin   clock tree       +12.0       0           +6.8                        60,495 cells
      12 ps
11    global route, setup margin 30 ps        global route     +29.9       0           +9.7    0                   61,377 cells
11    detailed route                          routed                                                     0         61,377 cells
11    ECO: 8 hold cells, incremental route    stopped                                                              934,810 markers
11    fill, extraction, stream                routed, GDS      +16.9       0           -3.7              0         61,377 cells
11    whole sign-off run                      signed off:      met         0           -3.7              0         DRC, LVS pass
                                              open (2 items)
12    SRAM clock buffers; slew margin 25%     clock tree       +10.3       0           +7.6                        60,078 cells
12    global route                            global route     +30.3       0           +10.8   0                   61,613 cells
12    detailed route, extracted               routed           -7.9        -14.9       +2.1              0         61,613 cells
12    ECO: 20 cells swapped to SLVT           routed           +9.2        0           +2.1              0         61,613 cells
12    fill, extraction, stream                routed, GDS      +9.2        0           +2.1              0         61,613 cells
12    whole sign-off run; routing, DRC, LVS   all but port     +9.2        0           +2.1              0         DRC, LVS pass
      again on the mended database            buffers
13    a buffer at every port                  placed           -5.4        -73.1                                   8,089 um2
                                                               flow -16.5  flow -648
13    clock tree                              clock tree       +7.3        0           +9.7                        62,168 cells
13    global route                            global route     +27.4       0           +11.3   0                   62,930 cells
13    detailed route, extracted               routed           -4.5        -4.5        +1.6              0         62,930 cells
13    ECO: 19 cells swapped to SLVT           routed           +10.5       0           +1.6              0         62,930 cells
13    fill, extraction, stream                routed, GDS      +10.5       0           +1.6              0         62,930 cells
13    whole sign-off run from a clean         SIGNOFF PASS     +10.5       0           +1.6              0         DRC, LVS pass
      checkout (``make signoff``)
12    revision B ECO to global route          global route     +31.1       0           +10.8   0                   62,531 cells
13    revision B ECO to global route          global route     +27.4       0           +11.3   0                   63,786 cells
13    revision B detailed route               stopped after                                              2,007     63,786 cells
                                              two passes
14    revision B on run 13: east ports at     global route     +28.7       0           +11.3   0                   63,786 cells
      their revised budgets, pin strip
14    scratch route, the other nets held      stopped after                                              479       63,786 cells
                                              pass 10
14    ECO rerouting the north port band       global route     +29.1       0           +11.3   0                   63,785 cells
14    scratch route of 7,123 nets             stopped in                                                 44        63,785 cells
                                              pass 14
14    ECO with a free site beside each        global route     +30.4       0           +11.3   0                   63,787 cells
      changed cell, covering nets rerouted
14    scratch route of 7,906 nets             stopped after                                              69        63,787 cells
                                              pass 10
14    ECO, covering nets beside every cell    global route     +30.4       0           +11.3   0                   63,787 cells
      on a rerouted net
15    clean clone, ``make signoff``: every    routed, GDS      +10.5       0           +1.6              0         62,930 cells
      stage of run 13 again
15    whole sign-off run with ``--release``   SIGNOFF PASS     +10.5       0           +1.6              0         DRC, LVS pass
      in the clean clone
15    revision B ECO as run 14's last         global route     +30.4       0           +11.3   0                   63,787 cells
15    scratch route of 15,320 nets            stopped in                                                 200       63,787 cells
                                              pass 11
16    scratch route, first round (8 passes)   round 1                                                    436       63,787 cells
16    second round in a process of its own,   stopped in                                                 1         63,787 cells
      18 released nets                        pass 31
16    the same, as committed: stop after      round 2                                                    1         63,787 cells
      pass 24, rip up the marker's net
16    third round, the ripped net first       round 3                                                    0         63,787 cells
16    splice and finish on extracted wires    routed, GDS      -31.9       -96.9       +1.1              0         63,787 cells
16    timing ECO, 33 SLVT swaps on the        routed, GDS      +11.1       0           +1.1              0         63,787 cells
      routed database
16    sign-off probe (``--only``): slack,     DRC fails                                                            267 M2/M3
      electrical, LVS, equiv pass                                                                                  corner spacing
17    scratch route, held nets as FIXED       stopped in                                                 DRT-123   1
      wiring                                  pass 2
17    held nets' cell pins detached for the   stopped after                                              36,418
      router                                  pass 0
17    held ports on nets of their own for     round 1                                                    333
      the router, first round (8 passes)
17    second round, 159 ripped nets           stopped in                                                 DRT-123   1
                                              pass 0
18    both revisions from the sources in an   routed, GDS      +10.5       0           +1.6              0         62,930 cells
      empty build folder, revision A
18    revision B ECO                          global route     +30.4       0           +11.3   0                   63,787 cells
18    scratch route, first round of up to     round 1,                                                   75
      40 passes                               pass 40
19    every round stopped after pass 16       round 1,                                                   10
                                              pass 16
19    second round, 449 ripped nets, every    round 2,                                                   424
      other wired net fixed                   stopped after
                                              pass 7
20    input repeaters 20 um east of their     global route     +30.4       0           +11.3   0                   63,647 cells
      port cells (ECO)
20    scratch route, two rounds, splice,      routed, GDS      +8.8        0           +0.19             0         63,647 cells
      timing ECO, finish; sign-off
21    overlap check after every round         round 1                                                    2
21    second round, 557 nets, 5 released      round 2                                                    0
22    held nets keep their pins when all lie  routed, GDS      +11.5       0           +0.54             0         63,647 cells
      in single gcells; deleted held wires
      checked; three rounds; sign-off
23    FLOW compare in six bits, SRAM setup    placed           -5.4        -73.1                                   8,089 um2
      and hold +10%; revision A from the
      sources
23    clock tree                              clock tree       +7.3        0           +6.9                        62,332 cells
23    global route                            global route     +30.1       0           +11.7   0                   63,072 cells
23    detailed route, extracted               routed           +6.4        0           +3.2              0         63,072 cells
23    ECO: 2 slew drivers swapped to SLVT     routed           +6.4        0           +3.2              0         63,072 cells
23    fill, extraction, stream                routed, GDS      +6.4        0           +3.2              0         63,072 cells
23    whole sign-off run with ``--record``    SIGNOFF PASS     +6.4        0           +3.2              0         DRC, LVS pass
23    revision B ECO                          global route     +31.4       0           +10.7   0                   63,789 cells
23    revision B scratch route, six rounds    routed, GDS      +7.2        0           +2.3              12        63,789 cells
      with the tile check, splice, timing
      ECO (16 SLVT swaps), finish
23    revision B sign-off, ``--record``       SIGNOFF FAIL     +5.5        0           +2.3              6 shorts  routing, LVS,
                                                                                                                   slew fail
24    revision B ECO: a second repeater       global route     +31.4       0           +10.7   0                   64,396 cells
      halfway on each of 656 long wires
24    revision B detailed route of the whole  routed           -13.2       -43.8       +0.7              0         64,396 cells
      block from the ECO's guides
24    timing ECO (36 SLVT swaps), fill,       routed, GDS      +14.4       0           +0.7              0         64,396 cells
      extraction, stream
24    revision B sign-off, ``--record``       SIGNOFF FAIL     +14.4       0           +0.7              0         pending rows
                                                                                                                   with nothing
                                                                                                                   under them
24    the same, run 23's pending rows         SIGNOFF PASS     +14.4       0           +0.7              0         routing, LVS,
      removed                                                                                                      slew pass
====  ======================================  ===============  ==========  ==========  ======  ========  ========  ===============

The cell area is the standard cells after scan insertion, before repair for runs 2 to 5 and
after it from run 6 on. Runs 4 to 9 used ``FLOWS`` = 16. Run 7 left 78 reset pins at 840 ps of
slew, which runs 8 and 9 dealt with. Run 10 is the current one, on the RTL of the commit that
adds the satellite's re-claim rule.

Run 11 is the first run of the whole chain from the sources, on the RTL frozen at commit
``d83d036``. Its floorplan, placement and timing at placement equal run 10's, since only the chain
ends moved. Its clock tree and routing rows are timed with propagated clocks, setup at SS and hold
at FF, on placement and then global-route parasitics, and its final row on extracted wires. The
final database is made from the detailed router's, since the ECO's detailed route was stopped.
Sign-off runs is the record of the sign-off run.

Run 12 starts again from the same placed database, with each SRAM on a clock buffer of its own and
more slew margin at global route (Clock tree runs, Routing runs). Its final database is made
from the ECO's, which swaps cells to SLVT on the routed database without routing again.

Run 13 buffers every port at placement and was built by ``make signoff`` from a clean checkout
of commit ``33d73c9`` in an empty build folder, from synthesis to the whole sign-off run and the
project's checks, on 8 threads.

Run 15 is ``make signoff`` in a clean clone of commit ``3e053da``, in a folder beside the
project's, with an empty build folder and revision A's sign-off run taking ``--release``. Each
stage of revision A gave run 13's figures, its sign-off run ended SIGNOFF PASS with every figure
equal to run 13's record, the project's checks passed, and revision B's ECO gave run 14's. Its
scratch route was stopped in pass 11 on markers against held wires (Revision B ECO).

Run 16 is revision B's scratch route on the project's own build folder, whose revision A and ECO
are run 15's, on 12 threads with nothing beside it. Its second round ran in a process of its own
and fell to one marker against the supply, which a third round cleared. The splice kept every
other net's wire, and on extracted wires revision B missed setup by 31.9 ps at nine link registers.
A timing ECO of 33 threshold-voltage swaps on the routed database closed it at +11.1 ps by the
flow's own timing. A probe of sign-off then passed its timing, LVS and equivalence and found
corner-to-corner spacing markers on M2 and M3 (Revision B ECO).

Run 17 is revision B's scratch route again on the project's build folder, with the held nets as
fixed regular wiring instead of special wiring, since the router checks no corner spacing against
special wiring. Its first try stopped in pass 2 on a held net's pin (DRT-1231), the second, with
the held nets' cell pins detached for the router, on a held port after pass 0, and the third puts
each held port on a net of its own for the router as well. Its first round ended with 333 markers,
none of them against a held net, and its second round stopped on a pin whose access point differs
from the first round's session (Revision B ECO).

Run 18 rebuilt both revisions from the sources in an empty build folder, with revision A and
revision B's ECO exactly as before. Its scratch route gives the first round up to 40 passes and
holds every wired net fixed in any later round. The first round fell to 10 markers by pass 16 and 11
by pass 24, but the router's passes that rip up every routed net of a tile (17, 25 and 33) put back
hundreds to thousands each time (Revision B ECO).

Run 19 went on in run 18's build folder with every round stopped after pass 16. Its first round
repeated run 18's passes and ended with 10 markers. Its second round, 449 nets rerouted among fixed
neighbours in group 0's corner of the port band, fell only to 424 markers by pass 7 and was stopped
(Revision B ECO).

Run 20 places each input's repeater 20 um east of its port cell, out of the port band. Its first
round ended with 2 markers at an SRAM's pins and its second with none, and the timing ECO closed
setup. Its slack and hold come from sign-off, whose ``routing`` and ``lvs`` checks failed on wires
routed through six held nets without a marker from the router. Its DRC column is the router's.
Run 21 adds the project's overlap check to every round. Its first round ended with run 20's 2 markers
and found run 20's 24 pairs of routed and held wires. Its second round ended without a marker, but
the check found 10 pairs on two other held nets, and its third round was stopped with the session
(Revision B ECO).

Run 22 found why the router lost held wires: its connectivity check deletes the wire of a net with
no connected pins once a worker marks the net modified, and the scratch route had detached every
held pin. A held net now keeps its pins when every one is a standard-cell pin inside one gcell, and
the held nets that still lose wires are checked with the router's own rules. Its three rounds
ended clean, and sign-off passed every check but ``routing``, which found one corner spacing between
a routed and a held wire that the router does not report. Its slack and hold come from sign-off.

Run 23 rebuilds both revisions from the sources in an empty build folder after two changes: the
fabric status read compares the flow field in six bits, the same logic at ``FLOWS`` = 16, and the
SDC files raise the SRAM's setup and hold requirements by 10% (``-cell_check``). Synthesis and
placement gave run 13's figures. The clock tree's hold repair added 164 cells for the higher SRAM
hold requirement, and on extracted wires revision A met setup by 6.4 ps and hold by 3.2 ps with only
two slew drivers swapped at the ECO. Revision B's ECO changed 1,483 cells (2.35%), and its scratch
route now checks routed against held wires with the router's rules over 40 um tiles after every
round (Revision B ECO). Revision A's sign-off run passed with the flow's figures. Revision B's six
rounds took 6 h 14 min and every router ended at 0 markers, but the last round, which rips up
nothing, left 12 shorts against held wires, so its sign-off run failed routing and LVS on 6
shorts, and electrical on one output's repeater that drives 186.8 um of wire (328.2 ps of slew).

Run 24 is revision B again on run 23's revision A, with the scripts of commit ``c6a1557``. The ECO
puts a second repeater halfway along each of group 0's 656 long wires (2,058 cells changed, 3.26%),
and the detailed route routes the whole block from the ECO's guides instead of the changed nets
alone, and stops on any router marker. The router ended at 0 markers after six passes in 78 min,
and the timing ECO's 36 SLVT swaps took setup from -13.2 ps to +14.4 ps. The first sign-off run
found nothing under run 23's eight pending rows, so it failed on those rows alone; with them
removed the second passed (Revision B ECO, Sign-off runs).

Run 14 is revision B on run 13's final database, with every east port at the revised budgets. Its
first ECO rerouted the changed nets and the pin strip beside group 0's new pins, and its scratch
route was stopped after pass 10. The second reroutes the north third's port band as well
(Revision B ECO). Its ECO ran in a folder of its own beside the first one's route, from a copy
of ``eco/revision_b.tcl`` that differs from the committed one only in a comment and in the wording
of one report line, and its results were then placed in ``build/flow/`` with the stage checksums
that make writes.

Runs B1 to B5 are the back end, on its own copy of run 9's placed database in ``build/flow-back/``,
so they precede the satellite change of run 10. Their hold column is at the fast corner, and B5's
slack comes from the flow's own extraction, not from sign-off. ``routed_b5.png`` beside this file
is run B5's GDS, drawn by ``scripts/layout_picture.py`` (west on the left, SRAM tiles in the centre
column).

The records beside this file are Synthesis runs (runs 1 and 2, cell counts), Floorplan derivation
(the outline, pins and SRAM tiles), Placement runs (runs 3 to 10 and the failing paths), Flow checks
on bad inputs, Clock tree runs (runs B1 to B3, 11 and later), Routing runs (runs B4, B5, 11 and
later), Revision B pin trial, Revision B ECO to global route, Token protocol models (the Murphi
models), Verification runs (bench, coverage and mutants) and Sign-off runs.
