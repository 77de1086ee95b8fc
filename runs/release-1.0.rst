Run release-1.0: make signoff from a clean checkout
===================================================

Status: under way. This record holds what had finished when it was written. The run goes on from its stamps
(``make -j4 signoff SIGNOFF_FLAGS=--release`` in the same folder), and the record is completed when it ends.

Set-up
------

A fresh clone of the project at commit ``7c3cc84``, with ``build/`` a link to a new, empty folder under
/var/cache on a new machine, ran one command::

   make -j4 signoff SIGNOFF_FLAGS=--release

It started at 03:19 UTC on 2026-12-27. Against ``7546c8d``, the commit of the second start below, ``7c3cc84``
changes the Makefile's stamp list for the top's sign-off (``d1ae4ed``), README.md and this record, and no
stamped input of any stage. Every tool run is logged in build/stages.tsv with its wall time and peak memory
(scripts/timed.py), and the tables below are read from it. Each OpenROAD stage runs at a pinned 4 threads and
the router at 8, each partition sign-off at ``-j 4`` and each top sign-off at ``-j 8``.

This is the run's third start. The machine was replaced twice while it ran, and its build folder went with it
each time, so nothing of an earlier start is carried over and every figure below is from the third start.

- The first start (``e1c05c8``, 15:10 UTC on 2026-12-26) gave SIGNOFF PASS for ``bfe_part`` and
  ``bfe_part_revb`` under ``--release`` and finished the top's detailed route with 0 violations.
- The second start (``7546c8d``, 19:33 UTC on 2026-12-26) stopped at 00:59 on the Makefile fault mended in
  ``d1ae4ed`` and was resumed at that commit from its stamps without making a stage again. It gave SIGNOFF PASS
  for both partition configurations under ``--release`` with the same figures as below, and built the top and
  revision B of the top. Our own checks at the top passed, and flat timing of the base revision read +4.4 ps
  setup and +3.4 ps hold. The machine was replaced while the top's sign-off ran. Its log had 25 checks passed
  and none failed at 03:05 UTC (slack, drc, lvs, power and bench among them), with ir, routing, levels, goals
  and record still to report. That is not a verdict, so the top's sign-off is counted as not yet run.

Stages
------

The second start's wall times are given beside the third start's for comparison. The two machines are of the
same kind.

======================================  =============  ===========  =============  ==============================
Stage                                   Wall           Peak memory  Second start   Note
======================================  =============  ===========  =============  ==============================
Synthesis: partition, revision B, top   21 s, 18 s,    141 MB       13 s, 14 s,    side by side
                                        8 s                         6 s
Partition, load to clock tree repair    5 min 26 s     1.1 GB       4 min 14 s
Partition, global route                 9 min 30 s     1.7 GB       9 min 16 s
Partition, detailed route               29 min 14 s    10.4 GB      26 min 9 s     0 violations
Partition, ECO round                    23 min 25 s    11.4 GB      16 min 39 s
Partition, final, GDS and views         1 min 16 s     1.5 GB       53 s           one corner a session
Partition sign-off (``--release``)      14 min 58 s    4.4 GB       12 min 14 s    SIGNOFF PASS
Revision B, patch and its ECO round     23 min 20 s    11.6 GB      20 min 12 s    beside the top's build
Revision B, repair round                25 min 0 s     11.5 GB      21 min 29 s
Revision B, final, GDS, views, checks   1 min 21 s     1.5 GB       1 min 19 s
Revision B sign-off (``--release``)     15 min 41 s    4.4 GB       12 min 47 s    SIGNOFF PASS
Top, load to clock tree repair          15 min 30 s    1.6 GB       12 min 56 s    after the partition's views
Top, global route                       19 min 48 s    3.4 GB       19 min 22 s
Top, detailed route                     67 min 55 s    20.4 GB      50 min 20 s    0 violations
Top, ECO round one                      66 min 32 s    22.7 GB      52 min 18 s    every net routed again
Top, ECO round two                      62 min 22 s    23.2 GB      63 min 44 s    every net routed again
Top, ECO round three                    running                     58 min 37 s    62 nets routed again
Top, final                              to come                     3 min 14 s
Top, GDS and views                      to come                     1 min 33 s     side by side
Revision B of the top, database         to come                     3 min 3 s
Revision B of the top, GDS and views    to come                     1 min 21 s     side by side
======================================  =============  ===========  =============  ==============================

