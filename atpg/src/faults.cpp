// Stuck-at fault list

#include "faults.hpp"

#include <algorithm>
#include <fstream>
#include <functional>
#include <map>
#include <numeric>
#include <set>
#include <sstream>
#include <stdexcept>

namespace atpg {

const char* class_name(FaultClass value) {
  switch (value) {
    case FaultClass::Untried: return "untried";
    case FaultClass::Capture: return "capture";
    case FaultClass::Flush: return "flush";
    case FaultClass::Bist: return "bist";
    case FaultClass::Macro: return "macro";
    case FaultClass::Redundant: return "redundant";
    case FaultClass::Undetected: return "undetected";
    case FaultClass::Aborted: return "aborted";
    case FaultClass::Tied: return "tied";
  }
  return "?";
}

const char* cause_name(TiedCause cause) {
  switch (cause) {
    case TiedCause::Reset: return "reset";
    case TiedCause::BistPort: return "bist_port";
    case TiedCause::MacroPin: return "macro_pin";
    case TiedCause::Spare: return "spare";
    case TiedCause::Other: return "other";
  }
  return "?";
}

namespace {

// Cause of one pin that a tie holds, by instance and pin name; Other where none matches
TiedCause pin_cause(const Circuit& circuit, int pin) {
  const Pin& site = circuit.pins[pin];
  const Cell& cell = circuit.cells[site.cell];
  const LibertyCell& type = *cell.type;
  if (cell.name.compare(0, 6, "spare_") == 0) return TiedCause::Spare;
  if (type.kind == CellKind::Flop) {
    for (const Expr* function : {&type.clear, &type.preset})
      for (int variable : function->variables())
        if (variable == site.lib_pin) return TiedCause::Reset;
  }
  if (type.kind == CellKind::BlackBox)
    return type.pins[site.lib_pin].compare(0, 7, "A_BIST_") == 0 ? TiedCause::BistPort : TiedCause::MacroPin;
  return TiedCause::Other;
}

// Truth table of a single-output cell with one pin stuck (pin -1: fault-free)
uint64_t faulty_table(const LibertyCell& type, int output, const std::vector<int>& inputs, int stuck_pin, int value) {
  if (stuck_pin == output) return value ? ~uint64_t(0) >> (64 - (1 << inputs.size())) : 0;
  uint64_t table = 0;
  std::vector<bool> pins(type.pins.size(), false);
  for (int combo = 0; combo < (1 << inputs.size()); combo++) {
    for (size_t i = 0; i < inputs.size(); i++) pins[inputs[i]] = (combo >> i) & 1;
    if (stuck_pin >= 0) pins[stuck_pin] = value;
    if (type.functions[output].evaluate(pins)) table |= uint64_t(1) << combo;
  }
  return table;
}

}  // namespace

void FaultList::build(const Circuit& circuit) {
  size_t fault_count = circuit.pins.size() * 2;
  uncollapsed = fault_count;
  std::vector<int> parent(fault_count);
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int x) {
    while (parent[x] != x) x = parent[x] = parent[parent[x]];
    return x;
  };
  auto join = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  };

  // Faults inside one cell with the same faulty function
  std::map<const LibertyCell*, std::vector<std::pair<int, int>>> cell_rules;
  for (const Cell& cell : circuit.cells) {
    const LibertyCell& type = *cell.type;
    if (cell.clock_tree || (type.kind == CellKind::ClockGate)) {
      std::vector<int> clock_pins;
      for (int p = 0; p < cell.pin_count; p++)
        if (circuit.pins[cell.first_pin + p].clock) clock_pins.push_back(cell.first_pin + p);
      for (int pin : clock_pins) {
        join(clock_pins[0] * 2, pin * 2);
        join(clock_pins[0] * 2, pin * 2 + 1);
      }
      continue;
    }
    if (type.kind == CellKind::Flop) {
      int clock = cell.first_pin + type.clock_pin;
      join(clock * 2, clock * 2 + 1);
      continue;
    }
    if (type.kind != CellKind::Combinational) continue;
    if (!cell_rules.count(&type)) {
      std::vector<std::pair<int, int>> rules;
      auto outputs = type.outputs();
      auto inputs = type.inputs();
      if (outputs.size() == 1 && !inputs.empty() && inputs.size() <= 6) {
        int out = outputs[0];
        uint64_t good = faulty_table(type, out, inputs, -1, 0);
        std::map<uint64_t, int> first;
        for (int p = 0; p < static_cast<int>(type.pins.size()); p++) {
          for (int v = 0; v < 2; v++) {
            uint64_t table = faulty_table(type, out, inputs, p, v);
            if (table == good) continue;
            int local = p * 2 + v;
            auto it = first.find(table);
            if (it == first.end()) first[table] = local;
            else rules.emplace_back(it->second, local);
          }
        }
      }
      cell_rules[&type] = rules;
    }
    for (auto [a, b] : cell_rules[&type]) join(cell.first_pin * 2 + a, cell.first_pin * 2 + b);
  }

  // Stem and branch of a fanout-free net
  std::vector<int> reader_count(circuit.nets.size(), 0), reader(circuit.nets.size(), -1);
  for (size_t p = 0; p < circuit.pins.size(); p++) {
    const Pin& pin = circuit.pins[p];
    if (pin.output || pin.net < 0) continue;
    reader_count[pin.net]++;
    reader[pin.net] = static_cast<int>(p);
  }
  std::vector<bool> is_output(circuit.nets.size(), false);
  for (const auto& bit : circuit.port_bits)
    if (!bit.input) is_output[bit.net] = true;
  for (size_t n = 0; n < circuit.nets.size(); n++) {
    const Net& net = circuit.nets[n];
    if (net.driver_pin < 0 || reader_count[n] != 1 || is_output[n]) continue;
    if (!circuit.pins[net.driver_pin].output || circuit.pins[net.driver_pin].net != static_cast<int>(n)) continue;
    join(net.driver_pin * 2, reader[n] * 2);
    join(net.driver_pin * 2 + 1, reader[n] * 2 + 1);
  }

  // Groups, each led by its lowest fault; a cell's internal nodes carry no faults
  group_of.assign(fault_count, -1);
  uncollapsed = 0;
  for (size_t f = 0; f < fault_count; f++) {
    const Pin& site = circuit.pins[fault_pin(static_cast<int>(f))];
    if (circuit.cells[site.cell].type->directions[site.lib_pin] == PinDirection::Internal) continue;
    uncollapsed++;
    int root = find(static_cast<int>(f));
    if (group_of[root] < 0) {
      group_of[root] = static_cast<int>(groups.size());
      FaultGroup group;
      group.representative = root;
      groups.push_back(group);
    }
    int g = group_of[root];
    group_of[f] = g;
    groups[g].members.push_back(static_cast<int>(f));
    const Pin& pin = circuit.pins[fault_pin(static_cast<int>(f))];
    bool macro_pin = circuit.cells[pin.cell].type->kind == CellKind::BlackBox;
    bool macro_net = pin.net >= 0 && circuit.nets[pin.net].on_macro && !circuit.nets[pin.net].clock;
    if (macro_pin || macro_net) groups[g].macro = true;
    if (is_tied(circuit, static_cast<int>(f))) {
      groups[g].tied = true;
      tied_faults++;
    }
  }
  for (auto& group : groups)
    group.module = circuit.cells[circuit.pins[fault_pin(group.representative)].cell].module;
  credited.assign(groups.size(), false);
}

