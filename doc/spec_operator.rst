Operator tools: exemption list and source commands
==================================================

Release 2.3 adds an exemption list of sources and two CPU source commands,
PROBE and FORGET. Operators keep known high-rate sources (carrier-grade NAT
pools, peering and monitoring hosts) out of the rate and half-open limits with
the list, and see or reset the state of one source with the commands when a
customer reports drops. No figure of the requirements changes: the verdict
bound, the descriptor rate, the table size and the statistic are those of
release 2.2.

Both tools sit in the front end (descriptor_front). The list is a unit of its
own (exempt_list) beside the policy table. The source commands use the front
end's hash and op registers and the bucket engines. Their registers are in the
operator window of the register bus (below). Formats of descriptors, verdicts,
table entries and op records are in the *Flow-protection engine
specification*, the front-end cycles in *Core front end and verdict merge*.


Exemption list
--------------

Key and action
~~~~~~~~~~~~~~

A list entry matches a descriptor on its whole key K of 81 bits:

.. list-table::
   :header-rows: 1

   * - Key bits
     - Field
   * - 63:0
     - the descriptor's source field (IPv6 /64 prefix, or IPv4 address in
       bits 31:0 with bits 63:32 as the NP sends them)
   * - 79:64
     - VRF
   * - 80
     - IPV6 flag

An IPv6 entry therefore covers its /64 prefix and an IPv4 entry one address
in one VRF. Each entry has an action bit: 0 pass, 1 cookie.

Verdicts
~~~~~~~~

Dispatch takes the list's result after the CRC, NOT_CONTROL and DISABLED
rules and before the CLEARING and SHED rules (*Core front end and verdict
merge*, Dispatch). For a descriptor that reaches that rule and whose key is
listed:

- a SYN op gets the entry's action (pass or cookie) with reason EXEMPT (12);
- a COMPLETE or a CLOSE op gets pass with reason EXEMPT, whatever the
  entry's action. The NP cannot pass an ACK that it was told to answer with a
  cookie, so the action applies to SYN ops only.

An exempt verdict leaves by the front end's immediate-verdict path: no table
access, no bank op, no shed test, and the stamp and cookie handshake bit of
the descriptor as for any immediate verdict. A cookie handshake (COMPLETE with
COOKIE_ACK) that is exempt is counted for its port as any other verdict is.
Every exempt verdict pulses statistic 13 (ST_EXEMPT, register STAT13), the
exempt status count. A CRC error, a descriptor whose flags match no op kind
and a disabled service keep their own outcome for a listed source.

Storage
~~~~~~~

The list has 4,096 slots in EBR: two tables (0 and 1) of 1,024 buckets by 2
ways. Each (table, way) is one memory of 1,024 words of 84 bits in five
1,024 x 18 EBRs, 20 EBRs in all. The memories drop Yosys's read-during-write
check, as the policy table's do, because the write hold below keeps the two
ports off one address in a cycle. With the check Yosys doubles the EBRs. A slot's index is

    slot = 2048 x table + 2 x bucket + way      (12 bits)

.. list-table:: Slot word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - source
   * - 79:64
     - VRF
   * - 80
     - IPV6
   * - 81
     - action (0 pass, 1 cookie)
   * - 82
     - valid
   * - 83
     - parity: the XOR of bits 82:0, so that the XOR of all 84 bits is 0

A slot fails parity when the XOR of its 84 bits is 1. A slot that fails
parity never matches, and ADD and REMOVE treat it as free. The all-zero word
is an empty slot with good parity, so the list is empty after configuration.

Index functions
~~~~~~~~~~~~~~~

The bucket of K in each table is a fixed function of the key. It does not use
the hash key, so a new hash key leaves the list in place. Three rounds of the
keyed hash's round function (*Flow-protection engine specification*, Keyed
hash) mix the key from a constant start state:

    v0 = 0x736F6D65 XOR {VRF, 15 zero bits, IPV6}
    v1 = 0x646F7261 XOR source[63:32]
    v2 = 0x6C796765
    v3 = 0x74656462 XOR source[31:0]
    three SipHash rounds on (v0, v1, v2, v3)
    h = v0 XOR v2
    index0(K) = h[9:0], index1(K) = h[19:10]

