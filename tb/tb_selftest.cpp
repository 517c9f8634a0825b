#include <cstdio>
#include <string>

#include "tb_link.h"
#include "tb_scoreboard.h"

namespace tb {

// Serializes verdict frames onto fake pins and feeds the receiver edge by edge.
struct Loopback {
  uint8_t clock = 0;
  uint8_t data = 0;
  Scoreboard score;
  NpReceiver receiver{&clock, &data, score};
  uint64_t time_ps = 1000000;
  uint64_t scrambler = ~0ull;

  void send(const std::vector<uint64_t>& words, int flip_bit = -1) {
    std::vector<uint8_t> bits = verdict_frame(words, scrambler);
    if (flip_bit >= 0) bits[flip_bit] ^= 1;
    for (int ui = 0; ui < VERDICT_FRAME_UI; ui++) {
      data = 0;
      for (int lane = 0; lane < TX_LANES; lane++) data |= static_cast<uint8_t>(bits[ui * TX_LANES + lane] << lane);
      clock = !clock;
      receiver.observe(time_ps);
      while (receiver.next_ps() <= time_ps + 2083) receiver.fire(receiver.next_ps());
      time_ps += 2083;
    }
  }
};

static ddos::Descriptor selftest_descriptor(uint32_t tag) {
  ddos::Descriptor descriptor;
  descriptor.source = 0x0A000000 + tag;
  descriptor.service = 1;
  descriptor.flags = 0x01;
  descriptor.tag = tag;
  return descriptor;
}

// Returns the number of cases in which the checker did not react as it must.
int link_selftest() {
  int misses = 0;
  auto expect = [&](bool condition, const char* name) {
    std::printf("selftest %s: %s\n", name, condition ? "as expected" : "MISSED");
    if (!condition) misses++;
  };

  Loopback loop;
  ddos::Policy policy;
  policy.enable = true;
  policy.rate_limit = 512;
  policy.half_open_limit = 16;
  loop.score.shadow().entries[1] = policy;
  loop.score.swap_started();
  loop.score.swap_finished();
  std::array<uint32_t, 4> key = {1, 2, 3, 4};
  loop.score.set_key(key);
  loop.score.key_settled();

  for (int i = 0; i < 8; i++) loop.send({});
  expect(loop.receiver.locked(), "lock on idle frames");

  // a lookup verdict and an immediate verdict, both right
  ddos::Descriptor first = selftest_descriptor(1);
  ddos::Descriptor second = selftest_descriptor(2);
  second.flags = 0x02;
  loop.score.sent(first, true, loop.time_ps);
  loop.score.sent(second, true, loop.time_ps);
  loop.score.time_base_cycles = 5 * loop.score.time_base.tick_cycles();
  ddos::FrontResult result = ddos::front(key, first, policy, 5, false);
  loop.score.op_accepted(result.bank, result.op, loop.time_ps);
  ddos::Verdict right;
  right.tag = 1;
  right.code = ddos::PASS;
  right.reason = ddos::NEW;
  right.service = 1;
  ddos::Verdict immediate = ddos::front(key, second, policy, 5, false).verdict;
  loop.send({ddos::verdict_word(right), ddos::verdict_word(immediate)});
  loop.send({});
  expect(loop.score.errors() == 0 && loop.score.verdicts_received == 2, "right verdicts accepted");

  // AGE ops off the time base or off the sweep
  ddos::Op age;
  age.kind = ddos::OP_AGE;
  age.now = 6;
  int errors = loop.score.errors();
  loop.score.op_accepted(0, age, loop.time_ps);
  expect(loop.score.errors() == errors + 1, "wrong tick caught");
  age.now = 5;
  age.bucket = 2;
  errors = loop.score.errors();
  loop.score.op_accepted(0, age, loop.time_ps);
  expect(loop.score.errors() == errors + 1, "AGE op off the sweep caught");

  // AGE ops around a core reset: the sweep must go back to the oldest one not
  // finished, and a pulse in the reset's first cycle finishes its op
  Scoreboard sweep;
  sweep.time_base_cycles = 5 * sweep.time_base.tick_cycles();
  ddos::Op aged;
  aged.kind = ddos::OP_AGE;
  aged.now = 5;
  for (aged.bucket = 0; aged.bucket < 3; aged.bucket++) sweep.op_accepted(1, aged, loop.time_ps);
  for (int op = 0; op < 3; op++) sweep.op_done(1, loop.time_ps);
  sweep.age_written(1, loop.time_ps);
  sweep.core_reset_started(false);
  sweep.age_written(1, loop.time_ps);
  errors = sweep.errors();
  aged.bucket = 2;
  sweep.op_accepted(1, aged, loop.time_ps);
  expect(sweep.errors() == errors && sweep.age_repeats == 1, "decided AGE op repeated, written ones not");

  sweep.core_reset_started(false);
  aged.bucket = 3;
  sweep.op_accepted(1, aged, loop.time_ps);
  expect(sweep.errors() == errors + 1, "decided AGE op not repeated after a core reset caught");

  sweep.core_reset_started(false);
  sweep.op_accepted(1, aged, loop.time_ps);
  expect(sweep.errors() == errors + 1 && sweep.age_repeats == 3, "lost AGE op repeated accepted");

  sweep.op_done(1, loop.time_ps);
  sweep.age_written(1, loop.time_ps);
  sweep.core_reset_started(false);
  sweep.op_accepted(1, aged, loop.time_ps);
  expect(sweep.errors() == errors + 2, "repeat of a finished AGE op caught");

  sweep.core_reset_started(false);
  sweep.op_done(1, loop.time_ps);
  expect(sweep.errors() == errors + 3, "op_done with no op outstanding caught");
  sweep.age_written(1, loop.time_ps);
  sweep.age_written(1, loop.time_ps);
  expect(sweep.errors() == errors + 4, "age_written with no AGE op unfinished caught");

  // wrong code, duplicate, unknown tag, broken check code, late verdict
  ddos::Descriptor third = selftest_descriptor(3);
  loop.score.sent(third, true, loop.time_ps);
  result = ddos::front(key, third, policy, 5, false);
  loop.score.op_accepted(result.bank, result.op, loop.time_ps);
  ddos::Verdict wrong = right;
  wrong.tag = 3;
  wrong.code = ddos::DROP;
  errors = loop.score.errors();
  loop.send({ddos::verdict_word(wrong)});
  expect(loop.score.errors() == errors + 1, "wrong code caught");

  errors = loop.score.errors();
  loop.send({ddos::verdict_word(right)});
  expect(loop.score.errors() == errors + 1, "duplicate caught");

  errors = loop.score.errors();
  ddos::Verdict stranger = right;
  stranger.tag = 99;
  loop.send({ddos::verdict_word(stranger)});
  expect(loop.score.errors() == errors + 1, "unknown tag caught");

  errors = loop.score.errors();
  ddos::Descriptor fourth = selftest_descriptor(4);
  loop.score.sent(fourth, true, loop.time_ps);
  loop.send({ddos::verdict_word(ddos::shed_verdict(fourth, policy))}, 20);
  expect(loop.score.errors() == errors + 1, "broken check code caught");

  errors = loop.score.errors();
  ddos::Descriptor fifth = selftest_descriptor(5);
  loop.score.sent(fifth, true, loop.time_ps - LATENCY_LIMIT_PS - 200000);
  loop.send({ddos::verdict_word(ddos::shed_verdict(fifth, policy))});
  expect(loop.score.errors() == errors + 1, "late verdict caught");

  errors = loop.score.errors();
  ddos::Descriptor sixth = selftest_descriptor(6);
  loop.score.sent(sixth, false, loop.time_ps);
  ddos::Verdict for_bad = ddos::shed_verdict(sixth, policy);
  loop.send({ddos::verdict_word(for_bad)});
  expect(loop.score.errors() == errors + 1, "verdict for a bad CRC caught");

  // the fourth descriptor's verdict never arrived in good shape
  errors = loop.score.errors();
  loop.score.final_check(loop.time_ps);
  expect(loop.score.errors() == errors + 1, "missing verdict caught");
  return misses;
}

}  // namespace tb
