// Bit-exact reference model of the flow-protection engine core.
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <utility>
#include <vector>

namespace ddos {

// FORMATS
enum Code : uint8_t { PASS = 0, COOKIE = 1, DROP = 2 };

enum Reason : uint8_t {
  NEW = 0, KNOWN = 1, COMPLETED = 2, RATE = 3, HALF_OPEN = 4, UNTRACKED = 5,
  HANDSHAKE = 6, CLOSE = 7, NOT_CONTROL = 8, DISABLED = 9, SHED = 10, CLEARING = 11, EXEMPT = 12
};

enum OpKind : uint8_t {
  OP_SYN = 0, OP_COMPLETE = 1, OP_CLOSE = 2, OP_AGE = 3, OP_PROBE = 4, OP_FORGET = 5, OP_NONE = 7
};

struct Descriptor {
  uint64_t source = 0;
  uint16_t vrf = 0;
  uint16_t service = 0;   // 13 bits used
  uint8_t flags = 0;
  uint8_t port = 0;
  uint32_t tag = 0;
  uint16_t reserved = 0;
};

struct Policy {
  bool enable = false;
  uint8_t new_action = 0;
  uint8_t rate_action = 0;
  uint8_t half_open_action = 0;
  uint8_t untracked_action = 0;
  uint8_t overload_action = 0;
  uint16_t rate_limit = 0;
  uint8_t half_open_limit = 0;
};

struct Entry {
  bool valid = false;
  uint32_t fingerprint = 0;
  uint8_t half_open = 0;
  uint16_t rate = 0;
  uint16_t stamp = 0;
  bool hs_valid = false;
  uint16_t hs_time = 0;
};

struct Word72 {
  uint8_t high = 0;   // bits 71:64
  uint64_t low = 0;   // bits 63:0
  bool operator==(const Word72& other) const { return high == other.high && low == other.low; }
};

struct Op {
  uint8_t kind = OP_SYN;
  uint32_t bucket = 0;
  uint32_t fingerprint = 0;
  uint16_t now = 0;
  uint32_t tag = 0;
  uint16_t service = 0;
  uint8_t port = 0;
  uint16_t rate_limit = 0;
  uint8_t half_open_limit = 0;
  uint8_t new_action = 0;
  uint8_t rate_action = 0;
  uint8_t half_open_action = 0;
  uint8_t untracked_action = 0;
  bool cookie = false;          // cookie handshake, carried into the verdict
};

struct Verdict {
  uint32_t tag = 0;
  uint8_t code = PASS;
  uint8_t reason = NEW;
  uint16_t service = 0;
  uint8_t port = 0;
  bool cookie = false;          // counted for its port, not sent
  bool operator==(const Verdict& other) const;
};

struct HashResult {
  unsigned bank = 0;
  uint32_t bucket = 0;
  uint32_t fingerprint = 0;
};

struct SecdedResult {
  uint64_t data = 0;
  bool corrected = false;
  bool uncorrectable = false;
};

// Effect of one op on the table, for statistics and tests.
struct OpEffect {
  bool hit = false;
  bool inserted = false;
  bool evicted = false;         // a valid entry was replaced
  Entry evicted_entry;
  int way = -1;                 // way written by a lookup op, way hit by a source op, -1 if none
  unsigned freed = 0;           // AGE: entries freed
  Word72 stored;                // PROBE, FORGET: hit way's word before the op, zero on a miss
  uint16_t decayed_rate = 0;    // PROBE, FORGET: hit way's rate decayed to the op's now
  uint8_t decayed_half_open = 0;
};

// TIME BASE
// The tick is 2^20 core cycles and the sweep covers every bucket of a bank.
// A simulation build shortens both by the same factor.
struct TimeBase {
  unsigned tick_divider_bits = 20;
  unsigned sweep_bucket_bits = 19;
  uint16_t tick(uint64_t cycle) const { return static_cast<uint16_t>((cycle >> tick_divider_bits) & 0x3FF); }
  uint32_t sweep_buckets() const { return uint32_t{1} << sweep_bucket_bits; }
  uint32_t next_sweep_bucket(uint32_t bucket) const { return (bucket + 1) & (sweep_buckets() - 1); }
  uint64_t tick_cycles() const { return uint64_t{1} << tick_divider_bits; }
};

// PURE FUNCTIONS
uint32_t crc32c(const uint8_t* data, size_t length);
uint8_t crc8(const uint8_t* data, size_t length);
std::array<uint8_t, 24> pack_descriptor(const Descriptor& descriptor);   // with its CRC
bool unpack_descriptor(const std::array<uint8_t, 24>& bytes, Descriptor* descriptor);  // false on bad CRC
uint64_t verdict_word(const Verdict& verdict);   // wire word with its check code
bool parse_verdict_word(uint64_t word, Verdict* verdict);   // false on bad check code
HashResult hash(const std::array<uint32_t, 4>& key, uint64_t source, uint16_t vrf, bool ipv6);
uint64_t policy_pack(const Policy& policy);
Policy policy_unpack(uint64_t bits);
uint8_t secded_encode(uint64_t data);
SecdedResult secded_decode(uint64_t data, uint8_t check);
Word72 entry_pack(const Entry& entry);
Entry entry_unpack(const Word72& word);
uint8_t op_kind(uint8_t flags);   // OP_SYN, OP_COMPLETE, OP_CLOSE or OP_NONE
bool cookie_handshake(uint8_t flags);   // COMPLETE with COOKIE_ACK set

// EXEMPTION LIST
struct ListKey {
  uint64_t source = 0;
  uint16_t vrf = 0;
  bool ipv6 = false;
  bool operator==(const ListKey& other) const {
    return source == other.source && vrf == other.vrf && ipv6 == other.ipv6;
  }
};

struct Word84 {
  uint32_t high = 0;  // bits 83:64
  uint64_t low = 0;   // bits 63:0
  bool operator==(const Word84& other) const { return high == other.high && low == other.low; }
};

enum CommandStatus : uint8_t {
  STATUS_IDLE = 0, STATUS_DONE = 1, STATUS_DUPLICATE = 2, STATUS_NOT_FOUND = 3, STATUS_FULL = 4,
  STATUS_ABORTED = 5, STATUS_CLEARING = 6
};

struct ListResult {
  uint8_t status = STATUS_IDLE;
  unsigned slot = 0;            // slot = 2048 x table + 2 x bucket + way
  unsigned moves = 0;
};

struct ListLookup {
  bool exempt = false;
  bool cookie = false;          // action of the first matching slot
  bool parity_error = false;    // a slot of the two buckets fails parity
};

constexpr unsigned kListSlots = 4096;
constexpr unsigned kListMaxMoves = 16;

unsigned list_index0(const ListKey& key);
unsigned list_index1(const ListKey& key);
Word84 list_word(const ListKey& key, bool cookie, bool valid = true);   // with good parity
bool list_parity_ok(const Word84& word);
ListKey list_word_key(const Word84& word);

class ExemptList {
 public:
  ExemptList();
  ListResult add(const ListKey& key, bool cookie, bool parity_test = false);
  ListResult remove(const ListKey& key);
  ListLookup lookup(const ListKey& key) const;
  Word84 slot(unsigned index) const { return slots_[index]; }
  void set_slot(unsigned index, const Word84& word) { slots_[index] = word; }
  unsigned entries() const;     // valid slots with good parity
  // Slot writes of the last command in the order the RTL presents them.
  const std::vector<std::pair<unsigned, Word84>>& last_writes() const { return writes_; }

