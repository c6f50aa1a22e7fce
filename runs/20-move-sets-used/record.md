# Move sets used at the top level

The release case `mf_walk_after_move_paced` passed on a copy of the RTL in which a move leaves the used bit as it is (`act_touch` held low in `S_MWACK` of `rtl/install_manager.sv`), so no top-level case was known to reach the rule of *Specification*, ageing, that every move sets the used bit of the megaflow it moves. A copy of the tree outside the repository, with `$display` lines added to the install manager for walk requests, walk reads, moves, installs and requests, showed why. Times below are from the start of the case.

In the first round of the paced case the installs ran from 400 to 425 us and the one move at 418 us, while the walk started only at 457 us, so every megaflow still had the used bit of its install when the walk read it. The removals of the round then held back the walk. While removals wait, the install manager runs purge passes back to back, about 182 us each (4,096 sweeps at the front table's rate of one every four cycles), and issues no ageing sweep, so no ageing pass ended and no walk started from 925 us to 3,324 us. In the later rounds the walk met the fill buckets before the installs, or the move went to a bucket behind the walk, and the frames of the round set every used bit before the next walk came.

```
  457.5   walk_check bucket=5 slot=0 handle=64346 parity=1 valid=1 used=1
  460.9   walk_check bucket=59 slot=0 handle=62121 parity=1 valid=1 used=1
  924.4   walk_end
 3323.5   walk_request run=0 bucket=0
 3742.3   move handle=42983 from=25670 to=22040 walk_bucket=7225
 7082.3   move handle=46655 from=42174 to=59376 walk_bucket=6733
 7128.4   walk_check bucket=7422 slot=0 handle=46655 parity=1 valid=1 used=1
```

The new CI case `mf_move_sets_used` forces the order instead of repeating it. Its tuple seed puts both buckets of the relocating megaflow at the start of the walk (buckets 8 and 19), and the `fill` option `other=2048-2303` puts the second bucket of each of the sixteen fill megaflows between 2048 and 2303, so the relocation moves whichever victim it picks from behind the walk to ahead of it. The fill is installed from 380 us, the walk that starts at the end of the first ageing pass (457 us) clears the sixteen used bits, the install at 510 us moves one megaflow, and the walk reads it again about 80 us later. The frames at 650 us come within one ageing period of the installs (`megaflow_age_min` 300 us), so the reference model requires each of them to be a megaflow hit. The case makes no removal. On the instrumented copy:

```
  459.2   walk_check bucket=8 slot=4 handle=31189 parity=1 valid=1 used=1
  511.9   move handle=31189 from=68 to=18344 walk_bucket=843
  593.2   walk_check bucket=2293 slot=0 handle=31189 parity=1 valid=1 used=1
```

On the faulty copy the walk removes handle 31189 at its second read and the frame of its flow is punted:

```
  error: frame 4 from port 0 at 15288.268 us went to punt(reason 1), expected port 2; flow ... nw_dst=0xa5a8e18 tp_src=0x400 tp_dst=0x1ce8
FAIL mf_move_sets_used (38.2 s)
```

The same case with every step 40 us earlier and with every step 60 us later, which stands for a walk starting 40 us later or 60 us earlier, passed on the RTL and failed on the faulty copy in the same way. These two copies were run from `/tmp` and are not kept.

| Run | RTL (commit da40a2d) | Faulty copy |
|---|---|---|
| `mf_walk_after_move_paced` | pass | pass |
| `mf_move_sets_used` | pass | fail, frame of handle 31189 punted |
| `mf_move_sets_used`, steps 40 us earlier | pass | fail, frame punted |
| `mf_move_sets_used`, steps 60 us later | pass | fail, frame punted |
| `tb/unit/install_manager` | not run | fail, `handle 15258 aged at the first walk read since its install or its last move` |
| CI cases (`make sim`) | 42 of 42 pass | not run |

The faulty copy is not a planted fault of `tests/mutants.csv`. That table is drawn by `scripts/mutate.py` and its catcher for the install manager runs only the unit testbench, which already fails on this fault.

Not run: the other release cases, the unit testbenches on the RTL (unchanged since run 16), `make mutants`, line coverage and `make ci` as a whole.
