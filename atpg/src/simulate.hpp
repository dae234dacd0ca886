// Good and faulty simulation
#pragma once

#include <cstdint>
#include <functional>
#include <random>
#include <vector>

#include "circuit.hpp"
#include "faults.hpp"

namespace atpg {

void parallel_for(int count, int threads, const std::function<void(int item, int thread)>& work);

// One capture pattern: bits of Circuit::inputs, then one bit per flop (chain flops only matter)
class Pattern {
 public:
  Pattern() = default;
  Pattern(size_t inputs, size_t flops) : inputs_(inputs), bits_((inputs + flops + 63) / 64, 0) {}
  bool input(size_t i) const { return get(i); }
  bool state(size_t f) const { return get(inputs_ + f); }
  void set_input(size_t i, bool v) { set(i, v); }
  void set_state(size_t f, bool v) { set(inputs_ + f, v); }

 private:
  bool get(size_t i) const { return (bits_[i >> 6] >> (i & 63)) & 1; }
  void set(size_t i, bool v) {
    if (v) bits_[i >> 6] |= uint64_t(1) << (i & 63);
    else bits_[i >> 6] &= ~(uint64_t(1) << (i & 63));
  }
  size_t inputs_ = 0;
  std::vector<uint64_t> bits_;
};

// Capture constraints and the random fill
Pattern random_pattern(const Circuit& circuit, std::mt19937_64& random);
void apply_capture_constraints(const Circuit& circuit, Pattern& pattern);

// Good values of up to 64 patterns
struct GoodValues {
  std::vector<Word> nets;
  std::vector<Word> states;
  std::vector<Word> captures;  // per flop
  std::vector<Word> outputs;   // per Circuit::output_nodes entry
  uint64_t valid = 0;
};

void simulate_good(const Circuit& circuit, const std::vector<const Pattern*>& patterns, GoodValues& good);

// Good values of 64 random patterns with every input, flop state and macro output free
void simulate_free(const Circuit& circuit, std::mt19937_64& random, GoodValues& good);

// Single-fault propagation over 64 patterns, one instance per thread
class FaultSimulator {
 public:
  explicit FaultSimulator(const Circuit& circuit);
  // Patterns that detect the fault; free observes every flop and macro input pin as well
  uint64_t detect(const GoodValues& good, int fault, bool free = false);

 private:
  void schedule(int node) {
    if (node_stamp_[node] == stamp_) return;
    node_stamp_[node] = stamp_;
    buckets_[circuit_.sim_nodes[node].level].push_back(node);
  }
  const Circuit& circuit_;
  std::vector<Word> faulty_;
  std::vector<uint32_t> net_stamp_, node_stamp_;
  uint32_t stamp_ = 0;
  std::vector<std::vector<int>> buckets_;
};

// Sequential simulation of the chain flush, 64 faulty machines at a time
class FlushSimulator {
 public:
  enum Reach : uint8_t { Cone, ConeAndMasked, Whole };

  FlushSimulator(const Circuit& circuit, const FaultList& faults);
  int cycles() const { return cycles_; }
  // Groups that the flush can detect, and the fault to plant for each
  const std::vector<std::pair<int, int>>& candidates() const { return candidates_; }
  Reach reach(int candidate) const { return reach_[candidate]; }
  // Scan outputs that a candidate can reach, one bit each
  uint64_t outputs(int candidate) const { return outputs_[candidate]; }
  size_t cone_nodes() const { return cone_order_.size(); }
  size_t skipped() const { return skipped_; }
  size_t holding_nodes() const { return holding_nodes_; }
  // Detect a batch of at most 64 candidates from an unknown start state, or else from both constant ones;
  // bit i stands for batch[i]
  uint64_t run(const std::vector<int>& batch, bool constant_starts, bool check_whole = false) const;

 private:
  void simulate(const std::vector<int>& batch, const std::vector<int>& order, const std::vector<int>& flops,
                Word start, std::vector<Word>* trace, uint64_t& detected) const;
  uint64_t from_start(const std::vector<int>& batch, const std::vector<int>& order, const std::vector<int>& flops,
                      bool constant_starts) const;
  const Circuit& circuit_;
  int cycles_ = 0;
  size_t skipped_ = 0, holding_nodes_ = 0;
  std::vector<bool> in_cone_;
  std::vector<int> cone_order_, cone_flops_, all_order_, all_flops_;
  std::vector<std::vector<int>> masked_;        // per node: inputs that the shift's constants mask
  std::vector<std::pair<int, int>> candidates_;  // (group, fault)
  std::vector<Reach> reach_;
  std::vector<uint64_t> outputs_;                // per candidate
  std::vector<uint64_t> reaches_output_;         // per cone node
  uint64_t all_outputs_ = 0;
  std::vector<std::vector<int>> unmasks_;       // per candidate: nodes whose masked inputs it can open
  std::vector<Word> good_trace_[3];              // per start state (0, 1, unknown), cycle and scan output
  std::vector<int> observe_from_;                // per scan output: first cycle that the start state leaves
  std::vector<int> scan_outputs_;                // output nodes of the scan outputs
};

}  // namespace atpg
