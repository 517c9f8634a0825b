# Bucket engine out of context

We placed and routed the bucket engine alone on the LFE5U-85F in CABGA554 with
`flow/ooc_engine.sh` (synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context
--placer static, seed 1 unless stated, target 100 MHz). The aim is about a third
above the 66.67 MHz core clock, to leave room for the full device. The engine
runs at the target clock in the full design only when its own loop is well
clear of 15 ns, because the policy table and the second engine will lengthen
its routes.

## Cause and fix

The first version put the forwarding select at the start of the decision
cycle. Its select register fanned out to 280 bucket bits and then fed the
stamp compares, the victim choice and the insert select, 14 LUT levels in
14.7 ns, of which 11.3 ns was routing. We moved the select to the end of the
loop, where it loads the decision's input register with either the previous
result or the op's own copy. The select settles early there, and the victim
found flag was taken from the invalid and recent flags instead of the winner.

The critical path then started at the fingerprint compares. The way hits of
the next op are now found while the current op is decided, from the current
op's input bucket, and the ways the current op writes get a hit from a compare
of the two ops' fingerprints. Recent-handshake flags and decay shifts followed
the same pattern, because the next critical paths began with the handshake-age
subtraction (a non-power-of-two limit since the recency limit became 65 ticks)
and with the epoch subtraction in front of the rate shift. The limit compares
and the verdict code moved to the result stage. The rate saturation test now
reads the stored value, which can only saturate when it is not shifted.

After these steps the loop is no longer the worst path on seed 1. The worst
path is in the issue stage, from the registered head of the op queue through
the 16 bucket compares, the allocate decision and the queue's load enable to
its read pointer. On seed 2 the worst path ran from the verdict-room count
through the decision's fire enable into the forwarding select, and we turned
that room test into a register.

## Figures

| Step | Change | Grade 8 Fmax | Worst path | Logic / routing |
|---|---|---|---|---|
| A | first version | 68.06 MHz | forward select to the result register through the victim choice, 14 LUTs and a compare chain | 3.38 / 11.31 ns |
| B | select at the end of the loop | 85.75 MHz | bucket input to bucket input through the fingerprint compare and insert select, 11 LUTs | 2.19 / 9.47 ns |
| C | way hits a cycle ahead, lowest hit way taken, recency limit 65 | 78.28 MHz | now through the handshake-age subtraction and compare chains to the victim, 8 LUTs and 2 chains | 3.26 / 9.52 ns |
| D | recent flags a cycle ahead | 85.74 MHz (seed 2 82.71) | now through the epoch subtraction, shift, limit compare to the verdict register | 3.31 / 8.35 ns |
| E | shifts a cycle ahead, verdict in the result stage | 84.07 MHz | way hit through the rate shift, increment and saturation to the result register, 11 LUTs | 2.38 / 9.52 ns |
| F | saturation test on the stored value | 90.03 MHz | bucket input through the write select to the epoch compare of the next shift, 9 LUTs and a chain | 2.93 / 8.17 ns |
| F' | as F, without -nowidelut | 87.61 MHz | bucket input to the next shift | 3.38 / 8.03 ns |
| H | shift limit found before the select | 80.61 MHz (seed 2 76.49) | issue stage: op queue head, bucket compares, allocate, read pointer, 10 LUTs and a chain | 3.11 / 9.29 ns |
| I | verdict room registered | 85.01 MHz (seed 2 81.41) | the loop: way hit through the victim choice and insert select to the result register, 10 LUTs (seed 2: decision queue head through the copy read to the recent flags, 7 LUTs) | 2.95 / 8.81 ns |
| J | AGE ops wait for verdict room like lookup ops | 88.19 MHz | issue stage: op queue head, bucket compares, allocate, clear of the entry's way flags | 2.84 / 8.50 ns |

On grade 7, step H reached 72.92 MHz against a 66.67 MHz target (seed 1). Its
worst path was the loop, from a way-hit register to the result register,
3.39 ns logic and 10.32 ns routing. Step I reached 74.42 MHz on grade 7 with a
100 MHz target. Out of context that is 12 percent above the core clock, which
the full device is not expected to keep.

