#include "Veaw_diff.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

// time counts half picoseconds, so the 943 ps core period splits into whole halves
constexpr uint64_t CORE_HALF = 943;
constexpr uint64_t FAB_HALF = 1000;

constexpr int OKAY = 0;
constexpr int SLVERR = 2;
constexpr int WEIGHT_DEPTH = 16;

constexpr uint32_t ADDR_ID = 0x000;
constexpr uint32_t ADDR_CTRL = 0x004;
constexpr uint32_t ADDR_STATUS = 0x008;
constexpr uint32_t ADDR_IRQ_STATUS = 0x00C;
constexpr uint32_t ADDR_IRQ_ENABLE = 0x010;
constexpr uint32_t ADDR_WIDTH = 0x014;
constexpr uint32_t ADDR_HEIGHT = 0x018;
constexpr uint32_t ADDR_SHIFT = 0x01C;
constexpr uint32_t ADDR_PARAMS = 0x020;
constexpr uint32_t ADDR_GAIN = 0x040;
constexpr uint32_t ADDR_THR = 0x080;
constexpr uint32_t ADDR_TABLE[3] = {0x100, 0x200, 0x300};

enum ResetKind { RESET_CORE, RESET_AXIL, RESET_BOTH, RESET_CORE_AT_APPLY };

struct Options {
  uint64_t seed = 1;
  std::vector<int> widths;
  int height_min = 8;
  int height_max = 64;
  int stripes = 4;
  int resets = 0;
  std::vector<ResetKind> reset_kinds{RESET_CORE, RESET_AXIL, RESET_BOTH, RESET_CORE_AT_APPLY};
  int gap = 10;
  int stall = 10;
  bool long_stalls = true;
  int traffic = 10;
  int errors = 20;
  int changes = 50;
  int races = 20;
  bool assertions = true;
  uint64_t max_cycles = 0;
};

struct Geometry {
  int width = 0;
  int height = 0;
  bool operator==(const Geometry& other) const { return width == other.width && height == other.height; }
  bool operator!=(const Geometry& other) const { return !(*this == other); }
};

struct WriteOp {
  uint32_t addr = 0;
  uint32_t data = 0;
  uint8_t strobe = 0xF;
};

struct ReadOp {
  uint32_t addr = 0;
};

struct Pattern {
  int kind = 0;
  uint64_t key = 0;
  int base = 0;
  int slope_x = 0;
  int slope_y = 0;
  int edge_col = 0;
  int edge_row = 0;
  int step = 0;
  int noise_mask = 0;
  int block_shift = 0;
};

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint32_t merge(uint32_t old_value, const WriteOp& op) {
  uint32_t result = old_value;
  for (int i = 0; i < 4; i++) {
    if (op.strobe & (1u << i)) {
      result = (result & ~(0xFFu << (8 * i))) | (op.data & (0xFFu << (8 * i)));
    }
  }
  return result;
}

bool apply_write(const WriteOp& op) {
  return (op.addr & 0xFFC) == ADDR_CTRL && (op.strobe & 1) && (op.data & 1);
}

template <typename T>
bool same(const T& a, const T& b) {
  return a == b;
}

template <std::size_t N>
bool same(const VlWide<N>& a, const VlWide<N>& b) {
  for (std::size_t i = 0; i < N; i++) {
    if (a[i] != b[i]) return false;
  }
  return true;
}

template <typename T>
std::string hex(const T& value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%" PRIx64, static_cast<uint64_t>(value));
  return text;
}

template <std::size_t N>
std::string hex(const VlWide<N>& value) {
  std::string text = "0x";
  char word[16];
  for (std::size_t i = N; i-- > 0;) {
    std::snprintf(word, sizeof word, "%08" PRIx32, static_cast<uint32_t>(value[i]));
    text += word;
  }
  return text;
}

#define OUTPUT_PORTS(X) \
  X(s_axis_tready)      \
  X(m_axis_tdata)       \
  X(m_axis_tvalid)      \
  X(m_axis_tuser)       \
  X(m_axis_tlast)       \
  X(s_axil_awready)     \
  X(s_axil_wready)      \
  X(s_axil_bresp)       \
  X(s_axil_bvalid)      \
  X(s_axil_arready)     \
  X(s_axil_rdata)       \
  X(s_axil_rresp)       \
  X(s_axil_rvalid)      \
  X(irq)                \
  X(scan_out)           \
  X(pt_s_credit)        \
  X(pt_n_data)          \
  X(pt_n_ctrl)

class Bench {
 public:
  explicit Bench(const Options& options);
  int run();

 private:
  // edges and comparison
  void step();
  bool compare();
  void fail(const std::string& why);

  // resets
  void reset_pins();
  void core_reset_asserted();
  void axil_reset_asserted();
  void arm_reset();

  // core domain
  void core_edge(bool stream_in);
  void source_edge(bool taken);
  void present_sample();
  uint16_t sample_value(int row, int col) const;
  void sink_edge();
  void output_sample();
  bool apply_risky() const;
  Geometry plan_geometry();
  bool in_plan(const Geometry& geometry) const;

