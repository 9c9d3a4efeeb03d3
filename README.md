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

![The routed top of the release run R1, 197.7 x 578.1 um, M1 to M4: eight partitions in two columns beside the spine, each with its register files in two rows, and the port buffers in the outer channels](runs/img/rsq_top_r1.png)

## Release

Release 1.0 is commit 8d5b527, as built by the release run R1
(runs/r1_release.rst): `make signoff` on a clean clone, with both levels'
layouts built at commit 7f2eb58, the top's ECO at 557ef8b and its sign-off
and checks at 8d5b527, which differ from 7f2eb58 only in make's handling of
the top's GDS and in the pending items (the record gives each step). Release 1.0 is **not signed off**: the
partition gives SIGNOFF PASS, the top gives SIGNOFF FAIL on setup and is open
on its clock pin slew (see Status). The RTL was frozen at commit 8739cab
(doc/plan.rst, RTL freeze); two changes came after freeze, each with its
reason in its commit: the partition's clock gates for idle power (e3f2775)
and the NoC output registers' enable (7f2eb58).

## Targets and results

Figures are from run R1 unless a row says otherwise (runs/index.rst lists the
runs). The project's checks ran on the release's final databases in the same `make signoff`.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition +13.5 ps (sign-off); top -50.7 ps after its ECO, 198 endpoints on the head AND-OR chain into the spine stage and the merge's release loop (sign-off); flat -50.7 ps | R1 7f2eb58 | open at the top |
| hold at FF | partition +3.2 ps (sign-off); top +5.8 ps (sign-off); flat +5.8 ps | R1 7f2eb58 | met |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 | R1 bench | met on RTL and netlists |
| last beat to release, at most 12 cycles | 10 with one spine stage | R1 bench | met |
| release to credit at the partition port, at most 5 cycles | 2, from the release strobe at a partition's `rel` pin to the credit at its `lnk_crd` pin | R1 bench | met |
| SLVT at most 32% of cells | 3.56% over both levels | R1 | met |
| partition utilization 52% at RTL freeze | 54.0% routed (49 to 55% allowed by the check) | R1 | met |
| plain channels at most 10 um | 2.16 um outer channels, with rows for the port buffers; partitions abut | R1 | met |
| core clock skew 100 ps across both levels | 84.9 ps at SS, 77.5 ps at FF, over every `core_clk` flop and register-file clock pin of both levels (flat) | R1 | met |
| static IR drop 3% (1.5% a level) | partition 0.81%; top 0.36% VDD, 0.52% VSS | R1 | met at each level |
| idle power at most 15% of full load | 0.0694: 4.50 mW idle against 64.8 mW in the workload, standard cells of both levels | R1 | met |
| clock pin slew 60 ps at TT | partition 32.5 ps; 210.2 ps on 67 pins of the merge branch | R1 | open at the top |
| mutants 85% / 70% | top draw 29 of 30 and 16 of 20 (96.7% and 80.0%) | R1 | met |
| coverage 90% of lines and branches | 98.9% lines, 98.0% branches | R1 | met |

## After release 1.0

Run T8 (runs/t8_top_hand_tree.rst) rebuilt the top from R1's placement with
the merge branch's clock tree built by hand, the spine stage's clock lagged
two delay stages for the head AND-OR chain, and the ECO in rounds timed on
sign-off's extraction. Run T9 (runs/t9_top_spine_tree.rst) built the spine
branch's tree by hand as well. Its routed database went through a clock ECO
that balances the clock groups again on sign-off's extraction, with the
spine stage's lag taken back to one stage, a first timing round, a second
clock ECO that lags the NoC output registers one stage, and a third timing
round. Since commit 506ea3d the flow takes the port budgets' reference
register that sign-off's slow-corner session takes, so the ECO and sign-off
read the same worst path. Sign-off and the project's checks ran on T9's
round 3 with R1's partition: the top's sign-off gives **SIGNOFF PASS**
(recorded in runs/signoff.csv), as the partition's does at its level.

