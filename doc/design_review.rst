Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan added five cases (S1 to S5). Every finding is fixed in the
plan and the interface document, unless the table says otherwise. The tests
are the runs of the top-level testbench (``+test=NAME``), and the runs are
those of the flow and of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A write refused for lack of credit in one partition let later writes
       through, so an I-SID entry could point at a B-MAC entry that was never
       written.
     - high
     - Busy is sticky: every later write is refused until resume, so the
       writes applied are an in-order prefix of those sent.
     - ``busy``, ``random``
   * - R2
     - One empty slot in eight capped the block below 4.25 per ns, and a
       gap-free pipe never drained its B-MAC writes.
     - high
     - No input rule. Lookups run gap-free, writes drain in empty slots, and
       the interface states the drain bound at 446 M/s per pipe.
     - ``workload`` (``bench_desc_per_ns``), ``drain``
   * - R3
     - Synthesis deleted the revision B inputs (failover bit, down bits) and
       the reserved result register, which the ECO would then have to rebuild
       in three regions.
     - high
     - The base result reports the down and failover bits, and the reserved
       bit keeps its output register with a tie-low input.
     - netlist check of the synthesised partition (``make check-netlist``),
       ``lookup``
   * - R4
     - 210 um macro stacks, 52% utilisation, a 3:1 top and 12 um channels
       could not all hold.
     - high
     - Four macro columns in two facing pairs, no stack over 168 um.
     - floorplan check in CI (``make check-floorplan``)
   * - R5
     - Five or six ways did not fit the floorplan, and with three ways a write
       to way 3 never returned its credit.
     - medium
     - The floorplan script places columns from the way count. Every write
       that leaves a queue returns its credit, discarded or not.
     - ``readback`` (writes beyond the ways), floorplan check
   * - R6
     - A configuration packet on pipes 1 to 7 could not get an error result.
     - medium
     - The input spine of pipes 1 to 7 rewrites it to type ``11``, which the
       partition answers with an error result.
     - ``lookup`` (packets on every pipe)
   * - R7
     - Reset entry and exit lagged the pin by the synchroniser and the
       distribution, so descriptors near a reset edge were lost silently.
     - medium
     - The interface gives entry and exit in edges from the pin, with one edge
       of capture uncertainty, and the 300-cycle minimum at the pin.
     - ``reset`` (both capture outcomes, first guaranteed edge)
   * - R8
     - RPFC dropped frames that this bridge encapsulates, since their B-SA is
       our own and their port a customer port.
     - high
     - RPFC applies only to descriptors marked as received on a backbone port.
     - ``lookup`` (encapsulated frames from two customer ports)
   * - R9
     - A table read right behind a write to the same word returned the old
       word.
     - medium
     - A table read is answered busy while partition 0 holds an unapplied
       write.
     - ``readback``
   * - R10
     - A nickname held at the top took effect before B-MAC writes sent ahead
       of it.
     - medium
     - The nickname is a partition register written through the ordered
       stream.
     - ``ordering``
   * - R11
     - The ECO budget counted added cells only, while legalisation moves
       neighbours.
     - medium
     - Added plus moved cells at 200 or fewer, about 150 free sites kept
       beside the set select, unchanged cells locked during the ECO.
     - revision B sign-off (``frozen``), run part-08-revb-2 (109 cells
       added or moved)
   * - R12
     - A 64-bit result could not carry a whole B-MAC entry or ECT row.
     - medium
     - A read returns one 32-bit part with the SEC-DED status in separate
       fields (see S3).
     - ``readback``
   * - R13
     - The cell ceilings in the limits are twice the planned counts.
     - low
     - Not changed: synthesis settings alone move the count by half. The
       outline, the die area and the utilisation check hold the area, and the
       README reports the counts against 22,000 and 14,000.
     - synthesis cell counts in runs/
   * - S1
     - Back-to-back writes moved a service (new B-MAC entry, I-SID rewrite,
       delete of the old entry). A lookup that had read the old I-SID entry
       read the B-MAC ways after the delete, and missed.
     - high
     - After an I-SID write, no B-MAC, ECT or nickname write for three edges,
       so every lookup sees the tables after some prefix of the writes. The
       drain bound includes the hold.
     - ``ordering`` (service move on every pipe), ``random``
   * - S2
     - The plan promised the descriptor sampled S + 1 edges after reset
       release, but the port register leaves reset two or three edges later.
     - medium
     - The interface guarantees edge 7 after ``rst_n`` rises, which includes
       the synchroniser and one edge of capture uncertainty.
     - ``reset`` (both capture outcomes)
   * - S3
     - A 64-bit read answer had no room for the SEC-DED status or a busy
       answer, and the reserved bit could not carry data.
     - medium
     - A read returns 32 bits with separate status and ECC fields, and the
       reserved lookup bit is never used by an answer.
     - ``readback``
   * - S4
     - A status read already in the stream cleared sticky busy, so a later
       write could overtake a refused one.
     - high
     - Reads have no side effects. Only an explicit resume packet clears busy.
     - ``busy``
   * - S5
     - Revision B had no defined set when all four down bits are set.
     - medium
     - The interface keeps the ECT set for forwarding and RPFC, with the
       fallback flag clear.
     - ``failover`` with ``+revision_b`` (all 16 down patterns in every
       B-MAC way), run part-08-revb-2. The base runs check that fallback
       stays 0
