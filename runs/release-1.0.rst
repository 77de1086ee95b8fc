Run release-1.0: make signoff from a clean checkout
===================================================

Status: under way. This record holds what had finished when it was written; the run goes on from its
stamps (``make -j4 signoff SIGNOFF_FLAGS=--release`` in the same folder) and the record is completed when
it ends.

Set-up
------

A fresh clone of the project, with ``build/`` a link to a new, empty folder under /var/cache, ran::

   make -j4 signoff SIGNOFF_FLAGS=--release

It started at 15:10 UTC on 2026-12-26 from commit ``e1c05c8``. The only later commits that it takes up
(``10ff8ea``, pulled before any top sign-off) change make's orchestration, documents, records and the mutant
proofs, and no file that a stage or a sign-off stamps: no flow script, RTL, constraint, design file or
sign-off configuration. Each stage's inputs are therefore the same at both commits, and ``make signoff``
at ``10ff8ea`` remakes nothing that ``e1c05c8`` built.

Every tool run is logged in build/stages.tsv with its wall time and peak memory. The build is
deterministic: the partition's and revision B's final DEF, netlists, Liberty and LEF are the same to the
byte as those of runs part-09 and part-08-revb-2, and the GDS and SPEF differ only in their date stamps.

Stages so far
-------------

======================================  ===============  ===========  =====================
Stage                                   Wall             Peak memory  Note
======================================  ===============  ===========  =====================
Synthesis, partition, top, revision B   19 s, 9 s, 20 s  140 MB       side by side
Partition, floorplan to CTS and repair  4 min            1.1 GB
Partition, global route                 13 min           1.7 GB
Partition, detailed route               34 min           10.1 GB
Partition, ECO round and final          22 min           11.1 GB
Partition, GDS and views                1 min            0.8 GB
Partition sign-off (--release)          15 min           4.3 GB       SIGNOFF PASS
Top, floorplan to CTS and repair        16 min           1.6 GB
Top, global route                       22 min           3.4 GB
Revision B, patch and its ECO round     31 min           11.4 GB      second try, see below
Revision B, repair round and final      29 min           11.5 GB
Revision B, GDS, views and own checks   1 min            0.8 GB
Revision B sign-off (--release)         18 min           4.4 GB       SIGNOFF PASS
Top, detailed route                     73 min           20.7 GB
======================================  ===============  ===========  =====================

The partition's sign-off under ``--release``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B of the partition under ``--release``::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfe_part_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's own checks in the run::

   ECO_CLOCK PASS (1 new sequential cells)
   check_eco_clock refused the new register on a clock buffer of its own
   SCAN PASS
   the shift test refused the cut chain

Events
------

- The first revision B ECO stage was ended by the kernel's OOM killer after 7 minutes (exit -9 in
  build/stages.tsv). It ran beside a sign-off of revision B's top in the work folder (about 30 GB with its
  routing check) and the partition's own router, and the run's processes had been given the higher OOM
  score, so that the sign-off would be kept. The top's build, already under way in the same make, went on.
  Revision B was then made in the same folder by ``make -j2 signoff-revb SIGNOFF_FLAGS=--release``, from
  its stamps, and its second ECO stage ran to the end.
- The first make ends when the top's build has finished, since a job of it failed. A second ``make -j4
  signoff SIGNOFF_FLAGS=--release`` then goes on from the stamps to the top's sign-offs, our own checks and
  the hand-off.

Not yet run
-----------

The top's three ECO rounds (the first was running when this was written), its GDS and views, revision B of
the top, the sign-offs of the top and of revision B of the top, our own checks at the top, flat timing of
both revisions, and ``make handoff``.
