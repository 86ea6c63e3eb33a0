// ============================================================================
// faults.cpp   Fault list, collapsing and structural classes
// ============================================================================

#include "faults.h"
#include "structure.h"

#include <algorithm>
#include <functional>
#include <regex>

const char *className[FC_COUNT] = {"--", "DT", "DI", "TI", "BL", "SR", "SH", "SP", "UU", "RE", "AB", "UD"};

// ----------------------------------------------------------------------------
// Fault sites
// ----------------------------------------------------------------------------

void FaultList::enumerate() {
  base.assign(nl.instances.size(), 0);
  for (int box = 0; box < 2; ++box) {
    for (size_t i = 0; i < nl.instances.size(); ++i) {
      auto &inst = nl.instances[i];
      bool isBox = inst.kind == CELL_PADIN || inst.kind == CELL_PADOUT || inst.kind == CELL_SRAM || inst.kind == CELL_BONDPAD;
      if (inst.kind == CELL_PADSUPPLY || inst.kind == CELL_IOFILL) continue;
      if (isBox != (box == 1)) continue;
      base[i] = (int)faults.size();
      for (size_t k = 0; k < inst.pins.size(); ++k) {
        for (int v = 0; v < 2; ++v) {
          Fault f;
          f.inst = (int)i;
          f.pin = (int)k;
          f.stuck = v;
          f.box = isBox;
          f.rep = (int)faults.size();
          faults.push_back(f);
        }
      }
    }
  }

  // Where each fault acts in the model
  for (auto &f : faults) {
    auto &inst = nl.instances[f.inst];
    auto &pin = inst.pins[f.pin];
    auto &gates = m.instGates[f.inst];
    if (pin.direction == DIR_OUT || inst.kind == CELL_BONDPAD || (inst.kind == CELL_PADOUT && pin.name == "pad")) {
      if (inst.kind == CELL_SRAM || inst.kind == CELL_SPAREFF) continue;
      f.site.net = pin.net;
      continue;
    }
    for (int g : gates) {
      auto &gate = m.gates[g];
      for (size_t k = 0; k < gate.pin.size(); ++k)
        if (gate.pin[k] == f.pin) f.site.branches.push_back({g, (int)k});
    }
  }
}

// ----------------------------------------------------------------------------
// Equivalence collapsing
// ----------------------------------------------------------------------------

void FaultList::collapse() {
  std::vector<int> parent(faults.size());
  for (size_t k = 0; k < parent.size(); ++k) parent[k] = (int)k;
  std::function<int(int)> find = [&](int x) {
    while (parent[x] != x) x = parent[x] = parent[parent[x]];
    return x;
  };
  auto unite = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a == b) return;
    if (a < b)
      parent[b] = a;
    else
      parent[a] = b;
  };

  // Faults of one cell with the same faulty function
  std::map<std::string, int> gateFunctions;
  for (size_t i = 0; i < nl.instances.size(); ++i) {
    auto &inst = nl.instances[i];
    std::string text;
    std::vector<std::string> inNames;
    int outPin = -1, outputs = 0;
    for (size_t k = 0; k < inst.pins.size(); ++k) {
      if (inst.pins[k].direction == DIR_IN) inNames.push_back(inst.pins[k].name);
      if (inst.pins[k].direction == DIR_OUT) {
        outPin = (int)k;
        ++outputs;
      }
    }
    if (inst.kind == CELL_COMB && outputs == 1) {
      text = inst.lib->pin(inst.pins[outPin].name)->function;
    } else if (inst.kind == CELL_CLKGATE) {
      text = "CLK*(GATE+SCE)";
    } else {
      continue;
    }
    Function f = compileFunction(text, inNames);
    int n = f.inputs;
    unsigned minterms = 1u << n;
    std::map<uint64_t, int> seen;
    for (size_t k = 0; k < inst.pins.size(); ++k) {
      for (int v = 0; v < 2; ++v) {
        uint64_t table = 0;
        if ((int)k == outPin) {
          table = v ? (minterms == 64 ? ~0ULL : (1ULL << minterms) - 1) : 0;
        } else {
          int input = -1;
          for (int j = 0; j < n; ++j)
            if (inNames[j] == inst.pins[k].name) input = j;
          for (unsigned mt = 0; mt < minterms; ++mt) {
            unsigned forced = v ? (mt | 1u << input) : (mt & ~(1u << input));
            if (f.evalBool(forced)) table |= 1ULL << mt;
          }
        }
        int id = this->id((int)i, (int)k, v);
        auto it = seen.find(table);
        if (it == seen.end())
          seen[table] = id;
        else
          unite(it->second, id);
      }
    }
  }

  // Fanout-free nets between two standard cells
  for (size_t n = 0; n < nl.netNames.size(); ++n) {
    auto drv = nl.driver[n];
    if (drv.first < 0 || nl.loads[n].size() != 1 || nl.portOfNet[n] >= 0) continue;
    auto load = nl.loads[n][0];
    auto &a = nl.instances[drv.first];
    auto &b = nl.instances[load.first];
    auto standard = [](const Instance &x) {
      return x.kind == CELL_COMB || x.kind == CELL_SCANFF || x.kind == CELL_CLKGATE || x.kind == CELL_SPAREFF ||
             x.kind == CELL_DIODE;
    };
    if (!standard(a) || !standard(b) || a.spare != b.spare) continue;
    for (int v = 0; v < 2; ++v) unite(id(drv.first, drv.second, v), id(load.first, load.second, v));
  }

  for (size_t k = 0; k < faults.size(); ++k) {
    faults[k].rep = find((int)k);
    faults[k].members = 0;
  }
  for (auto &f : faults) faults[f.rep].members++;
  classes.clear();
  for (size_t k = 0; k < faults.size(); ++k)
    if (faults[k].rep == (int)k) classes.push_back((int)k);
}

