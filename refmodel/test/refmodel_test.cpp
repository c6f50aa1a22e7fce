#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <queue>
#include <string>
#include <vector>

#include "card.h"
#include "checker.h"
#include "control.h"
#include "hash.h"
#include "key.h"
#include "parse.h"

using namespace flatey;

namespace {

struct Test {
  const char* name;
  std::function<void()> body;
};
std::vector<Test>& tests() {
  static std::vector<Test> list;
  return list;
}
struct Register {
  Register(const char* name, std::function<void()> body) { tests().push_back({name, body}); }
};
int failures_in_test = 0;

#define TEST(name)                                   \
  static void name();                                \
  static Register register_##name(#name, name);      \
  static void name()
#define CHECK(cond)                                                            \
  do {                                                                         \
    if (!(cond)) {                                                             \
      printf("    %s:%d: check failed: %s\n", __FILE__, __LINE__, #cond);      \
      failures_in_test++;                                                      \
    }                                                                          \
  } while (0)

const uint64_t CARD = 0x02f1a7000000ULL;
const uint64_t AGENT = 0x02f1a70000a0ULL;

std::vector<uint8_t> wire(FrameSpec spec) {
  auto f = build_frame(spec);
  append_fcs(f);
  return f;
}

std::vector<uint8_t> wire_of_control(const ControlFrame& c) {
  auto f = encode_control(c);
  append_fcs(f);
  return f;
}

// a small agent speaking to the reference model directly
struct Agent {
  CardModel& card;
  uint16_t session = 0x5151;
  uint16_t sequence = 100;
  explicit Agent(CardModel& c) : card(c) {}

  ControlFrame make(uint8_t opcode, std::vector<uint8_t> payload) {
    ControlFrame q;
    q.dst = CARD;
    q.src = AGENT;
    q.opcode = opcode;
    q.session = session;
    q.sequence = sequence;
    q.payload = std::move(payload);
    return q;
  }
  ControlFrame send(const ControlFrame& q) {
    auto out = card.execute(q);
    ControlFrame r;
    if (out.empty() || !decode_control(out[0], r)) r.status = 0xffff;
    return r;
  }
  ControlFrame call(uint8_t opcode, std::vector<uint8_t> payload) {
    ControlFrame r = send(make(opcode, std::move(payload)));
    sequence++;
    return r;
  }
  void open() {
    ControlFrame r = send(make(OP_SESSION_OPEN, {}));
    sequence++;
    CHECK(r.status == ST_OK);
  }
  uint16_t next_handle = 0x0100;
  int install(int tuple, uint32_t action, const FlowKey& key, int handle = -1) {
    uint16_t h = handle < 0 ? next_handle++ : static_cast<uint16_t>(handle);
    ControlFrame r = call(OP_INSTALL, payload_install(tuple, h, action, key));
    if (r.status != ST_OK) return -static_cast<int>(r.status);
    return static_cast<int>(get_be(r.payload, 0, 2));
  }
  uint16_t remove(int tuple, uint16_t handle, const FlowKey& key) {
    return call(OP_REMOVE, payload_remove(tuple, handle, key)).status;
  }
};

FlowKey mask_of(std::initializer_list<Field> fields) {
  FlowKey m;
  for (Field f : fields) m = m | field_mask(f);
  return m;
}

FrameSpec udp(uint16_t tp_src, uint32_t tag) {
  FrameSpec s;
  s.tp_src = tp_src;
  s.tag = tag;
  return s;
}

// counts held by the card for one flow: records plus table
void totals(const CardModel& card, const FlowKey& key, uint64_t& packets, uint64_t& bytes) {
  packets = bytes = 0;
  for (auto& r : card.all_records())
    if (r.key == key) {
      packets += r.packets;
      bytes += r.bytes;
    }
  for (int way = 0; way < 2; way++)
    for (int i = 0; i < FRONT_SLOTS; i++) {
      const FrontEntry& e = card.front(way, i);
      if (e.valid && e.key == key) {
        packets += e.packets;
        bytes += e.bytes;
      }
    }
}

TEST(key_wire_roundtrip) {
  FlowKey k;
  k.put(F_IN_PORT, 3);
  k.put(F_DL_SRC, 0x0123456789abULL);
  k.put(F_TP_DST, 0xbeef);
  auto w = k.to_wire();
  CHECK(FlowKey::from_wire(w.data()) == k);
  // bit 241 is byte 0 bit 1, bit 0 is byte 30 bit 0
  FlowKey top;
  top.set_bit(241, true);
  CHECK(top.to_wire()[0] == 0x02);
  FlowKey low;
  low.set_bit(0, true);
  CHECK(low.to_wire()[30] == 0x01);
  CHECK(k.get(F_DL_SRC) == 0x0123456789abULL);
  CHECK(k.get(F_TP_DST) == 0xbeef);
  CHECK(k.field(226, 16) == 0xbeef);
}

TEST(key_crc_hand_values) {
  FlowKey b0;
  b0.set_bit(0, true);
  CHECK(key_crc(b0) == 0x04c11db7u);
  FlowKey b1;
  b1.set_bit(1, true);
  CHECK(key_crc(b1) == 0x09823b6eu);
  CHECK(front_index(b0, 0) == (0x04c11db7u & 0x7ff));
  CHECK(front_index(b0, 1) == ((0x04c11db7u >> 16) & 0x7ff));
  // megaflow hash against flatey_pkg::megaflow_hash under Icarus
  CHECK(key_crc32c(b0) == 0x1edc6f41u);
  MegaflowHash h0 = megaflow_hash(b0, 0, 0);
  CHECK(h0.bucket1 == 0x1db7 && h0.bucket2 == 0x12f6 && h0.fingerprint == 0xe3);
  FlowKey top;
  top.set_bit(241, true);
  MegaflowHash h1 = megaflow_hash(top, 7, 0x1234);
  CHECK(key_crc32c(top) == 0x7fb3a822u);
  CHECK(h1.bucket1 == 0x0ac3 && h1.bucket2 == 0x02e0 && h1.fingerprint == 0x8f);
  FlowKey mix;
  mix.put(F_IN_PORT, 3);
  mix.put(F_DL_SRC, 0x0123456789abULL);
  mix.put(F_TP_DST, 0xbeef);
  MegaflowHash h2 = megaflow_hash(mix, 31, 0xd208);
  CHECK(key_crc32c(mix) == 0xed20fd13u);
  CHECK(h2.bucket1 == 0x014b && h2.bucket2 == 0x1c58 && h2.fingerprint == 0xd5);
  CHECK(((h2.bucket1 ^ h2.bucket2) & 1) == 1);
  // zero preset, so the crc is linear in the key
  FlowKey a, b;
  a.put(F_DL_DST, 0x112233445566ULL);
  b.put(F_NW_SRC, 0x0a0b0c0d);
  FlowKey x;
  for (int i = 0; i < 4; i++) x.w[i] = a.w[i] ^ b.w[i];
  CHECK(key_crc(x) == (key_crc(a) ^ key_crc(b)));
}

TEST(ethernet_fcs) {
  const char* text = "123456789";
  CHECK(eth_fcs(reinterpret_cast<const uint8_t*>(text), 9) == 0xcbf43926u);
  auto f = wire(udp(1, 1));
  CHECK(fcs_ok(f));
  f[20] ^= 1;
  CHECK(!fcs_ok(f));
}

TEST(parse_udp_tcp_icmp) {
  FrameSpec s;
  s.nw_tos = 0x2e;
  s.nw_proto = 6;
  s.tp_src = 4321;
  s.tp_dst = 443;
  FlowKey k = parse_key(build_frame(s), 2);
  CHECK(k.get(F_IN_PORT) == 2);
  CHECK(k.get(F_DL_DST) == s.dl_dst);
  CHECK(k.get(F_DL_SRC) == s.dl_src);
  CHECK(k.get(F_DL_TYPE) == 0x0800);
  CHECK(k.get(F_NW_TOS) == 0x2e);
  CHECK(k.get(F_NW_PROTO) == 6);
  CHECK(k.get(F_NW_SRC) == s.nw_src);
  CHECK(k.get(F_NW_DST) == s.nw_dst);
  CHECK(k.get(F_TP_SRC) == 4321);
  CHECK(k.get(F_TP_DST) == 443);
  CHECK(k.get(F_VLAN_PRESENT) == 0);

  s.nw_proto = 1;
  s.tp_src = 8;
  s.tp_dst = 0;
  k = parse_key(build_frame(s), 0);
  CHECK(k.get(F_TP_SRC) == 8);
  CHECK(k.get(F_TP_DST) == 0);

  s.nw_proto = 47;
  k = parse_key(build_frame(s), 0);
  CHECK(k.get(F_TP_SRC) == 0 && k.get(F_TP_DST) == 0);
}

TEST(parse_vlan_options_fragment) {
  FrameSpec s;
  s.vlan = true;
  s.vlan_id = 0x123;
  s.vlan_pcp = 5;
  s.ip_options = 2;
  s.tp_src = 7;
  s.tp_dst = 9;
  s.length = 80;
  FlowKey k = parse_key(build_frame(s), 1);
  CHECK(k.get(F_VLAN_PRESENT) == 1);
  CHECK(k.get(F_DL_VLAN) == 0x123);
  CHECK(k.get(F_DL_PCP) == 5);
  CHECK(k.get(F_DL_TYPE) == 0x0800);
  CHECK(k.get(F_TP_SRC) == 7 && k.get(F_TP_DST) == 9);
  s.fragment = true;
  k = parse_key(build_frame(s), 1);
  CHECK(k.get(F_NW_PROTO) == 17);
  CHECK(k.get(F_TP_SRC) == 0 && k.get(F_TP_DST) == 0);
}

TEST(parse_arp_snap_llc) {
  FrameSpec s;
  s.dl_type = ETH_ARP;
  s.arp_op = 2;
  FlowKey k = parse_key(build_frame(s), 0);
  CHECK(k.get(F_DL_TYPE) == ETH_ARP);
  CHECK(k.get(F_NW_PROTO) == 2);
  CHECK(k.get(F_NW_SRC) == s.nw_src && k.get(F_NW_DST) == s.nw_dst);
  CHECK(k.get(F_TP_SRC) == 0);

  FrameSpec snap;
  snap.snap = true;
  snap.dl_type = ETH_IPV4;
  k = parse_key(build_frame(snap), 0);
  CHECK(k.get(F_DL_TYPE) == ETH_IPV4);
  CHECK(k.get(F_NW_SRC) == snap.nw_src);
  CHECK(k.get(F_TP_DST) == snap.tp_dst);

  s.arp_op = 0x0102;
  k = parse_key(build_frame(s), 0);
  CHECK(k.get(F_NW_PROTO) == 0x02 && k.get(F_NW_SRC) == s.nw_src);
  s.arp_op = 1;
  auto bad_hw = build_frame(s);
  bad_hw[15] = 6;
  k = parse_key(bad_hw, 0);
  CHECK(k.get(F_DL_TYPE) == ETH_ARP && k.get(F_NW_PROTO) == 0 && k.get(F_NW_SRC) == 0);

  FrameSpec short_ihl;
  auto ip = build_frame(short_ihl);
  ip[14] = 0x44;
  k = parse_key(ip, 0);
  CHECK(k.get(F_DL_TYPE) == ETH_IPV4 && k.get(F_NW_SRC) == 0 && k.get(F_NW_PROTO) == 0 && k.get(F_TP_DST) == 0);

  FrameSpec long_options;
  long_options.ip_options = 10;
  long_options.nw_proto = 6;
  auto options = build_frame(long_options);
  k = parse_key(options, 0);
  CHECK(k.get(F_NW_SRC) == long_options.nw_src && k.get(F_TP_SRC) == long_options.tp_src);

  // the IP fields need only the first 20 bytes, the ports the first four of their header
  size_t transport = 14 + 4 * (5 + static_cast<size_t>(long_options.ip_options));
  options.resize(transport + 3);
  k = parse_key(options, 0);
  CHECK(k.get(F_NW_SRC) == long_options.nw_src && k.get(F_TP_SRC) == 0);
  options.resize(transport - 1);
  k = parse_key(options, 0);
  CHECK(k.get(F_NW_DST) == long_options.nw_dst && k.get(F_TP_DST) == 0);

  FrameSpec llc;
  llc.llc = true;
  k = parse_key(build_frame(llc), 0);
  CHECK(k.get(F_DL_TYPE) == DL_TYPE_NOT_ETH);
  CHECK(k.get(F_NW_SRC) == 0);
}

TEST(parse_ihl_and_arp_header_fields) {
  FrameSpec ip;
  ip.nw_tos = 0x2e;
  ip.nw_proto = 6;
  ip.nw_src = 0x0a0b0c0d;
  ip.nw_dst = 0x01020304;
  ip.tp_src = 1000;
  ip.tp_dst = 2000;
  FlowKey good = parse_key(build_frame(ip), 1);
  CHECK(good.get(F_NW_TOS) == 0x2e && good.get(F_NW_PROTO) == 6 && good.get(F_TP_DST) == 2000);
  for (int ihl = 0; ihl < 5; ihl++) {
    ip.ihl = ihl;
    auto f = build_frame(ip);
    CHECK(f[14] == 0x40 + ihl && f[15] == 0xb8);
    FlowKey k = parse_key(f, 1);
    CHECK(k.get(F_DL_TYPE) == ETH_IPV4 && k.get(F_DL_SRC) == good.get(F_DL_SRC));
    CHECK(k.get(F_NW_TOS) == 0 && k.get(F_NW_PROTO) == 0 && k.get(F_NW_SRC) == 0 && k.get(F_NW_DST) == 0);
    CHECK(k.get(F_TP_SRC) == 0 && k.get(F_TP_DST) == 0);
  }

  FrameSpec arp;
  arp.dl_type = ETH_ARP;
  arp.nw_src = 0xc0a80001;
  arp.nw_dst = 0xc0a80002;
  FlowKey k = parse_key(build_frame(arp), 2);
  CHECK(k.get(F_NW_PROTO) == 1 && k.get(F_NW_SRC) == 0xc0a80001 && k.get(F_NW_DST) == 0xc0a80002);
  for (int field = 0; field < 4; field++) {
    FrameSpec bad = arp;
    if (field == 0) bad.arp_htype = 6;
    if (field == 1) bad.arp_ptype = 0x86dd;
    if (field == 2) bad.arp_hlen = 8;
    if (field == 3) bad.arp_plen = 16;
    auto f = build_frame(bad);
    CHECK(f.size() == 60 && f[28] == 0xc0 && f[31] == 0x01 && f[38] == 0xc0 && f[41] == 0x02);
    k = parse_key(f, 2);
    CHECK(k.get(F_DL_TYPE) == ETH_ARP && k.get(F_NW_PROTO) == 0 && k.get(F_NW_SRC) == 0 && k.get(F_NW_DST) == 0);
  }
}

TEST(session_and_sequence_rules) {
  CardModel card;
  Agent agent(card);
  ControlFrame r = agent.send(agent.make(OP_REG_READ, {0, 0, 0, 0}));
  CHECK(r.status == ST_NO_SESSION);
  agent.open();
  r = agent.call(OP_REG_WRITE, {0, 0, 0, 8, 0, 0, 0, 5});
  CHECK(r.status == ST_OK);
  // wrong session
  ControlFrame q = agent.make(OP_REG_READ, {0, 0, 0, 8});
  q.session = 0x7777;
  CHECK(agent.send(q).status == ST_BAD_SESSION);
  // sequence ahead is refused with the expected one
  q = agent.make(OP_REG_READ, {0, 0, 0, 8});
  q.sequence = static_cast<uint16_t>(agent.sequence + 3);
  r = agent.send(q);
  CHECK(r.status == ST_BAD_SEQUENCE);
  CHECK(get_be(r.payload, 0, 2) == agent.sequence);
  // a repeat is answered from the cache and not run again
  FlowKey mask = mask_of({F_IN_PORT, F_TP_SRC});
  CHECK(agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x1111, mask)).status == ST_OK);
  FlowKey key = parse_key(build_frame(udp(5, 0)), 0) & mask;
  ControlFrame install = agent.make(OP_INSTALL, payload_install(0, 0x4242, make_action(0x2, false), key));
  ControlFrame first = agent.send(install);
  agent.sequence++;
  ControlFrame again = agent.send(install);
  CHECK(first.status == ST_OK);
  CHECK(again.status == ST_OK);
  CHECK(again.payload == first.payload);
  // beyond the last 16 it is refused
  for (int i = 0; i < 16; i++) agent.call(OP_REG_READ, {0, 0, 0, 8});
  r = agent.send(install);
  CHECK(r.status == ST_BAD_SEQUENCE);
  // a new session open with any sequence resets the window
  agent.session = 0x6262;
  agent.sequence = 7;
  agent.open();
  CHECK(card.next_sequence() == 8);
  CHECK(agent.call(OP_REG_READ, {0, 0, 0, 8}).status == ST_OK);
  CHECK(agent.call(0x3f, {}).status == ST_BAD_OPCODE);
  ControlFrame zero = agent.make(OP_SESSION_OPEN, {});
  zero.session = 0;
  CHECK(agent.send(zero).status == ST_BAD_ARGUMENT);
  card.core_reset();
  ControlFrame stale = agent.make(OP_SESSION_OPEN, {});
  CHECK(agent.send(stale).status == ST_BAD_SESSION);
  CHECK(agent.call(OP_REG_READ, {0, 0, 0, 8}).status == ST_NO_SESSION);
  agent.session = 0x6464;
  agent.open();
}

