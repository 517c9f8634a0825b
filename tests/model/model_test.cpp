#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

#include "ddos_model.h"

using namespace ddos;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const std::string& name) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", name.c_str());
  }
}

// INDEPENDENT REFERENCES

static uint32_t reference_crc32c(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ ((crc & 1) ? 0x82F63B78u : 0);
  }
  return crc ^ 0xFFFFFFFFu;
}

static uint8_t reference_crc8(const uint8_t* data, size_t length) {
  uint8_t crc = 0;
  for (size_t i = 0; i < length; i++) {
    for (int bit = 7; bit >= 0; bit--) {
      int in = ((data[i] >> bit) & 1) ^ (crc >> 7);
      crc = static_cast<uint8_t>((crc << 1) ^ (in ? 0x07 : 0));
    }
  }
  return crc;
}

static uint32_t rotl(uint32_t value, int count) { return (value << count) | (value >> (32 - count)); }

static void round_reference(uint32_t& v0, uint32_t& v1, uint32_t& v2, uint32_t& v3) {
  v0 += v1; v1 = rotl(v1, 5) ^ v0; v0 = rotl(v0, 16);
  v2 += v3; v3 = rotl(v3, 8) ^ v2;
  v0 += v3; v3 = rotl(v3, 7) ^ v0;
  v2 += v1; v1 = rotl(v1, 13) ^ v2; v2 = rotl(v2, 16);
}

static HashResult reference_hash(const std::array<uint32_t, 4>& key, uint64_t source, uint16_t vrf, bool ipv6) {
  uint32_t v0 = key[0], v1 = key[1], v2 = key[2] ^ 0x6C796765u, v3 = key[3] ^ 0x74656462u;
  uint32_t message[3] = {static_cast<uint32_t>(source), static_cast<uint32_t>(source >> 32),
                         (static_cast<uint32_t>(vrf) << 16) | (ipv6 ? 1u : 0u)};
  for (uint32_t m : message) {
    v3 ^= m;
    round_reference(v0, v1, v2, v3);
    round_reference(v0, v1, v2, v3);
    v0 ^= m;
  }
  v2 ^= 0xFFu;
  for (int i = 0; i < 4; i++) round_reference(v0, v1, v2, v3);
  uint64_t h = (static_cast<uint64_t>(v0 ^ v2) << 32) | (v1 ^ v3);
  HashResult result;
  result.bank = h & 1;
  result.bucket = (h >> 1) & 0x7FFFF;
  result.fingerprint = (h >> 20) & 0xFFFFFFF;
  return result;
}

// Hamming position of data bit i: the i-th integer from 3 up that is not a power of two.
static int data_position(int i) {
  int position = 2;
  int count = -1;
  while (count < i) {
    position++;
    if ((position & (position - 1)) != 0) count++;
  }
  return position;
}

static uint8_t reference_secded(uint64_t data) {
  uint8_t check = 0;
  for (int i = 0; i < 64; i++)
    if ((data >> i) & 1)
      check ^= static_cast<uint8_t>(data_position(i) & 0x7F);
  int parity = __builtin_popcountll(data) + __builtin_popcount(check & 0x7F);
  if (parity & 1) check |= 0x80;
  return check;
}

// Entry layout written from the table of entry fields.
static Word72 reference_entry(bool valid, uint32_t fingerprint, unsigned half_open, unsigned rate,
                              unsigned stamp, bool hs_valid, unsigned hs_time) {
  unsigned __int128 bits = 0;
  bits |= static_cast<unsigned __int128>(valid) << 71;
  bits |= static_cast<unsigned __int128>(fingerprint & 0xFFFFFFF) << 43;
  bits |= static_cast<unsigned __int128>(half_open & 0xFF) << 35;
  bits |= static_cast<unsigned __int128>(rate & 0xFFF) << 23;
  bits |= static_cast<unsigned __int128>(stamp & 0x3FF) << 13;
  bits |= static_cast<unsigned __int128>(hs_valid) << 12;
  bits |= static_cast<unsigned __int128>(hs_time & 0x3FF) << 2;
  Word72 word;
  word.low = static_cast<uint64_t>(bits);
  word.high = static_cast<uint8_t>(bits >> 64);
  return word;
}

static Word72 word_of(const Entry& entry) {
  return reference_entry(entry.valid, entry.fingerprint, entry.half_open, entry.rate, entry.stamp,
                         entry.hs_valid, entry.hs_time);
}

static Entry make_entry(uint32_t fingerprint, unsigned half_open, unsigned rate, unsigned stamp,
                        bool hs_valid = false, unsigned hs_time = 0) {
  Entry entry;
  entry.valid = true;
  entry.fingerprint = fingerprint;
  entry.half_open = half_open;
  entry.rate = rate;
  entry.stamp = stamp;
  entry.hs_valid = hs_valid;
  entry.hs_time = hs_time;
  return entry;
}

// FORMATS

static void test_crc() {
  const char* text = "123456789";
  const uint8_t* bytes = reinterpret_cast<const uint8_t*>(text);
  check(crc32c(bytes, 9) == 0xE3069283u, "crc32c check value");
  check(reference_crc32c(bytes, 9) == 0xE3069283u, "crc32c reference check value");
  check(crc8(bytes, 9) == 0xF4, "crc8 check value");
  check(reference_crc8(bytes, 9) == 0xF4, "crc8 reference check value");

  // Two values worked by hand: one byte 0x01 and one byte 0x80.
  uint8_t one = 0x01, high = 0x80;
  check(crc8(&one, 1) == 0x07, "crc8 of 0x01");
  check(crc8(&high, 1) == 0x89, "crc8 of 0x80");

  std::mt19937_64 random(1);
  bool same32 = true, same8 = true;
  for (int n = 0; n < 200; n++) {
    uint8_t buffer[24];
    size_t length = 1 + random() % 24;
    for (size_t i = 0; i < length; i++) buffer[i] = static_cast<uint8_t>(random());
    same32 &= crc32c(buffer, length) == reference_crc32c(buffer, length);
    same8 &= crc8(buffer, length) == reference_crc8(buffer, length);
  }
  check(same32, "crc32c random buffers");
  check(same8, "crc8 random buffers");
}

static Descriptor random_descriptor(std::mt19937_64& random) {
  Descriptor descriptor;
  descriptor.source = random();
  descriptor.vrf = static_cast<uint16_t>(random());
  descriptor.service = static_cast<uint16_t>(random() & 0x1FFF);
  descriptor.flags = static_cast<uint8_t>(random() & 0x3F);
  descriptor.port = static_cast<uint8_t>(random());
  descriptor.tag = static_cast<uint32_t>(random());
  descriptor.reserved = 0;
  return descriptor;
}

static void test_descriptor() {
  std::mt19937_64 random(2);
  bool layout = true, round_trip = true, bad_detected = true;
  for (int n = 0; n < 500; n++) {
    Descriptor descriptor = random_descriptor(random);
    std::array<uint8_t, 24> bytes = pack_descriptor(descriptor);

    // Byte 0 is bits 191:184, so fields read big-endian.
    uint64_t source = 0;
    for (int i = 0; i < 8; i++) source = (source << 8) | bytes[i];
    uint16_t vrf = static_cast<uint16_t>((bytes[8] << 8) | bytes[9]);
    uint16_t service = static_cast<uint16_t>(((bytes[10] << 8) | bytes[11]) & 0x1FFF);
    uint32_t tag = (uint32_t(bytes[14]) << 24) | (uint32_t(bytes[15]) << 16) | (uint32_t(bytes[16]) << 8) | bytes[17];
    uint32_t crc = (uint32_t(bytes[20]) << 24) | (uint32_t(bytes[21]) << 16) | (uint32_t(bytes[22]) << 8) | bytes[23];
    layout &= source == descriptor.source && vrf == descriptor.vrf && service == descriptor.service &&
              bytes[12] == descriptor.flags && bytes[13] == descriptor.port && tag == descriptor.tag &&
              (bytes[10] >> 5) == 0 && bytes[18] == 0 && bytes[19] == 0 &&
              crc == reference_crc32c(bytes.data(), 20);

    Descriptor back;
    bool ok = unpack_descriptor(bytes, &back);
    round_trip &= ok && back.source == descriptor.source && back.vrf == descriptor.vrf &&
                  back.service == descriptor.service && back.flags == descriptor.flags &&
                  back.port == descriptor.port && back.tag == descriptor.tag;

    std::array<uint8_t, 24> broken = bytes;
    int bit = static_cast<int>(random() % 192);
    broken[bit / 8] ^= static_cast<uint8_t>(1 << (bit % 8));
    bad_detected &= !unpack_descriptor(broken, &back);
  }
  check(layout, "descriptor byte layout and crc");
  check(round_trip, "descriptor round trip");
  check(bad_detected, "descriptor single-bit error detected");
}