| Target (specification) | R1 | T8 | T9 round 3 | State in T9 |
|---|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | top -50.7 ps, 198 endpoints; flat -50.7 ps | top -10.6 ps, 109 endpoints; flat -15.9 ps | top +0.7 ps; flat -22.2 ps on 3 endpoints, the spine's reset register into three partitions' reset registers, which the top's timing through the partition's view reads at +23.2 ps; inside the top +9.5 ps | met at the top; open flat |
| hold at FF | top +5.8 ps; flat +5.8 ps | top +5.7 ps; flat -6.3 ps | top +4.7 ps (+6.2 ps at SS); flat +4.7 ps | met |
| core clock skew 100 ps across both levels | 84.9 ps at SS | 112.7 ps at SS, 70.9 ps at FF | 86.2 ps at SS, 53.6 ps at FF | met |
| clock pin slew 60 ps at TT | 210.2 ps, 67 pins | 91.1 ps, 34 pins | 50.6 ps | met |
| static IR drop 1.5% a level | top 0.52% | top 0.52% | top 0.52% | met |
| SLVT at most 32% | 3.56% | 3.33% | 3.54% | met |
| idle power at most 15% | 0.0694 | 0.0829 | 0.0993 (6.65 mW idle against 67.0 mW) | met |
| scan shift, four-state reset | pass | pass | pass | met |

T9's figures come from a sequence of ECOs that a rebuild with the committed
flow does not repeat step for step (the record says how), and no clean-clone
release run has been made since R1, so release 1.0 stays R1.

## Status

Closed: the specification, interface and integration notes (doc/), the
review table with the reviews of the top's clock tree and of the clock gating
after freeze, the Murphi models (`make model`), the RTL of both levels, the
testbench (every reset at its minimum length, release to credit at the
partition's pins), mutants and coverage in CI, the hand-off views (`make
views`), the pin assignment (`make pins`, doc/pins.rst) and the boundary table
(`make boundary`, doc/boundary_slack.rst), a timing ECO stage on each level's
routed database, and `make signoff` from a clean clone (run R1).

The partition passes sign-off whole at its level (R1, as in run L7), and
the top passes it whole at its level in run T9 round 3, with the ECO
sequence that its record gives. The top's clock tree is built by function (doc/plan.rst, Top tree), its grid is
derived from the partitions' current and thinned over the spine, every port
has a buffer in the outer channels' rows, and the idle power ratio and the
skew across both levels pass on the assembled pair.

Open, each with its figure and cause in signoff/pending (figures from run
T9 round 3, the latest):

- flat setup, -22.2 ps on 3 endpoints from the spine's reset register into
  three partitions' reset registers, which the top's timing through the
  partition's view reads at +23.2 ps; the 45 ps between them is not yet
  explained;
- a release run with the flow as it now stands, whose top would be signed
  off again on its own databases: T9 ran its clock ECOs and timing rounds in
  an order that `make top-eco` does not repeat, and two of its rounds
  stopped in the tool before the scripts were changed.

A known weakness, not a sign-off item: scan capture can load unknown read
data from the register files, whose read gates take `scan_en` (design
review case G3). The release includes no capture patterns.

T9 round 3's top is signed off at its level (SIGNOFF PASS), beside R1's
partition, which passes at its own; flat timing of the pair still misses
on the three reset paths above. Release 1.0 (R1) is not signed off.

## Using the repository

The test command, run by CI on every landing:

    make ci

It runs signoff's lock, design and bench checks on both levels with mutants
and coverage on the top, the four-state reset run, the partition's flow
through placement with its floorplan and scan chain checks, the top's
synthesis, and signoff's early constraint check on both levels, as four jobs
side by side (621 s on a clean clone of commit fb1f0a3, with an empty HOME).
Other targets:

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS with the timing ECOs that are on, `signoff run` on each, then `make checks`, `make views`, `make pins` and `make boundary` |
| `make checks` | the project's checks on the final databases (below) |
| `make top-final`, `make link-abstract` | one level to GDS (the partition with its hand-off views) |
| `make link-eco`, `make top-eco` | one level's timing ECO on its routed database, with a database, parasitics and GDS of its own (the top's after a clock ECO that balances its clock groups again on sign-off's extraction, then in two rounds, each timed on sign-off's extraction of the one before; on by default, `LINK_ECO=0` or `TOP_ECO=0` turns it off) |
| `make views` | the hand-off views of both levels into build/views: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode (doc/integration.rst) |
| `make pins` | doc/pins.rst, each level's pins by bus, edge and layer, from the final databases |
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
