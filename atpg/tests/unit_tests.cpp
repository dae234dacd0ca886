// Unit tests of the test generator

#include <cstdio>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "circuit.hpp"
#include "faults.hpp"
#include "liberty.hpp"
#include "netlist.hpp"
#include "sat.hpp"

using namespace atpg;

namespace {

int passed = 0, failed = 0;

void check(const std::string& name, const std::function<void()>& body) {
  std::printf("unit: %s ... ", name.c_str());
  std::fflush(stdout);
  try {
    body();
    std::printf("PASS\n");
    passed++;
  } catch (const std::exception& problem) {
    std::printf("FAIL (%s)\n", problem.what());
    failed++;
  }
}

void expect(bool condition, const std::string& what) {
  if (!condition) throw std::runtime_error(what);
}

// Truth table of an output over the cell's inputs, input k being bit k of the row
uint64_t truth_table(const LibertyCell& cell, const std::string& output) {
  std::vector<int> inputs = cell.inputs();
  uint64_t table = 0;
  std::vector<bool> values(cell.pins.size() + 2, false);
  for (int row = 0; row < (1 << inputs.size()); row++) {
    for (size_t k = 0; k < inputs.size(); k++) values[inputs[k]] = (row >> k) & 1;
    if (cell.functions[cell.pin_index.at(output)].evaluate(values)) table |= uint64_t(1) << row;
  }
  return table;
}

int pin(const LibertyCell& cell, const std::string& name) { return cell.pin_index.at(name); }

// A hand-written netlist with its fault list and the cause of each tied group
struct TiedNetlist {
  Circuit circuit;
  FaultList faults;
  std::vector<TiedCause> causes;
  std::vector<bool> at_own_pin;

  TiedNetlist(const std::string& path, const CellLibrary& library) {
    circuit.build(read_verilog(path, "small"), library, CircuitOptions());
    faults.build(circuit);
    causes = faults.tied_causes(circuit, &at_own_pin);
  }

  // Group of a fault named as in faults.txt
  int group(const std::string& name, int value) const {
    for (size_t p = 0; p < circuit.pins.size(); p++)
      if (circuit.pin_name(static_cast<int>(p)) == name) return faults.group_of[p * 2 + value];
    throw std::runtime_error("no pin " + name);
  }

  void expect_cause(const std::string& name, int value, TiedCause cause, bool own) const {
    int g = group(name, value);
    std::string fault = name + " stuck at " + std::to_string(value);
    if (g < 0 || !faults.groups[g].tied) throw std::runtime_error(fault + " is not tied");
    if (causes[g] != cause)
      throw std::runtime_error(fault + ": cause " + cause_name(causes[g]) + ", expected " + cause_name(cause));
    if (at_own_pin[g] != own) throw std::runtime_error(fault + (own ? " is not" : " is") + " counted at its own pin");
  }
};

// Pigeons into holes, one pigeon a hole
void pigeonhole(Solver& solver, int pigeons, int holes, std::vector<std::vector<Lit>>& clauses) {
  auto var = [&](int p, int h) { return p * holes + h; };
  while (solver.var_count() < pigeons * holes) solver.new_var();
  for (int p = 0; p < pigeons; p++) {
    std::vector<Lit> some;
    for (int h = 0; h < holes; h++) some.push_back(make_lit(var(p, h)));
    clauses.push_back(some);
  }
  for (int h = 0; h < holes; h++)
    for (int p = 0; p < pigeons; p++)
      for (int q = p + 1; q < pigeons; q++) clauses.push_back({make_lit(var(p, h), true), make_lit(var(q, h), true)});
  for (const auto& clause : clauses) solver.add_clause(clause);
}

bool satisfies(const Solver& solver, const std::vector<std::vector<Lit>>& clauses) {
  for (const auto& clause : clauses) {
    bool any = false;
    for (Lit lit : clause) any = any || (solver.model_value(lit_var(lit)) != ((lit & 1) != 0));
    if (!any) return false;
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "usage: atpg_unit_tests CELL_LIBERTY MACRO_LIBERTY TESTS_DIR\n");
    return 2;
  }
  std::string cell_liberty = argv[1], macro_liberty = argv[2], tests = argv[3];
  CellLibrary library;
  check("read the kit's typical cell Liberty", [&] {
    library.read(cell_liberty);
    expect(library.size() > 50, "only " + std::to_string(library.size()) + " cells");
  });
  auto cell = [&](const std::string& name) -> const LibertyCell& {
    const LibertyCell* found = library.find(name);
    if (!found) throw std::runtime_error("no cell " + name);
    return *found;
  };