static void test_verdict() {
  std::mt19937_64 random(3);
  bool layout = true, round_trip = true, bad_detected = true;
  for (int n = 0; n < 500; n++) {
    Verdict verdict;
    verdict.tag = static_cast<uint32_t>(random());
    verdict.code = static_cast<uint8_t>(random() % 3);
    verdict.reason = static_cast<uint8_t>(random() % 12);
    verdict.service = static_cast<uint16_t>(random() & 0x1FFF);
    verdict.port = static_cast<uint8_t>(random());
    uint64_t word = verdict_word(verdict);

    uint8_t bytes[7];
    for (int i = 0; i < 7; i++) bytes[i] = static_cast<uint8_t>(word >> (56 - 8 * i));
    layout &= (word >> 32) == verdict.tag && ((word >> 30) & 3) == verdict.code &&
              ((word >> 24) & 0x3F) == verdict.reason && ((word >> 21) & 7) == 0 &&
              ((word >> 8) & 0x1FFF) == verdict.service && (word & 0xFF) == reference_crc8(bytes, 7);

    Verdict back;
    bool ok = parse_verdict_word(word, &back);
    round_trip &= ok && back.tag == verdict.tag && back.code == verdict.code &&
                  back.reason == verdict.reason && back.service == verdict.service;
    int bit = static_cast<int>(random() % 64);
    bad_detected &= !parse_verdict_word(word ^ (1ull << bit), &back);
  }
  check(layout, "verdict word layout and check code");
  check(round_trip, "verdict round trip");
  check(bad_detected, "verdict single-bit error detected");
}

static void test_hash() {
  std::mt19937_64 random(4);
  bool same = true;
  for (int n = 0; n < 2000; n++) {
    std::array<uint32_t, 4> key = {static_cast<uint32_t>(random()), static_cast<uint32_t>(random()),
                                   static_cast<uint32_t>(random()), static_cast<uint32_t>(random())};
    uint64_t source = random();
    uint16_t vrf = static_cast<uint16_t>(random());
    bool ipv6 = random() & 1;
    HashResult model = hash(key, source, vrf, ipv6);
    HashResult expected = reference_hash(key, source, vrf, ipv6);
    same &= model.bank == expected.bank && model.bucket == expected.bucket &&
            model.fingerprint == expected.fingerprint;
  }
  check(same, "hash against independent rounds");

  std::array<uint32_t, 4> key = {1, 2, 3, 4};
  HashResult first = hash(key, 0x0A000001, 7, false);
  HashResult second = hash(key, 0x0A000001, 7, false);
  check(first.bank == second.bank && first.bucket == second.bucket && first.fingerprint == second.fingerprint,
        "hash reproducible");
  HashResult other = hash(key, 0x0A000001, 7, true);
  check(other.fingerprint != first.fingerprint || other.bucket != first.bucket || other.bank != first.bank,
        "hash depends on the IPV6 flag");
}

static void test_secded() {
  check(secded_encode(0) == 0, "secded zero encodes to zero");
  check(data_position(0) == 3 && data_position(1) == 5 && data_position(4) == 9 && data_position(63) == 71,
        "secded reference positions");

  std::mt19937_64 random(5);
  bool encode_same = true;
  for (int n = 0; n < 1000; n++) {
    uint64_t data = random();
    encode_same &= secded_encode(data) == reference_secded(data);
  }
  check(encode_same, "secded encode against reference");

  bool clean = true, single = true, double_detected = true;
  for (int n = 0; n < 40; n++) {
    uint64_t data = n == 0 ? 0 : random();
    uint8_t code = secded_encode(data);
    SecdedResult result = secded_decode(data, code);
    clean &= result.data == data && !result.corrected && !result.uncorrectable;

    // every single-bit error over all 72 bits
    for (int bit = 0; bit < 72; bit++) {
      uint64_t bad_data = bit < 64 ? data ^ (1ull << bit) : data;
      uint8_t bad_code = bit < 64 ? code : static_cast<uint8_t>(code ^ (1 << (bit - 64)));
      result = secded_decode(bad_data, bad_code);
      single &= result.data == data && result.corrected && !result.uncorrectable;
    }

    // a sample of double-bit errors
    for (int k = 0; k < 100; k++) {
      int a = static_cast<int>(random() % 72);
      int b = static_cast<int>(random() % 72);
      if (a == b) continue;
      uint64_t bad_data = data;
      uint8_t bad_code = code;
      for (int bit : {a, b}) {
        if (bit < 64) bad_data ^= 1ull << bit;
        else bad_code ^= static_cast<uint8_t>(1 << (bit - 64));
      }
      result = secded_decode(bad_data, bad_code);
      double_detected &= result.uncorrectable && !result.corrected;
    }
  }
  check(clean, "secded clean word");
  check(single, "secded every single-bit error corrected");
  check(double_detected, "secded double-bit errors detected");

  // odd parity with syndrome 72 names no position
  SecdedResult beyond = secded_decode(0, 0xC8);
  check(beyond.uncorrectable && !beyond.corrected && beyond.data == 0, "secded syndrome beyond 71 uncorrectable");
}

static void test_entry_and_policy() {
  std::mt19937_64 random(6);
  bool entry_same = true, entry_round = true;
  for (int n = 0; n < 500; n++) {
    Entry entry = make_entry(random() & 0xFFFFFFF, random() & 0xFF, random() & 0xFFF, random() & 0x3FF,
                             random() & 1, random() & 0x3FF);
    Word72 word = entry_pack(entry);
    entry_same &= word == word_of(entry);
    Entry back = entry_unpack(word);
    entry_round &= word_of(back) == word;
  }
  check(entry_same, "entry layout");
  check(entry_round, "entry round trip");
  Entry invalid;
  Word72 zero = entry_pack(invalid);
  check(zero.high == 0 && zero.low == 0, "invalid entry packs to zero");

  Policy policy;
  policy.enable = true;
  policy.new_action = 1;
  policy.rate_action = 2;
  policy.half_open_action = 3;
  policy.untracked_action = 1;
  policy.overload_action = 2;
  policy.rate_limit = 0xABC;
  policy.half_open_limit = 0x5A;
  uint64_t expected = (1ull << 63) | (1ull << 61) | (2ull << 59) | (3ull << 57) | (1ull << 55) |
                      (2ull << 53) | (0xABCull << 39) | (0x5Aull << 31);
  check(policy_pack(policy) == expected, "policy layout");
  Policy back = policy_unpack(expected | 0x7FFFFFFFull | (3ull << 51));
  check(back.enable && back.new_action == 1 && back.rate_action == 2 && back.half_open_action == 3 &&
            back.untracked_action == 1 && back.overload_action == 2 && back.rate_limit == 0xABC &&
            back.half_open_limit == 0x5A,
        "policy unpack ignores reserved bits");
}

