Rime-BFE plan
=============

Rime-BFE does every IEEE 802.1aq (SPBM) backbone lookup of a 24 x 100GbE
switch. It is built in ASAP7 at 1.0625 GHz as two levels: the lookup partition
``bfe_part``, hardened once and placed eight times (``u_part0`` to
``u_part7``, partition p serving pipe p), and the top ``bfe_top``, which holds
the pipe ports, the spine registers, the configuration decoder, the read-back
merge and the counters. Every partition holds a full copy of the tables, and
the top broadcasts every table write to all eight.

The ports, formats, codes and rules that software and the ingress processor
see are specified in the interface document. This plan gives the structure
behind them: pipeline, memories, clocking, reset, floorplan, power and the
timing budgets.

Function and pipeline
---------------------

A lookup reads the I-SID table, then the B-MAC ways twice (DA, then SA) and
the ECT row on the B-VID that the I-SID entry gives. The B-MAC ways are read
on two consecutive cycles, so a pipe accepts one descriptor every two cycles.
That is 531 M/s per pipe and 4.25 per ns for the block, against 3.57 Gpps for
24 ports at minimum frames.

=========  ===============================================================
Stage      Work in the partition
=========  ===============================================================
P0         Input register at the partition pins
P1         I-SID hash, address to the four I-SID ways
P2         I-SID read data registered beside each way
P3         Per-way SEC-DED check and I-SID compare, way select
P4         DA select (descriptor B-DA or group B-DA), B-MAC hash, ECT row address
P5         B-MAC hash of the SA to the ways, DA read data and ECT row registered
P6         SA read data registered, DA per-way check and compare, ECT check and slot select
P7         SA per-way check and compare, DA way select and set select
P8         SA way select and set select, RPFC compare
P9         Result format, output register at the partition pins
=========  ===============================================================

Each B-MAC way has one read register and one SEC-DED decoder, which take the
DA word in one cycle and the SA word in the next. The tag compare is done on
the raw word in parallel with the syndrome, and is then corrected by the
decoded error position, so the check and the compare share one stage.

At the top a descriptor passes a port register behind the pins, an input
spine register under its partition, the partition (ten registers), an output
spine register and an output port register: 14 cycles from the descriptor to
its result, against 17 allowed. The three spare cycles stay unused unless
placement shows a path that needs one, and each one used is recorded in
runs/.

Memories
--------

All memories are the ASAP7 fakeram macros, behind the wrappers
``bfe_sram_256x64`` and ``bfe_sram_256x128``. They have one read-or-write port
and a typical timing view only, so sign-off derates them by 10%.

=========  ===================================  ===========  ==============
Table      Macros per partition                 Code         Capacity
=========  ===================================  ===========  ==============
I-SID      4 x ``fakeram_256x64``               (64,57)      1,024 services
B-MAC      ``BMAC_WAYS`` x ``fakeram_256x128``  (128,120)    256 per way
ECT        1 x ``fakeram_256x128``              (128,120)    4,096 B-VIDs
=========  ===================================  ===========  ==============

``BMAC_WAYS`` is 5. It was set at the first synthesis, within the 3 to 6 that
the architecture allows, to bring a partition nearest to 22,000 cells while
the floorplan holds (run part-01):

=====  ======================  ==========================================
Ways   Cells at synthesis      Floorplan
=====  ======================  ==========================================
3      11,908                  35% of the free area, half a column empty
4      13,164                  49.6%, half a column empty
5      14,433                  51.9%, four full 168 um columns
6      15,692                  needs a fifth column, about 36%
=====  ======================  ==========================================

Every count is below the size estimate, because the encoders sit once at the
top and each B-MAC way shares one decoder between DA and SA. Six ways come
nearest by count, but need a fifth macro column and a third channel, which
leaves the partition near 36% utilisation and grows the top by a fifth. Five
ways fill the four columns exactly and meet the 52% target, so five were
chosen. Each partition then holds ten macros, 80 in the block. Throughput does
not depend on the way count.

Table writes
------------

Writes arrive on pipe 0 as configuration packets. The decoder at the top
encodes each write and broadcasts it on ``wr_*`` to all partitions in the same
cycle. Each partition queues up to eight writes and applies the head in the
first cycle in which the target macro is not read, so a write never delays a
lookup. The top holds eight credits for each partition and refuses a write,
with a sticky busy state, when any partition has none. After an I-SID write,
B-MAC, ECT and nickname writes wait three cycles, because a lookup reads the
B-MAC ways and the ECT row three and four cycles after its I-SID read.

