#include <cstdio>

#include "tb_bench.h"

namespace {

// POLICY WINDOW AND STATISTICS
constexpr uint32_t SHADOW = reg::POLICY;
constexpr uint32_t ECC_TEST_MASK = reg::POLICY + 0x8001;
constexpr uint32_t STAT_ECC_CORRECTED = 0x000023;
constexpr uint32_t STAT_SCRUB_FIXED = 0x00002C;
constexpr uint32_t EV_POLICY_CORRECTED = 1u << 7;
constexpr uint32_t WORDS = 16384;
constexpr int FLIPPED_BIT = 61;   // low bit of new_action, so a new source gets a cookie once corrected

struct Stored {
  uint64_t data = 0;
  uint8_t check = 0;
};

Stored peek_word(uint32_t word) {
  long long low;
  int high;
  tb_policy_peek(static_cast<int>(word), &low, &high);
  return {static_cast<uint64_t>(low), static_cast<uint8_t>(high)};
}

void write_shadow(uint16_t service, uint64_t bits) {
  bench->cpu.write(SHADOW + 2u * service, {static_cast<uint32_t>(bits), static_cast<uint32_t>(bits >> 32)});
}

unsigned active_copy() { return bench->sim.top->active_copy_tap ? 1 : 0; }

// Check pattern that makes data bit i read back inverted and corrected
uint8_t data_bit_mask(int bit) {
  int position = 3;
  for (int index = 0;; position++) {
    if ((position & (position - 1)) == 0) continue;
    if (index++ == bit) break;
  }
  uint8_t mask = static_cast<uint8_t>(position);
  if (__builtin_popcount(mask) % 2 == 0) mask |= 0x80;
  return mask;
}

// The scoreboard takes the shadow to equal the active copy after a swap.
void mirror_active() {
  Bench& b = *bench;
  for (uint16_t service = 0; service < 8192; service++) {
    uint64_t bits = ddos::policy_pack(b.score.active().entries[service]);
    if (bits == 0) continue;
    write_shadow(service, bits);
    b.score.shadow().entries[service] = b.score.active().entries[service];
  }
}

void swap_copies() {
  Bench& b = *bench;
  b.score.swap_started();
  b.cpu.write(reg::SWAP, 1);
  if (!wait_for([&] { return (b.cpu.read(reg::STATUS) & reg::STATUS_SWAP_PENDING) == 0; }, 20e3))
    fail("policy swap did not finish");
  b.score.swap_finished();
}

uint32_t words_ahead(uint32_t word) { return (word + WORDS - bench->sim.top->scrub_pointer_tap) % WORDS; }

// A word some way ahead of the scrub pointer, away from both ends of its copy,
// whose copy is made the shadow.
uint32_t word_ahead_in_shadow(uint32_t lead) {
  uint32_t word = (bench->sim.top->scrub_pointer_tap + lead) % WORDS;
  while ((word & 0x1FFF) < 16 || (word & 0x1FFF) > 8180) word = (word + 16) % WORDS;
  if ((word >> 13) != 1 - active_copy()) {
    mirror_active();
    swap_copies();
  }
  return word;
}

double scrub_wait_ns(uint32_t words) { return (words + 2) * 64 * 15.0 + 2000; }

// Both copies are left with the service clear.
void clear_service(uint16_t service) {
  Bench& b = *bench;
  mirror_active();
  b.score.shadow().entries[service] = ddos::Policy{};
  write_shadow(service, 0);
  swap_copies();
  b.score.shadow().entries[service] = ddos::Policy{};
  write_shadow(service, 0);
}

}  // namespace

