// Good and faulty simulation

#include "simulate.hpp"

#include <algorithm>
#include <atomic>
#include <stdexcept>
#include <thread>
#include <unordered_map>

namespace atpg {

void parallel_for(int count, int threads, const std::function<void(int, int)>& work) {
  if (threads <= 1 || count <= 1) {
    for (int i = 0; i < count; i++) work(i, 0);
    return;
  }
  std::atomic<int> next(0);
  std::vector<std::thread> pool;
  std::exception_ptr failure;
  std::atomic<bool> failed(false);
  int used = std::min(threads, count);
  for (int t = 0; t < used; t++) {
    pool.emplace_back([&, t] {
      try {
        for (int i = next++; i < count && !failed; i = next++) work(i, t);
      } catch (...) {
        if (!failed.exchange(true)) failure = std::current_exception();
      }
    });
  }
  for (auto& thread : pool) thread.join();
  if (failure) std::rethrow_exception(failure);
}

Pattern random_pattern(const Circuit& circuit, std::mt19937_64& random) {
  Pattern pattern(circuit.inputs.size(), circuit.flops.size());
  uint64_t bits = 0;
  int left = 0;
  auto next_bit = [&] {
    if (left == 0) {
      bits = random();
      left = 64;
    }
    left--;
    bool bit = bits & 1;
    bits >>= 1;
    return bit;
  };
  for (size_t i = 0; i < circuit.inputs.size(); i++) pattern.set_input(i, next_bit());
  for (size_t f = 0; f < circuit.flops.size(); f++) pattern.set_state(f, circuit.is_chain_flop(f) && next_bit());

  // Assert each reset in about one pattern in sixteen
  for (int net : circuit.reset_nets) pattern.set_input(circuit.nets[net].input_bit, (random() & 15) != 0);
  apply_capture_constraints(circuit, pattern);
  return pattern;
}

void apply_capture_constraints(const Circuit& circuit, Pattern& pattern) {
  pattern.set_input(circuit.nets[circuit.test_mode_net].input_bit, true);
  pattern.set_input(circuit.nets[circuit.scan_enable_net].input_bit, false);
  for (const auto& chain : circuit.chains) pattern.set_input(circuit.nets[chain.scan_in_net].input_bit, false);
  for (size_t f = 0; f < circuit.flops.size(); f++)
    if (!circuit.is_chain_flop(f)) pattern.set_state(f, false);
}

void simulate_good(const Circuit& circuit, const std::vector<const Pattern*>& patterns, GoodValues& good) {
  if (patterns.size() > 64) throw std::runtime_error("internal: more than 64 patterns in a block");
  good.nets.assign(circuit.nets.size(), kUnknown);
  good.states.assign(circuit.flops.size(), kUnknown);
  for (size_t n = 0; n < circuit.nets.size(); n++) {
    if (circuit.nets[n].source == NetSource::Zero) good.nets[n] = kZero;
    if (circuit.nets[n].source == NetSource::One) good.nets[n] = kOne;
  }
  auto gather = [&](auto bit_of) {
    Word word{0, 0};
    for (size_t k = 0; k < patterns.size(); k++) {
      uint64_t mask = uint64_t(1) << k;
      if (bit_of(*patterns[k])) word.o |= mask;
      else word.z |= mask;
    }
    return word;
  };
  for (size_t i = 0; i < circuit.inputs.size(); i++)
    good.nets[circuit.inputs[i]] = gather([&](const Pattern& p) { return p.input(i); });

  // The tester's scan inputs are not part of a capture
  for (const auto& chain : circuit.chains) good.nets[chain.scan_in_net] = kUnknown;
  for (size_t f = 0; f < circuit.flops.size(); f++)
    if (circuit.is_chain_flop(f)) good.states[f] = gather([&](const Pattern& p) { return p.state(f); });

  for (int n : circuit.order)
    good.nets[circuit.nodes[n].out_net] = evaluate_node(circuit, circuit.nodes[n], good.nets.data(), good.states.data());
  good.captures.resize(circuit.flops.size());
  for (size_t f = 0; f < circuit.flops.size(); f++)
    good.captures[f] = evaluate_node(circuit, circuit.nodes[circuit.flops[f].capture_node], good.nets.data(),
                                     good.states.data());
  good.outputs.resize(circuit.output_nodes.size());
  for (size_t k = 0; k < circuit.output_nodes.size(); k++)
    good.outputs[k] = good.nets[circuit.nodes[circuit.output_nodes[k]].in_nets[0]];
  good.valid = patterns.size() == 64 ? ~uint64_t(0) : (uint64_t(1) << patterns.size()) - 1;
}

void simulate_free(const Circuit& circuit, std::mt19937_64& random, GoodValues& good) {
  good.nets.assign(circuit.nets.size(), kUnknown);
  good.states.assign(circuit.flops.size(), kUnknown);
  auto random_word = [&] {
    uint64_t bits = random();
    return Word{~bits, bits};
  };
  for (size_t n = 0; n < circuit.nets.size(); n++) {
    switch (circuit.nets[n].source) {
      case NetSource::Zero: good.nets[n] = kZero; break;
      case NetSource::One: good.nets[n] = kOne; break;
      case NetSource::Input:
      case NetSource::Undriven:
      case NetSource::Macro: good.nets[n] = random_word(); break;
      default: break;
    }
  }
  for (auto& state : good.states) state = random_word();
  for (int n : circuit.order)
    good.nets[circuit.nodes[n].out_net] = evaluate_node(circuit, circuit.nodes[n], good.nets.data(), good.states.data());
  good.captures.resize(circuit.flops.size());
  for (size_t f = 0; f < circuit.flops.size(); f++)
    good.captures[f] = evaluate_node(circuit, circuit.nodes[circuit.flops[f].capture_node], good.nets.data(),
                                     good.states.data());
  good.outputs.resize(circuit.output_nodes.size());
  for (size_t k = 0; k < circuit.output_nodes.size(); k++)
    good.outputs[k] = good.nets[circuit.nodes[circuit.output_nodes[k]].in_nets[0]];
  good.valid = ~uint64_t(0);
}

FaultSimulator::FaultSimulator(const Circuit& circuit)
    : circuit_(circuit),
      faulty_(circuit.nets.size()),
      net_stamp_(circuit.nets.size(), 0),
      node_stamp_(circuit.nodes.size(), 0),
      buckets_(circuit.max_level + 2) {}

uint64_t FaultSimulator::detect(const GoodValues& good, int fault, bool free) {
  if (++stamp_ == 0) {
    std::fill(net_stamp_.begin(), net_stamp_.end(), 0);
    std::fill(node_stamp_.begin(), node_stamp_.end(), 0);
    stamp_ = 1;
  }
  const Circuit& c = circuit_;
  int pin = fault_pin(fault);
  const Pin& site = c.pins[pin];
  Word forced = site.clock ? kZero : (fault_value(fault) ? kOne : kZero);
  int branch_pin = site.output ? -1 : pin;
  int low = 0;
  if (site.output) {
    // A macro output drives its net without a node
    int driver = c.pin_driver[pin];
    int net = driver >= 0 ? c.sim_nodes[driver].out_net : site.net;
    if (net < 0 || (driver < 0 && c.nets[net].source != NetSource::Macro)) return 0;
    if (word_equal(good.nets[net], forced)) return 0;
    faulty_[net] = forced;
    net_stamp_[net] = stamp_;
    for (int r = c.reader_start[net]; r < c.reader_start[net + 1]; r++) schedule(c.readers[r]);
    low = driver >= 0 ? c.sim_nodes[driver].level + 1 : 0;
  } else {
    for (int reader : c.pin_readers[pin]) schedule(reader);
  }

  const int* in_nets = c.input_nets.data();
  const int* in_pins = c.input_pins.data();
  uint64_t detected = 0;
  int level = low;
  for (; level <= c.max_level + 1 && !detected; level++) {
    auto& bucket = buckets_[level];
    for (size_t b = 0; b < bucket.size() && !detected; b++) {
      const SimNode& node = c.sim_nodes[bucket[b]];
      Word slots[48];
      for (int i = 0; i < node.input_count; i++) {
        int net = in_nets[node.first_input + i];
        slots[i] = net_stamp_[net] == stamp_ ? faulty_[net] : good.nets[net];
        if (in_pins[node.first_input + i] == branch_pin) slots[i] = forced;
      }
      Word value;
      switch (node.kind) {
        case NodeKind::Output:
          detected = word_differ(good.outputs[node.output_index], slots[0]) & good.valid;
          continue;
        case NodeKind::Capture:
          if (!free && !c.is_chain_flop(node.flop)) continue;
          value = evaluate_capture(c, c.flops[node.flop], slots, good.states[node.flop]);
          detected = word_differ(good.captures[node.flop], value) & good.valid;
          continue;
        case NodeKind::MacroInput: {
          if (!free) continue;
          Word selected[3];
          for (int i = 0; i < node.input_count; i++) selected[i] = good.nets[in_nets[node.first_input + i]];
          detected = word_differ(macro_input_value(selected, node.input_count), macro_input_value(slots, node.input_count)) &
                     good.valid;
          continue;
        }
        case NodeKind::FlopOutput: value = evaluate_flop_output(c, node.flop, *node.expr, slots, good.states[node.flop]); break;
        default: value = evaluate_expr(*node.expr, slots);
      }
      if (word_equal(value, good.nets[node.out_net])) continue;
      faulty_[node.out_net] = value;
      net_stamp_[node.out_net] = stamp_;
      for (int r = c.reader_start[node.out_net]; r < c.reader_start[node.out_net + 1]; r++) schedule(c.readers[r]);
    }
    bucket.clear();
  }
  for (; level <= c.max_level + 1; level++) buckets_[level].clear();
  return detected;
}

namespace {

// Values of the flush: test_mode, scan_en and resets high, other inputs low
void flush_inputs(const Circuit& circuit, std::vector<Word>& values) {
  values.assign(circuit.nets.size(), kUnknown);
  for (size_t n = 0; n < circuit.nets.size(); n++) {
    if (circuit.nets[n].source == NetSource::Zero) values[n] = kZero;
    if (circuit.nets[n].source == NetSource::One) values[n] = kOne;
  }
  for (int net : circuit.inputs) values[net] = kZero;
  values[circuit.test_mode_net] = kOne;
  values[circuit.scan_enable_net] = kOne;
  for (int net : circuit.reset_nets) values[net] = kOne;
  for (const auto& chain : circuit.chains) values[chain.scan_in_net] = kUnknown;
}

Word flush_bit(int cycle) { return ((cycle >> 1) & 1) ? kOne : kZero; }

// Whether a node's output stays known with one input unknown, the free inputs taking every value:
// lane l gives free input j the value of bit j of l
bool never_unknown(const Circuit& circuit, const Node& node, const std::vector<Word>& constants, int unknown_slot,
                   const std::vector<int>& free_slots, bool free_state) {
  int variables = static_cast<int>(free_slots.size()) + (free_state ? 1 : 0);
  if (variables > 12) return false;
  int rounds = variables > 6 ? 1 << (variables - 6) : 1;
  for (int round = 0; round < rounds; round++) {
    Word slots[48];
    for (size_t i = 0; i < node.in_nets.size(); i++) slots[i] = constants[i];
    auto lane_word = [&](int variable) {
      Word word{0, 0};
      for (int lane = 0; lane < 64; lane++) {
        int assignment = round * 64 + lane;
        bool bit = (assignment >> variable) & 1;
        (bit ? word.o : word.z) |= uint64_t(1) << lane;
      }
      return word;
    };
    for (size_t j = 0; j < free_slots.size(); j++) slots[free_slots[j]] = lane_word(static_cast<int>(j));
    Word state = free_state ? lane_word(static_cast<int>(free_slots.size())) : kUnknown;
    slots[unknown_slot] = kUnknown;
    Word out;
    if (node.kind == NodeKind::Capture) out = evaluate_capture(circuit, circuit.flops[node.flop], slots, state);
    else if (node.kind == NodeKind::FlopOutput) out = evaluate_flop_output(circuit, node.flop, *node.expr, slots, state);
    else out = evaluate_expr(*node.expr, slots);
    if (~(out.z | out.o)) return false;
  }
  return true;
}

bool known(Word w) { return (w.z | w.o) == ~uint64_t(0) && (w.z & w.o) == 0; }

}  // namespace

FlushSimulator::FlushSimulator(const Circuit& circuit, const FaultList& faults) : circuit_(circuit) {
  cycles_ = circuit.longest_chain + 16;
  size_t node_count = circuit.nodes.size();

  // Constants of the shift
  std::vector<Word> values;
  std::vector<Word> states(circuit.flops.size(), kUnknown);
  flush_inputs(circuit, values);
  for (int n : circuit.order) values[circuit.nodes[n].out_net] = evaluate_node(circuit, circuit.nodes[n], values.data(), states.data());

  // Cone of the shift, leaving out inputs that the constants mask
  in_cone_.assign(node_count, false);
  masked_.assign(node_count, {});
  std::vector<std::pair<int, std::vector<int>>> justified;  // node, inputs whose constants do the masking
  std::vector<int> queue;
  auto add = [&](int node) {
    if (node >= 0 && !in_cone_[node]) {
      in_cone_[node] = true;
      queue.push_back(node);
    }
  };
  for (const auto& chain : circuit.chains)
    for (int f : chain.flops) add(circuit.flops[f].capture_node);
  for (int node : circuit.output_nodes) {
    const std::string& name = circuit.port_bits[circuit.nodes[node].port_bit].name;
    bool scan_output = false;
    for (const auto& chain : circuit.chains) scan_output = scan_output || chain.scan_out == name;
    if (!scan_output) continue;
    add(node);
    scan_outputs_.push_back(node);
  }
  for (size_t q = 0; q < queue.size(); q++) {
    int n = queue[q];
    const Node& node = circuit.nodes[n];
    if (node.kind == NodeKind::FlopOutput) add(circuit.flops[node.flop].capture_node);
    std::vector<Word> constants;
    std::vector<int> constant_slots, free_slots;
    for (size_t i = 0; i < node.in_nets.size(); i++) {
      constants.push_back(values[node.in_nets[i]]);
      (known(constants.back()) ? constant_slots : free_slots).push_back(static_cast<int>(i));
    }
    bool has_state = node.kind == NodeKind::Capture || node.kind == NodeKind::FlopOutput;
    std::vector<int>& masked = masked_[n];
    if (node.kind != NodeKind::Output) {
      for (int i : free_slots) {
        std::vector<int> others;
        for (int s : free_slots)
          if (s != i) others.push_back(s);
        if (never_unknown(circuit, node, constants, i, others, has_state)) masked.push_back(i);
      }
    }
    for (size_t i = 0; i < node.in_nets.size(); i++)
      if (std::find(masked.begin(), masked.end(), static_cast<int>(i)) == masked.end())
        add(circuit.nets[node.in_nets[i]].driver_node);
    if (masked.empty()) continue;

    // Keep only the constants that the masking needs
    std::vector<int> needed = constant_slots;
    for (int candidate : constant_slots) {
      std::vector<int> trial;
      for (int s : needed)
        if (s != candidate) trial.push_back(s);
      std::vector<Word> loosened = constants;
      std::vector<int> loose = free_slots;
      for (int s : constant_slots)
        if (std::find(trial.begin(), trial.end(), s) == trial.end()) {
          loosened[s] = kUnknown;
          loose.push_back(s);
        }
      bool still = true;
      for (int m : masked) {
        std::vector<int> others;
        for (int s : loose)
          if (s != m) others.push_back(s);
        still = still && never_unknown(circuit, node, loosened, m, others, has_state);
      }
      if (still) needed = trial;
    }
    justified.emplace_back(n, needed);
  }
  for (int n : circuit.order) {
    all_order_.push_back(n);
    if (in_cone_[n]) cone_order_.push_back(n);
  }
  for (size_t f = 0; f < circuit.flops.size(); f++) {
    all_flops_.push_back(static_cast<int>(f));
    if (in_cone_[circuit.flops[f].capture_node]) cone_flops_.push_back(static_cast<int>(f));
  }

  // Scan outputs that each cone node reaches, one bit each, so that a batch simulates only their cones
  reaches_output_.assign(node_count, 0);
  all_outputs_ = scan_outputs_.size() >= 64 ? ~uint64_t(0) : (uint64_t(1) << scan_outputs_.size()) - 1;
  for (size_t k = 0; k < scan_outputs_.size(); k++) {
    uint64_t bit = k < 64 ? uint64_t(1) << k : all_outputs_;
    std::vector<int> stack;
    auto visit = [&](int node) {
      if (node < 0 || !in_cone_[node] || (reaches_output_[node] & bit) == bit) return;
      reaches_output_[node] |= bit;
      stack.push_back(node);
    };
    visit(scan_outputs_[k]);
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      const Node& node = circuit.nodes[n];
      if (node.kind == NodeKind::FlopOutput) visit(circuit.flops[node.flop].capture_node);
      for (size_t i = 0; i < node.in_nets.size(); i++)
        if (std::find(masked_[n].begin(), masked_[n].end(), static_cast<int>(i)) == masked_[n].end())
          visit(circuit.nets[node.in_nets[i]].driver_node);
    }
  }

