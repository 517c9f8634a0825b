// Bucket table of both banks: decision, victim choice and aging.
#include "ddos_model.h"

#include <algorithm>

namespace ddos {

namespace {

constexpr unsigned kWays = 4;
constexpr unsigned kTimeMask = 0x3FF;
constexpr unsigned kRecentTicks = 65;
constexpr unsigned kIdleTicks = 256;
constexpr unsigned kRateIncrement = 16;
constexpr unsigned kRateMax = 4095;
constexpr unsigned kHalfOpenMax = 255;

inline unsigned age(uint16_t now, uint16_t time) { return (now - time) & kTimeMask; }

inline bool recent(const Entry& entry, uint16_t now) {
  return entry.hs_valid && age(now, entry.hs_time) < kRecentTicks;
}

inline uint8_t action_code(uint8_t action) {
  action &= 3;
  return action == 3 ? static_cast<uint8_t>(DROP) : action;
}

// Halve rate and half-open count once per epoch boundary crossed since the stamp.
void decay(Entry& entry, uint16_t now) {
  unsigned shift = ((now >> 3) - (entry.stamp >> 3)) & 0x7F;
  if (shift >= 12) {
    entry.rate = 0;
    entry.half_open = 0;
  } else {
    entry.rate = static_cast<uint16_t>(entry.rate >> shift);
    entry.half_open = static_cast<uint8_t>(entry.half_open >> shift);
  }
  entry.stamp = now;
}

// Lowest invalid way, else the oldest way without a recent handshake, else -1.
int victim_way(const Entry (&ways)[kWays], uint16_t now) {
  for (unsigned way = 0; way < kWays; ++way) {
    if (!ways[way].valid) return static_cast<int>(way);
  }

  int best = -1;
  for (unsigned way = 0; way < kWays; ++way) {
    if (recent(ways[way], now)) continue;
    if (best < 0) {
      best = static_cast<int>(way);
      continue;
    }
    unsigned way_age = age(now, ways[way].stamp);
    unsigned best_age = age(now, ways[best].stamp);
    if (way_age > best_age || (way_age == best_age && ways[way].rate < ways[best].rate))
      best = static_cast<int>(way);
  }
  return best;
}

// Way with the oldest handshake, used by a COMPLETE op when all four are recent.
int oldest_handshake_way(const Entry (&ways)[kWays], uint16_t now) {
  int best = 0;
  for (unsigned way = 1; way < kWays; ++way) {
    if (age(now, ways[way].hs_time) > age(now, ways[best].hs_time)) best = static_cast<int>(way);
  }
  return best;
}

}  // namespace

Table::Table(uint32_t buckets_per_bank) : buckets_(buckets_per_bank ? buckets_per_bank : 1) {
  for (auto& bank : words_) bank.assign(static_cast<size_t>(buckets_) * kWays, Word72{});
}

void Table::clear() {
  for (auto& bank : words_) bank.assign(bank.size(), Word72{});
}

Word72 Table::word(unsigned bank, uint32_t address) const {
  return words_[bank & 1][address % words_[bank & 1].size()];
}

void Table::set_word(unsigned bank, uint32_t address, const Word72& word) {
  words_[bank & 1][address % words_[bank & 1].size()] = word;
}

bool Table::apply(unsigned bank, const Op& op, Verdict* verdict, OpEffect* effect) {
  OpEffect result;
  if (effect) *effect = result;
  if (op.kind > OP_FORGET) return false;

  std::vector<Word72>& words = words_[bank & 1];
  size_t base = static_cast<size_t>(op.bucket % buckets_) * kWays;
  uint16_t now = op.now & kTimeMask;

  Entry ways[kWays];
  for (unsigned way = 0; way < kWays; ++way) ways[way] = entry_unpack(words[base + way]);

  // AGING
  if (op.kind == OP_AGE) {
    for (unsigned way = 0; way < kWays; ++way) {
      Entry& entry = ways[way];
      if (!entry.valid) continue;
      if (age(now, entry.stamp) >= kIdleTicks) {
        words[base + way] = Word72{};
        ++result.freed;
      } else if (entry.hs_valid && age(now, entry.hs_time) >= kRecentTicks) {
        entry.hs_valid = false;
        entry.hs_time = 0;
        words[base + way] = entry_pack(entry);
      }
    }
    if (effect) *effect = result;
    return false;
  }

  // LOOKUP
  uint32_t fingerprint = op.fingerprint & 0xFFFFFFF;
  int hit = -1;
  for (unsigned way = 0; way < kWays && hit < 0; ++way) {
    if (ways[way].valid && ways[way].fingerprint == fingerprint) hit = static_cast<int>(way);
  }
  result.hit = hit >= 0;

  // SOURCE OPS
  if (op.kind == OP_PROBE || op.kind == OP_FORGET) {
    if (hit >= 0) {
      Entry decayed = ways[hit];
      decay(decayed, now);
      result.way = hit;
      result.stored = words[base + hit];
      result.decayed_rate = decayed.rate;
      result.decayed_half_open = decayed.half_open;
      if (op.kind == OP_FORGET) words[base + hit] = Word72{};
    }
    if (effect) *effect = result;
    return false;
  }

  Verdict outcome;
  outcome.tag = op.tag;
  outcome.service = op.service & 0x1FFF;
  outcome.port = op.port;
  outcome.cookie = op.cookie;

  int written = -1;
  Entry update;

  switch (op.kind) {
    case OP_SYN: {
      if (hit >= 0) {
        update = ways[hit];
        decay(update, now);
        update.rate = static_cast<uint16_t>(std::min<unsigned>(update.rate + kRateIncrement, kRateMax));
        update.half_open = static_cast<uint8_t>(std::min<unsigned>(update.half_open + 1u, kHalfOpenMax));
        written = hit;
      } else {
        written = victim_way(ways, now);
        if (written < 0) {
          outcome.code = action_code(op.untracked_action);
          outcome.reason = UNTRACKED;
          break;
        }
        update.valid = true;
        update.fingerprint = fingerprint;
        update.half_open = 1;
        update.rate = kRateIncrement;
        update.stamp = now;
      }

      if (update.rate > (op.rate_limit & 0xFFF)) {
        outcome.code = action_code(op.rate_action);
        outcome.reason = RATE;
      } else if (update.half_open > op.half_open_limit) {
        outcome.code = action_code(op.half_open_action);
        outcome.reason = HALF_OPEN;
      } else if (hit < 0) {
        outcome.code = action_code(op.new_action);
        outcome.reason = NEW;
      } else {
        outcome.code = PASS;
        outcome.reason = recent(update, now) ? COMPLETED : KNOWN;
      }
      break;
    }

    case OP_COMPLETE: {
      if (hit >= 0) {
        update = ways[hit];
        decay(update, now);
        if (update.half_open > 0) --update.half_open;
        written = hit;
      } else {
        written = victim_way(ways, now);
        if (written < 0) written = oldest_handshake_way(ways, now);
        update.valid = true;
        update.fingerprint = fingerprint;
        update.stamp = now;
      }
      update.hs_valid = true;
      update.hs_time = now;
      outcome.code = PASS;
      outcome.reason = HANDSHAKE;
      break;
    }

    default: {
      if (hit >= 0) {
        update = ways[hit];
        decay(update, now);
        if (update.half_open > 0) --update.half_open;
        written = hit;
      }
      outcome.code = PASS;
      outcome.reason = CLOSE;
      break;
    }
  }

  if (written >= 0) {
    if (hit < 0) {
      result.inserted = true;
      result.evicted = ways[written].valid;
      if (result.evicted) result.evicted_entry = ways[written];
    }
    words[base + written] = entry_pack(update);
    result.way = written;
  }

  if (verdict) *verdict = outcome;
  if (effect) *effect = result;
  return true;
}

}  // namespace ddos
