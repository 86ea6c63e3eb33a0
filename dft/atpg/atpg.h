// ============================================================================
// atpg.h   Shared types of the stuck-at pattern generator
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

[[noreturn]] void fail(const std::string &text);
void note(const std::string &text);
std::string readFile(const std::string &path);

// ----------------------------------------------------------------------------
// Liberty
// ----------------------------------------------------------------------------

enum Direction { DIR_IN, DIR_OUT, DIR_INOUT, DIR_INTERNAL };

struct LibPin {
  std::string name;
  Direction direction = DIR_IN;
  std::string function;
  bool bus = false;
};

struct LibCell {
  std::string name;
  std::vector<LibPin> pins;
  bool sequential = false;
  const LibPin *pin(const std::string &name) const;
};

struct Library {
  std::map<std::string, LibCell> cells;
  void read(const std::string &path);
};

// ----------------------------------------------------------------------------
// Boolean functions as stack code over bit-parallel three-valued words
// ----------------------------------------------------------------------------

// Bit b of hi is set where the value is 1 and of lo where it is 0, neither
// where it is X
struct Word {
  uint64_t hi = 0, lo = 0;
  bool operator==(const Word &o) const { return hi == o.hi && lo == o.lo; }
  bool operator!=(const Word &o) const { return !(*this == o); }
};

enum Op : uint8_t { OP_NOT = 200, OP_AND, OP_OR, OP_XOR, OP_ZERO, OP_ONE };

struct Function {
  std::string text;
  int inputs = 0;
  std::vector<uint8_t> code;
  uint64_t table = 0;  // two-valued truth table, input 0 is the lowest index bit
  Word eval(const Word *in) const;
  bool evalBool(unsigned minterm) const { return (table >> minterm) & 1; }
};

Function compileFunction(const std::string &text, const std::vector<std::string> &inputs);

// ----------------------------------------------------------------------------
// Netlist
// ----------------------------------------------------------------------------

enum CellKind {
  CELL_COMB,     // combinational standard cell, tie cells included
  CELL_DIODE,    // antenna diode
  CELL_SCANFF,   // sg13g2_sdfrbpq
  CELL_SPAREFF,  // sg13g2_dfrbp
  CELL_CLKGATE,  // sg13g2_slgcp
  CELL_PADIN,
  CELL_PADOUT,
  CELL_PADSUPPLY,
  CELL_IOFILL,
  CELL_SRAM,
  CELL_BONDPAD,  // from the DEF, one pin on a port net
};

struct InstPin {
  std::string name;
  Direction direction;
  int net = -1;
};

struct Instance {
  std::string name;
  std::string cell;
  CellKind kind = CELL_COMB;
  std::vector<InstPin> pins;
  const LibCell *lib = nullptr;
  bool spare = false;
  int unit = -1;
  int pinIndex(const std::string &name) const;
};

struct Port {
  std::string name;
  bool input;
  int net;
};

struct Loads {
  std::vector<std::pair<int, int>> list;  // instance, pin
};

struct Netlist {
  std::string module;
  std::vector<std::string> netNames;
  std::unordered_map<std::string, int> netIds;
  std::vector<Port> ports;
  std::vector<Instance> instances;
  std::unordered_map<std::string, int> instIds;
  std::vector<std::pair<int, int>> driver;  // per net: instance, pin (-1 for a port)
  std::vector<std::vector<std::pair<int, int>>> loads;
  std::vector<int> portOfNet;
  int net(const std::string &name);
  void read(const std::string &path, const std::vector<const Library *> &libs);
  void connect();
};

// ----------------------------------------------------------------------------
// Test-mode model of the capture cycle
// ----------------------------------------------------------------------------

enum Source { SRC_NONE, SRC_GATE, SRC_PI, SRC_CONST, SRC_STATE, SRC_X };

enum GateKind { GATE_CELL, GATE_PAD, GATE_ENABLE, GATE_CLOCK, GATE_CAPTURE, GATE_AND };

