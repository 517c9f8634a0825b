# Release 2.1 runs, grade 7

`make release SPEED=7` ran every full-size run of release 2.1 from a fresh clone of commit 34fce33 on a 15-core machine, several steps at a time, in 81.4 min of wall time, while a clean-clone `make ci` of the same commit shared the machine for its first 25 minutes. Every step passed. All four seeds meet every clock with no allow-fail option, no hold line, no failing endpoint and 12 clock pairs within their bounds.

Seeds 2 to 4 gave exactly the figures of run 4 (`runs/pnr_g7.md`), which placed the same netlist (same checksum) with the same options. Seed 1 did not: core_clk 68.39 MHz here against 72.67 MHz in run 4, tx_clk 149.16 against 163.05 MHz. The two logs first differ in the last digit of the analytic placer's potential in its first iterations, so the placer is not exactly reproducible on this machine. The release figures are the ones below.

The worst core_clk path of seed 1 runs from a core reset copy (`clocks.g_core_reset[3]`, placed at (63,63)) to a front end stat pulse at (88,29), 2.75 ns of logic and 11.87 ns of routing, 0.38 ns of slack. No worst path of any seed runs through the counter unit.

The cookie handshake counts in the release steps:

- tb_long: 25,940 cookie handshakes from all 256 ports beside both floods, every port count equal to the model at the end.
- spacing_breaks: BREAK_PORT_COUNT_MATCH fails port_counts on the assertion, and again with the assertion's error limit lifted on the test's own compare, so 25 of 25 breaks are caught (17 top-level, 8 in the engine testbench).
- coverage: 98.6% of 2,128 lines (release 2: 98.6% of 2,087).
- utilization: counter unit 1,224 LUT4, 64 CCU2C, 777 FF, 45 EBR (release 2: 1,006, 48, 600, 44).

Not run here: the 4096-pair netlist smoke test (`make netlist-smoke`) and the out-of-context runs (`runs/unit_ooc.md`). The planted fault in the port count path (F5) is a CI step, caught in the clean-clone `make ci` of 34fce33.

| Figure | Release 2, grade 7 | Release 2.1, grade 7 |
|---|---|---|
| core_clk, seeds 1 to 4 | 67.36 to 80.61 MHz | 68.39 to 70.64 MHz |
| rx_clk | 155.57 to 163.40 MHz | 156.45 to 172.15 MHz |
| tx_clk | 132.26 to 151.45 MHz | 142.88 to 160.57 MHz |
| LUT cells in place, flip-flops, EBRs | 33,759, 18,114, 120 | 34,328, 18,589, 121 |
| bitstream | 2,205,889 bytes | 2,208,207 bytes |
| full-rate run, worst latency | 966.1 ns | 961.4 ns |
| netlist smoke, worst latency | 915.1 ns | 915.1 ns |
| line coverage | 98.6% of 2,087 lines | 98.6% of 2,128 lines |
| spacing breaks caught | 24 of 24 | 25 of 25 |
| product statistic, worst of six | 0.6995% | 0.6995% |

![Release 2.1, seed 1](pnr_g7_s1_release_2_1.png)

## Summary of the release run, commit 34fce33

Grade 7, committed seed 1, seeds 1 2 3 4. Wall time 81.4 min on 15 cores.

| Step | Result | Minutes |
|---|---|---|
| synth | pass | 3.3 |
| engine_tb_long | pass | 69.9 |
| pack | pass | 0.3 |
| pnr_seed1 | pass | 20.4 |
| pnr_seed2 | pass | 18.3 |
| pnr_seed3 | pass | 18.3 |
| pnr_seed4 | pass | 18.2 |
| io_delays | pass | 0.1 |
| bitstream | pass | 0.1 |
| utilization | pass | 3.5 |
| netlist_smoke | pass | 58.9 |
| netlist_fault | pass | 12.5 |
| tb_long | pass | 30.1 |
| coverage | pass | 2.9 |
| smoke_delayed | pass | 5.9 |
| four_state | pass | 7.3 |
| spacing_breaks | pass | 51.9 |
| statistic | pass | 1.6 |
| model | pass | 10.0 |
| model_faults | pass | 5.3 |

Place and route: seeds meeting every clock with clean checks: 1 2 3 4 (pass: the committed seed and one other are needed).

### synth

```
check_constraints: 237 ports, each with a site and an I/O standard, and every constraint matched
check_timebase: time base, aging sweep and clear counter as specified
```

### engine_tb_long

```
29 passed, 0 failed
```

### pack

```
check_nextpnr_log: TRELLIS_COMB  34328 /  83640
check_nextpnr_log: TRELLIS_FF    18589 /  83640
check_nextpnr_log: TRELLIS_IO      237 /    365
```

### pnr_seed1

```
check_nextpnr_log: clock $glbnet$core_clk                           68.39 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         407.66 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   172.15 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        102.19 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                149.16 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 68.39 MHz against 66.67 MHz, 0 of 52872 endpoints fail
timing_endpoints: osc_clk_pin 407.66 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 172.15 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 102.19 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 149.16 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

### pnr_seed2

```
check_nextpnr_log: clock $glbnet$core_clk                           70.29 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         395.26 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   156.45 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        111.83 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                160.57 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 70.29 MHz against 66.67 MHz, 0 of 52872 endpoints fail
timing_endpoints: osc_clk_pin 395.26 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 156.45 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 111.83 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 160.57 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