Clocks
------

One clock, ``clk``, drives every register and macro. Mode ``func`` runs it at
941 ps, mode ``shift`` at 10 ns with ``scan_en`` set. Setup is timed at SS
(0.63 V, 100 C) with 28 ps of uncertainty and hold at FF with 8 ps, both with
5% on-chip variation.

- Clock gates (``bfe_clock_gate``, the kit's ICG with its test enable on
  ``scan_en``) sit on the wide registers: the B-MAC and I-SID way read
  registers, the descriptor field pipeline and the spine registers, each
  enabled by its stage valid. The pipe port registers load every cycle,
  because a gate there must open ahead of registers spread along the whole
  edge, and its enable arrives too late (runs top-07 and top-09).
- The partition's tree is built from a plan: the macro clock pins are taken
  off the tree before clock tree synthesis and joined to the register tree
  after it, so the macros and the registers beside them are balanced
  together. Its insertion delay is 248 to 388 ps at SS (run part-06).
- At the top, the tree builder builds the tree of the top's own registers,
  and every clock gate and leaf of registers is then padded to a common
  arrival. The port registers' leaves are then padded toward 23 ps behind
  the mean of all registers on the tree's estimate, since the extraction
  puts them that much further ahead (see "Parasitic estimates"). No clock
  stage is added after detailed route.
- The partitions are fed by a spine of their own from the clock port, down
  the middle channel and then east and west under their clock pins. Their
  pins must arrive at the top's mean arrival less the partition's insertion
  delay (318 ps, the mean of the view's shortest and longest tree paths). The
  end partitions lie about 600 um of spine from the port and cannot be
  reached before about 500 ps, so the top's own tree is delayed at its root
  until it runs that much behind, and the nearer partitions are padded to
  the same target (run top-11). Each pin is aimed ahead of the target by
  the spine's extra delay on the extraction, 12 ps plus 10 ps for each
  spine stage (run top-19).

Reset
-----

``rst_n`` enters ``bfe_sync`` (two flip-flops) and then three register stages:
one at the middle of the strip, one under each partition (and one for the top's
central units), and a third inside each partition. At the top the third stage
is one copy for each pipe's port registers and one for its spine registers,
fed from the copy under that pipe's partition, and one for the decoder,
merge and counters. Every register uses a
synchronous reset, since no ASAP7 scan flip-flop has an asynchronous one. All
eight partitions and the top's units therefore enter and leave reset at the
same edge, the sixth or seventh after the change at the pin. While in reset every partition
writes the zero word to all 256 rows of its macros, which sets the minimum
reset length of 300 cycles.

Timing budgets
--------------

==============================  =========  =====================================
Path                            Budget     Reason
==============================  =========  =====================================
``p<p>_desc_*`` input delay     380 ps     Ingress processor abuts the block
``p<p>_res_*`` output delay     420 ps     Ingress processor abuts the block
Port register to spine          1 cycle    Up to 900 um gather, repeated
Spine to partition pins         1 cycle    Spine register sits under its partition
SRAM clock to output            240 ps     218 ps in the typical view, plus 10%
==============================  =========  =====================================

Within a partition, the SRAM read into the register beside each way leaves
about 650 ps for the wire and setup. The deepest logic stage is P6/P7 (128-bit
syndrome and a 61-bit compare).

Parasitic estimates
-------------------

The tree, its repair and the repair at global route all work on estimated
wires, so their estimate must agree with the extraction that sign-off reads.
We fitted each layer's resistance and capacitance to the extraction of run
release-1.0's routed top (``scripts/correlate_rc.py``, a least-squares fit of
each net's extracted capacitance and resistance to its routed length on each
layer and its vias, 22,923 signal and 711 clock nets). The fitted values are
in ``flow/top/rc.tcl``, which that script writes.

=====  ==========  ===========  =============  ==============
Layer  Share of    Extracted    Kit estimate   Extracted
       signal wire  fF/um        fF/um          ohm/um (kit)
