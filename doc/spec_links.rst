Descriptor and verdict links
============================

Both links are source-synchronous LVDS25 at 480 Mb/s per pair. The sender
forwards a 240 MHz clock and sends one bit on each clock edge. The FPGA side
gears every pair by two (IDDRX2F, ODDRX2F), so each pair moves 4 bits per
120 MHz cycle. Each link has its own ECLKSYNCB and CLKDIVF (DIV "2.0"), and
the divided clock is the link's fabric clock (rx_clk, tx_clk).

.. list-table::
   :header-rows: 1

   * - Link
     - Pairs
     - Bits per cycle
     - Frame
     - Frames per second
   * - descriptors in
     - 10 data and clock
     - 40
     - 5 cycles, 200 bits
     - 24.0M
   * - verdicts out
     - 4 data and clock
     - 16
     - 9 cycles, 144 bits, two slots
     - 13.3M (26.7M verdicts)


Wire format
-----------

Frames
~~~~~~

A descriptor frame is a 200-bit vector F[199:0]. F[199:192] is the header and
F[191:0] carries the 192-bit descriptor of the specification, scrambled.

.. list-table::
   :header-rows: 1

   * - Header
     - Meaning
     - Payload before scrambling
   * - 0xB2
     - descriptor
     - the descriptor, bits 191:0
   * - 0x4D
     - idle
     - 160 zero bits followed by their CRC-32C (0xBCC5563E)

A verdict frame is a 144-bit vector F[143:0] with two slots.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 143:136
     - header 0
   * - 135:72
     - verdict 0, the 64-bit verdict of the specification with its CRC-8
   * - 71:64
     - header 1
   * - 63:0
     - verdict 1

A slot header of 0xB2 means the slot holds a verdict and 0x4D means it is empty.
An empty slot carries 64 zero bits before scrambling. The NP must ignore the
content of an empty slot.

Bit order
~~~~~~~~~

Both links use one rule. Cycle c of a frame (c from 0) carries the word
W = F[N-1-Wc -: Wn], where N is the frame length, Wn the word width (40 or 16)
and Wc = Wn x c. The bits of a word leave in four bit times t = 0 to 3,
bit time 0 first. In bit time t, lane l carries W[Wn-1-(L x t + l)], where L is
the number of lanes (10 or 4). The serial order of a frame is therefore
F[N-1], F[N-2], ..., F[0], with lane 0 carrying the first bit of each bit time.

For the descriptor link this gives lane l = F[199 - 10b - l] in bit time
b = 0 to 19 of the frame, so the header occupies lanes 0 to 7 of the first bit
time. For the verdict link, lane l = F[143 - 4b - l] in bit time b = 0 to 35.

There is no gap between frames and no relation between frame boundaries and
the phase of the forwarded clock. A sender with nothing to send sends idle
frames (descriptor link) or frames with two empty slots (verdict link).

Scrambler
~~~~~~~~~

The payload bits are scrambled with the self-synchronizing scrambler
x^58 + x^39 + 1 of IEEE 802.3, clause 49. Headers are not scrambled and do not
enter the scrambler. Take the payload bits of all frames, in serial order and
without the headers, as one stream d(k). The sender transmits

   s(k) = d(k) XOR s(k-39) XOR s(k-58)

and the receiver recovers

   d(k) = s(k) XOR s(k-39) XOR s(k-58).

The stream runs across frame boundaries and across idle frames or empty slots.
Its initial state is free, because the receiver needs only the last 58 received
payload bits. After a break in the stream the first 58 payload bits are wrong,
so the first frame after alignment never passes its CRC. The payload of a
descriptor frame is F[191:0], and the payload of a verdict frame is F[135:72]
followed by F[63:0].

In frame terms, with S the received payload F[191:0] and P the previous
frame's F[57:0], the receiver computes for every j from 0 to 191

   D[j] = S[j] XOR X[j+39] XOR X[j+58], where X = {P, S}.

Scrambling keeps a source address from imitating a header in the search and
keeps the lanes toggling during idle frames.

Check codes
~~~~~~~~~~~

The descriptor CRC-32C and the verdict CRC-8 are those of the specification,
computed before scrambling. Our CRC-32C of 160 zero bits is 0xBCC5563E, which
is the CRC field of every idle frame. A testbench can check its own CRC against
the specification's check value (0xE3069283 for "123456789").


Descriptor link receiver
------------------------

Capture
~~~~~~~

