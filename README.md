# Rime-BFE

Rime-BFE is the SPBM (IEEE 802.1aq) backbone lookup engine of a 2.4 Tb/s
switch, built in ASAP7 for 1.0625 GHz at SS. Each of the eight ingress pipes
sends a 144-bit descriptor, and gets a 64-bit result 14 cycles later: I-SID
lookup, group B-DA, B-MAC match on DA and SA with ECT set select, and RPFC.
The block has two levels: the lookup partition `bfe_part`, hardened once and
placed eight times (`u_part0` to `u_part7`, each with ten SEC-DED SRAMs at
five B-MAC ways), and the top `bfe_top` with the pipe ports, spine,
configuration decoder, read-back merge and counters.

![Top level after routing (run release-1.0)](runs/release-1.0-top.png)

The specification is in doc/: the plan (structure, floorplan, clocking),
the interface (everything seen at the ports, bit by bit), the integration
notes and the design review table. Runs and their records are in runs/.

## RTL freeze

The RTL is frozen. The outlines were derived from it and are fixed in the
floorplan settings (`flow/part/config.tcl`, `flow/top/config.tcl`):

- Partition: 101.844 x 178.200 um (0.0181 mm2), from 2,436.6 um2 of cells at
  scan size at 52% of the area that the macros and their halos leave free
  (51.2% as derived, run part-06).
- Top and block die: 896.184 x 298.890 um (0.268 mm2), ratio 2.998, from
  eight partitions on a 113.472 um pitch with 11.628 um channels.

Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since the freeze, each named in its file and in the run
that called for it: the result port register loads every cycle (run top-09),
and the counter flags lost a redundant reset (run top-12). Neither changed
the partition, and the top's outline does not depend on its own cell area.

## Status: Release 1.0

Release 1.0 is commit `2d08f23`. Run release-1.0 (runs/release-1.0.rst)
built it from a fresh clone into an empty build folder with one command,
`make -j4 signoff SIGNOFF_FLAGS=--release`, and every figure in the table
below comes from that run. It was started for the fourth time at 08:54 UTC on
2026-12-27, after the machine had been replaced during each of the first
three starts. The same command, given again in the same folder at 16:26,
went on from the run's stamps and ended at 19:23 UTC on the same day.

All four configurations give SIGNOFF PASS under `--release`, so nothing is
left open at any of them:

- `bfe_part`: 29 checks (`signoff/bfe_part.toml`).
- `bfe_part_revb`: 30 checks, with its `[frozen]` table and its own goal of
  at most 200 cells added or moved (`signoff/bfe_part_revb.toml`).
- `bfe_top`: 30 checks in both modes, with its `levels` check on the
  partition's run (`signoff/bfe_top.toml`).
- `bfe_top_revb`: 31 checks, with a `[frozen]` table that keeps every
  port, cell, place, clock-tree cell and wire of the base top, and its
  `levels` check on revision B of the partition (`signoff/bfe_top_revb.toml`).

Our own checks passed in the same run, each refusing its bad input: scan
shift at both levels of both revisions, the netlist and floorplan checks,
the target checks at both levels, flat timing of both revisions, the
four-state simulation and the new-flip-flop clock check of revision B.
`make handoff` then collected both revisions at both levels (see "Build and
test"). signoff/pending was empty at release 1.0. CI (`.ci/run`, on a
clean clone with an empty HOME) passed on the release commit `2d08f23` and
on `672eb63`, which adds the release run's record and figures. The work
toward release 1.1 below came after them.

Revision B (ECT fast failover) is an ECO of the partition in eco/revb: a
patch of the frozen RTL, a netlist patch worked out against a new synthesis
and applied to the signed-off database, and a repair round. Revision B of the
top is the base top's final DEF read back onto the revision B partition's
abstract (`make revb-top-db`), since that abstract is the base one to the
byte. Both revisions ship.

Every figure equals, to the digit given, that of the runs that the README
named before the release (part-09, top-17, part-10-revb and top-18-revb).
The table in runs/release-1.0.rst sets them side by side.

