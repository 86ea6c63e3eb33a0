// ============================================================================
// faults.h   Fault list, collapsing and structural classes
// ============================================================================

#pragma once

#include "atpg.h"

#include <set>

struct FaultList {
  Model &m;
  Netlist &nl;
  std::vector<Fault> faults;
  std::vector<int> base;        // first fault of each instance
  std::vector<std::string> unitNames;
  std::vector<int> classes;     // representatives

  FaultList(Model &model) : m(model), nl(*model.nl) {}
  int id(int inst, int pin, int stuck) const { return base[inst] + pin * 2 + stuck; }
  void enumerate();
  void collapse();
  void assignUnits();
  void structuralClasses(const std::set<int> &scanPins, const std::set<int> &clockPins,
                         const std::vector<uint8_t> &constAll);
  void setClass(int rep, int cls, const std::string &rule);
};