TEST(megaflow_hit_installs_exact_entry) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT, F_DL_DST});
  agent.call(OP_TUPLE_SET, payload_tuple_set(3, true, 0xabcd, mask));
  FrameSpec s = udp(10, 1);
  FlowKey key = parse_key(build_frame(s), 0);
  int mf = agent.install(3, make_action(0x4, false), key & mask, 0xfedc);
  CHECK(mf == 0xfedc);

  FrameResult r1 = card.receive(0, wire(s));
  CHECK(!r1.front_hit && r1.megaflow_hit && r1.tuple == 3 && r1.mf == mf);
  CHECK(r1.egress.size() == 1 && r1.egress[0].port == 2 && !r1.egress[0].punt);
  s.tag = 2;
  FrameResult r2 = card.receive(0, wire(s));
  CHECK(r2.front_hit && r2.counted);
  uint64_t p, b;
  totals(card, key, p, b);
  CHECK(p == 2 && b == 120);

  // another flow that matches the same megaflow gets its own entry
  FrameSpec other = udp(11, 3);
  FrameResult r3 = card.receive(0, wire(other));
  CHECK(r3.megaflow_hit && r3.mf == mf);
  // a flow that matches nothing is punted with its port and reason
  FrameSpec miss = udp(12, 4);
  miss.dl_dst = 0x02000000ffffULL;
  FrameResult r4 = card.receive(1, wire(miss));
  CHECK(!r4.counted && r4.kind == RES_PUNT && r4.reason == REASON_NO_MATCH);
  CHECK(r4.egress.size() == 1 && r4.egress[0].punt && r4.egress[0].port == HOST_PORT);
  ControlFrame punt;
  CHECK(decode_control(r4.egress[0].frame, punt));
  CHECK(punt.opcode == OP_PUNT && punt.payload[0] == 1 && punt.payload[1] == REASON_NO_MATCH);
  CHECK(get_be(punt.payload, 2, 2) == 60);
  CHECK(punt.dst == card.config().agent_mac && punt.src == card.config().card_mac);
}

