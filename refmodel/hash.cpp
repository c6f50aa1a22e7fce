#include "hash.h"

namespace flatey {

static uint32_t crc_of(const FlowKey& key, uint32_t polynomial) {
  uint32_t crc = 0;
  for (int i = KEY_W - 1; i >= 0; i--) {
    bool feedback = ((crc >> 31) & 1) ^ key.bit(i);
    crc <<= 1;
    if (feedback) crc ^= polynomial;
  }
  return crc;
}

uint32_t key_crc(const FlowKey& key) { return crc_of(key, 0x04c11db7u); }
uint32_t key_crc32c(const FlowKey& key) { return crc_of(key, 0x1edc6f41u); }

uint16_t front_index(const FlowKey& key, int way) {
  uint32_t crc = key_crc(key);
  return static_cast<uint16_t>(way ? (crc >> 16) & 0x7ff : crc & 0x7ff);
}

MegaflowHash megaflow_hash_of(uint32_t h, uint32_t g, int tuple, uint16_t seed) {
  MegaflowHash r;
  r.bucket1 = static_cast<uint16_t>((h ^ seed ^ static_cast<uint32_t>(tuple)) & 0x1fff);
  r.bucket2 = static_cast<uint16_t>(r.bucket1 ^ ((g & 0x1ffe) | 1));
  r.fingerprint = static_cast<uint8_t>(((g >> 13) ^ (seed >> 8)) & 0xff);
  return r;
}

MegaflowHash megaflow_hash(const FlowKey& masked_key, int tuple, uint16_t seed) {
  return megaflow_hash_of(key_crc(masked_key), key_crc32c(masked_key), tuple, seed);
}

std::array<uint64_t, 8> entry_words(const FlowKey& masked_key, int tuple, uint16_t handle, uint32_t action) {
  // key 241:0, action 2:0, tuple, handle, action 14:3, two zero bits
  std::vector<bool> bits(280, false);
  for (int i = 0; i < KEY_W; i++) bits[static_cast<size_t>(i)] = masked_key.bit(i);
  auto put = [&](int lsb, int width, uint32_t value) {
    for (int i = 0; i < width; i++) bits[static_cast<size_t>(lsb + i)] = (value >> i) & 1;
  };
  put(242, 3, action);
  put(245, 5, static_cast<uint32_t>(tuple));
  put(250, 16, handle);
  put(266, 12, action >> 3);
  std::array<uint64_t, 8> words{};
  for (int w = 0; w < 8; w++) {
    int parity = 0;
    for (int b = 0; b < 35; b++)
      if (bits[static_cast<size_t>(35 * w + b)]) {
        words[static_cast<size_t>(w)] |= 1ULL << b;
        parity ^= 1;
      }
    words[static_cast<size_t>(w)] |= static_cast<uint64_t>(parity) << 35;
  }
  return words;
}

static uint32_t fcs_table[256];
static bool fcs_table_ready = false;

uint32_t eth_fcs(const uint8_t* data, size_t length) {
  if (!fcs_table_ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int j = 0; j < 8; j++) c = (c & 1) ? (c >> 1) ^ 0xedb88320u : c >> 1;
      fcs_table[i] = c;
    }
    fcs_table_ready = true;
  }
  uint32_t crc = 0xffffffffu;
  for (size_t i = 0; i < length; i++) crc = fcs_table[(crc ^ data[i]) & 0xff] ^ (crc >> 8);
  return crc ^ 0xffffffffu;
}

void append_fcs(std::vector<uint8_t>& frame) {
  uint32_t fcs = eth_fcs(frame.data(), frame.size());
  for (int i = 0; i < 4; i++) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
}

bool fcs_ok(const std::vector<uint8_t>& frame) {
  if (frame.size() < 4) return false;
  uint32_t fcs = eth_fcs(frame.data(), frame.size() - 4);
  for (int i = 0; i < 4; i++)
    if (frame[frame.size() - 4 + i] != static_cast<uint8_t>(fcs >> (8 * i))) return false;
  return true;
}

}  // namespace flatey
