#include <algorithm>
#include <cstdio>
#include <set>

#include "tb_bench.h"

namespace {

constexpr uint32_t EVENT_MASK = reg::EVENT_STATUS + 1;
constexpr uint32_t EVENT_TAIL = reg::EVENT_STATUS + 3;
constexpr uint32_t EVENT_OPEN = reg::EVENT_STATUS + 4;
constexpr uint32_t EVENT_SEAL = reg::EVENT_STATUS + 5;
constexpr uint32_t EVENT_RECORDS = reg::EVENT_STATUS + 0x800;
constexpr uint32_t ALL_CLASSES = 0x1FFFF;
constexpr uint32_t LIST_PARITY_BIT = 1u << list_reg::EV_LIST_PARITY;
constexpr uint32_t ST_SHED_BANK0 = 0x000021;
constexpr uint32_t ST_SHED_BANK1 = 0x000022;
constexpr uint16_t DISABLED_SERVICE = 3;
constexpr uint16_t SWAP_SERVICE = 6;

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llX", (unsigned long long)value);
  return text;
}

std::string describe_tag(uint32_t tag) {
  const SentDescriptor* record = bench->score.record(tag);
  if (!record) return "tag " + std::to_string(tag) + " never sent";
  if (record->verdicts != 1) return "tag " + std::to_string(tag) + " with " + std::to_string(record->verdicts) + " verdicts";
  return describe(record->received) + (record->op_seen ? " from the table" : " without a bank op");
}

// One verdict with this code and reason, decided with or without the table.
bool has_verdict(uint32_t tag, uint8_t code, uint8_t reason, bool table) {
  const SentDescriptor* record = bench->score.record(tag);
  return record && record->verdicts == 1 && record->received.code == code && record->received.reason == reason &&
         record->op_seen == table;
}

bool exempt(uint32_t tag) {
  const SentDescriptor* record = bench->score.record(tag);
  return record && record->verdicts == 1 && record->received.reason == ddos::EXEMPT && !record->op_seen;
}

bool from_table(uint32_t tag) {
  const SentDescriptor* record = bench->score.record(tag);
  return record && record->verdicts == 1 && record->op_seen && record->received.reason != ddos::EXEMPT;
}

ddos::Descriptor with_flags(ddos::Descriptor d, uint8_t flags) {
  d.flags = static_cast<uint8_t>(flags | (d.flags & 0x20));
  return d;
}

// A seal is ignored while earlier sealed records are unconsumed, so two rounds.
void empty_log() {
  Bench& b = *bench;
  for (int round = 0; round < 2; round++) {
    b.cpu.write(EVENT_SEAL, 1);
    b.cpu.write(EVENT_TAIL, b.cpu.read(EVENT_SEAL));
  }
}

// Seals and reads the records, consumes them, and returns the total count of
// one class. A record whose bits 26:24 are set fails the test.
long consume_class(int event_class, int* records_of_class) {
  Bench& b = *bench;
  b.cpu.write(EVENT_SEAL, 1);
  uint32_t seal = b.cpu.read(EVENT_SEAL) & 0x7FF;
  uint32_t tail = b.cpu.read(EVENT_TAIL) & 0x7FF;
  long count = 0;
  *records_of_class = 0;
  for (uint32_t index = tail; index != seal; index = (index + 1) & 0x7FF) {
    uint32_t word = b.cpu.read(EVENT_RECORDS + 2 * (index & 0x3FF));
    if (word >> 24 & 0x7) fail("event record " + std::to_string(index) + " reads " + hex(word) + ", bits 26:24 set");
    if (static_cast<int>(word >> 27) != event_class) continue;
    count += word & 0xFFFFFF;
    (*records_of_class)++;
  }
  b.cpu.write(EVENT_TAIL, seal);
  return count;
}

bool irq_low_after(double ns) {
  bench->sim.run_for_ns(ns);
  return !bench->sim.top->irq_n;
}

}  // namespace

