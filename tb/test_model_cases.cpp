#include <dirent.h>

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "tb_bench.h"

// Protocol-model counterexamples, read from tests/cases/model_*.txt. Cases
// that start with "engine N" belong to the engine unit testbench, every other
// case to one test below, named after its file.
static const char* const TOP_LEVEL_CASES[] = {"swap_core_reset", "fifo_side_reset"};

// CASE FILE
enum class StepKind {
  SendDescriptor, SendIdle, WaitFifo, WaitLocked, StopClock, StartClock, ResetCore, ResetCoreBeforeSwap,
  PolicyWrite, RequestSwap, Engine,
  ExpectNoDoubleTake, ExpectVerdictOrDiscard, ExpectSwapAfterReset, ExpectDoneOnce, ExpectNewEntry
};

struct Pattern {
  StepKind kind;
  const char* text;   // "#" a number, "key=#" a numbered field, "key=a|b" a field from a list
};

static const Pattern PATTERNS[] = {
    {StepKind::SendDescriptor, "np send descriptor tag=# crc=good|bad"},
    {StepKind::SendIdle, "np send idle"},
    {StepKind::WaitFifo, "wait rx_fifo level=#"},
    {StepKind::WaitLocked, "wait rx_locked"},
    {StepKind::StopClock, "stop rx_clk until heartbeat_lost"},
    {StepKind::StartClock, "start rx_clk"},
    {StepKind::ResetCore, "reset core cycles=#"},
    {StepKind::ResetCoreBeforeSwap, "reset core cycles=# before the swap is made"},
    {StepKind::PolicyWrite, "cpu write policy shadow service=# word=0|1"},
    {StepKind::RequestSwap, "cpu request swap"},
    {StepKind::Engine, "engine #"},
    {StepKind::ExpectNoDoubleTake, "expect no descriptor taken twice from the rx fifo"},
    {StepKind::ExpectVerdictOrDiscard, "expect every good descriptor gets one verdict or is counted as discarded"},
    {StepKind::ExpectSwapAfterReset, "expect swap made after the reset ends"},
    {StepKind::ExpectDoneOnce, "expect done event raised once"},
    {StepKind::ExpectNewEntry, "expect every descriptor after the swap reads the new entry of service #"},
};

struct CaseStep {
  StepKind kind;
  int line;
  std::string text;
  std::map<std::string, std::string> fields;   // "" holds a bare number
};

struct CaseFile {
  std::string path;
  bool engine_case = false;
  std::vector<CaseStep> steps;
  std::vector<int> error_lines;
  std::vector<std::string> errors;
};

