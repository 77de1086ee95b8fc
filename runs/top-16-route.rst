Run top-16: partition hold arcs derated, long nets repeated, stronger port delay stages
===================================================================================

The top was built again from its RTL on a new machine by ``make top-gds top-views``, on the views of run
part-09, which equal those of run part-08. Three changes answer the open items of run top-15.

- Flat timing had missed hold by 2.9 ps on five spine-to-partition paths that the top timed at +5.8 ps or
  better on the partition views. The views' check arcs hold the partition's own clock tree at its nominal
  delay, and ``write_timing_model`` leaves derates out of them (a small test in sta gave the same model with
  and without ``set_timing_derate``). The top's constraints now derate the partition's check arcs by 5% on
  the early side, which took 11 ps off ``u_part6/desc_data[1]`` on the synthesised netlist.
- Two nets with about 170 and 180 um between a BUFx16f repeater and its load had 350 and 371 ps of slew at
  SS on the layers that the last reroute gave them. ``repair_design`` at global route and in both ECO rounds now adds a
  repeater every 150 um. At global route it found 70 long wires and 173 slew violations and inserted 217
  buffers.
- The second ECO round's port delay buffers (BUFx4) had left 62 to 70 ps of clock slew at their registers,
  on nets made in the same round, which the leaf upsizing could not see. The stage that drives the registers
  is now a BUFx16f, and a leaf already driven by a BUFx16f that is still over 55 ps at SS gets a BUFx24.

.. image:: top-16-route.png
   :width: 100%

Clock tree and routing
----------------------

The clock tree came out as in run top-15 (top mean 775.4 ps at SS, partition insertion 318.1 ps, target
457.3 ps, six root buffers). The router reached 0 markers in about 65 minutes on 8 threads, while the
revision B sign-off shared the machine.

===========================================  ============  ============  ===========  ===========
Stage (top on the partition views)            Setup WNS     Setup TNS     Hold WNS     Cells
===========================================  ============  ============  ===========  ===========
Global route, before repair                  -154.3 ps     -7,034 ps     -13.7 ps     29,663
Global route, after repair                   -5.8 ps       -5.8 ps       +9.4 ps      30,305
Detailed route, extracted                    -50.2 ps      -170.8 ps     -36.0 ps     30,305
ECO round one, extracted                     -0.2 ps       -0.2 ps       -12.3 ps     31,105
ECO round two, extracted (final)             +4.1 ps       0 ps          +0.0 ps      31,180
===========================================  ============  ============  ===========  ===========

With the derate the routed top showed its worst hold at the partition inputs (``u_part7/desc_data[1]`` at
-36.0 ps), where run top-15 had shown none. The first round added 725 hold buffers and the second 25::

   ECO: 1688 port registers, mean of all registers 721.2 ps at SS, 35 delay buffers
   ECO: 7 clock leaf drivers upsized
   ECO: 827 new or resized cells
   ECO: 32646 nets routed again

   ECO: 1688 port registers, mean of all registers 723.6 ps at SS, 25 delay buffers
   ECO: 5 clock leaf drivers upsized
   ECO: 83 new or resized cells
   ECO: 32721 nets routed again

Each round repairs hold to a 5 ps margin and then routes every net again. After the second round's reroute
the worst hold endpoint, a scan link between two port registers, is at 0.0 ps (met)::

   g_pipe[6].u_port.in_data[2]$_DFF_P_/SI (SDFHx4_ASAP7_75t_L)  441.5  441.6    0.0 (MET)
   u_cfg_decoder.wr_data[123]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1617.6 1613.4    4.1 (MET)

Flat timing
-----------

``make flat-timing`` passes in all four sessions, where run top-15 missed hold by 2.9 ps::

   PASS flat_func_slow: setup WNS 4.1 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   PASS flat_shift_slow: setup WNS 737.5 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   PASS flat_func_fast: setup WNS 289.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   PASS flat_shift_fast: setup WNS 816.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps

None of the 20 worst hold paths at FF crosses a partition boundary. The worst is the same scan link as on
the views, the next another port scan link at +1.7 ps, and then scan links inside the partitions at +3.7 ps,
which is the partition's own margin.

Target checks
-------------

``make check-targets-top`` passes. The port registers lie within 24.0 ps of each other at SS (705.8 to
729.7 ps against a mean of 726.6 ps), where run top-15 spread them over 57 ps. SLVT cells are 1.7% of the
top's 31,180 cells.

Sign-off
--------

``signoff run signoff/bfe_top.toml --only clocks,electrical,slack -j 6`` on the final database, before the
full run::

   PASS  slack        30 of 30 items passed, 1542 s
   OPEN  electrical   7 of 13 items passed, 1542 s
         fail slew/func/SS: 2 pins over; worst wire18585/A 0.4443 ns (at most 0.32), wire7892/A 0.3721 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed, 2290 s
         fail slew/func/TT: 64.576 ps (at most 60), g_pipe[2].u_port.out_valid$_SDFF_PN0_/CLK; 4 of 4330 pins over
   figures: period_ns=0.941 setup_slack_ns=0.004125 hold_slack_ns=4.3e-05

Setup and hold pass at every corner with the partition's hold arcs derated, on 0.04 ps of hold. The clock
pin slew misses on 4 pins where run top-15 had 13. The signal slew still misses on two pins, both new:

- ``wire7892/A`` (372 ps), a BUFx16f in the channel between ``u_part2`` and ``u_part3``, is driven by
  ``wire18578``, a BUFx2 that the second round's ``repair_design`` added just below ``u_part3``, 140 um
  away. The round's new nets have no parasitics until they are routed, so the buffer was sized for its pin
  load.
- ``wire18585/A`` (444 ps), a BUFx2 from the same round just below ``u_part3``, is 189 um from its BUFx16f
  driver in the channel between ``u_part3`` and ``u_part4``. How it came to sit beyond the 150 um limit has
  not been traced.

Both rows stand in signoff/pending with these figures. The full run ``signoff run signoff/bfe_top.toml
--record -j 8`` followed. When this record was written, 100 minutes in, it had passed lock, size,
structure, equiv, design, rtl, bench, coverage, gatesim, crossings, mutants, lvs, grid, power, macros,
placement, drc, parasitics, slack, corners, ir, exceptions, constrained and sdc, and gave ``electrical``
and ``clocks`` open with the figures above. Its routing, levels and record checks had not reported after
110 minutes::

   PASS  drc          3 of 3 items passed, 4408 s
   PASS  slack        30 of 30 items passed, 4725 s
   PASS  ir           2 of 2 items passed, 5961 s

Open
----

- Signal slew on the two channel nets above, and clock pin slew on 4 pins at TT.
- The hold margin at the end is 0.04 ps. Each ECO round repairs hold to 5 ps and then routes every net
  again, and the second round's reroute took the rest.
