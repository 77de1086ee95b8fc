Run release-1.0: make signoff from a clean checkout
===================================================

Status: under way. This record holds what had finished when it was written. The run goes on from its stamps
(``make -j4 signoff SIGNOFF_FLAGS=--release`` in the same folder), and the record is completed when it ends.

Set-up
------

A fresh clone of the project at commit ``2d08f23``, with ``build/`` a link to a new, empty folder under
/var/cache on a new machine, ran one command::

   make -j4 signoff SIGNOFF_FLAGS=--release

It started at 08:54 UTC on 2026-12-27. Against ``7546c8d``, the commit of the second start below,
``2d08f23`` changes the Makefile's stamp list for the top's sign-off (``d1ae4ed``), the mutant proofs in
formal/, README.md, doc/plan.rst and this record, and no stamped input of any stage. Every tool run is logged
in build/stages.tsv with its wall time and peak memory (scripts/timed.py), and the tables below are read from
it. Each OpenROAD stage runs at a pinned 4 threads and the router at 8, each partition sign-off at ``-j 4``
and each top sign-off at ``-j 8``.

This is the run's fourth start. The machine was replaced three times while it ran, and its build folder went
with it each time, so nothing of an earlier start is carried over and every figure below is from the fourth
start.

- The first start (``e1c05c8``, 15:10 UTC on 2026-12-26) gave SIGNOFF PASS for ``bfe_part`` and
  ``bfe_part_revb`` under ``--release`` and finished the top's detailed route with 0 violations.
- The second start (``7546c8d``, 19:33 UTC on 2026-12-26, resumed at ``d1ae4ed``) gave SIGNOFF PASS for both
  partition configurations under ``--release`` and built the top and revision B of the top. Our own checks
  at the top passed, and flat timing of the base revision read +4.4 ps setup and +3.4 ps hold. The machine
  was replaced while the top's sign-off ran, with 25 checks passed and none failed. That is not a verdict,
  so the top's sign-off is counted as not yet run.
- The third start (``7c3cc84``, 03:19 UTC on 2026-12-27) gave SIGNOFF PASS for both partition configurations
  under ``--release`` with the figures below, and was in the top's third ECO round, with the same repairs as
  run top-17, when the machine was replaced.

Stages
------

The third start's wall times are given beside the fourth start's for comparison. The machines are of the
same kind, with 15 cores and 47 GB.

======================================  =============  ===========  =============  ==============================
Stage                                   Wall           Peak memory  Third start    Note
======================================  =============  ===========  =============  ==============================
Synthesis: partition, revision B, top   22 s, 22 s,    127 MB       21 s, 18 s,    side by side
                                        11 s                        8 s
Partition, load to clock tree repair    5 min 50 s     1.1 GB       5 min 26 s
Partition, global route                 13 min 37 s    1.6 GB       9 min 30 s
Partition, detailed route               33 min 56 s    10.0 GB      29 min 14 s    0 violations
Partition, ECO round                    25 min 55 s    11.0 GB      23 min 25 s
Partition, final, GDS and views         1 min 31 s     1.5 GB       1 min 16 s     one corner a session
Partition sign-off (``--release``)      20 min 45 s    4.3 GB       14 min 58 s    SIGNOFF PASS
Revision B, patch and its ECO round     28 min 23 s    11.2 GB      23 min 20 s    beside the top's build
Revision B, repair round                30 min 6 s     11.1 GB      25 min 0 s
Revision B, final, GDS, views, checks   1 min 37 s     1.5 GB       1 min 21 s
Revision B sign-off (``--release``)     20 min 42 s    4.3 GB       15 min 41 s    SIGNOFF PASS
Top, load to clock tree repair          21 min 32 s    1.6 GB       15 min 30 s    after the partition's views
Top, global route                       27 min 3 s     3.3 GB       19 min 48 s
Top, detailed route                     77 min 54 s    19.8 GB      67 min 55 s    0 violations
Top, ECO round one                      67 min 31 s    22.5 GB      66 min 32 s    every net routed again
Top, ECO round two                      64 min 3 s     22.3 GB      62 min 22 s    every net routed again
Top, ECO round three                    44 min 28 s    22.2 GB      cut off        62 nets routed again
Top, final                              2 min 8 s      7.5 GB
Top, GDS and views                      58 s           3.8 GB                      side by side
Revision B of the top, database         2 min 10 s     5.8 GB
Revision B of the top, GDS and views    1 min 33 s     3.8 GB                      side by side
Top sign-off (``--release``)            running                                    from 15:28
======================================  =============  ===========  =============  ==============================

