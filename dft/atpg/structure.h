// ============================================================================
// structure.h   Clock, chain and constant tracing of the model
// ============================================================================

#pragma once

#include "atpg.h"

#include <set>

int pinKey(int inst, int pin);
bool isPassCell(const Instance &inst);
bool isInverter(const Instance &inst);
int pinOf(const Instance &inst, const std::string &name);
std::vector<uint8_t> constantNets(const Model &m, bool testConstants);
void traceClocks(Model &m, const std::vector<uint8_t> &constant, std::set<int> &clockPins);
void traceChains(Model &m, std::set<int> &scanPins);
void traceSrams(Model &m);
uint8_t siteCone(const Model &m, const Site &site);
void traceBack(const Model &m, const std::vector<uint8_t> &constant, const std::vector<int> &startPins,
               std::map<int, int> &pinParity);
