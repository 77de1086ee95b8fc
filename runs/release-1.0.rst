Run release-1.0: make signoff from a clean checkout
===================================================

Status: complete. All four configurations (``bfe_part``, ``bfe_part_revb``, ``bfe_top``, ``bfe_top_revb``)
gave SIGNOFF PASS under ``--release``, our own checks passed and refused their bad inputs, and ``make handoff``
collected both revisions at both levels. The run needed two invocations of the same command in the same
folder: the first (08:54 UTC) was cut off while the top's sign-off ran, and the second (16:26 UTC) went on
from its stamps and ended at 19:23 UTC on 2026-12-27.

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
Top sign-off (``--release``)            89 min 51 s    29.4 GB                     SIGNOFF PASS, second invocation
Own checks at the top, both revisions   72 min 38 s    8.3 GB                      beside the top's sign-off
Revision B of the top, sign-off         87 min 1 s     32.9 GB                     SIGNOFF PASS, after the top's
``make handoff``                        8 s            21 MB                       100 files and the manifest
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

The first invocation ended at the close of the working session, with the top's sign-off (started at 15:28)
not finished. It gave no verdict, so it counts as not run. The second invocation, the same command in the same
folder at 16:26 UTC, found every build stage and both partition passes stamped and made nothing of them
again. It ran the top's sign-off in full (16:26 to 17:56), our own checks beside it (16:26 to 17:39), the
sign-off of revision B of the top after it (17:56 to 19:23) and ``make handoff`` (19:23). Our own checks are
not stamped, so those that had passed in the first invocation ran again, with the same results. Counting only
the two invocations' working time, the run took 9 h 31 min (6 h 34 min to the top's views, then 2 h 57 min),
and the top's cut sign-off cost about another hour.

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

The top's sign-off under ``--release`` (second invocation)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  rtl          6 of 6 items passed, 75 s
   PASS  bench        15 of 15 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  crossings    4 of 4 items passed, 1208 s
   PASS  lvs          7 of 7 items passed, 1931 s
   PASS  grid         7 of 7 items passed, 2345 s
   PASS  placement    4 of 4 items passed, 2371 s
   PASS  power        3 of 3 items passed, 2535 s
   PASS  drc          3 of 3 items passed, 3204 s
   PASS  parasitics   3 of 3 items passed, 3365 s
   PASS  electrical   13 of 13 items passed, 3365 s
   PASS  slack        30 of 30 items passed, 3366 s
   PASS  corners      11 of 11 items passed, 3366 s
   PASS  ir           2 of 2 items passed, 3888 s
   PASS  exceptions   3 of 3 items passed, 4398 s
   PASS  constrained  19 of 19 items passed, 4398 s
   PASS  clocks       10 of 10 items passed, 4398 s
   PASS  sdc          22 of 22 items passed, 4399 s
   PASS  macros       7 of 7 items passed, 4469 s
   PASS  routing      6 of 6 items passed, 5372 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Revision B of the top under ``--release``, on its own database, with the ``[frozen]`` table against the base
top and its ``levels`` check on revision B of the partition::

   PASS  frozen       27 of 27 items passed, 349 s
   PASS  slack        30 of 30 items passed, 2325 s
   PASS  ir           2 of 2 items passed, 4184 s
   PASS  routing      6 of 6 items passed, 5201 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfe_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Every frozen item reads "0 changes" (ports, netlist, pins, pin order, outline, placement, clock tree and each
layer from M1 to Pad), and the ``levels`` item reads "build/signoff/revb/report.json says PASS". The
other 24 checks passed as at the base top; build/signoff/bfe_top_revb.log lists them all.

Our own checks at the top, beside the top's sign-off, each with its fault::

   TARGETS CHECK part PASS
   PASS slvt_share: 528 SLVT of 31211 standard cells, 1.7%, at most 28% (0 tie cells counted, ...)
   PASS channels: channels 11.628 to 11.628 um, at most 12 um, partitions in pipe order along the north edge
   PASS outline: 896.184 x 298.890 um, ratio 2.9984, target 3.0 within 1%
   PASS pin_order: 1680 pipe pins on the south edge, 35 clock, reset and scan pins on the north edge, 0 out of place
   PASS port_skew: 1688 port registers (1168 behind input pins), SS mean of all registers 727.8 ps, port
        registers 707.3 to 731.5 (spread 24.2), 0 of 1688 beyond; FF mean of all registers 446.1 ps, port
        registers 427.1 to 450.6 (spread 23.5), 0 of 1688 beyond, at most 47.05 ps from the mean
   TARGETS CHECK top PASS
   check_targets refused the bad input of slvt_share      (and of utilisation, channels, outline,
                                                           pin_order, port_skew, port_mean, clock_slew)
   FOURSTATE PASS
   FOURSTATE FAIL cycle 307 (after release): p0_res_valid is x
   the four-state check refused the missing reset
   SCAN PASS                  (top, 16 chains, 30290 flops, 0 wrong bits)
   chain 11: 1894 flops, 65 bits checked, 34 wrong, first after 1894 cycles FAIL
   the top shift test refused the cut of chain 11
   SCAN PASS                  (revision B of the top, 30298 flops)

