Run top-13: the top routed, streamed and through its first full sign-off
========================================================================

The top was built from its RTL (with the counter flags of run top-12) on the signed-off partition's
hand-off views, placed with the write broadcast in the middle of the strip, given the partition spine and
root delay, repaired at global route with incremental rerouting, and routed. Its ECO round stopped in the
router (below), so fill, extraction, GDS and views were made from the routed database without it, by the
commands of the make rules run by hand in a folder of their own. That folder is now build/bfe_top.

.. image:: top-13-route.png
   :width: 100%

Clock tree
----------

Six BUFx4 at the root delayed the top's tree to a mean of 774.9 ps at SS, and the partition pins arrived at
440.2 to 473.9 ps against a target of 456.9 ps. After the tree and its repair the top missed setup by
26.3 ps on one endpoint and met hold by 10.0 ps.

Global route
------------

=====================  ==================  ==================
Figure                 Before repair       After repair
=====================  ==================  ==================
Setup WNS at SS        -166.8 ps           -42.7 ps
Setup TNS at SS        -10,556 ps          -274 ps
Hold WNS at FF         -19.0 ps            +9.4 ps
Overflow               0                   0
=====================  ==================  ==================

Routed only for the changed nets, the repaired paths kept their gain (run top-12 lost it when the design
was routed again from the start). The incremental rounds cleared the congestion this time.

Detailed route
--------------

The router took 37 minutes on 8 threads to 0 markers in five rounds, 998,201 um of wire. On the extracted
wires the top missed setup by 60.0 ps and hold by 27.5 ps::

   u_cfg_decoder.wr_data[121]$_SDFF_PP0_/D   -60.0 (VIOLATED)
   g_pipe[1].u_spine.desc_data[140]$_DFF_P_/SI   -27.5 (VIOLATED)

The setup misses are the configuration word into the broadcast registers, now 350 um from the decoder, and
the hold misses are scan links and spine data at FF.

ECO round
---------

The round repaired the estimate to +5.8 ps setup and +5.1 ps hold with 308 new or resized cells and 267
hold buffers, and routed the nets of those cells and their neighbours again (3,835 nets). The router
stopped in its third pass::

   [ERROR DRT-1231] Pin g_pipe\[5\].u_spine.desc_data\[138\]$_DFF_P_/SE does not have access point

Routing every net again from the guides is the next try (``flow/common/eco.tcl`` now does that). It was
started on this run's routed database, reached 60% of the router's first pass, and was then killed by the
kernel for memory (18 GB) when the top's sign-off DRC ran beside it. It has not run to the end.

Sign-off
--------

``signoff run signoff/bfe_top.toml`` ran in full, both modes, in about 70 minutes (DRC 27 minutes of
it). Passed: lock, design, bench, coverage, mutants, size, structure, gatesim, antenna, DRC, LVS,
parasitics, corners, grid, power, placement, macros, exceptions, constrained and sdc. Several of these
reported a pending row with nothing under it, and those rows are gone. Open, with their rows in
signoff/pending:

- ``slack``: setup -60.0 ps on 10 endpoints at SS, hold -32.6, -29.9 and -27.5 ps at SS, TT and FF.
- ``electrical``: 71 pins over the 320 ps slew limit at SS, 571 ps at the worst, on the wires from the
  decoder to the broadcast registers in the middle of the strip.
- ``ir``: 4.87% static drop on VDD and 4.07% on VSS against 2%, worst inside ``u_part0`` at the west end,
  with the 140 bumps of ``signoff/bfe_top.toml``.
- ``clocks``: port registers up to 56.3 ps from the mean arrival of all registers against 47.1 ps
  (162 of 1,688), and 69.6 ps of clock pin slew at TT on 5 pins.
- ``equiv`` and ``rtl`` compared the scan ports, which ``[[inserted]]`` did not list yet. With the entry
  added, ``--only equiv,rtl`` passes both.
- ``crossings``: ``rst_n`` into its synchroniser and ``scan_in`` into the partitions' chains had no
  ``[[crossing]]`` entry. Both are listed now, and ``--only crossings`` then passes.

Routing passed with no marker. ``levels`` stayed open: the partition's PASS report of run part-06 had read
``rtl/bfe_counters.sv`` in its bench before the counter flags changed, so the partition was run again after
this run. The verdict was SIGNOFF FAIL, because the checks that passed still carried pending rows from run
top-08 and crossings had no entries. Those rows are gone now, so the same layout would read OPEN.

Our port skew item (``scripts/check_targets.tcl``) measures the port registers against their own mean and
passed, while sign-off measures them against the mean of all registers. The item must take the same
reference, and is listed as a weakness until it does.

Flat timing
-----------

``make flat-timing`` read both final netlists, the top's SPEF and the partition's SPEF for each of the eight
copies in sta (about 6 minutes and 8 GB a session):

=================  ==================  ==================
Session            Setup WNS / TNS     Hold WNS / TNS
=================  ==================  ==================
func, SS           -207.3 / -9,908 ps  -32.6 / -142 ps
shift, SS          +750.0 ps           -32.6 / -142 ps
func, FF           +132.3 ps           -27.5 / -862 ps
shift, FF          +818.2 ps           -27.5 / -862 ps
=================  ==================  ==================

176 of the 185 setup misses at SS cross into a partition, all of them the write bus from the broadcast
registers to the table port's input registers (``u_part0/u_table_port.in_data[91]`` the worst), and the
partitions' registers arrive within 30 ps of the top's on those paths. Timed with the partition's view, the
same paths met setup, so flat timing finds about 150 ps more on them than the view gives. Inside the
partition each write pin drives a chain of hold buffers in front of the table port's input register
(``wr_data[91]`` starts at ``hold8024`` beside the pin). The 5% derate that flat timing applies to that chain
and to the partition's clock path accounts for about 40 ps, and the rest is not explained yet. This is
open. The hold misses are the top's own, which the ECO round was to repair.