Every key bit enters a different state bit and each round is a permutation
of the state, so two keys never share the whole state. We first tried XOR
folds of the key's 10-bit chunks. Those are linear and share a kernel, so
operator lists cut on octet and nibble boundaries (for example hosts 1 to 8 of
each of 256 /24 prefixes) took only 256 index0 values and reported FULL at
the 198th entry, and five addresses differing in four bits filled both
buckets of one key. The mix costs three pipeline stages, which fit in the
cycles before the hold queue write. Lookups never change the list, so a sender
gains nothing by aiming descriptors at one bucket.

Lookup
~~~~~~

Every accepted descriptor's key is looked up in both tables (cycle numbers as
in the front-end pipeline table of *Core front end and verdict merge*):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1 to 3
     - one mixing round per cycle on the accept-stage key, indexes
       registered at the end of cycle 3
   * - 4
     - lookup read: both ways of bucket index0 of table 0 and of bucket
       index1 of table 1 on the EBRs' lookup port (port A)
   * - 5
     - four slot words out of the EBRs, registered
   * - 6
     - per slot parity, valid and key compare, registered
   * - 7
     - result registered: exempt, action, parity error
   * - 8 to 11
     - result carried with the side fields into the hold queue entry

A slot matches when it has good parity, is valid and its key bits equal K.
The lookup result is exempt when any of the four slots matches, with the
action of the first matching slot in the order (table 0 way 0, table 0 way 1,
table 1 way 0, table 1 way 1). Two matching slots can only hold one key with
one action (below). The result is decided four cycles before the hold queue
entry is written, so the list adds no latency to any verdict.

A lookup in which any of the four slots fails parity raises one event of class
EV_LIST_PARITY (16). The descriptor then goes on as the other slots decide.

Commands
~~~~~~~~

The CPU stages a key in LIST_KEY_LO, LIST_KEY_HI and LIST_KEY_VRF and writes
LIST_COMMAND. The command copies the staged key, so the staging registers may
be rewritten while it runs. The list logic reads and writes slots on the EBRs'
second port (port B). One list command runs at a time: LIST_STATUS.busy is
high from the cycle after the command write until the status is final. A
command written while busy is ignored and sets LIST_STATUS.refused, which the
next accepted command clears.

The list logic reads one slot per port B access, so the four candidate slots
take four reads and a bucket on the path two, and one 84-bit register with
one parity and key compare serves the commands and the window. A slot is
written in one cycle across its five EBRs. The length of a command grows with
its path of moves, and the busy bit marks its end.

*ADD* (K, action):

1. Read both candidate buckets. The four candidate slots in order are
   (table 0, index0(K), way 0), (table 0, index0(K), way 1),
   (table 1, index1(K), way 0), (table 1, index1(K), way 1).
2. If a candidate slot matches K: status DUPLICATE, slot = the first such
   slot, nothing written. The action is not changed; REMOVE then ADD changes
   it.
3. Else if a candidate slot fails parity: the first such slot is written
   with the new entry. Status DONE, moves 0.
4. Else if a candidate slot is empty (valid 0): the first such is written.
   Status DONE, moves 0.
5. Else a path of moves is searched (cuckoo insertion) and, when found,
   carried out. Status DONE with the number of moves, or FULL with nothing
   written.

The status slot is the slot that holds K after the command (DONE,
DUPLICATE). Slot and moves read zero after NOT_FOUND, FULL and ABORTED.

