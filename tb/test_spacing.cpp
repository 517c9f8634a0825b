#include <cstdio>

#include "tb_bench.h"

// The front end stops taking descriptors for 13 us at the full frame rate, so
// the RX FIFO fills and the receiver judges descriptors against a full FIFO.
// Every descriptor sent into the stall gets a verdict or is counted as
// discarded, never both.
static void test_rx_fifo_full() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x19000000, 256);
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  uint32_t first_tag = b.next_tag;
  uint32_t discarded_before = b.cpu.read(reg::COUNT_DISCARDED);
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  uint64_t late_before = b.score.late_verdicts;
  for (int i = 0; i < 360; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));

  b.sim.run_for_ns(1000);
  uint64_t start = b.sim.now_ps();
  b.score.allow_late(start - 2000000, UINT64_MAX);
  b.sim.top->desc_stall = 1;
  b.sim.run_for_ns(13000);
  b.sim.top->desc_stall = 0;
  uint64_t release = b.sim.now_ps();

  wait_for([&] { return b.sender.queued() == 0; }, 20e3);
  b.score.mark_in_flight_lost(start, release);
  drain(100e3);
  b.score.allow_late(0, 0);
  b.sender.rate_per_second = saved;

  uint32_t discarded = b.cpu.read(reg::COUNT_DISCARDED) - discarded_before;
  uint32_t unanswered = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (record && record->verdicts == 0) unanswered++;
  }
  if (discarded == 0) fail("no descriptor was discarded, so the RX FIFO never filled");
  if (discarded != unanswered)
    fail(std::to_string(discarded) + " descriptors counted as discarded, " + std::to_string(unanswered) +
         " without a verdict");
  std::printf("rx_fifo_full: %u discarded at a full RX FIFO, %llu verdicts past 2 us while it drained, %llu SHED\n",
              discarded, (unsigned long long)(b.score.late_verdicts - late_before),
              (unsigned long long)(b.score.reason_counts[ddos::SHED] - shed_before));
}

static RegisterTest register_rx_fifo_full("rx_fifo_full", 750, test_rx_fifo_full);
