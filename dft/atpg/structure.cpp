// ============================================================================
// structure.cpp   Clock domains, scan chains and constant nets
// ============================================================================

#include "structure.h"

#include <algorithm>
#include <regex>
#include <set>

bool isPassCell(const Instance &inst) {
  static const std::regex pass("^sg13g2_(buf|dlygate|inv)");
  return inst.kind == CELL_COMB && std::regex_search(inst.cell, pass);
}

bool isInverter(const Instance &inst) { return inst.cell.rfind("sg13g2_inv", 0) == 0; }

int pinOf(const Instance &inst, const std::string &name) {
  int k = inst.pinIndex(name);
  if (k < 0) fail("cell " + inst.cell + " of " + inst.name + " has no pin " + name);
  return k;
}

namespace {

bool isMux2(const Instance &inst) { return inst.cell.rfind("sg13g2_mux2", 0) == 0; }

int outputPin(const Instance &inst) {
  for (size_t k = 0; k < inst.pins.size(); ++k)
    if (inst.pins[k].direction == DIR_OUT) return (int)k;
  return -1;
}

}  // namespace

int pinKey(int inst, int pin) { return inst << 8 | pin; }

// ----------------------------------------------------------------------------
// Constant nets
// ----------------------------------------------------------------------------

std::vector<uint8_t> constantNets(const Model &m, bool testConstants) {
  std::vector<uint8_t> value(m.nets, 2);
  for (int n = 0; n < m.nets; ++n) {
    if (m.source[n] != SRC_CONST) continue;
    bool port = n < (int)m.nl->netNames.size() && m.nl->portOfNet[n] >= 0;
    if (!port || testConstants) value[n] = m.constValue[n];
  }
  for (int g : m.order) {
    auto &gate = m.gates[g];
    Word in[8];
    for (size_t k = 0; k < gate.in.size(); ++k) {
      uint8_t v = value[gate.in[k]];
      in[k] = v == 2 ? Word{0, 0} : v ? Word{1, 0} : Word{0, 1};
    }
    Word out = m.functions[gate.function].eval(in);
    value[gate.out] = (out.hi & 1) ? 1 : (out.lo & 1) ? 0 : 2;
  }
  return value;
}

// ----------------------------------------------------------------------------
// Clock domains
// ----------------------------------------------------------------------------

