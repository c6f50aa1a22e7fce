# Record skipped at a batch

The CI case `mf_reinstall_counts` failed at commit a412ad2 with the count of one forwarded frame missing from every record and from the final dump. The same case passed at commit f079824, and the run is deterministic, so the failure depends on where records fall in time rather than on the megaflow change itself.

```
error: epoch 0 handle 40758 counters: 0 packets 0 bytes in records and dump, expected 1..1 packets 60..60 bytes; flow ... nw_dst=0xa330001 tp_src=0x4e47 tp_dst=0x50
FAIL mf_reinstall_counts (55.3 s)
```

A waveform of the run showed the frame's path to be correct up to host control. The frame (tp_src 20039) hit megaflow 9F36 at 14,851.4 us, its install was admitted at 14,851.97 us and placed a new entry in way 0, slot 0x717. The purge pass after the removal of 9F36 found the entry stale and the front table sent its record (reason stale, one packet, 60 bytes) at 15,019.57 us. The records unit wrote it as record 51. Host control then took a batch of the 18 records 33 to 50, but the records unit moved its next record to send to 52, so record 51 was held back until the record time-out of 2 ms, after the case had ended.

Host control reads `batch_count` in the cycle before `batch_taken`, and the records unit added `batch_count` to its next sequence in the cycle of `batch_taken`. Record 51 was committed in the cycle between, so the count added was 19 against the 18 sent. Only a batch started by the hold time can meet this, since the count of a full batch stays at 30. The records unit now registers `batch_count` and advances by the count of the cycle before (commit ed2dcad).

| Check | Before (a412ad2) | After |
|---|---|---|
| `mf_reinstall_counts` | fail, one packet of handle 40758 missing | pass |
| host control unit test, records placed at 12 offsets around the microsecond tick with a hold time of 1 us | fail, 1 gap in 24 records | pass, 137 of 137 checks |
| CI cases `mf_*`, `remove_reinstall`, `removal_races_churn` | | 8 of 8 pass |
| every CI case (`make -C tb run SUITE=ci`) | | 38 of 39 pass, `reset_sram_tx` fails on its listed first-cycle probe |
| release cases `mf_model_agent_removal_meets_walk`, `mf_model_walk_stale_slot` | | 2 of 2 pass |
| front table unit test | | pass |

The batch sequence itself (`batch_seq`) is still taken a cycle ahead of `batch_taken`. A time-out rewind or an acknowledgement beyond the records sent in that cycle would start the next batch at another sequence, which costs one more time-out but loses no record. No test reaches that window. The other release cases were not run on the fix.