static std::vector<std::string> split(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

static bool is_number(const std::string& text) {
  return !text.empty() && text.size() <= 9 && std::all_of(text.begin(), text.end(), ::isdigit);
}

static bool match(const Pattern& pattern, const std::vector<std::string>& words, CaseStep& step) {
  std::vector<std::string> expected = split(pattern.text);
  if (expected.size() != words.size()) return false;
  std::map<std::string, std::string> fields;
  for (size_t i = 0; i < words.size(); i++) {
    const std::string& want = expected[i];
    const std::string& word = words[i];
    if (want == "#") {
      if (!is_number(word)) return false;
      fields[""] = word;
      continue;
    }
    auto equals = want.find('=');
    if (equals == std::string::npos) {
      if (word != want) return false;
      continue;
    }
    std::string key = want.substr(0, equals + 1);
    if (word.compare(0, key.size(), key) != 0) return false;
    std::string value = word.substr(key.size());
    std::string allowed = want.substr(key.size());
    if (allowed == "#") {
      if (!is_number(value)) return false;
    } else {
      std::vector<std::string> choices;
      std::stringstream list(allowed);
      for (std::string choice; std::getline(list, choice, '|');) choices.push_back(choice);
      if (std::find(choices.begin(), choices.end(), value) == choices.end()) return false;
    }
    fields[key.substr(0, key.size() - 1)] = value;
  }
  step.kind = pattern.kind;
  step.fields = fields;
  return true;
}

static CaseFile parse_case(const std::string& path) {
  CaseFile parsed;
  parsed.path = path;
  std::ifstream file(path);
  if (!file) {
    parsed.errors.push_back(path + " cannot be read");
    parsed.error_lines.push_back(0);
    return parsed;
  }
  auto reject = [&](int line, const std::string& why) {
    parsed.errors.push_back(path + " line " + std::to_string(line) + ": " + why);
    parsed.error_lines.push_back(line);
  };

  std::string text;
  for (int line = 1; std::getline(file, text); line++) {
    auto hash = text.find('#');
    if (hash != std::string::npos) text.erase(hash);
    std::vector<std::string> words = split(text);
    if (words.empty()) continue;
    if (parsed.engine_case) continue;   // the engine testbench reads the rest

    CaseStep step{StepKind::Engine, line, text, {}};
    bool known = false;
    for (const Pattern& pattern : PATTERNS)
      if (match(pattern, words, step)) {
        known = true;
        break;
      }
    if (!known) {
      reject(line, "not understood: " + text);
      continue;
    }
    if (step.kind == StepKind::Engine) {
      if (parsed.steps.empty()) parsed.engine_case = true;
      else reject(line, "engine is allowed only as the first step");
      continue;
    }
    if (step.kind == StepKind::PolicyWrite && std::stoul(step.fields["service"]) >= 8192)
      reject(line, "no such service");
    if (step.kind == StepKind::ResetCoreBeforeSwap &&
        (parsed.steps.empty() || parsed.steps.back().kind != StepKind::RequestSwap))
      reject(line, "a reset before the swap must follow the swap request");
    parsed.steps.push_back(step);
  }

  if (!parsed.engine_case && parsed.errors.empty()) {
    bool checks = std::any_of(parsed.steps.begin(), parsed.steps.end(),
                              [](const CaseStep& step) { return step.kind >= StepKind::ExpectNoDoubleTake; });
    if (!checks) reject(0, "no expectation, so the case checks nothing");
  }
  return parsed;
}

// CASE RUN
// Every step maps onto one bench action, in file order. Expectations are
// checked after the actions, in file order.
namespace {

struct CaseRun {
  Bench& b;
  const CaseFile& file;
  std::vector<uint32_t> good_tags;
  std::vector<uint32_t> bad_tags;
  uint32_t discarded_before = 0;
  uint64_t double_takes_before = 0;
  uint64_t stop_ps = 0;
  uint64_t back_ps = 0;
  uint64_t reset_start_ps = 0;
  int resets_before = 0;
  bool active_before = false;
  std::map<uint16_t, ddos::Policy> written;          // committed to the shadow by the case
  std::map<uint16_t, ddos::Policy> replaced;         // the active entries they replace
  std::map<uint16_t, uint32_t> low_word;
  bool swap_requested = false;
  uint64_t source_base;

  CaseRun(Bench& bench, const CaseFile& parsed, uint64_t base) : b(bench), file(parsed), source_base(base) {}

  void fail_step(const CaseStep& step, const std::string& why) {
    fail(file.path + " line " + std::to_string(step.line) + " (" + step.text + "): " + why);
  }

  // A wait step first lets the last bit of every frame of the case reach the
  // pins. The sender reports a frame at its last data change, ahead of the
  // clock edge that carries the bit.
  void all_sent(const CaseStep& step) {
    auto sent = [&] {
      for (const auto* tags : {&good_tags, &bad_tags})
        for (uint32_t tag : *tags)
          if (!b.score.record(tag) || b.score.record(tag)->last_bit_ps >= b.sim.now_ps()) return false;
      return true;
    };
    if (!wait_for(sent, 50e3)) fail_step(step, "frames of the case not sent within 50 us");
  }

  void core_reset(const CaseStep& step, bool forced) {
    unsigned cycles = std::stoul(step.fields.at("cycles"));
    if (!forced) {
      reset_start_ps = b.sim.now_ps();
      resets_before = core_watch->core_resets;
      b.score.recent_since(reset_start_ps - 5000000);
      b.cpu.write(reg::CONTROL, reg::CONTROL_CORE_RESET);
    }
    if (!wait_for([&] { return core_watch->core_resets > resets_before && !b.sim.top->core_rst_tap; }, 5e3)) {
      fail_step(step, "no core reset");
      return;
    }
    if (core_watch->core_resets != resets_before + 1) fail_step(step, "more than one core reset");
    double length_ns = (core_watch->reset_fall_ps - core_watch->reset_rise_ps) / 1e3;
    if (length_ns < cycles * 15.0) fail_step(step, "reset shorter than " + std::to_string(cycles) + " cycles");
    if (!b.cpu.wait_ready(10e3)) fail_step(step, "SPI status byte never read 0xA0 after the core reset");
    b.score.mark_in_flight_lost(reset_start_ps - 2000000, core_watch->reset_fall_ps + 300000);
    std::printf("  line %d: core reset %.0f ns long\n", step.line, length_ns);
  }

  void act(size_t index) {
    const CaseStep& step = file.steps[index];
    switch (step.kind) {
      case StepKind::SendDescriptor: {
        Source source = sources_from(source_base, 1)[0];
        source_base = source.address + 1 + (uint64_t(source.vrf) << 48);
        ddos::Descriptor d = descriptor(Kind::Syn, source, 1);
        bool good = step.fields.at("crc") == "good";
        (good ? good_tags : bad_tags).push_back(d.tag);
        b.sender.queue(d, good);
        break;
      }
      case StepKind::SendIdle:
        // The next frame load finds the queue empty, so exactly one idle frame goes out.
        wait_for([&] { return b.sender.queued() == 0; }, 50e3);
        b.sim.run_for_ns(DESCRIPTOR_FRAME_UI * NOMINAL_UI_PS / 1e3 * 1.5);
        break;
      case StepKind::WaitFifo: {
        unsigned level = std::stoul(step.fields.at("level"));
        all_sent(step);
        if (!wait_for([&] { return b.sim.top->rx_fifo_level_tap >= level; }, 2e3))
          fail_step(step, "RX FIFO level never reached");
        else
          std::printf("  line %d: RX FIFO holds %u at %.3f us\n", step.line, b.sim.top->rx_fifo_level_tap,
                      b.sim.now_ps() / 1e6);
        break;
      }
      case StepKind::StopClock:
        stop_ps = b.sim.now_ps();
        b.sender.stop_clock(stop_ps, 1e6);
        if (!wait_for([&] { return !b.sim.top->rx_clock_present_tap; }, 5e3))
          fail_step(step, "heartbeat loss not seen within 5 us");
        break;
      case StepKind::StartClock:
        back_ps = b.sim.now_ps();
        b.sender.stop_clock(back_ps, 0);
        std::printf("  line %d: clock stopped for %.2f us\n", step.line, (back_ps - stop_ps) / 1e6);
        break;
      case StepKind::WaitLocked: {
        uint64_t locked = wait_rx_lock(RESYNC_LIMIT_NS);
        if (!locked) fail_step(step, "no lock within 50 us");
        else if (back_ps) std::printf("  line %d: lock %.2f us after the clock's return\n", step.line, (locked - back_ps) / 1e6);
        if (stop_ps) b.score.mark_in_flight_lost(stop_ps - 1000000, (locked ? locked : b.sim.now_ps()) + 500000);
        break;
      }
      case StepKind::ResetCore:
        core_reset(step, false);
        break;
      case StepKind::ResetCoreBeforeSwap:
        core_reset(step, true);
        if (!core_watch->swap_pending_at_reset) fail_step(step, "the swap was made before the reset rose");
        break;
      case StepKind::PolicyWrite: {
        uint16_t service = static_cast<uint16_t>(std::stoul(step.fields.at("service")));
        if (!written.count(service)) {
          ddos::Policy old = b.score.active().entries[service];
          ddos::Policy fresh = make_policy(true, 256, 8);
          if (ddos::policy_pack(fresh) == ddos::policy_pack(old)) fresh = make_policy(true, 128, 4);
          replaced[service] = old;
          written[service] = fresh;
        }
        uint64_t bits = ddos::policy_pack(written[service]);
        if (step.fields.at("word") == "0") {
          b.cpu.write(reg::POLICY + 2 * service, static_cast<uint32_t>(bits));
          low_word[service] = static_cast<uint32_t>(bits);
        } else {
          if (!low_word.count(service)) fail_step(step, "high word written before the low word");
          b.cpu.write(reg::POLICY + 2 * service + 1, static_cast<uint32_t>(bits >> 32));
          b.score.shadow().entries[service] = written[service];
        }
        break;
      }
      case StepKind::RequestSwap: {
        bool reset_behind = index + 1 < file.steps.size() &&
                            file.steps[index + 1].kind == StepKind::ResetCoreBeforeSwap;
        active_before = b.sim.top->active_copy_tap;
        resets_before = core_watch->core_resets;
        reset_start_ps = b.sim.now_ps();
        b.score.recent_since(reset_start_ps - 5000000);
        b.score.swap_started();
        swap_requested = true;
        if (reset_behind) b.sim.top->reset_on_swap = 1;
        b.cpu.write(reg::SWAP, 1);
        b.sim.run_for_ns(1000);
        b.sim.top->reset_on_swap = 0;
        break;
      }
      default:
        break;
    }
  }

  // The CPU waits for the swap as the model's CPU waits for its done event.
  void finish_swap() {
    if (!swap_requested) return;
    if (!wait_for([&] { return !b.sim.top->swap_pending_tap; }, 20e3)) {
      fail(file.path + ": swap never made");
      return;
    }
    b.score.swap_finished();
  }

  void check(const CaseStep& step) {
    switch (step.kind) {
      case StepKind::ExpectNoDoubleTake: {
        int taken = 0;
        for (uint32_t tag : good_tags) taken += static_cast<int>(taken_tags.count(tag));
        if (double_takes != double_takes_before)
          fail_step(step, std::to_string(double_takes - double_takes_before) + " descriptors taken twice");
        if (taken == 0) fail_step(step, "no descriptor of the case was taken, so nothing was checked");
        break;
      }
      case StepKind::ExpectVerdictOrDiscard: {
        uint32_t discarded = b.cpu.read(reg::COUNT_DISCARDED) - discarded_before;
        uint32_t answered = 0, unanswered = 0;
        for (uint32_t tag : good_tags) {
          const SentDescriptor* record = b.score.record(tag);
          if (record && record->verdicts == 1) answered++;
          else if (!record || record->verdicts == 0) unanswered++;
        }
        // Frames cut by the clock stop never reach the scoreboard, so the count can be higher.
        if (unanswered > discarded)
          fail_step(step, std::to_string(unanswered) + " good descriptors without a verdict, " +
                              std::to_string(discarded) + " counted as discarded");
        std::printf("  line %d: %u of %zu good descriptors answered, %u counted as discarded\n", step.line, answered,
                    good_tags.size(), discarded);
        break;
      }
      case StepKind::ExpectSwapAfterReset:
        if (core_watch->core_resets != resets_before + 1) fail_step(step, "no single core reset during the swap");
        else if (!core_watch->swap_pending_at_reset) fail_step(step, "swap made before the reset");
        if (b.sim.top->swap_pending_tap) fail_step(step, "swap still pending");
        if (b.sim.top->active_copy_tap == active_before) fail_step(step, "active copy unchanged");
        break;
      case StepKind::ExpectDoneOnce: {
        constexpr uint32_t EVENT_HEAD = reg::EVENT_STATUS + 2;
        constexpr uint32_t EVENT_TAIL = reg::EVENT_STATUS + 3;
        constexpr uint32_t EVENT_RECORDS = reg::EVENT_STATUS + 0x800;
        uint32_t head = b.cpu.read(EVENT_HEAD) & 0x7FF;
        uint32_t tail = b.cpu.read(EVENT_TAIL) & 0x7FF;
        uint32_t done = 0;
        for (uint32_t index = tail; index != head; index = (index + 1) & 0x7FF) {
          uint32_t word = b.cpu.read(EVENT_RECORDS + 2 * (index & 0x3FF));
          if (word >> 27 == static_cast<uint32_t>(reg::EV_SWAP_DONE)) done += word & 0xFFFFFF;
        }
        b.cpu.write(EVENT_TAIL, head);
        if (!(b.cpu.read(reg::EVENT_STATUS) >> reg::EV_SWAP_DONE & 1)) fail_step(step, "EV_SWAP_DONE not set");
        if (done != 1) fail_step(step, "EV_SWAP_DONE counted " + std::to_string(done) + " times in the event log");
        break;
      }
      case StepKind::ExpectNewEntry: {
        uint16_t service = static_cast<uint16_t>(std::stoul(step.fields.at("")));
        if (!written.count(service)) {
          fail_step(step, "the case wrote no entry for this service");
          break;
        }
        // The scoreboard holds only the new entry now, so it checks every op and verdict against it.
        std::vector<ddos::Descriptor> sent;
        for (const Source& source : sources_from(source_base + 0x1000, 20)) {
          sent.push_back(descriptor(Kind::Syn, source, service));
          b.sender.queue(sent.back());
        }
        drain();
        int differ = 0, answered = 0;
        for (const ddos::Descriptor& d : sent) {
          const SentDescriptor* record = b.score.record(d.tag);
          answered += record && record->verdicts == 1;
          ddos::FrontResult old_result = ddos::front(b.key, d, replaced[service], 0, false);
          ddos::FrontResult new_result = ddos::front(b.key, d, written[service], 0, false);
          if (old_result.to_table != new_result.to_table || old_result.op.rate_limit != new_result.op.rate_limit)
            differ++;
        }
        if (answered != static_cast<int>(sent.size()))
          fail_step(step, std::to_string(answered) + " of " + std::to_string(sent.size()) + " answered");
        if (differ == 0) fail_step(step, "the old entry would give the same ops, so the check shows nothing");
        break;
      }
      default:
        break;
    }
  }

  void run() {
    // consume the event records of earlier tests
    b.cpu.write(reg::EVENT_STATUS + 3, b.cpu.read(reg::EVENT_STATUS + 2));
    discarded_before = b.cpu.read(reg::COUNT_DISCARDED);
    double_takes_before = double_takes;
    double saved = b.sender.rate_per_second;
    b.sender.rate_per_second = 1e9;

    // Before a swap, the shadow is brought level with the active copy so that
    // the swap changes only the entries that the case writes.
    bool swaps = std::any_of(file.steps.begin(), file.steps.end(),
                             [](const CaseStep& step) { return step.kind == StepKind::RequestSwap; });
    if (swaps) {
      for (const auto& [service, policy] : POLICIES) {
        uint64_t bits = ddos::policy_pack(b.score.active().entries[service]);
        b.cpu.write(reg::POLICY + 2 * service, {static_cast<uint32_t>(bits), static_cast<uint32_t>(bits >> 32)});
        b.score.shadow().entries[service] = b.score.active().entries[service];
      }
    }

    for (size_t index = 0; index < file.steps.size(); index++)
      if (file.steps[index].kind < StepKind::ExpectNoDoubleTake) act(index);
    finish_swap();
    drain();
    b.sender.rate_per_second = saved;
    for (const CaseStep& step : file.steps)
      if (step.kind >= StepKind::ExpectNoDoubleTake) check(step);
  }
};

}  // namespace

static std::string case_folder() { return plusarg("cases", "tests/cases"); }

static void run_case(const std::string& name, uint64_t source_base) {
  CaseFile parsed = parse_case(case_folder() + "/model_" + name + ".txt");
  for (const std::string& error : parsed.errors) fail(error);
  if (parsed.engine_case) fail(parsed.path + " is an engine unit testbench case");
  if (!parsed.errors.empty() || parsed.engine_case) return;
  std::printf("%s: %zu steps\n", parsed.path.c_str(), parsed.steps.size());
  LossCounts before = read_loss_counts();
  uint32_t first_tag = bench->next_tag;
  CaseRun run(*bench, parsed, source_base);
  run.run();
  check_losses(name, first_tag, before);
}

// CASE FILE CHECKS
// Every model case is read by some test, and a bad case file is rejected on
// exactly the lines marked "# unparsed" in it.
static void test_case_files() {
  std::vector<std::string> names;
  if (DIR* folder = opendir(case_folder().c_str())) {
    while (dirent* entry = readdir(folder)) {
      std::string file = entry->d_name;
      if (file.rfind("model_", 0) == 0 && file.size() > 10 && file.substr(file.size() - 4) == ".txt")
        names.push_back(file);
    }
    closedir(folder);
  }
  std::sort(names.begin(), names.end());
  if (names.empty()) fail("no model_*.txt case in " + case_folder());
  for (const std::string& file : names) {
    CaseFile parsed = parse_case(case_folder() + "/" + file);
    std::string name = file.substr(6, file.size() - 10);
    bool top_level = std::find(std::begin(TOP_LEVEL_CASES), std::end(TOP_LEVEL_CASES), name) !=
                     std::end(TOP_LEVEL_CASES);
    if (parsed.engine_case) {
      std::printf("case_files: %s is read by the engine unit testbench\n", file.c_str());
      if (top_level) fail(file + " is an engine case but is bound to a top-level test");
    } else if (top_level) {
      std::printf("case_files: %s is read by the top-level test %s\n", file.c_str(), name.c_str());
      for (const std::string& error : parsed.errors) fail(error);
    } else {
      fail(file + " is read by no test");
    }
  }

  std::string bad = case_folder() + "/bad_model_case.txt";
  std::ifstream file(bad);
  std::vector<int> marked;
  std::string text;
  for (int line = 1; std::getline(file, text); line++)
    if (text.find("# unparsed") != std::string::npos) marked.push_back(line);
  CaseFile parsed = parse_case(bad);
  std::vector<int> rejected = parsed.error_lines;
  std::sort(rejected.begin(), rejected.end());
  if (marked.empty()) fail(bad + " is missing or marks no line");
  else if (rejected != marked) fail("the case reader rejected other lines of " + bad + " than those marked");
  for (const std::string& error : parsed.errors) std::printf("case_files: rejected as expected, %s\n", error.c_str());
}

static RegisterTest register_swap_core_reset("swap_core_reset", 430, [] { run_case("swap_core_reset", 0x13000000); });
static RegisterTest register_fifo_side_reset("fifo_side_reset", 440, [] { run_case("fifo_side_reset", 0x14000000); });
static RegisterTest register_case_files("case_files", 450, test_case_files);