void traceClocks(Model &m, const std::vector<uint8_t> &constant, std::set<int> &clockPins) {
  Netlist &nl = *m.nl;
  std::map<std::vector<int>, int> andGates;
  int andFunction = m.addFunction("A*B", {"A", "B"});
  for (size_t s = 0; s < m.states.size(); ++s) {
    auto &st = m.states[s];
    const Instance &flop = nl.instances[st.inst];
    int clkPin = pinOf(flop, "CLK");
    clockPins.insert(pinKey(st.inst, clkPin));
    int net = flop.pins[clkPin].net;
    int parity = 0;
    std::vector<int> gatesOnPath;
    for (int steps = 0;; ++steps) {
      if (steps > 10000) fail("clock path of " + flop.name + " loops");
      auto drv = nl.driver[net];
      if (drv.first == -1) {
        const Port &port = nl.ports[drv.second];
        int domain = -1;
        for (int d = 0; d < DOMAINS; ++d)
          if (port.name == domainPort[d]) domain = d;
        if (domain < 0) fail("clock of " + flop.name + " comes from port " + port.name + ", no test clock");
        st.domain = domain;
        break;
      }
      if (drv.first < 0) fail("clock net " + nl.netNames[net] + " of " + flop.name + " has no driver");
      const Instance &cell = nl.instances[drv.first];
      clockPins.insert(pinKey(drv.first, drv.second));
      int next;
      if (isPassCell(cell)) {
        next = pinOf(cell, "A");
        parity ^= isInverter(cell);
      } else if (cell.kind == CELL_CLKGATE) {
        next = pinOf(cell, "CLK");
        gatesOnPath.push_back(drv.first);
      } else if (cell.kind == CELL_PADIN) {
        next = pinOf(cell, "pad");
      } else if (isMux2(cell)) {
        uint8_t select = constant[cell.pins[pinOf(cell, "S")].net];
        if (select == 2) fail("clock mux " + cell.name + " on the clock of " + flop.name + " has no constant select in test mode");
        next = pinOf(cell, select ? "A1" : "A0");
      } else {
        fail("clock of " + flop.name + " passes cell " + cell.name + " (" + cell.cell + "), which the model does not trace");
      }
      clockPins.insert(pinKey(drv.first, next));
      net = cell.pins[next].net;
    }
    if (parity) fail("clock of " + flop.name + " is inverted; falling-edge capture is not modelled");
    std::sort(gatesOnPath.begin(), gatesOnPath.end());
    int en = m.constOne;
    if (gatesOnPath.size() == 1) {
      en = m.gates[m.enableGate[gatesOnPath[0]]].out;
    } else if (gatesOnPath.size() > 1) {
      en = m.gates[m.enableGate[gatesOnPath[0]]].out;
      for (size_t k = 1; k < gatesOnPath.size(); ++k) {
        std::vector<int> key = {en, m.gates[m.enableGate[gatesOnPath[k]]].out};
        auto it = andGates.find(key);
        if (it == andGates.end()) {
          int out = m.addNet("<enable " + std::to_string(andGates.size()) + ">", SRC_GATE, (int)m.gates.size());
          m.gates.push_back({GATE_AND, andFunction, key, out, -1, {-1, -1}});
          it = andGates.emplace(key, out).first;
        }
        en = it->second;
      }
    }
    m.gates[st.capture].in[0] = en;
    m.observes.push_back({m.gates[st.capture].out, st.domain, (int)s});
    m.observeOfNet[m.gates[st.capture].out] = (int)m.observes.size() - 1;
  }
  m.levelize();

  // Scan enable and reset of every scan flop follow the test pins
  for (auto &st : m.states) {
    const Instance &flop = nl.instances[st.inst];
    if (constant[flop.pins[pinOf(flop, "SCE")].net] != 0)
      fail("SCE of " + flop.name + " is not held low by scan_en in capture");
    if (constant[flop.pins[pinOf(flop, "RESET_B")].net] != 1)
      fail("RESET_B of " + flop.name + " is not held high by rst_n in test mode");
  }

  // A clock used as data would race its own edge in a zero-delay simulation
  std::vector<uint8_t> reached(m.nets, 0);
  std::vector<int> work;
  for (int key : clockPins) {
    const Instance &inst = nl.instances[key >> 8];
    int net = inst.pins[key & 255].net;
    if (net < 0) continue;
    for (auto &load : nl.loads[net]) {
      if (clockPins.count(pinKey(load.first, load.second))) continue;
      for (int g : m.instGates[load.first]) {
        const Gate &gate = m.gates[g];
        for (size_t k = 0; k < gate.in.size(); ++k)
          if (gate.pin[k] == load.second && !reached[gate.out]) {
            reached[gate.out] = 1;
            work.push_back(gate.out);
          }
      }
    }
  }
  while (!work.empty()) {
    int n = work.back();
    work.pop_back();
    for (auto &fo : m.fanout[n]) {
      const Gate &gate = m.gates[fo.first];
      if (gate.kind == GATE_CAPTURE)
        fail("clock net reaches the data input of " + nl.instances[gate.inst].name + " through logic");
      if (!reached[gate.out]) {
        reached[gate.out] = 1;
        work.push_back(gate.out);
      }
    }
  }
}

// ----------------------------------------------------------------------------
// Scan chains
// ----------------------------------------------------------------------------

namespace {

struct Link {
  int inst;
  bool mux;
  int inverted;
  std::vector<int> pins;
};

void nextLinks(const Model &m, int net, int inverted, std::vector<int> path, std::set<int> &seen,
               std::vector<Link> &found) {
  const Netlist &nl = *m.nl;
  for (auto &load : nl.loads[net]) {
    const Instance &cell = nl.instances[load.first];
    const std::string &pin = cell.pins[load.second].name;
    std::vector<int> here = path;
    here.push_back(pinKey(load.first, load.second));
    if (cell.kind == CELL_SCANFF && pin == "SCD") {
      found.push_back({load.first, false, inverted, here});
    } else if (isMux2(cell) && pin == "A1" && cell.name.find("scan_mux") != std::string::npos) {
      found.push_back({load.first, true, inverted, here});
    } else if (isPassCell(cell) && pin == "A" && !seen.count(load.first)) {
      seen.insert(load.first);
      int out = outputPin(cell);
      if (out < 0 || cell.pins[out].net < 0) continue;
      here.push_back(pinKey(load.first, out));
      nextLinks(m, cell.pins[out].net, inverted ^ isInverter(cell), here, seen, found);
    }
  }
}

}  // namespace