static void test_op_kind() {
  const uint8_t SYN = 1, ACK = 2, RST = 4, FIN = 8, HS = 16, V6 = 32;
  check(op_kind(SYN) == OP_SYN, "op kind SYN");
  check(op_kind(SYN | V6) == OP_SYN, "op kind SYN IPv6");
  check(op_kind(SYN | HS) == OP_SYN, "op kind SYN with HS_VALID");
  check(op_kind(SYN | ACK) == OP_NONE, "op kind SYN-ACK is none");
  check(op_kind(ACK | HS) == OP_COMPLETE, "op kind COMPLETE");
  check(op_kind(ACK | HS | FIN) == OP_COMPLETE, "op kind COMPLETE with FIN");
  check(op_kind(ACK) == OP_NONE, "op kind ACK without HS_VALID is none");
  check(op_kind(RST) == OP_CLOSE, "op kind RST");
  check(op_kind(FIN | ACK) == OP_CLOSE, "op kind FIN-ACK");
  check(op_kind(RST | HS) == OP_NONE, "op kind RST with HS_VALID is none");
  check(op_kind(0) == OP_NONE, "op kind no flags");
}

// DECISION RULES

static Op lookup(uint8_t kind, uint32_t bucket, uint32_t fingerprint, uint16_t now) {
  Op op;
  op.kind = kind;
  op.bucket = bucket;
  op.fingerprint = fingerprint;
  op.now = now;
  op.tag = 0x1000 + fingerprint;
  op.service = 77;
  op.port = 5;
  op.rate_limit = 4095;
  op.half_open_limit = 255;
  op.new_action = 0;
  op.rate_action = 2;
  op.half_open_action = 1;
  op.untracked_action = 1;
  return op;
}

static bool verdict_is(const Verdict& verdict, const Op& op, uint8_t code, uint8_t reason) {
  return verdict.tag == op.tag && verdict.code == code && verdict.reason == reason &&
         verdict.service == op.service && verdict.port == op.port;
}

static void test_syn() {
  Table table(16);
  Verdict verdict;
  Op op = lookup(OP_SYN, 3, 0x1234567, 100);
  check(table.apply(1, op, &verdict), "SYN gives a verdict");
  check(verdict_is(verdict, op, PASS, NEW), "SYN miss inserts NEW");
  check(table.word(1, 12) == reference_entry(true, 0x1234567, 1, 16, 100, false, 0), "SYN insert entry");
  check(table.word(0, 12) == Word72{}, "other bank untouched");

  op.now = 101;
  table.apply(1, op, &verdict);
  check(verdict_is(verdict, op, PASS, KNOWN), "SYN hit KNOWN");
  check(table.word(1, 12) == reference_entry(true, 0x1234567, 2, 32, 101, false, 0), "SYN hit entry");

  op.new_action = 3;
  op.fingerprint = 0x7654321;
  table.apply(1, op, &verdict);
  check(verdict.code == DROP && verdict.reason == NEW, "action 3 treated as drop");
  check(table.word(1, 13).high >> 7 == 1, "second source in way 1");

  // rate limit
  Table rate_table(4);
  Op rate_op = lookup(OP_SYN, 1, 0x11, 10);
  rate_op.rate_limit = 48;
  for (int n = 1; n <= 3; n++) rate_table.apply(0, rate_op, &verdict);
  check(verdict_is(verdict, rate_op, PASS, KNOWN), "rate at the limit passes");
  rate_table.apply(0, rate_op, &verdict);
  check(verdict_is(verdict, rate_op, DROP, RATE), "rate over the limit");
  check(rate_table.word(0, 4) == reference_entry(true, 0x11, 4, 64, 10, false, 0), "rate over limit still counts");

  Op rate_insert = lookup(OP_SYN, 2, 0x22, 10);
  rate_insert.rate_limit = 15;
  rate_table.apply(0, rate_insert, &verdict);
  check(verdict_is(verdict, rate_insert, DROP, RATE), "insert over the rate limit");
  check(rate_table.word(0, 8) == reference_entry(true, 0x22, 1, 16, 10, false, 0), "insert over limit writes");

  // half-open limit, checked after rate
  Table half_table(4);
  Op half_op = lookup(OP_SYN, 0, 0x33, 20);
  half_op.half_open_limit = 1;
  half_table.apply(1, half_op, &verdict);
  check(verdict_is(verdict, half_op, PASS, NEW), "half-open at the limit passes");
  half_table.apply(1, half_op, &verdict);
  check(verdict_is(verdict, half_op, COOKIE, HALF_OPEN), "half-open over the limit");
  half_op.rate_limit = 16;
  half_table.apply(1, half_op, &verdict);
  check(verdict_is(verdict, half_op, DROP, RATE), "rate checked before half-open");

  // saturation
  Table saturate(4);
  saturate.set_word(0, 0, reference_entry(true, 0x44, 255, 4090, 16, false, 0));
  Op saturate_op = lookup(OP_SYN, 0, 0x44, 17);
  saturate.apply(0, saturate_op, &verdict);
  check(saturate.word(0, 0) == reference_entry(true, 0x44, 255, 4095, 17, false, 0), "rate and half-open saturate");
  check(verdict_is(verdict, saturate_op, PASS, KNOWN), "limits 4095 and 255 not exceeded at saturation");
}

static void test_complete_and_close() {
  Table table(4);
  Verdict verdict;
  Op complete = lookup(OP_COMPLETE, 2, 0x55, 300);
  check(table.apply(0, complete, &verdict), "COMPLETE gives a verdict");
  check(verdict_is(verdict, complete, PASS, HANDSHAKE), "COMPLETE verdict");
  check(table.word(0, 8) == reference_entry(true, 0x55, 0, 0, 300, true, 300), "COMPLETE miss inserts");

  Op syn = lookup(OP_SYN, 2, 0x55, 363);
  table.apply(0, syn, &verdict);
  check(verdict_is(verdict, syn, PASS, COMPLETED), "SYN after recent handshake COMPLETED");
  syn.now = 364;
  table.apply(0, syn, &verdict);
  check(verdict_is(verdict, syn, PASS, COMPLETED), "handshake at age 64 is still recent");
  syn.now = 365;
  table.apply(0, syn, &verdict);
  check(verdict_is(verdict, syn, PASS, KNOWN), "handshake at age 65 is not recent");

  // COMPLETE hit lowers half-open and records the handshake
  table.set_word(0, 9, reference_entry(true, 0x66, 3, 100, 400, false, 0));
  Op complete_hit = lookup(OP_COMPLETE, 2, 0x66, 401);
  table.apply(0, complete_hit, &verdict);
  check(table.word(0, 9) == reference_entry(true, 0x66, 2, 100, 401, true, 401), "COMPLETE hit entry");

  // CLOSE
  Op close = lookup(OP_CLOSE, 2, 0x66, 402);
  table.apply(0, close, &verdict);
  check(verdict_is(verdict, close, PASS, CLOSE), "CLOSE verdict");
  check(table.word(0, 9) == reference_entry(true, 0x66, 1, 100, 402, true, 401), "CLOSE hit entry");
  table.apply(0, close, &verdict);
  table.apply(0, close, &verdict);
  check(table.word(0, 9) == reference_entry(true, 0x66, 0, 100, 402, true, 401), "CLOSE half-open floor at zero");

  Table empty(4);
  Op close_miss = lookup(OP_CLOSE, 1, 0x77, 5);
  OpEffect effect;
  empty.apply(1, close_miss, &verdict, &effect);
  check(verdict_is(verdict, close_miss, PASS, CLOSE), "CLOSE miss verdict");
  bool untouched = true;
  for (uint32_t address = 0; address < 16; address++) untouched &= empty.word(1, address) == Word72{};
  check(untouched && effect.way == -1 && !effect.inserted, "CLOSE miss does not insert");
}

