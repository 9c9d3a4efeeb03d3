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

![The routed top of the release run R6, 197.7 x 578.1 um, M1 to M4: eight partitions in two columns beside the spine, each with its register files in two rows, and the port buffers in the outer channels](runs/img/rsq_top_r6.png)

## Release

The present release is 1.4, commit 5edf763, built by the release run R6
(runs/r6_release.rst), a `make signoff` on a clean clone. It is **signed
off**: the partition and the top each give SIGNOFF PASS in a whole `signoff
run` (28 and 29 items), flat timing passes in both modes, and every project
check passes. The earlier releases are in runs/index.rst (Release history).

Main holds the corrections for release 1.5 from the hand-off review of 1.4
(design review, cases H1 to H7). They change the timing views, the shift
mode's constraints, the top's scan enable and fabric clock trees, its power
grid and feed points, the partition's testbench and the checks' planted
faults, so 1.4's layout is not 1.5's. Release 1.5's release run has not been
made: main is **not signed off**, and the figures below are release 1.4's
unless a row names another run.

## Targets and results

Figures are from the release run R6 of release 1.4, a `make signoff` on a
clean clone of commit 5edf763 (runs/r6_release.rst; runs/index.rst lists the
runs), on the release's final databases. Every stage's final netlist and DEF
equal those of the release run R5 (R4's up to the top's second timing
round), and the partition's final netlist is byte for byte that of run R2.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition +7.6 ps, top +7.6 ps (sign-off); flat +7.7 ps, +27.2 ps on the paths across the boundary | R6 5edf763 | met |
| hold at FF | partition +2.5 ps, top +6.1 ps (+5.9 ps at SS) (sign-off); flat +6.1 ps at FF and +5.9 ps at SS, +8.0 ps across the boundary, in both modes | R6 | met |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 | R6 bench | met on RTL and netlists |
| last beat to release, at most 12 cycles | 10 with one spine stage | R6 bench | met |
| release to credit at the partition port, at most 5 cycles | 2 for every release, from the strobe at the partition's `rel` pin to its credit at `lnk_crd`, single, back to back and in bursts that fill the credit port, with link traffic (partition bench, 4,782 releases over ten runs); R6's top bench inferred 2 from the NoC port | B3 a4812a8, R6 | met at the partition; the top's copy of the goal is pending |
| SLVT at most 32% of cells | 2.95% over both levels (4,354 of 147,560 logic cells) | R6 | met |
| partition utilization 52% at RTL freeze | 54.0% routed (49 to 55% allowed by the check) | R6 | met |
| plain channels at most 10 um | 2.16 to 2.40 um outer channels, with rows for the port buffers; partitions abut | R6 | met |
| core clock skew 100 ps across both levels | 91.6 ps at SS (82.6 ps on early arrivals), 57.5 ps at FF, over every `core_clk` flop and register-file clock pin of both levels (flat) | R6 | met |
| port register skew 5% of the period (44.5 ps) at each level | partition 13.9 ps; top 14.7 ps at SS, 9.7 ps at TT, 7.4 ps at FF | R6 | met |
| static IR drop 3% (1.5% a level) | partition 0.78% VDD, 0.84% VSS; top 0.68% VDD, 0.93% VSS, fed at micro-bumps every 50 um a rail | R6 | met at each level |
| idle power at most 15% of full load | 0.0890: 5.90 mW idle against 66.34 mW in the workload, standard cells of both levels | R6 | met |
| clock pin slew 60 ps at TT | partition 34.7 ps; top 28.4 ps | R6 | met |
| mutants 85% / 70% | top draw 29 of 30 and 16 of 20 (96.7% and 80.0%) | R6 | met |
| coverage 90% of lines and branches | 98.9% lines, 98.0% branches | R6 | met |
| scan shift, four-state reset | ten chains flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's); four-state reset passes | R6 | met |