TEST(hit_at_the_eighth_tuple) {
  CardModel card;
  Agent agent(card);
  agent.open();
  // eight tuples over disjoint values, tuples 0..6 made hot before the last one is used
  FlowKey masks[8] = {field_mask(F_NW_TOS),  field_mask(F_DL_DST), field_mask(F_NW_SRC),
                      field_mask(F_NW_DST),  field_mask(F_DL_SRC), field_mask(F_TP_DST),
                      field_mask(F_DL_SRC) | field_mask(F_DL_DST), field_mask(F_TP_DST) | field_mask(F_NW_PROTO)};
  for (int t = 0; t < 8; t++)
    agent.call(OP_TUPLE_SET, payload_tuple_set(t, true, static_cast<uint16_t>(0x100 * t + 7),
                                               masks[t] | field_mask(F_IN_PORT)));
  for (int t = 0; t < 7; t++) {
    FrameSpec s = udp(0, static_cast<uint32_t>(t));
    s.nw_tos = static_cast<uint8_t>(t + 1);
    s.dl_dst = 0x0200000000a0ULL + static_cast<uint64_t>(t);
    s.nw_src = 0x0b000000u + static_cast<uint32_t>(t);
    s.nw_dst = 0x0c000000u + static_cast<uint32_t>(t);
    s.dl_src = 0x0a0000000000ULL + static_cast<uint64_t>(t);
    s.tp_dst = static_cast<uint16_t>(3000 + t);
    FlowKey key = parse_key(build_frame(s), 0);
    CHECK(agent.install(t, make_action(0x2, false), key & card.tuple(t).mask) >= 0);
    for (int n = 0; n < 3 * (7 - t) + 2; n++) {
      s.tp_src = static_cast<uint16_t>(5000 + 100 * t + n);
      s.tag = static_cast<uint32_t>(1000 + 100 * t + n);
      FrameResult r = card.receive(0, wire(s));
      CHECK(r.megaflow_hit && r.tuple == t);
    }
  }
  std::vector<int> order = card.tuple_order();
  CHECK(order.size() == 8 && order[7] == 7);
  FrameSpec s = udp(9, 77);
  s.tp_dst = 4444;
  FlowKey key = parse_key(build_frame(s), 0);
  CHECK(agent.install(7, make_action(0x8, false), key & card.tuple(7).mask) >= 0);
  FrameResult r = card.receive(0, wire(s));
  CHECK(r.megaflow_hit && r.tuple == 7 && r.position == 8);
}

TEST(removal_purges_children_and_keeps_counts) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT, F_NW_DST});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x2222, mask));
  FrameSpec s = udp(1, 0);
  FlowKey key = parse_key(build_frame(s), 0);
  int mf = agent.install(0, make_action(0x2, false), key & mask);
  for (int i = 0; i < 5; i++) {
    s.tag = static_cast<uint32_t>(i);
    card.receive(0, wire(s));
  }
  CHECK(agent.remove(0, static_cast<uint16_t>(mf), key & mask) == ST_OK);
  CHECK(agent.remove(0, static_cast<uint16_t>(mf), key & mask) == ST_NOT_FOUND);
  uint64_t p, b;
  totals(card, key, p, b);
  CHECK(p == 5);
  CHECK(card.all_records().size() == 1 && card.all_records()[0].reason == EXP_STALE);
  // reinstalled under another handle with a new action, the next frame uses it
  int again = agent.install(0, make_action(0x8, true), key & mask);
  CHECK(again >= 0 && again != mf);
  s.tag = 99;
  FrameResult f = card.receive(0, wire(s));
  CHECK(f.megaflow_hit && action_ports(f.action) == 0x8 && action_punt(f.action));
  CHECK(f.egress.size() == 2);
  totals(card, key, p, b);
  CHECK(p == 6);
}

TEST(install_and_removal_statuses) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT, F_NW_DST});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x2222, mask));
  FlowKey key = parse_key(build_frame(udp(1, 0)), 0) & mask;
  FlowKey other = parse_key(build_frame(udp(1, 0)), 1) & mask;
  CHECK(agent.install(0, 2, key, 0x0010) == 0x0010);
  // exists names the handle found, whatever handle the install names
  CHECK(agent.install(0, 4, key, 0x0011) == -ST_EXISTS);
  ControlFrame exists = agent.call(OP_INSTALL, payload_install(0, 0x0012, 4, key));
  CHECK(exists.status == ST_EXISTS && get_be(exists.payload, 0, 2) == 0x0010);
  // a valid handle is checked before the key
  CHECK(agent.install(0, 4, other, 0x0010) == -ST_HANDLE_IN_USE);
  CHECK(agent.install(0, 4, key, 0x0010) == -ST_HANDLE_IN_USE);
  CHECK(agent.install(40, 4, key) == -ST_BAD_ARGUMENT);
  CHECK(agent.install(1, 4, key) == -ST_BAD_ARGUMENT);
  FlowKey outside = key;
  outside.put(F_TP_SRC, 9);
  CHECK(agent.install(0, 4, outside) == -ST_BAD_ARGUMENT);
  // removal needs the handle, the tuple and the masked key together
  CHECK(agent.remove(0, 0x0011, key) == ST_NOT_FOUND);
  CHECK(agent.remove(0, 0x0010, other) == ST_NOT_FOUND);
  CHECK(agent.remove(2, 0x0010, key) == ST_NOT_FOUND);
  CHECK(agent.remove(33, 0x0010, key) == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_REMOVE, {0, 0, 0, 0x10}).status == ST_BAD_ARGUMENT);
  // a tuple that holds megaflows takes no tuple set, not even one that clears its active bit
  CHECK(agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x2223, mask)).status == ST_BUSY);
  CHECK(agent.call(OP_TUPLE_SET, payload_tuple_set(0, false, 0x2222, mask)).status == ST_BUSY);
  CHECK(agent.remove(0, 0x0010, key) == ST_OK);
  CHECK(agent.install(0, 4, other, 0x0010) == 0x0010);
  CHECK(agent.remove(0, 0x0010, other) == ST_OK);
  CHECK(agent.call(OP_TUPLE_SET, payload_tuple_set(0, false, 0x2222, mask)).status == ST_OK);
  CHECK(agent.call(OP_TUPLE_SET, payload_tuple_set(32, true, 0x2222, mask)).status == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_REG_READ, {0, 1, 0, 0}).status == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_REG_READ, {0, 0, 0, 2}).status == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_FLASH_PROGRAM, {0, 0x50, 0, 0xf0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17})
            .status == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_FLASH_ERASE, {0, 0x10, 0, 0}).status == ST_PROTECTED);
  CHECK(agent.call(OP_FLASH_ERASE, {0, 0x50, 0, 0}).status == ST_OK);
}

TEST(churn_eviction_keeps_counts) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x3333, mask));
  FlowKey any = parse_key(build_frame(udp(0, 0)), 0) & mask;
  CHECK(agent.install(0, make_action(0x2, false), any) >= 0);
  std::vector<FlowKey> keys;
  uint32_t tag = 0;
  for (int flow = 0; flow < 6000; flow++) {
    FrameSpec s = udp(static_cast<uint16_t>(flow), tag++);
    s.nw_src = 0x0a100000u + static_cast<uint32_t>(flow);
    keys.push_back(parse_key(build_frame(s), 0));
    card.receive(0, wire(s));
    if (flow % 3 == 0) {
      s.tag = tag++;
      card.receive(0, wire(s));
    }
  }
  CHECK(card.evictions > 0);
  uint64_t all = 0;
  for (int flow = 0; flow < 6000; flow++) {
    uint64_t p, b;
    totals(card, keys[static_cast<size_t>(flow)], p, b);
    CHECK(p == (flow % 3 == 0 ? 2u : 1u));
    all += p;
  }
  CHECK(all == 8000);
  card.sweep(true);
  card.sweep(true);
  uint64_t after = 0;
  for (auto& r : card.all_records()) after += r.packets;
  CHECK(after == 8000);
}

