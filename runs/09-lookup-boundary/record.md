# Boundary registers of the lookup arbiter and the front table

Run 03 counted the logic between the ports of each core unit and its flops. In the lookup arbiter, `key_ready` hung on `key_valid` through eight levels, so every ingress unit's key handshake made a loop through the arbiter. In the front table, `inst_key` reached the F0 hash through eight levels, `rec_take` left through five, and the parent index crossed the device from a table block RAM to the bitmap address within one cycle. Both units were changed so that an input reaches its flop through at most one LUT and an output leaves from a flop, and both were run again with `make ooc`, seed 1. The arbiter meets its clock alone. The front table did not finish routing.

The arbiter now takes each port's key into a register of its own, with `key_ready` from a flop, and registers `core_ready`. The front table registers each kind of request in an input slot with a registered ready and hashes from the slot, emits its result flags from flops, offers misses from a head register, and takes the record credit of a sweep ahead of admission. The parent index has a block RAM group of its own that is read a cycle early, so it can be registered beside the bitmap before the read in F3. The two copies of the megaflow valid bitmap became one, read through both ports, which saves four block RAMs. The F0 to F6 stages, the modify bubble and the write history are unchanged, so the pipeline model was not changed.

`rec_take` is still `rec_avail` and a flop through one LUT. Host control counts a take in the cycle of the `rec_avail` it was decided on. Registering the take would need host control to keep one more credit in hand, so the port was left as it is and is listed among the known issues.

```
unit      lookup_arbiter
fmax      140.81 MHz on 'clk' against 120.00 MHz
cells     1284 LUT  1835 FF  0 DP16KD  0 RAMW  0 MULT18
path      7.10 ns (2.71 logic, 4.40 routing), 6 levels
from      tokens[4] (rtl/lookup_arbiter.sv:261.3)
ports     input to flop 1 levels (fres_action), flop to output 0 (-), input to output 0 (-), none of them timed here
ooc: PASS
```

The front table, at commit 303774a, placed but did not finish routing. Router1 still had about 4,600 overused arcs after 3,740 s and had stopped gaining on them, where run 03's table needed 2,826 s in all. The run was allowed more than the flow's 40 minutes and was then stopped by hand, so the judge has no report (`ooc: FAIL missing build/ooc/front_table/report.json`) and the front table's out-of-context check fails. The cause of the congestion was not examined. The figures below are from the placement and from the judge's count of port levels on the run's netlist. The commit after it changes only when the sweep slot raises its ready.

```
Info: 	              DP16KD:      84/    208    40%
Info: 	          TRELLIS_FF:    5871/  83640     7%
Info: 	        TRELLIS_COMB:    4494/  83640     5%
Info: Max frequency for clock 'clk': 113.03 MHz (FAIL at 120.00 MHz)      (after placement)
Info:      88000 |    43533      44394 |  736   264 |      4615|     252.63    3738.44|
ports     input to flop 1 (rec_avail), flop to output 1 (rec_take), input to output 1 (rec_avail to rec_take)
```

| Unit | Commit | Fmax MHz | LUT | FF | DP16KD | Input to flop | Flop to output | Input to output |
|---|---|---|---|---|---|---|---|---|
| lookup_arbiter, run 03 | 1d6a9cd | 130.28 | 1,264 | 517 | 0 | 8 (`key_valid`) | 9 (`key_ready`) | 8 (`key_valid` to `key_ready`) |
| lookup_arbiter | 7eb93db | 140.81 | 1,284 | 1,835 | 0 | 1 (`fres_action`) | 0 | 0 |
| front_table, run 03 | 17cc4a6 | 130.24 | 4,327 | 4,834 | 88 | 8 (`inst_key`) | 5 (`rec_take`) | 3 (`rec_avail` to `rec_take`) |
| front_table | 303774a | not routed, 113.03 after placement | 4,494 | 5,871 | 84 | 1 (`rec_avail`) | 1 (`rec_take`) | 1 (`rec_avail` to `rec_take`) |

The arbiter's flops grew by the five key registers of 259 bits each.

Four CI cases failed on the way. With a sweep's credit taken only once the sweep was offered, sweeps fell to one every six or seven cycles, and `dump_races_install_sweep` failed because its ageing passes took longer than the case allows. A credit kept in hand for the next sweep mended it. `mf_reused_handle_ageing` failed both before and after that change. After it, the cause was that the sweep slot accepted a paced sweep in the cycle it was offered, which made a pass at `sweep_interval` 8 about a tenth shorter: the install manager's walk of the previous pass was still running at the next walk request, which it absorbs, so the megaflows aged one pass late. The sweep slot now raises its ready in the cycle after the offer, as the table did before, and the absorbed request is listed as a weakness of the install manager. `reset_core` and `reset_core_pll` failed because the first-cycle probe of the arbiter's keys took every cycle of `core_ready` as ready, and `key_ready` now rises two cycles later. The probe now takes `key_ready`.

The front table testbench now samples each admission inside the table and checks the input slots, the sweep credits and the shared bitmap. Each new check was seen to fail once on a fault planted in a copy of the RTL: a bitmap pending register that never clears (`bitmap write lost behind a pending one`), a slot whose ready stays high after a load (`input slot took a second request`), sweep credits asked for without the free-credit check (`third sweep credit held`), a sweep slot open without a credit (`sweep accepted without a free credit`), and an install in its slot left unmarked by the fence (`fence ack at 69207 expected 69213`). The planted faults are not part of CI. The front table testbench, the arbiter's testbench in `tb/unit/ingress` and `make sim` (39 of 39 CI cases) pass on commit 65e3595.

Not run: seeds other than 1, a routed figure for the front table, the full device, and `make synth` of the whole design, so the card's count of 192 block RAMs is the figure of commit a412ad2 less the four saved here.
