// ============================================================================
// sim.cpp   Bit-parallel good-machine and fault simulation
// ============================================================================

#include "sim.h"
#include "structure.h"

#include <algorithm>
#include <thread>

static const Word ZERO{0, ~0ULL};
static const Word ONE{~0ULL, 0};
static const Word UNKNOWN{0, 0};

// ----------------------------------------------------------------------------
// SRAM outputs set at the last shift edge
// ----------------------------------------------------------------------------

namespace {

Word select(const Word &s, const Word &a1, const Word &a0) {
  return {(s.hi & a1.hi) | (s.lo & a0.hi) | (a1.hi & a0.hi), (s.hi & a1.lo) | (s.lo & a0.lo) | (a1.lo & a0.lo)};
}

// A write with REN high passes DIN to DOUT where the bit mask is high; every
// other case leaves DOUT at a value the model does not know
template <class Value>
void writeThrough(const Sram &sram, Value value, Word *out) {
  Word bist = value(sram.bistEnable);
  Word men = select(bist, value(sram.enable[1]), value(sram.enable[0]));
  Word wen = select(bist, value(sram.write[1]), value(sram.write[0]));
  Word ren = select(bist, value(sram.read[1]), value(sram.read[0]));
  uint64_t write = men.hi & wen.hi & ren.hi;
  for (int n : sram.clockEnables) write &= value(n).hi;
  for (size_t b = 0; b < sram.out.size(); ++b) {
    Word mask = select(bist, value(sram.mask[1][b]), value(sram.mask[0][b]));
    Word data = select(bist, value(sram.data[1][b]), value(sram.data[0][b]));
    uint64_t known = write & mask.hi;
    out[b] = {data.hi & known, data.lo & known};
  }
}

}  // namespace

Simulator::Simulator(const Model &model) : m(model), good(model.nets), shift(model.nets) {
  shiftFrom.assign(m.states.size(), -2);
  shiftFlip.assign(m.states.size(), 0);
  size_t shifts = 0;
  for (auto &c : m.chains) shifts = std::max(shifts, c.cells.size());
  for (auto &c : m.chains) {
    size_t length = c.cells.size();
    int parity = 0;
    for (size_t k = 0; k < length; ++k) {
      parity ^= c.cells[k].inverted;
      int s = c.cells[k].state;
      if (k + 1 < length) {
        shiftFrom[s] = c.cells[k + 1].state;
        shiftFlip[s] = c.cells[k + 1].inverted;
      } else if (length < shifts) {
        shiftFrom[s] = -1;
        shiftFlip[s] = (uint8_t)parity;
      }
    }
  }
  inputChain.assign(m.freeInputs.size(), -1);
  for (size_t k = 0; k < m.freePorts.size(); ++k)
    for (size_t c = 0; c < m.chains.size(); ++c)
      if (m.chains[c].scanIn == m.freePorts[k]) inputChain[k] = (int)c;
}