### pnr_seed3

```
check_nextpnr_log: clock $glbnet$core_clk                           69.66 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         395.26 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   169.29 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        100.44 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                143.35 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 69.66 MHz against 66.67 MHz, 0 of 52872 endpoints fail
timing_endpoints: osc_clk_pin 395.26 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 169.29 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 100.44 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 143.35 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

### pnr_seed4

```
check_nextpnr_log: clock $glbnet$core_clk                           70.64 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         407.66 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   167.03 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        112.69 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                142.88 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 70.64 MHz against 66.67 MHz, 0 of 52872 endpoints fail
timing_endpoints: osc_clk_pin 407.66 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 167.03 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 112.69 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 142.88 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

### io_delays

```
check_io_delays: 140 SRAM data pins with captured reads, 10 descriptor link pins
check_io_delays: pass
```

### bitstream

```
bitstream: 2208207 bytes from seed 1, grade 7
```

### utilization

```
| Total | 22,765 | 2,610 | 860 | 19,072 | 121 | 27,985 | 44,120 | 126 |
```

### netlist_smoke

```
TEST smoke PASS (33.0 us simulated in 1.7 s, 1281 core cycles/s, 78107 steps, worst latency 915.1 ns, 0 lost in marked windows)
scoreboard: 600 sent, 600 verdicts, 468 ops (0 AGE, 0 AGE repeated after a core reset), 0 lost to drops or resets, worst latency 915.1 ns, 31740.9 us simulated in 2998.1 s
```

### netlist_fault

```
netlist-fault: the smoke test fails on the netlist with the planted fault
```

### tb_long

```
long: 499999 descriptors (250428 spoofed, 49942 from one source, 4096 validated ACKs, 25940 cookie handshakes), 499968 verdicts, worst latency 961.4 ns
long: 0 SHED, 92287 DROP verdicts, 31 without a verdict in the clock drop window, lock 1.57 us after the clock's return, 0 table words and 0 port counts differ, traffic 25.43 ms simulated in 813 s
bank 0: 6892 intervals, min 250, max 250, mean 250.00 core cycles, sweep at the max 1.966 s (core_clk 14.9996 ns), 0 across a clear or reset (max 0, 0 stepped back), 0 out of order
bank 1: 6892 intervals, min 250, max 250, mean 250.00 core cycles, sweep at the max 1.966 s (core_clk 14.9996 ns), 0 across a clear or reset (max 0, 0 stepped back), 0 out of order
TEST long PASS (25846.1 us simulated in 812.8 s, 2120 core cycles/s, 61785593 steps, worst latency 961.4 ns, 31 lost in marked windows)
scoreboard: 499999 sent, 499968 verdicts, 513774 ops (13806 AGE, 0 AGE repeated after a core reset), 31 lost to drops or resets, worst latency 961.4 ns, 57516.2 us simulated in 1711.6 s
```

### coverage

```
6 shards in 75 s: 67 passed, 0 failed
coverage_summary: RTL 2098 of 2128 lines, 98.6% against 90.0%
```

### smoke_delayed

```
TEST smoke PASS (32.9 us simulated in 17.2 s, 128 core cycles/s, 138091 steps, worst latency 949.5 ns, 0 lost in marked windows)
```

### four_state

```
top_bench: power-on reset released at 172075.0 ns, 8 part flags before it
top_bench: soft resets seen: rx 1, tx 1, core 1; unknown control outputs 0; part flags 0
top_bench: 64 descriptors, 106 engine ops, 64 verdicts, 0 with unknown bits
top_bench: PASS, plant_x 0
four-state-plant: the scrambler state left unknown through reset is caught at the verdict link pins
```

### spacing_breaks

```
spacing-breaks: each planted break fails its test on the assertion that guards the value
```

### statistic

```
| 1 | 243F6A88 85A308D3 13198A2E 03707344 | 1 | 14244 / 2098085 | 0.6789% | meets |
| 2 | A4093822 299F31D0 082EFA98 EC4E6C89 | 2 | 14181 / 2097599 | 0.6761% | meets |
| 3 | 452821E6 38D01377 BE5466CF 34E90C6C | 3 | 14154 / 2097118 | 0.6749% | meets |
| 4 | C0AC29B7 C97C50DD 3F84D5B5 B5470917 | 4 | 14474 / 2097207 | 0.6902% | meets |
| 5 | 9216D5D9 8979FB1B D1310BA6 98DFB5AC | 5 | 14102 / 2098473 | 0.6720% | meets |
| 6 | 2FFD72DB D01ADFB7 B8E1AFED 6A267E96 | 6 | 14669 / 2096976 | 0.6995% | meets |
product statistic: worst 0.6995% (run 6, seed 6) over 6 runs meets the 1% bound
```

### model

```
bucket_pipeline: PASS, 6599358 states, 151 s
bucket_memory_stalls: PASS, 5220946 states, 169 s
bucket_liveness: PASS, 605114 states, 83 s
bucket_one_entry: CAUGHT, Assertion failed: bucket_one_entry.m:846.5-56: engine made no progress (444544 states, 11 s)
link_messages: PASS, 5617980 states, 89 s
link_policy: PASS, 48468 states, 0 s
```

release: pass