TEST(stale_entry_replaced_by_install) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask_a = mask_of({F_IN_PORT, F_NW_DST});
  FlowKey mask_b = mask_of({F_IN_PORT, F_TP_DST});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x1, mask_a));
  agent.call(OP_TUPLE_SET, payload_tuple_set(1, true, 0x2, mask_b));
  FrameSpec s = udp(1, 0);
  FlowKey key = parse_key(build_frame(s), 0);
  int a = agent.install(0, 0x2, key & mask_a);
  card.receive(0, wire(s));
  // remove the megaflow behind the model's back so the entry stays stale
  ControlFrame q = agent.make(OP_REMOVE, payload_remove(0, static_cast<uint16_t>(a), key & mask_a));
  (void)q;
  int b = agent.install(1, 0x4, key & mask_b);
  CHECK(b >= 0);
  card.refuse_install(static_cast<uint16_t>(a));
  s.tag = 1;
  FrameResult r = card.receive(0, wire(s));
  CHECK(r.stale_front && r.megaflow_hit && r.mf == b);
  bool replaced = false;
  for (auto& rec : card.all_records()) replaced |= rec.reason == EXP_REPLACED && rec.packets == 1;
  CHECK(replaced);
  uint64_t p, bytes;
  totals(card, key, p, bytes);
  CHECK(p == 2);
}

TEST(bad_frames_change_nothing) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x3333, mask));
  FlowKey any = parse_key(build_frame(udp(0, 0)), 0) & mask;
  agent.install(0, make_action(0x2, false), any);
  auto f = wire(udp(1, 1));
  f[30] ^= 0x40;
  FrameResult r = card.receive(0, f);
  CHECK(r.mac == MAC_FCS && r.egress.empty() && !r.counted);
  FrameResult t = card.receive(0, wire(udp(1, 2)), true);
  CHECK(t.mac == MAC_TRUNCATED && t.egress.empty());
  FrameResult e = card.receive(0, wire(udp(1, 4)), false, true);
  CHECK(e.mac == MAC_FCS && e.egress.empty() && !e.counted);
  CHECK(card.receive(0, wire(udp(1, 4)), true, true).mac == MAC_TRUNCATED);
  std::vector<uint8_t> runt = build_frame(udp(1, 3));
  runt.resize(50);
  append_fcs(runt);
  CHECK(card.receive(0, runt).mac == MAC_LENGTH);
  CHECK(card.front_hits == 0 && card.megaflow_hits == 0 && card.all_records().empty());
}

TEST(record_frames_and_acknowledgement) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT, F_TP_SRC});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x44, mask));
  for (int i = 0; i < 40; i++) {
    FlowKey key = parse_key(build_frame(udp(static_cast<uint16_t>(i), 0)), 0) & mask;
    int mf = agent.install(0, 0x2, key);
    card.receive(0, wire(udp(static_cast<uint16_t>(i), static_cast<uint32_t>(i))));
    agent.remove(0, static_cast<uint16_t>(mf), key);
  }
  CHECK(card.pending_records().size() == 40);
  auto frames = card.record_frames();
  CHECK(frames.size() == 2);
  ControlFrame c;
  CHECK(decode_control(frames[1], c));
  CHECK(c.opcode == OP_RECORDS && get_be(c.payload, 0, 2) == 30 && c.payload[2] == 10);
  ExpiryRecord r = decode_record(c.payload, 4);
  CHECK(r.packets == 1 && r.bytes == 60 && r.reason == EXP_STALE);
  // an acknowledgement names the last record taken
  card.execute(agent.make(OP_RECORD_ACK, payload_ack(29)));
  CHECK(card.pending_records().size() == 10);
  card.execute(agent.make(OP_RECORD_ACK, payload_ack(29)));
  card.execute(agent.make(OP_RECORD_ACK, payload_ack(45)));
  CHECK(card.pending_records().size() == 10);
  ControlFrame open = agent.make(OP_SESSION_OPEN, {});
  open.session = 0x6363;
  ControlFrame opened = agent.send(open);
  CHECK(opened.status == ST_OK && get_be(opened.payload, 0, 2) == 30);
  agent.session = 0x6363;
  agent.sequence++;
  ControlFrame wrong = agent.make(OP_RECORD_ACK, payload_ack(40));
  wrong.session = 1;
  card.execute(wrong);
  CHECK(card.pending_records().size() == 10);
}

TEST(dump_entries) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT});
  agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x3333, mask));
  FlowKey any = parse_key(build_frame(udp(0, 0)), 0) & mask;
  agent.install(0, make_action(0x2, false), any);
  FrameSpec s = udp(1, 1);
  FlowKey key = parse_key(build_frame(s), 0);
  card.receive(0, wire(s));
  int way = card.front(0, front_index(key, 0)).valid ? 0 : 1;
  int index = front_index(key, way);
  ControlFrame r = agent.call(OP_DUMP, payload_dump(way, index, 1));
  CHECK(r.status == ST_OK && r.payload.size() == DUMP_ENTRY_BYTES);
  DumpEntry d = decode_dump_entry(r.payload, 0);
  CHECK(d.valid && d.key == key && d.packets == 1 && d.bytes == 60 && d.way == way && d.index == index);
  CHECK(agent.call(OP_DUMP, payload_dump(0, 2040, 31)).status == ST_BAD_ARGUMENT);
  // a dump stays within one way
  CHECK(agent.call(OP_DUMP, payload_dump(1, 2040, 10)).status == ST_BAD_ARGUMENT);
  ControlFrame last = agent.call(OP_DUMP, payload_dump(1, 2040, 8));
  CHECK(last.status == ST_OK && last.payload.size() == 8 * DUMP_ENTRY_BYTES);
  if (last.payload.size() == 8 * DUMP_ENTRY_BYTES)
    CHECK(decode_dump_entry(last.payload, 7 * DUMP_ENTRY_BYTES).way == 1 &&
          decode_dump_entry(last.payload, 7 * DUMP_ENTRY_BYTES).index == 2047);
}


Profile make_profile(int operation, uint64_t dst, uint64_t src, uint16_t tpid, uint16_t tci, bool pcp_enable = false,
                     bool vid_enable = false) {
  Profile p{};
  p[0] = static_cast<uint8_t>((dst ? 1 : 0) | (src ? 2 : 0) | (operation << 2) | (pcp_enable ? 0x10 : 0) |
                              (vid_enable ? 0x20 : 0));
  for (int i = 0; i < 6; i++) {
    p[static_cast<size_t>(1 + i)] = static_cast<uint8_t>(dst >> (40 - 8 * i));
    p[static_cast<size_t>(7 + i)] = static_cast<uint8_t>(src >> (40 - 8 * i));
  }
  p[13] = static_cast<uint8_t>(tpid >> 8);
  p[14] = static_cast<uint8_t>(tpid);
  p[15] = static_cast<uint8_t>(tci >> 8);
  p[16] = static_cast<uint8_t>(tci);
  return p;
}

FrameSpec vlan_frame(int length, bool tagged, uint8_t pcp, uint16_t vid, uint32_t tag) {
  FrameSpec s = udp(7, tag);
  s.length = length;
  s.vlan = tagged;
  s.vlan_pcp = pcp;
  s.vlan_id = vid;
  return s;
}

// expected frames are built from specs, not by the function under test
TEST(rewrite_operations) {
  const uint64_t D = 0x0a0b0c0d0e0fULL, S = 0x021122334455ULL;
  FrameSpec plain = vlan_frame(100, false, 0, 0, 9);
  FrameSpec tagged = vlan_frame(104, true, 2, 300, 9);

  // addresses alone, both kinds of frame
  for (FrameSpec base : {plain, tagged}) {
    FrameSpec want = base;
    want.dl_dst = D;
    CHECK(rewrite_frame(build_frame(base), make_profile(VLAN_NONE, D, 0, 0, 0)).frame == build_frame(want));
    want = base;
    want.dl_src = S;
    CHECK(rewrite_frame(build_frame(base), make_profile(VLAN_NONE, 0, S, 0, 0)).frame == build_frame(want));
    want.dl_dst = D;
    CHECK(rewrite_frame(build_frame(base), make_profile(VLAN_NONE, D, S, 0, 0)).frame == build_frame(want));
  }

  // push on an untagged frame, and ahead of an existing tag
  FrameSpec pushed = vlan_frame(104, true, 5, 0x123, 9);
  Rewritten r = rewrite_frame(build_frame(plain), make_profile(VLAN_PUSH, 0, 0, 0x8100, 0xa123));
  CHECK(r.frame == build_frame(pushed) && r.sent_length == 104);
  r = rewrite_frame(build_frame(tagged), make_profile(VLAN_PUSH, 0, 0, 0x88a8, 0x0007, true, true));
  std::vector<uint8_t> want = build_frame(tagged);
  want.insert(want.begin() + 12, {0x88, 0xa8, 0x00, 0x07});
  CHECK(r.frame == want && r.sent_length == 108);

  // pop, and pop of an untagged frame
  FrameSpec popped = vlan_frame(100, false, 0, 0, 9);
  r = rewrite_frame(build_frame(tagged), make_profile(VLAN_POP, 0, 0, 0, 0));
  CHECK(r.frame == build_frame(popped) && r.sent_length == 100);
  CHECK(rewrite_frame(build_frame(plain), make_profile(VLAN_POP, 0, 0, 0, 0)).frame == build_frame(plain));

  // modify PCP with DEI, VID, both; an untagged frame is left alone
  r = rewrite_frame(build_frame(tagged), make_profile(VLAN_MODIFY, 0, 0, 0, 0xffff, true, false));
  want = build_frame(tagged);
  want[14] = static_cast<uint8_t>(0xf0 | (300 >> 8));
  CHECK(r.frame == want);
  r = rewrite_frame(build_frame(tagged), make_profile(VLAN_MODIFY, 0, 0, 0, 0xe07b, false, true));
  CHECK(r.frame == build_frame(vlan_frame(104, true, 2, 0x07b, 9)));
  r = rewrite_frame(build_frame(tagged), make_profile(VLAN_MODIFY, 0, 0, 0, 0xe07b, true, true));
  CHECK(r.frame == build_frame(vlan_frame(104, true, 7, 0x07b, 9)));
  CHECK(rewrite_frame(build_frame(plain), make_profile(VLAN_MODIFY, 0, 0, 0, 0xe07b, true, true)).frame ==
        build_frame(plain));

  // a tag of type 88a8 is not a tag for pop and modify
  std::vector<uint8_t> other = build_frame(tagged);
  other[12] = 0x88;
  other[13] = 0xa8;
  CHECK(rewrite_frame(other, make_profile(VLAN_POP, 0, 0, 0, 0)).frame == other);

  // a 64-byte tagged frame popped is padded back to 60 bytes, counted as 56
  std::vector<uint8_t> small = build_frame(vlan_frame(60, true, 1, 10, 9));
  r = rewrite_frame(small, make_profile(VLAN_POP, 0, 0, 0, 0));
  want = small;
  want.erase(want.begin() + 12, want.begin() + 16);
  want.resize(60, 0);
  CHECK(r.frame == want && r.sent_length == 56);

  // push length rule: 1514 bytes without fcs pass, 1515 are dropped
  CHECK(!rewrite_frame(build_frame(vlan_frame(1514, false, 0, 0, 9)), make_profile(VLAN_PUSH, 0, 0, 0x8100, 1)).dropped);
  CHECK(rewrite_frame(build_frame(vlan_frame(1515, true, 0, 0, 9)), make_profile(VLAN_PUSH, 0, 0, 0x8100, 1)).dropped);
  CHECK(!rewrite_frame(build_frame(vlan_frame(1518, true, 0, 0, 9)), make_profile(VLAN_POP, 0, 0, 0, 0)).dropped);

  // spare bits are stored as zero
  Profile raw = make_profile(VLAN_MODIFY, D, S, 0x8100, 0x2001, true, true);
  raw[0] |= 0xc0;
  raw[17] = 0x5a;
  Profile stored = stored_profile(raw.data());
  CHECK(stored[0] == (raw[0] & 0x3f) && stored[17] == 0);
}

