#include <stdio.h>
#include <string.h>

#include "ddos_driver.h"

/* Expected words are written out from the bit positions of the notes, not
   from the generated header, so that a wrong header or decoder shows. */

static int passed;
static int failed;

static void check(int condition, const char *function, const char *what)
{
  if (condition) {
    passed++;
  } else {
    failed++;
    printf("FAIL %s: %s\n", function, what);
  }
}

/* FAKE OPERATOR WINDOW */
#define WINDOW_BASE      0x040000u
#define LIST_KEY_LO      0x0000u
#define LIST_COMMAND     0x0003u
#define LIST_STATUS      0x0004u
#define SOURCE_KEY_LO    0x0008u
#define SOURCE_COMMAND   0x000Bu
#define SOURCE_STATUS    0x000Cu
#define SLOT_BASE        0x4000u
#define BUSY             0x80000000u
#define REFUSED          0x40000000u
#define OUTCOMES         4

struct command_unit {
  uint32_t key[3];
  uint32_t command;                    /* last accepted command word */
  uint32_t status;
  uint32_t results[5];                 /* SOURCE_BUCKET to SOURCE_DECAYED */
  int busy_reads;                      /* status reads that still show busy */
  int drop_next;                       /* the next command write is lost */
  int outcome_count;
  int outcome_next;
  uint32_t outcomes[OUTCOMES];         /* final status of each accepted command */
  int busy_after[OUTCOMES];
};

struct fake {
  struct command_unit list;
  struct command_unit source;
  uint32_t source_results[OUTCOMES][5];
  int command_writes;
  int transfers;
  int waits;
};

static uint32_t slot_word(unsigned slot, unsigned word)
{
  /* IPv4 source 10.1.slot, VRF 7, pass, valid, with its parity bit */
  uint32_t source = 0x0A010000u | slot;
  uint32_t fields = 7u | (1u << 18);
  uint32_t bits = source ^ fields;
  bits ^= bits >> 16;
  bits ^= bits >> 8;
  bits ^= bits >> 4;
  bits ^= bits >> 2;
  bits ^= bits >> 1;
  if (word == 0)
    return source;
  if (word == 1)
    return 0;
  if (word == 2)
    return fields | ((bits & 1u) << 19);
  return 0;
}

static uint32_t unit_read(struct fake *fake, struct command_unit *unit, uint32_t offset, uint32_t base)
{
  if (offset >= base && offset < base + 3)
    return unit->key[offset - base];
  if (offset == base + 3)
    return unit->command;
  if (offset == base + 4) {
    if (unit->busy_reads > 0) {
      unit->busy_reads--;
      return (unit->status & REFUSED) | BUSY;
    }
    return unit->status;
  }
  (void)fake;
  return 0;
}

static void unit_write(struct fake *fake, struct command_unit *unit, uint32_t offset, uint32_t base, uint32_t value,
                       int source)
{
  int next;

  if (offset >= base && offset < base + 3)
    unit->key[offset - base] = value;
  if (offset != base + 3)
    return;
  fake->command_writes++;
  if (unit->busy_reads > 0) {
    unit->status |= REFUSED;
    return;
  }
  if (unit->drop_next) {
    unit->drop_next = 0;
    return;
  }
  next = unit->outcome_next < unit->outcome_count ? unit->outcome_next++ : unit->outcome_count - 1;
  unit->command = value;
  unit->status = unit->outcomes[next];
  unit->busy_reads = unit->busy_after[next];
  if (source)
    memcpy(unit->results, fake->source_results[next], sizeof unit->results);
}

