// Stuck-at fault simulation of the capture frame, 64 patterns a word

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

enum Op { AND, OR, XOR, NOT, MUX, CONST0, CONST1, CONSTX };

struct Instr {
  int op, a, b, c;
};

struct Program {
  int inputs;
  std::vector<Instr> code;
};

struct Gate {
  int program;
  int output;
  int level;
  std::vector<int> inputs;
};

// A bit set in zero means 0, in one means 1, in neither unknown
struct Value {
  uint64_t zero, one;
};

inline Value apply(const Instr& in, const Value* reg) {
  const Value& a = reg[in.a];
  const Value& b = reg[in.b];
  switch (in.op) {
    case AND: return {a.zero | b.zero, a.one & b.one};
    case OR: return {a.zero & b.zero, a.one | b.one};
    case XOR: return {(a.zero & b.zero) | (a.one & b.one), (a.zero & b.one) | (a.one & b.zero)};
    case NOT: return {a.one, a.zero};
    case MUX: {
      const Value& s = reg[in.a];
      const Value& x = reg[in.b];
      const Value& y = reg[in.c];
      return {(s.zero & x.zero) | (s.one & y.zero) | (x.zero & y.zero),
              (s.zero & x.one) | (s.one & y.one) | (x.one & y.one)};
    }
    case CONST0: return {~0ULL, 0};
    case CONST1: return {0, ~0ULL};
    default: return {0, 0};
  }
}

struct Model {
  std::vector<Program> programs;
  std::vector<Gate> gates;
  std::vector<int> order;
  std::vector<std::vector<int>> fanout;  // signal -> gates
  std::vector<int> producer;             // signal -> gate or -1
  std::vector<Value> good;
  int signals = 0;
  int levels = 0;
  int threads = 1;

  Value eval(const Gate& gate, const Value* inputs) const {
    const Program& program = programs[gate.program];
    Value reg[64];
    for (int i = 0; i < program.inputs; i++) reg[i] = inputs[i];
    int n = program.inputs;
    for (const Instr& in : program.code) reg[n++] = apply(in, reg);
    return reg[n - 1];
  }
};

struct Site {
  int gate;     // gate, or -1 - signal for a source
  int operand;  // -1 for the gate's output
};

// Per-thread fault propagation: event by event through the fault's own
// fanout, level by level, over the good machine's values
struct Worker {
  const Model* model;
  std::vector<Value> faulty;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<uint32_t> site_stamp;
  std::vector<std::vector<int>> buckets;
  std::vector<char> observed;
  uint32_t now = 0;

  explicit Worker(const Model* m) : model(m) {
    faulty.resize(m->signals);
    stamp.assign(m->signals, 0);
    queued.assign(m->gates.size(), 0);
    site_stamp.assign(m->gates.size(), 0);
    buckets.resize(m->levels + 1);
  }

  inline const Value& value(int signal) const {
    return stamp[signal] == now ? faulty[signal] : model->good[signal];
  }

  uint64_t run(const Site* sites, int count, int stuck, uint64_t valid) {
    now++;
    const Value forced = stuck ? Value{0, ~0ULL} : Value{~0ULL, 0};
    // Overrides of this fault, by gate
    std::vector<std::pair<int, int>> overrides;
    int lowest = model->levels + 1;
    uint64_t detected = 0;
    auto schedule_fanout = [&](int signal) {
      for (int g : model->fanout[signal]) {
        if (queued[g] != now) {
          queued[g] = now;
          buckets[model->gates[g].level].push_back(g);
          lowest = std::min(lowest, model->gates[g].level);
        }
      }
    };
    auto set_signal = [&](int signal, const Value& v) {
      const Value& g = model->good[signal];
      if (v.zero == g.zero && v.one == g.one) return;
      faulty[signal] = v;
      stamp[signal] = now;
      if (observed[signal]) detected |= ((g.zero & v.one) | (g.one & v.zero)) & valid;
      schedule_fanout(signal);
    };
    for (int i = 0; i < count; i++) {
      const Site& s = sites[i];
      if (s.gate < 0) continue;
      site_stamp[s.gate] = now;
      overrides.push_back({s.gate, s.operand});
      if (queued[s.gate] != now) {
        queued[s.gate] = now;
        buckets[model->gates[s.gate].level].push_back(s.gate);
        lowest = std::min(lowest, model->gates[s.gate].level);
      }
    }
    for (int i = 0; i < count; i++) {
      if (sites[i].gate < 0) set_signal(-1 - sites[i].gate, forced);
    }
    Value inputs[64];
    for (int level = lowest; level <= model->levels; level++) {
      std::vector<int>& bucket = buckets[level];
      for (size_t k = 0; k < bucket.size(); k++) {
        const Gate& gate = model->gates[bucket[k]];
        const int n = static_cast<int>(gate.inputs.size());
        for (int i = 0; i < n; i++) inputs[i] = value(gate.inputs[i]);
        bool output_forced = false;
        if (site_stamp[bucket[k]] == now) {
          for (const auto& o : overrides) {
            if (o.first != bucket[k]) continue;
            if (o.second < 0) output_forced = true;
            else inputs[o.second] = forced;
          }
        }
        Value v = output_forced ? forced : model->eval(gate, inputs);
        set_signal(gate.output, v);
      }
      bucket.clear();
    }
    return detected;
  }
};

}  // namespace

