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

![The routed top of the release run R9, 197.7 x 578.1 um, M1 to M4: eight partitions in two columns beside the spine, each with its register files in two rows, and the port buffers in the outer channels](runs/img/rsq_top_r9.png)

## Release

The present release is 1.6, built by the release run R9
(runs/r9_release.rst), a `make signoff` on a clean clone of d7934ad that
went on from the top's third timing round at d1d06b1 after OpenROAD had
crashed there;
runs/index.rst (Release history) names its commit. The partition gives
**SIGNOFF PASS** at the release bars (30 items). The top gives SIGNOFF FAIL
at the release bars on its goals check alone: its locked copy of the
release-to-credit goal has no figure, since the top's bench cannot see a
partition's `rel` pin (a row in signoff/pending; the partition's bench
measures the goal at that pin, 2 cycles against 5). Every other check of the top passes, its lock, its six planted faults
and its record check against the committed runs/signoff.csv among them,
and flat timing and every project check pass. Release 1.6
is therefore not signed off at the top while that row stands. Release 1.4
(commit 5edf763, run R6) is the last signed-off release. The earlier
releases are in runs/index.rst.

Release 1.6 repairs three defects of release 1.5:

- STATUS[2] reads 1 in the read directly behind a configuration write: the
  transfer counts as running from the data phase of the write that starts
  it.
- A partition drops a flit in assembly when it sees its enable fall, so a
  link taken down inside a flit keeps no credit, does not count as holding
  a flit and no longer blocks an immediate skip or keeps its clock gate
  open. The closed flit is not counted as a framing error (specification,
  Credits).
- The release run compares its figures with the committed
  runs/signoff.csv and does not write it; `make record` writes the rows in
  a run of their own, to be reviewed and committed with the change that
  moved them.

Run R8 (runs/r8_release.rst) built the repaired design target by target
in the working build folder and made the two flow changes that it needed
(the first timing round's setup repair kept to threshold voltage swaps,
and a reset tree ECO for its one flat miss); its build folder was lost
before its last checks had given a result, and R9 built the design again
from its sources.

## Targets and results

Figures are from the release run R9 of release 1.6 on its final databases, unless a
row names another run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition +9.9 ps; top +0.8 ps (sign-off, `sel_q3[7]` into the spine stage); flat +0.7 ps, +6.4 ps on the paths across the boundary | R9 | met |
| hold at FF | partition +3.2 ps; top +4.4 ps (+17.2 ps at SS) (sign-off); flat +4.4 ps at FF and +1.3 ps at SS, +11.3 ps across the boundary, in both modes | R9 | met |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 (top bench) | R9 | met on RTL and netlists |
| last beat to release, at most 12 cycles | 10 with one spine stage | R9 | met |
| release to credit at the partition port, at most 5 cycles | 2 for every release, from the strobe at the partition's `rel` pin to its credit at `lnk_crd`, single, back to back and in bursts that fill the credit port, with link traffic (partition bench); the top's bench infers 2 from the NoC port (`inferred_release_to_credit_cycles`) | R9 | met at the partition; the top's copy of the goal is pending |
| SLVT at most 32% of cells | 3.84% over both levels (5,626 of 146,366 logic cells) | R9 | met |
| partition utilization 52% at RTL freeze | 53.7% routed (49 to 55% allowed by the check) | R9 | met |
| plain channels at most 10 um | 2.16 to 2.40 um outer channels, with rows for the port buffers; partitions abut | R9 | met |
| core clock skew 100 ps across both levels | 90.2 ps at SS (79.9 ps on early arrivals), 58.8 ps at FF, over every `core_clk` flop and register-file clock pin of both levels (flat); the latest sinks are the spine stage's registers, whose clock group stands one delay stage after its target | R9 | met |
| port register skew 5% of the period (44.5 ps) at each level | partition 7.8 ps at SS; top 30.7 ps at SS (`core_clk`), 21.5 ps at TT, 15.6 ps at FF | R9 | met |
| static IR drop 3% (1.5% a level) | partition 0.94% VDD, 0.86% VSS; top 0.69% VDD, 0.70% VSS, fed at micro-bumps every 50 um a rail in rows that hold both rails | R9 | met at each level |
| idle power at most 15% of full load | 0.0859: 5.74 mW idle against 66.88 mW in the workload, standard cells of both levels | R9 | met |
| clock pin slew 60 ps at TT | partition 30.8 ps; top 35.4 ps, with no buffer added after routing | R9 | met |
| mutants 85% / 70% | partition 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | R9 | met |
| coverage 90% of lines and branches | partition 100% and 100%; top 98.96% and 98.02% | R9 | met |
| scan shift, four-state reset | ten chains traced and flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's); four-state reset passes | R9 | met |

The partition's sign-off at the release bars passes all 30 items, its
planted late credit among them; power 46.3 mW at TT in its bench's
workload. The top's worst hold path at FF is from
`u_cfg_sync/xfer_start[3]` into a scan input of `u_ahb_regs` (+4.4 ps);
its power is 388.8 mW at TT in the workload run, 370.3 mW of it the
partitions. Flat timing reads the worst clock pin slew at 44.0 ps at SS
and 34.5 ps at FF (`core_clk`), 25.0 and 18.0 ps (`hclk`). The time from
the mean clock arrival at a partition's registers to its `rst_n` (R7:
192.9 to 289.8 ps at FF against 80 ps promised) was not taken in R8 or
R9.