// Review case R3-1: listed sources with each op kind, and the rules that come
// before the list.
static void test_list_verdicts() {
  Bench& b = *bench;
  struct Listed {
    Source source;
    bool cookie;
    uint8_t port;
  };
  std::vector<Listed> listed = {{sources_from(0x1D000000, 1)[0], false, 0xC1},
                                {sources_from(0x1D010000, 1)[0], true, 0xC2},
                                {sources_from(0x20010DB81D000000ull, 1, true)[0], true, 0xC3}};
  drain();

  // table verdicts before the sources are listed
  std::vector<uint32_t> unlisted;
  for (const Listed& entry : listed) {
    ddos::Descriptor syn = descriptor(Kind::Syn, entry.source, 1);
    unlisted.push_back(syn.tag);
    b.sender.queue(syn);
  }
  drain();
  for (uint32_t tag : unlisted)
    if (!from_table(tag)) fail("list_verdicts: SYN of a source not yet listed gave " + describe_tag(tag));

  std::vector<unsigned> slots;
  for (const Listed& entry : listed) {
    ListStatus status = list_add(list_key(entry.source), entry.cookie);
    if (status.code != ddos::STATUS_DONE) fail("list_verdicts: ADD did not end DONE");
    slots.push_back(status.slot);
  }
  compare_list("list_verdicts, after ADD", slots);

  // every op kind, then NOT_CONTROL and a disabled service
  ExemptCount exempt_before = exempt_count();
  std::vector<uint32_t> ports_before;
  for (const Listed& entry : listed) ports_before.push_back(b.cpu.read(reg::PORT_COUNTS + entry.port));
  struct Expected {
    uint32_t tag;
    uint8_t code;
    uint8_t reason;
    const char* what;
  };
  std::vector<Expected> expected;
  auto send = [&](const ddos::Descriptor& d, uint8_t code, uint8_t reason, const char* what) {
    expected.push_back({d.tag, code, reason, what});
    b.sender.queue(d);
  };
  for (const Listed& entry : listed) {
    ddos::Descriptor syn = descriptor(Kind::Syn, entry.source, 1, entry.port);
    send(syn, entry.cookie ? ddos::COOKIE : ddos::PASS, ddos::EXEMPT, "SYN");
    send(descriptor(Kind::CookieComplete, entry.source, 1, entry.port), ddos::PASS, ddos::EXEMPT, "cookie ACK");
    send(descriptor(Kind::Complete, entry.source, 1, entry.port), ddos::PASS, ddos::EXEMPT, "validated ACK");
    send(with_flags(descriptor(Kind::Syn, entry.source, 1, entry.port), 0x04), ddos::PASS, ddos::EXEMPT, "RST");
    send(with_flags(descriptor(Kind::Syn, entry.source, 1, entry.port), 0x0A), ddos::PASS, ddos::EXEMPT, "FIN");
    send(descriptor(Kind::Other, entry.source, 1, entry.port), ddos::PASS, ddos::NOT_CONTROL, "SYN-ACK");
    send(descriptor(Kind::Syn, entry.source, DISABLED_SERVICE, entry.port), ddos::PASS, ddos::DISABLED,
         "SYN of a disabled service");
    send(descriptor(Kind::CookieComplete, entry.source, DISABLED_SERVICE, entry.port), ddos::PASS, ddos::DISABLED,
         "cookie ACK of a disabled service");
  }
  drain();

  int wrong = 0;
  for (const Expected& item : expected)
    if (!has_verdict(item.tag, item.code, item.reason, false) && ++wrong <= 8)
      fail(std::string("list_verdicts: ") + item.what + " of a listed source gave " + describe_tag(item.tag) +
           ", expected code " + std::to_string(item.code) + " reason " + std::to_string(item.reason) +
           " without a bank op");

  // Each source's port counts its exempt cookie ACK and its disabled one.
  for (size_t i = 0; i < listed.size(); i++) {
    uint32_t count = b.cpu.read(reg::PORT_COUNTS + listed[i].port);
    if (count - ports_before[i] != 2 || count != expected_port_count(listed[i].port))
      fail("list_verdicts: port " + std::to_string(listed[i].port) + " count moved by " +
           std::to_string(count - ports_before[i]) + " for 2 cookie ACKs, reads " + std::to_string(count) +
           ", model " + std::to_string(expected_port_count(listed[i].port)));
  }
  ExemptCount exempt_after = exempt_count();
  uint64_t exempt_seen = exempt_after.verdicts - exempt_before.verdicts;
  if (exempt_seen != 5 * listed.size())
    fail("list_verdicts: " + std::to_string(exempt_seen) + " EXEMPT verdicts, " + std::to_string(5 * listed.size()) +
         " expected");
  check_exempt_count("list_verdicts", exempt_before);

  // A broken frame never reaches the front end. A descriptor whose CRC fails
  // at the core is dropped there with no verdict.
  uint32_t crc_before = b.cpu.read(reg::COUNT_CRC_ERRORS);
  uint32_t core_crc_before = b.cpu.read(reg::STAT_CORE_CRC_ERROR);
  exempt_before = exempt_count();
  ddos::Descriptor link_broken = descriptor(Kind::Syn, listed[1].source, 1);
  b.sender.queue(link_broken, false);
  ddos::Descriptor core_broken = descriptor(Kind::Syn, listed[1].source, 1);
  b.sim.top->crc_fault_tag = core_broken.tag;
  b.sender.queue(core_broken);
  ddos::Descriptor after = descriptor(Kind::Syn, listed[1].source, 1);
  b.sender.queue(after);
  wait_for([&] { return b.sender.queued() == 0; }, 10e3);
  const SentDescriptor* core_record = b.score.record(core_broken.tag);
  if (core_record) b.score.mark_in_flight_lost(core_record->last_bit_ps, core_record->last_bit_ps);
  drain();
  b.sim.top->crc_fault_tag = 0;
  uint32_t crc_counted = b.cpu.read(reg::COUNT_CRC_ERRORS) - crc_before;
  uint32_t core_crc_counted = b.cpu.read(reg::STAT_CORE_CRC_ERROR) - core_crc_before;
  if (crc_counted != 1) fail("list_verdicts: COUNT_CRC_ERRORS moved by " + std::to_string(crc_counted) + " for one broken frame");
  if (!taken_tags.count(core_broken.tag)) fail("list_verdicts: the descriptor with the forced CRC error was never taken");
  if (!core_record || core_record->verdicts != 0)
    fail("list_verdicts: a listed source's descriptor with a core CRC error was answered");
  if (core_crc_counted != 1)
    fail("list_verdicts: ST_CORE_CRC_ERROR moved by " + std::to_string(core_crc_counted) + " for one forced CRC error");
  if (!exempt(after.tag)) fail("list_verdicts: SYN after the CRC errors gave " + describe_tag(after.tag));
  check_exempt_count("list_verdicts, CRC errors", exempt_before);

  // REMOVE, and the table decides again
  std::vector<uint32_t> removed;
  for (size_t i = 0; i < listed.size(); i++) {
    ListStatus status = list_remove(list_key(listed[i].source));
    if (status.code != ddos::STATUS_DONE || status.slot != slots[i]) fail("list_verdicts: REMOVE did not end DONE on its slot");
    ddos::Descriptor syn = descriptor(Kind::Syn, listed[i].source, 1);
    removed.push_back(syn.tag);
    b.sender.queue(syn);
  }
  drain();
  for (uint32_t tag : removed)
    if (!from_table(tag)) fail("list_verdicts: SYN after REMOVE gave " + describe_tag(tag));
  compare_list("list_verdicts, after REMOVE", slots);
  std::printf("list_verdicts: %zu verdicts of listed sources checked, %d wrong, slots %u, %u and %u, port counts and "
              "ST_EXEMPT as the model\n",
              expected.size(), wrong, slots[0], slots[1], slots[2]);
}

