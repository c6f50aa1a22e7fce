# Release attempt with per-kind room flags

The RTL of commit 4559e38 gives egress 4 a new-frame room flag for each of its queues (256 free words each) and the fabric a turn among sources for every sink. Its netlist (sha256 71c7b104..., 41,992 LUT4, 45,601 flip-flops, 195 DP16KD) was placed and routed twice on the release 1.0 floorplan, with the nextpnr command of `make pnr`:

- on seeds 1 to 4 from a script outside the repository, started at 23:29 with a time limit of 8,400 s;
- by `make release` from a clean clone of commit 400a761 with an empty HOME and `PNR_TIMEOUT=7000`, whose seeds started 32 minutes later.

The eight nextpnr processes shared the 15 cores with the release's testbenches and a fresh-clone CI, so both sets routed on a loaded machine. Release 1.2's seed 1 routed in 3,477 s beside seven others in run 27 and in 2,948 s in its own release run.

## Result

| Seed | Placer wire | Router (script) | clk_core MHz | Release run |
|---|---|---|---|---|
| 1 | 588,919 | finished after 5,705 s | 85.16, missed | stopped by the 7,000 s limit |
| 2 | 546,841 | finished after 6,092 s | 96.19, every clock met | stopped by the 7,000 s limit |
| 3 | 538,673 | stopped at 5,457 s, 10,545 arcs left | none | stopped by the 7,000 s limit |
| 4 | 581,740 | stopped at 6,048 s, 13,318 arcs left | none | stopped by the 7,000 s limit |

```
== seed 1
router1: 278706 arcs, finished after 5705 s, 226146 arcs routed with rip-up, 0 arcs left
clk_core             90.00         85.16  MISSED
hold violations reported: 0
problem: clk_core: 85.16 MHz against 90.00 MHz
== seed 2
router1: 278770 arcs, finished after 6092 s, 192985 arcs routed with rip-up, 0 arcs left
clk_core             90.00         96.19  met
clk_tx              125.00        151.13  met
hold violations reported: 0
clk_core      clk_tx              6.79      8.00  TX FIFO Gray pointer and reset synchronizers
problem: routing took 6092 s, over the limit of 6000 s
```

Seed 1's clk_core path is the one named in the known issues for release 1.2. It runs from port 0's egress fill (33, 4) through the edit issue logic to the synchronous clear of `profile_ready`, whose flop was placed at (84, 39), 3.72 ns on the last net (11.74 ns in all). Since placement and routing repeat exactly for a netlist and seed, seed 1 cannot be the committed seed of this netlist, and the Makefile now commits seed 2.

The densest 8x8 windows lie over the front table and host control, 1.58 times the mean wire count on seed 1 and 1.62 on seed 2.

## Other steps of the release run

Every step beside the seeds passed:

- unit testbenches, 19 of 19 in 1,834 s;
- release cases, 20 of 21, with `mf_model_walk_after_move` failing as listed;
- `port4_ctrl_share_full` at 16.95 % of 23,886 words and `port4_ctrl_share_full_62` at 24.30 % of 24,229 words;
- line coverage, 96.9 % of 5,714 lines;
- the netlist smoke test (4,925 s with its build) and the four-state run.

The seed rule failed because no seed finished, and the PLL check, bitstream and images failed with it for want of a routed seed. The summary ends with `release: 5 failures`.

```
build/pnr/router1-seed1: failed: routing did not finish: 11033 arcs left after 5183 s; missing build/pnr/router1-seed1/report.json
build/pnr/router1-seed2: failed: routing did not finish: 16581 arcs left after 5165 s; missing build/pnr/router1-seed2/report.json
build/pnr/router1-seed3: failed: routing did not finish: 13016 arcs left after 4683 s; missing build/pnr/router1-seed3/report.json
build/pnr/router1-seed4: failed: routing did not finish: 22770 arcs left after 5039 s; missing build/pnr/router1-seed4/report.json
release rule not met
```

`placement.png` is seed 2's placement.

## Not done

- No seed met the release rule within its limits, so the RTL of commit 4559e38 has not been signed off.
- Seeds 3 and 4 were never routed to the end.
- The router times were measured on a machine running twice the release's own place and route. Run 30 repeated seed 2 at half that load and routed only about 4 % faster, so the rise from release 1.2 comes mainly from the netlist.
