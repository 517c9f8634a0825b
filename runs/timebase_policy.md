# Shortened time base and policy table tests

The time base wraps after 1,024 ticks of 2^20 core cycles (16.1 s), so until now no simulation of the RTL could show review case DR-7, and the top-level CI set never read the policy window, planted an ECC error or saw the scrubber at work. We made the tick and the aging sweep parameters of ddos_top, with the CI binaries at a tick of 64 cycles and a sweep of 32 buckets per bank. Both shrink by the same factor, so a sweep still takes 125 ticks and every limit held in ticks keeps its meaning. The derivation and the synthesis check are in *Core front end and verdict merge* (Shortened time base).

## DR-7 in the RTL

syn_only_wrap sends one validated ACK and then a SYN every four ticks for 1,100 ticks, from a source in a swept bucket. The scoreboard now also checks the tick of every bank op against the model's time base and the bucket of every AGE op against the sweep order.

```
syn_only_wrap: 275 SYNs, 16 COMPLETED, 259 KNOWN, 25 after the wrap of which 16 at tick age 64 or less, handshake at tick 261
syn_only_wrap: longest gap between AGE ops of one bank 250 cycles, a sweep of at most 125.0 ticks
TEST syn_only_wrap PASS (1060.1 us simulated in 25.1 s, ...)
```

A first version ticked every 128 cycles and swept 64 buckets. It gave the same verdict counts, but the test took 37 to 211 s depending on the load of the machine, so we halved both.

The 16 COMPLETED verdicts are the SYNs up to tick age 64. The 16 SYNs that came round to those ages after the wrap were all KNOWN, because the sweep had cleared the handshake time, and the stored entry holds hs_valid and hs_time at zero. The model unit tests run the same case at both sizes and show the wrong COMPLETED verdicts after the wrap when aging is left out.

## Policy table

policy_window, policy_ecc and policy_commit_refused pass. The single-bit error is planted through ECC_TEST_MASK on the low bit of new_action, so lookups answer new sources with a cookie. Three lookups counted three ST_ECC_CORRECTED and raised EV_POLICY_CORRECTED, the scrubber counted one ST_SCRUB_FIXED and stored the corrected word with fresh check bits, and two later lookups counted no correction. The double-bit entry gave PASS NEW from the default policy instead of its own DROP, three ST_ECC_UNCORRECT, and EV_POLICY_UNCORRECT again from the scrubber, which left the word as stored. A shadow commit made in the cycle of a swap request (forced in the testbench, because two SPI accesses are microseconds apart) was refused with WRITE_REFUSED, and neither copy took the value.

policy_read_status fails and stays in the CI set as a miss:

```
ERROR at 588.984 us: READ_UNCORRECTABLE clear after reading an uncorrectable entry, the next entry being clean
ERROR at 597.844 us: READ_UNCORRECTABLE set after reading a clean entry, the next entry being uncorrectable
ERROR at 608.334 us: WRITE_REFUSED lost before the CPU read POLICY_STATUS
```

The cause is the SPI port's read-ahead. During a read the port fetches the word after the current one, so a two-word read of entry s also reads the low word of entry s + 1, and READ_UNCORRECTABLE describes that entry. A read of the active copy's last word (offset 0x7FFF) fetches POLICY_STATUS ahead and clears WRITE_REFUSED before the CPU sees it. Both status bits are changed by reads, which *SPI port and register map* (Core side) forbids for every window. The design is not changed here. A fix could make both bits sticky and cleared by writing one, or update READ_UNCORRECTABLE only on the high word of an entry.

## Before and after

| Figure | e234479 | 9850512 |
|---|---|---|
| Model unit tests | 98 passed | 113 passed |
| tb-ci pass lines (six shards) | 29 of 29 | 33 of 34 |
| tb-ci wall time | 23 s | 45 s |
| Line coverage, policy_table | 97 of 130, 74.6% | 134 of 135, 99.3% |
| Line coverage, RTL | 1,547 of 1,621, 95.4% | 1,568 of 1,601, 97.9% |
| LUT4 after synth_ecp5 | 20,200 | 20,213 |
| TRELLIS_FF after synth_ecp5 | 13,849 | 13,849 |

The coverage figures come from `make tb-coverage` on each commit. The synthesis figures are from commit c6e0987, whose RTL is the same. Lines with coverage points differ between builds for files that did not change (admission.sv 21 and 17), and we have not traced why. The only uncovered line of policy_table is the sequencer's default branch. Line coverage does not show that a scrub write-back colliding with a lookup was never made.

## Full-size and delayed runs

The full-size binary, which keeps the specified time base, and the delayed binary still pass with the new tick and sweep checks in the scoreboard. The host was heavily loaded, so the wall times are long.

| Run | Commit | Result |
|---|---|---|
| `make tb-long` (full clear, 100,000 descriptors at 20M/s) | c6e0987 | 100,000 verdicts, 2,690 AGE ops in sweep order, worst latency 883.0 ns, 36.7 ms simulated in 4,036 s |
| full binary, smoke | a1aa3ba | pass, 38 AGE ops in sweep order, 31.7 ms simulated in 552 s |
| `make tb-smoke-delayed` (CI time base, delayed pin models) | 9850512 | pass, worst latency 857.7 ns |

## Not run

- Place and route was not repeated. The synthesized netlist kept its flip-flop count and grew by 13 LUT4.
- SCRUB_PASSES was read but never seen to advance, because a pass takes 15.7 ms, about six minutes of simulation.
- The statistic was not rerun. Its program keeps its own full-size tick and sweep, and the model's decision code did not change.
