#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <random>
#include <set>
#include <string>
#include <thread>
#include <vector>

#include "ddos_model.h"

using namespace ddos;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const std::string& name) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", name.c_str());
  }
}

using Writes = std::vector<std::pair<unsigned, Word84>>;

// INDEPENDENT REFERENCES

static ListKey key_of_bits(unsigned __int128 bits) {
  ListKey key;
  key.source = static_cast<uint64_t>(bits);
  key.vrf = static_cast<uint16_t>(bits >> 64);
  key.ipv6 = (bits >> 80) & 1;
  return key;
}

static ListKey key_with_bit(unsigned bit) { return key_of_bits(static_cast<unsigned __int128>(1) << bit); }

static ListKey random_key(std::mt19937_64& random) {
  uint64_t source = random();
  uint16_t vrf = static_cast<uint16_t>(random());
  bool ipv6 = (random() & 1) != 0;
  return ListKey{source, vrf, ipv6};
}

static uint32_t rotl(uint32_t x, unsigned r) { return (x << r) | (x >> (32 - r)); }

static void sip_round(uint32_t v[4]) {
  v[0] += v[1];
  v[1] = rotl(v[1], 5) ^ v[0];
  v[0] = rotl(v[0], 16);
  v[2] += v[3];
  v[3] = rotl(v[3], 8) ^ v[2];
  v[0] += v[3];
  v[3] = rotl(v[3], 7) ^ v[0];
  v[2] += v[1];
  v[1] = rotl(v[1], 13) ^ v[2];
  v[2] = rotl(v[2], 16);
}

// Bits 19:0 of h, so index0 in 9:0 and index1 in 19:10
static unsigned reference_mix(const ListKey& key) {
  uint32_t v[4] = {0x736F6D65u ^ (static_cast<uint32_t>(key.vrf) << 16 | (key.ipv6 ? 1u : 0u)),
                   0x646F7261u ^ static_cast<uint32_t>(key.source >> 32), 0x6C796765u,
                   0x74656462u ^ static_cast<uint32_t>(key.source)};
  for (int round = 0; round < 3; round++) sip_round(v);
  return (v[0] ^ v[2]) & 0xFFFFF;
}

static unsigned reference_index0(const ListKey& key) { return reference_mix(key) & 0x3FF; }
static unsigned reference_index1(const ListKey& key) { return reference_mix(key) >> 10; }

static unsigned reference_index(unsigned table, const ListKey& key) {
  return table ? reference_index1(key) : reference_index0(key);
}

// KEY SEARCH

static ListKey key_in_bucket(std::mt19937_64& random, unsigned table, unsigned bucket) {
  for (;;) {
    ListKey key = random_key(random);
    if (reference_index(table, key) == bucket) return key;
  }
}

struct BucketPair {
  unsigned bucket0 = 0, bucket1 = 0;
  std::vector<ListKey> keys;
};

// Twenty index bits take a million draws per pair, so keys sharing both
// buckets are found by counting 2^20 random keys by bucket pair, then drawing
// the same sequence again to collect the keys of every pair that has at least
// size of them.
static std::vector<BucketPair> shared_pairs(uint64_t seed, unsigned size) {
  constexpr unsigned keys = 1u << 20;
  std::vector<uint8_t> count(1u << 20);
  std::mt19937_64 random(seed);
  for (unsigned n = 0; n < keys; n++) {
    uint8_t& pair = count[reference_mix(random_key(random))];
    if (pair < 255) pair++;
  }

  std::vector<int> position(1u << 20, -1);
  std::vector<BucketPair> pairs;
  random.seed(seed);
  for (unsigned n = 0; n < keys; n++) {
    ListKey key = random_key(random);
    unsigned value = reference_mix(key);
    if (count[value] < size) continue;
    if (position[value] < 0) {
      position[value] = static_cast<int>(pairs.size());
      pairs.push_back(BucketPair{value & 0x3FF, value >> 10, {}});
    }
    pairs[position[value]].keys.push_back(key);
  }
  return pairs;
}

static unsigned slot_number(unsigned table, unsigned bucket, unsigned way) { return 2048 * table + 2 * bucket + way; }

static Word84 reference_word(const ListKey& key, bool cookie, bool valid) {
  Word84 word;
  word.low = key.source;
  word.high = key.vrf | (key.ipv6 ? 1u << 16 : 0) | (cookie ? 1u << 17 : 0) | (valid ? 1u << 18 : 0);
  if ((__builtin_popcountll(word.low) + __builtin_popcount(word.high)) & 1) word.high |= 1u << 19;
  return word;
}

static bool reference_parity_ok(const Word84& word) {
  return ((__builtin_popcountll(word.low) + __builtin_popcount(word.high & 0xFFFFF)) & 1) == 0;
}

static Word84 flip(Word84 word, unsigned bit) {
  if (bit < 64) word.low ^= uint64_t{1} << bit;
  else word.high ^= 1u << (bit - 64);
  return word;
}

static ListKey word_key(const Word84& word) {
  ListKey key;
  key.source = word.low;
  key.vrf = static_cast<uint16_t>(word.high);
  key.ipv6 = (word.high >> 16) & 1;
  return key;
}

static bool word_valid(const Word84& word) { return (word.high >> 18) & 1; }
static bool word_cookie(const Word84& word) { return (word.high >> 17) & 1; }

static std::array<unsigned, 4> candidates(const ListKey& key) {
  unsigned first = slot_number(0, reference_index0(key), 0), second = slot_number(1, reference_index1(key), 0);
  return {first, first + 1, second, second + 1};
}

// Exemption list rules, written apart from the model.
struct ReferenceResult {
  uint8_t status = STATUS_IDLE;
  unsigned slot = 0;
  unsigned moves = 0;
  Writes writes;
};

class ReferenceList {
 public:
  std::vector<Word84> slots = std::vector<Word84>(kListSlots);

  bool matches(unsigned slot, const ListKey& key) const {
    return reference_parity_ok(slots[slot]) && word_valid(slots[slot]) && word_key(slots[slot]) == key;
  }
  bool failing(unsigned slot) const { return !reference_parity_ok(slots[slot]); }
  bool empty(unsigned slot) const { return reference_parity_ok(slots[slot]) && !word_valid(slots[slot]); }

  ListLookup lookup(const ListKey& key) const {
    ListLookup result;
    for (unsigned slot : candidates(key)) {
      result.parity_error |= failing(slot);
      if (matches(slot, key) && !result.exempt) {
        result.exempt = true;
        result.cookie = word_cookie(slots[slot]);
      }
    }
    return result;
  }