  // Nodes whose constant a fault can move, following back only the inputs that hold each constant; a flop's
  // output is known in the shift only through its asynchronous pins, so this never passes a flop's data
  std::vector<bool> moves_constant(node_count, false);
  std::vector<bool> holding_pin(circuit.pins.size(), false);
  std::vector<int> back;
  auto mark = [&](int node) {
    if (node >= 0 && !moves_constant[node]) {
      moves_constant[node] = true;
      back.push_back(node);
    }
  };
  std::unordered_map<int, std::vector<std::pair<int, bool>>> masking_pins;  // pin: (node, constant)
  for (const auto& [n, slots] : justified) {
    for (int s : slots) {
      mark(circuit.nets[circuit.nodes[n].in_nets[s]].driver_node);
      int pin = circuit.nodes[n].in_pins[s];
      if (pin >= 0) masking_pins[pin].emplace_back(n, values[circuit.nodes[n].in_nets[s]].o != 0);
    }
  }
  auto holds = [&](const Node& node, const std::vector<int>& kept) {
    Word slots[48];
    for (size_t i = 0; i < node.in_nets.size(); i++) slots[i] = kUnknown;
    for (int k : kept) slots[k] = values[node.in_nets[k]];
    Word out = node.kind == NodeKind::FlopOutput ? evaluate_flop_output(circuit, node.flop, *node.expr, slots, kUnknown)
                                                 : evaluate_expr(*node.expr, slots);
    return word_equal(out, values[node.out_net]);
  };
  for (size_t q = 0; q < back.size(); q++) {
    const Node& node = circuit.nodes[back[q]];
    std::vector<int> kept;
    for (size_t i = 0; i < node.in_nets.size(); i++)
      if (known(values[node.in_nets[i]])) kept.push_back(static_cast<int>(i));
    if (!known(values[node.out_net]) || !holds(node, kept)) {
      kept.clear();
      for (size_t i = 0; i < node.in_nets.size(); i++) kept.push_back(static_cast<int>(i));
    } else {
      for (size_t k = 0; k < kept.size();) {
        std::vector<int> trial = kept;
        trial.erase(trial.begin() + static_cast<long>(k));
        if (holds(node, trial)) kept = trial;
        else k++;
      }
    }
    for (int k : kept) {
      mark(circuit.nets[node.in_nets[k]].driver_node);
      if (node.in_pins[k] >= 0) holding_pin[node.in_pins[k]] = true;
    }
  }
  size_t holding = 0;
  for (bool moves : moves_constant) holding += moves;
  holding_nodes_ = holding;

