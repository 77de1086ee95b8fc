Run part-09: the partition rebuilt and signed off with the widened failover test
================================================================================

The partition was built again from its RTL on a new machine by ``make views gds`` with the scripts of run
part-08. The only change to its scripts since is an optional argument of the clock leaf upsizing, which the
partition does not pass. Every stage gave run part-08's figures to the last digit: +19.6 ps setup and +3.7
ps hold after the ECO round, 22,662 cells, the same five clock leaf drivers upsized and 101 nets routed
again.

Run part-08's sign-off report predated the failover test that covers every B-MAC way. With that test in the
bench, ``signoff run signoff/bfe_part.toml --record -j 6`` ran in full on this database in 10 minutes::

   PASS  bench        15 of 15 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 598 s
   SIGNOFF PASS bfe_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The recorded figures equal run part-08's rows in runs/signoff.csv, so the file did not change. The mutant
check still leaves survivors 18 (``isid_read_done`` stuck at 1) and 96 (``valid[7]`` inverted in the logic
of ``p8_config``) with its bars met.