// A listed source floods alone at 24M/s, then sends inside a spoofed flood
// that sheds its bank. None of its descriptors may reach a bank queue or be
// shed.
static void test_list_flood() {
  Bench& b = *bench;
  const uint16_t service = 4;
  const int alone = std::stoi(plusarg("list_flood_alone", "1500"));
  const int spoofed = std::stoi(plusarg("list_flood_spoofed", "3000"));
  const int every = 20;

  Source listed;
  for (uint64_t value = 0x1D200000;; value++) {
    listed = make_source(value, false);
    if (confined(listed) && ddos::hash(b.key, listed.address, listed.vrf, false).bank == 0) break;
  }
  std::set<std::pair<uint64_t, uint16_t>> used = {{listed.address, listed.vrf}};
  std::vector<Source> sources;
  while (static_cast<int>(sources.size()) < spoofed) {
    Source source = random_source();
    if (ddos::hash(b.key, source.address, source.vrf, false).bank != 0) continue;
    if (used.insert({source.address, source.vrf}).second) sources.push_back(source);
  }
  drain();
  list_add(list_key(listed), true);

  ExemptCount exempt_before = exempt_count();
  uint32_t shed_register[2] = {b.cpu.read(ST_SHED_BANK0), b.cpu.read(ST_SHED_BANK1)};
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  std::vector<uint32_t> listed_tags;
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;

  // alone
  uint32_t first_tag = b.next_tag;
  for (int i = 0; i < alone; i++) {
    ddos::Descriptor d = descriptor(i % 10 == 9 ? Kind::Complete : Kind::Syn, listed, service);
    listed_tags.push_back(d.tag);
    b.sender.queue(d);
  }
  drain(100e3);
  uint64_t alone_first_ps = UINT64_MAX, alone_last_ps = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record) continue;
    alone_first_ps = std::min(alone_first_ps, record->last_bit_ps);
    alone_last_ps = std::max(alone_last_ps, record->last_bit_ps);
  }

  // inside a spoofed flood
  for (int i = 0; i < spoofed; i++) {
    if (i % every == every / 2) {
      ddos::Descriptor d = descriptor(Kind::Syn, listed, service);
      listed_tags.push_back(d.tag);
      b.sender.queue(d);
    }
    b.sender.queue(descriptor(Kind::Syn, sources[i], service));
  }
  drain(100e3);
  b.sender.rate_per_second = saved;

  // CHECKS
  int not_exempt = 0, shed = 0, with_op = 0;
  uint64_t worst_ps = 0;
  std::set<uint32_t> listed_set(listed_tags.begin(), listed_tags.end());
  for (uint32_t tag : listed_tags) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record || record->verdicts != 1) {
      not_exempt++;
      continue;
    }
    worst_ps = std::max(worst_ps, record->verdict_ps - record->last_bit_ps);
    shed += record->received.reason == ddos::SHED;
    with_op += record->op_seen;
    bool syn = ddos::op_kind(record->descriptor.flags) == ddos::OP_SYN;
    if (record->received.reason != ddos::EXEMPT || record->received.code != (syn ? ddos::COOKIE : ddos::PASS)) {
      if (++not_exempt <= 5) fail("list_flood: listed source got " + describe_tag(tag));
    }
  }
  if (not_exempt || shed || with_op)
    fail("list_flood: " + std::to_string(not_exempt) + " of the listed source's " + std::to_string(listed_tags.size()) +
         " descriptors not EXEMPT with its action, " + std::to_string(shed) + " shed, " + std::to_string(with_op) +
         " with a bank op");
  if (worst_ps > LATENCY_LIMIT_PS) fail("list_flood: a listed source's verdict took " + std::to_string(worst_ps / 1000) + " ns");

  uint64_t shed_seen = b.score.reason_counts[ddos::SHED] - shed_before;
  uint32_t counted[2] = {b.cpu.read(ST_SHED_BANK0) - shed_register[0], b.cpu.read(ST_SHED_BANK1) - shed_register[1]};
  if (shed_seen == 0) fail("list_flood: the spoofed flood shed nothing, so the listed source was never among shed ops");
  if (counted[0] != shed_seen || counted[1] != 0)
    fail("list_flood: ST_SHED_BANK0 +" + std::to_string(counted[0]) + ", ST_SHED_BANK1 +" + std::to_string(counted[1]) +
         " for " + std::to_string(shed_seen) + " SHED verdicts in bank 0");
  check_exempt_count("list_flood", exempt_before);
  uint64_t exempt_seen = exempt_count().verdicts - exempt_before.verdicts;
  if (exempt_seen != listed_tags.size())
    fail("list_flood: " + std::to_string(exempt_seen) + " EXEMPT verdicts for " + std::to_string(listed_tags.size()) +
         " descriptors of the listed source");

  ListStatus status = list_remove(list_key(listed));
  if (status.code != ddos::STATUS_DONE) fail("list_flood: REMOVE did not end DONE");
  double alone_rate = alone_last_ps > alone_first_ps ? (alone - 1) / ((alone_last_ps - alone_first_ps) * 1e-12) : 0;
  std::printf("list_flood: %d descriptors of the listed source alone at %.2fM/s, %zu inside %d spoofed SYNs to bank 0; "
              "%llu SHED, none of the listed source's, worst latency of the listed source %.1f ns\n",
              alone, alone_rate / 1e6, listed_tags.size() - alone, spoofed, (unsigned long long)shed_seen,
              worst_ps / 1e3);
}