static void test_victims() {
  Verdict verdict;
  OpEffect effect;

  // lowest invalid way first
  Table invalid_first(2);
  invalid_first.set_word(0, 0, reference_entry(true, 1, 0, 0, 10, false, 0));
  invalid_first.set_word(0, 2, reference_entry(true, 3, 0, 0, 10, false, 0));
  invalid_first.apply(0, lookup(OP_SYN, 0, 9, 500), &verdict, &effect);
  check(effect.way == 1 && !effect.evicted && invalid_first.word(0, 1) == reference_entry(true, 9, 1, 16, 500, false, 0),
        "victim lowest invalid way");

  // oldest stamp, measured modulo 1024
  Table oldest(2);
  oldest.set_word(0, 0, reference_entry(true, 1, 0, 0, 1000, false, 0));   // age 34
  oldest.set_word(0, 1, reference_entry(true, 2, 0, 0, 1020, false, 0));   // age 14
  oldest.set_word(0, 2, reference_entry(true, 3, 0, 0, 990, false, 0));    // age 44
  oldest.set_word(0, 3, reference_entry(true, 4, 0, 0, 5, false, 0));      // age 5
  oldest.apply(0, lookup(OP_SYN, 0, 9, 10), &verdict, &effect);
  check(effect.way == 2 && effect.evicted && verdict.reason == NEW, "victim oldest stamp across the wrap");

  // tie on stamp goes to the smaller rate, then to the lower way
  Table tie(2);
  tie.set_word(0, 0, reference_entry(true, 1, 0, 64, 100, false, 0));
  tie.set_word(0, 1, reference_entry(true, 2, 0, 32, 100, false, 0));
  tie.set_word(0, 2, reference_entry(true, 3, 0, 32, 100, false, 0));
  tie.set_word(0, 3, reference_entry(true, 4, 0, 0, 101, false, 0));
  tie.apply(0, lookup(OP_SYN, 0, 9, 102), &verdict, &effect);
  check(effect.way == 1, "victim tie to smaller rate then lower way");

  // recent handshakes are protected even when older
  Table protect(2);
  protect.set_word(0, 0, reference_entry(true, 1, 0, 0, 50, true, 60));
  protect.set_word(0, 1, reference_entry(true, 2, 0, 0, 50, true, 60));
  protect.set_word(0, 2, reference_entry(true, 3, 0, 500, 99, false, 0));
  protect.set_word(0, 3, reference_entry(true, 4, 0, 0, 50, true, 60));
  protect.apply(0, lookup(OP_SYN, 0, 9, 100), &verdict, &effect);
  check(effect.way == 2, "victim skips recent handshakes");

  // all four recent: no insert, UNTRACKED
  Table full(2);
  for (unsigned way = 0; way < 4; way++)
    full.set_word(1, 4 + way, reference_entry(true, 10 + way, 0, 0, 90, true, 100 - way));
  Op syn = lookup(OP_SYN, 1, 9, 120);
  effect = OpEffect{};
  full.apply(1, syn, &verdict, &effect);
  check(verdict_is(verdict, syn, COOKIE, UNTRACKED), "SYN with all four recent is UNTRACKED");
  bool unchanged = true;
  for (unsigned way = 0; way < 4; way++)
    unchanged &= full.word(1, 4 + way) == reference_entry(true, 10 + way, 0, 0, 90, true, 100 - way);
  check(unchanged && effect.way == -1, "UNTRACKED writes nothing");

  // COMPLETE evicts the oldest handshake, ties to the lower way
  Op complete = lookup(OP_COMPLETE, 1, 9, 120);
  full.apply(1, complete, &verdict, &effect);
  check(verdict_is(verdict, complete, PASS, HANDSHAKE) && effect.way == 3, "COMPLETE evicts oldest hs_time");
  Table tied(2);
  for (unsigned way = 0; way < 4; way++)
    tied.set_word(1, 4 + way, reference_entry(true, 10 + way, 0, 0, 90, true, way == 0 ? 100 : 95));
  tied.apply(1, complete, &verdict, &effect);
  check(effect.way == 1, "COMPLETE eviction tie to the lower way");

  // handshake recency across the wrap
  Table wrap(2);
  for (unsigned way = 0; way < 4; way++)
    wrap.set_word(0, way, reference_entry(true, 10 + way, 0, 0, 1000, true, 1000));
  Op wrapped = lookup(OP_SYN, 0, 9, 41);   // age (41 - 1000) mod 1024 = 65
  wrap.apply(0, wrapped, &verdict, &effect);
  check(verdict.reason == NEW && effect.way == 0, "handshake age 65 across the wrap is not recent");
}

static void test_aging() {
  Table table(2);
  table.set_word(0, 0, reference_entry(true, 1, 3, 50, 100, false, 0));     // age 256 at 356: idle
  table.set_word(0, 1, reference_entry(true, 2, 3, 50, 101, true, 291));    // age 255, hs age 65: cleared
  table.set_word(0, 2, reference_entry(true, 3, 3, 50, 200, true, 292));    // hs age 64: kept
  table.set_word(0, 3, reference_entry(false, 0, 0, 0, 0, false, 0));
  Op age;
  age.kind = OP_AGE;
  age.bucket = 0;
  age.now = 356;
  Verdict verdict;
  OpEffect effect;
  check(!table.apply(0, age, &verdict, &effect), "AGE gives no verdict");
  check(table.word(0, 0) == Word72{}, "AGE frees idle entry");
  check(table.word(0, 1) == reference_entry(true, 2, 3, 50, 101, false, 0), "AGE clears old handshake, no decay");
  check(table.word(0, 2) == reference_entry(true, 3, 3, 50, 200, true, 292), "AGE keeps recent handshake");
  check(table.word(0, 3) == Word72{} && effect.freed == 1, "AGE counts one freed entry");

  // idle measured modulo 1024
  Table wrap(2);
  wrap.set_word(1, 4, reference_entry(true, 7, 1, 16, 1000, false, 0));
  age.bucket = 1;
  age.now = 231;   // age 255
  wrap.apply(1, age, &verdict);
  check(wrap.word(1, 4) == reference_entry(true, 7, 1, 16, 1000, false, 0), "AGE keeps entry at age 255 across the wrap");
  age.now = 232;
  wrap.apply(1, age, &verdict);
  check(wrap.word(1, 4) == Word72{}, "AGE frees entry at age 256 across the wrap");
}

// TIME BASE
static void test_time_base() {
  TimeBase full;
  check(full.tick(0) == 0 && full.tick((1u << 20) - 1) == 0 && full.tick(1u << 20) == 1, "tick of 2^20 cycles");
  check(full.tick(uint64_t{1023} << 20) == 1023 && full.tick(uint64_t{1024} << 20) == 0, "time base wraps after 1024 ticks");
  check(full.sweep_buckets() == 524288 && full.next_sweep_bucket(524287) == 0, "sweep over every bucket");

  TimeBase short_time;
  short_time.tick_divider_bits = 6;
  short_time.sweep_bucket_bits = 5;
  check(short_time.tick(63) == 0 && short_time.tick(64) == 1 && short_time.tick(65536) == 0, "short tick of 64 cycles");
  check(short_time.next_sweep_bucket(31) == 0, "short sweep over 32 buckets");

  // A sweep must visit every bucket within 127 ticks at either size.
  for (const TimeBase& base : {full, short_time}) {
    uint64_t sweep_cycles = uint64_t{250} * base.sweep_buckets();
    check(sweep_cycles <= 127 * base.tick_cycles() && sweep_cycles / base.tick_cycles() == 125, "sweep of 125 ticks");
  }
}

// Review case DR-7: a source that completed one handshake and then sends only
// SYNs is never idle. Its handshake time must be cleared by aging, or the
// source ranks as recently completed again one wrap later. Only the ops on
// the source's bucket are applied, AGE ops at the times the sweep reaches it.
struct WrapResult {
  int recent_wrong = 0;        // SYNs whose COMPLETED or KNOWN disagrees with the true handshake age
  int after_wrap = 0;          // SYNs more than one wrap after the handshake
  int completed_after_wrap = 0;
  bool cleared_to_none = false;
};

