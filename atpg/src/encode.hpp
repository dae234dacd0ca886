// Miter of one stuck-at fault in CNF
#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "circuit.hpp"
#include "sat.hpp"

namespace atpg {

enum class ProofMode {
  Capture,  // test_mode high, scan_en low, macro outputs and unscanned flops unknown
  Free      // every input, macro output and flop free; macro inputs and every flop observed
};

struct TestCube {
  std::vector<std::pair<int, bool>> inputs;  // index into Circuit::inputs
  std::vector<std::pair<int, bool>> states;  // flop
};

struct MiterResult {
  SatResult result = SatResult::Unknown;
  int observed = 0;  // observation points in the fault's cone
};

class Encoder {
 public:
  explicit Encoder(const Circuit& circuit);

  // Search for a test, or prove there is none; clauses are kept for a dump when record is set
  MiterResult run(int fault, ProofMode mode, int64_t conflict_limit, TestCube* cube, bool record);
  // Only the fault's activation: a stuck value that the site can never leave
  MiterResult activation(int fault, int64_t conflict_limit, bool record);
  void dump(const std::string& path, const std::vector<std::string>& comments) const;
  // Work limit of each search that follows, in assigned literals (0: none)
  void set_propagation_limit(int64_t limit) { propagation_limit_ = limit; }

 private:
  struct Rail {
    Lit one, zero;
  };
  void reset();
  Lit fresh();
  void clause(std::vector<Lit> lits);
  Lit lit_and(Lit a, Lit b);
  Lit lit_or(Lit a, Lit b) { return negate(lit_and(negate(a), negate(b))); }
  Lit lit_xor(Lit a, Lit b);
  static bool single(Rail r) { return r.zero == negate(r.one); }
  Rail rail_and(Rail a, Rail b);
  Rail rail_or(Rail a, Rail b);
  Rail rail_xor(Rail a, Rail b);
  Rail rail_mux(Rail select, Rail one, Rail zero);
  Rail rail_expr(const Expr& expr, const Rail* slots);
  Rail rail_async(const Flop& flop, const Expr& clear, const Expr& preset, const Rail* slots, Rail state);
  Rail rail_capture(const Flop& flop, const Rail* slots, Rail state);
  Rail rail_flop_output(const Node& node, const Rail* slots, Rail state);
  Rail source_rail(int net);
  Rail state_rail(int flop);
  Rail good(int net);
  void require_good(int net);

  const Circuit& circuit_;
  ProofMode mode_ = ProofMode::Capture;
  Solver* solver_ = nullptr;
  Lit true_ = 0;
  Rail constant_[3];  // zero, one, unknown
  bool record_ = false;
  int64_t propagation_limit_ = 0;
  std::vector<std::vector<Lit>> recorded_;
  int recorded_vars_ = 0;

  std::vector<uint32_t> good_stamp_, faulty_stamp_, node_stamp_, state_stamp_;
  std::vector<Rail> good_rail_, faulty_rail_, state_rail_;
  uint32_t stamp_ = 0;
  std::vector<int> input_vars_;
  std::unordered_map<uint64_t, Lit> and_gates_, xor_gates_;
};

}  // namespace atpg
