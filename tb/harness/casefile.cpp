#include "casefile.h"

#include "hash.h"
#include "search.h"

#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>

namespace tb {

using namespace flatey;

std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream in(line.substr(0, line.find('#')));
  std::string w;
  while (in >> w) words.push_back(w);
  return words;
}

bool key_value(const std::string& word, std::string& key, std::string& value) {
  size_t eq = word.find('=');
  if (eq == std::string::npos) return false;
  key = word.substr(0, eq);
  value = word.substr(eq + 1);
  return true;
}

bool parse_number(const std::string& text, uint64_t& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  value = strtoull(text.c_str(), &end, 0);
  return *end == 0;
}

bool parse_time(const std::string& text, Fs& value) {
  char* end = nullptr;
  double v = strtod(text.c_str(), &end);
  std::string unit(end);
  double scale = unit == "ms" ? 1e12 : unit == "us" ? 1e9 : unit == "ns" ? 1e6 : unit == "ps" ? 1e3 : -1;
  if (scale < 0 || end == text.c_str() || v < 0) return false;
  value = static_cast<Fs>(v * scale + 0.5);
  return true;
}

// a percentage written with its sign, 0% to 100%
bool parse_percent(const std::string& text, double& value) {
  if (text.size() < 2 || text.back() != '%') return false;
  std::string number = text.substr(0, text.size() - 1);
  char* end = nullptr;
  value = strtod(number.c_str(), &end);
  return end != number.c_str() && *end == 0 && value >= 0 && value <= 100;
}

bool parse_time_settle(const std::string& text, Fs& value, bool& plus_settle) {
  const std::string suffix = "+settle";
  plus_settle = text.size() > suffix.size() && text.compare(text.size() - suffix.size(), suffix.size(), suffix) == 0;
  return parse_time(plus_settle ? text.substr(0, text.size() - suffix.size()) : text, value);
}

bool parse_field_value(const std::string& field, const std::string& text, uint64_t& value) {
  if (field == "dl_src" || field == "dl_dst") return parse_mac(text, value) || parse_number(text, value);
  if (field == "nw_src" || field == "nw_dst") {
    uint32_t ip;
    if (parse_ipv4(text, ip)) {
      value = ip;
      return true;
    }
  }
  return parse_number(text, value);
}

std::string set_flow_field(FrameSpec& f, const std::string& name, const std::string& text) {
  uint64_t v = 0;
  if (name == "type") {
    if (text == "ipv4") v = ETH_IPV4;
    else if (text == "arp") v = ETH_ARP;
    else if (!parse_number(text, v)) return "bad type " + text;
    f.dl_type = static_cast<uint16_t>(v);
    return "";
  }
  if (name == "proto") {
    if (text == "tcp") v = 6;
    else if (text == "udp") v = 17;
    else if (text == "icmp") v = 1;
    else if (!parse_number(text, v)) return "bad proto " + text;
    f.nw_proto = static_cast<uint8_t>(v);
    return "";
  }
  if (name == "frag" || name == "snap" || name == "llc") {
    bool on = text.empty() || text == "1" || text == "yes";
    (name == "frag" ? f.fragment : name == "snap" ? f.snap : f.llc) = on;
    return "";
  }
  if (!parse_field_value(name, text, v)) return "bad value for " + name + ": " + text;
  if (name == "dl_src") f.dl_src = v;
  else if (name == "dl_dst") f.dl_dst = v;
  else if (name == "vlan") { f.vlan = true; f.vlan_id = static_cast<uint16_t>(v); }
  else if (name == "pcp") { f.vlan = true; f.vlan_pcp = static_cast<uint8_t>(v); }
  else if (name == "dei") { f.vlan = true; f.vlan_dei = v != 0; }
  else if (name == "tpid") { f.vlan = true; f.vlan_tpid = static_cast<uint16_t>(v); }
  else if (name == "tci") {
    f.vlan = true;
    f.vlan_pcp = static_cast<uint8_t>((v >> 13) & 7);
    f.vlan_dei = (v >> 12) & 1;
    f.vlan_id = static_cast<uint16_t>(v & 0xfff);
  }
  else if (name == "tos") f.nw_tos = static_cast<uint8_t>(v);
  else if (name == "nw_src") f.nw_src = static_cast<uint32_t>(v);
  else if (name == "nw_dst") f.nw_dst = static_cast<uint32_t>(v);
  else if (name == "tp_src") f.tp_src = static_cast<uint16_t>(v);
  else if (name == "tp_dst") f.tp_dst = static_cast<uint16_t>(v);
  else if (name == "arp_op") f.arp_op = static_cast<uint16_t>(v);
  else if (name == "arp_htype") f.arp_htype = static_cast<uint16_t>(v);
  else if (name == "arp_ptype") f.arp_ptype = static_cast<uint16_t>(v);
  else if (name == "arp_hlen") f.arp_hlen = static_cast<uint8_t>(v);
  else if (name == "arp_plen") f.arp_plen = static_cast<uint8_t>(v);
  else if (name == "ihl") f.ihl = static_cast<int>(v & 0x0f);
  else if (name == "options") f.ip_options = static_cast<int>(v);
  else if (name == "len") f.length = static_cast<int>(v);
  else return "unknown flow field " + name;
  return "";
}

