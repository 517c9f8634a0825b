Control CPU driver
==================

The reference driver in sw/ddos_driver.h and sw/ddos_driver.c gives the
control CPU every operation that the engine's registers offer in normal
service. It is written in C99 and also compiles as C++. It reaches the engine
only through two hooks that the board software supplies, one that performs a
whole SPI transfer and one that waits. It allocates no memory, keeps no global
state and makes no OS call, so all of its state is in one device struct that
the caller owns. Register addresses and fields come from the generated header
sw/ddos_regs.h (*SPI port and register map*, Register map source).

The driver is single-threaded. Every function runs its transfers to the end
before it returns, and no function may be entered again while another is
running on the same device. The caller serializes the calls, interrupt
service included.


Hooks and device
----------------

.. list-table::
   :header-rows: 1

   * - Hook
     - C type
     - Must do
   * - transfer
     - ``int (*)(void *context, const uint8_t *out, uint8_t *in, size_t length)``
     - perform exactly one transfer of ``length`` bytes with CS_n low for the
       whole call, and return 0 when it completed or nonzero when it did not
   * - wait
     - ``void (*)(void *context, uint32_t microseconds)``
     - return after at least that many microseconds have passed at the
       device

The transfer hook drives CS_n low, shifts out ``out[0]`` to
``out[length - 1]`` MSB first in SPI mode 0, stores the MISO bits sampled on
the same rising edges into ``in[0]`` to ``in[length - 1]``, and raises CS_n
after the last bit. ``in[0]`` is then the status byte that MISO carries under
the command byte, which the driver checks on every transfer. The hook must
keep the limits of *SPI port and register map*, Timing: SCLK at 20 MHz or
slower with high and low times of 22.5 ns or more, 20 ns from CS_n falling to
the first rising edge, 10 ns from the last rising edge to CS_n rising and 50 ns
with CS_n high before the next transfer starts. The driver relies on these
limits and never polls between transfers, because at them a transfer never
finds the core side busy (*SPI port and register map*, Reset and busy). A hook
must not split a call into several transfers, since a write word cut short by
CS_n rising is dropped.

The wait hook is called only between two polls of a bounded wait. Every bound
counts the waits and not the transfers, so the real time before a time-out is
longer than the bound, never shorter.

.. list-table:: struct ddos_device
   :header-rows: 1

   * - Field
     - Set by
     - Meaning
   * - transfer, wait, context
     - caller
     - the hooks and the pointer passed to both
   * - poll_interval_us
     - caller
     - wait between two polls, 1 or more
   * - version
     - ddos_init
     - VERSION as read
   * - out, in
     - driver
     - transfer buffers of DDOS_TRANSFER_BYTES (1,029 bytes) each

A burst of up to DDOS_BURST_WORDS (256) words is one transfer. A longer burst
is split into transfers of 256 words, which reads and writes the same words,
because every word is its own register access (*SPI port and register map*,
Transfers).

.. list-table:: Transfers
   :header-rows: 1

   * - Transfer
     - Bytes out
     - Bytes in
   * - status poll
     - 0x00
     - the status byte
   * - read of n words
     - 0x0B, address bits 23:16, 15:8 and 7:0, one dummy byte, 4n zero bytes
     - the status byte, four bytes that are ignored, then the n words MSB
       first
   * - write of n words
     - 0x02, three address bytes, the n words MSB first
     - the status byte, then bytes that are ignored

The port reads one word ahead, so a read of n words makes n + 1 register
reads (*SPI port and register map*, Core side). No read of the map has a side
effect except on READ_UNCORRECTABLE, which the policy functions allow for.


Status codes
------------

Every function returns an ``enum ddos_result``. Where a function gives a code
other than DDOS_OK it stops at that step, and its outputs are valid only where
the table says so.

