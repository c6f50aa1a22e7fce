#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>

namespace flatey {

constexpr int KEY_W = 242;
constexpr int KEY_WIRE_BYTES = 31;
constexpr int FRONT_SLOTS = 2048;
constexpr int MF_ENTRIES = 65536;
constexpr int TUPLES = 32;
constexpr int PORTS = 5;
constexpr int HOST_PORT = 4;

enum Field {
  F_IN_PORT,
  F_DL_SRC,
  F_DL_DST,
  F_DL_VLAN,
  F_DL_PCP,
  F_VLAN_PRESENT,
  F_DL_TYPE,
  F_NW_TOS,
  F_NW_PROTO,
  F_NW_SRC,
  F_NW_DST,
  F_TP_SRC,
  F_TP_DST,
  FIELD_COUNT
};

struct FieldInfo {
  const char* name;
  int lsb;
  int width;
};

extern const FieldInfo field_info[FIELD_COUNT];
int field_by_name(const std::string& name);

struct FlowKey {
  std::array<uint64_t, 4> w{};

  bool bit(int i) const { return (w[i >> 6] >> (i & 63)) & 1; }
  void set_bit(int i, bool v);
  uint64_t field(int lsb, int width) const;
  void set(int lsb, int width, uint64_t value);
  uint64_t get(Field f) const { return field(field_info[f].lsb, field_info[f].width); }
  void put(Field f, uint64_t v) { set(field_info[f].lsb, field_info[f].width, v); }

  FlowKey operator&(const FlowKey& o) const;
  FlowKey operator|(const FlowKey& o) const;
  FlowKey operator~() const;
  bool operator==(const FlowKey& o) const { return w == o.w; }
  bool operator!=(const FlowKey& o) const { return w != o.w; }
  bool operator<(const FlowKey& o) const { return w < o.w; }
  bool zero() const { return (w[0] | w[1] | w[2] | w[3]) == 0; }

  // 31 bytes, the 248-bit zero-extended key in big-endian order
  std::array<uint8_t, KEY_WIRE_BYTES> to_wire() const;
  static FlowKey from_wire(const uint8_t* bytes);

  std::string hex() const;
  std::string str() const;
};

struct FlowKeyHash {
  size_t operator()(const FlowKey& k) const {
    uint64_t h = k.w[0] * 0x9e3779b97f4a7c15ULL;
    h ^= k.w[1] + 0x632be59bd9b4e019ULL + (h << 6) + (h >> 2);
    h ^= k.w[2] + 0x85ebca6b + (h << 6) + (h >> 2);
    h ^= k.w[3] + 0xc2b2ae35 + (h << 6) + (h >> 2);
    return static_cast<size_t>(h);
  }
};

// masks for whole fields, and ip prefixes
FlowKey field_mask(Field f);
FlowKey prefix_mask(Field f, int prefix_bits);

// action word
constexpr int A_PORTS = 0;
constexpr int A_PUNT = 5;
constexpr int A_RW_EN = 6;
constexpr int A_RW_PROF = 7;

inline unsigned action_ports(uint32_t a) { return a & 0x1f; }
inline bool action_punt(uint32_t a) { return (a >> A_PUNT) & 1; }
inline bool action_rewrite(uint32_t a) { return (a >> A_RW_EN) & 1; }
inline unsigned action_profile(uint32_t a) { return (a >> A_RW_PROF) & 0xff; }
inline uint32_t make_action(unsigned ports, bool punt) { return (ports & 0x1f) | (punt ? 1u << A_PUNT : 0u); }
inline uint32_t make_action(unsigned ports, bool punt, bool rewrite, unsigned profile) {
  return make_action(ports, punt) | (rewrite ? 1u << A_RW_EN : 0u) | ((profile & 0xff) << A_RW_PROF);
}

}  // namespace flatey