  // One planted fault per group that reaches the cone and is not held at its stuck value by the shift
  for (size_t g = 0; g < faults.groups.size(); g++) {
    const FaultGroup& group = faults.groups[g];
    if (group.macro || group.tied) continue;
    int chosen = -1;
    Reach chosen_reach = Whole;
    std::vector<int> chosen_unmasks;
    uint64_t chosen_outputs = all_outputs_;
    bool held = false;
    for (int f : group.members) {
      int pin = fault_pin(f);
      bool forced_one = !circuit.pins[pin].clock && fault_value(f);
      std::vector<int> affected;
      int site_net = -1;
      if (circuit.pins[pin].output) {
        if (circuit.pin_driver[pin] >= 0) {
          affected.push_back(circuit.pin_driver[pin]);
          site_net = circuit.nodes[circuit.pin_driver[pin]].out_net;
        }
      } else {
        affected = circuit.pin_readers[pin];
        for (int a : affected)
          for (size_t i = 0; i < circuit.nodes[a].in_pins.size(); i++)
            if (circuit.nodes[a].in_pins[i] == pin) site_net = circuit.nodes[a].in_nets[i];
      }
      if (site_net < 0) continue;
      if (known(values[site_net]) && (values[site_net].o != 0) == forced_one) {
        held = true;
        continue;
      }
      bool reaches = false;
      Reach reach = Cone;
      uint64_t outputs = 0;
      for (int a : affected) {
        bool open_input = circuit.pins[pin].output;
        for (size_t i = 0; i < circuit.nodes[a].in_pins.size(); i++)
          if (circuit.nodes[a].in_pins[i] == pin &&
              std::find(masked_[a].begin(), masked_[a].end(), static_cast<int>(i)) == masked_[a].end())
            open_input = true;
        if (in_cone_[a] && open_input) {
          reaches = true;
          outputs |= reaches_output_[a];
        }
      }
      if (circuit.pins[pin].output ? moves_constant[affected[0]] : holding_pin[pin]) reach = Whole;
      std::vector<int> unmasks;
      auto it = masking_pins.find(pin);
      if (it != masking_pins.end())
        for (auto [node, constant] : it->second)
          if (constant != forced_one) unmasks.push_back(node);
      if (!unmasks.empty() && reach == Cone) reach = ConeAndMasked;
      if (!reaches && reach == Cone) continue;
      if (reach != Cone) outputs = all_outputs_;
      if (chosen < 0 || reach < chosen_reach || (reach == chosen_reach && __builtin_popcountll(outputs) <
                                                                             __builtin_popcountll(chosen_outputs))) {
        chosen = f;
        chosen_reach = reach;
        chosen_unmasks = unmasks;
        chosen_outputs = outputs;
      }
    }
    if (chosen < 0) {
      if (held) skipped_++;
      continue;
    }
    candidates_.emplace_back(static_cast<int>(g), chosen);
    reach_.push_back(chosen_reach);
    unmasks_.push_back(chosen_unmasks);
    outputs_.push_back(chosen_outputs);
  }

