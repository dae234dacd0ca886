// Conflict-driven clause-learning SAT solver

#include "sat.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <limits>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

// Luby restart sequence: 1 1 2 1 1 2 4 ...
double luby(double base, int index) {
  int size = 1, sequence = 0;
  while (size < index + 1) {
    sequence++;
    size = 2 * size + 1;
  }
  while (size - 1 != index) {
    size = (size - 1) >> 1;
    sequence--;
    index = index % size;
  }
  double value = 1;
  for (int i = 0; i < sequence; i++) value *= base;
  return value;
}

}  // namespace

int Solver::new_var() {
  int var = static_cast<int>(assigns_.size());
  assigns_.push_back(-1);
  polarity_.push_back(1);
  model_.push_back(-1);
  levels_.push_back(0);
  reasons_.push_back(-1);
  activity_.push_back(0.0);
  heap_index_.push_back(-1);
  seen_.push_back(0);
  watches_.resize(watches_.size() + 2);
  heap_insert(var);
  return var;
}

void Solver::attach(int clause) {
  const Lit* lits = &literals_[clause_start_[clause]];
  watches_[lits[0]].push_back({clause, lits[1]});
  watches_[lits[1]].push_back({clause, lits[0]});
}

bool Solver::add_clause(std::vector<Lit> clause) {
  if (unsat_) return false;
  if (level() != 0) backtrack(0);
  std::sort(clause.begin(), clause.end());
  std::vector<Lit> kept;
  for (size_t i = 0; i < clause.size(); i++) {
    Lit lit = clause[i];
    if (lit_var(lit) >= var_count()) throw std::runtime_error("clause names an unknown variable");
    if (i > 0 && clause[i - 1] == lit) continue;
    if (i > 0 && clause[i - 1] == negate(lit)) return true;
    int8_t v = value(lit);
    if (v == 1) return true;
    if (v == 0) continue;
    kept.push_back(lit);
  }
  if (kept.empty()) {
    unsat_ = true;
    return false;
  }
  if (kept.size() == 1) {
    assign(kept[0], -1);
    if (propagate() >= 0) {
      unsat_ = true;
      return false;
    }
    return true;
  }
  int id = static_cast<int>(clause_start_.size());
  clause_start_.push_back(static_cast<int>(literals_.size()));
  clause_size_.push_back(static_cast<int>(kept.size()));
  clause_learnt_.push_back(0);
  clause_activity_.push_back(0.0f);
  literals_.insert(literals_.end(), kept.begin(), kept.end());
  attach(id);
  return true;
}

void Solver::assign(Lit lit, int reason) {
  int var = lit_var(lit);
  assigns_[var] = static_cast<int8_t>((lit & 1) ^ 1);
  levels_[var] = level();
  reasons_[var] = reason;
  trail_.push_back(lit);
}

int Solver::propagate() {
  while (head_ < trail_.size()) {
    Lit assigned = trail_[head_++];
    propagations_++;
    Lit false_lit = negate(assigned);
    std::vector<Watch>& watches = watches_[false_lit];
    size_t i = 0, j = 0;
    while (i < watches.size()) {
      Watch watch = watches[i];
      if (clause_start_[watch.clause] < 0) {
        i++;
        continue;
      }
      if (value(watch.blocker) == 1) {
        watches[j++] = watches[i++];
        continue;
      }
      Lit* lits = &literals_[clause_start_[watch.clause]];
      int size = clause_size_[watch.clause];
      if (lits[0] == false_lit) std::swap(lits[0], lits[1]);
      Lit first = lits[0];
      i++;
      if (first != watch.blocker && value(first) == 1) {
        watches[j++] = {watch.clause, first};
        continue;
      }
      bool moved = false;
      for (int k = 2; k < size; k++) {
        if (value(lits[k]) != 0) {
          std::swap(lits[1], lits[k]);
          watches_[lits[1]].push_back({watch.clause, first});
          moved = true;
          break;
        }
      }
      if (moved) continue;
      watches[j++] = {watch.clause, first};
      if (value(first) == 0) {
        while (i < watches.size()) watches[j++] = watches[i++];
        watches.resize(j);
        head_ = trail_.size();
        return watch.clause;
      }
      assign(first, watch.clause);
    }
    watches.resize(j);
  }
  return -1;
}

void Solver::bump(int var) {
  activity_[var] += increment_;
  if (activity_[var] > 1e100) {
    for (auto& a : activity_) a *= 1e-100;
    increment_ *= 1e-100;
  }
  if (heap_index_[var] >= 0) heap_up(heap_index_[var]);
}

bool Solver::redundant(Lit lit) {
  int reason = reasons_[lit_var(lit)];
  if (reason < 0) return false;
  const Lit* lits = &literals_[clause_start_[reason]];
  for (int k = 1; k < clause_size_[reason]; k++) {
    int var = lit_var(lits[k]);
    if (!seen_[var] && levels_[var] > 0) return false;
  }
  return true;
}

