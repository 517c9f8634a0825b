#include <algorithm>
#include <cstdio>

#include "tb_bench.h"

namespace {

// A port count read over SPI, with the times at which its transfer started
// and ended.
struct PortRead {
  uint8_t port;
  uint32_t value;
  uint64_t start_ps;
  uint64_t end_ps;
};

using PortValues = std::array<uint32_t, 256>;

PortValues model_port_counts() {
  PortValues values;
  for (unsigned port = 0; port < 256; port++) values[port] = expected_port_count(static_cast<uint8_t>(port));
  return values;
}

std::vector<uint32_t> port_pattern(uint32_t seed) {
  std::vector<uint32_t> values(256);
  for (uint32_t port = 0; port < 256; port++) values[port] = seed * (port + 1) ^ (port << 24);
  return values;
}

// Words past port 255 read zero and are returned in the second vector.
std::vector<uint32_t> read_ports(unsigned first, size_t count, std::vector<PortRead>& reads) {
  Bench& b = *bench;
  uint64_t start = b.sim.now_ps();
  std::vector<uint32_t> values = b.cpu.read(reg::PORT_COUNTS + first, count);
  uint64_t end = b.sim.now_ps();
  std::vector<uint32_t> beyond;
  for (size_t i = 0; i < values.size(); i++) {
    if (first + i < 256) reads.push_back({static_cast<uint8_t>(first + i), values[i], start, end});
    else beyond.push_back(values[i]);
  }
  for (uint32_t value : beyond)
    if (value) fail("counter window offset past port 255 reads " + std::to_string(value));
  return values;
}

bool counted_cookie(const SentDescriptor* record) {
  return record && record->counted && ddos::cookie_handshake(record->descriptor.flags);
}

// Every read must be a value that its port's count passed through while the
// transfer ran. That is the base plus k, where k is at least the number of
// the port's cookie handshakes counted before the transfer started and at
// most the number counted before it ended. A verdict takes its count slot
// before the TX FIFO takes it, so the time of its TX FIFO write orders it
// against the read. Consecutive reads of one port must also never step back
// except by a wrap.
int check_reads(const std::string& label, const std::vector<PortRead>& reads, const PortValues& base,
                uint32_t first_tag, uint32_t plant) {
  Bench& b = *bench;
  std::array<std::vector<uint64_t>, 256> written;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!counted_cookie(record)) continue;
    auto found = verdict_written_ps.find(tag);
    if (found == verdict_written_ps.end()) fail(label + ": verdict of tag " + std::to_string(tag) + " never written");
    else written[record->descriptor.port].push_back(found->second);
  }
  for (auto& times : written) std::sort(times.begin(), times.end());

  int outside = 0, moving = 0, stepped_back = 0;
  std::array<bool, 256> seen{};
  std::array<uint32_t, 256> last{};
  for (const PortRead& read : reads) {
    const std::vector<uint64_t>& times = written[read.port];
    uint32_t low = static_cast<uint32_t>(std::lower_bound(times.begin(), times.end(), read.start_ps) - times.begin());
    uint32_t high = static_cast<uint32_t>(std::upper_bound(times.begin(), times.end(), read.end_ps) - times.begin());
    low += plant;
    high += plant;
    moving += high > low;
    uint32_t advance = read.value - base[read.port];
    if (advance < low || advance > high) {
      if (++outside <= 8)
        fail(label + ": port " + std::to_string(read.port) + " read " + std::to_string(read.value) + " at " +
             std::to_string(read.start_ps / 1000) + " ns, its count passed only " + std::to_string(base[read.port] + low) +
             " to " + std::to_string(base[read.port] + high) + " during the transfer");
    }
    if (seen[read.port] && read.value - last[read.port] >= 0x80000000u) {
      if (++stepped_back <= 4)
        fail(label + ": port " + std::to_string(read.port) + " read " + std::to_string(read.value) + " after " +
             std::to_string(last[read.port]));
    }
    seen[read.port] = true;
    last[read.port] = read.value;
  }
  std::printf("%s: %zu port count reads, %d of them while the count moved, %d outside the model's values, "
              "%d stepped back\n",
              label.c_str(), reads.size(), moving, outside, stepped_back);
  return outside + stepped_back;
}

