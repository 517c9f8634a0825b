#include <cstdio>

#include "tb_bench.h"

// Review case DR-5: a core reset written over SPI in the middle of traffic on
// both banks. The buckets of ops lost in the reset are reloaded from the parts
// as they are found, and every other word of the cleared table must still
// equal the model.
static void test_core_reset_table() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x0E300000, 1024);

  // baseline before the reset
  if (compare_cleared_table("core_reset_table before") != 0) return;

  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  for (int i = 0; i < 1500; i++) {
    Kind kind = i % 10 == 9 ? Kind::Complete : Kind::Syn;
    b.sender.queue(descriptor(kind, pool[b.random() % pool.size()], 1 + i % 2 * 3));
  }
  b.sim.run_for_ns(20000);

  uint64_t start = b.sim.now_ps();
  int resets = core_watch->core_resets;
  int resynchronized = core_watch->resynchronized_words;
  b.score.recent_since(start - 5000000);
  age_monitor.restart();
  b.cpu.write(reg::CONTROL, reg::CONTROL_CORE_RESET);
  wait_for([&] { return core_watch->core_resets > resets; }, 2e3);
  if (core_watch->core_resets != resets + 1)
    fail("core soft reset seen " + std::to_string(core_watch->core_resets - resets) + " times");
  if (!b.cpu.wait_ready(10e3)) fail("SPI status byte never read 0xA0 after the core reset");
  b.score.mark_in_flight_lost(start - 2000000, core_watch->reset_fall_ps + 300000);
  drain(100e3);

  int differ = compare_cleared_table("core_reset_table after");
  const SentDescriptor* first = b.score.record(first_tag);
  uint64_t stream_start = first && first->last_bit_ps < start ? first->last_bit_ps : start;
  std::printf("core_reset_table: reset %.2f us into the stream, %zu buckets reloaded around it (%d words changed), "
              "%d words differ over the whole cleared table\n",
              (start - stream_start) / 1e6, b.score.recent_buckets.size(),
              core_watch->resynchronized_words - resynchronized, differ);
  std::printf("%s", age_monitor.summary().c_str());
  check_losses("core_reset_table", first_tag, before);
}

static RegisterTest register_core_reset_table("core_reset_table", 410, test_core_reset_table);