bool FaultList::is_tied(const Circuit& circuit, int fault) {
  const Pin& pin = circuit.pins[fault_pin(fault)];
  return pin.net >= 0 && !pin.clock && circuit.tie_value[pin.net] == fault_value(fault);
}

// A tied group takes the first named cause among its own pins and the pins that its tie reaches through
// buffers and inverters, so a tie cell and its buffer tree count with the pins that they hold
std::vector<TiedCause> FaultList::tied_causes(const Circuit& circuit, std::vector<bool>* at_own_pin) const {
  std::vector<std::vector<int>> net_readers(circuit.nets.size());
  for (size_t p = 0; p < circuit.pins.size(); p++) {
    const Pin& pin = circuit.pins[p];
    if (!pin.output && pin.net >= 0) net_readers[pin.net].push_back(static_cast<int>(p));
  }

  // Output net of a tied pin: its own for an output, the cell's for a buffer or inverter input
  auto tied_output = [&](int pin) {
    const Pin& site = circuit.pins[pin];
    if (site.output) return site.net;
    const Cell& cell = circuit.cells[site.cell];
    if (cell.type->kind != CellKind::Combinational) return -1;
    auto inputs = cell.type->inputs();
    auto outputs = cell.type->outputs();
    if (inputs.size() != 1 || outputs.size() != 1) return -1;
    int net = circuit.pins[cell.first_pin + outputs[0]].net;
    return net >= 0 && circuit.tie_value[net] >= 0 ? net : -1;
  };

  std::vector<TiedCause> causes(groups.size(), TiedCause::Other);
  if (at_own_pin) at_own_pin->assign(groups.size(), false);
  std::vector<int> visited(circuit.nets.size(), -1);
  for (size_t g = 0; g < groups.size(); g++) {
    if (!groups[g].tied) continue;
    bool found[kTiedCauses] = {};
    std::vector<int> pending;
    auto visit = [&](int pin) {
      found[static_cast<int>(pin_cause(circuit, pin))] = true;
      int net = tied_output(pin);
      if (net >= 0 && visited[net] != static_cast<int>(g)) {
        visited[net] = static_cast<int>(g);
        pending.push_back(net);
      }
    };
    for (int f : groups[g].members) visit(fault_pin(f));
    bool own[kTiedCauses];
    std::copy(found, found + kTiedCauses, own);
    while (!pending.empty()) {
      int net = pending.back();
      pending.pop_back();
      for (int reader : net_readers[net]) visit(reader);
    }
    if (at_own_pin) (*at_own_pin)[g] = true;
    for (int c = 0; c < static_cast<int>(TiedCause::Other); c++) {
      if (found[c]) {
        causes[g] = static_cast<TiedCause>(c);
        if (at_own_pin) (*at_own_pin)[g] = own[c];
        break;
      }
    }
  }
  return causes;
}

