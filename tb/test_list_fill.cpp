#include <algorithm>
#include <cstdio>
#include <random>
#include <set>

#include "tb_bench.h"

namespace {

// Descriptors of the bench carry VRF 0 to 3, so keys in VRF 4 and up are
// never looked up by another test's traffic.
constexpr uint16_t FILL_VRF_FIRST = 4;

std::string describe_key(const ddos::ListKey& key) {
  char text[64];
  std::snprintf(text, sizeof text, "%s %llx vrf %u", key.ipv6 ? "IPv6" : "IPv4", (unsigned long long)key.source,
                key.vrf);
  return text;
}

// Distinct random keys from a fixed seed, a quarter of them IPv6.
std::vector<ddos::ListKey> random_keys(size_t count, uint64_t seed) {
  std::mt19937_64 random(seed);
  std::set<std::tuple<uint64_t, uint16_t, bool>> used;
  std::vector<ddos::ListKey> keys;
  while (keys.size() < count) {
    ddos::ListKey key;
    uint64_t value = random();
    key.ipv6 = value % 4 == 0;
    key.source = key.ipv6 ? random() : random() & 0xFFFFFFFF;
    key.vrf = static_cast<uint16_t>(FILL_VRF_FIRST + (value >> 8) % (65536 - FILL_VRF_FIRST));
    if (used.insert({key.source, key.vrf, key.ipv6}).second) keys.push_back(key);
  }
  return keys;
}

std::vector<unsigned> written_slots(const ddos::ExemptList& list) {
  std::vector<unsigned> slots;
  for (const auto& [slot, word] : list.last_writes()) slots.push_back(slot);
  return slots;
}

// Five keys on one bucket pair fill its four slots, and the fifth finds no
// path: each victim's other bucket is the pair's other bucket (Commands,
// Path search).
void full_case() {
  Bench& b = *bench;
  std::vector<ddos::ListKey> keys = list_keys_on(5, 0x7A5A, 0x0A640000);
  ddos::ExemptList trial = b.score.list;
  for (int i = 0; i < 4; i++) trial.add(keys[i], i % 2);
  if (trial.add(keys[4], false).status != ddos::STATUS_FULL) {
    fail("list_fill: the model gives no FULL for five keys on bucket pair " + std::to_string(ddos::list_index0(keys[0])) +
         " and " + std::to_string(ddos::list_index1(keys[0])) + ", the list is not empty there");
    return;
  }

  std::vector<unsigned> slots;
  for (int i = 0; i < 4; i++) {
    ListStatus status = list_add(keys[i], i % 2);
    slots.push_back(status.slot);
    if (status.code != ddos::STATUS_DONE) fail("list_fill: ADD of key " + std::to_string(i) + " on the shared pair did not end DONE");
  }
  ListStatus full = list_add(keys[4], true);
  ListStatus duplicate = list_add(keys[2], false);
  ListStatus missing = list_remove(keys[4]);
  if (full.code != ddos::STATUS_FULL) fail("list_fill: fifth key on the shared pair did not end FULL");
  if (duplicate.code != ddos::STATUS_DUPLICATE || duplicate.slot != slots[2]) fail("list_fill: a listed key again did not end DUPLICATE on its slot");
  if (missing.code != ddos::STATUS_NOT_FOUND || missing.slot != 0) fail("list_fill: REMOVE of the key left out did not end NOT_FOUND with slot 0");
  compare_list("list_fill, shared pair", slots);
  for (int i = 0; i < 4; i++) list_remove(keys[i]);
  compare_list("list_fill, shared pair removed", slots);
  std::printf("list_fill: five keys from %s on buckets %u and %u, FULL for the fifth, DUPLICATE on slot %u, NOT_FOUND\n",
              describe_key(keys[0]).c_str(), ddos::list_index0(keys[0]), ddos::list_index1(keys[0]), duplicate.slot);
}

// ADD and then REMOVE while the source sends at 20M/s. In tag order, which
// is the order in which the front end takes them from the RX FIFO, the
// verdicts must go from the table to EXEMPT and back, each change at one
// descriptor.
void change_under_traffic() {
  Bench& b = *bench;
  Source source = sources_from(0x1D500000, 1)[0];
  ddos::ListKey key = list_key(source);
  const uint16_t service = 4;
  drain();
  uint32_t first_tag = b.next_tag;
  b.sender.rate_per_second = 20e6;
  auto stream = [&](int count) {
    for (int i = 0; i < count; i++) b.sender.queue(descriptor(Kind::Syn, source, service));
  };

  stream(900);
  b.sim.run_for_ns(4000);
  uint64_t add_ps = b.sim.now_ps();
  ListStatus added = list_add(key, true);
  uint64_t added_ps = b.sim.now_ps();
  b.sim.run_for_ns(4000);
  uint64_t remove_ps = b.sim.now_ps();
  list_remove(key);
  uint64_t removed_ps = b.sim.now_ps();
  drain();
  const SentDescriptor* last = b.score.record(b.next_tag - 1);
  if (!last || last->last_bit_ps < removed_ps) fail("list_fill: the source's stream ended before the REMOVE did");

  // runs of equal outcome in tag order
  std::vector<std::pair<bool, int>> runs;
  int unanswered = 0;
  uint64_t first_exempt_ps = 0, last_exempt_ps = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record || record->verdicts != 1) {
      unanswered++;
      continue;
    }
    bool is_exempt = record->received.reason == ddos::EXEMPT && !record->op_seen;
    if (is_exempt && !first_exempt_ps) first_exempt_ps = record->last_bit_ps;
    if (is_exempt) last_exempt_ps = record->last_bit_ps;
    if (!is_exempt && !record->op_seen) fail("list_fill: " + describe(record->received) + " neither EXEMPT nor from the table");
    if (runs.empty() || runs.back().first != is_exempt) runs.push_back({is_exempt, 0});
    runs.back().second++;
  }
  std::string pattern;
  for (const auto& [is_exempt, length] : runs) pattern += (is_exempt ? " EXEMPT x" : " table x") + std::to_string(length);
  if (unanswered || runs.size() != 3 || runs[0].first || !runs[1].first || runs[2].first)
    fail("list_fill: verdicts in tag order around ADD and REMOVE:" + pattern + ", " + std::to_string(unanswered) +
         " unanswered");
  if (first_exempt_ps && (first_exempt_ps + LATENCY_LIMIT_PS < add_ps || first_exempt_ps > added_ps))
    fail("list_fill: the first EXEMPT verdict is for a descriptor sent outside the ADD command");
  if (last_exempt_ps && (last_exempt_ps + LATENCY_LIMIT_PS < remove_ps || last_exempt_ps > removed_ps))
    fail("list_fill: the last EXEMPT verdict is for a descriptor sent outside the REMOVE command");
  std::printf("list_fill: slot %u, verdicts in tag order:%s\n", added.slot, pattern.c_str());
}