static uint32_t fake_read(struct fake *fake, uint32_t address)
{
  uint32_t offset = address - WINDOW_BASE;

  if (address < WINDOW_BASE || offset > 0xFFFFu)
    return 0;
  if (offset >= SLOT_BASE && offset < SLOT_BASE + 4 * 4096)
    return slot_word((offset - SLOT_BASE) / 4, (offset - SLOT_BASE) % 4);
  if (offset < SOURCE_KEY_LO)
    return unit_read(fake, &fake->list, offset, LIST_KEY_LO);
  if (offset <= SOURCE_STATUS)
    return unit_read(fake, &fake->source, offset, SOURCE_KEY_LO);
  if (offset <= SOURCE_STATUS + 5)
    return fake->source.results[offset - SOURCE_STATUS - 1];
  return 0;
}

static void fake_write(struct fake *fake, uint32_t address, uint32_t value)
{
  uint32_t offset = address - WINDOW_BASE;

  if (address < WINDOW_BASE || offset > SOURCE_COMMAND)
    return;
  if (offset < SOURCE_KEY_LO)
    unit_write(fake, &fake->list, offset, LIST_KEY_LO, value, 0);
  else
    unit_write(fake, &fake->source, offset, SOURCE_KEY_LO, value, 1);
}

static int fake_transfer(void *context, const uint8_t *out, uint8_t *in, size_t length)
{
  struct fake *fake = (struct fake *)context;
  uint32_t address;
  size_t i;

  fake->transfers++;
  in[0] = 0xA0;
  if (length == 1)
    return 0;
  address = ((uint32_t)out[1] << 16) | ((uint32_t)out[2] << 8) | out[3];
  if (out[0] == 0x0B) {
    for (i = 0; 5 + 4 * i + 3 < length; i++) {
      uint32_t word = fake_read(fake, address + (uint32_t)i);
      in[5 + 4 * i] = (uint8_t)(word >> 24);
      in[6 + 4 * i] = (uint8_t)(word >> 16);
      in[7 + 4 * i] = (uint8_t)(word >> 8);
      in[8 + 4 * i] = (uint8_t)word;
    }
  } else if (out[0] == 0x02) {
    for (i = 0; 4 + 4 * i + 3 < length; i++)
      fake_write(fake, address + (uint32_t)i,
                 ((uint32_t)out[4 + 4 * i] << 24) | ((uint32_t)out[5 + 4 * i] << 16) |
                     ((uint32_t)out[6 + 4 * i] << 8) | out[7 + 4 * i]);
  }
  return 0;
}

static void fake_wait(void *context, uint32_t microseconds)
{
  (void)microseconds;
  ((struct fake *)context)->waits++;
}

static struct fake fake;
static struct ddos_device device;

static void reset_fake(void)
{
  memset(&fake, 0, sizeof fake);
  memset(&device, 0, sizeof device);
  device.transfer = fake_transfer;
  device.wait = fake_wait;
  device.context = &fake;
  device.poll_interval_us = 1;
}

static void script(struct command_unit *unit, int index, uint32_t status, int busy_reads)
{
  unit->outcomes[index] = status;
  unit->busy_after[index] = busy_reads;
  if (unit->outcome_count < index + 1)
    unit->outcome_count = index + 1;
}

/* DECODERS */
static void event_records(void)
{
  struct ddos_event_record record;
  const char *name;

  check(ddos_event_record_decode(0x80000005u, 0x95512345u, &record) == DDOS_OK && record.event_class == 16 &&
            record.count == 5 && record.wraps == 2 && record.tick == 0x155 && record.cycles == 0x12345,
        "ddos_event_record_decode", "class 16, count 5, wraps 2, tick 0x155, cycles 0x12345");
  check(ddos_event_record_decode(0x08000001u, 0, &record) == DDOS_OK && record.event_class == 1,
        "ddos_event_record_decode", "class 1 from bit 27");
  check(ddos_event_record_decode(0x88000001u, 0, &record) == DDOS_MISMATCH, "ddos_event_record_decode",
        "class 17 rejected");
  check(ddos_event_record_decode(0xF0000001u, 0, &record) == DDOS_MISMATCH, "ddos_event_record_decode",
        "a 4-bit class 15 at bits 31:28 rejected");
  check(ddos_event_record_decode(0x09000001u, 0, &record) == DDOS_MISMATCH, "ddos_event_record_decode",
        "bit 24 set rejected");
  check(ddos_event_record_decode(0x10000000u, 0, &record) == DDOS_MISMATCH, "ddos_event_record_decode",
        "count 0 rejected");

  name = ddos_event_class_name(16);
  check(name != NULL && strcmp(name, "LIST_PARITY") == 0, "ddos_event_class_name", "class 16 is LIST_PARITY");
  name = ddos_event_class_name(15);
  check(name != NULL && strcmp(name, "VERDICT_LOST") == 0, "ddos_event_class_name", "class 15 is VERDICT_LOST");
  check(ddos_event_class_name(17) == NULL, "ddos_event_class_name", "class 17 has no name");
}