The NP's clock enters on the PCLK pair of bank 6 and drives ECLKSYNCB
(rx_eclk, 240 MHz) and CLKDIVF (rx_clk, 120 MHz). Each data pair passes a
DELAYG of 11 taps, the tap count that nextpnr-ecp5 gives the ECLK_CENTERED
mode, which matches the data path to the edge clock tree, and an IDDRX2F. Q0 of the IDDRX2F is the first bit received, so
lane l of the word gets W[39-l] from Q0, W[29-l] from Q1, W[19-l] from Q2 and
W[9-l] from Q3. The ECLKSYNCB STOP and CLKDIVF RST inputs, and the IDDRX2F
RST, are driven from core_clk by the restart sequence below.

Bit alignment
~~~~~~~~~~~~~

The ALIGNWD inputs of the IDDRX2F cells are tied low, and the word boundary is
chosen in the fabric (rx_align). The four IDDRX2F outputs of every lane are
registered in rx_clk, together with the lane's word of the cycle before. Of
the eight bits that a lane received in these two cycles, numbered 0 to 7 in
wire order with the previous word first, bit time t of the aligned word takes
bit 4 - k + t, where k is a 2-bit offset shared by all ten lanes. The aligned
40-bit word is registered once more and goes to the search, together with two
flags that compare its bits 39:32 with 0xB2 and 0x4D.

.. list-table::
   :header-rows: 1

   * - Offset k
     - Aligned lane word, wire order
   * - 0
     - current bits 0 to 3
   * - 1
     - previous bit 3, current bits 0 to 2
   * - 2
     - previous bits 2 and 3, current bits 0 and 1
   * - 3
     - previous bits 1 to 3, current bit 0

The offset is cleared by the rx domain reset and steps by one on every slip
pulse of the search, so every slip moves the boundary one bit earlier and the
fourth slip returns to offset 0. A new offset is seen in the aligned word two
cycles after its slip pulse, which the 4-cycle SETTLE state covers.

We do not use ALIGNWD because its step is not stated for IDDRX2F. The
"ECP5 and ECP5-5G High-Speed I/O Interface" technical note, section
"BW_ALIGN", describes ALIGNWD of the 7:1 gearing cell as a rotation by two
bits per pulse, so a one-bit step cannot be assumed for the x2 cell. With a
two-bit step, two of the four bit phases would never be reached, and a link
that came up at one of them would never lock. The fabric select reaches all
four. It costs one rx_clk cycle of latency and 80 4-to-1
multiplexers behind registers, off the frame judgement's paths.

Alignment and lock
~~~~~~~~~~~~~~~~~~

The receiver runs a search state machine in rx_clk. A header word is a word
whose bits 39:32 are 0xB2 or 0x4D.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves to
   * - SETTLE
     - waits 4 cycles after reset or after a slip
     - HUNT
   * - HUNT
     - looks at 5 consecutive words, which covers every cycle phase
     - ACQUIRE on a header word, which becomes word 0 of a frame, otherwise
       one slip and SETTLE
   * - ACQUIRE
     - the first frame only needs a good header (its descrambler history is
       wrong), then 8 frames in a row need a good header and a good CRC
     - LOCK after the eighth, HUNT on any failure
   * - LOCK
     - delivers good descriptors, counts errors
     - HUNT after 4 bad frames in a row, counted as a lock loss

A bad frame is one with a header other than 0xB2 or 0x4D, or with a bad CRC.
Each offset takes 4 SETTLE and 5 HUNT cycles, so the search covers the 4 bit
phases and the 5 cycle phases in at most 36 cycles.

We drop lock after 4 bad frames because a single bit error on the wire can
spoil two frames (the descrambler repeats an error 39 and 58 bits later, which
can fall in the next frame), so 2 bad frames must not cost the lock, while a
slipped alignment makes every frame bad and is caught within 4 frames
(167 ns) plus the check latency. A clock glitch that slips the word alignment
without stopping the clock is caught this way and does not need the heartbeat.

Checking a frame
~~~~~~~~~~~~~~~~

A frame is assembled over 5 cycles, descrambled in one, checked by a CRC engine
that takes 32 bits per cycle over the next 5 cycles, compared in one more
cycle and judged in the next. Judging uses the search state at that time.

The test whether a frame belongs to the current alignment and is judged in
ACQUIRE or in LOCK is registered a cycle ahead of the judgement, from the
result stage. Frames are judged at least 5 cycles apart, so in that cycle only
the search can move the state, from HUNT to ACQUIRE with a new alignment, and
the registered test allows for that move. An assertion in rx_frame compares
it with the direct test in every cycle. The CRC step is linear, so the term of
each 32-bit data word is registered a cycle before its step. For the first
word, which lies in word 0 of the frame with its scrambler taps in the tail of
the frame before, the term is built over the two cycles before the frame ends.

