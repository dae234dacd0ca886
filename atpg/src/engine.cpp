// Stuck-at test generation for chest

#include <sys/resource.h>
#include <sys/stat.h>

#include <algorithm>
#include <atomic>
#include <cerrno>
#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <filesystem>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "circuit.hpp"
#include "encode.hpp"
#include "faults.hpp"
#include "liberty.hpp"
#include "netlist.hpp"
#include "simulate.hpp"

using namespace atpg;

namespace {

struct Options {
  std::vector<std::string> liberty;
  std::string netlist, top = "chest", out, credit, credit_reasons, z3 = "z3";
  int threads = 1;
  uint64_t seed = 1;
  int64_t conflicts = 2000, retry_conflicts = 50000, retry_propagations = 20000000, proof_conflicts = 200000;
  int random_blocks = 400;
  double compaction_seconds = 180;
  double shift_mhz = 20.0;
  bool check_flush = false;
};

void usage() {
  std::puts(
      "usage: atpg --liberty FILE [--liberty FILE ...] --netlist FILE --out DIR [options]\n"
      "  --top NAME              top module (chest)\n"
      "  --credit FILE           memory test results for macro pin nets\n"
      "  --credit-reasons FILE   memory test fault list with the reason of each fault it cannot show\n"
      "  --threads N             worker threads (1)\n"
      "  --seed N                random seed (1)\n"
      "  --conflicts N           conflict limit of a test search (2000)\n"
      "  --retry-conflicts N     conflict limit of the second search (50000)\n"
      "  --retry-propagations N  propagation limit of the second search (20000000)\n"
      "  --proof-conflicts N     conflict limit of a redundancy proof (200000)\n"
      "  --random-blocks N       most blocks of 64 random patterns (400)\n"
      "  --compaction-seconds S  time for pattern compaction (180)\n"
      "  --z3 PATH               solver that confirms each redundancy proof (z3)\n"
      "  --check-flush           simulate every flush batch in the whole netlist too");
}

Options parse_options(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error("option " + arg + " needs a value");
      return argv[++i];
    };
    if (arg == "--liberty") options.liberty.push_back(value());
    else if (arg == "--netlist") options.netlist = value();
    else if (arg == "--top") options.top = value();
    else if (arg == "--out") options.out = value();
    else if (arg == "--credit") options.credit = value();
    else if (arg == "--credit-reasons") options.credit_reasons = value();
    else if (arg == "--z3") options.z3 = value();
    else if (arg == "--threads") options.threads = std::stoi(value());
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--conflicts") options.conflicts = std::stoll(value());
    else if (arg == "--retry-conflicts") options.retry_conflicts = std::stoll(value());
    else if (arg == "--retry-propagations") options.retry_propagations = std::stoll(value());
    else if (arg == "--proof-conflicts") options.proof_conflicts = std::stoll(value());
    else if (arg == "--random-blocks") options.random_blocks = std::stoi(value());
    else if (arg == "--compaction-seconds") options.compaction_seconds = std::stod(value());
    else if (arg == "--check-flush") options.check_flush = true;
    else if (arg == "--help" || arg == "-h") {
      usage();
      std::exit(0);
    } else {
      throw std::runtime_error("unknown option " + arg + " (see --help)");
    }
  }
  if (options.liberty.empty() || options.netlist.empty() || options.out.empty())
    throw std::runtime_error("--liberty, --netlist and --out are required (see --help)");
  if (options.threads < 1) throw std::runtime_error("--threads must be at least 1");
  return options;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

