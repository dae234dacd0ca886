// Liberty cell functions

#include "liberty.hpp"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

std::runtime_error error_at(const std::string& where, int line, const std::string& what) {
  return std::runtime_error(where + ":" + std::to_string(line) + ": " + what);
}

// Expression parser

class ExprParser {
 public:
  ExprParser(const std::string& text, const std::function<int(const std::string&)>& resolve)
      : text_(text), resolve_(resolve) {}

  Expr parse() {
    parse_or();
    skip_space();
    if (position_ != text_.size()) fail("unexpected '" + text_.substr(position_, 1) + "'");
    Expr expr;
    expr.steps = steps_;
    int depth = 0;
    for (const auto& step : steps_) {
      if (step.op == Expr::Var || step.op == Expr::Zero || step.op == Expr::One) depth++;
      else if (step.op != Expr::Not) depth--;
      expr.depth = std::max(expr.depth, depth);
    }
    return expr;
  }

 private:
  void fail(const std::string& what) const {
    throw std::runtime_error("function \"" + text_ + "\": " + what);
  }

  void skip_space() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
  }

  char peek() {
    skip_space();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  static bool starts_primary(char c) {
    return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_';
  }

  void emit(Expr::Op op, uint16_t var = 0) { steps_.push_back({op, var}); }

  void parse_or() {
    parse_and();
    while (peek() == '+' || peek() == '|') {
      position_++;
      parse_and();
      emit(Expr::Or);
    }
  }

  void parse_and() {
    parse_xor();
    while (true) {
      char c = peek();
      if (c == '*' || c == '&') {
        position_++;
        parse_xor();
        emit(Expr::And);
      } else if (starts_primary(c)) {
        parse_xor();
        emit(Expr::And);
      } else {
        break;
      }
    }
  }

  void parse_xor() {
    parse_unary();
    while (peek() == '^') {
      position_++;
      parse_unary();
      emit(Expr::Xor);
    }
  }

  void parse_unary() {
    if (peek() == '!') {
      position_++;
      parse_unary();
      emit(Expr::Not);
      return;
    }
    parse_primary();
    while (peek() == '\'') {
      position_++;
      emit(Expr::Not);
    }
  }

  void parse_primary() {
    char c = peek();
    if (c == '(') {
      position_++;
      parse_or();
      if (peek() != ')') fail("missing ')'");
      position_++;
      return;
    }
    size_t start = position_;
    while (position_ < text_.size()) {
      char d = text_[position_];
      if (std::isalnum(static_cast<unsigned char>(d)) || d == '_' || d == '[' || d == ']' || d == '.') position_++;
      else break;
    }
    if (start == position_) fail(c ? "unexpected '" + std::string(1, c) + "'" : "unexpected end");
    std::string name = text_.substr(start, position_ - start);
    if (name == "0") return emit(Expr::Zero);
    if (name == "1") return emit(Expr::One);
    int var = resolve_(name);
    if (var < 0) fail("unknown name " + name);
    emit(Expr::Var, static_cast<uint16_t>(var));
  }

  const std::string& text_;
  const std::function<int(const std::string&)>& resolve_;
  size_t position_ = 0;
  std::vector<Expr::Step> steps_;
};

// Liberty tokenizer

struct Token {
  enum Kind { Word, String, Punct, End } kind;
  std::string text;
  int line;
};

class LibertyLexer {
 public:
  LibertyLexer(const std::string& path, std::string text) : path_(path), text_(std::move(text)) {}