// Shift cycle with the pads of the load procedure: scan_en high, each scan
// input at the bit of its last shift, the other free inputs low. A chain as
// long as the load holds a bit of the previous unload at its end, which is
// left unknown.
void Simulator::loadShift(const std::vector<const Pattern *> &block) {
  for (int n = 0; n < m.nets; ++n) {
    Word &w = shift[n];
    switch (m.source[n]) {
      case SRC_CONST:
        w = n == m.scanEnable || m.constValue[n] ? ONE : ZERO;
        break;
      case SRC_PI: {
        int c = inputChain[m.sourceIndex[n]];
        if (c < 0) {
          w = ZERO;
          break;
        }
        const ChainCell &head = m.chains[c].cells[0];
        uint64_t bits = 0;
        for (int b = 0; b < count; ++b)
          if (block[b]->state[head.state] ^ head.inverted) bits |= 1ULL << b;
        w = {bits, ~bits & valid};
        break;
      }
      case SRC_STATE: {
        int s = m.sourceIndex[n];
        int from = shiftFrom[s];
        if (from == -2) {
          w = UNKNOWN;
        } else if (from == -1) {
          w = shiftFlip[s] ? Word{valid, 0} : Word{0, valid};
        } else {
          uint64_t bits = 0;
          for (int b = 0; b < count; ++b)
            if (block[b]->state[from] ^ shiftFlip[s]) bits |= 1ULL << b;
          w = {bits, ~bits & valid};
        }
        break;
      }
      default:
        w = UNKNOWN;
        break;
    }
  }
  Word in[8];
  for (int g : m.order) {
    const Gate &gate = m.gates[g];
    for (size_t k = 0; k < gate.in.size(); ++k) in[k] = shift[gate.in[k]];
    shift[gate.out] = m.functions[gate.function].eval(in);
  }
  sramKnown = false;
  std::vector<Word> out;
  auto value = [&](int n) { return n < 0 ? UNKNOWN : shift[n]; };
  for (auto &sram : m.srams) {
    out.assign(sram.out.size(), UNKNOWN);
    writeThrough(sram, value, out.data());
    for (size_t b = 0; b < sram.out.size(); ++b) {
      int n = sram.out[b];
      if (n < 0) continue;
      good[n] = {out[b].hi & valid, out[b].lo & valid};
      if (good[n].hi | good[n].lo) sramKnown = true;
    }
  }
}

void Simulator::load(const std::vector<const Pattern *> &block) {
  count = (int)block.size();
  valid = count == 64 ? ~0ULL : ((1ULL << count) - 1);
  for (int d = 0; d < DOMAINS; ++d) domainMask[d] = 0;
  for (int b = 0; b < count; ++b) domainMask[block[b]->domain] |= 1ULL << b;
  for (int n = 0; n < m.nets; ++n) {
    switch (m.source[n]) {
      case SRC_CONST:
        good[n] = m.constValue[n] ? ONE : ZERO;
        break;
      case SRC_X:
      case SRC_NONE:
        good[n] = UNKNOWN;
        break;
      case SRC_PI: {
        uint64_t bits = 0;
        int k = m.sourceIndex[n];
        for (int b = 0; b < count; ++b)
          if (block[b]->inputs[k]) bits |= 1ULL << b;
        good[n] = {bits, ~bits & valid};
        break;
      }
      case SRC_STATE: {
        uint64_t bits = 0;
        int k = m.sourceIndex[n];
        for (int b = 0; b < count; ++b)
          if (block[b]->state[k]) bits |= 1ULL << b;
        good[n] = {bits, ~bits & valid};
        break;
      }
      default:
        break;
    }
  }
  loadShift(block);
}

void Simulator::run() {
  Word in[8];
  for (int g : m.order) {
    const Gate &gate = m.gates[g];
    for (size_t k = 0; k < gate.in.size(); ++k) in[k] = good[gate.in[k]];
    good[gate.out] = m.functions[gate.function].eval(in);
  }
}

uint64_t Simulator::observeMask(int observe) const {
  int d = m.observes[observe].domain;
  return d < 0 ? valid : domainMask[d];
}

// ----------------------------------------------------------------------------
// Fault propagation, one fault at a time over 64 patterns
// ----------------------------------------------------------------------------

struct Propagator {
  const Model &m;
  std::vector<Word> value;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<std::vector<int>> buckets;
  std::vector<std::pair<int, Word>> extra;
  std::vector<Word> faulty;
  uint32_t now = 0;

  explicit Propagator(const Model &model)
      : m(model), value(model.nets), stamp(model.nets, 0), queued(model.gates.size(), 0), buckets(model.levels + 1) {}

