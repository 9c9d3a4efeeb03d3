# Link partition port budgets

Every port of `rsq_link` is registered on both sides, so each boundary path runs
from a flop in one level to a flop in the other within one `core_clk` period of
889 ps. The period less the setup uncertainty of 27 ps leaves 862 ps. The top's
tree reaches each partition's clock pin within 20 ps of its target (Goslarite-RSQ
specification, Clock tree), so the partition's mean clock arrival can lie up to 20 ps from the
top's. Every split therefore reserves 20 ps and shares the other 842 ps between
the partition and the top (and the link layer, for link ports). The partition's
SDC gives as the port delay everything outside the partition, which is the
outside share, the top's share and the 20 ps, counted from the mean clock
arrival at the partition's registers.

The top has no port delay at a partition pin. It times each boundary path
through the partition's Liberty views, whose arcs carry the partition's own
paths, so the top's share is what the view leaves of the period. The top's
timing includes its own clock arrival at the partition pin, so a partition
that meets its budget leaves the top at least the top's share as long as the
arrival error stays within the 20 ps.

## Functional mode

| Ports | Dir | Far end | Outside (ps) | Top (ps) | Reserve (ps) | Partition (ps) | Max delay (ps) | Min delay (ps) |
|---|---|---|---|---|---|---|---|---|
| `lnk_vld`, `lnk_sof`, `lnk_data` | in | top input port at the die edge | 315 | 45 | 20 | 482 | 380 | -20 |
| `lnk_crd` | out | top output port at the die edge | 355 | 45 | 20 | 442 | 420 | -20 |
| `rst_n` | in | spine reset register, fanned out to all eight partitions | | 640 | 20 | 202 | 660 | 80 |
| `cfg_en`, `cfg_pool`, `rel` | in | configuration copy (south end), merge release flop (north end) | | 642 | 20 | 200 | 662 | 0 |
| `head_vld`, `head_seq`, `head_bad`, `head_held` | out | merge compare and release flop (north end) | | 692 | 20 | 150 | 712 | 0 |
| `head_data`, `head_stat` | out | row AND-OR, spine stage (north end) | | 642 | 20 | 200 | 662 | 0 |
| `evt_crc`, `evt_lseq`, `evt_ovf`, `evt_cor`, `evt_unc` | out | error counters (south end) | | 642 | 20 | 200 | 662 | 0 |
| `scan_in` | in | top scan port at the south edge | 100 | 400 | 20 | 342 | 520 | -20 |
| `scan_out` | out | top scan port at the south edge | 100 | 480 | 20 | 262 | 600 | -20 |

The reserve comes out of the side that has room. On the link, credit and reset
pins the partition's share kept 194 ps or more of setup slack at SS in run L4,
so the partition gives the 20 ps. On the spine pins the partition's share is
little more than its boundary flop's clock-to-output and the pin buffer (the
window pins use 135 ps of their 150 ps in L4), so the top gives it.

The link ports reach the die edge across a plain channel of 2.16 um, so the top
needs only a short wire and a buffer (45 ps). The spine ports cross up to three
partition rows (about 430 um) of spine, so the top takes most of the period and
the partition keeps its boundary flops at the spine edge, next to their pins.
The window pins leave the partition 50 ps earlier than the other spine outputs,
because the merge compares them with the next sequence number before its release
flop. `rst_n` comes from one spine register whose buffer tree reaches all eight
partitions across the die, and the partition registers it once beside its pin
before its own tree fans it out, so the top takes most of the period. In run
T9 the top's route took 540 ps at SS from that register to `u_link3`'s pin, and
the old split (200 ps to the top, 642 ps to the partition) had let the partition
put two delay cells behind the pin (61 ps at FF, 219 ps at SS), which made flat
setup miss by 22.2 ps while the top's timing through the view read +23.2 ps.