In wall-clock time the partition took 1 h 22 min from synthesis to its views (08:54 to 10:16 UTC), against
1 h 10 min in the third start. The top's build, which waits for those views, started at 10:16 UTC and
finished its second ECO round at 14:36, in 4 h 20 min against 3 h 54 min. The stages up to detailed route took 10 to 40% longer than in the
third start, although nothing ran beside the run but the mutant proofs (one thread each, outside the run)
and one CI check of 10 minutes. The ECO rounds took about as long as before.

The ECO rounds printed the same repairs as runs top-16 and top-17::

   ECO: 1688 port registers, mean of all registers 721.2 ps at SS, 35 delay buffers    (round one)
   [INFO RSZ-0032] Inserted 725 hold buffers.
   ECO: 827 new or resized cells
   ECO: 32646 nets routed again
   ECO: 1688 port registers, mean of all registers 723.6 ps at SS, 25 delay buffers    (round two)
   [INFO RSZ-0032] Inserted 25 hold buffers.
   ECO: 83 new or resized cells
   ECO: 32721 nets routed again

The third round printed the same repairs as run top-17 and the third start (19 signal repeaters, 1 clock
net split, 11 hold buffers, 31 cells, 62 nets routed again) and took 44 minutes. The top's build ended with
its views at 15:24 UTC, in 5 h 8 min from the partition's views, and revision B of the top had its database
and views at 15:28. Each top ECO round is followed by an extraction of under a minute, which the table
leaves out.

Verdicts
--------

The partition's sign-off under ``--release``::

   PASS  lvs          7 of 7 items passed, 85 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B of the partition under ``--release``::

   PASS  frozen       7 of 7 items passed, 90 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  drc          3 of 3 items passed, 1204 s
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
Revision B cells added, moved      108, 1 (part-10-revb)                                       108, 1
Revision B removed                 14 (part-10-revb)                                           14
=================================  ==========================================================  =======================

No figure moved, and they equal the third start's to the last digit. The record check, which holds each
figure to within 2% of runs/signoff.csv, passed at both partition configurations.

Not yet run
-----------

When this was written, at 16:20 UTC, the top's sign-off under ``--release`` had run since 15:28, and our own
checks at the top ran beside it. The target checks had passed at both levels, with the top's figures of run
top-17, and refused their bad inputs::

   TARGETS CHECK part PASS
   PASS port_skew: 1688 port registers (1168 behind input pins), SS mean of all registers 727.8 ps, port
        registers 707.3 to 731.5 (spread 24.2), 0 of 1688 beyond; FF mean of all registers 446.1 ps, port
        registers 427.1 to 450.6 (spread 23.5), 0 of 1688 beyond, at most 47.05 ps from the mean
   TARGETS CHECK top PASS
   check_targets refused the bad input of slvt_share
   check_targets refused the bad input of utilisation

By 16:19 the four-state check and the top scan shift of both revisions had passed as well, each refusing
its bad input, and flat timing had started::

   FOURSTATE PASS
   FOURSTATE FAIL cycle 307 (after release): p0_res_valid is x
   the four-state check refused the missing reset
   netlists hold 4330 + 8 x 3245 = 30290 scan flops, the chains hold 30290
   SCAN PASS
   chain 11: 1894 flops, 65 bits checked, 34 wrong, first after 1894 cycles FAIL
   the top shift test refused the cut of chain 11
   netlists hold 4330 + 8 x 3246 = 30298 scan flops, the chains hold 30298    (revision B)
   SCAN PASS

Still to come: flat timing of both revisions, the top's sign-off, which takes about two hours, the sign-off of revision B of the top after it, and ``make
handoff``. That is about three and a half hours more, and the whole run about eleven hours on this machine, longer than
a working session. It ends only if its build folder is still there when the same command is given again.