  ReferenceResult add(const ListKey& key, bool cookie, bool parity_test) {
    ReferenceResult result;
    std::array<unsigned, 4> slots_of_key = candidates(key);
    for (unsigned slot : slots_of_key)
      if (matches(slot, key)) {
        result.status = STATUS_DUPLICATE;
        result.slot = slot;
        return result;
      }

    Word84 entry = reference_word(key, cookie, true);
    if (parity_test) entry = flip(entry, 83);
    for (bool (ReferenceList::*rule)(unsigned) const : {&ReferenceList::failing, &ReferenceList::empty})
      for (unsigned slot : slots_of_key)
        if ((this->*rule)(slot)) {
          write(result, slot, entry);
          result.status = STATUS_DONE;
          result.slot = slot;
          return result;
        }

    // path search
    unsigned preferred = reference_index0(key) ^ reference_index1(key);
    std::vector<unsigned> path = {slot_number(0, reference_index0(key), preferred & 1)};
    for (unsigned step = 0; step < kListMaxMoves; step++) {
      unsigned table = path[step] >> 11;
      ListKey victim = word_key(slots[path[step]]);
      unsigned next = 1 - table;
      unsigned way0 = slot_number(next, next ? reference_index1(victim) : reference_index0(victim), 0);
      int free_slot = failing(way0) ? way0 : failing(way0 + 1) ? way0 + 1
                    : empty(way0)     ? way0 : empty(way0 + 1)   ? way0 + 1 : -1;
      if (free_slot >= 0) {
        unsigned moves = step + 1;
        for (int j = static_cast<int>(moves) - 1; j >= 0; j--) {
          unsigned destination = j == static_cast<int>(moves) - 1 ? static_cast<unsigned>(free_slot) : path[j + 1];
          Word84 moved = slots[path[j]];
          write(result, destination, reference_word(word_key(moved), word_cookie(moved), true));
        }
        write(result, path[0], entry);
        result.status = STATUS_DONE;
        result.slot = path[0];
        result.moves = moves;
        return result;
      }
      if (step + 1 == kListMaxMoves) break;
      unsigned way = way0 + ((preferred >> ((step + 1) % 10)) & 1);
      bool on_path = std::find(path.begin(), path.end(), way) != path.end();
      bool other_on_path = std::find(path.begin(), path.end(), way ^ 1) != path.end();
      if (on_path && other_on_path) break;
      path.push_back(on_path ? way ^ 1 : way);
    }
    result.status = STATUS_FULL;
    return result;
  }

  ReferenceResult remove(const ListKey& key) {
    ReferenceResult result;
    result.status = STATUS_NOT_FOUND;
    std::vector<unsigned> cleared;
    for (unsigned slot : candidates(key)) {
      if (matches(slot, key) && result.status == STATUS_NOT_FOUND) {
        result.status = STATUS_DONE;
        result.slot = slot;
      }
      if (matches(slot, key) || failing(slot)) cleared.push_back(slot);
    }
    for (unsigned slot : cleared) write(result, slot, Word84{});
    return result;
  }

  unsigned entries() const {
    unsigned count = 0;
    for (const Word84& word : slots) count += reference_parity_ok(word) && word_valid(word);
    return count;
  }

 private:
  void write(ReferenceResult& result, unsigned slot, const Word84& word) {
    slots[slot] = word;
    result.writes.push_back({slot, word});
  }
};

static bool same_slots(const ExemptList& list, const std::vector<Word84>& expected) {
  for (unsigned slot = 0; slot < kListSlots; slot++)
    if (!(list.slot(slot) == expected[slot])) return false;
  return true;
}

static std::vector<Word84> slots_of(const ExemptList& list) {
  std::vector<Word84> slots(kListSlots);
  for (unsigned slot = 0; slot < kListSlots; slot++) slots[slot] = list.slot(slot);
  return slots;
}

static std::set<unsigned> written_slots(const Writes& writes) {
  std::set<unsigned> slots;
  for (const auto& write : writes) slots.insert(write.first);
  return slots;
}

static bool all_zero(const Writes& writes) {
  for (const auto& write : writes)
    if (!(write.second == Word84{})) return false;
  return true;
}

static void plant(ExemptList& list, unsigned slot, const ListKey& key, bool cookie) {
  list.set_slot(slot, reference_word(key, cookie, true));
}

// INDEX FUNCTIONS

static void test_index_functions() {
  struct Listed {
    const char* name;
    ListKey key;
    unsigned index0, index1;
  };
  // indexes as printed by list_index_values.py
  const Listed listed_keys[] = {
      {"the zero key", {0, 0, false}, 0x3B1, 0x313},
      {"source bit 0", {0x0000000000000001ull, 0, false}, 0x1D1, 0x336},
      {"source bit 31", {0x0000000080000000ull, 0, false}, 0x37A, 0x242},
      {"source bit 32", {0x0000000100000000ull, 0, false}, 0x273, 0x155},
      {"source bit 63", {0x8000000000000000ull, 0, false}, 0x0FA, 0x087},
      {"VRF bit 0", {0, 0x0001, false}, 0x0E8, 0x297},
      {"VRF bit 15", {0, 0x8000, false}, 0x2C2, 0x3E3},
      {"the IPV6 bit", {0, 0, true}, 0x392, 0x253},
      {"the all-ones key", {~uint64_t{0}, 0xFFFF, true}, 0x3AE, 0x32A},
      {"10.0.0.1 in VRF 10", {0x0A000001, 10, false}, 0x2C2, 0x2E5},
      {"2001:db8::/64", {0x20010DB800000000ull, 0, true}, 0x250, 0x2C6},
      {"2001:db8:ac10::/64 in VRF 10", {0x20010DB8AC100000ull, 10, true}, 0x3C8, 0x331},
      {"192.168.10.1 in VRF 42", {0xC0A80A01, 42, false}, 0x1B5, 0x18D},
      {"10.0.0.0", {0x0A000000, 0, false}, 0x039, 0x347},
      {"10.16.12.2", {0x0A100C02, 0, false}, 0x0A6, 0x0F6},
      {"10.32.24.4", {0x0A201804, 0, false}, 0x013, 0x3CA},
      {"10.48.20.6", {0x0A301406, 0, false}, 0x0D2, 0x011},
      {"10.64.48.8", {0x0A403008, 0, false}, 0x2DF, 0x2CE},
  };
  for (const Listed& row : listed_keys) {
    std::string name = std::string("index of ") + row.name;
    check(reference_index0(row.key) == row.index0 && reference_index1(row.key) == row.index1, name + " (reference)");
    check(list_index0(row.key) == row.index0 && list_index1(row.key) == row.index1, name);
  }

  bool every_bit = true;
  for (unsigned bit = 0; bit < 81; bit++) {
    ListKey key = key_with_bit(bit);
    every_bit &= list_index0(key) == reference_index0(key) && list_index1(key) == reference_index1(key);
  }
  check(every_bit, "index of each of the 81 key bits against the reference");

  std::mt19937_64 random(11);
  unsigned differ = 0, out_of_range = 0;
  for (int n = 0; n < 100000; n++) {
    ListKey key = random_key(random);
    unsigned index0 = list_index0(key), index1 = list_index1(key);
    differ += index0 != reference_index0(key) || index1 != reference_index1(key);
    out_of_range += index0 >= 1024 || index1 >= 1024;
  }
  check(differ == 0, "index of 100,000 random keys against the reference (" + std::to_string(differ) + " differ)");
  check(out_of_range == 0, "index below 1,024");
}

// SLOT WORDS

static void test_slot_words() {
  ListKey zero;
  check(list_word(zero, false, false) == Word84{}, "empty word is all zero");
  Word84 zero_valid = list_word(zero, false, true);
  check(zero_valid.low == 0 && zero_valid.high == 0xC0000, "valid zero key: valid and parity set");

  ListKey small{1, 1, false};
  Word84 small_cookie = list_word(small, true, true);
  check(small_cookie.low == 1 && small_cookie.high == 0x60001,
        "word of source 1, VRF 1, cookie: even count, parity clear");
  ListKey v6{0x20010DB800000000ull, 0xABCD, true};
  Word84 v6_word = list_word(v6, false, true);
  check(v6_word.low == 0x20010DB800000000ull && v6_word.high == 0xDABCD,
        "word of an IPv6 /64 prefix: source, VRF, IPV6, valid, 21 ones so parity set");
  check(list_word(v6, true, true).high == 0x7ABCD, "word of an IPv6 /64 prefix, cookie: parity clear");

  std::mt19937_64 random(12);
  bool layout = true, good = true, every_flip = true, round_trip = true;
  for (int n = 0; n < 300; n++) {
    ListKey key{random(), static_cast<uint16_t>(random()), (random() & 1) != 0};
    bool cookie = random() & 1, valid = n % 5 != 0;
    Word84 word = list_word(key, cookie, valid);
    layout &= word == reference_word(key, cookie, valid);
    good &= list_parity_ok(word);
    round_trip &= list_word_key(word) == key;
    for (unsigned bit = 0; bit < 84; bit++) every_flip &= !list_parity_ok(flip(word, bit));
  }
  for (unsigned bit = 0; bit < 84; bit++) every_flip &= !list_parity_ok(flip(Word84{}, bit));
  check(layout, "slot word layout against the table");
  check(good && list_parity_ok(Word84{}), "written words and the all-zero word pass parity");
  check(every_flip, "every single-bit flip of a word fails parity");
  check(round_trip, "key read back from a slot word");
}