.. list-table::
   :header-rows: 1

   * - State when judged
     - Frame
     - Outcome
   * - LOCK
     - header 0xB2, CRC good, RX FIFO has room
     - written to the RX FIFO, counted as good when the pointer advances
   * - LOCK
     - header 0xB2, CRC good, RX FIFO full
     - dropped, counted as discarded
   * - LOCK
     - header 0x4D, CRC good
     - nothing
   * - LOCK
     - header good, CRC bad
     - dropped, counted as a CRC error
   * - LOCK
     - header bad
     - dropped, counted as a header error
   * - ACQUIRE, HUNT or SETTLE
     - header 0xB2 in word 0 seen in ACQUIRE or LOCK
     - dropped, counted as discarded
   * - ACQUIRE, HUNT or SETTLE
     - any other frame
     - dropped, not counted

A descriptor that fails its CRC never enters the RX FIFO and gets no verdict.
When the rx domain is reset, every frame whose word 0 carried 0xB2 in ACQUIRE
or LOCK and which was not yet judged (at most 3) is counted as discarded. This
count is made by logic outside the rx domain reset once rx_clk runs again, so
after a clock loss it appears when the clock returns.

Resynchronization
~~~~~~~~~~~~~~~~~

A frame is marked when its word 0 arrives in ACQUIRE or LOCK with header 0xB2.
A marked frame that is judged in any state but LOCK is counted as discarded.
In a resynchronization this gives:

- an acquisition that reaches LOCK counts frames 2 to 9, the ones judged in
  ACQUIRE after the first, so at most 8
- an acquisition that fails counts the marked frames judged in ACQUIRE, the
  failing one included, and those still in the check pipeline when the
  search returns to HUNT (at most 3)
- a lock loss counts the marked frames still in the check pipeline after the
  fourth bad frame (at most 3)

The receiver cannot count these losses:

- the first frame of each acquisition, whose word 0 is the header word found
  in HUNT and is not marked
- frames whose word 0 arrives in HUNT or SETTLE
- frames after a bit slip. Their headers no longer sit where the receiver
  expects word 0, so they are not marked. Up to 4 of them are judged in LOCK
  and counted as header or CRC errors, and those judged after the lock loss,
  in HUNT, are not counted.

RX FIFO
~~~~~~~

The RX FIFO holds 256 descriptors as 512 words of 108 bits in three EBRs
(DP16KD, 512 x 36). Word 2n holds descriptor bits 191:96 in bits 95:0 and
arrival stamp bits 15:12 in bits 99:96, with bits 107:100 zero. Word 2n+1
holds descriptor bits 95:0, the CRC included, and stamp bits 11:0 in bits
107:96. The low bits come a cycle later because the stamp's gray code is
decoded over two cycles, by nibbles and then across them.
The writer writes both words after the judgement and then advances its
pointer by one descriptor, so the reader never sees half a descriptor.

The arrival stamp is the stamp clock (*Clocks, crossings and resets*) as seen
in rx_clk in the cycle that writes word 2n. That write comes exactly 8 rx_clk
cycles after the word register takes the frame's last word, because a locked
receiver judges every frame at a fixed point of the next frame. The core side
presents the stamp with the descriptor (desc_stamp). A descriptor is counted as good when its pointer advances. If
an rx domain reset falls between its two words, the descriptor is dropped and
counted as discarded at the next rx_clk edge. It is not completed after the
clock returns, because its verdict could then no longer meet the 2 us bound.
Pointers count descriptors and are 9 bits wide (8 address bits
and a wrap bit), crossing as gray codes through two flops.

The room flag used by the judgement is registered a cycle ahead, off the
accept path, and is computed from the decoded read pointer of the cycle
before, so the gray decode and the subtraction sit in separate cycles. This is
exact for the write pointer, because descriptors are judged at most once a
frame of 5 cycles and the write pointer steps 2 cycles after an accept, so the
pointer has been still for at least 3 cycles at every judgement. The flag can
only lag a read, which makes it show the FIFO full for up to two cycles too
long. A
testbench assertion in rx_frame checks both rules at every judgement of a data
frame in LOCK, and the rx_fifo_full test fills the FIFO so that judgements
meet a full FIFO.

