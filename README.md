# Rime-BFE

Rime-BFE is the SPBM (IEEE 802.1aq) backbone lookup engine of a 2.4 Tb/s
switch, built in ASAP7 for 1.0625 GHz at SS. Each of the eight ingress pipes
sends a 144-bit descriptor, and gets a 64-bit result 14 cycles later: I-SID
lookup, group B-DA, B-MAC match on DA and SA with ECT set select, and RPFC.
The block has two levels: the lookup partition `bfe_part`, hardened once and
placed eight times (`u_part0` to `u_part7`, each with ten SEC-DED SRAMs at
five B-MAC ways), and the top `bfe_top` with the pipe ports, spine,
configuration decoder, read-back merge and counters.

![Top level after routing (run top-17)](runs/top-17-route.png)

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

## Status

Figures come from the scripts of commit `0610b9a` (run top-17, on run
top-16's first two ECO rounds), `a911d26` (runs part-09 and top-16),
`e823378` (revision B of the partition, run part-08-revb-2) and `c291552`
(revision B sign-offs on its own top database, runs part-10-revb and
top-18-revb), as recorded in the commit after each. Both levels were rebuilt
from a clean checkout on a new machine in run part-09 and run top-16.
`e26ab38` holds the bench, coverage, mutant and four-state figures of the
frozen RTL. Earlier runs name their commits in their records.

Both levels of both revisions are signed off, each by its own run of the
sign-off command:

- `signoff/bfe_part.toml` gives SIGNOFF PASS on the partition's routed
  database (run part-09), and `signoff/bfe_top.toml` on the top's (run
  top-17, 29 checks, both modes), with its `levels` check on the partition's
  run. Flat timing of the whole block passes at both corners in both modes.
- Revision B (ECT fast failover) is an ECO of the partition in eco/revb: a
  patch of the frozen RTL, a netlist patch worked out against a new synthesis
  and applied to the signed-off database, and a repair round.
  `signoff/bfe_part_revb.toml` gives SIGNOFF PASS on its routed database with
  its `[frozen]` table and its own goal of at most 200 cells added or moved
  (run part-10-revb: 108 added, 1 moved).
- Revision B of the top has its own database, the base top's final DEF read
  back onto the revision B partition's abstract (`make revb-top-db`), since
  that abstract is the base one to the byte. `signoff/bfe_top_revb.toml`
  gives SIGNOFF PASS on that database (run top-18-revb, 30 checks), with a
  `[frozen]` table that keeps every port, cell, place, clock-tree cell and
  wire of the base top (0 cells added, removed, resized or moved, 0 nets
  rerouted), and its `levels` check on run part-10-revb.

signoff/pending is empty. Release 1.0 is not yet declared. Its run, `make
-j4 signoff SIGNOFF_FLAGS=--release` from a clean checkout into an empty
build folder (runs/release-1.0.rst), was started for the fourth time at
08:54 UTC on 2026-12-27, at commit `2d08f23`. The machine was replaced
during each of the first three starts, and their build folders went with
it, so nothing of them is carried over. The fourth start rebuilt the
partition and revision B of the partition with the same figures as runs
part-09 and part-10-revb, and both partition configurations gave SIGNOFF
PASS under `--release`. The top and revision B of the top were built again,
and the third ECO round printed the same repairs as run top-17. When this
was written the top's sign-off was running, with our own checks beside it.
Neither top sign-off had finished, and the rest of our own checks and
`make handoff` had not run. The figures below therefore still come from the runs
that each row names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all pipes gap-free | at least 4.25 per ns | 4.2508 per ns | bench `test=workload` |
| Latency, descriptor to result | at most 17 cycles | 14 cycles | every bench run |
| Bench at both levels | SIGNOFF lock, design, bench | pass | `make ci-bench` |
| Mutants caught, top / partition | 26 of 30, 14 of 20 in control | top 29/30 and 20/20, partition 29/30 and 19/20 | `make ci-mutants` |
| Line and branch coverage | 90% (from RTL freeze) | 100% and 100% at both levels | `make ci-bench` |
| Four-state simulation after reset | no control output unknown | none unknown (24 control bits, 1,096 cycles) | `make fourstate` |
| Partition cells at first synthesis | about 22,000 | 14,433 at 5 ways | part-01 |
| Partition utilisation | 52% of free area | 51.6% at the frozen outline | part-08 |
| Partition full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | part-09 |
| Partition setup / hold, routed | 0 ps or better | +19.6 ps / +3.7 ps | part-09 |
| Partition IR drop, power | at most 1% | 0.66% at 49.3 mW | part-09 |
| Top outline | 3:1, channels at most 12 um | 896.2 x 298.9 um (2.998), 11.6 um | `make check-targets-top` |
| SLVT share per level | at most 28% | 0.9% / 1.7% | `make check-targets-*` |
| Port register skew at the top | within 47.05 ps (5% of the period) of the mean arrival of all registers, as sign-off measures it | SS 707.3 to 731.5 ps against a mean of 727.8 ps, FF 427.1 to 450.6 ps against 446.1 ps, none of 1,688 beyond | top-17, `make check-targets-top` |
| Top setup / hold, routed (partition views, hold arcs derated 5%) | 0 ps or better | +4.4 ps / +2.7 ps, sign-off `slack` PASS | top-17 |
| Top slew, clock pins at TT / signal pins | at most 60 ps / 320 ps | worst register clock pin 55.9 ps at TT, signal 289.7 ps at SS; sign-off `clocks` and `electrical` PASS | top-17 |
| Flat timing, whole block | 0 ps or better | setup +4.4 ps (SS), hold +3.4 ps (FF), PASS in both modes | top-17, `make flat-timing` |
| Top routing | no overflow, no marker | 0 overflow, 0 markers after each ECO round; sign-off `routing` PASS | top-17 |
| Top IR drop | at most 2% | 1.08% VDD, 1.16% VSS (sign-off `ir` PASS) | top-17 |
| Top full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +4.4 ps, hold +4.1 ps at sign-off | top-17 |
| Revision B, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, +11.0 ps / +3.8 ps | part-10-revb |
| Revision B, partition ECO size (own goal) | at most 200 cells added or moved | 108 added and 1 moved (109); 14 removed, 13 resized, 476 nets rerouted | part-10-revb |
| Revision B, new flip-flops on base clock leaves | every new flop on a base leaf net and buffer | 1 of 1 (`fallback$_DFF_P_` on `clknet_1_1__leaf_u_bmac_select.da_clk`); a flop on its own buffer is refused | `make check-revb-clock`, `check-revb-clock-fault` |
| Revision B, scan | every register in a chain | partition 8 chains (chain 0 406 long), top 16 chains, 0 wrong bits; a cut chain is refused | `make revb-scan`, `revb-scan-fault`, `top-scan-shift` |
| Revision B, flat timing | 0 ps or better | setup +4.4 ps (SS), hold +3.4 ps (FF), PASS in both modes | top-18-revb |
| Revision B, top | SIGNOFF PASS, nothing of the top changed | SIGNOFF PASS, 30 checks, frozen 27 of 27 (0 cells added, removed, resized or moved, 0 nets rerouted), +4.4 ps / +4.1 ps | top-18-revb |