// ADD, REMOVE AND LOOKUP

template <typename Condition>
static const BucketPair* pick_pair(const std::vector<BucketPair>& pairs, unsigned size, Condition condition) {
  for (const BucketPair& pair : pairs)
    if (pair.keys.size() >= size && condition(pair)) return &pair;
  return nullptr;
}

// Every key of the pair in its two buckets, in the model as in the reference
static bool pair_lands(const BucketPair& pair, unsigned size) {
  bool lands = pair.keys.size() >= size;
  for (unsigned i = 0; i < size && lands; i++)
    lands = list_index0(pair.keys[i]) == pair.bucket0 && list_index1(pair.keys[i]) == pair.bucket1 &&
            reference_index0(pair.keys[i]) == pair.bucket0 && reference_index1(pair.keys[i]) == pair.bucket1;
  return lands;
}

static bool listed(const ExemptList& list, const ListKey& key, bool cookie) {
  ListLookup result = list.lookup(key);
  return result.exempt && result.cookie == cookie;
}

static void test_add_remove(const std::vector<BucketPair>& pairs) {
  const BucketPair* pair = pick_pair(pairs, 6, [](const BucketPair&) { return true; });
  check(pair && pair_lands(*pair, 6), "six keys found that share both buckets");
  if (!pair) return;
  unsigned a0 = pair->bucket0, a1 = pair->bucket1;
  ListKey keys[6];
  for (unsigned i = 0; i < 6; i++) keys[i] = pair->keys[i];
  std::mt19937_64 random(13);

  ExemptList list;
  check(list.entries() == 0 && same_slots(list, std::vector<Word84>(kListSlots)), "list empty after construction");
  ListLookup none = list.lookup(keys[0]);
  check(!none.exempt && !none.cookie && !none.parity_error, "lookup in the empty list");

  // empty slot order
  const unsigned order[4] = {slot_number(0, a0, 0), slot_number(0, a0, 1), slot_number(1, a1, 0), slot_number(1, a1, 1)};
  bool fills = true;
  for (unsigned i = 0; i < 4; i++) {
    ListResult result = list.add(keys[i], i % 2 == 1);
    fills &= result.status == STATUS_DONE && result.slot == order[i] && result.moves == 0 &&
             list.last_writes() == Writes{{order[i], reference_word(keys[i], i % 2 == 1, true)}};
  }
  check(fills, "ADD takes empty slots in candidate order");
  bool found = true;
  for (unsigned i = 0; i < 4; i++) found &= listed(list, keys[i], i % 2 == 1);
  check(found && list.entries() == 4, "four keys of one bucket pair listed with their actions");

  // both ways of both buckets on the path
  std::vector<Word84> before = slots_of(list);
  ListResult full = list.add(keys[4], false);
  check(full.status == STATUS_FULL && list.last_writes().empty() && same_slots(list, before),
        "fifth key of one bucket pair FULL with nothing written");
  check(!list.lookup(keys[4]).exempt, "key refused as FULL is not listed");

  // DUPLICATE
  ListResult duplicate = list.add(keys[2], true);
  check(duplicate.status == STATUS_DUPLICATE && duplicate.slot == order[2] && list.last_writes().empty() &&
            same_slots(list, before) && listed(list, keys[2], false),
        "DUPLICATE gives the slot and keeps the action");

  // REMOVE
  ListResult removed = list.remove(keys[1]);
  check(removed.status == STATUS_DONE && removed.slot == order[1] && list.slot(order[1]) == Word84{} &&
            list.last_writes() == Writes{{order[1], Word84{}}} && !list.lookup(keys[1]).exempt && list.entries() == 3,
        "REMOVE of a listed key empties its slot");
  ListResult absent = list.remove(keys[1]);
  check(absent.status == STATUS_NOT_FOUND && absent.slot == 0 && list.last_writes().empty(),
        "REMOVE of an absent key is NOT_FOUND with slot 0");
  ListResult again = list.add(keys[1], true);
  check(again.status == STATUS_DONE && again.slot == order[1] && listed(list, keys[1], true),
        "REMOVE then ADD changes the action");

  // a key listed only in table 1 is a DUPLICATE though table 0 has room
  ExemptList late;
  plant(late, order[3], keys[0], true);
  ListResult late_duplicate = late.add(keys[0], false);
  check(late_duplicate.status == STATUS_DUPLICATE && late_duplicate.slot == order[3] && late.last_writes().empty(),
        "DUPLICATE found in table 1 way 1 with table 0 empty");

  // first matching slot decides, ahead of a failing one
  ExemptList twice;
  twice.set_slot(order[0], flip(reference_word(keys[5], false, true), 7));
  plant(twice, order[1], keys[0], true);
  plant(twice, order[2], keys[0], false);
  plant(twice, order[3], keys[3], false);
  ListLookup first = twice.lookup(keys[0]);
  check(first.exempt && first.cookie && first.parity_error, "lookup takes the action of the first matching slot");
  ListResult twice_duplicate = twice.add(keys[0], false);
  check(twice_duplicate.status == STATUS_DUPLICATE && twice_duplicate.slot == order[1] && twice.last_writes().empty(),
        "DUPLICATE gives the first matching slot, failing slot untouched");
  ListResult twice_removed = twice.remove(keys[0]);
  check(twice_removed.status == STATUS_DONE && twice_removed.slot == order[1] &&
            written_slots(twice.last_writes()) == std::set<unsigned>{order[0], order[1], order[2]} &&
            all_zero(twice.last_writes()) && twice.last_writes().size() == 3,
        "REMOVE empties both copies and the failing candidate slot");
  check(twice.slot(order[0]) == Word84{} && twice.slot(order[1]) == Word84{} && twice.slot(order[2]) == Word84{} &&
            listed(twice, keys[3], false) && !twice.lookup(keys[0]).parity_error,
        "after REMOVE the other key stays and the parity error is gone");

  // REMOVE of an absent key still empties failing candidate slots
  ExemptList failing;
  ListKey other;
  do other = key_in_bucket(random, 0, a0);
  while (reference_index1(other) == a1);
  unsigned b1 = reference_index1(other);
  failing.set_slot(slot_number(1, b1, 1), flip(reference_word(other, true, true), 81));
  plant(failing, order[0], keys[0], false);
  ListResult failing_absent = failing.remove(other);
  check(failing_absent.status == STATUS_NOT_FOUND && failing_absent.slot == 0 &&
            failing.last_writes() == Writes{{slot_number(1, b1, 1), Word84{}}} && listed(failing, keys[0], false),
        "REMOVE of an absent key empties a failing candidate slot");

  // R3-6: a parity upset in a listed key's slot
  ExemptList upset;
  upset.add(keys[0], false);
  upset.add(keys[1], false);
  ListResult in_table1 = upset.add(keys[2], true);
  upset.remove(keys[0]);
  upset.remove(keys[1]);
  check(in_table1.status == STATUS_DONE && in_table1.slot == order[2] && upset.entries() == 1,
        "R3-6 setup: key in table 1 way 0, table 0 empty");
  upset.set_slot(order[2], flip(upset.slot(order[2]), 40));
  ListLookup upset_lookup = upset.lookup(keys[2]);
  check(upset_lookup.parity_error && !upset_lookup.exempt && upset.entries() == 0,
        "R3-6: failing slot gives parity_error and no exemption");
  ListResult reused = upset.add(keys[2], true);
  check(reused.status == STATUS_DONE && reused.slot == order[2] && reused.moves == 0 &&
            upset.last_writes() == Writes{{order[2], reference_word(keys[2], true, true)}} &&
            upset.slot(order[0]) == Word84{} && upset.slot(order[1]) == Word84{},
        "R3-6: ADD reuses exactly the failing slot before the empty ones");
  ListLookup healed = upset.lookup(keys[2]);
  check(healed.exempt && healed.cookie && !healed.parity_error, "R3-6: parity error gone after the ADD");

  // PARITY_TEST
  ExemptList planted;
  ListResult test_write = planted.add(keys[3], true, true);
  Word84 bad = flip(reference_word(keys[3], true, true), 83);
  check(test_write.status == STATUS_DONE && test_write.slot == order[0] && planted.slot(order[0]) == bad &&
            planted.last_writes() == Writes{{order[0], bad}},
        "PARITY_TEST writes the entry with its parity bit inverted");
  ListLookup planted_lookup = planted.lookup(keys[3]);
  check(!list_parity_ok(planted.slot(order[0])) && planted_lookup.parity_error && !planted_lookup.exempt &&
            planted.entries() == 0,
        "PARITY_TEST slot fails parity and does not match");
  ListResult test_again = planted.add(keys[3], false);
  check(test_again.status == STATUS_DONE && test_again.slot == order[0] && listed(planted, keys[3], false) &&
            !planted.lookup(keys[3]).parity_error,
        "ADD after PARITY_TEST overwrites the failing slot");
}