The partition gives **SIGNOFF PASS** in a whole `signoff run` (28 items),
and so does the top (29 items), the record check among them (every main
figure within 2% of runs/signoff.csv, whose top rows were run T11's, from
another synthesis: design review H2), both in R6. The top's
worst setup path is `u_link7/head_data[217]` into the spine stage (+7.6 ps
at SS), its worst hold path inside the merge (+5.9 ps at SS, +6.1 ps at
FF); power 372.5 mW at TT in the workload run, 354.7 mW of it the
partitions.

Run T11 (runs/t11_top_noc_trees.rst, commit 20030ff) first gave SIGNOFF
PASS on the top, on R2's partition, with a top synthesised by the
platform's synthesis step and SLVT allowed (7,594 of its 22,189 cells);
`make` bars SLVT in synthesis, and T11 is not a release.

## Open

| Item | State |
|---|---|
| release 1.5 | its release run, `make signoff` on a clean clone with `--release --record`, is still to be made; every fix of H1 to H7 is shown on development runs only (V1, B3, T12, T13, T14, runs/index.rst) |
| the top's copy of the release-to-credit goal | pending (signoff/pending): the locked limit asks the top's bench for a figure at a partition's `rel` pin, which it cannot see. The partition's bench measures it there (2 cycles, goal met), and the top prints its inferred figure as `inferred_release_to_credit_cycles`. While the row stands the top's sign-off is open |
| scan capture (design review G3) | capture can load unknown read data from the register files, whose read gates take `scan_en`; no capture patterns are included. A functional ECO on release 1.5's partition is planned |
| timing views | a view's early arc on the partition's `head_data` outputs reads up to 8.4 ps later than flat timing at FF (run V1); the top's flow derates the partitions' early arcs to 0.90 for it, and flat timing checks the boundary |
| the ECO's routing | run T13's second timing round left 614 violations in its route (shorts and end-of-line spacing among the head muxes), R3's failure at a larger size: the router repairs a marker only between nets that it routes. Since commit 0257f46 the ECO routes the marked nets again, then every net; that retry's run on T13 was cut off with the machine, so release 1.5's run is its first to the end |

## Using the repository

The test command, run by CI on every landing:

    make ci

It runs signoff's lock, design and bench checks with mutants and coverage
on both levels, each with its own testbench, the four-state reset run, the
partition's flow through placement with its floorplan and scan chain checks,
the top's synthesis, and signoff's early constraint check on both levels, as
four jobs side by side (488 s on a clean clone of commit 1502e05 with an
empty HOME, beside a timing ECO round of run T13; 550 s at commit 8804915
alone on the machine).

