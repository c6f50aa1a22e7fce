#include "parse.h"

#include <cstdio>
#include <cstdlib>

namespace flatey {

static uint64_t be(const std::vector<uint8_t>& f, size_t at, int bytes) {
  uint64_t v = 0;
  for (int i = 0; i < bytes; i++) v = (v << 8) | (at + i < f.size() ? f[at + i] : 0);
  return v;
}

static bool has(const std::vector<uint8_t>& f, size_t at, size_t bytes) { return at + bytes <= f.size(); }

// openflow switch specification 1.0.0, section 3.4
FlowKey parse_key(const std::vector<uint8_t>& f, int in_port) {
  FlowKey k;
  k.put(F_IN_PORT, static_cast<uint64_t>(in_port));
  if (!has(f, 0, 14)) return k;
  k.put(F_DL_DST, be(f, 0, 6));
  k.put(F_DL_SRC, be(f, 6, 6));

  size_t at = 12;
  uint16_t type = static_cast<uint16_t>(be(f, at, 2));
  at += 2;
  if (type == ETH_VLAN) {
    if (!has(f, at, 4)) return k;
    uint16_t tci = static_cast<uint16_t>(be(f, at, 2));
    k.put(F_VLAN_PRESENT, 1);
    k.put(F_DL_VLAN, tci & 0xfff);
    k.put(F_DL_PCP, tci >> 13);
    type = static_cast<uint16_t>(be(f, at + 2, 2));
    at += 4;
  }

  // an 802.3 length field takes the type of a snap header with a zero oui, else 05ff
  if (type < 0x0600) {
    if (has(f, at, 8) && f[at] == 0xaa && f[at + 1] == 0xaa && f[at + 2] == 0x03 && f[at + 3] == 0 &&
        f[at + 4] == 0 && f[at + 5] == 0) {
      type = static_cast<uint16_t>(be(f, at + 6, 2));
      at += 8;
    } else {
      k.put(F_DL_TYPE, DL_TYPE_NOT_ETH);
      return k;
    }
  }
  k.put(F_DL_TYPE, type);

  // a header that does not fit in the frame leaves its fields and all later ones zero
  if (type == ETH_IPV4) {
    if (!has(f, at, 20)) return k;
    int ihl = f[at] & 0x0f;
    size_t l4 = at + 4 * static_cast<size_t>(ihl);
    if (ihl < 5) return k;
    uint8_t proto = f[at + 9];
    k.put(F_NW_TOS, f[at + 1] >> 2);
    k.put(F_NW_PROTO, proto);
    k.put(F_NW_SRC, be(f, at + 12, 4));
    k.put(F_NW_DST, be(f, at + 16, 4));
    uint16_t frag = static_cast<uint16_t>(be(f, at + 6, 2));
    if ((frag & 0x2000) || (frag & 0x1fff)) return k;
    // a transport header counts as its first four bytes
    if ((proto == 6 || proto == 17) && has(f, l4, 4)) {
      k.put(F_TP_SRC, be(f, l4, 2));
      k.put(F_TP_DST, be(f, l4 + 2, 2));
    } else if (proto == 1 && has(f, l4, 4)) {
      k.put(F_TP_SRC, f[l4]);
      k.put(F_TP_DST, f[l4 + 1]);
    }
  } else if (type == ETH_ARP) {
    if (!has(f, at, 28)) return k;
    bool ipv4_over_ethernet = be(f, at, 2) == 1 && be(f, at + 2, 2) == ETH_IPV4 && f[at + 4] == 6 && f[at + 5] == 4;
    if (!ipv4_over_ethernet) return k;
    uint64_t opcode = be(f, at + 6, 2);
    k.put(F_NW_PROTO, opcode & 0xff);
    k.put(F_NW_SRC, be(f, at + 14, 4));
    k.put(F_NW_DST, be(f, at + 24, 4));
  }
  return k;
}

static void put_be(std::vector<uint8_t>& f, uint64_t v, int bytes) {
  for (int i = bytes - 1; i >= 0; i--) f.push_back(static_cast<uint8_t>(v >> (8 * i)));
}

std::vector<uint8_t> build_frame(const FrameSpec& s) {
  std::vector<uint8_t> f;
  put_be(f, s.dl_dst, 6);
  put_be(f, s.dl_src, 6);
  if (s.vlan) {
    put_be(f, s.vlan_tpid, 2);
    put_be(f, (static_cast<uint32_t>(s.vlan_pcp & 7) << 13) | (s.vlan_dei ? 0x1000u : 0u) | (s.vlan_id & 0xfff), 2);
  }
  size_t length_at = f.size();
  if (s.snap) {
    put_be(f, 0, 2);
    put_be(f, 0xaaaa03, 3);
    put_be(f, 0, 3);
    put_be(f, s.dl_type, 2);
  } else if (s.llc) {
    put_be(f, 0, 2);
    put_be(f, 0x424203, 3);
  } else {
    put_be(f, s.dl_type, 2);
  }

  if (!s.llc && s.dl_type == ETH_IPV4) {
    int ihl = s.ihl >= 0 ? s.ihl : 5 + s.ip_options;
    size_t ip = f.size();
    f.push_back(static_cast<uint8_t>(0x40 | (ihl & 0x0f)));
    f.push_back(static_cast<uint8_t>(s.nw_tos << 2));
    put_be(f, 0, 2);
    put_be(f, 0x1234, 2);
    put_be(f, s.fragment ? 0x2000 : 0x4000, 2);
    f.push_back(64);
    f.push_back(s.nw_proto);
    put_be(f, 0, 2);
    put_be(f, s.nw_src, 4);
    put_be(f, s.nw_dst, 4);
    for (int i = 0; i < 4 * s.ip_options; i++) f.push_back(1);
    if (s.nw_proto == 1) {
      f.push_back(static_cast<uint8_t>(s.tp_src));
      f.push_back(static_cast<uint8_t>(s.tp_dst));
      put_be(f, 0, 2);
    } else {
      put_be(f, s.tp_src, 2);
      put_be(f, s.tp_dst, 2);
    }
    size_t total = static_cast<size_t>(s.length > 0 ? s.length : 60) - ip;
    f[ip + 2] = static_cast<uint8_t>(total >> 8);
    f[ip + 3] = static_cast<uint8_t>(total);
  } else if (!s.llc && s.dl_type == ETH_ARP) {
    put_be(f, s.arp_htype, 2);
    put_be(f, s.arp_ptype, 2);
    f.push_back(s.arp_hlen);
    f.push_back(s.arp_plen);
    put_be(f, s.arp_op, 2);
    put_be(f, s.dl_src, 6);
    put_be(f, s.nw_src, 4);
    put_be(f, 0, 6);
    put_be(f, s.nw_dst, 4);
  }

  // payload, then the tag in the last six bytes
  size_t length = static_cast<size_t>(s.length);
  if (length < f.size() + 6) length = f.size() + 6;
  uint32_t fill = s.tag * 2654435761u + 12345;
  while (f.size() < length - 6) {
    fill = fill * 1103515245u + 12345;
    f.push_back(static_cast<uint8_t>(fill >> 16));
  }
  put_be(f, 0xf1a7, 2);
  put_be(f, s.tag, 4);
  if (s.snap || s.llc) {
    size_t payload = f.size() - length_at - 2;
    f[length_at] = static_cast<uint8_t>(payload >> 8);
    f[length_at + 1] = static_cast<uint8_t>(payload);
  }
  return f;
}

bool parse_mac(const std::string& text, uint64_t& mac) {
  unsigned b[6];
  if (sscanf(text.c_str(), "%x:%x:%x:%x:%x:%x", &b[0], &b[1], &b[2], &b[3], &b[4], &b[5]) != 6) return false;
  mac = 0;
  for (int i = 0; i < 6; i++) {
    if (b[i] > 255) return false;
    mac = (mac << 8) | b[i];
  }
  return true;
}

bool parse_ipv4(const std::string& text, uint32_t& addr) {
  unsigned b[4];
  if (sscanf(text.c_str(), "%u.%u.%u.%u", &b[0], &b[1], &b[2], &b[3]) != 4) return false;
  addr = 0;
  for (int i = 0; i < 4; i++) {
    if (b[i] > 255) return false;
    addr = (addr << 8) | b[i];
  }
  return true;
}

}  // namespace flatey
