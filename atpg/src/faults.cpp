// Stuck-at fault list

#include "faults.hpp"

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

namespace {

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