 private:
  std::vector<Word84> slots_;
  std::vector<std::pair<unsigned, Word84>> writes_;
};

// TABLE OF BOTH BANKS
class Table {
 public:
  explicit Table(uint32_t buckets_per_bank = 524288);

  // Applies one op to a bank. Returns true and fills verdict for lookup ops.
  // Source ops return false and fill the source fields of effect.
  bool apply(unsigned bank, const Op& op, Verdict* verdict, OpEffect* effect = nullptr);
  void clear();

  uint32_t buckets_per_bank() const { return buckets_; }
  Word72 word(unsigned bank, uint32_t address) const;        // address = bucket * 4 + way
  void set_word(unsigned bank, uint32_t address, const Word72& word);

 private:
  uint32_t buckets_;
  std::vector<Word72> words_[2];
};

// FRONT END: classification of one descriptor given its policy
struct FrontResult {
  bool to_table = false;        // true: op is filled and goes to bank
  unsigned bank = 0;
  Op op;
  Verdict verdict;              // filled when to_table is false
};

FrontResult front(const std::array<uint32_t, 4>& key, const Descriptor& descriptor,
                  const Policy& policy, uint16_t now, bool clearing, const ExemptList* list = nullptr);

// A source op (OP_PROBE or OP_FORGET) for the staged source, hashed as a descriptor.
Op source_op(const std::array<uint32_t, 4>& key, const ListKey& source, uint8_t kind, uint16_t now,
             unsigned* bank);

Verdict shed_verdict(const Descriptor& descriptor, const Policy& policy);

// COUNTERS OF THE VERDICT MERGE
// Every verdict that passes the merge is counted for its service and code,
// and a cookie handshake also for its port. Every count wraps at 32 bits.
class Counters {
 public:
  static constexpr uint32_t kPortBase = 0x8000;   // counter window offset of port 0

  Counters();
  void count(const Verdict& verdict);
  uint32_t service(uint16_t service, uint8_t code) const;
  uint32_t port(uint8_t port) const { return ports_[port]; }

  // Counter window: 4 x service + code, and kPortBase + port. Other offsets
  // read zero and ignore writes.
  uint32_t read(uint32_t offset) const;
  void write(uint32_t offset, uint32_t value);

 private:
  std::vector<uint32_t> services_;   // 8192 services x 3 codes
  std::array<uint32_t, 256> ports_;
};

}  // namespace ddos
