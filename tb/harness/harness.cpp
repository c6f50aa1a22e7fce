#include "harness.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "hash.h"
#include "search.h"

namespace tb {

using namespace flatey;

namespace {

class RebootPin : public Monitor {
 public:
  RebootPin(Sim& sim, std::function<void(Fs)> fell) : sim_(sim), fell_(std::move(fell)) {}
  void sample(Fs now) override {
    int pin = sim_.top().reboot_n & 1;
    if (!pin && last_) fell_(now);
    last_ = pin;
  }

 private:
  Sim& sim_;
  std::function<void(Fs)> fell_;
  int last_ = 1;
};

}  // namespace

Harness::Harness(const CaseSpec& spec, const Options& options)
    : spec_(&spec), options_(options), sim_(spec.seed), checker_(spec.check, [&] {
        CardConfig c;
        c.card_mac = options.card_mac;
        c.agent_mac = options.agent_mac;
        c.golden_bytes = options.golden_bytes;
        c.ack_inclusive = options.ack_inclusive;
        return c;
      }()) {
  megaflows_ = spec.megaflows;
}

void Harness::violation(const std::string& text) {
  violations_++;
  sim_.fail(text);
}

FlowKey Harness::masked(const MegaflowSpec& m) const {
  auto it = tuples_.find(m.tuple);
  return it == tuples_.end() ? m.key : (m.key & it->second.mask);
}

void Harness::open_rx(int port) {
  if (rx_down_[port] == FOREVER) rx_down_[port] = sim_.now();
}

void Harness::close_rx(int port, Fs at) {
  if (rx_down_[port] == FOREVER) return;
  checker_.rx_unstable(port, to_ps(rx_down_[port]), to_ps(at));
  rx_down_[port] = FOREVER;
}

void Harness::open_tx(int port) {
  if (tx_down_[port] == FOREVER) tx_down_[port] = sim_.now();
  if (port == HOST_PORT && ready_ != 0 && pressure_since_ == FOREVER) pressure_since_ = sim_.now();
}

void Harness::close_tx(int port, Fs at) {
  if (tx_down_[port] == FOREVER) return;
  uint64_t from = to_ps(tx_down_[port]);
  uint64_t margin = spec_->check.max_latency;
  checker_.tx_unstable(port, from > margin ? from - margin : 0, to_ps(at));
  if (port == HOST_PORT) {
    checker_.punt_unstable(from > margin ? from - margin : 0, to_ps(at));
    if (pressure_since_ != FOREVER)
      checker_.record_pressure(to_ps(pressure_since_), to_ps(at + options_.record_recovery));
    pressure_since_ = FOREVER;
  }
  tx_down_[port] = FOREVER;
}

void Harness::on_offered(int port, const RxJob& job, Fs start, Fs end, bool truncated) {
  if (job.tag == CONTROL_TAG) return;
  frames_offered_++;
  checker_.offer(port, job.wire, to_ps(start), to_ps(end), truncated);
}

void Harness::on_transmitted(int port, const std::vector<uint8_t>& frame, Fs start, bool good) {
  frames_received_++;
  if (!good) {
    checker_.truncated_egress(port, to_ps(start));
    return;
  }
  if (port == HOST_PORT && is_control(frame) && get_be64(frame, 6, 6) == options_.card_mac) {
    agent_->receive(frame, sim_.now());
    return;
  }
  checker_.egress(port, frame, to_ps(start));
}

void Harness::on_link(int port, bool up, int speed, Fs now) {
  if (options_.verbose)
    sim_.note("port " + std::to_string(port) + " link " + (up ? "up at " + std::string(speed_name(speed)) : "down"));
  if (up) {
    link_up_at_[port] = now;
    close_rx(port, now + spec_->rx_settle);
    close_tx(port, now + spec_->rx_settle);
  } else {
    link_up_at_[port] = FOREVER;
    open_rx(port);
    open_tx(port);
  }
}

void Harness::build() {
  Vcard& t = sim_.top();
  t.clk_25m = 0;
  t.rgmii_rxc = 0;
  t.rgmii_rx_ctl = 0;
  t.rgmii_rxd = 0;
  t.mdio = 3;
  t.flash_miso = 0;
  t.sram_dq = 0;
  t.eval();

  if (registered_plls().empty()) violation("the design has no EHXPLLL");
  for (auto& p : registered_plls()) {
    plls_.emplace_back(new Pll(sim_, p, options_.pll_lock_cycles));
    sim_.add(plls_.back().get());
    sim_.watch(plls_.back().get());
  }
  reference_.reset(new Clock("clk_25m", [this](bool v) { sim_.top().clk_25m = v; }, 25e6, spec_->reference_ppm));
  sim_.add(reference_.get());

  PhyTiming timing;
  for (int p = 0; p < 5; p++) {
    phy_[p].reset(new Phy(sim_, p, timing));
    Phy& phy = *phy_[p];
    phy.set_partner(spec_->partner_speeds[p], spec_->ppm[p], 0);
    phy.on_offered = [this, p](const RxJob& job, Fs start, Fs end, bool truncated) {
      on_offered(p, job, start, end, truncated);
    };
    phy.on_transmitted = [this, p](const std::vector<uint8_t>& frame, Fs start, bool good) {
      on_transmitted(p, frame, start, good);
    };
    phy.on_link = [this, p](bool up, int speed, Fs now) { on_link(p, up, speed, now); };
    phy.on_violation = [this](const std::string& text) { violation(text); };
    phy.on_clock_stop = [this, p](Fs) {
      open_rx(p);
      open_tx(p);
    };
    sim_.add(&phy);
    sim_.watch(&phy);
    open_rx(p);
    open_tx(p);
  }
  pin_monitors_.emplace_back(new PhyResetPins(sim_, phy_));
  sim_.watch(pin_monitors_.back().get());

  std::map<int, Phy*> left, top;
  left[options_.phy_address[0]] = phy_[0].get();
  left[options_.phy_address[1]] = phy_[1].get();
  for (int p = 2; p < 5; p++) top[options_.phy_address[p]] = phy_[p].get();
  mdio_[0].reset(new MdioBus(sim_, 0, left, options_.mdio_delay));
  mdio_[1].reset(new MdioBus(sim_, 1, top, options_.mdio_delay));
  for (auto& m : mdio_) {
    m->on_violation = [this](const std::string& text) { violation(text); };
    sim_.watch(m.get());
  }

  SramTiming sram_timing;
  sram_timing.write_latency = options_.sram_write_latency;
  sram_.reset(new Sram(sim_, sram_timing, spec_->seed));
  sram_->on_violation = [this](const std::string& text) { violation(text); };
  sim_.watch(sram_.get());

  if (registered_usrmclk().empty()) violation("the design has no USRMCLK");
  std::unique_ptr<UsrMclk> clock;
  if (!registered_usrmclk().empty()) clock.reset(new UsrMclk(registered_usrmclk().front()));
  flash_.reset(new Flash(sim_, std::move(clock), options_.golden_bytes, FlashTiming()));
  flash_->on_violation = [this](const std::string& text) { violation(text); };
  sim_.watch(flash_.get());

  pin_monitors_.emplace_back(new RebootPin(sim_, [this](Fs now) {
    reboot_seen_ = true;
    sim_.note("reboot_n asserted");
    if (flash_->busy(now)) violation("reboot while the flash is busy");
  }));
  sim_.watch(pin_monitors_.back().get());

  agent_.reset(new Agent(sim_, *phy_[HOST_PORT], checker_, options_.card_mac, options_.agent_mac, 0x5a01));
  agent_->on_violation = [this](const std::string& text) { violation(text); };
  agent_->set_log(options_.log_control);
  agent_->set_ack_inclusive(options_.ack_inclusive);
  agent_->on_link_event = [this](int port, bool up, int speed, Fs) {
    if (port < 0 || port > 4) {
      violation("link event for port " + std::to_string(port));
      return;
    }
    if (up && phy_[port]->link() && speed != phy_[port]->speed())
      violation("link event for port " + std::to_string(port) + " gives speed code " + std::to_string(speed) +
                ", the link runs at " + speed_name(phy_[port]->speed()) + " Mb/s");
  };
  agent_->on_response = [this](const ControlFrame& c, Fs) { megaflow_response(c); };
  agent_->on_record = [this](const ExpiryRecord& r, Fs now) {
    if (r.reason != EXP_AGED) return;
    auto use = uses_.find(r.mf);
    if (use == uses_.end()) return;
    aged_at_[use->second.name] = now;
    installed_.erase(use->second.name);
    release_handle(r.mf);
  };
  agent_->on_reset_notice = [this](Fs) {
    if (ready_ == 0 || agent_->open_pending()) return;
    // the reset emptied the table, so every handle is free and the installed
    // megaflows go back under their own
    std::vector<uint16_t> released;
    for (auto& use : uses_) {
      if (!installed_.count(use.second.name)) released.push_back(use.first);
      use.second.state = HANDLE_INSTALLING;
    }
    for (uint16_t h : released) release_handle(h);
    sim_.after(2 * US, [this] {
      agent_->renew_session();
      agent_->open_session(false);
      for (auto& item : tuples_)
        agent_->request(OP_TUPLE_SET, payload_tuple_set(item.first, item.second.active, item.second.seed,
                                                         item.second.mask));
      for (auto& name : std::set<std::string>(installed_)) install_megaflow(name);
    });
  };
}

const Expectation* Harness::request_of(const ControlFrame& response) const {
  const Expectation* request = nullptr;
  for (auto& e : checker_.expectations())
    if (e.answered && e.answer.sequence == response.sequence && e.answer.session == response.session &&
        e.request.opcode == (response.opcode & 0x7f))
      request = &e;
  return request;
}

void Harness::release_handle(uint16_t handle) {
  uses_.erase(handle);
  if (!pinned_.count(handle)) handles_.release(handle);
}

// A megaflow line owns one handle from its install until its removal is
// reported. An install naming a handle still held by another line waits.
void Harness::install_megaflow(const std::string& name) {
  const MegaflowSpec& m = megaflows_.at(name);
  int handle = -1;
  if (m.handle >= 0) {
    auto use = uses_.find(static_cast<uint16_t>(m.handle));
    if (use != uses_.end() && (use->second.name != name || use->second.state == HANDLE_REMOVING)) {
      deferred_.push_back(name);
      return;
    }
    handle = m.handle;
  } else if (handle_of_.count(name)) {
    auto use = uses_.find(handle_of_[name]);
    if (use != uses_.end() && use->second.name == name && use->second.state != HANDLE_REMOVING) handle = use->first;
  }
  if (handle < 0) handle = handles_.take();
  uint16_t h = static_cast<uint16_t>(handle);
  bool live = uses_.count(h) && uses_[h].state == HANDLE_LIVE;
  uses_[h] = {name, live ? HANDLE_LIVE : HANDLE_INSTALLING};
  handle_of_[name] = h;
  installed_.insert(name);
  aged_at_.erase(name);
  agent_->request(OP_INSTALL, payload_install(m.tuple, h, m.action, masked(m)));
}

void Harness::remove_megaflow(const std::string& name) {
  const MegaflowSpec& m = megaflows_.at(name);
  auto it = handle_of_.find(name);
  uint16_t h = it == handle_of_.end() ? 0xffff : it->second;
  auto use = uses_.find(h);
  if (use != uses_.end() && use->second.name == name) use->second.state = HANDLE_REMOVING;
  installed_.erase(name);
  agent_->request(OP_REMOVE, payload_remove(m.tuple, h, masked(m)));
}

// a handle comes free when its install is refused or its removal is answered
// ok; a removal answered not found waits for the aged record
void Harness::megaflow_response(const ControlFrame& c) {
  uint8_t opcode = c.opcode & 0x7f;
  if (opcode != OP_INSTALL && opcode != OP_REMOVE) return;
  const Expectation* request = request_of(c);
  MegaflowRequest m;
  if (!request || !(opcode == OP_INSTALL ? decode_install(request->request.payload, m)
                                         : decode_remove(request->request.payload, m)))
    return;
  auto use = uses_.find(m.handle);
  if (use == uses_.end()) return;
  if (opcode == OP_INSTALL && c.status == ST_OK) {
    use->second.state = HANDLE_LIVE;
    check_entry(m);
  } else if (opcode == OP_INSTALL && use->second.state == HANDLE_INSTALLING) {
    installed_.erase(use->second.name);
    release_handle(m.handle);
  } else if (opcode == OP_REMOVE && c.status == ST_OK && use->second.state == HANDLE_REMOVING) {
    release_handle(m.handle);
  }
}

// The SRAM words of an acknowledged install against the entry format of the
// specification. The entry sits in one of the 16 slots of its two buckets,
// since relocation moves an entry only to its other bucket.
void Harness::check_entry(const MegaflowRequest& m) {
  auto tuple = tuples_.find(m.tuple);
  if (tuple == tuples_.end()) return;
  MegaflowHash hash = megaflow_hash(m.key, m.tuple, tuple->second.seed);
  auto want = entry_words(m.key, m.tuple, m.handle, m.action);
  for (uint16_t bucket : {hash.bucket1, hash.bucket2})
    for (uint32_t slot = 8u * bucket; slot < 8u * bucket + BUCKET_SLOTS; slot++) {
      bool match = true;
      for (uint32_t w = 0; w < 8 && match; w++) match = sram_->word(8 * slot + w) == want[w];
      if (match) return;
    }
  // name any other slot that holds it, to help the diagnosis
  std::string elsewhere;
  for (uint32_t slot = 0; slot < MF_ENTRIES; slot++) {
    bool match = true;
    for (uint32_t w = 0; w < 8 && match; w++) match = sram_->word(8 * slot + w) == want[w];
    if (match) elsewhere += " " + std::to_string(slot);
  }
  char text[200];
  snprintf(text, sizeof text, "no slot of buckets %u and %u holds the entry of megaflow %u; slots holding it:%s",
           hash.bucket1, hash.bucket2, m.handle, elsewhere.empty() ? " none" : elsewhere.c_str());
  violation(text);
}

void Harness::poll_agent() {
  agent_->poll(sim_.now());
  std::vector<std::string> waiting;
  waiting.swap(deferred_);
  for (auto& name : waiting) install_megaflow(name);
  sim_.after(20 * US, [this] { poll_agent(); });
}

void Harness::wait_for(const std::function<bool()>& done, Fs limit) {
  while (!done() && sim_.now() < limit && !sim_.stopped()) sim_.run_until(std::min(limit, sim_.now() + 1 * US));
}

bool Harness::startup() {
  Fs limit = spec_->startup_timeout;
  Fs next_open = 0;
  while (sim_.now() < limit) {
    bool links = true;
    for (int p = 0; p < 5; p++)
      if (spec_->partner_speeds[p] && (!phy_[p]->link() || sim_.now() < link_up_at_[p] + spec_->rx_settle))
        links = false;
    if (links && agent_->session_open()) break;
    if (phy_[HOST_PORT]->link() && !agent_->session_open() && sim_.now() >= next_open &&
        sim_.now() >= link_up_at_[HOST_PORT] + spec_->rx_settle) {
      agent_->open_session(true);
      next_open = sim_.now() + 500 * US;
    }
    sim_.run_until(sim_.now() + 5 * US);
  }
  if (sim_.now() >= limit) {
    std::string state;
    for (int p = 0; p < 5; p++) state += std::string(" port ") + std::to_string(p) + (phy_[p]->link() ? " up" : " down");
    violation("startup did not finish within " + fmt(limit) + ":" + state +
              (agent_->session_open() ? ", session open" : ", no session"));
    return false;
  }
  ready_ = sim_.now();
  checker_.started();
  poll_agent();
  sim_.note("ready, session " + std::to_string(agent_->session()));
  return true;
}

std::string Harness::send(const std::vector<std::string>& w) {
  auto it = spec_->flows.find(w[1]);
  if (it == spec_->flows.end()) return "unknown flow " + w[1];
  const FlowSpec& flow = it->second;
  uint64_t count = 1, gap = 12, step = 1, repeat = 1, family = 0, cycle = 0;
  Fs interval = 0;
  int cut = -1;
  bool bad_fcs = false;
  std::string vary;
  FrameSpec base = flow.frame;
  for (size_t i = 2; i < w.size(); i++) {
    std::string k, v;
    if (!key_value(w[i], k, v)) return "expected key=value: " + w[i];
    if (k == "count" && parse_number(v, count)) continue;
    if (k == "gap" && parse_number(v, gap)) continue;
    if (k == "step" && parse_number(v, step)) continue;
    if (k == "repeat" && parse_number(v, repeat) && repeat > 0) continue;
    if (k == "family" && parse_number(v, family) && family > 0) continue;
    if (k == "cycle" && parse_number(v, cycle) && cycle > 0) continue;
    if (k == "interval" && parse_time(v, interval)) continue;
    if (k == "vary") {
      vary = v;
      continue;
    }
    if (k == "fcs" && v == "bad") {
      bad_fcs = true;
      continue;
    }
    if (k == "cut") {
      uint64_t n;
      if (!parse_number(v, n)) return "bad cut";
      cut = static_cast<int>(n);
      continue;
    }
    std::string e = set_flow_field(base, k, v);
    if (!e.empty()) return e;
  }
  // a family holds flows that share both front slots with the base flow
  std::vector<FrameSpec> members = {base};
  if (family > 1) {
    FlowKey key = parse_key(build_frame(base), flow.port);
    uint32_t want0 = front_index(key, 0), want1 = front_index(key, 1);
    auto want = [&](uint32_t crc, uint32_t) { return (crc & 0x7ff) == want0 && ((crc >> 16) & 0x7ff) == want1; };
    auto keys = search_keys(key, frame_search_bits(), want, family - 1);
    if (keys.size() != family - 1) return "family too large";
    for (auto& found : keys) {
      FrameSpec member = base;
      member.tp_src = static_cast<uint16_t>(found.get(F_TP_SRC));
      member.nw_src = static_cast<uint32_t>(found.get(F_NW_SRC));
      members.push_back(member);
    }
  }
  for (uint64_t i = 0; i < count; i++) {
    FrameSpec f = members[i % members.size()];
    f.tag = next_tag_++;
    uint64_t add = (cycle ? (i / repeat) % cycle : i / repeat) * step;
    if (vary == "tp_src") f.tp_src = static_cast<uint16_t>(f.tp_src + add);
    else if (vary == "tp_dst") f.tp_dst = static_cast<uint16_t>(f.tp_dst + add);
    else if (vary == "nw_src") f.nw_src = static_cast<uint32_t>(f.nw_src + add);
    else if (vary == "nw_dst") f.nw_dst = static_cast<uint32_t>(f.nw_dst + add);
    else if (vary == "dl_src") f.dl_src += add;
    else if (vary == "dl_dst") f.dl_dst += add;
    else if (vary == "len") f.length = static_cast<int>(f.length + add);
    else if (!vary.empty()) return "cannot vary " + vary;
    RxJob job;
    job.wire = build_frame(f);
    keys_.insert(parse_key(job.wire, flow.port));
    append_fcs(job.wire);
    if (bad_fcs) job.wire.back() ^= 0x01;
    job.not_before = sim_.now() + (i / repeat) * interval;
    job.gap = static_cast<int>(gap);
    job.cut_after = i == 0 ? cut : -1;
    job.tag = static_cast<int>(f.tag);
    phy_[flow.port]->send(job);
  }
  return "";
}

std::string Harness::execute(const Step& s) {
  const auto& w = s.words;
  const std::string& cmd = w[0];
  uint64_t n = 0;
  std::string k, v;
  auto port_arg = [&](size_t i, int& port) {
    uint64_t p;
    if (i >= w.size() || !parse_number(w[i], p) || p > 4) return false;
    port = static_cast<int>(p);
    return true;
  };
  int port = 0;

  // a fill group stands for each of its members
  if (w.size() >= 2 && spec_->groups.count(w[1])) {
    for (auto& member : spec_->groups.at(w[1])) {
      Step one = s;
      one.words[1] = member;
      std::string e = execute(one);
      if (!e.empty()) return e;
    }
    return "";
  }

  if (cmd == "send" && w.size() >= 2) return send(w);
  if (cmd == "rxclk" && port_arg(1, port) && w.size() == 3) {
    if (w[2] == "stop") {
      phy_[port]->stop_clock(sim_.now());
      open_rx(port);
      open_tx(port);
    } else if (w[2] == "start") {
      phy_[port]->start_clock(sim_.now());
      close_rx(port, sim_.now() + spec_->rx_settle);
      close_tx(port, sim_.now() + spec_->rx_settle);
    } else if (key_value(w[2], k, v) && k == "ppm") {
      phy_[port]->set_ppm(atof(v.c_str()), sim_.now());
    } else {
      return "bad rxclk step";
    }
    return "";
  }
  if (cmd == "link" && port_arg(1, port) && w.size() == 3) {
    phy_[port]->set_cable(w[2] == "up", sim_.now());
    if (w[2] != "up") {
      open_rx(port);
      open_tx(port);
    }
    return "";
  }
  if (cmd == "partner" && port_arg(1, port) && w.size() == 3 && key_value(w[2], k, v) && k == "speeds") {
    unsigned mask = 0;
    size_t start = 0;
    while (start <= v.size()) {
      size_t comma = v.find(',', start);
      std::string s = v.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
      mask |= s == "10" ? 1 : s == "100" ? 2 : s == "1000" ? 4 : 0x100;
      if (comma == std::string::npos) break;
      start = comma + 1;
    }
    if (!mask || (mask & 0x100)) return "bad speeds " + v;
    open_rx(port);
    open_tx(port);
    phy_[port]->set_partner(mask, spec_->ppm[port], sim_.now());
    return "";
  }
  if (cmd == "tuple" && w.size() >= 2) {
    if (!parse_number(w[1], n) || n > 31) return "bad tuple";
    TupleSpec t = tuples_.count(static_cast<int>(n)) ? tuples_[static_cast<int>(n)] : TupleSpec();
    t.tuple = static_cast<int>(n);
    for (size_t i = 2; i < w.size(); i++) {
      if (!key_value(w[i], k, v)) return "expected key=value";
      uint64_t x;
      if (k == "active") t.active = v != "0";
      else if (k == "seed" && parse_number(v, x)) t.seed = static_cast<uint16_t>(x);
      else if (k == "fields") {
        t.mask = FlowKey();
        size_t start = 0;
        while (start <= v.size()) {
          size_t comma = v.find(',', start);
          std::string f = v.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
          size_t slash = f.find('/');
          int field = field_by_name(f.substr(0, slash));
          if (field < 0) return "unknown field " + f;
          t.mask = t.mask | (slash == std::string::npos ? field_mask(static_cast<Field>(field))
                                                        : prefix_mask(static_cast<Field>(field), atoi(f.c_str() + slash + 1)));
          if (comma == std::string::npos) break;
          start = comma + 1;
        }
      } else return "bad tuple setting " + w[i];
    }
    tuples_[t.tuple] = t;
    agent_->request(OP_TUPLE_SET, payload_tuple_set(t.tuple, t.active, t.seed, t.mask));
    return "";
  }
  if ((cmd == "install" || cmd == "remove" || cmd == "reinstall") && w.size() >= 2) {
    auto it = megaflows_.find(w[1]);
    if (it == megaflows_.end()) return "unknown megaflow " + w[1];
    MegaflowSpec& m = it->second;
    if (cmd == "reinstall")
      for (size_t i = 2; i < w.size(); i++) {
        if (!key_value(w[i], k, v) || k != "action") return "reinstall takes action=";
        unsigned bitmap = 0;
        bool punt = false;
        for (char c : v) {
          if (c >= '0' && c <= '4') bitmap |= 1u << (c - '0');
        }
        if (v.find("punt") != std::string::npos) punt = true;
        m.action = make_action(bitmap, punt);
      }
    if (cmd == "remove")
      remove_megaflow(w[1]);
    else
      install_megaflow(w[1]);
    return "";
  }
  if (cmd == "expect_aged" && w.size() == 2) {
    if (!aged_at_.count(w[1])) return "megaflow " + w[1] + " has not been reported aged";
    return "";
  }
  if (cmd == "decoy" && w.size() >= 3) {
    // a megaflow that a probe of the target's key in tuple u reads; it lives
    // in the tuple with the widest mask, so that a key for any bucket exists
    auto it = megaflows_.find(w[1]);
    if (it == megaflows_.end()) return "unknown megaflow " + w[1];
    uint64_t u = 0;
    int in = -1;
    uint32_t action = make_action(0, false);
    for (size_t i = 2; i < w.size(); i++) {
      if (!key_value(w[i], k, v)) return "expected key=value";
      uint64_t x;
      if (k == "tuple" && parse_number(v, u) && u < 32) continue;
      if (k == "in" && parse_number(v, x) && x < 32) {
        in = static_cast<int>(x);
        continue;
      }
      if (k == "action") {
        unsigned bitmap = 0;
        for (char c : v)
          if (c >= '0' && c <= '4') bitmap |= 1u << (c - '0');
        action = make_action(bitmap, v.find("punt") != std::string::npos);
        continue;
      }
      return "bad decoy setting " + w[i];
    }
    // the decoy shares the target's first bucket and fingerprint in tuple u
    auto probed = tuples_.find(static_cast<int>(u));
    if (probed == tuples_.end()) return "decoy tuple not set";
    MegaflowHash target = megaflow_hash(it->second.key & probed->second.mask, probed->first, probed->second.seed);
    if (in < 0) {
      size_t widest = 0;
      for (auto& t : tuples_) {
        size_t bits = mask_search_bits(t.second.mask).size();
        if (t.second.active && bits > widest) {
          widest = bits;
          in = t.first;
        }
      }
    }
    auto home = tuples_.find(in);
    if (home == tuples_.end()) return "no tuple for the decoy";
    FlowKey base = it->second.key & home->second.mask;
    FlowKey found;
    auto want = [&](uint32_t h, uint32_t g) {
      MegaflowHash d = megaflow_hash_of(h, g, home->first, home->second.seed);
      return d.bucket1 == target.bucket1 && d.fingerprint == target.fingerprint;
    };
    if (!search_key(base, mask_search_bits(home->second.mask), want, 0, found)) return "no decoy found";
    MegaflowSpec decoy;
    decoy.tuple = in;
    decoy.action = action;
    decoy.key = found;
    std::string name = w[1] + "_decoy" + std::to_string(u);
    megaflows_[name] = decoy;
    install_megaflow(name);
    return "";
  }
  if (cmd == "port" && port_arg(1, port) && w.size() == 3) {
    int operation = 0, speed = 2;
    if (w[2] == "down") operation = 0;
    else if (w[2] == "up") operation = 1;
    else if (key_value(w[2], k, v) && k == "speed") {
      operation = 2;
      speed = v == "10" ? 0 : v == "100" ? 1 : v == "1000" ? 2 : -1;
      if (speed < 0) return "bad speed";
    } else return "bad port step";
    open_rx(port);
    open_tx(port);
    agent_->request(OP_PORT, payload_port(port, operation, speed));
    return "";
  }
  if (cmd == "mdio" && w.size() >= 4) {
    uint64_t bus, phy, reg, value = 0;
    bool write = false;
    if (!parse_number(w[1], bus) || !parse_number(w[2], phy) || !parse_number(w[3], reg)) return "bad mdio step";
    if (w.size() == 5 && key_value(w[4], k, v) && k == "value" && parse_number(v, value)) write = true;
    agent_->request(OP_MDIO, payload_mdio(static_cast<int>(bus), static_cast<int>(phy), static_cast<int>(reg), write,
                                          static_cast<uint16_t>(value)));
    return "";
  }
  if (cmd == "core_reset" && w.size() == 1) {
    agent_->request(OP_CORE_RESET, {});
    return "";
  }
  if (cmd == "unlock" && w.size() == 3) {
    Fs duration;
    if (!parse_time(w[2], duration)) return "bad duration";
    bool want_core = w[1] == "b";
    for (auto& pll : plls_) {
      bool core = std::fabs(pll->frequency(0) - 90e6) < 1e6 || std::fabs(pll->frequency(1) - 90e6) < 1e6;
      if (core != want_core) continue;
      pll->unlock(sim_.now(), duration);
      if (core) {
        checker_.core_reset(to_ps(sim_.now()));
      } else {
        uint64_t from = to_ps(sim_.now());
        uint64_t margin = spec_->check.max_latency;
        for (int p = 0; p < 5; p++)
          checker_.tx_unstable(p, from > margin ? from - margin : 0, to_ps(sim_.now() + duration + 20 * US));
        checker_.punt_unstable(from > margin ? from - margin : 0, to_ps(sim_.now() + duration + 20 * US));
      }
      return "";
    }
    return "no PLL for " + w[1];
  }
  if ((cmd == "reg_write" && w.size() == 3) || (cmd == "reg_read" && w.size() == 2)) {
    uint64_t address, value = 0;
    if (!register_address(w[1], address) || (w.size() == 3 && !parse_number(w[2], value))) return "bad register step";
    std::vector<uint8_t> p;
    put32(p, static_cast<uint32_t>(address));
    if (cmd == "reg_write") put32(p, static_cast<uint32_t>(value));
    agent_->request(cmd == "reg_write" ? OP_REG_WRITE : OP_REG_READ, p);
    return "";
  }
  if (cmd == "agent" && w.size() == 2) {
    if (w[1] == "restart") agent_->restart();
    else if (w[1] == "silent") {
      agent_->set_silent(true);
      if (pressure_since_ == FOREVER) pressure_since_ = sim_.now();
    } else if (w[1] == "resume") {
      agent_->set_silent(false);
      checker_.record_pressure(to_ps(pressure_since_), to_ps(sim_.now() + options_.record_recovery));
      pressure_since_ = FOREVER;
    } else if (w[1] == "retry") agent_->retry_last();
    else if (w[1] == "remember") agent_->remember();
    else if (w[1] == "retry_remembered") agent_->retry_remembered();
    else if (w[1] == "skip_sequence") agent_->send_with(OP_REG_READ, {0, 0, 0, 0}, 5, 0);
    else if (w[1] == "stale_session") agent_->send_with(OP_REG_READ, {0, 0, 0, 0}, 0, 1);
    else if (w[1] == "bad_opcode") agent_->request(0x3e, {});
    else return "bad agent step";
    return "";
  }
  if (cmd == "inject" && w.size() >= 3) {
    if (!key_value(w[1], k, v) || k != "ports") return "inject takes ports=";
    unsigned bitmap = 0;
    for (char c : v)
      if (c >= '0' && c <= '4') bitmap |= 1u << (c - '0');
    auto it = spec_->flows.find(w[2]);
    if (it == spec_->flows.end()) return "unknown flow " + w[2];
    FrameSpec f = it->second.frame;
    f.tag = next_tag_++;
    agent_->unsequenced(OP_INJECT, payload_inject(bitmap, build_frame(f)));
    return "";
  }
  if (cmd == "flash_erase" && w.size() == 2 && parse_number(w[1], n)) {
    std::vector<uint8_t> p;
    put32(p, static_cast<uint32_t>(n));
    agent_->request(OP_FLASH_ERASE, p);
    return "";
  }
  if (cmd == "flash_program" && w.size() == 3 && parse_number(w[1], n)) {
    uint64_t length;
    if (!parse_number(w[2], length) || length > 256) return "bad length";
    std::vector<uint8_t> p;
    put32(p, static_cast<uint32_t>(n));
    for (uint64_t i = 0; i < length; i++) p.push_back(static_cast<uint8_t>(i * 37 + 11));
    agent_->request(OP_FLASH_PROGRAM, p);
    return "";
  }
  if (cmd == "flash_read" && w.size() == 3 && parse_number(w[1], n)) {
    uint64_t length;
    if (!parse_number(w[2], length)) return "bad length";
    std::vector<uint8_t> p;
    put32(p, static_cast<uint32_t>(n));
    put16(p, static_cast<uint32_t>(length));
    agent_->request(OP_FLASH_READ, p);
    return "";
  }
  if (cmd == "dump" && w.size() == 1) {
    final_dump();
    return "";
  }
  return "cannot execute: " + cmd;
}

void Harness::final_dump() {
  std::set<std::pair<int, int>> slots;
  if (spec_->full_dump) {
    for (int way = 0; way < 2; way++)
      for (int i = 0; i < FRONT_SLOTS; i++) slots.insert({way, i});
  } else {
    for (auto& key : keys_)
      for (int way = 0; way < 2; way++) slots.insert({way, front_index(key, way)});
  }
  checker_.dump_started(to_ps(sim_.now()));
  auto it = slots.begin();
  while (it != slots.end()) {
    int way = it->first, first = it->second, last = first;
    auto next = std::next(it);
    while (next != slots.end() && next->first == way && next->second - first < RECORDS_PER_FRAME &&
           next->second - last <= 4) {
      last = next->second;
      ++next;
    }
    agent_->request(OP_DUMP, payload_dump(way, first, last - first + 1));
    it = next;
  }
}

bool Harness::run(std::vector<std::string>& errors, std::string& summary) {
  if (!start(errors)) {
    summary = "start-up failed after " + fmt(sim_.now());
    return false;
  }
  return play(*spec_, errors, summary);
}

bool Harness::start(std::vector<std::string>& errors) {
  build();
  if (sim_.failures().empty()) started_ = startup();
  if (!started_) errors = sim_.failures();
  return started_;
}

bool Harness::play(const CaseSpec& spec, std::vector<std::string>& errors, std::string& summary) {
  spec_ = &spec;
  // the waveform is opened here, in the process of one case
  if (!options_.trace.empty() && !sim_.trace(options_.trace, options_.trace_from, options_.trace_to))
    violation("tracing asked for, but the model was built without it (make tb TRACE=1)");
  checker_.configure(spec.check);
  for (auto& l : spec_->latencies) {
    const FlowSpec& f = spec_->flows.at(l.flow);
    checker_.latency_bound(parse_key(build_frame(f.frame), f.port), to_ps(l.bound));
  }
  for (auto& t : spec_->tuples) {
    tuples_[t.tuple] = t;
    agent_->request(OP_TUPLE_SET, payload_tuple_set(t.tuple, t.active, t.seed, t.mask));
  }
  megaflows_ = spec.megaflows;
  for (auto& m : megaflows_)
    if (m.second.handle >= 0) {
      pinned_.insert(static_cast<uint16_t>(m.second.handle));
      handles_.hold(static_cast<uint16_t>(m.second.handle));
    }

  for (auto& step : spec_->steps) {
    const Step* s = &step;
    sim_.at(ready_ + step.at + (step.plus_settle ? spec_->rx_settle : 0), [this, s] {
      std::string e = execute(*s);
      if (!e.empty()) violation(spec_->file + ":" + std::to_string(s->line) + ": " + e);
    });
  }
  sim_.run_until(ready_ + spec_->duration + (spec_->duration_plus_settle ? spec_->rx_settle : 0));

  // drain the partners, then the card
  wait_for([this] {
    for (auto& p : phy_)
      if (!p->idle() && p->link() && p->clock_running()) return false;
    return true;
  }, sim_.now() + 20 * MS);
  sim_.run_until(sim_.now() + spec_->drain);
  wait_for([this] {
    for (auto& p : phy_)
      if (!p->transmit_quiet(sim_.now())) return false;
    return true;
  }, sim_.now() + 10 * MS);
  wait_for([this] { return agent_->outstanding() == 0; }, sim_.now() + 3 * MS);
  wait_for([this] { return sim_.now() >= agent_->last_record_frame() + spec_->record_quiet; }, sim_.now() + 3 * MS);
  if (spec_->final_dump) {
    final_dump();
    wait_for([this] { return agent_->outstanding() == 0; }, sim_.now() + (spec_->full_dump ? 6 : 2) * MS);
    wait_for([this] { return sim_.now() >= agent_->last_record_frame() + spec_->record_quiet; },
             sim_.now() + 3 * MS);
  }
  for (int p = 0; p < 5; p++) {
    close_rx(p, FOREVER / 2);
    close_tx(p, FOREVER / 2);
  }
  if (pressure_since_ != FOREVER) checker_.record_pressure(to_ps(pressure_since_), ~0ULL / 4);

  // every megaflow still installed keeps its entry in one of its two buckets
  for (auto& use : uses_)
    if (use.second.state == HANDLE_LIVE) {
      const MegaflowSpec& m = megaflows_.at(use.second.name);
      MegaflowRequest entry;
      entry.tuple = m.tuple;
      entry.handle = use.first;
      entry.action = m.action;
      entry.key = masked(m);
      check_entry(entry);
    }

  sim_.close_trace();
  checker_.finish(errors);
  for (auto& f : sim_.failures()) errors.push_back(f);
  char buf[256];
  snprintf(buf, sizeof buf, "simulated %s in %llu evaluations, %llu frames offered, %llu received, ",
           fmt(sim_.now()).c_str(), (unsigned long long)sim_.evaluations(), (unsigned long long)frames_offered_,
           (unsigned long long)frames_received_);
  summary = buf + checker_.summary();
  for (auto& n : checker_.notes()) summary += "\n  note: " + n;
  return errors.empty();
}

}  // namespace tb