// A service that the active policy copy leaves disabled, 3 unless a test enabled it.
uint16_t disabled_service() {
  for (uint16_t service = 3; service < 64; service++)
    if (!bench->score.active().entries[service].enable) return service;
  fail("no disabled service among 3 to 63");
  return 3;
}

struct ServiceCounts {
  std::vector<uint16_t> services;
  std::vector<uint32_t> read;
  std::vector<uint32_t> model;
};

ServiceCounts service_counts(const std::vector<uint16_t>& services) {
  ServiceCounts counts;
  counts.services = services;
  for (uint16_t service : services) {
    std::vector<uint32_t> words = bench->cpu.read(reg::COUNTERS + 4 * service, 3);
    for (uint8_t code = 0; code < 3; code++) {
      counts.read.push_back(words[code]);
      counts.model.push_back(bench->score.counts.service(service, code));
    }
  }
  return counts;
}

// Each service counter must have moved exactly as the model's.
void check_service_counts(const std::string& label, const ServiceCounts& before) {
  ServiceCounts after = service_counts(before.services);
  for (size_t i = 0; i < after.read.size(); i++) {
    uint32_t moved = after.read[i] - before.read[i];
    uint32_t expected = after.model[i] - before.model[i];
    if (moved != expected)
      fail(label + ": counter of service " + std::to_string(before.services[i / 3]) + " code " +
           std::to_string(i % 3) + " moved by " + std::to_string(moved) + ", model by " + std::to_string(expected));
  }
}

void run_reads_until_quiet(const std::function<void()>& read_step, double timeout_ns) {
  Bench& b = *bench;
  uint64_t end = b.sim.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  while ((b.sender.queued() > 0 || b.score.waiting() > 0) && b.sim.now_ps() < end && !b.cpu.failed) read_step();
}

}  // namespace

// COOKIE_ACK descriptors that are not cookie handshakes, and cookie
// handshakes with the flags that may take either value
static const uint8_t NOT_COUNTED[] = {
    0x41, 0x53, 0x43,         // SYN; SYN, ACK, HS_VALID; SYN, ACK
    0x56, 0x5E, 0x44, 0x4C,   // RST, ACK, HS_VALID; the same with FIN; RST; RST, FIN
    0x42, 0x4A, 0x50,         // ACK without HS_VALID; the same with FIN; HS_VALID without ACK
    0x40, 0x48,               // COOKIE_ACK alone; FIN
    0x12, 0x1A,               // ACK, HS_VALID without COOKIE_ACK; the same with FIN
};

static const uint8_t COUNTED[] = {0x52, 0x5A, 0xD2};   // plain, FIN, reserved bit 7

