#pragma once

#include <cstdint>
#include <deque>
#include <iterator>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "sim.h"

namespace tb {

enum Speed { SPEED_10 = 0, SPEED_100 = 1, SPEED_1000 = 2 };
const char* speed_name(int speed);
double rxc_hz(int speed);

struct PhyTiming {
  Fs autoneg = 20 * US;  // restart to link up, shortened from the seconds of a real part
  Fs forced = 5 * US;
  Fs reset_recovery = 2 * US;
  Fs setup = 1 * NS;  // at the phy's TXC sampling edge
  Fs hold = 1 * NS;
  int min_gap_bytes = 12;
};

struct RxJob {
  std::vector<uint8_t> wire;  // frame with fcs, without preamble
  Fs not_before = 0;
  int gap = 12;               // idle bytes after the frame
  int cut_after = -1;         // stop the receive clock after this many bytes of the frame
  int tag = -1;
  int error_at = -1;          // byte of preamble, SFD and frame sent with RX_ER beside RX_DV
  int false_carrier = 0;      // bytes of false carrier ahead of the preamble
  bool line_error() const { return error_at >= 0 && static_cast<size_t>(error_at) < 8 + wire.size(); }
};

// one PHY: its link to the partner, the receive side toward the card, the
// transmit monitor and the clause-22 registers
class Phy : public Timed, public Monitor {
 public:
  Phy(Sim& sim, int port, const PhyTiming& timing);

  // partner side
  // frames leave in order of their earliest send time, and in order of sending among equals
  void send(const RxJob& job) {
    auto at = queue_.end();
    while (at != queue_.begin() && std::prev(at)->not_before > job.not_before) --at;
    queue_.insert(at, job);
  }
  size_t queued() const { return queue_.size() + (active_ ? 1 : 0); }
  bool idle() const { return !active_ && queue_.empty(); }
  void set_cable(bool present, Fs now);
  void set_partner(unsigned speeds, double ppm, Fs now);
  void set_ppm(double ppm, Fs now);
  void stop_clock(Fs now);
  void start_clock(Fs now);

  // management
  uint16_t read_register(int reg);
  void write_register(int reg, uint16_t value, Fs now);
  void set_reset(bool asserted, Fs now);

  Fs next() const override;
  void fire(Fs now) override;
  void sample(Fs now) override;

  bool link() const { return link_ == LINK_UP; }
  int speed() const { return speed_; }
  bool clock_running() const { return clock_running_; }
  int port() const { return port_; }
  // the card has sent nothing for longer than a frame and its gap take at this speed
  bool transmit_quiet(Fs now) const {
    Fs quiet = speed_ == SPEED_1000 ? 15 * US : speed_ == SPEED_100 ? 130 * US : 1300 * US;
    return link_ != LINK_UP || now >= last_tx_ + quiet;
  }
  void keep_when_down(int tag) { keep_tag_ = tag; }

  // observers set by the harness
  std::function<void(const RxJob&, Fs start, Fs end, bool truncated)> on_offered;
  std::function<void(const std::vector<uint8_t>& frame, Fs start, bool fcs_good)> on_transmitted;
  std::function<void(bool up, int speed, Fs now)> on_link;
  std::function<void(const std::string&)> on_violation;
  std::function<void(Fs now)> on_clock_stop;

 private:
  enum LinkState { LINK_DOWN, LINK_TRAINING, LINK_UP };

  void drive(bool rxc, bool ctl, unsigned rxd);
  void link_down(Fs now);
  void begin_training(Fs now);
  void link_up_now(Fs now);
  void cut_frame(Fs now);
  void drop_stale(Fs now);
  void next_symbol(Fs now);
  void reset_registers();
  void tx_byte(uint8_t byte, bool enable, bool error, Fs now);

  Sim& sim_;
  int port_;
  PhyTiming timing_;

  // link
  bool cable_ = true;
  unsigned partner_speeds_ = 7;
  double ppm_ = 0;
  bool in_reset_ = true;
  LinkState link_ = LINK_DOWN;
  Fs training_done_ = FOREVER;
  int speed_ = SPEED_1000;
  int keep_tag_ = -1000;
  bool link_latched_low_ = true;
  uint16_t regs_[32] = {};

  // receive clock and symbols
  bool clock_running_ = false;
  bool forced_stop_ = false;
  double half_ = 4e6;
  double edge_phase_ = 0;
  Fs next_edge_ = FOREVER;
  Fs next_mid_ = FOREVER;
  bool rxc_ = false;
  bool ctl_ = false;
  unsigned rxd_ = 0;
  bool pending_ctl_ = false;
  unsigned pending_rxd_ = 0;
  // byte stream: preamble, frame, gap
  std::deque<RxJob> queue_;
  bool active_ = false;
  RxJob job_;
  std::vector<uint8_t> stream_;
  size_t position_ = 0;
  int nibble_ = 0;
  int gap_left_ = 0;
  uint8_t current_byte_ = 0;
  bool current_dv_ = false;
  bool current_er_ = false;
  size_t carrier_ = 0;  // false carrier bytes ahead of the preamble
  size_t lead_ = 0;     // those and the gap behind them
  Fs frame_start_ = 0;
  size_t frame_bytes_ = 0;

  // transmit monitor
  bool last_txc_ = false;
  bool last_ctl_ = false;
  unsigned last_txd_ = 0;
  Fs last_change_ = 0;
  Fs last_sample_edge_ = 0;
  unsigned low_nibble_ = 0;
  bool low_enable_ = false;
  bool have_low_ = false;
  bool tx_in_frame_ = false;
  bool tx_wait_idle_ = true;
  Fs last_tx_ = 0;
  std::vector<uint8_t> tx_bytes_;
  Fs tx_start_ = 0;
  bool tx_error_ = false;
  int idle_bytes_ = 1000;
  int tx_half_ = 0;
  int idle_nibbles_ = 0;
};

// the card's PHY reset pins
class PhyResetPins : public Monitor {
 public:
  PhyResetPins(Sim& sim, std::unique_ptr<Phy>* phys) : sim_(sim), phys_(phys) {}
  void sample(Fs now) override;

 private:
  Sim& sim_;
  std::unique_ptr<Phy>* phys_;
  unsigned last_ = 0x100;
};

}  // namespace tb
