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

![The routed top of the release run R4, 197.7 x 578.1 um, M1 to M4: eight partitions in two columns beside the spine, each with its register files in two rows, and the port buffers in the outer channels](runs/img/rsq_top_r4.png)

## Release

Release 1.2 is commit 75c9253, as built by the release run R4
(runs/r4_release.rst): `make signoff` on a clean clone of 91f297e, which
took the commits up to 75c9253 on the way; each is named in the record, with
the two stops (every process of the machine ended at 00:57, and a fault in the timing
ECO's route call that d74a5f2 fixes) and what make rebuilt after them. The
layout of both levels was built at d74a5f2 or earlier; 75c9253 changes only
the idle power check, which then ran again on the same databases.
Release 1.2 is **not signed off**: the partition gives SIGNOFF PASS (28
items); the top gives SIGNOFF FAIL on one measured item, the clock pin slew
at TT, 60.3 ps against 60 ps on two of its 5,851 clock pins, with setup
(+10.9 ps at SS), hold (+5.0 ps at FF), port register skew, static drop and
the other 26 items passing; and flat timing passes setup and hold in both
modes but gives a core clock spread of 117.7 ps at SS against 100 ps (see
Status). The top's `slack` and `routing` items also fail on their pending
rows from R3, under which nothing fails now; those rows are removed on
main.

Release 1.1 is commit f0c20b6, as built by the release run R2
(runs/r2_release.rst). It is not signed off: the top failed on its port
register skew, and flat timing missed hold across the boundary and the
clock spread at SS. The release run R3 (runs/r3_release.rst) stopped in the
top's third timing round, and no release was cut from it.

Release 1.0 (commit 8d5b527, run R1) was not signed off: its top missed
setup by 50.7 ps and the clock pin slew limit on 67 pins. The RTL was frozen
at commit 8739cab (doc/plan.rst, RTL freeze); two changes came after freeze,
each with its reason in its commit: the partition's clock gates for idle
power (e3f2775) and the NoC output registers' enable (7f2eb58).

## Targets and results

Figures are from the release run R4 at commit 75c9253, release 1.2
(runs/r4_release.rst; runs/index.rst lists the runs), on the release's final
databases. Its partition is byte for byte R2's and R3's (same final
netlist), with the same figures.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition +7.6 ps, top +10.9 ps (sign-off); flat +7.7 ps, +27.1 ps on the paths across the boundary | R4 75c9253 | met |
| hold at FF | partition +2.5 ps, top +5.0 ps (sign-off); flat +0.8 ps at FF and +5.9 ps at SS, the worst on `u_link1`'s head outputs into the spine stage, in both modes | R4 | met |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 | R4 bench | met on RTL and netlists |
| last beat to release, at most 12 cycles | 10 with one spine stage | R4 bench | met |
| release to credit at the partition port, at most 5 cycles | 2, from the release strobe at a partition's `rel` pin to the credit at its `lnk_crd` pin | R4 bench | met |
| SLVT at most 32% of cells | 2.94% over both levels (4,351 of 147,865 logic cells) | R4 | met |
| partition utilization 52% at RTL freeze | 54.0% routed (49 to 55% allowed by the check) | R4 | met |
| plain channels at most 10 um | 2.16 to 2.40 um outer channels, with rows for the port buffers; partitions abut | R4 | met |
| core clock skew 100 ps across both levels | **117.7 ps at SS** (105.9 ps on early arrivals), 72.6 ps at FF, over every `core_clk` flop and register-file clock pin of both levels (flat); the latest sink is the spine stage, which the skew ECO moved one stage later | R4 | **open at SS** |
| port register skew 5% of the period (44.5 ps) at each level | partition 13.9 ps; top 17.7 ps at SS, 11.9 ps at TT, 9.1 ps at FF | R4 | met |
| static IR drop 3% (1.5% a level) | partition 0.78% VDD, 0.84% VSS; top 0.68% VDD, 0.93% VSS, fed at micro-bumps every 50 um a rail | R4 | met at each level |
| idle power at most 15% of full load | 0.0890: 5.90 mW idle against 66.34 mW in the workload, standard cells of both levels (after 75c9253 fixed the check's reading of its activity files) | R4 | met |
| clock pin slew 60 ps at TT | partition 34.7 ps; top **60.3 ps** on 2 of 5,851 pins (`u_fabric_reset_sync`) | R4 | **open at the top** |
| mutants 85% / 70% | top draw 29 of 30 and 16 of 20 (96.7% and 80.0%) | R4 | met |
| coverage 90% of lines and branches | 98.9% lines, 98.0% branches | R4 | met |
| scan shift, four-state reset | ten chains flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's); four-state reset passes | R4 | met |

The partition gives **SIGNOFF PASS** in a whole `signoff run` (28 items).
The top gives **SIGNOFF FAIL** on `clocks` (the slew above) and on the
`slack` and `routing` items' pending rows from R3, which no longer name a
failure and are removed on main; its other 26 items pass, the record check
among them (every main figure within 2% of runs/signoff.csv).

Runs T9 to T11 rebuilt the top after release 1.1 on R2's partition
(runs/index.rst). Run T11 (runs/t11_top_noc_trees.rst, commit 20030ff) gave
**SIGNOFF PASS** on the top with `--record` (setup +11.0 ps at SS, hold
+5.2 ps at FF, port register skew 17.3 ps at SS, static drop 0.64% and
0.54%), and flat timing passed in both modes (core clock spread 79.3 ps at
SS, 64.8 ps at FF). T11 is not a release, and its pass does not carry over
to make's flow: its top was synthesised by the platform's synthesis step with
the later stages' cell list, which allows SLVT (7,594 of its 22,189 cells),
while `make` bars SLVT in synthesis. Release run R4, built by make with
noc_cone.tcl's fix (91f297e) and no SLVT in synthesis, met setup and hold at
the top.

## Status

Closed: the specification, interface and integration notes (doc/), the
review table with the reviews of the top's clock tree and of the clock gating
after freeze, the Murphi models (`make model`), the RTL of both levels, the
testbench (every reset at its minimum length, release to credit at the
partition's pins), mutants and coverage in CI, the hand-off views (`make
views`), the pin assignment (`make pins`, doc/pins.rst) and the boundary table
(`make boundary`, doc/boundary_slack.rst), a timing ECO stage on each level's
routed database, and `make signoff` from a clean clone (runs R2, R3 and
R4; R3 stopped before the top's sign-off). Setup and hold at both levels,
the top's port register skew and its static drop at micro-bumps pass
sign-off in R4.

Open in release 1.2 (run R4, runs/r4_release.rst; signoff/pending):

- the top's clock pin slew at TT, 60.3 ps against 60 ps on the two flops of
  `u_fabric_reset_sync`: the clock tree hung them, at the die's bottom
  edge, on an `hclk` leaf net whose driver and other loads stand about
  100 um north of them, and no ECO stage repairs clock pin slew against the
  60 ps limit;
- the flat core clock spread at SS, 117.7 ps against 100 ps (105.9 ps on
  early arrivals; 72.6 ps at FF passes): from a register file of
  `u_link5` at 608.9 ps to the spine stage at 726.6 ps, which the skew ECO
  moved one stage later (26.8 ps) for a 1.3 ps setup miss; the skew ECO
  guards the port register window but not the spread across both levels.

The idle power check first failed in R4: OpenSTA's read_vcd takes a value
change whose identifier code begins with `#` for a time stamp ("Error:
stoll"), and Verilator's codes for R4's netlists had such codes. 75c9253
rewrites the codes first (scripts/vcd_ids.py); the check then passed on the
same databases.

Closed since release 1.1: the top's port register skew (17.7 ps at SS in
R4, against 69.5 ps in R2), flat hold across the boundary (+0.8 ps at FF in
R4, against -13.1 ps in R2) and `noc_rdy`'s setup (R3's -41.2 ps; the top's
worst setup path in R4, +10.9 ps, is `noc_rdy` into `fifo_count[2]`). R3's
routing failure did not come back: R4's three rounds routed with no
violation and never met DRT-1231, so the retry that eco_util.tcl now makes
on it has not run on a real stop, and the cause of R3's 48 violations is
not found.

A known weakness, not a sign-off item: scan capture can load unknown read
data from the register files, whose read gates take `scan_en` (design
review case G3). The release includes no capture patterns. A second: the
partition's Liberty views carry scalar constraint arcs written at an ideal
input edge and one clock-to-output arc per pin, the slowest path's, so the
top's timing through them can differ from flat timing (45 ps on the reset
path in run T9, 18 ps of hold on the head outputs in run R2); flat timing is
the check that covers it.

Release 1.2 (run R4) is **not signed off**.

## Using the repository

The test command, run by CI on every landing:

    make ci

It runs signoff's lock, design and bench checks on both levels with mutants
and coverage on the top, the four-state reset run, the partition's flow
through placement with its floorplan and scan chain checks, the top's
synthesis, and signoff's early constraint check on both levels, as four jobs
side by side (1,021 s on a clean clone of commit d74a5f2, with an empty
HOME, while a timing ECO round of run R4 shared the machine; 636 s alone at commit 5d478c2).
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