int FaultList::read_credit(const Circuit& circuit, const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read credit file " + path);
  std::map<std::string, int> cell_numbers;
  for (size_t c = 0; c < circuit.cells.size(); c++) cell_numbers[circuit.cells[c].name] = static_cast<int>(c);

  std::set<std::pair<int, int>> nets, pins;
  std::string line;
  int line_number = 0, lines = 0;
  while (std::getline(file, line)) {
    line_number++;
    std::istringstream fields(line);
    std::string instance, pin_name, value, verdict, extra;
    if (!(fields >> instance) || instance[0] == '#') continue;
    std::string where = path + ":" + std::to_string(line_number) + ": ";
    if (!(fields >> pin_name >> value >> verdict) || (fields >> extra))
      throw std::runtime_error(where + "expected INSTANCE PIN VALUE detected|missed");
    if (value != "0" && value != "1") throw std::runtime_error(where + "value must be 0 or 1");
    if (verdict != "detected" && verdict != "missed") throw std::runtime_error(where + "verdict must be detected or missed");
    auto cell = cell_numbers.find(instance);
    if (cell == cell_numbers.end()) throw std::runtime_error(where + "no instance " + instance);
    const Cell& c = circuit.cells[cell->second];
    if (c.type->kind != CellKind::BlackBox) throw std::runtime_error(where + instance + " is not a macro");
    auto lib_pin = c.type->pin_index.find(pin_name);
    if (lib_pin == c.type->pin_index.end()) throw std::runtime_error(where + instance + " has no pin " + pin_name);
    lines++;
    if (verdict != "detected") continue;
    int pin = c.first_pin + lib_pin->second;
    int net = circuit.pins[pin].net;
    if (net >= 0 && !circuit.nets[net].clock) nets.insert({net, value == "1"});
    else pins.insert({pin, value == "1"});
  }

  // A forced net credits every fault with that value on the net
  for (size_t g = 0; g < groups.size(); g++) {
    if (!groups[g].macro) continue;
    for (int f : groups[g].members) {
      int pin = fault_pin(f), value = fault_value(f);
      int net = circuit.pins[pin].net;
      bool on_net = net >= 0 && !circuit.nets[net].clock && nets.count({net, value});
      if (on_net || pins.count({pin, value})) credited[g] = true;
    }
  }
  return lines;
}

