// ============================================================================
// liberty.cpp   Liberty reader and cell function compiler
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>

void fail(const std::string &text) {
  std::fflush(stdout);
  std::fprintf(stderr, "FAIL  atpg: %s\n", text.c_str());
  std::exit(1);
}

void note(const std::string &text) {
  std::printf("%s\n", text.c_str());
  std::fflush(stdout);
}

std::string readFile(const std::string &path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) fail("cannot read " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  return buffer.str();
}

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ULL;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
  return x ^ (x >> 31);
}

const LibPin *LibCell::pin(const std::string &pinName) const {
  for (auto &p : pins)
    if (p.name == pinName) return &p;
  return nullptr;
}

// ----------------------------------------------------------------------------
// Group parser
// ----------------------------------------------------------------------------

namespace {

struct Token {
  enum Kind { WORD, STRING, PUNCT, END } kind;
  std::string text;
  int line;
};

class Lexer {
 public:
  Lexer(const std::string &text, const std::string &path) : s(text), path(path) {}

  Token next() {
    skip();
    if (i >= s.size()) return {Token::END, "", line};
    char c = s[i];
    if (c == '"') {
      std::string out;
      ++i;
      while (i < s.size() && s[i] != '"') {
        if (s[i] == '\\' && i + 1 < s.size() && (s[i + 1] == '\n' || s[i + 1] == '\r')) {
          ++i;
          continue;
        }
        if (s[i] == '\n') ++line;
        out += s[i++];
      }
      if (i >= s.size()) fail(path + ":" + std::to_string(line) + ": unterminated string");
      ++i;
      return {Token::STRING, out, line};
    }
    if (std::strchr("(){}:;,", c)) {
      ++i;
      return {Token::PUNCT, std::string(1, c), line};
    }
    size_t start = i;
    while (i < s.size() && !std::isspace((unsigned char)s[i]) && !std::strchr("(){}:;,\"", s[i])) {
      if (s[i] == '\\' && i + 1 < s.size() && (s[i + 1] == '\n' || s[i + 1] == '\r')) break;
      ++i;
    }
    if (i == start) fail(path + ":" + std::to_string(line) + ": unexpected character '" + std::string(1, c) + "'");
    return {Token::WORD, s.substr(start, i - start), line};
  }

  Token peek() {
    size_t saveI = i;
    int saveLine = line;
    Token t = next();
    i = saveI;
    line = saveLine;
    return t;
  }

  const std::string &file() const { return path; }