void Solver::analyze(int conflict, std::vector<Lit>& learnt, int& back_level) {
  learnt.assign(1, 0);
  int paths = 0;
  Lit implied = -1;
  int index = static_cast<int>(trail_.size()) - 1;
  int clause = conflict;
  do {
    if (clause_learnt_[clause]) {
      clause_activity_[clause] += clause_increment_;
      if (clause_activity_[clause] > 1e20f) {
        for (int c : learnts_) clause_activity_[c] *= 1e-20f;
        clause_increment_ *= 1e-20f;
      }
    }
    const Lit* lits = &literals_[clause_start_[clause]];
    for (int k = implied == -1 ? 0 : 1; k < clause_size_[clause]; k++) {
      int var = lit_var(lits[k]);
      if (seen_[var] || levels_[var] == 0) continue;
      seen_[var] = 1;
      bump(var);
      if (levels_[var] >= level()) paths++;
      else learnt.push_back(lits[k]);
    }
    while (!seen_[lit_var(trail_[index])]) index--;
    implied = trail_[index--];
    clause = reasons_[lit_var(implied)];
    seen_[lit_var(implied)] = 0;
    paths--;
  } while (paths > 0);
  learnt[0] = negate(implied);

  // Drop literals implied by the rest of the clause
  std::vector<Lit> all = learnt;
  size_t kept = 1;
  for (size_t k = 1; k < learnt.size(); k++)
    if (!redundant(learnt[k])) learnt[kept++] = learnt[k];
  learnt.resize(kept);
  for (Lit lit : all) seen_[lit_var(lit)] = 0;

  back_level = 0;
  if (learnt.size() > 1) {
    size_t best = 1;
    for (size_t k = 2; k < learnt.size(); k++)
      if (levels_[lit_var(learnt[k])] > levels_[lit_var(learnt[best])]) best = k;
    std::swap(learnt[1], learnt[best]);
    back_level = levels_[lit_var(learnt[1])];
  }
}

void Solver::backtrack(int target) {
  if (level() <= target) return;
  for (int i = static_cast<int>(trail_.size()) - 1; i >= trail_limits_[target]; i--) {
    int var = lit_var(trail_[i]);
    polarity_[var] = static_cast<int8_t>(trail_[i] & 1);
    assigns_[var] = -1;
    reasons_[var] = -1;
    if (heap_index_[var] < 0) heap_insert(var);
  }
  trail_.resize(trail_limits_[target]);
  trail_limits_.resize(target);
  head_ = trail_.size();
}

void Solver::heap_insert(int var) {
  heap_index_[var] = static_cast<int>(heap_.size());
  heap_.push_back(var);
  heap_up(heap_index_[var]);
}

void Solver::heap_up(int position) {
  int var = heap_[position];
  while (position > 0) {
    int parent = (position - 1) / 2;
    if (activity_[heap_[parent]] >= activity_[var]) break;
    heap_[position] = heap_[parent];
    heap_index_[heap_[position]] = position;
    position = parent;
  }
  heap_[position] = var;
  heap_index_[var] = position;
}

void Solver::heap_down(int position) {
  int var = heap_[position];
  int size = static_cast<int>(heap_.size());
  while (true) {
    int child = 2 * position + 1;
    if (child >= size) break;
    if (child + 1 < size && activity_[heap_[child + 1]] > activity_[heap_[child]]) child++;
    if (activity_[heap_[child]] <= activity_[var]) break;
    heap_[position] = heap_[child];
    heap_index_[heap_[position]] = position;
    position = child;
  }
  heap_[position] = var;
  heap_index_[var] = position;
}

int Solver::heap_pop() {
  int top = heap_[0];
  heap_index_[top] = -1;
  int last = heap_.back();
  heap_.pop_back();
  if (!heap_.empty()) {
    heap_[0] = last;
    heap_index_[last] = 0;
    heap_down(0);
  }
  return top;
}

int Solver::pick_branch() {
  while (!heap_.empty()) {
    int var = heap_pop();
    if (assigns_[var] < 0) return var;
  }
  return -1;
}

void Solver::reduce_learnts() {
  std::sort(learnts_.begin(), learnts_.end(),
            [&](int a, int b) { return clause_activity_[a] < clause_activity_[b]; });
  size_t half = learnts_.size() / 2;
  std::vector<int> kept;
  for (size_t k = 0; k < learnts_.size(); k++) {
    int c = learnts_[k];
    const Lit* lits = &literals_[clause_start_[c]];
    bool locked = reasons_[lit_var(lits[0])] == c && value(lits[0]) == 1;
    if (k < half && !locked && clause_size_[c] > 2) clause_start_[c] = -1;
    else kept.push_back(c);
  }
  learnts_ = kept;
}

