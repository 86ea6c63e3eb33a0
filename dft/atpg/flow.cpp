// ============================================================================
// flow.cpp   Random, deterministic and compaction phases
// ============================================================================

#include "flow.h"
#include "podem.h"
#include "sim.h"
#include "structure.h"

#include <algorithm>
#include <filesystem>
#include <thread>

uint64_t Flow::next() { return mix(seed * 0x100000001b3ULL + random++); }

double Flow::elapsed() const {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

namespace {

bool hasSite(const Fault &f) { return f.site.net >= 0 || !f.site.branches.empty(); }

Pattern randomPattern(Flow &flow, const Model &m, int domain) {
  Pattern p;
  p.domain = domain;
  p.inputs.resize(m.freeInputs.size());
  p.state.resize(m.states.size());
  uint64_t bits = 0;
  int left = 0;
  auto bit = [&]() {
    if (!left) {
      bits = flow.next();
      left = 64;
    }
    --left;
    uint8_t b = bits & 1;
    bits >>= 1;
    return b;
  };
  for (auto &v : p.inputs) v = bit();
  for (auto &v : p.state) v = bit();
  return p;
}

// Detection masks of the live faults over a block
void simulateBlock(FaultSimulator &fsim, Simulator &sim, const std::vector<const Pattern *> &block, FaultList &fl,
                   const std::vector<int> &live, std::vector<uint64_t> &masks) {
  sim.load(block);
  sim.run();
  std::vector<const Site *> sites;
  std::vector<int> stuck;
  for (int rep : live) {
    sites.push_back(&fl.faults[rep].site);
    stuck.push_back(fl.faults[rep].stuck);
  }
  fsim.detect(sim, sites, stuck, masks);
}

}  // namespace

// ----------------------------------------------------------------------------
// Structural classes of faults the patterns leave
// ----------------------------------------------------------------------------

namespace {

struct Reach {
  std::vector<uint8_t> observed, sram, any;
};

bool sensitizable(const Model &m, const Gate &gate, int k, const std::vector<uint8_t> &constant) {
  const Function &f = m.functions[gate.function];
  unsigned care = 0, value = 0;
  for (int j = 0; j < f.inputs; ++j) {
    if (j == k || constant[gate.in[j]] == 2) continue;
    care |= 1u << j;
    if (constant[gate.in[j]]) value |= 1u << j;
  }
  for (unsigned mt = 0; mt < (1u << f.inputs); ++mt) {
    if ((mt & care) != value || (mt >> k & 1)) continue;
    if (f.evalBool(mt) != f.evalBool(mt | 1u << k)) return true;
  }
  return false;
}

Reach reachability(const Model &m, const std::vector<uint8_t> &constant) {
  const Netlist &nl = *m.nl;
  Reach r;
  r.observed.assign(m.nets, 0);
  r.sram.assign(m.nets, 0);
  r.any.assign(m.nets, 0);
  for (auto &o : m.observes) r.observed[o.net] = r.any[o.net] = 1;
  for (size_t n = 0; n < nl.netNames.size(); ++n)
    for (auto &load : nl.loads[n]) {
      const Instance &inst = nl.instances[load.first];
      if (inst.kind == CELL_SRAM) r.sram[n] = r.any[n] = 1;
      if (inst.kind == CELL_SCANFF && (inst.pins[load.second].name == "CLK" || inst.pins[load.second].name == "RESET_B"))
        r.any[n] = 1;
    }
  for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
    const Gate &gate = m.gates[*it];
    int out = gate.out;
    for (size_t k = 0; k < gate.in.size(); ++k) {
      int in = gate.in[k];
      if (r.any[out]) r.any[in] = 1;
      if ((r.observed[out] || r.sram[out]) && sensitizable(m, gate, (int)k, constant)) {
        if (r.observed[out]) r.observed[in] = 1;
        if (r.sram[out]) r.sram[in] = 1;
      }
    }
  }
  return r;
}

struct SiteState {
  bool excited, observed, sram, any;
};

SiteState siteState(const Model &m, const Fault &f, const Reach &r, const std::vector<uint8_t> &constant) {
  SiteState s{false, false, false, false};
  if (f.site.net >= 0) {
    int n = f.site.net;
    s.excited = constant[n] != f.stuck;
    s.observed = r.observed[n];
    s.sram = r.sram[n];
    s.any = r.any[n];
    return s;
  }
  for (auto &b : f.site.branches) {
    const Gate &gate = m.gates[b.first];
    int in = gate.in[b.second];
    s.excited = s.excited || constant[in] != f.stuck;
    s.any = s.any || r.any[gate.out];
    if (sensitizable(m, gate, b.second, constant)) {
      s.observed = s.observed || r.observed[gate.out];
      s.sram = s.sram || r.sram[gate.out];
    }
  }
  return s;
}

}  // namespace