// MOVES

struct Chain {
  ExemptList list;
  ListKey key;
  std::vector<unsigned> path;            // P(0) onward, one slot per full bucket
  unsigned free_slot = 0;                // F
  std::vector<std::pair<ListKey, bool>> residents;
};

// A chain of full buckets alternating between the tables, built forward from
// the new key. The entry in each path slot is drawn until its other bucket is
// one that the chain has not used, and that bucket is the next step. The
// chain ends in a bucket with a free way (empty, or failing parity ahead of an
// empty way) or in a full one.
static Chain build_chain(unsigned full_buckets, bool end_free, bool end_failing, uint64_t seed) {
  std::mt19937_64 random(seed);
  Chain chain;
  chain.key = random_key(random);
  unsigned preferred = reference_index0(chain.key) ^ reference_index1(chain.key);
  unsigned own1 = reference_index1(chain.key);
  std::set<unsigned> used = {reference_index0(chain.key), 1024 + own1};
  unsigned variant = 1;
  auto fill = [&](unsigned slot, const ListKey& key) {
    bool cookie = variant % 3 == 0;
    plant(chain.list, slot, key, cookie);
    chain.residents.push_back({key, cookie});
    variant++;
  };

  // the key's own table 1 bucket is full
  for (unsigned way = 0; way < 2; way++) fill(slot_number(1, own1, way), key_in_bucket(random, 1, own1));

  unsigned bucket = reference_index0(chain.key);
  for (unsigned step = 0; step < full_buckets; step++) {
    unsigned table = step % 2, way_on_path = (preferred >> (step % 10)) & 1;
    ListKey victim;
    do victim = key_in_bucket(random, table, bucket);
    while (used.count((1 - table) * 1024 + reference_index(1 - table, victim)));
    ListKey beside = key_in_bucket(random, table, bucket);
    for (unsigned way = 0; way < 2; way++) fill(slot_number(table, bucket, way), way == way_on_path ? victim : beside);
    chain.path.push_back(slot_number(table, bucket, way_on_path));
    bucket = reference_index(1 - table, victim);
    used.insert((1 - table) * 1024 + bucket);
  }

  unsigned table = full_buckets % 2;
  unsigned end_way0 = slot_number(table, bucket, 0);
  if (!end_free) {
    fill(end_way0, key_in_bucket(random, table, bucket));
    fill(end_way0 + 1, key_in_bucket(random, table, bucket));
  } else if (end_failing) {
    chain.list.set_slot(end_way0 + 1, flip(reference_word(key_in_bucket(random, table, bucket), false, true), 82));
    chain.free_slot = end_way0 + 1;
  } else {
    fill(end_way0, key_in_bucket(random, table, bucket));
    chain.free_slot = end_way0 + 1;
  }
  return chain;
}

static bool residents_found(const ExemptList& list, const Chain& chain) {
  for (const auto& resident : chain.residents)
    if (!listed(list, resident.first, resident.second)) return false;
  return true;
}

// Every prefix of the write sequence applied to the list as it was before the command.
static bool prefixes_keep_entries(const ExemptList& before, const Writes& writes, const Chain& chain) {
  for (size_t length = 0; length <= writes.size(); length++) {
    ExemptList partial = before;
    for (size_t i = 0; i < length; i++) partial.set_slot(writes[i].first, writes[i].second);
    if (!residents_found(partial, chain)) return false;
  }
  return true;
}

static void test_move_chain(unsigned moves, bool end_failing, bool parity_test, uint64_t seed) {
  std::string name = std::to_string(moves) + "-move path" + (end_failing ? " ending in a failing slot" : "") +
                     (parity_test ? " with PARITY_TEST" : "");
  Chain chain = build_chain(moves, true, end_failing, seed);
  ExemptList before = chain.list;
  bool keys_land =
      list_index0(chain.key) == reference_index0(chain.key) && list_index1(chain.key) == reference_index1(chain.key);
  for (const auto& resident : chain.residents)
    keys_land &= list_index0(resident.first) == reference_index0(resident.first) &&
                 list_index1(resident.first) == reference_index1(resident.first);
  check(keys_land && residents_found(before, chain), name + ": setup listed");

  ListResult result = chain.list.add(chain.key, true, parity_test);
  Writes expected;
  for (int j = static_cast<int>(moves) - 1; j >= 0; j--) {
    unsigned destination = j == static_cast<int>(moves) - 1 ? chain.free_slot : chain.path[j + 1];
    expected.push_back({destination, before.slot(chain.path[j])});
  }
  Word84 entry = reference_word(chain.key, true, true);
  expected.push_back({chain.path[0], parity_test ? flip(entry, 83) : entry});
  std::vector<Word84> layout = slots_of(before);
  for (const auto& write : expected) layout[write.first] = write.second;

  check(result.status == STATUS_DONE && result.slot == chain.path[0] && result.moves == moves,
        name + ": DONE at P(0) with the move count");
  check(chain.list.last_writes() == expected, name + ": writes from the far end back to P(0)");
  check(same_slots(chain.list, layout), name + ": slot layout after the moves");
  check(residents_found(chain.list, chain) && chain.list.lookup(chain.key).exempt != parity_test,
        name + ": every key listed after the command");
  check(prefixes_keep_entries(before, chain.list.last_writes(), chain), name + ": every key found after each write");

  // cut after the first write: the last victim sits in two slots
  ListKey last = word_key(before.slot(chain.path[moves - 1]));
  ExemptList cut = before;
  cut.set_slot(expected[0].first, expected[0].second);
  unsigned first_copy = std::min(chain.free_slot, chain.path[moves - 1]);
  ListResult cut_add = cut.add(last, false);
  check(cut_add.status == STATUS_DUPLICATE && cut_add.slot == first_copy && cut.last_writes().empty(),
        name + ": key in two slots after a cut gives DUPLICATE");
  ListResult cut_remove = cut.remove(last);
  check(cut_remove.status == STATUS_DONE && cut_remove.slot == first_copy &&
            written_slots(cut.last_writes()) == std::set<unsigned>{chain.free_slot, chain.path[moves - 1]} &&
            all_zero(cut.last_writes()) && cut.slot(chain.free_slot) == Word84{} &&
            cut.slot(chain.path[moves - 1]) == Word84{} && !cut.lookup(last).exempt,
        name + ": REMOVE clears both copies after a cut");
}

