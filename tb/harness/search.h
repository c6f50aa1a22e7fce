#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "key.h"

namespace tb {

// finds keys that differ from base only in the given bit positions (at most
// 32) and whose two CRCs (key_crc and key_crc32c) meet a condition; both are
// linear in the key, so each candidate costs a few table lookups
using CrcTest = std::function<bool(uint32_t crc, uint32_t crc32c)>;
bool search_key(const flatey::FlowKey& base, const std::vector<int>& bits, const CrcTest& want, int skip,
                flatey::FlowKey& found);

// the first count keys that meet the condition
std::vector<flatey::FlowKey> search_keys(const flatey::FlowKey& base, const std::vector<int>& bits,
                                         const CrcTest& want, size_t count);

// bit positions of tp_src and the low half of nw_src, which every TCP or UDP frame carries in its key
std::vector<int> frame_search_bits();

// up to 32 positions inside a mask, in_port excluded
std::vector<int> mask_search_bits(const flatey::FlowKey& mask);

}  // namespace tb