std::vector<int> classifyUndetected(const Model &m, FaultList &fl, const std::vector<uint8_t> &constAll,
                                    const std::vector<uint8_t> &constTie, const std::vector<int> &live) {
  Reach all = reachability(m, constAll);
  Reach tie = reachability(m, constTie);
  Reach free = reachability(m, std::vector<uint8_t>(m.nets, 2));
  std::vector<int> targets;
  for (int rep : live) {
    Fault &f = fl.faults[rep];
    SiteState a = siteState(m, f, all, constAll);
    SiteState t = siteState(m, f, tie, constTie);
    SiteState u = siteState(m, f, free, std::vector<uint8_t>(m.nets, 2));
    bool reachesOutput = u.observed || u.sram;
    if (!a.any)
      fl.setClass(rep, FC_UU, "no path to any observation point");
    else if (!t.excited)
      fl.setClass(rep, FC_TI, "tied to the stuck value");
    else if (!t.observed && !t.sram && reachesOutput)
      fl.setClass(rep, FC_TI, "blocked by a tied input");
    else if (!a.excited)
      fl.setClass(rep, f.shiftOnly ? FC_SH : FC_BL, f.shiftOnly ? "acts in shift only" : "held at the stuck value by the test constants");
    else if (!a.observed && f.shiftOnly)
      fl.setClass(rep, FC_SH, "acts in shift only");
    else if (!a.observed && a.sram) {
      uint8_t cone = siteCone(m, f.site);
      fl.setClass(rep, FC_SR, (cone & CONE_SHIFT)   ? "reaches SRAM inputs and acts on the shift"
                              : (cone & CONE_WRITE) ? "reaches SRAM data or enables, not seen"
                              : (cone & CONE_MASK)  ? "reaches SRAM bit masks only"
                                                    : "reaches SRAM address or delay inputs only");
    }
    else if (!a.observed && reachesOutput)
      fl.setClass(rep, FC_BL, "blocked by the test constants");
    else if (!a.observed)
      fl.setClass(rep, FC_SH, "reaches reset or clock pins only");
    else
      targets.push_back(rep);
  }
  // Reset and clock pins off the chain rules, which the model has no site for
  for (int rep : fl.classes) {
    Fault &f = fl.faults[rep];
    if (f.cls != FC_NONE || f.site.net >= 0 || !f.site.branches.empty()) continue;
    const Instance &inst = fl.nl.instances[f.inst];
    int net = inst.pins[f.pin].net;
    if (net >= 0 && constTie[net] == f.stuck)
      fl.setClass(rep, FC_TI, "tied to the stuck value");
    else if (net >= 0 && constAll[net] == f.stuck)
      fl.setClass(rep, FC_BL, "held at the stuck value by the test constants");
    else
      fl.setClass(rep, FC_SH, "asynchronous or clock pin, not in the capture model");
  }
  return targets;
}

// ----------------------------------------------------------------------------
// Deterministic patterns and cube merging
// ----------------------------------------------------------------------------