static void test_moves(const std::vector<BucketPair>& pairs) {
  test_move_chain(1, false, false, 21);
  test_move_chain(3, false, false, 22);
  test_move_chain(3, false, true, 23);
  test_move_chain(7, true, false, 24);
  test_move_chain(16, false, false, 25);
  test_move_chain(16, true, false, 26);

  // a 17th bucket on the path: FULL after the 16th victim
  Chain chain = build_chain(17, false, false, 27);
  std::vector<Word84> layout = slots_of(chain.list);
  ListResult result = chain.list.add(chain.key, false);
  check(result.status == STATUS_FULL && chain.list.last_writes().empty() && same_slots(chain.list, layout) &&
            residents_found(chain.list, chain) && !chain.list.lookup(chain.key).exempt,
        "path past 16 victims FULL with nothing written");

  // preferred slot already on the path: the other way is taken
  const BucketPair* pair =
      pick_pair(pairs, 4, [](const BucketPair& candidate) { return ((candidate.bucket0 ^ candidate.bucket1) & 7) == 2; });
  check(pair && pair_lands(*pair, 4), "four keys found that share both buckets, preferred ways 0, 1, 0");
  if (!pair) return;
  unsigned a0 = pair->bucket0, a1 = pair->bucket1;
  ListKey x = pair->keys[0], z = pair->keys[1], w = pair->keys[2], k = pair->keys[3];
  std::mt19937_64 random(28);
  ListKey y;
  do y = key_in_bucket(random, 0, a0);
  while (reference_index1(y) == a1);
  unsigned b1 = reference_index1(y);
  ExemptList list;
  list.add(x, false);
  list.add(y, true);
  list.add(z, false);
  list.add(w, true);
  ExemptList before = list;
  ListResult moved = list.add(k, false);
  unsigned free_slot = slot_number(1, b1, 0);
  Writes expected = {{free_slot, reference_word(y, true, true)},
                     {slot_number(0, a0, 1), reference_word(w, true, true)},
                     {slot_number(1, a1, 1), reference_word(x, false, true)},
                     {slot_number(0, a0, 0), reference_word(k, false, true)}};
  check(moved.status == STATUS_DONE && moved.slot == slot_number(0, a0, 0) && moved.moves == 3 &&
            list.last_writes() == expected && list.slot(slot_number(1, a1, 0)) == reference_word(z, false, true),
        "path back into its first bucket takes the way not on the path");
  Chain keys;
  keys.residents = {{x, false}, {y, true}, {z, false}, {w, true}};
  check(prefixes_keep_entries(before, list.last_writes(), keys) && residents_found(list, keys) && listed(list, k, false),
        "path back into its first bucket keeps every key found");
}

// Random commands against the reference on a few crowded buckets, with
// parity upsets planted in them.
static void test_against_reference() {
  std::mt19937_64 random(31);
  std::vector<unsigned> table0, table1;
  std::vector<bool> crowded(2048);
  while (table0.size() < 24) {
    unsigned bucket = random() & 0x3FF;
    if (!crowded[bucket]) table0.push_back(bucket);
    crowded[bucket] = true;
  }
  while (table1.size() < 24) {
    unsigned bucket = random() & 0x3FF;
    if (!crowded[1024 + bucket]) table1.push_back(bucket);
    crowded[1024 + bucket] = true;
  }

  // about 730,000 draws for 400 keys with both buckets crowded
  std::vector<ListKey> universe;
  while (universe.size() < 400) {
    ListKey key = random_key(random);
    if (crowded[reference_index0(key)] && crowded[1024 + reference_index1(key)]) universe.push_back(key);
  }
  std::vector<unsigned> region;
  for (unsigned bucket : table0) region.insert(region.end(), {slot_number(0, bucket, 0), slot_number(0, bucket, 1)});
  for (unsigned bucket : table1) region.insert(region.end(), {slot_number(1, bucket, 0), slot_number(1, bucket, 1)});

  ExemptList list;
  ReferenceList reference;
  bool status = true, slot = true, moves = true, writes = true, slots = true, lookups = true, entries = true;
  int counts[8] = {};
  unsigned longest = 0;
  std::string first_miss;
  for (int step = 0; step < 20000; step++) {
    unsigned choice = random() % 100;
    const ListKey& key = universe[random() % universe.size()];
    if (choice < 5) {
      unsigned target = region[random() % region.size()];
      Word84 upset = flip(reference.slots[target], random() % 84);
      list.set_slot(target, upset);
      reference.slots[target] = upset;
      continue;
    }
    ListResult model;
    ReferenceResult expected;
    bool add = choice < 65;
    if (add) {
      bool cookie = random() & 1, parity_test = random() % 20 == 0;
      model = list.add(key, cookie, parity_test);
      expected = reference.add(key, cookie, parity_test);
    } else {
      model = list.remove(key);
      expected = reference.remove(key);
    }
    counts[expected.status]++;
    longest = std::max(longest, expected.moves);

    bool step_status = model.status == expected.status;
    bool step_slot = expected.status == STATUS_FULL || model.slot == expected.slot;
    bool step_moves = !(add && expected.status == STATUS_DONE) || model.moves == expected.moves;
    bool step_writes = add ? list.last_writes() == expected.writes
                           : written_slots(list.last_writes()) == written_slots(expected.writes) &&
                                 list.last_writes().size() == expected.writes.size() && all_zero(list.last_writes());
    bool step_slots = same_slots(list, reference.slots);
    ListLookup got = list.lookup(key), want = reference.lookup(key);
    bool step_lookup = got.exempt == want.exempt && got.cookie == want.cookie && got.parity_error == want.parity_error;
    bool step_entries = list.entries() == reference.entries();
    bool step_all = step_status && step_slot && step_moves && step_writes && step_slots && step_lookup && step_entries;
    if (first_miss.empty() && !step_all)
      first_miss = "step " + std::to_string(step) + (add ? " ADD" : " REMOVE") + ": status " +
                   std::to_string(model.status) + " against " + std::to_string(expected.status) + ", slot " +
                   std::to_string(model.slot) + " against " + std::to_string(expected.slot) + ", moves " +
                   std::to_string(model.moves) + " against " + std::to_string(expected.moves);
    status &= step_status;
    slot &= step_slot;
    moves &= step_moves;
    writes &= step_writes;
    slots &= step_slots;
    lookups &= step_lookup;
    entries &= step_entries;
  }
  if (!first_miss.empty()) std::printf("reference: first difference at %s\n", first_miss.c_str());
  std::printf("reference: 20,000 steps, %d DONE, %d DUPLICATE, %d NOT_FOUND, %d FULL, longest path %u moves\n",
              counts[STATUS_DONE], counts[STATUS_DUPLICATE], counts[STATUS_NOT_FOUND], counts[STATUS_FULL], longest);
  check(status, "reference: status of every command");
  check(slot, "reference: status slot of every command");
  check(moves, "reference: moves of every ADD");
  check(writes, "reference: writes of every command");
  check(slots, "reference: every slot after every command");
  check(lookups, "reference: lookup of the command's key");
  check(entries, "reference: entry count");
  check(counts[STATUS_FULL] > 100 && counts[STATUS_DUPLICATE] > 100 && counts[STATUS_NOT_FOUND] > 100 && longest >= 4,
        "reference: run reaches FULL, DUPLICATE, NOT_FOUND and paths of 4 moves");
}

// VERDICTS

