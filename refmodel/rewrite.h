#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace flatey {

constexpr int PROFILES = 256;
constexpr int PROFILE_BYTES = 18;
// longest frame without fcs that a push leaves within 1522 bytes with fcs
constexpr size_t PUSH_MAX_LEN = 1514;

enum VlanOperation { VLAN_NONE = 0, VLAN_PUSH = 1, VLAN_POP = 2, VLAN_MODIFY = 3 };

using Profile = std::array<uint8_t, PROFILE_BYTES>;

// the profile as the table stores it: bits 7:6 of byte 0 and byte 17 read as zero
Profile stored_profile(const uint8_t* bytes);
inline int profile_operation(const Profile& p) { return (p[0] >> 2) & 3; }
bool profile_zero(const Profile& p);
std::string profile_text(const Profile& p);

struct Rewritten {
  bool dropped = false;      // a push would make the frame longer than 1522 bytes with fcs
  size_t sent_length = 0;    // without fcs and padding
  std::vector<uint8_t> frame;  // as sent without fcs, padded to 60 bytes
};

bool vlan_tagged(const std::vector<uint8_t>& frame);
Rewritten rewrite_frame(const std::vector<uint8_t>& frame, const Profile& profile);

}  // namespace flatey
