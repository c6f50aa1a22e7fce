#include "search.h"

#include "hash.h"

namespace tb {

using namespace flatey;

std::vector<FlowKey> search_keys(const FlowKey& base, const std::vector<int>& bits, const CrcTest& want,
                                 size_t count) {
  std::vector<FlowKey> found;
  if (bits.empty() || bits.size() > 32 || count == 0) return found;
  std::vector<uint64_t> single(bits.size());
  for (size_t i = 0; i < bits.size(); i++) {
    FlowKey k;
    k.set_bit(bits[i], true);
    single[i] = key_crc(k) | static_cast<uint64_t>(key_crc32c(k)) << 32;
  }
  size_t low_bits = std::min<size_t>(16, bits.size());
  size_t high_bits = bits.size() - low_bits;
  std::vector<uint64_t> low(1u << low_bits), high(1u << high_bits);
  for (uint32_t v = 1; v < low.size(); v++) low[v] = low[v & (v - 1)] ^ single[static_cast<size_t>(__builtin_ctz(v))];
  for (uint32_t v = 1; v < high.size(); v++)
    high[v] = high[v & (v - 1)] ^ single[low_bits + static_cast<size_t>(__builtin_ctz(v))];
  uint64_t crc0 = key_crc(base) | static_cast<uint64_t>(key_crc32c(base)) << 32;
  for (uint64_t h = 0; h < high.size(); h++)
    for (uint64_t l = (h == 0 ? 1 : 0); l < low.size(); l++) {
      uint64_t crc = crc0 ^ low[l] ^ high[h];
      if (!want(static_cast<uint32_t>(crc), static_cast<uint32_t>(crc >> 32))) continue;
      FlowKey k = base;
      uint64_t v = l | (h << low_bits);
      for (size_t i = 0; i < bits.size(); i++)
        if ((v >> i) & 1) k.set_bit(bits[i], !k.bit(bits[i]));
      found.push_back(k);
      if (found.size() == count) return found;
    }
  return found;
}

bool search_key(const FlowKey& base, const std::vector<int>& bits, const CrcTest& want, int skip, FlowKey& found) {
  auto keys = search_keys(base, bits, want, static_cast<size_t>(skip) + 1);
  if (keys.size() != static_cast<size_t>(skip) + 1) return false;
  found = keys.back();
  return true;
}

std::vector<int> frame_search_bits() {
  std::vector<int> bits;
  for (int i = 0; i < 16; i++) bits.push_back(field_info[F_TP_SRC].lsb + i);
  for (int i = 0; i < 16; i++) bits.push_back(field_info[F_NW_SRC].lsb + i);
  return bits;
}

std::vector<int> mask_search_bits(const FlowKey& mask) {
  std::vector<int> bits;
  for (int i = field_info[F_DL_SRC].lsb; i < KEY_W && bits.size() < 32; i++)
    if (mask.bit(i)) bits.push_back(i);
  return bits;
}

}  // namespace tb
