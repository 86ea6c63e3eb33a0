// ============================================================================
// main.cpp   Stuck-at pattern generation flow for efmd_chip
// ============================================================================

#include "atpg.h"
#include "faults.h"
#include "flow.h"
#include "sim.h"
#include "structure.h"

#include <algorithm>
#include <chrono>
#include <cstring>
#include <filesystem>
#include <regex>
#include <set>

namespace {

struct Options {
  std::string netlist, def, liberty, ioLiberty, sramLiberty, out, stage1;
  int threads = 4;
  uint64_t seed = 1;
  int limit = 1000;
  int gain = 256;
  bool deterministic = true;
};

Options parse(int argc, char **argv) {
  Options o;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fail("option " + a + " needs a value");
      return argv[++i];
    };
    if (a == "--netlist") o.netlist = value();
    else if (a == "--def") o.def = value();
    else if (a == "--liberty") o.liberty = value();
    else if (a == "--io-liberty") o.ioLiberty = value();
    else if (a == "--sram-liberty") o.sramLiberty = value();
    else if (a == "--out") o.out = value();
    else if (a == "--stage1") o.stage1 = value();
    else if (a == "--threads") o.threads = std::stoi(value());
    else if (a == "--seed") o.seed = std::stoull(value());
    else if (a == "--backtracks") o.limit = std::stoi(value());
    else if (a == "--random-gain") o.gain = std::stoi(value());
    else if (a == "--random-only") o.deterministic = false;
    else fail("unknown option " + a);
  }
  if (o.netlist.empty() || o.liberty.empty() || o.out.empty()) fail("--netlist, --liberty and --out are required");
  if (o.threads < 1 || o.threads > 4) fail("--threads must be 1 to 4");
  return o;
}

// ----------------------------------------------------------------------------
// Cell kinds
// ----------------------------------------------------------------------------

void classify(Netlist &nl, const Library &stdcells) {
  static const std::regex spare("^spare_");
  for (auto &inst : nl.instances) {
    inst.spare = std::regex_search(inst.name, spare);
    if (!inst.lib) continue;
    const std::string &c = inst.cell;
    if (c == "sg13g2_sdfrbpq_1" || c == "sg13g2_sdfrbpq_2")
      inst.kind = CELL_SCANFF;
    else if (c == "sg13g2_dfrbp_1")
      inst.kind = CELL_SPAREFF;
    else if (c == "sg13g2_slgcp_1")
      inst.kind = CELL_CLKGATE;
    else if (c == "sg13g2_antennanp")
      inst.kind = CELL_DIODE;
    else if (c == "sg13g2_IOPadIn")
      inst.kind = CELL_PADIN;
    else if (c == "sg13g2_IOPadOut16mA")
      inst.kind = CELL_PADOUT;
    else if (c == "sg13g2_IOPadVdd" || c == "sg13g2_IOPadVss" || c == "sg13g2_IOPadIOVdd" || c == "sg13g2_IOPadIOVss")
      inst.kind = CELL_PADSUPPLY;
    else if (c == "RM_IHPSG13_1P_1024x64_c2_bm_bist")
      inst.kind = CELL_SRAM;
    else if (stdcells.cells.count(c)) {
      const LibCell &lc = stdcells.cells.at(c);
      if (lc.sequential) fail("sequential cell " + c + " (" + inst.name + ") has no model");
      int outputs = 0;
      for (auto &p : lc.pins) {
        if (p.direction == DIR_OUT) {
          if (p.function.empty()) fail("output " + p.name + " of " + c + " has no function");
          ++outputs;
        }
        if (p.direction == DIR_INOUT) fail("cell " + c + " has an inout pin");
      }
      if (!outputs) fail("cell " + c + " (" + inst.name + ") has no output and no model");
      inst.kind = CELL_COMB;
    } else {
      fail("cell " + c + " (" + inst.name + ") has no model");
    }
  }
}