static void list_decoders(void)
{
  struct ddos_list_status status;
  struct ddos_list_slot slot;
  uint32_t good[3] = {0x0A000001u, 0x00000000u, 0x000E0042u};
  uint32_t planted[3] = {0x0A000001u, 0x00000000u, 0x00160042u};
  uint32_t disagree[3] = {0x0A000001u, 0x00000000u, 0x00060042u};
  uint32_t ipv6[3] = {0x89ABCDEFu, 0x20010DB8u, 0x000DFFFFu};
  unsigned code;

  check(ddos_list_status_decode(0x00075A32u, &status) == DDOS_OK && status.code == DDOS_COMMAND_DUPLICATE &&
            status.slot == 0x5A3 && status.moves == 7 && !status.refused && !status.busy,
        "ddos_list_status_decode", "DUPLICATE, slot 0x5A3, 7 moves");
  check(ddos_list_status_decode(0xC0100004u, &status) == DDOS_OK && status.code == DDOS_COMMAND_FULL &&
            status.moves == 16 && status.refused && status.busy,
        "ddos_list_status_decode", "FULL, 16 moves, refused and busy");
  for (code = 0; code <= 6; code++)
    check(ddos_list_status_decode(code, &status) == DDOS_OK && status.code == code &&
              ddos_command_code_name(code) != NULL,
          "ddos_list_status_decode", "every status code 0 to 6");
  check(ddos_list_status_decode(0x00000007u, &status) == DDOS_MISMATCH, "ddos_list_status_decode",
        "code 7 rejected");
  check(ddos_list_status_decode(0x00110001u, &status) == DDOS_MISMATCH, "ddos_list_status_decode",
        "17 moves rejected");

  check(ddos_list_slot_decode(good, &slot) == DDOS_OK && slot.key.source == 0x0A000001u && slot.key.vrf == 0x42 &&
            !slot.key.ipv6 && slot.action == 1 && slot.valid && slot.parity && !slot.parity_error,
        "ddos_list_slot_decode", "IPv4 10.0.0.1 in VRF 0x42, cookie, good parity");
  check(ddos_list_slot_decode(ipv6, &slot) == DDOS_OK && slot.key.source == 0x20010DB889ABCDEFull &&
            slot.key.vrf == 0xFFFF && slot.key.ipv6 && slot.action == 0 && slot.valid && slot.parity,
        "ddos_list_slot_decode", "IPv6 prefix 2001:db8:89ab:cdef in VRF 0xFFFF, pass");
  check(ddos_list_slot_decode(planted, &slot) == DDOS_OK && slot.parity_error && !slot.parity,
        "ddos_list_slot_decode", "a planted parity error read as an error");
  check(ddos_list_slot_decode(disagree, &slot) == DDOS_MISMATCH, "ddos_list_slot_decode",
        "an error bit that disagrees with the slot's parity rejected");
}

