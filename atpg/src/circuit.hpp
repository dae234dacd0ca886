// Logic model of a scanned netlist
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "liberty.hpp"
#include "netlist.hpp"

namespace atpg {

// Three-valued word: bit set in z means 0, in o means 1, in neither means X
struct Word {
  uint64_t z, o;
};

constexpr Word kZero{~uint64_t(0), 0};
constexpr Word kOne{0, ~uint64_t(0)};
constexpr Word kUnknown{0, 0};

inline Word word_and(Word a, Word b) { return {a.z | b.z, a.o & b.o}; }
inline Word word_or(Word a, Word b) { return {a.z & b.z, a.o | b.o}; }
inline Word word_not(Word a) { return {a.o, a.z}; }
inline Word word_xor(Word a, Word b) { return {(a.z & b.z) | (a.o & b.o), (a.z & b.o) | (a.o & b.z)}; }
inline Word word_mux(Word select, Word one, Word zero) {
  return {(select.o & one.z) | (select.z & zero.z) | (one.z & zero.z),
          (select.o & one.o) | (select.z & zero.o) | (one.o & zero.o)};
}
inline bool word_equal(Word a, Word b) { return a.z == b.z && a.o == b.o; }
inline uint64_t word_differ(Word good, Word faulty) { return (good.z & faulty.o) | (good.o & faulty.z); }

Word evaluate_expr(const Expr& expr, const Word* slots);

// A macro input node reads its pin alone, or the BIST enable, the BIST twin and the pin
inline Word macro_input_value(const Word* slots, int count) {
  return count == 1 ? slots[0] : word_mux(slots[0], slots[1], slots[2]);
}

enum class NodeKind : uint8_t {
  Logic,        // combinational cell output
  FlopOutput,   // flop output after its asynchronous clear and preset
  ClockBuffer,  // clock enable through a clock buffer or inverter
  ClockGate,    // clock enable through an integrated clock gate
  Output,       // primary output (observed)
  Capture,      // flop state after the capture edge (observed for chain flops)
  MacroInput    // macro input as the macro selects it (observed only in redundancy proofs)
};

struct Node {
  NodeKind kind;
  int cell = -1;
  int out_net = -1;
  int out_pin = -1;
  std::vector<int> in_nets;
  std::vector<int> in_pins;
  const Expr* expr = nullptr;
  int flop = -1;
  int port_bit = -1;
  int output_index = -1;  // position in Circuit::output_nodes
  int level = 0;
};

// Compact copy of a node for the simulators' inner loops
struct SimNode {
  const Expr* expr;
  int first_input;  // into Circuit::input_nets and Circuit::input_pins
  int input_count;
  int out_net;
  int out_pin;
  int flop;
  int level;
  int output_index;
  NodeKind kind;
};

struct Pin {
  int cell;
  int lib_pin;
  int net;  // -1 when left open
  bool output;
  bool clock;  // on the clock tree: a stuck value stops the clock below
};

struct Cell {
  std::string name;
  const LibertyCell* type;
  int first_pin;
  int pin_count;
  int module;
  bool clock_tree = false;
};

enum class NetSource : uint8_t { Node, Input, Zero, One, Undriven, Macro, ClockRoot };

struct Net {
  std::string name;
  NetSource source = NetSource::Undriven;
  int driver_node = -1;
  int driver_pin = -1;
  int input_bit = -1;  // index into Circuit::inputs for primary inputs
  std::vector<int> readers;  // nodes
  bool clock = false;        // physical clock tree net
  int enable_net = -1;       // virtual clock enable of a clock tree net
  bool on_macro = false;     // connects to a macro pin
};

struct Flop {
  int cell;
  // Capture slots: pins named by clear, preset and next_state, then the clock enable
  std::vector<int> slot_pins;
  Expr clear, preset, next_state;
  int enable_slot = -1;
  // Output slots: pins named by clear and preset only
  std::vector<int> async_pins;
  Expr async_clear, async_preset;
  char both_active = 'L';
  int capture_node = -1;
  std::vector<int> output_nodes;
  int chain = -1;
  int position = -1;
};

struct PortBit {
  std::string name;
  int net;
  bool input;
};

struct Chain {
  std::vector<int> flops;
  std::string scan_in, scan_out;
  int scan_in_net = -1;
};

struct CircuitOptions {
  std::vector<std::string> clocks = {"clk", "s_axi_aclk"};
  std::string test_mode = "test_mode";
  std::string scan_enable = "scan_en";
  std::string scan_in = "scan_in";
  std::string scan_out = "scan_out";
  std::vector<std::string> resets = {"rst_n", "s_axi_aresetn"};
};

class Circuit {
 public:
  void build(const Netlist& netlist, const CellLibrary& library, const CircuitOptions& options);

  std::string design;
  CircuitOptions options;
  std::vector<Cell> cells;
  std::vector<Pin> pins;
  std::vector<Net> nets;
  std::vector<Node> nodes;
  std::vector<Flop> flops;
  std::vector<Chain> chains;
  std::vector<std::string> modules;
  std::vector<PortBit> port_bits;

  std::vector<int> order;            // nodes that drive nets, in level order (numbered 0 to order.size() - 1)
  std::vector<int> output_nodes;     // Output nodes
  std::vector<std::vector<int>> pin_readers;  // nodes that read each pin
  std::vector<int> pin_driver;       // node that drives from each output pin

  std::vector<SimNode> sim_nodes;    // per node
  std::vector<int> input_nets, input_pins;
  std::vector<int> reader_start, readers;  // nodes reading each net: readers[reader_start[n]] onwards

  std::vector<int> inputs;           // primary input nets other than clocks, sorted by name
  std::vector<int> pattern_inputs;   // inputs that a capture pattern applies (no test_mode, scan_en, scan_in)
  std::vector<int> outputs;          // output port bits, sorted by name (indices into port_bits)
  int test_mode_net = -1, scan_enable_net = -1;
  std::vector<int> reset_nets;
  std::vector<int8_t> tie_value;     // per net: the value that a tie holds it at, or -1
  int selected_pins = 0;             // macro input pins behind a BIST port selection
  int attributed_cells = 0;          // cells without a hierarchy prefix given a module
  int max_level = 0;
  int longest_chain = 0;
  int ignored_cells = 0;

  std::string pin_name(int pin) const;
  std::string module_of(const std::string& instance) const;
  bool is_chain_flop(int flop) const { return flops[flop].chain >= 0; }

 private:
  std::deque<Expr> exprs_;
  const Expr* keep(Expr expr);
  void trace_chains();
  void number_in_order();
  void find_ties();
  void attribute_modules();
};

// Evaluate one node over the given net values and flop states
Word evaluate_node(const Circuit& circuit, const Node& node, const Word* values, const Word* states);
Word evaluate_capture(const Circuit& circuit, const Flop& flop, const Word* slots, Word state);
Word evaluate_flop_output(const Circuit& circuit, int flop, const Expr& output, const Word* slots, Word state);

}  // namespace atpg