  Token next() {
    skip();
    if (position_ >= text_.size()) return {Token::End, "", line_};
    char c = text_[position_];
    if (c == '"') return string_token();
    if (std::string("{}();:,").find(c) != std::string::npos) {
      position_++;
      return {Token::Punct, std::string(1, c), line_};
    }
    size_t start = position_;
    int bracket = 0;
    while (position_ < text_.size()) {
      char d = text_[position_];
      if (d == '[') bracket++;
      if (d == ']') bracket--;
      if (std::isspace(static_cast<unsigned char>(d)) || d == '"') break;
      if (bracket == 0 && std::string("{}();:,").find(d) != std::string::npos) break;
      if (d == '\\') break;
      position_++;
    }
    if (start == position_) throw error_at(path_, line_, std::string("unexpected character '") + c + "'");
    return {Token::Word, text_.substr(start, position_ - start), line_};
  }

  const std::string& path() const { return path_; }

 private:
  void skip() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        line_++;
        position_++;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        position_++;
      } else if (c == '\\' && position_ + 1 < text_.size() &&
                 (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
        position_++;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t end = text_.find("*/", position_ + 2);
        if (end == std::string::npos) throw error_at(path_, line_, "unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + position_, text_.begin() + end, '\n'));
        position_ = end + 2;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else {
        break;
      }
    }
  }

  Token string_token() {
    int start_line = line_;
    position_++;
    std::string value;
    while (position_ < text_.size() && text_[position_] != '"') {
      char c = text_[position_];
      if (c == '\\' && position_ + 1 < text_.size()) {
        char d = text_[position_ + 1];
        if (d == '\n') {
          line_++;
          position_ += 2;
          continue;
        }
        if (d == '\r') {
          position_ += 2;
          continue;
        }
        value += d;
        position_ += 2;
        continue;
      }
      if (c == '\n') line_++;
      value += c;
      position_++;
    }
    if (position_ >= text_.size()) throw error_at(path_, start_line, "unterminated string");
    position_++;
    return {Token::String, value, start_line};
  }

  std::string path_;
  std::string text_;
  size_t position_ = 0;
  int line_ = 1;
};

class LibertyParser {
 public:
  explicit LibertyParser(LibertyLexer& lexer) : lexer_(lexer) { advance(); }

  std::unique_ptr<LibertyGroup> parse_file() {
    auto root = std::make_unique<LibertyGroup>();
    root->type = "file";
    while (token_.kind != Token::End) parse_statement(*root);
    return root;
  }

 private:
  void advance() { token_ = lexer_.next(); }

  bool is_punct(const char* p) const { return token_.kind == Token::Punct && token_.text == p; }

  std::runtime_error fail(const std::string& what) const { return error_at(lexer_.path(), token_.line, what); }

  void parse_statement(LibertyGroup& parent) {
    if (token_.kind != Token::Word) throw fail("expected a name, found '" + token_.text + "'");
    std::string name = token_.text;
    int line = token_.line;
    advance();
    if (is_punct(":")) {
      advance();
      if (token_.kind != Token::Word && token_.kind != Token::String) throw fail("expected a value for " + name);
      std::string value = token_.text;
      advance();
      // Take arithmetic left in an unquoted value as part of it
      while (token_.kind == Token::Word && token_.line == line && !is_punct(";")) {
        value += " " + token_.text;
        advance();
      }
      parent.attributes.emplace_back(name, value);
      if (is_punct(";")) advance();
      return;
    }
    if (!is_punct("(")) throw fail("expected ':' or '(' after " + name);
    advance();
    std::vector<std::string> args;
    while (!is_punct(")")) {
      if (token_.kind == Token::End) throw fail("unterminated argument list of " + name);
      if (is_punct(",")) {
        advance();
        continue;
      }
      if (token_.kind == Token::Punct && token_.text != ":") throw fail("unexpected '" + token_.text + "'");
      args.push_back(token_.text);
      advance();
    }
    advance();
    if (is_punct("{")) {
      advance();
      auto group = std::make_unique<LibertyGroup>();
      group->type = name;
      group->args = args;
      group->line = line;
      while (!is_punct("}")) {
        if (token_.kind == Token::End) throw error_at(lexer_.path(), line, "group " + name + " is not closed");
        parse_statement(*group);
      }
      advance();
      parent.groups.push_back(std::move(group));
      return;
    }
    parent.complex_attributes.emplace_back(name, args);
    if (is_punct(";")) advance();
  }