.. list-table::
   :header-rows: 1

   * - Code
     - Returned when
   * - DDOS_OK
     - every step completed
   * - DDOS_TIMEOUT
     - a bounded wait ran out
   * - DDOS_BAD_ARGUMENT
     - a null pointer, a hook missing, poll_interval_us of 0, a service,
       port, slot, address range or mask out of range, a policy entry with a
       reserved bit set, or a list action or IPV6 flag above 1
   * - DDOS_MISMATCH
     - ID or the major version differs, a read-back differs from what was
       written, a key commit shows no clear, a core reset left SCRATCH set, a
       word fails its decode (below), a list or source command ends with a
       status code that it cannot give, or the command register does not
       hold the command that the call wrote
   * - DDOS_REFUSED
     - the engine refused or ignored a write that the notes define as
       refusable: a shadow commit during a pending swap, a seal while an
       earlier seal is unconsumed, a tail write past EVENT_SEAL, or a list or
       source command whose status shows refused at its end
   * - DDOS_BUSY
     - STATUS.busy is set before a key commit or a shadow write,
       swap_pending before a swap, or the list's or the source command's busy
       bit before a command
   * - DDOS_UNCORRECTABLE
     - a policy entry read back with an uncorrectable error; the entry is
       returned as stored
   * - DDOS_TRANSFER_FAILED
     - the transfer hook returned nonzero, or a status byte lacked its fixed
       pattern 1010000 in bits 7:1
   * - DDOS_DUPLICATE
     - a list ADD found the key listed already; the status gives its slot
   * - DDOS_NOT_FOUND
     - a list REMOVE found no slot holding the key
   * - DDOS_FULL
     - a list ADD found no free slot within 16 moves
   * - DDOS_ABORTED
     - a core reset cut a list or source command
   * - DDOS_CLEARING
     - a source command was accepted and ended at once because a table
       clear was pending or running

A status byte of 0xFF, as a port in power-on reset or a released MISO gives,
fails every transfer except the ready poll, which waits for it to change.


Call sequences
--------------

Each list gives the transfers in order. STATUS, POLICY_STATUS and the event
log registers are those of *SPI port and register map* (Own registers, Event
log) and *Core front end and verdict merge* (Register window).

Start-up
~~~~~~~~

``ddos_wait_ready(device, timeout_us)`` polls the status byte until it reads
0xA0. Any other value, a busy status byte (0xA1), 0xFF in power-on reset or
whatever an unconfigured pad gives, is polled again after poll_interval_us.
This is the poll that *Interface*, Transfers in reset, asks for after
power-on and after every core soft reset.

``ddos_init(device, timeout_us)``:

1. the ready poll, bounded by timeout_us;
2. read ID and VERSION in one burst.

ID must equal DDOS_ID_VALUE and VERSION bits 31:16 the major version of
DDOS_VERSION_VALUE. The minor version may differ, and VERSION is kept in the
device either way. The power-on reset is released 164 us after reset_n_pin
has risen and PLL A has locked (*Clocks, crossings and resets*, Power-on and
core resets), so a bound of 1,000 us from then covers it. The driver does not wait for the power-on table clear,
which the caller does with ``ddos_clear_wait``.

Register access and status
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ddos_read``, ``ddos_write``, ``ddos_read_burst`` and ``ddos_write_burst``
make the transfers above and nothing else. The range must lie inside the 24-bit
word address space. ``ddos_status_read`` reads STATUS once and decodes every
field. ``ddos_link_status_read`` reads STATUS and then the eight counts from
COUNT_GOOD_FRAMES to COUNT_CORE_LOSSES in one burst. The counts wrap modulo
2^32 and run a few core cycles behind the receiver (*Interface*, Own
registers).

Policy table
~~~~~~~~~~~~

``ddos_policy_write(device, service, entry)`` writes one shadow entry:

1. read STATUS, and give DDOS_BUSY if busy is set, because the CPU must not
   write the shadow copy while it is (*SPI port and register map*, Own
   registers, STATUS);
2. write WRITE_REFUSED and READ_UNCORRECTABLE to POLICY_STATUS, clearing
   both;
3. write the lower and the upper word in one burst. The upper word commits
   the entry with the lower word from the holding register (*Interface*,
   Policy window);
4. read both words back in one burst, lower word first;
5. read POLICY_STATUS.

WRITE_REFUSED gives DDOS_REFUSED, READ_UNCORRECTABLE gives
DDOS_UNCORRECTABLE, and a read-back that differs gives DDOS_MISMATCH. The
driver clears the flag that it reports. The entry layout is that of
*Flow-protection engine specification*, Policy entry, and
``ddos_policy_encode`` and ``ddos_policy_decode`` convert it from and to its
fields.

``ddos_policy_read(device, copy, service, entry)`` reads the shadow or the
active entry:

1. write READ_UNCORRECTABLE to POLICY_STATUS;
2. read both words in one burst, lower word first;
3. read POLICY_STATUS, and give DDOS_UNCORRECTABLE after clearing the flag
   if it is set.

This is the sequence of *Core front end and verdict merge*, Register window.
The word read ahead after the upper word is the lower word of the next entry
or POLICY_STATUS, and neither sets the flag.

``ddos_policy_swap(device)``:

1. read STATUS, and give DDOS_BUSY if swap_pending is set;
2. write SWAP;
3. poll STATUS until swap_pending is low and active_copy is the inverse of
   step 1, bounded by DDOS_SWAP_TIMEOUT_US (100 us).

The swap is made within 7 core cycles of the request (*Core front end and
verdict merge*, Swap), so the first poll normally sees it. The driver waits for
active_copy as well, because a SWAP write consumed by a core reset would also
leave swap_pending low. When the call returns, no descriptor reads the old
copy any more, and the shadow offsets name the copy that was active, which
still holds the previous version (*Interface*, Requests that meet, Policy
table). Verdicts decided on the old version can still leave after the return.

Hash key and table clear
~~~~~~~~~~~~~~~~~~~~~~~~

``ddos_key_write(device, key)`` writes HASH_KEY0 to HASH_KEY3 in one burst
and reads them back in one burst. A staged key has no effect until the commit
(*Interface*, Requests that meet, Key and clear), so this step needs no busy
check.

``ddos_key_commit(device, timeout_us)``:

1. read STATUS, and give DDOS_BUSY if busy is set (*SPI port and register
   map*, Own registers, STATUS);
2. write KEY_COMMIT;
3. read STATUS, which must show clearing, because clearing rises within four
   core cycles of the commit (*SPI port and register map*, Own registers);
4. poll STATUS until clearing is low, bounded by timeout_us.

A clear writes 1,048,576 word pairs per bank in 15.7 ms in the full design
(*Flow-protection engine specification*, Clearing) and 4,096 pairs in the CI
build, after the ops already queued have completed. We pass 20,000 us for the
full design and 1,000 us for the CI build. Step 3 needs a clear longer than
one STATUS read after the commit (about 1.7 us at 20 MHz), which both sizes
exceed by far.

``ddos_clear_wait(device, timeout_us)`` is step 4 alone. It serves after
power-on and after a core reset that cut a clear, which restarts from the
first word (*Interface*, Own registers, STATUS.clearing).

Counters
~~~~~~~~

``ddos_exempt_count_read(device, count)`` reads STAT13, the count of exempt
verdicts (ST_EXEMPT), which wraps modulo 2^32 and is reset at power-on only.

``ddos_counter_read(device, service, counts)`` reads the PASS, COOKIE and
DROP counts of one service in one burst of three words.
``ddos_port_count_read`` reads one port count, ``ddos_port_counts_read``
all 256 in one burst, and ``ddos_port_count_write`` writes one.

Each word is a snapshot of one counter slot (*Interface*, Counter window).
The three codes of a service are three snapshots, and a burst over the ports
is 256 snapshots, so neither is consistent as a set. A port count written by
the CPU adds the handshakes of later slots, so a written value is not read
back. Software that needs exact totals keeps differences of successive reads
modulo 2^32 instead of clearing a count.

Event log
~~~~~~~~~

The four steps of *SPI port and register map*, Event log, are split over three
functions, with a fourth that runs them in order. A window holds the tail and
the seal as 11-bit indices, ring index and wrap bit.

``ddos_event_seal(device, window)``:

1. read EVENT_TAIL, EVENT_OPEN and EVENT_SEAL in one burst;
2. write EVENT_SEAL;
3. read the three again, which give the window.

If EVENT_TAIL differed from EVENT_SEAL in step 1, the seal write was ignored,
and the function gives DDOS_REFUSED with the window of the earlier seal. That
window is valid and must be read and consumed first (*Interface*, Event log
window). A window of more than 1,024 records gives DDOS_MISMATCH.

``ddos_event_read(device, window, records, capacity, count)`` reads up to
capacity records from the window's tail, two words each, in bursts of at most
16 records that break at the end of the ring. It moves the window's tail past
the records read. Only sealed records are read, because an open record can
change under the read.