void Flow::deterministicPhase(Model &m, FaultList &fl, const std::vector<uint8_t> &constAll,
                              const std::vector<int> &targets) {
  // Targets in a seeded random order
  std::vector<int> live = targets;
  for (size_t k = live.size(); k > 1; --k) std::swap(live[k - 1], live[next() % k]);

  // Test cubes, one search per fault, spread over the threads
  struct Result {
    PodemResult result = PODEM_ABORT;
    int domain = -1;
    std::vector<std::pair<int, uint8_t>> cube;
  };
  std::vector<Result> results(live.size());
  auto search = [&](const std::vector<int> &indices, int limit) {
    int workers = std::max(1, std::min(threads, (int)indices.size()));
    auto work = [&](int w) {
      Podem podem(m, constAll);
      for (size_t k = w; k < indices.size(); k += workers) {
        Result &r = results[indices[k]];
        r.result = podem.generate(fl.faults[live[indices[k]]], -1, limit, r.cube);
        r.domain = podem.foundDomain;
      }
    };
    std::vector<std::thread> running;
    for (int w = 0; w < workers; ++w) running.emplace_back(work, w);
    for (auto &t : running) t.join();
  };
  std::vector<int> all(live.size());
  for (size_t k = 0; k < live.size(); ++k) all[k] = (int)k;
  search(all, backtrackLimit);
  std::vector<int> retry;
  for (size_t k = 0; k < live.size(); ++k)
    if (results[k].result == PODEM_ABORT) retry.push_back((int)k);
  note("search: " + std::to_string(live.size()) + " faults, " + std::to_string(retry.size()) +
       " again with " + std::to_string(backtrackLimit * 10) + " backtracks, " + std::to_string((int)elapsed()) + " s");
  search(retry, backtrackLimit * 10);

  long counts[4] = {0, 0, 0, 0};
  std::vector<int> tests;
  for (size_t k = 0; k < live.size(); ++k) {
    Result &r = results[k];
    counts[r.result]++;
    if (r.result == PODEM_UNTESTABLE)
      fl.setClass(live[k], FC_RE, "no test in a complete search");
    else if (r.result == PODEM_XBLOCKED)
      fl.setClass(live[k], FC_SR, "needs a known SRAM output");
    else if (r.result == PODEM_ABORT)
      fl.setClass(live[k], FC_AB, "search limit reached");
    else
      tests.push_back((int)k);
  }
  std::stable_sort(tests.begin(), tests.end(),
                   [&](int a, int b) { return results[a].cube.size() > results[b].cube.size(); });

  // Compatible cubes merged into one pattern, then fault simulation of
  // each block of 64 patterns drops what the random fill detects as well
  Simulator sim(m);
  FaultSimulator fsim(m, threads);
  int inputs = (int)m.freeInputs.size();
  std::vector<int8_t> value(inputs + m.states.size());
  std::vector<uint8_t> used(live.size(), 0);
  auto slot = [&](int net) { return m.source[net] == SRC_PI ? m.sourceIndex[net] : inputs + m.sourceIndex[net]; };
  size_t before = patterns.size();
  long missed = 0, merged = 0;
  size_t first = 0;
  while (true) {
    std::vector<Pattern> fresh;
    std::vector<int> aimed;
    while (fresh.size() < 64) {
      std::fill(value.begin(), value.end(), -1);
      int domain = -1;
      int cubes = 0;
      while (first < tests.size() && (used[tests[first]] || fl.faults[live[tests[first]]].cls != FC_NONE)) ++first;
      for (size_t t = first; t < tests.size(); ++t) {
        int k = tests[t];
        if (used[k] || fl.faults[live[k]].cls != FC_NONE) continue;
        Result &r = results[k];
        if (r.domain >= 0 && domain >= 0 && r.domain != domain) continue;
        bool fits = true;
        for (auto &c : r.cube) {
          int8_t v = value[slot(c.first)];
          if (v >= 0 && v != (int8_t)c.second) {
            fits = false;
            break;
          }
        }
        if (!fits) continue;
        for (auto &c : r.cube) value[slot(c.first)] = (int8_t)c.second;
        if (domain < 0) domain = r.domain;
        used[k] = 1;
        aimed.push_back(k);
        ++cubes;
      }
      if (!cubes) break;
      merged += cubes - 1;
      Pattern p = randomPattern(*this, m, domain < 0 ? DOM_CLK : domain);
      for (int i = 0; i < inputs; ++i)
        if (value[i] >= 0) p.inputs[i] = (uint8_t)value[i];
      for (size_t s = 0; s < m.states.size(); ++s)
        if (value[inputs + s] >= 0) p.state[s] = (uint8_t)value[inputs + s];
      fresh.push_back(p);
    }
    if (fresh.empty()) break;
    std::vector<int> open;
    for (int rep : live)
      if (fl.faults[rep].cls == FC_NONE || fl.faults[rep].cls == FC_AB) open.push_back(rep);
    std::vector<const Pattern *> block;
    for (auto &p : fresh) block.push_back(&p);
    std::vector<uint64_t> masks;
    simulateBlock(fsim, sim, block, fl, open, masks);
    int index[64];
    int credit[64] = {0};
    for (size_t i = 0; i < open.size(); ++i)
      if (masks[i]) credit[__builtin_ctzll(masks[i])]++;
    for (size_t b = 0; b < fresh.size(); ++b) {
      index[b] = -1;
      if (credit[b]) {
        index[b] = (int)patterns.size();
        patterns.push_back(fresh[b]);
      }
    }
    for (size_t i = 0; i < open.size(); ++i) {
      if (!masks[i]) continue;
      Fault &f = fl.faults[open[i]];
      f.cls = FC_DT;
      f.rule.clear();
      f.pattern = index[__builtin_ctzll(masks[i])];
    }
    for (int k : aimed)
      if (fl.faults[live[k]].cls != FC_DT) ++missed;
  }
  // A target its own cube did not detect in simulation is left undetected
  for (int rep : live)
    if (fl.faults[rep].cls == FC_NONE) fl.setClass(rep, FC_AB, "test cube not confirmed by simulation");
  counters["podem_tests"] = counts[PODEM_TEST];
  counters["podem_untestable"] = counts[PODEM_UNTESTABLE];
  counters["podem_x_blocked"] = counts[PODEM_XBLOCKED];
  counters["podem_aborted"] = counts[PODEM_ABORT];
  counters["cubes_merged"] = merged;
  counters["cubes_not_confirmed"] = missed;
  counters["deterministic_patterns"] = (long)(patterns.size() - before);
  note("deterministic: " + std::to_string(patterns.size() - before) + " patterns; search " +
       std::to_string(counts[0]) + " tests, " + std::to_string(counts[1]) + " untestable, " +
       std::to_string(counts[2]) + " X-blocked, " + std::to_string(counts[3]) + " aborted; " +
       std::to_string(merged) + " cubes merged, " + std::to_string(missed) + " not confirmed");
}

