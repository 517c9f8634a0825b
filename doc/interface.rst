Interface
=========

The engine is seen through its pins and its registers. This note gives what a
testbench can observe at each, and the outcome wherever two requests can meet
on one address or resource. Formats are in *Flow-protection engine specification*, the link
layers in *Descriptor and verdict links*, the SRAM bus in *SRAM interface*, the registers in
*SPI port and register map* and the balls in *Pin and bank plan*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - osc_clk_pin
     - in
     - LVCMOS33
     - 25 MHz oscillator
   * - reset_n_pin
     - in
     - LVCMOS33
     - board reset, active low, asynchronous
   * - rx_clk_pin
     - in
     - LVDS
     - forwarded descriptor clock, 240 MHz DDR
   * - rx_data_pin[9:0]
     - in
     - LVDS
     - descriptor lanes, 480 Mb/s each
   * - tx_clk_pin
     - out
     - LVDS
     - forwarded verdict clock, 240 MHz DDR
   * - tx_data_pin[3:0]
     - out
     - LVDS
     - verdict lanes, 480 Mb/s each
   * - spi_sclk_pin, spi_cs_n_pin, spi_mosi_pin
     - in
     - LVCMOS33
     - CPU port, SPI mode 0
   * - spi_miso_pin
     - out
     - LVCMOS33
     - CPU port, driven only while chip select is low
   * - irq_n_pin
     - out
     - LVCMOS33
     - interrupt, active low
   * - sram<b>_clk[1:0]
     - out
     - LVCMOS25
     - clock of each x36 part of bank b
   * - sram<b>_addr[20:0], sram<b>_ce_n, sram<b>_we_n, sram<b>_adv_ld,
       sram<b>_bw_n[7:0], sram<b>_oe_n
     - out
     - LVCMOS25
     - SRAM command and byte enables of bank b
   * - sram<b>_dq[71:0]
     - inout
     - LVCMOS25
     - SRAM data of bank b, bits 35:0 on part 0 and 71:36 on part 1

Normal operation
----------------

Every descriptor with a good CRC that is received while the link is locked
gets at most one verdict with its tag, within 2 us of its last bit at the pins
to the verdict's last bit at the pins. No verdict leaves later, because a
verdict that could miss the bound is dropped instead (*Descriptor and verdict
links*, Verdict deadline). In normal operation every such descriptor gets
exactly one verdict. A descriptor that gets none is counted by the engine in
one of the counts below, except in the cases listed as not counted.

The verdict of a lookup op is the one that the reference model gives when it is
fed each bank's ops in the order in which they entered that bank's queue.
Verdicts decided without the table (NOT_CONTROL, DISABLED, CLEARING, SHED) are
those of the model's front end.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the same source back to back
     - Both ops go to one bank in arrival order. The second is decided on the
       state left by the first, whether or not the first has been written to
       the SRAM. Their verdicts leave in that order.
   * - one bucket, different sources
     - As above, since the bucket is the unit of ordering. An insert by the
       first can evict a way that the second would have hit, and the second
       then misses.
   * - aging and a lookup on one bucket
     - The AGE op is an ordinary op in the bank queue, so the lookup sees the
       bucket as aged if it entered the queue after the AGE op and unaged
       otherwise.
   * - ops on different banks
     - The order is free. Verdicts of the two banks and of the front end can
       leave in any order.
   * - a policy swap and lookups in flight
     - Each descriptor reads its policy once, so it sees exactly one version.
       Descriptors read before the swap use the old version even if they are
       decided after it. The swap-pending flag clears only when no descriptor
       can still read the old copy, as *Core front end and verdict merge* states.
   * - a CPU write and the scrubber on one policy entry
     - The scrubber's read, correction and write-back are atomic, and a CPU
       write is never lost (rule in *Core front end and verdict merge*).
   * - a counter update and a CPU read
     - A read returns a consistent 32-bit value, either before or after the
       update.
   * - a key commit and traffic
     - Ops already queued complete under the old key. Later descriptors get
       CLEARING verdicts until the clear ends, then use the new key on an
       empty table.
   * - a reset of one domain and traffic
     - See *Clocks, crossings and resets*. No port accepts a transfer while the logic
       behind it is in reset.
   * - a late verdict and a tx domain reset
     - The core side of the TX FIFO takes the verdict and drops it, counted in
       COUNT_LATE_DROPS. A verdict that is not late waits for the reset to end.
   * - a core reset and a verdict being taken by the TX FIFO
     - A verdict taken in the cycle before the reset is answered and not
       counted as lost. The reset cycle takes nothing.
   * - an event and a seal of the event log
     - See *SPI port and register map*, Event log. The CPU consumes exactly
       the records it read.