extern "C" {

void* atpg_load(const char* path, int threads) {
  try {
    std::ifstream file(path);
    if (!file) return nullptr;
    auto* m = new Model();
    m->threads = threads > 0 ? threads : 1;
    std::string word;
    int programs, gates;
    file >> word >> m->signals >> word >> programs;
    m->programs.resize(programs);
    for (auto& p : m->programs) {
      int ops;
      file >> p.inputs >> ops;
      p.code.resize(ops);
      for (auto& in : p.code) file >> in.op >> in.a >> in.b >> in.c;
      if (p.inputs + ops > 64) throw std::runtime_error("program too long");
    }
    file >> word >> gates;
    m->gates.resize(gates);
    for (auto& g : m->gates) {
      int n;
      file >> g.program >> g.output >> n;
      g.inputs.resize(n);
      for (auto& i : g.inputs) file >> i;
    }
    int count;
    file >> word >> count;
    m->order.resize(count);
    for (auto& i : m->order) file >> i;
    if (!file) throw std::runtime_error("model file ends early");
    m->producer.assign(m->signals, -1);
    m->fanout.resize(m->signals);
    for (int g = 0; g < gates; g++) m->producer[m->gates[g].output] = g;
    for (int g : m->order) {
      Gate& gate = m->gates[g];
      int level = 0;
      for (int s : gate.inputs) {
        int p = m->producer[s];
        if (p >= 0) level = std::max(level, m->gates[p].level + 1);
      }
      gate.level = level;
      m->levels = std::max(m->levels, level);
    }
    for (int g = 0; g < gates; g++) {
      std::vector<int> seen = m->gates[g].inputs;
      std::sort(seen.begin(), seen.end());
      seen.erase(std::unique(seen.begin(), seen.end()), seen.end());
      for (int s : seen) m->fanout[s].push_back(g);
    }
    m->good.assign(m->signals, Value{0, 0});
    return m;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "fault simulator: %s\n", e.what());
    return nullptr;
  }
}

// Good machine: sources given, every gate evaluated in order
void atpg_good(void* handle, int count, const int* signals, const uint64_t* zero, const uint64_t* one) {
  auto* m = static_cast<Model*>(handle);
  std::fill(m->good.begin(), m->good.end(), Value{0, 0});
  for (int i = 0; i < count; i++) m->good[signals[i]] = Value{zero[i], one[i]};
  Value inputs[64];
  for (int g : m->order) {
    const Gate& gate = m->gates[g];
    for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = m->good[gate.inputs[i]];
    m->good[gate.output] = m->eval(gate, inputs);
  }
}

void atpg_values(void* handle, int count, const int* signals, uint64_t* zero, uint64_t* one) {
  auto* m = static_cast<Model*>(handle);
  for (int i = 0; i < count; i++) {
    zero[i] = m->good[signals[i]].zero;
    one[i] = m->good[signals[i]].one;
  }
}

// Faults f in [0, count): sites start[f] to start[f + 1], stuck value stuck[f].
// detected[f] gets the patterns that see the fault at an observed signal.
void atpg_faults(void* handle, int count, const int* start, const int* site_gate, const int* site_operand,
                 const int* stuck, int observed_count, const int* observed, uint64_t valid,
                 uint64_t* detected) {
  auto* m = static_cast<Model*>(handle);
  std::vector<Site> sites(start[count]);
  for (int i = 0; i < start[count]; i++) sites[i] = Site{site_gate[i], site_operand[i]};
  auto work = [&](int first, int last) {
    Worker w(m);
    w.observed.assign(m->signals, 0);
    for (int i = 0; i < observed_count; i++) w.observed[observed[i]] = 1;
    for (int f = first; f < last; f++) {
      detected[f] = w.run(sites.data() + start[f], start[f + 1] - start[f], stuck[f], valid);
    }
  };
  const int threads = std::min(m->threads, std::max(1, count / 64));
  std::vector<std::thread> pool;
  const int step = (count + threads - 1) / threads;
  for (int t = 0; t < threads; t++) {
    int first = t * step, last = std::min(count, first + step);
    if (first < last) pool.emplace_back(work, first, last);
  }
  for (auto& t : pool) t.join();
}

void atpg_free(void* handle) { delete static_cast<Model*>(handle); }

}
