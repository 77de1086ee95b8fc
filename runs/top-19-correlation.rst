Run top-19: parasitic estimates against the extraction of release 1.0
======================================================================

Release 1.0's top lost about 45 ps of setup and 36 ps of hold between global route and the routed, extracted
database, and three ECO rounds made up for it, two of them routing every net again. This run measures where
the estimates of the tree and of global route part from the extraction, on release 1.0's own databases
(build of run release-1.0, commit ``2d08f23``), and derives the settings of the new flow from it. No stage
was built. The machine was the 15-core, 47 GB AMD EPYC of that run.

Method
------

``make correlate`` (``scripts/correlate.tcl`` and ``scripts/correlate.py``) reads three databases of one
level: the routed one with its extraction (``5_route.odb``, ``5_route.spef``), the tree's (``4_cts.odb``,
placement estimate) and global route's (``5_1_grt.odb``, routed again globally with the flow's layer
adjustments and estimated from its routes). It writes every endpoint's slack at SS (setup) and FF (hold) and
every register's and partition pin's clock arrival, and compares each estimate with the extraction on the
endpoints and registers that both have. ``scripts/correlate_rc.py`` fits each layer's resistance and
capacitance per um and each cut's resistance to ``6_final.def`` and ``6_final.spef`` by least squares over
all routed nets, clock and signal apart. The fit's median error is 13% on capacitance and under 0.1% on
resistance, since the rules give each layer one resistance.

Layers
------

=====  ==============  ===============  ===============  ===============
Layer  Signal wire     Capacitance      Resistance       Clock wire
       (share)         fF/um (kit)      ohm/um (kit)     (share)
=====  ==============  ===============  ===============  ===============
M2     378,648 um      0.157 (0.185)    29.7 (46.2)      3,007 um
       (38.2%)                                           (19.4%)
M3     233,098 um      0.109 (0.154)    31.3 (36.3)      3,046 um
       (23.5%)                                           (19.7%)
M4     267,949 um      0.166 (0.189)    18.0 (20.3)      6,962 um
       (27.0%)                                           (44.9%)
M5     40,245 um       0.114 (0.172)    19.0 (19.3)      2,077 um
       (4.1%)                                            (13.4%)
M6     68,478 um       0.207 (0.176)    11.9 (11.9)      404 um (2.6%)
       (6.9%)
M7     2,170 um        (0.147)          12.5 (12.5)      none
       (0.2%)
=====  ==============  ===============  ===============  ===============

The cuts fit at 17.6 ohm (V1 to V3), 12.3 ohm (V4, V5) and 8.6 ohm (V6), against the kit's 17.2, 11.8 and
8.2. M7 carries too little wire for a fit of its capacitance and keeps the kit's. The fit is the same for
short and long nets within a few percent (M2 0.153 to 0.157 fF/um from nets under 20 um to nets of 60 to
150 um).

With the fitted values global route still gave the long nets too little capacitance: on the 1,692 nets of
over 20 fF the extraction carried a median 1.170 times the estimate (``correlate_rc.py --detour``), which is
the wire that detailed routing adds to a global route. The signal layers and signal wire estimate of
``flow/top/rc.tcl`` are the fit times 1.170. The clock wire estimate is the clock nets' own fit, weighted by
the share of each direction (21.2 and 26.3 ohm/um, 0.153 and 0.107 fF/um, horizontal and vertical).

Slack and clock arrival
-----------------------

Estimate less extraction, in ps, over the 200 worst top endpoints (partition inputs apart), and the clock
arrival of all 4,330 registers at SS. "Kit" is release 1.0's setting (kit layers, clock wires on M5); "fitted"
is ``flow/top/rc.tcl``. The routed database missed setup by 50.2 ps and hold by 36.0 ps (18.4 ps at top
endpoints).

=====================  ===============  ===============  ================  ===============
Estimate               Setup median     Hold median      Hold at partition Clock arrival,
                       (90th pct.)      (90th pct.)      inputs, median    SS, mean
