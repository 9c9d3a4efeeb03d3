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

![The routed top of the release run R7, 197.7 x 578.1 um, M1 to M4: eight partitions in two columns beside the spine, each with its register files in two rows, and the port buffers in the outer channels](runs/img/rsq_top_r7.png)

## Release

The present release is 1.5, commit 30bd2a0, built by the release run R7
(runs/r7_release.rst), a `make signoff` on a clean clone. It is **not
signed off**. The partition gives SIGNOFF PASS at the release bars (30
items). The top gives SIGNOFF FAIL at the release bars, 28 of 34 checks passing:
its setup misses by 18.2 ps at SS on two merge paths, its locked copy of
the release-to-credit goal has no figure, since the top's bench cannot see
a partition's `rel` pin, and the planted flat timing fault cannot be told
apart from the clean design, whose flat timing fails on the same paths
(each is a row in signoff/pending). Release 1.4 (commit 5edf763, run R6) is the last
signed-off release. The earlier releases are in runs/index.rst (Release
history).

Release 1.5 holds the corrections of the hand-off review of 1.4 (design
review, H1 to H7): timing views true on both edges, the release's own rows
in runs/signoff.csv, release to credit measured at the partition's pins by
the partition's own bench, `scan_en` timed in the shift mode, feed points
written from the signed-off database with both rails alike, and a planted
fault for each of the project's checks.

## Targets and results

Figures are from the release run R7 of release 1.5 on its final databases,
unless a row names another run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition +7.6 ps; top -18.2 ps (two merge paths, sign-off); flat -18.2 ps on the same two paths, +8.5 ps on the paths across the boundary | R7 | missed at the top |
| hold at FF | partition +2.5 ps; top +1.6 ps (+7.5 ps at SS) (sign-off); flat +4.2 ps at FF and +7.5 ps at SS, +18.4 ps across the boundary, in both modes | R7 | met |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 (top bench) | R7 | met on RTL and netlists |
| last beat to release, at most 12 cycles | 10 with one spine stage | R7 | met |
| release to credit at the partition port, at most 5 cycles | 2 for every release, from the strobe at the partition's `rel` pin to its credit at `lnk_crd`, single, back to back and in bursts that fill the credit port, with link traffic (partition bench); the top's bench infers 2 from the NoC port (`inferred_release_to_credit_cycles`) | R7 | met at the partition; the top's copy of the goal is pending |
| SLVT at most 32% of cells | 3.70% over both levels (5,476 of 147,853 logic cells) | R7 | met |
| partition utilization 52% at RTL freeze | 54.0% routed (49 to 55% allowed by the check) | R7 | met |
| plain channels at most 10 um | 2.16 to 2.40 um outer channels, with rows for the port buffers; partitions abut | R7 | met |
| core clock skew 100 ps across both levels | 59.3 ps at SS (56.2 ps on early arrivals), 45.3 ps at FF, over every `core_clk` flop and register-file clock pin of both levels (flat) | R7 | met |
| port register skew 5% of the period (44.5 ps) at each level | partition 13.9 ps; top 14.8 ps at SS (`core_clk`), 11.7 ps at TT, 8.7 ps at FF | R7 | met |
| static IR drop 3% (1.5% a level) | partition 0.90% VDD, 0.97% VSS; top 0.69% VDD, 0.70% VSS, fed at micro-bumps every 50 um a rail in rows that hold both rails | R7 | met at each level |
| idle power at most 15% of full load | 0.0897: 5.98 mW idle against 66.64 mW in the workload, standard cells of both levels | R7 | met |
| clock pin slew 60 ps at TT | partition 34.7 ps; top 31.3 ps, with no buffer added after routing | R7 | met |
| mutants 85% / 70% | partition 29 of 30 and 20 of 20; top 29 of 30 and 16 of 20 | R7 | met |
| coverage 90% of lines and branches | partition 100% and 100%; top 98.9% and 98.0% | R7 | met |
| scan shift, four-state reset | ten chains traced and flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's); four-state reset passes | R7 | met |

