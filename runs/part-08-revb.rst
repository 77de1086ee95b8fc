Run part-08-revb: revision B as an ECO of the signed-off partition
===================================================================

Revision B (ECT fast failover, "Rime-BFE interface", section "Revision B (ECT fast failover)") was applied
to the partition master as an ECO on the signed-off database of run part-08, so all eight instances carry
it. The frozen RTL and scripts stay as they are. ``eco/revb/rtl.patch`` is applied by make to a copy of the
RTL in ``build/revb/rtl``, which ``designs/bfe_part_revb.json`` names, and ``signoff/bfe_part_revb.toml``
judges the result with the partition's limits and a ``[frozen]`` table. The targets are in
``eco/revb/revb.mk``::

   make revb-rtl revb-synth revb-eco revb-gds revb-views revb-scan revb-scan-fault

The ECO took two passes. The first, part-08-revb-1, failed sign-off on the slew of one net. The second,
part-08-revb-2, buffers that net in the repair round and runs a wider failover test.

.. image:: part-08-revb.png
   :width: 40%

RTL change
----------

``bfe_bmac_select`` gains the fallback choice. Each B-MAC way finds its lowest set with a clear down bit
ahead of the way select, and a unicast DA hit on a valid failover slot whose set is down takes that set,
its next hop and the new ``fallback`` register. The DA down bit is then that of the set used, which is
clear. ``set_used`` carries the fallback set into the SA phase, so RPFC follows it. ``bfe_part`` connects
``fallback`` to result bit 50 in place of the tie cell of the base revision. The result register of bit 50
was already kept in the base netlist.

The bench ran its twelve runs with ``+revision_b`` (tb/revb.md). Synthesis of the patched RTL gave 14,519
cells against 14,346, with one flop more (3,246).

Patch
-----

No tool writes a functional patch, so ``eco/revb/patch.py`` works it out from the signed-off netlist and the
new synthesis. Every source gets the same 2,048 random bits in both netlists, and each new net is matched by
its signature to an old net, to an inverter on an old net, or else to a copy of its gate. The registers
whose next state changed, and the new register, give the cones to copy:

================================  ========================================================
Registers with a new next state   ``da_down``, ``da_forward[7:0]``, ``set_used[1:0]``, ``u_result.fallback_q``
New register                      ``fallback$_DFF_P_`` (SDFHx1, DA clock leaf, scan chain 0 ahead of ``da_down``)
Cells added                       106 (93 copied gates, 12 inverters, the scan flop)
Cells removed                     14 (13 old next-state gates and the tie cell of bit 50)
================================  ========================================================

Before placement the patch was checked on the synthesised base netlist, and after routing on the patched
final netlist: with the registers as cut points, ABC's ``cec`` found the next-state functions equal to
those of the new synthesis. Sign-off's ``equiv`` proves the same on the final database.

The new cells start at the middle of the changed registers and are legalised with every other cell locked
(largest move 3.3 um). Timing repair could resize only the new gates and the gates up to three levels
ahead of them, and swapped eight of them to SLVT. The router took 233 nets, ran 24.8 minutes on 8 threads
and finished with 0 markers (1,552, 485, 440, 118, 46, 7, 7, 0).

Repair round
------------

The patch round timed the new nets on the placement estimate, which gave ``da_forward[6]`` +74.0 ps. On
the extracted wires of the routed patch the same endpoint missed by 62.8 ps, and ten endpoints missed in
all, ``da_forward[7:0]`` and ``set_used[1:0]``, on the path from ``valid[6]`` through the way select into
the new set choice. ``eco/revb/repair.tcl`` resized nine cells on those wires, seven of them to SLVT and
two upsized (``place3639`` BUFx2 to BUFx4f, ``_21606_`` NAND2x1 to NAND2x2). Legalisation moved only
``place3639``. The router took 30 nets in 19.5 minutes to 0 markers. Added plus moved cells come to 107, within
the 200 of the plan.

Results of part-08-revb-1
-------------------------

=====================  ===============  ===============  ===============
Figure                 Run part-08      Patch round      Repair round
=====================  ===============  ===============  ===============
Setup WNS at SS        +19.6 ps         -62.8 ps         +7.4 ps
Setup TNS at SS        0 ps             -464.7 ps        0 ps
Hold WNS at FF         +3.7 ps          +4.2 ps          +3.8 ps
Router markers         0                0                0
Cells                  22,662           22,755           22,755
Cell area              3,177.6 um2      3,185.9 um2      3,186.1 um2
=====================  ===============  ===============  ===============