// ----------------------------------------------------------------------------
// Reverse-order compaction and the final fault simulation
// ----------------------------------------------------------------------------

void Flow::compact(Model &m, FaultList &fl) {
  Simulator sim(m);
  FaultSimulator fsim(m, threads);
  size_t original = patterns.size();
  // Reverse order first, then forward and reverse again until nothing drops
  for (int round = 0; round < 4; ++round) {
    bool reverse = round % 2 == 0;
    std::vector<int> live;
    for (int rep : fl.classes)
      if (fl.faults[rep].cls == FC_DT) live.push_back(rep);
    size_t count = patterns.size();
    std::vector<uint8_t> keep(count, 0);
    for (size_t done = 0; done < count && !live.empty(); done += 64) {
      std::vector<const Pattern *> block;
      std::vector<size_t> where;
      for (size_t k = done; k < count && k < done + 64; ++k) {
        size_t p = reverse ? count - 1 - k : k;
        block.push_back(&patterns[p]);
        where.push_back(p);
      }
      std::vector<uint64_t> masks;
      simulateBlock(fsim, sim, block, fl, live, masks);
      std::vector<int> remaining;
      for (size_t i = 0; i < live.size(); ++i) {
        if (masks[i])
          keep[where[__builtin_ctzll(masks[i])]] = 1;
        else
          remaining.push_back(live[i]);
      }
      live.swap(remaining);
    }
    if (!live.empty()) fail(std::to_string(live.size()) + " detected faults not found again in compaction");
    std::vector<Pattern> kept;
    for (size_t p = 0; p < count; ++p)
      if (keep[p]) kept.push_back(patterns[p]);
    bool changed = kept.size() != count;
    patterns.swap(kept);
    if (!changed && round > 0) break;
  }
  note("compaction: " + std::to_string(original) + " -> " + std::to_string(patterns.size()) + " patterns");
  counters["patterns_before_compaction"] = (long)original;
}

