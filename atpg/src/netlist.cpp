// Structural Verilog reader

#include "netlist.hpp"

#include <cctype>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

struct Token {
  enum Kind { Name, Number, Punct, End } kind;
  std::string text;
  int line;
};

class VerilogLexer {
 public:
  VerilogLexer(const std::string& path, std::string text) : path_(path), text_(std::move(text)) {}

  Token next() {
    skip();
    if (position_ >= text_.size()) return {Token::End, "", line_};
    char c = text_[position_];
    if (c == '\\') {
      size_t start = ++position_;
      while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
      return {Token::Name, text_.substr(start, position_ - start), line_};
    }
    if (std::isalpha(static_cast<unsigned char>(c)) || c == '_' || c == '$') {
      size_t start = position_;
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
              text_[position_] == '$'))
        position_++;
      return {Token::Name, text_.substr(start, position_ - start), line_};
    }
    if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
      size_t start = position_;
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '\'' ||
              text_[position_] == '_'))
        position_++;
      return {Token::Number, text_.substr(start, position_ - start), line_};
    }
    position_++;
    return {Token::Punct, std::string(1, c), line_};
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
      } else if (text_.compare(position_, 2, "//") == 0) {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else if (text_.compare(position_, 2, "/*") == 0 || text_.compare(position_, 2, "(*") == 0) {
        const char* close = text_[position_] == '/' ? "*/" : "*)";
        size_t end = text_.find(close, position_ + 2);
        if (end == std::string::npos) throw std::runtime_error(path_ + ":" + std::to_string(line_) + ": unterminated comment");
        for (size_t i = position_; i < end; i++)
          if (text_[i] == '\n') line_++;
        position_ = end + 2;
      } else if (c == '`') {
        while (position_ < text_.size() && text_[position_] != '\n') position_++;
      } else {
        break;
      }
    }
  }

  std::string path_;
  std::string text_;
  size_t position_ = 0;
  int line_ = 1;
};

struct Declared {
  int msb = 0, lsb = 0;
  bool vector = false;
};

class VerilogParser {
 public:
  VerilogParser(VerilogLexer& lexer, const std::string& top) : lexer_(lexer), top_(top) { advance(); }

  Netlist parse() {
    netlist_.net_names = {"1'b0", "1'b1"};
    std::set<std::string> modules;
    bool found = false;
    while (token_.kind != Token::End) {
      expect_name("module");
      std::string name = take_name();
      modules.insert(name);
      if (!found && (top_.empty() || name == top_)) {
        found = true;
        parse_module(name);
      } else {
        skip_module();
      }
    }
    if (!found) throw std::runtime_error(lexer_.path() + ": no module " + (top_.empty() ? "" : top_));
    for (const auto& instance : netlist_.instances)
      if (modules.count(instance.type))
        throw fail_at(instance.line, "instance " + instance.name + " of module " + instance.type +
                                         ": the netlist must be flat");
    return netlist_;
  }

 private:
  void advance() { token_ = lexer_.next(); }

  std::runtime_error fail_at(int line, const std::string& what) const {
    return std::runtime_error(lexer_.path() + ":" + std::to_string(line) + ": " + what);
  }
  std::runtime_error fail(const std::string& what) const { return fail_at(token_.line, what); }

  bool is(const char* text) const { return token_.text == text && token_.kind != Token::End; }

  void expect(const char* text) {
    if (!is(text)) throw fail(std::string("expected '") + text + "', found '" + token_.text + "'");
    advance();
  }

  void expect_name(const char* text) {
    if (token_.kind != Token::Name || token_.text != text)
      throw fail(std::string("expected '") + text + "', found '" + token_.text + "'");
    advance();
  }

  std::string take_name() {
    if (token_.kind != Token::Name) throw fail("expected a name, found '" + token_.text + "'");
    std::string name = token_.text;
    advance();
    return name;
  }

  int take_integer() {
    if (token_.kind != Token::Number) throw fail("expected a number, found '" + token_.text + "'");
    int value = 0;
    try {
      value = std::stoi(token_.text);
    } catch (...) {
      throw fail("bad number " + token_.text);
    }
    advance();
    return value;
  }

  void skip_module() {
    while (token_.kind != Token::End && !(token_.kind == Token::Name && token_.text == "endmodule")) advance();
    if (token_.kind == Token::End) throw fail("missing endmodule");
    advance();
  }