// Bond pads on the port nets
int readBondPads(Netlist &nl, const std::string &path, int &supplyPads) {
  std::string text = readFile(path);
  std::set<std::string> pads;
  static const std::regex component("^\\s*-\\s+(\\S+)\\s+bondpad_70x70\\b", std::regex::multiline);
  for (auto it = std::sregex_iterator(text.begin(), text.end(), component); it != std::sregex_iterator(); ++it)
    pads.insert((*it)[1].str());
  if (pads.empty()) fail(path + " has no bond pads");
  std::set<std::string> placed;
  int signal = 0;
  supplyPads = 0;
  for (const char *section : {"SPECIALNETS", "NETS"}) {
    size_t start = text.find(std::string("\n") + section + " ");
    if (start == std::string::npos) continue;
    size_t end = text.find(std::string("\nEND ") + section, start);
    std::string body = text.substr(start, end - start);
    size_t pos = body.find('\n');
    while (pos < body.size()) {
      size_t stop = body.find(';', pos);
      if (stop == std::string::npos) break;
      std::string statement = body.substr(pos, stop - pos);
      pos = stop + 1;
      static const std::regex head("^\\s*-\\s+(\\S+)");
      std::smatch m;
      if (!std::regex_search(statement, m, head)) continue;
      std::string netName = m[1].str();
      netName.erase(std::remove(netName.begin(), netName.end(), '\\'), netName.end());
      static const std::regex pinRef("\\(\\s*(\\S+)\\s+(\\S+)\\s*\\)");
      for (auto it = std::sregex_iterator(statement.begin(), statement.end(), pinRef); it != std::sregex_iterator(); ++it) {
        std::string comp = (*it)[1].str();
        if (!pads.count(comp)) continue;
        placed.insert(comp);
        if (statement.find("USE SIGNAL") == std::string::npos) {
          ++supplyPads;
          continue;
        }
        auto n = nl.netIds.find(netName);
        if (n == nl.netIds.end() || nl.portOfNet[n->second] < 0)
          fail("bond pad " + comp + " sits on " + netName + ", which is no port of the netlist");
        Instance inst;
        inst.name = comp;
        inst.cell = "bondpad_70x70";
        inst.kind = CELL_BONDPAD;
        inst.pins.push_back({(*it)[2].str(), DIR_INOUT, n->second});
        nl.instIds[inst.name] = (int)nl.instances.size();
        nl.instances.push_back(inst);
        ++signal;
      }
    }
  }
  for (auto &p : pads)
    if (!placed.count(p)) fail("bond pad " + p + " is on no net of " + path);
  return signal;
}

}  // namespace

int main(int argc, char **argv) {
  auto started = std::chrono::steady_clock::now();
  Options opt = parse(argc, argv);
  Flow flow;
  flow.threads = opt.threads;
  flow.seed = opt.seed;
  flow.backtrackLimit = opt.limit;
  flow.randomGain = opt.gain;
  flow.started = started;

  Library stdcells, io, sram;
  stdcells.read(opt.liberty);
  std::vector<const Library *> libs = {&stdcells};
  if (!opt.ioLiberty.empty()) {
    io.read(opt.ioLiberty);
    libs.push_back(&io);
  }
  if (!opt.sramLiberty.empty()) {
    sram.read(opt.sramLiberty);
    libs.push_back(&sram);
  }
  Netlist nl;
  nl.read(opt.netlist, libs);
  classify(nl, stdcells);
  nl.connect();
  int supplyPads = 0, bondPads = 0;
  if (!opt.def.empty()) bondPads = readBondPads(nl, opt.def, supplyPads);
  note("netlist " + opt.netlist + ": " + std::to_string(nl.instances.size()) + " instances, " +
       std::to_string(nl.netNames.size()) + " nets, " + std::to_string(bondPads) + " signal bond pads");

  Model m;
  m.build(nl);
  std::set<int> clockPins, scanPins;
  auto constAll = constantNets(m, true);
  traceClocks(m, constAll, clockPins);
  traceChains(m, scanPins);
  traceSrams(m);
  constAll = constantNets(m, true);
  auto constTie = constantNets(m, false);
  int perDomain[DOMAINS] = {0, 0, 0};
  for (auto &st : m.states) perDomain[st.domain]++;
  std::string chainText;
  for (auto &c : m.chains) chainText += " " + std::to_string(c.cells.size());
  note("model: " + std::to_string(m.gates.size()) + " gates, " + std::to_string(m.levels) + " levels, " +
       std::to_string(m.states.size()) + " scan flops (clk " + std::to_string(perDomain[0]) + ", fe_clk " +
       std::to_string(perDomain[1]) + ", hc_clk " + std::to_string(perDomain[2]) + "), " +
       std::to_string(m.xSources.size()) + " X sources");
  note("chains:" + chainText);
  for (auto &c : m.chains)
    for (auto &cell : c.cells)
      if (m.states[cell.state].domain != m.states[c.cells[0].state].domain)
        fail("chain " + std::to_string(c.index) + " mixes clock domains");

  FaultList fl(m);
  fl.enumerate();
  fl.collapse();
  fl.assignUnits();
  fl.structuralClasses(scanPins, clockPins, constAll);

  flow.run(m, fl, constAll, constTie, opt.out, opt.stage1, opt.deterministic, supplyPads);
  return 0;
}