void traceChains(Model &m, std::set<int> &scanPins) {
  Netlist &nl = *m.nl;
  for (int c = 0; c < 16; ++c) {
    std::string padName = c < 8 ? "u_pad_fe_bits_" + std::to_string(c) : "u_pad_fe_wob_" + std::to_string(c - 8);
    auto it = nl.instIds.find(padName);
    if (it == nl.instIds.end()) fail("no pad " + padName + " in the netlist");
    const Instance &pad = nl.instances[it->second];
    if (pad.kind != CELL_PADIN) fail(padName + " is no input pad");
    Chain chain;
    chain.index = c;
    chain.scanIn = nl.portOfNet[pad.pins[pinOf(pad, "pad")].net];
    if (chain.scanIn < 0) fail("pad " + padName + " is not on a port");
    chain.pathPins.push_back(pinKey(it->second, pinOf(pad, "pad")));
    chain.pathPins.push_back(pinKey(it->second, pinOf(pad, "p2c")));
    int net = pad.pins[pinOf(pad, "p2c")].net;
    int last = -1;
    while (true) {
      std::set<int> seen;
      std::vector<Link> links;
      nextLinks(m, net, 0, {}, seen, links);
      if (links.size() != 1)
        fail("chain " + std::to_string(c) + " forks or stops after " + std::to_string(chain.cells.size()) + " flip-flops (" +
             std::to_string(links.size()) + " links)");
      Link &link = links[0];
      chain.pathPins.insert(chain.pathPins.end(), link.pins.begin(), link.pins.end());
      if (link.mux) {
        chain.outInverted = link.inverted;
        last = link.inst;
        break;
      }
      const Instance &flop = nl.instances[link.inst];
      int state = m.sourceIndex[flop.pins[pinOf(flop, "Q")].net];
      if (flop.pins[pinOf(flop, "Q")].net < 0 || m.source[flop.pins[pinOf(flop, "Q")].net] != SRC_STATE)
        fail("scan flop " + flop.name + " has no output");
      if (m.states[state].chain >= 0) fail("chain " + std::to_string(c) + " loops at " + flop.name);
      m.states[state].chain = c;
      m.states[state].position = (int)chain.cells.size();
      chain.cells.push_back({link.inst, state, link.inverted != 0});
      chain.pathPins.push_back(pinKey(link.inst, pinOf(flop, "Q")));
      net = flop.pins[pinOf(flop, "Q")].net;
    }
    const Instance &mux = nl.instances[last];
    std::regex expected("^g_scan_mux\\[" + std::to_string(c) + "\\]\\.u_scan_mux$|^u_scan_mux_" + std::to_string(c) + "$");
    if (!std::regex_match(mux.name, expected))
      fail("chain " + std::to_string(c) + " ends at " + mux.name + ", not at the test mux of ho_data[" + std::to_string(c) + "]");
    // Mux output through buffers to the output pad
    int out = outputPin(mux);
    chain.pathPins.push_back(pinKey(last, out));
    net = mux.pins[out].net;
    int inverted = chain.outInverted;
    while (true) {
      auto &loads = nl.loads[net];
      if (loads.size() != 1) fail("test mux of chain " + std::to_string(c) + " does not drive one pad");
      const Instance &cell = nl.instances[loads[0].first];
      chain.pathPins.push_back(pinKey(loads[0].first, loads[0].second));
      if (cell.kind == CELL_PADOUT) {
        int padPin = pinOf(cell, "pad");
        chain.pathPins.push_back(pinKey(loads[0].first, padPin));
        chain.scanOut = nl.portOfNet[cell.pins[padPin].net];
        break;
      }
      if (!isPassCell(cell)) fail("test mux of chain " + std::to_string(c) + " reaches " + cell.name + " before its pad");
      inverted ^= isInverter(cell);
      int o = outputPin(cell);
      chain.pathPins.push_back(pinKey(loads[0].first, o));
      net = cell.pins[o].net;
    }
    chain.outInverted = inverted;
    if (nl.ports[chain.scanOut].name != "ho_data[" + std::to_string(c) + "]")
      fail("chain " + std::to_string(c) + " leaves at " + nl.ports[chain.scanOut].name);
    for (int k : chain.pathPins) scanPins.insert(k);
    m.chains.push_back(chain);
  }
  for (auto &st : m.states)
    if (st.chain < 0) fail("scan flop " + nl.instances[st.inst].name + " is in no chain");
}