  int net(const std::string& name) {
    auto it = net_numbers_.find(name);
    if (it != net_numbers_.end()) return it->second;
    int number = static_cast<int>(netlist_.net_names.size());
    netlist_.net_names.push_back(name);
    net_numbers_[name] = number;
    return number;
  }

  std::vector<int> declared_bits(const std::string& name) {
    auto it = declared_.find(name);
    if (it == declared_.end() || !it->second.vector) return {net(name)};
    std::vector<int> bits;
    int step = it->second.msb >= it->second.lsb ? -1 : 1;
    for (int bit = it->second.msb;; bit += step) {
      bits.push_back(net(name + "[" + std::to_string(bit) + "]"));
      if (bit == it->second.lsb) break;
    }
    return bits;
  }

  void declare(const std::string& name, const Declared& range, int line) {
    auto it = declared_.find(name);
    if (it != declared_.end()) {
      if (it->second.vector != range.vector || it->second.msb != range.msb || it->second.lsb != range.lsb)
        throw fail_at(line, "conflicting declarations of " + name);
      return;
    }
    declared_[name] = range;
  }

  Declared parse_range() {
    Declared range;
    if (is("[")) {
      advance();
      range.msb = take_integer();
      expect(":");
      range.lsb = take_integer();
      expect("]");
      range.vector = true;
    }
    return range;
  }