  // Good machine from either start state: every chain must show the flush after its length, in the cone and
  // in the whole netlist
  for (size_t k = 0; k < scan_outputs_.size(); k++) {
    const std::string& name = circuit.port_bits[circuit.nodes[scan_outputs_[k]].port_bit].name;
    for (const auto& c : circuit.chains)
      if (c.scan_out == name) observe_from_.push_back(static_cast<int>(c.flops.size()));
  }
  const Word starts[3] = {kZero, kOne, kUnknown};
  for (int start = 0; start < 3; start++) {
    uint64_t unused = 0;
    std::vector<Word> cone_trace;
    simulate({}, all_order_, all_flops_, starts[start], &good_trace_[start], unused);
    simulate({}, cone_order_, cone_flops_, starts[start], &cone_trace, unused);
    for (size_t i = 0; i < cone_trace.size(); i++)
      if (!word_equal(good_trace_[start][i], cone_trace[i]))
        throw std::runtime_error("flush: the shift cone does not reproduce the whole netlist's scan outputs");
    for (size_t k = 0; k < scan_outputs_.size(); k++) {
      const std::string& name = circuit.port_bits[circuit.nodes[scan_outputs_[k]].port_bit].name;
      int length = observe_from_[k];
      for (int t = length; t < cycles_; t++)
        if (!word_equal(good_trace_[start][t * scan_outputs_.size() + k], flush_bit(t - length)))
          throw std::runtime_error("flush: " + name + " does not show the flush " + std::to_string(length) +
                                   " cycles after its scan input at cycle " + std::to_string(t));
    }
  }
}

