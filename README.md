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

![The routed link partition, 71.7 x 143.4 um: ten register files in two rows with their pin channels, the link edge on the west and the spine edge on the east (run L3)](runs/img/rsq_link_l3.png)

## Targets and results

Figures name the run (runs/index.rst) and the commit that made them. The
design is not signed off: the partition is routed with timing and IR drop
still open, and the top is placed but not routed.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 889 ps at SS with OCV, setup | partition routed: -3.0 ps at one output port, register paths met; top placed with scan: -1.3 ps, after its clock tree -192 ps | L3 48a7bd1; T2 eddbb79 | open |
| hold at FF | partition routed: -12.4 ps (cfg_pool port to its flop) | L3 48a7bd1 | open |
| 8 flits in 9 cycles (at least 888 per 1,000) | 888.9, and 888.9 with `noc_rdy` low one cycle in 100 | B1 746e5dd | met on RTL |
| last beat to release, at most 12 cycles | 9 | B1 746e5dd | met on RTL |
| release to credit, at most 5 cycles | -1 at the top ports; the partition asserts at most 5 at its own port in every run | B1 746e5dd | met on RTL |
| SLVT at most 32% of cells | 1.1% (partition routed), 2.5% (top placed) | L3, T2 | met so far |
| partition utilization 52% at RTL freeze | 51.8% placed (L2), 53.9% routed (L3) | L2 deeee77; L3 48a7bd1 | met at placement |
| plain channels at most 10 um | 2.16 um to the die edge; partitions abut | T1 58dd1be | met |
| core clock skew 100 ps across both levels | not measured across levels; signoff reads 32 ps inside the partition | L3 48a7bd1 | open |
| static IR drop 3% (1.5% a level) | partition 1.35%; top not routed | L3 48a7bd1 | open at the top |
| idle power at most 15% of full load | not measured | | open |
| mutants 85% / 70% | 27 of 30 and 18 of 20 (top draw, seed 1) | B2 06b50fb | met |
| coverage 90% of lines and branches | 98.9% lines, 98.0% branches | B2 06b50fb | met |

## Status

Closed: the specification and interface (doc/), the review table with both
reviews' cases, the two Murphi models (`make model`), the full-size RTL of both
levels with PREFETCH_DEPTH 4, the testbench whose twelve runs pass on the RTL of
both levels, mutants and coverage on the top, the partition's flow to GDS, and
the top's flow to placement.

Open, each with its figure in signoff/pending: the partition's last setup and
hold misses, three routing markers and its mutants draw (run L3); the top's
timing after its clock tree and its global route (107,776 overflow, run T2),
its GDS and whole sign-off; flat timing, clock skew across both levels, the
idle power ratio, the four-state reset run and the top's scan shift run. The
planned size of 214,000 cells was corrected to the measured one: 12,206 cells
a partition and 19,389 at the top at synthesis, about 117,000 in all.

## Using the repository

The test command, run by CI on every landing:

    make ci

It runs signoff's lock, design and bench checks on both levels with mutants
and coverage on the top, the partition's flow through placement with its
floorplan and scan chain checks, the top's synthesis, and signoff's early
constraint check on both levels. The whole sign-off of a level is
`signoff run signoff/rsq_link.toml` (or `rsq_top.toml`) after its flow has
reached GDS (`make link-final link-abstract`); no single `make signoff` target
rebuilds both levels and runs every project check yet. Other targets:

| Command | What it does |
|---|---|
| `make link-place`, `make top-place` | one level's flow through placement, into build/ |
| `make model` | the two Murphi protocol models (needs Debian's rumur; outside CI) |
| `make help` | every target |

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
| flow/ | flow settings and Tcl for each level, shared scan hooks |
| scripts/ | the project's own checks |
| designs/, signoff/ | signoff's design descriptions, configurations, limits and open items |
| doc/ | specification (plan.rst), interface, design review |
| runs/ | table and records of the runs that decided something |