constexpr uint8_t FLAG_SYN = 0x01, FLAG_ACK = 0x02, FLAG_RST = 0x04, FLAG_FIN = 0x08;
constexpr uint8_t FLAG_HS_VALID = 0x10, FLAG_IPV6 = 0x20, FLAG_COOKIE = 0x40;

static bool verdict_is(const FrontResult& result, const Descriptor& descriptor, uint8_t code, uint8_t reason, bool cookie) {
  const Verdict& verdict = result.verdict;
  return !result.to_table && verdict.tag == descriptor.tag && verdict.code == code && verdict.reason == reason &&
         verdict.service == descriptor.service && verdict.port == descriptor.port && verdict.cookie == cookie;
}

static void test_verdicts() {
  std::array<uint32_t, 4> hash_key = {0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344};
  Policy policy;
  policy.enable = true;
  policy.new_action = 3;
  policy.rate_action = 2;
  policy.half_open_action = 1;
  policy.untracked_action = 3;
  policy.overload_action = 2;
  policy.rate_limit = 0;
  policy.half_open_limit = 0;

  ListKey pass_source{0x0A000001, 10, false};
  ListKey cookie_source{0x20010DB8AC100000ull, 10, true};
  ExemptList list;
  list.add(pass_source, false);
  list.add(cookie_source, true);

  struct Kind {
    const char* name;
    uint8_t flags;
    bool cookie_handshake;
  };
  const Kind kinds[] = {{"SYN", FLAG_SYN, false},
                        {"cookie ACK", FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE, true},
                        {"RST", FLAG_RST, false},
                        {"FIN", FLAG_FIN | FLAG_ACK, false}};
  for (bool cookie_entry : {false, true}) {
    const ListKey& source = cookie_entry ? cookie_source : pass_source;
    for (const Kind& kind : kinds) {
      for (bool clearing : {false, true}) {
        Descriptor descriptor;
        descriptor.source = source.source;
        descriptor.vrf = source.vrf;
        descriptor.service = 4100;
        descriptor.flags = static_cast<uint8_t>(kind.flags | (source.ipv6 ? FLAG_IPV6 : 0));
        descriptor.port = 77;
        descriptor.tag = 0xE0000000u | kind.flags;
        FrontResult result = front(hash_key, descriptor, policy, 500, clearing, &list);
        uint8_t code = cookie_entry && kind.flags == FLAG_SYN ? COOKIE : PASS;
        check(verdict_is(result, descriptor, code, EXEMPT, kind.cookie_handshake),
              std::string(cookie_entry ? "cookie" : "pass") + "-listed " + kind.name + (clearing ? " while clearing" : "") +
                  ": " + (code == COOKIE ? "cookie" : "pass") + " with reason EXEMPT");
      }
    }
  }

  // rules ahead of EXEMPT
  Descriptor descriptor;
  descriptor.source = cookie_source.source;
  descriptor.vrf = cookie_source.vrf;
  descriptor.service = 9;
  descriptor.flags = FLAG_ACK | FLAG_IPV6;
  descriptor.port = 3;
  descriptor.tag = 0x1234;
  check(verdict_is(front(hash_key, descriptor, policy, 500, false, &list), descriptor, PASS, NOT_CONTROL, false),
        "listed source: NOT_CONTROL ahead of EXEMPT");
  Policy disabled = policy;
  disabled.enable = false;
  descriptor.flags = FLAG_SYN | FLAG_IPV6;
  check(verdict_is(front(hash_key, descriptor, disabled, 500, false, &list), descriptor, PASS, DISABLED, false),
        "listed source: DISABLED ahead of EXEMPT");
  descriptor.flags = FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE | FLAG_IPV6;
  check(verdict_is(front(hash_key, descriptor, disabled, 500, true, &list), descriptor, PASS, DISABLED, true),
        "listed source: DISABLED cookie ACK while clearing");

  // whole key: VRF and IPV6 flag take part
  descriptor.flags = FLAG_SYN;
  FrontResult v4 = front(hash_key, descriptor, policy, 500, false, &list);
  descriptor.flags = FLAG_SYN | FLAG_IPV6;
  descriptor.vrf = 11;
  FrontResult vrf = front(hash_key, descriptor, policy, 500, false, &list);
  check(v4.to_table && v4.op.kind == OP_SYN && vrf.to_table,
        "source listed as IPv6 in VRF 10 is not exempt as IPv4 or in VRF 11");
  descriptor.vrf = 10;
  descriptor.flags = FLAG_SYN;
  FrontResult clearing = front(hash_key, descriptor, policy, 500, true, &list);
  check(verdict_is(clearing, descriptor, DROP, CLEARING, false), "unlisted source while clearing gets CLEARING");

  // same list under a new hash key, and without a list
  descriptor.flags = FLAG_SYN | FLAG_IPV6;
  std::array<uint32_t, 4> new_key = {1, 2, 3, 4};
  check(verdict_is(front(new_key, descriptor, policy, 500, false, &list), descriptor, COOKIE, EXEMPT, false),
        "new hash key leaves the exemption in place");
  FrontResult unlisted = front(hash_key, descriptor, policy, 500, false);
  check(unlisted.to_table && unlisted.op.kind == OP_SYN, "without a list the SYN goes to the table");

  // a failing slot does not exempt its source
  ExemptList upset = list;
  for (unsigned slot = 0; slot < kListSlots; slot++)
    if (upset.slot(slot) == reference_word(cookie_source, true, true)) upset.set_slot(slot, flip(upset.slot(slot), 0));
  FrontResult failed_slot = front(hash_key, descriptor, policy, 500, false, &upset);
  check(failed_slot.to_table && failed_slot.op.kind == OP_SYN, "source whose slot fails parity goes to the table");
}

// SOURCE OPS

struct Decayed {
  unsigned rate, half_open;
};

static Decayed reference_decay(unsigned rate, unsigned half_open, unsigned stamp, unsigned now) {
  unsigned shift = ((now >> 3) - (stamp >> 3)) & 0x7F;
  if (shift >= 12) return {0, 0};
  return {rate >> shift, half_open >> shift};
}

static Word72 table_word(uint32_t fingerprint, unsigned half_open, unsigned rate, unsigned stamp) {
  Entry entry;
  entry.valid = true;
  entry.fingerprint = fingerprint;
  entry.half_open = static_cast<uint8_t>(half_open);
  entry.rate = static_cast<uint16_t>(rate);
  entry.stamp = static_cast<uint16_t>(stamp);
  return entry_pack(entry);
}

static bool same_table(const Table& a, const Table& b) {
  for (unsigned bank = 0; bank < 2; bank++)
    for (uint32_t address = 0; address < a.buckets_per_bank() * 4; address++)
      if (!(a.word(bank, address) == b.word(bank, address))) return false;
  return true;
}

static bool source_fields_zero(const OpEffect& effect) {
  return !effect.hit && effect.way == -1 && effect.stored == Word72{} && effect.decayed_rate == 0 &&
         effect.decayed_half_open == 0 && !effect.inserted && !effect.evicted;
}

