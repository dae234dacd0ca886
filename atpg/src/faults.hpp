// Stuck-at fault list
#pragma once

#include <string>
#include <vector>

#include "circuit.hpp"

namespace atpg {

// Fault number: pin * 2 + stuck value
inline int fault_pin(int fault) { return fault >> 1; }
inline int fault_value(int fault) { return fault & 1; }

enum class FaultClass : uint8_t { Untried, Capture, Flush, Bist, Macro, Redundant, Undetected, Aborted, Tied };

const char* class_name(FaultClass value);

// What holds a tied group: the pins that the tie reaches, named by instance and pin
enum class TiedCause : uint8_t { Reset, BistPort, MacroPin, Spare, Other };
constexpr int kTiedCauses = 5;

const char* cause_name(TiedCause cause);

struct FaultGroup {
  int representative;
  std::vector<int> members;
  bool macro = false;      // on a macro pin net: detected only by the memory test's credit
  bool tied = false;       // a member's site is held at its stuck value by a tie, so the group is no fault
  int reason = -1;         // the memory test's reason for a missed macro fault, into FaultList::reasons
  FaultClass result = FaultClass::Untried;
  int module = 0;
};

class FaultList {
 public:
  void build(const Circuit& circuit);
  int read_credit(const Circuit& circuit, const std::string& path);
  int read_reasons(const Circuit& circuit, const std::string& path);
  static bool is_tied(const Circuit& circuit, int fault);
  std::vector<TiedCause> tied_causes(const Circuit& circuit, std::vector<bool>* at_own_pin = nullptr) const;

  std::vector<FaultGroup> groups;
  std::vector<int> group_of;  // per fault
  size_t uncollapsed = 0;
  std::vector<bool> credited;  // per group
  std::vector<std::string> reasons;
  size_t tied_faults = 0;      // uncollapsed faults whose own site is tied
};

}  // namespace atpg