The partition's sign-off at the release bars passes all 30 items, its
planted late credit among them; power 46.3 mW at TT in its bench's
workload. The top's worst hold path is from `noc_rdy` into the NoC queue's free count (+1.6 ps at FF); its power is 388.6 mW at TT in the workload run, 370.6 mW of it the partitions. Flat timing at FF puts `rst_n` 192.9 to 289.8 ps after the mean clock arrival at each partition's registers (80 ps promised), and the worst clock pin slew at 47.3 ps at SS and 31.6 ps at FF (`core_clk`), 23.9 and 16.3 ps (`hclk`).

## Open

| Item | State |
|---|---|
| the top's setup | -18.2 ps at SS on `u_merge/next_seq[0]` to `s2_dirty_any` and `s3_dirty_any`, two spine crossings on long wires that the third timing round could not mend (runs/r7_release.rst, The top's miss); pending in signoff/pending. A fix needs a new release run |
| the top's copy of the release-to-credit goal | pending (signoff/pending): the locked limit asks the top's bench for a figure at a partition's `rel` pin, which it cannot see. The partition's bench measures it there (2 cycles, goal met), and the top prints its inferred figure as `inferred_release_to_credit_cycles`. While the row stands the top cannot pass at the release bars |
| scan capture (design review G3) | a capture loads unknown read data from the register files into `u_prefetch/raw` (`make check-scan-capture` on R7's netlists: 288 unknown bits at the scan outputs from one pattern, all in `u_link2/u_prefetch/raw`; 1,192 from four patterns on the partition alone). Release 1.6 is to fix it by a functional ECO on 1.5's partition that passes the write data to the read side in test mode (rtl/patches/g3_capture.patch, `make link-g3`), whose route has not yet finished clean |
| the ECO's routing | every ECO route of R7 finished with no violation, so the retries of eco_util.tcl (DRT-1231 and marked nets) have not run in a release; in trials of the register files' bypass ECO the router met DRT-1231 on pins of cells that the ECO had not touched |

## Using the repository

The test command, run by CI on every landing:

    make ci

It runs signoff's lock, design and bench checks with mutants and coverage
on both levels, each with its own testbench, the four-state reset run, the
partition's flow through placement with its floorplan and scan chain checks,
the top's synthesis, and signoff's early constraint check on both levels, as
four jobs side by side (1,125 s on a clean clone of commit 9788958 with an
empty HOME and the machine otherwise idle, within CI's aim of 20 minutes;
1,030 s at commit 1733cde beside the checks of run R7; 488 s
at commit 1502e05 beside a timing ECO round; 550 s at commit 8804915 alone
on the machine).

Other targets:

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS with the timing ECOs that are on; on each level `signoff run --release`, whose record check compares the main figures with the committed runs/signoff.csv, which the run leaves as it is (`SIGNOFF_ARGS=` drops the release bars); then `make checks`, `make views`, `make pins`, `make boundary` and `make view-accuracy` (`make signoff-checks` runs the top's sign-off and everything after it on built databases). Run R7 took 6 h 27 min on a clean clone, with its recipe mended after the partition's first sign-off and the capture simulation, bump pitches and an ECO trial beside it |
| `make signoff-top TOP_BUILT=1` | the top's whole `signoff run` at the release bars again on its built databases (`signoff-link` likewise) |
| `make record` | the recorded figures of both levels written anew into runs/signoff.csv from the built databases (`record-link`, `record-top`), by a run of the checks that give them with `--record`; you review the rows and commit them with the change that moved them, before the release run |
| `make view-accuracy` | each level's views against flat timing at the worst setup and hold pin of every pin group, at SS and FF, on sign-off's netlists and parasitics (run V1) |
| `make checks` | the project's checks on the final databases (below) |
| `make check-scan-capture` | four-state scan capture on the assembled final netlists: one pattern loaded, one capture edge with `scan_en` low, unknown bits at the scan outputs counted (scripts/scan_capture_sim.sh, about an hour); not among the checks while release 1.5 fails it |
| `make link-g3` | the functional ECO of release 1.6 on the partition's final database (design review G3) and its change list (scripts/eco_change_list.py); not part of `make signoff` yet |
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

In release 1.5's sign-off (run R7, `--release`) the top's faults check
caught five of the six (1,777 s) and the partition's caught the late credit
(149 s). The flat timing fault could not be told apart there, because flat
timing fails on the clean design with the top's setup miss (signoff/pending).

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
