# Goslarite-RSQ

Goslarite-RSQ is an eight-link striped-flit resequencer for the die-to-die
ports of a chiplet accelerator's I/O die. Each link delivers a share of one
flit stream into its own hardened partition (`rsq_link`, ten 128x64 register
files), which assembles 576-bit flits from 64-bit beats, checks CRC-32 and the
link sequence, protects the payload with SEC-DED and buffers up to 128 flits.
The spine (`rsq_top`) releases one flit per cycle in global sequence order onto
a 512-bit valid/ready NoC stream with a 32-bit sideband, returns a credit to
the link for each flit that leaves, and exposes enables, the credit pool and
error counters on an AHB-Lite slave. The block is built in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts and the project's own Tcl.

![The routed top of the release run R2, 197.7 x 578.1 um, M1 to M4: eight partitions in two columns beside the spine, each with its register files in two rows, and the port buffers in the outer channels](runs/img/rsq_top_r2.png)

## Release

Release 1.1 is commit f0c20b6, as built by the release run R2
(runs/r2_release.rst): `make signoff` on a clean clone started at commit
5bcfedf. The clone took the commits up to f0c20b6 on the way, each named in
the record with the stop that it fixed; neither the partition's layout nor
the top's routed database was rebuilt on the way. Release 1.1 is **not
signed off**: the partition gives SIGNOFF PASS, the top SIGNOFF FAIL on its
port register skew alone, and flat timing misses hold across the boundary
and the clock spread at SS (see Status).