`scan_en` and `test_mode` are held at 0 by case analysis in this mode, so the
scan ports carry no data in it. Their functional budgets are set by the top's
route between its scan ports (100 ps outside, see the top's constraints) and the
farthest row. In the flat timing of runs T5 and L4 at SS that route took about
375 ps in to `u_link1` and 456 ps out from it, counted as the flat path less the
partition's own part. The rest goes to the partition, because hold in shift
needs delay cells on `scan_in`. Under the old budget of 662 ps the flow's hold
delay cells found too little setup slack to put one in (run L4, `scan_in` to
`u_prefetch/raw[261]` SI at -5.8 ps at FF).

In the flow, `scan_en` and `test_mode` are freed and get a budget of 220 ps
outside with a minimum of -20 ps, as ports whose far end is a top port, so that
`scan_en` gets a buffer tree to every scan flop and clock gate.

## Minimum delays

Each level mends hold on its own side of the pin. A minimum delay states how
early the far end can change the data, counted from the partition's mean
arrival.

- The far end is a top port (`lnk_*`, `scan_in`, `scan_out`). The top port's own
  minimum delay is 0, counted from the top's mean arrival, and the top's route
  to the partition pin is too short to count on. The top's mean can lie 20 ps
  from the partition's, so the minimum delay is -20 ps and the partition holds
  these paths itself, with delay cells behind its input pins or in front of its
  output pins.
- The far end is the spine's reset register (`rst_n`). Its tree crosses the die
  to every partition, so the top can promise 80 ps: in run T9 the reset reached
  the nearest partition (`u_link4`) 85 ps after that partition's mean arrival at
  FF, and the top's own hold slack at the pin through the view was 153.8 ps or
  more. With 80 ps the partition's hold repair puts no delay cell behind the
  pin (run R2; its input buffer is an HB3xp67). The top's
  timing still holds the path at the pin against the view's real hold arc.
- The far end is another spine register (`cfg_*`, `rel`, `head_*`, `evt_*`). The
  minimum delay is 0 ps. The partition holds its own flops against data that
  changes at its mean arrival, and its outputs change no earlier than 8 ps after
  it. The top holds the rest of the path at the partition pin, where its own
  timing sees the view's arcs and its own clock arrival at the pin. In run T5 the
  clock-to-output of the spine registers and the spine route left every such path
  at least 25.9 ps of hold slack at FF in the flat timing.

## Scan shift mode

In shift mode `core_clk` runs at 100 MHz (10,000 ps) and the top's ports keep
4,000 ps outside. Every port of the partition gets a port delay of 5,000 ps,
which leaves the top 980 ps between one of its ports and the partition pin (the
whole 4,980 ps between a spine register and the pin), 20 ps for the arrival
error, and 4,973 ps to the partition. The minimum delays are those of the
functional mode: -20 ps on `lnk_*`, `scan_in` and `scan_out`, 80 ps on `rst_n`,
and 0 ps on the others. `scan_en` and `test_mode` are held at 1 by case analysis.

## Drive and load

Every input, `core_clk` included, is driven by `BUFx4_ASAP7_75t_R`, and every
output carries 5 fF, as at the top's pins.

## Support from runs L4 and T5

The routed partition of run L4, timed by itself against the old and the new
budgets (worst slack in ps, setup at SS and hold at FF, functional mode, with
sign-off's parasitics):

| Ports | Setup, old | Setup, new | Hold, old | Hold, new |
|---|---|---|---|---|
| `lnk_vld`, `lnk_sof`, `lnk_data` | 194.6 | 174.6 | 26.4 | 6.4 |
| `lnk_crd` | 217.4 | 197.4 | 92.3 | 72.3 |
| `rst_n` | 418.9 | 398.9 | 36.3 | 36.3 |
| `cfg_en`, `cfg_pool`, `rel` | 38.3 | 38.3 | 2.0 | 2.0 |
| window | 15.1 | 15.1 | 42.2 | 42.2 |
| `head_data`, `head_stat` | 19.2 | 19.2 | 35.2 | 35.2 |
| `evt_*` | 22.5 | 22.5 | 48.0 | 48.0 |
| `scan_in` | 19.5 | 161.5 | -5.8 | -25.8 |
| `scan_out` | 59.4 | 121.4 | 62.4 | 42.4 |

The `scan_in` hold miss under the new budget is what the next hardening must
mend, and it now has the setup slack for the delay cells. Every other group
meets the new budgets on the L4 database.

## Support from the flat timing of run R1

The flat timing of the release run R1 (both levels, sign-off's parasitics,
each partition copy by its instance path) gives the worst slack through each
pin group of each instance `u_link0` to `u_link7`, setup at SS and hold at
FF, in both modes, in every row and both orientations (the west column R0,
the east column mirrored). `make boundary` writes that table into
doc/boundary_slack.rst from the `make check-flat` run; the copy committed
there names the run and the databases that it came from.

The flat timing of run T5 with L4 showed hold misses from the link ports
(down to -14.2 ps at `u_link4`) and from `scan_in` (-8.7 ps at `u_link5`),
which led to the -20 ps minimum delays above, and setup misses on the window
and head pins, on the top's side of the boundary.