Sign-off's slack per corner in mode func (shift has the same hold, and over 5.6 ns of setup):

======  ==========  ==========
Corner  Setup       Hold
======  ==========  ==========
SS      +7.4 ps     +19.2 ps
TT      +233.6 ps   +9.4 ps
FF      +303.5 ps   +3.8 ps
======  ==========  ==========

The scan chains hold 406, 406, 405, 406, 406, 405, 406 and 406 flops and shift clean (``make revb-scan``).
``make revb-scan-fault`` cuts the scan input of the new register, and both the chain trace
(``chain 0: 0 ways on from _00702_ after 273 flops``) and the shift test (``chain 0: 406 flops, 65 bits
checked, 65 wrong``) refuse it.

Sign-off of part-08-revb-1
--------------------------

``signoff run signoff/bfe_part_revb.toml --out build/signoff/revb -j 4`` gave SIGNOFF FAIL, with 27
checks passing (equiv, rtl, frozen, slack, gatesim, drc, lvs, bench, coverage and mutants among them) and
five with nothing to judge::

   FAIL  electrical   11 of 13 items passed, 234 s
           fail slew/func/SS: 4 pins over; worst revb_eco_cell_136/B2 0.4243 ns (at most 0.32), hold9476/A 0.3962 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst revb_eco_cell_136/B2 0.4243 ns (at most 0.32), hold9476/A 0.3962 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bfe_part_revb: run once with --record, and commit it
   SIGNOFF FAIL bfe_part_revb (not signed off): 27 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, goals, faults

``frozen`` passed with the except list of the configuration, each entry used (15 changes of placement, one
of the clock tree). Power is 49.4 mW on the top's workload and the static drop 0.66%, as in the base.

Slew fix
--------

The four pins over the limit are all on ``_00259_``, the QN of the SDFHx1
``g_bmac[4].u_way.fields[22]$_DFF_P_`` at (75, 166) um. Among nets of equal signature ``patch.py`` takes the
one whose driver lies nearest the patch, and here that was the flop's own output, so the new load
``revb_eco_cell_136/B2`` at (23, 97) um hung about 120 um of wire on a register output. On the extracted
wires of the routed patch::

   revb_eco_cell_136/B2                  320.00  423.14 -103.14 (VIOLATED)
   hold9476/A                            320.00  395.28  -75.28 (VIOLATED)
   place3109/A                           320.00  395.24  -75.24 (VIOLATED)
   g_bmac[4].u_way.fields[22]$_DFF_P_/QN  320.00  395.23  -75.23 (VIOLATED)

The buffered copy that the base already had, ``place3109``, stands beside the flop at (76, 165) um, so a
patch that preferred it would still have hung the same wire on a BUFx2, and it would have meant the patch
round and its 25-minute route again. We chose to fix it in the repair round instead. ``eco/revb/repair.tcl``
now runs ``repair_design`` on the extracted wires ahead of the setup repair, with registers, macros and the
clock tree still held, so any long net that a patch leaves gets buffers. It found this one net and nothing
else (``Found 1 slew violations``, ``Inserted 2 buffers in 1 nets``). ``wire10085`` (BUFx2, SLVT) stands at
(71.1, 158.5) um next to the flop, and ``wire10084`` (BUFx2) at (31.5, 128.0) um drives
``revb_eco_cell_136/B2``. The setup repair then resized the same nine cells as in the first pass, and
legalisation again moved only ``place3639``.

Since the first pass, ``eco/revb/eco.tcl`` had changed, so make ran the patch round again. It wrote the same
database, so its final stage was not redone and the patch round figures are those of the first pass. The
repair round routed 33 nets in 19.6 minutes to 0 markers (473, 176, 149, 27, 6, 6, 0). Added plus moved
cells now come to 109, within the 200 of the plan.

Failover test in every way
--------------------------

Mutant 22 of the first pass survived: way 4's down bit 1 stuck at 1 in the all-down logic. Each B-MAC way
finds its own lowest live set ahead of the way select, but ``test=failover`` placed its DA entries in the
lowest free way, so way 4 never held one. The design is not changed for a mutant, and the test was widened
instead (``tb/bfe_tests.svh``, tb/revb.md). The 64 DA entries behind the four failover sets, all 16 down
patterns each, are now written to every B-MAC way, and the copies outside way 0 are looked up once each
without RPFC. The way changes the upper bits of the row, so that the five copies do not fill the same rows.
In revision B mode the run now checks 11,003 lookups, against 9,731 before.

