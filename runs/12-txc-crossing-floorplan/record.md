# TXC reset crossing, floorplan and router progress

## Router progress of run 07

`scripts/check_timing.py` now reads the router's own rows from the log. It was run on the four seeds of run 07 (netlist of commit a412ad2). router1 logs no overused wires and names no congested tile, so its rows give only the arcs left and the share of each batch of 1,000 arcs that had to rip up others. Seeds 1 and 3 fail as unfinished, and their rip-up share was still rising when they were stopped.

| Seed | Router time | Arcs left | Rip-up share, last batch | Result |
|---|---|---|---|---|
| 1 | 4,273 s | 23,298 | 0.51 | not finished |
| 2 | 3,944 s | 0 | 0.22 | finished |
| 3 | 4,312 s | 36,755 | 0.43 | not finished |
| 4 | 3,202 s | 0 | 0.11 | finished |

For a routed run the script counts the general routing wires in use in every window of 8 by 8 tiles of `routed.json`. On both routed seeds the densest windows lie at x 48 to 72, y 64 to 80, at 1.8 to 1.9 times the mean, where the front table has most cells with host control beside it, and at x 40 to 56, y 40 to 48, around the ingress units of ports 2 to 4. This is occupancy after routing, not overuse, but it places the congestion at the front table and the key paths into it.

```
router1: 241038 arcs, finished after 3202 s, 142400 arcs routed with rip-up, 0 arcs left
routing occupancy, windows of 8x8 tiles, mean 1717 wires
   x   y  wires  of mean  units with most cells
  48  72   3145     1.83  u_core.u_front_table 752, u_core.u_megaflow_engine 66
  56  72   3145     1.83  u_core.u_front_table 684, u_core.u_host_ctrl 92
  48  40   3115     1.81  u_core.g_port[3].u_ingress 243, u_core.g_port[4].u_ingress 178
router1: 240887 arcs, NOT FINISHED after 4273 s, 123934 arcs routed with rip-up, 23298 arcs left
problem: routing did not finish: 23298 arcs left after 4273 s
```

The router times are the last figures of each log. Run 07 gave 83 and 71 minutes of routing for seeds 1 and 3, which the logs do not bear out (71 and 72 minutes).

## MAC regions and the static placer

The MAC regions of run 02 held 3,864 to 4,864 logic cells and 8 to 16 block RAMs each, against about 920 logic cells, 830 flops and 2 block RAMs of one MAC (`make synth` of this change), so area was not the cause. The static placer solves the placement without regions and applies them only in its final legalisation, which tries tiles at random around each cell's solved position and widens the search by one tile after ten tries per tile of radius. A MAC's FIFO side is drawn toward the core units in the middle of the device, so each of its cells had to be carried tens of tiles to its region in this way, and the legalisation of run 07's diagnostic run had not ended after 40 minutes. The SRAM controller's cells land beside their pins, and its region costs nothing.

The MACs therefore stay free, and the one path that needs a MAC beside its pad is fixed by construction. The TXC generator takes the transmit reset through one more `clk_tx` flop (`rst_near`) before its falling-edge flop on `clk_tx90`, and the floorplan gives both flops fixed bels in the logic tile nearest the port's TXC pad.

```
floorplan: region sram TRELLIS_COMB 1073 of 10488
floorplan: u_core.g_port[0].u_rgmii_mac.u_txc.rst_near_TRELLIS_FF_Q at X2/Y38/SLICEA.FF0, pad at X0/Y38
floorplan: u_core.g_port[0].u_rgmii_mac.u_txc.rst_fall_TRELLIS_FF_Q at X2/Y38/SLICEB.FF0, pad at X0/Y38
floorplan: u_core.g_port[3].u_rgmii_mac.u_txc.rst_near_TRELLIS_FF_Q at X101/Y2/SLICEA.FF0, pad at X101/Y0
Info: Strict legalising 55056 cells...
Info: HPWL after legalise: 561779.000000 (delta: 63090.531250)
```

## Routed run

The netlist of this change (`make synth`: 37,712 LUT4, 32,685 flip-flops, 196 DP16KD) was placed and routed on seed 1 with `make pnr`. The static placer legalised in about 10 minutes with the fixed flops, and the simulated annealing refinement took 521 s. Routing had not finished when this record was written, so there is no figure for the TXC crossing or any clock yet.

```
router1: 241163 arcs, NOT FINISHED after 3826 s, 116333 arcs routed with rip-up, 26700 arcs left
     28.3      61073          0.43
     49.4      36994          0.18
     62.4      27029          0.44
problem: routing did not finish: 26700 arcs left after 3826 s
```

At 64 minutes this seed stood where seed 1 of run 07 stood at 70, so it is unlikely to finish within the 100 minutes that a seed is allowed.

## Not run or not checked

Only seed 1 was placed and routed, and it had not finished. That the TXC crossing now meets 5.5 ns on every seed rests on the fixed placement of its two flops, one tile apart, and no routed report has shown it yet. No run was made with regions for the units with most block RAMs, since they would meet the same legalisation.