static WrapResult run_past_wrap(const TimeBase& base, bool aging) {
  const uint32_t bucket = 5;
  const uint64_t aging_interval = 250;
  const uint64_t tick = base.tick_cycles();
  const uint64_t complete_at = 10 * tick + 17;
  const uint64_t end = complete_at + 1200 * tick;
  Table table(base.sweep_buckets());
  Verdict verdict;
  WrapResult result;

  uint64_t next_age = bucket * aging_interval;
  uint64_t next_syn = complete_at + 4 * tick;
  Op complete = lookup(OP_COMPLETE, bucket, 0x0ABCDEF, base.tick(complete_at));
  bool completed = false;

  while (next_syn < end) {
    uint64_t cycle = std::min(next_age, next_syn);
    if (!completed && complete_at <= cycle) {
      table.apply(0, complete, &verdict);
      completed = true;
      continue;
    }
    if (cycle == next_age) {
      Op age;
      age.kind = OP_AGE;
      age.bucket = bucket;
      age.now = base.tick(cycle);
      if (aging) table.apply(0, age, &verdict);
      next_age += aging_interval * base.sweep_buckets();
      Entry entry = entry_unpack(table.word(0, bucket * 4));
      if (completed && entry.valid && !entry.hs_valid && entry.hs_time == 0) result.cleared_to_none = true;
      continue;
    }
    Op syn = lookup(OP_SYN, bucket, 0x0ABCDEF, base.tick(cycle));
    table.apply(0, syn, &verdict);
    uint64_t elapsed = (cycle >> base.tick_divider_bits) - (complete_at >> base.tick_divider_bits);
    bool truly_recent = elapsed <= 64;
    if ((verdict.reason == COMPLETED) != truly_recent || (verdict.reason != COMPLETED && verdict.reason != KNOWN))
      result.recent_wrong++;
    if (elapsed >= 1024) {
      result.after_wrap++;
      if (verdict.reason == COMPLETED) result.completed_after_wrap++;
    }
    next_syn += 4 * tick;
  }
  return result;
}

static void test_syn_only_past_wrap() {
  TimeBase full;
  TimeBase short_time;
  short_time.tick_divider_bits = 6;
  short_time.sweep_bucket_bits = 5;
  for (const TimeBase& base : {full, short_time}) {
    std::string size = base.tick_divider_bits == 20 ? "full time base" : "short time base";
    WrapResult aged = run_past_wrap(base, true);
    check(aged.after_wrap >= 40, "SYN-only source runs past one wrap, " + size);
    check(aged.recent_wrong == 0, "SYN-only source COMPLETED only within 64 ticks, " + size);
    check(aged.cleared_to_none, "aging clears the handshake time to none, " + size);

    // Without aging the same source is taken as recently completed after the wrap.
    WrapResult unaged = run_past_wrap(base, false);
    check(unaged.completed_after_wrap > 0 && unaged.recent_wrong > 0, "wrap hazard shown without aging, " + size);
  }
}

static void test_decay() {
  Verdict verdict;
  Table table(2);
  table.set_word(0, 0, reference_entry(true, 1, 40, 256, 8, false, 0));
  table.apply(0, lookup(OP_SYN, 0, 1, 15), &verdict);   // same epoch
  check(table.word(0, 0) == reference_entry(true, 1, 41, 272, 15, false, 0), "no decay within an epoch");
  table.apply(0, lookup(OP_SYN, 0, 1, 16), &verdict);   // one epoch
  check(table.word(0, 0) == reference_entry(true, 1, 21, 152, 16, false, 0), "decay by one epoch");
  table.apply(0, lookup(OP_SYN, 0, 1, 40), &verdict);   // three epochs
  check(table.word(0, 0) == reference_entry(true, 1, 3, 35, 40, false, 0), "decay by three epochs");

  table.set_word(0, 1, reference_entry(true, 2, 255, 4095, 0, false, 0));
  table.apply(0, lookup(OP_SYN, 0, 2, 96), &verdict);   // twelve epochs
  check(table.word(0, 1) == reference_entry(true, 2, 1, 16, 96, false, 0), "shift of twelve clears");

  // epoch count modulo 128: stamp epoch 127, now epoch 1
  table.set_word(0, 2, reference_entry(true, 3, 8, 400, 1016, false, 0));
  table.apply(0, lookup(OP_SYN, 0, 3, 9), &verdict);
  check(table.word(0, 2) == reference_entry(true, 3, 3, 116, 9, false, 0), "epoch count across the wrap");

  // CLOSE and COMPLETE decay first
  table.set_word(0, 3, reference_entry(true, 4, 9, 100, 0, false, 0));
  table.apply(0, lookup(OP_CLOSE, 0, 4, 8), &verdict);
  check(table.word(0, 3) == reference_entry(true, 4, 3, 50, 8, false, 0), "CLOSE decays before decrement");
  table.apply(0, lookup(OP_COMPLETE, 0, 4, 16), &verdict);
  check(table.word(0, 3) == reference_entry(true, 4, 0, 25, 16, true, 16), "COMPLETE decays before decrement");
}

static void test_front() {
  std::array<uint32_t, 4> key = {0x01020304, 0x05060708, 0x090A0B0C, 0x0D0E0F10};
  Policy policy;
  policy.enable = true;
  policy.new_action = 0;
  policy.rate_action = 2;
  policy.half_open_action = 1;
  policy.untracked_action = 1;
  policy.overload_action = 2;
  policy.rate_limit = 300;
  policy.half_open_limit = 9;

  Descriptor descriptor;
  descriptor.source = 0x2001DB8000000001ull;
  descriptor.vrf = 12;
  descriptor.service = 4321;
  descriptor.flags = 1 | 32;
  descriptor.port = 3;
  descriptor.tag = 0xCAFEF00D;

  FrontResult result = front(key, descriptor, policy, 77, false);
  HashResult expected = reference_hash(key, descriptor.source, descriptor.vrf, true);
  check(result.to_table && result.bank == expected.bank && result.op.kind == OP_SYN &&
            result.op.bucket == expected.bucket && result.op.fingerprint == expected.fingerprint &&
            result.op.now == 77 && result.op.tag == descriptor.tag && result.op.service == 4321 &&
            result.op.port == 3 && result.op.rate_limit == 300 && result.op.half_open_limit == 9 &&
            result.op.new_action == 0 && result.op.rate_action == 2 && result.op.half_open_action == 1 &&
            result.op.untracked_action == 1,
        "front builds the op");

  result = front(key, descriptor, policy, 77, true);
  check(!result.to_table && result.verdict.code == COOKIE && result.verdict.reason == CLEARING &&
            result.verdict.tag == descriptor.tag && result.verdict.service == 4321,
        "front CLEARING");

  Descriptor other = descriptor;
  other.flags = 2;
  result = front(key, other, policy, 77, true);
  check(!result.to_table && result.verdict.code == PASS && result.verdict.reason == NOT_CONTROL, "front NOT_CONTROL");

  Policy disabled = policy;
  disabled.enable = false;
  result = front(key, descriptor, disabled, 77, false);
  check(!result.to_table && result.verdict.code == PASS && result.verdict.reason == DISABLED, "front DISABLED");

  Verdict shed = shed_verdict(descriptor, policy);
  check(shed.code == DROP && shed.reason == SHED && shed.tag == descriptor.tag && shed.service == 4321,
        "shed verdict");
}

// COOKIE HANDSHAKES

constexpr uint8_t FLAG_SYN = 0x01, FLAG_ACK = 0x02, FLAG_RST = 0x04, FLAG_FIN = 0x08;
constexpr uint8_t FLAG_HS_VALID = 0x10, FLAG_IPV6 = 0x20, FLAG_COOKIE = 0x40, FLAG_RESERVED = 0x80;

static bool has(uint8_t flags, uint8_t bit) { return (flags & bit) != 0; }

// Op kinds from the table of flag combinations. COOKIE and the reserved bit
// select nothing.
static uint8_t reference_op_kind(uint8_t flags) {
  bool syn = has(flags, FLAG_SYN), ack = has(flags, FLAG_ACK), rst = has(flags, FLAG_RST);
  bool fin = has(flags, FLAG_FIN), hs_valid = has(flags, FLAG_HS_VALID);
  if (syn && !ack && !rst && !fin) return OP_SYN;
  if (ack && hs_valid && !syn && !rst) return OP_COMPLETE;
  if ((rst || fin) && !syn && !hs_valid) return OP_CLOSE;
  return OP_NONE;
}