======================================  ============================================
Run                                     Result
======================================  ============================================
``bfe_part``: lock, design, bench       PASS, 15 of 15 bench items
``bfe_top``: lock, design, bench        PASS, 15 of 15 bench items
``bfe_part_revb`` mutants, all          29 of 30 caught (96.7%), 28 in the first pass
``bfe_part_revb`` mutants, control      19 of 20 caught (95.0%), as in the first pass
======================================  ============================================

Mutant 22 is now caught by ``+test=failover +revision_b``. The base runs of ``test=failover`` still see no
fallback (``fallback results 0``) and 3,698 lookups that kept a down next hop.

Results of part-08-revb-2
-------------------------

On the extracted wires at SS the net and its two new stages read (flow STA, ``6_final.spef``)::

   g_bmac[4].u_way.fields[22]$_DFF_P_/QN (SDFHx1)   cap  4.0 fF  slew 62.4 ps
   wire10085/Y (BUFx2_ASAP7_75t_SL)                  cap 14.2 fF  slew 82.4 ps
   wire10084/Y (BUFx2_ASAP7_75t_L)                   cap  9.0 fF  slew 62.5 ps

==================================  ============  ==============  ==============
Figure                              Run part-08   part-08-revb-1  part-08-revb-2
==================================  ============  ==============  ==============
Slew at ``revb_eco_cell_136/B2``    (no pin)      424.3 ps        64.4 ps
Worst slew at SS                    301.0 ps      424.3 ps        301.0 ps
Setup WNS at SS                     +19.6 ps      +7.4 ps         +11.0 ps
Setup TNS at SS                     0 ps          0 ps            0 ps
Hold WNS at FF                      +3.7 ps       +3.8 ps         +3.8 ps
Router markers                      0             0               0
Cells                               22,662        22,755          22,757
Cell area                           3,177.6 um2   3,186.1 um2     3,186.2 um2
Added plus moved cells              (none)        107             109
==================================  ============  ==============  ==============

Sign-off reports only the worst pin once none is over, so the second pass's slew at
``revb_eco_cell_136/B2`` is the flow's STA on the same extracted wires. The worst slew is back on the base's own pin, ``place2371/A``. The worst setup endpoint is
now ``da_forward[5]``, from ``valid[6]``. Sign-off's slack per corner in mode func:

======  ==========  ==========
Corner  Setup       Hold
======  ==========  ==========
SS      +11.0 ps    +19.2 ps
TT      +233.6 ps   +9.4 ps
FF      +303.5 ps   +3.8 ps
======  ==========  ==========

The scan chains hold the same 406, 406, 405, 406, 406, 405, 406 and 406 flops and shift clean
(``SCAN PASS``), and ``make revb-scan-fault`` again refuses the cut chain in both the trace and the shift
test.

Sign-off of part-08-revb-2
--------------------------

``signoff run signoff/bfe_part_revb.toml --record -j 4 --out build/signoff/revb`` passed, and wrote the 14
figures of ``bfe_part_revb`` to ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed, 98 s
   PASS  frozen       7 of 7 items passed, 73 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  bench        15 of 15 items passed, 573 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 750 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bfe_part_revb: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

``frozen`` passed with the same except list. The two new buffers are new cells and change no start cell,
so they are not listed (figures: 108 cells added, 14 removed, 13 resized, 1 moved). Power is 49.4 mW on
the top's workload and the static drop 0.66%, as in the first pass.

Open items
----------

- ``record`` compared nothing, since this was the first recorded run of ``bfe_part_revb``. The next run
  without ``--record`` compares against these rows.
- Mutants 18 (``isid_read_done`` stuck at 1) and 96 (``valid[7]`` inverted in ``p8_config``) survive, as
  they do in the base partition's sign-off. Both lie outside revision B, and the bars are met.
- ``patch.py`` still takes the nearest driver of equal signature, even a register output. The repair round
  now buffers any net that this leaves over the limits, at the cost of its route.
- The placement estimate read the new paths 137 ps better than the extracted wires, so the patch round's
  40 ps margin did nothing for them. The repair round on the extracted wires closed them, at the cost of a
  second route.
- The plan foresees two new flip-flops. The RTL change needs only ``fallback``, since bit 50's result
  register was already kept.
