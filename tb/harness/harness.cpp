#include "harness.h"
#include "probes.h"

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
  RebootPin(Sim& sim, std::function<void(Fs, bool)> changed) : sim_(sim), changed_(std::move(changed)) {}
  void sample(Fs now) override {
    int pin = sim_.top().reboot_n & 1;
    if (pin != last_) changed_(now, pin != 0);
    last_ = pin;
  }

 private:
  Sim& sim_;
  std::function<void(Fs, bool)> changed_;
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
  delivered_[port]++;
  offered_since_reset_[port]++;
  checker_.offer(port, job.wire, to_ps(start), to_ps(end), truncated, job.line_error());
}

void Harness::on_transmitted(int port, const std::vector<uint8_t>& frame, Fs start, bool good) {
  frames_received_++;
  if (!good) {
    checker_.truncated_egress(port, to_ps(start), to_ps(sim_.now()));
    return;
  }
  bool from_card = is_control(frame) && get_be64(frame, 6, 6) == options_.card_mac;
  if (port == HOST_PORT) {
    // Egress counts a frame before the MAC pads it, and a frame of the card
    // gives its own length in its control header.
    size_t length = frame.size();
    if (from_card) length = std::min(length, static_cast<size_t>(14 + CONTROL_HEADER_BYTES + get_be(frame, 22, 2)));
    host_frames_.push_back({start, (length + 7) / 8, from_card && frame[15] != OP_PUNT});
  }
  if (port == HOST_PORT && from_card) {
    agent_->receive(frame, sim_.now());
    return;
  }
  checker_.egress(port, frame, to_ps(start), to_ps(sim_.now()));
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
  for (int bus = 0; bus < 2; bus++) {
    mdio_[bus]->on_violation = [this](const std::string& text) { violation(text); };
    mdio_[bus]->on_transaction = [this, bus](int phy, int reg, bool write, uint16_t value, Fs now) {
      mdio_log_.push_back({bus, phy, reg, write, value, now});
    };
    sim_.watch(mdio_[bus].get());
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

  pin_monitors_.emplace_back(new RebootPin(sim_, [this](Fs now, bool high) {
    // once low, reboot_n stays low until the device reconfigures
    if (high) {
      violation("reboot_n rose again at " + fmt(now));
      return;
    }
    reboot_seen_ = true;
    sim_.note("reboot_n asserted");
    if (flash_->busy(now)) violation("reboot while the flash is busy");
    if (reboot_answered_ == FOREVER) {
      violation("reboot_n fell at " + fmt(now) + " with no reboot request answered");
      return;
    }
    // about 400 us after the response left host control, later only while the flash works
    Fs early = reboot_answered_ + 360 * US;
    Fs late = std::max(reboot_answered_ + 440 * US, flash_->busy_until() + 20 * US);
    if (now < early || now > late)
      violation("reboot_n fell " + fmt(now - std::min(now, reboot_answered_)) +
                " after the reboot response reached the agent, expected about 400 us");
  }));
  sim_.watch(pin_monitors_.back().get());

  agent_.reset(new Agent(sim_, *phy_[HOST_PORT], checker_, options_.card_mac, options_.agent_mac, 0x5a01));
  agent_->on_violation = [this](const std::string& text) { violation(text); };
  agent_->set_log(options_.log_control);
  agent_->set_ack_inclusive(options_.ack_inclusive);
  agent_->on_link_event = [this](int port, bool up, int speed, Fs now) {
    if (port < 0 || port > 4) {
      violation("link event for port " + std::to_string(port));
      return;
    }
    // a link that the PHY kept reported down right after it was reported up
    auto last = last_link_event_.find(port);
    if (!up && last != last_link_event_.end() && last->second.first && now < last_up_event_[port] + 20 * US &&
        phy_[port]->link() && link_up_at_[port] < last_up_event_[port])
      violation("port " + std::to_string(port) + " reported down " + fmt(now - last_up_event_[port]) +
                " after up, while its PHY kept the link");
    if (up) last_up_event_[port] = now;
    last_link_event_[port] = {up, speed};
    if (up && phy_[port]->link() && speed != phy_[port]->speed())
      violation("link event for port " + std::to_string(port) + " gives speed code " + std::to_string(speed) +
                ", the link runs at " + speed_name(phy_[port]->speed()) + " Mb/s");
  };
  agent_->on_response = [this](const ControlFrame& c, Fs now) { on_response(c, now); };
  agent_->on_record = [this](const ExpiryRecord& r, Fs now) {
    if (r.reason != EXP_AGED) return;
    auto use = uses_.find(r.mf);
    if (use == uses_.end()) return;
    aged_at_[use->second.name] = now;
    aged_count_[use->second.name]++;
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
    // a removal requested before this answer keeps the handle removing
    if (use->second.state == HANDLE_INSTALLING) {
      use->second.state = HANDLE_LIVE;
      check_entry(m);
    }
  } else if (opcode == OP_INSTALL && use->second.state == HANDLE_INSTALLING) {
    installed_.erase(use->second.name);
    release_handle(m.handle);
  } else if (opcode == OP_REMOVE && c.status == ST_OK && use->second.state == HANDLE_REMOVING) {
    release_handle(m.handle);
  }
}

void Harness::when_answered(const std::function<void(const ControlFrame&, Fs)>& check) {
  answer_checks_[{agent_->session(), agent_->last_sequence()}] = check;
}

void Harness::on_response(const ControlFrame& c, Fs now) {
  uint8_t opcode = c.opcode & 0x7f;
  megaflow_response(c);
  if (opcode == OP_MDIO && c.status == ST_OK) check_mdio(c, now);
  if (opcode == OP_PORT && c.status == ST_OK) check_port(c, now);
  auto it = answer_checks_.find({c.session, c.sequence});
  if (it != answer_checks_.end() && c.status != ST_BAD_SEQUENCE && c.status != ST_BAD_SESSION &&
      c.status != ST_NO_SESSION)
    it->second(c, now);
}

// The bus work of a request lies after its first copy was sent and after the
// answer to every earlier request that host control executes itself, since
// those run one at a time in sequence order.
Fs Harness::first_sent(const ControlFrame& c) const {
  Fs sent = FOREVER, before = 0;
  for (auto& e : checker_.expectations()) {
    if (e.request.session != c.session) continue;
    if (e.request.sequence == c.sequence && e.request.opcode == (c.opcode & 0x7f))
      sent = std::min(sent, static_cast<Fs>(e.sent) * PS);
    uint8_t op = e.request.opcode;
    bool own = op != OP_INSTALL && op != OP_REMOVE && op != OP_TUPLE_SET;
    if (own && e.answered && static_cast<uint16_t>(c.sequence - e.request.sequence - 1) < 0x8000 &&
        static_cast<Fs>(e.answered_at) * PS <= sim_.now())
      before = std::max(before, static_cast<Fs>(e.answered_at) * PS);
  }
  return sent == FOREVER ? sent : std::max(sent, before);
}

static const ControlFrame* sent_request(const Checker& checker, const ControlFrame& c) {
  for (auto& e : checker.expectations())
    if (e.request.session == c.session && e.request.sequence == c.sequence && e.request.opcode == (c.opcode & 0x7f))
      return &e.request;
  return nullptr;
}

// the answer of a raw MDIO request is the value of its own transaction on the bus
void Harness::check_mdio(const ControlFrame& c, Fs now) {
  const ControlFrame* q = sent_request(checker_, c);
  if (!q || q->payload.size() < 6) return;
  const auto& p = q->payload;
  int bus = p[0], phy = p[1], reg = p[2];
  bool write = p[3] != 0;
  uint16_t written = static_cast<uint16_t>(get_be(p, 4, 2));
  uint32_t answer = c.payload.size() >= 2 ? get_be(c.payload, 0, 2) : ~0u;
  Fs sent = first_sent(c);
  bool found = false;
  for (auto& m : mdio_log_)
    if (m.bus == bus && m.phy == phy && m.reg == reg && m.write == write && m.at >= sent && m.at <= now &&
        m.value == answer && (!write || m.value == written))
      found = true;
  if (!found) {
    char text[200];
    snprintf(text, sizeof text,
             "MDIO %s of bus %d PHY %d register %d answered %04x, but no such transaction with that value was on "
             "the bus since the request",
             write ? "write" : "read", bus, phy, reg, answer);
    violation(text);
  }
}

// port control makes exactly the clause-22 writes of the register table, in
// order, before its response
void Harness::check_port(const ControlFrame& c, Fs now) {
  const ControlFrame* q = sent_request(checker_, c);
  if (!q || q->payload.size() < 3) return;
  int port = q->payload[0], operation = q->payload[1], speed = q->payload[2];
  if (port > 4) return;
  std::vector<std::pair<int, uint16_t>> want;
  if (operation == 0) {
    want = {{0, 0x1800}};
  } else {
    static const uint16_t advertise[3] = {0x0041, 0x0101, 0x0001};
    static const uint16_t gigabit[3] = {0x0000, 0x0000, 0x0200};
    if (operation == 1)
      want = {{4, 0x01e1}, {9, 0x0300}, {0, 0x1200}};
    else
      want = {{4, advertise[speed % 3]}, {9, gigabit[speed % 3]}, {0, 0x1200}};
  }
  int bus = port < 2 ? 0 : 1;
  Fs sent = first_sent(c);
  std::vector<std::pair<int, uint16_t>> made;
  for (auto& m : mdio_log_)
    if (m.bus == bus && m.phy == options_.phy_address[port] && m.write && m.at >= sent && m.at <= now)
      made.push_back({m.reg, m.value});
  if (made != want) {
    std::string text = "port control of port " + std::to_string(port) + " (operation " + std::to_string(operation) +
                       ", speed " + std::to_string(speed) + ") wrote";
    char item[24];
    for (auto& m : made) {
      snprintf(item, sizeof item, " r%d=%04x", m.first, m.second);
      text += item;
    }
    text += made.empty() ? " nothing" : "";
    text += " before its response, expected";
    for (auto& m : want) {
      snprintf(item, sizeof item, " r%d=%04x", m.first, m.second);
      text += item;
    }
    violation(text);
  }
}

// checks that need the whole run
void Harness::check_end() {
  if (reboot_answered_ != FOREVER && !reboot_seen_) violation("a reboot was answered, but reboot_n never fell");
  if (agent_->queued() > 0)
    violation(std::to_string(agent_->queued()) +
              " requests were never sent, because the agent's window stayed full of unanswered requests");
  // the last link event of every port reports the link as it stands
  for (int p = 0; p < 5; p++) {
    auto it = last_link_event_.find(p);
    bool stable = phy_[p]->link() && link_up_at_[p] + spec_->rx_settle <= sim_.now();
    if (!stable) continue;
    if (it == last_link_event_.end() || !it->second.first || it->second.second != phy_[p]->speed())
      violation("port " + std::to_string(p) + " is up at " + speed_name(phy_[p]->speed()) +
                " Mb/s, but its last link event " +
                (it == last_link_event_.end() ? std::string("never came")
                                              : "reports link " + std::to_string(it->second.first) + " speed code " +
                                                    std::to_string(it->second.second)));
  }
  if (agent_->ack_dropped() && !agent_->records_repeated())
    violation("the acknowledgement of record " + std::to_string(agent_->dropped_ack()) +
              " was lost, and the records it covered were never sent again");
  for (auto& a : spec_->aged) {
    int notices = aged_count_.count(a.first) ? aged_count_.at(a.first) : 0;
    if (notices != (a.second ? 1 : 0))
      violation("megaflow " + a.first + " was reported aged " + std::to_string(notices) + " times, expected " +
                (a.second ? "once" : "never"));
  }
  std::set<FlowKey> idle = checker_.recorded(EXP_IDLE);
  for (auto& i : spec_->idle) {
    const FlowSpec& f = spec_->flows.at(i.first);
    if (idle.count(parse_key(build_frame(f.frame), f.port)) != (i.second ? 1u : 0u))
      violation("flow " + i.first + (i.second ? " left no record of an idle expiry" : " expired idle"));
  }
  // the flash holds what the agent programmed
  for (auto& b : checker_.nominal().flash())
    if (flash_->read(b.first) != b.second) {
      char text[120];
      snprintf(text, sizeof text, "flash byte %06x holds %02x, the agent programmed %02x", b.first,
               flash_->read(b.first), b.second);
      violation(text);
      break;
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
  int rx_error = -1;
  uint64_t false_carrier = 0;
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
    // rx_er=N puts RX_ER on byte N counted from the first preamble byte
    if (k == "rx_er") {
      uint64_t n;
      if (!parse_number(v, n)) return "bad rx_er";
      rx_error = static_cast<int>(n);
      continue;
    }
    if (k == "false_carrier" && parse_number(v, false_carrier)) continue;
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
    job.error_at = rx_error;
    job.false_carrier = static_cast<int>(false_carrier);
    job.tag = static_cast<int>(f.tag);
    phy_[flow.port]->send(job);
    given_[flow.port]++;
  }
  return "";
}

static std::string hex_address(uint64_t address) {
  char text[12];
  snprintf(text, sizeof text, "%04x", static_cast<unsigned>(address));
  return text;
}

// low word of ingress counter 8p + bit in the statistics block
static uint32_t ingress_counter(int port, int bit) { return static_cast<uint32_t>(0x1000 + 8 * (8 * port + bit)); }

std::string Harness::execute(const Step& s) {
  std::vector<std::string> w = s.words;
  const std::string& cmd = s.words[0];
  // a status that the answer must carry, for the flash and slot dump requests
  std::string k, v;
  uint64_t status = 0;
  bool check_status = w.size() > 1 && key_value(w.back(), k, v) && k == "status" && parse_number(v, status) &&
                      (cmd.compare(0, 6, "flash_") == 0 || cmd == "dump_slots");
  if (check_status) w.pop_back();
  std::string e = execute_words(w);
  if (check_status && e.empty())
    when_answered([this, cmd, status](const ControlFrame& c, Fs) {
      if (c.status != status)
        violation(cmd + " answered with status " + std::to_string(c.status) + ", the case expects " +
                  std::to_string(status));
    });
  return e;
}

std::string Harness::execute_words(const std::vector<std::string>& w) {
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
      std::vector<std::string> one = w;
      one[1] = member;
      std::string e = execute_words(one);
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
        if (key_value(w[i], k, v) && k == "rewrite") {
          if (v == "off") m.action &= ~(0x1ffu << A_RW_EN);
          else if (!parse_rewrite(v, m.action)) return "bad rewrite " + v;
          continue;
        }
        if (!key_value(w[i], k, v) || k != "action") return "reinstall takes action= and rewrite=";
        unsigned bitmap = 0;
        bool punt = false;
        for (char c : v) {
          if (c >= '0' && c <= '4') bitmap |= 1u << (c - '0');
        }
        if (v.find("punt") != std::string::npos) punt = true;
        m.action = make_action(bitmap, punt) | (m.action & (0x1ffu << A_RW_EN));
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
    uint64_t bus, phy, reg, value = 0, expect = 0;
    bool write = false, check = false;
    if (!parse_number(w[1], bus) || !parse_number(w[2], phy) || !parse_number(w[3], reg)) return "bad mdio step";
    for (size_t i = 4; i < w.size(); i++) {
      if (key_value(w[i], k, v) && k == "value" && parse_number(v, value)) write = true;
      else if (key_value(w[i], k, v) && k == "expect" && parse_number(v, expect)) check = true;
      else return "bad mdio setting " + w[i];
    }
    agent_->request(OP_MDIO, payload_mdio(static_cast<int>(bus), static_cast<int>(phy), static_cast<int>(reg), write,
                                          static_cast<uint16_t>(value)));
    if (check)
      when_answered([this, bus, phy, reg, expect](const ControlFrame& c, Fs) {
        uint32_t got = c.payload.size() >= 2 ? get_be(c.payload, 0, 2) : ~0u;
        if (c.status != ST_OK || got != expect) {
          char text[160];
          snprintf(text, sizeof text, "MDIO bus %d PHY %d register %d answered %04x with status %u, expected %04x",
                   (int)bus, (int)phy, (int)reg, got, c.status, (unsigned)expect);
          violation(text);
        }
      });
    return "";
  }
  if (cmd == "core_reset" && w.size() == 1) {
    agent_->request(OP_CORE_RESET, {});
    for (auto& n : offered_since_reset_) n = 0;
    return "";
  }
  // Port 4 is left out, because the agent's own requests are counted there.
  if (cmd == "counters" && w.size() == 1) {
    CountCheck c;
    c.first_expectation = checker_.expectations().size();
    std::copy(std::begin(offered_since_reset_), std::end(offered_since_reset_), std::begin(c.offered));
    count_checks_.push_back(c);
    for (int p = 0; p < HOST_PORT; p++)
      for (int bit = 0; bit < 5; bit++) {
        std::vector<uint8_t> address;
        put32(address, ingress_counter(p, bit));
        agent_->request(OP_REG_READ, address);
      }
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
        for (auto& n : offered_since_reset_) n = 0;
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
  if ((cmd == "reg_write" && w.size() == 3) || (cmd == "reg_read" && w.size() >= 2)) {
    uint64_t address, value = 0, expect = 0, mask = 0xffffffff;
    bool check = false;
    Fs within = 0;
    if (!register_address(w[1], address) || (cmd == "reg_write" && !parse_number(w[2], value)))
      return "bad register step";
    for (size_t i = 2; cmd == "reg_read" && i < w.size(); i++) {
      if (key_value(w[i], k, v) && k == "expect" && parse_number(v, expect)) check = true;
      else if (key_value(w[i], k, v) && k == "mask" && parse_number(v, mask)) continue;
      else if (key_value(w[i], k, v) && k == "within" && parse_time(v, within) && within > 0) continue;
      else return "bad register setting " + w[i];
    }
    std::vector<uint8_t> p;
    put32(p, static_cast<uint32_t>(address));
    if (cmd == "reg_write") put32(p, static_cast<uint32_t>(value));
    agent_->request(cmd == "reg_write" ? OP_REG_WRITE : OP_REG_READ, p);

    // answer time, counted from the step, so a wait in the agent's window counts too
    Fs asked = sim_.now();
    auto answered = std::make_shared<bool>(false);
    if (within > 0)
      sim_.after(within, [this, address, asked, within, answered] {
        if (*answered) return;
        violation("register " + hex_address(address) + " read asked at " + fmt(asked - ready_) +
                  " after ready was not answered within " + fmt(within));
      });
    if (check || within > 0)
      when_answered([this, address, expect, mask, check, asked, within, answered](const ControlFrame& c, Fs now) {
        if (within > 0 && !*answered)
          sim_.note("register " + hex_address(address) + " read answered " + fmt(now - asked) +
                    " after its step, bound " + fmt(within));
        *answered = true;
        uint32_t got = c.payload.size() >= 4 ? get_be(c.payload, 0, 4) : 0;
        if (check && (c.status != ST_OK || (got & mask) != expect)) {
          char text[160];
          snprintf(text, sizeof text, "register %04x read %08x with status %u, expected %08x under mask %08x",
                   (unsigned)address, got, c.status, (unsigned)expect, (unsigned)mask);
          violation(text);
        }
      });
    return "";
  }
  if (cmd == "stats") {
    Fs at = sim_.now();
    std::vector<int> counters = {68, 69, 71, 76};
    if (w.size() > 1) counters.clear();
    for (size_t i = 1; i < w.size(); i++) {
      if (!parse_number(w[i], n) || n > 92) return "bad statistics counter " + w[i];
      counters.push_back(static_cast<int>(n));
    }
    for (int counter : counters) {
      std::vector<uint8_t> p;
      put32(p, static_cast<uint32_t>(0x1000 + 8 * counter));
      agent_->request(OP_REG_READ, p);
      when_answered([this, counter, at](const ControlFrame& c, Fs now) {
        if (c.status != ST_OK || c.payload.size() < 4)
          violation("statistics counter " + std::to_string(counter) + " read failed");
        else
          checker_.statistic(counter, get_be(c.payload, 0, 4), to_ps(at), to_ps(now));
      });
    }
    return "";
  }
  if (cmd == "load" && w.size() == 3 && parse_number(w[1], n) && n < PROFILES) {
    auto it = spec_->profiles.find(w[2]);
    if (it == spec_->profiles.end()) return "unknown profile " + w[2];
    agent_->request(OP_PROFILE_WRITE, payload_profile_write(static_cast<int>(n), it->second.data()));
    return "";
  }
  if (cmd == "profile_read" && w.size() >= 2 && parse_number(w[1], n) && n < PROFILES) {
    agent_->request(OP_PROFILE_READ, {static_cast<uint8_t>(n)});
    if (w.size() == 3 && key_value(w[2], k, v) && k == "expect") {
      Profile want{};
      if (v != "zero") {
        auto it = spec_->profiles.find(v);
        if (it == spec_->profiles.end()) return "unknown profile " + v;
        want = stored_profile(it->second.data());
      }
      when_answered([this, n, want](const ControlFrame& c, Fs) {
        if (c.status == ST_OK && c.payload == std::vector<uint8_t>(want.begin(), want.end())) return;
        Profile got{};
        std::copy_n(c.payload.begin(), std::min<size_t>(c.payload.size(), PROFILE_BYTES), got.begin());
        violation("profile " + std::to_string(n) + " read with status " + std::to_string(c.status) + " as " +
                  std::to_string(c.payload.size()) + " bytes " + profile_text(got) + ", expected " + profile_text(want));
      });
    } else if (w.size() != 2) {
      return "profile_read takes an index and expect=PROFILE";
    }
    return "";
  }
  if (cmd == "fence" && w.size() == 1) {
    agent_->request(OP_PROFILE_FENCE, {});
    return "";
  }
  if (cmd == "reboot" && w.size() == 1) {
    agent_->request(OP_REBOOT, {});
    when_answered([this](const ControlFrame& c, Fs now) {
      if (c.status == ST_OK && reboot_answered_ == FOREVER) reboot_answered_ = now;
    });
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
    else if (w[1] == "drop_ack") agent_->drop_next_ack();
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
  if (cmd == "dump_slots" && (w.size() == 4 || w.size() == 6)) {
    uint64_t way, first, count, repeat = 1;
    Fs interval = 0;
    if (!parse_number(w[1], way) || !parse_number(w[2], first) || !parse_number(w[3], count) || way > 1 ||
        count > 255)
      return "bad dump_slots step";
    if (w.size() == 6 && !(key_value(w[4], k, v) && k == "repeat" && parse_number(v, repeat) && repeat > 0 &&
                           key_value(w[5], k, v) && k == "interval" && parse_time(v, interval)))
      return "dump_slots takes repeat=N interval=T after its count";
    std::vector<uint8_t> payload = payload_dump(static_cast<int>(way), static_cast<int>(first), static_cast<int>(count));
    agent_->request(OP_DUMP, payload);
    for (uint64_t i = 1; i < repeat; i++) sim_.after(i * interval, [this, payload] { agent_->request(OP_DUMP, payload); });
    return "";
  }
  if (cmd == "dump") {
    // a dump in mid-traffic, of the named flows' slots or of every flow's
    std::set<FlowKey> keys;
    uint64_t count = 1;
    Fs interval = 0;
    for (size_t i = 1; i < w.size(); i++) {
      if (key_value(w[i], k, v)) {
        if ((k == "count" && parse_number(v, count)) || (k == "interval" && parse_time(v, interval))) continue;
        return "bad dump setting " + w[i];
      }
      auto flow = spec_->flows.find(w[i]);
      if (flow == spec_->flows.end()) return "unknown flow " + w[i];
      keys.insert(parse_key(build_frame(flow->second.frame), flow->second.port));
    }
    if (keys.empty()) keys = keys_;
    std::set<std::pair<int, int>> slots;
    for (auto& key : keys)
      for (int way = 0; way < 2; way++) slots.insert({way, front_index(key, way)});
    for (uint64_t i = 0; i < count; i++) sim_.after(i * interval, [this, slots] { request_dumps(slots); });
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
  request_dumps(slots);
}

void Harness::request_dumps(const std::set<std::pair<int, int>>& slots) {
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

// the frame-end counters (good, FCS error, length error, truncated, buffer
// full) of ports 0 to 3 against the frames offered since the last core reset
void Harness::check_port_counts() {
  const auto& expectations = checker_.expectations();
  for (auto& c : count_checks_)
    for (int p = 0; p < HOST_PORT; p++) {
      uint64_t counted = 0;
      for (int bit = 0; bit < 5; bit++) {
        uint32_t address = ingress_counter(p, bit);
        const Expectation* read = nullptr;
        for (size_t i = c.first_expectation; i < expectations.size() && !read; i++) {
          const Expectation& e = expectations[i];
          if (e.request.opcode == OP_REG_READ && e.answered && e.answer.status == ST_OK &&
              e.answer.payload.size() >= 4 && get_be(e.request.payload, 0, 4) == address)
            read = &e;
        }
        if (!read) {
          violation("counter " + std::to_string(8 * p + bit) + " was not read");
          return;
        }
        counted += get_be(read->answer.payload, 0, 4);
      }
      if (counted != c.offered[p])
        violation("port " + std::to_string(p) + " counted " + std::to_string(counted) +
                  " frames as received or dropped, " + std::to_string(c.offered[p]) + " were offered");
      else
        sim_.note("port " + std::to_string(p) + ": " + std::to_string(counted) + " frames counted");
    }
}

// words of control frames to the agent among the words that port 4 sent in
// each window of the case, counting the frames that start in the window
std::string Harness::check_shares() {
  std::string lines;
  for (auto& b : spec_->shares) {
    uint64_t words = 0, control = 0, frames = 0;
    for (auto& f : host_frames_)
      if (f.start >= ready_ + b.from && f.start < ready_ + b.to) {
        words += f.words;
        control += f.control ? f.words : 0;
        frames++;
      }
    double percent = words ? 100.0 * static_cast<double>(control) / static_cast<double>(words) : 0;
    char text[300];
    snprintf(text, sizeof text, "port 4 from %s to %s: %llu of %llu words (%.2f %%) in control frames to the agent, %llu frames",
             fmt(b.from).c_str(), fmt(b.to).c_str(), (unsigned long long)control, (unsigned long long)words, percent,
             (unsigned long long)frames);
    lines += std::string("\n  share: ") + text;
    std::string where = spec_->file + ":" + std::to_string(b.line) + ": ";
    if (words < b.words)
      violation(where + text + ", fewer than the " + std::to_string(b.words) + " words the window needs");
    else if (percent < b.min || percent > b.max) {
      char bounds[80];
      snprintf(bounds, sizeof bounds, ", outside %.2f %% to %.2f %%", b.min, b.max);
      violation(where + text + bounds);
    }
  }
  return lines;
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
  agent_->lose_record(spec.lose_record);
  agent_->set_window(spec.agent_window);
  sram_reads_at_start_ = sram_->reads();
  sram_writes_at_start_ = sram_->writes();
  first_cycle_reset();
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
  // a record gap closes when the card sends the missing record again after its time-out
  uint16_t missing;
  wait_for([this, &missing] { return !agent_->gap_open(missing); }, sim_.now() + 3 * MS);
  if (agent_->gap_open(missing))
    violation("record " + std::to_string(missing) + " never arrived, though records after it did");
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

  check_port_counts();
  std::string shares = check_shares();
  check_end();
  sim_.close_trace();
  check_first_cycle(errors);
  checker_.finish(errors);
  for (auto& f : sim_.failures()) errors.push_back(f);
  char buf[256];
  snprintf(buf, sizeof buf, "simulated %s in %llu evaluations, %llu frames offered, %llu received, ",
           fmt(sim_.now()).c_str(), (unsigned long long)sim_.evaluations(), (unsigned long long)frames_offered_,
           (unsigned long long)frames_received_);
  summary = buf + checker_.summary();

  // A frame that its partner never put on the wire, because the link was down
  // or the partner's clock could not keep up with the case, still counts as
  // offered, and is reported here as not delivered.
  uint64_t given = 0, delivered = 0;
  std::string short_ports;
  for (int p = 0; p < 5; p++) {
    given += given_[p];
    delivered += std::min(delivered_[p], given_[p]);
    if (delivered_[p] < given_[p])
      short_ports += " " + std::to_string(p) + ":" + std::to_string(given_[p] - delivered_[p]);
  }
  snprintf(buf, sizeof buf, "\n  partners: %llu frames offered, %llu put on the wire, %llu not delivered",
           (unsigned long long)given, (unsigned long long)delivered, (unsigned long long)(given - delivered));
  summary += buf;
  if (!short_ports.empty()) summary += " (port:frames" + short_ports + ")";
  snprintf(buf, sizeof buf, "\n  sram: %llu read commands, %llu write commands",
           (unsigned long long)(sram_->reads() - sram_reads_at_start_),
           (unsigned long long)(sram_->writes() - sram_writes_at_start_));
  summary += buf + shares;
  for (auto& n : checker_.notes()) summary += "\n  note: " + n;
  return errors.empty();
}

// every probe named by the case must take a transfer in the first cycle in
// which it is ready after a release; all probes are listed for information
void Harness::check_first_cycle(std::vector<std::string>& errors) {
  std::vector<FirstCycle> events = first_cycle_events();
  for (auto& e : events)
    printf("  first cycle: %s releases %d ready at once %d taken %d taken at once %d\n", e.scope.c_str(), e.releases,
           e.first, e.taken, e.first_taken);
  auto total = [&events](const std::string& name, int FirstCycle::*count) {
    int sum = 0;
    for (auto& e : events)
      if (e.scope.find(name) != std::string::npos) sum += e.*count;
    return sum;
  };
  for (auto& name : spec_->first_cycle) {
    int releases = total(name, &FirstCycle::releases), taken = total(name, &FirstCycle::taken);
    if (releases == 0)
      errors.push_back("first cycle: no ready cycle after a release seen at " + name);
    else if (taken == 0)
      errors.push_back("first cycle: no transfer taken at " + name + " in its first ready cycle after " +
                       std::to_string(releases) + " releases");
  }
  for (auto& name : spec_->first_cycle_every) {
    int first = total(name, &FirstCycle::first), first_taken = total(name, &FirstCycle::first_taken);
    if (first == 0)
      errors.push_back("first cycle: " + name + " was never ready in the first cycle after a release");
    else if (first_taken != first)
      errors.push_back("first cycle: " + name + " took nothing in the first cycle after " +
                       std::to_string(first - first_taken) + " of " + std::to_string(first) +
                       " releases at which it was ready");
  }
}

}  // namespace tb