// PORT COUNTS
// Cookie handshakes from all 256 ports among descriptors that must not be
// counted, then at a shed bank and during a clear, and back to back from one
// port at the full descriptor rate with its count read all the while. The
// port counts start from a written pattern, and at the end every one must
// equal the model's.
static void test_port_counts() {
  Bench& b = *bench;

  // Planted faults beside the model count's: the read windows moved up by
  // one, and the one-port section left out.
  bool plant = plusarg("plant", "") == "port_counts";
  uint32_t window_plant = plant ? 1 : 0;
  bool plant_cases = plant;
  const uint8_t busy_port = 0xA5;
  const uint16_t busy_service = busy_port >> 2;   // named by bits 14:2 of the port's offset
  const uint32_t busy_lane = reg::COUNTERS + busy_port;   // service 41 code 1, whose bits 7:0 name the port
  const uint16_t disabled = disabled_service();
  drain();

  // START
  // A burst over all 256 counts takes 410 us at the SPI limit, so only a
  // quarter of them is set here, and the rest start from the model's counts
  // since power-on.
  std::vector<uint32_t> pattern = port_pattern(0x9E3779B9);
  b.cpu.write(reg::PORT_COUNTS + 0x80, std::vector<uint32_t>(pattern.begin() + 0x80, pattern.begin() + 0xC0));
  PortValues base = model_port_counts();
  ServiceCounts services_before = service_counts({1, disabled, 4, busy_service});
  LossCounts losses_before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  PortSlotMonitor slots_before = port_slots;
  std::vector<PortRead> reads;

  // ALL PORTS
  // Two cookie handshakes from each port on the table's services, one to the
  // disabled service for every fourth port, and on every port one COOKIE_ACK
  // descriptor that is not counted, in a shuffled order. A cookie handshake
  // at 12 modulo 24 goes out with a bad CRC, so never four in a row.
  std::vector<ddos::Descriptor> mixed;
  std::vector<bool> crc_good;
  auto add = [&](const ddos::Descriptor& d, bool good = true) {
    mixed.push_back(d);
    crc_good.push_back(good);
  };
  for (unsigned port = 0; port < 256; port++) {
    uint8_t p = static_cast<uint8_t>(port);
    add(descriptor(Kind::CookieComplete, random_source(), 1, p));
    ddos::Descriptor variant = descriptor(Kind::CookieComplete, random_source(port % 8 == 0), 4, p);
    if (port % 8 != 0) variant.flags = COUNTED[port % 3];
    add(variant);
    if (port % 4 == 0) add(descriptor(Kind::CookieComplete, random_source(), disabled, p));
    ddos::Descriptor other = descriptor(Kind::Syn, random_source(), 1 + (port & 1) * 3, p);
    other.flags = NOT_COUNTED[port % sizeof NOT_COUNTED];
    add(other);
    if (port % 2 == 0) add(descriptor(Kind::Syn, random_source(), 4, p));
  }
  for (size_t i = mixed.size() - 1; i > 0; i--) {
    size_t j = b.random() % (i + 1);
    std::swap(mixed[i], mixed[j]);
  }
  int bad_crc = 0;
  for (size_t i = 0; i < mixed.size(); i++) {
    bool good = !(i % 24 == 12 && ddos::cookie_handshake(mixed[i].flags));
    bad_crc += !good;
    b.sender.queue(mixed[i], good);
  }
  run_reads_until_quiet([&] { read_ports(b.random() % 241, 16, reads); }, 200e3);
  drain();

  // SHED
  // New sources all in bank 0 at 24M/s, every other one a cookie handshake,
  // until admission sheds.
  double saved_rate = b.sender.rate_per_second;
  uint32_t shed_first_tag = b.next_tag;
  b.sender.rate_per_second = 1e9;
  for (int queued = 0; queued < 1600;) {
    Source source = random_source();
    if (ddos::hash(b.key, source.address, source.vrf, false).bank != 0) continue;
    Kind kind = queued % 2 ? Kind::CookieComplete : Kind::Syn;
    b.sender.queue(descriptor(kind, source, 4, static_cast<uint8_t>(queued * 7)));
    queued++;
  }
  drain(100e3);
  b.sender.rate_per_second = saved_rate;

  // CLEARING
  // A key commit of the same key clears the table while cookie handshakes arrive.
  uint32_t clear_first_tag = b.next_tag;
  b.sender.rate_per_second = 2e6;
  for (int i = 0; i < 120; i++)
    b.sender.queue(descriptor(Kind::CookieComplete, random_source(), 1 + (i & 1) * 3, static_cast<uint8_t>(i * 11)));
  b.sim.run_for_ns(4000);
  commit_key();
  drain();
  b.sender.rate_per_second = saved_rate;

  // ONE PORT AT THE FULL RATE
  // Cookie handshakes from one port in every frame, from a pool of sources on
  // both banks, one repeated source and the disabled service, so verdicts
  // reach the merge from all three inputs. Its count and its neighbours' are
  // read over and over while they arrive. At the full rate the counts of the
  // port come two or three cycles apart and a read slot pushes the next one
  // back, so a read three cycles after a count needs the wider spacing of the
  // three later bursts at 14M/s. About one read in six lands there. Some go
  // to the service that the port's offset names, and a service counter
  // whose offset names the port is read as well, so that each kind of CPU
  // slot meets counts of the word it passes through.
  uint32_t busy_first_tag = b.next_tag;
  std::vector<Source> pool = sources_from(0x1B500000, 48);
  Source repeated = sources_from(0x1B5F0000, 1)[0];
  for (int burst = 0; burst < (plant_cases ? 0 : 4); burst++) {
    b.sender.rate_per_second = burst == 0 ? 1e9 : 14e6;
    for (int i = 0; i < (burst == 0 ? 600 : 900); i++) {
      int pick = static_cast<int>(b.random() % 8);
      const Source& source = pick < 5 ? pool[b.random() % pool.size()] : repeated;
      uint16_t service = pick == 7 ? disabled : pick == 6 ? busy_service : static_cast<uint16_t>(pick < 3 ? 1 : 4);
      b.sender.queue(descriptor(Kind::CookieComplete, source, service, busy_port));
    }
    int step = 0;
    auto read_step = [&] {
      int which = step++ % 4;
      if (which == 0) read_ports(busy_port - 1, 3, reads);
      else if (which == 3) b.cpu.read(busy_lane);
      else read_ports(busy_port, 1, reads);
    };
    run_reads_until_quiet(read_step, 200e3);
    drain();
  }
  b.sender.rate_per_second = saved_rate;

  // CHECKS
  check_reads("port_counts", reads, base, first_tag, window_plant);
  check_port_counts("port_counts, end", read_port_counts());
  check_service_counts("port_counts", services_before);

  uint64_t cookie_sent = 0, shed = 0, clearing = 0, disabled_seen = 0, busy = 0, not_counted = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record) continue;
    bool cookie = ddos::cookie_handshake(record->descriptor.flags);
    if (!cookie && (record->descriptor.flags & 0x40)) not_counted++;
    if (!cookie || !record->crc_good) continue;
    cookie_sent++;
    if (!record->counted) continue;
    shed += record->received.reason == ddos::SHED && tag >= shed_first_tag && tag < clear_first_tag;
    clearing += record->received.reason == ddos::CLEARING && tag >= clear_first_tag && tag < busy_first_tag;
    disabled_seen += record->received.reason == ddos::DISABLED;
    busy += tag >= busy_first_tag;
  }
  if (shed == 0) fail("port_counts: no cookie handshake was shed");
  if (clearing == 0) fail("port_counts: no cookie handshake met the clear");
  if (disabled_seen == 0) fail("port_counts: no cookie handshake reached a disabled service");

  // The cases that only the forwarding serves must have been made.
  uint64_t back_to_back = port_slots.back_to_back - slots_before.back_to_back;
  std::array<uint64_t, 4> read_after;
  for (int distance = 1; distance <= 3; distance++)
    read_after[distance] = port_slots.read_after[distance] - slots_before.read_after[distance];
  if (back_to_back == 0) fail("port_counts: no cookie handshake count followed one of its port in the cycle before");
  for (int distance = 1; distance <= 3; distance++)
    if (read_after[distance] == 0)
      fail("port_counts: no port count read came " + std::to_string(distance) +
           " cycles after a count of its port");
  uint64_t service_after_port = port_slots.service_access_after_port - slots_before.service_access_after_port;
  uint64_t port_after_service = port_slots.port_access_after_service - slots_before.port_access_after_service;
  if (service_after_port == 0) fail("port_counts: no service counter access came within 3 cycles of a count of its port");
  if (port_after_service == 0) fail("port_counts: no port count access came within 3 cycles of a count of its service");

  std::printf("port_counts: %llu cookie handshakes sent with a good CRC (%llu shed, %llu during the clear, %llu to a "
              "disabled service, %llu from port %u at the full rate), %d with a bad CRC, %llu with COOKIE_ACK not "
              "counted\n",
              (unsigned long long)cookie_sent, (unsigned long long)shed, (unsigned long long)clearing,
              (unsigned long long)disabled_seen, (unsigned long long)busy, busy_port, bad_crc,
              (unsigned long long)not_counted);
  std::printf("port_counts: counter slots with %llu cookie counts, %llu port count reads, %llu counts of a port "
              "in the cycle after one of the same port, reads 1, 2 and 3 cycles after a count of their port: "
              "%llu, %llu, %llu; %llu service counter accesses within 3 cycles of a count of their port, %llu port "
              "count accesses within 3 cycles of a count of their service\n",
              (unsigned long long)(port_slots.cookie_updates - slots_before.cookie_updates),
              (unsigned long long)(port_slots.port_reads - slots_before.port_reads),
              (unsigned long long)back_to_back, (unsigned long long)read_after[1],
              (unsigned long long)read_after[2], (unsigned long long)read_after[3],
              (unsigned long long)service_after_port, (unsigned long long)port_after_service);
  check_losses("port_counts", first_tag, losses_before);
}