The core side reads the two words of a descriptor in consecutive core_clk
cycles, and each word passes a fabric register (ram_word) after the RAM
output, so the descriptor is presented in the third cycle after its first
read. The register was added for grade 7, where the RAM's clock to output of
4.85 ns left too little of the cycle for the CRC check. ram_word holds the
second word while the descriptor is presented, so the read of a second word
waits, with the RAM output held, until nothing is presented or the presented
descriptor is taken in that cycle. The next first read can overlap, which
keeps one descriptor every two core cycles (33.3M/s). The core side checks the
CRC again on the presented descriptor (desc_crc_ok), which catches a word
damaged in the RAM or by a runt rx_clk edge. In simulation an assertion checks
that a presented descriptor is the two words of the slot just read
(BREAK_RX_READ_AHEAD).

Pointer rules, the same for both FIFOs:

- Both pointers and their synchronizers are cleared only at power-on.
- A write-side reset alone keeps the write pointer. The writer advances it only
  by whole entries and never moves it back.
- A read-side reset alone keeps the read pointer while the reset is held. On
  release the reader loads the synchronized write pointer, which empties the
  FIFO. The synchronizer is outside the domain reset and runs while the reset
  is held, so the loaded value is never older than the reader's own pointer.
- The load moves the read pointer by more than one step, so its gray code can
  change in several bits at once. This is safe because the FIFO is empty at
  that moment, and a mixed sample can only make the writer see less room.

A core reset is a read-side reset of the RX FIFO. The descriptor presented or
in its last read step at the reset and every descriptor still in the FIFO at
release are counted as discarded. desc_valid is low during the reset and in its first cycle after
release.

Clock watch and restart
~~~~~~~~~~~~~~~~~~~~~~~

Bit 3 of a 4-bit counter in rx_clk is the heartbeat. The counter is reset only
at power-on. Its bit is synchronized into core_clk and watched by the monitor.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - heartbeat period
     - 16 rx_clk cycles (133 ns), an edge every 67 ns
   * - loss
     - no heartbeat edge for 32 core cycles (480 ns)
   * - return
     - 4 heartbeat edges, each within 32 core cycles of the last
   * - restart step
     - 8 core cycles (120 ns)
   * - lock time-out
     - 512 core cycles (7.68 us) out of lock in RUN

.. list-table::
   :header-rows: 1

   * - Monitor state
     - rx domain reset
     - STOP
     - CLKDIVF RST
     - Leaves to
   * - LOST
     - held
     - 0
     - 0
     - STOP on clock return
   * - STOP
     - unchanged
     - 1
     - 0
     - RESET after one step, asserting the rx domain reset
   * - RESET
     - held
     - 1
     - 1
     - UNRESET after one step
   * - UNRESET
     - held
     - 1
     - 0
     - START after one step
   * - START
     - held
     - 0
     - 0
     - RUN after one step, releasing the reset
   * - RUN
     - released
     - 0
     - 0
     - LOST on loss, STOP on rx_soft_reset or the lock time-out

Power-on starts in LOST. On a loss the monitor holds the rx domain in reset and
raises EV_RX_CLOCK_LOST. Because the heartbeat counter is outside that reset, it
runs as soon as the clock returns. The restart repeats every 7.68 us while the
receiver is out of lock, so a clock that returns in a bad state is restarted
again. The edge clock is stopped before the rx domain reset is asserted, so the
asynchronous assertion never meets a running rx_clk. The heartbeat is ignored
from STOP to START, because CLKDIVF RST stops rx_clk.

A soft reset (rx_soft_reset, a core_clk pulse) runs the same sequence from RUN
and is ignored in the other states, which already hold the rx domain in reset.
A core reset does not touch the rx domain, the monitor or the counts.

Resynchronization time
~~~~~~~~~~~~~~~~~~~~~~

From the clock's return to rx_locked, with the NP sending good frames and no
false header match in the search:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - 4 heartbeat edges and synchronizer
     - 32 rx_clk + 3 core_clk = 312 ns
   * - restart sequence and reset release
     - 32 core_clk + 3 rx_clk = 505 ns
   * - search, 3 slips
     - 36 rx_clk = 300 ns
   * - first frame and 8 good frames, with alignment and check latency
     - 52 rx_clk = 433 ns
   * - lock to rx_locked
     - 3 core_clk = 45 ns
   * - total
     - 1,595 ns