  // Combinational cells
  check("sg13g2_nand2_1 computes !(A*B)", [&] {
    const auto& c = cell("sg13g2_nand2_1");
    expect(c.kind == CellKind::Combinational, "not combinational");
    expect(truth_table(c, "Y") == 0x7, "table differs");
  });
  check("sg13g2_a21oi_1 computes !((A1*A2)+B1)", [&] {
    const auto& c = cell("sg13g2_a21oi_1");
    std::vector<int> in = c.inputs();
    uint64_t expected = 0;
    for (int row = 0; row < 8; row++) {
      std::vector<bool> v(c.pins.size(), false);
      for (size_t k = 0; k < in.size(); k++) v[in[k]] = (row >> k) & 1;
      bool out = !((v[pin(c, "A1")] && v[pin(c, "A2")]) || v[pin(c, "B1")]);
      if (out) expected |= uint64_t(1) << row;
    }
    expect(truth_table(c, "Y") == expected, "table differs");
  });
  check("sg13g2_mux2_1 selects A1 when S is high", [&] {
    const auto& c = cell("sg13g2_mux2_1");
    std::vector<bool> v(c.pins.size(), false);
    v[pin(c, "A0")] = false;
    v[pin(c, "A1")] = true;
    v[pin(c, "S")] = true;
    expect(c.functions[pin(c, "X")].evaluate(v), "S high gave A0");
    v[pin(c, "S")] = false;
    expect(!c.functions[pin(c, "X")].evaluate(v), "S low gave A1");
  });
  check("sg13g2_xnor2_1 and sg13g2_xor2_1 are complements", [&] {
    expect((truth_table(cell("sg13g2_xnor2_1"), "Y") ^ truth_table(cell("sg13g2_xor2_1"), "X")) == 0xf, "not complements");
  });
  check("sg13g2_tielo and sg13g2_tiehi are constants", [&] {
    expect(truth_table(cell("sg13g2_tielo"), "L_LO") == 0, "tielo is not 0");
    expect(truth_table(cell("sg13g2_tiehi"), "L_HI") == 1, "tiehi is not 1");
  });