// From an unknown start, or else only where the fault shows from both constant starts, every flop 0 and every flop 1
uint64_t FlushSimulator::from_start(const std::vector<int>& batch, const std::vector<int>& order,
                                    const std::vector<int>& flops, bool constant_starts) const {
  uint64_t from_zero = 0, from_one = 0;
  if (!constant_starts) {
    simulate(batch, order, flops, kUnknown, nullptr, from_zero);
    return from_zero;
  }
  simulate(batch, order, flops, kZero, nullptr, from_zero);
  if (from_zero == 0) return 0;
  simulate(batch, order, flops, kOne, nullptr, from_one);
  return from_zero & from_one;
}

uint64_t FlushSimulator::run(const std::vector<int>& batch, bool constant_starts, bool check_whole) const {
  Reach reach = Cone;
  for (int c : batch) reach = std::max(reach, reach_[c]);
  uint64_t detected = 0;
  if (reach == Whole) return from_start(batch, all_order_, all_flops_, constant_starts);
  uint64_t outputs = 0;
  for (int c : batch) outputs |= outputs_[c];
  if (reach == Cone && outputs == all_outputs_) {
    detected = from_start(batch, cone_order_, cone_flops_, constant_starts);
  } else if (reach == Cone) {
    // Only the cones of the scan outputs that the batch reaches; the others keep unknown values
    std::vector<int> order, flops;
    for (int n : cone_order_)
      if (reaches_output_[n] & outputs) order.push_back(n);
    for (int f : cone_flops_)
      if (reaches_output_[circuit_.flops[f].capture_node] & outputs) flops.push_back(f);
    detected = from_start(batch, order, flops, constant_starts);
  } else {
    // Add the logic behind the inputs that the batch can unmask
    const Circuit& circuit = circuit_;
    std::vector<bool> added(circuit.nodes.size(), false);
    std::vector<int> queue, order = cone_order_, flops = cone_flops_;
    auto add = [&](int node) {
      if (node >= 0 && !in_cone_[node] && !added[node]) {
        added[node] = true;
        queue.push_back(node);
      }
    };
    for (int c : batch)
      for (int node : unmasks_[c])
        for (int slot : masked_[node]) add(circuit.nets[circuit.nodes[node].in_nets[slot]].driver_node);
    for (size_t q = 0; q < queue.size(); q++) {
      const Node& node = circuit.nodes[queue[q]];
      if (node.kind == NodeKind::Capture) {
        flops.push_back(node.flop);
      } else {
        order.push_back(queue[q]);
        if (node.kind == NodeKind::FlopOutput) add(circuit.flops[node.flop].capture_node);
      }
      for (int net : node.in_nets) add(circuit.nets[net].driver_node);
    }
    std::sort(order.begin(), order.end());
    detected = from_start(batch, order, flops, constant_starts);
  }
  if (check_whole) {
    uint64_t whole = from_start(batch, all_order_, all_flops_, constant_starts);
    if (whole != detected) throw std::runtime_error("flush: the shift cone and the whole netlist disagree on a batch");
  }
  return detected;
}