// ----------------------------------------------------------------------------
// Units by instance name
// ----------------------------------------------------------------------------

void FaultList::assignUnits() {
  static const std::map<std::string, std::string> blocks = {
      {"fe", "fe_capture"},    {"wob", "wobble_channel"}, {"sync", "sync_search"}, {"efm", "efm_decoder"},
      {"fb", "frame_buffer"},  {"bist", "mbist"},         {"host", "host_link"},   {"cmd", "cmd_port"},
      {"status", "status_regs"}, {"clk", "clock_reset"}};
  static const std::regex inBlock("^u_core/u_([a-z]+)/");
  static const std::regex clockTree("^(u_core/)?(clkbuf|clk_)");
  static const std::regex added("^(u_core/)?(rebuffer|hold|load_slew|fanout|scan_in_delay|scan_out_delay|scan_hold_delay|max_cap|wire|ho_clk_driver|ANTENNA)");
  std::map<std::string, int> ids;
  auto unitId = [&](const std::string &name) {
    auto it = ids.find(name);
    if (it != ids.end()) return it->second;
    unitNames.push_back(name);
    return ids[name] = (int)unitNames.size() - 1;
  };
  std::vector<int> pending;
  for (size_t i = 0; i < nl.instances.size(); ++i) {
    auto &inst = nl.instances[i];
    std::smatch match;
    if (inst.spare)
      inst.unit = unitId("spare");
    else if (inst.kind == CELL_PADIN || inst.kind == CELL_PADOUT || inst.kind == CELL_BONDPAD ||
             inst.kind == CELL_PADSUPPLY || inst.kind == CELL_IOFILL)
      inst.unit = unitId("pads");
    else if (inst.kind == CELL_SRAM)
      inst.unit = unitId("sram");
    else if (std::regex_search(inst.name, match, inBlock)) {
      auto it = blocks.find(match[1].str());
      if (it == blocks.end()) fail("instance " + inst.name + " is in no known unit");
      inst.unit = unitId(it->second);
    } else if (std::regex_search(inst.name, clockTree))
      inst.unit = unitId("clock network");
    else if (std::regex_search(inst.name, added))
      pending.push_back((int)i);
    else
      inst.unit = unitId("top-level");
  }
  // Cells of the layout follow the cell that drives their first input
  std::function<int(int, int)> resolve = [&](int i, int depth) -> int {
    auto &inst = nl.instances[i];
    if (inst.unit >= 0) return inst.unit;
    if (depth > 1000) fail("layout cells loop at " + inst.name);
    int unit = -1;
    for (auto &p : inst.pins) {
      if (p.direction != DIR_IN || p.net < 0) continue;
      auto drv = nl.driver[p.net];
      bool pad = drv.first < 0 || nl.instances[drv.first].kind == CELL_PADIN;
      unit = pad ? unitId("top-level") : resolve(drv.first, depth + 1);
      break;
    }
    if (unit < 0) unit = unitId("top-level");
    return inst.unit = unit;
  };
  for (int i : pending) resolve(i, 0);
}

