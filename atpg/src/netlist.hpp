// Structural Verilog reader
#pragma once

#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

enum class PortDirection { Input, Output, Inout };

struct Port {
  std::string name;
  PortDirection direction;
  std::vector<int> bits;  // net numbers, most significant first
  std::vector<std::string> bit_names;
};

struct Connection {
  std::string pin;
  std::vector<int> bits;  // most significant first; -1 for a bit left open
};

struct Instance {
  std::string type;
  std::string name;
  std::vector<Connection> connections;
  int line = 0;
};

// Net 0 is constant 0 and net 1 is constant 1
struct Netlist {
  std::string module;
  std::vector<std::string> net_names;
  std::vector<Port> ports;
  std::vector<Instance> instances;
  std::vector<std::pair<int, int>> aliases;  // (left, right) of each assign
};

Netlist read_verilog(const std::string& path, const std::string& top);

}  // namespace atpg
