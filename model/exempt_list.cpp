// Exemption list: index functions, slot words and the list commands.
#include "ddos_model.h"

namespace ddos {

namespace {

constexpr unsigned kIndexMask = 0x3FF;
constexpr unsigned kTableSlots = 2048;

// SLOT WORD FIELDS
constexpr uint32_t kVrfMask = 0xFFFF;
constexpr uint32_t kIpv6Bit = 1u << 16;
constexpr uint32_t kActionBit = 1u << 17;
constexpr uint32_t kValidBit = 1u << 18;
constexpr uint32_t kParityBit = 1u << 19;

inline unsigned parity64(uint64_t value) {
  for (int shift = 32; shift > 0; shift >>= 1) value ^= value >> shift;
  return static_cast<unsigned>(value & 1);
}

inline uint32_t rotl(uint32_t value, int count) { return (value << count) | (value >> (32 - count)); }

// Three rounds of the keyed hash's round function from a constant state.
uint32_t list_mix(const ListKey& key) {
  uint32_t v0 = 0x736F6D65u ^ ((uint32_t{key.vrf} << 16) | (key.ipv6 ? 1u : 0u));
  uint32_t v1 = 0x646F7261u ^ static_cast<uint32_t>(key.source >> 32);
  uint32_t v2 = 0x6C796765u;
  uint32_t v3 = 0x74656462u ^ static_cast<uint32_t>(key.source);
  for (int round = 0; round < 3; ++round) {
    v0 += v1; v1 = rotl(v1, 5) ^ v0; v0 = rotl(v0, 16);
    v2 += v3; v3 = rotl(v3, 8) ^ v2;
    v0 += v3; v3 = rotl(v3, 7) ^ v0;
    v2 += v1; v1 = rotl(v1, 13) ^ v2; v2 = rotl(v2, 16);
  }
  return v0 ^ v2;
}

inline unsigned slot_index(unsigned table, unsigned bucket, unsigned way) {
  return kTableSlots * table + 2 * bucket + way;
}

inline bool valid(const Word84& word) { return word.high & kValidBit; }

bool matches(const Word84& word, const ListKey& key) {
  return list_parity_ok(word) && valid(word) && list_word_key(word) == key;
}

}  // namespace

// INDEX FUNCTIONS
unsigned list_index0(const ListKey& key) { return list_mix(key) & kIndexMask; }

unsigned list_index1(const ListKey& key) { return (list_mix(key) >> 10) & kIndexMask; }

// SLOT WORDS
Word84 list_word(const ListKey& key, bool cookie, bool valid_bit) {
  Word84 word;
  word.low = key.source;
  word.high = (key.vrf & kVrfMask) | (key.ipv6 ? kIpv6Bit : 0) | (cookie ? kActionBit : 0) |
              (valid_bit ? kValidBit : 0);
  if (parity64(word.low) ^ parity64(word.high)) word.high |= kParityBit;
  return word;
}

bool list_parity_ok(const Word84& word) {
  return (parity64(word.low) ^ parity64(word.high & 0xFFFFF)) == 0;
}

ListKey list_word_key(const Word84& word) {
  ListKey key;
  key.source = word.low;
  key.vrf = static_cast<uint16_t>(word.high & kVrfMask);
  key.ipv6 = word.high & kIpv6Bit;
  return key;
}

// LIST
ExemptList::ExemptList() : slots_(kListSlots, Word84{}) {}

unsigned ExemptList::entries() const {
  unsigned count = 0;
  for (const Word84& word : slots_) count += (valid(word) && list_parity_ok(word)) ? 1 : 0;
  return count;
}

ListLookup ExemptList::lookup(const ListKey& key) const {
  const unsigned buckets[2] = {list_index0(key), list_index1(key)};
  ListLookup result;
  for (unsigned table = 0; table < 2; ++table) {
    for (unsigned way = 0; way < 2; ++way) {
      const Word84& word = slots_[slot_index(table, buckets[table], way)];
      if (!list_parity_ok(word)) result.parity_error = true;
      if (!result.exempt && matches(word, key)) {
        result.exempt = true;
        result.cookie = word.high & kActionBit;
      }
    }
  }
  return result;
}

ListResult ExemptList::add(const ListKey& key, bool cookie, bool parity_test) {
  writes_.clear();
  ListResult result;

  unsigned candidates[4];
  const unsigned buckets[2] = {list_index0(key), list_index1(key)};
  for (unsigned n = 0; n < 4; ++n) candidates[n] = slot_index(n / 2, buckets[n / 2], n % 2);

  Word84 entry = list_word(key, cookie);
  if (parity_test) entry.high ^= kParityBit;

  // duplicate
  for (unsigned slot : candidates) {
    if (matches(slots_[slot], key)) {
      result.status = STATUS_DUPLICATE;
      result.slot = slot;
      return result;
    }
  }
  // free candidate, a slot that fails parity ahead of an empty one
  for (unsigned pass = 0; pass < 2; ++pass) {
    for (unsigned slot : candidates) {
      const Word84& word = slots_[slot];
      bool take = pass == 0 ? !list_parity_ok(word) : !valid(word);
      if (!take) continue;
      slots_[slot] = entry;
      writes_.emplace_back(slot, entry);
      result.status = STATUS_DONE;
      result.slot = slot;
      return result;
    }
  }

  // path search
  unsigned preferred = buckets[0] ^ buckets[1];
  unsigned path[kListMaxMoves];
  path[0] = slot_index(0, buckets[0], preferred & 1);
  unsigned length = 1;
  int end = -1;

  for (unsigned step = 0; step < kListMaxMoves; ++step) {
    ListKey victim = list_word_key(slots_[path[step]]);
    unsigned table = 1 - path[step] / kTableSlots;
    unsigned bucket = table == 0 ? list_index0(victim) : list_index1(victim);
    unsigned first = slot_index(table, bucket, 0);

    for (unsigned way = 0; way < 2 && end < 0; ++way) {
      if (!list_parity_ok(slots_[first + way])) end = static_cast<int>(first + way);
    }
    for (unsigned way = 0; way < 2 && end < 0; ++way) {
      if (!valid(slots_[first + way])) end = static_cast<int>(first + way);
    }
    if (end >= 0) break;
    if (step + 1 == kListMaxMoves) break;

    unsigned next_step = step + 1;
    unsigned way = (preferred >> (next_step % 10)) & 1;
    bool taken[2] = {false, false};
    for (unsigned n = 0; n < length; ++n) {
      if (path[n] == first) taken[0] = true;
      if (path[n] == first + 1) taken[1] = true;
    }
    if (taken[way]) way ^= 1;
    if (taken[way]) break;
    path[length++] = first + way;
  }

  if (end < 0) {
    result.status = STATUS_FULL;
    return result;
  }

  // Moves run from the end of the path, so every entry is copied to its
  // other bucket before its old slot is overwritten and a lookup finds it
  // throughout.
  for (unsigned n = length; n-- > 0;) {
    unsigned target = n + 1 == length ? static_cast<unsigned>(end) : path[n + 1];
    Word84 moved = slots_[path[n]];
    slots_[target] = moved;
    writes_.emplace_back(target, moved);
  }
  slots_[path[0]] = entry;
  writes_.emplace_back(path[0], entry);

  result.status = STATUS_DONE;
  result.slot = path[0];
  result.moves = length;
  return result;
}

ListResult ExemptList::remove(const ListKey& key) {
  writes_.clear();
  ListResult result;
  result.status = STATUS_NOT_FOUND;

  const unsigned buckets[2] = {list_index0(key), list_index1(key)};
  for (unsigned n = 0; n < 4; ++n) {
    unsigned slot = slot_index(n / 2, buckets[n / 2], n % 2);
    bool hit = matches(slots_[slot], key);
    if (!hit && list_parity_ok(slots_[slot])) continue;
    if (hit && result.status == STATUS_NOT_FOUND) {
      result.status = STATUS_DONE;
      result.slot = slot;
    }
    slots_[slot] = Word84{};
    writes_.emplace_back(slot, Word84{});
  }
  return result;
}

}  // namespace ddos