 private:
  void skip() {
    while (i < s.size()) {
      if (s[i] == '\n') {
        ++line;
        ++i;
      } else if (std::isspace((unsigned char)s[i])) {
        ++i;
      } else if (s[i] == '\\' && i + 1 < s.size() && (s[i + 1] == '\n' || s[i + 1] == '\r')) {
        ++i;
      } else if (s.compare(i, 2, "/*") == 0) {
        size_t end = s.find("*/", i + 2);
        if (end == std::string::npos) fail(path + ": unterminated comment");
        for (size_t k = i; k < end; ++k)
          if (s[k] == '\n') ++line;
        i = end + 2;
      } else if (s.compare(i, 2, "//") == 0) {
        while (i < s.size() && s[i] != '\n') ++i;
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

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::unique_ptr<Group>> children;
  std::string attribute(const std::string &name) const {
    for (auto &a : attributes)
      if (a.first == name) return a.second;
    return "";
  }
};

void parseBody(Lexer &lex, Group &group);

// A statement is "name : value ;", "name ( args ) ;" or "name ( args ) { body }"
bool parseStatement(Lexer &lex, Group &parent) {
  Token name = lex.next();
  if (name.kind == Token::END) return false;
  if (name.kind == Token::PUNCT && name.text == "}") return false;
  if (name.kind != Token::WORD) fail(lex.file() + ":" + std::to_string(name.line) + ": unexpected '" + name.text + "'");
  Token t = lex.next();
  if (t.kind == Token::PUNCT && t.text == ":") {
    // Some kit files end an attribute at the line end without a semicolon
    std::string value;
    while (true) {
      Token v = lex.peek();
      if (v.kind == Token::END) fail(lex.file() + ": attribute " + name.text + " runs to the end");
      if (v.kind == Token::PUNCT && (v.text == ";" || v.text == "}")) break;
      if (v.line != t.line && !value.empty()) break;
      lex.next();
      if (!value.empty()) value += " ";
      value += v.text;
    }
    if (lex.peek().text == ";") lex.next();
    parent.attributes.push_back({name.text, value});
    return true;
  }
  if (t.kind == Token::PUNCT && t.text == "(") {
    std::vector<std::string> args;
    std::string current;
    while (true) {
      Token a = lex.next();
      if (a.kind == Token::END) fail(lex.file() + ": unterminated argument list of " + name.text);
      if (a.kind == Token::PUNCT && a.text == ")") break;
      if (a.kind == Token::PUNCT && a.text == ",") {
        args.push_back(current);
        current.clear();
        continue;
      }
      if (!current.empty()) current += " ";
      current += a.text;
    }
    if (!current.empty() || !args.empty()) args.push_back(current);
    Token after = lex.peek();
    if (after.kind == Token::PUNCT && after.text == "{") {
      lex.next();
      auto group = std::make_unique<Group>();
      group->type = name.text;
      group->args = args;
      parseBody(lex, *group);
      parent.children.push_back(std::move(group));
    } else {
      if (after.kind == Token::PUNCT && after.text == ";") lex.next();
      std::string joined;
      for (auto &a : args) joined += (joined.empty() ? "" : ",") + a;
      parent.attributes.push_back({name.text, joined});
    }
    return true;
  }
  fail(lex.file() + ":" + std::to_string(t.line) + ": unparsed statement at '" + name.text + " " + t.text + "'");
}

void parseBody(Lexer &lex, Group &group) {
  while (true) {
    Token t = lex.peek();
    if (t.kind == Token::END) fail(lex.file() + ": group " + group.type + " not closed");
    if (t.kind == Token::PUNCT && t.text == "}") {
      lex.next();
      return;
    }
    parseStatement(lex, group);
  }
}

Direction parseDirection(const std::string &text, const std::string &where) {
  if (text == "input") return DIR_IN;
  if (text == "output") return DIR_OUT;
  if (text == "inout") return DIR_INOUT;
  if (text == "internal") return DIR_INTERNAL;
  fail("unknown pin direction '" + text + "' at " + where);
}

}  // namespace

void Library::read(const std::string &path) {
  std::string text = readFile(path);
  Lexer lex(text, path);
  Group top;
  while (lex.peek().kind != Token::END) parseStatement(lex, top);
  int libraries = 0;
  for (auto &lib : top.children) {
    if (lib->type != "library") continue;
    ++libraries;
    for (auto &cellGroup : lib->children) {
      if (cellGroup->type != "cell") continue;
      if (cellGroup->args.size() != 1) fail(path + ": cell group without a name");
      LibCell cell;
      cell.name = cellGroup->args[0];
      for (auto &child : cellGroup->children) {
        if (child->type == "ff" || child->type == "latch" || child->type == "statetable" || child->type == "ff_bank" ||
            child->type == "latch_bank")
          cell.sequential = true;
        if (child->type == "pin" || child->type == "bus") {
          for (auto &pinName : child->args) {
            LibPin pin;
            pin.name = pinName;
            pin.bus = child->type == "bus";
            std::string dir = child->attribute("direction");
            if (dir.empty() && pin.bus) {
              for (auto &inner : child->children)
                if (inner->type == "pin" && !inner->attribute("direction").empty()) dir = inner->attribute("direction");
            }
            if (dir.empty()) fail(path + ": pin " + pinName + " of " + cell.name + " has no direction");
            pin.direction = parseDirection(dir, path + " cell " + cell.name);
            pin.function = child->attribute("function");
            cell.pins.push_back(pin);
          }
        }
      }
      cells[cell.name] = cell;
    }
  }
  if (!libraries || cells.empty()) fail(path + ": no library cells read");
}

// ----------------------------------------------------------------------------
// Functions
// ----------------------------------------------------------------------------

namespace {

// Precedence from low to high: + |, ^, * & and juxtaposition, ! and postfix '
class ExprParser {
 public:
  ExprParser(const std::string &text, const std::vector<std::string> &inputs) : s(text), inputs(inputs) {}

  std::vector<uint8_t> parse() {
    parseOr();
    skip();
    if (i != s.size()) fail("unparsed function '" + s + "' at column " + std::to_string(i));
    return code;
  }

 private:
  void skip() {
    while (i < s.size() && std::isspace((unsigned char)s[i])) ++i;
  }
  bool startsOperand() {
    skip();
    return i < s.size() && (s[i] == '(' || s[i] == '!' || std::isalnum((unsigned char)s[i]) || s[i] == '_');
  }
  void parseOr() {
    parseXor();
    while (true) {
      skip();
      if (i < s.size() && (s[i] == '+' || s[i] == '|')) {
        ++i;
        parseXor();
        code.push_back(OP_OR);
      } else {
        return;
      }
    }
  }
  void parseXor() {
    parseAnd();
    while (true) {
      skip();
      if (i < s.size() && s[i] == '^') {
        ++i;
        parseAnd();
        code.push_back(OP_XOR);
      } else {
        return;
      }
    }
  }
  void parseAnd() {
    parseUnary();
    while (true) {
      skip();
      if (i < s.size() && (s[i] == '*' || s[i] == '&')) {
        ++i;
        parseUnary();
        code.push_back(OP_AND);
      } else if (startsOperand()) {
        parseUnary();
        code.push_back(OP_AND);
      } else {
        return;
      }
    }
  }
  void parseUnary() {
    skip();
    if (i < s.size() && s[i] == '!') {
      ++i;
      parseUnary();
      code.push_back(OP_NOT);
      return;
    }
    parsePrimary();
    while (true) {
      skip();
      if (i < s.size() && s[i] == '\'') {
        ++i;
        code.push_back(OP_NOT);
      } else {
        return;
      }
    }
  }
  void parsePrimary() {
    skip();
    if (i >= s.size()) fail("function '" + s + "' ends early");
    if (s[i] == '(') {
      ++i;
      parseOr();
      skip();
      if (i >= s.size() || s[i] != ')') fail("unbalanced parentheses in '" + s + "'");
      ++i;
      return;
    }
    size_t start = i;
    while (i < s.size() && (std::isalnum((unsigned char)s[i]) || s[i] == '_' || s[i] == '[' || s[i] == ']')) ++i;
    std::string name = s.substr(start, i - start);
    if (name.empty()) fail("unparsed function '" + s + "' at column " + std::to_string(start));
    if (name == "0") {
      code.push_back(OP_ZERO);
      return;
    }
    if (name == "1") {
      code.push_back(OP_ONE);
      return;
    }
    for (size_t k = 0; k < inputs.size(); ++k) {
      if (inputs[k] == name) {
        code.push_back((uint8_t)k);
        return;
      }
    }
    fail("function '" + s + "' names '" + name + "', which is no input pin");
  }

  const std::string &s;
  const std::vector<std::string> &inputs;
  std::vector<uint8_t> code;
  size_t i = 0;
};

}  // namespace

Word Function::eval(const Word *in) const {
  Word stack[16];
  int top = 0;
  for (uint8_t op : code) {
    switch (op) {
      case OP_NOT: {
        std::swap(stack[top - 1].hi, stack[top - 1].lo);
        break;
      }
      case OP_AND: {
        Word b = stack[--top];
        Word &a = stack[top - 1];
        a.hi &= b.hi;
        a.lo |= b.lo;
        break;
      }
      case OP_OR: {
        Word b = stack[--top];
        Word &a = stack[top - 1];
        a.hi |= b.hi;
        a.lo &= b.lo;
        break;
      }
      case OP_XOR: {
        Word b = stack[--top];
        Word &a = stack[top - 1];
        Word r;
        r.hi = (a.hi & b.lo) | (a.lo & b.hi);
        r.lo = (a.hi & b.hi) | (a.lo & b.lo);
        a = r;
        break;
      }
      case OP_ZERO:
        stack[top++] = {0, ~0ULL};
        break;
      case OP_ONE:
        stack[top++] = {~0ULL, 0};
        break;
      default:
        stack[top++] = in[op];
    }
  }
  return stack[0];
}

Function compileFunction(const std::string &text, const std::vector<std::string> &inputs) {
  if (inputs.size() > 6) fail("function '" + text + "' has more than six inputs");
  Function f;
  f.text = text;
  f.inputs = (int)inputs.size();
  f.code = ExprParser(text, inputs).parse();
  int depth = 0, most = 0;
  for (uint8_t op : f.code) {
    if (op == OP_NOT) continue;
    if (op == OP_AND || op == OP_OR || op == OP_XOR)
      --depth;
    else
      ++depth;
    most = std::max(most, depth);
  }
  if (depth != 1 || most > 16) fail("function '" + text + "' does not compile");
  // Truth table from 64 parallel minterms
  Word in[6];
  for (int k = 0; k < f.inputs; ++k) {
    uint64_t bits = 0;
    for (int m = 0; m < 64; ++m)
      if ((m >> k) & 1) bits |= 1ULL << m;
    in[k] = {bits, ~bits};
  }
  Word out = f.eval(in);
  unsigned count = 1u << f.inputs;
  uint64_t mask = count == 64 ? ~0ULL : ((1ULL << count) - 1);
  f.table = out.hi & mask;
  return f;
}
