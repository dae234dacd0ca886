// Conflict-driven clause-learning SAT solver
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

// Literal: variable * 2 + sign, sign 1 meaning negated
using Lit = int;
inline Lit make_lit(int var, bool negated = false) { return var * 2 + (negated ? 1 : 0); }
inline Lit negate(Lit lit) { return lit ^ 1; }
inline int lit_var(Lit lit) { return lit >> 1; }

enum class SatResult { Satisfiable, Unsatisfiable, Unknown };

class Solver {
 public:
  int new_var();
  int var_count() const { return static_cast<int>(assigns_.size()); }
  // Returns false once the clauses are unsatisfiable at level 0
  bool add_clause(std::vector<Lit> clause);
  // Stops with Unknown after conflict_limit conflicts, or after propagation_limit assigned literals when that
  // is positive, which bounds the work on a large instance whatever its conflict rate
  SatResult solve(const std::vector<Lit>& assumptions, int64_t conflict_limit, int64_t propagation_limit = 0);
  bool model_value(int var) const { return model_[var] == 1; }

 private:
  struct Watch {
    int clause;
    Lit blocker;
  };
  int8_t value(Lit lit) const {
    int8_t v = assigns_[lit_var(lit)];
    return v < 0 ? -1 : static_cast<int8_t>(v ^ (lit & 1));
  }
  void assign(Lit lit, int reason);
  int propagate();
  void analyze(int conflict, std::vector<Lit>& learnt, int& back_level);
  bool redundant(Lit lit);
  void backtrack(int level);
  int pick_branch();
  void bump(int var);
  void heap_insert(int var);
  void heap_up(int position);
  void heap_down(int position);
  int heap_pop();
  void attach(int clause);
  void reduce_learnts();
  int level() const { return static_cast<int>(trail_limits_.size()); }

  std::vector<int> clause_start_;        // per clause: offset into literals_, -1 when deleted
  std::vector<int> clause_size_;
  std::vector<uint8_t> clause_learnt_;
  std::vector<float> clause_activity_;
  std::vector<Lit> literals_;
  std::vector<std::vector<Watch>> watches_;
  std::vector<int8_t> assigns_, polarity_, model_;
  std::vector<int> levels_, reasons_;
  std::vector<double> activity_;
  std::vector<int> heap_, heap_index_;
  std::vector<Lit> trail_;
  std::vector<int> trail_limits_;
  std::vector<uint8_t> seen_;
  std::vector<int> learnts_;
  size_t head_ = 0;
  int64_t propagations_ = 0;
  double increment_ = 1.0;
  float clause_increment_ = 1.0f;
  bool unsat_ = false;
};

// Read and write DIMACS CNF
bool read_dimacs(const std::string& path, Solver& solver, std::string& problem);
void write_dimacs(const std::string& path, int vars, const std::vector<std::vector<Lit>>& clauses,
                  const std::vector<std::string>& comments);

}  // namespace atpg
