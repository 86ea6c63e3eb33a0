// ============================================================================
// sim.cpp   Bit-parallel good-machine and fault simulation
// ============================================================================

#include "sim.h"

#include <algorithm>
#include <thread>

static const Word ZERO{0, ~0ULL};
static const Word ONE{~0ULL, 0};
static const Word UNKNOWN{0, 0};

Simulator::Simulator(const Model &model) : m(model), good(model.nets) {}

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
  uint32_t now = 0;

  explicit Propagator(const Model &model)
      : m(model), value(model.nets), stamp(model.nets, 0), queued(model.gates.size(), 0), buckets(model.levels + 1) {}

  uint64_t run(const Simulator &sim, const Site &site, int stuck) {
    ++now;
    const std::vector<Word> &good = sim.good;
    uint64_t detected = 0;
    Word forced = stuck ? ONE : ZERO;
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
      int obs = m.observeOfNet[n];
      if (obs >= 0) {
        const Word &g = good[n];
        detected |= ((g.hi & w.lo) | (g.lo & w.hi)) & sim.observeMask(obs);
      }
      for (auto &fo : m.fanout[n]) schedule(fo.first);
    };
    if (site.net >= 0) {
      if (good[site.net] == forced) return 0;
      setNet(site.net, forced);
    }
    for (auto &b : site.branches) schedule(b.first);
    Word in[8];
    for (int level = low; level <= high; ++level) {
      auto &bucket = buckets[level];
      for (size_t q = 0; q < bucket.size(); ++q) {
        int g = bucket[q];
        const Gate &gate = m.gates[g];
        if (gate.out == site.net) continue;
        for (size_t k = 0; k < gate.in.size(); ++k) {
          int n = gate.in[k];
          in[k] = stamp[n] == now ? value[n] : good[n];
        }
        for (auto &b : site.branches)
          if (b.first == g) in[b.second] = forced;
        Word out = m.functions[gate.function].eval(in);
        int o = gate.out;
        Word before = stamp[o] == now ? value[o] : good[o];
        if (out != before) setNet(o, out);
      }
      bucket.clear();
      if (level == high) break;
    }
    for (int level = low; level <= high; ++level) buckets[level].clear();
    return detected & sim.valid;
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