A scrambled word matches a header with probability 2/256, and each false
candidate costs at most two frames and the check latency (21 rx_clk, 175 ns)
before the search goes on. If the receiver is not locked 7.68 us after the
monitor enters RUN, the restart runs again. A failed attempt therefore costs
the time-out and one restart sequence, 7,680 + 505 = 8,185 ns, and the worst
case with n failed attempts is 1,595 + 8,185 n ns. The specification's limit
of 50 us holds for up to five failed attempts (42.5 us), and a sixth would
exceed it (50.7 us). The table and the core are not touched. A slip without clock loss costs 4 bad
frames and the check latency (31 rx_clk) plus the search, about 1 us.

Status and events
~~~~~~~~~~~~~~~~~

Every count is kept in rx_clk as a 6-bit counter outside the rx domain reset,
crossed as a gray code, and widened to 32 bits in core_clk. Each counter
steps by at most one per rx_clk cycle, so its gray code changes in one bit at
a time and a core_clk sample always reads a value that the counter held. A
count can then advance by at most two between core_clk samples, and 6 bits
are enough. Each step is registered once before it reaches the counter, to
keep the frame judgement and the counter's adder in separate cycles, so a count
appears one rx_clk cycle after its frame is judged. A discard takes two,
because a judged discard is registered once more before the pending count
below. The 32-bit counts are cleared only at power-on and wrap.

Good frames, CRC errors, header errors and lock losses arise at most once a
frame. Discards can arrive several at once. A reset can leave up to 3
unjudged marked frames and one descriptor between its two words, all seen in
the first rx_clk cycle after the clock returns. These go into a 3-bit pending
count, which is drained into the discard counter at one per rx_clk cycle.
Stepping the counter by the whole number would change several gray code bits
at once. A core_clk sample taken then could read a value that the counter never
held, and the 32-bit count could end up 64 too high.

The top-level testbench asserts in core_clk that no count advances by more
than two between samples, and make spacing-breaks shows the assertion firing
in stop_phases on a build that steps the discard counter at once
(BREAK_RX_DISCARD_DRAIN).

A core reset empties the RX FIFO, and the number of descriptors flushed (up
to 256) is added to count_discarded in core_clk in one step. This sum is made
in the core domain after the gray code crossing, so it needs no drain.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - rx_locked
     - the receiver is in LOCK and the monitor in RUN
   * - rx_clock_present
     - the monitor is not in LOST
   * - count_good_frames
     - descriptors written to the RX FIFO
   * - count_crc_errors
     - frames judged in LOCK with a good header and a bad CRC
   * - count_header_errors
     - frames judged in LOCK with a bad header
   * - count_discarded
     - descriptors dropped without a CRC error, as listed above, and those
       flushed by a core reset
   * - count_lock_losses
     - drops of lock by the bad-frame rule (a clock loss is not counted here)

.. list-table::
   :header-rows: 1

   * - Event
     - One core_clk pulse when
   * - EV_RX_CLOCK_LOST
     - the monitor enters LOST from RUN
   * - EV_RX_LOCK_LOST
     - count_lock_losses advances
   * - EV_RX_LOCKED
     - rx_locked rises
   * - EV_RX_CRC_ERROR
     - count_crc_errors advances
   * - EV_RX_HEADER_ERROR
     - count_header_errors advances
   * - EV_RX_DISCARD
     - count_discarded advances

Several advances in one core cycle give one pulse. EV_CORE_CRC_ERROR belongs to
the unit that consumes desc_crc_ok.

Latency
~~~~~~~

From the register that takes the last word of a frame to the published write
pointer the receiver takes 9 rx_clk cycles (75 ns). The pointer then needs 2 to 3
core cycles to cross, and the read 3 more before desc_valid, about 90 ns.
Ahead of the word register, the IDDRX2F adds about one rx_clk cycle and the
bit alignment's capture register one more.


Verdict link transmitter
------------------------

The core writes one verdict per accepted transfer into the TX FIFO, 512
entries of 80 bits in three EBRs. Bits 63:0 of an entry are the wire verdict
of the specification: tag, code, reason, three zero bits, service and the
CRC-8, computed on the core side from verdict_t. Bits 79:64 hold the arrival
stamp of the verdict's descriptor. Neither the port field nor the stamp is
sent. fifo_level is the write pointer less the synchronized read pointer, from 0 to
512, and may be up to four entries high because of the crossing.

