Run release-1.0: make signoff from a clean checkout
===================================================

Status: under way. This record holds what had finished when it was written. The run goes on from its stamps
(``make -j4 signoff SIGNOFF_FLAGS=--release`` in the same folder), and the record is completed when it ends.

Set-up
------

A fresh clone of the project at commit ``7546c8d``, with ``build/`` a link to a new, empty folder under
/var/cache, ran one command::

   make -j4 signoff SIGNOFF_FLAGS=--release

It started at 19:33 UTC on 2026-12-26. It stopped at 00:59 UTC, once the top's build and revision B of the
top were made, on a fault of make's own: the top sign-off's stamp list named ``/1_synth.v``, since it was
expanded before flow/top/top.mk, which sets the top's folder, is read (``sha256sum: /1_synth.v: No such file
or directory``). Commit ``d1ae4ed`` expands that list late and changes nothing else. The clone was moved to
it and the same command given again at 01:00 UTC. It made no stage again: only the own checks without a
stamped output ran once more (netlist, floorplan, revision B's scan and clock checks, each with its fault),
and the top's sign-off started at 01:01 UTC. Every tool run is logged in build/stages.tsv with its wall time and
peak memory (scripts/timed.py); the table below is read from it. Each OpenROAD stage runs at a pinned 4
threads, each partition sign-off at ``-j 4`` and each top sign-off at ``-j 8``.

First start
-----------

The run was first started at 15:10 UTC the same day from commit ``e1c05c8``, and pulled to ``10ff8ea``
before any top sign-off; neither commit changes a stamped input against ``7546c8d``. On the machine of that
day it rebuilt the partition and revision B of the partition, gave SIGNOFF PASS under ``--release`` for
``bfe_part`` (29 checks, record 16 of 16) and ``bfe_part_revb`` (30 checks, record 17 of 17), and finished
the top's detailed route with 0 violations. Its first revision B ECO stage was ended by the kernel's OOM
killer beside a sign-off of the work folder and was made again from its stamps. The machine was then
replaced, and its build folder went with it. Nothing of that start is carried over: the run was started
again from an empty folder, as set out above, and every figure below is from the second start.

Stages
------

======================================  ================  ===========  ===================================
Stage                                   Wall              Peak memory  Note
======================================  ================  ===========  ===================================
Synthesis: partition, revision B, top   13 s, 14 s, 6 s   140 MB       side by side
Partition, load to clock tree repair    4 min 14 s        1.1 GB
Partition, global route                 9 min 16 s        1.7 GB
Partition, detailed route               26 min 9 s        10.3 GB      0 violations
Partition, ECO round                    16 min 39 s       11.2 GB
Partition, final, GDS and views         53 s              1.5 GB       one corner a session
Partition sign-off (``--release``)      12 min 14 s       4.4 GB       SIGNOFF PASS
Revision B, patch and its ECO round     20 min 12 s       11.6 GB      beside the top's build
Revision B, repair round                21 min 29 s       11.4 GB
Revision B, final, GDS, views, checks   1 min 19 s        1.5 GB
Revision B sign-off (``--release``)     12 min 47 s       4.4 GB       SIGNOFF PASS
Top, load to clock tree repair          12 min 56 s       1.6 GB       after the partition's views
Top, global route                       19 min 22 s       3.4 GB
Top, detailed route                     50 min 20 s       20.1 GB      0 violations
Top, ECO round one                      52 min 18 s       22.8 GB      every net routed again
Top, ECO round two                      63 min 44 s       23.1 GB      every net routed again
Top, ECO round three                    58 min 37 s       23.1 GB      62 nets routed again
Top, final                              3 min 14 s        7.7 GB
Top, GDS and views                      1 min 33 s        3.9 GB       side by side
Revision B of the top, database         3 min 3 s         5.9 GB
Revision B of the top, GDS and views    1 min 21 s        3.9 GB       side by side
======================================  ================  ===========  ===================================

In wall-clock time the partition took 58 minutes from synthesis to its views. The top's build, which waits
for those views, took 4 h 24 min to its own views (20:31 to 00:55 UTC), and revision B of the top 4 minutes
more; both partition sign-offs ran beside it. The first make took 5 h 26 min.

Each top ECO round is followed by an extraction of 36 to 48 s (1.0 GB), which the table leaves out.
The partition's views were written one corner a session, from an SDC without a driving cell on ``clk``
(constraints/bfe_part_views.sdc), so that the fast view carries the fast clock-to-output.

Verdicts
--------

The partition's sign-off under ``--release``::

   PASS  lvs          7 of 7 items passed, 54 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  routing      6 of 6 items passed, 254 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B of the partition under ``--release``::

   PASS  frozen       7 of 7 items passed, 76 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfe_part_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's own checks in the run::

   ECO_CLOCK PASS (1 new sequential cells)
   check_eco_clock refused the new register on a clock buffer of its own
   SCAN PASS
   the shift test refused the cut chain

The partition's netlist and floorplan checks passed, and each refused its bad input (a folded reserved
register; a turned macro and an abutted pair).

