Synthesis runs
==============

``flow/synth.tcl`` reads the RTL with ``read_slang``, synthesizes it flat, names each flop after
its register and maps onto ASAP7 LVT at the slow corner with ABC's delay script. The SRAM and the
clock gate are kit cells read as black boxes from their Liberty.

ABC and the order of the Liberty files
--------------------------------------

The first run stopped in technology mapping::

    14.1. Extracting gate netlist of module `\honiton_noc' to `<abc-temp-dir>/input.blif'..
    ERROR: ABC failed with status B

Run by hand on the script that yosys left, ``yosys-abc`` crashed with a segmentation fault in
``&nf``, after warning that it found no buffer and no inverter::

    Warnings: genlib library reader cannot detect the buffer gate.
    Warnings: genlib library reader cannot detect the invertor gate.

Yosys merges the Liberty files into one ABC library in the order given. With the buffer and
inverter library (``INVBUF``) first, ABC refuses it on its own ("Library with only 2 cell classes
cannot be used") and the merged library loses its buffers and inverters. With ``AO`` first, as
the platform orders them, mapping works. ``corner_libs`` in ``flow/config.tcl`` keeps that order.

Cell counts and FLOWS
---------------------

``read_slang`` elaborates the design as it reads it, so ``chparam`` after reading changes
nothing. A ``FLOWS`` other than the RTL's goes in as ``-G FLOWS=N`` at elaboration instead
(``make synth FLOWS=N FLOW_DIR=build/flow-flowsN``). The counts are from ``1_synth.stat.rpt``.
The logic column leaves out buffers and tie cells, as sign-off's ``logic_cells`` does.

=======  ============  =========  =============  =========  ======================
FLOWS    All cells     Buffers    Logic cells    Flops      Cell area (no SRAM)
=======  ============  =========  =============  =========  ======================
8        48,237        3,898      44,337         9,493      6,413 um2
16       55,019        4,463      50,554         10,396     7,254 um2
32       68,212        5,650      62,560         12,160     8,860 um2
=======  ============  =========  =============  =========  ======================

Counted without buffers and ties, ``FLOWS`` = 16 comes nearest 48,000 (50,554, against 44,337
for 8). Counted with them, 8 comes nearest (48,237). All three rows are from the same RTL. The
flop count includes the four reset synchronizer flops, and the cell area counts the flops before
scan replacement.

The flow removes the synthesis buffers (4,463 at ``FLOWS`` = 16) before the floorplan and
lets repair buffer by placed distance. No SLVT cell is mapped, and none is used by placement
repair so far.

The choice
----------

``FLOWS`` stays at 16. Sign-off sizes a netlist by its logic cells, without buffers and tie cells,
and by that count 16 comes nearest 48,000. The synthesis buffers are removed before the
floorplan anyway, and the placed design holds 53,113 cells with its own repair buffers and ties.

What was not checked
--------------------

Equivalence of the netlist with the RTL was not run here. The flop names follow the registers
(``u_regs.u_cdc.move_request$_SDFF_PN0_``), as the sign-off equivalence check prefers.