static std::string parse_ports(const std::string& text, unsigned& bitmap, bool& punt) {
  bitmap = 0;
  punt = false;
  std::stringstream in(text);
  std::string item;
  while (std::getline(in, item, ',')) {
    if (item == "punt") punt = true;
    else if (item == "none") continue;
    else if (item.size() == 1 && item[0] >= '0' && item[0] <= '4') bitmap |= 1u << (item[0] - '0');
    else return "bad port list " + text;
  }
  return "";
}

bool parse_rewrite(const std::string& text, uint32_t& action) {
  uint64_t index;
  if (!parse_number(text, index) || index > 255) return false;
  action = (action & ~(0x1ffu << A_RW_EN)) | (1u << A_RW_EN) | (static_cast<uint32_t>(index) << A_RW_PROF);
  return true;
}

// profile NAME [dst=MAC] [src=MAC] [push|pop|modify] [tpid=T] [pcp=P] [dei=D]
// [vid=V] [raw=HEX]: pcp= and vid= of a modify also set its enables
static std::string parse_profile(const std::vector<std::string>& w, Profile& p) {
  p = Profile{};
  bool pcp = false, vid = false;
  uint16_t tci = 0;
  for (size_t i = 2; i < w.size(); i++) {
    std::string k, v;
    uint64_t x = 0;
    if (w[i] == "push" || w[i] == "pop" || w[i] == "modify") {
      p[0] = static_cast<uint8_t>((p[0] & ~0x0c) | ((w[i] == "push" ? VLAN_PUSH : w[i] == "pop" ? VLAN_POP : VLAN_MODIFY) << 2));
      continue;
    }
    if (!key_value(w[i], k, v)) return "expected key=value: " + w[i];
    if (k == "raw") {
      if (v.size() != 2 * PROFILE_BYTES) return "raw takes 36 hex digits";
      for (int b = 0; b < PROFILE_BYTES; b++) p[static_cast<size_t>(b)] = static_cast<uint8_t>(strtoul(v.substr(2 * b, 2).c_str(), nullptr, 16));
      return "";
    }
    if ((k == "dst" || k == "src") && parse_mac(v, x)) {
      p[0] |= k == "dst" ? 1 : 2;
      for (int b = 0; b < 6; b++) p[static_cast<size_t>((k == "dst" ? 1 : 7) + b)] = static_cast<uint8_t>(x >> (40 - 8 * b));
      continue;
    }
    if (!parse_number(v, x)) return "bad profile value " + w[i];
    if (k == "tpid") {
      p[13] = static_cast<uint8_t>(x >> 8);
      p[14] = static_cast<uint8_t>(x);
    } else if (k == "pcp") {
      tci = static_cast<uint16_t>((tci & 0x1fff) | ((x & 7) << 13));
      pcp = true;
    } else if (k == "dei") {
      tci = static_cast<uint16_t>((tci & ~0x1000) | ((x & 1) << 12));
    } else if (k == "vid") {
      tci = static_cast<uint16_t>((tci & 0xf000) | (x & 0xfff));
      vid = true;
    } else {
      return "unknown profile setting " + k;
    }
  }
  if (profile_operation(p) == VLAN_MODIFY) p[0] |= (pcp ? 0x10 : 0) | (vid ? 0x20 : 0);
  p[15] = static_cast<uint8_t>(tci >> 8);
  p[16] = static_cast<uint8_t>(tci);
  return "";
}

