// ============================================================================
// model.cpp   Test-mode capture model, clocks and scan chains
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <functional>
#include <regex>
#include <set>

const char *domainName[DOMAINS] = {"clk", "fe_clk", "hc_clk"};
const char *domainPort[DOMAINS] = {"clk", "fe_clk", "hc_clk"};

int Model::addNet(const std::string &name, Source src, int index) {
  names.push_back(name);
  source.push_back((uint8_t)src);
  sourceIndex.push_back(index);
  constValue.push_back(2);
  fanout.push_back({});
  observeOfNet.push_back(-1);
  return nets++;
}

int Model::addFunction(const std::string &text, const std::vector<std::string> &inputs) {
  std::string key = text + "|";
  for (auto &i : inputs) key += i + ",";
  auto it = functionIds.find(key);
  if (it != functionIds.end()) return it->second;
  functions.push_back(compileFunction(text, inputs));
  functionIds[key] = (int)functions.size() - 1;
  return (int)functions.size() - 1;
}


void Model::build(Netlist &netlist) {
  nl = &netlist;
  for (size_t n = 0; n < netlist.netNames.size(); ++n) addNet(netlist.netNames[n], SRC_NONE, -1);
  constOne = addNet("<one>", SRC_CONST, -1);
  constValue[constOne] = 1;
  instGates.assign(netlist.instances.size(), {});
  enableGate.assign(netlist.instances.size(), -1);

  // Ports and their test-mode values
  static const std::map<std::string, int> constants = {
      {"test_mode", 1}, {"scan_en", 0}, {"rst_n", 1}, {"hc_rst_n", 1}, {"clk", 0}, {"fe_clk", 0}, {"hc_clk", 0}};
  static const std::regex freeInput("^(fe_bits|fe_wob|hc_data)\\[[0-9]+\\]$|^fe_lpp$|^hc_valid$");
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    auto &port = netlist.ports[p];
    if (!port.input) continue;
    auto c = constants.find(port.name);
    if (c != constants.end()) {
      source[port.net] = SRC_CONST;
      constValue[port.net] = (uint8_t)c->second;
    } else if (std::regex_match(port.name, freeInput)) {
      source[port.net] = SRC_PI;
      sourceIndex[port.net] = (int)freeInputs.size();
      freeInputs.push_back(port.net);
      freePorts.push_back((int)p);
    } else {
      fail("input port " + port.name + " has no role in the test-mode model");
    }
  }

  auto addGate = [&](GateKind kind, int function, std::vector<int> in, int out, int inst, std::vector<int> pins) {
    Gate g{kind, function, std::move(in), out, inst, std::move(pins)};
    if (source[out] != SRC_NONE) fail("net " + names[out] + " is driven twice in the model");
    source[out] = SRC_GATE;
    sourceIndex[out] = (int)gates.size();
    if (inst >= 0) instGates[inst].push_back((int)gates.size());
    gates.push_back(g);
    return (int)gates.size() - 1;
  };

  int bufferFunction = addFunction("A", {"A"});
  int enableFunction = addFunction("GATE+SCE", {"GATE", "SCE"});
  int clockFunction = addFunction("CLK*EN", {"CLK", "EN"});
  int captureFunction = addFunction("(!E*Q)+(E*((!S*D)+(S*C)))", {"E", "S", "D", "C", "Q"});

  for (size_t i = 0; i < netlist.instances.size(); ++i) {
    auto &inst = netlist.instances[i];
    int id = (int)i;
    auto netOf = [&](const std::string &pin, bool required) {
      int k = inst.pinIndex(pin);
      if (k < 0) fail("cell " + inst.cell + " has no pin " + pin);
      if (required && inst.pins[k].net < 0) fail("pin " + pin + " of " + inst.name + " is not connected");
      return inst.pins[k].net;
    };
    auto requireInputs = [&]() {
      for (auto &p : inst.pins)
        if (p.direction == DIR_IN && p.net < 0) fail("input " + p.name + " of " + inst.name + " is not connected");
    };
    switch (inst.kind) {
      case CELL_COMB: {
        requireInputs();
        std::vector<std::string> inNames;
        std::vector<int> inNets, inPins;
        for (size_t k = 0; k < inst.pins.size(); ++k) {
          if (inst.pins[k].direction != DIR_IN) continue;
          inNames.push_back(inst.pins[k].name);
          inNets.push_back(inst.pins[k].net);
          inPins.push_back((int)k);
        }
        for (size_t k = 0; k < inst.pins.size(); ++k) {
          if (inst.pins[k].direction != DIR_OUT) continue;
          const LibPin *lp = inst.lib->pin(inst.pins[k].name);
          if (lp->function.empty()) fail("output " + lp->name + " of " + inst.cell + " has no function");
          int f = addFunction(lp->function, inNames);
          if (inst.pins[k].net < 0) continue;
          addGate(GATE_CELL, f, inNets, inst.pins[k].net, id, inPins);
        }
        break;
      }
      case CELL_DIODE:
        break;
      case CELL_SCANFF: {
        int q = netOf("Q", false);
        State st;
        st.inst = id;
        st.net = q;
        st.domain = -1;
        if (q < 0) {
          q = addNet(inst.name + "/Q", SRC_NONE, -1);
          st.net = q;
        }
        source[q] = SRC_STATE;
        sourceIndex[q] = (int)states.size();
        int cap = addNet(inst.name + "/capture", SRC_NONE, -1);
        std::vector<int> in = {constOne, netOf("SCE", true), netOf("D", true), netOf("SCD", true), q};
        std::vector<int> pins = {-1, inst.pinIndex("SCE"), inst.pinIndex("D"), inst.pinIndex("SCD"), -1};
        netOf("CLK", true);
        netOf("RESET_B", true);
        st.capture = addGate(GATE_CAPTURE, captureFunction, in, cap, id, pins);
        states.push_back(st);
        break;
      }
      case CELL_SPAREFF:
        for (auto &p : inst.pins)
          if (p.direction == DIR_OUT && p.net >= 0) {
            source[p.net] = SRC_X;
            xSources.push_back(p.net);
          }
        break;
      case CELL_CLKGATE: {
        int en = addNet(inst.name + "/enable", SRC_NONE, -1);
        enableGate[id] = addGate(GATE_ENABLE, enableFunction, {netOf("GATE", true), netOf("SCE", true)}, en, id,
                                 {inst.pinIndex("GATE"), inst.pinIndex("SCE")});
        int gclk = netOf("GCLK", false);
        if (gclk >= 0)
          addGate(GATE_CLOCK, clockFunction, {netOf("CLK", true), en}, gclk, id, {inst.pinIndex("CLK"), -1});
        break;
      }
      case CELL_PADIN: {
        int out = netOf("p2c", false);
        if (out >= 0) addGate(GATE_PAD, bufferFunction, {netOf("pad", true)}, out, id, {inst.pinIndex("pad")});
        break;
      }
      case CELL_PADOUT: {
        int out = netOf("pad", true);
        addGate(GATE_PAD, bufferFunction, {netOf("c2p", true)}, out, id, {inst.pinIndex("c2p")});
        break;
      }
      case CELL_SRAM:
        for (auto &p : inst.pins)
          if (p.direction == DIR_OUT && p.net >= 0) {
            source[p.net] = SRC_X;
            xSources.push_back(p.net);
          }
        break;
      case CELL_BONDPAD:
        break;
      case CELL_PADSUPPLY:
      case CELL_IOFILL:
        for (auto &p : inst.pins)
          if (p.net >= 0) fail("supply or filler cell " + inst.name + " has a signal connection");
        break;
    }
  }

  for (int n = 0; n < nets; ++n) {
    if (source[n] != SRC_NONE) continue;
    if (n < (int)netlist.netNames.size() && netlist.loads[n].empty()) continue;
    fail("net " + names[n] + " has no source in the test-mode model");
  }

  // Observed outputs in the order of the pattern file
  for (int k = 15; k >= 0; --k) outputs.push_back(netlist.net("ho_data[" + std::to_string(k) + "]"));
  for (auto name : {"ho_valid", "ho_start", "ho_clk"}) outputs.push_back(netlist.net(name));
  for (auto &port : netlist.ports)
    if (!port.input && std::find(outputs.begin(), outputs.end(), port.net) == outputs.end())
      fail("output port " + port.name + " is not strobed by the protocol");
  for (int &o : outputs) {
    if (netlist.portOfNet[o] < 0) fail("strobed output " + names[o] + " is no port");
    observes.push_back({o, -1, -1});
    observeOfNet[o] = (int)observes.size() - 1;
    o = (int)observes.size() - 1;
  }
  levelize();
}