In wall-clock time the partition took 1 h 10 min from synthesis to its views (03:19 to 04:29 UTC), against
58 minutes in the second start. The top's build, which waits for those views, started at 04:29 UTC and
finished its second ECO round at 08:23, in 3 h 54 min against 3 h 21 min. Most stages took 10 to 30% longer
than in the second start. The top's detailed route took 68 minutes against 50, its first half beside revision
B's repair round and sign-off, and the whole beside the mutant proofs (one thread each, outside the run).

Each top ECO round is followed by an extraction of under a minute, which the table leaves out. The third
round printed the same repairs as the second start and run top-17::

   ECO: 19 signal repeaters, 0 signal drivers upsized
   ECO: 1 clock nets split
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO: 31 new or resized cells
   ECO: 62 nets routed again

Verdicts
--------

The partition's sign-off under ``--release``::

   PASS  lvs          7 of 7 items passed, 69 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B of the partition under ``--release``::

   PASS  frozen       7 of 7 items passed, 80 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfe_part_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Our own checks in the run, each with its fault::

   NETLIST PASS 0
   check_netlist refused the folded reserved register
   FLOORPLAN CHECK PASS
   check_floorplan refused the turned macro and the abutted pair
   SCAN PASS                  (partition, 8 chains of 405 and 406 flops, 0 wrong bits)
   the shift test refused the cut chain
   ECO_CLOCK PASS (1 new sequential cells)
   check_eco_clock refused the new register on a clock buffer of its own
   the chain trace refused the cut chain
   SCAN PASS                  (revision B of the partition)
   the shift test refused the cut chain

Before and after
----------------

The README's figures came from runs part-09 and part-10-revb, and runs/signoff.csv (sign-off's record of
those runs) holds the rest. The release run's sign-off reports (build/signoff/bfe_part/report.json and
build/signoff/revb/report.json) give:

=================================  ==========================================================  =======================
Figure                             README (run)                                                release-1.0
=================================  ==========================================================  =======================
Partition setup / hold             +19.6 / +3.7 ps (part-09)                                   +19.6 / +3.7 ps
Partition power, IR drop           49.3 mW, 0.66% (part-09)                                    49.3 mW, 0.655%
Partition cells, area, wire        14,346 at synthesis, 3,177.7 um2, 259,029 um (signoff.csv)  the same
Partition mutants, all / control   29 of 30, 19 of 20                                          96.7%, 95.0%
Revision B setup / hold            +11.0 / +3.8 ps (part-10-revb)                              +11.0 / +3.8 ps
Revision B power                   49.4 mW (runs/signoff.csv)                                  49.4 mW, IR drop 0.661%
Revision B cells added, moved      108, 1 (part-10-revb)                                       108, 1 (109 of 200)
Revision B removed                 14 (part-10-revb)                                           14
=================================  ==========================================================  =======================

No figure moved. The record check, which holds each figure to within 2% of runs/signoff.csv, passed at both
partition configurations.
Not yet run
-----------

When this was written, at 08:35 UTC, the top's third ECO round was routing. Still to come: the top's final
stage, GDS and views, revision B of the top, the top's sign-off under ``--release``, our own checks at the
top (targets, four-state, top scan shift and flat timing of both revisions), the sign-off of revision B of
the top, and ``make handoff``. At the second start's pace that is about five hours more, since each top
sign-off takes about two hours and the two run one after the other.