static void set_frame_field(FrameSpec& f, Field field, uint64_t v) {
  switch (field) {
    case F_DL_SRC: f.dl_src = v; break;
    case F_DL_DST: f.dl_dst = v; break;
    case F_NW_SRC: f.nw_src = static_cast<uint32_t>(v); break;
    case F_NW_DST: f.nw_dst = static_cast<uint32_t>(v); break;
    case F_TP_SRC: f.tp_src = static_cast<uint16_t>(v); break;
    case F_TP_DST: f.tp_dst = static_cast<uint16_t>(v); break;
    default: break;
  }
}

// fill NAME count= tuple= action= from=FLOW near=MEGAFLOW [field=F]
// [other=LOW-HIGH]: flows and megaflows NAME0 onward, taken from FLOW by
// changing one field of the tuple's mask, whose first bucket is the first
// (first half) or the second (second half) bucket of MEGAFLOW, so that
// installs fill those buckets, and whose second bucket is within LOW to HIGH
static std::string parse_fill(CaseSpec& spec, const std::vector<std::string>& w) {
  uint64_t count = 8, tuple = 32, other_low = 0, other_high = BUCKETS - 1;
  uint32_t action = 0;
  std::string from, near, field_name;
  for (size_t i = 2; i < w.size(); i++) {
    std::string k, v;
    if (!key_value(w[i], k, v)) return "expected key=value: " + w[i];
    if (k == "count" && parse_number(v, count)) continue;
    if (k == "tuple" && parse_number(v, tuple)) continue;
    if (k == "other") {
      size_t dash = v.find('-');
      if (dash == std::string::npos || !parse_number(v.substr(0, dash), other_low) ||
          !parse_number(v.substr(dash + 1), other_high) || other_low > other_high || other_high >= BUCKETS)
        return "bad bucket range " + v;
      continue;
    }
    if (k == "from") from = v;
    else if (k == "near") near = v;
    else if (k == "field") field_name = v;
    else if (k == "action") {
      unsigned bitmap;
      bool punt;
      std::string e = parse_ports(v, bitmap, punt);
      if (!e.empty()) return e;
      action = make_action(bitmap, punt);
    } else return "bad fill setting " + w[i];
  }
  auto find_tuple = [&](uint64_t n) -> const TupleSpec* {
    for (auto& t : spec.tuples)
      if (static_cast<uint64_t>(t.tuple) == n) return &t;
    return nullptr;
  };
  const TupleSpec* home = find_tuple(tuple);
  auto flow = spec.flows.find(from);
  auto other = spec.megaflows.find(near);
  if (!home || flow == spec.flows.end() || other == spec.megaflows.end())
    return "fill needs a tuple set at the start, a flow and a megaflow defined before";
  const TupleSpec* other_tuple = find_tuple(static_cast<uint64_t>(other->second.tuple));
  if (!other_tuple) return "the megaflow's tuple is not set at the start";
  MegaflowHash target = megaflow_hash(other->second.key & other_tuple->mask, other_tuple->tuple, other_tuple->seed);

  int field = -1;
  for (const char* name : {"nw_dst", "nw_src", "tp_dst", "tp_src", "dl_dst", "dl_src"}) {
    int f = field_by_name(field_name.empty() ? name : field_name);
    if ((field_mask(static_cast<Field>(f)) & ~home->mask).zero()) {
      field = f;
      break;
    }
  }
  if (field < 0) return "no field of the tuple's mask to vary";
  std::vector<int> bits;
  for (int i = 0; i < std::min(32, field_info[field].width); i++) bits.push_back(field_info[field].lsb + i);

  std::set<FlowKey> taken;
  for (auto& m : spec.megaflows)
    if (m.second.tuple == home->tuple) taken.insert(m.second.key & home->mask);
  FlowKey base = parse_key(build_frame(flow->second.frame), flow->second.port);
  std::vector<std::string> members;
  for (uint64_t i = 0; i < count; i++) {
    uint16_t bucket = i < (count + 1) / 2 ? target.bucket1 : target.bucket2;
    auto want = [&](uint32_t h, uint32_t g) {
      MegaflowHash m = megaflow_hash_of(h, g, home->tuple, home->seed);
      return m.bucket1 == bucket && m.bucket2 >= other_low && m.bucket2 <= other_high;
    };
    auto keys = search_keys(base & home->mask, bits, want, taken.size() + 1);
    auto fresh = std::find_if(keys.begin(), keys.end(), [&](const FlowKey& k) { return !taken.count(k); });
    if (fresh == keys.end()) return "no key found for the fill";
    taken.insert(*fresh);
    FlowSpec f = flow->second;
    set_frame_field(f.frame, static_cast<Field>(field), fresh->get(static_cast<Field>(field)));
    MegaflowSpec m;
    m.tuple = home->tuple;
    m.action = action;
    m.key = parse_key(build_frame(f.frame), f.port);
    if ((m.key & home->mask) != *fresh) return "the fill field does not reach the key";
    std::string name = w[1] + std::to_string(i);
    spec.flows[name] = f;
    spec.megaflows[name] = m;
    members.push_back(name);
  }
  spec.groups[w[1]] = members;
  return "";
}