  // axil domain
  void axil_edge(bool aw, bool w, bool b, bool ar, bool r);
  void write_engine(bool aw, bool w, bool b);
  void read_engine(bool ar, bool r);
  void write_done(const WriteOp& op, int resp);
  void read_done(const ReadOp& op, uint32_t data, int resp, uint64_t accepted);
  void controller();
  void queue_config();
  void queue_random_shadow(int count);
  WriteOp random_shadow_write();
  void queue_sweep();
  WriteOp random_write();
  uint32_t random_address();

  // fabric domain
  void fabric_edge();

  int range(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(engine); }
  bool chance(double percent) { return std::uniform_real_distribution<double>(0.0, 100.0)(engine) < percent; }
  uint32_t bits() { return static_cast<uint32_t>(engine()); }

  Options options;
  std::mt19937 engine;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Veaw_diff> top;
  bool failed = false;

  // time
  uint64_t now = 0;
  uint64_t core_edges = 0;
  uint64_t fab_edges = 0;
  uint64_t fab_phase = 0;
  uint64_t cycle = 0;
  uint64_t axil_cycle = 0;

  // reset pins
  bool core_low = true;
  bool axil_low = true;
  uint64_t core_release = 4;
  uint64_t axil_release = 6;
  bool reset_armed = false;
  uint64_t reset_at = 0;
  ResetKind reset_kind = RESET_CORE;
  bool bait_queued = false;
  bool apply_taken = false;
  int resets_left = 0;
  uint64_t core_generation = 0;
  bool axil_allowed = false;

  // configuration knowledge
  Geometry shadow{512, 64};
  Geometry active;
  Geometry pending;
  bool known = false;
  bool outstanding = false;
  uint64_t apply_answered = 0;
  int applies_in_flight = 0;
  bool config_queued = false;
  bool first_sweep_queued = false;
  bool last_sweep_queued = false;
  uint64_t poll_at = 0;
  uint64_t starts_seen = 0;
  uint64_t change_at = 0;

  // stream source
  bool source_running = false;
  bool source_presenting = false;
  bool first_pending = false;
  bool race_wait = false;
  bool race_queued = false;
  uint64_t race_go = 0;
  uint64_t race_until = 0;
  Geometry source_geometry;
  uint64_t source_next = 0;
  uint64_t source_total = 0;
  int source_pause = 0;
  Pattern pattern;
  std::vector<uint64_t> flip_user;
  std::vector<uint64_t> flip_last;
  uint64_t stripes_started = 0;

  // output sink and stripe tracking
  int sink_stall = 0;
  std::deque<Geometry> in_flight;
  uint64_t out_index = 0;

  // axi4-lite master
  std::deque<WriteOp> write_queue;
  std::deque<ReadOp> read_queue;
  bool write_busy = false;
  WriteOp write_op;
  bool aw_done = false;
  bool w_done = false;
  int aw_wait = 0;
  int w_wait = 0;
  int b_wait = 0;
  uint64_t write_generation = 0;
  bool read_busy = false;
  ReadOp read_op;
  bool ar_done = false;
  int ar_wait = 0;
  int r_wait = 0;
  uint64_t ar_accepted = 0;

  // progress
  uint64_t stream_progress = 0;
  uint64_t axil_progress = 0;
  uint64_t finish_at = 0;

  // counts
  uint64_t output_samples = 0;
  uint64_t output_users = 0;
  uint64_t output_lasts = 0;
  uint64_t input_samples = 0;
  uint64_t register_reads = 0;
  uint64_t register_writes = 0;
  uint64_t write_errors = 0;
  uint64_t read_errors = 0;
  uint64_t irq_edges = 0;
  uint64_t stripes_completed = 0;
  uint64_t resets_core = 0;
  uint64_t resets_axil = 0;
  uint64_t resets_both = 0;
  uint64_t apply_copies = 0;
  uint64_t applies_in_reset = 0;
  uint8_t last_irq = 0;
};

Bench::Bench(const Options& given) : options(given), engine(static_cast<uint32_t>(mix(given.seed))) {
  context = std::make_unique<VerilatedContext>();
  context->fatalOnError(false);
  context->assertOn(options.assertions);
  top = std::make_unique<Veaw_diff>(context.get(), "eaw_diff");
  resets_left = options.resets;
  fab_phase = 1 + static_cast<uint64_t>(range(0, 2 * FAB_HALF - 2));
  core_release = range(3, 8);
  axil_release = range(3, 8);
  if (options.max_cycles == 0) {
    uint64_t samples = 0;
    for (int width : options.widths) samples = std::max<uint64_t>(samples, width);
    samples *= static_cast<uint64_t>(options.height_max) * (options.stripes + options.resets);
    options.max_cycles = samples * 6 + 2000000;
  }

  top->core_clk = 0;
  top->axil_clk = 0;
  top->fab_clk = 0;
  top->core_rst_n = 0;
  top->axil_rst_n = 0;
  top->scan_en = 0;
  top->test_mode = 0;
  top->scan_in = 0;
  top->m_axis_tready = 0;
  top->eval();
}

void Bench::fail(const std::string& why) {
  if (failed) return;
  failed = true;
  std::printf("%s\n", why.c_str());
}