Before and after
----------------

The README's figures came from runs part-09 and part-10-revb, and runs/signoff.csv (sign-off's record of
those runs) holds the rest. The release run's sign-off reports
(build/signoff/bfe_part/report.json and build/signoff/revb/report.json) give:

=================================  ==========================================================  =======================
Figure                             README (run)                                                release-1.0
=================================  ==========================================================  =======================
Partition setup / hold             +19.6 / +3.7 ps (part-09)                                   +19.6 / +3.7 ps
Partition power, IR drop           49.3 mW, 0.66% (part-09)                                    49.3 mW, 0.655%
Partition cells, area, wire        14,346 at synthesis, 3,177.7 um2, 259,029 um (signoff.csv)  the same
Revision B setup / hold            +11.0 / +3.8 ps (part-10-revb)                              +11.0 / +3.8 ps
Revision B power                   49.4 mW (runs/signoff.csv)                                  49.4 mW, IR drop 0.661%
Revision B cells added, moved      108, 1 (part-10-revb)                                       108, 1 (109 of 200)
Revision B removed, resized, nets  14, 13, 476 (part-10-revb)                                  14, 13, 476
=================================  ==========================================================  =======================

No figure moved. The record check, which holds each figure to within 2% of runs/signoff.csv, passed at both
partition configurations.

The top's third round printed the same repairs as in run top-17::

   ECO: 19 signal repeaters, 0 signal drivers upsized
   ECO: 1 clock nets split
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO: 31 new or resized cells
   ECO: 62 nets routed again

The partition's and the top's target checks passed again at the release build::

   TARGETS CHECK part PASS
   TARGETS CHECK top PASS

Own checks beside the top's sign-off
------------------------------------

Run one at a time, at the resumed commit, while the top's sign-off ran:

- The target checks at both levels and every target check's fault: ``TARGETS CHECK part PASS``, ``TARGETS
  CHECK top PASS``, and each of slvt_share, utilisation, channels, outline, pin_order, port_skew, port_mean
  and clock_slew refused its bad input.
- The four-state simulation: ``FOURSTATE PASS``, and it refused the missing reset.
- The top scan shift on the base netlists: 16 chains of 1,892 to 1,894 flops, 0 wrong bits, ``SCAN PASS``,
  and the cut of chain 11 refused. On revision B's netlists: 16 chains, 0 wrong bits, 30,298 scan flops in the chains, ``SCAN PASS``.
- Flat timing of the base revision, one session at a time::

   PASS flat_func_slow: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps, ...
   PASS flat_shift_slow: setup WNS 735.8 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps, ...
   PASS flat_func_fast: setup WNS 288.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps, ...
   PASS flat_shift_fast: setup WNS 815.2 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps, ...
   flat timing refused the cut SPEF on u_part3

  These equal run top-17's +4.4 ps and +3.4 ps.

Not yet run
-----------

When this was written the top's sign-off (``signoff/bfe_top.toml --release -j 8``) had run for 1 h 50 min
and flat timing of revision B was running. Still to come: the sign-off of revision B of the top, after the
top's, and ``make handoff``. Each top sign-off took about
two hours in runs top-17 and top-18-revb.