=====  ==========  ===========  =============  ==============
M2     38.2%       0.157        0.185          29.7 (46.2)
M3     23.5%       0.109        0.154          31.3 (36.3)
M4     27.0%       0.166        0.189          18.0 (20.3)
M5     4.1%        0.114        0.172          19.0 (19.3)
M6     6.9%        0.207        0.176          11.9 (11.9)
=====  ==========  ===========  =============  ==============

The kit's values overstate M2 and M3, where most of the top's wire lies, and
its clock estimate (51 ohm/um, or M5's values as release 1.0 used them)
placed every register's clock 54 ps late at SS after the tree and 89 ps late
at global route. Detailed routing then lengthens the long nets: nets of over
20 fF carried 1.17 times the capacitance that global route gave them with the
fitted values. The signal layers and the signal wire estimate are therefore
the fitted values times 1.17, and the clock wire estimate is the clock nets'
own fit, weighted by each direction's share of their wire.

``make correlate`` takes a routed level's databases, times the tree's and
global route's databases on their estimates and the routed one on its
extraction, and compares each endpoint and each register's clock arrival.
On release 1.0's databases (200 worst top endpoints, estimate less
extraction, ps):

==================  ================  ================  ===============
Stage               Setup, median     Hold, median      Clock arrival,
                    (90th pct.)       (90th pct.)       registers, SS
==================  ================  ================  ===============
Tree, kit values    +7.7 (+59.6)      +12.1 (+40.6)     +54.2
Tree, fitted        +9.6 (+60.5)      +11.8 (+38.1)     +13.0
Global route, kit   -15.8 (+39.5)     +12.8 (+29.8)     +89.4
Global route,       -10.2 (+34.5)     +11.2 (+20.6)     +80.6
fitted
==================  ================  ================  ===============

The margins of the repairs are the 80th percentile of these differences:
45 ps of setup and 17 ps of hold after the tree, 16 ps of setup and 13 ps of
hold at global route. What lies beyond them is left to the one repair round
after detailed route, which is local.

Two clock offsets remain that the fit does not remove, and the tree is
built to absorb them:

- The port registers' clocks sat 14 ps (release 1.0) and 23 ps (run top-20)
  further ahead of the mean of all registers on the extraction than on the
  tree's estimate, so the tree aims their mean 23 ps behind the mean of all
  registers, measured at the midpoint of early and late arrival as sign-off
  measures it.
- The partition spine runs in the strip under the partitions, where its wires
  carry more coupling than the average that the fit gives. Each partition's
  clock pin arrived later against the top's registers than estimated, by
  12 ps plus 10 ps for each spine stage between the strip's middle and the
  pin (22 ps beside the middle, 52 ps at the ends). Each pin is aimed that
  much ahead of its target, on its late arrival. The late arrival runs about
  20 ps behind the midpoint at the pins, so the partitions land early: 27 to
  50 ps ahead of the top's registers at SS in run top-21, which the boundary
  budgets absorb. Partition inputs are therefore not part of the hold margin
  above.

Floorplan
---------

Partition
~~~~~~~~~

Four macro columns stand in two facing pairs, so that the read data of each
way travels only to the slice beside it.

- Column 1 (mirrored, pins east) holds B-MAC ways 0 and 1, column 2 (pins
  west) ways 2 and 3. Both face the west channel, which holds the B-MAC way
  slices, DA and SA select, set select and RPFC. The post-read select, where
  the revision B change lands, is there.
- Column 3 (mirrored, pins east) holds I-SID ways 0 and 1 and, above them,
  B-MAC way 4. Column 4 (pins west) holds I-SID ways 2 and 3 and the ECT. Both
  face the east channel, which holds the I-SID and ECT slices and the slice of
  way 4. Columns 2 and 3 stand back to back.
- A band along the south edge holds every signal pin, the input and output
  registers, hashing, I-SID select, result format and the table port.
- Every column holds 168 um of macros (two 84 um B-MAC macros, two I-SID
  macros and a B-MAC macro, or two I-SID macros and the ECT). The floorplan
  script places the columns by query from the way count, and refuses six ways.
- Stacked macros stand 0.096 um (two M4 tracks) apart, so the tallest column
  is 168.19 um. Abutted, the upper macro's lowest pin lies 0.048 um above the
  lower macro's M4 obstruction, closer than the 0.072 um that the wide-metal
  rule wants, and the router left a spacing marker at each of the six such
  pins (run part-05). The gaps fit in the rows that the outline already had,
  so the outline did not change.
