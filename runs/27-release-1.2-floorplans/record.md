# Floorplans for release 1.2

The netlist with the port 4 room flags, the flow key and RX_ER mends and the PLL loop settings (RTL of commit 66d5920, sha256 eb10f52b...) was placed and routed on seeds 1 to 4 with two floorplans: that of release 1.0 (`constraints/floorplan.py` at commit d4cdefc) and that of release 1.1, which adds fixed sites for 72 block RAMs. Each run used the nextpnr command of `make pnr` with its own output folder, and the eight ran side by side from a script outside the repository, beside CI and testbench work on the same 15 cores. `scripts/check_timing.py` and `scripts/check_pll.py` judged each routed run.

## Result

| Floorplan | Seed | Placer wire | Router | clk_core MHz |
|---|---|---|---|---|
| release 1.0 | 1 | 600,825 | finished after 3,477 s | 99.83, every clock met |
| release 1.0 | 2 | 590,294 | stopped by hand at 5,838 s, 10,946 arcs left | none |
| release 1.0 | 3 | 600,898 | finished after 4,664 s | 65.29, missed |
| release 1.0 | 4 | 589,344 | finished after 5,548 s | 94.45, every clock met |
| release 1.1 | 1 | 545,864 | stopped at 3,836 s, 17,180 arcs left | none |
| release 1.1 | 2 | 535,304 | stopped at 3,935 s, 18,737 arcs left | none |
| release 1.1 | 3 | 541,902 | stopped at 3,943 s, 65,687 arcs left | none |
| release 1.1 | 4 | 535,010 | stopped at 3,869 s, 51,687 arcs left | none |

```
== release 1.0 floorplan, seed 1
router1: 279434 arcs, finished after 3477 s, 284474 arcs routed with rip-up, 0 arcs left
clk_core             90.00         99.83  met
clk_tx              125.00        131.53  met
hold violations reported: 0
clk_core      clk_tx              6.47      8.00  TX FIFO Gray pointer and reset synchronizers
check_pll: 2 PLL tiles carry the loop settings of ecppll
== release 1.0 floorplan, seed 4
router1: 279672 arcs, finished after 5548 s, 268155 arcs routed with rip-up, 0 arcs left
clk_core             90.00         94.45  met
result: PASS
```

With the release 1.0 floorplan seeds 1 and 4 met every clock, hold and crossing within 100 minutes of routing, which satisfies the release rule. The release 1.1 runs were stopped when that was known, to give their cores to the release run (run 28). At about 3,850 s of routing, seeds 1 and 2 of the release 1.1 floorplan had 17,180 and 18,737 arcs left, as many as seeds 3 and 4 of the release 1.0 floorplan (16,304 and 17,376), and seeds 3 and 4 three to four times as many, although their placer wire was 9 % lower. Seed 1 of the release 1.0 floorplan had finished by then. `scripts/placement_demand.py` gave 115 tiles above 120 wires of estimated demand for seed 4 with the fixed block RAMs and 328 for seed 4 without them, so the estimate did not predict which floorplan routes sooner on this netlist.

Seed 3 missed clk_core on the path of runs 25 and 26: `skid_valid` of port 0's egress format, placed at (81, 24), drives the synchronous clear of `edit_head0`, whose set/reset net runs from (63, 57) to (15, 73), 15.32 ns. Seed 4's clk_core path ends at a reset chain flop of port 4's RX FIFO (10.59 ns), and seed 1's runs from port 0's egress fill into the clear of `profile_ready` (10.02 ns).

`placement.png` is seed 4 with the release 1.0 floorplan.

## Not done

- Seed 2 of the release 1.0 floorplan was stopped by hand at 5,838 s with 10,946 arcs left. In the release run (run 28), on a less loaded machine, the same seed was at the same point (iteration 821,000, 10,946 arcs left) after 4,918 s and finished after 5,127 s. The release 1.1 floorplan runs were stopped before they finished, so no routed figure of that floorplan exists for this netlist.
- A first set of the same eight runs on the netlist before the fabric registered its room flags was stopped after about 20 minutes of routing, when the fabric failed the out-of-context boundary rule, and gave no figure.