// 2,048 consecutive IPv4 addresses in one VRF
std::vector<ddos::ListKey> consecutive_keys(size_t count, uint32_t base) {
  std::vector<ddos::ListKey> keys(count);
  for (size_t i = 0; i < count; i++) {
    keys[i].source = base + i;
    keys[i].vrf = FILL_VRF_FIRST + 1;
  }
  return keys;
}

// Fill to 2,048 keys. Keys are loaded into the list's memories as the model
// places them, except those left for SPI: a key whose ADD needs moves at its
// turn waits for the SPI part, up to over_spi keys, and the last keys fill
// the SPI part up. Moves are rare at this fill, so the SPI part would
// otherwise meet none.
void fill(const std::vector<ddos::ListKey>& keys, size_t over_spi, bool read_every_slot) {
  Bench& b = *bench;
  const size_t count = keys.size();

  ddos::ExemptList& list = b.score.list;
  std::vector<size_t> order;
  std::vector<size_t> later;
  unsigned model_full = 0, moves = 0, longest = 0;
  for (size_t i = 0; i < count; i++) {
    if (count - i <= over_spi - later.size()) {
      later.push_back(i);
      continue;
    }
    ddos::ExemptList trial = list;
    if (later.size() < over_spi && trial.add(keys[i], i % 3 == 0).moves > 0) {
      later.push_back(i);
      continue;
    }
    ddos::ListResult result = list.add(keys[i], i % 3 == 0);
    model_full += result.status == ddos::STATUS_FULL;
    moves += result.moves;
    longest = std::max(longest, result.moves);
  }
  size_t loaded = count - later.size();
  if (loaded) list_load(list);

  std::vector<unsigned> touched;
  unsigned design_full = 0, differ = 0, moved_over_spi = 0;
  for (size_t i : later) {
    ddos::ExemptList before = list;
    ddos::ListResult expected = before.add(keys[i], i % 3 == 0);
    ListStatus status = list_add(keys[i], i % 3 == 0);
    model_full += expected.status == ddos::STATUS_FULL;
    design_full += status.code == ddos::STATUS_FULL;
    differ += status.code != expected.status || status.slot != expected.slot || status.moves != expected.moves;
    moves += expected.moves;
    moved_over_spi += expected.moves > 0;
    longest = std::max(longest, expected.moves);
    for (unsigned slot : written_slots(list)) touched.push_back(slot);
  }
  if (model_full) fail("list_fill: the model gives FULL " + std::to_string(model_full) + " times in " + std::to_string(count) + " keys");
  if (design_full) fail("list_fill: " + std::to_string(design_full) + " FULL over SPI where the model has none");
  if (list.entries() != count) fail("list_fill: the model holds " + std::to_string(list.entries()) + " entries");
  if (b.cpu.failed) fail("list_fill: an SPI transfer failed");

  int memory_differ = compare_list_memory("list_fill, every slot in the memories");
  if (read_every_slot) {
    std::vector<unsigned> all(ddos::kListSlots);
    for (unsigned slot = 0; slot < ddos::kListSlots; slot++) all[slot] = slot;
    compare_list("list_fill, every slot through the window", all);
  } else {
    compare_list("list_fill, slots written over SPI", touched);
  }
  std::printf("list_fill: %zu keys loaded into the memories and %zu added over SPI (%u of them with moves), %u moves "
              "in all (longest path %u), %u statuses off the model, %d slots in the memories off the model\n",
              loaded, over_spi, moved_over_spi, moves, longest, differ, memory_differ);
}

}  // namespace

// Review case R3-2 at the top level.
static void test_list_fill() {
  Bench& b = *bench;
  drain();
  full_case();
  change_under_traffic();
  fill(random_keys(2048, 0x5EED2048), std::stoul(plusarg("list_fill_added", "8")), false);

  // The list is emptied the same way, so that later tests in the shard
  // start from an empty list.
  b.score.list = ddos::ExemptList();
  list_load(b.score.list);
  b.score.list_settled();
}

// The whole fill over SPI, and every slot read through the window, 51 ms of
// SPI time. +list_fill_keys=consecutive takes 2,048 consecutive IPv4
// addresses in place of the random keys.
static void test_list_fill_spi() {
  Bench& b = *bench;
  drain();
  if (plusarg("list_fill_keys", "random") == "consecutive") fill(consecutive_keys(2048, 0xC0A80000), 2048, true);
  else                                                       fill(random_keys(2048, 0x5EED2048), 2048, true);
  b.score.list = ddos::ExemptList();
  list_load(b.score.list);
  b.score.list_settled();
}

static RegisterTest register_list_fill("list_fill", 973, test_list_fill);
static RegisterTest register_list_fill_spi("list_fill_spi", 979, test_list_fill_spi, false);
