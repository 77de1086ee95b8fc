Runs part-10-revb and top-18-revb: revision B with its own top database
==========================================================================

Run top-17 built revision B of the top on the base top's own database file, so its sign-off configuration
could carry no ``[frozen]`` table: sign-off refuses the final layout as its own start, and the run failed on
``frozen`` alone. Revision B now has a top database of its own, and both revision B configurations were run
again in full on the build of runs part-08-revb-2 and top-17, at commit ``c291552``. Nothing of the
partition's ECO or of the base top was built again.

Top database
------------

``make revb-top-db`` runs ``eco/revb/top.tcl``. It reads the technology and cell LEFs and the revision B
partition's abstract, then the base top's final DEF, so that every ``bfe_part`` instance is bound to the
revision B LEF, and writes ``build/bfe_top_revb/6_final.odb`` with its DEF, netlist and SDC. The rule first
compares the two abstracts and refuses one that differs. The base top's SPEF stands, since no wire changes.
On the revision B partition views the stage reports the same slack as the base top::

   revision B: 8 partitions bound to bfe_part (build/bfe_part_revb/bfe_part.lef)
   setup_wns_ps 4.4
   hold_wns_ps 2.7
   cells 31211

The stage took 2 min 40 s. The GDS (``make revb-top-gds``) and the views (``make revb-top-views``) are now
made from this database.

Sign-off
--------

``signoff/bfe_top_revb.toml`` holds the whole top frozen against ``build/bfe_top/6_final.odb``: ports,
netlist, pins, pin order, outline, placement and clock tree, and every metal and via layer, M1 to M9 and V0
to V9 with Pad. ``signoff run signoff/bfe_top_revb.toml --record -j 8`` passed in 2 h 4 min (7,432 s to the
routing check, the last)::

   PASS  frozen       27 of 27 items passed, 420 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bfe_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check counts 0 cells added, removed, resized or moved, and 0 nets rerouted. The levels check read
run part-10-revb below. The figures equal those that run top-17 recorded for revision B, so
runs/signoff.csv did not change.

The partition's ECO got its own bound in ``signoff/bfe_part_revb.toml``, a goal on ``eco_cells_changed``,
the sum of ``cells_added`` and ``cells_moved``, of at most 200. ``signoff run signoff/bfe_part_revb.toml
--record -j 4`` (run part-10-revb) passed in 19 minutes::

   PASS  frozen       7 of 7 items passed, 68 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bfe_part_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ===================  ====================
Figure                            part-10-revb         top-18-revb
================================  ===================  ====================
``cells_added``                   108                  0
``cells_removed``                 14                   0
``cells_resized``                 13                   0
``cells_moved``                   1                    0
``eco_cells_changed`` (max 200)   109                  not bounded
``nets_rerouted``                 476                  0
Setup / hold at sign-off          +11.0 ps / +3.8 ps   +4.4 ps / +4.1 ps
Power                             49.4 mW              420.0 mW
IR drop (worst rail)              0.66%                1.16%
================================  ===================  ====================

Own checks
----------

- ``make check-revb-clock`` runs ``scripts/check_eco_clock.tcl``, which finds every sequential cell of
  revision B missing from the base database and checks that its clock pin is on a base clock net driven by
  the same base clock buffer::

     PASS fallback$_DFF_P_: CLK on clknet_1_1__leaf_u_bmac_select.da_clk, driven by clkbuf_1_1__f_u_bmac_select.da_clk (BUFx12_ASAP7_75t_L) as in the base
     ECO_CLOCK PASS (1 new sequential cells)

  ``make check-revb-clock-fault`` moves the flop onto a copy of its leaf buffer with a net of its own
  (``tests/cases/eco_clock_own_buffer.tcl``), and the check refuses it::

     FAIL fallback$_DFF_P_: clock net clknet_revb_fallback of pin CLK is not in the base

- ``make top-scan-shift`` on the revision B top netlist and partition netlist shifted through all 16 chains
  with 0 wrong bits. Each even chain is one register longer than in the base (1,893 or 1,894).
- Flat timing of revision B (``make flat-timing`` on the revision B netlists and SPEF, into build/flat_revb)
  passes all four sessions, with the same worst slacks as the base revision::

     PASS flat_func_slow: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps, 0 unconstrained, ...
     PASS flat_func_fast: setup WNS 288.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps, 0 unconstrained, ...

Not run
-------

- The revision B top's sign-off did not bound any ECO figure by a goal, since its frozen table allows no
  change at all.
