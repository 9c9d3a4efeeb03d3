# Link partition port budgets

Every port of `rsq_link` is registered on both sides, so each boundary path runs
from a flop in one level to a flop in the other within one `core_clk` period of
889 ps. The period less the setup uncertainty of 27 ps (862 ps) is split between
the partition and the top. The partition's SDC gives the top's share (and the
link layer's share for link ports) as the port delay, counted from the mean
clock arrival at the partition's registers. Every `-min` delay is 0 ps, so each
level holds its own paths against the hold uncertainty of 8 ps.

## Functional mode

| Ports | Dir | Far end | Outside (ps) | Top (ps) | Partition (ps) | Port delay (ps) |
|---|---|---|---|---|---|---|
| `lnk_vld`, `lnk_sof`, `lnk_data` | in | top input pins at the die edge | 315 | 45 | 502 | 360 |
| `lnk_crd` | out | top output pins at the die edge | 355 | 45 | 462 | 400 |
| `rst_n` | in | reset pipeline flop beside the row | | 200 | 662 | 200 |
| `cfg_en`, `cfg_pool`, `rel` | in | configuration crossing (south end), merge release flop (north end) | | 662 | 200 | 662 |
| `head_vld`, `head_seq`, `head_bad`, `head_held` | out | merge compare and release flop (north end) | | 712 | 150 | 712 |
| `head_data`, `head_stat` | out | row AND-OR, output queue (north end) | | 662 | 200 | 662 |
| `evt_crc`, `evt_lseq`, `evt_ovf`, `evt_cor`, `evt_unc` | out | error counters (south end) | | 662 | 200 | 662 |
| `scan_in` | in | previous chain segment | | 662 | 200 | 662 |
| `scan_out` | out | next chain segment | | 662 | 200 | 662 |

The link ports reach the die edge across a plain channel of at most 10 um, so
the top needs only a short wire and a buffer (45 ps). The spine ports cross up
to three partition rows (about 450 um) of spine, so the top takes most of the
period and the partition keeps its boundary flops at the spine edge, next to
their pins. The window ports leave the partition 50 ps earlier than the other
spine outputs, because the merge compares them against the next sequence number
before its release flop. `rst_n` fans out to every flop of the partition, so the
partition takes most of its period for the buffer tree.

`scan_en` and `test_mode` are held at 0 by case analysis in this mode.

## Scan shift mode

In shift mode `core_clk` runs at 100 MHz (10,000 ps). Every data input and
every output gets a port delay of 4,000 ps, which leaves 5,973 ps to the
partition. `scan_en` and `test_mode` are held at 1 by case analysis.

## Drive and load

Every input, `core_clk` included, is driven by `BUFx4_ASAP7_75t_R`, and every
output carries 5 fF, as at the top's pins.