In tx_clk a prefetch register takes the next verdict from the FIFO, and its
age is tested there in the cycle after the load (Verdict deadline). The FIFO
RAM reads the entry at the read pointer in every cycle, and the prefetch
register takes the word of a fetch in the cycle after it. The read pointer
moves in that cycle too, and no fetch can follow a fetch directly. This keeps
the fetch decision off the RAM's read enable and the pointer's 20 enables,
which missed tx_clk on grade 7 with the RAM placed away from the framer. The frame
counter runs 0 to 8. At the end of cycle 8 the prefetched and tested verdict,
if any, becomes slot 0 of the next frame, and at the end of cycle 3 the next
one becomes slot 1, so a verdict written to an empty FIFO waits at most one
frame and half (13.5 cycles, 113 ns) plus the crossing and the test. The
16-bit word of each cycle is selected a cycle ahead into a register. A slot's
header, and slot 0's first byte, come from the placement decision in the cycle
that fills the slot, so no bit moves on the wire. The scrambler works on the 8
or 16 payload bits of each cycle. Taps 39 and 58 are always further back than
16 bits, so every cycle needs only the stored state.

The forwarded clock is an ODDRX2F with the constant pattern 1, 0, 1, 0, so the
clock is edge aligned with the data at the pins. The NP must delay its capture
by a quarter clock period (1.04 ns), as for any aligned DDR input.

verdict_ready is high only when the FIFO has room, the core is not in reset,
the tx restart sequence is in RUN and the tx domain has been seen out of reset
in core_clk. The one exception is a late verdict, below, which the core side
takes whenever the core is not in reset.

Verdict deadline
~~~~~~~~~~~~~~~~

Every verdict carries the arrival stamp of its descriptor through the core.
Its age is the stamp clock less the stamp, modulo 2^16, in core cycles. A
verdict whose age is greater than LATE_LIMIT is late. *Latency budget*
derives the limit so that a verdict that is not late when placed in a slot
has its last bit at the pins within 2 us of its descriptor's last bit.

The age is tested at two points, and a late verdict is dropped and counted
once in COUNT_LATE_DROPS at the first of them that finds it late:

- at the core side of the TX FIFO, with the core's own view of the stamp
  clock. A late verdict offered there is taken and not written, even while
  the tx domain is in reset or the FIFO is full. This keeps verdicts that
  waited out a verdict link outage from reaching the FIFO, and keeps every
  verdict moving, so no age can wrap.
- in the prefetch register, with the stamp clock as synchronized into
  tx_clk, in every cycle from the one after the load until the verdict is
  placed. A late verdict there is skipped. The register is emptied, the next
  entry is read and no slot is used. The test in the cycle that places the
  verdict in a slot is the one that the bound rests on.

A verdict that is not late at the core side can still be late in the
prefetch register, for instance after waiting behind a full FIFO or through
the preamble after a tx release. If such verdicts took slots and left them
empty, a backlog of late verdicts would hold up the verdicts behind it until
they were late too. The core-side test is not needed for the bound.

The prefetch test is computed a cycle ahead so that the age subtraction
drives only two flops, and the slot headers, the late count and the FIFO read
logic see a registered flag. In each cycle the framer registers both outcomes
of the test on the current age, one for a stamp view that stays and one for a
view that steps by one, and registers whether the gray-coded view steps. The
view moves by at most one per tx_clk cycle, and the prefetched stamp is the
same in the two cycles whenever the test is used, so the selected flag equals
the direct test exactly. An assertion compares the two in every such cycle,
and a planted break of the step select is caught by tx_reset (make
spacing-breaks). A verdict is placed only when the flag belongs to it (one
cycle after the load) and is clear. A skip takes three
tx_clk cycles (test, read, load), so late verdicts leave the FIFO at 40M/s,
above the slot rate of 26.7M/s. The framer's late count advances by at most
one per tx_clk cycle, because a skipped verdict is never placed in the same
cycle.

Transmit reset
~~~~~~~~~~~~~~

The tx domain is reset at power-on, by tx_soft_reset and on loss of PLL B
lock. The sequencer in core_clk leaves RUN for DRAIN and then takes the steps
of the receiver (STOP, RESET, UNRESET, START), each step 8 core cycles. In
DRAIN a quiesce flag, synchronized into tx_clk, keeps the framer from placing
verdicts. The flag stops placement within 33 ns and the last placed frame
leaves the ODDRX2F within 67 ns more, so every frame with a verdict is out
before STOP stops the clock at 120 ns. The sequencer waits in RESET while
PLL B is unlocked and raises EV_TX_RESET when it leaves RUN. The forwarded clock stops during the
sequence, so the NP sees a verdict link clock loss and must resynchronize.
On release the reader takes the synchronized write pointer, which drops the
verdicts still in the FIFO, and the frames of the preamble (below) carry empty
slots. A core reset is a write-side reset, and the write pointer is kept.

The verdicts that a tx domain reset loses are counted in COUNT_TX_LOSSES:

