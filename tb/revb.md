# Revision B in the bench

## Switch

The bench checks revision B when a run has the plusarg `+revision_b`. The bench entry of
designs/bfe_part_revb.json takes the twelve plusargs of designs/bfe_part.json, `+test=failover`
among them, with `+revision_b` added to each. A bench compiled with the define `REVISION_B`
runs every test in revision B mode without the plusarg.

## Checks

In revision B mode the reference model takes the set used and the `fallback` bit from the
failover rule of "Rime-BFE interface", section "Revision B (ECT fast failover)", and
RPFC takes the hop of the set used. The base mode is unchanged. Every lookup result is also
checked on its own bits, whatever the model says:

- In the base revision `fallback` is never set.
- In revision B a result with `fallback` set has `isid_hit`, `da_hit`, `ect_valid` and
  `failover` set, and `multicast` and `down` clear.

## Tests

`test=failover` runs in both modes. Its hand-computed results take the base or the revision B
value, so the same run shows that the base revision never falls back.

| Part | Content |
|---|---|
| Down patterns | All 16 down patterns of a unicast DA entry behind a failover slot of each set (0 to 3), one lookup without RPFC and one from each of the four hops of the SA entry. With all four down the slot's set is kept. Each way finds its own lowest live set, so the same 64 entries are also written to every other B-MAC way and looked up once each without RPFC. |
| Other slots | Failover clear, slot invalid with its failover bit set, failover without RPFC, and a failover slot in an uncorrectable ECT row. None of them falls back. |
| Multicast, misses | A multicast DA entry whose overlaid fields carry the down bit of the slot's set, and a DA miss, keep the slot's set, and RPFC passes or drops by that set's hop. An SA miss after a fallback drops. |
| Link events | 24 services on these slots under random traffic on all pipes, while DA entries change their down bits and slots their set, failover and RPFC bits. Checked against the model. |

The SA entries have all four down bits set, which RPFC must ignore. The test fails when revision
B mode saw no fallback to one of the four sets, no RPFC pass or drop after a fallback, or no
lookup that kept a down next hop.

`test=lookup` gives revision B values to its lookups on B-VID 10, whose slot allows failover,
and keeps its other hand-computed results. The other tests compare every lookup with the model
in either mode.
