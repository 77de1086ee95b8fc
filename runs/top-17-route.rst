Run top-17: a third ECO round on the nets near a slew limit
============================================================

Run top-16 left the top with 4 register clock pins over the 60 ps limit at TT and 2 signal pins over 320 ps,
and with 0.04 ps of hold. Every fix there came from an ECO round that repairs the whole top and then routes
every net again, and that reroute is what moved the figures. This run adds a third round,
``flow/top/eco3.tcl`` (database ``5_5_eco``), on run top-16's second round and its own extracted parasitics.
It changes only what is near a limit and routes only the nets of the cells it adds or resizes. The rounds
before it, the partition views and everything up to ``5_4_eco`` are those of run top-16, and were not built
again.

.. image:: top-17-route.png
   :width: 100%

Diagnosis on run top-16
-----------------------

Read in a session of our own on run top-16's final database and SPEF, at SS:

- ``net8038``, a clock net, is driven by ``wire8054``, a BUFx24 repeater that the tree builder put on a
  long branch. Four of its six registers lie 50 to 70 um away, and read 62.4 to 66.6 ps. A larger driver
  does not exist, so the net is limited by its wire.
- ``net18562`` is driven by ``wire18578``, a BUFx2 that the second round's ``repair_design`` put below
  ``u_part3``, and runs 141 um up the channel to a BUFx16f (372 ps at its pin).
- ``net7890`` runs 189 um down the channel between ``u_part3`` and ``u_part4``, from a BUFx16f to the BUFx2
  ``wire18585`` (444 ps).

The round
---------

- A signal net over 290 ps at SS whose farthest load is more than 60 um from its driver gets a BUFx16f half
  way to its loads. A point that falls on a partition or its halo goes to the middle of the nearer channel.
- A clock leaf over 55 ps gets a larger driver, and where its driver is a BUFx24 already, the registers over
  61 ps get a BUFx16f of their own at their centroid.
- ``repair_timing`` then works on endpoints within 3 ps of setup or hold, and only the nets of new and
  resized cells lose their wires.

::

   ECO: net7890 444 ps, 189 um from wire7906 (BUFx16f_ASAP7_75t_R): repeater at (448.1, 200.5)
   ECO: net18562 372 ps, 141 um from wire18578 (BUFx2_ASAP7_75t_L): repeater at (334.6, 178.5)
   ECO: 19 signal repeaters, 0 signal drivers upsized
   ECO: 0 clock leaf drivers upsized
   ECO: net8038: 4 registers over 61 ps get eco3_clk_0 at (245.1, 116.9)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO: 31 new or resized cells
   ECO: 62 nets routed again

The other 17 repeaters sit on nets of 290 to 317 ps, most of them between a port register on the south edge
and logic about 100 um north. The router still works over the whole die: its first pass found 696 markers
and took 21 minutes on 8 threads, the second 268, and the fourth none, in 48 minutes in all.

A first try
-----------