- the verdicts still in the FIFO, skipped by the reader on release;
- the verdicts read from the FIFO and not yet placed in a slot, at most two
  (the prefetch register and a read under way). A read under way is still
  behind the read pointer and counts among the skipped verdicts, and the
  count of read verdicts drops for a placed or dropped one a cycle late,
  with the loss taking the difference.

A verdict placed in a slot counts as sent, because DRAIN lets its frame leave
before the clock stops. Without DRAIN a stop in the last tx_clk cycle of a
frame could cut it at either of two eclk edges, which the tx_clk logic cannot
tell apart, and the count would be one frame out.

The count is kept in tx_clk by logic outside the tx domain reset, which sees
the reset once tx_clk runs again in the START step. A count therefore appears
only after the clock has returned, and after a long PLL B outage it is added
when the lock comes back. The skipped verdicts are the write pointer less the
read pointer modulo 1024, the range of the 10-bit pointers, and the sum is
built over three tx_clk cycles from registered copies of the pointers, so the
drain starts three cycles after the framer first sees the reset.

Both tx_clk counts (framer late drops and reset losses) are 6-bit counters
outside the tx domain reset, crossed as gray codes and widened to 32 bits in
core_clk, as for the receiver. Each advances by at most one per tx_clk cycle,
a burst of losses being drained from a pending count, so 6 bits are enough.

.. list-table::
   :header-rows: 1

   * - Event
     - One core_clk pulse when
   * - EV_TX_RESET
     - the restart sequence leaves RUN
   * - EV_LATE_DROP (14)
     - COUNT_LATE_DROPS advances
   * - EV_VERDICT_LOST (15)
     - COUNT_TX_LOSSES advances, or a core reset has lost descriptors
       (*Interface*, Losses and their counts)

Preamble
~~~~~~~~

After every release of the tx domain reset the framer sends PREAMBLE_FRAMES
(24) frames of empty slots, 1,800 ns at 120 MHz, before it places the first
verdict. The preamble must cover the time that an NP following the lock rule
recommended below needs to find the frames and lock, so that the first slot
with a verdict reaches an NP that is already descrambling. Counted from the
return of the verdict clock in the START step, we take our receiver's figures
for the parts that do not depend on the frame length:

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - NP clock watch and restart, as the receiver (312 + 505)
     - 817
   * - NP search, as the receiver
     - 300
   * - one header frame and 8 good frames, 9 verdict frames of 75 ns
     - 675
   * - check latency and lock flag, as the receiver (7 rx_clk and 3 core_clk)
     - 103
   * - NP locked
     - 1,895
   * - less START step and tx reset synchronizer before the first frame
     - -145
   * - preamble needed
     - 1,750

This is 23.3 frames, and we send 24. An NP whose search or restart is slower
than ours loses the first verdicts after a release without a count, and an
NP that sees a false header in its search needs the preamble to be longer
still. The NP's own figures must replace ours here.

Because the preamble is longer than LATE_LIMIT (1,770 ns), the verdicts of
descriptors that arrived up to about the release are late by the first slot,
and so are the verdicts that the core had held through a verdict link
outage. They are skipped by the prefetch test and counted in
COUNT_LATE_DROPS.
A longer preamble therefore costs verdicts that are counted, whereas a short
one costs verdicts that the NP discards uncounted.


LVDS timing budget
------------------

Both links run at 480 Mb/s, so one bit time (UI) is 2083 ps. The NP sends the
descriptor clock centred in the data eye, and we capture with the generic DDR
x2 receive interface with a centred edge clock. Each data pair passes a DELAYG
of 11 taps, the count that the nextpnr-ecp5 packer looks up for ECLK_CENTERED
mode, and no trained delay is used. The verdict link leaves edge aligned, clock and data
from identical ODDRX2F cells and LVDS buffers, and the NP delays its capture by
a quarter clock period (1042 ps).

The 11 taps are written out in the RTL (DEL_MODE "USER_DEFINED", DEL_VALUE
11). Yosys hands every DELAYG to nextpnr with DEL_VALUE set, 0 when the RTL
leaves it out, and the DELAYG packing in ecp5/pack.cc lets an integer
DEL_VALUE replace the tap count of the mode. Commit 8d5bdaf named only the
mode, and its grade 8 seed 1 run (runs/sram_read_delay.md) had DEL_VALUE 0 on
all ten rx_data_pin cells, which at the assumed tap leaves 3 ps on grade 8 and
-29 ps on grade 7 at the hold side. ``make io-delays`` reads the routed
netlist after ``make pnr`` and fails while any of the ten pins has other than
11 taps.