  LibertyLexer& lexer_;
  Token token_;
};

std::string unquote(std::string text) {
  while (!text.empty() && std::isspace(static_cast<unsigned char>(text.back()))) text.pop_back();
  size_t start = 0;
  while (start < text.size() && std::isspace(static_cast<unsigned char>(text[start]))) start++;
  return text.substr(start);
}

bool is_true(const std::string* value) { return value && (*value == "true" || *value == "TRUE"); }

struct BusType {
  int from = 0, to = 0;
};

// State table rows: inputs, current state, next state
struct StateRow {
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
};

std::vector<std::string> split_words(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

std::vector<StateRow> parse_state_table(const std::string& table) {
  std::vector<StateRow> rows;
  std::stringstream stream(table);
  std::string row_text;
  while (std::getline(stream, row_text, ',')) {
    if (unquote(row_text).empty()) continue;
    std::vector<std::string> fields;
    std::stringstream row_stream(row_text);
    std::string field;
    while (std::getline(row_stream, field, ':')) fields.push_back(field);
    if (fields.size() != 3) throw std::runtime_error("state table row '" + unquote(row_text) + "' has no three fields");
    rows.push_back({split_words(fields[0]), split_words(fields[2])});
  }
  return rows;
}

bool entry_matches(const std::string& entry, bool value) {
  if (entry == "-") return true;
  if (entry == "L") return !value;
  if (entry == "H") return value;
  if (entry == "L/H" || entry == "H/L") return true;
  return false;
}

}  // namespace

std::vector<int> Expr::variables() const {
  std::vector<int> vars;
  for (const auto& step : steps)
    if (step.op == Var && std::find(vars.begin(), vars.end(), step.var) == vars.end()) vars.push_back(step.var);
  return vars;
}

bool Expr::evaluate(const std::vector<bool>& values) const {
  std::vector<bool> stack;
  for (const auto& step : steps) {
    switch (step.op) {
      case Var: stack.push_back(values.at(step.var)); break;
      case Zero: stack.push_back(false); break;
      case One: stack.push_back(true); break;
      case Not: stack.back() = !stack.back(); break;
      default: {
        bool b = stack.back();
        stack.pop_back();
        bool a = stack.back();
        stack.back() = step.op == And ? (a && b) : step.op == Or ? (a || b) : (a != b);
      }
    }
  }
  if (stack.size() != 1) throw std::runtime_error("malformed expression program");
  return stack.back();
}

Expr parse_expr(const std::string& text, const std::function<int(const std::string&)>& resolve) {
  return ExprParser(text, resolve).parse();
}

Expr expr_from_truth_table(uint64_t table, int count) {
  // Enumerate cubes as (care mask, value); keep implicants, then primes
  std::vector<std::pair<int, int>> implicants;
  int combos = 1 << count;
  for (int care = 0; care < combos; care++) {
    for (int value = 0; value < combos; value++) {
      if (value & ~care) continue;
      bool implicant = true;
      for (int minterm = 0; minterm < combos && implicant; minterm++)
        if ((minterm & care) == value && !((table >> minterm) & 1)) implicant = false;
      if (implicant) implicants.emplace_back(care, value);
    }
  }
  Expr expr;
  int terms = 0;
  for (const auto& [care, value] : implicants) {
    bool prime = true;
    for (const auto& [other_care, other_value] : implicants) {
      if (other_care != care && (other_care & ~care) == 0 && (value & other_care) == other_value) prime = false;
    }
    if (!prime) continue;
    int literals = 0;
    for (int var = 0; var < count; var++) {
      if (!((care >> var) & 1)) continue;
      expr.steps.push_back({Expr::Var, static_cast<uint16_t>(var)});
      if (!((value >> var) & 1)) expr.steps.push_back({Expr::Not, 0});
      if (literals++) expr.steps.push_back({Expr::And, 0});
    }
    if (literals == 0) expr.steps.push_back({Expr::One, 0});
    if (terms++) expr.steps.push_back({Expr::Or, 0});
  }
  if (terms == 0) expr.steps.push_back({Expr::Zero, 0});
  expr.depth = count + 2;
  return expr;
}