``ddos_event_consume(device, window)`` writes the window's tail to EVENT_TAIL
and reads it back. A tail that was not taken, because it lies past
EVENT_SEAL, gives DDOS_REFUSED.

``ddos_event_collect(device, records, capacity, count)`` seals, and on
DDOS_REFUSED reads and consumes the earlier seal's records and seals again.
It then reads and consumes the new records. At most 34 records are
unconsumed at any time, one sealed and one open per class, so a capacity of
DDOS_EVENTS_UNCONSUMED_MAX (34) always takes all of them. With less, the rest
stay sealed for the next call.

``ddos_event_record_decode(word0, word1, record)`` splits a record's two words
into class (bits 31:27), count, wrap bits, tick and cycles, and
``ddos_event_read`` uses it for every record. A class of 17 or more, a bit set
in 26:24 or a count of zero gives DDOS_MISMATCH. ``ddos_event_read`` then
still returns every record and moves the window's tail past them, and
``ddos_event_collect`` consumes them and gives DDOS_MISMATCH at its end, so a
bad record cannot stop the log. ``ddos_event_class_name`` gives the EV_* name
without its prefix (class 16 is LIST_PARITY) and NULL for a class that does
not exist.

Interrupts
~~~~~~~~~~

``ddos_interrupt_mask(device, mask)`` writes EVENT_MASK and reads it back.
Every reset masks all 17 classes, so the caller unmasks after ``ddos_init``
and after every ``ddos_core_reset`` (*Interface*, Ports, irq_n_pin).

``ddos_interrupt_service(device, interrupt)``:

1. read EVENT_STATUS and EVENT_MASK in one burst. The causes are the status
   bits of unmasked classes;
2. write the causes to EVENT_STATUS, clearing them;
3. read STATUS, and write 1 to bus_timeout if it is set;
4. ``ddos_event_collect`` into the interrupt struct.

The causes are cleared before the seal. An event after step 2 sets its bit
again and keeps irq_n_pin low, so a record that this call leaves open always
has an interrupt behind it. An event in the cycle of the clearing write also
leaves its bit set (*Interface*, Requests that meet, Event log). Cleared in
the other order, an event between the seal and the clear would leave an open
record with no interrupt. Set bits of masked classes are left alone, and
their records are collected with the others. bus_timeout raises no interrupt
and is reported here because it is the only other W1C bit that the CPU
clears.

Core reset
~~~~~~~~~~

``ddos_core_reset(device)``:

1. write a mark to SCRATCH;
2. write core_soft_reset to CONTROL;
3. the ready poll, bounded by DDOS_RESET_TIMEOUT_US (100 us);
4. read SCRATCH, which must read zero.

The reset rises in the third core cycle after the CONTROL write and lasts 18
cycles (*Clocks, crossings and resets*, Power-on and core resets). The busy
bit covers the write and the reset without a gap, and no transfer other than
a status poll is made until it is clear, because a request that reaches the
core during the reset is consumed without a bus access (*SPI port and
register map*, Reset and busy). The first request after core_rst falls is
performed normally (*Interface*, Transfers in reset), so step 4 is a real
read. SCRATCH is cleared by every core reset, so the mark shows that this one
was taken.

After the call the event log is empty with every class masked, the policy
holding register is zero, a clear that the reset cut runs again, and a pending
swap is made. The hash key, the default policy, both policy copies and all
counts are kept (*Interface*, Own registers).


Exemption list
~~~~~~~~~~~~~~

The list and source commands are those of *Operator tools: exemption list and
source commands*, Commands and Source commands. A key is a ``struct
ddos_source_key``: the 64-bit source field (an IPv6 /64 prefix, or an IPv4
address in bits 31:0 with bits 63:32 as the NP sends them), the VRF and the
IPV6 flag.

``ddos_list_add(device, key, action, timeout_us, status)`` and
``ddos_list_remove(device, key, timeout_us, status)``:

1. read LIST_COMMAND and LIST_STATUS in one burst, and give DDOS_BUSY if
   busy is set. A command written while busy would be ignored and would only
   set refused;
2. write LIST_KEY_LO, LIST_KEY_HI, LIST_KEY_VRF and LIST_COMMAND in one burst.
   The command copies the key words written before it;
3. poll LIST_COMMAND and LIST_STATUS until busy is low, bounded by
   timeout_us.