Step J is the committed version. Its change only aligns the decision stall with
the pipeline model and is not a timing fix, so the move from 85.01 to 88.19 MHz
is placement noise. Resource use of step I after synthesis: 5,660 LUT4, 519 CCU2C, 380
TRELLIS_DPR16X4 (LUT RAM), 2,421 flip-flops, no EBR and no multiplier. After
packing the engine takes 9,467 to 9,712 TRELLIS_COMB of 83,640 in steps F to H
and 380 RAMW. The estimate of 10,500 LUTs and 8 RAMs per engine holds for the
logic. The queues sit in LUT RAM, so the engine uses none of its 8 EBR.

## The forwarding loop

The loop runs from the decision's input registers (bucket, way hits, recent
flags, shifts) through the decision to the same registers. In step F it was
the worst path at 11.11 ns, slack -1.11 ns at 100 MHz and +3.89 ns at the core
clock, with 9 LUT levels and one carry chain (2.93 ns logic, 8.17 ns routing).
Step H took the carry chain out of that path. In step I on seed 1 the loop is
again the worst path, at 11.76 ns with 10 LUT levels and no carry chain
(2.95 ns logic, 8.81 ns routing). Its slack is -1.76 ns at 100 MHz and
+3.24 ns at the 15 ns core clock. nextpnr reports only the worst path of each
clock, so on seed 2 of step I, and in step J, the loop's slack is known only to
be no worse than the reported -2.28 ns and -1.34 ns.

Report lines of step I, seed 1:

```
Info: Max frequency for clock 'clk': 85.01 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source d2_hit_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  11.76 Source last_bucket_TRELLIS_FF_Q_126.DI
Info: 2.95 ns logic, 8.81 ns routing
Info:           TRELLIS_FF:    2421/  83640     2%
Info:         TRELLIS_COMB:    9512/  83640    11%
Info:         TRELLIS_RAMW:     380/  10455     3%
```

Routing is 75 to 80 percent of every path above. The loop logic is spread over
about 30 columns, and each route costs 0.5 to 1.5 ns. Seeds alone move the
figure by 4 to 14 MHz.

## The folded engine on grade 7

For release 2 the engine was folded (*Bucket engine*): the compare and the
issue take two cycles, the copy read is registered, and the decision is split
into two stages at one op per two cycles. We timed it alone on grade 7 with
`flow/ooc_engine.sh` at a target of 89 MHz, a third above the core clock.

| Step | Commit | Change | Grade 7, seed 1 | Grade 7, seed 2 | Worst path |
|---|---|---|---|---|---|
| K | f08e942 | the fold | 85.78 MHz | 78.17 MHz | seed 1: way hits through the hit priority and the decayed rate's increment to the decision 1 register, 3.14 ns logic and 11.66 ns in all; seed 2: the copy read's entry through the bypass compares and the newest-state select to the recent flags, 3.34 + 9.45 ns |
| L | d91dc5d, 2da2b22 | bypass selects registered in the copy read, the hit way's rate selected in decision 2 from registered decayed values | 94.53 MHz | 98.05 MHz | seed 1: the op queue head through the compare to the issue target, 2.54 + 8.04 ns; seed 2: an entry's valid flag to the op count's reset, 2.90 + 7.30 ns |

Step L meets the aim on both seeds, and no engine path fails in the full
device on any seed of the grade 7 runs 2 and 3 (*Place and route, grade 7*).
The folded engine was not timed alone on grade 8, and the 100 MHz aim of the
earlier steps was not run again.

## Source ops on grade 7

PROBE and FORGET (release 2.3) add a FORGET clear of the hit way, a FORGET
branch in the forwarding select, the stored hit word and the source result
registers. We timed the engine alone on grade 7 with `flow/ooc_engine.sh` at
FREQ=88.9 (a third above the core clock), seeds 1 to 3, before the change
(RTL of 43bc819), with the first version (b58d01f) and with the committed one
(a837ccf).