TEST(model_profiles) {
  CardModel card;
  Agent agent(card);
  agent.open();
  FlowKey mask = mask_of({F_IN_PORT, F_NW_DST});
  CHECK(agent.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x77, mask)).status == ST_OK);
  FrameSpec base = vlan_frame(100, true, 3, 40, 1);
  FlowKey key = parse_key(build_frame(base), 0) & mask;
  uint32_t action = make_action(0x6, true, true, 200);
  CHECK(agent.install(0, action, key) >= 0);

  // write, read back with spare bits cleared, short payloads refused
  Profile pop = make_profile(VLAN_POP, 0x0200000000aaULL, 0, 0, 0);
  Profile raw = pop;
  raw[0] |= 0x80;
  raw[17] = 1;
  CHECK(agent.call(OP_PROFILE_WRITE, payload_profile_write(200, raw.data())).status == ST_OK);
  ControlFrame r = agent.call(OP_PROFILE_READ, {200});
  CHECK(r.status == ST_OK && r.payload == std::vector<uint8_t>(pop.begin(), pop.end()));
  std::vector<uint8_t> shorter = payload_profile_write(1, raw.data());
  shorter.pop_back();
  CHECK(agent.call(OP_PROFILE_WRITE, shorter).status == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_PROFILE_READ, {}).status == ST_BAD_ARGUMENT);
  CHECK(agent.call(OP_PROFILE_FENCE, {}).status == ST_OK);

  // forwarded copies rewritten, the punt copy as received
  FrameResult f = card.receive(0, wire(base));
  FrameSpec want = vlan_frame(96, false, 0, 0, 1);
  want.dl_dst = 0x0200000000aaULL;
  int forwarded = 0, punts = 0;
  for (auto& e : f.egress) {
    if (e.punt) {
      punts++;
      CHECK(e.frame == card.encapsulate_punt(0, REASON_ACTION, build_frame(base)) && e.sent_length == 130);
    } else {
      forwarded++;
      CHECK(e.rewritten && e.frame == build_frame(want) && e.sent_length == 96);
    }
  }
  CHECK(forwarded == 2 && punts == 1);

  // a push on a long frame drops both copies for length
  Profile push = make_profile(VLAN_PUSH, 0, 0, 0x8100, 5);
  CHECK(agent.call(OP_PROFILE_WRITE, payload_profile_write(200, push.data())).status == ST_OK);
  f = card.receive(0, wire(vlan_frame(1515, true, 3, 40, 2)));
  CHECK(f.length_drops == std::vector<int>({1, 2}));
  f = card.receive(0, wire(vlan_frame(1514, true, 3, 40, 3)));
  CHECK(f.length_drops.empty() && f.egress.size() == 3);

  // an injected frame is never rewritten
  ControlFrame inject = agent.make(OP_INJECT, payload_inject(0x2, build_frame(base)));
  FrameResult injected = card.receive(HOST_PORT, wire_of_control(inject));
  CHECK(injected.egress.size() == 1 && injected.egress[0].frame == build_frame(base));

  // a core reset zeroes every profile
  card.core_reset();
  agent.session = 0x6161;
  agent.open();
  r = agent.call(OP_PROFILE_READ, {200});
  CHECK(r.status == ST_OK && r.payload == std::vector<uint8_t>(PROFILE_BYTES, 0));
}

// checker: a short log that passes, then the same log with one fault each
struct Scenario {
  Checker checker{CheckConfig(), CardConfig()};
  uint16_t sequence = 1;
  Time now = 0;
  int mf = -1;
  FlowKey mask = mask_of({F_IN_PORT, F_NW_DST});

  ControlFrame make(uint8_t opcode, std::vector<uint8_t> payload) {
    ControlFrame q;
    q.dst = CARD;
    q.src = AGENT;
    q.opcode = opcode;
    q.session = 0x1234;
    q.sequence = sequence++;
    q.payload = std::move(payload);
    return q;
  }
  void answer(const ControlFrame& q, uint16_t status, std::vector<uint8_t> payload, Time at) {
    ControlFrame r = q;
    r.opcode = static_cast<uint8_t>(q.opcode | OP_RESPONSE);
    r.status = status;
    r.payload = std::move(payload);
    checker.card_frame(r, at);
  }
  void call(uint8_t opcode, std::vector<uint8_t> payload, uint16_t status = ST_OK, std::vector<uint8_t> reply = {}) {
    ControlFrame q = make(opcode, payload);
    checker.request(q, now);
    answer(q, status, reply, now + 2 * US);
    now += 5 * US;
  }
  void setup(uint32_t action) {
    call(OP_SESSION_OPEN, {});
    call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x55, mask));
    FlowKey key = parse_key(build_frame(udp(1, 0)), 0) & mask;
    mf = 0x0a55;
    std::vector<uint8_t> reply;
    put16(reply, static_cast<uint32_t>(mf));
    call(OP_INSTALL, payload_install(0, static_cast<uint16_t>(mf), action, key), ST_OK, reply);
    now += 10 * US;
  }
  int send(uint32_t tag, int port = 0) {
    auto w = wire(udp(1, tag));
    int id = checker.offer(port, w, now, now + 672000, false);
    now += 1 * US;
    return id;
  }
  std::vector<uint8_t> frame(uint32_t tag) { return build_frame(udp(1, tag)); }
  FlowKey key() const { return parse_key(build_frame(udp(1, 0)), 0) & mask; }
  void punt(uint32_t tag, Time at) {
    ControlFrame c;
    c.opcode = OP_PUNT;
    c.payload = {0, REASON_NO_MATCH};
    auto f = frame(tag);
    put16(c.payload, static_cast<uint32_t>(f.size()));
    c.payload.insert(c.payload.end(), f.begin(), f.end());
    checker.card_frame(c, at);
  }
  void records(uint16_t first, std::vector<ExpiryRecord> list, Time at) {
    ControlFrame c;
    c.opcode = OP_RECORDS;
    put16(c.payload, first);
    c.payload.push_back(static_cast<uint8_t>(list.size()));
    c.payload.push_back(0);
    for (auto& r : list) encode_record(c.payload, r);
    checker.card_frame(c, at);
  }
  void dump(std::vector<DumpEntry> entries) {
    checker.dump_started(now);
    for (auto& e : entries) {
      ControlFrame q = make(OP_DUMP, payload_dump(e.way, e.index, 1));
      checker.request(q, now);
      std::vector<uint8_t> reply;
      encode_dump_entry(reply, e);
      answer(q, ST_OK, reply, now + US);
      now += 2 * US;
    }
    now += 3 * US;
  }
  DumpEntry entry(uint32_t packets) {
    DumpEntry d;
    d.valid = true;
    d.key = parse_key(frame(0), 0);
    d.way = 0;
    d.index = front_index(d.key, 0);
    d.mf = static_cast<uint16_t>(mf);
    d.action = 0x2;
    d.packets = packets;
    d.bytes = 60ULL * packets;
    return d;
  }
  bool finish(std::vector<std::string>& errors) { return checker.finish(errors); }
};