static bool reference_cookie_handshake(uint8_t flags) {
  return has(flags, FLAG_ACK) && has(flags, FLAG_HS_VALID) && has(flags, FLAG_COOKIE) &&
         !has(flags, FLAG_SYN) && !has(flags, FLAG_RST);
}

static uint8_t action_code(uint8_t action) { return action == 3 ? uint8_t{DROP} : action; }

static void test_cookie_handshake_flags() {
  bool rule = true, complete_with_cookie = true;
  int handshakes = 0;
  for (unsigned value = 0; value < 256; value++) {
    uint8_t flags = static_cast<uint8_t>(value);
    bool expected = reference_cookie_handshake(flags);
    rule &= cookie_handshake(flags) == expected;
    complete_with_cookie &= expected == (reference_op_kind(flags) == OP_COMPLETE && has(flags, FLAG_COOKIE));
    handshakes += expected;
  }
  check(rule, "cookie handshake over all 256 flag values");

  // FIN, IPV6 and the reserved bit are free, so 8 of the 256 values qualify.
  check(handshakes == 8 && complete_with_cookie, "cookie handshake reference is a COMPLETE op with COOKIE");

  const uint8_t handshake = FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE;
  check(cookie_handshake(handshake) && cookie_handshake(handshake | FLAG_FIN) &&
            cookie_handshake(handshake | FLAG_IPV6) && cookie_handshake(handshake | FLAG_FIN | FLAG_IPV6),
        "cookie handshake with FIN and IPV6 free");
  check(cookie_handshake(handshake | FLAG_RESERVED), "cookie handshake ignores the reserved flag bit");
  check(!cookie_handshake(FLAG_ACK | FLAG_HS_VALID), "COMPLETE without COOKIE is no cookie handshake");
  check(!cookie_handshake(FLAG_ACK | FLAG_COOKIE) && !cookie_handshake(FLAG_HS_VALID | FLAG_COOKIE),
        "COOKIE without ACK or HS_VALID is no cookie handshake");
  check(!cookie_handshake(handshake | FLAG_SYN) && !cookie_handshake(handshake | FLAG_RST),
        "COOKIE with SYN or RST is no cookie handshake");
}

struct Situation {
  const char* name;
  bool enable;
  bool clearing;
  bool shed;
};

static const Situation situations[] = {
    {"table op", true, false, false},
    {"service disabled", false, false, false},
    {"clearing", true, true, false},
    {"disabled while clearing", false, true, false},
    {"shed", true, false, true},
};

struct CookiePath {
  bool route = true;     // immediate or table, op kind, code and reason
  bool cookie = true;    // cookie bit of the op and of the verdict
  bool counted = true;   // port counts after the verdict is counted
};

// One descriptor through front(), then Table::apply or shed_verdict, and its
// verdict counted. Each field is false when that part went wrong.
static CookiePath run_cookie_path(uint8_t flags, const Situation& situation, Table& table) {
  std::array<uint32_t, 4> key = {0x11111111, 0x22222222, 0x33333333, 0x44444444};
  Policy policy;
  policy.enable = situation.enable;
  policy.new_action = 0;
  policy.rate_action = 2;
  policy.half_open_action = 1;
  policy.untracked_action = 1;
  policy.overload_action = 3;
  policy.rate_limit = 4095;
  policy.half_open_limit = 255;

  Descriptor descriptor;
  descriptor.source = 0x0A000000u + flags;
  descriptor.vrf = 3;
  descriptor.service = 6001;
  descriptor.flags = flags;
  descriptor.port = 0xA5;
  descriptor.tag = 0x7000 + flags;

  uint8_t kind = reference_op_kind(flags);
  bool cookie = reference_cookie_handshake(flags);
  FrontResult result = front(key, descriptor, policy, 40, situation.clearing);
  CookiePath path;
  Verdict verdict;

  // Dispatch order: NOT_CONTROL, DISABLED, CLEARING, then SHED or the table.
  if (kind == OP_NONE || !situation.enable || situation.clearing) {
    verdict = result.verdict;
    path.route = !result.to_table;
    if (kind == OP_NONE)
      path.route &= verdict.code == PASS && verdict.reason == NOT_CONTROL;
    else if (!situation.enable)
      path.route &= verdict.code == PASS && verdict.reason == DISABLED;
    else
      path.route &= verdict.code == action_code(policy.untracked_action) && verdict.reason == CLEARING;
  } else {
    path.route = result.to_table && result.op.kind == kind && result.op.port == descriptor.port &&
                 result.op.tag == descriptor.tag;
    path.cookie = result.op.cookie == cookie;
    if (situation.shed) {
      verdict = shed_verdict(descriptor, policy);
      path.route &= verdict.code == action_code(policy.overload_action) && verdict.reason == SHED;
    } else {
      // The bucket is folded into the small table, since the decision is not under test here.
      Op op = result.op;
      op.bucket %= table.buckets_per_bank();
      path.route &= table.apply(result.bank, op, &verdict);
      if (kind == OP_COMPLETE) path.route &= verdict.code == PASS && verdict.reason == HANDSHAKE;
      if (kind == OP_CLOSE) path.route &= verdict.code == PASS && verdict.reason == CLOSE;
      if (kind == OP_SYN) path.route &= verdict.reason <= UNTRACKED;
    }
  }
  path.route &= verdict.tag == descriptor.tag && verdict.service == descriptor.service &&
                verdict.port == descriptor.port;
  path.cookie &= verdict.cookie == cookie;

  Counters counters;
  counters.count(verdict);
  uint32_t other_ports = 0;
  for (unsigned port = 0; port < 256; port++)
    if (port != descriptor.port) other_ports += counters.port(static_cast<uint8_t>(port));
  path.counted = counters.port(descriptor.port) == (cookie ? 1u : 0u) &&
                 counters.read(Counters::kPortBase + descriptor.port) == (cookie ? 1u : 0u) && other_ports == 0;
  return path;
}

