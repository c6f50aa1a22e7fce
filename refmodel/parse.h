#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "key.h"

namespace flatey {

constexpr uint16_t ETH_IPV4 = 0x0800;
constexpr uint16_t ETH_ARP = 0x0806;
constexpr uint16_t ETH_VLAN = 0x8100;
constexpr uint16_t ETH_CONTROL = 0x88b5;
constexpr uint16_t DL_TYPE_NOT_ETH = 0x05ff;

// frame without fcs, as the mac hands it on
FlowKey parse_key(const std::vector<uint8_t>& frame, int in_port);

// header fields of a test frame; unset fields take the values below
struct FrameSpec {
  uint64_t dl_dst = 0x020000000002ULL;
  uint64_t dl_src = 0x020000000001ULL;
  bool vlan = false;
  uint16_t vlan_tpid = ETH_VLAN;
  uint16_t vlan_id = 0;
  uint8_t vlan_pcp = 0;
  bool vlan_dei = false;
  uint16_t dl_type = ETH_IPV4;
  bool snap = false;  // 802.3 length field with llc/snap header carrying dl_type
  bool llc = false;   // 802.3 length field with a plain llc header
  uint8_t nw_tos = 0;  // dscp, six bits
  uint8_t nw_proto = 17;
  uint32_t nw_src = 0x0a000001;
  uint32_t nw_dst = 0x0a000002;
  uint16_t tp_src = 1024;
  uint16_t tp_dst = 80;
  uint16_t arp_op = 1;
  // the address fields keep their Ethernet/IPv4 offsets whatever these say
  uint16_t arp_htype = 1;
  uint16_t arp_ptype = ETH_IPV4;
  uint8_t arp_hlen = 6;
  uint8_t arp_plen = 4;
  bool fragment = false;
  int ip_options = 0;  // words of ip options
  int ihl = -1;        // header length field, 5 plus the options unless set
  int length = 60;     // without fcs
  uint32_t tag = 0;    // unique identifier placed in the last bytes
};

std::vector<uint8_t> build_frame(const FrameSpec& spec);
bool parse_mac(const std::string& text, uint64_t& mac);
bool parse_ipv4(const std::string& text, uint32_t& addr);

}  // namespace flatey