void Model::levelize() {
  for (auto &f : fanout) f.clear();
  for (size_t g = 0; g < gates.size(); ++g)
    for (size_t k = 0; k < gates[g].in.size(); ++k) fanout[gates[g].in[k]].push_back({(int)g, (int)k});
  std::vector<int> pending(gates.size());
  std::vector<int> ready;
  for (size_t g = 0; g < gates.size(); ++g) {
    int count = 0;
    for (int n : gates[g].in)
      if (source[n] == SRC_GATE) ++count;
    pending[g] = count;
    gates[g].level = 0;
    if (!count) ready.push_back((int)g);
  }
  order.clear();
  levels = 0;
  for (size_t head = 0; head < ready.size(); ++head) {
    int g = ready[head];
    order.push_back(g);
    levels = std::max(levels, gates[g].level + 1);
    for (auto &fo : fanout[gates[g].out]) {
      auto &next = gates[fo.first];
      next.level = std::max(next.level, gates[g].level + 1);
      if (--pending[fo.first] == 0) ready.push_back(fo.first);
    }
  }
  if (order.size() != gates.size()) {
    for (size_t g = 0; g < gates.size(); ++g)
      if (pending[g]) fail("combinational loop through " + names[gates[g].out]);
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return gates[a].level < gates[b].level; });
}