The status is decoded into the caller's ``struct ddos_list_status`` (code,
slot, moves, refused, busy) and gives the result:

.. list-table::
   :header-rows: 1

   * - LIST_STATUS at the end
     - Result
   * - refused set
     - DDOS_REFUSED. Another writer met the command, and the status may be
       its command's
   * - DONE
     - DDOS_OK, with the slot that holds the key (ADD) or the first slot that
       matched (REMOVE), and the moves of an ADD
   * - DUPLICATE after ADD
     - DDOS_DUPLICATE, with the key's slot. The action is not changed
   * - FULL after ADD
     - DDOS_FULL, nothing written
   * - NOT_FOUND after REMOVE
     - DDOS_NOT_FOUND
   * - ABORTED
     - DDOS_ABORTED. The writes presented before the reset have been made
   * - IDLE, CLEARING, a code above 6, or a code that the command cannot give
     - DDOS_MISMATCH

The last poll also reads LIST_COMMAND, which holds the fields of the last
accepted command. If they are not the word that step 2 wrote, the write was lost, the status
is an earlier command's and the call gives DDOS_MISMATCH. A write lost in
this way while the earlier command had the same command word is not seen.

The notes give no cycle count for a command. An ADD with 16 moves makes at
most 17 bucket reads, 16 slot reads and 17 slot writes on port B, and each
waits at most one cycle for a window read or the write hold, so we expect a
command to finish within a few hundred core cycles, before the first poll.
DDOS_LIST_TIMEOUT_US (100 us) is a margin over that, not a measured figure.
On DDOS_TIMEOUT the command can still be running. ``ddos_list_wait(device,
timeout_us, status)`` is step 3 alone, with the same results, and a new
command gives DDOS_BUSY until the old one has finished.

``ddos_list_fill(device, entries, count, timeout_us, fill)`` adds the entries
in order. DONE counts as added and DUPLICATE as a duplicate, whose listed
action is left as it is. Any other result stops the fill and is returned,
with fill->next naming the entry that gave it, so the first FULL is returned
as DDOS_FULL with its entry. After a FULL, later entries may still fit, since
they have other buckets, and the caller decides whether to go on from
next + 1. A fill of n entries makes at least 3n transfers, about 20 us each
by byte count at 20 MHz.

``ddos_list_slot_read(device, slot, entry)`` reads the three words of one slot
in one burst. ``ddos_list_slots_read(device, first, count, entries)`` reads a
run of slots in bursts of 64 slots, four words each (the fourth reads zero),
so the whole list of 4,096 slots takes 64 transfers. A slot read takes port B
for one cycle and can show an entry in two slots during a move (*Operator
tools: exemption list and source commands*, Commands). ``struct
ddos_list_slot`` gives the key, action, valid, the parity bit as stored and
the parity error bit.

``ddos_list_status_decode`` and ``ddos_list_slot_decode`` convert the words.
A status code above 6 or more than 16 moves gives DDOS_MISMATCH, and so does a
slot whose error bit differs from the XOR of the 84 bits that its fields give
back. ``ddos_command_code_name`` names every status code and gives NULL for
others. The PARITY_TEST bit of LIST_COMMAND is not set by any call; a test
sets it with one raw write.

Source commands
~~~~~~~~~~~~~~~

``ddos_source_probe(device, key, timeout_us, result)`` and
``ddos_source_forget(device, key, timeout_us, result)``:

1. read SOURCE_COMMAND and SOURCE_STATUS in one burst, and give DDOS_BUSY if
   busy is set;
2. write SOURCE_KEY_LO, SOURCE_KEY_HI, SOURCE_KEY_VRF and SOURCE_COMMAND in
   one burst;
3. poll SOURCE_COMMAND and SOURCE_STATUS until busy is low, bounded by
   timeout_us;
4. read SOURCE_STATUS to SOURCE_DECAYED in one burst of six words.

The result is decoded into ``struct ddos_source_result``: code, refused,
busy, hit, way, bank, bucket, the op's tick, the three entry words, the
stored entry with the fields of *Flow-protection engine specification*,
Table, and the decayed rate and half-open count. Refused set gives
DDOS_REFUSED, DONE gives DDOS_OK (a miss included, with hit 0), ABORTED gives
DDOS_ABORTED and CLEARING gives DDOS_CLEARING. Any other code gives
DDOS_MISMATCH, and so does a SOURCE_COMMAND word other than the one written
after DONE or ABORTED. CLEARING is not compared with the command word.

