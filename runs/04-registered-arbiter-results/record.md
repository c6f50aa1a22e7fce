# Registered arbiter results

The netlist of commit e648125 (the lookup arbiter registers its front and megaflow result ports, and every clk_core unit takes its own copy of the core reset) was placed and routed with the floorplan of `constraints/floorplan.py`, the static placer and router1, on seeds 1 and 2 side by side. Both runs finished without allow-fail options. Every clock but clk_core meets its target on both seeds, every crossing is within its bound, and the log has no hold-violation line.

clk_core reached 71.36 MHz on seed 1 and 68.89 MHz on seed 2, against 65.35 MHz in run 02. The two seeds fail on different paths inside the lookup arbiter. On seed 1 the path runs from the arbiter's round-robin state through the choice of port to `take`, which enables all 242 bits of the key register and drives `key_ready` back to the five ingress units beside their MACs: 14.01 ns, of which two routes of 2.46 and 2.64 ns reach a LUT placed at (79, 56) and come back to (45, 41). On seed 2 the path runs from the registered result through the punt token arithmetic (two carry chains) into the registered result kind: 14.52 ns. Out of context the arbiter of this netlist reaches 106 MHz (unit timing, run 03), and both paths are far longer at the full device's distances.

| Clock | Target MHz | Run 02 MHz | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|
| clk_core | 90 | 65.35 | 71.36 | 68.89 |
| clk_tx | 125 | 167.36 | 173.37 | 162.18 |
| clk_tx90 | 125 | 230.10 | 193.50 | 179.86 |
| clk_sram | 125 | 207.25 | 202.39 | 197.98 |
| clk_ref | 25 | 116.73 | 111.56 | 114.94 |
| rx_clk0 / 1 / 2 / 3 / 4 | 125 | 182.68 / 141.02 / 180.83 / 169.00 / 173.25 | 193.57 / 172.86 / 154.15 / 179.05 / 177.75 | 165.26 / 175.78 / 156.67 / 173.04 / 179.63 |
| router1 time | | 2,665 s | 3,540 s | 4,443 s |

```
Info: 	              DP16KD:     186/    208    89%
Info: 	          TRELLIS_FF:   30273/  83640    36%
Info: 	        TRELLIS_COMB:   48358/  83640    57%
ERROR: Max frequency for clock                   '$glbnet$clk_core': 71.36 MHz (FAIL at 90.00 MHz)   (seed 1)
ERROR: Max frequency for clock                   '$glbnet$clk_core': 68.89 MHz (FAIL at 90.00 MHz)   (seed 2)
seed 1:  routing 2.46  u_core.u_lookup_arbiter.take_LUT4_Z [79, 56]
         routing 2.64  u_core.u_lookup_arbiter.lk_key_TRELLIS_FF_Q_2_LSR_LUT4_Z [45, 41]
seed 2:  routing 1.95  u_core.u_megaflow_engine.mres_valid_TRELLIS_FF_DI_Q_LUT4_D_1_Z_LUT4_Z_1 [59, 71]
         routing 2.42  u_core.u_lookup_arbiter.stat_TRELLIS_FF_Q_DI_LUT4_C_Z_CCU2C_A0_A1_LUT4_Z_D_CCU2C [56, 35]
```

Fixes that followed: the arbiter registers its choice of port, so `key_ready` and the key register's enable come from flops (commit db1a0b7), and the punt token count for each spend is worked out ahead of the grant with the bucket settings registered, which takes the arbiter to 130 MHz alone (run 03). Routing time grew to about an hour a seed. The picture is seed 1's placement (colours as in run 02).
