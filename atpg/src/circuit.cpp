// Logic model of a scanned netlist

#include "circuit.hpp"

#include <algorithm>
#include <functional>
#include <map>
#include <numeric>
#include <set>
#include <stdexcept>

namespace atpg {

Word evaluate_expr(const Expr& expr, const Word* slots) {
  Word stack[32];
  int top = 0;
  for (const auto& step : expr.steps) {
    switch (step.op) {
      case Expr::Var: stack[top++] = slots[step.var]; break;
      case Expr::Zero: stack[top++] = kZero; break;
      case Expr::One: stack[top++] = kOne; break;
      case Expr::Not: stack[top - 1] = word_not(stack[top - 1]); break;
      case Expr::And: top--; stack[top - 1] = word_and(stack[top - 1], stack[top]); break;
      case Expr::Or: top--; stack[top - 1] = word_or(stack[top - 1], stack[top]); break;
      case Expr::Xor: top--; stack[top - 1] = word_xor(stack[top - 1], stack[top]); break;
    }
  }
  return stack[0];
}

namespace {

Word apply_async(const Flop& flop, const Expr& clear, const Expr& preset, const Word* slots, Word value) {
  Word set = preset.empty() ? kZero : evaluate_expr(preset, slots);
  Word reset = clear.empty() ? kZero : evaluate_expr(clear, slots);
  if (flop.both_active == 'H') return word_mux(set, kOne, word_mux(reset, kZero, value));
  return word_mux(reset, kZero, word_mux(set, kOne, value));
}

// Copy an expression with its variables renumbered
Expr renumber(const Expr& expr, const std::map<int, int>& numbers) {
  Expr result = expr;
  for (auto& step : result.steps)
    if (step.op == Expr::Var) step.var = static_cast<uint16_t>(numbers.at(step.var));
  return result;
}

}  // namespace

Word evaluate_capture(const Circuit&, const Flop& flop, const Word* slots, Word state) {
  Word next = evaluate_expr(flop.next_state, slots);
  Word clocked = word_mux(slots[flop.enable_slot], next, state);
  return apply_async(flop, flop.clear, flop.preset, slots, clocked);
}

Word evaluate_flop_output(const Circuit& circuit, int flop_number, const Expr& output, const Word* slots, Word state) {
  const Flop& flop = circuit.flops[flop_number];
  Word value[2];
  value[0] = apply_async(flop, flop.async_clear, flop.async_preset, slots, state);
  value[1] = word_not(value[0]);
  return evaluate_expr(output, value);
}

Word evaluate_node(const Circuit& circuit, const Node& node, const Word* values, const Word* states) {
  Word slots[48];
  size_t count = node.in_nets.size();
  for (size_t i = 0; i < count; i++) slots[i] = values[node.in_nets[i]];
  switch (node.kind) {
    case NodeKind::FlopOutput: return evaluate_flop_output(circuit, node.flop, *node.expr, slots, states[node.flop]);
    case NodeKind::Capture: return evaluate_capture(circuit, circuit.flops[node.flop], slots, states[node.flop]);
    case NodeKind::Output: return slots[0];
    case NodeKind::MacroInput: return macro_input_value(slots, static_cast<int>(count));
    default: return evaluate_expr(*node.expr, slots);
  }
}

const Expr* Circuit::keep(Expr expr) {
  if (expr.depth > 30) throw std::runtime_error("a cell function is nested too deeply");
  exprs_.push_back(std::move(expr));
  return &exprs_.back();
}

std::string Circuit::pin_name(int pin) const {
  const Pin& p = pins[pin];
  return cells[p.cell].name + "/" + cells[p.cell].type->pins[p.lib_pin];
}

std::string Circuit::module_of(const std::string& instance) const {
  size_t dot = instance.find('.');
  return dot == std::string::npos ? "(top)" : instance.substr(0, dot);
}

void Circuit::build(const Netlist& netlist, const CellLibrary& library, const CircuitOptions& circuit_options) {
  options = circuit_options;
  design = netlist.module;

  // Resolve assigns to one net each, constants first
  std::vector<int> parent(netlist.net_names.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int x) { return parent[x] == x ? x : parent[x] = find(parent[x]); };
  for (auto [left, right] : netlist.aliases) {
    int a = find(left), b = find(right);
    if (a == b) continue;
    if (a <= 1 && b <= 1) throw std::runtime_error("an assign ties constant 0 to constant 1");
    if (a <= 1) parent[b] = a;
    else parent[a] = b;
  }
  std::vector<int> net_of(netlist.net_names.size(), -1);
  for (size_t i = 0; i < netlist.net_names.size(); i++) {
    int root = find(static_cast<int>(i));
    if (net_of[root] < 0) {
      net_of[root] = static_cast<int>(nets.size());
      Net net;
      net.name = netlist.net_names[root];
      net.source = root == 0 ? NetSource::Zero : root == 1 ? NetSource::One : NetSource::Undriven;
      nets.push_back(net);
    }
    net_of[i] = net_of[root];
  }
  auto map_net = [&](int bit) { return bit < 0 ? -1 : net_of[bit]; };

  // Ports
  std::set<std::string> clock_names(options.clocks.begin(), options.clocks.end());
  for (const auto& port : netlist.ports) {
    for (size_t b = 0; b < port.bits.size(); b++) {
      int net = map_net(port.bits[b]);
      bool input = port.direction == PortDirection::Input;
      if (port.direction == PortDirection::Inout) throw std::runtime_error("inout port " + port.name + " is not supported");
      port_bits.push_back({port.bit_names[b], net, input});
      if (!input) continue;
      if (nets[net].source != NetSource::Undriven)
        throw std::runtime_error("input " + port.bit_names[b] + " is tied or driven inside the netlist");
      nets[net].source = clock_names.count(port.bit_names[b]) ? NetSource::ClockRoot : NetSource::Input;
    }
  }
  for (const auto& clock : options.clocks) {
    bool found = false;
    for (const auto& bit : port_bits) found |= bit.input && bit.name == clock;
    if (!found) throw std::runtime_error("clock port " + clock + " is not an input of " + design);
  }

  // Cells and pins
  std::map<std::string, int> module_numbers;
  std::vector<std::vector<int>> net_pins(nets.size());
  for (const auto& instance : netlist.instances) {
    const LibertyCell* type = library.find(instance.type);
    if (!type)
      throw std::runtime_error("unknown cell type " + instance.type + " (instance " + instance.name + ", line " +
                               std::to_string(instance.line) + ")");
    if (type->kind == CellKind::Unsupported)
      throw std::runtime_error("cell type " + instance.type + " of instance " + instance.name +
                               " is not supported: " + type->unsupported_reason);
    if (type->kind == CellKind::Ignored) {
      ignored_cells++;
      continue;
    }
    Cell cell;
    cell.name = instance.name;
    cell.type = type;
    cell.first_pin = static_cast<int>(pins.size());
    cell.pin_count = static_cast<int>(type->pins.size());
    std::string module = module_of(instance.name);
    if (!module_numbers.count(module)) {
      module_numbers[module] = static_cast<int>(modules.size());
      modules.push_back(module);
    }
    cell.module = module_numbers[module];
    int cell_number = static_cast<int>(cells.size());
    for (int p = 0; p < cell.pin_count; p++)
      pins.push_back({cell_number, p, -1, type->directions[p] == PinDirection::Output, false});
    for (const auto& connection : instance.connections) {
      std::vector<int> lib_pins;
      auto it = type->pin_index.find(connection.pin);
      if (it != type->pin_index.end()) {
        lib_pins.push_back(it->second);
      } else {
        std::string prefix = connection.pin + "[";
        for (size_t p = 0; p < type->pins.size(); p++)
          if (type->pins[p].compare(0, prefix.size(), prefix) == 0) lib_pins.push_back(static_cast<int>(p));
      }
      if (lib_pins.empty())
        throw std::runtime_error("instance " + instance.name + " (" + instance.type + ") has no pin " + connection.pin);
      if (connection.bits.empty()) continue;
      if (connection.bits.size() != lib_pins.size())
        throw std::runtime_error("instance " + instance.name + " pin " + connection.pin + " connects " +
                                 std::to_string(connection.bits.size()) + " bits to a pin of " +
                                 std::to_string(lib_pins.size()));
      for (size_t b = 0; b < lib_pins.size(); b++) {
        int net = map_net(connection.bits[b]);
        Pin& pin = pins[cell.first_pin + lib_pins[b]];
        if (pin.net >= 0) throw std::runtime_error("instance " + instance.name + " connects pin " + connection.pin + " twice");
        pin.net = net;
        if (net < 0) continue;
        if (pin.output) {
          if (nets[net].source != NetSource::Undriven)
            throw std::runtime_error("net " + nets[net].name + " has more than one driver (" + instance.name + "/" +
                                     type->pins[lib_pins[b]] + ")");
          nets[net].source = type->kind == CellKind::BlackBox ? NetSource::Macro : NetSource::Node;
          nets[net].driver_pin = cell.first_pin + lib_pins[b];
        } else {
          net_pins[net].push_back(cell.first_pin + lib_pins[b]);
        }
        if (type->kind == CellKind::BlackBox) nets[net].on_macro = true;
      }
    }
    cells.push_back(cell);
  }

  // Open input pins each read an undriven net of their own
  for (size_t p = 0; p < pins.size(); p++) {
    if (pins[p].output || pins[p].net >= 0) continue;
    Net open;
    open.name = "<open " + pin_name(static_cast<int>(p)) + ">";
    pins[p].net = static_cast<int>(nets.size());
    nets.push_back(open);
    net_pins.emplace_back(1, static_cast<int>(p));
  }

  // Clock tree from the clock ports, with a virtual enable net per clock net
  std::vector<int> flop_clock_net(cells.size(), -1);
  auto make_enable = [&](int net) {
    if (nets[net].enable_net >= 0) return nets[net].enable_net;
    Net enable;
    enable.name = "<clock enable " + nets[net].name + ">";
    nets[net].clock = true;
    nets[net].enable_net = static_cast<int>(nets.size());
    nets.push_back(enable);
    return nets[net].enable_net;
  };
  std::vector<std::pair<int, int>> clock_queue;
  for (size_t n = 0; n < nets.size(); n++) {
    if (nets[n].source != NetSource::ClockRoot) continue;
    int enable = make_enable(static_cast<int>(n));
    nets[enable].source = NetSource::One;
    clock_queue.emplace_back(static_cast<int>(n), 0);
  }
  std::vector<int> clock_buffers, clock_gates;
  for (size_t q = 0; q < clock_queue.size(); q++) {
    auto [net, parity] = clock_queue[q];
    for (int pin : net_pins[net]) {
      Pin& p = pins[pin];
      const Cell& cell = cells[p.cell];
      const LibertyCell& type = *cell.type;
      std::string where = "clock net " + nets[net].name + " reaches " + pin_name(pin);
      auto follow = [&](int out_lib_pin, int next_parity) {
        Pin& out = pins[cell.first_pin + out_lib_pin];
        out.clock = true;
        if (out.net < 0) return;
        make_enable(out.net);
        clock_queue.emplace_back(out.net, next_parity);
      };
      p.clock = true;
      if (type.kind == CellKind::Flop && p.lib_pin == type.clock_pin) {
        if (parity) throw std::runtime_error(where + " through an odd number of inverters");
        flop_clock_net[p.cell] = net;
      } else if (type.kind == CellKind::ClockGate && p.lib_pin == type.clock_pin) {
        if (parity) throw std::runtime_error(where + " through an odd number of inverters");
        clock_gates.push_back(p.cell);
        follow(type.gated_clock_pin, parity);
      } else if (type.kind == CellKind::Combinational && type.inputs().size() == 1 && type.outputs().size() == 1) {
        const Expr& function = type.functions[type.outputs()[0]];
        bool buffer = function.steps.size() == 1 && function.steps[0].op == Expr::Var;
        bool inverter = function.steps.size() == 2 && function.steps[0].op == Expr::Var && function.steps[1].op == Expr::Not;
        if (!buffer && !inverter) throw std::runtime_error(where + ", a cell that is neither buffer nor inverter");
        cells[p.cell].clock_tree = true;
        clock_buffers.push_back(p.cell);
        follow(type.outputs()[0], parity ^ (inverter ? 1 : 0));
      } else if (type.kind == CellKind::BlackBox) {
        continue;
      } else {
        throw std::runtime_error(where + ", which is not a clock pin");
      }
    }
  }

  // Nodes of combinational cells, flops, the clock tree and macros
  std::map<std::pair<const LibertyCell*, int>, std::pair<const Expr*, std::vector<int>>> logic_cache;
  for (size_t c = 0; c < cells.size(); c++) {
    const Cell& cell = cells[c];
    const LibertyCell& type = *cell.type;
    auto pin_of = [&](int lib_pin) { return cell.first_pin + lib_pin; };
    auto net_at = [&](int lib_pin) { return pins[pin_of(lib_pin)].net; };
    int cell_number = static_cast<int>(c);

    if (type.kind == CellKind::Combinational && cell.clock_tree) {
      int in = type.inputs()[0], out = type.outputs()[0];
      if (net_at(out) < 0) continue;
      Node node;
      node.kind = NodeKind::ClockBuffer;
      node.cell = cell_number;
      node.in_nets = {nets[net_at(in)].enable_net};
      node.in_pins = {pin_of(in)};
      node.out_net = nets[net_at(out)].enable_net;
      node.out_pin = pin_of(out);
      Expr identity;
      identity.steps = {{Expr::Var, 0}};
      identity.depth = 1;
      node.expr = keep(identity);
      nodes.push_back(node);
    } else if (type.kind == CellKind::Combinational) {
      for (int out : type.outputs()) {
        if (net_at(out) < 0) continue;
        auto key = std::make_pair(&type, out);
        if (!logic_cache.count(key)) {
          std::vector<int> variables = type.functions[out].variables();
          std::map<int, int> numbers;
          for (size_t s = 0; s < variables.size(); s++) numbers[variables[s]] = static_cast<int>(s);
          logic_cache[key] = {keep(renumber(type.functions[out], numbers)), variables};
        }
        const auto& [expr, variables] = logic_cache[key];
        Node node;
        node.kind = NodeKind::Logic;
        node.cell = cell_number;
        node.expr = expr;
        for (int lib_pin : variables) {
          node.in_nets.push_back(net_at(lib_pin));
          node.in_pins.push_back(pin_of(lib_pin));
        }
        node.out_net = net_at(out);
        node.out_pin = pin_of(out);
        nodes.push_back(node);
      }
    } else if (type.kind == CellKind::ClockGate) {
      int clock_net = net_at(type.clock_pin);
      if (!nets[clock_net].clock)
        throw std::runtime_error("clock gate " + cell.name + " is not on a clock from a clock port");
      int gated = net_at(type.gated_clock_pin);
      if (gated < 0) continue;
      std::vector<int> variables = type.enable.variables();
      std::map<int, int> numbers;
      for (size_t s = 0; s < variables.size(); s++) numbers[variables[s]] = static_cast<int>(s) + 1;
      Expr expr = renumber(type.enable, numbers);
      expr.steps.insert(expr.steps.begin(), {Expr::Var, 0});
      expr.steps.push_back({Expr::And, 0});
      expr.depth += 1;
      Node node;
      node.kind = NodeKind::ClockGate;
      node.cell = cell_number;
      node.expr = keep(expr);
      node.in_nets.push_back(nets[clock_net].enable_net);
      node.in_pins.push_back(pin_of(type.clock_pin));
      for (int lib_pin : variables) {
        node.in_nets.push_back(net_at(lib_pin));
        node.in_pins.push_back(pin_of(lib_pin));
      }
      node.out_net = nets[gated].enable_net;
      node.out_pin = pin_of(type.gated_clock_pin);
      nodes.push_back(node);
    } else if (type.kind == CellKind::Flop) {
      if (flop_clock_net[c] < 0) throw std::runtime_error("flop " + cell.name + " is not clocked from a clock port");
      Flop flop;
      flop.cell = cell_number;
      flop.both_active = type.clear_preset_both;
      std::map<int, int> capture_numbers, async_numbers;
      for (const Expr* expr : {&type.clear, &type.preset, &type.next_state})
        for (int var : expr->variables())
          if (!capture_numbers.count(var)) {
            capture_numbers[var] = static_cast<int>(flop.slot_pins.size());
            flop.slot_pins.push_back(pin_of(var));
          }
      for (const Expr* expr : {&type.clear, &type.preset})
        for (int var : expr->variables())
          if (!async_numbers.count(var)) {
            async_numbers[var] = static_cast<int>(flop.async_pins.size());
            flop.async_pins.push_back(pin_of(var));
          }
      flop.clear = renumber(type.clear, capture_numbers);
      flop.preset = renumber(type.preset, capture_numbers);
      flop.next_state = renumber(type.next_state, capture_numbers);
      flop.async_clear = renumber(type.clear, async_numbers);
      flop.async_preset = renumber(type.preset, async_numbers);
      flop.enable_slot = static_cast<int>(flop.slot_pins.size());
      int flop_number = static_cast<int>(flops.size());

      Node capture;
      capture.kind = NodeKind::Capture;
      capture.cell = cell_number;
      capture.flop = flop_number;
      for (int pin : flop.slot_pins) {
        capture.in_nets.push_back(pins[pin].net);
        capture.in_pins.push_back(pin);
      }
      capture.in_nets.push_back(nets[flop_clock_net[c]].enable_net);
      capture.in_pins.push_back(pin_of(type.clock_pin));
      flop.capture_node = static_cast<int>(nodes.size());
      nodes.push_back(capture);

      int pin_count = static_cast<int>(type.pins.size());
      for (int out : type.outputs()) {
        if (net_at(out) < 0) continue;
        std::map<int, int> state_numbers = {{pin_count, 0}, {pin_count + 1, 1}};
        for (int var : type.functions[out].variables())
          if (!state_numbers.count(var))
            throw std::runtime_error("output " + type.pins[out] + " of " + type.name + " reads an input pin");
        Node output;
        output.kind = NodeKind::FlopOutput;
        output.cell = cell_number;
        output.flop = flop_number;
        output.expr = keep(renumber(type.functions[out], state_numbers));
        for (int pin : flop.async_pins) {
          output.in_nets.push_back(pins[pin].net);
          output.in_pins.push_back(pin);
        }
        output.out_net = net_at(out);
        output.out_pin = pin_of(out);
        flop.output_nodes.push_back(static_cast<int>(nodes.size()));
        nodes.push_back(output);
      }
      flops.push_back(flop);
    } else if (type.kind == CellKind::BlackBox) {
      auto input_net = [&](int lib_pin) {
        int net = net_at(lib_pin);
        return nets[net].clock ? nets[net].enable_net : net;
      };

      // Pair each port pin with its BIST twin, which the macro takes instead while the port's BIST_EN is 1
      std::vector<int> twin(cell.pin_count, -1), select(cell.pin_count, -1);
      for (int enable = 0; enable < cell.pin_count; enable++) {
        const std::string& name = type.pins[enable];
        const std::string suffix = "BIST_EN";
        if (name.size() < suffix.size() || name.compare(name.size() - suffix.size(), suffix.size(), suffix) != 0) continue;
        std::string prefix = name.substr(0, name.size() - suffix.size());
        for (int lib_pin = 0; lib_pin < cell.pin_count; lib_pin++) {
          const std::string& bist = type.pins[lib_pin];
          if (lib_pin == enable || bist.compare(0, prefix.size() + 5, prefix + "BIST_") != 0) continue;
          auto functional = type.pin_index.find(prefix + bist.substr(prefix.size() + 5));
          if (functional == type.pin_index.end() || type.directions[functional->second] != PinDirection::Input) continue;
          twin[functional->second] = lib_pin;
          select[functional->second] = enable;
          twin[lib_pin] = functional->second;
          twin[enable] = enable;
        }
      }
      for (int lib_pin = 0; lib_pin < cell.pin_count; lib_pin++) {
        const Pin& pin = pins[pin_of(lib_pin)];
        if (pin.output || pin.net < 0) continue;
        Node node;
        node.kind = NodeKind::MacroInput;
        node.cell = cell_number;
        if (select[lib_pin] >= 0) {
          for (int part : {select[lib_pin], twin[lib_pin], lib_pin}) {
            node.in_nets.push_back(input_net(part));
            node.in_pins.push_back(pin_of(part));
          }
          selected_pins += 2;
        } else if (twin[lib_pin] >= 0) {
          continue;
        } else {
          node.in_nets = {input_net(lib_pin)};
          node.in_pins = {pin_of(lib_pin)};
        }
        nodes.push_back(node);
      }
    }
  }

  // Primary outputs
  for (size_t b = 0; b < port_bits.size(); b++) {
    if (port_bits[b].input) continue;
    if (nets[port_bits[b].net].clock) throw std::runtime_error("output " + port_bits[b].name + " carries a clock");
    Node node;
    node.kind = NodeKind::Output;
    node.in_nets = {port_bits[b].net};
    node.in_pins = {-1};
    node.port_bit = static_cast<int>(b);
    output_nodes.push_back(static_cast<int>(nodes.size()));
    nodes.push_back(node);
  }

  // Drivers, readers and pin maps
  pin_readers.assign(pins.size(), {});
  pin_driver.assign(pins.size(), -1);
  for (size_t n = 0; n < nodes.size(); n++) {
    Node& node = nodes[n];
    if (node.in_nets.size() > 40) throw std::runtime_error("cell " + cells[node.cell].name + " has more than 40 inputs");
    for (size_t i = 0; i < node.in_nets.size(); i++) {
      if (node.in_nets[i] < 0) throw std::runtime_error("internal: node input without a net");
      nets[node.in_nets[i]].readers.push_back(static_cast<int>(n));
      if (node.in_pins[i] >= 0) pin_readers[node.in_pins[i]].push_back(static_cast<int>(n));
    }
    if (node.out_net >= 0) {
      Net& net = nets[node.out_net];
      net.source = NetSource::Node;
      net.driver_node = static_cast<int>(n);
      net.driver_pin = node.out_pin;
      pin_driver[node.out_pin] = static_cast<int>(n);
    }
  }
  for (auto& net : nets) {
    std::sort(net.readers.begin(), net.readers.end());
    net.readers.erase(std::unique(net.readers.begin(), net.readers.end()), net.readers.end());
  }
  for (auto& list : pin_readers) {
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
  }

  // Levels, with a combinational loop reported by one of its nets
  std::vector<int> pending(nodes.size(), 0);
  std::vector<int> ready;
  for (size_t n = 0; n < nodes.size(); n++) {
    std::vector<int> distinct = nodes[n].in_nets;
    std::sort(distinct.begin(), distinct.end());
    distinct.erase(std::unique(distinct.begin(), distinct.end()), distinct.end());
    for (int net : distinct)
      if (nets[net].source == NetSource::Node) {
        if (nets[net].driver_node < 0) throw std::runtime_error("net " + nets[net].name + " is read but has no logic driver");
        pending[n]++;
      }
    if (pending[n] == 0) ready.push_back(static_cast<int>(n));
  }
  size_t placed = 0;
  std::vector<int> sorted;
  while (placed < ready.size()) {
    int n = ready[placed++];
    Node& node = nodes[n];
    int level = 0;
    for (int net : node.in_nets)
      if (nets[net].source == NetSource::Node) level = std::max(level, nodes[nets[net].driver_node].level + 1);
    node.level = level;
    max_level = std::max(max_level, level);
    if (node.out_net < 0) continue;
    sorted.push_back(n);
    for (int reader : nets[node.out_net].readers)
      if (--pending[reader] == 0) ready.push_back(reader);
  }
  if (placed != nodes.size()) {
    for (size_t n = 0; n < nodes.size(); n++)
      if (pending[n] > 0 && nodes[n].out_net >= 0)
        throw std::runtime_error("combinational loop through net " + nets[nodes[n].out_net].name);
    throw std::runtime_error("combinational loop");
  }
  order = sorted;

  // Inputs and outputs in name order
  std::vector<int> input_bits, output_bits;
  for (size_t b = 0; b < port_bits.size(); b++) (port_bits[b].input ? input_bits : output_bits).push_back(static_cast<int>(b));
  auto by_name = [&](int a, int b) { return port_bits[a].name < port_bits[b].name; };
  std::sort(input_bits.begin(), input_bits.end(), by_name);
  std::sort(output_bits.begin(), output_bits.end(), by_name);
  outputs = output_bits;
  std::string scan_in_prefix = options.scan_in + "[";
  for (int b : input_bits) {
    const PortBit& bit = port_bits[b];
    if (clock_names.count(bit.name)) continue;
    nets[bit.net].input_bit = static_cast<int>(inputs.size());
    inputs.push_back(bit.net);
    if (bit.name == options.test_mode) test_mode_net = bit.net;
    else if (bit.name == options.scan_enable) scan_enable_net = bit.net;
    else if (bit.name.compare(0, scan_in_prefix.size(), scan_in_prefix) == 0 || bit.name == options.scan_in) continue;
    else pattern_inputs.push_back(bit.net);
    if (std::find(options.resets.begin(), options.resets.end(), bit.name) != options.resets.end())
      reset_nets.push_back(bit.net);
  }
  if (test_mode_net < 0 || scan_enable_net < 0)
    throw std::runtime_error("no input " + options.test_mode + " or " + options.scan_enable);
  if (reset_nets.size() != options.resets.size()) throw std::runtime_error("a reset port is missing");

  trace_chains();
  number_in_order();
  find_ties();
  attribute_modules();
}

// Nets that a tie cell or a netlist constant holds, directly or through buffers and inverters
void Circuit::find_ties() {
  tie_value.assign(nets.size(), -1);
  for (size_t n = 0; n < nets.size(); n++) {
    if (nets[n].source == NetSource::Zero) tie_value[n] = 0;
    if (nets[n].source == NetSource::One) tie_value[n] = 1;
  }
  for (int n : order) {
    const Node& node = nodes[n];
    if (node.kind != NodeKind::Logic) continue;
    const auto& steps = node.expr->steps;
    int value = -1;
    if (node.in_nets.empty()) {
      Word constant = evaluate_expr(*node.expr, nullptr);
      value = word_equal(constant, kOne) ? 1 : word_equal(constant, kZero) ? 0 : -1;
    } else if (node.in_nets.size() == 1 && tie_value[node.in_nets[0]] >= 0 && steps[0].op == Expr::Var) {
      if (steps.size() == 1) value = tie_value[node.in_nets[0]];
      else if (steps.size() == 2 && steps[1].op == Expr::Not) value = 1 - tie_value[node.in_nets[0]];
    }
    if (value >= 0) tie_value[node.out_net] = static_cast<int8_t>(value);
  }
}

// Put each cell without a hierarchy prefix in the module that most of its readers belong to, and failing
// that in its drivers' module
void Circuit::attribute_modules() {
  std::vector<bool> placed(cells.size());
  for (size_t c = 0; c < cells.size(); c++) placed[c] = cells[c].name.find('.') != std::string::npos;
  std::vector<int> votes(modules.size());
  auto place = [&](int cell, const std::vector<int>& neighbours) {
    std::fill(votes.begin(), votes.end(), 0);
    int best = -1;
    for (int other : neighbours) {
      if (other < 0 || other == cell || !placed[other]) continue;
      int module = cells[other].module;
      votes[module]++;
      if (best < 0 || votes[module] > votes[best] || (votes[module] == votes[best] && module < best)) best = module;
    }
    if (best < 0) return;
    cells[cell].module = best;
    placed[cell] = true;
    attributed_cells++;
  };

  // Work back from the registers and macros
  std::vector<int> neighbours;
  for (auto it = order.rbegin(); it != order.rend(); ++it) {
    const Node& node = nodes[*it];
    if (node.cell < 0 || placed[node.cell]) continue;
    neighbours.clear();
    for (int reader : nets[node.out_net].readers) neighbours.push_back(nodes[reader].cell);
    place(node.cell, neighbours);
  }

  // Then forward from the drivers, for logic that feeds only ports
  for (int n : order) {
    const Node& node = nodes[n];
    if (node.cell < 0 || placed[node.cell]) continue;
    neighbours.clear();
    for (int net : node.in_nets) {
      if (nets[net].driver_node >= 0) neighbours.push_back(nodes[nets[net].driver_node].cell);
      else if (nets[net].driver_pin >= 0) neighbours.push_back(pins[nets[net].driver_pin].cell);
    }
    place(node.cell, neighbours);
  }
}

// Number nodes in level order and nets by their drivers, so that simulation walks memory forward
void Circuit::number_in_order() {
  std::vector<int> node_number(nodes.size(), -1);
  int next = 0;
  for (int n : order) node_number[n] = next++;
  for (size_t n = 0; n < nodes.size(); n++)
    if (node_number[n] < 0) node_number[n] = next++;
  std::vector<int> net_number(nets.size(), -1);
  next = 0;
  for (size_t n = 0; n < nets.size(); n++)
    if (nets[n].source != NetSource::Node || nets[n].driver_node < 0) net_number[n] = next++;
  for (int n : order) net_number[nodes[n].out_net] = next++;
  for (size_t n = 0; n < nets.size(); n++)
    if (net_number[n] < 0) net_number[n] = next++;

  auto net_of = [&](int net) { return net < 0 ? net : net_number[net]; };
  auto node_of = [&](int node) { return node < 0 ? node : node_number[node]; };
  std::vector<Node> new_nodes(nodes.size());
  for (size_t n = 0; n < nodes.size(); n++) {
    Node node = std::move(nodes[n]);
    for (int& net : node.in_nets) net = net_of(net);
    node.out_net = net_of(node.out_net);
    new_nodes[node_number[n]] = std::move(node);
  }
  nodes.swap(new_nodes);
  std::vector<Net> new_nets(nets.size());
  for (size_t n = 0; n < nets.size(); n++) {
    Net net = std::move(nets[n]);
    for (int& reader : net.readers) reader = node_of(reader);
    std::sort(net.readers.begin(), net.readers.end());
    net.driver_node = node_of(net.driver_node);
    net.enable_net = net_of(net.enable_net);
    new_nets[net_number[n]] = std::move(net);
  }
  nets.swap(new_nets);
  for (auto& pin : pins) pin.net = net_of(pin.net);
  for (auto& bit : port_bits) bit.net = net_of(bit.net);
  for (int& n : order) n = node_of(n);
  for (int& n : output_nodes) n = node_of(n);
  for (auto& list : pin_readers) {
    for (int& n : list) n = node_of(n);
    std::sort(list.begin(), list.end());
  }
  for (int& n : pin_driver) n = node_of(n);
  for (auto& flop : flops) {
    flop.capture_node = node_of(flop.capture_node);
    for (int& n : flop.output_nodes) n = node_of(n);
  }
  for (int& net : inputs) net = net_of(net);
  for (int& net : pattern_inputs) net = net_of(net);
  for (int& net : reset_nets) net = net_of(net);
  test_mode_net = net_of(test_mode_net);
  scan_enable_net = net_of(scan_enable_net);
  for (auto& chain : chains) chain.scan_in_net = net_of(chain.scan_in_net);
  for (size_t k = 0; k < output_nodes.size(); k++) nodes[output_nodes[k]].output_index = static_cast<int>(k);

  // Flat arrays
  for (const auto& node : nodes) {
    SimNode sim{node.expr, static_cast<int>(input_nets.size()), static_cast<int>(node.in_nets.size()), node.out_net,
                node.out_pin, node.flop, node.level, node.output_index, node.kind};
    input_nets.insert(input_nets.end(), node.in_nets.begin(), node.in_nets.end());
    input_pins.insert(input_pins.end(), node.in_pins.begin(), node.in_pins.end());
    sim_nodes.push_back(sim);
  }
  for (const auto& net : nets) {
    reader_start.push_back(static_cast<int>(readers.size()));
    readers.insert(readers.end(), net.readers.begin(), net.readers.end());
  }
  reader_start.push_back(static_cast<int>(readers.size()));
}

void Circuit::trace_chains() {
  // Constants of the shift: test_mode, scan_en and the resets high
  std::vector<Word> values(nets.size(), kUnknown);
  std::vector<Word> states(flops.size(), kUnknown);
  for (size_t n = 0; n < nets.size(); n++) {
    if (nets[n].source == NetSource::Zero) values[n] = kZero;
    if (nets[n].source == NetSource::One) values[n] = kOne;
  }
  values[test_mode_net] = kOne;
  values[scan_enable_net] = kOne;
  for (int net : reset_nets) values[net] = kOne;
  for (int n : order) values[nodes[n].out_net] = evaluate_node(*this, nodes[n], values.data(), states.data());

  // A node passes a net when its output follows that net alone: 1 as it is, -1 inverted, 0 not
  auto passes = [&](const Node& node, int net) {
    Word slots[40];
    int sense = 0;
    for (int v = 0; v < 2; v++) {
      for (size_t i = 0; i < node.in_nets.size(); i++)
        slots[i] = node.in_nets[i] == net ? (v ? kOne : kZero) : values[node.in_nets[i]];
      Word out;
      if (node.kind == NodeKind::Capture) out = evaluate_capture(*this, flops[node.flop], slots, kUnknown);
      else if (node.kind == NodeKind::Logic) out = evaluate_expr(*node.expr, slots);
      else return 0;
      int now = word_equal(out, v ? kOne : kZero) ? 1 : word_equal(out, v ? kZero : kOne) ? -1 : 0;
      if (now == 0 || (v == 1 && now != sense)) return 0;
      sense = now;
    }
    return sense;
  };

  std::map<int, int> scan_in_bits, scan_out_bits;
  auto bit_number = [](const std::string& name, const std::string& prefix) {
    if (name == prefix) return 0;
    if (name.compare(0, prefix.size() + 1, prefix + "[") != 0) return -1;
    return std::stoi(name.substr(prefix.size() + 1));
  };
  for (size_t b = 0; b < port_bits.size(); b++) {
    int in = bit_number(port_bits[b].name, options.scan_in);
    int out = bit_number(port_bits[b].name, options.scan_out);
    if (port_bits[b].input && in >= 0) scan_in_bits[in] = static_cast<int>(b);
    if (!port_bits[b].input && out >= 0) scan_out_bits[out] = static_cast<int>(b);
  }
  if (scan_in_bits.empty()) throw std::runtime_error("no scan input " + options.scan_in);

  for (const auto& [index, in_bit] : scan_in_bits) {
    Chain chain;
    chain.scan_in = port_bits[in_bit].name;
    chain.scan_in_net = port_bits[in_bit].net;
    int chain_number = static_cast<int>(chains.size());
    if (index != chain_number) throw std::runtime_error("scan inputs are not numbered from 0");
    int net = chain.scan_in_net;
    std::string from = chain.scan_in;
    while (true) {
      // Follow buffers and inverter pairs to the next scan data input or scan output
      std::vector<int> found_flops, found_ports, inverted;
      std::vector<std::pair<int, int>> queue = {{net, 1}};
      std::set<std::pair<int, int>> seen = {{net, 1}};
      for (size_t q = 0; q < queue.size(); q++) {
        auto [current, sense] = queue[q];
        for (int reader : nets[current].readers) {
          const Node& node = nodes[reader];
          int step = node.kind == NodeKind::Output ? 1 : passes(node, current);
          if (step == 0) continue;
          if (node.kind == NodeKind::Output) {
            if (bit_number(port_bits[node.port_bit].name, options.scan_out) < 0) continue;
            (sense > 0 ? found_ports : inverted).push_back(node.port_bit);
          } else if (node.kind == NodeKind::Capture) {
            (sense * step > 0 ? found_flops : inverted).push_back(node.flop);
          } else if (seen.insert({node.out_net, sense * step}).second) {
            queue.emplace_back(node.out_net, sense * step);
          }
        }
      }
      if (!inverted.empty())
        throw std::runtime_error("scan chain " + std::to_string(chain_number) + " inverts its data after " + from);
      if (found_flops.size() + found_ports.size() != 1)
        throw std::runtime_error("scan chain " + std::to_string(chain_number) + " from " + from + " reaches " +
                                 std::to_string(found_flops.size()) + " scan inputs and " +
                                 std::to_string(found_ports.size()) + " scan outputs");
      if (!found_ports.empty()) {
        chain.scan_out = port_bits[found_ports[0]].name;
        if (bit_number(chain.scan_out, options.scan_out) != index)
          throw std::runtime_error("scan chain from " + chain.scan_in + " ends at " + chain.scan_out);
        break;
      }
      int f = found_flops[0];
      Flop& flop = flops[f];
      if (flop.chain >= 0) throw std::runtime_error("flop " + cells[flop.cell].name + " is reached by two chains");
      flop.chain = chain_number;
      flop.position = static_cast<int>(chain.flops.size());
      chain.flops.push_back(f);
      from = cells[flop.cell].name;
      net = -1;
      for (int output : flop.output_nodes) {
        const Node& node = nodes[output];
        Word slots[40];
        for (size_t i = 0; i < node.in_nets.size(); i++) slots[i] = values[node.in_nets[i]];
        bool follows = true;
        for (int v = 0; v < 2; v++) {
          Word state = v ? kOne : kZero;
          follows = follows && word_equal(evaluate_flop_output(*this, node.flop, *node.expr, slots, state), state);
        }
        if (follows) net = nodes[output].out_net;
      }
      if (net < 0) throw std::runtime_error("scan flop " + from + " has no output that follows its state");
    }
    longest_chain = std::max(longest_chain, static_cast<int>(chain.flops.size()));
    chains.push_back(chain);
  }
  for (const auto& [index, out_bit] : scan_out_bits)
    if (index >= static_cast<int>(chains.size()))
      throw std::runtime_error("scan output " + port_bits[out_bit].name + " has no chain");
}

}  // namespace atpg