struct Gate {
  GateKind kind;
  int function;
  std::vector<int> in;
  int out;
  int inst;
  std::vector<int> pin;  // instance pin of each input, -1 for none
  int level = 0;
};

struct Observe {
  int net;
  int domain;  // -1 for a primary output
  int flop = -1;
};

struct ChainCell {
  int inst;
  int state;       // index into Model::states
  bool inverted;   // link into this cell inverts
};

struct Chain {
  int index;
  int scanIn;      // port
  int scanOut;     // port
  std::vector<ChainCell> cells;
  bool outInverted;  // link from the last cell to the pin inverts
  std::vector<int> pathPins;  // (inst << 8 | pin) of the shift path
};

enum Domain { DOM_CLK, DOM_FE, DOM_HC, DOMAINS };
extern const char *domainName[DOMAINS];
extern const char *domainPort[DOMAINS];

struct State {
  int inst;
  int net;          // Q net
  int capture;      // capture gate
  int domain;
  int chain = -1, position = -1;
};

// SRAM pins of the write-through at the last shift edge; index 0 is the
// functional port, 1 the BIST port, and bus nets are listed bit 0 first
struct Sram {
  int inst;
  int bistEnable = -1;
  int enable[2] = {-1, -1}, write[2] = {-1, -1}, read[2] = {-1, -1};
  std::vector<int> data[2], mask[2], out;
  std::vector<int> clockEnables;
};

enum Cone : uint8_t { CONE_SRAM = 1, CONE_SHIFT = 2, CONE_WRITE = 4, CONE_MASK = 8 };

struct Model {
  Netlist *nl;
  std::vector<Function> functions;
  std::map<std::string, int> functionIds;
  std::vector<Gate> gates;
  std::vector<int> order;             // gates by level
  int levels = 0;
  int nets = 0;
  std::vector<std::string> names;     // net names
  std::vector<uint8_t> source;
  std::vector<int> sourceIndex;       // gate, PI slot or state
  std::vector<uint8_t> constValue;    // for SRC_CONST
  std::vector<std::vector<std::pair<int, int>>> fanout;  // gate, input
  std::vector<int> freeInputs;        // port nets assigned by the pattern
  std::vector<int> freePorts;
  std::vector<State> states;
  std::vector<Observe> observes;
  std::vector<int> observeOfNet;      // -1 or index
  std::vector<int> outputs;           // observe index per strobed output, STIL order
  std::vector<Chain> chains;
  std::vector<int> enableGate;        // per instance of a clock gate
  std::vector<std::vector<int>> instGates;
  std::vector<int> xSources;
  std::vector<Sram> srams;
  int scanEnable = -1;
  std::vector<uint8_t> cone;          // Cone bits per net
  int constOne = -1;
  int addNet(const std::string &name, Source src, int index);
  int addFunction(const std::string &text, const std::vector<std::string> &inputs);
  void build(Netlist &netlist);
  void levelize();
};

// ----------------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------------

enum FaultClass { FC_NONE, FC_DT, FC_DI, FC_TI, FC_BL, FC_SR, FC_SH, FC_SP, FC_UU, FC_RE, FC_AB, FC_UD, FC_COUNT };
extern const char *className[FC_COUNT];

struct Site {
  int net = -1;                        // stem fault
  std::vector<std::pair<int, int>> branches;  // gate, input
};

struct Fault {
  int inst;
  int pin;
  int stuck;
  bool box;
  int rep = -1;          // representative of its equivalence class
  int members = 1;
  int cls = FC_NONE;
  int pattern = -1;
  std::string rule;
  int shiftOnly = 0;
  Site site;
};

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------

struct Pattern {
  int domain;
  std::vector<uint8_t> inputs;  // per free input
  std::vector<uint8_t> state;   // per state
};

enum PodemResult { PODEM_TEST, PODEM_UNTESTABLE, PODEM_XBLOCKED, PODEM_ABORT };

uint64_t mix(uint64_t x);