- Signals use M1 to M6. M5 and M6 cross the macros, which block M1 to M4. The
  partition's grid ends on M6.

The outline is set at 52% utilisation of the area that the macros and their
halos leave free. With the cell area of the synthesis at RTL freeze (run
part-06):

- Cells take 2,436.6 um2 with every flop at its scan size, so the free area
  must be 2,436.6 / 0.52 = 4,686 um2.
- The channels are sized from the pins that face them (1,064 west, 1,084
  east): 16.0 um and 16.4 um. The south band is 8.6 um.
- Four 16.72 um columns, the two channels, halos and the core margin give
  101.844 um. The 168.19 um columns, the band and the margins give 178.200 um.
- The outline of 101.844 x 178.200 um leaves 4,758 um2 free, which puts the
  cells at 51.2% of it.

The outline and the cell area that it was derived from are fixed in
``flow/part/config.tcl``. Later netlists are placed in the same outline, and
the floorplan script stops if the derivation no longer gives it.

Top
~~~

The top is a 3:1 rectangle. The eight partitions stand in one row along the
north edge in pipe order, west to east, 12 um apart at most. Their signal pins
are on their south edges.

- A strip along the south edge holds the top's logic. The 1,680 pipe pins lie
  along the south edge in the ingress processor's order, interleaved by pipe:
  for each bit from ``desc_data[0]`` to ``desc_data[143]``, then
  ``desc_valid``, then ``res_data[0]`` to ``res_data[63]``, then
  ``res_valid``, the pins of pipes 0 to 7 stand side by side, west to east.
- Port registers sit in a band right behind the pins. Each pipe's spine
  registers sit in the strip under its partition, so the gather of one pipe's
  bits from the whole edge is a single register-to-register path.
- The configuration decoder, read-back merge and counters sit in the strip.
  The write broadcast registers stand at the middle of the strip under the
  spine rows, so that no partition's write pins lie more than about 400 um
  from them. Beside the decoder at the west end, they missed setup into the
  east partitions by up to 190 ps at global route (run top-11).
- ``clk``, ``rst_n`` and the scan ports are on the north edge at the middle
  channel, and the clock trunk runs down that channel to the strip.
- Signals route on M1 to M7, and only on M7 over the partitions. M8 and M9
  carry power only, as a mesh fed from the bump positions given to sign-off.

With partitions of width *w* and height *h*, the top's width is
8 *w* + 7 channels plus the edge margins, and its height is a third of that.
The strip under the partitions is what remains of the height, and must leave
at least 55 um for routing. With the frozen partition outline
(101.844 x 178.200 um), partitions on a 113.472 um pitch leave 11.628 um
channels, and the top is 896.184 x 298.890 um (ratio 2.998), 0.268 mm2. The
strip is 118.5 um tall. This outline is fixed in ``flow/top/config.tcl`` at
RTL freeze.

Power
-----

The static IR drop is within 3% per rail, shared as 1% inside a partition and
2% at the top, because the drops of the two levels add. Each 256x128 macro is
taken at 1.4 mW and each 256x64 at 0.9 mW. The partition's grid runs to M6 and
the top's mesh on M8 and M9 reaches it through M7.

======  ====================  ==========  =====================================
Layer   Width / spacing (um)  Pitch (um)  Role
======  ====================  ==========  =====================================
M1, M2  0.018 rails           0.54        cell rails in the strip
M5      0.120 / 0.072         5.4         strip straps
M6      0.288 / 0.096         5.4         strip straps, partitions' supply pins
M7      0.544 / 0.352         2.7         whole die, meets the partitions' M6
M8      1.6 / 1.6             7.2         mesh
M9      1.6 / 1.6             7.2         mesh, bump landing
======  ====================  ==========  =====================================

The bumps form a checkerboard of VDD and VSS at a 43.2 um pitch, 140 in all.
Each 16 um pad is centred on an M9 strap of its rail and lands on the three
straps of its rail under it. ``scripts/bump_sources.tcl`` (``make
top-bump-sources``) writes these landing points into the top's sign-off
configuration from the floorplan.

At the top, sign-off draws each partition's current from the middle of its M6
straps, a line down the partition's centre, so the top's mesh must carry the
whole partition current sideways to that line. With M7 at 10.8 um and M8 and
M9 at 21.6 um the line sat 4.9% below the supply (run top-13). The same layout
with the grid above and these pads read 1.1% on VDD (the grid study in the
record of run top-14), well inside the top's 2%.