  // Sequential and special cells
  check("sg13g2_sdfrbpq_1 is a scan flop with clear !RESET_B", [&] {
    const auto& c = cell("sg13g2_sdfrbpq_1");
    expect(c.kind == CellKind::Flop, "not a flop");
    expect(c.pins[c.clock_pin] == "CLK", "clocked on " + c.pins[c.clock_pin]);
    std::vector<bool> v(c.pins.size() + 2, false);
    v[pin(c, "D")] = true;
    v[pin(c, "SCD")] = false;
    v[pin(c, "SCE")] = false;
    expect(c.next_state.evaluate(v), "SCE low did not take D");
    v[pin(c, "SCE")] = true;
    expect(!c.next_state.evaluate(v), "SCE high did not take SCD");
    v[pin(c, "RESET_B")] = false;
    expect(c.clear.evaluate(v), "RESET_B low does not clear");
    v[pin(c, "RESET_B")] = true;
    expect(!c.clear.evaluate(v), "RESET_B high clears");
    expect(c.preset.empty(), "has a preset");
  });
  check("sg13g2_slgcp_1 enables on GATE or SCE", [&] {
    const auto& c = cell("sg13g2_slgcp_1");
    expect(c.kind == CellKind::ClockGate, "not a clock gate");
    expect(c.pins[c.clock_pin] == "CLK" && c.pins[c.gated_clock_pin] == "GCLK", "wrong clock pins");
    for (int row = 0; row < 4; row++) {
      std::vector<bool> v(c.pins.size(), false);
      v[pin(c, "GATE")] = row & 1;
      v[pin(c, "SCE")] = row & 2;
      expect(c.enable.evaluate(v) == (row != 0), "enable wrong in row " + std::to_string(row));
    }
  });
  check("fill, decap and antenna cells are left out", [&] {
    for (const char* name : {"sg13g2_fill_1", "sg13g2_decap_4", "sg13g2_antennanp"})
      expect(cell(name).kind == CellKind::Ignored, std::string(name) + " is kept");
  });
  check("latches and three-state buffers are refused", [&] {
    expect(cell("sg13g2_dlhq_1").kind == CellKind::Unsupported, "latch accepted");
    expect(cell("sg13g2_ebufn_2").kind == CellKind::Unsupported, "three-state buffer accepted");
  });
  check("a macro is a black box with bus pins", [&] {
    CellLibrary macros;
    macros.read(macro_liberty);
    const LibertyCell* macro = macros.find("RM_IHPSG13_1P_256x32_c2_bm_bist");
    expect(macro && macro->kind == CellKind::BlackBox, "not a black box");
    expect(macro->pin_index.count("A_DIN[31]") && macro->pin_index.count("A_ADDR[0]"), "bus bits missing");
    expect(macro->directions[macro->pin_index.at("A_DOUT[5]")] == PinDirection::Output, "A_DOUT is not an output");
    expect(macro->pin_index.at("A_DIN[31]") < macro->pin_index.at("A_DIN[0]"), "bus not most significant first");
  });

  // Expressions
  check("expression precedence and juxtaposition", [&] {
    auto resolve = [](const std::string& name) { return name == "A" ? 0 : name == "B" ? 1 : name == "C" ? 2 : -1; };
    Expr sum = parse_expr("A+B*C", resolve);
    Expr implicit = parse_expr("A B", resolve);
    Expr postfix = parse_expr("(A+B)'", resolve);
    expect(sum.evaluate({true, false, false}) && !sum.evaluate({false, true, false}), "A+B*C wrong");
    expect(implicit.evaluate({true, true, false}) && !implicit.evaluate({true, false, false}), "A B is not an AND");
    expect(!postfix.evaluate({true, false, false}) && postfix.evaluate({false, false, true}), "postfix ' wrong");
  });
  check("a malformed expression is refused", [&] {
    auto resolve = [](const std::string& name) { return name == "A" ? 0 : -1; };
    bool refused = false;
    try {
      parse_expr("!(A*", resolve);
    } catch (const std::exception&) {
      refused = true;
    }
    expect(refused, "accepted !(A*");
  });
  check("prime implicants keep a known value with one input unknown", [&] {
    Expr either = expr_from_truth_table(0xe, 2);
    expect(either.steps.size() == 3, "GATE|SCE took " + std::to_string(either.steps.size()) + " steps");
  });

