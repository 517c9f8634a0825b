# AGE ops repeated until their writes are taken

A core reset used to repeat only the AGE ops that the engine had not decided. A decided AGE op whose write beats were still in the write queue was lost with them, so the ways of those beats waited one more sweep and missed the 127-tick bound. The fix moves the sweep's resume point from the decision to the SRAM controller taking the op's last write beat. The write queue carries one more bit per beat, set on way 3 of an AGE op, and the engine pulses `age_written` in the cycle after it presents a command with that bit outside a core reset. The sweep counts the pulses, so its op kind queue (128 x 1 per bank) is no longer needed and was removed.

We compared commit 4a12b4a (before) with 53b972a (after). The synthesis figures come from `make synth utilization` and the packed cells from `nextpnr-ecp5 --pack-only` on each netlist, the out-of-context figures from `make ooc-bucket_engine ooc-descriptor_front` (88.9 MHz aim, seeds 1 and 2). The synthesis of ce25ecf gave the same figures as 53b972a, because only a simulation message changed.

## Cost

| Unit or netlist | LUT4 | CCU2C | DPR16X4 | FF | Before (LUT4, CCU2C, DPR16X4, FF) |
|---|---|---|---|---|---|
| Bucket engine 0 | 6,147 | 519 | 380 | 4,046 | 6,153, 519, 380, 4,044 |
| Bucket engine 1 | 6,160 | 519 | 380 | 4,046 | 6,132, 519, 380, 4,044 |
| Aging, overload control | 84 | 106 | 0 | 114 | 114, 122, 16, 150 |
| Whole design, hierarchy kept | 22,756 | 2,594 | 844 | 19,040 | 22,765, 2,610, 860, 19,072 |
| Whole design, flattened | 22,427 | 2,543 | 844 | 18,701 | 22,327, 2,559, 860, 18,733 |

```
before  Info:         TRELLIS_COMB:   34328/  83640    41%
after   Info:         TRELLIS_COMB:   34284/  83640    40%
before  Info:           TRELLIS_FF:   18589/  83640    22%
after   Info:           TRELLIS_FF:   18557/  83640    22%
```

Each engine gains two flip-flops (the command's flag and `age_written`) and no LUT RAM, because a beat of 96 bits still fills 24 DPR16X4 per bank of the write queue. The engines' LUT4 counts move by -6 and +28, which is of the size of the difference between the two identical engines (21 before, 13 after). The aging unit loses 36 flip-flops, 16 DPR16X4 and 62 LUTs with the op kind queue. The packed design is 44 LUT cells and 32 flip-flops smaller. No op or verdict takes a cycle longer. The resume point now moves 4 to 14 cycles after an AGE op's op_done in core_reset_age, instead of in the cycle after it.

## Out of context

| Unit | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 | Grade 8 seed 2 |
|---|---|---|---|---|
| bucket_engine, before | 98.55 MHz | 92.89 MHz | 111.93 MHz | 109.45 MHz |
| bucket_engine, after | 94.40 MHz | 93.01 MHz | 105.92 MHz | 113.75 MHz |
| descriptor_front, before | 106.64 MHz | 105.79 MHz | 127.52 MHz | 128.73 MHz |
| descriptor_front, after | 103.51 MHz | 104.19 MHz | 125.42 MHz | 120.22 MHz |

Every run passes the 88.9 MHz aim. After the change the worst paths of bucket_engine start at the op queue head, `entry_valid` or the write queue count and end in the issue stage, the op queue or the entry state resets, and those of descriptor_front run from a policy EBR output to the table's read registers on all four runs. None passes through the new logic, so we take the differences as placement noise, which the earlier runs show to be of this size between seeds (*Units out of context, grades 7 and 8*, Results).

## Not run

The whole design was not placed and routed after the change, so no full-device core_clk figure belongs to it.