=====================  ===============  ===============  ================  ===============
Tree, kit              +7.7 (+59.6)     +12.1 (+40.6)    +55.3             +54.2
Tree, fitted           +9.6 (+60.5)     +11.8 (+38.1)    +50.0             +13.0
Global route, kit      -15.8 (+39.5)    +12.8 (+29.8)    +71.0             +89.4
Global route, fitted   -10.2 (+34.5)    +11.2 (+20.6)    +53.9             +80.6
=====================  ===============  ===============  ================  ===============

The fitted values bring the tree's clock estimate within 13 ps of the extraction on average and narrow the
spread at global route (45 of 200 setup endpoints within 10 ps, against 21). Neither setting reaches the
10 ps that this job aimed at on the worst endpoints. What remains:

- The long nets into the broadcast write registers (``u_cfg_decoder.wr_data``) and their repeaters carry
  20 to 30 ps more wire delay on the extraction than on global route's estimate, and their setup spread is
  the 90th percentile above.
- Global route estimates clock nets with the signal layers' values, so it places the registers' clocks 81 ps
  late at SS. The skew between registers, which timing reads, is closer: with the fitted values the port
  registers' offset from the mean differs by 3.5 ps.
- Hold at the partition inputs reads 50 to 54 ps better on every estimate than on the extraction. That is
  the partition clock spine (below), not wire on the data paths.

Partition clock spine
---------------------

Against the mean of the top's registers, each partition's clock pin arrived later on the extraction than on
the tree's estimate with the fitted values, by more the further it lies along the spine (SS, ps):

=========  ======  =====  =====  =====  =====  =====  =====  =====
Partition  0       1      2      3      4      5      6      7
=========  ======  =====  =====  =====  =====  =====  =====  =====
Stage      4       3      2      1      1      2      3      4
Offset     +51.7   +37.6  +41.4  +29.8  +13.0  +22.8  +47.7  +50.3
=========  ======  =====  =====  =====  =====  =====  =====  =====

A line through these gives 11.9 ps plus 9.9 ps for each spine stage. The spine's nets run 113 um between
partitions in the strip under them and extract at 19.8 to 27.0 fF each against 17.5 to 17.7 fF estimated
(``clkspine_u_part3_net``: 113 um of M6 at 0.24 fF/um), so each stage adds its own share of coupling. This is
why ``u_part7`` and ``u_part6`` took 182 of the routed database's 287 hold misses.

Port registers
--------------

The port registers' mean offset from the mean of all registers was -7.5 ps on the tree's estimate with the
fitted values and -21.6 ps on the extraction (earliest -19.0 and -44.4 ps) at SS, so the extraction puts them
14 ps further ahead.

Partition
---------

The partition's 100 worst setup endpoints are its SRAM write pins. Global route read them 54.6 ps better than
the extraction with the kit's values, and 46.9 ps better with the partition's own fit and detour factor
(1.124). On ``g_isid[0].u_way.u_ram.u_sram/wd_in[11]`` the launch and capture clocks moved together (47.5 and
36.7 ps earlier on the extraction), and the data path grew by 63 ps, most of it on two write nets of 50 fF
whose wire delay rose from 36 to 69 ps and from 43 to 62 ps with the same capacitance: detailed routing put
them on thinner layers than global route did. A fitted wire estimate does not reach that, so the partition's
flow keeps its settings, and its one ECO round, which already routes only the nets of its changed cells,
repairs it.

Settings derived
----------------

- ``flow/top/rc.tcl`` for every top stage.
- Repair margins at the 80th percentile of the differences above: 45 ps setup and 17 ps hold after the tree,
  16 ps setup and 13 ps hold at global route.
- The tree aims the port registers' mean 14 ps behind the mean of all registers, and each partition pin
  11.9 + 9.9 x stage ps ahead of its target (rounded to 12 and 10 in ``flow/top/cts.tcl``).

Run top-20 builds the top with them.
