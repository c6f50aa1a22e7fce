# Unit sizes with header rewrite

The header rewrite upgrade may grow no unit row by more than a tenth of its size at release 1.0 (run 22). This record measures the rewrite RTL of commit 97276c9 the same two ways and judges it with `scripts/unit_growth.py`, which fails a row above a tenth.

## Changes measured

- Egress reads the profile at the header fetch, sends two edit beats ahead of the data, drops a push past 1514 bytes, counts the sent length and answers the profile fence. A new unit, the profile table, holds the 256 profiles in two block RAMs and belongs to the egress row.
- The TX MAC applies the edit words in its byte stream, and its input split writes one FIFO word a cycle.
- Host control takes the profile write, read and fence requests and counts the drops for length.

The egress was first written with the block RAM read of its output queue as before. Its read-write bypass for a read and write of the same word cost about 141 LUTs per unit, and it is never used, because the queue refuses writes while full, so the banks are marked `no_rw_check`. Without the bypass the static placer stalled with the block RAMs overlapping (33.3 % on seeds 1 to 3, and on the release RTL with only the attribute added), so each block RAM output is registered in the fabric before the bank multiplexer. That costs every frame one `clk_core` cycle, which the latency sum counts (*Derivations*).

## Result

`python3 scripts/unit_growth.py runs/22-rewrite-baseline build/unit_rows.csv build/ooc`, with `build/unit_rows.csv` from `scripts/unit_usage.py --csv` on the netlist of `make synth` and `build/ooc` from `make ooc UNIT=<unit> SEED=3` at the same commit (the units whose RTL did not change were run again and gave the release 1.0 figures exactly):

```
whole design  RGMII MAC                         5972   6514   +9.1%             10     10   +0.0%  ok
whole design  parser and input buffer           9646   9637   -0.1%             10     10   +0.0%  ok
whole design  lookup arbiter                     881    882   +0.1%              0      0   +0.0%  ok
whole design  front table                       4015   4371   +8.9%             84     84   +0.0%  ok
whole design  megaflow engine                   8409   8075   -4.0%             32     32   +0.0%  ok
whole design  install manager                   3721   3596   -3.4%             16     16   +0.0%  ok
whole design  SRAM controller                    599    604   +0.8%              0      0   +0.0%  ok
whole design  egress                            5077   5310   +4.6%             30     32   +6.7%  ok
whole design  fabric                             743    764   +2.8%              0      0   +0.0%  ok
whole design  host control                      6885   6731   -2.2%             11     11   +0.0%  ok
whole design  supervisor                        1652   1669   +1.0%              0      0   +0.0%  ok
alone         5 x egress + profile_table         4570   4759   +4.1%             30     32   +6.7%  ok
alone         host_ctrl                          8212   8539   +4.0%             11     11   +0.0%  ok
growth: pass, every row within 10%
```

| Unit alone (seed 3, 120 MHz) | Logic cells | Flip-flops | DP16KD | MHz | Ports in, out |
|---|---|---|---|---|---|
| egress, port 0 | 917 (914) | 1,313 (946) | 6 | 139.74 (148.30) | 1, 0 |
| egress, port 4 | 1,414 | 1,508 | 6 | 126.21 | 1, 0 |
| profile table | 174 | 321 | 2 | 178.35 | 1, 0 |
| host control | 8,539 (8,212) | 5,586 (5,527) | 11 | 123.05 (130.89) | 1, 0 |

Release 1.0 figures are in parentheses. Synthesis of the whole design gives 41,900 LUT4 (40,947), 45,529 flip-flops (42,363) and 195 of 208 DP16KD (193), and packing 58,262 logic cells.

## Not measured, and weak points

- The MAC has no out-of-context run. Its whole-design row grew 9.1 %, close to the limit, and a synthesis of `rgmii_mac` alone gave 891 and 983 LUT4 before and after (+92).
- The front table's RTL did not change, yet its whole-design row grew 8.9 %, because ABC maps the flattened design at once. The whole-design figures are within the noise of such a change, as run 22 found.
- Egress port 4 has no release 1.0 figure alone. The MHz figures of single seeds vary, and only the cell counts are judged.
- `unit_growth.py` failed as it should with `--limit 0.05` on the same figures (RGMII MAC, front table and egress over).