static void source_decoders(void)
{
  struct ddos_table_entry entry;
  struct ddos_source_result result;
  uint32_t entry_words[3] = {0xD02ABAA8u, 0xE6F78929u, 0x000000D5u};
  uint32_t invalid_words[3] = {0x00000004u, 0, 0};
  uint32_t reserved_words[3] = {0xD02ABAA9u, 0xE6F78929u, 0x000000D5u};
  uint32_t hit[6] = {0x000000D1u, 0x1755ABCDu, 0xD02ABAA8u, 0xE6F78929u, 0x000000D5u, 0x0002003Au};
  uint32_t wrapped[6] = {0x00000011u, 0x00812345u, 0xFFFF0000u, 0x1A2B3FFFu, 0x00000089u, 0x003F03FFu};
  uint32_t miss[6] = {0x00000001u, 0x1755ABCDu, 0, 0, 0, 0};
  uint32_t bad_decay[6] = {0x000000D1u, 0x1755ABCDu, 0xD02ABAA8u, 0xE6F78929u, 0x000000D5u, 0x0002003Bu};
  uint32_t miss_entry[6] = {0x00000001u, 0x1755ABCDu, 0xD02ABAA8u, 0xE6F78929u, 0x000000D5u, 0};
  uint32_t bad_code[6] = {0x00000009u, 0, 0, 0, 0, 0};

  check(ddos_table_entry_decode(entry_words, &entry) == DDOS_OK && entry.valid &&
            entry.fingerprint == 0xABCDEF1u && entry.half_open == 0x25 && entry.rate == 0x3A0 &&
            entry.stamp == 0x155 && entry.hs_valid && entry.hs_time == 0x2AA,
        "ddos_table_entry_decode", "every field of a valid entry");
  check(ddos_table_entry_decode(invalid_words, &entry) == DDOS_MISMATCH, "ddos_table_entry_decode",
        "an invalid entry with a bit set rejected");
  check(ddos_table_entry_decode(reserved_words, &entry) == DDOS_MISMATCH, "ddos_table_entry_decode",
        "a reserved bit rejected");

  check(ddos_source_result_decode(hit, &result) == DDOS_OK && result.code == DDOS_COMMAND_DONE && result.hit &&
            result.way == 2 && result.bank == 1 && result.bucket == 0x5ABCD && result.tick == 0x175 &&
            result.entry.fingerprint == 0xABCDEF1u && result.decayed_rate == 0x3A && result.decayed_half_open == 2,
        "ddos_source_result_decode", "hit in way 2 of bank 1, decayed over four epochs");
  check(ddos_source_result_decode(wrapped, &result) == DDOS_OK && result.way == 0 && result.tick == 0x008 &&
            result.decayed_rate == 0x3FF && result.decayed_half_open == 0x3F,
        "ddos_source_result_decode", "decay over the tick wrap, two epochs");
  check(ddos_source_result_decode(miss, &result) == DDOS_OK && !result.hit && !result.entry.valid,
        "ddos_source_result_decode", "a miss");
  check(ddos_source_result_decode(bad_decay, &result) == DDOS_MISMATCH, "ddos_source_result_decode",
        "a decayed rate off by one rejected");
  check(ddos_source_result_decode(miss_entry, &result) == DDOS_MISMATCH, "ddos_source_result_decode",
        "a miss with an entry rejected");
  check(ddos_source_result_decode(bad_code, &result) == DDOS_MISMATCH, "ddos_source_result_decode",
        "code 9 rejected");
}