Flat timing of the whole block, base revision and then revision B, with the same lines for both::

   PASS flat_func_slow: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps, 0 unconstrained, ...
   PASS flat_shift_slow: setup WNS 735.8 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps, 0 unconstrained, ...
   PASS flat_func_fast: setup WNS 288.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps, 0 unconstrained, ...
   PASS flat_shift_fast: setup WNS 815.2 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps, 0 unconstrained, ...
   FAIL flat_func_slow: parasitics: 11847 driven nets have no parasitics, e.g. u_part3/_13389_/Y
   flat timing refused the cut SPEF on u_part3

The hand-off::

   HANDOFF PASS: 100 files in build/handoff, manifest build/handoff/manifest.tsv

Each of the four folders (base and revision B, partition and top) holds the routed database (odb and
DEF), GDS, LEF, Liberty at SS, TT and FF, the netlist, three SPEF files, two SDC files, eight timing reports
with their summary, the IR report of each rail and sign-off's report. The top's timing summary
(build/handoff/base/bfe_top/timing/summary.txt) reads::

   mode   corner  setup     hold
   func   SS           4.4     22.2
   func   FF         288.7      4.1
   shift  SS         735.8     22.2
   shift  FF         815.2      4.1

Before and after
----------------

Before the release, the README's figures came from runs part-09, top-17, part-10-revb and top-18-revb, and
runs/signoff.csv (sign-off's record of those runs) holds the rest. The release run's sign-off reports
(build/signoff/NAME/report.json), its target checks and its flat timing give:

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
Top setup / hold, sign-off         +4.4 / +4.1 ps (top-17)                                     +4.4 / +4.1 ps
Top hold, the flow's own report    +2.7 ps (top-17)                                            +2.7 ps
Top power, IR drop VDD / VSS       419.6 mW, 1.08% / 1.16% (top-17)                            419.6 mW, 1.08% / 1.16%
Top cells, area, wire              11,796 synth., 31,211 placed, 5,256.7 um2, 1,010,289 um     the same
Top clock arrival, mean, SS / FF   727.8 / 446.1 ps (top-17)                                   727.8 / 446.1 ps
Top port registers, SS / FF        707.3 to 731.5, 427.1 to 450.6 ps (top-17)                  the same
Top slew, register clock pins, TT  55.9 ps (top-17)                                            55.9 ps
Top mutants, all / control         29 of 30, 20 of 20                                          96.7%, 100%
Top SLVT share, outline            1.7%, 896.2 x 298.9 um (2.998)                              1.7%, 2.9984
Flat timing, setup SS / hold FF    +4.4 / +3.4 ps (top-17, top-18-revb)                        +4.4 / +3.4 ps, both
Revision B top, setup / hold       +4.4 / +4.1 ps (top-18-revb)                                +4.4 / +4.1 ps
Revision B top, power              419.986 mW (runs/signoff.csv)                               419.986 mW, IR 1.08% / 1.16%
Revision B top, frozen             27 of 27, 0 changes (top-18-revb)                           27 of 27, 0 changes
Sign-off checks passed             part-09 27, part-10-revb 29, top-17 29, top-18-revb 30      29, 30, 30, 31 in that order
=================================  ==========================================================  =======================

No figure moved, and each equals the third start's, where the third start had it, to the last digit. The
record check, which holds each figure to within 2% of runs/signoff.csv, passed at all four configurations.
Each configuration passed one check more than in its earlier run, ``record``, which those runs list as not
applicable. The partition passed one more still, ``goals`` (die area at most 18,149 um2), which run
part-09 lists as not applicable. No check that passed in the earlier runs is missing here.
