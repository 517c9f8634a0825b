#include <algorithm>
#include <chrono>
#include <cstdio>

#include "svdpi.h"
#include "tb_bench.h"
#include "verilated.h"

namespace tb {
int link_selftest();
}

static const std::set<std::string> PINS_ONLY_TESTS = {"smoke"};

// A shard k/N runs power-on and every Nth test of the CI set, so that the CI
// set can run as N processes side by side.
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  std::string selected = plusarg("test", "smoke");
  int shard = 0, shards = 1;
  std::string shard_arg = plusarg("shard", "0/1");
  if (std::sscanf(shard_arg.c_str(), "%d/%d", &shard, &shards) != 2 || shards < 1 || shard < 0 || shard >= shards) {
    std::printf("bad +shard=%s\n0 passed, 1 failed\n", shard_arg.c_str());
    return 1;
  }

  int passed = 0, failed = 0;
  if (selected == "selftest" || (selected == "ci" && shard == 0)) {
    int misses = link_selftest();
    std::printf("TEST selftest %s\n", misses == 0 ? "PASS" : "FAIL");
    (misses == 0 ? passed : failed)++;
    if (selected == "selftest") {
      std::printf("%d passed, %d failed\n", passed, failed);
      return failed == 0 ? 0 : 1;
    }
  }

  std::vector<TestEntry> tests = test_registry();
  std::stable_sort(tests.begin(), tests.end(), [](const TestEntry& a, const TestEntry& b) { return a.rank < b.rank; });
  std::vector<TestEntry> wanted;
  int ci_index = 0;
  for (const TestEntry& test : tests) {
    if (selected == "ci" && test.in_ci && ci_index++ % shards == shard) wanted.push_back(test);
    if (selected == test.name) wanted.push_back(test);
  }
  if (wanted.empty() && selected != "ci") {
    std::printf("no test named %s\n0 passed, 1 failed\n", selected.c_str());
    return 1;
  }

  // The netlist keeps none of the internal signals that the taps read, so
  // only tests that need no tap run there.
  bench = new Bench(argc, argv);
  bench->pins_only = NETLIST_BUILD || plusarg("pins_only", "0") != "0";
  bench->score.predict_at_send = bench->pins_only;
  for (const TestEntry& test : wanted) {
    if (bench->pins_only && PINS_ONLY_TESTS.count(test.name) == 0) {
      std::printf("test %s needs the internal taps and cannot run on pins only\n0 passed, 1 failed\n",
                  test.name.c_str());
      return 1;
    }
  }
  SramWatch sram_watch(*bench);
  bench->sim.add(&sram_watch);
  core_watch = new CoreWatch(*bench);
  if (!bench->pins_only) bench->sim.add(core_watch);
  svSetScope(svGetScopeFromName("TOP.tb_top"));

  auto wall_start = std::chrono::steady_clock::now();
  power_on();

  // Planted faults in the testbench's own expectations, to see the checks fail.
  std::string plant = plusarg("plant", "");
  if (plant == "latency") bench->score.latency_limit_ps = 500000;
  if (plant == "policy") bench->score.active_now().entries[2].rate_limit = 47;
  if (plant == "losses") loss_count_plant = 1;
  if (plant == "port_counts") port_count_plant = 2;
  double setup_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  bool setup_ok = bench->score.errors() == 0 && !bench->cpu.failed;
  std::printf("TEST power_on %s (%.1f us simulated in %.1f s, %llu steps)\n", setup_ok ? "PASS" : "FAIL",
              bench->sim.now_ps() / 1e6, setup_seconds, (unsigned long long)bench->sim.steps);
  (setup_ok ? passed : failed)++;

  // Every test runs even after a failure, so a miss does not hide the rest.
  for (const TestEntry& test : wanted) {
    int errors_before = bench->score.errors();
    bench->cpu.failed = false;
    bench->score.test_max_latency_ps = 0;
    auto start = std::chrono::steady_clock::now();
    double start_us = bench->sim.now_ps() / 1e6;
    uint64_t start_steps = bench->sim.steps;
    uint64_t lost_before = bench->score.lost;
    test.run();
    bench->score.final_check(bench->sim.now_ps());
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    double simulated_us = bench->sim.now_ps() / 1e6 - start_us;
    bool ok = bench->score.errors() == errors_before && !bench->cpu.failed;
    std::printf("TEST %s %s (%.1f us simulated in %.1f s, %.0f core cycles/s, %llu steps, worst latency %.1f ns, "
                "%llu lost in marked windows)\n",
                test.name.c_str(), ok ? "PASS" : "FAIL", simulated_us, seconds, simulated_us * 66.667 / seconds,
                (unsigned long long)(bench->sim.steps - start_steps), bench->score.test_max_latency_ps / 1000.0,
                (unsigned long long)(bench->score.lost - lost_before));
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }

  double total_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("scoreboard: %llu sent, %llu verdicts, %llu ops (%llu AGE, %llu AGE repeated after a core reset), "
              "%llu lost to drops or resets, worst latency %.1f ns, %.1f us simulated in %.1f s\n",
              (unsigned long long)bench->score.descriptors_sent, (unsigned long long)bench->score.verdicts_received,
              (unsigned long long)bench->score.ops_seen, (unsigned long long)bench->score.age_ops,
              (unsigned long long)bench->score.age_repeats,
              (unsigned long long)bench->score.lost, bench->score.max_latency_ps / 1000.0,
              bench->sim.now_ps() / 1e6, total_seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  delete bench;
  return failed == 0 ? 0 : 1;
}