// Listed sources keep EXEMPT through a table clear and a new hash key, and a
// policy swap that disables their service gives DISABLED.
static void test_list_clear_key_swap() {
  Bench& b = *bench;
  std::array<uint32_t, 4> next = b.key;
  next[2] ^= 0x0F1E2D3C;
  b.live_keys = {b.key, next};
  // The sources are taken from one scan, because the sources confined to the
  // cleared buckets depend on the hash key that the tests before left, and
  // scans from separate bases can then meet.
  std::vector<Source> scanned = sources_from(0x1D300000, 43);
  std::vector<Source> listed = {scanned[0], scanned[1], sources_from(0x20010DB81D300000ull, 1, true)[0]};
  const bool cookie[3] = {false, true, true};
  std::vector<Source> pool(scanned.begin() + 3, scanned.end());
  Source late = scanned[2];
  drain();

  // policy of the swap service, all services in use written again
  std::map<uint16_t, ddos::Policy> policies;
  for (uint16_t service = 1; service <= 5; service++) {
    const ddos::Policy& policy = b.score.active().entries[service];
    if (ddos::policy_pack(policy) != 0) policies[service] = policy;
  }
  policies[SWAP_SERVICE] = make_policy(true, 512, 16);
  load_policies(policies);

  std::vector<unsigned> slots;
  for (int i = 0; i < 3; i++) slots.push_back(list_add(list_key(listed[i]), cookie[i]).slot);

  // TABLE CLEAR AND NEW KEY
  ExemptCount exempt_before = exempt_count();
  uint64_t clearing_before = b.score.reason_counts[ddos::CLEARING];
  uint32_t first_tag = b.next_tag;
  b.sender.rate_per_second = 2e6;
  for (int i = 0; i < 240; i++) {
    const Source& source = i % 2 ? listed[(i / 2) % 3] : pool[(i / 2) % pool.size()];
    b.sender.queue(descriptor(i % 6 == 3 ? Kind::Complete : Kind::Syn, source, 1));
  }
  b.sim.run_for_ns(3000);
  b.key = next;
  b.cpu.write(reg::HASH_KEY, {b.key[0], b.key[1], b.key[2], b.key[3]});
  b.score.set_key(b.key);
  int clears = core_watch->clears;
  b.cpu.write(reg::KEY_COMMIT, 1);
  if (!wait_for([&] { return core_watch->clears > clears; }, 20e3)) fail("list_clear_key_swap: key commit started no clear");
  uint64_t clear_start_ps = b.sim.now_ps();

  // a list command during the clear
  ListStatus during = list_add(list_key(late), false);
  bool still_clearing = b.sim.top->clearing_tap;
  if (during.code != ddos::STATUS_DONE)
    fail("list_clear_key_swap: ADD during the clear did not end DONE, LIST_STATUS " + hex(during.word));
  if (!still_clearing) fail("list_clear_key_swap: the clear ended before the ADD, so no command ran during it");
  slots.push_back(during.slot);
  if (!wait_clear_done()) fail("list_clear_key_swap: table clear did not end");
  uint64_t clear_end_ps = b.sim.now_ps();
  b.score.key_settled();
  b.live_keys = {b.key};
  drain();
  b.sender.rate_per_second = 20e6;

  int in_clear = 0, wrong = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record) continue;
    bool is_listed = false;
    for (const Source& source : listed) is_listed |= record->descriptor.source == source.address;
    if (!is_listed) continue;
    if (!exempt(tag) && ++wrong <= 5) fail("list_clear_key_swap: listed source around the clear got " + describe_tag(tag));
    if (record->last_bit_ps > clear_start_ps && record->last_bit_ps < clear_end_ps) in_clear++;
  }
  uint64_t clearing_seen = b.score.reason_counts[ddos::CLEARING] - clearing_before;
  if (clearing_seen == 0) fail("list_clear_key_swap: no CLEARING verdict for the unlisted sources");
  if (in_clear == 0) fail("list_clear_key_swap: no listed source's descriptor was sent during the clear");
  check_exempt_count("list_clear_key_swap, clear", exempt_before);

  // the list after the new key
  int differ = compare_list("list_clear_key_swap, after the new key", slots);
  std::vector<uint32_t> after_key;
  for (const Source& source : listed) {
    ddos::Descriptor d = descriptor(Kind::Syn, source, 1);
    after_key.push_back(d.tag);
    b.sender.queue(d);
  }
  ddos::Descriptor late_syn = descriptor(Kind::Syn, late, 1);
  after_key.push_back(late_syn.tag);
  b.sender.queue(late_syn);
  drain();
  for (uint32_t tag : after_key)
    if (!exempt(tag)) fail("list_clear_key_swap: listed source after the new key got " + describe_tag(tag));

  // POLICY SWAP
  // The stream runs on through the shadow writes and the swap.
  uint32_t swap_first_tag = b.next_tag;
  b.sender.rate_per_second = 4e6;
  for (int i = 0; i < 300; i++) b.sender.queue(descriptor(Kind::Syn, listed[i % 3], SWAP_SERVICE));
  b.sim.run_for_ns(5000);
  policies[SWAP_SERVICE] = make_policy(false, 512, 16);
  load_policies(policies);
  uint64_t swapped_ps = b.sim.now_ps();
  if (b.sender.queued() == 0) fail("list_clear_key_swap: the stream ended before the swap");
  drain();
  b.sender.rate_per_second = 20e6;

  // per source: EXEMPT, then DISABLED once the new copy is active, never back
  int exempt_seen = 0, disabled_seen = 0, mixed = 0, late_exempt = 0;
  for (int i = 0; i < 3; i++) {
    bool disabled = false;
    for (uint32_t tag = swap_first_tag; tag < b.next_tag; tag++) {
      const SentDescriptor* record = b.score.record(tag);
      if (!record || record->descriptor.source != listed[i].address || record->verdicts != 1) continue;
      bool is_disabled = record->received.reason == ddos::DISABLED && record->received.code == ddos::PASS;
      bool is_exempt = record->received.reason == ddos::EXEMPT;
      if (is_exempt && disabled) mixed++;
      if (is_exempt && record->last_bit_ps > swapped_ps) late_exempt++;
      disabled |= is_disabled;
      exempt_seen += is_exempt;
      disabled_seen += is_disabled;
    }
  }
  if (exempt_seen == 0 || disabled_seen == 0 || mixed || late_exempt)
    fail("list_clear_key_swap: across the swap " + std::to_string(exempt_seen) + " EXEMPT and " +
         std::to_string(disabled_seen) + " DISABLED verdicts, " + std::to_string(mixed) + " EXEMPT after a DISABLED, " +
         std::to_string(late_exempt) + " EXEMPT for descriptors sent after the swap");

  for (const Source& source : listed) list_remove(list_key(source));
  list_remove(list_key(late));
  std::printf("list_clear_key_swap: %d descriptors of listed sources sent during the clear, all EXEMPT, %llu CLEARING "
              "verdicts for unlisted sources, %d slots differ after the new key; across the swap %d EXEMPT then %d "
              "DISABLED\n",
              in_clear, (unsigned long long)clearing_seen, differ, exempt_seen, disabled_seen);
}

