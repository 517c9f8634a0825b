# Release 2.2 runs, grade 7

`make release SPEED=7` ran every full-size run of release 2.2 from a fresh clone of commit d65a254 on a 15-core machine, several steps at a time, in 100.9 min of wall time, with an empty HOME, while clean-clone `make ci` runs of d65a254 and then d1e1234 shared the machine for its first 46 minutes. The netlist (SHA-256 0391ba94...) is that of run 8 (`runs/pnr_g7.md`), and every place and route figure equals run 8's, because each seed now runs one placer thread.

Beside the steps of release 2.1, the script built seed 1 a second time on grade 7 and twice on grade 8, checked the release bar on every seed, and timed the grade 7 seed 1 design on grade 8 with its placement and routing held.

| Seed | core_clk | rx_clk | tx_clk | bar check |
|---|---|---|---|---|
| 1 | 79.69 MHz | 163.75 MHz | 135.80 MHz | meets |
| 2 | 78.39 MHz | 163.61 MHz | 154.39 MHz | meets |
| 3 | 79.18 MHz | 156.67 MHz | 161.81 MHz | meets |
| 4 | 83.02 MHz | 167.11 MHz | 136.18 MHz | meets |
| bar | 73.3 MHz | 132 MHz | 132 MHz | |

```
check_margin: build/pnr/g7_s1/nextpnr.log tx_clk    135.80 MHz meets the bar of 132.00 MHz (+2.9%)
check_margin: every clock meets its bar in 4 logs
```

Every seed meets every clock with no allow-fail option, no log has a hold line, the 12 clock pairs are within their bounds, and no endpoint fails. Seed 1 routed on grade 8 on its own reaches core_clk 85.19 MHz, rx_clk 187.62 MHz and tx_clk 170.91 MHz.

## Repeatability and the shipped image

| Build | Routed design SHA-256 | Bitstream SHA-256 |
|---|---|---|
| grade 7, seed 1 | dd9b84791dc61f2b55fc2b864529f85b6d4857d21e63dbdc3835afb2dc06bec8 | 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72 |
| grade 7, seed 1, again | dd9b84791dc61f2b55fc2b864529f85b6d4857d21e63dbdc3835afb2dc06bec8 | 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72 |
| grade 8, seed 1 | 2e1674efeedca7b54ebe6b0d31ff7be99463178a35636b77a5cbd37bab334e6d | 5babcecf1773435b5aff6d11a7f4d26a689136d677ab738a8acea921ae2f06f8 |
| grade 8, seed 1, again | 2e1674efeedca7b54ebe6b0d31ff7be99463178a35636b77a5cbd37bab334e6d | 5babcecf1773435b5aff6d11a7f4d26a689136d677ab738a8acea921ae2f06f8 |

The grade 7 seed 1 design held on grade 8 (`make pnr-held`) meets every clock, setup and hold, so one image ships for both grades: the grade 7 seed 1 bitstream, 2,208,207 bytes, SHA-256 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72. Run 8 placed the same netlist earlier with the same figures, so three builds of seed 1 on grade 7 agree.

```
fixed_timing: arc written by the routed run only: .tile CIB_R46C2:ECLK_L arc: S2W2_JINCK S2W2_JPADDI
check_nextpnr_log: clock $glbnet$core_clk                           89.84 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   188.32 MHz against  120.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                156.18 MHz against  120.00 MHz PASS
check_crossings: 12 clock pairs within their bounds
```

The held analysis is the more pessimistic of nextpnr's two on one grade (`runs/repeatability.md`), and the configuration it writes lacks the constant input ties, so it judges timing and the image stays the grade 7 bitstream.

## Other steps

