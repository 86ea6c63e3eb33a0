// ============================================================================
// podem.cpp   PODEM search over the capture model
// ============================================================================

#include "podem.h"

#include <algorithm>

namespace {

const uint32_t INF = 100000000;

inline Word toWord(uint8_t v) { return v == 2 ? Word{0, 0} : v ? Word{1, 0} : Word{0, 1}; }
inline uint8_t fromWord(const Word &w) { return (w.hi & 1) ? 1 : (w.lo & 1) ? 0 : 2; }

Primes primeImplicants(const Function &f) {
  Primes p;
  int n = f.inputs;
  unsigned count = 1;
  for (int k = 0; k < n; ++k) count *= 3;
  std::vector<CubeTerm> implicants[2];
  for (unsigned code = 0; code < count; ++code) {
    uint8_t care = 0, value = 0;
    unsigned c = code;
    for (int k = 0; k < n; ++k, c /= 3) {
      if (c % 3 == 0) continue;
      care |= 1 << k;
      if (c % 3 == 2) value |= 1 << k;
    }
    int seen = 0;
    for (unsigned mt = 0; mt < (1u << n); ++mt) {
      if ((mt & care) != value) continue;
      seen |= 1 << (int)f.evalBool(mt);
    }
    if (seen == 1 || seen == 2) implicants[seen == 2].push_back({care, value});
  }
  for (int v = 0; v < 2; ++v) {
    for (auto &t : implicants[v]) {
      bool prime = true;
      for (auto &o : implicants[v]) {
        if (o.care == t.care) continue;
        if ((o.care & t.care) == o.care && (t.value & o.care) == o.value) {
          prime = false;
          break;
        }
      }
      if (prime) p.of[v].push_back(t);
    }
  }
  return p;
}

}  // namespace

Podem::Podem(const Model &model, const std::vector<uint8_t> &constAll) : m(model), constant(constAll) {
  for (auto &f : m.functions) primes.push_back(primeImplicants(f));
  int n = m.nets;
  cc[0].assign(n, INF);
  cc[1].assign(n, INF);
  for (int net = 0; net < n; ++net) {
    switch (m.source[net]) {
      case SRC_PI:
      case SRC_STATE:
        cc[0][net] = cc[1][net] = 1;
        break;
      case SRC_CONST:
        cc[m.constValue[net]][net] = 0;
        break;
      default:
        break;
    }
  }
  for (int g : m.order) {
    const Gate &gate = m.gates[g];
    for (int v = 0; v < 2; ++v) {
      uint32_t best = INF;
      for (auto &t : primes[gate.function].of[v]) {
        uint64_t cost = 1;
        for (size_t k = 0; k < gate.in.size(); ++k)
          if (t.care >> k & 1) cost += cc[t.value >> k & 1][gate.in[k]];
        best = (uint32_t)std::min<uint64_t>(best, cost);
      }
      cc[v][gate.out] = std::min(best, INF);
    }
  }
  xCone.assign(n, 0);
  for (int x : m.xSources) xCone[x] = 1;
  for (int g : m.order)
    for (int in : m.gates[g].in)
      if (xCone[in]) xCone[m.gates[g].out] = 1;
  co.assign(n, INF);
  for (auto &o : m.observes) co[o.net] = 0;
  for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
    const Gate &gate = m.gates[*it];
    if (co[gate.out] >= INF) continue;
    for (size_t k = 0; k < gate.in.size(); ++k) {
      uint64_t side = 0;
      for (size_t j = 0; j < gate.in.size(); ++j)
        if (j != k) side += std::min(cc[0][gate.in[j]], cc[1][gate.in[j]]);
      uint64_t cost = co[gate.out] + 1 + std::min<uint64_t>(side, INF);
      co[gate.in[k]] = (uint32_t)std::min<uint64_t>(co[gate.in[k]], cost);
    }
  }
  good.assign(n, 2);
  faulty.assign(n, 2);
  visit.assign(n, 0);
  queued.assign(m.gates.size(), 0);
  buckets.assign(m.levels + 1, {});
  setFixed({}, {});
}

