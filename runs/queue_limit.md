# Admission limit against the drop threshold

Admission let through verdicts that the framer's late test could then drop. The deadline terms were given only at their greatest, and the least gap between the measured age and the true latency was put at about 150 ns. Taken term by term it is 101.7 ns (*Latency budget*, Verdict deadline). A verdict with D = 119 can therefore be dropped at a true latency of 1,886.7 ns. The fixed path also left out 28.8 ns: 6.25 ns of fabric bit offset, 12.5 ns from slot placement to the pins and the assumed 10 ns of I/O. With 825 + 900 + 255 = 1,980 ns allowed by admission, a verdict admitted near the limit could be dropped rather than sent.

We recounted the fixed path at 853.8 ns and took the admission limit from the drop threshold instead of the 2 us bound. QUEUE_LIMIT falls from 120 to 103 half core cycles (772.5 ns). A verdict admitted at the limit with every margin item at its worst now has a true latency of at most 1,881.3 ns, 5.4 ns below the threshold. The greatest gap rises to 222.9 ns with the fabric alignment, and LATE_LIMIT stays at 118 with 7.1 ns left.

```
shedding: 4000 descriptors at 24.00M/s to bank 0, 357 SHED (first 4.33 us after the first descriptor), ST_SHED_BANK0 +357, ST_SHED_BANK1 +0, worst latency 1276.2 ns
shedding: 4000 descriptors at 24.00M/s to bank 0, 359 SHED (first 3.25 us after the first descriptor), ST_SHED_BANK0 +359, ST_SHED_BANK1 +0, worst latency 1174.3 ns
```

| Figure (make tb-ci, six shards) | 07b8a5a | 82a150e |
|---|---|---|
| QUEUE_LIMIT | 120 (900 ns) | 103 (772.5 ns) |
| tb-ci | 50 passed, 0 failed | 50 passed, 0 failed |
| shedding, SHED verdicts | 357 | 359 |
| shedding, first SHED after the first descriptor | 4.33 us | 3.25 us |
| shedding, worst latency | 1,276.2 ns | 1,174.3 ns |
| rx_fifo_full, SHED verdicts | 0 | 0 |
| rx_fifo_full, worst latency | 827.5 ns | 827.5 ns |
| line_rate, worst latency | 883.6 ns | 883.6 ns |
| one_bank, SHED verdicts | 0 | 0 |

rx_fifo_full shows no SHED verdict at either commit. Its descriptors wait in the full RX FIFO, ahead of admission, and are dropped late while it drains, so it does not exercise the limit. The shedding test is the only CI test that sheds.

The same holds for the planted admission break (BREAK_ADMISSION_FLAG). make spacing-breaks ran it in rx_fifo_full, which passed on the break at 07b8a5a as well as after the change, so the break was no longer caught. It now runs in shedding, which fails on it:

```
%Error: descriptor_front.sv:365: Assertion failed in TOP.tb_top.dut.front.unnamedblk3: descriptor_front: lookup loaded for bank 0 at a backlog of 122 half cycles
```

Not checked here: a verdict admitted exactly at the limit with every margin item at its worst is not produced by any test, so the margin below the threshold is a derived figure only. The least first deadline term (two rx_clk cycles) leaves out the fabric register, which is on the safe side, and the I/O term is an assumption.

## Merged with the prefetch age test

The transmitter's prefetch age test (runs/tx_late_skip.md) adds one tx_clk cycle to the fixed path, which becomes 862.1 ns. At 103 half cycles a verdict admitted at the limit would reach 1,889.6 ns, over the drop threshold, so the merge sets QUEUE_LIMIT to 102 half core cycles (765 ns). A verdict admitted at the limit with every margin item at its worst then has a true latency of at most 862.1 + 765 + 255 = 1,882.1 ns, 4.6 ns below the threshold. With a lone-cost lookup of 8 half cycles a bank still sheds from its 13th outstanding op. The figures of the merged design are in the test plan.