The first try split clock leaves from 58 ps at SS. That also took ``clknet_leaf_1_clk_regs``, a BUFx24 leaf
of 31 registers over 70 um, whose far register read 59.8 ps at SS (58 ps at TT, inside the limit). Its
register got a BUFx16f, and the leaf's new wire and that buffer's input took the leaf's other registers from
58 to 73 ps at SS. Setup and hold were +4.5 ps and +2.2 ps, and flat timing passed. The bar was raised to
61 ps at SS, about 59 ps at TT (run top-16's worst pin read 66.6 ps at SS and 64.6 ps at TT), so that a
leaf inside the limit keeps its wires. This record's figures are from the second try.

Results
-------

===========================================  ============  ============  ===========  ===========
Stage (top on the partition views)            Setup WNS     Setup TNS     Hold WNS     Cells
===========================================  ============  ============  ===========  ===========
ECO round two, extracted (run top-16)        +4.1 ps       0 ps          +0.0 ps      31,180
ECO round three, extracted (final)           +4.4 ps       0 ps          +2.7 ps      31,211
===========================================  ============  ============  ===========  ===========

The worst hold endpoints are now port input registers, no longer the scan link of run top-16::

   g_pipe[4].u_port.in_data[5]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  487.3  490.0    2.7 (MET)
   g_pipe[1].u_port.in_data[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  484.6  487.4    2.8 (MET)

Slew on the final database and SPEF, read in the same session of our own at SS (every input pin of a signal
net, every register clock pin):

- signal: worst 289.7 ps (``_11393_/A``), against 444 ps in run top-16;
- register clock pins: worst 59.9 ps, ``g_pipe[1].u_spine.desc_valid`` on ``clknet_leaf_1_clk_regs``,
  which was not touched; the four registers of ``net8038`` now read 29 to 48 ps.

Flat timing and target checks
-----------------------------

``make flat-timing`` passes in all four sessions::

   PASS flat_func_slow: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   PASS flat_shift_slow: setup WNS 735.8 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   PASS flat_func_fast: setup WNS 288.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps
   PASS flat_shift_fast: setup WNS 815.2 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps

The worst flat hold, 3.4 ps, is inside the partitions; 3 of the 20 worst hold paths cross a partition edge.
``make check-targets-top`` passes: port registers 707.3 to 731.5 ps at SS against a mean of 727.8 ps, SLVT
1.7% of 31,211 cells, outline 896.184 x 298.890 um, channels 11.628 um.

Sign-off
--------

A sign-off of the first try's database, started beside the second try's detailed routing, was ended by the
kernel's out-of-memory killer as its routing check began: the sign-off's own process held 26.7 GB and the
router about 22 GB of the machine's 47. A top sign-off now runs alone.

A first full run on the second try, ``signoff run signoff/bfe_top.toml --record -j 8``, was stopped after
57 minutes. It had
passed lock, size, design, structure, equiv, bench, coverage, rtl, gatesim, placement, mutants, grid,
crossings, lvs, parasitics, slack, corners, power, macros, exceptions, constrained and sdc. Its electrical
check failed only on the pending row of run top-16, which nothing matched any more::

   FAIL  electrical   13 of 14 items passed, 2652 s
         fail pending/slew/*: nothing fails under the pending row bfe_top:electrical:slew/*: remove the row

Its STA sessions put the worst register clock pin at 55.9 ps at TT (``g_pipe[1].u_spine.desc_valid``),
against the limit of 60 ps, so the clocks row had no miss left either. Both rows were taken out of
signoff/pending and the full run started again.

The second full run, ``signoff run signoff/bfe_top.toml --record -j 8`` on commit ``0610b9a``'s build,
gives SIGNOFF PASS in 107 minutes::

   PASS  electrical   13 of 13 items passed, 1881 s
   PASS  slack        30 of 30 items passed, 1881 s
   PASS  lvs          7 of 7 items passed, 2669 s
   PASS  clocks       10 of 10 items passed, 3470 s
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed, 5178 s
   PASS  routing      6 of 6 items passed, 6411 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack 4.44 ps, hold slack 4.15 ps, worst register clock pin 55.9 ps at TT, worst signal
slew 146 ps at SS (a partition input, against its 150 ps limit), port register skew 20.5 ps at SS against
47.05 ps, IR drop 1.08% on VDD and 1.16% on VSS, 419.6 mW, and 1,010,289 um of wire on M2 to M7. The levels
check reads the partition's run part-09, which says PASS.

The routing check runs check_drc over the die in strips, at two gcell sizes. At the first it found 10
markers in the westmost strip and 8 in the next (minimum width and end-of-line rules on M1 to M3, on router
patches); at the second it found 7 in the westmost strip at other places and none in the next, and the check
reports 0 violations. A check_drc of our own on the final database, over x 60 to 130 um and y 90 to 120 um,
found 20 markers with the first gcell size and 76 with the router's own grid, and 13, 10 and 20 on the
databases of the routing stage and the first two ECO rounds, each of whose detailed_route ended with 0. The
markers move with the grid, and the kit's DRC deck passes the GDS. Their cause was not traced further.

Open
----

- Revision B of the top, on this database with the revision B partition's GDS and views:
  ``signoff run signoff/bfe_top_revb.toml --record -j 8`` passed 29 checks, DRC, LVS, bench, timing,
  clocks, electrical, IR drop, routing and levels among them, with the partition's revision B run as its
  level. It failed only ``frozen``, which its configuration wrongly asked for::

     ERROR frozen       0 of 1 items passed, 119 s
             error run: frozen.start is the final layout itself
     SIGNOFF FAIL bfe_top_revb (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

  The [frozen] section is taken out of ``signoff/bfe_top_revb.toml``; the run has to be repeated.