The release run of 1.2, R3 (runs/r3_release.rst), was `make signoff` on a
clean clone of bae0e00, which took 466a972 during the partition's ECO. The
partition gave SIGNOFF PASS again, with R2's figures. The top did not reach
sign-off: its timing rounds could not mend `noc_rdy`'s setup (-41.2 ps at SS
after the third round's repair), because the step that places the NoC
output registers' enable gates beside them had left some OA211 gates among
the queue's entries, and the third round's route ended with 48 violations.
No release 1.2 was cut. Commit 91f297e fixes the placement step (a trial to
global route on R3's netlist: setup +1.5 ps, no overflow); the next release
run, R4, is `make signoff` on a clean clone of it.

Release 1.0 (commit 8d5b527, run R1) was not signed off: its top missed
setup by 50.7 ps and the clock pin slew limit on 67 pins. The RTL was frozen
at commit 8739cab (doc/plan.rst, RTL freeze); two changes came after freeze,
each with its reason in its commit: the partition's clock gates for idle
power (e3f2775) and the NoC output registers' enable (7f2eb58).

## Targets and results

Figures are from run R2 at commit f0c20b6, release 1.1 (the partition's
layout from 5bcfedf, its sign-off at 1ca261a; runs/index.rst lists the
runs). The project's checks ran on the release's final databases. Release
run R3 rebuilt the same partition (its netlists are byte for byte R2's) and
gave the same partition figures; it gave no top figures, since its top did
not reach sign-off.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition +7.6 ps, top +0.5 ps (sign-off); flat +1.9 ps, the reset paths from the spine into the partitions at +102.5 ps or more | R2 f0c20b6 | met |
| hold at FF | partition +2.5 ps, top +5.0 ps (sign-off); flat -13.1 ps at FF and -18.6 ps at SS on the partitions' head outputs into the spine stage | R2 | met at each level, open flat |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 | R2 bench | met on RTL and netlists |
| last beat to release, at most 12 cycles | 10 with one spine stage | R2 bench | met |
| release to credit at the partition port, at most 5 cycles | 2, from the release strobe at a partition's `rel` pin to the credit at its `lnk_crd` pin | R2 bench | met |
| SLVT at most 32% of cells | 3.42% over both levels | R2 | met |
| partition utilization 52% at RTL freeze | 54.0% routed (49 to 55% allowed by the check) | R2 | met |
| plain channels at most 10 um | 2.16 to 2.40 um outer channels, with rows for the port buffers; partitions abut | R2 | met |
| core clock skew 100 ps across both levels | 142.8 ps at SS, 87.1 ps at FF, over every `core_clk` flop and register-file clock pin of both levels (flat) | R2 | open at SS |
| port register skew 5% of the period (44.5 ps) at each level | partition 13.9 ps; top 69.5 ps at SS, 53.0 ps at TT, 43.8 ps at FF | R2 | open at the top |
| static IR drop 3% (1.5% a level) | partition 0.84%; top 0.37% VDD, 0.68% VSS fed along every M9 strap; fed at micro-bumps every 50 um a rail (since 466a972), 0.78% VDD and 1.06% VSS on run T11's top | R2, T11 | met at each level |
| idle power at most 15% of full load | 0.0908: 6.04 mW idle against 66.46 mW in the workload, standard cells of both levels | R2 | met |
| clock pin slew 60 ps at TT | partition 34.7 ps; top 48.6 ps | R2 | met |
| mutants 85% / 70% | top draw 29 of 30 and 16 of 20 (96.7% and 80.0%) | R2 | met |
| coverage 90% of lines and branches | 98.9% lines, 98.0% branches | R2 | met |
| scan shift, four-state reset | ten chains flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's); four-state reset passes | R2 | met |

The partition gives **SIGNOFF PASS** in a whole `signoff run` (28 items).
The top gives **SIGNOFF FAIL** on one item, `clocks` (port register skew),
with the other 28 items passing, setup and hold included.

Runs T9 to T11 rebuilt the top after release 1.1 on R2's partition
(runs/index.rst). Run T11 (runs/t11_top_noc_trees.rst, commit 20030ff) gave
**SIGNOFF PASS** on the top with `--record` (setup +11.0 ps at SS, hold
+5.2 ps at FF, port register skew 17.3 ps at SS, static drop 0.64% and
0.54%), and flat timing passed in both modes (core clock spread 79.3 ps at
SS, 64.8 ps at FF). T11 is not a release, and its pass does not carry over
to make's flow: its top was synthesised by the platform's synthesis step with
the later stages' cell list, which allows SLVT (7,594 of its 22,189 cells),
while `make` bars SLVT in synthesis; release run R3, built by make from the
same flow, missed `noc_rdy`'s setup (above).

## Status

Closed: the specification, interface and integration notes (doc/), the
review table with the reviews of the top's clock tree and of the clock gating
after freeze, the Murphi models (`make model`), the RTL of both levels, the
testbench (every reset at its minimum length, release to credit at the
partition's pins), mutants and coverage in CI, the hand-off views (`make
views`), the pin assignment (`make pins`, doc/pins.rst) and the boundary table
(`make boundary`, doc/boundary_slack.rst), a timing ECO stage on each level's
routed database, and `make signoff` from a clean clone (runs R2 and R3;
R3 stopped before the top's sign-off).

Open in release 1.1 (run R2, runs/r2_release.rst):

- the top's port register skew, 69.5 ps at SS against 44.5 ps: the NoC
  output registers stand one delay stage after the clock ECO's aim for
  `noc_rdy`'s setup, and the skew ECO moved `g_out[1]` one stage further,
  so they stand 45 to 69 ps after the mean of the top's registers;
- flat hold, -13.1 ps at FF and -18.6 ps at SS, from the partitions' head
  outputs into the spine stage, which the top's timing through the views
  reads at +5.0 ps, because the views carry only the slowest
  clock-to-output arc;
- the flat core clock spread at SS, 142.8 ps against 100 ps, from the
  merge's earliest register to `g_out[1]`.

Open on main (signoff/pending, from release run R3):

- the top's setup on `noc_rdy`, -41.2 ps at SS after R3's third timing
  round, from OA211 enable gates left among the queue's entries; fixed in
  91f297e and judged at global route only;
- the third timing round's route, which fell back to routing every net
  after a pin with no access point (DRT-1231) and left 48 violations on
  `head_bus` nets beside the partitions' pins; its cause is not found;
- flat timing, which R3 did not reach.

A known weakness, not a sign-off item: scan capture can load unknown read
data from the register files, whose read gates take `scan_en` (design
review case G3). The release includes no capture patterns. A second: the
partition's Liberty views carry scalar constraint arcs written at an ideal
input edge and one clock-to-output arc per pin, the slowest path's, so the
top's timing through them can differ from flat timing (45 ps on the reset
path in run T9, 18 ps of hold on the head outputs in run R2); flat timing is
the check that covers it.

Release 1.1 (run R2) is **not signed off**, and no later release has been
cut.

## Using the repository

The test command, run by CI on every landing:

    make ci

It runs signoff's lock, design and bench checks on both levels with mutants
and coverage on the top, the four-state reset run, the partition's flow
through placement with its floorplan and scan chain checks, the top's
synthesis, and signoff's early constraint check on both levels, as four jobs
side by side (874 s on a clean clone of commit 91f297e, with an empty HOME,
while a layout run shared the machine; 636 s alone at commit 5d478c2).
Other targets:

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS with the timing ECOs that are on, `signoff run` on each, then `make checks`, `make views`, `make pins` and `make boundary` |
| `make signoff-top TOP_BUILT=1 SIGNOFF_ARGS=--record` | the top's whole `signoff run` again on its built databases, writing its figures to runs/signoff.csv (`signoff-link` likewise); run T11 ran the same `signoff run` command by hand |
| `make checks` | the project's checks on the final databases (below) |
| `make top-final`, `make link-abstract` | one level to GDS (the partition with its hand-off views) |
| `make link-eco`, `make top-eco` | one level's timing ECO on its routed database, with a database, parasitics and GDS of its own (the top's after a clock ECO that balances its clock groups again on sign-off's extraction, then two timing rounds, a useful-skew ECO that moves the taps of groups that capture setup misses within the port register window, and a third timing round, each timed on sign-off's extraction of the database before it; on by default, `LINK_ECO=0` or `TOP_ECO=0` turns it off, `TOP_ECO_ROUNDS=2` stops after the second round) |
| `make views` | the hand-off views of both levels into build/views: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode (doc/integration.rst) |
| `make pins` | doc/pins.rst, each level's pins by bus, edge and layer, from the final databases |
| `make bumps` | signoff/rsq_top.bumps.toml, the micro-bump feed points of the top's static drop analysis, from its final database's M9 straps |
| `make boundary` | doc/boundary_slack.rst, the flat worst slack through each pin group of each partition instance, from `make check-flat` |
| `make link-place`, `make top-place` | one level's flow through placement, into build/ |
| `make model` | the two Murphi protocol models (needs Debian's rumur; outside CI) |
| `make help` | every target |

The project's own checks measure what `signoff` does not. Each was seen to
fail on a doctored input.

| Target | Script | What it checks |
|---|---|---|
| `check-four-state` | scripts/four_state_reset.sh | Icarus from unknown state; no control output unknown after reset |
| `check-scan-shift` | scripts/scan_shift_sim.sh | every chain of the assembled netlists traced and flushed |
| `check-flat` | scripts/flat_timing.sh | flat setup and hold across both levels with sign-off's parasitics, both modes, and the core clock spread (100 ps) |
| `check-idle-power` | scripts/idle_power.sh | idle against workload standard-cell power from the bench's runs (15%) |
| `check-slvt` | scripts/check_slvt_share.tcl | SLVT share over both levels (32%) |
| `check-utilization` | scripts/check_utilization.tcl | partition utilization and plain channel widths |

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`,
default /opt/orfs/flow), OpenROAD, Yosys with the slang front end, Verilator 5,
Icarus Verilog, KLayout and Python 3. Sign-off is the machine's `signoff`
command, which the project needs and does not contain: only its SIGNOFF PASS
counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/, model/ | testbench, reference model, macro and cell models, Murphi models |
| constraints/ | SDC for each level and mode |
| flow/ | flow settings and Tcl for each level, common scan hooks |
| scripts/ | the project's own checks |
| designs/, signoff/ | signoff's design descriptions, configurations, limits and open items |
| doc/ | specification (plan.rst), interface, design review, integration notes, pin assignment |
| runs/ | table and records of the runs that decided something |
