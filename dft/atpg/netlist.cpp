// ============================================================================
// netlist.cpp   Flat structural Verilog reader
// ============================================================================

#include "atpg.h"

#include <cctype>
#include <cstring>
#include <functional>
#include <regex>

int Instance::pinIndex(const std::string &pinName) const {
  for (size_t k = 0; k < pins.size(); ++k)
    if (pins[k].name == pinName) return (int)k;
  return -1;
}

int Netlist::net(const std::string &name) {
  auto it = netIds.find(name);
  if (it != netIds.end()) return it->second;
  int id = (int)netNames.size();
  netNames.push_back(name);
  netIds[name] = id;
  return id;
}

namespace {

struct Tok {
  enum Kind { ID, NUM, PUNCT, END } kind;
  std::string text;
  int line;
};

class VLexer {
 public:
  VLexer(const std::string &text, const std::string &path) : s(text), path(path) {}

  Tok next() {
    skip();
    if (i >= s.size()) return {Tok::END, "", line};
    char c = s[i];
    if (c == '\\') {
      size_t start = ++i;
      while (i < s.size() && !std::isspace((unsigned char)s[i])) ++i;
      return {Tok::ID, s.substr(start, i - start), line};
    }
    if (std::isalpha((unsigned char)c) || c == '_') {
      size_t start = i;
      while (i < s.size() && (std::isalnum((unsigned char)s[i]) || s[i] == '_' || s[i] == '$')) ++i;
      return {Tok::ID, s.substr(start, i - start), line};
    }
    if (std::isdigit((unsigned char)c) || c == '\'') {
      size_t start = i;
      while (i < s.size() && (std::isalnum((unsigned char)s[i]) || s[i] == '\'' || s[i] == '_')) ++i;
      return {Tok::NUM, s.substr(start, i - start), line};
    }
    if (std::strchr("()[]{};,.:=#", c)) {
      ++i;
      return {Tok::PUNCT, std::string(1, c), line};
    }
    fail(where() + ": unexpected character '" + std::string(1, c) + "'");
  }

  Tok expect(const std::string &text) {
    Tok t = next();
    if (t.text != text) fail(where() + ": expected '" + text + "', found '" + t.text + "'");
    return t;
  }

  Tok peek() {
    size_t saveI = i;
    int saveLine = line;
    Tok t = next();
    i = saveI;
    line = saveLine;
    return t;
  }

  std::string where() const { return path + ":" + std::to_string(line); }

 private:
  void skip() {
    while (i < s.size()) {
      if (s[i] == '\n') {
        ++line;
        ++i;
      } else if (std::isspace((unsigned char)s[i])) {
        ++i;
      } else if (s.compare(i, 2, "//") == 0) {
        while (i < s.size() && s[i] != '\n') ++i;
      } else if (s.compare(i, 2, "/*") == 0) {
        size_t end = s.find("*/", i + 2);
        if (end == std::string::npos) fail(path + ": unterminated comment");
        for (size_t k = i; k < end; ++k)
          if (s[k] == '\n') ++line;
        i = end + 2;
      } else {
        break;
      }
    }
  }

  const std::string &s;
  std::string path;
  size_t i = 0;
  int line = 1;
};

struct Range {
  int msb = 0, lsb = 0;
  bool bus = false;
};

}  // namespace