const std::string* LibertyGroup::attribute(const std::string& name) const {
  for (const auto& [key, value] : attributes)
    if (key == name) return &value;
  return nullptr;
}

std::vector<const LibertyGroup*> LibertyGroup::children(const std::string& group_type) const {
  std::vector<const LibertyGroup*> result;
  for (const auto& group : groups)
    if (group->type == group_type) result.push_back(group.get());
  return result;
}

std::unique_ptr<LibertyGroup> read_liberty_file(const std::string& path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) throw std::runtime_error("cannot read Liberty file " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  LibertyLexer lexer(path, buffer.str());
  LibertyParser parser(lexer);
  return parser.parse_file();
}

std::vector<int> LibertyCell::inputs() const {
  std::vector<int> result;
  for (size_t i = 0; i < pins.size(); i++)
    if (directions[i] == PinDirection::Input) result.push_back(static_cast<int>(i));
  return result;
}

std::vector<int> LibertyCell::outputs() const {
  std::vector<int> result;
  for (size_t i = 0; i < pins.size(); i++)
    if (directions[i] == PinDirection::Output) result.push_back(static_cast<int>(i));
  return result;
}

namespace {

PinDirection direction_of(const LibertyGroup& group, const std::string& where) {
  const std::string* direction = group.attribute("direction");
  if (!direction) throw error_at(where, group.line, "pin " + (group.args.empty() ? "" : group.args[0]) + " has no direction");
  if (*direction == "input") return PinDirection::Input;
  if (*direction == "output") return PinDirection::Output;
  if (*direction == "internal") return PinDirection::Internal;
  if (*direction == "inout") return PinDirection::Inout;
  throw error_at(where, group.line, "unknown direction " + *direction);
}

void build_cell(LibertyCell& cell, const LibertyGroup& group, const std::map<std::string, BusType>& bus_types,
                const std::string& path) {
  std::vector<const LibertyGroup*> pin_groups;
  std::string clock_gate_clock;

  // Collect bit-level pins, buses expanded
  for (const auto& child : group.groups) {
    if (child->type == "pin") {
      for (const auto& name : child->args) {
        cell.pin_index[name] = static_cast<int>(cell.pins.size());
        cell.pins.push_back(name);
        cell.directions.push_back(direction_of(*child, path));
        cell.clock_pins.push_back(is_true(child->attribute("clock")) ||
                                  is_true(child->attribute("clock_gate_clock_pin")));
        pin_groups.push_back(child.get());
      }
    } else if (child->type == "bus") {
      const std::string* type_name = child->attribute("bus_type");
      if (!type_name || !bus_types.count(*type_name))
        throw error_at(path, child->line, "bus " + child->args.at(0) + " has no known bus_type");
      const BusType& type = bus_types.at(*type_name);
      PinDirection direction = direction_of(*child, path);
      bool clock = is_true(child->attribute("clock"));
      int step = type.from >= type.to ? -1 : 1;
      for (int bit = type.from;; bit += step) {
        std::string name = child->args.at(0) + "[" + std::to_string(bit) + "]";
        cell.pin_index[name] = static_cast<int>(cell.pins.size());
        cell.pins.push_back(name);
        cell.directions.push_back(direction);
        cell.clock_pins.push_back(clock);
        pin_groups.push_back(child.get());
        if (bit == type.to) break;
      }
    }
  }

  bool has_output = false;
  bool missing_function = false;
  bool three_state = false;
  for (size_t i = 0; i < cell.pins.size(); i++) {
    if (cell.directions[i] == PinDirection::Inout) three_state = true;
    if (cell.directions[i] != PinDirection::Output) continue;
    has_output = true;
    if (pin_groups[i]->attribute("three_state")) three_state = true;
    if (!pin_groups[i]->attribute("function") && !pin_groups[i]->attribute("state_function")) missing_function = true;
  }
  auto ffs = group.children("ff");
  auto latches = group.children("latch");
  auto tables = group.children("statetable");
  bool is_memory = !group.children("memory").empty();

  if (!has_output) {
    cell.kind = CellKind::Ignored;
    return;
  }
  if (is_memory || (missing_function && ffs.empty() && latches.empty() && tables.empty())) {
    cell.kind = CellKind::BlackBox;
    return;
  }
  if (three_state) {
    cell.kind = CellKind::Unsupported;
    cell.unsupported_reason = "three-state or inout pin";
    return;
  }

  int pin_count = static_cast<int>(cell.pins.size());
  auto resolve_pin = [&](const std::string& name) -> int {
    auto it = cell.pin_index.find(name);
    return it == cell.pin_index.end() ? -1 : it->second;
  };

  // Clock gate: enable from the state table rows with the clock low
  if (group.attribute("clock_gating_integrated_cell")) {
    if (tables.size() != 1) {
      cell.kind = CellKind::Unsupported;
      cell.unsupported_reason = "clock gate without one state table";
      return;
    }
    for (int i = 0; i < pin_count; i++) {
      if (cell.directions[i] == PinDirection::Input && cell.clock_pins[i]) cell.clock_pin = i;
      if (cell.directions[i] == PinDirection::Output) cell.gated_clock_pin = i;
    }
    if (cell.clock_pin < 0 || cell.gated_clock_pin < 0)
      throw error_at(path, group.line, "clock gate " + cell.name + " has no clock or gated clock pin");
    const LibertyGroup& table = *tables[0];
    std::vector<std::string> table_inputs = split_words(table.args.at(0));
    const std::string* rows_text = table.attribute("table");
    if (!rows_text) throw error_at(path, table.line, "state table without rows");
    std::vector<StateRow> rows = parse_state_table(*rows_text);
    std::vector<int> enable_pins;
    int clock_column = -1;
    for (size_t column = 0; column < table_inputs.size(); column++) {
      int pin = resolve_pin(table_inputs[column]);
      if (pin < 0) throw error_at(path, table.line, "state table names unknown pin " + table_inputs[column]);
      if (pin == cell.clock_pin) clock_column = static_cast<int>(column);
      else enable_pins.push_back(pin);
    }
    if (clock_column < 0 || enable_pins.size() > 4)
      throw error_at(path, table.line, "clock gate state table of " + cell.name + " is not understood");
    uint64_t truth = 0;
    int count = static_cast<int>(enable_pins.size());
    for (int combo = 0; combo < (1 << count); combo++) {
      char result = 0;
      for (const auto& row : rows) {
        if (row.inputs.size() != table_inputs.size() || row.outputs.size() != 1) continue;
        bool match = row.inputs[clock_column] == "L";
        int bit = 0;
        for (size_t column = 0; column < table_inputs.size() && match; column++) {
          if (static_cast<int>(column) == clock_column) continue;
          match = entry_matches(row.inputs[column], (combo >> bit) & 1);
          bit++;
        }
        if (match) {
          result = row.outputs[0][0];
          break;
        }
      }
      if (result != 'L' && result != 'H')
        throw error_at(path, table.line, "clock gate state table of " + cell.name + " leaves an enable open");
      if (result == 'H') truth |= uint64_t(1) << combo;
    }
    Expr local = expr_from_truth_table(truth, count);
    for (auto& step : local.steps)
      if (step.op == Expr::Var) step.var = static_cast<uint16_t>(enable_pins[step.var]);
    cell.enable = local;
    cell.kind = CellKind::ClockGate;
    return;
  }

  if (!latches.empty() || !tables.empty() || ffs.size() > 1) {
    cell.kind = CellKind::Unsupported;
    cell.unsupported_reason = latches.empty() ? "state table" : "latch";
    return;
  }

  if (ffs.size() == 1) {
    const LibertyGroup& ff = *ffs[0];
    if (ff.args.size() != 2) throw error_at(path, ff.line, "ff group without two state names");
    std::string state = ff.args[0], state_inverted = ff.args[1];
    auto get = [&](const char* name) { return ff.attribute(name); };
    if (!get("clocked_on") || !get("next_state")) throw error_at(path, ff.line, "ff group without clocked_on or next_state");
    Expr clock = parse_expr(*get("clocked_on"), resolve_pin);
    if (clock.steps.size() != 1 || clock.steps[0].op != Expr::Var) {
      cell.kind = CellKind::Unsupported;
      cell.unsupported_reason = "flop clocked on an expression";
      return;
    }
    cell.clock_pin = clock.steps[0].var;
    cell.clock_pins[cell.clock_pin] = true;
    cell.next_state = parse_expr(*get("next_state"), resolve_pin);
    if (get("clear")) cell.clear = parse_expr(*get("clear"), resolve_pin);
    if (get("preset")) cell.preset = parse_expr(*get("preset"), resolve_pin);
    if (get("clear_preset_var1")) cell.clear_preset_both = unquote(*get("clear_preset_var1"))[0];
    auto resolve_output = [&](const std::string& name) -> int {
      if (name == state) return pin_count;
      if (name == state_inverted) return pin_count + 1;
      return resolve_pin(name);
    };
    cell.functions.resize(pin_count);
    for (int i = 0; i < pin_count; i++) {
      if (cell.directions[i] != PinDirection::Output) continue;
      const std::string* function = pin_groups[i]->attribute("function");
      if (!function) throw error_at(path, pin_groups[i]->line, "flop output " + cell.pins[i] + " has no function");
      cell.functions[i] = parse_expr(*function, resolve_output);
    }
    cell.kind = CellKind::Flop;
    return;
  }

  cell.functions.resize(pin_count);
  for (int i = 0; i < pin_count; i++) {
    if (cell.directions[i] != PinDirection::Output) continue;
    cell.functions[i] = parse_expr(*pin_groups[i]->attribute("function"), resolve_pin);
    for (int var : cell.functions[i].variables())
      if (cell.directions[var] != PinDirection::Input)
        throw error_at(path, pin_groups[i]->line, "function of " + cell.pins[i] + " reads a non-input pin");
  }
  cell.kind = CellKind::Combinational;
}

}  // namespace