Scan
----

Every flip-flop is replaced by an ``SDFH`` scan flip-flop after synthesis, by
our own odb script, because the flow's scan replacement does not work on
ASAP7. A partition has eight chains, stitched by location and balanced. The
top has sixteen chains, each passing through four chains of one partition and
then the top's own flip-flops. No chain starts or ends on a synchroniser's
first stage.

Revision B
----------

Revision B (ECT fast failover) changes only the post-read set select. The base
netlist already carries its inputs: the base result reports the selected next
hop's down bit and the ECT slot's failover bit, and the reserved result bit
keeps its output register at both levels, with its input tied low. The ECO
adds and moves at most 200 cells of the partition master, with unchanged cells
locked during its placement, a bound that ``signoff/bfe_part_revb.toml`` holds
as its own goal (``eco_cells_changed``, the sum of ``cells_added`` and
``cells_moved``). Its one new flip-flop, the fallback register, joins an
existing clock leaf and scan chain. ``make check-revb-clock`` checks the first
against the base database (``scripts/check_eco_clock.tcl``), and
``make revb-scan`` the second. The floorplan, macros, pins, clock tree and top
stay as they are.

The revision B partition's abstract is the same file as the base one, byte for
byte, so the top keeps its placement and wires. Revision B of the top has a
database of its own, the base top's final DEF read back onto the revision B
abstract (``make revb-top-db``, ``eco/revb/top.tcl``, which refuses an
abstract that differs), and its GDS and views are made from it with the
revision B partition's (``make revb-top-gds revb-top-views``, into
build/bfe_top_revb/). Its sign-off configuration, ``signoff/bfe_top_revb.toml``,
takes the patched RTL of every level, runs every test of the bench with
``+revision_b``, reads the revision B partition's own sign-off run in its
``levels`` check, and holds the whole top frozen against the base top's final
database: ports, netlist, pins and their order, outline, placement, clock tree
and every metal and via layer.

Surviving mutants
-----------------

The sign-off mutant check leaves two mutants of the partition alive. Neither
can be killed by legal traffic, because both change the ports only when
``desc_valid`` is high in two consecutive cycles. The interface forbids that,
and the top cannot produce it, since ``bfe_pipe_port`` accepts a descriptor
only when it sampled none in the cycle before.

- Mutant 18 holds ``isid_read_done`` at 1. It is the load enable of the read
  register in the four I-SID ways, which then loads in every cycle. The select
  stage reads the ways only in the cycle after the read, when the register
  holds the same word, and a descriptor that reads no way makes it load zeros.
- Mutant 96 inverts ``valid[7]`` as the load enable of ``p8_config``, which
  then loads one cycle early from ``p6_config``. The stage 6 registers hold
  the same descriptor for at least two cycles, and the result stage reads
  ``p8_config`` only while ``valid[8]`` is high.

We back this argument with a committed property check, ``make
prove-mutants`` (``formal/mutants/``, outside CI). A miter runs the partition
and a patched copy with one mutant on the same inputs, with ``scan_en`` at 0
and ``desc_valid`` never high in two consecutive cycles. Reset, descriptors
and writes are otherwise free. Both copies start with every flip-flop at 0.
The mutant takes the read data of the original's macros, and the check proves
that every macro access is the same in both copies, so no table contents are
assumed. ABC (scorr, then pdr) proves for both mutants, without a depth
bound, that ``res_valid``, ``res_data``, ``wr_credit`` and ``scan_out`` never
differ after the first reset (about 4 minutes for mutant 18 and 40 seconds
for mutant 96), and a cover run reaches a lookup result and a configuration
answer under the same assumptions. Without the spacing rule, ``make
prove-mutants-fault`` finds a difference for both: mutant 96 on ``res_data``
at cycle 11, and mutant 18 in the B-MAC and ECT macro accesses at cycle 5.

The zero start covers registers without a reset only at the values that
traffic can reach from it. ``make prove-mutants-arbitrary``
(``formal/mutants/arbitrary.sby``) proves the same four miters, the two
above and the top's mutant 7 on both revisions (below), from an arbitrary
power-up state. Every register of the original starts at a free value, and
``common_start.py`` gives each flop of the mutant the value of the
original's flop of the same name in the first cycle, so both copies start
from one state. The macros' contents and outputs start alike too. Before the
first reset the copies can read different rows (mutant 18 does), so writes
are compared from power-up on and every access from the first reset on. The
mutant takes the original's read data only after an edge at which both
copies accessed the macro alike, and free data otherwise.