void Flow::finalSimulation(Model &m, FaultList &fl) {
  Simulator sim(m);
  FaultSimulator fsim(m, threads);
  std::vector<int> live;
  for (int rep : fl.classes) {
    Fault &f = fl.faults[rep];
    bool open = f.cls == FC_NONE || f.cls == FC_DT || f.cls == FC_AB || f.cls == FC_SR || f.cls == FC_RE ||
                f.cls == FC_BL || f.cls == FC_TI || f.cls == FC_SH;
    if (open && (f.site.net >= 0 || !f.site.branches.empty())) live.push_back(rep);
  }
  std::vector<int> before(fl.faults.size(), FC_NONE);
  for (int rep : live) before[rep] = fl.faults[rep].cls;
  for (int rep : live) fl.faults[rep].pattern = -1;
  std::vector<int> found(fl.faults.size(), -1);
  for (size_t start = 0; start < patterns.size() && !live.empty(); start += 64) {
    std::vector<const Pattern *> block;
    for (size_t p = start; p < patterns.size() && p < start + 64; ++p) block.push_back(&patterns[p]);
    std::vector<uint64_t> masks;
    simulateBlock(fsim, sim, block, fl, live, masks);
    std::vector<int> remaining;
    for (size_t i = 0; i < live.size(); ++i) {
      if (masks[i])
        found[live[i]] = (int)start + __builtin_ctzll(masks[i]);
      else
        remaining.push_back(live[i]);
    }
    live.swap(remaining);
  }
  long lost = 0, surprise = 0;
  for (int rep : fl.classes) {
    Fault &f = fl.faults[rep];
    if (found[rep] >= 0) {
      // A fault held off or redundant in capture may still act on the SRAM write at the
      // last shift edge, which the structural classes do not see
      bool shiftWrite = (f.cls == FC_BL || f.cls == FC_RE) && (siteCone(m, f.site) & CONE_SRAM);
      if ((f.cls == FC_RE || f.cls == FC_BL || f.cls == FC_TI) && !shiftWrite) ++surprise;
      if (f.cls != FC_DT) counters["detected_after_" + std::string(className[f.cls])]++;
      f.cls = FC_DT;
      f.rule.clear();
      f.pattern = found[rep];
    } else if (f.cls == FC_DT) {
      ++lost;
    }
  }
  if (lost) fail(std::to_string(lost) + " faults marked detected are not detected by the final pattern set");
  if (surprise) fail(std::to_string(surprise) + " faults proved untestable are detected by the final pattern set");
  long open = 0;
  for (int rep : fl.classes)
    if (fl.faults[rep].cls == FC_NONE) {
      fl.setClass(rep, FC_UD, "not targeted");
      ++open;
    }
  counters["not_targeted"] = open;
}
void Flow::run(Model &m, FaultList &fl, const std::vector<uint8_t> &constAll, const std::vector<uint8_t> &constTie,
               const std::string &out, const std::string &stage1, bool deterministic, int supplyPads) {
  Simulator sim(m);
  FaultSimulator fsim(m, threads);
  std::vector<int> live;
  for (int rep : fl.classes)
    if (fl.faults[rep].cls == FC_NONE && hasSite(fl.faults[rep])) live.push_back(rep);
  long boxFaults = 0, boxClasses = 0;
  for (auto &f : fl.faults) boxFaults += f.box;
  for (int rep : fl.classes) boxClasses += fl.faults[rep].box;
  note("faults: " + std::to_string(fl.faults.size() - boxFaults) + " standard cell (" +
       std::to_string(fl.classes.size() - boxClasses) + " collapsed), " + std::to_string(boxFaults) + " box, " +
       std::to_string(live.size()) + " to simulate");

  // Random patterns per capture clock, kept where they detect first
  double t0 = elapsed();
  bool active[DOMAINS] = {true, true, true};
  int strikes[DOMAINS] = {0, 0, 0};
  int blocks = 0;
  while ((active[0] || active[1] || active[2]) && !live.empty()) {
    for (int d = 0; d < DOMAINS; ++d) {
      if (!active[d]) continue;
      std::vector<Pattern> fresh;
      for (int b = 0; b < 64; ++b) fresh.push_back(randomPattern(*this, m, d));
      std::vector<const Pattern *> block;
      for (auto &p : fresh) block.push_back(&p);
      std::vector<uint64_t> masks;
      simulateBlock(fsim, sim, block, fl, live, masks);
      ++blocks;
      int credit[64] = {0};
      int gained = 0;
      for (size_t i = 0; i < live.size(); ++i)
        if (masks[i]) {
          credit[__builtin_ctzll(masks[i])]++;
          ++gained;
        }
      int index[64];
      for (int b = 0; b < 64; ++b) {
        index[b] = -1;
        if (credit[b]) {
          index[b] = (int)patterns.size();
          patterns.push_back(fresh[b]);
        }
      }
      std::vector<int> remaining;
      for (size_t i = 0; i < live.size(); ++i) {
        Fault &f = fl.faults[live[i]];
        if (masks[i]) {
          f.cls = FC_DT;
          f.pattern = index[__builtin_ctzll(masks[i])];
        } else {
          remaining.push_back(live[i]);
        }
      }
      live.swap(remaining);
      strikes[d] = gained < randomGain ? strikes[d] + 1 : 0;
      if (strikes[d] >= 3) active[d] = false;
      if (blocks % 20 == 0)
        note("  random block " + std::to_string(blocks) + ": " + std::to_string(patterns.size()) + " patterns kept, " +
             std::to_string(live.size()) + " faults left");
    }
  }
  int perDomain[DOMAINS] = {0, 0, 0};
  for (auto &p : patterns) perDomain[p.domain]++;
  note("random: " + std::to_string(blocks) + " blocks, " + std::to_string(patterns.size()) + " patterns kept (clk " +
       std::to_string(perDomain[0]) + ", fe_clk " + std::to_string(perDomain[1]) + ", hc_clk " +
       std::to_string(perDomain[2]) + "), " + std::to_string(live.size()) + " faults left, " +
       std::to_string((int)(elapsed() - t0)) + " s");
  phases.push_back({"random", elapsed() - t0});

  if (!stage1.empty()) {
    std::filesystem::create_directories(stage1);
    auto expected = expectedValues(m, patterns);
    writeStil(stage1 + "/efmd_chip.stil", m, patterns, expected);
    writeFaults(stage1 + "/faults.tsv", stage1 + "/box_faults.tsv", fl);
    note("stage 1 written to " + stage1);
  }

  // Structural classes of what random patterns left
  t0 = elapsed();
  std::vector<int> targets = classifyUndetected(m, fl, constAll, constTie, live);
  note("structure: " + std::to_string(live.size() - targets.size()) + " faults classed without search, " +
       std::to_string(targets.size()) + " left for the search");
  phases.push_back({"structure", elapsed() - t0});

  if (deterministic) {
    t0 = elapsed();
    deterministicPhase(m, fl, constAll, targets);
    phases.push_back({"deterministic", elapsed() - t0});
    t0 = elapsed();
    compact(m, fl);
    phases.push_back({"compaction", elapsed() - t0});
  }
  finalSimulation(m, fl);

  std::filesystem::create_directories(out);
  auto expected = expectedValues(m, patterns);
  t0 = elapsed();
  writeStil(out + "/efmd_chip.stil", m, patterns, expected);
  writeFaults(out + "/faults.tsv", out + "/box_faults.tsv", fl);
  phases.push_back({"output", elapsed() - t0});
  writeSummary(out + "/summary.json", m, fl, supplyPads);
  std::string times;
  for (auto &p : phases) times += " " + p.first + " " + std::to_string((int)(p.second + 0.5)) + " s,";
  note("run time:" + times + " total " + std::to_string((int)(elapsed() + 0.5)) + " s");
  note("written to " + out);
}