// Review cases R3-4 and R3-6: a slot planted with a parity error never
// matches, raises EV_LIST_PARITY at every lookup that reads it and is taken
// again by the next ADD of its source.
static void test_list_parity() {
  Bench& b = *bench;
  Source source = sources_from(0x1D400000, 1)[0];
  ddos::ListKey key = list_key(source);
  const int lookups = 5;
  drain();
  uint32_t mask_before = b.cpu.read(EVENT_MASK);
  b.cpu.write(EVENT_MASK, ALL_CLASSES);
  b.cpu.write(reg::EVENT_STATUS, ALL_CLASSES);
  empty_log();

  // planted slot
  ListStatus planted = list_add(key, false, true);
  if (planted.code != ddos::STATUS_DONE) fail("list_parity: ADD with PARITY_TEST did not end DONE");
  std::vector<ListSlot> read = list_read(planted.slot, 1);
  if (!read[0].parity_error || !(read[0].word == b.score.list.slot(planted.slot)))
    fail("list_parity: planted slot " + std::to_string(planted.slot) + " reads " + describe_slot(read[0].word) +
         (read[0].parity_error ? " with" : " without") + " its parity error bit, model " +
         describe_slot(b.score.list.slot(planted.slot)));

  // lookups of the source
  std::vector<uint32_t> tags;
  for (int i = 0; i < lookups; i++) {
    ddos::Descriptor syn = descriptor(Kind::Syn, source, 1);
    tags.push_back(syn.tag);
    b.sender.queue(syn);
    b.sim.run_for_ns(500);
  }
  drain();
  for (uint32_t tag : tags)
    if (!from_table(tag)) fail("list_parity: SYN of the source with the failing slot gave " + describe_tag(tag));

  // status bit and interrupt, masked then unmasked
  uint32_t status = b.cpu.read(reg::EVENT_STATUS);
  if (!(status & LIST_PARITY_BIT)) fail("list_parity: EVENT_STATUS reads " + hex(status) + " without EV_LIST_PARITY");
  if (status & ~LIST_PARITY_BIT) fail("list_parity: EVENT_STATUS reads " + hex(status) + ", another class set");
  if (irq_low_after(1000)) fail("list_parity: irq_n_pin low with EV_LIST_PARITY masked");
  b.cpu.write(EVENT_MASK, ALL_CLASSES & ~LIST_PARITY_BIT);
  if (!irq_low_after(1000)) fail("list_parity: irq_n_pin high 1 us after EV_LIST_PARITY was unmasked");
  b.cpu.write(EVENT_MASK, ALL_CLASSES);
  if (irq_low_after(1000)) fail("list_parity: irq_n_pin low 1 us after EV_LIST_PARITY was masked again");

  // the record
  int records = 0;
  long counted = consume_class(list_reg::EV_LIST_PARITY, &records);
  if (counted != lookups || records < 1)
    fail("list_parity: " + std::to_string(records) + " EV_LIST_PARITY records count " + std::to_string(counted) +
         " for " + std::to_string(lookups) + " lookups of the failing slot");

  // ADD again takes exactly that slot, and the events stop
  ListStatus again = list_add(key, false);
  if (again.code != ddos::STATUS_DONE || again.slot != planted.slot)
    fail("list_parity: second ADD gave slot " + std::to_string(again.slot) + ", the failing slot is " +
         std::to_string(planted.slot));
  compare_list("list_parity, after the second ADD", {again.slot});
  b.cpu.write(reg::EVENT_STATUS, ALL_CLASSES);
  empty_log();
  tags.clear();
  for (int i = 0; i < lookups; i++) {
    ddos::Descriptor syn = descriptor(Kind::Syn, source, 1);
    tags.push_back(syn.tag);
    b.sender.queue(syn);
    b.sim.run_for_ns(500);
  }
  drain();
  for (uint32_t tag : tags)
    if (!exempt(tag)) fail("list_parity: SYN after the second ADD gave " + describe_tag(tag));
  status = b.cpu.read(reg::EVENT_STATUS);
  uint32_t open = b.cpu.read(EVENT_OPEN);
  int records_after = 0;
  long after = consume_class(list_reg::EV_LIST_PARITY, &records_after);
  if ((status & LIST_PARITY_BIT) || (open & LIST_PARITY_BIT) || after != 0)
    fail("list_parity: EV_LIST_PARITY after the slot was written again (EVENT_STATUS " + hex(status) + ", EVENT_OPEN " +
         hex(open) + ", " + std::to_string(after) + " counted)");

  // REMOVE of a source whose only slot fails parity empties that slot
  list_remove(key);
  ListStatus replanted = list_add(key, true, true);
  ListStatus removed = list_remove(key);
  if (removed.code != ddos::STATUS_NOT_FOUND) fail("list_parity: REMOVE of a source whose slot fails parity did not end NOT_FOUND");
  compare_list("list_parity, after REMOVE", {replanted.slot});
  b.cpu.write(reg::EVENT_STATUS, ALL_CLASSES);
  empty_log();
  b.cpu.write(EVENT_MASK, mask_before);
  std::printf("list_parity: slot %u planted, %ld events in %d records for %d lookups, taken again by the next ADD, "
              "no event after it\n",
              planted.slot, counted, records, lookups);
}

static RegisterTest register_list_verdicts("list_verdicts", 971, test_list_verdicts);
static RegisterTest register_list_flood("list_flood", 972, test_list_flood);
static RegisterTest register_list_clear_key_swap("list_clear_key_swap", 974, test_list_clear_key_swap);
static RegisterTest register_list_parity("list_parity", 977, test_list_parity);
