#include "rewrite.h"

#include <cstdio>

namespace flatey {

Profile stored_profile(const uint8_t* bytes) {
  Profile p;
  for (int i = 0; i < PROFILE_BYTES; i++) p[static_cast<size_t>(i)] = bytes[i];
  p[0] &= 0x3f;
  p[17] = 0;
  return p;
}

bool profile_zero(const Profile& p) {
  for (uint8_t b : p)
    if (b) return false;
  return true;
}

std::string profile_text(const Profile& p) {
  std::string s;
  char buf[4];
  for (uint8_t b : p) {
    snprintf(buf, sizeof buf, "%02x", b);
    s += buf;
  }
  return s;
}

bool vlan_tagged(const std::vector<uint8_t>& frame) {
  return frame.size() >= 16 && frame[12] == 0x81 && frame[13] == 0x00;
}

Rewritten rewrite_frame(const std::vector<uint8_t>& frame, const Profile& p) {
  Rewritten r;
  int operation = profile_operation(p);
  if (operation == VLAN_PUSH && frame.size() > PUSH_MAX_LEN) {
    r.dropped = true;
    return r;
  }
  r.frame = frame;
  std::vector<uint8_t>& f = r.frame;

  // addresses
  if (p[0] & 1)
    for (int i = 0; i < 6; i++) f[static_cast<size_t>(i)] = p[static_cast<size_t>(1 + i)];
  if (p[0] & 2)
    for (int i = 0; i < 6; i++) f[static_cast<size_t>(6 + i)] = p[static_cast<size_t>(7 + i)];

  // outer tag
  bool tagged = vlan_tagged(f);
  if (operation == VLAN_PUSH) {
    f.insert(f.begin() + 12, {p[13], p[14], p[15], p[16]});
  } else if (operation == VLAN_POP && tagged) {
    f.erase(f.begin() + 12, f.begin() + 16);
  } else if (operation == VLAN_MODIFY && tagged) {
    if (p[0] & 0x10) f[14] = static_cast<uint8_t>((f[14] & 0x0f) | (p[15] & 0xf0));
    if (p[0] & 0x20) {
      f[14] = static_cast<uint8_t>((f[14] & 0xf0) | (p[15] & 0x0f));
      f[15] = p[16];
    }
  }

  r.sent_length = f.size();
  if (f.size() < 60) f.resize(60, 0);
  return r;
}

}  // namespace flatey