/* COMMAND SEQUENCES */
static void list_commands(void)
{
  struct ddos_source_key key = {0x20010DB8ABCD0000ull, 0x0102, 1};
  struct ddos_list_status status;
  struct ddos_list_slot slots[70];
  struct ddos_list_entry entries[3];
  struct ddos_list_fill fill;
  int writes;

  reset_fake();
  script(&fake.list, 0, 0x00000051u, 2);
  check(ddos_list_add(&device, &key, DDOS_LIST_COOKIE, 10, &status) == DDOS_OK && status.slot == 5 &&
            fake.list.key[0] == 0xABCD0000u && fake.list.key[1] == 0x20010DB8u && fake.list.key[2] == 0x00010102u &&
            fake.list.command == 0x11u && fake.waits == 2,
        "ddos_list_add", "DONE in slot 5 after two busy polls, key and command words");

  reset_fake();
  script(&fake.list, 0, 0x00000022u, 0);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_DUPLICATE && status.slot == 2,
        "ddos_list_add", "DUPLICATE");
  reset_fake();
  script(&fake.list, 0, 0x00100004u, 0);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_FULL && status.moves == 16,
        "ddos_list_add", "FULL after 16 moves");
  reset_fake();
  script(&fake.list, 0, 0x00000005u, 0);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_ABORTED, "ddos_list_add", "ABORTED");
  reset_fake();
  script(&fake.list, 0, 0x00000003u, 0);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_MISMATCH, "ddos_list_add",
        "NOT_FOUND after ADD rejected");
  reset_fake();
  script(&fake.list, 0, 0x00000006u, 0);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_MISMATCH, "ddos_list_add",
        "CLEARING after a list command rejected");
  reset_fake();
  script(&fake.list, 0, 0x00000003u, 0);
  check(ddos_list_remove(&device, &key, 10, &status) == DDOS_NOT_FOUND && fake.list.command == 0x2u,
        "ddos_list_remove", "NOT_FOUND");
  reset_fake();
  script(&fake.list, 0, 0x00000004u, 0);
  check(ddos_list_remove(&device, &key, 10, &status) == DDOS_MISMATCH, "ddos_list_remove",
        "FULL after REMOVE rejected");

  /* busy, refused, lost write */
  reset_fake();
  fake.list.busy_reads = 1;
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_BUSY && fake.command_writes == 0,
        "ddos_list_add", "BUSY before the write, no command written");
  reset_fake();
  script(&fake.list, 0, 0x40000001u, 0);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_REFUSED && status.refused,
        "ddos_list_add", "refused set at the end");
  reset_fake();
  script(&fake.list, 0, 0x00000001u, 0);
  fake.list.drop_next = 1;
  fake.list.status = 0x00000031u;
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_MISMATCH, "ddos_list_add",
        "a lost command write gives MISMATCH");

  /* time-out and wait */
  reset_fake();
  script(&fake.list, 0, 0x00000071u, 20);
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 5, &status) == DDOS_TIMEOUT && status.busy && fake.waits == 5,
        "ddos_list_add", "TIMEOUT after five waits of a 5 us bound");
  check(ddos_list_wait(&device, 100, &status) == DDOS_OK && status.slot == 7, "ddos_list_wait",
        "DONE after the time-out");

  /* fill */
  reset_fake();
  memset(entries, 0, sizeof entries);
  entries[1].key.source = 1;
  entries[2].key.source = 2;
  script(&fake.list, 0, 0x00000001u, 0);
  script(&fake.list, 1, 0x00000002u, 0);
  script(&fake.list, 2, 0x00000004u, 0);
  check(ddos_list_fill(&device, entries, 3, 10, &fill) == DDOS_FULL && fill.added == 1 && fill.duplicates == 1 &&
            fill.next == 2,
        "ddos_list_fill", "stops at the first FULL, entry 2");
  reset_fake();
  script(&fake.list, 0, 0x00000001u, 0);
  check(ddos_list_fill(&device, entries, 3, 10, &fill) == DDOS_OK && fill.added == 3 && fill.next == 3,
        "ddos_list_fill", "three entries added");

  /* slot reads */
  reset_fake();
  check(ddos_list_slots_read(&device, 4000, 70, slots) == DDOS_OK && fake.transfers == 2 &&
            slots[0].key.source == (0x0A010000u | 4000u) && slots[69].key.source == (0x0A010000u | 4069u) &&
            slots[69].key.vrf == 7 && slots[69].valid && !slots[69].parity_error,
        "ddos_list_slots_read", "slots 4000 to 4069 in two bursts");
  writes = fake.transfers;
  check(ddos_list_slots_read(&device, 4090, 7, slots) == DDOS_BAD_ARGUMENT && fake.transfers == writes,
        "ddos_list_slots_read", "a range past slot 4095 rejected");
  key.ipv6 = 2;
  check(ddos_list_add(&device, &key, DDOS_LIST_PASS, 10, &status) == DDOS_BAD_ARGUMENT, "ddos_list_add",
        "IPV6 flag 2 rejected");
}