  // Events from the fault site and the changed nets in extra over the base
  // values; observe points count only where a simulator is given
  uint64_t propagate(const std::vector<Word> &base, const Site &site, const Word &forced, const Simulator *sim) {
    ++now;
    uint64_t detected = 0;
    int low = m.levels + 1, high = -1;
    auto schedule = [&](int g) {
      if (queued[g] == now) return;
      queued[g] = now;
      int level = m.gates[g].level;
      buckets[level].push_back(g);
      low = std::min(low, level);
      high = std::max(high, level);
    };
    auto setNet = [&](int n, const Word &w) {
      value[n] = w;
      stamp[n] = now;
      int obs = sim ? m.observeOfNet[n] : -1;
      if (obs >= 0) {
        const Word &g = base[n];
        detected |= ((g.hi & w.lo) | (g.lo & w.hi)) & sim->observeMask(obs);
      }
      for (auto &fo : m.fanout[n]) schedule(fo.first);
    };
    if (site.net >= 0 && base[site.net] != forced) setNet(site.net, forced);
    for (auto &b : site.branches) schedule(b.first);
    for (auto &e : extra)
      if (e.first != site.net && base[e.first] != e.second) setNet(e.first, e.second);
    Word in[8];
    for (int level = low; level <= high; ++level) {
      auto &bucket = buckets[level];
      for (size_t q = 0; q < bucket.size(); ++q) {
        int g = bucket[q];
        const Gate &gate = m.gates[g];
        if (gate.out == site.net) continue;
        for (size_t k = 0; k < gate.in.size(); ++k) {
          int n = gate.in[k];
          in[k] = stamp[n] == now ? value[n] : base[n];
        }
        for (auto &b : site.branches)
          if (b.first == g) in[b.second] = forced;
        Word out = m.functions[gate.function].eval(in);
        int o = gate.out;
        Word before = stamp[o] == now ? value[o] : base[o];
        if (out != before) setNet(o, out);
      }
      bucket.clear();
      if (level == high) break;
    }
    for (int level = low; level <= high; ++level) buckets[level].clear();
    return detected;
  }

  // SRAM outputs of the faulty machine: unknown where the fault can act on
  // the shift itself, from the faulty shift cycle where it reaches the SRAM
  // inputs only
  uint64_t run(const Simulator &sim, const Site &site, int stuck) {
    Word forced = stuck ? ONE : ZERO;
    extra.clear();
    uint8_t cone = sim.sramKnown ? siteCone(m, site) : 0;
    if (cone & CONE_SHIFT) {
      for (auto &sram : m.srams)
        for (int n : sram.out)
          if (n >= 0 && (sim.good[n].hi | sim.good[n].lo)) extra.push_back({n, UNKNOWN});
    } else if (cone & CONE_SRAM) {
      propagate(sim.shift, site, forced, nullptr);
      auto shifted = [&](int n) {
        if (n < 0) return UNKNOWN;
        if (site.net == n) return forced;
        return stamp[n] == now ? value[n] : sim.shift[n];
      };
      for (auto &sram : m.srams) {
        faulty.assign(sram.out.size(), UNKNOWN);
        writeThrough(sram, shifted, faulty.data());
        for (size_t b = 0; b < sram.out.size(); ++b) {
          int n = sram.out[b];
          if (n < 0) continue;
          Word w{faulty[b].hi & sim.valid, faulty[b].lo & sim.valid};
          if (w != sim.good[n]) extra.push_back({n, w});
        }
      }
    }
    if (extra.empty() && site.net >= 0 && sim.good[site.net] == forced) return 0;
    return propagate(sim.good, site, forced, &sim) & sim.valid;
  }
};

void FaultSimulator::detect(const Simulator &sim, const std::vector<const Site *> &sites, const std::vector<int> &stuck,
                            std::vector<uint64_t> &masks) {
  masks.assign(sites.size(), 0);
  int workers = std::max(1, std::min(threads, (int)sites.size() / 64 + 1));
  if ((int)pool.size() < workers)
    while ((int)pool.size() < workers) pool.emplace_back(new Propagator(m));
  auto work = [&](int w) {
    Propagator &p = *pool[w];
    for (size_t i = w; i < sites.size(); i += workers) masks[i] = p.run(sim, *sites[i], stuck[i]);
  };
  if (workers == 1) {
    work(0);
    return;
  }
  std::vector<std::thread> running;
  for (int w = 0; w < workers; ++w) running.emplace_back(work, w);
  for (auto &t : running) t.join();
}

FaultSimulator::FaultSimulator(const Model &model, int threads) : m(model), threads(threads) {}
FaultSimulator::~FaultSimulator() = default;
