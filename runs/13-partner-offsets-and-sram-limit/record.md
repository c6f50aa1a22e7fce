# Partner clock offsets and the second bar at the SRAM's limit

The harness now counts every frame that a case gives a link partner as offered, and reports those the partner never put on the wire. Three release cases were added and run on the RTL of commit 549e2c1 with `make -C tb run SUITE=release RUN_JOBS=1` and the four new cases named in `CASES`. All three passed.

| Case | Traffic | Offered | On the wire | Forwarded or punted | Dropped |
|---|---|---|---|---|---|
| `bar_front_hits_partner_fast` | first bar, every partner 100 ppm fast | 14,500 | 14,500 | 14,500 forwarded | 0 |
| `bar_front_hits_partner_slow` | first bar, every partner 100 ppm slow | 14,500 | 14,500 | 14,500 forwarded | 0 |
| `bar_misses_every_tuple` | 1.25 M misses a second for 7.68 ms, each reading an entry in all eight tuples | 9,600 | 9,600 | 7,743 punted | 1,857 punts refused by the token bucket, which the bar allows |

A partner 100 ppm fast offers 12.5 KB a second more than a port's transmitter sends (Derivations, link partner clock tolerance), so 2 ms of line-rate traffic leaves about 25 bytes more in each output queue, far below a frame. No drop is expected at either offset over this length, and none was seen. The drops that the arithmetic predicts need about half a second of unbroken line-rate traffic with a 200 ppm difference, which no run here reaches.

In `bar_misses_every_tuple` every miss of all four flows reads an entry in each of the eight tuples, where `bar_misses` reads all eight for half of the misses and two for the rest. The SRAM model counted 614,080 read commands, 76,760 entry reads of eight words, which over the 7.68 ms of traffic is 10.0 M entry reads a second against the 10.9 M that the SRAM gives at 70 % efficiency. Every miss ended as a full miss, and only punts were dropped.

```
  simulated 24068.000 us ... 9600 frames offered ... 0 forwarded, 7743 punted, 1857 without copy ... full misses 9600
  partners: 9600 frames offered, 9600 put on the wire, 0 not delivered
  sram: 614080 read commands, 256 write commands
PASS bar_misses_every_tuple (127.0 s)
```

## Megaflow removal rate

A removal is answered at step 5, after a purge pass that starts once its fences have ended, and removals that arrive while a pass runs share the next one. A pass is 4096 sweeps, so at `sweep_interval` 8 it takes 4096 x 8 cycles at 90 MHz, 364.1 us. The card has no limit of its own on removals per pass, so the rate is set by the requests in flight. With the harness agent's four, a removal takes between one and two passes, 4 per 728 us (5.5 k a second) when each new request just misses the start of a pass and 4 per 364 us (11.0 k a second) when the next pass starts only after it, which is the 4 per 366 us seen in `mf_model_walk_after_move`. An agent that keeps the 16 requests in flight that the control-frame sequence window allows would have 16 answered a pass, 44 k a second.

`mf_walk_after_move_paced` repeats the four rounds of `mf_model_walk_after_move` 3.3 ms apart, enough for the 25 removals of a round at 4 per 366 us (2.3 ms). It passed on the current RTL in 116.6 s, with 192 frames forwarded and one megaflow aged. It also passed on a copy of the RTL in which a move does not set the used bit (`act_touch <= 1'b0` at the move's write acknowledgement), so it does not show that the rule holds. Two probe cases of 24 and 60 rounds of fresh megaflows, relocated 100 to 250 us after their install with `megaflow_age_min` 360 us, passed on that copy as well and were not kept. The install manager testbench fails on the same copy with `handle 62514 aged at the first walk read since its install or its last move`, so the rule is checked at the unit level only. In those runs the walk took about 1.2 ms, so a relocation lands between a moved entry's two buckets in the walk's path only rarely.

Not run here: the other release cases, and line rate with partner offsets for longer than 2 ms.