- tb_long: 499,968 verdicts for 499,999 descriptors (31 in the clock-drop window), 25,940 cookie handshakes, every port count and both banks equal to the model, worst latency 961.4 ns.
- netlist_smoke: 600 of 600 verdicts on the synthesized netlist equal to the model, worst latency 915.1 ns; netlist_fault: the planted netlist fault is caught.
- spacing_breaks: 29 of 29 planted breaks caught (20 top-level, 9 in the engine testbench), BREAK_AGING_WRITE_RESUME, BREAK_SCRUB_COLLISION_AHEAD, BREAK_MERGE_LATE_HELD and BREAK_ENGINE_FIFO_FULL among them.
- model: nine runs pass and the one-entry run shows its deadlock, the longest 156 s (bucket_way_flags_stalls); model_faults: 110 planted faults caught and 13 equivalent runs pass.
- coverage: 98.6% of 2,155 lines; statistic: worst 0.6995% of six runs; smoke_delayed: passes, worst 949.5 ns; four_state: no unknown control output, planted unknown caught; engine_tb_long: 30 passed.

Not run here: the 4096-pair netlist smoke test (`make netlist-smoke`) and the out-of-context runs. The planted design faults (F2 to F5) and the new CI checks run in `make ci`, which passed from a clean clone of d1e1234.

| Figure | Release 2.1, grade 7 | Release 2.2, grade 7 |
|---|---|---|
| core_clk, seeds 1 to 4 | 68.39 to 70.64 MHz | 78.39 to 83.02 MHz |
| rx_clk | 156.45 to 172.15 MHz | 156.67 to 167.11 MHz |
| tx_clk | 142.88 to 160.57 MHz | 135.80 to 161.81 MHz |
| LUT cells in place, flip-flops, EBRs | 34,328, 18,589, 121 | 34,354, 18,578, 121 |
| bitstream | 2,208,207 bytes | 2,208,207 bytes |
| full-rate run, worst latency | 961.4 ns | 961.4 ns |
| line coverage | 98.6% of 2,128 lines | 98.6% of 2,155 lines |
| netlist smoke, worst latency | 915.1 ns | 915.1 ns |
| spacing breaks caught | 25 of 25 | 29 of 29 |
| product statistic, worst of six | 0.6995% | 0.6995% |
| Murphi runs, planted model faults | 5 runs and the one-entry run, 34 faults caught | 9 runs and the one-entry run, 110 faults caught |

The placement of seed 1 is byte for byte that of run 8, whose picture is the release's:

![Release 2.2, seed 1, as run 8](pnr_g7_s1_run8.png)

## Summary of the release run, commit d65a254

Grade 7, committed seed 1, seeds 1 2 3 4. Wall time 100.9 min on 15 cores.

| Step | Result | Minutes |
|---|---|---|
| synth | pass | 5.1 |
| engine_tb_long | pass | 61.5 |
| pack | pass | 0.3 |
| pnr_seed1 | pass | 18.7 |
| pnr_seed2 | pass | 19.3 |
| pnr_seed3 | pass | 18.4 |
| pnr_seed4 | pass | 17.3 |
| pnr_repeat | pass | 18.5 |
| pnr_g8 | pass | 18.4 |
| pnr_g8_repeat | pass | 18.3 |
| margin | pass | 0.0 |
| held_g8 | pass | 1.9 |
| io_delays | pass | 0.1 |
| bitstream | pass | 0.1 |
| bitstream_repeat | pass | 0.1 |
| bitstream_g8 | pass | 0.1 |
| bitstream_g8_repeat | pass | 0.1 |
| utilization | pass | 3.1 |
| netlist_smoke | pass | 34.8 |
| netlist_fault | pass | 13.2 |
| tb_long | pass | 29.5 |
| coverage | pass | 5.3 |
| smoke_delayed | pass | 5.5 |
| four_state | pass | 6.3 |
| spacing_breaks | pass | 53.7 |
| statistic | pass | 1.7 |
| model | pass | 14.8 |
| model_faults | pass | 21.2 |

Place and route: seeds meeting every clock with clean checks: 1 2 3 4 (pass: the committed seed and one other are needed).

## Images

