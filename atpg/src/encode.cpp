// Miter of one stuck-at fault in CNF

#include "encode.hpp"

#include <algorithm>
#include <stdexcept>

#include "faults.hpp"

namespace atpg {

Encoder::Encoder(const Circuit& circuit)
    : circuit_(circuit),
      good_stamp_(circuit.nets.size(), 0),
      faulty_stamp_(circuit.nets.size(), 0),
      node_stamp_(circuit.nodes.size(), 0),
      state_stamp_(circuit.flops.size(), 0),
      good_rail_(circuit.nets.size()),
      faulty_rail_(circuit.nets.size()),
      state_rail_(circuit.flops.size()) {}

void Encoder::reset() {
  if (++stamp_ == 0) {
    std::fill(good_stamp_.begin(), good_stamp_.end(), 0);
    std::fill(faulty_stamp_.begin(), faulty_stamp_.end(), 0);
    std::fill(node_stamp_.begin(), node_stamp_.end(), 0);
    std::fill(state_stamp_.begin(), state_stamp_.end(), 0);
    stamp_ = 1;
  }
  recorded_.clear();
  input_vars_.clear();
  and_gates_.clear();
  xor_gates_.clear();
}

Lit Encoder::fresh() { return make_lit(solver_->new_var()); }

void Encoder::clause(std::vector<Lit> lits) {
  if (record_) recorded_.push_back(lits);
  solver_->add_clause(std::move(lits));
}

Lit Encoder::lit_and(Lit a, Lit b) {
  Lit t = true_, f = negate(true_);
  if (a == f || b == f || a == negate(b)) return f;
  if (a == t || a == b) return b;
  if (b == t) return a;

  // Share a gate already made from the same literals
  uint64_t key = (static_cast<uint64_t>(std::min(a, b)) << 32) | static_cast<uint32_t>(std::max(a, b));
  auto it = and_gates_.find(key);
  if (it != and_gates_.end()) return it->second;
  Lit x = fresh();
  clause({negate(x), a});
  clause({negate(x), b});
  clause({x, negate(a), negate(b)});
  and_gates_[key] = x;
  return x;
}

Lit Encoder::lit_xor(Lit a, Lit b) {
  Lit t = true_, f = negate(true_);
  if (a == t) return negate(b);
  if (a == f) return b;
  if (b == t) return negate(a);
  if (b == f) return a;
  if (a == b) return f;
  if (a == negate(b)) return t;

  // Keep the key on positive literals and move the sign to the result
  bool flip = ((a ^ b) & 1) != 0;
  a &= ~1;
  b &= ~1;
  uint64_t key = (static_cast<uint64_t>(std::min(a, b)) << 32) | static_cast<uint32_t>(std::max(a, b));
  auto it = xor_gates_.find(key);
  if (it != xor_gates_.end()) return flip ? negate(it->second) : it->second;
  Lit x = fresh();
  clause({negate(x), a, b});
  clause({negate(x), negate(a), negate(b)});
  clause({x, negate(a), b});
  clause({x, a, negate(b)});
  xor_gates_[key] = x;
  return flip ? negate(x) : x;
}

Encoder::Rail Encoder::rail_and(Rail a, Rail b) {
  if (single(a) && single(b)) {
    Lit one = lit_and(a.one, b.one);
    return {one, negate(one)};
  }
  return {lit_and(a.one, b.one), lit_or(a.zero, b.zero)};
}

Encoder::Rail Encoder::rail_or(Rail a, Rail b) {
  if (single(a) && single(b)) {
    Lit one = lit_or(a.one, b.one);
    return {one, negate(one)};
  }
  return {lit_or(a.one, b.one), lit_and(a.zero, b.zero)};
}

Encoder::Rail Encoder::rail_xor(Rail a, Rail b) {
  if (single(a) && single(b)) {
    Lit one = lit_xor(a.one, b.one);
    return {one, negate(one)};
  }
  return {lit_or(lit_and(a.one, b.zero), lit_and(a.zero, b.one)),
          lit_or(lit_and(a.zero, b.zero), lit_and(a.one, b.one))};
}

Encoder::Rail Encoder::rail_mux(Rail select, Rail one, Rail zero) {
  if (single(select) && single(one) && single(zero)) {
    Lit out = lit_or(lit_and(select.one, one.one), lit_and(select.zero, zero.one));
    return {out, negate(out)};
  }
  Lit high = lit_or(lit_or(lit_and(select.one, one.one), lit_and(select.zero, zero.one)), lit_and(one.one, zero.one));
  Lit low = lit_or(lit_or(lit_and(select.one, one.zero), lit_and(select.zero, zero.zero)), lit_and(one.zero, zero.zero));
  return {high, low};
}

Encoder::Rail Encoder::rail_expr(const Expr& expr, const Rail* slots) {
  Rail stack[32];
  int top = 0;
  for (const auto& step : expr.steps) {
    switch (step.op) {
      case Expr::Var: stack[top++] = slots[step.var]; break;
      case Expr::Zero: stack[top++] = constant_[0]; break;
      case Expr::One: stack[top++] = constant_[1]; break;
      case Expr::Not: stack[top - 1] = {stack[top - 1].zero, stack[top - 1].one}; break;
      case Expr::And: top--; stack[top - 1] = rail_and(stack[top - 1], stack[top]); break;
      case Expr::Or: top--; stack[top - 1] = rail_or(stack[top - 1], stack[top]); break;
      case Expr::Xor: top--; stack[top - 1] = rail_xor(stack[top - 1], stack[top]); break;
    }
  }
  return stack[0];
}

Encoder::Rail Encoder::rail_async(const Flop& flop, const Expr& clear, const Expr& preset, const Rail* slots, Rail state) {
  Rail set = preset.empty() ? constant_[0] : rail_expr(preset, slots);
  Rail reset = clear.empty() ? constant_[0] : rail_expr(clear, slots);
  if (flop.both_active == 'H') return rail_mux(set, constant_[1], rail_mux(reset, constant_[0], state));
  return rail_mux(reset, constant_[0], rail_mux(set, constant_[1], state));
}

Encoder::Rail Encoder::rail_capture(const Flop& flop, const Rail* slots, Rail state) {
  Rail next = rail_expr(flop.next_state, slots);
  Rail clocked = rail_mux(slots[flop.enable_slot], next, state);
  return rail_async(flop, flop.clear, flop.preset, slots, clocked);
}

Encoder::Rail Encoder::rail_flop_output(const Node& node, const Rail* slots, Rail state) {
  const Flop& flop = circuit_.flops[node.flop];
  Rail value[2];
  value[0] = rail_async(flop, flop.async_clear, flop.async_preset, slots, state);
  value[1] = {value[0].zero, value[0].one};
  return rail_expr(*node.expr, value);
}

Encoder::Rail Encoder::source_rail(int net) {
  const Net& info = circuit_.nets[net];
  auto free_rail = [&] {
    Lit lit = fresh();
    return Rail{lit, negate(lit)};
  };
  switch (info.source) {
    case NetSource::Zero: return constant_[0];
    case NetSource::One: return constant_[1];
    case NetSource::Input: {
      if (mode_ == ProofMode::Capture) {
        if (net == circuit_.test_mode_net) return constant_[1];
        if (net == circuit_.scan_enable_net) return constant_[0];
        for (const auto& chain : circuit_.chains)
          if (chain.scan_in_net == net) return constant_[2];
      }
      Rail rail = free_rail();
      input_vars_.push_back(info.input_bit);
      input_vars_.push_back(lit_var(rail.one));
      return rail;
    }
    case NetSource::Undriven:
    case NetSource::Macro: return mode_ == ProofMode::Capture ? constant_[2] : free_rail();
    default: return constant_[2];
  }
}

Encoder::Rail Encoder::state_rail(int flop) {
  if (state_stamp_[flop] == stamp_) return state_rail_[flop];
  Rail rail = constant_[2];
  if (mode_ == ProofMode::Free || circuit_.is_chain_flop(flop)) {
    Lit lit = fresh();
    rail = {lit, negate(lit)};
  }
  state_stamp_[flop] = stamp_;
  state_rail_[flop] = rail;
  return rail;
}

Encoder::Rail Encoder::good(int net) {
  if (good_stamp_[net] == stamp_) return good_rail_[net];
  const Net& info = circuit_.nets[net];
  Rail rail;
  if (info.source == NetSource::Node && info.driver_node >= 0) {
    const Node& node = circuit_.nodes[info.driver_node];
    Rail slots[48];
    for (size_t i = 0; i < node.in_nets.size(); i++) slots[i] = good(node.in_nets[i]);
    rail = node.kind == NodeKind::FlopOutput ? rail_flop_output(node, slots, state_rail(node.flop))
                                             : rail_expr(*node.expr, slots);
  } else {
    rail = source_rail(net);
  }
  good_stamp_[net] = stamp_;
  good_rail_[net] = rail;
  return rail;
}

MiterResult Encoder::run(int fault, ProofMode mode, int64_t conflict_limit, TestCube* cube, bool record) {
  reset();
  mode_ = mode;
  record_ = record;
  Solver solver;
  solver_ = &solver;
  true_ = fresh();
  clause({true_});
  constant_[0] = {negate(true_), true_};
  constant_[1] = {true_, negate(true_)};
  constant_[2] = {negate(true_), negate(true_)};

  int pin = fault_pin(fault);
  const Pin& site = circuit_.pins[pin];
  Rail forced = site.clock ? constant_[0] : constant_[fault_value(fault)];

  // Fanout cone of the site and its observation points
  std::vector<int> cone, observed, queue;
  int site_net = -1;
  auto visit = [&](int node) {
    if (node_stamp_[node] == stamp_) return;
    node_stamp_[node] = stamp_;
    queue.push_back(node);
  };
  if (site.output) {
    // A macro output drives its net without a node
    int driver = circuit_.pin_driver[pin];
    if (driver >= 0) site_net = circuit_.nodes[driver].out_net;
    else if (site.net >= 0 && circuit_.nets[site.net].source == NetSource::Macro) site_net = site.net;
    if (site_net >= 0) {
      faulty_stamp_[site_net] = stamp_;
      faulty_rail_[site_net] = forced;
      for (int reader : circuit_.nets[site_net].readers) visit(reader);
    }
  } else {
    for (int reader : circuit_.pin_readers[pin]) {
      visit(reader);
      const Node& node = circuit_.nodes[reader];
      for (size_t i = 0; i < node.in_pins.size(); i++)
        if (node.in_pins[i] == pin) site_net = node.in_nets[i];
    }
  }
  for (size_t q = 0; q < queue.size(); q++) {
    const Node& node = circuit_.nodes[queue[q]];
    switch (node.kind) {
      case NodeKind::Output: observed.push_back(queue[q]); break;
      case NodeKind::Capture:
        if (mode == ProofMode::Free || circuit_.is_chain_flop(node.flop)) observed.push_back(queue[q]);
        break;
      case NodeKind::MacroInput:
        if (mode == ProofMode::Free) observed.push_back(queue[q]);
        break;
      default:
        cone.push_back(queue[q]);
        for (int reader : circuit_.nets[node.out_net].readers) visit(reader);
    }
  }
  std::sort(cone.begin(), cone.end(), [&](int a, int b) { return circuit_.nodes[a].level < circuit_.nodes[b].level; });

  MiterResult result;
  result.observed = static_cast<int>(observed.size());
  if (observed.empty() || site_net < 0) {
    // No observation point: the miter's output is constant false
    Lit output = fresh();
    clause({output});
    clause({negate(output)});
    result.result = SatResult::Unsatisfiable;
    recorded_vars_ = solver.var_count();
    return result;
  }

  // Activation: the site must hold the opposite of its stuck value; a site held at that value needs no more
  Rail at_site = good(site_net);
  Lit active = forced.one == true_ ? at_site.zero : at_site.one;
  clause({active});
  if (active == negate(true_)) {
    result.result = SatResult::Unsatisfiable;
    recorded_vars_ = solver.var_count();
    solver_ = nullptr;
    return result;
  }

  // Faulty cone
  auto faulty_slots = [&](const Node& node, Rail* slots) {
    for (size_t i = 0; i < node.in_nets.size(); i++) {
      int net = node.in_nets[i];
      slots[i] = faulty_stamp_[net] == stamp_ ? faulty_rail_[net] : good(net);
      if (!site.output && node.in_pins[i] == pin) slots[i] = forced;
    }
  };
  for (int n : cone) {
    const Node& node = circuit_.nodes[n];
    Rail slots[48];
    faulty_slots(node, slots);

    // Inputs equal to the good ones give the good output without new variables
    bool differs = false;
    for (size_t i = 0; i < node.in_nets.size() && !differs; i++) {
      Rail g = good(node.in_nets[i]);
      differs = slots[i].one != g.one || slots[i].zero != g.zero;
    }
    if (!differs) continue;
    Rail out = node.kind == NodeKind::FlopOutput ? rail_flop_output(node, slots, state_rail(node.flop))
                                                 : rail_expr(*node.expr, slots);
    Rail g = good(node.out_net);
    if (out.one == g.one && out.zero == g.zero) continue;
    faulty_stamp_[node.out_net] = stamp_;
    faulty_rail_[node.out_net] = out;
  }

  // Some observation point must differ, both values known
  std::vector<Lit> differences;
  for (int n : observed) {
    const Node& node = circuit_.nodes[n];
    Rail good_slots[48], faulty_slots_values[48];
    for (size_t i = 0; i < node.in_nets.size(); i++) good_slots[i] = good(node.in_nets[i]);
    faulty_slots(node, faulty_slots_values);
    Rail good_value, faulty_value;
    if (node.kind == NodeKind::Capture) {
      Rail state = state_rail(node.flop);
      const Flop& flop = circuit_.flops[node.flop];
      good_value = rail_capture(flop, good_slots, state);
      faulty_value = rail_capture(flop, faulty_slots_values, state);
    } else if (node.kind == NodeKind::MacroInput && node.in_nets.size() == 3) {
      good_value = rail_mux(good_slots[0], good_slots[1], good_slots[2]);
      faulty_value = rail_mux(faulty_slots_values[0], faulty_slots_values[1], faulty_slots_values[2]);
    } else {
      good_value = good_slots[0];
      faulty_value = faulty_slots_values[0];
    }
    if (good_value.one == faulty_value.one && good_value.zero == faulty_value.zero) continue;
    Lit difference = single(good_value) && single(faulty_value)
                         ? lit_xor(good_value.one, faulty_value.one)
                         : lit_or(lit_and(good_value.one, faulty_value.zero), lit_and(good_value.zero, faulty_value.one));
    if (difference == true_) {
      differences = {true_};
      break;
    }
    if (difference != negate(true_)) differences.push_back(difference);
  }
  if (differences.empty()) {
    // Every difference is blocked: the miter's output is constant false
    Lit output = fresh();
    differences = {output};
    clause({negate(output)});
  }
  clause(differences);

  recorded_vars_ = solver.var_count();
  result.result = solver.solve({}, conflict_limit, propagation_limit_);
  if (result.result == SatResult::Satisfiable && cube) {
    cube->inputs.clear();
    cube->states.clear();
    for (size_t k = 0; k + 1 < input_vars_.size(); k += 2)
      cube->inputs.emplace_back(input_vars_[k], solver.model_value(input_vars_[k + 1]));
    for (size_t f = 0; f < circuit_.flops.size(); f++)
      if (state_stamp_[f] == stamp_ && single(state_rail_[f]) && state_rail_[f].one != true_ &&
          state_rail_[f].one != negate(true_))
        cube->states.emplace_back(static_cast<int>(f), solver.model_value(lit_var(state_rail_[f].one)));
  }
  solver_ = nullptr;
  return result;
}

MiterResult Encoder::activation(int fault, int64_t conflict_limit, bool record) {
  reset();
  mode_ = ProofMode::Free;
  record_ = record;
  Solver solver;
  solver_ = &solver;
  true_ = fresh();
  clause({true_});
  constant_[0] = {negate(true_), true_};
  constant_[1] = {true_, negate(true_)};
  constant_[2] = {negate(true_), negate(true_)};
  int pin = fault_pin(fault);
  const Pin& site = circuit_.pins[pin];
  MiterResult result;
  int net = site.net;
  if (site.clock || net < 0) {
    result.result = SatResult::Unknown;
    solver_ = nullptr;
    return result;
  }
  Rail at_site = good(net);
  clause({fault_value(fault) ? at_site.zero : at_site.one});
  recorded_vars_ = solver.var_count();
  result.result = solver.solve({}, conflict_limit);
  solver_ = nullptr;
  return result;
}

void Encoder::dump(const std::string& path, const std::vector<std::string>& comments) const {
  write_dimacs(path, recorded_vars_, recorded_, comments);
}

}  // namespace atpg