static void test_source_ops() {
  std::array<uint32_t, 4> hash_key = {0x0F1E2D3C, 0x4B5A6978, 0x8796A5B4, 0xC3D2E1F0};
  Policy policy;
  policy.enable = true;
  policy.rate_limit = 4095;
  policy.half_open_limit = 255;
  policy.untracked_action = 1;

  // hashed as a descriptor
  std::mt19937_64 random(41);
  bool same_hash = true, fields = true;
  for (int n = 0; n < 500; n++) {
    ListKey source{random(), static_cast<uint16_t>(random()), (random() & 1) != 0};
    Descriptor descriptor;
    descriptor.source = source.source;
    descriptor.vrf = source.vrf;
    descriptor.flags = static_cast<uint8_t>(FLAG_SYN | (source.ipv6 ? FLAG_IPV6 : 0));
    descriptor.service = 5;
    descriptor.tag = 99;
    uint16_t now = static_cast<uint16_t>(random() & 0x3FF);
    FrontResult syn = front(hash_key, descriptor, policy, now, false);
    HashResult hashed = hash(hash_key, source.source, source.vrf, source.ipv6);
    uint8_t kind = n % 2 ? OP_FORGET : OP_PROBE;
    unsigned bank = 7;
    Op op = source_op(hash_key, source, kind, now, &bank);
    same_hash &= bank == syn.bank && op.bucket == syn.op.bucket && op.fingerprint == syn.op.fingerprint &&
                 bank == hashed.bank && op.bucket == hashed.bucket && op.fingerprint == hashed.fingerprint;
    fields &= op.kind == kind && op.now == now && op.tag == 0 && op.service == 0 && op.port == 0 && op.rate_limit == 0 &&
              op.half_open_limit == 0 && op.new_action == 0 && op.rate_action == 0 && op.half_open_action == 0 &&
              op.untracked_action == 0 && !op.cookie;
  }
  check(same_hash, "source op bank, bucket and fingerprint equal to the descriptor hash");
  check(fields, "source op carries kind, bucket, fingerprint and now, every other field zero");

  // a source in way 2 of its bucket, folded into a small table
  ListKey source{0xC0A80A01, 42, false};
  unsigned bank = 0;
  Op probe = source_op(hash_key, source, OP_PROBE, 100, &bank);
  Table table(16);
  uint32_t base = (probe.bucket % 16) * 4;
  uint32_t fingerprint = probe.fingerprint;
  Word72 stored = table_word(fingerprint, 200, 3000, 100);
  table.set_word(bank, base + 0, table_word(fingerprint ^ 1, 5, 50, 90));
  table.set_word(bank, base + 1, table_word(fingerprint ^ 2, 6, 60, 91));
  table.set_word(bank, base + 2, stored);
  table.set_word(bank, base + 3, table_word(fingerprint ^ 4, 7, 70, 92));
  table.set_word(bank ^ 1, base + 2, stored);
  Table before = table;

  // hand-worked decay from stamp 100 (epoch 12)
  struct Worked {
    uint16_t now;
    unsigned rate, half_open;
  };
  const Worked worked[] = {{100, 3000, 200}, {103, 3000, 200}, {104, 1500, 100}, {130, 187, 12}, {188, 1, 0},
                           {196, 0, 0},      {1020, 0, 0},     {76, 0, 0}};
  for (const Worked& row : worked) {
    Decayed reference = reference_decay(3000, 200, 100, row.now);
    probe.now = row.now;
    Verdict verdict;
    verdict.tag = 0xABCD;
    OpEffect effect;
    bool gave = table.apply(bank, probe, &verdict, &effect);
    std::string name = "PROBE hit at now " + std::to_string(row.now);
    check(reference.rate == row.rate && reference.half_open == row.half_open, name + ": decay reference");
    check(!gave && effect.hit && effect.way == 2 && effect.stored == stored && effect.decayed_rate == row.rate &&
              effect.decayed_half_open == row.half_open,
          name + ": hit, way 2, stored word and decayed rate " + std::to_string(row.rate));
    check(same_table(table, before), name + ": table unchanged");
  }

  // decay across the tick wrap, stamp epoch 127 and now epoch 0
  table.set_word(bank, base + 2, table_word(fingerprint, 255, 4095, 1020));
  probe.now = 5;
  OpEffect wrapped;
  table.apply(bank, probe, nullptr, &wrapped);
  check(wrapped.hit && wrapped.decayed_rate == 2047 && wrapped.decayed_half_open == 127, "PROBE decay across the tick wrap");
  table.set_word(bank, base + 2, stored);

  // the decayed values are those a SYN starts from
  Table syn_table = table;
  Verdict syn_verdict;
  Op syn = probe;
  syn.kind = OP_SYN;
  syn.now = 130;
  syn.rate_limit = 4095;
  syn.half_open_limit = 255;
  syn_table.apply(bank, syn, &syn_verdict);
  Entry after_syn = entry_unpack(syn_table.word(bank, base + 2));
  check(after_syn.rate == 187 + 16 && after_syn.half_open == 13, "SYN at the same now continues from the decayed values");

  // FORGET
  Op forget = source_op(hash_key, source, OP_FORGET, 104, &bank);
  OpEffect forgotten;
  bool gave = table.apply(bank, forget, nullptr, &forgotten);
  check(!gave && forgotten.hit && forgotten.way == 2 && forgotten.stored == stored && forgotten.decayed_rate == 1500 &&
            forgotten.decayed_half_open == 100,
        "FORGET returns the fields of a PROBE");
  bool others = table.word(bank, base + 0) == before.word(bank, base + 0) &&
                table.word(bank, base + 1) == before.word(bank, base + 1) &&
                table.word(bank, base + 3) == before.word(bank, base + 3) &&
                table.word(bank ^ 1, base + 2) == stored;
  check(table.word(bank, base + 2) == Word72{} && others, "FORGET writes the hit way invalid and nothing else");

  OpEffect after_forget;
  probe.now = 104;
  table.apply(bank, probe, nullptr, &after_forget);
  check(source_fields_zero(after_forget), "PROBE after FORGET misses");

  Descriptor descriptor;
  descriptor.source = source.source;
  descriptor.vrf = source.vrf;
  descriptor.flags = FLAG_SYN;
  descriptor.service = 12;
  descriptor.port = 4;
  descriptor.tag = 0x5151;
  FrontResult front_syn = front(hash_key, descriptor, policy, 110, false);
  Op syn_op = front_syn.op;
  syn_op.bucket %= 16;
  Verdict verdict;
  OpEffect inserted;
  table.apply(front_syn.bank, syn_op, &verdict, &inserted);
  check(front_syn.bank == bank && verdict.reason == NEW && verdict.code == PASS && !inserted.hit && inserted.inserted &&
            inserted.way == 2 && table.word(bank, base + 2) == table_word(fingerprint, 1, 16, 110),
        "SYN after FORGET misses and inserts the source anew (NEW)");

  // misses write nothing
  Table empty(16);
  Table empty_before = empty;
  OpEffect miss_probe, miss_forget;
  probe.now = 300;
  forget.now = 300;
  bool probe_gave = empty.apply(bank, probe, nullptr, &miss_probe);
  bool forget_gave = empty.apply(bank, forget, nullptr, &miss_forget);
  check(!probe_gave && source_fields_zero(miss_probe), "PROBE miss: hit false, way -1, zeros");
  check(!forget_gave && source_fields_zero(miss_forget) && same_table(empty, empty_before),
        "FORGET miss: zeros, nothing written");

  // two ways with the fingerprint: the lower way
  Table doubled(16);
  doubled.set_word(bank, base + 1, table_word(fingerprint, 3, 48, 300));
  doubled.set_word(bank, base + 3, table_word(fingerprint, 9, 144, 300));
  OpEffect lower;
  doubled.apply(bank, forget, nullptr, &lower);
  OpEffect upper;
  doubled.apply(bank, probe, nullptr, &upper);
  check(lower.hit && lower.way == 1 && lower.decayed_rate == 48 && doubled.word(bank, base + 1) == Word72{} &&
            upper.hit && upper.way == 3 && upper.decayed_rate == 144,
        "two ways with the fingerprint: the lower way is hit and forgotten");
}

// CAPACITY

struct FillRun {
  bool passed = false;        // 2,048 ADDs DONE before any other status
  bool full = false;
  unsigned first_full = 0;    // entries listed at the first FULL
  unsigned most_moves = 0;    // within the first 2,048 keys
};