static void source_commands(void)
{
  struct ddos_source_key key = {0xC0A80001u, 3, 0};
  struct ddos_source_result result;
  const uint32_t hit[5] = {0x1755ABCDu, 0xD02ABAA8u, 0xE6F78929u, 0x000000D5u, 0x0002003Au};
  const uint32_t bad_decay[5] = {0x1755ABCDu, 0xD02ABAA8u, 0xE6F78929u, 0x000000D5u, 0x0002003Bu};

  reset_fake();
  script(&fake.source, 0, 0x000000D1u, 3);
  memcpy(fake.source_results[0], hit, sizeof hit);
  check(ddos_source_probe(&device, &key, 10, &result) == DDOS_OK && result.hit && result.way == 2 &&
            result.bank == 1 && result.decayed_rate == 0x3A && fake.source.command == 0x1u &&
            fake.source.key[0] == 0xC0A80001u && fake.source.key[2] == 3u,
        "ddos_source_probe", "hit with its result words, key and command words");

  reset_fake();
  script(&fake.source, 0, 0x00000001u, 0);
  check(ddos_source_forget(&device, &key, 10, &result) == DDOS_OK && !result.hit && fake.source.command == 0x2u,
        "ddos_source_forget", "a miss");
  reset_fake();
  script(&fake.source, 0, 0x00000006u, 0);
  check(ddos_source_forget(&device, &key, 10, &result) == DDOS_CLEARING, "ddos_source_forget", "CLEARING");
  reset_fake();
  script(&fake.source, 0, 0x00000005u, 0);
  check(ddos_source_probe(&device, &key, 10, &result) == DDOS_ABORTED, "ddos_source_probe", "ABORTED");
  reset_fake();
  script(&fake.source, 0, 0x00000002u, 0);
  check(ddos_source_probe(&device, &key, 10, &result) == DDOS_MISMATCH, "ddos_source_probe",
        "DUPLICATE after PROBE rejected");
  reset_fake();
  script(&fake.source, 0, 0x000000D1u, 0);
  memcpy(fake.source_results[0], bad_decay, sizeof bad_decay);
  check(ddos_source_probe(&device, &key, 10, &result) == DDOS_MISMATCH && result.decayed_rate == 0x3B,
        "ddos_source_probe", "a decayed rate that disagrees with the entry");

  reset_fake();
  fake.source.busy_reads = 1;
  check(ddos_source_probe(&device, &key, 10, &result) == DDOS_BUSY && fake.command_writes == 0,
        "ddos_source_probe", "BUSY before the write");
  reset_fake();
  script(&fake.source, 0, 0x000000D1u, 50);
  memcpy(fake.source_results[0], hit, sizeof hit);
  check(ddos_source_forget(&device, &key, 20, &result) == DDOS_TIMEOUT && result.busy && fake.waits == 20,
        "ddos_source_forget", "TIMEOUT with a verdict path held");
  check(ddos_source_wait(&device, 100, &result) == DDOS_OK && result.hit && result.bucket == 0x5ABCD,
        "ddos_source_wait", "DONE after the time-out");
}

int main(void)
{
  event_records();
  list_decoders();
  source_decoders();
  list_commands();
  source_commands();
  printf("driver unit: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
