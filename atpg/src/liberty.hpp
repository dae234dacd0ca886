// Liberty cell functions
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace atpg {

// Boolean function as a postfix program over numbered variables
struct Expr {
  enum Op : uint8_t { Var, Zero, One, Not, And, Or, Xor };
  struct Step {
    Op op;
    uint16_t var;
  };
  std::vector<Step> steps;
  int depth = 0;

  bool empty() const { return steps.empty(); }
  std::vector<int> variables() const;
  bool evaluate(const std::vector<bool>& values) const;
};

// Parse a Liberty function; resolve maps a name to a variable number or -1
Expr parse_expr(const std::string& text, const std::function<int(const std::string&)>& resolve);

// Expression of the prime implicants of a truth table over count variables
Expr expr_from_truth_table(uint64_t table, int count);

// Generic group tree of a Liberty file
struct LibertyGroup {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::pair<std::string, std::vector<std::string>>> complex_attributes;
  std::vector<std::unique_ptr<LibertyGroup>> groups;
  int line = 0;

  const std::string* attribute(const std::string& name) const;
  std::vector<const LibertyGroup*> children(const std::string& group_type) const;
};

std::unique_ptr<LibertyGroup> read_liberty_file(const std::string& path);

enum class PinDirection { Input, Output, Internal, Inout };

enum class CellKind {
  Combinational,  // every output has a function (ties included)
  Flop,           // edge-triggered, with optional asynchronous clear and preset
  ClockGate,      // integrated clock gate: GCLK = CLK and latched enable
  BlackBox,       // macro: outputs unknown, inputs unobserved
  Ignored,        // no output pin: fill, decap, antenna
  Unsupported     // latch, three-state or other state table
};

struct LibertyCell {
  std::string name;
  CellKind kind = CellKind::Unsupported;
  std::string unsupported_reason;

  // Bit-level pins, bus bits written NAME[BIT]
  std::vector<std::string> pins;
  std::vector<PinDirection> directions;
  std::vector<bool> clock_pins;
  std::map<std::string, int> pin_index;

  // Combinational: one function per output pin, over pin numbers
  std::vector<Expr> functions;

  // Flop: state functions over pin numbers; outputs over pins.size() (IQ) and pins.size() + 1 (IQN)
  Expr clear, preset, next_state;
  int clock_pin = -1;
  char clear_preset_both = 'L';

  // Clock gate: enable over pin numbers, sampled while the clock pin is low
  Expr enable;
  int gated_clock_pin = -1;

  std::vector<int> inputs() const;
  std::vector<int> outputs() const;
};

class CellLibrary {
 public:
  void read(const std::string& path);
  const LibertyCell* find(const std::string& name) const;
  size_t size() const { return cells_.size(); }

 private:
  std::map<std::string, std::unique_ptr<LibertyCell>> cells_;
};

}  // namespace atpg