// ----------------------------------------------------------------------------
// Control trees: pins that reach a given pin set through buffers, inverters
// and test-mode muxes, with the inversion parity to each
// ----------------------------------------------------------------------------

void traceBack(const Model &m, const std::vector<uint8_t> &constant, const std::vector<int> &startPins,
               std::map<int, int> &pinParity) {
  const Netlist &nl = *m.nl;
  std::vector<std::pair<int, int>> work;  // pin key, parity
  for (int key : startPins) work.push_back({key, 0});
  std::set<std::pair<int, int>> seen;
  while (!work.empty()) {
    auto [key, parity] = work.back();
    work.pop_back();
    if (!seen.insert({key, parity}).second) continue;
    pinParity[key] |= 1 << parity;
    const Instance &inst = nl.instances[key >> 8];
    int net = inst.pins[key & 255].net;
    if (net < 0) continue;
    auto drv = nl.driver[net];
    if (drv.first < 0) continue;
    const Instance &cell = nl.instances[drv.first];
    int outKey = pinKey(drv.first, drv.second);
    if (!seen.insert({outKey, parity}).second) continue;
    pinParity[outKey] |= 1 << parity;
    if (isPassCell(cell)) {
      work.push_back({pinKey(drv.first, pinOf(cell, "A")), parity ^ (int)isInverter(cell)});
    } else if (cell.kind == CELL_PADIN) {
      work.push_back({pinKey(drv.first, pinOf(cell, "pad")), parity});
    } else if (isMux2(cell)) {
      uint8_t select = constant[cell.pins[pinOf(cell, "S")].net];
      if (select != 2) work.push_back({pinKey(drv.first, pinOf(cell, select ? "A1" : "A0")), parity});
    }
  }
}

// ----------------------------------------------------------------------------
// SRAM write-through at the last shift edge
// ----------------------------------------------------------------------------