void Netlist::read(const std::string &path, const std::vector<const Library *> &libs) {
  std::string text = readFile(path);
  VLexer lex(text, path);
  std::map<std::string, Range> ranges;
  std::vector<std::string> portOrder;
  std::map<std::string, bool> portInput;
  int modules = 0;

  auto findCell = [&](const std::string &cell) -> const LibCell * {
    for (auto *lib : libs) {
      auto it = lib->cells.find(cell);
      if (it != lib->cells.end()) return &it->second;
    }
    return nullptr;
  };

  // Bits of one connection expression, most significant first
  std::function<void(std::vector<int> &)> parseExpr = [&](std::vector<int> &bits) {
    Tok t = lex.peek();
    if (t.text == "{") {
      lex.next();
      while (true) {
        parseExpr(bits);
        Tok sep = lex.next();
        if (sep.text == "}") break;
        if (sep.text != ",") fail(lex.where() + ": unparsed concatenation at '" + sep.text + "'");
      }
      return;
    }
    if (t.kind == Tok::NUM) {
      lex.next();
      std::smatch m;
      static const std::regex constant("^([0-9]+)'[bB]([01]+)$");
      if (!std::regex_match(t.text, m, constant)) fail(lex.where() + ": unsupported constant '" + t.text + "'");
      int width = std::stoi(m[1].str());
      std::string digits = m[2].str();
      while ((int)digits.size() < width) digits = "0" + digits;
      for (char d : digits.substr(digits.size() - width)) bits.push_back(net(d == '1' ? "1'b1" : "1'b0"));
      return;
    }
    if (t.kind != Tok::ID) fail(lex.where() + ": unparsed connection at '" + t.text + "'");
    lex.next();
    std::string name = t.text;
    if (lex.peek().text == "[") {
      lex.next();
      Tok index = lex.next();
      if (index.kind != Tok::NUM) fail(lex.where() + ": unparsed bit select of " + name);
      Tok close = lex.next();
      if (close.text == ":") fail(lex.where() + ": part selects are not supported (" + name + ")");
      if (close.text != "]") fail(lex.where() + ": unparsed bit select of " + name);
      bits.push_back(net(name + "[" + index.text + "]"));
      return;
    }
    auto r = ranges.find(name);
    if (r != ranges.end() && r->second.bus) {
      int step = r->second.msb >= r->second.lsb ? -1 : 1;
      for (int k = r->second.msb;; k += step) {
        bits.push_back(net(name + "[" + std::to_string(k) + "]"));
        if (k == r->second.lsb) break;
      }
      return;
    }
    bits.push_back(net(name));
  };

  auto parseRange = [&]() {
    Range r;
    if (lex.peek().text == "[") {
      lex.next();
      r.msb = std::stoi(lex.next().text);
      lex.expect(":");
      r.lsb = std::stoi(lex.next().text);
      lex.expect("]");
      r.bus = true;
    }
    return r;
  };

  while (true) {
    Tok t = lex.next();
    if (t.kind == Tok::END) break;
    if (t.text != "module") fail(lex.where() + ": expected module, found '" + t.text + "'");
    if (++modules > 1) fail(path + " holds more than one module; a flat netlist is expected");
    module = lex.next().text;
    lex.expect("(");
    while (true) {
      Tok p = lex.next();
      if (p.text == ")") break;
      if (p.text == ",") continue;
      if (p.kind != Tok::ID) fail(lex.where() + ": unparsed port list at '" + p.text + "'");
      portOrder.push_back(p.text);
    }
    lex.expect(";");
    while (true) {
      Tok s = lex.next();
      if (s.kind == Tok::END) fail(path + ": module not closed");
      if (s.text == "endmodule") break;
      if (s.text == "input" || s.text == "output" || s.text == "wire" || s.text == "inout") {
        if (s.text == "inout") fail(lex.where() + ": inout ports are not supported");
        Range r = parseRange();
        while (true) {
          Tok name = lex.next();
          if (name.kind != Tok::ID) fail(lex.where() + ": unparsed declaration at '" + name.text + "'");
          if (s.text != "wire" || !ranges.count(name.text)) ranges[name.text] = r;
          if (s.text != "wire") portInput[name.text] = s.text == "input";
          Tok sep = lex.next();
          if (sep.text == ";") break;
          if (sep.text != ",") fail(lex.where() + ": unparsed declaration at '" + sep.text + "'");
        }
        continue;
      }
      if (s.text == "assign" || s.text == "always" || s.text == "initial" || s.text == "reg" || s.text == "supply0" ||
          s.text == "supply1" || s.text == "tri")
        fail(lex.where() + ": '" + s.text + "' statements are not supported in a flat gate netlist");
      if (s.kind != Tok::ID) fail(lex.where() + ": unparsed statement at '" + s.text + "'");
      Instance inst;
      inst.cell = s.text;
      if (lex.peek().text == "#") fail(lex.where() + ": parameters on instance of " + s.text + " are not supported");
      Tok name = lex.next();
      if (name.kind != Tok::ID) fail(lex.where() + ": unparsed instance of " + s.text);
      inst.name = name.text;
      const LibCell *cell = findCell(inst.cell);
      inst.lib = cell;
      lex.expect("(");
      std::vector<std::pair<std::string, std::vector<int>>> connections;
      while (true) {
        Tok p = lex.next();
        if (p.text == ")") break;
        if (p.text == ",") continue;
        if (p.text != ".") fail(lex.where() + ": only named connections are supported (" + inst.name + ")");
        Tok pin = lex.next();
        lex.expect("(");
        std::vector<int> bits;
        if (lex.peek().text != ")") parseExpr(bits);
        lex.expect(")");
        connections.push_back({pin.text, bits});
      }
      lex.expect(";");
      if (!cell) {
        // I/O ring fillers and corners are in no Liberty file and carry no pins
        static const std::regex ioFill("^sg13g2_(Filler[0-9]+|Corner)$");
        if (std::regex_match(inst.cell, ioFill) && connections.empty()) {
          inst.kind = CELL_IOFILL;
          instIds[inst.name] = (int)instances.size();
          instances.push_back(inst);
          continue;
        }
        fail(lex.where() + ": unknown cell " + inst.cell + " (instance " + inst.name + ")");
      }
      // Pins in Liberty order, buses expanded most significant first
      std::map<std::string, std::vector<int>> connected;
      for (auto &c : connections) {
        const LibPin *lp = cell->pin(c.first);
        if (!lp) fail(lex.where() + ": cell " + inst.cell + " has no pin " + c.first + " (instance " + inst.name + ")");
        if (connected.count(c.first)) fail(lex.where() + ": pin " + c.first + " connected twice on " + inst.name);
        if (!lp->bus && c.second.size() > 1) fail(lex.where() + ": bus connected to scalar pin " + c.first + " of " + inst.name);
        connected[c.first] = c.second;
      }
      for (auto &lp : cell->pins) {
        if (lp.direction == DIR_INTERNAL) continue;
        auto it = connected.find(lp.name);
        if (!lp.bus) {
          InstPin ip{lp.name, lp.direction, -1};
          if (it != connected.end() && !it->second.empty()) ip.net = it->second[0];
          inst.pins.push_back(ip);
          continue;
        }
        if (it == connected.end()) continue;
        int width = (int)it->second.size();
        for (int k = 0; k < width; ++k)
          inst.pins.push_back({lp.name + "[" + std::to_string(width - 1 - k) + "]", lp.direction, it->second[k]});
      }
      instIds[inst.name] = (int)instances.size();
      instances.push_back(inst);
    }
  }
  if (!modules) fail(path + " holds no module");
  for (auto &name : portOrder) {
    auto it = portInput.find(name);
    if (it == portInput.end()) fail("port " + name + " has no direction");
    Range r = ranges[name];
    if (!r.bus) {
      ports.push_back({name, it->second, net(name)});
      continue;
    }
    int step = r.msb >= r.lsb ? -1 : 1;
    for (int k = r.msb;; k += step) {
      ports.push_back({name + "[" + std::to_string(k) + "]", it->second, net(name + "[" + std::to_string(k) + "]")});
      if (k == r.lsb) break;
    }
  }
}