Every open item stands in signoff/pending with its figure. Known weaknesses:

- The top's hold margin is 2.7 ps at FF on the views and 3.4 ps flat, on
  port input registers. The third ECO round repairs to 3 ps and keeps the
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
build. The two top sign-offs hold about 28 GB each, so they run one after
the other and only after the top's last router. Each sign-off that passes
leaves `build/signoff/NAME.pass`, and every stage is stamped by the content of
its inputs, so a second invocation resumes where the first stopped. Every
tool run is logged with its wall time and peak memory in build/stages.tsv.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars.

On a machine of 15 cores and 47 GB the partition takes 1 h to 1 h 22 min
from synthesis to its views, and each partition sign-off 12 to 21 minutes.
The top's build takes 4 h 25 min to 5 h 8 min from the partition's views
(detailed route 50 to 78 minutes, the two full ECO rounds 52 to 68 minutes
each, and the third 44 to 59), and each top sign-off about two hours, one after the other
(runs/release-1.0.rst). The whole is nine to about eleven hours,
longer than one working session. It may be stopped at any point and resumed
by giving the same command again in the same folder: stages and passes whose
stamped inputs are unchanged are not made again, and a stage that was cut
off before it wrote its output is made again in full. It can resume only
where the build folder is kept, so a release run must stay on one machine.

Our own checks are the scan shift through every chain at both levels (`make
scan-shift`, `top-scan-shift`, and `revb-scan` for revision B), the netlist
and floorplan checks, the target checks (`scripts/check_targets.tcl`), the
new-flip-flop clock check of revision B (`make check-revb-clock`), flat
timing of the whole block in sta for both revisions (`scripts/flat_sta.tcl`)
and the four-state simulation. Each has a fault target that shows it
refusing a bad input made by a script in tests/cases/. No test input comes
from elsewhere, so tests/fixtures/ does not exist. Outside `make signoff`,
`make prove-mutants` and `make prove-mutants-arbitrary` run the mutant
proofs from the zero and from an arbitrary start state, and `make
top-drc-window` the routing-marker trace.

`make handoff` collects into build/handoff/REVISION/LEVEL/ (REVISION `base`
or `revb`, LEVEL `bfe_part` or `bfe_top`) the routed database (odb and DEF),
GDS, LEF, Liberty at SS, TT and FF, the final netlist, the SPEF of each
extraction corner, the SDC of each mode, the setup and hold reports of the
final sign-off in both modes at SS and FF with a summary, the static IR
report of each rail with the power that it used, and sign-off's report, with
`build/handoff/manifest.tsv` giving each file's size, SHA-256 and the make
target that made it. doc/integration.rst says what chip integration takes
from it.

Stage targets are `synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final`, `gds` and `views` for the partition, and `top-place`,
`top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`, `top-gds` and
`top-views` for the top. The top's ECO runs in three rounds, `5_3_eco`,
`5_4_eco` and `5_5_eco`, each on the parasitics of the database before it.
The first two repair the whole top and route every net again; the third
(`flow/top/eco3.tcl`) fixes only the nets near a slew limit and the
endpoints within 3 ps of a miss, and routes only the nets of the cells that
it adds or resizes. The top reads the partition's hand-off views as
they lie in build/bfe_part, so `make views` comes first. `build/` holds every
generated file and is not committed.