bool run_scenario(int fault, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(0x2);
  int a = s.send(1);
  int b = s.send(2);
  (void)a;
  (void)b;
  Time t = s.now + 5 * US;
  if (fault == 1) {
    s.checker.egress(3, s.frame(1), t);  // wrong port
  } else if (fault == 2) {
    s.checker.egress(1, s.frame(2), t);  // reordered within the flow
    s.checker.egress(1, s.frame(1), t + US);
  } else if (fault == 3) {
    s.checker.egress(1, s.frame(1), t);  // second frame missing
  } else if (fault == 4) {
    s.checker.egress(1, s.frame(1), t);
    s.checker.egress(1, s.frame(1), t + US);  // duplicate
    s.checker.egress(1, s.frame(2), t + 2 * US);
  } else {
    s.checker.egress(1, s.frame(1), t);
    s.checker.egress(1, s.frame(2), t + US);
  }
  s.now = t + 10 * US;
  if (fault == 5)
    s.dump({s.entry(1)});  // one packet lost from the counters
  else if (fault == 6)
    s.dump({s.entry(2), s.entry(0)});  // duplicate entry
  else if (fault == 7) {
    ExpiryRecord r;
    r.key = s.entry(0).key;
    r.mf = static_cast<uint16_t>(s.mf);
    r.packets = 2;
    r.bytes = 120;
    s.records(0, {r}, s.now);  // counted twice
    s.now += US;
    s.dump({s.entry(2)});
  } else
    s.dump({s.entry(2)});
  return s.finish(errors);
}

TEST(checker_accepts_good_log) {
  std::vector<std::string> errors;
  CHECK(run_scenario(0, errors));
  for (auto& e : errors) printf("    unexpected: %s\n", e.c_str());
}

TEST(checker_rejects_bad_logs) {
  const char* names[] = {"", "wrong port", "reorder", "missing copy", "duplicate copy", "lost count",
                         "duplicate entry", "double count"};
  for (int fault = 1; fault <= 7; fault++) {
    std::vector<std::string> errors;
    bool passed = run_scenario(fault, errors);
    if (passed) printf("    fault '%s' was not detected\n", names[fault]);
    CHECK(!passed);
  }
}

TEST(checker_removal_race_allows_either) {
  // a frame offered while a removal is outstanding may be forwarded or punted, and its count follows
  for (int variant = 0; variant < 3; variant++) {
    Scenario s;
    s.setup(0x2);
    ControlFrame q = s.make(OP_REMOVE, payload_remove(0, static_cast<uint16_t>(s.mf), s.key()));
    s.checker.request(q, s.now);
    Time removal_sent = s.now;
    s.now += US;
    s.send(1);
    Time t = s.now + 3 * US;
    if (variant == 0) s.checker.egress(1, s.frame(1), t);
    if (variant == 1) s.punt(1, t);
    if (variant == 2) s.checker.egress(3, s.frame(1), t);
    std::vector<uint8_t> reply;
    put16(reply, static_cast<uint32_t>(s.mf));
    s.answer(q, ST_OK, reply, removal_sent + 20 * US);
    if (variant == 0) {
      ExpiryRecord r;
      r.key = s.entry(0).key;
      r.mf = static_cast<uint16_t>(s.mf);
      r.packets = 1;
      r.bytes = 60;
      s.records(0, {r}, removal_sent + 19 * US);
    }
    s.now = removal_sent + 40 * US;
    DumpEntry empty;
    s.dump({empty});
    std::vector<std::string> errors;
    bool passed = s.finish(errors);
    CHECK(passed == (variant != 2));
    if (variant != 2)
      for (auto& e : errors) printf("    unexpected: %s\n", e.c_str());
  }
}

TEST(checker_install_response_checks) {
  Scenario s;
  s.call(OP_SESSION_OPEN, {});
  s.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x55, s.mask));
  FlowKey key = parse_key(build_frame(udp(1, 0)), 0) & s.mask;
  std::vector<uint8_t> wrong;
  put16(wrong, 0x0a54);
  s.call(OP_INSTALL, payload_install(0, 0x0a55, 2, key), ST_OK, wrong);
  s.call(OP_INSTALL, payload_install(0, 0x0a56, 2, key), ST_EXISTS, wrong);
  std::vector<std::string> errors;
  CHECK(!s.finish(errors));
  CHECK(errors.size() == 2);
}

// status full is allowed only when 16 megaflows that may be valid share a
// candidate bucket with the install
bool run_full(int sharing, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(0x2);
  FlowKey target = s.key();
  target.put(F_NW_DST, 0x0a0a0000);
  MegaflowHash want = megaflow_hash(target, 0, 0x55);
  int found = 0;
  for (uint32_t v = 1; found < sharing; v++) {
    FlowKey k = target;
    k.put(F_NW_DST, 0x0b000000u + v);
    MegaflowHash h = megaflow_hash(k, 0, 0x55);
    if (h.bucket1 != (found % 2 ? want.bucket2 : want.bucket1)) continue;
    std::vector<uint8_t> reply;
    put16(reply, static_cast<uint32_t>(0x2000 + found));
    s.call(OP_INSTALL, payload_install(0, static_cast<uint16_t>(0x2000 + found), 0x2, k), ST_OK, reply);
    found++;
  }
  std::vector<uint8_t> reply;
  put16(reply, 0x3000);
  s.call(OP_INSTALL, payload_install(0, 0x3000, 0x2, target), ST_FULL, reply);
  return s.finish(errors);
}

TEST(checker_full_needs_two_full_buckets) {
  std::vector<std::string> errors;
  CHECK(!run_full(15, errors));
  CHECK(errors.size() == 1 && errors[0].find("status 10") != std::string::npos);
  errors.clear();
  CHECK(run_full(16, errors));
  for (auto& e : errors) printf("    unexpected: %s\n", e.c_str());
}

// runs every variant of a log and expects only the good one to pass
void expect_only(int good, std::vector<const char*> names, const std::function<bool(int, std::vector<std::string>&)>& run) {
  for (int variant = 0; variant < static_cast<int>(names.size()); variant++) {
    std::vector<std::string> errors;
    bool passed = run(variant, errors);
    if (passed != (variant == good)) {
      printf("    %s: %s\n", names[static_cast<size_t>(variant)], passed ? "accepted" : "rejected");
      for (auto& e : errors) printf("      %s\n", e.c_str());
    }
    CHECK(passed == (variant == good));
  }
}

// an agent removal and a removal by ageing of one megaflow: exactly one may be reported
bool run_removal_race(int variant, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(0x2);
  ControlFrame q = s.make(OP_REMOVE, payload_remove(0, static_cast<uint16_t>(s.mf), s.key()));
  s.checker.request(q, s.now);
  std::vector<uint8_t> reply;
  put16(reply, static_cast<uint32_t>(s.mf));
  s.answer(q, variant == 0 ? ST_OK : ST_NOT_FOUND, reply, s.now + 20 * US);
  if (variant != 2) {
    ExpiryRecord r;
    r.reason = EXP_AGED;
    r.mf = static_cast<uint16_t>(s.mf);
    s.records(0, {r}, s.now + 25 * US);
  }
  s.now += 40 * US;
  return s.finish(errors);
}


// rewrite in the checker: action 0x2 with punt and profile 5
std::vector<uint8_t> rewritten(const std::vector<uint8_t>& frame, const Profile& p) { return rewrite_frame(frame, p).frame; }

void punt_action(Scenario& s, const std::vector<uint8_t>& inner, Time at) {
  ControlFrame c;
  c.opcode = OP_PUNT;
  c.payload = {0, REASON_ACTION};
  put16(c.payload, static_cast<uint32_t>(inner.size()));
  c.payload.insert(c.payload.end(), inner.begin(), inner.end());
  s.checker.card_frame(c, at);
}

bool run_rewrite(int variant, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(make_action(0x2, true, true, 5));
  Profile push = make_profile(VLAN_PUSH, 0x0a0000000001ULL, 0, 0x8100, 0x6064);
  s.call(OP_PROFILE_WRITE, payload_profile_write(5, push.data()));
  s.send(1);
  Time t = s.now + 5 * US;
  std::vector<uint8_t> frame = s.frame(1);
  std::vector<uint8_t> good = rewritten(frame, push);
  if (variant == 0) s.checker.egress(1, good, t);
  if (variant == 1) s.checker.egress(1, frame, t);
  if (variant == 2) s.checker.egress(1, rewritten(frame, make_profile(VLAN_PUSH, 0x0a0000000002ULL, 0, 0x8100, 0x6064)), t);
  if (variant == 3) s.checker.egress(1, good, t);
  if (variant == 4) s.checker.egress(3, good, t);
  punt_action(s, variant == 3 ? good : frame, t + US);
  s.now = t + 10 * US;
  DumpEntry e = s.entry(1);
  e.action = make_action(0x2, true, true, 5);
  s.dump({e});
  return s.finish(errors);
}

TEST(checker_rewrite) {
  expect_only(0, {"rewritten", "unchanged", "other profile", "punt rewritten", "wrong port"}, run_rewrite);
}