A register that a mutation reaches holds a stale value after the reset, and
the copies disagree on it. The miter therefore adds lemmas
(``ARBITRARY_LEMMAS``), each an assertion proved with the comparison and none
assumed. They compare every such register only at the stages that read it
(the I-SID words at stage 2 for a lookup or an I-SID read, the B-MAC words
and results at stages 5 to 7, the select stage's flags at stages 7 and 8)
and state that the stage flags are clear next to a descriptor. The same set
holds for all four mutants, and mutant 96 adds one for its early load of
``p8_config``.

ABC (scorr with a conflict limit of 100000, then pdr) proves every lemma,
the ports and the macro accesses without a depth bound. A cover run on each
miter reaches a lookup result and a configuration answer. Without the
spacing rule and the lemmas, ``make prove-mutants-arbitrary-fault`` finds a
difference in each miter. Pdr does not look for the shortest trace, so the
cycle of that difference can change from run to run.

The table gives run mutants-any-01 of both targets, on 2026-12-27 (one thread
each, peak 395 MB).

=========  =========  ===========================================
Miter      Proved in  Difference without the spacing rule
=========  =========  ===========================================
18         247 s      B-MAC and ECT accesses at cycle 7
96         31 s       ``res_data`` at cycle 11
7          37 s       ``res_data`` at cycle 12
7, rev. B  37 s       ``res_data`` at cycle 12
=========  =========  ===========================================

Two cases are still not proved:

- Registers with a reset start from the common state as well, not
  independently. With different pointers in the write queue the copies
  write different words before the reset, and their tables then agree again
  only after a reset long enough for the fill to reach all 256 rows, which
  the miter does not model.
- ``scan_en`` is held at 0, as in the zero-start proof.

The top-level mutant check leaves one more survivor, mutant 7 of the top
(mutant 8 of revision B's top). It holds the test enable of the result gate
of B-MAC way 0 in one partition at 1, so that way's result register loads in
every cycle instead of one cycle after each read. The select stage uses the
register only in the DA and SA phases, and under the spacing rule each of
those phases follows a load. ``formal/mutants/mutant7.patch`` gives the
partition this mutant in way 0 only, and the same miter compares it with
the partition.

ABC does not close this miter. After scorr, about 150 flops of the mutant
stay unmerged (way 0's result register, the DA flags, ``multi_hit[7]``,
``p7_word`` and ``p8_drop`` among them), because they differ in reachable
states wherever no result uses them. Way 0's ``hit`` and ``fields`` first
differ at cycle 9 and ``p8_drop`` at cycle 11. The proof therefore adds
lemmas to the miter (``MUTANT7_LEMMAS``), each an assertion proved together
with the comparison and none assumed:

- no two neighbouring stages hold a descriptor, and way 0 loads in the cycle
  before each DA and SA phase that reads it;
- way 0's ECC and multicast flags equal those of its word when no load is
  due, and are equal in both copies;
- way 0's ``hit`` and ``fields`` are equal while a lookup is at stage 6 or 7
  or a B-MAC read at stage 6, the DA flags while a lookup is at stage 7 or 8,
  and ``p8_sa_hit``, ``p8_drop`` and ``p8_multi_hit`` while a lookup is at
  stage 8;
- every other register is equal in both copies.

With these, k-induction (smtbmc with Yices, depth 2) proves the miter
without a depth bound in about 4 minutes, and a cover run reaches a lookup
result and a configuration answer. Without the spacing rule, ``make
prove-mutants-fault`` finds a difference on ``res_data`` at cycle 11, in a
configuration answer to a B-MAC read of way 0. The arbitrary-start proof
above covers this miter too.

Revision B's top keeps the same survivor. Its proof (``prove7revb``) builds
both copies from revision B's patched RTL. There the fallback flag and the
set register of the select stage also load from the selected way, so they
join the DA flags' lemma and are held equal only while a lookup is at stage 7
or 8. It closes in about 4 minutes, and its fault run also finds a
difference on ``res_data`` at cycle 11.