| Build | Routed design SHA-256 | Bitstream SHA-256 |
|---|---|---|
| grade 7, seed 1 | dd9b84791dc61f2b55fc2b864529f85b6d4857d21e63dbdc3835afb2dc06bec8 | 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72 |
| grade 7, seed 1, again | dd9b84791dc61f2b55fc2b864529f85b6d4857d21e63dbdc3835afb2dc06bec8 | 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72 |
| grade 8, seed 1 | 2e1674efeedca7b54ebe6b0d31ff7be99463178a35636b77a5cbd37bab334e6d | 5babcecf1773435b5aff6d11a7f4d26a689136d677ab738a8acea921ae2f06f8 |
| grade 8, seed 1, again | 2e1674efeedca7b54ebe6b0d31ff7be99463178a35636b77a5cbd37bab334e6d | 5babcecf1773435b5aff6d11a7f4d26a689136d677ab738a8acea921ae2f06f8 |

Grade 7: the two builds of seed 1 are byte-identical in the routed design and the bitstream.
Grade 8: the two builds of seed 1 are byte-identical in the routed design and the bitstream.
The grade 7 design meets every clock on grade 8 with its placement and routing held, so one image ships for both grades: 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72.

## synth

```
check_constraints: 237 ports, each with a site and an I/O standard, and every constraint matched
check_timebase: time base, aging sweep and clear counter as specified
```

## engine_tb_long

```
30 passed, 0 failed
```

## pack

```
check_nextpnr_log: TRELLIS_COMB  34354 /  83640
check_nextpnr_log: TRELLIS_FF    18578 /  83640
check_nextpnr_log: TRELLIS_IO      237 /    365
```

## pnr_seed1

```
check_nextpnr_log: clock $glbnet$core_clk                           79.69 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         395.26 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   163.75 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        104.87 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                135.80 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 79.69 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 395.26 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 163.75 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 104.87 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 135.80 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## pnr_seed2

```
check_nextpnr_log: clock $glbnet$core_clk                           78.39 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         407.66 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   163.61 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        125.19 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                154.39 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 78.39 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 407.66 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 163.61 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 125.19 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 154.39 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## pnr_seed3

```
check_nextpnr_log: clock $glbnet$core_clk                           79.18 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         395.26 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   156.67 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        123.52 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                161.81 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 79.18 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 395.26 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 156.67 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 123.52 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 161.81 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## pnr_seed4

```
check_nextpnr_log: clock $glbnet$core_clk                           83.02 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         395.26 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   167.11 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        102.92 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                136.18 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 83.02 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 395.26 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 167.11 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 102.92 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 136.18 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## pnr_repeat

```
check_nextpnr_log: clock $glbnet$core_clk                           79.69 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         395.26 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   163.75 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        104.87 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                135.80 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 79.69 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 395.26 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 163.75 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 104.87 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 135.80 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## pnr_g8

```
check_nextpnr_log: clock $glbnet$core_clk                           85.19 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         467.73 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   187.62 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        116.20 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                170.91 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 85.19 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 467.73 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 187.62 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 116.20 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 170.91 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## pnr_g8_repeat