// a profile written while a frame waits: old or new by timing, old after a
// fence that covered the frame, new for a frame queued behind two long ones
bool run_profile_timing(int variant, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(make_action(0x2, false, true, 5));
  Profile first = make_profile(VLAN_NONE, 0x0a0000000001ULL, 0, 0, 0);
  Profile second = make_profile(VLAN_NONE, 0x0a0000000002ULL, 0, 0, 0);
  s.call(OP_PROFILE_WRITE, payload_profile_write(5, first.data()));
  bool fence = variant == 2 || variant == 3;
  bool queued = variant >= 4;
  FrameSpec long_frame = udp(1, 0);
  long_frame.length = 1514;
  std::vector<std::vector<uint8_t>> frames;
  for (uint32_t tag = 1; tag <= (queued ? 3u : 1u); tag++) {
    long_frame.tag = tag;
    frames.push_back(build_frame(long_frame));
    s.checker.offer(0, wire(long_frame), s.now, s.now + 12 * US, false);
    s.now += 13 * US;
  }
  s.now += 20 * US;
  if (fence) s.call(OP_PROFILE_FENCE, {});
  s.call(OP_PROFILE_WRITE, payload_profile_write(5, second.data()));
  Time t = s.now + 5 * US;
  std::vector<uint8_t> last = frames.back();
  for (size_t i = 0; i + 1 < frames.size(); i++) s.checker.egress(1, rewritten(frames[i], first), t + i * 1200 * US);
  bool old = variant % 2 == 0;
  s.checker.egress(1, rewritten(last, old ? first : second), t + (frames.size() - 1) * 1200 * US);
  s.now = t + 4000 * US;
  DumpEntry e = s.entry(static_cast<uint32_t>(frames.size()));
  e.action = make_action(0x2, false, true, 5);
  e.bytes = 1514ULL * frames.size();
  s.dump({e});
  return s.finish(errors);
}

// a write sent right behind a fence waits for it, so a frame queued before
// the fence and sent while it waits leaves with the old profile
bool run_fence_pipelined(int variant, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(make_action(0x2, false, true, 5));
  Profile first = make_profile(VLAN_NONE, 0x0a0000000001ULL, 0, 0, 0);
  Profile second = make_profile(VLAN_POP, 0x0a0000000002ULL, 0, 0, 0);
  s.call(OP_PROFILE_WRITE, payload_profile_write(5, first.data()));
  s.send(1);
  s.now += 20 * US;
  ControlFrame fence = s.make(OP_PROFILE_FENCE, {});
  ControlFrame write = s.make(OP_PROFILE_WRITE, payload_profile_write(5, second.data()));
  s.checker.request(fence, s.now);
  s.checker.request(write, s.now + US);
  s.checker.egress(1, rewritten(s.frame(1), variant == 0 ? first : second), s.now + 2000 * US);
  s.answer(fence, ST_OK, {}, s.now + 3000 * US);
  s.answer(write, ST_OK, {}, s.now + 3001 * US);
  s.now += 3100 * US;
  DumpEntry e = s.entry(1);
  e.action = make_action(0x2, false, true, 5);
  s.dump({e});
  return s.finish(errors);
}

TEST(checker_fence_holds_the_next_write) {
  expect_only(0, {"old profile", "written behind the fence"}, run_fence_pipelined);
}

TEST(checker_profile_timing) {
  std::vector<const char*> names = {"old, no fence", "new, no fence", "old after fence", "new after fence",
                                    "queued, old", "queued, new"};
  for (int variant = 0; variant < 6; variant++) {
    std::vector<std::string> errors;
    bool passed = run_profile_timing(variant, errors);
    bool want = variant == 0 || variant == 1 || variant == 2 || variant == 5;
    if (passed != want) {
      printf("    %s: %s\n", names[variant], passed ? "accepted" : "rejected");
      for (auto& x : errors) printf("      %s\n", x.c_str());
    }
    CHECK(passed == want);
  }
}

// a push on a 1515-byte frame: no copy, counter 89 counts it, counter 84 the bytes sent
bool run_length_drop(int variant, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(make_action(0x2, false, true, 9));
  Profile push = make_profile(VLAN_PUSH, 0, 0, 0x8100, 0x0010);
  s.call(OP_PROFILE_WRITE, payload_profile_write(9, push.data()));
  FrameSpec big = udp(1, 1);
  big.length = 1515;
  s.checker.offer(0, wire(big), s.now, s.now + 12 * US, false);
  FrameSpec fits = udp(1, 2);
  fits.length = 1514;
  s.checker.offer(0, wire(fits), s.now + 13 * US, s.now + 25 * US, false);
  s.now += 30 * US;
  if (variant == 1) s.checker.egress(1, build_frame(big), s.now);
  s.checker.egress(1, rewritten(build_frame(fits), push), s.now + 20 * US, s.now + 40 * US);
  s.now += 400 * US;
  s.checker.statistic(89, variant == 2 ? 0 : 1, s.now, s.now + 10 * US);
  s.checker.statistic(84, variant == 3 ? 1514 : 1518, s.now, s.now + 10 * US);
  s.now += 20 * US;
  DumpEntry e = s.entry(2);
  e.action = make_action(0x2, false, true, 9);
  e.bytes = 1515 + 1514;
  s.dump({e});
  return s.finish(errors);
}

TEST(checker_length_drop) {
  expect_only(0, {"dropped and counted", "long copy sent", "drop not counted", "bytes without the tag"},
              run_length_drop);
}

TEST(checker_removal_and_ageing_of_one_megaflow) {
  expect_only(1, {"removed and aged", "not found and aged", "not found, never aged"}, run_removal_race);
}

// a megaflow never ages within one ageing period of its install: a frame in
// that period must be forwarded, and an earlier aged record is wrong
bool run_young_ageing(int variant, std::vector<std::string>& errors) {
  Scenario s;
  CheckConfig config;
  config.age_min = 300 * US;
  s.checker.configure(config);
  s.setup(0x2);
  Time installed = s.now;
  s.now = installed + 100 * US;
  s.send(1);
  if (variant == 0) {
    s.checker.egress(1, s.frame(1), s.now + 3 * US);
  } else {
    s.punt(1, s.now + 3 * US);
  }
  ExpiryRecord stale;
  stale.key = s.entry(0).key;
  stale.reason = EXP_STALE;
  stale.mf = static_cast<uint16_t>(s.mf);
  stale.packets = variant == 0 ? 1 : 0;
  stale.bytes = 60ULL * stale.packets;
  ExpiryRecord r;
  r.reason = EXP_AGED;
  r.mf = static_cast<uint16_t>(s.mf);
  s.records(0, {stale, r}, installed + (variant == 2 ? 200 : 900) * US);
  s.now = installed + 1000 * US;
  DumpEntry empty;
  s.dump({empty});
  return s.finish(errors);
}

TEST(checker_ageing_of_a_new_megaflow) {
  expect_only(0, {"forwarded, aged late", "punted in its first period", "aged in its first period"},
              run_young_ageing);
}

// counts per handle after a removal and a reinstall under another handle
// over a live flow; the fault counts the new handle's frames into the stale entry
bool run_counts_per_handle(bool stale_absorbs, std::vector<std::string>& errors) {
  Scenario s;
  s.setup(0x2);
  s.send(1);
  s.send(2);
  s.checker.egress(1, s.frame(1), s.now + 2 * US);
  s.checker.egress(1, s.frame(2), s.now + 3 * US);
  s.now += 10 * US;
  ControlFrame q = s.make(OP_REMOVE, payload_remove(0, static_cast<uint16_t>(s.mf), s.key()));
  s.checker.request(q, s.now);
  std::vector<uint8_t> reply;
  put16(reply, static_cast<uint32_t>(s.mf));
  s.answer(q, ST_OK, reply, s.now + 20 * US);
  s.now += 25 * US;
  reply.clear();
  put16(reply, 0x0b01);
  s.call(OP_INSTALL, payload_install(0, 0x0b01, 0x4, s.key()), ST_OK, reply);
  s.now += 10 * US;
  s.send(3);
  s.send(4);
  s.checker.egress(2, s.frame(3), s.now + 2 * US);
  s.checker.egress(2, s.frame(4), s.now + 3 * US);
  s.now += 10 * US;
  ExpiryRecord r;
  r.key = s.entry(0).key;
  r.reason = EXP_STALE;
  r.mf = static_cast<uint16_t>(s.mf);
  r.packets = stale_absorbs ? 4 : 2;
  r.bytes = 60ULL * r.packets;
  s.records(0, {r}, s.now);
  s.now += 5 * US;
  DumpEntry d = s.entry(2);
  d.mf = 0x0b01;
  d.action = 0x4;
  if (stale_absorbs) d = DumpEntry();
  s.dump({d});
  return s.finish(errors);
}

TEST(checker_counts_per_handle) {
  std::vector<std::string> errors;
  CHECK(run_counts_per_handle(false, errors));
  for (auto& e : errors) printf("    unexpected: %s\n", e.c_str());
  errors.clear();
  CHECK(!run_counts_per_handle(true, errors));
  bool handle = false;
  for (auto& e : errors) handle |= e.find("handle 2645 counters") != std::string::npos;
  CHECK(handle);
  for (auto& e : errors)
    if (e.find("handle") == std::string::npos) printf("    unexpected: %s\n", e.c_str());
}

