Run top-22: the present flow's top rebuilt and signed off
=========================================================

The machine had been replaced again, and the build folder was empty. This run built both revisions of the
partition and both revisions of the top from a clean build folder at ``e9d08b4`` (no flow, constraint or RTL
file has changed since run top-21), with ``make -j4 revb-top-build signoff-part signoff-revb``, and then gave
the base top the first whole sign-off of the present flow. Machine: 15 cores of an AMD EPYC and 47 GB, the
kind of runs top-20 and top-21.

Build
-----

========================================  ==========  ============  ==========================================
Stage                                     Wall time   Peak memory   Result
========================================  ==========  ============  ==========================================
Partition, synthesis to views             56 min      11.2 GB       +19.6 ps setup, +3.7 ps hold (flow)
Partition sign-off                        12 min      4.4 GB        SIGNOFF PASS, 29 checks
Revision B of the partition, sign-off     13 min      4.4 GB        SIGNOFF PASS, 30 checks
Top, load to the tree's repair            14 min      1.6 GB        +15.8 ps setup, +16.9 ps hold (flow)
Top, global route                         20 min      3.4 GB        -19.0 ps (-35) setup, +12.4 ps hold
Top, detailed route                       42 min      21.1 GB
Top, ECO round                            81 min      24.4 GB       308 router violations, see below
Top, final, GDS and views                 5 min       7.7 GB        +5.9 ps setup, -5.3 ps hold (flow)
Revision B of the top, database and GDS   4 min       5.9 GB
========================================  ==========  ============  ==========================================

The top took 2 h 44 min from the partition's views (01:32 UTC) to its views (04:16 UTC). Every flow figure
equals run top-21's to the digit given, and the ECO round met the same error in the same pass and went on in
the same way::

   [ERROR DRT-1231] Pin u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_/SE does not have access point
   ECO: the router stopped on u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_/SE; 5 nets of u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_ routed again
   [INFO DRT-0199]   Number of violations = 308.

The router's report of the round (``reports/eco_drc.rpt``) holds 244 Metal Spacing, 36 Short, 12
Lef58EolKeepOut, 9 Lef58CutSpacingTable, 3 Lef58SpacingEndOfLine, 3 Recheck and 1 Cut Short markers.

Sign-off
--------

``signoff run signoff/bfe_top.toml -j 8`` on the base top, started at 04:14 UTC beside the next run, and
``signoff run signoff/bfe_top_revb.toml --only timing -j 4`` on revision B of the top (28 minutes). Revision
B's whole run, which would have had to wait for the base one's memory, was not made in this session.

The base top's run took 2 h (7,172 s to its routing check, the last), with the rows of the earlier
signoff/pending::

   SIGNOFF FAIL bfe_top (not signed off): 25 passed; failed: routing, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=5516.3 wire_length_um=1.0172e+06 power_mw=180.65 period_ns=0.941 setup_slack_ns=0.006446 hold_slack_ns=-0.004908 ...

The routing check found no marker, open or short (``rules`` 0 violations, ``opens`` 0 of 36,235 nets,
``shorts`` 0), and failed only its pending row ("nothing fails under the pending row
bfe_top*:routing:rules/*: remove the row"). It notes that nets with a non-default rule were held to the
LEF's spacing, not to that rule's: the router's 308 markers lie on gated clock nets that carry the tree's
double-spacing rule, and whether each breaks only that rule was not traced. ``record`` compares with runs/signoff.csv, which
holds release 1.0's figures: cell area 5516.3 against 5256.8 um2 and power 180.65 against 419.62 mW (release
1.0 counted each SRAM's Liberty power as well, runs/sram-views.rst).

Every check of the timing group gave the same items and figures in both configurations. The misses:

============================  ==========================================================================
Item                          Figure (both configurations, both modes)
============================  ==========================================================================
``slack: hold/MODE/FF``       -4.9 ps on 3 of 11,009 endpoints, -8.9 ps in all: ``g_pipe[5].u_port.out_data[58]``
                              to ``u_counters.drop_flag[5]`` SI (-4.9), ``u_reset.g_pipe[6].port_copy_n`` to
                              ``g_pipe[6].u_port.out_data[44]`` (-2.0), ``g_pipe[5].u_port.out_data[0]`` to
                              ``g_pipe[5].u_port.out_valid`` (-1.9). Setup +6.4 ps, hold at SS and TT met.
``clocks: slew/MODE/TT``      72.5 ps against 60 ps on 24 of 4,330 register clock pins,
                              ``g_pipe[1].u_spine.desc_valid`` the worst. Port register skew passes.
``electrical: slew/MODE/SS``  3 partition inputs over 150 ps: ``u_part0/wr_data[32]`` 235.4 ps,
                              ``u_part0/wr_data[96]`` 208.1 ps, ``u_part1/wr_data[32]`` 153.1 ps
``electrical: slew/MODE/TT``  ``u_part0/wr_data[32]`` 229.0 ps, ``u_part0/wr_data[96]`` 203.4 ps
``electrical: slew/MODE/FF``  ``u_part0/wr_data[32]`` 226.0 ps, ``u_part0/wr_data[96]`` 201.5 ps
``record: cell_area_um2``     5516.3 um2, recorded 5256.8 (base top; revision B's record not run)
``record: power_mw``          180.65 mW, recorded 419.62 (base top)
============================  ==========================================================================

The hold figure is the flow's own -5.3 ps within 0.4 ps. The clock slew and partition input slew misses
were not in the flow's reports that the earlier rows rested on. Run top-20's partial sign-off had failed
the same two items with smaller figures (66.4 ps on two leaves, 213 ps at one partition input); run top-21's
changes to the tree and the ECO round did not clear them on this layout.

signoff/pending now names each failing item with its figure, one row for each item (the two
configurations share a row where their figures are the same), so that any other miss at the top ends in
SIGNOFF FAIL. The routing rows are removed, since the item passes. With these rows every failing item of
the base top's report is on the list; the run was not repeated with them.

Not run
-------

- Revision B of the top was timed (``--only timing``), not run whole. Its database is the base top's final DEF read back onto a
  partition abstract that is the base one to the byte (``make revb-top-db`` compares them), so the two have the same
  wires. Its routing, record, drc, lvs, power and ir checks were not run on this build.
- No own check (flat timing, scan shift at the top, target checks) was run on this build.
- The second detailed route after DRT-1231, in a session of its own, is still not written.
