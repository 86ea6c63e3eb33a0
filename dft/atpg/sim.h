// ============================================================================
// sim.h   Good-machine and fault simulators
// ============================================================================

#pragma once

#include "atpg.h"

struct Simulator {
  const Model &m;
  std::vector<Word> good;
  std::vector<Word> shift;            // values before the last shift edge
  bool sramKnown = false;             // some SRAM output bit is known
  int count = 0;
  uint64_t valid = 0;
  uint64_t domainMask[DOMAINS] = {0, 0, 0};
  explicit Simulator(const Model &model);
  void load(const std::vector<const Pattern *> &block);
  void run();
  uint64_t observeMask(int observe) const;

 private:
  std::vector<int> shiftFrom;         // per state: state it holds one edge early, -1 pad fill, -2 unknown
  std::vector<uint8_t> shiftFlip;
  std::vector<int> inputChain;        // per free input: chain it feeds, or -1
  void loadShift(const std::vector<const Pattern *> &block);
};

struct Propagator;

struct FaultSimulator {
  const Model &m;
  int threads;
  std::vector<std::unique_ptr<Propagator>> pool;
  FaultSimulator(const Model &model, int threads);
  ~FaultSimulator();
  // Detection mask of each site over the patterns of the loaded block
  void detect(const Simulator &sim, const std::vector<const Site *> &sites, const std::vector<int> &stuck,
              std::vector<uint64_t> &masks);
};