*Path search.* Every slot on the path holds a valid entry with good parity,
since a bucket with a free slot ends the search. Let P(0) be table 0, bucket
index0(K), way w(0). For step s = 0, 1, ... up to 15: the victim V(s) is the
entry in P(s), which sits in table t(s). The next bucket is bucket
index(1 - t(s))(V(s)) of table 1 - t(s), read on port B. If that bucket has a
free slot (the first that fails parity, else the first empty way), that slot
F ends the path with n = s + 1 moves. Otherwise P(s+1) is the preferred way
w(s+1) of that bucket, or the other way if the preferred slot is already on
the path. If both ways are on the path, or after the 16th victim no free slot
was found, the status is FULL and nothing is written.

The preferred way at step s is bit (s mod 10) of index0(K) XOR index1(K).

*Moves.* For j = n - 1 down to 0, P(j) is read again and its entry is
written to D(j), where D(n - 1) = F and D(j) = P(j + 1) for j < n - 1. Last,
the new entry is written to P(0). Each write copies an entry into its other
bucket before the entry's old slot is overwritten, so a lookup finds every
entry throughout, in one slot or in two with the same action. The move bound
is 16 victims (MAX_MOVES).

*REMOVE* (K): read both candidate buckets. Every candidate slot that matches
K is written empty (the all-zero word), and so is every candidate slot that
fails parity. Status DONE with the first matching slot, or NOT_FOUND when no
slot matched (slot field 0). REMOVE clears both copies of an entry that a core
reset left in two slots (below).

*Slot read.* Every slot can be read in the operator window at any time
(0x4000 + 4 x slot + word). The read takes port B for one cycle; a running
command waits that cycle. The read returns the slot as it is in that cycle,
including an entry seen in two slots during its move. A slot read that meets
a slot failing parity raises no event; the word shows the error bit.

*Parity test.* LIST_COMMAND bit 8 (PARITY_TEST) with ADD writes the new
entry with its parity bit inverted. Moved entries are written with good
parity. This plants a slot that fails parity for the tests and the
software's error path, and is not for use in service.

*Write hold (collision rule).* The DP16KD gives undefined read data when one
port writes an address that the other port reads in the same cycle. A port B
write to table t, bucket b is therefore held while a lookup read of table t,
bucket b is presented in the same cycle (cycle 4 of that descriptor). The
compare is made a cycle ahead, against the indexes registered at the end of
cycle 3, so the EBR write enables come from a register. The write is
presented again in the next cycle, and so on. The RX FIFO delivers at most
one descriptor every two core cycles, so a held write waits one cycle at
most. Port B reads of the list logic are not held: two
reads of one address are no collision.

*Core reset.* The EBR contents are kept through a core reset, and through a
power-on reset without reconfiguration, which also resets the status
registers to IDLE, so a command cut by it reports IDLE. The lookup
pipeline and the command logic are reset. A command that was busy in the
cycle before the reset ends with status ABORTED. Its writes are then those
presented before the reset: an ADD without moves has written the new entry
or not; an ADD with moves may have written some moves but not the new entry,
which leaves each moved entry in its new slot and possibly also its old one,
with one action; a REMOVE may have emptied some of the matching and failing
slots but not others. A later ADD of a key left in two slots gives DUPLICATE
and a later REMOVE empties both.

*Status codes* (LIST_STATUS and SOURCE_STATUS):

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - IDLE
     - no command since configuration
   * - 1
     - DONE
     - finished
   * - 2
     - DUPLICATE
     - ADD: the key is listed already
   * - 3
     - NOT_FOUND
     - REMOVE: the key is not listed
   * - 4
     - FULL
     - ADD: no free slot within 16 moves
   * - 5
     - ABORTED
     - a core reset cut the command
   * - 6
     - CLEARING
     - source command accepted and ended at once, a table clear is pending
       or running

Table clear, new key, policy swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list is independent of the table and of the hash key. During a table
clear a listed source still gets EXEMPT, because the EXEMPT rule comes before
the CLEARING rule; list commands run as usual. A new hash key leaves every
entry in its slot. A policy swap changes only the DISABLED rule that comes
before EXEMPT: a listed source of a disabled service gets DISABLED.

Capacity
~~~~~~~~