Losses and their counts
-----------------------

A descriptor that the NP sent and that gets no verdict is counted once, in
the count of the unit that lost it. Every count is read over SPI, kept through
rx, tx and core resets, and cleared only at power-on.

.. list-table::
   :header-rows: 1

   * - Where and why
     - Count
     - Event
   * - frame judged in LOCK with a good header and a bad CRC
     - COUNT_CRC_ERRORS
     - EV_RX_CRC_ERROR
   * - frame judged in LOCK with a bad header
     - COUNT_HEADER_ERRORS
     - EV_RX_HEADER_ERROR
   * - descriptor dropped by the receiver: RX FIFO full, frame with 0xB2 at
       word 0 seen in ACQUIRE or LOCK and judged outside LOCK (frames 2 to 9
       of an acquisition, frames in the check pipeline at a failed
       acquisition, a lock loss, an rx reset or a clock loss), descriptor cut
       between its two RX FIFO words by an rx reset, RX FIFO emptied by a core
       reset
     - COUNT_DISCARDED
     - EV_RX_DISCARD
   * - descriptor whose CRC fails again on the core side
     - ST_CORE_CRC_ERROR
     - EV_CORE_CRC_ERROR
   * - descriptor taken by the front end and lost in a core reset before its
       verdict was taken by the core side of the TX FIFO
     - COUNT_CORE_LOSSES
     - EV_VERDICT_LOST
   * - verdict that could leave after the bound, dropped at the core side of
       the TX FIFO, in the prefetch register or at the framer, including the
       verdicts that wait through the preamble after a tx domain reset
     - COUNT_LATE_DROPS
     - EV_LATE_DROP
   * - verdict lost in a tx domain reset: in the TX FIFO at release, or read
       from it and not yet placed in a slot (a placed verdict leaves before
       the clock stops, because the restart sequence drains the link first)
     - COUNT_TX_LOSSES
     - EV_VERDICT_LOST

COUNT_HEADER_ERRORS and COUNT_CRC_ERRORS also count damaged idle frames, which
carry no descriptor. A testbench that knows which frames it damaged can
subtract those.

COUNT_CORE_LOSSES is kept in core_clk by logic that is reset only at
power-on. It tracks the descriptors taken from the RX FIFO (desc_valid and
desc_ready) less those answered (a verdict taken by the core side of the TX
FIFO, written or dropped late) and those dropped for a core CRC error. In the
first cycle of a core reset the number still inside the core is added to the
count. EV_VERDICT_LOST for a core reset is raised in the second core cycle
after the reset ends, if it lost a descriptor, because the event log is held
in reset until then. Note that the reset has masked every class, so the
record raises no interrupt until the CPU unmasks it.

COUNT_TX_LOSSES and the framer's part of COUNT_LATE_DROPS are made in tx_clk
and appear in core_clk a few cycles after the event. A tx domain reset loss
appears only after tx_clk runs again.

The following losses are not counted, because no logic that survives them can
see them:

- descriptors whose word 0 reached the receiver in HUNT or SETTLE, and the
  first frame of each acquisition, whose word 0 is the header word found in
  HUNT. Without lock the receiver does not know where a frame starts. The NP
  must expect no verdict while rx_locked is low or the clock is stopped.
- descriptors after a bit slip. Their headers no longer sit where the
  receiver expects word 0. Up to 4 of them are judged in LOCK and counted as
  header or CRC errors, and the rest are judged in HUNT without a count.
- verdicts damaged on the verdict link, which the NP finds by the CRC-8 or the
  slot header. The engine counts them as sent.
- verdicts in frames sent between a loss of PLL B lock and the clock stop.
  The lock is synchronized in core_clk and the stop follows the 120 ns
  drain, about 170 ns in all, and a real PLL can send a bad clock in that
  time. In simulation the clock stays good, and these frames arrive.
- verdicts that an NP discards while it resynchronizes, if it needs more than
  the 24 frames of empty slots (1,800 ns) that follow every tx domain reset.
  The preamble covers an NP that locks as our receiver does, one header frame
  and 8 good frames after a 300 ns search and an 817 ns clock restart
  (*Descriptor and verdict links*, Preamble).

With these exceptions, the descriptors that the NP sent and that got no
verdict over an interval equal the advance of COUNT_DISCARDED,
ST_CORE_CRC_ERROR, COUNT_CORE_LOSSES, COUNT_LATE_DROPS and COUNT_TX_LOSSES,
plus the advance of COUNT_CRC_ERRORS and COUNT_HEADER_ERRORS less the damaged
idle frames. A reset or outage test can check this once the tx counts have
settled, with tx_clk running and 1 us after the last loss.
