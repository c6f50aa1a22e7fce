# Route of the bucketed megaflow table

The netlist of commit a412ad2 (the bucketed megaflow table merged, the lookup arbiter's registered choice of port, the arbiter's precomputed token counts and the host-control record distances of run 03) was placed and routed on seeds 1 to 4 side by side, with the static placer, router1 and no allow-fail option. With the floorplan of run 02 the static placer's final strict legalisation had not ended after 40 minutes on any seed, here and already on the netlist of commit e11bde5. A diagnostic run with the MAC regions alone stalled the same way, and runs with the SRAM controller's region alone or with no region passed it in minutes, so the MACs are now placed freely (commit ce8c729). The four seeds below use that floorplan.

Seeds 2 and 4 finished. clk_core reached 74.47 and 77.39 MHz against 90, the best figures so far (run 04: 71.36). Every other clock meets its target on both seeds, the RX clocks between 132.52 and 155.57 MHz without their regions. No hold violation is reported. On seed 2 every crossing is within its bound. On seed 4 two are not: clk_core to clk_ref at 8.30 ns against 8 ns (the register bridge handshake) and clk_tx to clk_tx90 at 5.84 ns against 5.5 ns (the TXC output register), both longer now that the MACs are not kept beside their banks. Seeds 1 and 3 were stopped while still routing, with about 23,000 and 37,000 arcs left after 83 and 71 minutes, and have no result.

| Clock | Target MHz | Run 04 seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| clk_core | 90 | 71.36 | 74.47 | 77.39 |
| clk_tx | 125 | 173.37 | 143.60 | 142.94 |
| clk_tx90 | 125 | 193.50 | 211.46 | 194.48 |
| clk_sram | 125 | 202.39 | 185.53 | 176.96 |
| clk_ref | 25 | 111.56 | 127.63 | 125.68 |
| rx_clk0 / 1 / 2 / 3 / 4 | 125 | 193.57 / 172.86 / 154.15 / 179.05 / 177.75 | 141.52 / 155.57 / 139.94 / 147.65 / 149.01 | 141.86 / 143.78 / 142.07 / 132.52 / 142.35 |
| router1 time | | 3,540 s | 3,944 s | 3,202 s |

```
Info: 	              DP16KD:     196/    208    94%
Info: 	        TRELLIS_COMB:   53303/  83640    63%
seed 2: clk_core 74.47 MHz, 13.43 ns (2.30 logic, 10.73 routing, 11 levels)
  from u_core.g_port[4].u_ingress.parser.dl_dst_TRELLIS_FF_Q_18 [63, 53]
    route 2.02 u_core.g_port[4].u_ingress.too_long_LUT4_Z_D_CCU2C_COUT_B1_LUT4_Z_1 [51, 33]
    route 2.12 u_core.g_port[4].u_ingress.too_long_LUT4_D [17, 27]
    route 1.83 u_core.g_port[4].u_ingress.copies.0.0_DO_LUT4_D_Z_..._LUT4_Z_13 [50, 28]
seed 4: clk_core 77.39 MHz, 12.92 ns (2.42 logic, 10.11 routing, 15 levels)
    route 2.15 ...u_host_ctrl.frame_check... [54, 55]
    route 2.42 u_core.g_port[4].u_ingress.too_long_LUT4_D [30, 17]
problem: crossing clk_core -> clk_ref: 8.30 ns over its bound of 8.00 ns   (seed 4)
problem: crossing clk_tx -> clk_tx90: 5.84 ns over its bound of 5.50 ns   (seed 4)
```

Both seeds fail on port 4's ingress. The agent link accepts requests of up to 1548 bytes, so the ingress of port 4 decides from the third word whether a frame is a request, from the parser's compare of the destination address and EtherType, and that decision selects the length limit (`too_long`), which gates the buffer write and the read bookkeeping of the copies. The compare, a carry chain for the limit and routes of about 2 ns each across the device lie in one cycle. Registering the request flag when the third word is taken, long before the limit can matter, would take the parser off this path. Behind it, the next limits are those that run 03 lists at the unit ports: the seven levels between `fab_rd_sink` and the ingress flops and between `snk_room` and the fabric's flops.

The clk_core target is not met after three attempts that each removed the path that failed before them (run 02, the local resets and floorplan; run 04, the registered arbiter results; this run, the registered choice of port and the precomputed token counts). The limit is now the routing between units: of 12.9 to 13.4 ns, 10.1 to 10.7 ns are routing. The placement picture is seed 4's (colours as in run 02).

Not run: seeds 1 and 3 to the end, the bitstream of seed 1, and a run of the later commits, whose RTL differs from a412ad2 in the megaflow engine's held read after an SRAM reset, the used bit set on every move and the records unit's batch fix.
