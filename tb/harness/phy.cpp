#include "phy.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "hash.h"

namespace tb {

const char* speed_name(int speed) { return speed == SPEED_10 ? "10" : speed == SPEED_100 ? "100" : "1000"; }

double rxc_hz(int speed) { return speed == SPEED_10 ? 2.5e6 : speed == SPEED_100 ? 25e6 : 125e6; }

Phy::Phy(Sim& sim, int port, const PhyTiming& timing) : sim_(sim), port_(port), timing_(timing) { reset_registers(); }

void Phy::reset_registers() {
  for (auto& r : regs_) r = 0;
  regs_[0] = 0x1140;
  regs_[2] = 0xf1a7;
  regs_[3] = 0x0010;
  regs_[4] = 0x01e1;
  regs_[9] = 0x0300;
  regs_[15] = 0x3000;
}

void Phy::drive(bool rxc, bool ctl, unsigned rxd) {
  Vcard& t = sim_.top();
  uint8_t bit = static_cast<uint8_t>(1u << port_);
  t.rgmii_rxc = static_cast<uint8_t>(rxc ? (t.rgmii_rxc | bit) : (t.rgmii_rxc & ~bit));
  t.rgmii_rx_ctl = static_cast<uint8_t>(ctl ? (t.rgmii_rx_ctl | bit) : (t.rgmii_rx_ctl & ~bit));
  uint32_t mask = 0xfu << (4 * port_);
  t.rgmii_rxd = (t.rgmii_rxd & ~mask) | ((rxd & 0xfu) << (4 * port_));
  rxc_ = rxc;
  ctl_ = ctl;
  rxd_ = rxd & 0xf;
}

Fs Phy::next() const { return std::min(training_done_, std::min(next_edge_, next_mid_)); }

void Phy::set_cable(bool present, Fs now) {
  cable_ = present;
  if (!present)
    link_down(now);
  else if (link_ == LINK_DOWN && !in_reset_)
    begin_training(now);
}

void Phy::set_partner(unsigned speeds, double ppm, Fs now) {
  partner_speeds_ = speeds;
  ppm_ = ppm;
  if (link_ != LINK_DOWN) begin_training(now);
}

void Phy::set_ppm(double ppm, Fs now) {
  (void)now;
  ppm_ = ppm;
  half_ = 1e15 / (rxc_hz(speed_) * (1.0 + ppm_ * 1e-6)) / 2.0;
}

void Phy::set_reset(bool asserted, Fs now) {
  if (asserted == in_reset_) return;
  in_reset_ = asserted;
  if (asserted) {
    reset_registers();
    link_down(now);
  } else {
    training_done_ = now + timing_.reset_recovery;
    link_ = LINK_DOWN;
    sim_.at(now + timing_.reset_recovery, [this] {
      if (!in_reset_ && cable_ && link_ == LINK_DOWN) begin_training(sim_.now());
    });
    training_done_ = FOREVER;
  }
}

void Phy::link_down(Fs now) {
  bool was_up = link_ == LINK_UP;
  if (active_) cut_frame(now);
  link_ = LINK_DOWN;
  training_done_ = FOREVER;
  link_latched_low_ = true;
  clock_running_ = false;
  next_edge_ = FOREVER;
  next_mid_ = FOREVER;
  drive(rxc_, false, 0);
  tx_in_frame_ = false;
  if (was_up && on_link) on_link(false, speed_, now);
}

void Phy::begin_training(Fs now) {
  if (link_ == LINK_UP) link_down(now);
  if (in_reset_ || !cable_ || (regs_[0] & 0x0800)) return;
  link_ = LINK_TRAINING;
  training_done_ = now + ((regs_[0] & 0x1000) ? timing_.autoneg : timing_.forced);
}

void Phy::link_up_now(Fs now) {
  training_done_ = FOREVER;
  int speed = -1;
  if (regs_[0] & 0x1000) {
    unsigned ours = 0;
    if (regs_[4] & 0x0060) ours |= 1;
    if (regs_[4] & 0x0180) ours |= 2;
    if (regs_[9] & 0x0300) ours |= 4;
    unsigned common = ours & partner_speeds_;
    speed = (common & 4) ? SPEED_1000 : (common & 2) ? SPEED_100 : (common & 1) ? SPEED_10 : -1;
    if (speed >= 0) {
      regs_[5] = static_cast<uint16_t>(0x4001 | ((partner_speeds_ & 1) ? 0x0060 : 0) | ((partner_speeds_ & 2) ? 0x0180 : 0));
      regs_[10] = static_cast<uint16_t>((partner_speeds_ & 4) ? 0x0c00 : 0);
    }
  } else {
    int forced = ((regs_[0] >> 6) & 1) ? SPEED_1000 : ((regs_[0] >> 13) & 1) ? SPEED_100 : SPEED_10;
    if (partner_speeds_ & (1u << forced)) speed = forced;
  }
  if (speed < 0) {
    link_ = LINK_DOWN;
    return;
  }
  speed_ = speed;
  link_ = LINK_UP;
  set_ppm(ppm_, now);
  drop_stale(now);
  gap_left_ = timing_.min_gap_bytes;
  nibble_ = 0;
  idle_bytes_ = 1000;
  tx_in_frame_ = false;
  tx_wait_idle_ = true;
  if (!forced_stop_) {
    clock_running_ = true;
    edge_phase_ = static_cast<double>(now) + half_;
    next_edge_ = static_cast<Fs>(edge_phase_);
  }
  if (on_link) on_link(true, speed_, now);
}

void Phy::stop_clock(Fs now) {
  forced_stop_ = true;
  if (on_clock_stop) on_clock_stop(now);
  if (active_) cut_frame(now);
  clock_running_ = false;
  next_edge_ = FOREVER;
  next_mid_ = FOREVER;
  drive(rxc_, false, 0);
}

void Phy::start_clock(Fs now) {
  forced_stop_ = false;
  if (link_ != LINK_UP || clock_running_) return;
  drop_stale(now);
  gap_left_ = timing_.min_gap_bytes;
  nibble_ = 0;
  clock_running_ = true;
  edge_phase_ = static_cast<double>(now) + half_;
  next_edge_ = static_cast<Fs>(edge_phase_);
}

// the partner drops frames that fell due while there was no link, except
// the agent's, which wait for it
void Phy::drop_stale(Fs now) {
  std::deque<RxJob> kept;
  for (auto& job : queue_)
    if (job.not_before >= now || job.tag == keep_tag_) kept.push_back(job);
  queue_.swap(kept);
}

void Phy::cut_frame(Fs now) {
  // a cut within the false carrier ahead of a frame leaves nothing for the card to count
  if (on_offered && position_ > lead_) on_offered(job_, frame_start_, now, true);
  active_ = false;
  stream_.clear();
}

// the byte or nibble that the next rising edge will carry
void Phy::next_symbol(Fs now) {
  bool new_byte = speed_ == SPEED_1000 || nibble_ == 0;
  if (speed_ != SPEED_1000) nibble_ ^= 1;
  if (!new_byte) return;

  if (active_ && position_ == stream_.size()) {
    active_ = false;
    if (on_offered) on_offered(job_, frame_start_, now, false);
    gap_left_ = job_.gap;
  }
  if (!active_) {
    current_dv_ = false;
    current_er_ = false;
    current_byte_ = 0;
    if (gap_left_ > 0) {
      gap_left_--;
      return;
    }
    if (queue_.empty() || queue_.front().not_before > now) return;
    job_ = queue_.front();
    queue_.pop_front();
    // False carrier is RX_ER with RX_DV low and RXD 0E. Two idle bytes, one idle
    // ordered set of 1000BASE-X, separate it from the preamble.
    carrier_ = static_cast<size_t>(std::max(job_.false_carrier, 0));
    lead_ = carrier_ ? carrier_ + 2 : 0;
    stream_.assign(lead_, 0);
    std::fill(stream_.begin(), stream_.begin() + static_cast<long>(carrier_), speed_ == SPEED_1000 ? 0x0e : 0xee);
    stream_.insert(stream_.end(), 7, 0x55);
    stream_.push_back(0xd5);
    stream_.insert(stream_.end(), job_.wire.begin(), job_.wire.end());
    position_ = 0;
    active_ = true;
    frame_start_ = now;
  }

  size_t at = position_++;
  current_byte_ = stream_[at];
  current_dv_ = at >= lead_;
  current_er_ = at < lead_ ? at < carrier_ : static_cast<long>(at - lead_) == job_.error_at;
  if (at == lead_) frame_start_ = now;
  if (job_.cut_after >= 0 && position_ > lead_ + 8 + static_cast<size_t>(job_.cut_after)) stop_clock(now);
}

void Phy::fire(Fs now) {
  if (training_done_ <= now) link_up_now(now);
  if (next_mid_ <= now) {
    next_mid_ = FOREVER;
    drive(rxc_, pending_ctl_, pending_rxd_);
  }
  if (next_edge_ > now) return;

  drive(!rxc_, ctl_, rxd_);
  if (rxc_) {
    // the high half carries the high nibble at 1000 Mb/s and repeats the nibble below, with RX_DV xor RX_ER
    pending_ctl_ = current_dv_ != current_er_;
    pending_rxd_ = speed_ == SPEED_1000 ? (current_byte_ >> 4) : rxd_;
  } else {
    next_symbol(now);
    if (!clock_running_) return;
    pending_ctl_ = current_dv_;
    pending_rxd_ = speed_ == SPEED_1000 ? (current_byte_ & 0xf) : (nibble_ ? (current_byte_ & 0xf) : (current_byte_ >> 4));
  }
  if (pending_ctl_ != ctl_ || pending_rxd_ != rxd_) next_mid_ = static_cast<Fs>(static_cast<double>(now) + half_ / 2);
  edge_phase_ += half_;
  next_edge_ = static_cast<Fs>(edge_phase_);
}

uint16_t Phy::read_register(int reg) {
  reg &= 31;
  if (reg == 1) {
    uint16_t v = 0x7949;
    if (link_ == LINK_UP && !link_latched_low_) v |= 0x0004;
    if (link_ == LINK_UP && (regs_[0] & 0x1000)) v |= 0x0020;
    link_latched_low_ = false;
    return v;
  }
  return regs_[reg];
}

void Phy::write_register(int reg, uint16_t value, Fs now) {
  reg &= 31;
  if (reg == 1 || reg == 2 || reg == 3 || reg == 5 || reg == 10 || reg == 15) return;
  if (reg != 0) {
    regs_[reg] = value;
    return;
  }
  if (value & 0x8000) {
    reset_registers();
    begin_training(now);
    return;
  }
  uint16_t old = regs_[0];
  regs_[0] = value & static_cast<uint16_t>(~0x0200);
  bool power_down = value & 0x0800;
  if (power_down) {
    link_down(now);
    return;
  }
  bool renegotiate = (value & 0x0200) || (old & 0x0800) || ((old ^ value) & 0x3040) || link_ == LINK_DOWN;
  if (renegotiate) begin_training(now);
}

void Phy::tx_byte(uint8_t byte, bool enable, bool error, Fs now) {
  // a link that comes up in the middle of a frame starts with its next one
  if (tx_wait_idle_) {
    if (enable) return;
    tx_wait_idle_ = false;
  }
  if (enable) {
    if (!tx_in_frame_) {
      tx_in_frame_ = true;
      tx_bytes_.clear();
      tx_start_ = now;
      tx_error_ = false;
      if (idle_bytes_ < timing_.min_gap_bytes && on_violation)
        on_violation("port " + std::to_string(port_) + " transmitted a gap of " + std::to_string(idle_bytes_) +
                     " bytes");
    }
    tx_bytes_.push_back(byte);
    if (error) tx_error_ = true;
    return;
  }
  if (!tx_in_frame_) {
    if (idle_bytes_ < 1000) idle_bytes_++;
    return;
  }
  tx_in_frame_ = false;
  idle_bytes_ = 1;
  size_t sfd = 0;
  while (sfd < tx_bytes_.size() && tx_bytes_[sfd] == 0x55) sfd++;
  // a transmitter reset can cut a frame before its SFD; the partner discards
  // the fragment, and the checker accepts it only inside a reset or link change
  if (sfd == tx_bytes_.size() && sfd <= 7) {
    if (on_transmitted) on_transmitted({}, tx_start_, false);
    return;
  }
  if (sfd != 7 || sfd >= tx_bytes_.size() || tx_bytes_[sfd] != 0xd5) {
    if (on_violation)
      on_violation("port " + std::to_string(port_) + " transmitted a frame without 7 preamble bytes and SFD");
    return;
  }
  std::vector<uint8_t> frame(tx_bytes_.begin() + static_cast<long>(sfd) + 1, tx_bytes_.end());
  bool good = !tx_error_ && frame.size() >= 64 && flatey::fcs_ok(frame);
  if (frame.size() >= 4) frame.resize(frame.size() - 4);
  if (on_transmitted) on_transmitted(frame, tx_start_, good);
}

void Phy::sample(Fs now) {
  Vcard& t = sim_.top();
  bool txc = (t.rgmii_txc >> port_) & 1;
  bool ctl = (t.rgmii_tx_ctl >> port_) & 1;
  unsigned txd = (t.rgmii_txd >> (4 * port_)) & 0xf;
  bool changed = ctl != last_ctl_ || txd != last_txd_;
  bool edge = txc != last_txc_;
  bool up = link_ == LINK_UP;
  if (ctl) last_tx_ = now;

  if (edge && up) {
    bool sampling = speed_ == SPEED_1000 || txc;
    if (sampling && on_violation) {
      if (changed)
        on_violation("port " + std::to_string(port_) + " TXD or TX_CTL changed together with a TXC edge");
      else if (now - last_change_ < timing_.setup && last_change_ != 0)
        on_violation("port " + std::to_string(port_) + " TX setup time " + std::to_string((now - last_change_) / PS) +
                     " ps");
    }
    if (speed_ == SPEED_1000) {
      if (txc) {
        low_nibble_ = last_txd_;
        low_enable_ = last_ctl_;
        have_low_ = true;
      } else if (have_low_) {
        tx_byte(static_cast<uint8_t>(low_nibble_ | (last_txd_ << 4)), low_enable_, low_enable_ != last_ctl_, now);
        have_low_ = false;
      }
    } else if (txc) {
      // one nibble a cycle, low nibble first, and idle counted in whole bytes
      if (last_ctl_) {
        if (tx_half_ == 0) {
          low_nibble_ = last_txd_;
          tx_half_ = 1;
        } else {
          tx_byte(static_cast<uint8_t>(low_nibble_ | (last_txd_ << 4)), true, false, now);
          tx_half_ = 0;
        }
      } else if (tx_in_frame_) {
        tx_half_ = 0;
        idle_nibbles_ = 1;
        tx_byte(0, false, false, now);
      } else if (++idle_nibbles_ % 2 == 0) {
        tx_byte(0, false, false, now);
      }
    }
    if (sampling) last_sample_edge_ = now;
  }
  if (changed && up && on_violation && last_sample_edge_ != 0 && !edge && now - last_sample_edge_ < timing_.hold)
    on_violation("port " + std::to_string(port_) + " TX hold time " + std::to_string((now - last_sample_edge_) / PS) +
                 " ps");
  if (changed) last_change_ = now;
  last_txc_ = txc;
  last_ctl_ = ctl;
  last_txd_ = txd;
}

void PhyResetPins::sample(Fs now) {
  unsigned pins = sim_.top().phy_reset_n & 0x1f;
  if (pins == last_) return;
  for (int p = 0; p < 5; p++) phys_[p]->set_reset(!((pins >> p) & 1), now);
  last_ = pins;
}

}  // namespace tb
