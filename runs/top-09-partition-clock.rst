Runs top-09 and top-10: the partitions' clock
=============================================

These runs took the top from placement through the clock tree and global route, with the partition's views
written from its global-routed database of the previous session (``build/top_part_grt``). They tried three
ways to bring the partitions' clock pins to their target, and the first repair at global route.

Insertion delay
---------------

The target of a partition's clock pin is the top's mean register arrival less the partition's insertion
delay, the mean of the min and max clock tree paths of its slow view. Run top-08 took 239.7 ps from views
that the flow no longer writes. The views that ``flow/part/views.tcl`` writes from the same database give
321 to 470 ps (mean 395.7 ps), and flat timing of run part-05 in sta measured 381.6 ps from the clock pin
to the registers at SS in every copy. Run top-08 had therefore balanced the partitions about 140 ps late.

Three trees
-----------

==========================================  ==========  ==========  =============================
Tree for the partition pins                 Top mean    Target      Pins at SS
==========================================  ==========  ==========  =============================
top-09a: tap of the top's tree, BUFx4 pads  805.8 ps    410.1 ps    415.7 to 667.6 ps
top-09b: spine, one BUFx12 per partition    805.8 ps    410.1 ps    400.5 to 487.8 ps
top-10: spine, BUFx12 every 75 um           630.9 ps    235.3 ps    305.4 to 529.0 ps
==========================================  ==========  ==========  =============================

- Taps of the top's own tree under the partitions arrive at 300 to 450 ps, and the nearest one that is
  early enough lies too far from the end partitions.
- A spine of its own from the clock port reaches the middle partitions in time, but the end ones only
  after about 500 ps, because 600 um of M5 at the flow's 19 ohm/um costs about 0.55 ps/um with any
  buffer spacing. Buffers every 75 um were slower than one under each partition.
- Run top-10 also carried the RTL change of the result port register (below), which took the gated result
  branches out of the tree. The top's mean fell to 630.9 ps, and the partitions could no longer be brought
  to their target at all.

The tree now used (``flow/top/cts.tcl``) keeps the spine of top-09b and measures the latest partition pin
before any padding. Where that pin plus the insertion delay runs behind the top's mean, the top's own tree
is delayed at its root by a chain of BUFx4, and the other partitions are then padded to the target. The
first try inserted only one root buffer, because ``insert_buffer`` appends a number to the name that it is
given, and the next step looked the buffer up by that name.

Global route and its repair
---------------------------

Run top-09b reached global route with -146.9 ps of setup and -28.0 ps of hold (16,797 ps of TNS). The
worst paths are the write broadcast to the east partitions and the gathers into the spine, whose wires
run 120 to 160 ps slower on their routes than placement estimated::

   u_part6/wr_data[109] (bfe_part)      1555.8 1702.7 -146.9 (VIOLATED)
   g_pipe[6].u_spine.desc_data[15]$_DFF_P_/D   1638.4 1773.7 -135.3 (VIOLATED)
   p0_res_data[52]$_SDFF_PN0_/D               1686.2 1815.9 -129.8 (VIOLATED)

Repair on the routes' parasitics, in the order of the stock flow (repair_design and timing outside
incremental routing, the changed nets routed again after legalisation), took setup to -77.2 ps on 43
endpoints and hold to +10.0 ps with 459 buffers. The worst endpoint left was the enable of pipe 0's result
register clock gate. Routed incrementally, the hold buffers then left congestion (GRT-0116), so the stage
now routes the whole design again after its repairs.

RTL change
----------

The result port register's clock gate (``bfe_pipe_port``) opens ahead of 65 registers spread along the
south edge, and its enable missed setup by 28.6 ps in run top-08 and by 77.2 ps after repair here. The
register now loads every cycle, zeros when no result is driven. The bench, coverage (100% of lines and
branches) and mutants pass at the top with the change.

Not run
-------

Detailed route. Both runs were stopped once their tree was understood.
