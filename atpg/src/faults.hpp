// Stuck-at fault list
#pragma once

#include <string>
#include <vector>

#include "circuit.hpp"

namespace atpg {

// Fault number: pin * 2 + stuck value
inline int fault_pin(int fault) { return fault >> 1; }
inline int fault_value(int fault) { return fault & 1; }

enum class FaultClass : uint8_t { Untried, Capture, Flush, Bist, Macro, Redundant, Undetected, Aborted };

const char* class_name(FaultClass value);

struct FaultGroup {
  int representative;
  std::vector<int> members;
  bool macro = false;      // on a macro pin net: detected only by the memory test's credit
  FaultClass result = FaultClass::Untried;
  int module = 0;
};

class FaultList {
 public:
  void build(const Circuit& circuit);
  int read_credit(const Circuit& circuit, const std::string& path);

  std::vector<FaultGroup> groups;
  std::vector<int> group_of;  // per fault
  size_t uncollapsed = 0;
  std::vector<bool> credited;  // per group
};

}  // namespace atpg