The FPGA figures come from the ECP5 and ECP5-5G High-Speed I/O Interface
technical note. Its section Receive Centered Interface gives 0.320 ns setup
and 0.320 ns hold for GDDRX2_RX.ECLK.Centered at the maximum speed, and its
section Transmit Aligned Interface gives 0.16 ns before and after the clock
for GDDRX2_TX.Aligned. The note gives one example and no speed grade, and it
points to the External Switching Characteristics of the data sheet, which we
do not hold. We therefore take the example as the grade 8 figure and mark it
assumed. For grade 7 we scale it by the grade 7 to grade 8 ratio of the
nextpnr-ecp5 timing database, which is 1.10 for the IDDRX2F setup and hold
window (420 ps against 382 ps) and 1.165 for the ODDRX2F edge clock to output
delay (1136 ps against 975 ps). Every row marked A is assumed and must be
replaced by the ECP5 data sheet, the NP data sheet and a board extraction.

Descriptor link
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item, ps
     - Grade 8
     - Grade 7
     - Source
   * - FPGA setup and hold window, GDDRX2_RX.ECLK.Centered
     - 640
     - 704
     - A, technical note example, grade 7 scaled
   * - DELAYG spread, 11 taps between 0.7 and 1.0 of 25 ps
     - 83
     - 83
     - A, tap as in *SRAM interface*
   * - NP data valid window loss, clock to data skew
     - 500
     - 500
     - A
   * - board skew between clock and data pairs
     - 100
     - 100
     - A, pairs matched within about 7 mm
   * - jitter between clock and data
     - 100
     - 100
     - A
   * - duty cycle distortion, 5% of a UI
     - 104
     - 104
     - A
   * - total
     - 1527
     - 1591
     -
   * - margin, of 2083
     - 556, 278 each side
     - 492, 246 each side
     -

The DELAYG row may count twice what the data-sheet window already includes for
the centred mode. We keep it until the data sheet says otherwise.

Verdict link
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item, ps
     - Grade 8
     - Grade 7
     - Source
   * - FPGA data to clock skew at the pins, before and after the clock
     - 320
     - 373
     - A, technical note example, grade 7 scaled
   * - board skew
     - 100
     - 100
     - A
   * - NP setup and hold window, its capture delay included
     - 500
     - 500
     - A
   * - jitter between clock and data
     - 100
     - 100
     - A
   * - duty cycle distortion
     - 104
     - 104
     - A
   * - total
     - 1124
     - 1177
     -
   * - margin, of 2083
     - 959, 479 each side
     - 906, 453 each side
     -

The margins assume that the NP centres its capture a quarter clock period
after each edge. The database spread between clock and data cells is 6 ps on
grade 8 and 12 ps on grade 7, so the assumed skew is set by the edge clock
and the pads, not by the cells.

Neither link budget is checked by the flow. nextpnr times the paths from the
IDDRX2F to the fabric and from the fabric to the ODDRX2F in rx_clk and tx_clk,
with fixed I/O logic figures, and no path through the pads or on the edge
clocks (see *Clocks, crossings and resets*, section Hold).

What the testbench must drive
-----------------------------

The NP model must:

- drive rx_clk_pin as a continuous 240 MHz clock (240 MHz less the NP's
  oscillator tolerance is fine) and change rx_data_pin half way between clock
  edges;
- send frames back to back with the bit order above, idle frames when it has
  nothing to send, and run its scrambler over every payload bit of every frame;
- allow at least 2 us after power-on release before the first descriptor it
  expects a verdict for, and the resynchronization time above after any clock
  stop, slip or rx_soft_reset;
- expect no verdict for a descriptor sent while rx_locked is low, for one that
  failed its CRC, and for one counted as discarded.

On the verdict side the model must sample tx_data_pin on both edges of
tx_clk_pin, a quarter period after each edge, search both headers of a frame
(F[143:136] and F[71:64], 72 bits apart) and descramble the slots with the same
scrambler. A lock rule like the receiver's (8 good frames, 4 bad to drop) is
recommended, with the CRC-8 as the check. The verdict clock stops during a tx
restart sequence.

Our IDDRX2F model takes four samples per rx_clk cycle with a fixed word
boundary, and it stops the simulation if ALIGNWD is ever asserted. A testbench may start the NP at any bit phase. A bit slip
can be made by repeating one bit time on every lane, and a clock loss by
holding rx_clk_pin for longer than the loss time.


Open points
-----------

- All figures marked A in the timing budget.