// SCRUB WRITE-BACK AND LOOKUP OF ONE WORD
// A single-bit error is planted in an active entry a little ahead of the scrub
// pointer, and a descriptor of that service is held at the RX FIFO output and
// taken so that its lookup reads the word in the scrubber's write-back cycle.
// The write-back must be dropped on the registered collision flag and not
// counted, the lookup must correct the entry, and the next visit of the
// scrubber must repair the word.
static void test_policy_scrub_collision() {
  Bench& b = *bench;
  Vtb_top* top = b.sim.top;
  const uint32_t lead = 160;
  drain();

  // PLANT
  uint32_t word = word_ahead_in_shadow(lead);
  unsigned copy = word >> 13;
  uint16_t service = static_cast<uint16_t>(word & 0x1FFF);
  uint64_t stored = ddos::policy_pack(make_policy(true, 512, 16));
  uint64_t corrected = stored ^ (uint64_t{1} << FLIPPED_BIT);
  uint8_t planted_check = ddos::secded_encode(stored) ^ data_bit_mask(FLIPPED_BIT);
  b.cpu.write(ECC_TEST_MASK, data_bit_mask(FLIPPED_BIT));
  write_shadow(service, stored);
  mirror_active();
  b.score.shadow().entries[service] = ddos::policy_unpack(corrected);
  swap_copies();
  if (active_copy() != copy) fail("policy_scrub_collision: the planted copy did not become active");
  Stored planted = peek_word(word);
  if (planted.data != stored || planted.check != planted_check)
    fail("policy_scrub_collision: single-bit error not planted in word " + std::to_string(word));

  b.cpu.write(reg::EVENT_STATUS, EV_POLICY_CORRECTED);
  uint32_t corrected_before = b.cpu.read(STAT_ECC_CORRECTED);
  uint32_t fixed_before = b.cpu.read(STAT_SCRUB_FIXED);
  uint8_t dropped_before = top->scrub_collisions;
  uint8_t writes_before = top->aim_scrub_writes;
  uint32_t ahead = words_ahead(word);
  if (ahead > lead) {
    fail("policy_scrub_collision: the scrubber passed word " + std::to_string(word) + " before the aim");
    clear_service(service);
    return;
  }

  // AIM
  top->aim_scrub_word = word;
  top->aim_scrub_lookup = 1;
  if (!wait_for([&] { return top->scrub_aim_step == 1; }, scrub_wait_ns(ahead)))
    fail("policy_scrub_collision: the hold before the scrub step never began");
  ddos::Descriptor syn = descriptor(Kind::Syn, random_source(), service);
  b.sender.queue(syn);
  bool taken = wait_for([&] { return top->scrub_aim_step == 4; }, 3000);
  bool found = top->scrub_aim_found;
  top->aim_scrub_lookup = 0;
  b.sim.run_for_ns(300);
  uint8_t dropped = top->scrub_collisions - dropped_before;
  uint8_t written = top->aim_scrub_writes - writes_before;
  Stored after_step = peek_word(word);
  drain();

  // CHECKS
  if (!taken || !found) fail("policy_scrub_collision: no descriptor was waiting when the aimed cycle came");
  if (dropped != 1)
    fail("policy_scrub_collision: " + std::to_string(dropped) + " write-backs dropped on the collision flag, one expected");
  if (written != 0) fail("policy_scrub_collision: the scrubber wrote the word back in the collision");
  if (after_step.data != stored || after_step.check != planted_check)
    fail("policy_scrub_collision: the word changed in the collision");
  const SentDescriptor* record = b.score.record(syn.tag);
  if (!record || record->verdicts != 1 || record->received.code != ddos::COOKIE || record->received.reason != ddos::NEW)
    fail("policy_scrub_collision: the colliding lookup was not answered COOKIE NEW from the corrected entry");
  uint32_t corrected_count = b.cpu.read(STAT_ECC_CORRECTED) - corrected_before;
  uint32_t fixed_count = b.cpu.read(STAT_SCRUB_FIXED) - fixed_before;
  if (corrected_count != 1) fail("policy_scrub_collision: ST_ECC_CORRECTED counted " + std::to_string(corrected_count));
  if (!(b.cpu.read(reg::EVENT_STATUS) & EV_POLICY_CORRECTED)) fail("policy_scrub_collision: no EV_POLICY_CORRECTED");
  if (fixed_count != 0) fail("policy_scrub_collision: the dropped write-back was counted in ST_SCRUB_FIXED");

  // NEXT VISIT
  top->scrub_revisit = 1;
  bool repaired = wait_for([&] { return top->aim_scrub_writes != writes_before; }, 3000);
  top->scrub_revisit = 0;
  b.sim.run_for_ns(200);
  Stored repair = peek_word(word);
  if (!repaired) fail("policy_scrub_collision: the scrubber's next visit wrote nothing back");
  if (repair.data != corrected || repair.check != ddos::secded_encode(corrected))
    fail("policy_scrub_collision: the next visit did not write the corrected entry back");
  if (top->scrub_collisions != static_cast<uint8_t>(dropped_before + dropped))
    fail("policy_scrub_collision: the next visit was dropped as well");
  uint32_t fixed_after = b.cpu.read(STAT_SCRUB_FIXED) - fixed_before;
  if (fixed_after != 1) fail("policy_scrub_collision: ST_SCRUB_FIXED counted " + std::to_string(fixed_after) + " for the repair");
  corrected_before = b.cpu.read(STAT_ECC_CORRECTED);
  ddos::Descriptor later = descriptor(Kind::Syn, random_source(), service);
  b.sender.queue(later);
  drain();
  const SentDescriptor* later_record = b.score.record(later.tag);
  if (!later_record || later_record->received.code != ddos::COOKIE)
    fail("policy_scrub_collision: the lookup after the repair was not answered COOKIE");
  if (b.cpu.read(STAT_ECC_CORRECTED) != corrected_before)
    fail("policy_scrub_collision: the lookup after the repair corrected the entry again");
  std::printf("policy_scrub_collision: word %u (service %u, copy %u), lookup taken in the scrub step, %u write-back "
              "dropped on the collision flag, ST_SCRUB_FIXED +%u then +%u, ST_ECC_CORRECTED +%u\n",
              word, service, copy, dropped, fixed_count, fixed_after, corrected_count);

  clear_service(service);
}

