Run top-15: the top rebuilt from a clean checkout, with two ECO rounds
======================================================================

The top was built again from its RTL by ``make top-gds top-views`` on the views of run part-08, with the
scripts of run top-14 and the second ECO round as a stage of its own (``5_4_eco``). Every stage up to the
first ECO round gave run top-14's figures to the last digit.

.. image:: top-15-route.png
   :width: 100%

Clock tree
----------

Six BUFx4 at the root delay the top's tree to a mean of 775.4 ps at SS. The partition pins arrive at 440.2
to 473.9 ps against a target of 457.3 ps (318.1 ps of insertion inside the partition).

Routing and ECO rounds
----------------------

===========================================  ============  ============  ===========  ===========
Stage                                        Setup WNS     Setup TNS     Hold WNS     Cells
===========================================  ============  ============  ===========  ===========
Global route, before repair                  -129.7 ps     -7,975 ps     -13.0 ps     29,661
Global route, after repair                   -1.7 ps       -1.7 ps       +8.5 ps      30,236
Detailed route, extracted                    -29.8 ps      -120.8 ps     -25.4 ps     30,236
ECO round one, extracted                     -7.4 ps       -18.8 ps      -12.1 ps     30,870
ECO round two, extracted (final)             +1.8 ps       0 ps          +2.3 ps      31,191
===========================================  ============  ============  ===========  ===========

Setup is at SS and hold at FF, on the partitions' views. Global route had no overflow (1,060 mm of guides).
The router reached 0 markers in 53 minutes on 8 threads. Each ECO round routed every signal and clock net
again from the guides, to 0 markers in about 45 minutes, and neither stopped with DRT-1231::

   ECO: 1688 port registers, mean of all registers 726.8 ps at SS, 56 delay buffers
   ECO: 8 clock leaf drivers upsized
   ECO: 655 new or resized cells
   ECO: 32411 nets routed again

   ECO: 1688 port registers, mean of all registers 736.0 ps at SS, 11 delay buffers
   ECO: 49 clock leaf drivers upsized
   ECO: 376 new or resized cells
   ECO: 32732 nets routed again

The second round upsized 49 clock leaf drivers where the first round's hold buffers and rerouting had
raised the slew at their registers. After it the worst setup endpoint is still the configuration word
into the broadcast registers, and the worst hold endpoints are scan links into the port registers::

   u_cfg_decoder.wr_data[125]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1598.4 1596.5    1.8 (MET)
   g_pipe[5].u_port.in_data[47]$_DFF_P_/SI (SDFHx3_ASAP7_75t_L)  459.5  461.9    2.3 (MET)

Flat timing
-----------

``make flat-timing`` timed the final netlists and SPEFs of both levels flat, every partition copy included,
four sessions of 4 to 5 minutes and 8 GB each::

   PASS flat_func_slow: setup WNS 1.8 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   PASS flat_shift_slow: setup WNS 739.9 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   FAIL flat_func_fast: hold slack below 0; setup WNS 287.6 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -4.6 ps
   FAIL flat_shift_fast: hold slack below 0; setup WNS 817.9 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -4.6 ps

Run top-13 had missed setup by 207.3 ps flat. With the slew-limited views the write bus now meets it. The
five hold misses are spine registers into the partitions' descriptor registers (``u_part6/desc[1]`` the
worst, then ``u_part1`` and ``u_part7``), which the top timed at +2.3 ps or better on the views. The ECO
rounds repair hold with a 5 ps margin, so a wider margin on the partition inputs is the next step; the gap
has not been traced path by path.

Sign-off
--------

``make check-targets-top`` passes every item on the final database. The port registers now lie within
the limit at both corners (699.2 to 756.2 ps against a mean of 732.4 ps at SS), where run top-13 had 162 of
1,688 beyond it.

``signoff run signoff/bfe_top.toml --record -j 8`` on the final database, both modes, had passed these
checks when this record was written: lock, size, design, equiv, structure, rtl, coverage, bench, gatesim,
crossings, mutants, grid, lvs, placement, parasitics, corners, macros, drc, constrained, exceptions, sdc
and power. Its levels and record checks had not finished. Four checks failed::

   fail slew/func/TT: 64.112 ps (at most 60), g_pipe[1].u_spine.desc_valid$_SDFF_PN0_/CLK; 13 of 4330 pins over
   fail slew/func/SS: 2 pins over; worst output1711/A 0.371 ns (at most 0.32), wire7787/A 0.3501 ns (at most 0.32)
   fail pending/setup/func/SS: nothing fails under the pending row bfe_top:slack:setup/func/SS: remove the row
   fail pending/*: nothing fails under the pending row bfe_top:ir: remove the row

The first is the ``clocks`` check and the second ``electrical``. ``slack`` and ``ir`` failed only on the
pending rows of run top-13: setup and hold now pass everywhere, and the static drop is 1.08% on VDD and
1.16% on VSS against 2%, fed at the 630 points of the 16 um pads. With those rows removed,
``--only slack`` passed on its own::

   figures: period_ns=0.941 setup_slack_ns=0.001835 hold_slack_ns=0.00234

The grid passed the deck's DRC and LVS at the new pitches, which run top-14 had never checked.