// Adds up to limit keys in order with alternating actions and stops at the
// first FULL.
template <typename Next>
static FillRun fill(unsigned limit, Next next_key) {
  ExemptList list;
  FillRun run;
  bool clean = true;
  unsigned n = 0;
  for (; n < limit; n++) {
    ListResult result = list.add(next_key(n), n % 2 == 1);
    if (result.status == STATUS_FULL) {
      run.full = true;
      run.first_full = list.entries();
      break;
    }
    clean &= result.status == STATUS_DONE;
    if (n < 2048) run.most_moves = std::max(run.most_moves, result.moves);
  }
  run.passed = clean && (run.full ? run.first_full >= 2048 : n == 2048);
  return run;
}

// Each set draws from its own seed, so the figures do not depend on the
// number of threads.
template <typename Job>
static void in_parallel(unsigned count, Job job) {
  unsigned threads = std::min(8u, std::max(1u, std::thread::hardware_concurrency()));
  std::atomic<unsigned> next{0};
  std::vector<std::thread> workers;
  for (unsigned t = 0; t < threads; t++)
    workers.emplace_back([&] {
      for (unsigned set = next++; set < count; set = next++) job(set);
    });
  for (std::thread& worker : workers) worker.join();
}

template <typename KeysOf>
static void capacity(const char* kind, unsigned sets, unsigned limit, KeysOf keys_of) {
  auto start = std::chrono::steady_clock::now();
  std::vector<FillRun> runs(sets);
  in_parallel(sets, [&](unsigned set) { runs[set] = fill(limit, keys_of(set)); });
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

  std::vector<unsigned> fills;
  unsigned passing = 0, most_moves = 0;
  for (const FillRun& run : runs) {
    if (run.full) fills.push_back(run.first_full);
    passing += run.passed;
    most_moves = std::max(most_moves, run.most_moves);
  }
  std::sort(fills.begin(), fills.end());
  std::string full = "no FULL";
  if (!fills.empty())
    full = "FULL in " + std::to_string(fills.size()) + ", first FULL at " + std::to_string(fills.front()) + " min, " +
           std::to_string(fills[fills.size() / 2]) + " median, " + std::to_string(fills.back()) + " max entries";
  std::printf("capacity %s: %u sets of up to %u keys, %u with 2,048 keys and no FULL, %s, "
              "at most %u moves within 2,048, %.2f s\n",
              kind, sets, limit, passing, full.c_str(), most_moves, seconds);
  check(passing == sets, std::string("capacity: 2,048 ") + kind + " with no FULL in every set");
}

static void test_capacity() {
  auto start = std::chrono::steady_clock::now();
  const unsigned to_full = kListSlots + 1;

  // random and consecutive keys, added until the first FULL
  capacity("random keys", 1000, to_full, [](unsigned set) {
    return [random = std::mt19937_64(1000 + set)](unsigned) mutable { return random_key(random); };
  });
  capacity("consecutive IPv4 addresses", 1000, to_full, [](unsigned set) {
    std::mt19937_64 random(5000 + set);
    uint32_t first = set == 0 ? 0x0A000000u : static_cast<uint32_t>(random());
    uint16_t vrf = set == 0 ? 0 : static_cast<uint16_t>(random());
    return [=](unsigned n) { return ListKey{static_cast<uint32_t>(first + n), vrf, false}; };
  });
  capacity("consecutive IPv6 /64 prefixes", 1000, to_full, [](unsigned set) {
    std::mt19937_64 random(6000 + set);
    uint64_t first = set == 0 ? 0x20010DB800000000ull : random();
    uint16_t vrf = set == 0 ? 0 : static_cast<uint16_t>(random());
    return [=](unsigned n) { return ListKey{first + n, vrf, true}; };
  });
  capacity("random keys of even weight", 1000, to_full, [](unsigned set) {
    return [random = std::mt19937_64(3000 + set)](unsigned) mutable {
      ListKey key = random_key(random);
      if ((__builtin_popcountll(key.source) + __builtin_popcount(key.vrf) + key.ipv6) & 1) key.source ^= 1;
      return key;
    };
  });

  // operator lists cut on octet and nibble boundaries, 2,048 keys each
  auto ipv4_set = [](uint64_t seed, unsigned prefix, auto address) {
    return [=](unsigned set) {
      std::mt19937_64 random(seed + set);
      uint32_t base = 0x0A000000u;
      uint16_t vrf = 0;
      unsigned part = 0;
      if (set != 0) {
        base = static_cast<uint32_t>(random()) & ~(0xFFFFFFFFu >> prefix);
        vrf = static_cast<uint16_t>(random());
        part = static_cast<unsigned>(random());
      }
      return [=](unsigned n) { return ListKey{base | address(n, part), vrf, false}; };
    };
  };
  capacity("IPv4 hosts 1 to 8 of each of 256 /24s", 1000, 2048,
           ipv4_set(7000, 16, [](unsigned n, unsigned) { return (n / 8) << 8 | (n % 8 + 1); }));
  capacity("IPv4 one /27 of each of 64 /24s", 1000, 2048,
           ipv4_set(8000, 18, [](unsigned n, unsigned part) { return (n / 32) << 8 | (part % 8) << 5 | n % 32; }));
  capacity("IPv4 one /28 of each of 128 /24s", 1000, 2048,
           ipv4_set(9000, 17, [](unsigned n, unsigned part) { return (n / 16) << 8 | (part % 16) << 4 | n % 16; }));
  capacity("IPv4 first /24 of each of 8 /22s", 1000, 2048,
           ipv4_set(10000, 19, [](unsigned n, unsigned) { return (n / 256) << 10 | n % 256; }));

  // IPv6 prefixes as 48-bit numbers: 2001:db8::/48 is 0x20010DB80000
  auto ipv6_set = [](uint64_t seed, uint64_t align, auto prefix) {
    return [=](unsigned set) {
      std::mt19937_64 random(seed + set);
      uint64_t base = 0x20010DB80000ull;
      uint16_t vrf = 0;
      if (set != 0) {
        base = random() >> 16 & ~(align - 1);
        vrf = static_cast<uint16_t>(random());
      }
      return [=](unsigned n) { return ListKey{prefix(base, n), vrf, true}; };
    };
  };
  capacity("IPv6 /64s 0 to 7 of each of 256 /56s", 1000, 2048,
           ipv6_set(11000, 1, [](uint64_t base, unsigned n) { return base << 16 | (n / 8) << 8 | n % 8; }));
  capacity("IPv6 /64s 0 to 15 of each of 128 /48s", 1000, 2048,
           ipv6_set(12000, 128, [](uint64_t base, unsigned n) { return (base + n / 16) << 16 | n % 16; }));

  // Under the folds these five shared one bucket pair, so the fifth was FULL.
  const uint32_t five[] = {0x0A000000, 0x0A100C02, 0x0A201804, 0x0A301406, 0x0A403008};
  ExemptList list;
  bool all_done = true;
  for (uint32_t address : five) all_done &= list.add(ListKey{address, 0, false}, false).status == STATUS_DONE;
  bool all_listed = true;
  for (uint32_t address : five) all_listed &= listed(list, ListKey{address, 0, false}, false);
  check(all_done && all_listed && list.entries() == 5,
        "capacity: 10.0.0.0, 10.16.12.2, 10.32.24.4, 10.48.20.6 and 10.64.48.8 listed with no FULL");

  std::printf("capacity: %.2f s in all\n",
              std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count());
}

int main() {
  std::vector<BucketPair> pairs = shared_pairs(61, 4);
  test_index_functions();
  test_slot_words();
  test_add_remove(pairs);
  test_moves(pairs);
  test_against_reference();
  test_verdicts();
  test_source_ops();
  test_capacity();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