The first version cleared the FORGET's way in the hit update of decision 1,
beside the rate arithmetic, and gave FORGET its own branch in the forwarding
select. It met the target on every seed, but the loop's worst arrival (at the
decision 1 register or at the way hits of the next op) rose by 0.1 to 0.9 ns.
The committed version clears the way through the reset of the decision 1
register and counts it among the freed ways, so FORGET shares the AGE branch
of the select. That brings the loop back to its arrivals before the change,
for 282 more LUT4 than the first version after synthesis. The loop is the
worst path on no seed of the committed version.

| Version | Seed 1 | Seed 2 | Seed 3 | Loop's worst arrival, seeds 1 to 3 | LUT4 / FF after synthesis |
|---|---|---|---|---|---|
| before (43bc819) | 94.34 MHz | 96.06 MHz | 92.47 MHz | 9.52, 9.57, 9.89 ns | 6,451 / 4,038 |
| first version (b58d01f) | 98.24 MHz | 90.36 MHz | 92.34 MHz | 10.18, 10.49, 9.97 ns | 6,553 / 4,357 |
| committed (a837ccf) | 96.26 MHz | 96.92 MHz | 97.47 MHz | 9.61, 9.43, 9.40 ns | 6,835 / 4,357 |

The loop's arrival is the latest arrival in the report's detailed section at
the flip-flops of the decision 1 input (bucket, way hits, recent flags,
shifts) and of the decision 1 register. The worst paths were:

- before: seeds 1 and 2 from an entry's valid flag through the free-entry
  priority to the reset of an entry's way flags (10.60 and 10.41 ns), seed 3
  from the write queue count to an issue stage register (10.81 ns);
- first version: seed 1 from the copy read's bypass flag through the
  newest-state select and the fingerprint compare to a way hit (10.18 ns),
  seed 2 from the issue stage to its own registers (11.07 ns), seed 3 an
  entry's valid flag to its way flags' reset (10.83 ns);
- committed: seed 1 from the write queue count and seed 2 from the op queue
  head to an issue stage register (10.39 and 10.32 ns), seed 3 an entry's
  valid flag to its data-valid reset (10.26 ns).

Report lines of the committed version, seed 1:

```
Info: Max frequency for clock 'clk': 96.26 MHz (PASS at 88.90 MHz)
Info:   clk-to-q  0.46  0.46 Source write_queue.count_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  10.39 Source issue_target_LUT4_Z_3_B_TRELLIS_FF_Q.DI
Info: 2.33 ns logic, 8.06 ns routing
Info:     Total LUT4s:     10201/83640    12%
Info:      Total DFFs:      4357/83640     5%
```

The 319 more flip-flops are mostly the stored hit word, held three times
(decision 2, result stage, result register). In the full design the source
result registers have no load until the front end reads them, so synthesis
removes them there. The 282 LUT4 over the first version were not traced to
their cells. A variant that kept the clear in the hit update with the merged
select gave 6,574 LUT4, so the register clear accounts for about 260 of them,
and a variant with the reset taking priority over the enable gave 6,820.
Neither variant was placed. Packed, the committed
engine takes 10,201 LUT4 against 9,793 before, inside the estimate of 10,500
per engine. The full device was not placed and routed with the source ops.

## Not run or open

- The target of 100 MHz out of context on grade 8 is not met. The best seed-1
  figure is 90.03 MHz (step F), and the committed version reaches 88.19 MHz
  (step J, seed 1). The issue-stage path needs its bucket compares found a cycle
  ahead, against the word about to be loaded into the queue head and corrected
  for the entry allocated or freed in that cycle. The pre-decision stage (seed
  2) can be split, at the cost of one cycle and a second result bypass. The
  loop itself needs fewer levels between the way flags and the insert select,
  or a floorplan region that keeps its routes short.
- The unfolded engine ran on grade 7 on seed 1 only (steps H and I), and not
  on step J. The fold above replaced it.
- Only seeds 1 and 2 were run, and step J on seed 1 only. No floorplan region was tried for the decision
  stage.
- The full design was not placed and routed with this engine.