bool Bench::compare() {
#define COMPARE_PORT(name)                                                                        \
  if (!same(top->candidate_##name, top->reference_##name)) {                                       \
    char line[200];                                                                                \
    std::snprintf(line, sizeof line, "MISMATCH cycle %" PRIu64 " (%.1f ns) %s: candidate ", cycle, \
                  now / 2000.0, #name);                                                            \
    fail(line + hex(top->candidate_##name) + ", reference " + hex(top->reference_##name));         \
    return false;                                                                                  \
  }
  OUTPUT_PORTS(COMPARE_PORT)
#undef COMPARE_PORT
  return true;
}

// next clock edge
void Bench::step() {
  uint64_t core_time = (core_edges + 1) * CORE_HALF;
  uint64_t fab_time = fab_phase + fab_edges * FAB_HALF;
  now = std::min(core_time, fab_time);
  bool core_edge_now = now == core_time;
  bool fab_edge_now = now == fab_time;
  bool core_rise = core_edge_now && !top->core_clk;
  bool axil_rise = core_rise && !top->axil_clk;
  bool fab_rise = fab_edge_now && !top->fab_clk;

  // A fab_clk fall drives nothing, and a core_clk edge always follows before
  // the next fab_clk rise, so that edge's evaluation takes the fall along.
  if (fab_edge_now && !fab_rise && !core_edge_now) {
    top->fab_clk = 0;
    fab_edges++;
    return;
  }

  if (core_edge_now && !core_rise) reset_pins();

  // handshakes before the edge
  bool stream_in = top->s_axis_tvalid && top->reference_s_axis_tready;
  bool stream_out = top->reference_m_axis_tvalid && top->m_axis_tready;
  bool aw = top->s_axil_awvalid && top->reference_s_axil_awready;
  bool w = top->s_axil_wvalid && top->reference_s_axil_wready;
  bool b = top->reference_s_axil_bvalid && top->s_axil_bready;
  bool ar = top->s_axil_arvalid && top->reference_s_axil_arready;
  bool r = top->reference_s_axil_rvalid && top->s_axil_rready;
  if (stream_out && core_rise) output_sample();

  if (core_edge_now) {
    top->core_clk = !top->core_clk;
    core_edges++;
  }
  if (core_rise) top->axil_clk = !top->axil_clk;
  if (fab_edge_now) {
    top->fab_clk = !top->fab_clk;
    fab_edges++;
  }
  top->eval();
  if (!compare()) return;

  if (top->reference_irq != last_irq) {
    irq_edges++;
    last_irq = top->reference_irq;
  }
  if (core_rise) {
    cycle++;
    core_edge(stream_in);
  }
  if (axil_rise) {
    axil_cycle++;
    axil_edge(aw, w, b, ar, r);
  }
  if (fab_rise) fabric_edge();
}

// reset pins at core_clk falls
void Bench::reset_pins() {
  if (core_low && cycle >= core_release) {
    core_low = false;
    top->core_rst_n = 1;
    if (!source_running) top->s_axis_tvalid = 0;
  }
  if (axil_low && cycle >= axil_release) {
    axil_low = false;
    top->axil_rst_n = 1;
  }
  if (!reset_armed || cycle < reset_at || core_low || axil_low) return;

  // This kind waits for the address of an APPLY write to be taken, so that
  // the write completes in the reset, and gives up after a while.
  if (reset_kind == RESET_CORE_AT_APPLY && !apply_taken && cycle < reset_at + 20000) return;

  reset_armed = false;
  resets_left--;
  bool core = reset_kind != RESET_AXIL;
  bool axil = reset_kind == RESET_AXIL || reset_kind == RESET_BOTH;
  if (reset_kind == RESET_AXIL) {
    resets_axil++;
  } else if (reset_kind == RESET_BOTH) {
    resets_both++;
  } else {
    resets_core++;
  }
  int core_length = range(1, 40);
  int axil_length = reset_kind == RESET_BOTH && chance(50) ? core_length : range(1, 40);
  if (core) {
    core_low = true;
    core_release = cycle + core_length;
    top->core_rst_n = 0;
    core_reset_asserted();
  }
  if (axil) {
    axil_low = true;
    axil_release = cycle + axil_length;
    top->axil_rst_n = 0;
    axil_reset_asserted();
  }
  if (source_running) arm_reset();
}

void Bench::core_reset_asserted() {
  core_generation++;
  source_running = false;
  source_presenting = false;
  first_pending = false;
  race_wait = false;

  // half the time the offered sample stays through the reset
  if (chance(50)) top->s_axis_tvalid = 0;
  in_flight.clear();
  out_index = 0;
  known = false;
  outstanding = false;
  config_queued = false;
  stream_progress = cycle;

  // an access waits across the release
  read_queue.push_back({ADDR_STATUS});
  write_queue.push_back(random_write());
}

// master reset with the port
void Bench::axil_reset_asserted() {
  write_queue.clear();
  read_queue.clear();
  write_busy = false;
  read_busy = false;
  top->s_axil_awvalid = 0;
  top->s_axil_wvalid = 0;
  top->s_axil_bready = 0;
  top->s_axil_arvalid = 0;
  top->s_axil_rready = 0;
  axil_allowed = false;
  applies_in_flight = 0;
  config_queued = false;
  shadow = {512, 64};
  if (outstanding && !(known && pending == active)) known = false;
  outstanding = false;
  last_sweep_queued = false;
  axil_progress = axil_cycle;
}

void Bench::arm_reset() {
  if (resets_left <= 0 || reset_armed) return;
  uint64_t left = static_cast<uint64_t>(options.stripes) > stripes_completed ? options.stripes - stripes_completed : 1;
  if (!chance(100.0 * resets_left / left)) return;
  uint64_t span = source_total + 7 * source_geometry.width + 400;
  reset_armed = true;
  reset_at = cycle + 1 + (mix(bits()) % span);
  reset_kind = options.reset_kinds[range(0, static_cast<int>(options.reset_kinds.size()) - 1)];
  bait_queued = false;
  apply_taken = false;
}

// core domain

void Bench::core_edge(bool stream_in) {
  if (stream_in) {
    input_samples++;
    stream_progress = cycle;
  }
  source_edge(stream_in);
  sink_edge();

  bool waiting = source_running || !in_flight.empty();
  if (waiting && cycle - stream_progress > 400000) {
    fail("FAIL: no stream transfer for 400000 cycles");
  }
}

bool Bench::apply_risky() const {
  if (!known) return true;
  if (applies_in_flight > 0 && shadow != active) return true;
  return outstanding && pending != active;
}

Geometry Bench::plan_geometry() {
  Geometry geometry;
  geometry.width = options.widths[range(0, static_cast<int>(options.widths.size()) - 1)];
  geometry.height = 8 * range(options.height_min / 8, options.height_max / 8);
  return geometry;
}

bool Bench::in_plan(const Geometry& geometry) const {
  bool width_planned = false;
  for (int width : options.widths) width_planned = width_planned || width == geometry.width;
  return width_planned && geometry.height >= options.height_min && geometry.height <= options.height_max
         && geometry.height % 8 == 0;
}

void Bench::source_edge(bool taken) {
  if (taken) {
    source_presenting = false;
    if (source_next == 0) first_pending = false;
    source_next++;
    top->s_axis_tvalid = 0;
    if (source_next == source_total) source_running = false;
  }

  if (!source_running && !core_low && !apply_risky()
      && stripes_completed + in_flight.size() < static_cast<uint64_t>(options.stripes)) {
    source_running = true;
    source_geometry = active;
    source_next = 0;
    source_total = static_cast<uint64_t>(active.width) * active.height;
    first_pending = true;
    in_flight.push_back(active);
    stripes_started++;

    pattern.kind = range(0, 3);
    pattern.key = mix(bits());
    pattern.base = range(0, 65535);
    pattern.slope_x = range(-64, 64);
    pattern.slope_y = range(-64, 64);
    pattern.edge_col = range(0, active.width - 1);
    pattern.edge_row = range(0, active.height - 1);
    pattern.step = range(-30000, 30000);
    pattern.noise_mask = (1 << range(0, 12)) - 1;
    pattern.block_shift = range(1, 5);

    flip_user.clear();
    flip_last.clear();
    if (chance(options.errors)) {
      uint64_t index = mix(bits()) % source_total;
      if (chance(50)) {
        flip_user.push_back(chance(30) ? 0 : index);
      } else {
        flip_last.push_back(chance(50) ? index : index - index % active.width + active.width - 1);
      }
      if (chance(20)) flip_user.push_back(index);
    }

    race_wait = chance(options.races);
    race_queued = false;
    race_go = 0;
    race_until = cycle + 5000;
    arm_reset();
  }

  if (!source_running || source_presenting) return;

  // The first sample of a race waits for an APPLY write of new tables and
  // follows its address by 0 to 12 cycles, across the moment the core sees it.
  if (race_wait) {
    if ((race_go == 0 || cycle < race_go) && cycle < race_until) return;
    race_wait = false;
  }
  if (source_pause > 0) {
    source_pause--;
    return;
  }
  if (chance(0.01) && options.gap > 0) {
    source_pause = range(50, 2000);
    return;
  }
  if (chance(options.gap)) return;
  present_sample();
}

void Bench::present_sample() {
  int width = source_geometry.width;
  int row = static_cast<int>(source_next / width);
  int col = static_cast<int>(source_next % width);
  bool user = source_next == 0;
  bool last = col == width - 1;
  for (uint64_t index : flip_user) {
    if (index == source_next) user = !user;
  }
  for (uint64_t index : flip_last) {
    if (index == source_next) last = !last;
  }
  top->s_axis_tdata = sample_value(row, col);
  top->s_axis_tuser = user;
  top->s_axis_tlast = last;
  top->s_axis_tvalid = 1;
  source_presenting = true;
}

uint16_t Bench::sample_value(int row, int col) const {
  uint64_t noise = mix(pattern.key ^ (static_cast<uint64_t>(row) << 20) ^ static_cast<uint64_t>(col));
  int64_t value = 0;
  switch (pattern.kind) {
    case 0:
      value = static_cast<int64_t>(noise & 0xFFFF);
      break;
    case 1:
      value = pattern.base + pattern.slope_x * col + pattern.slope_y * row;
      if (col >= pattern.edge_col) value += pattern.step;
      if (row >= pattern.edge_row) value -= pattern.step / 2;
      value += static_cast<int64_t>(noise & pattern.noise_mask);
      break;
    case 2:
      value = 32768 + static_cast<int64_t>(noise & pattern.noise_mask) - pattern.noise_mask / 2;
      break;
    default: {
      uint64_t block = mix(pattern.key + (static_cast<uint64_t>(row >> pattern.block_shift) << 24)
                           + static_cast<uint64_t>(col >> pattern.block_shift));
      value = static_cast<int64_t>(block & 0xFFFF) + static_cast<int64_t>(noise & 0xFF) - 128;
      break;
    }
  }
  if (value < 0) value = 0;
  if (value > 65535) value = 65535;
  return static_cast<uint16_t>(value);
}

void Bench::sink_edge() {
  if (sink_stall > 0) {
    sink_stall--;
  } else if (options.long_stalls && options.stall > 0 && chance(0.005)) {
    sink_stall = range(100, 3000);
  } else if (chance(options.stall)) {
    sink_stall = range(0, 7);
  }
  top->m_axis_tready = sink_stall == 0;
}

void Bench::output_sample() {
  output_samples++;
  output_users += top->reference_m_axis_tuser;
  output_lasts += top->reference_m_axis_tlast;
  stream_progress = cycle;
  if (in_flight.empty()) {
    fail("FAIL: an output sample arrived with no stripe in progress");
    return;
  }
  const Geometry& geometry = in_flight.front();
  bool user = out_index == 0;
  bool last = out_index % geometry.width == static_cast<uint64_t>(geometry.width - 1);
  if (top->reference_m_axis_tuser != user || top->reference_m_axis_tlast != last) {
    char line[200];
    std::snprintf(line, sizeof line,
                  "FAIL: cycle %" PRIu64 " output sample %" PRIu64 " of a %dx%d stripe has TUSER %d TLAST %d, "
                  "the stimulus counted %d %d",
                  cycle, out_index, geometry.width, geometry.height, top->reference_m_axis_tuser,
                  top->reference_m_axis_tlast, user, last);
    fail(line);
    return;
  }
  out_index++;
  if (out_index == static_cast<uint64_t>(geometry.width) * geometry.height) {
    out_index = 0;
    in_flight.pop_front();
    stripes_completed++;
  }
}

// axil domain

void Bench::axil_edge(bool aw, bool w, bool b, bool ar, bool r) {
  if (aw || w || b || ar || r) axil_progress = axil_cycle;
  if (axil_low) return;
  if (!axil_allowed) {
    axil_allowed = true;
    read_queue.push_back({random_address()});
    write_queue.push_back(random_write());
    if (!first_sweep_queued) queue_sweep();
    first_sweep_queued = true;
  }
  write_engine(aw, w, b);
  read_engine(ar, r);
  controller();

  bool waiting = write_busy || read_busy;
  if (waiting && axil_cycle - axil_progress > 100000) {
    fail("FAIL: no AXI4-Lite transfer for 100000 axil_clk cycles");
  }
}

void Bench::write_engine(bool aw, bool w, bool b) {
  if (write_busy) {
    if (aw) {
      aw_done = true;
      top->s_axil_awvalid = 0;
      if (apply_write(write_op) && reset_armed && cycle >= reset_at) apply_taken = true;
      if (apply_write(write_op) && race_wait && race_queued && race_go == 0) race_go = cycle + range(0, 12);
    }
    if (w) {
      w_done = true;
      top->s_axil_wvalid = 0;
    }
    if (b) {
      write_busy = false;
      top->s_axil_bready = 0;
      write_done(write_op, top->reference_s_axil_bresp);
    }
  }

  // Random writes can leave a legal set outside the run's plan, such as the
  // reset values, and a copy of it would start stripes of any size.
  if (!write_busy && !write_queue.empty() && apply_write(write_queue.front()) && !in_plan(shadow)) {
    write_queue.pop_front();
    config_queued = false;
  }

  if (!write_busy && !write_queue.empty()) {
    const WriteOp& next = write_queue.front();
    bool hold = apply_write(next) && first_pending && shadow != active;
    if (!hold) {
      write_op = next;
      write_queue.pop_front();
      write_busy = true;
      aw_done = false;
      w_done = false;
      aw_wait = range(0, 3) == 0 ? range(1, 3) : 0;
      w_wait = range(0, 3) == 0 ? range(1, 3) : 0;
      b_wait = range(0, 2) == 0 ? range(1, 4) : 0;
      write_generation = core_generation;
      if (apply_write(write_op)) applies_in_flight++;
      top->s_axil_awaddr = write_op.addr;
      top->s_axil_wdata = write_op.data;
      top->s_axil_wstrb = write_op.strobe;
    }
  }

  if (!write_busy) return;
  if (!aw_done) {
    if (aw_wait > 0) {
      aw_wait--;
    } else {
      top->s_axil_awvalid = 1;
    }
  }
  if (!w_done) {
    if (w_wait > 0) {
      w_wait--;
    } else {
      top->s_axil_wvalid = 1;
    }
  }
  if (aw_done && w_done) {
    if (b_wait > 0) {
      b_wait--;
    } else {
      top->s_axil_bready = 1;
    }
  }
}

void Bench::read_engine(bool ar, bool r) {
  if (read_busy) {
    if (ar) {
      ar_done = true;
      ar_accepted = axil_cycle;
      top->s_axil_arvalid = 0;
    }
    if (r) {
      read_busy = false;
      top->s_axil_rready = 0;
      read_done(read_op, top->reference_s_axil_rdata, top->reference_s_axil_rresp, ar_accepted);
    }
  }

  if (!read_busy && !read_queue.empty()) {
    read_op = read_queue.front();
    read_queue.pop_front();
    read_busy = true;
    ar_done = false;
    ar_wait = range(0, 3) == 0 ? range(1, 3) : 0;
    r_wait = range(0, 2) == 0 ? range(1, 4) : 0;
    top->s_axil_araddr = read_op.addr;
  }

  if (!read_busy) return;
  if (!ar_done) {
    if (ar_wait > 0) {
      ar_wait--;
    } else {
      top->s_axil_arvalid = 1;
    }
  } else if (r_wait > 0) {
    r_wait--;
  } else {
    top->s_axil_rready = 1;
  }
}

void Bench::write_done(const WriteOp& op, int resp) {
  register_writes++;
  if (resp != OKAY) write_errors++;
  uint32_t word = op.addr & 0xFFC;
  if (resp == OKAY && word == ADDR_WIDTH) shadow.width = static_cast<int>(merge(shadow.width, op) & 0x3FF);
  if (resp == OKAY && word == ADDR_HEIGHT) shadow.height = static_cast<int>(merge(shadow.height, op) & 0x3FFF);
  if (!apply_write(op)) return;

  applies_in_flight--;
  if (resp == SLVERR && write_generation != core_generation) applies_in_reset++;
  if (resp == OKAY && write_generation == core_generation) {
    // An earlier request may have been copied unseen, and this one then
    // copies the present shadow set.
    pending = shadow;
    outstanding = true;
    apply_answered = axil_cycle;
  } else if (resp == OKAY) {
    // a core reset met this write, so a pending copy is unknown
    known = false;
    outstanding = false;
  }
  if (config_queued && (resp != OKAY || write_generation != core_generation)) config_queued = false;
}

void Bench::read_done(const ReadOp& op, uint32_t data, int resp, uint64_t accepted) {
  register_reads++;
  if (resp != OKAY) read_errors++;
  if ((op.addr & 0xFFC) != ADDR_CTRL || resp != OKAY || (data & 1)) return;
  if (outstanding && accepted > apply_answered) {
    outstanding = false;
    active = pending;
    known = true;
    config_queued = false;
    apply_copies++;
  }
}

void Bench::controller() {
  bool idle = !write_busy && write_queue.empty();
  bool finished = stripes_completed >= static_cast<uint64_t>(options.stripes);

  if (finished && !last_sweep_queued) {
    last_sweep_queued = true;
    queue_sweep();
  }
  if (finished) {
    if (idle && !read_busy && read_queue.empty() && !reset_armed && !core_low && !axil_low && finish_at == 0) {
      finish_at = cycle + 200;
    }
    return;
  }

  if (!known && !config_queued && idle && !core_low) {
    config_queued = true;
    queue_config();
  }

  if (reset_armed && reset_kind == RESET_CORE_AT_APPLY && cycle >= reset_at && !bait_queued) {
    bait_queued = true;
    write_queue.push_back({ADDR_CTRL, 1, 0xF});
  }

  bool polling = outstanding || (!known && !config_queued);
  if (polling && axil_cycle >= poll_at && read_queue.empty() && !read_busy) {
    read_queue.push_back({ADDR_CTRL});
    poll_at = axil_cycle + range(2, 30);
  }

  // race of a copy and the first sample
  if (race_wait && !race_queued && known && !outstanding && shadow == active && idle) {
    race_queued = true;
    queue_random_shadow(range(1, 6));
    write_queue.push_back({ADDR_CTRL, 1, 0xF});
  }

  // next set, during this stripe
  if (stripes_started != starts_seen) {
    starts_seen = stripes_started;
    change_at = chance(options.changes) ? axil_cycle + mix(bits()) % (source_total / 2 + 1) : 0;
  }
  if (change_at != 0 && axil_cycle >= change_at) {
    change_at = 0;
    if (known && !outstanding) {
      Geometry next = plan_geometry();
      write_queue.push_back({ADDR_WIDTH, static_cast<uint32_t>(next.width), 0xF});
      write_queue.push_back({ADDR_HEIGHT, static_cast<uint32_t>(next.height), 0xF});
      queue_random_shadow(range(0, 12));
      write_queue.push_back({ADDR_CTRL, 1, 0xF});
      queue_random_shadow(range(1, 3));
    }
  }

  if (!write_busy && write_queue.empty() && chance(options.traffic)) write_queue.push_back(random_write());
  if (!read_busy && read_queue.empty() && chance(options.traffic)) read_queue.push_back({random_address()});
}

void Bench::queue_config() {
  Geometry next = plan_geometry();
  write_queue.push_back({ADDR_WIDTH, static_cast<uint32_t>(next.width), 0xF});
  write_queue.push_back({ADDR_HEIGHT, static_cast<uint32_t>(next.height), 0xF});
  if (chance(50)) {
    write_queue.push_back({ADDR_SHIFT, bits() & 0x000F0F0F, 0xF});
    for (int band = 0; band < 9; band++) {
      write_queue.push_back({ADDR_GAIN + 4u * band, static_cast<uint32_t>(range(0, 1023)), 0xF});
      write_queue.push_back({ADDR_THR + 4u * band, chance(50) ? bits() & 0xFF : bits() & 0xFFFF, 0xF});
    }
    for (int level = 0; level < 3; level++) {
      for (int entry = 0; entry < WEIGHT_DEPTH; entry++) {
        write_queue.push_back({ADDR_TABLE[level] + 4u * entry, bits() & 0xFF, 0xF});
      }
    }
  } else {
    queue_random_shadow(range(0, 8));
  }
  write_queue.push_back({ADDR_CTRL, 1, 0xF});
  queue_random_shadow(range(0, 2));
}

void Bench::queue_random_shadow(int count) {
  for (int i = 0; i < count; i++) write_queue.push_back(random_shadow_write());
}

WriteOp Bench::random_shadow_write() {
  switch (range(0, 3)) {
    case 0:
      return {ADDR_SHIFT, bits(), static_cast<uint8_t>(bits() & 0xF)};
    case 1:
      return {ADDR_GAIN + 4u * range(0, 8), bits() & (chance(70) ? 0x3FFu : ~0u), 0xF};
    case 2:
      return {ADDR_THR + 4u * range(0, 8), bits() & (chance(50) ? 0x3FFu : ~0u), 0xF};
    default:
      return {ADDR_TABLE[range(0, 2)] + 4u * range(0, WEIGHT_DEPTH - 1), bits(), 0xF};
  }
}

void Bench::queue_sweep() {
  for (uint32_t addr = 0; addr <= ADDR_PARAMS; addr += 4) read_queue.push_back({addr});
  for (uint32_t band = 0; band < 9; band++) {
    read_queue.push_back({ADDR_GAIN + 4 * band});
    read_queue.push_back({ADDR_THR + 4 * band});
  }
  for (uint32_t level = 0; level < 3; level++) {
    for (uint32_t entry = 0; entry < WEIGHT_DEPTH; entry++) read_queue.push_back({ADDR_TABLE[level] + 4 * entry});
  }
  for (uint32_t addr : {0x024u, 0x03Cu, 0x064u, 0x0A4u, 0x140u, 0x1FCu, 0x400u, 0xFFCu}) read_queue.push_back({addr});
}

uint32_t Bench::random_address() {
  uint32_t addr = 0;
  switch (range(0, 5)) {
    case 0:
      addr = 4u * range(0, 8);
      break;
    case 1:
      addr = (chance(50) ? ADDR_GAIN : ADDR_THR) + 4u * range(0, 8);
      break;
    case 2:
      addr = ADDR_TABLE[range(0, 2)] + 4u * range(0, WEIGHT_DEPTH - 1);
      break;
    case 3:
      addr = bits() & 0xFFC;
      break;
    default:
      addr = chance(50) ? ADDR_IRQ_STATUS : ADDR_STATUS;
      break;
  }
  return addr | (bits() & 3);
}

WriteOp Bench::random_write() {
  WriteOp op;
  op.strobe = chance(80) ? 0xF : static_cast<uint8_t>(bits() & 0xF);
  op.data = bits();
  int pick = range(0, 99);
  switch (pick < 8 ? 0 : pick < 16 ? 1 : pick < 20 ? 2 : pick < 26 ? 3 : pick < 38 ? 4 : pick < 50 ? 5 : 6) {
    case 0:
      op.addr = ADDR_IRQ_ENABLE;
      break;
    case 1:
      op.addr = ADDR_IRQ_STATUS;
      break;
    case 2:
      op.addr = ADDR_CTRL;
      op.data = chance(70) ? 1 : bits();
      break;
    case 3:
      op.addr = chance(50) ? ADDR_ID : (chance(50) ? ADDR_STATUS : ADDR_PARAMS);
      break;
    case 4: {
      Geometry next = plan_geometry();
      if (chance(50)) {
        op.addr = ADDR_WIDTH;
        op.data = chance(50) ? static_cast<uint32_t>(next.width) : bits() & 0x3FF;
      } else {
        op.addr = ADDR_HEIGHT;
        op.data = chance(50) ? static_cast<uint32_t>(next.height) : bits() & 0x3FFF;
      }
      break;
    }
    case 5:
      op.addr = random_address();
      break;
    default:
      op = random_shadow_write();
      break;
  }
  op.addr = (op.addr & 0xFFC) | (bits() & 3);
  return op;
}

// fabric domain

void Bench::fabric_edge() {
  for (int i = 0; i < 8; i++) top->pt_s_data[i] = bits();
  top->pt_s_ctrl = bits();
  top->pt_n_credit = bits() & 0xFF;
}

int Bench::run() {
  while (!failed) {
    step();
    if (context->gotError() || context->gotFinish()) fail("FAIL: the simulation stopped on an assertion");
    if (failed) break;
    if (finish_at != 0 && cycle >= finish_at) break;
    if (cycle > options.max_cycles) {
      fail("FAIL: the run passed its limit of cycles");
      break;
    }
  }
  top->final();

  std::printf("counts: cycles %" PRIu64 " input %" PRIu64 " output %" PRIu64 " tuser %" PRIu64 " tlast %" PRIu64
              " reads %" PRIu64 " read_errors %" PRIu64 " writes %" PRIu64 " write_errors %" PRIu64
              " applies_in_reset %" PRIu64 " copies %" PRIu64 " irq_edges %" PRIu64 " stripes %" PRIu64
              " core_resets %" PRIu64 " axil_resets %" PRIu64 " both_resets %" PRIu64 "\n",
              cycle, input_samples, output_samples, output_users, output_lasts, register_reads, read_errors,
              register_writes, write_errors, applies_in_reset, apply_copies, irq_edges, stripes_completed,
              resets_core, resets_axil, resets_both);
  std::printf("%s seed %" PRIu64 "\n", failed ? "FAIL" : "PASS", options.seed);
  return failed ? 1 : 0;
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; i++) {
    std::string name = argv[i];
    if (name.rfind("+verilator", 0) == 0) continue;
    if (i + 1 >= argc) return false;
    std::string value = argv[++i];
    if (name == "--seed") {
      options.seed = std::strtoull(value.c_str(), nullptr, 0);
    } else if (name == "--widths") {
      options.widths.clear();
      if (value == "all") {
        for (int width = 64; width <= 512; width += 32) options.widths.push_back(width);
      } else {
        for (char* text = &value[0]; *text;) {
          options.widths.push_back(static_cast<int>(std::strtol(text, &text, 10)));
          if (*text == ',') text++;
        }
      }
    } else if (name == "--heights") {
      std::size_t dash = value.find('-');
      options.height_min = std::atoi(value.substr(0, dash).c_str());
      options.height_max = dash == std::string::npos ? options.height_min : std::atoi(value.substr(dash + 1).c_str());
    } else if (name == "--stripes") {
      options.stripes = std::atoi(value.c_str());
    } else if (name == "--resets") {
      options.resets = std::atoi(value.c_str());
    } else if (name == "--reset-kinds") {
      options.reset_kinds.clear();
      std::size_t start = 0;
      while (start <= value.size()) {
        std::size_t comma = value.find(',', start);
        std::string kind = value.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        if (kind == "core") {
          options.reset_kinds.push_back(RESET_CORE);
        } else if (kind == "axil") {
          options.reset_kinds.push_back(RESET_AXIL);
        } else if (kind == "both") {
          options.reset_kinds.push_back(RESET_BOTH);
        } else if (kind == "apply") {
          options.reset_kinds.push_back(RESET_CORE_AT_APPLY);
        } else {
          return false;
        }
        if (comma == std::string::npos) break;
        start = comma + 1;
      }
    } else if (name == "--gap") {
      options.gap = std::atoi(value.c_str());
    } else if (name == "--stall") {
      options.stall = std::atoi(value.c_str());
    } else if (name == "--long-stalls") {
      options.long_stalls = std::atoi(value.c_str()) != 0;
    } else if (name == "--traffic") {
      options.traffic = std::atoi(value.c_str());
    } else if (name == "--errors") {
      options.errors = std::atoi(value.c_str());
    } else if (name == "--races") {
      options.races = std::atoi(value.c_str());
    } else if (name == "--changes") {
      options.changes = std::atoi(value.c_str());
    } else if (name == "--assertions") {
      options.assertions = std::atoi(value.c_str()) != 0;
    } else if (name == "--max-cycles") {
      options.max_cycles = std::strtoull(value.c_str(), nullptr, 0);
    } else {
      return false;
    }
  }
  if (options.widths.empty()) {
    for (int width = 64; width <= 512; width += 32) options.widths.push_back(width);
  }
  for (int width : options.widths) {
    if (width < 64 || width > 512 || width % 32 != 0) return false;
  }
  return options.height_min >= 8 && options.height_max <= 8192 && options.height_min <= options.height_max
         && options.height_min % 8 == 0 && options.height_max % 8 == 0 && options.stripes > 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    std::fprintf(stderr,
                 "usage: eaw_diff [--seed N] [--widths all|W,W...] [--heights LO-HI] [--stripes N] [--resets N]\n"
                 "                [--reset-kinds core,axil,both,apply]\n"
                 "                [--gap PCT] [--stall PCT] [--long-stalls 0|1] [--traffic PCT] [--errors PCT]\n"
                 "                [--changes PCT] [--races PCT] [--assertions 0|1] [--max-cycles N]\n");
    return 2;
  }
  Bench bench(options);
  return bench.run();
}