// ----------------------------------------------------------------------------
// Classes found from structure alone
// ----------------------------------------------------------------------------

void FaultList::setClass(int rep, int cls, const std::string &rule) {
  faults[rep].cls = cls;
  faults[rep].rule = rule;
}

void FaultList::structuralClasses(const std::set<int> &scanPins, const std::set<int> &clockPins,
                                  const std::vector<uint8_t> &constAll) {
  // Scan enable, reset and test-mode select trees
  // A flop whose scan input and data input carry one value (one net, or
  // one net through buffers and inverters of equal parity), such as a
  // synchronizer's second stage chained behind its first, captures the same
  // bit whichever input its scan enable selects: a stuck scan enable there
  // changes nothing, so that flop starts no scan enable tree and its own
  // scan enable faults are left to the generator to class
  auto source = [&](int net) {
    int parity = 0;
    for (size_t guard = 0; net >= 0 && guard <= nl.instances.size(); ++guard) {
      auto drv = nl.driver[net];
      if (drv.first < 0 || !isPassCell(nl.instances[drv.first])) break;
      auto &cell = nl.instances[drv.first];
      parity ^= (int)isInverter(cell);
      net = cell.pins[pinOf(cell, "A")].net;
    }
    return std::make_pair(net, parity);
  };
  std::vector<int> flopSce, flopReset, gateSce, scanSelect, otherSelect;
  for (auto &st : m.states) {
    auto &inst = nl.instances[st.inst];
    int scdPin = inst.pinIndex("SCD"), dPin = inst.pinIndex("D");
    int scd = scdPin < 0 ? -1 : inst.pins[scdPin].net, d = dPin < 0 ? -1 : inst.pins[dPin].net;
    if (scd < 0 || d < 0 || source(scd) != source(d)) flopSce.push_back(pinKey(st.inst, inst.pinIndex("SCE")));
    flopReset.push_back(pinKey(st.inst, inst.pinIndex("RESET_B")));
  }
  std::set<int> selectSeen;
  for (size_t i = 0; i < nl.instances.size(); ++i) {
    auto &inst = nl.instances[i];
    if (inst.spare) continue;
    if (inst.kind == CELL_CLKGATE) gateSce.push_back(pinKey((int)i, inst.pinIndex("SCE")));
    if (inst.cell.rfind("sg13g2_mux2", 0) == 0) {
      int s = inst.pinIndex("S");
      if (inst.name.find("scan_mux") != std::string::npos) scanSelect.push_back(pinKey((int)i, s));
    }
  }
  std::map<int, int> sceTree, resetTree, gateTree, scanSelectTree, otherSelectTree;
  traceBack(m, constAll, flopSce, sceTree);
  traceBack(m, constAll, flopReset, resetTree);
  traceBack(m, constAll, gateSce, gateTree);
  traceBack(m, constAll, scanSelect, scanSelectTree);
  // Muxes on the clock and reset paths select by test_mode
  for (auto &entry : resetTree) {
    auto &inst = nl.instances[entry.first >> 8];
    if (inst.cell.rfind("sg13g2_mux2", 0) == 0 && inst.pins[entry.first & 255].direction == DIR_OUT)
      otherSelect.push_back(pinKey(entry.first >> 8, inst.pinIndex("S")));
  }
  for (int key : clockPins) {
    auto &inst = nl.instances[key >> 8];
    if (inst.cell.rfind("sg13g2_mux2", 0) == 0 && inst.pins[key & 255].direction == DIR_OUT)
      otherSelect.push_back(pinKey(key >> 8, inst.pinIndex("S")));
  }
  std::vector<int> selectHigh, selectLow;
  for (int key : otherSelect) {
    auto &inst = nl.instances[key >> 8];
    uint8_t c = constAll[inst.pins[key & 255].net];
    if (c == 2) fail("test-mode mux " + inst.name + " has no constant select");
    (c ? selectHigh : selectLow).push_back(key);
  }
  for (int key : scanSelect) {
    auto &inst = nl.instances[key >> 8];
    if (constAll[inst.pins[key & 255].net] != 1) fail("scan-out mux " + inst.name + " does not select the chain in test mode");
  }
  std::map<int, int> selectLowTree;
  traceBack(m, constAll, selectHigh, otherSelectTree);
  traceBack(m, constAll, selectLow, selectLowTree);

  auto inTree = [](const std::map<int, int> &tree, int key, int stuck) {
    auto it = tree.find(key);
    return it != tree.end() && ((it->second >> stuck) & 1);
  };

  std::vector<int> shiftOnly(faults.size(), 0);
  for (size_t k = 0; k < faults.size(); ++k) {
    Fault &f = faults[k];
    auto &inst = nl.instances[f.inst];
    int key = pinKey(f.inst, f.pin);
    std::string rule;
    int cls = FC_NONE;
    if (inst.spare) {
      cls = FC_SP;
      rule = "spare cell";
    } else if (inst.kind == CELL_DIODE) {
      cls = FC_UU;
      rule = "antenna diode";
    } else if (inst.pins[f.pin].net < 0 && inst.pins[f.pin].direction == DIR_OUT) {
      cls = FC_UU;
      rule = "unconnected output";
    } else if (scanPins.count(key)) {
      cls = FC_DI;
      rule = "scan path";
    } else if (clockPins.count(key)) {
      cls = FC_DI;
      rule = "clock network";
    } else if (inTree(sceTree, key, f.stuck)) {
      cls = FC_DI;
      rule = "scan enable low at a scan flop";
    } else if (inTree(resetTree, key, f.stuck)) {
      cls = FC_DI;
      rule = "reset held at a scan flop";
    } else if (inTree(scanSelectTree, key, f.stuck)) {
      cls = FC_DI;
      rule = "scan-out mux select";
    } else if (inst.kind == CELL_SRAM) {
      cls = FC_SR;
      rule = "SRAM pin";
    }
    if (inTree(gateTree, key, f.stuck) || inTree(otherSelectTree, key, f.stuck) || inTree(selectLowTree, key, f.stuck ^ 1))
      shiftOnly[k] = 1;
    f.cls = cls;
    f.rule = rule;
  }

  // A bond pad shares the class of the pad pin on its net
  for (size_t k = 0; k < faults.size(); ++k) {
    Fault &f = faults[k];
    auto &inst = nl.instances[f.inst];
    if (inst.kind != CELL_BONDPAD) continue;
    int net = inst.pins[0].net;
    std::vector<std::pair<int, int>> pins = nl.loads[net];
    if (nl.driver[net].first >= 0) pins.push_back(nl.driver[net]);
    for (auto &p : pins) {
      auto &pad = nl.instances[p.first];
      if (pad.kind != CELL_PADIN && pad.kind != CELL_PADOUT) continue;
      const Fault &padFault = faults[id(p.first, p.second, f.stuck)];
      if (padFault.cls == FC_DI) {
        f.cls = FC_DI;
        f.rule = padFault.rule;
      }
    }
  }

  // Class of each representative from its members
  static const int precedence[] = {FC_SP, FC_UU, FC_DI, FC_SR};
  std::vector<int> memberClass(faults.size(), FC_NONE);
  for (size_t k = 0; k < faults.size(); ++k) memberClass[k] = faults[k].cls;
  for (int rep : classes) faults[rep].cls = FC_NONE;
  for (size_t k = 0; k < faults.size(); ++k) {
    int rep = faults[k].rep;
    for (int c : precedence) {
      if (memberClass[k] != c) continue;
      int current = faults[rep].cls;
      int rankNew = std::find(std::begin(precedence), std::end(precedence), c) - std::begin(precedence);
      int rankOld = current == FC_NONE ? 99 : std::find(std::begin(precedence), std::end(precedence), current) - std::begin(precedence);
      if (rankNew < rankOld) {
        faults[rep].cls = c;
        faults[rep].rule = faults[k].rule;
      }
    }
    if (shiftOnly[k]) faults[rep].shiftOnly = std::max(faults[rep].shiftOnly, shiftOnly[k]);
  }
  for (size_t k = 0; k < faults.size(); ++k)
    if (faults[k].rep != (int)k) {
      faults[k].cls = FC_NONE;
      faults[k].rule.clear();
    }
}
