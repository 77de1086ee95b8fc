Run handoff-sdc: hand-off constraints that read without the sign-off command
============================================================================

The committed constraints take the port reference from the sign-off command's helper: each of the four files
sources ``/opt/signoff/sdc.tcl`` and builds every port budget from ``set outside [at_mean_arrival clk]``.
``make handoff`` copied them unchanged, so a hand-off SDC stopped at its ``source`` line on any machine
without the command, and a timer that went on lost every budget that expands ``$outside``.

``scripts/handoff.py`` now writes ``sdc/LEVEL_MODE_C.sdc`` for each mode at SS, TT and FF. Each is the
committed file with the two helper lines taken out and ``{*}$outside`` written out as ``-clock clk
-reference_pin [get_pins {PIN}]``, where PIN is the one reference pin of sign-off's own session of that mode
and corner, read from its ``timing/MODE/C/effective.sdc`` (the constraints as the timer held them). A
session that names no pin, or more than one, or a committed file without the helper call, stops the
hand-off. The committed constraints are unchanged, so no sign-off was run again for them.

Set-up
------

Both revisions of the partition were built from a clean build folder at ``5f46cf1`` (no flow or constraint
file has changed since) on a machine of another kind than the earlier runs: 15 cores of an Intel Xeon at
2.0 GHz and 47 GB. Synthesis to views took 2 h 5 min, against 1 h 10 to 1 h 22 min on the AMD EPYC
machines; detailed route took 55 minutes (34) and the ECO round 43 (26). The results equal run
release-1.0's to the digit given: flow summary +19.6 ps setup and +3.7 ps hold, 22,666 placed cells.

The partition's sign-off on that database, with the SRAM views::

   SIGNOFF PASS bfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=19.412 period_ns=0.941 setup_slack_ns=0.019557 hold_slack_ns=0.003689 ...

Revision B of the partition (its patch, its ECO and repair rounds, and its own checks) then gave::

   SIGNOFF PASS bfe_part_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=19.458 ... setup_slack_ns=0.010993 hold_slack_ns=0.003795 ...

Both equal run release-1.0's figures with the SRAM views (runs/sram-views.rst).

Reference pins
--------------

Sign-off times each mode and corner in a session of its own, and the helper picks the register nearest the
mean of that corner, so the pin differs between corners. It is the same in both modes. On the base
partition each pin lies within 0.2 ps of the mean at its own corner, while the SS pin is 2.3 ps early at TT
and 3.6 ps early at FF (an sta session per corner with the helper, midpoint of early and late arrival), so
one file for all corners would have moved the budgets by up to 3.6 ps at some corner.

==========  ===========================================  ===========================================
Corner      ``bfe_part``                                 ``bfe_part``, revision B
==========  ===========================================  ===========================================
SS          ``p4_da[15]$_DFF_P_/CLK``                    ``p2_lookup$_DFF_P_/CLK``
TT          ``p2_bda[19]$_DFF_P_/CLK``                   ``g_bmac[3].u_way.u_decoder.word[24]$_DFF_P_/CLK``
FF          ``g_bmac[3].u_way.fields[1]$_DFF_P_/CLK``    ``p2_bsa[21]$_DFF_P_/CLK``
==========  ===========================================  ===========================================

Read without the helper
-----------------------

Each hand-off SDC was read in sta in a mount namespace in which ``/opt/signoff`` is an empty tmpfs
(``unshare -m sh -c 'mount -t tmpfs none /opt/signoff && sta -no_init -exit read.tcl'``). The session reads
the kit's LVT, RVT and SLVT Liberty of the file's corner, the two SRAM views, the level's final netlist and
the sign-off SPEF of that corner, then the file, sets the clocks propagated, and writes back what the timer
holds (``set_cmd_units -time ns``, ``write_sdc -no_timestamp -digits 6``). That was compared with
sign-off's ``effective.sdc`` of the same database, mode and corner, line by line after sorting. The session
script, with the paths given by the environment::

   foreach vt {LVT RVT SLVT} {
       foreach lib [lsort [glob $::env(KIT_LIBS)/asap7sc7p5t_*_${vt}_$::env(CORNER)_nldm_*.lib]] { read_liberty $lib }
   }
   foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
   read_verilog $::env(NETLIST)
   link_design bfe_part
   read_spef $::env(SPEF)
   read_sdc $::env(SDC)
   set_propagated_clock [all_clocks]
   set_cmd_units -time ns
   write_sdc -no_timestamp -digits 6 $::env(OUT)


======================  ==========  ==============  ====================  ====================
Level                   Files       Read errors     Port delays           Lines that differ
======================  ==========  ==============  ====================  ====================
``bfe_part``            6           0               742 in each           0 in each
``bfe_part``, rev. B    6           0               742 in each           0 in each
======================  ==========  ==============  ====================  ====================

So every clock, uncertainty, derate, driving cell, load, case analysis, exception and port delay, with its
reference pin, is the one that sign-off timed. The same session with the old hand-off file (the committed
``constraints/bfe_part_func.sdc``) stops at once::

   Error: old_bfe_part_func.sdc, 32 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

Given the ``effective.sdc`` of a sign-off session before the tree (``signoff run --early`` on the
partition's ``4_cts.odb``, where the helper returns ``-clock clk`` alone), the hand-off refuses::

   /tmp/so-early/timing/func/SS/effective.sdc names 0 reference pins, not one

The top
-------

The top's twelve files were read the same way on run top-22's tops (runs/top-22-signoff.rst), built from
``e9d08b4`` on an AMD EPYC machine: the base top from its whole sign-off, revision B from its ``--only
timing`` run, whose sessions write the same ``effective.sdc``. ``make handoff``'s writer
(``scripts/handoff.py``) was run once the timing checks had reported. The session script was the one above
with ``link_design bfe_top``, the top's final netlist and sign-off SPEF, and the partition's model of the
corner (``bfe_part_slow.lib``, ``_typical`` or ``_fast`` of the revision) added to the SRAM views.

======================  ==========  ==============  ====================  ====================
Level                   Files       Read errors     Port delays           Lines that differ
======================  ==========  ==============  ====================  ====================
``bfe_top``             6           0               3,425 in each         0 in each
``bfe_top``, rev. B     6           0               3,425 in each         0 in each
======================  ==========  ==============  ====================  ====================

Of the 3,425 port delays, 3,424 name the reference pin; ``rst_n`` counts from the clock at the block pin, as
the committed constraints set it. Both revisions chose the same pins, the same in both modes:

==========  ==================================================
Corner      ``bfe_top``, both revisions
==========  ==================================================
SS          ``g_pipe[4].u_spine.desc_data[18]$_DFF_P_/CLK``
TT          ``u_counters.g_pipe[7].drops[27]$_SDFF_PN0_/CLK``
FF          ``u_counters.g_pipe[1].misses[30]$_SDFF_PN0_/CLK``
==========  ==================================================

The committed ``constraints/bfe_top_func.sdc``, read the same way on revision B at SS, stops at once::

   Error: bfe_top_func.sdc, 35 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

Neither top gives SIGNOFF PASS on this build (runs/top-22-signoff.rst), so ``make handoff`` still ends with
``HANDOFF FAIL`` for them: it writes a timing summary only from a passing report. The hand-off SDC files
themselves do not depend on the verdict.
