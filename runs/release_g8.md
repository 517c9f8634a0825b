# Release 1.0 runs, grade 8

`make release` ran every full-size run of release 1.0 from a fresh clone of commit 54986c1 on a 15-core machine, several steps at a time, in 67.0 min of wall time. Every step passed, and all four seeds meet every clock. The summary below is the file that `scripts/release.py` writes (`build/release/summary.md`), copied with its title made a section heading. The logs of each step stay in the build folder and are not committed.

Two faults in the release checks themselves were found while the release runs were prepared, and both were fixed before this run:

- A run of the Murphi models' planted faults found one of the 25 not caught. A CPU that polls swap_pending is safe once a core reset keeps the pending swap, so that fault is equivalent (no error in 48,468 states). It stays as a run that must pass, and the fault drawn in its place adds a reset that clears the swap, which is caught (*Protocol models*, Planted faults).
- The coverage summary counted only lines whose count has six digits, and with the interface tests in the CI set many lines pass 999,999 hits. In the release run of commit 7f6d707 it reported 1,609 of 1,640 lines (98.1%) where the annotation holds 1,854 of 1,885 (98.4%). The pattern now takes any number of digits, and tb-coverage first runs the summary on a sample with a seven-digit count, which must give 2 of 3 lines.

The release netlist, its placement and its clock figures are those of run 12 (`runs/pnr_g8.md`), because synthesis and nextpnr gave the same cells and the same clock figures from the same sources and seeds. Since commit a847dc9 the RTL has changed only in a comment. Not run here: grade 7, the 4096-pair netlist smoke test (`make netlist-smoke`, which the release target does not run), and the out-of-context engine runs.

## Summary of the release run, commit 54986c1

Grade 8, committed seed 1, seeds 1 2 3 4. Wall time 67.0 min on 15 cores.

| Step | Result | Minutes |
|---|---|---|
| synth | pass | 3.8 |
| engine_tb_long | pass | 66.9 |
| pack | pass | 0.3 |
| pnr_seed1 | pass | 14.5 |
| pnr_seed2 | pass | 15.2 |
| pnr_seed3 | pass | 16.2 |
| pnr_seed4 | pass | 17.2 |
| io_delays | pass | 0.1 |
| bitstream | pass | 0.1 |
| utilization | pass | 4.3 |
| netlist_smoke | pass | 54.5 |
| netlist_fault | pass | 12.2 |
| tb_long | pass | 27.5 |
| coverage | pass | 2.5 |
| smoke_delayed | pass | 5.2 |
| four_state | pass | 3.6 |
| spacing_breaks | pass | 19.0 |
| statistic | pass | 1.9 |
| model | pass | 3.2 |
| model_faults | pass | 2.6 |

Place and route: seeds meeting every clock with clean checks: 1 2 3 4 (pass: the committed seed and one other are needed).

## synth

```
check_constraints: 237 ports, each with a site and an I/O standard, and every constraint matched
check_timebase: time base, aging sweep and clear counter as specified
```

## engine_tb_long

```
19 passed, 0 failed
```

## pack

```
check_nextpnr_log: TRELLIS_COMB  32131 /  83640
check_nextpnr_log: TRELLIS_FF    14559 /  83640
check_nextpnr_log: TRELLIS_IO      237 /    365
```

## pnr_seed1

```
check_nextpnr_log: clock $glbnet$core_clk                           68.38 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         453.10 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   132.38 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        130.45 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                130.43 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
check_crossings: 12 clock pairs within their bounds
```

## pnr_seed2

```
check_nextpnr_log: clock $glbnet$core_clk                           68.05 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         453.10 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   147.30 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        135.98 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                129.00 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
check_crossings: 12 clock pairs within their bounds
```

## pnr_seed3

```
check_nextpnr_log: clock $glbnet$core_clk                           67.23 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         453.10 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   150.40 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        121.71 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                135.01 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
check_crossings: 12 clock pairs within their bounds
```

## pnr_seed4

```
check_nextpnr_log: clock $glbnet$core_clk                           72.71 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         453.10 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   137.85 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        130.24 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                143.55 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
check_crossings: 12 clock pairs within their bounds
```

## io_delays

```
check_io_delays: 140 SRAM data pins with captured reads, 10 descriptor link pins
check_io_delays: pass
```

## bitstream

```
bitstream: 2205885 bytes from seed 1, grade 8
```

## utilization

```
| Total | 21,165 | 2,554 | 842 | 15,272 | 120 | 26,273 | 43,700 | 124 |
```

## netlist_smoke

```
TEST smoke PASS (33.0 us simulated in 3.7 s, 588 core cycles/s, 78112 steps, worst latency 841.0 ns, 0 lost in marked windows)
scoreboard: 600 sent, 600 verdicts, 468 ops (0 AGE), 0 lost to drops or resets, worst latency 841.0 ns, 31740.9 us simulated in 2898.9 s
```

## netlist_fault

```
netlist-fault: the smoke test fails on the netlist with the planted fault
```

## tb_long

```
long: 499999 descriptors (250166 spoofed, 50069 from one source, 4096 validated ACKs), 499968 verdicts, worst latency 907.1 ns
long: 0 SHED, 114665 DROP verdicts, 31 without a verdict in the clock drop window, lock 1.56 us after the clock's return, 0 table words differ, traffic 25.02 ms simulated in 712 s
bank 0: 6673 intervals, min 250, max 250, mean 250.00 core cycles, sweep at the max 1.966 s (core_clk 14.9995 ns), 0 across a clear or reset (max 0), 0 out of order
bank 1: 6673 intervals, min 250, max 250, mean 250.00 core cycles, sweep at the max 1.966 s (core_clk 14.9995 ns), 0 across a clear or reset (max 0), 0 out of order
TEST long PASS (25023.3 us simulated in 712.0 s, 2343 core cycles/s, 59828815 steps, worst latency 907.1 ns, 31 lost in marked windows)
scoreboard: 499999 sent, 499968 verdicts, 513336 ops (13368 AGE), 31 lost to drops or resets, worst latency 907.1 ns, 56693.4 us simulated in 1560.4 s
```

## coverage

```
6 shards in 46 s: 59 passed, 0 failed
coverage_summary: RTL 1854 of 1885 lines, 98.4% against 90.0%
```

## smoke_delayed

```
TEST smoke PASS (32.9 us simulated in 15.9 s, 138 core cycles/s, 138391 steps, worst latency 874.5 ns, 0 lost in marked windows)
```

## four_state

```
top_bench: power-on reset released at 172060.0 ns, 8 part flags before it
top_bench: soft resets seen: rx 1, tx 1, core 1; unknown control outputs 0; part flags 0
top_bench: 64 descriptors, 106 engine ops, 64 verdicts, 0 with unknown bits
top_bench: PASS, plant_x 0
four-state-plant: the scrambler state left unknown through reset is caught at the verdict link pins
```

## spacing_breaks

```
spacing-breaks: each planted break fails its test on the assertion that guards the value
```

## statistic

```
product statistic: 0.6789% meets the 1% bound
```

## model

```
bucket_pipeline: PASS, 1127000 states, 57 s
bucket_one_entry: PASS, 400172 states, 23 s
link_messages: PASS, 5617980 states, 72 s
link_policy: PASS, 48468 states, 0 s
```

release: pass