SatResult Solver::solve(const std::vector<Lit>& assumptions, int64_t conflict_limit, int64_t propagation_limit) {
  if (unsat_) return SatResult::Unsatisfiable;
  int64_t propagation_end =
      propagation_limit > 0 ? propagations_ + propagation_limit : std::numeric_limits<int64_t>::max();
  backtrack(0);
  if (propagate() >= 0) {
    unsat_ = true;
    return SatResult::Unsatisfiable;
  }
  int64_t used = 0, since_restart = 0;
  int restarts = 0;
  double restart_limit = 100 * luby(2, restarts);
  size_t learnt_limit = clause_start_.size() / 3 + 2000;
  std::vector<Lit> learnt;
  while (true) {
    int conflict = propagate();
    if (conflict >= 0) {
      used++;
      since_restart++;
      if (level() == 0) {
        unsat_ = true;
        return SatResult::Unsatisfiable;
      }
      int back_level;
      analyze(conflict, learnt, back_level);
      backtrack(back_level);
      if (learnt.size() == 1) {
        assign(learnt[0], -1);
      } else {
        int id = static_cast<int>(clause_start_.size());
        clause_start_.push_back(static_cast<int>(literals_.size()));
        clause_size_.push_back(static_cast<int>(learnt.size()));
        clause_learnt_.push_back(1);
        clause_activity_.push_back(clause_increment_);
        literals_.insert(literals_.end(), learnt.begin(), learnt.end());
        attach(id);
        learnts_.push_back(id);
        assign(learnt[0], id);
      }
      increment_ /= 0.95;
      clause_increment_ /= 0.999f;
      if (used >= conflict_limit || propagations_ >= propagation_end) {
        backtrack(0);
        return SatResult::Unknown;
      }
      if (since_restart >= restart_limit) {
        since_restart = 0;
        restart_limit = 100 * luby(2, ++restarts);
        backtrack(0);
      }
      continue;
    }
    if (learnts_.size() >= learnt_limit + trail_.size()) {
      reduce_learnts();
      learnt_limit = learnt_limit * 11 / 10;
    }
    Lit next = -1;
    while (level() < static_cast<int>(assumptions.size())) {
      Lit assumption = assumptions[level()];
      if (value(assumption) == 1) {
        trail_limits_.push_back(static_cast<int>(trail_.size()));
        continue;
      }
      if (value(assumption) == 0) {
        backtrack(0);
        return SatResult::Unsatisfiable;
      }
      next = assumption;
      break;
    }
    if (next < 0) {
      int var = pick_branch();
      if (var < 0) {
        model_ = assigns_;
        backtrack(0);
        return SatResult::Satisfiable;
      }
      next = make_lit(var, polarity_[var] != 0);
    }
    trail_limits_.push_back(static_cast<int>(trail_.size()));
    assign(next, -1);
  }
}

bool read_dimacs(const std::string& path, Solver& solver, std::string& problem) {
  std::ifstream file(path);
  if (!file) {
    problem = "cannot read " + path;
    return false;
  }
  std::string line;
  int vars = -1, clauses = -1, read = 0;
  std::vector<Lit> clause;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == 'c') continue;
    std::istringstream fields(line);
    if (line[0] == 'p') {
      std::string p, cnf;
      if (!(fields >> p >> cnf >> vars >> clauses) || cnf != "cnf") {
        problem = "bad problem line: " + line;
        return false;
      }
      while (solver.var_count() < vars) solver.new_var();
      continue;
    }
    if (vars < 0) {
      problem = "clause before the problem line";
      return false;
    }
    int number;
    while (fields >> number) {
      if (number == 0) {
        solver.add_clause(clause);
        clause.clear();
        read++;
        continue;
      }
      int var = std::abs(number) - 1;
      if (var >= vars) {
        problem = "literal " + std::to_string(number) + " beyond the declared variables";
        return false;
      }
      clause.push_back(make_lit(var, number < 0));
    }
    if (!fields.eof()) {
      problem = "unreadable line: " + line;
      return false;
    }
  }
  if (!clause.empty() || read != clauses) {
    problem = "expected " + std::to_string(clauses) + " clauses, read " + std::to_string(read);
    return false;
  }
  return true;
}

void write_dimacs(const std::string& path, int vars, const std::vector<std::vector<Lit>>& clauses,
                  const std::vector<std::string>& comments) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  for (const auto& comment : comments) std::fprintf(file, "c %s\n", comment.c_str());
  std::fprintf(file, "p cnf %d %zu\n", vars, clauses.size());
  for (const auto& clause : clauses) {
    for (Lit lit : clause) std::fprintf(file, "%d ", (lit & 1) ? -(lit_var(lit) + 1) : lit_var(lit) + 1);
    std::fprintf(file, "0\n");
  }
  if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
}

}  // namespace atpg
