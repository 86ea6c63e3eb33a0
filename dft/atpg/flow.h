// ============================================================================
// flow.h   Pattern generation phases and result files
// ============================================================================

#pragma once

#include "atpg.h"
#include "faults.h"

#include <chrono>

struct Expected {
  std::string outputs;          // L, H or X per strobed output
  std::vector<uint8_t> unload;  // 0, 1 or 2 per state after the capture
};

struct Flow {
  int threads = 4;
  uint64_t seed = 1;
  int backtrackLimit = 1000;
  int randomGain = 256;
  std::chrono::steady_clock::time_point started;
  std::vector<Pattern> patterns;
  std::vector<std::pair<std::string, double>> phases;
  std::map<std::string, long> counters;
  uint64_t random = 0;

  uint64_t next();
  double elapsed() const;
  void deterministicPhase(Model &m, FaultList &fl, const std::vector<uint8_t> &constAll, const std::vector<int> &targets);
  void compact(Model &m, FaultList &fl);
  void finalSimulation(Model &m, FaultList &fl);
  void writeSummary(const std::string &path, const Model &m, const FaultList &fl, int supplyPads);
  void run(Model &m, FaultList &fl, const std::vector<uint8_t> &constAll, const std::vector<uint8_t> &constTie,
           const std::string &out, const std::string &stage1, bool deterministic, int supplyPads);
};

std::vector<int> classifyUndetected(const Model &m, FaultList &fl, const std::vector<uint8_t> &constAll,
                                    const std::vector<uint8_t> &constTie, const std::vector<int> &live);
std::vector<Expected> expectedValues(const Model &m, const std::vector<Pattern> &patterns);
void writeStil(const std::string &path, const Model &m, const std::vector<Pattern> &patterns,
               const std::vector<Expected> &expected);
void writeFaults(const std::string &path, const std::string &boxPath, const FaultList &fl);
