#include <cstdio>

#include "tb_bench.h"

// Review case DR-11: at least one AGE op every 254 core cycles in each bank,
// on the bucket after the previous one, while both banks carry lookups at
// 20M/s. The sweep time is the bank's 524,288 buckets at the longest interval.
static void test_aging_period() {
  Bench& b = *bench;
  std::vector<Source> pool = sources_from(0x18000000, 256);
  Source flooder = sources_from(0xC6336480, 1)[0];
  age_monitor.restart();

  for (int i = 0; i < 3000; i++) {
    uint64_t pick = b.random() % 10;
    const Source source = pick < 5 ? random_source() : pick < 8 ? pool[b.random() % pool.size()] : flooder;
    b.sender.queue(descriptor(pick == 9 ? Kind::Complete : Kind::Syn, source, 1));
  }
  drain();

  age_monitor.check("aging_period", 30);
  std::printf("%s", age_monitor.summary().c_str());
}

static RegisterTest register_aging_period("aging_period", 420, test_aging_period);