| Target | Specification | Measured (run release-1.0) | Check |
|---|---|---|---|
| Throughput, all pipes gap-free | at least 4.25 per ns | 4.2508 per ns | sign-off `bench`, `goals` (`bfe_top`) |
| Latency, descriptor to result | at most 17 cycles | 14 cycles | sign-off `bench`, `goals` (`bfe_top`) |
| Bench at both levels | pass | pass, 15 of 15 items at each level | sign-off `bench` (`bfe_part`, `bfe_top`) |
| Mutants caught, top / partition | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20, partition 29 of 30 and 19 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% (from RTL freeze) | 100% and 100% at both levels | sign-off `coverage` |
| Four-state simulation after reset | no control output unknown | none unknown (24 control bits, 1,096 cycles) | `make fourstate` |
| Cells, partition / top | about 22,000 / 14,000 (estimates) | partition 14,346 at synthesis and 22,666 placed; top 11,796 at synthesis and 31,211 placed | sign-off `size`, `placement` |
| Partition utilisation | 52% of free area | 51.6% at the frozen outline | `make check-targets-part` |
| Partition setup / hold, routed | 0 ps or better | +19.6 ps / +3.7 ps | sign-off `slack` (`bfe_part`) |
| Partition IR drop, power | at most 1% | 0.655% at 49.3 mW | sign-off `ir`, `power` (`bfe_part`) |
| Top outline | 3:1, channels at most 12 um | 896.184 x 298.890 um (2.9984), channels 11.628 um | `make check-targets-top` |
| SLVT share per level | at most 28% | partition 0.9%, top 1.7% | `make check-targets-part`, `check-targets-top` |
| Port register skew at the top | within 47.05 ps (5% of the period) of the mean arrival of all registers | SS 707.3 to 731.5 ps against a mean of 727.8 ps, FF 427.1 to 450.6 ps against 446.1 ps, none of 1,688 beyond | sign-off `clocks`, `make check-targets-top` |
| Top setup / hold, routed (partition views, hold arcs derated 5%) | 0 ps or better | +4.4 ps (SS) / +4.1 ps (FF); the flow's own report +4.4 / +2.7 ps | sign-off `slack` (`bfe_top`) |
| Top slew, register clock pins at TT / signal pins | at most 60 ps / 320 ps, 150 ps at partition inputs | 55.9 ps; worst against its limit 146.4 ps at a partition input (SS) | sign-off `clocks`, `electrical` |
| Flat timing, whole block, both revisions | 0 ps or better | setup +4.4 ps (SS), hold +3.4 ps (FF), both modes, both revisions | `make flat-timing` |
| Top routing | no overflow, no marker | 0 overflow at global route, 0 violations after detailed route and each ECO round, 0 opens and shorts | flow logs, sign-off `routing` |
| Top IR drop, power | at most 2% | 1.08% VDD, 1.16% VSS at 419.6 mW | sign-off `ir`, `power` (`bfe_top`) |
| Revision B, partition setup / hold | 0 ps or better | +11.0 ps / +3.8 ps, 49.4 mW, IR drop 0.661% | sign-off `slack`, `ir` (`bfe_part_revb`) |
| Revision B, partition ECO size (own goal) | at most 200 cells added or moved | 108 added and 1 moved (109); 14 removed | sign-off `frozen`, `goals` (`bfe_part_revb`) |
| Revision B, new flip-flops on base clock leaves | every new flop on a base leaf net and buffer | 1 of 1 (`fallback$_DFF_P_`); a flop on its own buffer is refused | `make check-revb-clock`, `check-revb-clock-fault` |
| Revision B, scan | every register in a chain | partition 8 chains (chain 0 406 long), top 16 chains with 30,298 flops, 0 wrong bits; a cut chain is refused | `make revb-scan`, `top-scan-shift` |
| Revision B, top | SIGNOFF PASS, nothing of the top changed | SIGNOFF PASS, 31 checks, frozen 27 of 27 (0 changes), +4.4 ps / +4.1 ps, 420.0 mW, IR drop 1.08% / 1.16% | sign-off (`bfe_top_revb`) |

No sign-off item of release 1.0 is open. What is open is
outside sign-off: the known weaknesses below, and the mutant proofs' two
uncovered start cases (reset registers that start independently of each
other, and `scan_en` other than 0). Known weaknesses, with figures from run
release-1.0:

- The top's hold margin is small: +4.1 ps at FF in sign-off, +2.7 ps in the
  flow's own report on the views, and +3.4 ps in flat timing, on port input
  registers. The third ECO round repairs to 3 ps and keeps the
  wires of unchanged nets; the first two rounds route every net again.