std::string parse_case(const std::string& path, CaseSpec& spec) {
  std::ifstream in(path);
  if (!in) return path + ": cannot open";
  spec.file = path;
  std::string base = path.substr(path.find_last_of('/') + 1);
  spec.name = base.substr(0, base.rfind('.'));

  std::map<int, FlowKey> tuple_masks;
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    auto w = split(line);
    if (w.empty()) continue;
    auto error = [&](const std::string& text) { return path + ":" + std::to_string(number) + ": " + text; };
    const std::string& cmd = w[0];
    std::string k, v;

    if (cmd == "suite" && w.size() == 2) {
      spec.suite = w[1];
    } else if ((cmd == "duration" || cmd == "drain" || cmd == "startup_timeout" || cmd == "rx_settle" ||
                cmd == "max_latency" || cmd == "install_settle" || cmd == "record_quiet" ||
                cmd == "megaflow_age_min") && w.size() == 2) {
      Fs t;
      bool settle = false;
      if (!(cmd == "duration" ? parse_time_settle(w[1], t, settle) : parse_time(w[1], t)))
        return error("bad time " + w[1]);
      if (cmd == "duration") {
        spec.duration = t;
        spec.duration_plus_settle = settle;
      }
      if (cmd == "record_quiet") spec.record_quiet = t;
      if (cmd == "drain") spec.drain = t;
      if (cmd == "startup_timeout") {
        spec.startup_timeout = t;
        spec.startup_timeout_set = true;
      }
      if (cmd == "rx_settle") {
        spec.rx_settle = t;
        spec.rx_settle_set = true;
      }
      if (cmd == "max_latency") spec.check.max_latency = to_ps(t);
      if (cmd == "install_settle") spec.check.install_settle = to_ps(t);
      if (cmd == "megaflow_age_min") spec.check.age_min = to_ps(t);
    } else if (cmd == "first_cycle" && w.size() == 2) {
      spec.first_cycle.push_back(w[1]);
    } else if (cmd == "first_cycle" && w.size() == 3 && w[2] == "every") {
      spec.first_cycle_every.push_back(w[1]);
    } else if (cmd == "seed" && w.size() == 2) {
      if (!parse_number(w[1], spec.seed)) return error("bad seed");
    } else if (cmd == "partner" && w.size() >= 3) {
      uint64_t port;
      bool all = w[1] == "all";
      if (!all && (!parse_number(w[1], port) || port > 4)) return error("bad port");
      for (size_t i = 2; i < w.size(); i++) {
        if (!key_value(w[i], k, v)) return error("expected key=value: " + w[i]);
        for (int p = 0; p < 5; p++) {
          if (!all && p != static_cast<int>(port)) continue;
          if (k == "speeds") {
            unsigned mask = 0;
            std::stringstream list(v);
            std::string s;
            while (std::getline(list, s, ',')) mask |= s == "10" ? 1 : s == "100" ? 2 : s == "1000" ? 4 : 0x100;
            if (mask & 0x100 || !mask) return error("bad speeds " + v);
            spec.partner_speeds[p] = mask;
          } else if (k == "ppm") {
            spec.ppm[p] = atof(v.c_str());
          } else {
            return error("unknown partner setting " + k);
          }
        }
      }
    } else if (cmd == "reference_ppm" && w.size() == 2) {
      spec.reference_ppm = atof(w[1].c_str());
    } else if (cmd == "option") {
      for (size_t i = 1; i < w.size(); i++) {
        if (w[i] == "punt_may_drop") spec.check.punt_may_drop = true;
        else if (w[i] == "ingress_may_drop") spec.check.ingress_may_drop = true;
        else if (w[i] == "no_record_may_drop") spec.check.no_record_may_drop = true;
        else if (w[i] == "full_dump") spec.full_dump = true;
        else if (w[i] == "no_dump") spec.final_dump = false;
        else if (key_value(w[i], k, v) && k == "agent_window") {
          uint64_t window;
          if (!parse_number(v, window) || window == 0 || window > 16) return error("bad agent_window " + v);
          spec.agent_window = static_cast<unsigned>(window);
        }
        else if (key_value(w[i], k, v) && k == "lose_record") {
          uint64_t nth;
          if (!parse_number(v, nth) || nth == 0) return error("bad lose_record " + v);
          spec.lose_record = static_cast<unsigned>(nth);
        }
        else if (key_value(w[i], k, v) && k == "egress_may_drop") {
          unsigned bitmap;
          bool punt;
          std::string e = parse_ports(v, bitmap, punt);
          if (!e.empty()) return error(e);
          spec.check.egress_may_drop = bitmap;
        } else {
          return error("unknown option " + w[i]);
        }
      }
    } else if (cmd == "flow" && w.size() >= 2) {
      FlowSpec f;
      std::string collide;
      int pick = 0;
      for (size_t i = 2; i < w.size(); i++) {
        if (!key_value(w[i], k, v)) {
          k = w[i];
          v = "";
        }
        if (k == "port") {
          uint64_t p;
          if (!parse_number(v, p) || p > 4) return error("bad port");
          f.port = static_cast<int>(p);
          continue;
        }
        if (k == "collide") {
          collide = v;
          continue;
        }
        if (k == "pick") {
          uint64_t n;
          if (!parse_number(v, n)) return error("bad pick");
          pick = static_cast<int>(n);
          continue;
        }
        std::string e = set_flow_field(f.frame, k, v);
        if (!e.empty()) return error(e);
      }
      if (!collide.empty()) {
        // same front slot as another flow, in way 0, way 1 or both
        size_t colon = collide.find(':');
        auto other = colon == std::string::npos ? spec.flows.end() : spec.flows.find(collide.substr(colon + 1));
        if (other == spec.flows.end()) return error("collide takes way:flow with a flow defined before");
        std::string way = collide.substr(0, colon);
        FlowKey target = parse_key(build_frame(other->second.frame), other->second.port);
        uint32_t want0 = front_index(target, 0), want1 = front_index(target, 1);
        bool w0 = way == "0" || way == "both", w1 = way == "1" || way == "both";
        if (!w0 && !w1) return error("collide way must be 0, 1 or both");
        FlowKey base = parse_key(build_frame(f.frame), f.port);
        FlowKey found;
        auto want = [&](uint32_t crc, uint32_t) {
          return (!w0 || (crc & 0x7ff) == want0) && (!w1 || ((crc >> 16) & 0x7ff) == want1);
        };
        if (!search_key(base, frame_search_bits(), want, pick, found)) return error("no colliding flow found");
        f.frame.tp_src = static_cast<uint16_t>(found.get(F_TP_SRC));
        f.frame.nw_src = static_cast<uint32_t>(found.get(F_NW_SRC));
        if (parse_key(build_frame(f.frame), f.port) != found) return error("collide needs a TCP or UDP flow");
      }
      spec.flows[w[1]] = f;
    } else if (cmd == "tuple" && w.size() >= 2) {
      TupleSpec t;
      uint64_t n;
      if (!parse_number(w[1], n) || n > 31) return error("bad tuple number");
      t.tuple = static_cast<int>(n);
      for (size_t i = 2; i < w.size(); i++) {
        if (!key_value(w[i], k, v)) return error("expected key=value: " + w[i]);
        if (k == "seed") {
          uint64_t s;
          if (!parse_number(v, s)) return error("bad seed");
          t.seed = static_cast<uint16_t>(s);
        } else if (k == "active") {
          t.active = v != "0";
        } else if (k == "fields") {
          std::stringstream list(v);
          std::string f;
          while (std::getline(list, f, ',')) {
            size_t slash = f.find('/');
            int field = field_by_name(f.substr(0, slash));
            if (field < 0) return error("unknown field " + f);
            t.mask = t.mask | (slash == std::string::npos
                                   ? field_mask(static_cast<Field>(field))
                                   : prefix_mask(static_cast<Field>(field), atoi(f.c_str() + slash + 1)));
          }
        } else {
          return error("unknown tuple setting " + k);
        }
      }
      tuple_masks[t.tuple] = t.mask;
      spec.tuples.push_back(t);
    } else if (cmd == "megaflow" && w.size() >= 3) {
      MegaflowSpec m;
      for (size_t i = 2; i < w.size(); i++) {
        if (!key_value(w[i], k, v)) return error("expected key=value: " + w[i]);
        if (k == "tuple") {
          uint64_t n;
          if (!parse_number(v, n) || n > 31) return error("bad tuple");
          m.tuple = static_cast<int>(n);
        } else if (k == "action") {
          unsigned bitmap;
          bool punt;
          std::string e = parse_ports(v, bitmap, punt);
          if (!e.empty()) return error(e);
          m.action = make_action(bitmap, punt) | (m.action & (0x1ffu << A_RW_EN));
        } else if (k == "from") {
          auto it = spec.flows.find(v);
          if (it == spec.flows.end()) return error("unknown flow " + v);
          m.key = parse_key(build_frame(it->second.frame), it->second.port);
        } else if (k == "rewrite") {
          if (!parse_rewrite(v, m.action)) return error("bad rewrite " + v);
        } else if (k == "profile") {
          uint64_t index;
          if (!parse_number(v, index) || index > 255) return error("bad profile index " + v);
          m.action = (m.action & ~(0xffu << A_RW_PROF)) | static_cast<uint32_t>(index << A_RW_PROF);
        } else if (k == "handle") {
          uint64_t n;
          if (!parse_number(v, n) || n > 0xffff) return error("bad handle");
          m.handle = static_cast<int>(n);
        } else {
          int field = field_by_name(k);
          uint64_t value;
          if (field < 0) return error("unknown field " + k);
          if (!parse_field_value(k, v, value)) return error("bad value " + v);
          m.key.put(static_cast<Field>(field), value);
        }
      }
      spec.megaflows[w[1]] = m;
    } else if (cmd == "profile" && w.size() >= 2) {
      Profile p;
      std::string e = parse_profile(w, p);
      if (!e.empty()) return error(e);
      spec.profiles[w[1]] = p;
    } else if (cmd == "aged" && w.size() == 3 && (w[2] == "yes" || w[2] == "no")) {
      if (!spec.megaflows.count(w[1])) return error("unknown megaflow " + w[1]);
      spec.aged[w[1]] = w[2] == "yes";
    } else if (cmd == "idle" && w.size() == 3 && (w[2] == "yes" || w[2] == "no")) {
      if (!spec.flows.count(w[1])) return error("unknown flow " + w[1]);
      spec.idle[w[1]] = w[2] == "yes";
    } else if (cmd == "fill" && w.size() >= 3) {
      std::string e = parse_fill(spec, w);
      if (!e.empty()) return error(e);
    } else if (cmd == "expect_share") {
      ShareBound b;
      b.line = number;
      std::set<std::string> given;
      for (size_t i = 1; i < w.size(); i++) {
        if (!key_value(w[i], k, v) || !given.insert(k).second) return error("expected each key=value once: " + w[i]);
        uint64_t n;
        if (k == "port") {
          if (v != "4") return error("expect_share measures port 4 alone");
        } else if (k == "from" || k == "to") {
          if (!parse_time(v, k == "from" ? b.from : b.to)) return error("bad time " + v);
        } else if (k == "min" || k == "max") {
          if (!parse_percent(v, k == "min" ? b.min : b.max)) return error("bad percentage " + v + ", e.g. 6.5%");
        } else if (k == "words") {
          if (!parse_number(v, n) || n == 0) return error("bad word count " + v);
          b.words = n;
        } else {
          return error("unknown expect_share setting " + k);
        }
      }
      if (given.size() != 6) return error("expect_share takes port=4 from= to= min= max= words=");
      if (b.from >= b.to || b.min > b.max) return error("expect_share needs from before to and min not above max");
      spec.shares.push_back(b);
    } else if (cmd == "latency" && w.size() == 3) {
      Latency l;
      l.flow = w[1];
      if (!spec.flows.count(l.flow)) return error("unknown flow " + l.flow);
      if (!parse_time(w[2], l.bound)) return error("bad time " + w[2]);
      spec.latencies.push_back(l);
    } else if (cmd == "at" && w.size() >= 3) {
      Step s;
      if (!parse_time_settle(w[1], s.at, s.plus_settle)) return error("bad time " + w[1]);
      s.words.assign(w.begin() + 2, w.end());
      static const std::set<std::string> verbs = {
          "send", "rxclk", "link", "partner", "tuple", "install", "remove", "reinstall", "decoy", "port", "mdio",
          "core_reset", "unlock", "reg_write", "reg_read", "agent", "inject", "flash_erase", "flash_program",
          "flash_read", "dump", "counters", "dump_slots", "stats", "reboot", "expect_aged", "load", "profile_read",
          "fence"};
      static const std::set<std::string> agent_verbs = {"restart", "silent", "resume", "retry", "remember",
                                                        "retry_remembered", "skip_sequence", "stale_session",
                                                        "bad_opcode", "drop_ack"};
      if (!verbs.count(s.words[0])) return error("unknown step " + s.words[0]);
      if (s.words[0] == "agent" && (s.words.size() != 2 || !agent_verbs.count(s.words[1])))
        return error("unknown agent step");
      if ((s.words[0] == "send" || s.words[0] == "inject") && s.words.size() >= 2 &&
          !spec.flows.count(s.words[s.words[0] == "send" ? 1 : 2]) && !spec.groups.count(s.words[1]))
        return error("unknown flow in step");
      if ((s.words[0] == "install" || s.words[0] == "remove" || s.words[0] == "reinstall" ||
           s.words[0] == "decoy" || s.words[0] == "expect_aged") &&
          (s.words.size() < 2 || (!spec.megaflows.count(s.words[1]) && !spec.groups.count(s.words[1]))))
        return error("unknown megaflow in step");
      if ((s.words[0] == "load" && (s.words.size() != 3 || !spec.profiles.count(s.words[2]))) ||
          (s.words[0] == "profile_read" && s.words.size() < 2))
        return error("a profile step takes an index and a profile defined before");
      s.line = number;
      spec.steps.push_back(s);
    } else {
      return error("cannot parse: " + line);
    }
  }
  std::stable_sort(spec.steps.begin(), spec.steps.end(), [](const Step& a, const Step& b) {
    return a.plus_settle != b.plus_settle ? !a.plus_settle : a.at < b.at;
  });
  return "";
}

std::string startup_signature(const CaseSpec& spec) {
  std::ostringstream o;
  for (int p = 0; p < 5; p++) o << spec.partner_speeds[p] << ":" << spec.ppm[p] << ",";
  o << spec.reference_ppm << "," << spec.seed << "," << spec.rx_settle << "," << spec.startup_timeout;
  return o.str();
}

bool register_address(const std::string& name, uint64_t& address) {
  static const std::map<std::string, uint64_t> names = {
      {"card_mac_high", 0x04},  {"card_mac_low", 0x08},   {"agent_mac_high", 0x0c}, {"agent_mac_low", 0x10},
      {"punt_rate", 0x14},      {"punt_burst", 0x18},     {"sweep_interval", 0x1c}, {"mf_age_passes", 0x20},
      {"ctrl_share", 0x24},     {"start_words", 0x28},    {"port_enable", 0x2c},    {"record_timeout", 0x30},
      {"record_hold", 0x34},
  };
  auto it = names.find(name);
  if (it != names.end()) {
    address = it->second;
    return true;
  }
  return parse_number(name, address);
}

}  // namespace tb
