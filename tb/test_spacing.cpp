#include <algorithm>
#include <cstdio>

#include "tb_bench.h"

// The front end stops taking descriptors for 13 us at the full frame rate, so
// the RX FIFO fills and the receiver judges descriptors against a full FIFO.
// Every descriptor sent into the stall gets a verdict or is counted, as
// discarded at the full FIFO or as a late drop once it has waited too long.
static void test_rx_fifo_full() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x19000000, 256);
  double saved = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  for (int i = 0; i < 360; i++) b.sender.queue(descriptor(Kind::Syn, pool[b.random() % pool.size()], 1));

  b.sim.run_for_ns(1000);
  uint64_t start = b.sim.now_ps();
  b.sim.top->desc_stall = 1;
  b.sim.run_for_ns(13000);
  b.sim.top->desc_stall = 0;
  uint64_t release = b.sim.now_ps();

  wait_for([&] { return b.sender.queued() == 0; }, 20e3);
  b.score.mark_in_flight_lost(start - 2000000, UINT64_MAX);
  drain(100e3);
  b.score.mark_in_flight_lost(start - 2000000, UINT64_MAX);
  b.sender.rate_per_second = saved;

  LossCounts after = read_loss_counts();
  uint32_t discarded = after.discarded - before.discarded;
  if (discarded == 0) fail("no descriptor was discarded, so the RX FIFO never filled");
  check_losses("rx_fifo_full", first_tag, before);
  std::printf("rx_fifo_full: %u discarded at a full RX FIFO, %u late drops while it drained, %llu SHED\n", discarded,
              after.late_drops - before.late_drops, (unsigned long long)(b.score.reason_counts[ddos::SHED] - shed_before));
}

static RegisterTest register_rx_fifo_full("rx_fifo_full", 750, test_rx_fifo_full);