void Podem::setFixed(const std::vector<int> &nets, const std::vector<uint8_t> &values) {
  fixedNets = nets;
  fixedValues = values;
  baseGood.assign(m.nets, 2);
  for (int net = 0; net < m.nets; ++net)
    if (m.source[net] == SRC_CONST) baseGood[net] = m.constValue[net];
  for (size_t k = 0; k < nets.size(); ++k) baseGood[nets[k]] = values[k];
  Word in[8];
  for (int g : m.order) {
    const Gate &gate = m.gates[g];
    for (size_t k = 0; k < gate.in.size(); ++k) in[k] = toWord(baseGood[gate.in[k]]);
    baseGood[gate.out] = fromWord(m.functions[gate.function].eval(in));
  }
}

void Podem::evalGate(int g, uint8_t &outGood, uint8_t &outFaulty) {
  const Gate &gate = m.gates[g];
  const Function &f = m.functions[gate.function];
  Word ig[8], ifa[8];
  bool same = true;
  for (size_t k = 0; k < gate.in.size(); ++k) {
    ig[k] = toWord(good[gate.in[k]]);
    ifa[k] = toWord(faulty[gate.in[k]]);
    if (good[gate.in[k]] != faulty[gate.in[k]]) same = false;
  }
  for (auto &b : fault->site.branches)
    if (b.first == g) {
      ifa[b.second] = toWord((uint8_t)fault->stuck);
      same = false;
    }
  outGood = fromWord(f.eval(ig));
  outFaulty = same ? outGood : fromWord(f.eval(ifa));
  if (gate.out == fault->site.net) outFaulty = (uint8_t)fault->stuck;
}

void Podem::propagate(std::vector<int> &seeds) {
  ++queueStamp;
  int low = m.levels + 1, high = -1;
  auto schedule = [&](int g) {
    if (queued[g] == queueStamp) return;
    queued[g] = queueStamp;
    int level = m.gates[g].level;
    buckets[level].push_back(g);
    low = std::min(low, level);
    high = std::max(high, level);
  };
  for (int g : seeds) schedule(g);
  for (int level = low; level <= high; ++level) {
    auto &bucket = buckets[level];
    for (size_t q = 0; q < bucket.size(); ++q) {
      int g = bucket[q];
      uint8_t og, of;
      evalGate(g, og, of);
      int out = m.gates[g].out;
      if (og == good[out] && of == faulty[out]) continue;
      trail.push_back(out);
      trail.push_back(good[out] << 4 | faulty[out]);
      good[out] = og;
      faulty[out] = of;
      for (auto &fo : m.fanout[out]) schedule(fo.first);
    }
    bucket.clear();
  }
}

void Podem::assign(int net, uint8_t v) {
  trail.push_back(net);
  trail.push_back(good[net] << 4 | faulty[net]);
  good[net] = v;
  faulty[net] = net == fault->site.net ? (uint8_t)fault->stuck : v;
  std::vector<int> seeds;
  for (auto &fo : m.fanout[net]) seeds.push_back(fo.first);
  propagate(seeds);
}

void Podem::undo(size_t mark) {
  while (trail.size() > mark) {
    int packed = trail.back();
    trail.pop_back();
    int net = trail.back();
    trail.pop_back();
    good[net] = packed >> 4;
    faulty[net] = packed & 15;
  }
}

bool Podem::siteValue(int &net) const {
  if (fault->site.net >= 0) {
    net = fault->site.net;
    return true;
  }
  if (fault->site.branches.empty()) return false;
  auto &b = fault->site.branches[0];
  net = m.gates[b.first].in[b.second];
  return true;
}

bool Podem::xPath(int net) {
  // Depth-first over nets still unknown in either machine
  std::vector<int> stack = {net};
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    int obs = m.observeOfNet[n];
    if (obs >= 0) {
      int d = m.observes[obs].domain;
      if (d < 0 || domain < 0 || d == domain) return true;
    }
    for (auto &fo : m.fanout[n]) {
      int out = m.gates[fo.first].out;
      if (visit[out] == visitStamp) continue;
      visit[out] = visitStamp;
      if (good[out] == 2 || faulty[out] == 2) stack.push_back(out);
    }
  }
  return false;
}

namespace {
struct Candidate {
  uint32_t cost;
  int gate;
};
}  // namespace