void traceSrams(Model &m) {
  Netlist &nl = *m.nl;
  for (auto &port : nl.ports)
    if (port.input && port.name == "scan_en") m.scanEnable = port.net;
  if (m.scanEnable < 0) fail("no scan_en port in the netlist");

  // Constants of the shift cycle
  std::vector<uint8_t> shift(m.nets, 2);
  for (int n = 0; n < m.nets; ++n)
    if (m.source[n] == SRC_CONST) shift[n] = n == m.scanEnable ? 1 : m.constValue[n];
  for (int g : m.order) {
    auto &gate = m.gates[g];
    Word in[8];
    for (size_t k = 0; k < gate.in.size(); ++k) {
      uint8_t v = shift[gate.in[k]];
      in[k] = v == 2 ? Word{0, 0} : v ? Word{1, 0} : Word{0, 1};
    }
    Word out = m.functions[gate.function].eval(in);
    shift[gate.out] = (out.hi & 1) ? 1 : (out.lo & 1) ? 0 : 2;
  }

  std::vector<int> sramStarts, shiftStarts, writeStarts, maskStarts;
  auto netOf = [&](const Instance &inst, const std::string &pin) {
    int k = pinOf(inst, pin);
    return inst.pins[k].net;
  };
  for (size_t i = 0; i < nl.instances.size(); ++i) {
    const Instance &inst = nl.instances[i];
    if (inst.kind == CELL_SCANFF) {
      for (auto pin : {"SCD", "SCE", "RESET_B", "CLK"}) shiftStarts.push_back(netOf(inst, pin));
    } else if (inst.kind == CELL_CLKGATE) {
      shiftStarts.push_back(m.gates[m.enableGate[i]].out);
      shiftStarts.push_back(netOf(inst, "CLK"));
      shiftStarts.push_back(netOf(inst, "GCLK"));
    }
    if (inst.kind != CELL_SRAM) continue;

    Sram s;
    s.inst = (int)i;
    s.bistEnable = netOf(inst, "A_BIST_EN");
    const char *prefix[2] = {"A_", "A_BIST_"};
    for (int p = 0; p < 2; ++p) {
      std::string pre = prefix[p];
      s.enable[p] = netOf(inst, pre + "MEN");
      s.write[p] = netOf(inst, pre + "WEN");
      s.read[p] = netOf(inst, pre + "REN");
      for (int b = 0;; ++b) {
        int k = inst.pinIndex(pre + "DIN[" + std::to_string(b) + "]");
        if (k < 0) break;
        s.data[p].push_back(inst.pins[k].net);
        s.mask[p].push_back(netOf(inst, pre + "BM[" + std::to_string(b) + "]"));
      }
    }
    for (int b = 0; b < (int)s.data[0].size(); ++b) s.out.push_back(netOf(inst, "A_DOUT[" + std::to_string(b) + "]"));
    if (s.out.empty() || s.data[1].size() != s.out.size()) fail("SRAM " + inst.name + " has no matching data buses");
    writeStarts.push_back(s.bistEnable);
    for (int p = 0; p < 2; ++p) {
      for (int n : {s.enable[p], s.write[p], s.read[p]}) writeStarts.push_back(n);
      writeStarts.insert(writeStarts.end(), s.data[p].begin(), s.data[p].end());
      maskStarts.insert(maskStarts.end(), s.mask[p].begin(), s.mask[p].end());
    }
    for (auto &p : inst.pins) {
      if (p.direction != DIR_IN || p.net < 0) continue;
      bool clock = p.name == "A_CLK" || p.name == "A_BIST_CLK";
      (clock ? shiftStarts : sramStarts).push_back(p.net);
    }

    // Both clock pins must reach a test clock pad through buffers, clock
    // gates and test-mode muxes, or the shift edge is not known to arrive
    for (auto pin : {"A_CLK", "A_BIST_CLK"}) {
      int net = netOf(inst, pin);
      for (int steps = 0;; ++steps) {
        if (net < 0 || steps > 10000) fail("clock " + std::string(pin) + " of SRAM " + inst.name + " is not traced");
        auto drv = nl.driver[net];
        if (drv.first == -1) {
          const std::string &name = nl.ports[drv.second].name;
          if (name != "clk" && name != "fe_clk" && name != "hc_clk")
            fail("clock " + std::string(pin) + " of SRAM " + inst.name + " comes from port " + name);
          break;
        }
        if (drv.first < 0) fail("clock net " + nl.netNames[net] + " of SRAM " + inst.name + " has no driver");
        const Instance &cell = nl.instances[drv.first];
        int next;
        if (isPassCell(cell) && !isInverter(cell)) {
          next = pinOf(cell, "A");
        } else if (cell.kind == CELL_CLKGATE) {
          next = pinOf(cell, "CLK");
          s.clockEnables.push_back(m.gates[m.enableGate[drv.first]].out);
        } else if (cell.kind == CELL_PADIN) {
          next = pinOf(cell, "pad");
        } else if (isMux2(cell) && shift[cell.pins[pinOf(cell, "S")].net] != 2) {
          next = pinOf(cell, shift[cell.pins[pinOf(cell, "S")].net] ? "A1" : "A0");
        } else {
          fail("clock " + std::string(pin) + " of SRAM " + inst.name + " passes " + cell.name + " (" + cell.cell + ")");
        }
        net = cell.pins[next].net;
      }
    }
    m.srams.push_back(s);
  }

  // Fan-in cones of the SRAM inputs and of everything the shift depends on
  m.cone.assign(m.nets, 0);
  auto close = [&](const std::vector<int> &starts, uint8_t bit) {
    std::vector<int> work;
    for (int n : starts)
      if (n >= 0 && !(m.cone[n] & bit)) {
        m.cone[n] |= bit;
        work.push_back(n);
      }
    while (!work.empty()) {
      int n = work.back();
      work.pop_back();
      if (m.source[n] != SRC_GATE) continue;
      for (int in : m.gates[m.sourceIndex[n]].in)
        if (!(m.cone[in] & bit)) {
          m.cone[in] |= bit;
          work.push_back(in);
        }
    }
  };
  close(sramStarts, CONE_SRAM);
  close(shiftStarts, CONE_SHIFT);
  close(writeStarts, CONE_WRITE);
  close(maskStarts, CONE_MASK);
}

// A branch at a scan flop's SCD or SCE acts on the shift itself
uint8_t siteCone(const Model &m, const Site &site) {
  uint8_t c = site.net >= 0 ? m.cone[site.net] : 0;
  for (auto &b : site.branches) {
    const Gate &gate = m.gates[b.first];
    c |= m.cone[gate.out];
    if (gate.kind == GATE_CAPTURE && (b.second == 1 || b.second == 3)) c |= CONE_SHIFT;
  }
  return c;
}