// full misses against the punt token bucket: a burst beyond the bucket may
// lose punts, sparse punts and an unlimited rate may not
bool run_punt_rate(int variant, std::vector<std::string>& errors) {
  Scenario s;
  s.call(OP_SESSION_OPEN, {});
  s.call(OP_TUPLE_SET, payload_tuple_set(0, true, 0x55, s.mask));
  std::vector<uint8_t> write;
  put32(write, 0x14);
  put32(write, variant == 1 ? 0 : 90);
  s.call(OP_REG_WRITE, write);
  write.clear();
  put32(write, 0x18);
  put32(write, 2);
  s.call(OP_REG_WRITE, write);
  s.now += 20 * US;

  bool reset = variant >= 3;
  if (reset) {
    // a core reset with its notice, then punts at once
    ControlFrame q = s.make(OP_CORE_RESET, {});
    s.checker.request(q, s.now);
    s.now += 700 * US;
    ControlFrame notice;
    notice.opcode = OP_RESET_NOTICE;
    s.checker.card_frame(notice, s.now);
  }

  Time spacing = variant == 2 || variant == 4 ? 5 * US : 100000;
  int frames = variant == 3 ? 80 : 8;
  int missing = variant == 3 ? 70 : 3;
  Time first = s.now;
  for (int i = 0; i < frames; i++) {
    auto w = wire(udp(static_cast<uint16_t>(100 + i), static_cast<uint32_t>(i + 1)));
    Time end = first + static_cast<Time>(i) * spacing;
    s.checker.offer(i % 3, w, end - 672000, end, false);
  }
  // every frame is punted except two, each copy 2 us after its frame or
  // after the copy before it
  Time t = first;
  for (int i = 0; i < frames; i++) {
    if (i == missing || i == missing + 1) continue;
    ControlFrame punt;
    punt.opcode = OP_PUNT;
    punt.payload = {static_cast<uint8_t>(i % 3), REASON_NO_MATCH};
    auto f = build_frame(udp(static_cast<uint16_t>(100 + i), static_cast<uint32_t>(i + 1)));
    put16(punt.payload, static_cast<uint32_t>(f.size()));
    punt.payload.insert(punt.payload.end(), f.begin(), f.end());
    t = std::max(t + 700000, first + static_cast<Time>(i) * spacing + 2 * US);
    s.checker.card_frame(punt, t);
  }
  s.now = t + 10 * US;
  return s.finish(errors);
}

TEST(checker_punt_rate) {
  const char* names[] = {"burst beyond the bucket", "no limit", "sparse punts", "backlog after a core reset",
                         "sparse punts after a core reset"};
  for (int variant = 0; variant < 5; variant++) {
    std::vector<std::string> errors;
    bool passed = run_punt_rate(variant, errors);
    bool want = variant == 0 || variant == 3;
    if (passed != want) {
      printf("    %s: %s\n", names[variant], passed ? "accepted" : "rejected");
      for (auto& e : errors) printf("      %s\n", e.c_str());
    }
    CHECK(passed == want);
  }
}

// a second reference model stands in for the card, with delays on every
// request, lookup and copy, and the checker must accept what it sends
struct Emulated {
  struct Event {
    Time at;
    int order;
    std::function<void()> run;
    bool operator<(const Event& o) const { return at != o.at ? at > o.at : order > o.order; }
  };
  CardModel card;
  Checker checker{CheckConfig(), CardConfig()};
  std::priority_queue<Event> events;
  int order = 0;
  Time now = 0;
  uint16_t sequence = 1;
  uint32_t rng = 12345;
  bool lose_count = false;
  bool lost = false;
  Time lookup_delay = 800000;
  Time last_execute = 0;

  uint32_t random(uint32_t n) {
    rng = rng * 1103515245u + 12345u;
    return (rng >> 8) % n;
  }
  void at(Time t, std::function<void()> run) { events.push({t, order++, std::move(run)}); }
  void run_until(Time t) {
    while (!events.empty() && events.top().at <= t) {
      Event e = events.top();
      events.pop();
      now = e.at;
      e.run();
    }
    now = t;
  }
  void deliver(const std::vector<uint8_t>& frame, int port, Time t) {
    ControlFrame c;
    if (port == HOST_PORT && decode_control(frame, c) && c.src == card.config().card_mac)
      at(t, [this, c] { checker.card_frame(c, now); });
    else
      at(t, [this, frame, port] { checker.egress(port, frame, now); });
  }
  void request(uint8_t opcode, std::vector<uint8_t> payload, bool sequenced_request = true) {
    ControlFrame q;
    q.dst = CARD;
    q.src = AGENT;
    q.opcode = opcode;
    q.session = 0x7777;
    q.sequence = sequenced_request ? sequence++ : 0;
    q.payload = std::move(payload);
    checker.request(q, now);
    // requests run in the order they were sent; a removal answers after its sweep
    Time execute = std::max(last_execute + 1000, now + 1000000 + random(3000000));
    last_execute = execute;
    Time answer = opcode == OP_REMOVE ? 20000000 : 500000;
    at(execute, [this, q, answer] {
      for (auto& r : card.execute(q)) deliver(r, HOST_PORT, now + answer);
    });
  }
  void frame(int port, const FrameSpec& spec) {
    auto w = wire(spec);
    Time end = now + 672000;
    at(end, [this, port, w] {
      checker.offer(port, w, now - 672000, now, false);
      at(now + lookup_delay, [this, port, w] {
        FrameResult r = card.receive(port, w);
        if (lose_count && !lost && r.front_hit) lost = card.lose_count(r.key, static_cast<uint32_t>(w.size() - 4));
        for (auto& e : r.egress) deliver(e.frame, e.port, now + 200000 + static_cast<Time>(e.port) * 1000);
      });
    });
  }
  void records() {
    for (auto& f : card.record_frames()) deliver(f, HOST_PORT, now + 300000);
    if (!card.pending_records().empty()) {
      uint16_t next = static_cast<uint16_t>(card.pending_records().back().sequence + 1);
      at(now + 400000, [this, next] { request(OP_RECORD_ACK, payload_ack(next), false); });
    }
  }
};

bool run_emulated(bool lose_count, std::vector<std::string>& errors) {
  Emulated e;
  e.lose_count = lose_count;
  e.request(OP_SESSION_OPEN, {});
  FlowKey mask = mask_of({F_IN_PORT, F_NW_DST});
  e.request(OP_TUPLE_SET, payload_tuple_set(0, true, 0x3456, mask));
  e.run_until(10 * US);
  std::vector<FrameSpec> flows;
  for (int i = 0; i < 12; i++) {
    FrameSpec s = udp(static_cast<uint16_t>(100 + i), 0);
    s.nw_dst = 0x0a200000u + static_cast<uint32_t>(i % 6);
    flows.push_back(s);
    if (i < 6)
      e.request(OP_INSTALL, payload_install(0, static_cast<uint16_t>(0x0300 + i), make_action(1u << (i % 4), i == 2),
                                            parse_key(build_frame(s), i % 4) & mask));
  }
  e.run_until(20 * US);
  uint32_t tag = 1;
  for (int step = 0; step < 400; step++) {
    int f = static_cast<int>(e.random(12));
    FrameSpec s = flows[static_cast<size_t>(f)];
    s.tag = tag++;
    if (e.random(4) == 0) s.tp_src = static_cast<uint16_t>(1000 + step);
    e.frame(f % 4, s);
    if (step == 150 || step == 300) {
      FlowKey k = parse_key(build_frame(flows[1]), 1) & mask;
      e.request(OP_REMOVE, payload_remove(0, step == 150 ? 0x0301 : 0x0311, k));
    }
    if (step == 220) {
      FlowKey k = parse_key(build_frame(flows[1]), 1) & mask;
      e.request(OP_INSTALL, payload_install(0, 0x0311, make_action(0x8, false), k));
    }
    if (step % 40 == 0) e.records();
    e.run_until(e.now + 700000 + e.random(1500000));
  }
  e.run_until(e.now + 60 * US);
  e.records();
  e.run_until(e.now + 10 * US);
  e.checker.dump_started(e.now);
  for (int way = 0; way < 2; way++)
    for (int first = 0; first < FRONT_SLOTS; first += 30)
      e.request(OP_DUMP, payload_dump(way, first, std::min(30, FRONT_SLOTS - first)));
  e.run_until(e.now + 100 * US);
  return e.checker.finish(errors);
}

TEST(checker_accepts_emulated_card) {
  std::vector<std::string> errors;
  CHECK(run_emulated(false, errors));
  for (size_t i = 0; i < errors.size() && i < 10; i++) printf("    unexpected: %s\n", errors[i].c_str());
}

TEST(checker_rejects_emulated_card_losing_a_count) {
  std::vector<std::string> errors;
  CHECK(!run_emulated(true, errors));
  // the flow's total and, where its handle is known, that handle's total
  size_t counters = 0, handles = 0;
  for (auto& e : errors) {
    counters += e.find("flow counters") != std::string::npos;
    handles += e.find(" handle ") != std::string::npos;
    if (e.find("counters") == std::string::npos) printf("    unexpected: %s\n", e.c_str());
  }
  CHECK(counters == 1 && handles <= 1 && errors.size() == counters + handles);
}

}  // namespace

int main(int argc, char** argv) {
  int passed = 0, failed = 0;
  for (auto& t : tests()) {
    if (argc > 1 && strstr(t.name, argv[1]) == nullptr) continue;
    failures_in_test = 0;
    t.body();
    printf("%s %s\n", failures_in_test ? "FAIL" : "pass", t.name);
    (failures_in_test ? failed : passed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