double peak_memory_mb() {
  rusage usage{};
  getrusage(RUSAGE_SELF, &usage);
  return usage.ru_maxrss / 1024.0;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[1024];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

double percent(size_t part, size_t whole) { return whole ? 100.0 * part / whole : 0.0; }

// Coverage of a set of fault counts
struct Figures {
  size_t all = 0, detected = 0, undetectable = 0;
  double test = 0, fault = 0, untied = 0, bound = 0;
};

void make_directory(const std::string& path) {
  if (mkdir(path.c_str(), 0755) != 0 && errno != EEXIST) throw std::runtime_error("cannot create " + path);
}

class Engine {
 public:
  explicit Engine(Options options) : options_(std::move(options)), random_(options_.seed) {}
  int run();

 private:
  void say(const std::string& text) {
    std::printf("atpg: %s\n", text.c_str());
    std::fflush(stdout);
  }
  void phase(const std::string& name) {
    if (!phase_name_.empty()) phase_times_.emplace_back(phase_name_, seconds_since(phase_start_));
    phase_name_ = name;
    phase_start_ = std::chrono::steady_clock::now();
  }
  std::vector<bool> simulate_patterns(const std::vector<const Pattern*>& list, std::vector<int>& targets,
                                      std::vector<int>* first = nullptr);
  void prepare_simulators();
  void run_flush(bool after_capture);
  void run_random();
  void run_search(int64_t limit, bool retry);
  void run_proofs();
  void run_compaction();
  void confirm_proofs(const std::vector<int>& groups);
  void write_patterns(const std::string& path);
  void write_faults(const std::string& path);
  void write_detected(const std::string& path);
  int write_report(const std::string& path);
  std::vector<int> untried() const;

  Options options_;
  std::mt19937_64 random_;
  CellLibrary library_;
  Circuit circuit_;
  FaultList faults_;
  std::vector<Pattern> patterns_;
  std::vector<std::unique_ptr<FaultSimulator>> simulators_;
  std::vector<std::unique_ptr<Encoder>> encoders_;
  std::unique_ptr<FlushSimulator> flush_;
  std::vector<uint8_t> capture_untestable_;
  std::vector<int> first_pattern_;  // per group: the first pattern that detects it
  enum ProofKind : uint8_t { NoProof, HeldSite, Unobserved, Miter };
  std::vector<uint8_t> proof_kind_;  // per group
  std::chrono::steady_clock::time_point start_ = std::chrono::steady_clock::now(), phase_start_;
  std::string phase_name_;
  std::vector<std::pair<std::string, double>> phase_times_;
  int credit_lines_ = 0;

  // Figures for the report
  int flush_cycles_ = 0;
  size_t flush_candidates_ = 0, flush_cone_ = 0, flush_masked_ = 0, flush_whole_by_capture_ = 0, flush_whole_simulated_ = 0;
  size_t flush_constant_start_ = 0, flush_detected_ = 0, flush_cone_nodes_ = 0;
  size_t random_tried_ = 0, random_kept_ = 0, random_detected_ = 0;
  size_t searched_ = 0, search_tests_ = 0, search_untestable_ = 0, search_aborted_ = 0, search_mismatch_ = 0;
  size_t retried_ = 0;
  size_t proof_tried_ = 0, proof_unsat_ = 0, proof_sat_ = 0, proof_unknown_ = 0, proof_simulated_ = 0;
  size_t z3_confirmed_ = 0, z3_refused_ = 0;
  size_t macro_redundant_ = 0;
  size_t patterns_before_compaction_ = 0;
  int compaction_passes_ = 0;
};

std::vector<int> Engine::untried() const {
  std::vector<int> result;
  for (size_t g = 0; g < faults_.groups.size(); g++)
    if (faults_.groups[g].result == FaultClass::Untried) result.push_back(static_cast<int>(g));
  return result;
}

void Engine::prepare_simulators() {
  for (int t = 0; t < options_.threads; t++) {
    simulators_.push_back(std::make_unique<FaultSimulator>(circuit_));
    encoders_.push_back(std::make_unique<Encoder>(circuit_));
  }
}

// Simulate the patterns against the targets; detected groups become capture and leave the targets
std::vector<bool> Engine::simulate_patterns(const std::vector<const Pattern*>& list, std::vector<int>& targets,
                                            std::vector<int>* first_pattern) {
  std::vector<bool> useful(list.size(), false);
  GoodValues good;
  for (size_t start = 0; start < list.size() && !targets.empty(); start += 64) {
    std::vector<const Pattern*> block(list.begin() + start, list.begin() + std::min(list.size(), start + 64));
    simulate_good(circuit_, block, good);
    std::vector<int> first(targets.size(), -1);
    const int chunk = 256;
    int chunks = static_cast<int>((targets.size() + chunk - 1) / chunk);
    parallel_for(chunks, options_.threads, [&](int item, int thread) {
      FaultSimulator& simulator = *simulators_[thread];
      size_t end = std::min(targets.size(), static_cast<size_t>(item + 1) * chunk);
      for (size_t i = static_cast<size_t>(item) * chunk; i < end; i++) {
        uint64_t mask = simulator.detect(good, faults_.groups[targets[i]].representative);
        if (mask) first[i] = __builtin_ctzll(mask);
      }
    });
    std::vector<int> left;
    for (size_t i = 0; i < targets.size(); i++) {
      if (first[i] < 0) {
        left.push_back(targets[i]);
        continue;
      }
      useful[start + first[i]] = true;
      faults_.groups[targets[i]].result = FaultClass::Capture;
      if (first_pattern) (*first_pattern)[targets[i]] = static_cast<int>(start) + first[i];
    }
    targets.swap(left);
  }
  return useful;
}

void Engine::run_flush(bool after_capture) {
  phase(after_capture ? "flush after capture" : "flush");
  if (!flush_) {
    flush_ = std::make_unique<FlushSimulator>(circuit_, faults_);
    flush_cycles_ = flush_->cycles();
    flush_cone_nodes_ = flush_->cone_nodes();
    flush_candidates_ = flush_->candidates().size();
    say(format("flush: %d cycles of 0011 on every scan input, %zu nodes in the shift cone, %zu nodes holding its "
               "constants, %zu candidate faults, %zu held at their stuck value by the shift",
               flush_cycles_, flush_cone_nodes_, flush_->holding_nodes(), flush_candidates_, flush_->skipped()));
  }
  const FlushSimulator& flush = *flush_;
  const auto& candidates = flush.candidates();

  // Faults confined to the shift cone go first; those that reach the whole netlist wait for capture and
  // are simulated only where capture leaves them undetected
  std::vector<int> lists[3];
  for (size_t c = 0; c < candidates.size(); c++) {
    FlushSimulator::Reach reach = flush.reach(static_cast<int>(c));
    if ((reach == FlushSimulator::Whole) != after_capture) continue;
    FaultClass result = faults_.groups[candidates[c].first].result;
    if (after_capture && result != FaultClass::Undetected && result != FaultClass::Aborted) {
      flush_whole_by_capture_++;
      continue;
    }
    lists[reach].push_back(static_cast<int>(c));
  }
  std::stable_sort(lists[FlushSimulator::Cone].begin(), lists[FlushSimulator::Cone].end(),
                   [&](int a, int b) { return flush.outputs(a) < flush.outputs(b); });
  if (after_capture) flush_whole_simulated_ = lists[FlushSimulator::Whole].size();
  else flush_cone_ = lists[FlushSimulator::Cone].size() + lists[FlushSimulator::ConeAndMasked].size();
  flush_masked_ += lists[FlushSimulator::ConeAndMasked].size();
  size_t total = lists[0].size() + lists[1].size() + lists[2].size();
  say(format("flush: %zu candidates %s", total, after_capture ? "in the whole netlist that capture left undetected"
                                                                 : "in the shift cone"));

  // Batches of 64 from an unknown start state, then what is left from the two constant ones
  auto started = std::chrono::steady_clock::now();
  size_t detected_here = 0;
  for (int pass = 0; pass < 2; pass++) {
    std::vector<std::vector<int>> batches;
    for (auto& list : lists) {
      std::vector<int> left;
      for (int c : list)
        if (faults_.groups[candidates[c].first].result != FaultClass::Flush) left.push_back(c);
      for (size_t start = 0; start < left.size(); start += 64)
        batches.emplace_back(left.begin() + start, left.begin() + std::min(left.size(), start + 64));
    }
    std::vector<uint64_t> detected(batches.size(), 0);
    std::atomic<int> done(0);
    parallel_for(static_cast<int>(batches.size()), options_.threads, [&](int b, int) {
      detected[b] = flush.run(batches[b], pass == 1, options_.check_flush);
      int finished = ++done;
      if (finished % 200 == 0)
        say(format("flush: %s start, %d of %zu batches, %.0f s", pass ? "constant" : "unknown", finished,
                   batches.size(), seconds_since(started)));
    });
    for (size_t b = 0; b < batches.size(); b++) {
      for (size_t i = 0; i < batches[b].size(); i++) {
        int c = batches[b][i];
        if (!((detected[b] >> i) & 1)) continue;
        faults_.groups[candidates[c].first].result = FaultClass::Flush;
        detected_here++;
        if (pass) flush_constant_start_++;
      }
    }
  }
  flush_detected_ += detected_here;
  say(format("flush: %zu of %zu detected, %.0f s", detected_here, total, seconds_since(started)));
}

void Engine::run_random() {
  phase("random patterns");
  std::vector<int> targets = untried();
  size_t start_count = targets.size();
  int quiet = 0;
  for (int block = 0; block < options_.random_blocks && !targets.empty() && quiet < 8; block++) {
    std::vector<Pattern> fresh;
    for (int k = 0; k < 64; k++) fresh.push_back(random_pattern(circuit_, random_));
    std::vector<const Pattern*> list;
    for (const auto& p : fresh) list.push_back(&p);
    size_t before = targets.size();
    std::vector<bool> useful = simulate_patterns(list, targets);
    for (size_t k = 0; k < fresh.size(); k++)
      if (useful[k]) patterns_.push_back(fresh[k]);
    random_tried_ += fresh.size();
    size_t found = before - targets.size();
    quiet = found < 4 ? quiet + 1 : 0;
    if (block % 16 == 15)
      say(format("random: %zu patterns, %zu kept, %zu of %zu faults left", random_tried_, patterns_.size(),
                 targets.size(), start_count));
  }
  random_kept_ = patterns_.size();
  random_detected_ = start_count - targets.size();
  say(format("random: %zu patterns tried, %zu kept, %zu faults detected, %zu left", random_tried_, random_kept_,
             random_detected_, targets.size()));
}

void Engine::run_search(int64_t limit, bool retry) {
  phase(retry ? "search retry" : "search");
  std::vector<int> order;
  if (retry) {
    for (size_t g = 0; g < faults_.groups.size(); g++)
      if (faults_.groups[g].result == FaultClass::Aborted && !capture_untestable_[g]) order.push_back(static_cast<int>(g));
    for (int g : order) faults_.groups[g].result = FaultClass::Untried;
  } else {
    order = untried();
  }
  size_t total = order.size();
  say(format("search: %zu faults, conflict limit %lld", total, static_cast<long long>(limit)));
  for (auto& encoder : encoders_) encoder->set_propagation_limit(retry ? options_.retry_propagations : 0);
  // Rounds of a fixed size, so that the patterns do not depend on the thread count
  const size_t round = 384;
  size_t position = 0, done = 0, rounds = 0;
  auto started = std::chrono::steady_clock::now();
  while (position < order.size()) {
    std::vector<int> items;
    while (position < order.size() && items.size() < round) {
      int g = order[position++];
      if (faults_.groups[g].result == FaultClass::Untried) items.push_back(g);
    }
    if (items.empty()) break;
    std::vector<Pattern> found(items.size());
    std::vector<SatResult> outcome(items.size());
    parallel_for(static_cast<int>(items.size()), options_.threads, [&](int i, int thread) {
      TestCube cube;
      int g = items[i];
      MiterResult result = encoders_[thread]->run(faults_.groups[g].representative, ProofMode::Capture, limit, &cube, false);
      outcome[i] = result.result;
      if (result.result != SatResult::Satisfiable) return;
      std::mt19937_64 fill(options_.seed * 0x9e3779b97f4a7c15ULL + static_cast<uint64_t>(g));
      Pattern pattern = random_pattern(circuit_, fill);
      for (auto [input, value] : cube.inputs) pattern.set_input(input, value);
      for (auto [flop, value] : cube.states) pattern.set_state(flop, value);
      apply_capture_constraints(circuit_, pattern);
      found[i] = pattern;
    });

    // Simulate the new tests against every fault still open
    std::vector<const Pattern*> list;
    std::vector<int> list_item;
    for (size_t i = 0; i < items.size(); i++) {
      searched_++;
      if (outcome[i] == SatResult::Satisfiable) {
        list.push_back(&found[i]);
        list_item.push_back(static_cast<int>(i));
        search_tests_++;
      } else if (outcome[i] == SatResult::Unsatisfiable) {
        faults_.groups[items[i]].result = FaultClass::Undetected;
        capture_untestable_[items[i]] = 1;
        search_untestable_++;
      } else {
        faults_.groups[items[i]].result = FaultClass::Aborted;
        search_aborted_++;
      }
    }
    std::vector<int> targets = untried();
    std::vector<bool> useful = simulate_patterns(list, targets);
    for (size_t k = 0; k < list.size(); k++) {
      int g = items[list_item[k]];
      if (faults_.groups[g].result != FaultClass::Capture) {
        search_mismatch_++;
        faults_.groups[g].result = FaultClass::Aborted;
        say("search: the test of " + circuit_.pin_name(fault_pin(faults_.groups[g].representative)) +
            " does not detect it in simulation");
      }
      if (useful[k]) patterns_.push_back(*list[k]);
    }
    done += items.size();
    if (++rounds % 8 == 0 || position >= order.size())
      say(format("search: %zu of %zu tried, %zu tests, %zu untestable in capture, %zu aborted, %zu patterns, %.0f s",
               done, total, search_tests_, search_untestable_, search_aborted_, patterns_.size(),
               seconds_since(started)));
  }
  if (retry) retried_ = total;
  for (auto& encoder : encoders_) encoder->set_propagation_limit(0);
}

void Engine::confirm_proofs(const std::vector<int>& groups) {
  std::vector<int> verdict(groups.size(), 0);
  parallel_for(static_cast<int>(groups.size()), options_.threads, [&](int i, int) {
    std::string path = options_.out + "/redundant/g" + std::to_string(groups[i]) + ".cnf";
    std::string command = options_.z3 + " -T:300 -dimacs " + path + " 2>&1";
    FILE* pipe = popen(command.c_str(), "r");
    if (!pipe) return;
    char line[256];
    std::string answer;
    for (bool first = true; std::fgets(line, sizeof line, pipe); first = false)
      if (first) answer = line;
    int status = pclose(pipe);
    while (!answer.empty() && (answer.back() == '\n' || answer.back() == '\r')) answer.pop_back();
    bool unsat = answer == "unsat" || answer == "s UNSATISFIABLE";
    verdict[i] = unsat && status == 0 ? 1 : -1;

    // Keep the confirmed proof compressed
    if (verdict[i] == 1 && std::system(("gzip -f " + path).c_str()) != 0) verdict[i] = -2;
  });
  for (size_t i = 0; i < groups.size(); i++) {
    FaultGroup& group = faults_.groups[groups[i]];
    if (verdict[i] == 1) {
      group.result = FaultClass::Redundant;
      z3_confirmed_++;
    } else if (verdict[i] == -2) {
      throw std::runtime_error("cannot compress " + options_.out + "/redundant/g" + std::to_string(groups[i]) + ".cnf");
    } else {
      group.result = FaultClass::Aborted;
      z3_refused_++;
      say("proof: " + options_.z3 + " did not confirm " + options_.out + "/redundant/g" + std::to_string(groups[i]) + ".cnf");
    }
  }
}

void Engine::run_proofs() {
  phase("redundancy proofs");
  std::filesystem::remove_all(options_.out + "/redundant");
  make_directory(options_.out + "/redundant");

  // Untestable in capture: the miter with test_mode, scan_en and every state free
  std::vector<int> candidates;
  for (size_t g = 0; g < faults_.groups.size(); g++)
    if (capture_untestable_[g] && faults_.groups[g].result == FaultClass::Undetected) candidates.push_back(static_cast<int>(g));
  proof_tried_ = candidates.size();
  say(format("proof: %zu faults untestable in capture, proving with test_mode and scan_en free", candidates.size()));

  // Random simulation with everything free finds most of those that a test outside the capture would show
  GoodValues good;
  for (int block = 0; block < 32 && !candidates.empty(); block++) {
    simulate_free(circuit_, random_, good);
    std::vector<uint8_t> shown(candidates.size(), 0);
    parallel_for(static_cast<int>((candidates.size() + 255) / 256), options_.threads, [&](int item, int thread) {
      size_t end = std::min(candidates.size(), static_cast<size_t>(item + 1) * 256);
      for (size_t i = static_cast<size_t>(item) * 256; i < end; i++)
        shown[i] = simulators_[thread]->detect(good, faults_.groups[candidates[i]].representative, true) != 0;
    });
    std::vector<int> left;
    for (size_t i = 0; i < candidates.size(); i++) {
      if (shown[i]) proof_simulated_++;
      else left.push_back(candidates[i]);
    }
    candidates.swap(left);
  }
  proof_sat_ = proof_simulated_;
  say(format("proof: %zu shown testable outside capture by simulation, %zu left for the solver", proof_simulated_,
             candidates.size()));
  std::vector<SatResult> outcome(candidates.size());
  std::atomic<int> finished(0);
  auto started = std::chrono::steady_clock::now();
  parallel_for(static_cast<int>(candidates.size()), options_.threads, [&](int i, int thread) {
    int g = candidates[i];
    const FaultGroup& group = faults_.groups[g];
    std::string path = options_.out + "/redundant/g" + std::to_string(g) + ".cnf";
    std::string name = "stuck-at " + std::to_string(fault_value(group.representative)) + " on " +
                       circuit_.pin_name(fault_pin(group.representative));
    Encoder& encoder = *encoders_[thread];
    MiterResult result = encoder.activation(group.representative, options_.proof_conflicts, true);
    if (result.result == SatResult::Unsatisfiable) {
      encoder.dump(path, {name, "activation only: the site holds the stuck value for every input, state and macro output"});
      proof_kind_[g] = HeldSite;
    } else {
      result = encoder.run(group.representative, ProofMode::Free, options_.proof_conflicts, nullptr, true);
      if (result.result == SatResult::Unsatisfiable)
        encoder.dump(path, {name, "miter with test_mode, scan_en, inputs, flop states and macro outputs free;",
                            "observed: outputs, every flop's next state and every macro input pin"});
      proof_kind_[g] = result.observed == 0 ? Unobserved : Miter;
    }
    outcome[i] = result.result;
    int done = ++finished;
    if (done % 2000 == 0)
      say(format("proof: %d of %zu, %.0f s", done, candidates.size(), seconds_since(started)));
  });
  std::vector<int> proved;
  for (size_t i = 0; i < candidates.size(); i++) {
    FaultGroup& group = faults_.groups[candidates[i]];
    if (outcome[i] == SatResult::Unsatisfiable) {
      proved.push_back(candidates[i]);
      proof_unsat_++;
    } else if (outcome[i] == SatResult::Satisfiable) {
      group.result = FaultClass::Undetected;
      proof_sat_++;
    } else {
      group.result = FaultClass::Aborted;
      proof_unknown_++;
    }
  }

  // Macro pin nets: the same miter, in which each macro observes the inputs that its port selection takes;
  // what it does not prove redundant is left to the credit
  std::vector<int> macro_groups;
  for (size_t g = 0; g < faults_.groups.size(); g++)
    if (faults_.groups[g].result == FaultClass::Macro) macro_groups.push_back(static_cast<int>(g));
  std::vector<SatResult> macro_outcome(macro_groups.size());
  parallel_for(static_cast<int>(macro_groups.size()), options_.threads, [&](int i, int thread) {
    int g = macro_groups[i];
    const FaultGroup& group = faults_.groups[g];
    std::string path = options_.out + "/redundant/g" + std::to_string(g) + ".cnf";
    std::string name = "stuck-at " + std::to_string(fault_value(group.representative)) + " on " +
                       circuit_.pin_name(fault_pin(group.representative));
    Encoder& encoder = *encoders_[thread];
    MiterResult result = encoder.activation(group.representative, options_.proof_conflicts, true);
    if (result.result == SatResult::Unsatisfiable) {
      encoder.dump(path, {name, "activation only: the site holds the stuck value for every input, state and macro output"});
      proof_kind_[g] = HeldSite;
    } else {
      result = encoder.run(group.representative, ProofMode::Free, options_.proof_conflicts, nullptr, true);
      if (result.result == SatResult::Unsatisfiable) {
        encoder.dump(path, {name, "miter with test_mode, scan_en, inputs, flop states and macro outputs free;",
                            "observed: outputs, every flop's next state and every macro input as its port selection takes it"});
        proof_kind_[g] = result.observed == 0 ? Unobserved : Miter;
      }
    }
    macro_outcome[i] = result.result;
  });
  for (size_t i = 0; i < macro_groups.size(); i++) {
    FaultGroup& group = faults_.groups[macro_groups[i]];
    if (macro_outcome[i] == SatResult::Unsatisfiable) {
      proved.push_back(macro_groups[i]);
      macro_redundant_++;
    } else {
      group.result = faults_.credited[macro_groups[i]] ? FaultClass::Bist : FaultClass::Macro;
    }
  }
  say(format("proof: %zu proved redundant, %zu macro pin faults proved redundant, %zu testable outside capture, "
             "%zu open; confirming with %s",
             proof_unsat_, macro_redundant_, proof_sat_, proof_unknown_, options_.z3.c_str()));
  confirm_proofs(proved);
  say(format("proof: %zu confirmed, %zu not confirmed", z3_confirmed_, z3_refused_));
}

void Engine::run_compaction() {
  phase("compaction");
  patterns_before_compaction_ = patterns_.size();
  std::vector<int> capture_groups;
  for (size_t g = 0; g < faults_.groups.size(); g++)
    if (faults_.groups[g].result == FaultClass::Capture) capture_groups.push_back(static_cast<int>(g));
  auto started = std::chrono::steady_clock::now();
  for (int pass = 0; pass < 6; pass++) {
    if (pass > 0 && seconds_since(started) > options_.compaction_seconds) break;

    // Reverse order on even passes, forward on odd ones
    std::vector<const Pattern*> list;
    for (const auto& p : patterns_) list.push_back(&p);
    if (pass % 2 == 0) std::reverse(list.begin(), list.end());
    for (int g : capture_groups) faults_.groups[g].result = FaultClass::Untried;
    std::vector<int> targets = capture_groups;
    std::vector<bool> useful = simulate_patterns(list, targets);
    if (!targets.empty())
      throw std::runtime_error(format("compaction: %zu faults lost their test", targets.size()));
    std::vector<Pattern> kept;
    for (size_t k = 0; k < list.size(); k++)
      if (useful[k]) kept.push_back(*list[k]);
    if (pass % 2 == 0) std::reverse(kept.begin(), kept.end());
    size_t before = patterns_.size();
    patterns_.swap(kept);
    compaction_passes_ = pass + 1;
    say(format("compaction: pass %d, %zu patterns to %zu, %.0f s", pass + 1, before, patterns_.size(),
               seconds_since(started)));
    if (patterns_.size() == before && pass > 0) break;
  }

  // Record the first pattern that detects each fault, which also checks the final set
  std::vector<const Pattern*> list;
  for (const auto& p : patterns_) list.push_back(&p);
  for (int g : capture_groups) faults_.groups[g].result = FaultClass::Untried;
  std::vector<int> targets = capture_groups;
  first_pattern_.assign(faults_.groups.size(), -1);
  simulate_patterns(list, targets, &first_pattern_);
  if (!targets.empty()) throw std::runtime_error(format("compaction: %zu faults lost their test", targets.size()));
}

void Engine::write_patterns(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  std::fprintf(file, "# Stuck-at patterns of %s, written by the project's test generator from %s\n",
               circuit_.design.c_str(), options_.netlist.c_str());
  std::fprintf(file, "format chest-stuck-at 1\n");
  std::fprintf(file, "design %s\n", circuit_.design.c_str());
  std::fprintf(file, "chains %zu\n", circuit_.chains.size());
  for (size_t c = 0; c < circuit_.chains.size(); c++) {
    const Chain& chain = circuit_.chains[c];
    std::fprintf(file, "chain %zu %zu %s %s\n", c, chain.flops.size(), chain.scan_in.c_str(), chain.scan_out.c_str());
  }
  for (size_t c = 0; c < circuit_.chains.size(); c++)
    for (size_t j = 0; j < circuit_.chains[c].flops.size(); j++)
      std::fprintf(file, "cell %zu %zu %s\n", c, j, circuit_.cells[circuit_.flops[circuit_.chains[c].flops[j]].cell].name.c_str());
  std::map<int, std::string> input_names;
  for (const auto& bit : circuit_.port_bits)
    if (bit.input) input_names[bit.net] = bit.name;
  std::fprintf(file, "inputs %zu", circuit_.pattern_inputs.size());
  for (int net : circuit_.pattern_inputs) std::fprintf(file, " %s", input_names[net].c_str());
  std::fprintf(file, "\noutputs %zu", circuit_.outputs.size());
  for (int bit : circuit_.outputs) std::fprintf(file, " %s", circuit_.port_bits[bit].name.c_str());
  std::fprintf(file, "\npatterns %zu\n", patterns_.size());

  std::vector<int> output_slot(circuit_.port_bits.size(), -1);
  for (size_t k = 0; k < circuit_.output_nodes.size(); k++) output_slot[circuit_.nodes[circuit_.output_nodes[k]].port_bit] = static_cast<int>(k);
  auto symbol = [](Word w, int lane) {
    uint64_t bit = uint64_t(1) << lane;
    return (w.o & bit) ? '1' : (w.z & bit) ? '0' : 'X';
  };
  GoodValues good;
  std::string line;
  for (size_t start = 0; start < patterns_.size(); start += 64) {
    std::vector<const Pattern*> block;
    for (size_t k = start; k < std::min(patterns_.size(), start + 64); k++) block.push_back(&patterns_[k]);
    simulate_good(circuit_, block, good);
    for (size_t lane = 0; lane < block.size(); lane++) {
      const Pattern& pattern = *block[lane];
      std::fprintf(file, "pattern %zu\n", start + lane);
      for (size_t c = 0; c < circuit_.chains.size(); c++) {
        line.clear();
        for (int f : circuit_.chains[c].flops) line += pattern.state(f) ? '1' : '0';
        std::fprintf(file, "load %zu %s\n", c, line.c_str());
      }
      line.clear();
      for (int net : circuit_.pattern_inputs) line += pattern.input(circuit_.nets[net].input_bit) ? '1' : '0';
      std::fprintf(file, "pi %s\n", line.c_str());
      line.clear();
      for (int bit : circuit_.outputs) line += symbol(good.outputs[output_slot[bit]], static_cast<int>(lane));
      std::fprintf(file, "po %s\n", line.c_str());
      for (size_t c = 0; c < circuit_.chains.size(); c++) {
        line.clear();
        for (int f : circuit_.chains[c].flops) line += symbol(good.captures[f], static_cast<int>(lane));
        std::fprintf(file, "unload %zu %s\n", c, line.c_str());
      }
      std::fprintf(file, "end\n");
    }
  }
  if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
}

void Engine::write_faults(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  std::fprintf(file, "# Every stuck-at fault of %s: pin, stuck value, class, collapsed group, for a capture fault\n"
               "# the first pattern that detects it, and for an uncredited macro fault the memory test's reason\n",
               circuit_.design.c_str());
  for (size_t f = 0; f < faults_.group_of.size(); f++) {
    int g = faults_.group_of[f];
    if (g < 0) continue;
    const FaultGroup& group = faults_.groups[g];
    std::string first = first_pattern_[g] >= 0 ? std::to_string(first_pattern_[g]) : "-";
    std::string reason;
    if (group.result == FaultClass::Macro && group.reason >= 0) reason = " " + faults_.reasons[group.reason];
    std::fprintf(file, "%s %d %s %d %s%s\n", circuit_.pin_name(fault_pin(static_cast<int>(f))).c_str(),
                 fault_value(static_cast<int>(f)), class_name(group.result), g, first.c_str(), reason.c_str());
  }
  if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
}

void Engine::write_detected(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  std::fprintf(file, "# Faults of %s detected by capture: instance, pin, stuck value, first pattern that detects it\n",
               circuit_.design.c_str());
  for (size_t f = 0; f < faults_.group_of.size(); f++) {
    int g = faults_.group_of[f];
    if (g < 0 || faults_.groups[g].result != FaultClass::Capture) continue;
    const Pin& pin = circuit_.pins[fault_pin(static_cast<int>(f))];
    const Cell& cell = circuit_.cells[pin.cell];
    std::fprintf(file, "%s %s %d %d\n", cell.name.c_str(), cell.type->pins[pin.lib_pin].c_str(),
                 fault_value(static_cast<int>(f)), first_pattern_[g]);
  }
  if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
}

int Engine::write_report(const std::string& path) {
  const FaultClass order[] = {FaultClass::Capture, FaultClass::Flush,      FaultClass::Bist,    FaultClass::Macro,
                              FaultClass::Redundant, FaultClass::Undetected, FaultClass::Aborted, FaultClass::Tied};
  std::map<FaultClass, size_t> collapsed, uncollapsed;
  std::vector<std::map<FaultClass, size_t>> by_module(circuit_.modules.size());
  for (const auto& group : faults_.groups) {
    if (group.result == FaultClass::Untried) throw std::runtime_error("a fault was left unclassified");
    collapsed[group.result]++;
    uncollapsed[group.result] += group.members.size();
    by_module[group.module][group.result]++;
  }

  // Every class stays in the list, and tied and redundant faults leave only the test coverage's denominator
  auto figures = [&](std::map<FaultClass, size_t>& counts, bool credit) {
    Figures result;
    for (auto& [c, n] : counts) result.all += n;
    result.detected = counts[FaultClass::Capture] + counts[FaultClass::Flush] + (credit ? counts[FaultClass::Bist] : 0);
    result.undetectable = counts[FaultClass::Tied] + counts[FaultClass::Redundant];
    result.test = percent(result.detected, result.all - result.undetectable);
    result.fault = percent(result.detected, result.all);
    result.untied = percent(result.detected, result.all - counts[FaultClass::Tied]);
    result.bound = 100.0 - percent(result.undetectable, result.all);
    return result;
  };
  Figures with = figures(collapsed, true), without = figures(collapsed, false), whole = figures(uncollapsed, true);
  size_t tied = collapsed[FaultClass::Tied];

  // Causes of the tied faults
  std::vector<bool> at_own_pin;
  std::vector<TiedCause> causes = faults_.tied_causes(circuit_, &at_own_pin);
  size_t cause_collapsed[kTiedCauses] = {}, cause_own[kTiedCauses] = {}, cause_uncollapsed[kTiedCauses] = {};
  std::map<std::string, size_t> macro_pins;
  for (size_t g = 0; g < faults_.groups.size(); g++) {
    const FaultGroup& group = faults_.groups[g];
    if (group.result != FaultClass::Tied) continue;
    int c = static_cast<int>(causes[g]);
    cause_collapsed[c]++;
    cause_own[c] += at_own_pin[g];
    cause_uncollapsed[c] += group.members.size();
    if (causes[g] != TiedCause::MacroPin) continue;

    // Name the macro pins of this cause by bus
    std::set<std::string> names;
    for (int f : group.members) {
      const Pin& pin = circuit_.pins[fault_pin(f)];
      const Cell& cell = circuit_.cells[pin.cell];
      if (cell.type->kind != CellKind::BlackBox) continue;
      const std::string& name = cell.type->pins[pin.lib_pin];
      names.insert(name.substr(0, name.find('[')));
    }
    for (const auto& name : names) macro_pins[name]++;
  }

  size_t longest = static_cast<size_t>(circuit_.longest_chain);
  size_t count = patterns_.size();
  size_t cycles = (count + 1) * longest + count;
  double test_time_us = cycles / options_.shift_mhz;

  std::string text;
  auto add = [&](const std::string& line) { text += line + "\n"; };
  add("Stuck-at test of " + circuit_.design);
  add("");
  add("Netlist: " + options_.netlist);
  size_t chain_flops = 0, macros = 0;
  for (const auto& chain : circuit_.chains) chain_flops += chain.flops.size();
  for (const auto& cell : circuit_.cells) macros += cell.type->kind == CellKind::BlackBox;
  add(format("Cells: %zu modelled (%zu macros as black boxes), %d without outputs left out", circuit_.cells.size(),
             macros, circuit_.ignored_cells));
  add(format("Flip-flops: %zu, %zu in %zu chains, %zu outside the chains (unknown in capture unless reset)",
             circuit_.flops.size(), chain_flops, circuit_.chains.size(), circuit_.flops.size() - chain_flops));
  std::string lengths;
  for (const auto& chain : circuit_.chains) lengths += (lengths.empty() ? "" : " ") + std::to_string(chain.flops.size());
  add("Chain lengths: " + lengths);
  add(format("Fault list: %zu collapsed faults, %zu uncollapsed (stuck-at 0 and 1 on %zu cell pins), %zu collapsed "
             "of them tied", faults_.groups.size(), faults_.uncollapsed, faults_.uncollapsed / 2, tied));
  add("");
  add("Collapsing: faults of one cell that give it the same faulty function (buffer and inverter input and");
  add("output, a controlling input of AND, NAND, OR, NOR and the complex gates with the output value it forces);");
  add("the driver and the single reader of a net without fanout that is not an output; on the clock tree,");
  add("stuck-at 0 and 1 of a pin, and the input and output of a clock buffer or clock gate, which all stop the");
  add("same flip-flops.");
  add("Tied: a fault whose site, a tie cell's output net or any pin on it, is held at the stuck value by the tie,");
  add("directly or through buffers and inverters (netlist constants count as ties), leaves the netlist's function");
  add("as it is, so no test can detect it. A collapsed group is tied when one of its faults is, because all its");
  add("faults give the same faulty function. Tied groups stay in the fault list as a class of their own.");
  add("");
  add("Capture: test_mode 1, scan_en 0, scan inputs unknown, both clocks pulsed once; a clock gate follows its");
  add("enable; an asserted asynchronous reset acts before the capture edge; macro outputs and flip-flops outside");
  add("the chains are unknown. Observed: outputs before the edge and every chain flip-flop after it.");
  add(format("Flush: %d cycles of 0011 on every scan input with test_mode, scan_en and both resets 1 and the other",
             flush_cycles_));
  add("inputs 0, observed on the scan outputs once each chain's length has passed, when the tester compares.");
  add("It runs from an unknown state; a fault that this leaves undetected counts when runs from an all-0 and an");
  add("all-1 start both show it (a flip-flop that stops shifting holds its unknown start value). A stuck clock");
  add("net or pin stops the flip-flops below it. Faults confined to the shift cone are simulated before capture,");
  add("and faults that can reach the rest of the netlist only where capture leaves them undetected.");
  add("Redundant: the miter of the fault is unsatisfiable with test_mode, scan_en, every input, every flip-flop");
  add("state and every macro output free, observing the outputs, every flip-flop's next state and every macro");
  add("input as the macro's port selection takes it; each proof is written in DIMACS and confirmed by a second");
  add("solver.");
  add("Macro port selection: an SRAM takes A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN");
  add("and A_BIST_CLK in place of A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN and A_CLK while A_BIST_EN is 1, so the");
  add(format("miter observes A_BIST_EN ? A_BIST_x : A_x for each pair (%d pins) and A_DLY alone. Its outputs are",
             circuit_.selected_pins));
  add("unknown in capture and free in the miter.");
  add("Macro pin nets: every fault on a net that reaches a macro pin (clock excepted), and the macro pins");
  add("themselves, counts as detected only where the memory test's credit file names the net and value, and as");
  add("redundant only where its miter is unsatisfiable.");
  add(options_.credit.empty() ? "Credit file: none given" : format("Credit file: %s, %d lines", options_.credit.c_str(), credit_lines_));
  add(options_.credit_reasons.empty() ? "Reasons of the memory test's undetectable faults: none given"
                                      : "Reasons of the memory test's undetectable faults: " + options_.credit_reasons);
  add("");
  add("Class          Collapsed  Uncollapsed");
  for (FaultClass c : order) add(format("%-12s %11zu %12zu", class_name(c), collapsed[c], uncollapsed[c]));
  add(format("%-12s %11zu %12zu", "all", with.all, whole.all));
  add(format("%-12s %11zu %12zu   (capture, flush and bist)", "detected", with.detected, whole.detected));
  size_t by_proof[4] = {0, 0, 0, 0}, macro_redundant = 0;
  for (size_t g = 0; g < faults_.groups.size(); g++) {
    if (faults_.groups[g].result != FaultClass::Redundant) continue;
    by_proof[proof_kind_[g]]++;
    macro_redundant += faults_.groups[g].macro;
  }
  add(format("Redundant groups: %zu with a site that logic holds at the stuck value, %zu without a path to an",
             by_proof[HeldSite], by_proof[Unobserved]));
  add(format("observed point, %zu by the whole miter; %zu of them on macro pin nets", by_proof[Miter], macro_redundant));
  add("");
  add("Coverage (collapsed)                    Test      Fault");
  add(format("with the memory test                 %7.2f%%  %7.2f%%", with.test, with.fault));
  add(format("without it                           %7.2f%%  %7.2f%%", without.test, without.fault));
  add(format("uncollapsed, with it                 %7.2f%%  %7.2f%%", whole.test, whole.fault));
  add("Fault coverage is the detected faults (capture, flush and, with the memory test, bist) over every fault");
  add("of the list. Test coverage is the detected faults over all but the undetectable classes, tied and");
  add("redundant. Macro, undetected and aborted faults stay in both denominators, and without the memory test");
  add("the bist faults count as undetected.");
  add(format("Fault coverage over the untied faults alone, with the memory test: %.2f%% (uncollapsed %.2f%%)",
             with.untied, whole.untied));
  add("");
  add(format("Bound on fault coverage: %.2f%% = 1 - (%zu tied + %zu redundant) / %zu faults", with.bound, tied,
             collapsed[FaultClass::Redundant], with.all));
  add("Cause                                                    Collapsed  At its pins  Uncollapsed");
  const char* cause_text[kTiedCauses] = {
      "tied: clear pins of flip-flops without a reset (RESET_B)", "tied: BIST ports of the macros (A_BIST_*)",
      "tied: other macro pins", "tied: spare cells", "tied: other"};
  for (int c = 0; c < kTiedCauses; c++)
    add(format("%-56s %9zu %12zu %12zu", cause_text[c], cause_collapsed[c], cause_own[c], cause_uncollapsed[c]));
  add(format("%-56s %9zu %12s %12zu", "redundant", collapsed[FaultClass::Redundant], "",
             uncollapsed[FaultClass::Redundant]));
  add(format("%-56s %9zu %12s %12zu", "undetectable", with.undetectable, "", whole.undetectable));
  std::string pin_list;
  for (const auto& [name, groups] : macro_pins) pin_list += format("%s%s %zu", pin_list.empty() ? "" : ", ", name.c_str(), groups);
  add("Other macro pins tied, collapsed faults by pin: " + (pin_list.empty() ? std::string("none") : pin_list));
  add("A tied group counts under the first cause, in the order above, that matches one of its own pins or a pin");
  add("that its tie reaches through buffers and inverters. Tie cells and their buffers thus count with the pins");
  add("that they hold, and \"at its pins\" counts the groups that match by a pin of their own. Spare cells are the");
  add("instances named spare_*, and a flip-flop's clear pin is tied high where its register has no reset.");
  add("");
  add(format("Modules: %d cells without a hierarchy prefix are counted in the module that most of their readers",
             circuit_.attributed_cells));
  add("belong to, placed from the registers and macros back, or else in their drivers' module.");
  add("Module                    Faults  Capture    Flush     Bist    Macro  Redund.  Undet.  Abort.    Tied     Test    Fault");
  for (size_t m = 0; m < circuit_.modules.size(); m++) {
    auto& counts = by_module[m];
    Figures module = figures(counts, true);
    if (module.all == 0) continue;
    add(format("%-22s %9zu %8zu %8zu %8zu %8zu %8zu %7zu %7zu %7zu %7.2f%% %7.2f%%", circuit_.modules[m].c_str(),
               module.all, counts[FaultClass::Capture], counts[FaultClass::Flush], counts[FaultClass::Bist],
               counts[FaultClass::Macro], counts[FaultClass::Redundant], counts[FaultClass::Undetected],
               counts[FaultClass::Aborted], counts[FaultClass::Tied], module.test, module.fault));
  }
  add("");
  add("Generation");
  add(format("  flush: %zu candidates, %zu detected (%zu of them only from both constant starts); shift cone of %zu nodes",
             flush_candidates_, flush_detected_, flush_constant_start_, flush_cone_nodes_));
  add(format("    before capture: %zu in the shift cone (%zu with the logic that they unmask)", flush_cone_,
             flush_masked_));
  add(format("    after capture: %zu reaching the whole netlist, %zu of them detected by capture first",
             flush_whole_by_capture_ + flush_whole_simulated_, flush_whole_by_capture_));
  add(format("  random: %zu patterns tried, %zu kept, %zu faults detected", random_tried_, random_kept_, random_detected_));
  add(format("  search: %zu faults tried (conflict limit %lld), %zu tests, %zu untestable in capture, %zu aborted",
             searched_, static_cast<long long>(options_.conflicts), search_tests_, search_untestable_, search_aborted_));
  add(format("  search retry: %zu faults (limits of %lld conflicts and %lld propagations); tests that missed their",
             retried_, static_cast<long long>(options_.retry_conflicts),
             static_cast<long long>(options_.retry_propagations)));
  add(format("    fault in simulation: %zu", search_mismatch_));
  add(format("  proofs: %zu tried, %zu unsatisfiable, %zu testable outside capture (%zu found by simulation), %zu over",
             proof_tried_, proof_unsat_, proof_sat_, proof_simulated_, proof_unknown_));
  add(format("    the limit (%lld conflicts); %zu macro pin faults proved redundant",
             static_cast<long long>(options_.proof_conflicts), macro_redundant_));
  add(format("  confirmation by %s: %zu confirmed, %zu not confirmed (counted as aborted)", options_.z3.c_str(),
             z3_confirmed_, z3_refused_));
  add(format("  compaction: %zu patterns to %zu in %d passes of reverse and forward fault simulation",
             patterns_before_compaction_, count, compaction_passes_));
  add("");
  add(format("Patterns: %zu; longest chain %zu; %zu cycles = (%zu + 1) x %zu shifts + %zu captures", count, longest,
             cycles, count, longest, count));
  add(format("Test time at %.0f MHz shift: %.1f us (each load overlaps the previous unload)", options_.shift_mhz,
             test_time_us));
  add("");
  phase("");
  add("Run time");
  for (const auto& [name, seconds] : phase_times_) add(format("  %-20s %8.1f s", name.c_str(), seconds));
  add(format("  %-20s %8.1f s on %d threads, peak memory %.0f MB", "total", seconds_since(start_), options_.threads,
             peak_memory_mb()));
  add("");

  // Closing line for scripts: counts, then figures
  std::string line = "ATPG figures:";
  auto field = [&](const std::string& name, const std::string& value) { line += " " + name + "=" + value; };
  field("faults", std::to_string(with.all));
  field("detected", std::to_string(with.detected));
  for (FaultClass c : order) field(class_name(c), std::to_string(collapsed[c]));
  field("test_coverage", format("%.2f", with.test));
  field("fault_coverage", format("%.2f", with.fault));
  field("test_coverage_no_credit", format("%.2f", without.test));
  field("fault_coverage_no_credit", format("%.2f", without.fault));
  field("fault_coverage_untied", format("%.2f", with.untied));
  field("fault_coverage_bound", format("%.2f", with.bound));
  for (int c = 0; c < kTiedCauses; c++)
    field(std::string("tied_") + cause_name(static_cast<TiedCause>(c)), std::to_string(cause_collapsed[c]));
  field("faults_uncollapsed", std::to_string(whole.all));
  field("detected_uncollapsed", std::to_string(whole.detected));
  field("tied_uncollapsed", std::to_string(uncollapsed[FaultClass::Tied]));
  field("redundant_uncollapsed", std::to_string(uncollapsed[FaultClass::Redundant]));
  field("test_coverage_uncollapsed", format("%.2f", whole.test));
  field("fault_coverage_uncollapsed", format("%.2f", whole.fault));
  field("patterns", std::to_string(count));
  field("test_time_us", format("%.1f", test_time_us));
  add(line);

  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  std::fputs(text.c_str(), file);
  if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
  std::fputs(text.c_str(), stdout);
  std::fflush(stdout);
  return 0;
}

int Engine::run() {
  make_directory(options_.out);
  phase("read");
  for (const auto& path : options_.liberty) library_.read(path);
  say(format("read %zu cells from %zu Liberty files", library_.size(), options_.liberty.size()));
  Netlist netlist = read_verilog(options_.netlist, options_.top);
  say(format("read %s: %zu instances, %zu nets", netlist.module.c_str(), netlist.instances.size(), netlist.net_names.size()));
  circuit_.build(netlist, library_, CircuitOptions());
  std::string lengths;
  for (const auto& chain : circuit_.chains) lengths += " " + std::to_string(chain.flops.size());
  say(format("model: %zu cells, %zu flops, %zu nodes in %d levels, chains of%s", circuit_.cells.size(),
             circuit_.flops.size(), circuit_.nodes.size(), circuit_.max_level, lengths.c_str()));

  // Check the confirming solver before any work
  std::string probe = options_.z3 + " -version > /dev/null 2>&1";
  if (std::system(probe.c_str()) != 0)
    throw std::runtime_error("cannot run " + options_.z3 + ", which must confirm every redundancy proof");

  faults_.build(circuit_);
  size_t macro_groups = 0;
  for (const auto& group : faults_.groups) macro_groups += group.macro;
  say(format("faults: %zu uncollapsed, %zu collapsed, %zu on macro pin nets", faults_.uncollapsed,
             faults_.groups.size(), macro_groups));
  if (!options_.credit.empty()) {
    credit_lines_ = faults_.read_credit(circuit_, options_.credit);
    size_t credited = 0;
    for (bool c : faults_.credited) credited += c;
    say(format("credit: %d lines, %zu collapsed faults credited", credit_lines_, credited));
  }
  if (!options_.credit_reasons.empty()) {
    size_t reasons = faults_.read_reasons(circuit_, options_.credit_reasons);
    say(format("credit: %zu reasons of faults that the memory test cannot show", reasons));
  }

  // Tied groups keep their class, and macro groups wait for the credit
  size_t tied = 0;
  for (auto& group : faults_.groups) {
    if (group.tied) {
      group.result = FaultClass::Tied;
      tied++;
    } else if (group.macro) {
      group.result = FaultClass::Macro;
    }
  }
  say(format("faults: %zu collapsed (%zu uncollapsed) tied at their stuck value", tied, faults_.tied_faults));
  capture_untestable_.assign(faults_.groups.size(), 0);
  proof_kind_.assign(faults_.groups.size(), NoProof);
  prepare_simulators();

  run_flush(false);
  run_random();
  run_search(options_.conflicts, false);
  run_flush(true);
  run_search(options_.retry_conflicts, true);
  run_proofs();
  run_compaction();

  phase("write");
  write_patterns(options_.out + "/chest.patterns");
  write_faults(options_.out + "/faults.txt");
  write_detected(options_.out + "/detected.txt");
  say("wrote " + options_.out + "/chest.patterns, faults.txt, detected.txt and atpg_report.txt");
  return write_report(options_.out + "/atpg_report.txt");
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Options options = parse_options(argc, argv);
    Engine engine(options);
    return engine.run();
  } catch (const std::exception& problem) {
    std::fprintf(stderr, "atpg: error: %s\n", problem.what());
    return 1;
  }
}