void Netlist::connect() {
  int n = (int)netNames.size();
  driver.assign(n, {-2, -2});
  loads.assign(n, {});
  portOfNet.assign(n, -1);
  for (size_t p = 0; p < ports.size(); ++p) {
    portOfNet[ports[p].net] = (int)p;
    if (ports[p].input) driver[ports[p].net] = {-1, (int)p};
  }
  for (size_t i = 0; i < instances.size(); ++i) {
    auto &inst = instances[i];
    for (size_t k = 0; k < inst.pins.size(); ++k) {
      int netId = inst.pins[k].net;
      if (netId < 0) continue;
      if (netNames[netId] == "1'b0" || netNames[netId] == "1'b1")
        fail("constant connection on " + inst.name + " pin " + inst.pins[k].name + " is not supported");
      if (inst.pins[k].direction == DIR_OUT) {
        if (driver[netId].first != -2)
          fail("net " + netNames[netId] + " has more than one driver (" + inst.name + "." + inst.pins[k].name + ")");
        driver[netId] = {(int)i, (int)k};
      } else if (inst.pins[k].direction == DIR_IN) {
        loads[netId].push_back({(int)i, (int)k});
      } else {
        fail("inout pin " + inst.pins[k].name + " of " + inst.name + " is not supported");
      }
    }
  }
  for (int netId = 0; netId < n; ++netId) {
    bool observed = portOfNet[netId] >= 0 && !ports[portOfNet[netId]].input;
    if (driver[netId].first == -2 && (!loads[netId].empty() || observed))
      fail("net " + netNames[netId] + " has loads but no driver");
  }
}
