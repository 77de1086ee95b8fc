Run top-14: slew-limited partition views, the new top grid and port register balance
=====================================================================================

Run top-13 left four misses at the top that its failed ECO round could not explain away: flat timing 207 ps
worse than the partition view on the write bus, 4.87% of static drop, port registers 56 ps early, and the
top's own setup and hold. This run rebuilt the top from its RTL on new partition views, with a new grid and
an ECO round that now also moves the port registers.

Write bus into the partitions
-----------------------------

The partition's timing model gives each input one setup and one hold value, taken at an ideal edge, and no
slew limit. The top therefore never buffered the write broadcast: one INVx8 or INVx11 a bit drove all eight
partitions across the die, and the edge at the partition pins reached 1,467 ps. Timed flat, the hold
buffers behind those pins slowed down by up to 190 ps. Path ``wr_data[91]`` into ``u_part0``, run top-13:

==============================================  ===============  ===============
Item (ps)                                       Partition view   Flat
==============================================  ===============  ===============
Top data path to the partition pin              643.9            644.0
Edge at the pin                                 1,467            1,467
Internal data path, pin to register             131.7 (in arc)   355.6
Internal capture clock                          314.7 (in arc)   291.8 (x 0.95)
Slack                                           +30.3            -207.3
==============================================  ===============  ===============

Of the 237.6 ps gap, 206.9 ps is the slow edge, 21.9 ps the 5% derate inside the partition, and 10.4 ps the
derate on the extra delay. With the edge clamped to 320 ps, flat timing found -60.0 ps, the top's own miss.
The partition's pin load, its SPEF in the view, CRPR, unannotated nets and the libraries were ruled out
path by path.

The views now take setup at a 320 ps edge and hold at an ideal edge, and ``flow/part/views.tcl`` gives every
input but ``clk`` a 150 ps limit. Setup arcs moved by 34 to 81 ps (mean 62), hold arcs not at all. The gap
between the two edges keeps about 25 ps for the derate that the model leaves out.

Grid
----

Sign-off draws a partition's current from the middle of its M6 straps, so the top's mesh must bring 70 mA to
a line down each partition's centre. The grid was rebuilt on run top-13's final layout with the same power
per instance and solved as sign-off does, VDD unless named:

==========================================================  ==========
Grid, pads                                                  Worst drop
==========================================================  ==========
M7 10.8 um, M8/M9 21.6 um, points on one strap (top-13)     4.87%
M7 5.4 um, M8/M9 10.8 um, 16 um pads                        2.33%
M7 2.7 um, M8/M9 10.8 um, 16 um pads                        2.14%
M7 2.7 um, M8/M9 7.2 um, 16 um pads                         1.08%, VSS 1.16%
M8/M9 at 5.4 um                                             pdngen refused
==========================================================  ==========

At 7.2 um a 16 um pad lands on three straps of its rail. M7 carried 2 mm of signal wire in run top-13, so
its tracks are free for the denser straps. ``scripts/bump_sources.tcl`` now writes the landing points into
``signoff/bfe_top.toml`` from the floorplan.

Port registers
--------------

On run top-13's extracted wires the port registers arrived 31 ps early on average at SS against the mean of
all registers, so the ECO round now puts BUFx4 stages ahead of the clock pins of the early leaves. Tried on
run top-13's database, the registers then arrived at 711.8 to 745.6 ps against a mean of 741.0 ps, none of
them beyond 47.05 ps.

Routing and ECO round
---------------------

=========================================  ==============  ==============
Figure                                     Setup at SS     Hold at FF
=========================================  ==============  ==============
Global route, after repair                 -1.7 ps         +8.5 ps
Detailed route, extracted                  -29.8 ps        -25.4 ps
ECO round, extracted (final)               -7.4 ps         -12.1 ps
=========================================  ==============  ==============

Global route had no overflow. The router reached 0 markers in 50 minutes on 8 threads. The ECO round added
56 delay buffers ahead of port registers, upsized 8 clock leaf drivers and added 562 hold buffers, and then
routed all 32,411 signal and clock nets again from the guides: 0 markers in about 45 minutes, and no
DRT-1231 this time. The worst setup endpoints after the round were the configuration word into the
broadcast registers (``u_cfg_decoder.wr_data[121]``, five endpoints), the worst hold endpoints the result
ports of pipe 5 (``p5_res_data[*]``) and the descriptor pins of ``u_part7``, about 20 endpoints.

What did not run
----------------

A second ECO round on the first round's database and a DRC run on the new grid were started, and both ended
with the machine, which was replaced before they finished. The build folders of this run were lost with it,
so none of its figures above went through sign-off. The flow now runs the second round as a stage of its own
(``5_4_eco``), and run top-15 rebuilds the top from the committed scripts.