static void test_cookie_front() {
  for (const Situation& situation : situations) {
    Table table(16);
    CookiePath all;
    for (unsigned value = 0; value < 256; value++) {
      CookiePath path = run_cookie_path(static_cast<uint8_t>(value), situation, table);
      all.route &= path.route;
      all.cookie &= path.cookie;
      all.counted &= path.counted;
    }
    std::string name = situation.name;
    check(all.route, "front " + name + ": code and reason over all flag values");
    check(all.cookie, "front " + name + ": cookie bit over all flag values");
    check(all.counted, "front " + name + ": port counted exactly for cookie handshakes");
  }

  // Named cases, each through every situation
  struct NamedFlags {
    const char* name;
    uint8_t flags;
  };
  const NamedFlags cases[] = {
      {"cookie handshake", FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE},
      {"cookie handshake with FIN and IPV6", FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE | FLAG_FIN | FLAG_IPV6},
      {"COMPLETE without COOKIE", FLAG_ACK | FLAG_HS_VALID},
      {"NOT_CONTROL COOKIE alone", FLAG_COOKIE},
      {"NOT_CONTROL ACK with COOKIE, no HS_VALID", FLAG_ACK | FLAG_COOKIE},
      {"NOT_CONTROL HS_VALID with COOKIE, no ACK", FLAG_HS_VALID | FLAG_COOKIE},
      {"NOT_CONTROL SYN-ACK with HS_VALID and COOKIE", FLAG_SYN | FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE},
      {"NOT_CONTROL RST-ACK with HS_VALID and COOKIE", FLAG_RST | FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE},
      {"COOKIE without HS_VALID on a FIN-ACK CLOSE", FLAG_FIN | FLAG_ACK | FLAG_COOKIE},
      {"COOKIE without HS_VALID on a RST CLOSE", FLAG_RST | FLAG_COOKIE},
      {"COOKIE with SYN", FLAG_SYN | FLAG_COOKIE},
      {"COOKIE with SYN and HS_VALID", FLAG_SYN | FLAG_HS_VALID | FLAG_COOKIE},
      {"COOKIE with RST-ACK, no HS_VALID", FLAG_RST | FLAG_ACK | FLAG_COOKIE},
  };
  for (const NamedFlags& named : cases) {
    bool ok = true;
    for (const Situation& situation : situations) {
      Table table(16);
      CookiePath path = run_cookie_path(named.flags, situation, table);
      ok &= path.route && path.cookie && path.counted;
    }
    check(ok, std::string("front ") + named.name + " in every situation");
  }

  // The op's bit is returned on a miss, a hit and a full bucket
  std::array<uint32_t, 4> key = {5, 6, 7, 8};
  Policy policy;
  policy.enable = true;
  Descriptor descriptor;
  descriptor.source = 0xC0A80001;
  descriptor.service = 12;
  descriptor.port = 200;
  descriptor.tag = 0xBEEF;
  descriptor.flags = FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE;
  FrontResult cookie_op = front(key, descriptor, policy, 300, false);
  descriptor.flags = FLAG_ACK | FLAG_HS_VALID;
  FrontResult plain_op = front(key, descriptor, policy, 300, false);
  check(cookie_op.to_table && cookie_op.op.kind == OP_COMPLETE && cookie_op.op.cookie, "front cookie op carries the bit");
  check(plain_op.to_table && plain_op.op.kind == OP_COMPLETE && !plain_op.op.cookie, "front plain COMPLETE op bit clear");

  Table table(4);
  Verdict verdict;
  Op op = cookie_op.op;
  op.bucket = 1;
  OpEffect effect;
  table.apply(0, op, &verdict, &effect);
  check(verdict.cookie && verdict.reason == HANDSHAKE && verdict.code == PASS && verdict.port == 200 && effect.inserted,
        "apply returns the cookie bit on a miss");
  table.apply(0, op, &verdict, &effect);
  check(verdict.cookie && verdict.reason == HANDSHAKE && effect.hit, "apply returns the cookie bit on a hit");
  Op plain = plain_op.op;
  plain.bucket = 1;
  table.apply(0, plain, &verdict, &effect);
  check(!verdict.cookie && verdict.reason == HANDSHAKE && effect.hit, "apply keeps the bit clear for a plain COMPLETE");

  Table full(2);
  for (unsigned way = 0; way < 4; way++)
    full.set_word(1, 4 + way, reference_entry(true, 10 + way, 0, 0, 290, true, 299 - way));
  op.bucket = 1;
  full.apply(1, op, &verdict, &effect);
  check(verdict.cookie && verdict.reason == HANDSHAKE && effect.evicted, "apply returns the cookie bit with an eviction");
}

// COUNTERS

static Verdict counted_verdict(uint16_t service, uint8_t code, uint8_t reason, uint8_t port, bool cookie) {
  Verdict verdict;
  verdict.tag = 0x55AA0000u | port;
  verdict.code = code;
  verdict.reason = reason;
  verdict.service = service;
  verdict.port = port;
  verdict.cookie = cookie;
  return verdict;
}

static uint32_t service_offset(uint16_t service, uint8_t code) { return 4u * service + code; }

static bool ports_all(const Counters& counters, uint32_t value) {
  bool same = true;
  for (unsigned port = 0; port < 256; port++) same &= counters.port(static_cast<uint8_t>(port)) == value;
  return same;
}

static void test_counters() {
  Counters counters;
  bool zero = ports_all(counters, 0);
  for (uint32_t offset = 0; offset < 0x10000; offset++) zero &= counters.read(offset) == 0;
  check(zero, "counters start at zero over the whole window");

  // per service and code
  const uint16_t services[] = {0, 1, 4095, 8191};
  for (uint16_t service : services)
    for (uint8_t code = PASS; code <= DROP; code++)
      for (unsigned n = 0; n <= code + (service & 3u); n++)
        counters.count(counted_verdict(service, code, KNOWN, 9, false));
  bool per_code = true;
  for (uint16_t service : services)
    for (uint8_t code = PASS; code <= DROP; code++) {
      uint32_t expected = code + (service & 3) + 1u;
      per_code &= counters.service(service, code) == expected &&
                  counters.read(service_offset(service, code)) == expected;
    }
  check(per_code, "count per service and code");
  check(counters.service(2, PASS) == 0 && counters.service(8190, DROP) == 0 && counters.read(service_offset(1, 3)) == 0,
        "count leaves other services alone");
  check(ports_all(counters, 0), "non-cookie verdicts leave every port count at zero");

  // every reason and code without the cookie bit
  Counters plain;
  for (uint8_t reason = NEW; reason <= CLEARING; reason++)
    for (uint8_t code = PASS; code <= DROP; code++)
      plain.count(counted_verdict(100, code, reason, static_cast<uint8_t>(reason * 20), false));
  check(ports_all(plain, 0), "non-cookie verdicts of every reason and code never counted for a port");
  check(plain.service(100, PASS) == 12 && plain.service(100, COOKIE) == 12 && plain.service(100, DROP) == 12,
        "non-cookie verdicts counted for their service");

  // every reason with the cookie bit, each on its own port
  Counters cookie;
  for (uint8_t reason = NEW; reason <= CLEARING; reason++)
    cookie.count(counted_verdict(7, static_cast<uint8_t>(reason % 3), reason, static_cast<uint8_t>(3 + reason), true));
  bool every_reason = true;
  for (unsigned port = 0; port < 256; port++)
    every_reason &= cookie.port(static_cast<uint8_t>(port)) == (port >= 3 && port < 15 ? 1u : 0u);
  check(every_reason, "cookie verdicts of every reason counted for their port");
  check(cookie.service(7, PASS) == 4 && cookie.service(7, COOKIE) == 4 && cookie.service(7, DROP) == 4,
        "cookie verdict also counted once for its service");

  // the four reasons that can carry a cookie handshake, one port
  Counters reasons;
  const uint8_t table_reasons[] = {HANDSHAKE, DISABLED, SHED, CLEARING};
  for (uint8_t reason : table_reasons) reasons.count(counted_verdict(50, PASS, reason, 77, true));
  check(reasons.port(77) == 4 && reasons.read(Counters::kPortBase + 77) == 4 && reasons.service(50, PASS) == 4,
        "HANDSHAKE, DISABLED, SHED and CLEARING cookie verdicts each counted");

  // all 256 ports, port p counted p + 1 times
  Counters ports;
  for (unsigned port = 0; port < 256; port++)
    for (unsigned n = 0; n <= port; n++)
      ports.count(counted_verdict(static_cast<uint16_t>(n % 8192), DROP, HANDSHAKE, static_cast<uint8_t>(port), true));
  bool all_ports = true;
  for (unsigned port = 0; port < 256; port++)
    all_ports &= ports.port(static_cast<uint8_t>(port)) == port + 1 &&
                 ports.read(Counters::kPortBase + port) == port + 1;
  check(all_ports, "all 256 ports counted apart");

  // 32-bit wrap
  Counters wrap;
  wrap.write(Counters::kPortBase + 42, 0xFFFFFFFEu);
  wrap.count(counted_verdict(5, PASS, HANDSHAKE, 42, true));
  bool port_top = wrap.port(42) == 0xFFFFFFFFu;
  wrap.count(counted_verdict(5, PASS, HANDSHAKE, 42, true));
  check(port_top && wrap.port(42) == 0 && wrap.read(Counters::kPortBase + 42) == 0 && wrap.port(41) == 0 &&
            wrap.port(43) == 0,
        "port count wraps at 32 bits");
  wrap.write(service_offset(8191, COOKIE), 0xFFFFFFFFu);
  wrap.count(counted_verdict(8191, COOKIE, HALF_OPEN, 1, false));
  check(wrap.service(8191, COOKIE) == 0 && wrap.read(service_offset(8191, COOKIE)) == 0 &&
            wrap.service(8191, PASS) == 0 && wrap.service(8191, DROP) == 0,
        "service count wraps at 32 bits");

  // window: service lanes
  Counters window;
  window.write(service_offset(3, PASS), 0x01020304u);
  window.write(service_offset(3, COOKIE), 0xA5A5A5A5u);
  window.write(service_offset(3, DROP), 0xFFFFFFFFu);
  window.write(service_offset(8191, DROP), 0x80000000u);
  check(window.read(service_offset(3, PASS)) == 0x01020304u && window.read(service_offset(3, COOKIE)) == 0xA5A5A5A5u &&
            window.read(service_offset(3, DROP)) == 0xFFFFFFFFu && window.service(3, COOKIE) == 0xA5A5A5A5u &&
            window.read(service_offset(8191, DROP)) == 0x80000000u,
        "window write and read at 4 x service + code");
  window.write(service_offset(3, 3), 0x12345678u);
  window.write(service_offset(8191, 3), 0x12345678u);
  check(window.read(service_offset(3, 3)) == 0 && window.read(service_offset(8191, 3)) == 0 &&
            window.read(service_offset(3, DROP)) == 0xFFFFFFFFu && window.read(service_offset(4, PASS)) == 0 &&
            window.read(Counters::kPortBase) == 0,
        "window 4 x service + 3 reads zero and ignores writes");

  // window: port counts
  window.write(Counters::kPortBase + 0, 0x0BADCAFEu);
  window.write(Counters::kPortBase + 255, 0xDEADBEEFu);
  check(window.read(Counters::kPortBase) == 0x0BADCAFEu && window.port(0) == 0x0BADCAFEu &&
            window.read(Counters::kPortBase + 255) == 0xDEADBEEFu && window.port(255) == 0xDEADBEEFu &&
            window.port(1) == 0 && window.port(254) == 0,
        "window write and read at 0x8000 + port, ports 0 and 255");

  // window: past the port counts, nothing else may change
  Counters before = window;
  const uint32_t beyond[] = {0x8100, 0x8101, 0x81FF, 0x8200, 0xC000, 0xFFFC, 0xFFFF};
  bool beyond_zero = true;
  for (uint32_t offset : beyond) {
    window.write(offset, 0x5A5A5A5Au);
    beyond_zero &= window.read(offset) == 0;
  }
  bool unchanged = true;
  for (uint32_t offset = 0; offset < 0x8100; offset++) unchanged &= window.read(offset) == before.read(offset);
  check(beyond_zero, "window 0x8100 and up reads zero");
  check(unchanged, "window writes at 0x8100 and up ignored");

  // a write replaces earlier counts and later counts add to it
  for (int n = 0; n < 2; n++) window.count(counted_verdict(3, COOKIE, HANDSHAKE, 9, true));
  window.write(service_offset(3, COOKIE), 1000);
  window.write(Counters::kPortBase + 9, 500);
  for (int n = 0; n < 3; n++) window.count(counted_verdict(3, COOKIE, HANDSHAKE, 9, true));
  window.count(counted_verdict(3, COOKIE, UNTRACKED, 9, false));
  check(window.read(service_offset(3, COOKIE)) == 1004 && window.read(Counters::kPortBase + 9) == 503,
        "counts after a write add to the written value");
}