The requirement of the list is 2,048 sources. The reference model adds
2,048 random keys for at least 1,000 key sets, 2,048 consecutive IPv4
addresses and 2,048 consecutive IPv6 /64 prefixes, each with no FULL, and
reports the fill at the first FULL when adding goes on past 2,048
(*Models*). FULL can still occur below 2,048 entries for key sets that the
model did not try, and the software must handle it.


Source commands
---------------

Staging and commands
~~~~~~~~~~~~~~~~~~~~

The CPU stages a source in SOURCE_KEY_LO, SOURCE_KEY_HI and SOURCE_KEY_VRF
(the list key format) and writes SOURCE_COMMAND with PROBE (1) or FORGET (2).
One source command runs at a time: SOURCE_STATUS.busy is high from the cycle
after the write until the status is final. A command written while busy is
ignored and sets SOURCE_STATUS.refused, which the next accepted command
clears. A command written while a table clear is pending or running (STATUS
clearing, or a key commit not yet started as a clear) ends at once with
CLEARING, and no op is sent.

Path through the front end
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The staged key enters the hash pipeline in the first cycle in which no
   descriptor is accepted, and is hashed with the key in use as a descriptor
   is. It takes no hold queue slot and never delays a descriptor.
2. Its bank, bucket and fingerprint leave the hash with the side fields of
   that cycle (cycle 11 from its entry) and are registered in the source op
   register. Its pipeline slot makes no policy read, no list lookup and no
   parity event.
3. The source op is loaded into its bank's op register when that register is
   free and no AGE op is loaded into it in that cycle, ahead of the hold
   queue's head. If a table clear is pending or running then, the op is
   dropped and the command ends with CLEARING.
4. The op enters the bank queue. Admission counts it as it counts an AGE op
   (one outstanding op until its op_done), and it is never shed.

The op record's kind field widens to three bits: 0 SYN, 1 COMPLETE, 2 CLOSE,
3 AGE, 4 PROBE, 5 FORGET. A source op carries bucket, fingerprint and now,
with every other field zero.

In the engine
~~~~~~~~~~~~~

The engine decides a source op in order with every other op on its bucket,
forwarding included, like any op:

- PROBE changes nothing. It finds the way whose entry is valid with the op's
  fingerprint (the lower way if two), and returns hit, that way, the stored
  entry (the 72-bit table word as it stood before the op) and its rate and
  half-open count decayed to the op's now, as a SYN would decay them before
  its increment.
- FORGET returns the same and writes the hit way invalid (the all-zero
  word). An op decided after it on that bucket, whether forwarded or read
  from the copy or the SRAM, sees no entry for the source, so a SYN of the
  source misses and inserts it anew. A FORGET that misses writes nothing.
  At a gap of two decision cycles the way that a FORGET clears is forwarded
  with neither hit nor recent flag, as a way that an AGE op frees. The
  fingerprint compare of a way that a lookup writes must not be used there,
  because a SYN of the source behind the FORGET has the same fingerprint
  (*Protocol models*, Bucket pipeline model).
- A source op gives no verdict, takes no stamp, pushes nothing into the stamp
  queue and changes no counter and no table statistic (ST_INSERT, ST_EVICT,
  ST_UNTRACKED, ST_AGED_FREE). The engine's traffic statistics count it as
  any op: ST_COALESCED when it joins an entry in flight and ST_LONE_WRITE for
  a FORGET beat written alone. It counts as a decided op (op_done).
- In the forwarding rules (*Bucket engine*, Pipeline), a way that a FORGET
  writes has neither a hit nor a recent handshake for the next op, at every
  gap. A PROBE writes no way and a FORGET that hit writes one beat.

Results
~~~~~~~

The engine hands the result to the front end as the op leaves its result
stage. A PROBE, and a FORGET that missed, end with DONE then. A FORGET that
hit ends with DONE when the SRAM controller takes its write beat (the same
rule as age_written), so that DONE means the entry is gone from the SRAM or
queued past any core reset. SOURCE_STATUS gives hit, way and bank,
SOURCE_BUCKET the bucket and the op's tick, SOURCE_ENTRY_* the stored entry
and SOURCE_DECAYED the decayed rate and half-open count. On a miss hit, way,
the entry and the decayed fields are zero, while bank, bucket and tick are
those of the op. Every result field is cleared when a command is accepted,
including one that ends at once with CLEARING.

