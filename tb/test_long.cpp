#include <chrono>
#include <cstdio>

#include "tb_bench.h"
#include "tb_source.h"

// The full-rate run: one power-on with the full clear, then 20M descriptors/s
// of a spoofed flood, a one-source flood and clients that complete their
// handshakes, with the descriptor clock stopped for 20 us halfway. Half the
// clients complete with a SYN cookie and repeat the cookie ACK now and then,
// each from its own ingress port, so every port count moves. 384 sources on
// the exemption list send SYNs, cookie ACKs and closes among them, and the
// CPU probes and forgets sources whenever the sender's queue is full, so at
// the pace of its SPI port.
static void test_long() {
  Bench& b = *bench;
  auto wall_start = std::chrono::steady_clock::now();
  uint64_t count = std::stoull(plusarg("count", "500000"));
  uint64_t drop_at = count / 2;

  // CLIENTS AND FLOODERS
  struct Client {
    Source source;
    int step = 0;       // 0 SYN, 1 validated ACK, then SYNs
    uint8_t port = 0;
    bool cookie = false;
  };
  std::vector<Client> clients;
  for (const Source& source : sources_from(0x0A000000, 4096)) {
    uint8_t port = static_cast<uint8_t>(clients.size() / 2 * 37);
    clients.push_back({source, 0, port, clients.size() % 2 == 1});
  }
  Source flooder = sources_from(0xC6336401, 1)[0];

  uint32_t first_tag = b.next_tag;
  uint64_t sent_before = b.score.descriptors_sent;
  uint64_t verdicts_before = b.score.verdicts_received;
  uint64_t shed_before = b.score.reason_counts[ddos::SHED];
  uint64_t drop_before = b.score.code_counts[1 * 4 + ddos::DROP];
  uint64_t completes = 0, cookie_acks = 0, spoofed = 0, flood = 0;
  uint64_t stop_ps = 0, back_ps = 0, locked_ps = 0;
  age_monitor.restart();
  std::vector<uint32_t> port_start(256);
  for (uint32_t port = 0; port < 256; port++) port_start[port] = 0xC0DE0000u + port * 0x01000101u;
  set_port_counts(port_start);

  // LISTED SOURCES, every third with action cookie
  std::vector<Source> listed = sources_from(0x0B400000, 384);
  for (size_t n = 0; n < listed.size(); n++) list_add(list_key(listed[n]), n % 3 == 0);
  b.score.list_settled();
  uint64_t exempt_before = b.score.reason_counts[ddos::EXEMPT];
  uint64_t listed_sent = 0;

  // SOURCE COMMANDS
  // By turns the flooding source, a client, and a spoofed source that is not
  // in the table, each with PROBE and FORGET.
  uint64_t commands = 0, probes = 0, forgets = 0, source_hits = 0, forget_hits = 0;
  auto source_turn = [&]() {
    unsigned turn = static_cast<unsigned>(commands % 6);
    const Source target = turn < 2 ? flooder : turn < 4 ? clients[b.random() % clients.size()].source : random_source();
    uint32_t command = turn % 2 ? reg::SOURCE_FORGET : reg::SOURCE_PROBE;
    SourceStatus status = source_command(target, command, "long, source command " + std::to_string(commands));
    commands++;
    (command == reg::SOURCE_PROBE ? probes : forgets)++;
    source_hits += status.hit;
    forget_hits += status.hit && command == reg::SOURCE_FORGET;
  };

  // TRAFFIC
  for (uint64_t i = 0; i < count; i++) {
    uint64_t pick = b.random() % 10;
    if (b.random() % 20 == 0) {
      const Kind kinds[] = {Kind::Syn, Kind::CookieComplete, Kind::Syn, Kind::Close};
      size_t n = b.random() % listed.size();
      b.sender.queue(descriptor(kinds[b.random() % 4], listed[n], 1, static_cast<uint8_t>(n * 7)));
      listed_sent++;
    } else if (pick < 5) {
      b.sender.queue(descriptor(Kind::Syn, random_source(), 1));
      spoofed++;
    } else if (pick < 9) {
      Client& client = clients[b.random() % clients.size()];
      Kind kind = client.step == 1 ? Kind::Complete : Kind::Syn;
      if (client.cookie && (client.step == 1 || (client.step == 2 && b.random() % 4 == 0))) kind = Kind::CookieComplete;
      completes += client.step == 1;
      cookie_acks += kind == Kind::CookieComplete;
      client.step = std::min(client.step + 1, 2);
      b.sender.queue(descriptor(kind, client.source, 1, client.port));
    } else {
      b.sender.queue(descriptor(Kind::Syn, flooder, 1));
      flood++;
    }
    if (b.sender.queued() > 1000)
      while (b.sender.queued() >= 500 && !b.cpu.failed) source_turn();

    // clock drop with about 500 descriptors still queued
    if (i == drop_at) {
      stop_ps = b.sim.now_ps();
      b.sender.stop_clock(stop_ps, 20000);
      b.sim.run_for_ns(20000);
      back_ps = b.sim.now_ps();
      if (b.sim.top->rx_locked_tap) fail("rx_locked still high after a 20 us clock stop");
      locked_ps = wait_rx_lock(RESYNC_LIMIT_NS);
      if (!locked_ps) fail("no lock within 50 us of the clock's return");
      b.score.mark_in_flight_lost(stop_ps - 1000000, (locked_ps ? locked_ps : back_ps) + 500000);
    }
  }
  drain(200e3);

  // FIGURES
  uint64_t lost = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (record && record->crc_good && record->verdicts == 0 && record->may_be_lost) lost++;
  }
  age_monitor.check("long", count / 100);
  int differ = compare_cleared_table("long, final table compare");
  int ports_differ = check_port_counts("long, port counts", read_port_counts());
  uint32_t ports_moved = 0;
  for (uint32_t port = 0; port < 256; port++) ports_moved += b.score.counts.port(static_cast<uint8_t>(port)) != port_start[port];
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

  if (ports_moved != 256) fail("long: " + std::to_string(ports_moved) + " of 256 port counts moved");
  std::printf("long: %llu descriptors (%llu spoofed, %llu from one source, %llu validated ACKs, %llu cookie "
              "handshakes), %llu verdicts, worst latency %.1f ns\n",
              (unsigned long long)(b.score.descriptors_sent - sent_before), (unsigned long long)spoofed,
              (unsigned long long)flood, (unsigned long long)completes, (unsigned long long)cookie_acks,
              (unsigned long long)(b.score.verdicts_received - verdicts_before),
              b.score.test_max_latency_ps / 1e3);
  std::printf("long: %llu SHED, %llu DROP verdicts, %llu without a verdict in the clock drop window, lock %.2f us "
              "after the clock's return, %d table words and %d port counts differ, traffic %.2f ms simulated in "
              "%.0f s\n",
              (unsigned long long)(b.score.reason_counts[ddos::SHED] - shed_before),
              (unsigned long long)(b.score.code_counts[1 * 4 + ddos::DROP] - drop_before), (unsigned long long)lost,
              locked_ps ? (locked_ps - back_ps) / 1e6 : -1.0, differ, ports_differ,
              (b.sim.now_ps() - (b.score.record(first_tag) ? b.score.record(first_tag)->last_bit_ps : 0)) / 1e9,
              wall);
  uint64_t exempt = b.score.reason_counts[ddos::EXEMPT] - exempt_before;
  std::printf("long: %zu listed sources sent %llu descriptors, %llu EXEMPT verdicts\n", listed.size(),
              (unsigned long long)listed_sent, (unsigned long long)exempt);
  if (!exempt) fail("long: no EXEMPT verdict");
  std::printf("long: %llu source commands at the CPU's pace (%llu PROBE, %llu FORGET), %llu hits, %llu FORGETs "
              "that hit\n",
              (unsigned long long)commands, (unsigned long long)probes, (unsigned long long)forgets,
              (unsigned long long)source_hits, (unsigned long long)forget_hits);
  if (!forget_hits || source_hits == commands) fail("long: the source commands did not both hit and miss");
  std::printf("%s", age_monitor.summary().c_str());
}

static RegisterTest register_long("long", 490, test_long, false);