void FlushSimulator::simulate(const std::vector<int>& batch, const std::vector<int>& order, const std::vector<int>& flops,
                              Word start, std::vector<Word>* trace, uint64_t& detected) const {
  const Circuit& c = circuit_;
  std::vector<Word> values;
  flush_inputs(c, values);
  std::vector<Word> states(c.flops.size(), start), next(c.flops.size(), start);
  const std::vector<Word>& good_trace = good_trace_[start.o ? 1 : start.z ? 0 : 2];

  // Forced lanes per pin, and the nodes that read or drive a forced pin
  std::unordered_map<int, std::pair<uint64_t, uint64_t>> force;
  for (size_t b = 0; b < batch.size(); b++) {
    int fault = candidates_[batch[b]].second;
    int pin = fault_pin(fault);
    bool one = !c.pins[pin].clock && fault_value(fault);
    auto& masks = force[pin];
    (one ? masks.second : masks.first) |= uint64_t(1) << b;
  }
  std::vector<uint8_t> forced_node(c.nodes.size(), 0);
  for (const auto& [pin, masks] : force) {
    for (int reader : c.pin_readers[pin]) forced_node[reader] = 1;
    if (c.pin_driver[pin] >= 0) forced_node[c.pin_driver[pin]] = 1;
  }
  auto apply = [&](int pin, Word& w) {
    auto it = force.find(pin);
    if (it == force.end()) return;
    uint64_t both = it->second.first | it->second.second;
    w.z = (w.z & ~both) | it->second.first;
    w.o = (w.o & ~both) | it->second.second;
  };
  const int* in_nets = c.input_nets.data();
  const int* in_pins = c.input_pins.data();
  auto gather = [&](const SimNode& node, bool forced, Word* slots) {
    for (int i = 0; i < node.input_count; i++) slots[i] = values[in_nets[node.first_input + i]];
    if (forced)
      for (int i = 0; i < node.input_count; i++) apply(in_pins[node.first_input + i], slots[i]);
  };

  uint64_t lanes = batch.size() >= 64 ? ~uint64_t(0) : (uint64_t(1) << batch.size()) - 1;
  size_t outputs = scan_outputs_.size();
  for (int t = 0; t < cycles_; t++) {
    for (const auto& chain : c.chains) values[chain.scan_in_net] = flush_bit(t);
    for (int n : order) {
      const SimNode& node = c.sim_nodes[n];
      Word slots[48];
      gather(node, forced_node[n], slots);
      Word value = node.kind == NodeKind::FlopOutput ? evaluate_flop_output(c, node.flop, *node.expr, slots, states[node.flop])
                                                     : evaluate_expr(*node.expr, slots);
      if (forced_node[n]) apply(node.out_pin, value);
      values[node.out_net] = value;
    }
    for (size_t k = 0; k < outputs; k++) {
      Word out = values[c.sim_nodes[scan_outputs_[k]].first_input >= 0 ? in_nets[c.sim_nodes[scan_outputs_[k]].first_input] : 0];
      if (trace) trace->push_back(out);
      else if (t >= observe_from_[k]) detected |= word_differ(good_trace[t * outputs + k], out) & lanes;
    }
    for (int f : flops) {
      int n = c.flops[f].capture_node;
      Word slots[48];
      gather(c.sim_nodes[n], forced_node[n], slots);
      next[f] = evaluate_capture(c, c.flops[f], slots, states[f]);
    }
    for (int f : flops) states[f] = next[f];
  }
}

}  // namespace atpg