Core reset and table clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset while a source command is busy ends it with ABORTED. The op is
lost wherever it was. A FORGET decided before the reset whose write beat the
controller had not taken is lost with the engine's write queue, so the entry
can remain; the status is then ABORTED, never DONE. A beat taken in the last
cycle before the reset is written, but its pulse comes in the reset and the
status is ABORTED too, so ABORTED means that the source must be probed again. A source op already in a
bank queue when a key commit starts a clear is decided before the engine
clears, on the table as it was, and ends with DONE (the clear waits for the
bank queues to drain, *Bucket engine*, Clear).


Event class
-----------

The list's parity error is event class 16, EV_LIST_PARITY. The event log has
17 classes: the class field of a record widens to 5 bits (count word bits
31:27, bits 26:24 zero), and EVENT_STATUS, EVENT_MASK and EVENT_OPEN to 17
bits. A core reset masks every class as before. VERSION 0x0002_0003 is the
first with the list and the source commands.


Operator window
---------------

Region 0x040000 to 0x04FFFF of the register bus is the operator window, served
by the front end; addresses from 0x050000 up are unmapped. Offsets are from
0x040000. Keys and commands reset at power-on only; the status and result
registers too, except as stated for a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x0000
     - LIST_KEY_LO
     - read, write
     - staged key bits 31:0
   * - 0x0001
     - LIST_KEY_HI
     - read, write
     - staged key bits 63:32
   * - 0x0002
     - LIST_KEY_VRF
     - read, write
     - bits 15:0 VRF, bit 16 IPV6 (bits 31:17 read zero, writes ignored)
   * - 0x0003
     - LIST_COMMAND
     - read, write
     - bits 1:0 command (1 ADD, 2 REMOVE; 0 and 3 ignored), bit 4 action
       for ADD (0 pass, 1 cookie), bit 8 PARITY_TEST. Reads the fields of
       the last accepted command; other bits read zero.
   * - 0x0004
     - LIST_STATUS
     - read
     - bits 3:0 status code, bits 15:4 slot, bits 20:16 moves of the last
       command (zero except after an ADD that moved entries), bit 30
       refused, bit 31 busy
   * - 0x0008
     - SOURCE_KEY_LO
     - read, write
     - staged source bits 31:0
   * - 0x0009
     - SOURCE_KEY_HI
     - read, write
     - staged source bits 63:32
   * - 0x000A
     - SOURCE_KEY_VRF
     - read, write
     - bits 15:0 VRF, bit 16 IPV6 (bits 31:17 read zero, writes ignored)
   * - 0x000B
     - SOURCE_COMMAND
     - read, write
     - bits 1:0 command (1 PROBE, 2 FORGET; 0 and 3 ignored). Reads the
       fields of the last accepted command; other bits read zero.
   * - 0x000C
     - SOURCE_STATUS
     - read
     - bits 3:0 status code, bit 4 hit, bits 6:5 way, bit 7 bank, bit 30
       refused, bit 31 busy
   * - 0x000D
     - SOURCE_BUCKET
     - read
     - bits 18:0 bucket, bits 29:20 the op's tick (now)
   * - 0x000E
     - SOURCE_ENTRY_LO
     - read
     - stored entry bits 31:0
   * - 0x000F
     - SOURCE_ENTRY_MID
     - read
     - stored entry bits 63:32
   * - 0x0010
     - SOURCE_ENTRY_HI
     - read
     - stored entry bits 71:64
   * - 0x0011
     - SOURCE_DECAYED
     - read
     - bits 11:0 rate decayed to the op's tick, bits 23:16 half-open count
       decayed to it
   * - 0x4000 + 4 x slot
     - LIST_SLOT
     - read
     - word 0: source bits 31:0
   * - 0x4001 + 4 x slot
     -
     - read
     - word 1: source bits 63:32
   * - 0x4002 + 4 x slot
     -
     - read
     - word 2: bits 15:0 VRF, 16 IPV6, 17 action, 18 valid, 19 parity bit
       as stored, 20 parity error
   * - others
     -
     - read
     - zero, writes ignored