// PORT COUNT WRAP
// Counts set just below a carry out of bit 31, 23 and 15 are read while
// cookie handshakes cross the carry. Every read must be a value the count
// passed through, so a torn carry fails, and the final values are exact.
static void test_port_count_wrap() {
  Bench& b = *bench;
  struct Start {
    uint8_t port;
    uint32_t value;
    int handshakes;
  };
  const Start starts[] = {{0x10, 0xFFFFFFC0u, 128}, {0x11, 0x00FFFFC8u, 112}, {0x12, 0x5A5AFFD0u, 96},
                          {0xFF, 0xFFFFFFE0u, 64}};
  drain();
  for (const Start& start : starts) b.cpu.write(reg::PORT_COUNTS + start.port, start.value);
  for (const Start& start : starts) {
    uint32_t value = b.cpu.read(reg::PORT_COUNTS + start.port);
    if (value != start.value)
      fail("port_count_wrap: port " + std::to_string(start.port) + " written " + std::to_string(start.value) +
           " reads " + std::to_string(value));
  }
  PortValues base = model_port_counts();
  LossCounts losses_before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  std::vector<PortRead> reads;

  std::vector<uint8_t> ports;
  for (const Start& start : starts)
    for (int i = 0; i < start.handshakes; i++) ports.push_back(start.port);
  for (size_t i = ports.size() - 1; i > 0; i--) std::swap(ports[i], ports[b.random() % (i + 1)]);

  // The first 120 in back-to-back frames, the rest at 3M/s, read in turn
  // as three ports together, each alone, and port 255 with the unused offset
  // after it.
  const std::pair<unsigned, size_t> sequence[] = {{0x10, 3}, {0xFF, 2}, {0x10, 1}, {0x11, 1}, {0xFF, 2}, {0x12, 1}};
  size_t step = 0;
  auto read_step = [&] {
    const auto& [first, count] = sequence[step++ % 6];
    read_ports(first, count, reads);
  };
  double saved_rate = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  for (size_t i = 0; i < 120; i++)
    b.sender.queue(descriptor(Kind::CookieComplete, random_source(), 1 + (i & 1) * 3, ports[i]));
  run_reads_until_quiet(read_step, 100e3);
  b.sender.rate_per_second = 3e6;
  for (size_t i = 120; i < ports.size(); i++)
    b.sender.queue(descriptor(Kind::CookieComplete, random_source(), 1 + (i & 1) * 3, ports[i]));
  run_reads_until_quiet(read_step, 300e3);
  b.sender.rate_per_second = saved_rate;
  drain();

  check_reads("port_count_wrap", reads, base, first_tag, 0);

  // Each count must have been read on both sides of its carry, and end exact.
  for (const Start& start : starts) {
    uint32_t carry_mask = start.port == 0x12 ? 0xFFFF0000u : start.port == 0x11 ? 0xFF000000u : 0u;
    uint32_t carry = (start.value & carry_mask) + (carry_mask ? (~carry_mask + 1) : 0);
    bool below = false, above = false;
    for (const PortRead& read : reads) {
      if (read.port != start.port) continue;
      uint32_t advance = read.value - start.value;
      uint32_t to_carry = carry - start.value;
      (advance < to_carry ? below : above) = true;
    }
    if (!below || !above)
      fail("port_count_wrap: port " + std::to_string(start.port) + " was not read on both sides of its carry");
    uint32_t value = b.cpu.read(reg::PORT_COUNTS + start.port);
    uint32_t expected = expected_port_count(start.port);
    uint32_t sent = start.value + static_cast<uint32_t>(start.handshakes);
    if (value != expected || expected != sent)
      fail("port_count_wrap: port " + std::to_string(start.port) + " ends at " + std::to_string(value) + ", model " +
           std::to_string(expected) + ", start plus handshakes " + std::to_string(sent));
    std::printf("port_count_wrap: port %u from %08x to %08x over %d cookie handshakes\n", start.port, start.value,
                value, start.handshakes);
  }
  check_losses("port_count_wrap", first_tag, losses_before);
}

