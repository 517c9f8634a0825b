// Link formats, keyed hash, policy and SECDED of the reference model.
#include "ddos_model.h"

namespace ddos {

namespace {

// CHECK CODES
struct Crc32cTable {
  uint32_t entries[256];
  Crc32cTable() {
    for (uint32_t byte = 0; byte < 256; ++byte) {
      uint32_t value = byte;
      for (int bit = 0; bit < 8; ++bit) value = (value >> 1) ^ ((value & 1u) ? 0x82F63B78u : 0u);
      entries[byte] = value;
    }
  }
};

const Crc32cTable crc32c_table;

uint8_t action_code(uint8_t action) {
  action &= 3;
  return action == 3 ? static_cast<uint8_t>(DROP) : action;
}

Verdict make_verdict(uint32_t tag, uint8_t code, uint8_t reason, uint16_t service, uint8_t port) {
  Verdict verdict;
  verdict.tag = tag;
  verdict.code = code;
  verdict.reason = reason;
  verdict.service = service & 0x1FFF;
  verdict.port = port;
  return verdict;
}

// KEYED HASH
inline uint32_t rotl(uint32_t value, int count) { return (value << count) | (value >> (32 - count)); }

inline void sip_round(uint32_t& v0, uint32_t& v1, uint32_t& v2, uint32_t& v3) {
  v0 += v1; v1 = rotl(v1, 5) ^ v0; v0 = rotl(v0, 16);
  v2 += v3; v3 = rotl(v3, 8) ^ v2;
  v0 += v3; v3 = rotl(v3, 7) ^ v0;
  v2 += v1; v1 = rotl(v1, 13) ^ v2; v2 = rotl(v2, 16);
}

// SECDED
struct SecdedPositions {
  uint8_t data[64];
  int8_t data_bit_at[128];   // -1 where the position holds no data bit
  SecdedPositions() {
    for (int8_t& entry : data_bit_at) entry = -1;
    int position = 3;
    for (int bit = 0; bit < 64; ++bit) {
      while ((position & (position - 1)) == 0) ++position;
      data[bit] = static_cast<uint8_t>(position);
      data_bit_at[position] = static_cast<int8_t>(bit);
      ++position;
    }
  }
};

const SecdedPositions secded_positions;

inline unsigned parity64(uint64_t value) {
  for (int shift = 32; shift > 0; shift >>= 1) value ^= value >> shift;
  return static_cast<unsigned>(value & 1);
}

uint8_t hamming_checks(uint64_t data) {
  uint8_t checks = 0;
  for (int bit = 0; bit < 64; ++bit) {
    if ((data >> bit) & 1u) checks ^= secded_positions.data[bit];
  }
  return checks & 0x7F;
}

}  // namespace

bool Verdict::operator==(const Verdict& other) const {
  return tag == other.tag && code == other.code && reason == other.reason &&
         service == other.service && port == other.port && cookie == other.cookie;
}

// CHECK CODES
uint32_t crc32c(const uint8_t* data, size_t length) {
  uint32_t value = 0xFFFFFFFFu;
  for (size_t index = 0; index < length; ++index)
    value = (value >> 8) ^ crc32c_table.entries[(value ^ data[index]) & 0xFF];
  return value ^ 0xFFFFFFFFu;
}

uint8_t crc8(const uint8_t* data, size_t length) {
  uint8_t value = 0;
  for (size_t index = 0; index < length; ++index) {
    value ^= data[index];
    for (int bit = 0; bit < 8; ++bit)
      value = static_cast<uint8_t>((value & 0x80) ? ((value << 1) ^ 0x07) : (value << 1));
  }
  return value;
}

// DESCRIPTOR
std::array<uint8_t, 24> pack_descriptor(const Descriptor& descriptor) {
  std::array<uint8_t, 24> bytes{};
  for (int index = 0; index < 8; ++index)
    bytes[index] = static_cast<uint8_t>(descriptor.source >> (56 - 8 * index));
  bytes[8] = static_cast<uint8_t>(descriptor.vrf >> 8);
  bytes[9] = static_cast<uint8_t>(descriptor.vrf);

  // Bits 15:13 of service land in the reserved bits 111:109, so a test can send them nonzero.
  bytes[10] = static_cast<uint8_t>(descriptor.service >> 8);
  bytes[11] = static_cast<uint8_t>(descriptor.service);
  bytes[12] = descriptor.flags;
  bytes[13] = descriptor.port;
  for (int index = 0; index < 4; ++index)
    bytes[14 + index] = static_cast<uint8_t>(descriptor.tag >> (24 - 8 * index));
  bytes[18] = static_cast<uint8_t>(descriptor.reserved >> 8);
  bytes[19] = static_cast<uint8_t>(descriptor.reserved);

  uint32_t crc = crc32c(bytes.data(), 20);
  for (int index = 0; index < 4; ++index)
    bytes[20 + index] = static_cast<uint8_t>(crc >> (24 - 8 * index));
  return bytes;
}

bool unpack_descriptor(const std::array<uint8_t, 24>& bytes, Descriptor* descriptor) {
  Descriptor result;
  for (int index = 0; index < 8; ++index) result.source = (result.source << 8) | bytes[index];
  result.vrf = static_cast<uint16_t>((bytes[8] << 8) | bytes[9]);
  result.service = static_cast<uint16_t>(((bytes[10] << 8) | bytes[11]) & 0x1FFF);
  result.flags = bytes[12];
  result.port = bytes[13];
  for (int index = 0; index < 4; ++index) result.tag = (result.tag << 8) | bytes[14 + index];
  result.reserved = static_cast<uint16_t>((bytes[18] << 8) | bytes[19]);

  uint32_t received = 0;
  for (int index = 0; index < 4; ++index) received = (received << 8) | bytes[20 + index];
  if (descriptor) *descriptor = result;
  return received == crc32c(bytes.data(), 20);
}

// VERDICT
uint64_t verdict_word(const Verdict& verdict) {
  uint64_t word = (static_cast<uint64_t>(verdict.tag) << 32) |
                  (static_cast<uint64_t>(verdict.code & 3) << 30) |
                  (static_cast<uint64_t>(verdict.reason & 0x3F) << 24) |
                  (static_cast<uint64_t>(verdict.service & 0x1FFF) << 8);
  uint8_t bytes[7];
  for (int index = 0; index < 7; ++index) bytes[index] = static_cast<uint8_t>(word >> (56 - 8 * index));
  return word | crc8(bytes, 7);
}

bool parse_verdict_word(uint64_t word, Verdict* verdict) {
  uint8_t bytes[7];
  for (int index = 0; index < 7; ++index) bytes[index] = static_cast<uint8_t>(word >> (56 - 8 * index));
  if (verdict) {
    *verdict = make_verdict(static_cast<uint32_t>(word >> 32), static_cast<uint8_t>((word >> 30) & 3),
                            static_cast<uint8_t>((word >> 24) & 0x3F),
                            static_cast<uint16_t>((word >> 8) & 0x1FFF), 0);
  }
  return crc8(bytes, 7) == static_cast<uint8_t>(word);
}

// KEYED HASH
HashResult hash(const std::array<uint32_t, 4>& key, uint64_t source, uint16_t vrf, bool ipv6) {
  uint32_t v0 = key[0];
  uint32_t v1 = key[1];
  uint32_t v2 = key[2] ^ 0x6C796765u;
  uint32_t v3 = key[3] ^ 0x74656462u;
  const uint32_t message[3] = {static_cast<uint32_t>(source), static_cast<uint32_t>(source >> 32),
                               (static_cast<uint32_t>(vrf) << 16) | (ipv6 ? 1u : 0u)};

  for (uint32_t word : message) {
    v3 ^= word;
    sip_round(v0, v1, v2, v3);
    sip_round(v0, v1, v2, v3);
    v0 ^= word;
  }

  v2 ^= 0xFFu;
  for (int round = 0; round < 4; ++round) sip_round(v0, v1, v2, v3);

  uint64_t value = (static_cast<uint64_t>(v0 ^ v2) << 32) | (v1 ^ v3);
  HashResult result;
  result.bank = static_cast<unsigned>(value & 1);
  result.bucket = static_cast<uint32_t>((value >> 1) & 0x7FFFF);
  result.fingerprint = static_cast<uint32_t>((value >> 20) & 0xFFFFFFF);
  return result;
}

// POLICY ENTRY
uint64_t policy_pack(const Policy& policy) {
  return (static_cast<uint64_t>(policy.enable ? 1 : 0) << 63) |
         (static_cast<uint64_t>(policy.new_action & 3) << 61) |
         (static_cast<uint64_t>(policy.rate_action & 3) << 59) |
         (static_cast<uint64_t>(policy.half_open_action & 3) << 57) |
         (static_cast<uint64_t>(policy.untracked_action & 3) << 55) |
         (static_cast<uint64_t>(policy.overload_action & 3) << 53) |
         (static_cast<uint64_t>(policy.rate_limit & 0xFFF) << 39) |
         (static_cast<uint64_t>(policy.half_open_limit) << 31);
}

Policy policy_unpack(uint64_t bits) {
  Policy policy;
  policy.enable = (bits >> 63) & 1;
  policy.new_action = static_cast<uint8_t>((bits >> 61) & 3);
  policy.rate_action = static_cast<uint8_t>((bits >> 59) & 3);
  policy.half_open_action = static_cast<uint8_t>((bits >> 57) & 3);
  policy.untracked_action = static_cast<uint8_t>((bits >> 55) & 3);
  policy.overload_action = static_cast<uint8_t>((bits >> 53) & 3);
  policy.rate_limit = static_cast<uint16_t>((bits >> 39) & 0xFFF);
  policy.half_open_limit = static_cast<uint8_t>((bits >> 31) & 0xFF);
  return policy;
}

// SECDED
uint8_t secded_encode(uint64_t data) {
  uint8_t checks = hamming_checks(data);
  unsigned overall = parity64(data) ^ parity64(checks);
  return static_cast<uint8_t>(checks | (overall << 7));
}

SecdedResult secded_decode(uint64_t data, uint8_t check) {
  SecdedResult result;
  result.data = data;
  unsigned syndrome = (hamming_checks(data) ^ check) & 0x7F;
  unsigned overall = parity64(data) ^ parity64(check);

  // A syndrome on a check bit leaves the data as read. Odd parity with a
  // syndrome beyond position 71 can only come from three or more errors.
  if (overall && syndrome <= 71) {
    result.corrected = true;
    int bit = secded_positions.data_bit_at[syndrome];
    if (bit >= 0) result.data ^= uint64_t{1} << bit;
  } else if (overall || syndrome != 0) {
    result.uncorrectable = true;
  }
  return result;
}

// TABLE ENTRY
Word72 entry_pack(const Entry& entry) {
  uint32_t fingerprint = entry.fingerprint & 0xFFFFFFF;
  Word72 word;
  word.high = static_cast<uint8_t>(((entry.valid ? 1u : 0u) << 7) | (fingerprint >> 21));
  word.low = (static_cast<uint64_t>(fingerprint & 0x1FFFFF) << 43) |
             (static_cast<uint64_t>(entry.half_open) << 35) |
             (static_cast<uint64_t>(entry.rate & 0xFFF) << 23) |
             (static_cast<uint64_t>(entry.stamp & 0x3FF) << 13) |
             (static_cast<uint64_t>(entry.hs_valid ? 1 : 0) << 12) |
             (static_cast<uint64_t>(entry.hs_time & 0x3FF) << 2);
  return word;
}

Entry entry_unpack(const Word72& word) {
  Entry entry;
  entry.valid = (word.high >> 7) & 1;
  entry.fingerprint = (static_cast<uint32_t>(word.high & 0x7F) << 21) |
                      static_cast<uint32_t>((word.low >> 43) & 0x1FFFFF);
  entry.half_open = static_cast<uint8_t>((word.low >> 35) & 0xFF);
  entry.rate = static_cast<uint16_t>((word.low >> 23) & 0xFFF);
  entry.stamp = static_cast<uint16_t>((word.low >> 13) & 0x3FF);
  entry.hs_valid = (word.low >> 12) & 1;
  entry.hs_time = static_cast<uint16_t>((word.low >> 2) & 0x3FF);
  return entry;
}

// OP KINDS
uint8_t op_kind(uint8_t flags) {
  bool syn = flags & 0x01;
  bool ack = flags & 0x02;
  bool rst = flags & 0x04;
  bool fin = flags & 0x08;
  bool hs_valid = flags & 0x10;

  if (syn && !ack && !rst && !fin) return OP_SYN;
  if (ack && hs_valid && !syn && !rst) return OP_COMPLETE;
  if ((rst || fin) && !syn && !hs_valid) return OP_CLOSE;
  return OP_NONE;
}

bool cookie_handshake(uint8_t flags) { return op_kind(flags) == OP_COMPLETE && (flags & 0x40); }

// FRONT END
FrontResult front(const std::array<uint32_t, 4>& key, const Descriptor& descriptor,
                  const Policy& policy, uint16_t now, bool clearing, const ExemptList* list) {
  FrontResult result;
  uint16_t service = descriptor.service & 0x1FFF;
  uint8_t kind = op_kind(descriptor.flags);
  bool cookie = cookie_handshake(descriptor.flags);

  if (kind == OP_NONE) {
    result.verdict = make_verdict(descriptor.tag, PASS, NOT_CONTROL, service, descriptor.port);
    return result;
  }
  if (!policy.enable) {
    result.verdict = make_verdict(descriptor.tag, PASS, DISABLED, service, descriptor.port);
    result.verdict.cookie = cookie;
    return result;
  }
  if (list) {
    ListKey source;
    source.source = descriptor.source;
    source.vrf = descriptor.vrf;
    source.ipv6 = descriptor.flags & 0x20;
    ListLookup listed = list->lookup(source);
    if (listed.exempt) {
      uint8_t code = kind == OP_SYN && listed.cookie ? static_cast<uint8_t>(COOKIE) : static_cast<uint8_t>(PASS);
      result.verdict = make_verdict(descriptor.tag, code, EXEMPT, service, descriptor.port);
      result.verdict.cookie = cookie;
      return result;
    }
  }
  if (clearing) {
    result.verdict = make_verdict(descriptor.tag, action_code(policy.untracked_action), CLEARING,
                                  service, descriptor.port);
    result.verdict.cookie = cookie;
    return result;
  }

  HashResult location = hash(key, descriptor.source, descriptor.vrf, descriptor.flags & 0x20);
  result.to_table = true;
  result.bank = location.bank;
  result.op.kind = kind;
  result.op.bucket = location.bucket;
  result.op.fingerprint = location.fingerprint;
  result.op.now = now & 0x3FF;
  result.op.tag = descriptor.tag;
  result.op.service = service;
  result.op.port = descriptor.port;
  result.op.rate_limit = policy.rate_limit & 0xFFF;
  result.op.half_open_limit = policy.half_open_limit;
  result.op.new_action = policy.new_action & 3;
  result.op.rate_action = policy.rate_action & 3;
  result.op.half_open_action = policy.half_open_action & 3;
  result.op.untracked_action = policy.untracked_action & 3;
  result.op.cookie = cookie;
  return result;
}

Op source_op(const std::array<uint32_t, 4>& key, const ListKey& source, uint8_t kind, uint16_t now,
             unsigned* bank) {
  HashResult location = hash(key, source.source, source.vrf, source.ipv6);
  Op op;
  op.kind = kind;
  op.bucket = location.bucket;
  op.fingerprint = location.fingerprint;
  op.now = now & 0x3FF;
  if (bank) *bank = location.bank;
  return op;
}

Verdict shed_verdict(const Descriptor& descriptor, const Policy& policy) {
  Verdict verdict = make_verdict(descriptor.tag, action_code(policy.overload_action), SHED,
                                 descriptor.service, descriptor.port);
  verdict.cookie = cookie_handshake(descriptor.flags);
  return verdict;
}

// COUNTERS
Counters::Counters() : services_(8192 * 3, 0) { ports_.fill(0); }

void Counters::count(const Verdict& verdict) {
  if (verdict.code <= DROP) ++services_[(verdict.service & 0x1FFF) * 3 + verdict.code];
  if (verdict.cookie) ++ports_[verdict.port];
}

uint32_t Counters::service(uint16_t service, uint8_t code) const {
  return code <= DROP ? services_[(service & 0x1FFF) * 3 + code] : 0;
}

uint32_t Counters::read(uint32_t offset) const {
  if (offset < kPortBase) return service(static_cast<uint16_t>(offset >> 2), offset & 3);
  if (offset < kPortBase + 256) return ports_[offset - kPortBase];
  return 0;
}

void Counters::write(uint32_t offset, uint32_t value) {
  if (offset < kPortBase) {
    if ((offset & 3) <= DROP) services_[(offset >> 2) * 3 + (offset & 3)] = value;
  } else if (offset < kPortBase + 256) {
    ports_[offset - kPortBase] = value;
  }
}

}  // namespace ddos