// CPU COMMIT BEHIND A SCRUB STEP OF ITS WORD
// A shadow entry holds a single-bit error, and a CPU commit of a new value to
// it reaches the sequencer while the scrubber's step on that word runs. The
// scrub step must finish and write the old value back corrected, and the
// commit must follow it, so the CPU's value is stored with clean check bits.
static void test_policy_scrub_commit() {
  Bench& b = *bench;
  Vtb_top* top = b.sim.top;
  const uint32_t lead = 100;
  drain();

  // PLANT
  uint32_t word = word_ahead_in_shadow(lead);
  uint16_t service = static_cast<uint16_t>(word & 0x1FFF);
  uint64_t old_value = ddos::policy_pack(make_policy(true, 100, 10));
  uint64_t old_corrected = old_value ^ (uint64_t{1} << FLIPPED_BIT);
  uint64_t new_value = ddos::policy_pack(make_policy(true, 2000, 40));
  b.cpu.write(ECC_TEST_MASK, data_bit_mask(FLIPPED_BIT));
  write_shadow(service, old_value);
  b.score.shadow().entries[service] = ddos::policy_unpack(old_corrected);
  b.sim.run_for_ns(500);
  Stored planted = peek_word(word);
  if (planted.data != old_value || planted.check != (ddos::secded_encode(old_value) ^ data_bit_mask(FLIPPED_BIT)))
    fail("policy_scrub_commit: single-bit error not planted in word " + std::to_string(word));

  uint32_t fixed_before = b.cpu.read(STAT_SCRUB_FIXED);
  uint8_t dropped_before = top->scrub_collisions;
  uint8_t scrub_before = top->aim_scrub_writes;
  uint8_t cpu_before = top->aim_cpu_writes;
  uint8_t waits_before = top->commit_waits;

  // AIM
  // The lower word goes first. The commit's request is then held from before
  // its transfer until the scrub step of the word reads it, about three words
  // of the scrubber later.
  top->aim_scrub_word = word;
  if (!wait_for([&] { return words_ahead(word) <= 10; }, scrub_wait_ns(lead)))
    fail("policy_scrub_commit: the scrubber never came within 10 words of word " + std::to_string(word));
  uint32_t ahead = words_ahead(word);
  if (ahead < 8) fail("policy_scrub_commit: the setup left the scrubber only " + std::to_string(ahead) + " words short of the word");
  b.cpu.write(SHADOW + 2u * service, static_cast<uint32_t>(new_value));
  top->aim_scrub_commit = 1;
  b.sim.run_for_ns(50);
  b.cpu.write(SHADOW + 2u * service + 1, static_cast<uint32_t>(new_value >> 32));
  if (words_ahead(word) > 10) fail("policy_scrub_commit: the scrub step of the word came before the commit's transfer ended");
  bool committed = wait_for([&] { return top->aim_cpu_writes != cpu_before; }, scrub_wait_ns(ahead));
  top->aim_scrub_commit = 0;
  b.score.shadow().entries[service] = ddos::policy_unpack(new_value);
  b.sim.run_for_ns(200);

  // CHECKS
  uint8_t waits = top->commit_waits - waits_before;
  uint8_t scrubbed = top->aim_scrub_writes - scrub_before;
  Stored result = peek_word(word);
  if (!committed) fail("policy_scrub_commit: the commit was never written");
  if (waits == 0) fail("policy_scrub_commit: the commit did not wait on the scrub step of its word");
  if (scrubbed != 1) fail("policy_scrub_commit: " + std::to_string(scrubbed) + " scrub write-backs of the word, one expected");
  if (top->aim_scrub_data != old_corrected)
    fail("policy_scrub_commit: the scrub write-back did not carry the old value corrected");
  if (!top->cpu_after_scrub) fail("policy_scrub_commit: the commit was not written after the scrub write-back");
  if (top->scrub_collisions != dropped_before) fail("policy_scrub_commit: a write-back was dropped on the collision flag");
  if (result.data != new_value || result.check != ddos::secded_encode(new_value))
    fail("policy_scrub_commit: the word does not hold the CPU's value with clean check bits");
  std::vector<uint32_t> words = b.cpu.read(SHADOW + 2u * service, 2);
  if ((words[0] | (uint64_t{words[1]} << 32)) != new_value) fail("policy_scrub_commit: the shadow entry does not read back");
  uint32_t fixed_count = b.cpu.read(STAT_SCRUB_FIXED) - fixed_before;
  if (fixed_count != 1) fail("policy_scrub_commit: ST_SCRUB_FIXED counted " + std::to_string(fixed_count));
  std::printf("policy_scrub_commit: word %u (service %u), commit waited %u cycles on the scrub step, old value written "
              "back corrected and then the CPU's value, ST_SCRUB_FIXED +%u\n",
              word, service, waits, fixed_count);

  b.score.shadow().entries[service] = ddos::Policy{};
  write_shadow(service, 0);
}

static RegisterTest register_policy_scrub_collision("policy_scrub_collision", 960, test_policy_scrub_collision);
static RegisterTest register_policy_scrub_commit("policy_scrub_commit", 961, test_policy_scrub_commit);