  std::vector<int> constant_bits(const std::string& text) {
    size_t quote = text.find('\'');
    if (quote == std::string::npos) throw fail("unsized constant " + text + " in a connection");
    int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
    char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text.at(quote + 1))));
    std::string digits;
    for (char c : text.substr(quote + 2))
      if (c != '_') digits += c;
    std::vector<int> bits;
    int per_digit = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
    if (per_digit == 0) {
      unsigned long long value = std::stoull(digits);
      for (int bit = width - 1; bit >= 0; bit--) bits.push_back(bit < 64 ? static_cast<int>((value >> bit) & 1) : 0);
      return bits;
    }
    std::vector<int> all;
    for (char c : digits) {
      if (c == 'x' || c == 'X' || c == 'z' || c == 'Z') throw fail("constant " + text + " holds x or z");
      int value = std::stoi(std::string(1, c), nullptr, 16);
      for (int bit = per_digit - 1; bit >= 0; bit--) all.push_back((value >> bit) & 1);
    }
    while (static_cast<int>(all.size()) < width) all.insert(all.begin(), 0);
    bits.assign(all.end() - width, all.end());
    return bits;
  }

  std::vector<int> parse_expression() {
    if (is("{")) {
      advance();
      std::vector<int> bits;
      if (token_.kind == Token::Number && token_.text.find('\'') == std::string::npos) {
        int count = take_integer();
        expect("{");
        std::vector<int> inner;
        while (!is("}")) {
          auto part = parse_expression();
          inner.insert(inner.end(), part.begin(), part.end());
          if (is(",")) advance();
        }
        expect("}");
        expect("}");
        for (int i = 0; i < count; i++) bits.insert(bits.end(), inner.begin(), inner.end());
        return bits;
      }
      while (!is("}")) {
        auto part = parse_expression();
        bits.insert(bits.end(), part.begin(), part.end());
        if (is(",")) advance();
        else if (!is("}")) throw fail("expected ',' or '}' in a concatenation");
      }
      advance();
      return bits;
    }
    if (token_.kind == Token::Number) {
      std::string text = token_.text;
      advance();
      return constant_bits(text);
    }
    std::string name = take_name();
    if (is("[")) {
      advance();
      int msb = take_integer();
      int lsb = msb;
      if (is(":")) {
        advance();
        lsb = take_integer();
      }
      expect("]");
      std::vector<int> bits;
      int step = msb >= lsb ? -1 : 1;
      for (int bit = msb;; bit += step) {
        bits.push_back(net(name + "[" + std::to_string(bit) + "]"));
        if (bit == lsb) break;
      }
      return bits;
    }
    return declared_bits(name);
  }

  void parse_declaration(const std::string& keyword) {
    int line = token_.line;
    while (token_.kind == Token::Name && (token_.text == "wire" || token_.text == "reg" || token_.text == "signed"))
      advance();
    Declared range = parse_range();
    while (true) {
      std::string name = take_name();
      declare(name, range, line);
      if (keyword != "wire" && keyword != "supply0" && keyword != "supply1" && keyword != "tri") {
        Port port;
        port.name = name;
        port.direction = keyword == "input" ? PortDirection::Input
                         : keyword == "output" ? PortDirection::Output
                                               : PortDirection::Inout;
        port_declarations_[name] = port;
      }
      if (keyword == "supply0" || keyword == "supply1")
        netlist_.aliases.emplace_back(net(name), keyword == "supply0" ? 0 : 1);
      if (is(",")) {
        advance();
        continue;
      }
      break;
    }
    expect(";");
  }

  void parse_instance(const std::string& type) {
    Instance instance;
    instance.type = type;
    instance.line = token_.line;
    if (is("#")) {
      advance();
      expect("(");
      int depth = 1;
      while (depth > 0) {
        if (token_.kind == Token::End) throw fail("unterminated parameter list");
        if (is("(")) depth++;
        if (is(")")) depth--;
        advance();
      }
    }
    instance.name = take_name();
    if (is("[")) throw fail("instance arrays are not supported (" + instance.name + ")");
    expect("(");
    while (!is(")")) {
      if (!is(".")) throw fail("instance " + instance.name + ": only named connections are supported");
      advance();
      Connection connection;
      connection.pin = take_name();
      expect("(");
      if (!is(")")) connection.bits = parse_expression();
      expect(")");
      instance.connections.push_back(connection);
      if (is(",")) advance();
      else if (!is(")")) throw fail("instance " + instance.name + ": expected ',' or ')'");
    }
    advance();
    expect(";");
    netlist_.instances.push_back(std::move(instance));
  }

  void parse_module(const std::string& name) {
    netlist_.module = name;
    std::vector<std::string> port_order;
    if (is("#")) throw fail("module parameters are not supported");
    if (is("(")) {
      advance();
      while (!is(")")) {
        if (token_.kind == Token::Name && (token_.text == "input" || token_.text == "output" || token_.text == "inout"))
          throw fail("ANSI port declarations are not supported");
        port_order.push_back(take_name());
        if (is(",")) advance();
        else if (!is(")")) throw fail("expected ',' or ')' in the port list");
      }
      advance();
    }
    expect(";");
    while (true) {
      if (token_.kind == Token::End) throw fail("missing endmodule");
      if (token_.kind != Token::Name) throw fail("unexpected '" + token_.text + "'");
      std::string keyword = token_.text;
      if (keyword == "endmodule") {
        advance();
        break;
      }
      advance();
      if (keyword == "input" || keyword == "output" || keyword == "inout" || keyword == "wire" || keyword == "tri" ||
          keyword == "supply0" || keyword == "supply1") {
        parse_declaration(keyword);
      } else if (keyword == "assign") {
        auto left = parse_expression();
        expect("=");
        auto right = parse_expression();
        expect(";");
        if (left.size() != right.size()) throw fail("assign with different widths");
        for (size_t i = 0; i < left.size(); i++) netlist_.aliases.emplace_back(left[i], right[i]);
      } else if (keyword == "parameter" || keyword == "localparam" || keyword == "specify" || keyword == "initial" ||
                 keyword == "always") {
        throw fail("'" + keyword + "' in a structural netlist");
      } else {
        parse_instance(keyword);
      }
    }
    for (const auto& port_name : port_order) {
      auto it = port_declarations_.find(port_name);
      if (it == port_declarations_.end()) throw fail("port " + port_name + " has no direction");
      Port port = it->second;
      port.bits = declared_bits(port_name);
      for (int bit : port.bits) port.bit_names.push_back(netlist_.net_names[bit]);
      netlist_.ports.push_back(port);
    }
  }

  VerilogLexer& lexer_;
  std::string top_;
  Token token_;
  Netlist netlist_;
  std::unordered_map<std::string, int> net_numbers_;
  std::map<std::string, Declared> declared_;
  std::map<std::string, Port> port_declarations_;
};

}  // namespace

Netlist read_verilog(const std::string& path, const std::string& top) {
  std::ifstream file(path, std::ios::binary);
  if (!file) throw std::runtime_error("cannot read netlist " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  VerilogLexer lexer(path, buffer.str());
  VerilogParser parser(lexer, top);
  return parser.parse();
}

}  // namespace atpg