// Returns 1 with a fault effect at an allowed observation point and -1
// where no test remains
int Podem::status() {
  int site;
  if (!siteValue(site)) return -1;
  if (good[site] == (uint8_t)fault->stuck) return -1;
  if (good[site] == 2) return 0;
  ++visitStamp;
  std::vector<int> work;
  std::vector<Candidate> frontier;
  auto consider = [&](int g) {
    int out = m.gates[g].out;
    if (good[out] != 2 && faulty[out] != 2) {
      if (good[out] != faulty[out] && visit[out] != visitStamp) {
        visit[out] = visitStamp;
        work.push_back(out);
      }
      return;
    }
    frontier.push_back({co[out], g});
  };
  if (fault->site.net >= 0) {
    if (faulty[site] != 2 && faulty[site] != good[site]) {
      visit[site] = visitStamp;
      work.push_back(site);
    }
  } else {
    for (auto &b : fault->site.branches) consider(b.first);
  }
  for (size_t k = 0; k < work.size(); ++k) {
    int n = work[k];
    int obs = m.observeOfNet[n];
    if (obs >= 0) {
      int d = m.observes[obs].domain;
      if (d < 0 || domain < 0 || d == domain) {
        foundDomain = d;
        return 1;
      }
    }
    for (auto &fo : m.fanout[n]) consider(fo.first);
  }
  std::sort(frontier.begin(), frontier.end(), [](const Candidate &a, const Candidate &b) {
    return a.cost != b.cost ? a.cost < b.cost : a.gate < b.gate;
  });
  // Up to four frontier gates with a path of unknown values to an output
  frontierGates.clear();
  frontierTruncated = false;
  for (auto &c : frontier) {
    if (std::find(frontierGates.begin(), frontierGates.end(), c.gate) != frontierGates.end()) continue;
    if (frontierGates.size() == 4) {
      frontierTruncated = true;
      break;
    }
    ++visitStamp;
    if (xPath(m.gates[c.gate].out)) frontierGates.push_back(c.gate);
  }
  return frontierGates.empty() ? -1 : 0;
}

bool Podem::objective(int &net, uint8_t &value) {
  int site;
  siteValue(site);
  if (good[site] == 2) {
    net = site;
    value = (uint8_t)(fault->stuck ^ 1);
    return true;
  }
  bool unresolved = false;
  for (int g : frontierGates) {
    const Gate &gate = m.gates[g];
    const Function &f = m.functions[gate.function];
    int bestInput = -1;
    uint8_t bestValue = 0;
    uint64_t bestCost = ~0ULL;
    for (size_t j = 0; j < gate.in.size(); ++j) {
      int in = gate.in[j];
      if (good[in] != 2) {
        if (faulty[in] == 2 && in != fault->site.net) unresolved = true;
        continue;
      }
      bool forcedBranch = false;
      for (auto &b : fault->site.branches)
        if (b.first == g && b.second == (int)j) forcedBranch = true;
      if (forcedBranch) continue;
      for (uint8_t b = 0; b < 2; ++b) {
        if (cc[b][in] >= INF) {
          if (xCone[in]) xInvolved = true;
          continue;
        }
        Word ig[8], ifa[8];
        for (size_t k = 0; k < gate.in.size(); ++k) {
          ig[k] = toWord(k == j ? b : good[gate.in[k]]);
          ifa[k] = toWord(k == j ? (in == fault->site.net ? (uint8_t)fault->stuck : b) : faulty[gate.in[k]]);
        }
        for (auto &br : fault->site.branches)
          if (br.first == g) ifa[br.second] = toWord((uint8_t)fault->stuck);
        uint8_t og = fromWord(f.eval(ig)), of = fromWord(f.eval(ifa));
        if (og != 2 && of != 2 && og == of) continue;
        uint64_t cost = cc[b][in] + ((og != 2 && of != 2) ? 0 : INF);
        if (cost < bestCost) {
          bestCost = cost;
          bestInput = in;
          bestValue = b;
        }
      }
    }
    if (bestInput >= 0) {
      net = bestInput;
      value = bestValue;
      return true;
    }
  }
  if (unresolved || frontierTruncated) incomplete = true;
  return false;
}

