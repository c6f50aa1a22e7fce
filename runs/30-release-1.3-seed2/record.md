# Release run with seed 2 committed, stopped before its seeds finished

`make release` was started from a clean clone of commit 7a9217c (the RTL of commit 4559e38, seed 2 committed) with an empty HOME and `PNR_TIMEOUT=7000`. This time no other place and route ran beside it, only its own testbenches and, for its first 45 minutes, one fresh-clone CI. Synthesis gave the netlist of run 29, and every seed placed exactly as in run 29 (placer wire 588,919, 546,841, 538,673 and 581,740 on seeds 1 to 4). The run was stopped before its seeds finished, so it gives no verdict.

## Router progress when stopped

| Seed | Router time | Arcs left | Run 29, same seed, with eight nextpnr |
|---|---|---|---|
| 1 | 4,996 s | 16,788 | finished after 5,705 s |
| 2 | 4,830 s | 17,170 | finished after 6,092 s |
| 3 | 4,494 s | 16,700 | 10,545 left at 5,457 s |
| 4 | 4,710 s | 26,998 | 13,318 left at 6,048 s |

```
rel seed 2: Info:     622000 |   164685     454137 |  537   463 |     17170|      19.49    4829.94|
run 29 seed 2 at 3,605 s: 37,631 arcs left; this run at 3,461 s: 37,714 arcs left
```

With half the load, seed 2 routed only about 4 % faster than in run 29, so the router times of run 29 come mainly from this netlist and its placement, not from the load. Seed 2 would need about 5,900 s against the 6,000 s allowed.

Every step that finished passed: synthesis, lint, the SRAM controller's ports, pins, derivations, unit testbenches, packing, the release cases (the listed `mf_model_walk_after_move` failing) and line coverage.

## Not done

- No seed finished, and the netlist smoke test, the four-state run, the seed rule, the PLL check, the bitstream and the images were never reached.
- `placement.png` is seed 2's placement drawn from the routed design of run 29, since this run placed it identically and wrote no routed design.
- The routing time of this netlist is the open problem. At the pace of this run seeds 1 and 2 would need about 5,500 and 5,900 s, and seeds 3 and 4 more, against 2,948 to 5,127 s for release 1.2's netlist on the same floorplan. The densest windows lie over the front table and host control.