## Open

| Item | State |
|---|---|
| the top's copy of the release-to-credit goal | pending (signoff/pending): the locked limit asks the top's bench for a figure at a partition's `rel` pin, which it cannot see. The partition's bench measures it there (2 cycles, goal met), and the top prints its inferred figure as `inferred_release_to_credit_cycles`. While the row stands the top cannot pass at the release bars |
| scan capture (design review G3) | a capture loads unknown read data from the register files into `u_prefetch/raw` (`make check-scan-capture` on R7's netlists: 288 unknown bits at the scan outputs from one pattern, all in `u_link2/u_prefetch/raw`; 1,192 from four patterns on the partition alone); not run on R8's or R9's netlists. The functional ECO that passes the write data to the read side in test mode (rtl/patches/g3_capture.patch, `make link-g3`, whose route had not finished clean) was written for release 1.5's partition database and runs at commit cf065fd on it; the layout of 1.6 does not take it, and it stays in the tree outside `make signoff` and CI |
| the ECO's routing | in R8 the top's first timing round with its whole repair left 1,102 routing violations that neither the passes over the nets that the markers name nor a route of every net removed; the round now swaps threshold voltages alone for setup (runs/r8_release.rst, The first round's route). The DRT-1231 retry of eco_util.tcl ran in R8 and R9 (the clock ECO, one pin each) and routed clean. In R9 OpenROAD crashed in the third round's repair while it weighed a buffer's removal, so buffer removal is out of every round since d1d06b1 |
| the spine stage's clock group | stands one delay stage (22.7 ps at SS in R9) after its target after the clock ECO, which moves a tap only by whole stages; it caused R8's hold misses from `u_link0` and `u_link1` into the stage (fixed by hold buffers) and sets the core clock's latest sink (spread 90.2 ps of 100 at SS in R9) |
| the top's setup margin | +0.8 ps at SS in R9 (+2.9 ps in R8) on the head muxes' select `sel_q3[7]` into the spine stage: met, but with the least margin of any release; a change that moves the top's figures may turn it negative |
| the partitions' `rst_n` view | the partition's view gives `rst_n` a setup requirement 17.3 ps kinder than flat timing at SS (`make view-accuracy` on R9; 17.7 ps on R8), which hid R8's one flat miss from the top's timing rounds; the reset tree ECO mends the path, not the view |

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
| `make signoff` | both levels from a clean checkout to GDS with the timing ECOs that are on; on each level `signoff run --release`, whose record check compares the main figures with the committed runs/signoff.csv, which the run leaves as it is (`SIGNOFF_ARGS=` drops the release bars); then `make checks`, `make views`, `make pins`, `make boundary` and `make view-accuracy` (`make signoff-checks` runs the top's sign-off and everything after it on built databases). Run R9 took 6 h 11 min on a clean clone (14:40 to 20:51), 28 minutes of it stopped after OpenROAD's crash in the top's third timing round; run R8 ran its targets one by one |
| `make signoff-top TOP_BUILT=1` | the top's whole `signoff run` at the release bars again on its built databases (`signoff-link` likewise) |
| `make record` | the recorded figures of both levels written anew into runs/signoff.csv from the built databases (`record-link`, `record-top`), by a run of the checks that give them with `--record`; you review the rows and commit them with the change that moved them, before the release run |
| `make view-accuracy` | each level's views against flat timing at the worst setup and hold pin of every pin group, at SS and FF, on sign-off's netlists and parasitics (run V1) |
| `make checks` | the project's checks on the final databases (below) |
| `make check-scan-capture` | four-state scan capture on the assembled final netlists: one pattern loaded, one capture edge with `scan_en` low, unknown bits at the scan outputs counted (scripts/scan_capture_sim.sh, about an hour); not among the checks while design review G3 is open (R7 failed it; not run on R9) |
| `make link-g3` | the functional ECO for the register files' test-mode bypass (design review G3) and its change list (scripts/eco_change_list.py), written for release 1.5's partition database: it runs at commit cf065fd on that database, not on 1.6's, and is not part of `make signoff` or CI |
| `make top-final`, `make link-abstract` | one level to GDS (the partition with its hand-off views) |
| `make link-eco`, `make top-eco` | one level's timing ECO on its routed database, with a database, parasitics and GDS of its own (the top's after a clock ECO that balances its clock groups again on sign-off's extraction, then two timing rounds, a useful-skew ECO that moves the taps of groups that capture setup misses within the port register window and no later than the clock's latest sink, and buffers register clock pins over the slew limit, and a third timing round, each timed on sign-off's extraction of the database before it, the first repairing setup by threshold voltage swaps alone, then the reset tree ECO, which swaps the buffers and inverters from `spine_rst_n` to the partitions' reset pins to SLVT in place; on by default, `LINK_ECO=0` or `TOP_ECO=0` turns it off, `TOP_ECO_ROUNDS=2` stops after the second round) |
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

In release 1.6's sign-off (run R9, `--release`) the top's faults check
caught all six (1,721 s) and the partition's caught the late credit
(127 s).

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