```
check_nextpnr_log: clock $glbnet$core_clk                           85.19 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         467.73 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   187.62 MHz against  120.02 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        116.20 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                170.91 MHz against  120.02 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 85.19 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 467.73 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 187.62 MHz against 120.02 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 116.20 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 170.91 MHz against 120.02 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## margin

```
check_margin: build/pnr/g7_s1/nextpnr.log core_clk   79.69 MHz meets the bar of 73.30 MHz (+8.7%)
check_margin: build/pnr/g7_s1/nextpnr.log rx_clk    163.75 MHz meets the bar of 132.00 MHz (+24.1%)
check_margin: build/pnr/g7_s1/nextpnr.log tx_clk    135.80 MHz meets the bar of 132.00 MHz (+2.9%)
check_margin: build/pnr/g7_s2/nextpnr.log core_clk   78.39 MHz meets the bar of 73.30 MHz (+6.9%)
check_margin: build/pnr/g7_s2/nextpnr.log rx_clk    163.61 MHz meets the bar of 132.00 MHz (+23.9%)
check_margin: build/pnr/g7_s2/nextpnr.log tx_clk    154.39 MHz meets the bar of 132.00 MHz (+17.0%)
check_margin: build/pnr/g7_s3/nextpnr.log core_clk   79.18 MHz meets the bar of 73.30 MHz (+8.0%)
check_margin: build/pnr/g7_s3/nextpnr.log rx_clk    156.67 MHz meets the bar of 132.00 MHz (+18.7%)
check_margin: build/pnr/g7_s3/nextpnr.log tx_clk    161.81 MHz meets the bar of 132.00 MHz (+22.6%)
check_margin: build/pnr/g7_s4/nextpnr.log core_clk   83.02 MHz meets the bar of 73.30 MHz (+13.3%)
check_margin: build/pnr/g7_s4/nextpnr.log rx_clk    167.11 MHz meets the bar of 132.00 MHz (+26.6%)
check_margin: build/pnr/g7_s4/nextpnr.log tx_clk    136.18 MHz meets the bar of 132.00 MHz (+3.2%)
check_margin: every clock meets its bar in 4 logs
```

## held_g8

```
fixed_timing: arc written by the routed run only: .tile CIB_R46C2:ECLK_L arc: S2W2_JINCK S2W2_JPADDI
fixed_timing: grade 8 timing of build/pnr/g7_s1 with every cell on its bel and every net on its pips, configuration equal apart from 5210 constant input ties and 1 arcs of the routed run
check_nextpnr_log: clock $glbnet$core_clk                           89.84 MHz against   66.67 MHz PASS
check_nextpnr_log: clock $glbnet$osc_clk_pin$TRELLIS_IO_IN         393.24 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$receiver.rx_clk                   188.32 MHz against  120.00 MHz PASS
check_nextpnr_log: clock $glbnet$spi_sclk_pin$TRELLIS_IO_IN        120.92 MHz against   25.00 MHz PASS
check_nextpnr_log: clock $glbnet$transmitter.tx_clk                156.18 MHz against  120.00 MHz PASS
check_nextpnr_log: pass
timing_endpoints: core_clk 89.84 MHz against 66.67 MHz, 0 of 52526 endpoints fail
timing_endpoints: osc_clk_pin 393.24 MHz against 25.00 MHz, 0 of 28 endpoints fail
timing_endpoints: receiver.rx_clk 188.32 MHz against 120.00 MHz, 0 of 2947 endpoints fail
timing_endpoints: spi_sclk_pin 120.92 MHz against 25.00 MHz, 0 of 236 endpoints fail
timing_endpoints: transmitter.tx_clk 156.18 MHz against 120.00 MHz, 0 of 1203 endpoints fail
check_crossings: 12 clock pairs within their bounds
```

## io_delays

```
check_io_delays: 140 SRAM data pins with captured reads, 10 descriptor link pins
check_io_delays: pass
```

## bitstream

```
bitstream: 2208207 bytes from seed 1, grade 7, SHA-256 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72
```

## bitstream_repeat

```
bitstream: 2208207 bytes from seed 1, grade 7_repeat, SHA-256 6750375a3a34d535ff13267dca8460198b2bf9f1ae5047e368b6ab42eb00db72
```

## bitstream_g8

```
bitstream: 2208207 bytes from seed 1, grade 8, SHA-256 5babcecf1773435b5aff6d11a7f4d26a689136d677ab738a8acea921ae2f06f8
```

## bitstream_g8_repeat

```
bitstream: 2208207 bytes from seed 1, grade 8_repeat, SHA-256 5babcecf1773435b5aff6d11a7f4d26a689136d677ab738a8acea921ae2f06f8
```

## utilization

```
| Total | 22,691 | 2,643 | 844 | 19,061 | 121 | 27,977 | 44,120 | 126 |
```

## netlist_smoke

```
TEST smoke PASS (33.0 us simulated in 1.5 s, 1433 core cycles/s, 78107 steps, worst latency 915.1 ns, 0 lost in marked windows)
scoreboard: 600 sent, 600 verdicts, 468 ops (0 AGE, 0 AGE repeated after a core reset), 0 lost to drops or resets, worst latency 915.1 ns, 31740.9 us simulated in 1740.8 s
```

## netlist_fault

```
netlist-fault: the smoke test fails on the netlist with the planted fault
```

## tb_long

```
long: 499999 descriptors (250428 spoofed, 49942 from one source, 4096 validated ACKs, 25940 cookie handshakes), 499968 verdicts, worst latency 961.4 ns
long: 0 SHED, 92287 DROP verdicts, 31 without a verdict in the clock drop window, lock 1.57 us after the clock's return, 0 table words and 0 port counts differ, traffic 25.43 ms simulated in 657 s
bank 0: 6892 intervals, min 250, max 250, mean 250.00 core cycles, sweep at the max 1.966 s (core_clk 14.9996 ns), 0 across a clear or reset (max 0, 0 stepped back), 0 out of order
bank 1: 6892 intervals, min 250, max 250, mean 250.00 core cycles, sweep at the max 1.966 s (core_clk 14.9996 ns), 0 across a clear or reset (max 0, 0 stepped back), 0 out of order
TEST long PASS (25846.1 us simulated in 657.1 s, 2622 core cycles/s, 61785593 steps, worst latency 961.4 ns, 31 lost in marked windows)
scoreboard: 499999 sent, 499968 verdicts, 513774 ops (13806 AGE, 0 AGE repeated after a core reset), 31 lost to drops or resets, worst latency 961.4 ns, 57516.2 us simulated in 1591.6 s
```

## coverage

```
6 shards in 106 s: 73 passed, 0 failed
coverage_summary: RTL 2125 of 2155 lines, 98.6% against 90.0%
```

## smoke_delayed

```
TEST smoke PASS (32.9 us simulated in 15.4 s, 142 core cycles/s, 138091 steps, worst latency 949.5 ns, 0 lost in marked windows)
```

## four_state

```
top_bench: power-on reset released at 172075.0 ns, 8 part flags before it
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
| 1 | 243F6A88 85A308D3 13198A2E 03707344 | 1 | 14244 / 2098085 | 0.6789% | meets |
| 2 | A4093822 299F31D0 082EFA98 EC4E6C89 | 2 | 14181 / 2097599 | 0.6761% | meets |
| 3 | 452821E6 38D01377 BE5466CF 34E90C6C | 3 | 14154 / 2097118 | 0.6749% | meets |
| 4 | C0AC29B7 C97C50DD 3F84D5B5 B5470917 | 4 | 14474 / 2097207 | 0.6902% | meets |
| 5 | 9216D5D9 8979FB1B D1310BA6 98DFB5AC | 5 | 14102 / 2098473 | 0.6720% | meets |
| 6 | 2FFD72DB D01ADFB7 B8E1AFED 6A267E96 | 6 | 14669 / 2096976 | 0.6995% | meets |
product statistic: worst 0.6995% (run 6, seed 6) over 6 runs meets the 1% bound
```

## model

```
bucket_pipeline: PASS, 6599358 states, 127 s
bucket_memory_stalls: PASS, 5220946 states, 138 s
bucket_liveness: PASS, 605114 states, 47 s
bucket_one_entry: CAUGHT, Assertion failed: build/murphi/bucket_one_entry.m:898.5-56: engine made no progress (279340 states, 4 s)
bucket_way_flags: PASS, 6951292 states, 108 s
bucket_way_flags_stalls: PASS, 5448437 states, 156 s
bucket_read_latency: PASS, 2025562 states, 51 s
bucket_read_latency_four: PASS, 4989451 states, 81 s
link_messages: PASS, 5617980 states, 62 s
link_policy: PASS, 48468 states, 1 s
```

## model_faults

```
fault_time_limit: CAUGHT, fault_time_limit: FAIL, time-out after 5 s (no states, 5 s)
```

release: pass
