Rime-BFE integration notes
==========================

``bfe_top`` is delivered as a hardened block with its eight partitions inside.
It abuts the ingress processor on its long south edge and is fed from the
chip's bumps over its own M8 and M9 mesh. These notes give what chip
integration needs to place, time, power and test it. The ports and formats
are specified in the interface document.

Figures name the run that gave them. Runs are recorded in runs/ and listed in
runs/runs.csv. A figure marked *estimate* rests on the SRAMs' typical-only
timing view.

Hand-off
--------

``make handoff``, the last step of ``make signoff``, collects the hand-off of
both revisions at both levels into build/handoff/REVISION/LEVEL/, with
REVISION ``base`` or ``revb`` and LEVEL ``bfe_part`` or ``bfe_top``. Every
file comes from the final databases and the sign-off runs that passed on
them, and ``build/handoff/manifest.tsv`` lists each one with its size,
SHA-256 and the make target that made it. Each folder holds 29 files, and a
level whose sign-off did not pass is not collected.

==============================  ==================================================
File                            Content
==============================  ==================================================
``LEVEL.odb``, ``LEVEL.def``    Routed database with fill
``LEVEL.gds``                   Layout, with the partitions merged at the top
``LEVEL.lef``                   Abstract with pins, blockages and supply pins
``LEVEL_SS.lib`` and so on      Timing model at SS, TT and FF, one corner a file
``LEVEL.v``                     Final netlist
``spef/LEVEL_C.spef``           Parasitics at each extraction corner C (SS, TT, FF)
``sdc/LEVEL_MODE_C.sdc``        Constraints of mode ``func`` and ``shift`` at corner C
``timing/``                     Setup and hold reports of the final sign-off, both
                                modes at SS and FF, with ``summary.txt``
``ir/VDD.log``, ``ir/VSS.log``  Static IR drop of each rail, with the power used
``signoff_report.json``         The sign-off command's report of that run
==============================  ==================================================

The kit gives one set of extraction rules, so sign-off extracts the same
parasitics for SS, TT and FF, and the three SPEF files of a level are equal.

The timing models and the abstracts are written by ``flow/part/views.tcl``
and ``flow/top/views.tcl`` from the final database and its SPEF, one corner
a session, against the bare clock (no driving cell, uncertainty or derate).
Modes are the SDC's business: the models carry the functional arcs with
``scan_en`` at 0.

The partition's models give each input one setup and one hold value. Setup
is taken at a 320 ps input edge and hold at an ideal edge, and every input
but ``clk`` carries a 150 ps slew limit, which the top's repair and sign-off
enforce. The gap between the two edges covers the 5% derate on the
partition's own paths, which the models leave out. Since the models hold no
derate, the top's constraints derate the partition's check arcs by 5% on the
early side (``set_timing_derate -cell_check -early 1.05``), which brings hold
at the partition inputs close to that of flat timing. The chip should do the
same on ``bfe_top``'s models.