bool Podem::backtrace(int &net, uint8_t &value) {
  for (int steps = 0; steps < 100000; ++steps) {
    switch (m.source[net]) {
      case SRC_PI:
      case SRC_STATE:
        return good[net] == 2;
      case SRC_X:
        xInvolved = true;
        return false;
      case SRC_GATE:
        break;
      default:
        return false;
    }
    const Gate &gate = m.gates[m.sourceIndex[net]];
    const Primes &p = primes[gate.function];
    const CubeTerm *best = nullptr;
    uint64_t bestCost = ~0ULL;
    bool sawX = false;
    for (auto &t : p.of[value]) {
      uint64_t cost = 0;
      bool possible = true;
      for (size_t k = 0; k < gate.in.size(); ++k) {
        if (!(t.care >> k & 1)) continue;
        uint8_t want = t.value >> k & 1;
        uint8_t have = good[gate.in[k]];
        if (have == 2) {
          cost += cc[want][gate.in[k]];
          if (cc[want][gate.in[k]] >= INF && xCone[gate.in[k]]) sawX = true;
        } else if (have != want) {
          possible = false;
          break;
        }
      }
      if (possible && cost < bestCost) {
        bestCost = cost;
        best = &t;
      }
    }
    int choice = -1;
    if (best && bestCost < INF) {
      uint32_t hardest = 0;
      for (size_t k = 0; k < gate.in.size(); ++k) {
        if (!(best->care >> k & 1) || good[gate.in[k]] != 2) continue;
        uint32_t cost = cc[best->value >> k & 1][gate.in[k]];
        if (choice < 0 || cost > hardest) {
          choice = (int)k;
          hardest = cost;
        }
      }
      if (choice >= 0) {
        value = best->value >> choice & 1;
        net = gate.in[choice];
        continue;
      }
    }
    // No implicant fits, or three-valued simulation leaves the output
    // unknown although one holds: follow any unknown input
    uint32_t cheapest = INF;
    for (size_t k = 0; k < gate.in.size(); ++k) {
      int in = gate.in[k];
      if (good[in] != 2) continue;
      if (xCone[in]) sawX = true;
      uint32_t cost = std::min(cc[0][in], cc[1][in]);
      if (cost < cheapest) {
        cheapest = cost;
        choice = (int)k;
        value = cc[0][in] <= cc[1][in] ? 0 : 1;
      }
    }
    if (choice < 0) {
      if (sawX) xInvolved = true;
      else incomplete = true;
      return false;
    }
    net = gate.in[choice];
  }
  incomplete = true;
  return false;
}

PodemResult Podem::generate(const Fault &f, int allowedDomain, int limit, std::vector<std::pair<int, uint8_t>> &cube) {
  fault = &f;
  domain = allowedDomain;
  foundDomain = -1;
  xInvolved = false;
  incomplete = false;
  backtracks = 0;
  good = baseGood;
  faulty = baseGood;
  trail.clear();
  cube.clear();

  // Fault injection
  std::vector<int> seeds;
  if (f.site.net >= 0) {
    faulty[f.site.net] = (uint8_t)f.stuck;
    for (auto &fo : m.fanout[f.site.net]) seeds.push_back(fo.first);
  }
  for (auto &b : f.site.branches) seeds.push_back(b.first);
  propagate(seeds);

  struct Decision {
    int net;
    uint8_t value;
    bool flipped;
    size_t mark;
  };
  std::vector<Decision> stack;
  while (true) {
    int st = status();
    if (st == 1) {
      for (auto &d : stack) cube.push_back({d.net, d.value});
      return PODEM_TEST;
    }
    if (st == 0) {
      int net;
      uint8_t value;
      if (objective(net, value) && backtrace(net, value)) {
        stack.push_back({net, value, false, trail.size()});
        assign(net, value);
        continue;
      }
    }
    while (!stack.empty() && stack.back().flipped) {
      undo(stack.back().mark);
      stack.pop_back();
    }
    if (stack.empty()) return xInvolved ? PODEM_XBLOCKED : incomplete ? PODEM_ABORT : PODEM_UNTESTABLE;
    if (++backtracks > limit) return PODEM_ABORT;
    Decision &d = stack.back();
    undo(d.mark);
    d.value ^= 1;
    d.flipped = true;
    assign(d.net, d.value);
  }
}
