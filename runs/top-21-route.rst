Run top-21: the top with the port-register aim, the root delay loop and the changed ECO round
=============================================================================================

Run top-20's partial sign-off failed port skew and two slew items and read 3.4 ps of hold. This run rebuilt
the top from its placement (the same as run top-20's, which it repeated) with the fixes that followed:

- ``flow/top/cts.tcl`` measures the port registers at the midpoint of early and late arrival and aims them
  23 ps behind the mean of all registers, and adds root delay stages one at a time until every partition can
  reach its aim (commits ``a9ed07a``, ``d335a2d`` and ``8aacbc1``).
- ``flow/top/eco.tcl`` holds partition inputs to 135 ps, gives clock leaves over 52 ps at SS a BUFx24 at once,
  repairs hold to 9 ps, and keeps the wires of cells that only change threshold voltage.

It ran in build/bfe_top_b beside run top-20's last stages, a partial sign-off, CI and the partitions'
sign-offs, so its wall times are longer than an unloaded run's. Same machine as run top-20.

.. image:: top-21-route.png
   :width: 100%

Tree
----

The tree put 55 stages in front of the port registers of their 57 leaves, and nine root stages made
every partition reachable. All eight partition pins landed within 11 ps of their aims at SS.

Timing through the flow
-----------------------

Flow summaries, setup at SS and hold at FF (ps):

=========================  =================  =================
Stage                      Setup WNS (TNS)    Hold WNS (TNS)
=========================  =================  =================
After the tree's repair    +15.8              +16.9
Global route, after        -19.0 (-35)        +12.4
repair
Detailed route, extracted  -52.6 (-247)       -13.9 (-142)
ECO round, estimate        +4.6               +9.2
before its reroute
=========================  =================  =================

The ECO round repaired 18 setup and 66 hold endpoints (84 cells resized, 72 of them threshold-voltage swaps,
99 hold buffers), put 56 repeaters or buffers on nets near a slew limit, two of them behind spine registers
whose nets into the partitions read 317 and 355 ps, upsized 8 clock leaf drivers to BUFx24 and split one
leaf. It routed the 355 nets of its 246 changed cells, less those of the threshold-voltage swaps, again.

Clocks on the extraction
------------------------

=================================  ====================  ====================
Figure                             Run top-20, routed    Run top-21, routed
=================================  ====================  ====================
Port registers from the mean, SS   -26.7 (-48.1 to       -20.9 (-39.9 to
                                   -6.3), 4 beyond 47    -3.0), none beyond
Port registers from the mean, FF   -16.7 (-28.9 to       -12.8 (-26.7 to
                                   +3.7)                 +3.9)
Partition clocks against the       -59 to +17            -50 to -27
registers, SS
=================================  ====================  ====================

The port registers' stage moved their mean by about 9 ps on the tree's estimate (from -4.5 to +4.1 ps),
not the 23 ps aimed at: a BUFx16f driving a short net is the only stage of most leaves, and adds less than
the 30 ps that the count assumes. The extraction still put them 25 ps ahead of that, and the earliest
register stayed 7 ps inside the limit.

Correlation
-----------

``make correlate`` on this run's databases (200 worst top endpoints, estimate less extraction, ps):

=====================  ===============  ===============
Estimate               Setup median     Hold median
                       (90th pct.)      (90th pct.)
=====================  ===============  ===============
Tree                   +8.5 (+47.4)     +19.5 (+57.7)
Global route           -8.0 (+35.3)     +15.2 (+30.8)
=====================  ===============  ===============

ECO round and DRT-1231
----------------------

The round's router stopped in its third pass, 35 minutes in::

   [ERROR DRT-1231] Pin u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_/SE does not have access point
   Error: eco.tcl, 175 DRT-1231

The register was not among the changed cells. ``route_changed_nets`` was to clear that cell's nets and route
again, but the Tcl error carries only ``DRT-1231``, and the pin's name is only in the log, so the retry
raised the error again. The router's output is now teed into a string (``utl::teeStringBegin``) and the pin
read from it. The same round was started again with that fix at 04:02 UTC. With its inputs unchanged it met
the same error in the same pass, 35 minutes in, and went on::

   [ERROR DRT-1231] Pin u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_/SE does not have access point
   ECO: the router stopped on u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_/SE; 5 nets of u_counters.g_pipe\[1\].drops\[17\]$_SDFF_PN0_ routed again

The second detailed route of the same session then started from the first passes again, and did not
converge: 3,600 violations after its first pass, 683 and 620 after the next two, and 308 from the fourth pass
to the 64th, where the router gives up without an error. The round took 82 minutes, and make went on to the
final database::

   [INFO DRT-0199]   Number of violations = 308.

=====================  ==========  =========================================================
Violation              Count       Where
=====================  ==========  =========================================================
Metal Spacing          244         M1 and M2, against VDD and VSS rails and ICG pins
Short                  36
Lef58EolKeepOut, Cut   28
spacing and others
=====================  ==========  =========================================================

Every violation lies on a gated clock net at a clock gate's output or its first buffer
(``clknet_0_u_counters.g_pipe[N].drop_clk`` 33, ``clknet_0_g_pipe[N].u_spine.out_clk`` 29,
``g_pipe[N].u_spine.desc_clk`` 19 and others), spread along the strip from x = 37 to 874 um. These are nets
that carry the tree's double-spacing rule and that the round did not change. Run top-20's round, which
routed once, ended with 0 violations. The final flow summary read +5.9 ps setup and -5.3 ps hold at FF.

This run is a failure of the retry, not of the estimates: the routed database before the round had its
port registers inside the limit and its partition inputs clean. The second ``detailed_route`` in one
session appears to start from a state that the first left behind; the router is to be run again in a
session of its own after DRT-1231, from the database written before it (open).