// PORT COUNTS ACROSS A CORE RESET
// The interface gives each port count a margin of one either way against the
// cookie handshakes of its port whose verdicts were sent. The one above is
// the verdict in the merge's output register and the one below the verdict
// that the TX FIFO took in the last cycle before the reset, so each margin is
// taken by at most one port per reset. A cookie handshake taken by the front
// end and never answered was lost in the core and must be among
// COUNT_CORE_LOSSES.
static void test_port_counts_core_reset() {
  Bench& b = *bench;
  drain();
  std::vector<uint32_t> pattern = port_pattern(0x3C6EF372);
  b.cpu.write(reg::PORT_COUNTS, std::vector<uint32_t>(pattern.begin(), pattern.begin() + 64));
  PortValues base = model_port_counts();
  LossCounts losses_before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  int resets_before = core_watch->core_resets;

  auto checkpoint = [&](const std::string& label, size_t ports) {
    std::vector<uint32_t> values = b.cpu.read(reg::PORT_COUNTS, ports);
    uint32_t core_losses = b.cpu.read(reg::COUNT_CORE_LOSSES) - losses_before.core_losses;
    int resets = core_watch->core_resets - resets_before;
    uint64_t taken = 0, answered = 0, counted = 0;
    int above = 0, below = 0, outside = 0;
    for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
      const SentDescriptor* record = b.score.record(tag);
      if (!record || !record->crc_good || !ddos::cookie_handshake(record->descriptor.flags)) continue;
      if (taken_tags.count(tag)) taken++;
      if (record->counted) answered++;
    }
    for (unsigned port = 0; port < ports; port++) {
      counted += values[port] - base[port];
      int32_t difference = static_cast<int32_t>(values[port] - expected_port_count(static_cast<uint8_t>(port)));
      above += difference > 0;
      below += difference < 0;
      if (difference >= -1 && difference <= 1) continue;
      if (++outside <= 8)
        fail(label + ": port " + std::to_string(port) + " count reads " + std::to_string(values[port]) +
             ", cookie handshakes answered give " + std::to_string(expected_port_count(static_cast<uint8_t>(port))));
    }
    if (above > resets || below > resets)
      fail(label + ": " + std::to_string(above) + " port counts one above and " + std::to_string(below) +
           " one below the model after " + std::to_string(resets) + " core resets");
    if (taken - answered > core_losses)
      fail(label + ": " + std::to_string(taken - answered) + " cookie handshakes taken and not answered, " +
           std::to_string(core_losses) + " core losses");
    if (taken == answered) fail(label + ": the core reset lost no cookie handshake in the core");
    std::printf("%s: %llu cookie handshakes taken by the front end, %llu answered, %u core losses; %zu ports "
                "read, %llu in their counts, %d one above and %d one below the model\n",
                label.c_str(), (unsigned long long)taken, (unsigned long long)answered, core_losses, ports,
                (unsigned long long)counted, above, below);
    if (ports == 256)
      std::printf("%s: shortfall of the port counts against the cookie handshakes taken %lld, core losses %u\n",
                  label.c_str(), static_cast<long long>(taken) - static_cast<long long>(counted), core_losses);
  };

  // Every port first, then two in three descriptors cookie handshakes on random ports.
  std::vector<Source> pool = sources_from(0x1C000000, 1024);
  for (int i = 0; i < 1200; i++) {
    const Source& source = pool[b.random() % pool.size()];
    uint16_t service = static_cast<uint16_t>(1 + (i & 1) * 3);
    if (i < 256) b.sender.queue(descriptor(Kind::CookieComplete, source, service, static_cast<uint8_t>(i)));
    else if (b.random() % 3) b.sender.queue(descriptor(Kind::CookieComplete, source, service, b.random() & 0xFF));
    else b.sender.queue(descriptor(Kind::Syn, source, service));
  }
  b.sim.run_for_ns(25000);

  // CORE RESET
  auto core_reset = [&] {
    uint64_t start = b.sim.now_ps();
    int resets = core_watch->core_resets;
    b.score.recent_since(start - 5000000);
    b.cpu.write(reg::CONTROL, reg::CONTROL_CORE_RESET);
    wait_for([&] { return core_watch->core_resets > resets; }, 2e3);
    if (core_watch->core_resets != resets + 1)
      fail("port_counts_core_reset: core soft reset seen " + std::to_string(core_watch->core_resets - resets) +
           " times");
    if (!b.cpu.wait_ready(10e3)) fail("SPI status byte never read 0xA0 after the core reset");
    b.score.mark_in_flight_lost(start - 2000000, core_watch->reset_fall_ps + 300000);
  };
  core_reset();
  drain(100e3);
  compare_table();
  checkpoint("port_counts_core_reset, after the reset", 64);

  // MORE RESETS
  // Four more in cookie handshakes at 24M/s from eight ports at a time, so
  // that the last slots before a reset are likely to hold one.
  double saved_rate = b.sender.rate_per_second;
  b.sender.rate_per_second = 1e9;
  for (int round = 0; round < 4; round++) {
    for (int i = 0; i < 300; i++)
      b.sender.queue(descriptor(Kind::CookieComplete, pool[b.random() % pool.size()], 1 + (i & 1) * 3,
                                static_cast<uint8_t>(round * 8 + i % 8)));
    b.sim.run_for_ns(5000 + 1333 * round);
    core_reset();
    wait_for([&] { return b.sender.queued() == 0; }, 50e3);
  }
  drain(100e3);
  b.sender.rate_per_second = saved_rate;

  // MORE TRAFFIC
  for (int i = 0; i < 600; i++)
    b.sender.queue(descriptor(Kind::CookieComplete, pool[b.random() % pool.size()], 1 + (i & 1) * 3,
                              static_cast<uint8_t>(i * 5)));
  drain();
  compare_table();
  checkpoint("port_counts_core_reset, end", 256);
  check_losses("port_counts_core_reset", first_tag, losses_before);
}

static RegisterTest register_port_counts("port_counts", 950, test_port_counts);
static RegisterTest register_port_count_wrap("port_count_wrap", 952, test_port_count_wrap);
static RegisterTest register_port_counts_core_reset("port_counts_core_reset", 954, test_port_counts_core_reset);