``ddos_source_result_decode`` checks a finished command against the rules
of the window. A miss must return zero in way, entry and decayed values. A
hit must return a valid entry, and the decayed rate and half-open count must
equal the stored ones shifted right by ((tick >> 3) - (stamp >> 3)) mod 128,
or zero for a shift of 12 or more (*Flow-protection engine specification*,
Rate decay). ``ddos_table_entry_decode`` gives DDOS_MISMATCH for a reserved
bit, for bits above 71 and for an invalid entry with any bit set. A result
that fails these checks is still returned in full.

A source op waits for the lookups ahead of it in its bank queue, and those
wait for the verdict path (*Operator tools: exemption list and source
commands*, Requests that meet). In normal operation each of them leaves
within the 2 us verdict bound, so DDOS_SOURCE_TIMEOUT_US (100 us) leaves a
wide margin. While the verdict link is down the op waits with it, for as
long as the link takes to restart. On DDOS_TIMEOUT the result holds the status
fields of the last poll and the command is still running.
``ddos_source_wait(device, timeout_us, result)`` is steps 3 and 4 alone, and
the caller repeats it, or gives up, as the link status suggests. A FORGET
that ends in DDOS_ABORTED may have left the entry, so the source is probed
again.


Testbench hooks
---------------

The testbench's SpiAgent and Sim give both hooks directly:

- transfer: build an SpiTransfer whose mosi holds the ``length`` bytes of
  ``out``, start it with ``SpiAgent::start`` at ``Sim::now_ps()``, run
  ``Sim::run_until`` until the transfer is done with a time-out of a few
  microseconds above its length, copy miso into ``in``, and return nonzero on
  the time-out;
- wait: ``Sim::run_for_ns(1000.0 * microseconds)``.

The SpiAgent ends a transfer after the CS_n high time, at the port's limits
by default, so calls back to back keep the timing rules. A poll_interval_us
of 1 keeps the waits short in simulated time.

The testbench's Cpu class tells the scoreboard about counter writes
(``Cpu::on_write``), and ``load_policies`` and ``commit_key`` tell it about
policy writes, swaps and key commits. Transfers made through the hook bypass all of this, so a test
that calls the driver makes the same scoreboard calls around each driver call
that changes state. The top-level test driver (tb/test_driver.cpp) has hooks
built this way, which also log every transfer, and makes those calls
(*Test plan*, Driver test).


Timing
------

A scratch test, which is not part of the repository, ran every function
against the CI build of the testbench (``make tb-build``) at commits 8c27b8a
and 61c35c5, with the same results at both, through hooks built as above with SCLK at 20 MHz and poll_interval_us of 1,
without traffic. Every call gave the expected code, the refused, busy,
uncorrectable, time-out and bad argument cases included. Simulated times of
the calls that passed:

.. list-table::
   :header-rows: 1

   * - Call
     - Transfers
     - Time
   * - ddos_init
     - 2
     - 5.66 us
   * - ddos_read, ddos_status_read
     - 1
     - 3.63 us
   * - ddos_write
     - 1
     - 3.23 us
   * - ddos_link_status_read
     - 2
     - 18.46 us
   * - ddos_policy_write
     - 5
     - 20.55 us
   * - ddos_policy_read
     - 3
     - 12.09 us
   * - ddos_policy_swap
     - 3
     - 10.49 us
   * - ddos_key_write
     - 2
     - 16.46 us
   * - ddos_key_commit, CI clear of 4,096 pairs
     - 3 and 14 polls
     - 74.31 us
   * - ddos_counter_read
     - 1
     - 6.83 us
   * - ddos_port_counts_read
     - 1
     - 411.63 us
   * - ddos_event_seal
     - 3
     - 16.89 us
   * - ddos_interrupt_service, three records
     - 9
     - 47.47 us
   * - ddos_core_reset
     - 3 and 2 polls
     - 11.95 us