void CellLibrary::read(const std::string& path) {
  auto root = read_liberty_file(path);
  auto libraries = root->children("library");
  if (libraries.empty()) throw std::runtime_error(path + ": no library group");
  for (const LibertyGroup* library : libraries) {
    std::map<std::string, BusType> bus_types;
    for (const LibertyGroup* type : library->children("type")) {
      BusType bus;
      const std::string* from = type->attribute("bit_from");
      const std::string* to = type->attribute("bit_to");
      if (!from || !to) throw error_at(path, type->line, "type without bit_from and bit_to");
      bus.from = std::stoi(*from);
      bus.to = std::stoi(*to);
      bus_types[type->args.at(0)] = bus;
    }
    for (const LibertyGroup* group : library->children("cell")) {
      auto cell = std::make_unique<LibertyCell>();
      cell->name = group->args.at(0);
      try {
        build_cell(*cell, *group, bus_types, path);
      } catch (const std::exception& problem) {
        throw std::runtime_error(std::string(problem.what()) + " (cell " + cell->name + " in " + path + ")");
      }
      cells_[cell->name] = std::move(cell);
    }
  }
}

const LibertyCell* CellLibrary::find(const std::string& name) const {
  auto it = cells_.find(name);
  return it == cells_.end() ? nullptr : it->second.get();
}

}  // namespace atpg