// A mixed stream through the front end, the table and admission, with the
// port counts predicted from the flags alone.
static void test_cookie_count_sequence() {
  std::mt19937_64 random(8);
  std::array<uint32_t, 4> key = {0x0F1E2D3C, 0x4B5A6978, 0x8796A5B4, 0xC3D2E1F0};
  const uint16_t services[] = {0, 17, 4095, 8191};
  Policy policies[4];
  for (int i = 0; i < 4; i++) {
    policies[i].enable = i != 2;
    policies[i].new_action = static_cast<uint8_t>(i & 1);
    policies[i].rate_action = 2;
    policies[i].half_open_action = 1;
    policies[i].untracked_action = static_cast<uint8_t>(1 + (i & 1));
    policies[i].overload_action = static_cast<uint8_t>(2 + (i & 1));
    policies[i].rate_limit = static_cast<uint16_t>(64 << i);
    policies[i].half_open_limit = static_cast<uint8_t>(4 << i);
  }
  const uint8_t common_flags[] = {
      FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE, FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE | FLAG_FIN,
      FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE | FLAG_IPV6, FLAG_ACK | FLAG_HS_VALID, FLAG_SYN, FLAG_SYN | FLAG_COOKIE,
      FLAG_ACK | FLAG_COOKIE, FLAG_RST | FLAG_ACK | FLAG_HS_VALID | FLAG_COOKIE, FLAG_FIN | FLAG_ACK | FLAG_COOKIE};
  const uint8_t common_ports[] = {0, 1, 7, 128, 255};

  Table table;
  Counters counters;
  std::array<uint32_t, 256> expected{};
  std::array<uint32_t, 4> per_service{};
  int cookie_reasons[12] = {};
  int crc_dropped = 0;
  bool crc_caught = true;
  const int steps = 20000;

  for (int step = 0; step < steps; step++) {
    bool clearing = step >= 6000 && step < 7000;
    if (step == 6000) table.clear();
    if (step == 12000) {
      counters.write(Counters::kPortBase + 7, 0xFFFFFFF0u);
      expected[7] = 0xFFFFFFF0u;
    }

    int which = static_cast<int>(random() % 4);
    Descriptor descriptor;
    descriptor.source = 0x0A000000u + random() % 64;
    descriptor.vrf = static_cast<uint16_t>(random() % 2);
    descriptor.service = services[which];
    descriptor.flags = random() % 2 ? common_flags[random() % 9] : static_cast<uint8_t>(random());
    descriptor.port = random() % 2 ? common_ports[random() % 5] : static_cast<uint8_t>(random());
    descriptor.tag = static_cast<uint32_t>(step);

    // A descriptor whose CRC fails gets no verdict and no count.
    std::array<uint8_t, 24> bytes = pack_descriptor(descriptor);
    if (random() % 50 == 0) {
      int bit = static_cast<int>(random() % 192);
      bytes[bit / 8] ^= static_cast<uint8_t>(1 << (bit % 8));
    }
    Descriptor received;
    if (!unpack_descriptor(bytes, &received)) {
      crc_caught &= bytes != pack_descriptor(descriptor);
      crc_dropped++;
      continue;
    }

    uint16_t now = static_cast<uint16_t>((step / 50) & 0x3FF);
    FrontResult result = front(key, received, policies[which], now, clearing);
    Verdict verdict = result.verdict;
    if (result.to_table) {
      if (random() % 10 == 0)
        verdict = shed_verdict(received, policies[which]);
      else
        table.apply(result.bank, result.op, &verdict);
    }
    counters.count(verdict);

    per_service[which]++;
    if (reference_cookie_handshake(descriptor.flags)) {
      expected[descriptor.port]++;
      if (verdict.reason < 12) cookie_reasons[verdict.reason]++;
    }
  }

  bool ports_match = true;
  for (unsigned port = 0; port < 256; port++)
    ports_match &= counters.port(static_cast<uint8_t>(port)) == expected[port] &&
                   counters.read(Counters::kPortBase + port) == expected[port];
  check(ports_match, "sequence: every port count equals the cookie handshakes sent to it");
  check(expected[7] < 0xFFFFFFF0u, "sequence: port 7 wrapped after its write");

  bool services_match = true;
  for (int i = 0; i < 4; i++)
    services_match &= counters.service(services[i], PASS) + counters.service(services[i], COOKIE) +
                          counters.service(services[i], DROP) == per_service[i];
  check(services_match, "sequence: every verdict counted once for its service");
  check(crc_caught && crc_dropped > 200, "sequence: descriptors with a bad CRC dropped uncounted");
  check(cookie_reasons[HANDSHAKE] > 0 && cookie_reasons[DISABLED] > 0 && cookie_reasons[SHED] > 0 &&
            cookie_reasons[CLEARING] > 0,
        "sequence: cookie handshakes reach HANDSHAKE, DISABLED, SHED and CLEARING");
}

int main() {
  test_crc();
  test_descriptor();
  test_verdict();
  test_hash();
  test_secded();
  test_entry_and_policy();
  test_op_kind();
  test_syn();
  test_complete_and_close();
  test_victims();
  test_aging();
  test_time_base();
  test_syn_only_past_wrap();
  test_decay();
  test_front();
  test_cookie_handshake_flags();
  test_cookie_front();
  test_counters();
  test_cookie_count_sequence();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