// The memory test's fault list: NUMBER MEMORY KIND INSTANCE PIN VALUE NOTE, where the note of a fault that
// the test cannot show gives its reason
int FaultList::read_reasons(const Circuit& circuit, const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read the memory test's fault list " + path);
  std::map<std::string, int> cell_numbers;
  for (size_t c = 0; c < circuit.cells.size(); c++) cell_numbers[circuit.cells[c].name] = static_cast<int>(c);
  const std::string prefix = "run, expected undetectable: ";
  std::map<std::pair<int, int>, int> by_net, by_pin;
  std::string line;
  int line_number = 0, found = 0;
  while (std::getline(file, line)) {
    line_number++;
    std::istringstream fields(line);
    std::string number, memory, kind, instance, pin_name, value, note;
    if (!(fields >> number) || number[0] == '#') continue;
    std::string where = path + ":" + std::to_string(line_number) + ": ";
    if (!(fields >> memory >> kind >> instance >> pin_name >> value) || !std::getline(fields >> std::ws, note))
      throw std::runtime_error(where + "expected NUMBER MEMORY KIND INSTANCE PIN VALUE NOTE");
    if (kind != "pin" || note.compare(0, prefix.size(), prefix) != 0) continue;
    if (value != "0" && value != "1") throw std::runtime_error(where + "value must be 0 or 1");
    auto cell = cell_numbers.find(instance);
    if (cell == cell_numbers.end()) throw std::runtime_error(where + "no instance " + instance);
    const Cell& c = circuit.cells[cell->second];
    auto lib_pin = c.type->pin_index.find(pin_name);
    if (c.type->kind != CellKind::BlackBox || lib_pin == c.type->pin_index.end())
      throw std::runtime_error(where + instance + " is not a macro with a pin " + pin_name);
    reasons.push_back(note.substr(prefix.size()));
    int pin = c.first_pin + lib_pin->second;
    int net = circuit.pins[pin].net;
    if (net >= 0 && !circuit.nets[net].clock) by_net[{net, value == "1"}] = static_cast<int>(reasons.size()) - 1;
    else by_pin[{pin, value == "1"}] = static_cast<int>(reasons.size()) - 1;
    found++;
  }

  // A reason covers every fault with that value on the net, as a credit does
  for (auto& group : groups) {
    if (!group.macro) continue;
    for (int f : group.members) {
      int pin = fault_pin(f), value = fault_value(f);
      int net = circuit.pins[pin].net;
      auto on_net = net >= 0 && !circuit.nets[net].clock ? by_net.find({net, value}) : by_net.end();
      auto on_pin = by_pin.find({pin, value});
      if (on_net != by_net.end()) group.reason = on_net->second;
      else if (on_pin != by_pin.end()) group.reason = on_pin->second;
    }
  }
  return found;
}

}  // namespace atpg
