#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "key.h"

namespace flatey {

uint32_t key_crc(const FlowKey& key);
uint32_t key_crc32c(const FlowKey& key);
uint16_t front_index(const FlowKey& key, int way);

// megaflow placement
constexpr int BUCKETS = 8192;
constexpr int BUCKET_SLOTS = 8;

struct MegaflowHash {
  uint16_t bucket1 = 0;
  uint16_t bucket2 = 0;
  uint8_t fingerprint = 0;
  bool shares_bucket(const MegaflowHash& o) const {
    return bucket1 == o.bucket1 || bucket1 == o.bucket2 || bucket2 == o.bucket1 || bucket2 == o.bucket2;
  }
};

MegaflowHash megaflow_hash(const FlowKey& masked_key, int tuple, uint16_t seed);
// the same from key_crc (h) and key_crc32c (g), for searches that keep both
MegaflowHash megaflow_hash_of(uint32_t h, uint32_t g, int tuple, uint16_t seed);

// the eight 36-bit SRAM words of an entry, even parity in bit 35
std::array<uint64_t, 8> entry_words(const FlowKey& masked_key, int tuple, uint16_t handle, uint32_t action);
inline uint16_t flow_hash(const FlowKey& key) { return front_index(key, 0); }

// ieee 802.3 frame check sequence, sent least significant byte first
uint32_t eth_fcs(const uint8_t* data, size_t length);
void append_fcs(std::vector<uint8_t>& frame);
bool fcs_ok(const std::vector<uint8_t>& frame_with_fcs);

}  // namespace flatey
