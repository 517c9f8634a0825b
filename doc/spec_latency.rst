Latency budget
==============

Every verdict must leave within 2 us of its descriptor's last bit, measured
from the descriptor's last bit at the receiver pins to the verdict's last bit
at the transmitter pins. We split the budget into a fixed path, which every
descriptor takes, and queueing, which admission control bounds.

Fixed path
----------

The figures are the cycle counts of the units' own documents, taken at the
nominal clocks (rx_clk and tx_clk 8.33 ns, core_clk 15 ns). A crossing is
counted at its slower bound.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - ns
   * - pins to the word register, IDDRX2F gearing and bit alignment
     - 3 rx_clk
     - 25
   * - last word to the published RX FIFO write pointer (frame, descramble,
       CRC)
     - 9 rx_clk
     - 75
   * - pointer crossing and FIFO read to desc_valid
     - 5 core_clk
     - 75
   * - front end, accept to op or immediate verdict (hash, policy, admission)
     - 13 core_clk
     - 195
   * - bucket engine, miss, op accepted to verdict_valid (8 + R, R = 6)
     - 14 core_clk
     - 210
   * - verdict merge
     - 2 core_clk
     - 30
   * - TX FIFO write with the check code
     - 1 core_clk
     - 15
   * - TX FIFO pointer crossing, prefetch and its age test
     - 5 tx_clk
     - 42
   * - wait for a free slot, at most one frame and a half
     - 13.5 tx_clk
     - 113
   * - serialization of the slot and ODDRX2F
     - 6.5 tx_clk
     - 54
   * - fixed total
     -
     - 833

The plan estimated 720 ns. The difference is mostly the SRAM read latency of 6
core cycles, which the X1 cells and the part's pipeline set, and the front
end's ten hash rounds, one per cycle.

Queueing and admission
----------------------

That leaves 1,175 ns for queueing. We keep a margin for what the admission
measure does not see:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - two ops admitted while the registered shed flag lags
     - 120
   * - one AGE op ahead in the engine (5 command cycles)
     - 75
   * - merge arbitration among three sources
     - 30
   * - clock crossings taken at their slower bound twice over
     - 30
   * - margin total
     - 255

The admission limit is therefore 920 ns, and we set QUEUE_LIMIT to 120 half
core cycles (900 ns). A lookup is charged at its lone cost of 8 SRAM beats
(60 ns), so a bank with an empty TX FIFO sheds from its 16th outstanding op.
A verdict waiting in the TX FIFO is charged 37.5 ns, the time of one slot.
The measure counts every outstanding op, including those whose latency is
already in the fixed path, so it is pessimistic.

At the operating point each bank receives about 10M ops/s, and a bank decides
misses at 0.338 ops per core cycle (22.5M/s) in the engine unit testbench, so
its load is 0.44 and a queue of 15 ops is rarely reached. The one-bank test of
the top-level testbench, with all descriptors steered to one bank, is the case
in which shedding must appear.

Verdict deadline
----------------

The framer drops a verdict whose age D, the stamp clock in tx_clk less the
arrival stamp, is greater than LATE_LIMIT core cycles. The test must never pass
a verdict that leaves late, so every term between the measured age and the
true latency is taken at its maximum:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - descriptor's last bit at the pins to the word register, two rx_clk
       cycles and up to three bit times of ALIGNWD offset in the IDDRX2F
     - 25.0
   * - word register to the write that takes the stamp, 8 rx_clk
     - 66.7
   * - stamp clock granularity, one core cycle
     - 15.0
   * - age of the tx_clk view of the stamp clock, routed bound 8.3 ns and
       three tx_clk registers
     - 33.3
   * - slot placement to the end of the verdict's last bit time at the pins:
       5 tx_clk through the word register for slot 1, 2 into the ODDRX2F and
       1 for the last word at the pins
     - 66.7
   * - I/O buffers and clock insertion at both links (assumed)
     - 10.0
   * - total
     - 216.7

An older rx_clk view of the stamp clock only makes the stamp smaller and the
age larger, so its crossing adds nothing. A verdict may therefore be placed
when 216.7 ns + 15 ns x D is at most 2,000 ns, that is D at most 118.9. We set
LATE_LIMIT to 118 cycles (1,770 ns), which leaves 13.3 ns.

The measured age is below the true latency by 216.7 ns at most and by about
150 ns at least, so no verdict with a true latency under about 1,900 ns is
dropped. In the CI run of commit 658df99 the worst latency outside the two
verdict link outage tests is 890.0 ns (line_rate), and admission keeps
queueing inside the budget above, whose margin items are counted at their
worst. In tx_reset of the same run a verdict passed the test with a true
latency of 1,925.1 ns, so its measured age was at least 155 ns below that. A verdict that admission lets through at the very end of the
budget can still be dropped rather than sent late.

Checks
------

The top-level testbench checks the 2 us bound on every verdict and reports the
worst latency of each test. The full-length run at 20M descriptors/s gives the
worst latency of the release.