A policy load of all 8,192 entries takes about 170 ms at 20 MHz. The list,
source command, exempt count and decode calls of release 2.3 came later and
have no simulated times, because no design build with the operator window
has run them. The scratch
test also made a core reset during a clear, after which STATUS showed clearing
again, ``ddos_key_commit`` gave DDOS_BUSY and ``ddos_clear_wait`` returned
after the rerun clear, whose EV_CLEAR_DONE record the next interrupt service
collected.


Not done by the driver
----------------------

- rx_soft_reset and tx_soft_reset, the ECC test mask, the default policy, the
  STAT counters other than STAT13, the service counter writes, the
  scrubber's pass count and the list's PARITY_TEST bit. Each is one raw
  access.
- Finding a key in the list. The caller reads the slots with
  ``ddos_list_slots_read`` and compares them, or uses the DUPLICATE and
  NOT_FOUND outcomes.
- Locking. Calls from an interrupt and from a task on the same device must be
  serialized by the caller.
- A core reset or power-on made by anything other than ``ddos_core_reset``
  during a call. A power-on that a transfer meets fails the call with
  DDOS_TRANSFER_FAILED through the status byte, but a request consumed in a foreign core reset reads as
  zero and can end a poll early.
- Repeating a write that met a reset (*Interface*, Requests that meet,
  Register bus and SPI). The caller repeats the call.
- Keeping the two policy copies equal. After a swap the shadow holds the
  previous version, and the caller writes the entries it changed again before
  the next swap if it wants both copies the same.
- Loading the policy table or the key at start-up, unmasking interrupts and
  waiting for the power-on clear. The caller sequences these after
  ``ddos_init``.
- Time stamps. Records are returned with their wrap bits, tick and cycle
  fields, and the caller relates them to its own time.


Verification status
-------------------

Run in make ci (*Test plan*, Checks on bad inputs and Driver test):

- ``make driver`` builds the driver with gcc -std=c99 and with g++ as C++17,
  both at -Wall -Wextra -Werror -pedantic, links the C object with a C++
  caller (tests/cases/driver_link.cpp) and runs it, which requires
  ``ddos_init`` to report a failing hook.
- ``make driver`` also builds and runs tests/cases/driver_unit.c, which
  checks every decoder of the event record, the list status and slot, the
  table entry and the source result on words written out from the notes'
  bit positions, bad words included, and runs the list and source commands
  against a fake operator window behind the hooks: every outcome, busy
  before the write, refused, a lost command write, a time-out followed by a
  wait, a fill that stops at FULL and a slot read in two bursts. It prints
  its count of passed and failed checks.
- ``make driver-selftest`` builds a scratch copy with an unused variable
  planted in ``ddos_init`` and requires both compilers to fail on it, and the
  unchanged copy to build. It then builds the unit program on seven scratch
  copies of the driver listed in tests/cases/driver_plants.txt, each with one
  decoder or outcome broken (the record class at bit 28, any list status
  code taken, the slot action from the IPV6 bit, the fingerprint one bit
  off, the decay shift without its modulo, the source way from the hit bit
  and FULL taken as DONE), and requires each run to fail and name the broken
  function.
- ``make tb-ci`` runs the top-level test driver, which links the C object
  into the CI build of the testbench and calls every function of the driver
  against the design, with traffic where the function allows it. Results
  are checked against the testbench's model, its taps and its own register
  reads. Every status code is made at least once, though not from every
  cause (below). It was
  seen to fail once, on a scratch copy whose header had the port count base
  moved by one.

The link check was seen to fail once, with an undefined reference to
``ddos_init``, on a scratch copy of the header without its extern "C" block.

The list, source command and exempt count calls have not run against the
design, because the RTL had no operator window when they were written, and
the top-level test driver does not call them. The fake window of the unit program follows the
notes as the driver reads them, so it cannot show a difference between the
notes and the RTL, and it models no port reading ahead, no core reset and no
timing.

Not run: calls that meet an rx or tx reset or a core reset from elsewhere,
a core reset during a clear, the full-size clear, SCLK below 20 MHz, event
reads across the end of the ring, and DDOS_MISMATCH from ID, version, a
missing clear or SCRATCH, DDOS_TRANSFER_FAILED from a status byte, DDOS_BUSY
from a swap, the time-outs other than the key commit's, and a bus_timeout
report. *Test plan*, Driver test, says which of these the testbench cannot
make. The scratch test of the Timing section is not repeatable
from the repository, and the committed test replaces it.