The SRAMs have a typical timing view only, which sign-off derates by 10% at
SS and FF. Every arc of the partition's models that runs through an SRAM
(table reads to ``res_data``, and the write port's data to the macros) is
therefore an estimate at every corner, and so is every top arc through a
partition.

Placement and pins
------------------

- The block is 896.184 x 298.890 um, a 3:1 rectangle. All 1,680 pipe pins are
  on the south edge in the ingress processor's order: for each bit, the pins
  of pipes 0 to 7 side by side from west to east, then the next bit, with
  ``desc_data[0..143]``, ``desc_valid``, ``res_data[0..63]`` and
  ``res_valid`` in that order. The order is written by ``flow/top/io.tcl``
  ("PIPE PINS") and checked by ``make check-targets-top`` (``pin_order``).
- ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are
  on the north edge over the channel between ``u_part3`` and ``u_part4``,
  with ``clk`` in the middle, so that the clock trunk runs down that channel.
- Every pin is on M5. Signals are routed on M2 to M7 and the clock on M4 to
  M7. M8 and M9 carry the power mesh, which the chip feeds from bumps above
  the block.

Port timing
-----------

The pipe budgets count from the clock at the block's port registers, as the
sign-off command measures it: the mean clock arrival at every register of the
block is the reference, and each port register must lie within 5% of the
period (47.05 ps) of it.

Each hand-off SDC gives every port budget the clock pin of one register as
its ``-reference_pin``: the register whose arrival sign-off's own session of
that mode and corner found nearest the mean on the final layout. The pin
differs between corners, so each corner has its own file. A file reads on its
own in an SDC timer after the level's final netlist, the kit's standard-cell
Liberty of its corner and the macros' views (the SRAMs' Liberty in the
partition, the partition's models ``bfe_part_C.lib`` at the top), and is
timed with propagated clocks and the level's SPEF, as sign-off timed it. The
top's ``rst_n`` alone counts from the clock at the block pin. The
constraints that sign-off reads (constraints/ in the repository) find the
register with the sign-off command's own helper, and do not read without it.

=======================  ==========================  ====================
Port                     Delay outside the block     Mode
=======================  ==========================  ====================
``p*_desc_*``, input     0 to 380 ps after the edge  ``func``
``p*_res_*``, output     420 ps before the edge      ``func``
``scan_in*``, input      up to 3.0 ns                ``shift`` (100 MHz)
``scan_out*``, output    3.0 ns before the edge      ``shift`` (100 MHz)
=======================  ==========================  ====================

Clock insertion delay from the ``clk`` pin, run release-1.0 (sign-off ``clocks`` and ``make
check-targets-top``; revision B of the top has the same clock tree):

=======  ===============================  ====================================
Corner   Mean arrival, all registers      Port registers
=======  ===============================  ====================================
SS       727.8 ps                         707.3 to 731.5 ps
FF       446.1 ps                         427.1 to 450.6 ps
=======  ===============================  ====================================

The chip's tree must deliver ``clk`` to the block pin so that these arrivals
line up with the ingress processor's own registers. Within the block, none of
the 1,688 port registers lies more than 47.05 ps from the mean (``make
check-targets-top``, run release-1.0).

Clock and reset
---------------

- ``clk`` runs at 1.0625 GHz (941 ps) in mode ``func`` and at 100 MHz in mode
  ``shift``, with 8 ps of hold and 28 ps of setup uncertainty in both.
- ``rst_n`` is asynchronous to ``clk`` and is synchronised inside the block.
  Hold it low for at least 300 cycles of ``clk``, counted at the pin, with the
  clock running, so that every table is cleared.
- Counting the first rising edge after ``rst_n`` rises as edge 1, the first
  descriptor is accepted when sampled at edge 7. One sampled at edge 6 may be
  discarded, so the ingress processor must send none before edge 7.

Traffic and configuration
-------------------------

- Each pipe takes at most one descriptor every two cycles, with at least one
  empty cycle between descriptors. A descriptor that follows another on the
  next cycle is discarded, and the results of that pipe would then no longer
  match its descriptors by order.
- Configuration packets are sent on pipe 0 only. Writes are applied in empty
  slots, so a pipe that runs gap-free holds back writes, and the block answers
  busy once a queue fills. Software must then wait for every outstanding
  answer, send resume, and resend from the first refused write.
- At 446 M/s per pipe, writes at one per 20 cycles are never refused and are
  applied in every partition within 24 cycles.

Power
-----

The static IR-drop limit of 3% per rail is shared out between the levels,
since their drops add: 1% to the partition and 2% to the top. Power is
taken from the testbench's sustained workload, with each 256x128 SRAM at
1.4 mW and each 256x64 at 0.9 mW. Sign-off reads the SRAMs' Liberty without
its power groups (``make sram-libs``), so these figures are all that an SRAM
itself counts.

=====================  ========  ========  ========  =====  ===========
Level                  Power     VDD drop  VSS drop  Limit  Run
=====================  ========  ========  ========  =====  ===========
``bfe_part``           19.4 mW   0.60%     0.66%     1%     sram-views
``bfe_part``, rev. B   19.5 mW   0.60%     0.66%     1%     sram-views
``bfe_top``            180.2 mW  0.43%     0.46%     2%     sram-views
=====================  ========  ========  ========  =====  ===========

Run release-1.0 read the kit's SRAM Liberty, which adds about 3.0 mW to each
SRAM, and gave 49.3 mW, 49.4 mW and 419.6 mW with the same partition drops
and 1.08% and 1.16% at the top. Its sign-off reports in the hand-off carry
those figures.

The top's figure holds the eight partitions' power (155.3 mW of it). The
drops were computed with 140 bumps, 70 on each rail, one on the M9 strap of
its rail nearest its place in a regular array, each feeding its strap at three
points 6 um apart. Their positions are the ``[power]`` sources of
``signoff/bfe_top.common.toml``, written by ``scripts/bump_sources.tcl`` from
the floorplan. A chip bump map that differs from it must be run again.

Scan
----

The block has 16 scan chains, ``scan_in[c]`` to ``scan_out[c]`` for c from 0
to 15, shifted in mode ``shift`` at 100 MHz with ``scan_en`` at 1.
``scan_en`` must be 0 in mode ``func``, and ``rst_n`` may stay low during
shift, since no scan flip-flop has a reset. Chain 2p+h enters partition p,
passes through its chains 4h to 4h+3, and then through the top's own
registers of that pipe to ``scan_out[2p+h]``. Every scan register is an SDFH
flip-flop with an inverted output, so a chain of odd length returns its data
inverted.

===========  =============================  =============  ==============
Chains       Partition registers            Top registers  Length
===========  =============================  =============  ==============
2p (even)    1,622 (1,623 in revision B)    270 or 271     1,892 or 1,893
2p+1 (odd)   1,623                          270 or 271     1,893 or 1,894
===========  =============================  =============  ==============

Revision B adds one register to each even chain. The exact length of each
chain is written by ``make top-scan-shift`` into
build/checks/scan_top/scan_chains.txt. That target shifts a random stream
through all 16 chains of the final netlists in Icarus and checks every bit at
``scan_out`` (run release-1.0: 0 wrong bits in 16 chains with 30,290
flops, and in revision B's 16 chains with 30,298 flops, written to
build/checks/scan_top_revb/), and ``make top-scan-shift-fault``
shows it refusing a netlist with chain 11 cut.

Revision B
----------

Revision B adds ECT fast failover inside the partition (the plan, "Revision
B"). It is an ECO of the base partition's signed-off database, with the same
abstract to the byte, so the top keeps its placement, wires and ports, and
only the partition's GDS, netlist and timing views differ. The revision B top
database (``make revb-top-db``) is the base top read back onto the revision B
abstract, and sign-off holds it unchanged against the base top
(``signoff/bfe_top_revb.toml``, ``[frozen]``).

Both revisions ship. Take revision B's views from build/handoff/revb/, made
by ``make revb-gds revb-views`` for the partition and ``make revb-top-gds
revb-top-views`` for the top. Its pins, outline, power grid and scan chains
are those of the base revision, except that one register is added to the
partition's chain 0 (406 registers in place of 405).

Not checked, estimates and known weaknesses
-------------------------------------------

- Every timing figure through an SRAM is an estimate (typical-only view).
- The top's hold margin is small: +4.1 ps at FF in sign-off and +3.4 ps in
  flat timing (run release-1.0, both revisions). The partition's own is
  +3.7 ps, and revision B's +3.8 ps (run release-1.0).
- The 5% derate on the partition's hold arcs scales the whole arc, so it
  covers the partition's clock tree but undercounts a long data path inside
  it. Flat timing judges the boundary, and passes (run release-1.0, both
  revisions, both modes).
- check_drc on the top's databases reports markers on router patches west of
  x = 125 um that move with the gcell grid. In the window that was traced
  they come from check_drc's block loading, and the GDS and the kit's deck
  are clean at each of them (runs/top-17-markers.rst). The other markers
  were matched to block edges by position only.
- IR drop was computed with the bump array above, not with the chip's.
- No dynamic IR drop, electromigration limit or signal integrity analysis was
  run. ASAP7 gives no current limits.
