// ============================================================================
// podem.h   Deterministic test generation for single faults
// ============================================================================

#pragma once

#include "atpg.h"

struct CubeTerm {
  uint8_t care, value;  // input k is a literal where care bit k is set
};

// Prime implicants of both output values of a function
struct Primes {
  std::vector<CubeTerm> of[2];
};

struct Podem {
  const Model &m;
  std::vector<uint8_t> constant;
  std::vector<Primes> primes;
  std::vector<uint32_t> cc[2];
  std::vector<uint32_t> co;
  std::vector<uint8_t> xCone;   // fed by an X source
  std::vector<int> frontierGates;
  bool frontierTruncated = false;
  std::vector<uint8_t> baseGood, baseFaulty, good, faulty;
  std::vector<int> trail;  // net, packed old values
  std::vector<uint32_t> visit;
  uint32_t visitStamp = 0;
  std::vector<int8_t> assigned;  // per net of a free input or state
  const Fault *fault = nullptr;
  int domain = -1;          // -1: any capture clock
  int foundDomain = -1;
  bool xInvolved = false;
  bool incomplete = false;  // a step was skipped, so no proof
  long backtracks = 0;
  std::vector<int> fixedNets;
  std::vector<uint8_t> fixedValues;

  explicit Podem(const Model &model, const std::vector<uint8_t> &constAll);
  void setFixed(const std::vector<int> &nets, const std::vector<uint8_t> &values);
  PodemResult generate(const Fault &f, int allowedDomain, int limit, std::vector<std::pair<int, uint8_t>> &cube);

 private:
  void evalGate(int g, uint8_t &outGood, uint8_t &outFaulty);
  void assign(int net, uint8_t v);
  void propagate(std::vector<int> &seeds);
  void undo(size_t mark);
  int status();
  bool objective(int &net, uint8_t &value);
  bool backtrace(int &net, uint8_t &value);
  bool xPath(int net);
  bool siteValue(int &net) const;
  std::vector<std::vector<int>> buckets;
  std::vector<uint32_t> queued;
  uint32_t queueStamp = 0;
};
