#include <cstdio>

#include "tb_bench.h"

namespace {

constexpr uint32_t EVENT_HEAD = reg::EVENT_STATUS + 2;
constexpr uint32_t EVENT_TAIL = reg::EVENT_STATUS + 3;
constexpr uint32_t EVENT_OPEN = reg::EVENT_STATUS + 4;
constexpr uint32_t EVENT_SEAL = reg::EVENT_STATUS + 5;
constexpr uint32_t EVENT_RECORDS = reg::EVENT_STATUS + 0x800;
constexpr uint32_t EV_RX_CRC_ERROR = 3;
constexpr uint32_t MAX_UNCONSUMED = 32;

// Steps 1 to 3 of a log read: seal, read the seal index, read the sealed
// records. Returns the total count of one class, or -1 if the seal index
// is not a plausible distance ahead of the tail.
long read_sealed(uint32_t event_class, uint32_t& tail, uint32_t& seal) {
  Bench& b = *bench;
  b.cpu.write(EVENT_SEAL, 1);
  seal = b.cpu.read(EVENT_SEAL) & 0x7FF;
  tail = b.cpu.read(EVENT_TAIL) & 0x7FF;
  uint32_t records = (seal - tail) & 0x7FF;
  if (records > MAX_UNCONSUMED) return -1;
  long count = 0;
  for (uint32_t index = tail; index != seal; index = (index + 1) & 0x7FF) {
    uint32_t word = b.cpu.read(EVENT_RECORDS + 2 * (index & 0x3FF));
    if (word >> 27 == event_class) count += word & 0xFFFFFF;
  }
  return count;
}

// Good and bad frames alternate, so the link keeps its lock.
void send_crc_errors(std::vector<Source>& pool, int count) {
  Bench& b = *bench;
  for (int i = 0; i < count; i++) {
    b.sender.queue(descriptor(Kind::Syn, pool[i % pool.size()], 1));
    b.sender.queue(descriptor(Kind::Syn, pool[(i + 1) % pool.size()], 1), false);
  }
  b.sender.queue(descriptor(Kind::Syn, pool[0], 1));
  wait_for([&] { return b.sender.queued() == 0; }, 10e3);
  b.sim.run_for_ns(1000);
}

}  // namespace

// An event placed between the CPU's read of a sealed record and its close
// must stay in a new open record and be read in the next round.
static void test_event_seal() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x19800000, 8);
  uint32_t crc_before = b.cpu.read(reg::COUNT_CRC_ERRORS);

  // empty the log, earlier sealed records included
  uint32_t tail = 0, seal = 0;
  for (int round = 0; round < 2; round++) {
    if (read_sealed(EV_RX_CRC_ERROR, tail, seal) < 0) {
      fail("EVENT_SEAL reads " + std::to_string(seal) + " with EVENT_TAIL at " + std::to_string(tail));
      return;
    }
    b.cpu.write(EVENT_TAIL, seal);
  }

  // first round: three errors, read after the seal
  send_crc_errors(pool, 3);
  long first = read_sealed(EV_RX_CRC_ERROR, tail, seal);
  if (first < 0) {
    fail("EVENT_SEAL reads " + std::to_string(seal) + " with EVENT_TAIL at " + std::to_string(tail));
    return;
  }

  // two errors between the read and the close
  send_crc_errors(pool, 2);
  uint32_t open = b.cpu.read(EVENT_OPEN);
  if (!(open >> EV_RX_CRC_ERROR & 1)) fail("no open CRC error record after the seal");

  // a second seal is ignored while sealed records are unconsumed
  b.cpu.write(EVENT_SEAL, 1);
  uint32_t seal_again = b.cpu.read(EVENT_SEAL) & 0x7FF;
  if (seal_again != seal)
    fail("a seal with unconsumed records moved EVENT_SEAL from " + std::to_string(seal) + " to " +
         std::to_string(seal_again));

  // a tail write past the seal is ignored, so the open record stays
  uint32_t head = b.cpu.read(EVENT_HEAD) & 0x7FF;
  if (head != seal) {
    b.cpu.write(EVENT_TAIL, head);
    uint32_t tail_now = b.cpu.read(EVENT_TAIL) & 0x7FF;
    if (tail_now != tail) fail("a tail write past the seal moved EVENT_TAIL to " + std::to_string(tail_now));
  }
  b.cpu.write(EVENT_TAIL, seal);

  // second round: only what arrived after the first read
  long second = read_sealed(EV_RX_CRC_ERROR, tail, seal);
  b.cpu.write(EVENT_TAIL, seal);
  uint32_t crc_errors = b.cpu.read(reg::COUNT_CRC_ERRORS) - crc_before;
  std::printf("event_seal: %ld CRC errors in the first round, %ld in the second, %u counted by the receiver\n", first,
              second, crc_errors);
  if (first != 3) fail("first round read " + std::to_string(first) + " CRC errors of 3");
  if (second != 2) fail("second round read " + std::to_string(second) + " CRC errors of the 2 placed after the first read");
  if (crc_errors != 5) fail("COUNT_CRC_ERRORS moved by " + std::to_string(crc_errors) + " for 5 broken frames");
  drain();
}

static RegisterTest register_event_seal("event_seal", 580, test_event_seal);