The window answers within four cycles, inside the register bus limit.


Requests that meet
------------------

For each case the outcome is given in the cycle in which the requests meet.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a list write (ADD, REMOVE or a move) and a lookup read of the same
       table and bucket in one cycle
     - the write is held and presented again in the next cycle. The lookup
       reads the slot as it was, whole. A write and a lookup of another
       bucket, or of the same bucket number in the other table, go ahead
       together.
   * - ADD or REMOVE of a source whose descriptors are in flight
     - each descriptor takes the list as it stands at its lookup read (cycle
       4). Lookups read in accept order, so the verdict changes at one
       descriptor: every descriptor whose lookup read comes after the write
       sees the new list, every earlier one the old. Descriptors already past
       cycle 4 keep their result, including those waiting in the hold queue
       or in a bank queue.
   * - a move and a lookup of either of the moved entry's buckets
     - the copy is written before the old slot is overwritten, so a lookup
       finds the entry in one slot or in two with the same action, and gets
       EXEMPT throughout. A write presented in the lookup's read cycle is
       held as above.
   * - a slot read in the window and a list command
     - the window read takes port B in that cycle and the command's port B
       access waits one cycle.
   * - a list command or a source command written while one of its kind is
       busy
     - the write is ignored and refused is set. The two kinds run at the
       same time.
   * - a listed source and a table clear
     - EXEMPT, as without the clear. List commands run during the clear.
   * - a new hash key while the list holds entries
     - no change to the list or to any exempt verdict.
   * - a listed source and a policy swap
     - the descriptor takes the policy of the copy active at its policy
       read; DISABLED comes before EXEMPT.
   * - a listed source in a flood that sheds its bank
     - EXEMPT, never SHED, because the EXEMPT rule comes before the SHED
       rule.
   * - a lookup and a slot that fails parity
     - the slot does not match and EV_LIST_PARITY is raised once for the
       lookup. The descriptor goes on as the other slots decide.
   * - a source op and a descriptor for the hash pipeline
     - the source op takes only a cycle in which no descriptor is accepted.
   * - a source op and an AGE op due at one bank
     - the AGE op is loaded first, then the source op, both ahead of the hold
       queue's head.
   * - PROBE or FORGET and ops on the same bucket, at any gap
     - decided in bank queue order with the bucket engine's forwarding, as
       for any two ops (*Bucket engine*, Pipeline). A PROBE returns the state
       left by every op that entered the bank queue before it; an op entering
       after a FORGET sees the way invalid.
   * - FORGET followed by a SYN of the same source
     - if the SYN enters the bank queue after the FORGET it misses and
       inserts the source anew (reason NEW, or RATE or HALF_OPEN when the
       policy's limits are below one SYN, or UNTRACKED when no way is free).
       If it entered before, the FORGET removes the entry that the SYN left.
   * - a list command cut by a core reset
     - ABORTED, with the writes presented before the reset (Commands, Core
       reset).
   * - a source command cut by a core reset
     - ABORTED; a FORGET whose write beat was not taken may leave the entry.
   * - a source command and a key commit or table clear
     - CLEARING if the clear is pending or running when the command is
       written or when the op would be loaded; an op already in a bank queue
       is decided before the clear and ends DONE.
   * - a source op and a core reset between its decision and its result
     - ABORTED; the result registers keep the zero of the accepted command.
   * - a source op behind a full verdict path
     - the op waits in its bank queue behind the lookups ahead of it, which
       wait for verdict_ready, so busy lasts as long as the TX side is held.
       The software's time-out must allow for a verdict link that is down.