Other targets:

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS with the timing ECOs that are on, `signoff run --release --record` on each (`SIGNOFF_ARGS=` drops the release bars and the record), then `make checks`, `make views`, `make pins`, `make boundary` and `make view-accuracy` (4 h 51 min on a clean clone in run R6, before the release faults and the views' accuracy) |
| `make signoff-top TOP_BUILT=1` | the top's whole `signoff run` again on its built databases, with the release bars and writing its figures to runs/signoff.csv (`signoff-link` likewise) |
| `make view-accuracy` | each level's views against flat timing at the worst setup and hold pin of every pin group, at SS and FF, on sign-off's netlists and parasitics (run V1) |
| `make checks` | the project's checks on the final databases (below) |
| `make top-final`, `make link-abstract` | one level to GDS (the partition with its hand-off views) |
| `make link-eco`, `make top-eco` | one level's timing ECO on its routed database, with a database, parasitics and GDS of its own (the top's after a clock ECO that balances its clock groups again on sign-off's extraction, then two timing rounds, a useful-skew ECO that moves the taps of groups that capture setup misses within the port register window and no later than the clock's latest sink, and buffers register clock pins over the slew limit, and a third timing round, each timed on sign-off's extraction of the database before it; on by default, `LINK_ECO=0` or `TOP_ECO=0` turns it off, `TOP_ECO_ROUNDS=2` stops after the second round) |
| `make views` | the hand-off views of both levels into build/views: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode (doc/integration.rst) |
| `make pins` | doc/pins.rst, each level's pins by bus, edge and layer, from the final databases |
| `make bumps` | signoff/rsq_top.bumps.toml, the micro-bump feed points of the top's static drop analysis in the bump pattern that the integration notes require, from its final database's M9 straps |
| `make bump-pitch` | the top's static drop of both rails at bump pitches of 50, 75 and 100 um, each from sign-off's own analysis on its own feed points (scripts/bump_pitch_drop.sh, about 10 min a pitch) |
| `make fault-inputs` | links each level's final netlist and parasitics into build/faults/signoff for the flat timing fault; `make signoff` runs it before the top's sign-off |
| `make boundary` | doc/boundary_slack.rst, the flat worst slack through each pin group of each partition instance, from `make check-flat` |
| `make link-place`, `make top-place` | one level's flow through placement, into build/ |
| `make model` | the two Murphi protocol models (needs Debian's rumur; outside CI) |
| `make help` | every target |

The project's own checks measure what `signoff` does not. Each one has a
fault in the top's sign-off configuration (a `[[fault]]` with its bad input
under tests/cases/), which `signoff run` plants in a copy of the project and
its build, and which the check must catch.

| Target | Script | What it checks |
|---|---|---|
| `check-four-state` | scripts/four_state_reset.sh | Icarus from unknown state; no control output unknown after reset |
| `check-scan-shift` | scripts/scan_shift_sim.sh | every chain of the assembled netlists traced and flushed |
| `check-flat` | scripts/flat_timing.sh | flat setup and hold across both levels with sign-off's parasitics, both modes, and the core clock spread (100 ps) |
| `check-idle-power` | scripts/idle_power.sh | idle against workload standard-cell power from the bench's runs (15%) |
| `check-slvt` | scripts/check_slvt_share.tcl | SLVT share over both levels (32%) |
| `check-utilization` | scripts/check_utilization.tcl | partition utilization and plain channel widths |

In `signoff run --only faults` on the build of the release run R6, at
commit d54e2a3, every fault was caught and every check passed on a clean
copy. The run used a copy of signoff/rsq_top.toml without the release flags,
because `--release` refuses `--only`, and took 1,691 s with two faults at a
time (`-j 2`). The times below are those of the check on the clean copy and
with its fault.

| Target | Fault (tests/cases/) | What fails | Time, clean and faulted |
|---|---|---|---|
| `check-four-state` | four_state_noc_vld_reset.patch: the NoC valid register without its reset | `noc_vld` unknown from the first cycle after reset | 1 s, 1 s |
| `check-slvt` | slvt_swap.tcl: 45% of the partition's logic cells swapped to SLVT | 35.89% SLVT over both levels | 2 s, 3 s |
| `check-utilization` | channel_wide.tcl: the top's die 12 um wider to the west | four outer channels of 14.16 um | 1 s, 3 s |
| `check-scan-shift` | scan_chain_break.sh: one scan input in the partition's netlist tied to 0 | the eight partition chains, each stuck after 342 flops | 186 s, 182 s |
| `check-idle-power` | idle_gate_open.sh: the partition's datapath clock gate held open | idle ratio 0.1924 (0.0890 clean) | 651 s, 652 s |
| `check-flat` | flat_clock_late.sh: the top's clock net into `u_link3` 100 times as resistive | core clock spread 130.3 ps at SS, and setup and hold | 665 s, 647 s |
| the partition's bench (its release-to-credit figure) | late_release_credit.patch, in the partition's configuration: `rel` reaches the credit counter four cycles late | every run fails, nine of them at 6 cycles (run B3) | 87 s for the faults check |

The idle power and flat timing faults are planted only with `--release`.
The other four take 319 s in every sign-off of the top (`signoff run
signoff/rsq_top.toml --only faults -j 2`, on the same build). A
fault's copy of the build holds only the report of a sign-off run's folder,
so the flat timing fault reads each level's final netlist and parasitics
from build/faults/signoff, which `make fault-inputs` links before the top's
sign-off (the flow's final extraction equals sign-off's but for the names'
escapes).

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