// ----------------------------------------------------------------------------
// Counts for the report
// ----------------------------------------------------------------------------

void Flow::writeSummary(const std::string &path, const Model &m, const FaultList &fl, int supplyPads) {
  const Netlist &nl = fl.nl;
  std::map<std::string, std::map<std::string, long>> units, boxes, rules;
  std::map<std::string, long> collapsed, uncollapsed;
  long totalCollapsed = 0, totalUncollapsed = 0;
  for (int rep : fl.classes) {
    const Fault &f = fl.faults[rep];
    const Instance &inst = nl.instances[f.inst];
    std::string cls = className[f.cls];
    if (f.box) {
      std::string group = inst.kind == CELL_BONDPAD ? "bond pads" : inst.kind == CELL_SRAM ? "sram" : "pads";
      boxes[group][cls]++;
      continue;
    }
    collapsed[cls]++;
    uncollapsed[cls] += f.members;
    totalCollapsed++;
    totalUncollapsed += f.members;
    units[fl.unitNames[inst.unit]][cls]++;
    rules[cls][f.rule.empty() ? "-" : f.rule]++;
  }
  auto coverage = [&](std::map<std::string, long> &c, long total) {
    double detected = c["DT"] + c["DI"];
    double base = total - c["TI"] - c["BL"] - c["SP"] - c["UU"] - c["RE"];
    return std::make_pair(100.0 * detected / total, 100.0 * detected / base);
  };
  auto cov = coverage(collapsed, totalCollapsed);
  auto covAll = coverage(uncollapsed, totalUncollapsed);
  int perDomain[DOMAINS] = {0, 0, 0};
  for (auto &p : patterns) perDomain[p.domain]++;
  long cycles = 6 + (long)patterns.size() * 275 + 273;

  std::string temp = path + ".tmp";
  FILE *f = std::fopen(temp.c_str(), "w");
  if (!f) fail("cannot write " + temp);
  auto map = [&](const std::map<std::string, long> &c) {
    std::string s = "{";
    for (auto &e : c) s += (s.size() > 1 ? ", " : "") + std::string("\"") + e.first + "\": " + std::to_string(e.second);
    return s + "}";
  };
  std::fprintf(f, "{\n  \"generator\": \"dft/atpg\",\n  \"seed\": %llu,\n", (unsigned long long)seed);
  std::fprintf(f, "  \"backtrack_limit\": %d,\n", backtrackLimit);
  std::fprintf(f, "  \"instances\": %zu,\n  \"gates\": %zu,\n  \"scan_flops\": %zu,\n  \"x_sources\": %zu,\n",
               nl.instances.size(), m.gates.size(), m.states.size(), m.xSources.size());
  std::fprintf(f, "  \"chains\": [");
  for (size_t c = 0; c < m.chains.size(); ++c)
    std::fprintf(f, "%s{\"chain\": %d, \"length\": %zu, \"clock\": \"%s\"}", c ? ", " : "", m.chains[c].index,
                 m.chains[c].cells.size(), domainName[m.states[m.chains[c].cells[0].state].domain]);
  std::fprintf(f, "],\n");
  std::fprintf(f, "  \"faults\": {\"uncollapsed\": %ld, \"collapsed\": %ld,\n", totalUncollapsed, totalCollapsed);
  std::fprintf(f, "    \"classes\": %s,\n", map(collapsed).c_str());
  std::fprintf(f, "    \"classes_uncollapsed\": %s,\n", map(uncollapsed).c_str());
  std::fprintf(f, "    \"fault_coverage\": %.3f, \"test_coverage\": %.3f,\n", cov.first, cov.second);
  std::fprintf(f, "    \"fault_coverage_uncollapsed\": %.3f, \"test_coverage_uncollapsed\": %.3f},\n", covAll.first,
               covAll.second);
  std::fprintf(f, "  \"rules\": {");
  bool first = true;
  for (auto &r : rules) {
    std::fprintf(f, "%s\n    \"%s\": %s", first ? "" : ",", r.first.c_str(), map(r.second).c_str());
    first = false;
  }
  std::fprintf(f, "},\n  \"units\": {");
  first = true;
  for (auto &u : units) {
    std::fprintf(f, "%s\n    \"%s\": %s", first ? "" : ",", u.first.c_str(), map(u.second).c_str());
    first = false;
  }
  std::fprintf(f, "},\n  \"boxes\": {");
  first = true;
  for (auto &b : boxes) {
    std::fprintf(f, "%s\n    \"%s\": %s", first ? "" : ",", b.first.c_str(), map(b.second).c_str());
    first = false;
  }
  std::fprintf(f, "},\n  \"supply_bond_pads\": %d,\n", supplyPads);
  std::fprintf(f, "  \"patterns\": {\"total\": %zu, \"clk\": %d, \"fe_clk\": %d, \"hc_clk\": %d},\n", patterns.size(),
               perDomain[0], perDomain[1], perDomain[2]);
  std::fprintf(f, "  \"cycles\": %ld,\n  \"test_time_us\": %.3f,\n", cycles, cycles * 0.040);
  std::fprintf(f, "  \"counters\": %s\n}\n", map(counters).c_str());
  if (std::fclose(f)) fail("cannot write " + temp);
  std::filesystem::rename(temp, path);
}