- check_drc on the top's saved databases finds markers on router patches
  west of x = 125 um that move with the gcell grid. They were traced in one
  window (runs/top-17-markers.rst, `make top-drc-window`) to check_drc's
  block loading: a block whose outer edge falls 1 to 3 nm short of a wire
  loads the via or patch on it but not the wire, and sees a lone pad. The
  GDS and the kit's deck are clean at every marker of that window; the other
  markers of the region were matched to block edges by position only.
- The 5% derate on the partition's hold arcs is applied to the whole arc, so
  it covers the partition's clock tree but undercounts a long data path
  inside the partition. Flat timing is the judge of the boundary, and passes.
- The partition's hold margin (+3.7 ps) is below the 4 to 6 ps that flat
  timing can take inside a block.
- Every figure through the SRAMs rests on their typical-only timing views and
  is an estimate.
- Release 1.0's hand-off SDC files are the committed constraints, which
  source the sign-off command's helper for their port reference, so they read
  only where that command is installed. From commit `416ec51` on, `make
  handoff` writes each mode at SS, TT and FF with the reference pin that
  sign-off chose (runs/handoff-sdc.rst); release 1.0 has no such files.
- Two partition mutants and one top mutant (the test enable of one B-MAC
  way's result gate held at 1) survive the sign-off mutant checks. Each
  changes the ports only on back-to-back descriptors, which the interface
  forbids. `make prove-mutants` proves all three equivalent to the design
  under that rule without a depth bound, the top's on both revisions, from
  an all-zero start state, and `make prove-mutants-arbitrary` does so from
  an arbitrary start state common to both copies (doc/plan.rst, "Surviving
  mutants"). `make prove-mutants-fault` and `make
  prove-mutants-arbitrary-fault` show each miter finding a difference
  without the rule.

## Release 1.1 in preparation

Release 1.1 changes the flow and the way sign-off counts SRAM power, not the
RTL. It is not made yet: its run, `make -j4 signoff SIGNOFF_FLAGS=--release`
from a fresh clone, has not been started, and release 1.0 above stays the
current release. What has landed toward it:

- The top's wire estimates are fitted to the extraction of release 1.0's
  routed top (run top-19). The kit's values had placed every register's
  clock 54 ps late after the tree and 89 ps late at global route.
- The top's tree aims the port registers and each partition's clock pin at
  offsets measured on the extraction, and the repairs after the tree and at
  global route use margins derived from the same measurement.
- One local ECO round replaces the three rounds of release 1.0, two of which
  routed every net again. Run top-20 built the top in 2 h 2 min from the
  partition's views, against 5 h 8 min in run release-1.0, and ended at
  +7.0 ps setup and +3.3 ps hold with one round.
- Sign-off reads the SRAMs' Liberty without its power groups, so that each
  SRAM counts exactly the specification's 1.4 or 0.9 mW (run sram-views).
  On release 1.0's layouts the partition's power falls from 49.3 to 19.4 mW,
  the top's from 419.6 to 180.2 mW, and the top's worst drop from 1.16% to
  0.46%. The release 1.0 figures in the table above count each SRAM at about
  4.4 or 3.9 mW.

Run top-20's partial sign-off (`--only slack,clocks,electrical,corners,parasitics`)
passed slack (+7.0 ps setup, +3.4 ps hold) and failed port skew (4 of 1,688
port registers 48.1 ps ahead of the mean, against 47.05 ps), clock slew
(66.4 ps at TT on two leaves) and one partition input's slew (213 ps). Run
top-21 rebuilt the top from the tree with the fixes that followed. Its
routed database had every port register within 39.9 ps of the mean at SS
and 26.7 ps at FF, with no clock stage after detailed route. Its ECO round
met DRT-1231 on an untouched register's pin in the router's third pass, as
runs top-11 and top-13 had. The round read the pin from the router's log,
cleared that cell's five nets and routed again in the same session, as
this job asks, but the second route did not converge: it stopped after 64
passes with 308 spacing violations on gated clock nets at clock-gate
outputs, which the round had not changed, and the flow read -5.3 ps of hold
(runs/top-21-route.rst). Run top-20's round, which routed once, ended
clean. The flow as it stands therefore fails wherever DRT-1231 appears.

Still open for release 1.1:

- The router's retry after DRT-1231, with the hold miss and the router's
  markers against the clock nets' spacing rule that it left in runs top-21
  and top-22 (signoff/pending). The next step is to write the
  database and run the second route in a session of its own, and to try it
  on run top-21's routed database, where the error recurs in the same pass.
  Until that works, a release run would fail at the top's ECO round.
- The release run itself. The partition's figures are recorded in
  runs/signoff.csv from whole sign-offs of release 1.0's partitions with the
  SRAM views (only `power_mw` moved). The partition's flow changed only in
  the ECO router's retry and a named thread count, so its result is expected
  to equal release 1.0's; the release run will show whether it does. The
  top's figures move with the new flow and the SRAM
  views, and neither top configuration has passed sign-off on the new flow
  yet, so the release run records them:
  `make -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD="bfe_top bfe_top_revb"`.
- Run top-22 rebuilt both levels of both revisions at `e9d08b4` from a clean
  build folder and gave the base top the present flow's first whole sign-off
  (runs/top-22-signoff.rst): SIGNOFF FAIL, with hold open (-4.9 ps at FF).
  Every flow figure equalled run top-21's. Sign-off's routing check found no
  marker, open or short: it holds nets to the LEF's spacing, and the
  router's 308 markers lie on clock nets with the tree's double-spacing
  rule. Besides the hold miss, sign-off found 24 register clock pins at 72.5 ps
  against 60 ps at TT and two partition inputs of `u_part0` at up to
  235.4 ps against 150 ps at SS, which run top-21's changes did not clear,
  and `record` differs from release 1.0's recorded cell area and power.
  Revision B of the top was timed only (`--only timing`, the same items and
  figures). signoff/pending names each failing item with its figure. No
  flat timing or own check has run on the new flow's top yet.
- An ECO round that meets DRT-1231 routes twice: run top-21's round took
  82 minutes against run top-20's 40, which takes the top's build past the
  2 h 30 min target.
- The port registers' stage moved them about 9 ps on the tree's estimate,
  not the 23 ps aimed at, since a BUFx16f on a short net adds less than the
  30 ps that the count assumes. They stayed 7 ps inside the limit in run
  top-21.
- The partition pins land 27 to 50 ps ahead of the top's registers at SS,
  because the spine correction, fitted on midpoint arrivals, is applied to
  the late arrival. The boundary held in run top-21.
- The hand-off SDC files with their reference written out read without the
  sign-off command and match sign-off's constraints at both levels of both
  revisions, on the partitions of run handoff-sdc and the tops of run
  top-22 (runs/handoff-sdc.rst).
- A top run of sign-off's `power` check counts each partition at 0 mW, with
  no error, when the partition's own run read no GDS (an `--only power,ir`
  run; runs/sram-views.rst). A whole partition run reads its GDS, so the
  figures of `make signoff` are not affected.

## Build and test

Tools used as installed on the machine: Yosys (with read_slang), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
The ASAP7 platform files are read where the installed flow keeps them
(`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` and the mutants at
both levels, takes the partition through global placement, runs
`signoff run --early` on the placed partition and on the top's synthesised
netlist, runs our own floorplan and netlist checks and the four-state
simulation, and shows each of these own checks refusing a broken input.

`make signoff` builds both levels of both revisions from their sources to
GDS and their hand-off views, runs the sign-off command on each of the four
configurations (`bfe_part`, `bfe_part_revb`, `bfe_top`, `bfe_top_revb`), then
our own checks, and ends with `make handoff`. Under `make -j4` the
partition's sign-off and revision B of the partition run beside the top's
build. The two top sign-offs hold 29 to 33 GB each (run release-1.0), so they run one after
the other and only after the top's last router. Each sign-off that passes
leaves `build/signoff/NAME.pass`, and every stage is stamped by the content of
its inputs, so a second invocation resumes where the first stopped. Every
tool run is logged with its wall time and peak memory in build/stages.tsv.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars.

On a machine of 15 cores and 47 GB (AMD EPYC) the partition takes 1 h to
1 h 22 min from synthesis to its views, and each partition sign-off 12 to 21
minutes. On a machine of the same size with an Intel Xeon at 2.0 GHz, the
partition took 2 h 5 min, with detailed route at 55 minutes against 34, and
each partition sign-off 23 to 24 minutes (run handoff-sdc). Run top-22, on
an AMD EPYC, took 56 minutes for the partition and 2 h 44 min for the top
from the partition's views, with the ECO round's second route (81 minutes). With the flow of release 1.0 the top's build took 4 h 25 min to
5 h 8 min from the partition's views, with three ECO rounds, and the whole
run 9 h 31 min of working time in two invocations (runs/release-1.0.rst).
The present flow built the top in 2 h 2 min with one ECO round (run top-20:
detailed route 41 minutes, the round 40), and each top sign-off takes 87 to
107 minutes (29 to 33 GB), one after the other. The whole run is expected to
take about 6 h 30 min on that machine; no release run of the present flow
has been made yet. Each stage's wall time and peak memory go to
build/stages.tsv, and build/machine.txt names the machine. It may be stopped at any point and resumed
by giving the same command again in the same folder: stages and passes whose
stamped inputs are unchanged are not made again, and a stage that was cut
off before it wrote its output is made again in full. It can resume only
where the build folder is kept, so a release run must stay on one machine.

Sign-off reads the SRAMs' Liberty from build/lib/sram/, where `make
sram-libs` writes the kit's files without their power groups
(`scripts/sram_liberty.py`). The specification takes each 256x128 SRAM at
1.4 mW and each 256x64 at 0.9 mW, and sign-off adds these figures from
`power.macro_mw`, so the power that the kit's Liberty gives each SRAM, about
3.0 mW, would count twice. The copies keep every other line of the kit's
files, and each sign-off run waits for `make sram-arcs`, which compares their
timing groups, related pins and tables with the kit's. On the release-1.0
layouts the partition's power falls from 49.3 to 19.4 mW and the top's from
419.6 to 180.2 mW. The top's worst drop falls from 1.16% to 0.46%, and the
partition's does not move (runs/sram-views.rst).

Our own checks are the scan shift through every chain at both levels (`make
scan-shift`, `top-scan-shift`, and `revb-scan` for revision B), the netlist
and floorplan checks, the target checks (`scripts/check_targets.tcl`), the
new-flip-flop clock check of revision B (`make check-revb-clock`), flat
timing of the whole block in sta for both revisions (`scripts/flat_sta.tcl`),
the SRAM views' arc check (`make sram-arcs`) and the four-state simulation.
Each has a fault target that shows it refusing a bad input made by a script
in tests/cases/. No test input comes from elsewhere, so tests/fixtures/ does
not exist. Outside `make signoff`, `make prove-mutants` and `make
prove-mutants-arbitrary` run the mutant proofs from the zero and from an
arbitrary start state, and `make top-drc-window` the routing-marker trace.

`make handoff` collects into build/handoff/REVISION/LEVEL/ (REVISION `base`
or `revb`, LEVEL `bfe_part` or `bfe_top`) the routed database (odb and DEF),
GDS, LEF, Liberty at SS, TT and FF, the final netlist, the SPEF of each
extraction corner, the SDC of each mode at SS, TT and FF, the setup and hold
reports of the final sign-off in both modes at SS and FF with a summary, the
static IR report of each rail with the power that it used, and sign-off's
report, with `build/handoff/manifest.tsv` giving each file's size, SHA-256
and the make target that made it. Each hand-off SDC is the committed one
with the port reference written out as the register clock pin that
sign-off's session of that mode and corner chose (`scripts/handoff.py`), so
that it reads without the sign-off command. doc/integration.rst says what
chip integration takes from it.

Stage targets are `synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final`, `gds` and `views` for the partition, and `top-place`,
`top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`, `top-gds` and
`top-views` for the top. Each level has one ECO round after detailed route
(`5_3_eco`), on the routed database's own extraction. It fixes the nets near
a slew limit and the endpoints near a miss, and routes again only the nets
of the cells that it adds or resizes; no stage routes every net again. The
top's wire estimates are fitted to the extraction of a routed top
(`flow/top/rc.tcl`, `make correlate`; doc/plan.rst, "Parasitic estimates").
The top reads the partition's hand-off views as
they lie in build/bfe_part, so `make views` comes first. `build/` holds every
generated file and is not committed.
