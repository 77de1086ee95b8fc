Run top-20: the top with fitted estimates and one local ECO round
=================================================================

The top was built from its RTL on release 1.0's partition views (the partition is unchanged) with the
settings derived in run top-19: ``flow/top/rc.tcl`` at every stage, the port-register and spine offsets in the
tree, the derived repair margins, and one ECO round that routes only the nets of the cells that it changes.
Commit ``f583a86``, on the 15-core, 47 GB AMD EPYC machine, with the router at 10 threads and every other stage
at 4. Nothing else of weight ran beside it.

.. image:: top-20-route.png
   :width: 100%

Stages
------

=========================  ==============  ============  ========================
Stage                      Run top-20      Peak memory   Release 1.0
=========================  ==============  ============  ========================
Load to detailed place     9 min 57 s      1.3 GB        17 min 23 s
Tree and its repair        3 min 32 s      1.5 GB        4 min 6 s
Global route and repair    20 min 35 s     3.4 GB        27 min 3 s
Detailed route             40 min 38 s     20.7 GB       77 min 54 s
Extraction                 35 s            1.0 GB        2 min 13 s (three)
ECO rounds                 39 min 57 s     23.1 GB       176 min 2 s (three)
Final, GDS and views       6 min 28 s      7.5 GB        5 min 5 s
Whole top build            121 min 42 s                  5 h 8 min (10:16 to 15:24)
=========================  ==============  ============  ========================

The times are sums of each stage's wall time from build/stages.tsv. The views ran one after the other here;
under ``make -j4`` they run side by side, as in release 1.0. Release 1.0's detailed route ran beside revision
B of the partition and its sign-off.

Timing through the flow
-----------------------

Flow summaries, setup at SS and hold at FF (ps):

=========================  =================  =================  ==================
Stage                      Setup WNS (TNS)    Hold WNS (TNS)     Release 1.0
=========================  =================  =================  ==================
After the tree's repair    +15.8              +16.9              +7.9 / +10.0
Global route, before       -94.3 (-1,248)     -13.6 (-459)       -154.3 / -13.7
repair
Global route, after        -19.1 (-70)        +12.6              -5.8 / +9.4
Detailed route, extracted  -32.9 (-188)       -19.0 (-257)       -50.2 / -36.0
After the ECO round        +7.0               +3.3               +4.4 / +2.7 (third)
=========================  =================  =================  ==================

Global route ended with no overflow on any layer, and detailed route with 0 violations after its sixth pass.
The tree's hold repair with its 17 ps margin added about 3,400 cells over release 1.0's (33,087 against
29,663 after the tree), most of them hold buffers on scan links.

The ECO round repaired 16 setup and 56 hold endpoints (25 cells resized, 112 hold buffers), put 44 repeaters
on long nets near the slew limit, upsized 5 clock leaf drivers and split one leaf, and routed the 378 nets of
its 185 changed cells again. The router ended with 0 violations, and no pin lacked an access point. Its first
two passes still took 17 and 15 minutes, about as long as in a full route, so a round costs about 40 minutes
however small it is.

Correlation
-----------

``make correlate`` on this run's databases (200 worst top endpoints, estimate less extraction, ps):

=====================  ===============  ===============  ================
Estimate               Setup median     Hold median      Hold at partition
                       (90th pct.)      (90th pct.)      inputs, median
=====================  ===============  ===============  ================
Tree                   +6.8 (+41.3)     +24.7 (+56.2)    +20.8
Global route           -12.9 (+25.2)    +11.2 (+33.2)    +9.5
=====================  ===============  ===============  ================

On the 100 worst setup endpoints global route now lies within 10 ps of the extraction on 37 (17 in release
1.0), with a median of +4.7 ps. Hold at the partition inputs, which read 54 ps too well at global route in
release 1.0, reads 9.5 ps too well, and the routed database had no hold miss at any partition input (worst
+8.3 ps). The 10 ps target of this job is not reached on the 90th percentile: the long broadcast nets into
the configuration decoder's write registers still carry 25 to 40 ps more delay on the extraction.

Clocks
------

The tree had added no stage in front of the port registers. Its lead was computed on the registers' late
arrival, which with the 5% derate runs about 39 ps behind the midpoint that the mean is taken on, so every
leaf seemed ahead of its aim. On the extraction the port registers then sat 26.7 ps ahead of the mean of all
registers at SS on average, and the earliest 48.1 ps ahead: 4 of 1,688 beyond sign-off's 47.05 ps. At FF
they lay from -28.9 to +3.7 ps.

The partition pins were aimed with the spine's offsets, but ``u_part0`` stayed 20 ps behind its aim, because
the root delay was rounded to the nearest 30 ps stage and a root stage adds only about 26 ps. Against the
top's registers the partitions' clocks then arrived from 59 ps early (``u_part7``) to 17 ps late
(``u_part0``) at SS on the extraction. The boundary held: partition inputs met setup by 17.9 ps and hold by
7.7 ps after the ECO round.

What followed
-------------

``flow/top/cts.tcl`` measures the port registers at the midpoint of early and late, as sign-off does, and aims
them 23 ps behind the mean, which is where this run's extraction puts them against the tree's estimate. The
root delay is added one stage at a time until every partition can reach its aim. Run top-21 builds the top
with both.

Partial sign-off
----------------

``signoff run signoff/bfe_top.toml --only slack,clocks,electrical,corners,parasitics -j 4`` on this run's
database (29 minutes) passed slack (setup +7.0 ps, hold +3.4 ps), corners and parasitics, and failed two
checks::

   FAIL  electrical   11 of 13 items passed, 1191 s
           fail slew/func/SS: 1 pins over; worst u_part0/desc_data[92] 0.2127 ns (at most 0.15)
   FAIL  clocks       7 of 10 items passed, 1764 s
           fail port_skew/func/SS/clk: 0.048048 ns (at most 0.04705), g_pipe[7].u_port.in_data[102]$_DFF_P_/CLK at 0.7235, mean 0.7716; 4 of 1688 port registers over
           fail slew/func/TT: 66.365 ps (at most 60), g_pipe[1].u_spine.desc_valid$_SDFF_PN0_/CLK; 16 of 4330 pins over

- The partition input sat behind an INVx1 at 213 ps already on the routed database. The round looked only
  for pins over 290 ps, the bar for the 320 ps limit of plain cells, and partition inputs carry 150 ps.
- The 16 clock pins lie on two leaves of the ``clk_regs`` tree (26 and 31 registers of the decoder and the
  read-back merge) behind BUFx8, at 68 and 74 ps at SS after detailed route. The round gave them BUFx16f,
  which the release flow's later rounds would have raised to BUFx24, and they ended at 66 and 72 ps.
- Hold was repaired to 6 ps and read 3.3 ps after the reroute, below release 1.0's 4.1 ps.

Fixes in ``flow/top/eco.tcl``: partition inputs are held to 135 ps (a BUFx16f behind a gate that drives one
over), clock leaves over 52 ps at SS get a BUFx24 at once, and hold is repaired to 9 ps. Cells that only
change threshold voltage keep their nets' wires, since they keep their footprint. On this run's routed
database the changed round put a buffer behind ``g_pipe[0].u_spine.desc_data[92]``'s INVx1, upsized 8 clock
leaf drivers and repaired 65 hold endpoints with 141 buffers, 218 changed cells and 387 nets to route; it was
stopped before detailed routing, so its result was not measured here.