  // Causes of tied faults
  check("tied faults of tied.v take the cause of the pins that their tie holds", [&] {
    TiedNetlist tied(tests + "/tied.v", library);
    tied.expect_cause("u_tie_reset/L_HI", 1, TiedCause::Reset, false);
    tied.expect_cause("u_reset_buf/X", 1, TiedCause::Reset, false);
    tied.expect_cause("u_flop0/RESET_B", 1, TiedCause::Reset, true);
    tied.expect_cause("u_flop1/D", 1, TiedCause::Other, true);
    tied.expect_cause("spare_0_tielo0/L_LO", 0, TiedCause::Spare, true);
    tied.expect_cause("spare_0_nand0/A", 0, TiedCause::Spare, true);
    tied.expect_cause("spare_0_flop0/RESET_B", 0, TiedCause::Spare, true);
    size_t count[kTiedCauses] = {};
    for (size_t g = 0; g < tied.faults.groups.size(); g++)
      if (tied.faults.groups[g].tied) count[static_cast<int>(tied.causes[g])]++;
    expect(count[0] == 3 && count[1] == 0 && count[2] == 0 && count[3] == 6 && count[4] == 1,
           "counts " + std::to_string(count[0]) + " " + std::to_string(count[1]) + " " + std::to_string(count[2]) + " " +
               std::to_string(count[3]) + " " + std::to_string(count[4]) + ", expected 3 0 0 6 1");
  });
  check("tied macro pins of macro.v split into BIST ports and other pins", [&] {
    CellLibrary with_macro;
    with_macro.read(cell_liberty);
    with_macro.read(tests + "/macro.lib");
    TiedNetlist tied(tests + "/macro.v", with_macro);
    tied.expect_cause("u_ram/A_BIST_EN", 0, TiedCause::BistPort, true);
    tied.expect_cause("u_tie_clock/L_LO", 0, TiedCause::BistPort, true);
    tied.expect_cause("u_open/A_BIST_DIN", 0, TiedCause::BistPort, true);
    tied.expect_cause("u_ram/A_DLY", 1, TiedCause::MacroPin, true);
    tied.expect_cause("u_tie_reset/L_HI", 1, TiedCause::Reset, false);
  });

  // Solver
  check("solver: pigeonhole 5 into 5 is satisfiable", [&] {
    Solver solver;
    std::vector<std::vector<Lit>> clauses;
    pigeonhole(solver, 5, 5, clauses);
    expect(solver.solve({}, 100000) == SatResult::Satisfiable, "not satisfiable");
    expect(satisfies(solver, clauses), "model breaks a clause");
  });
  check("solver: pigeonhole 7 into 6 is unsatisfiable", [&] {
    Solver solver;
    std::vector<std::vector<Lit>> clauses;
    pigeonhole(solver, 7, 6, clauses);
    expect(solver.solve({}, 1000000) == SatResult::Unsatisfiable, "not unsatisfiable");
  });
  check("solver: a conflict limit gives unknown", [&] {
    Solver solver;
    std::vector<std::vector<Lit>> clauses;
    pigeonhole(solver, 9, 8, clauses);
    expect(solver.solve({}, 10) == SatResult::Unknown, "decided within 10 conflicts");
  });
  check("solver: assumptions", [&] {
    Solver solver;
    for (int i = 0; i < 3; i++) solver.new_var();
    solver.add_clause({make_lit(0, true), make_lit(1)});
    solver.add_clause({make_lit(1, true), make_lit(2)});
    expect(solver.solve({make_lit(0), make_lit(2, true)}, 100) == SatResult::Unsatisfiable, "0 and !2 satisfiable");
    expect(solver.solve({make_lit(0)}, 100) == SatResult::Satisfiable && solver.model_value(2), "0 does not give 2");
  });
  for (const char* name : {"sat_small.cnf", "unsat_small.cnf"}) {
    check(std::string("solver: ") + name, [&] {
      Solver solver;
      std::string problem;
      expect(read_dimacs(tests + "/" + name, solver, problem), problem);
      SatResult expected = name[0] == 's' ? SatResult::Satisfiable : SatResult::Unsatisfiable;
      expect(solver.solve({}, 100000) == expected, "wrong answer");
    });
  }
  check("solver: a malformed DIMACS file is refused", [&] {
    Solver solver;
    std::string problem;
    expect(!read_dimacs(tests + "/malformed.cnf", solver, problem), "accepted");
    std::printf("(%s) ", problem.c_str());
  });

  std::printf("unit: %d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
