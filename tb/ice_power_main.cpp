#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vcaraway_ice_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(const char* name) {
  const std::string prefix = std::string("+") + name + "=";
  const std::string match = Verilated::commandArgsPlusMatch((std::string(name) + "=").c_str());
  return match.compare(0, prefix.size(), prefix) == 0 ? match.substr(prefix.size()) : std::string();
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vcaraway_ice_tb> top{new Vcaraway_ice_tb{context.get()}};

  // WINDOW
  // Without +power_vcd the run only prints its figures, which give the window of the next run.
  const std::string path = plusarg("power_vcd");
  const std::string scope = plusarg("power_scope");
  const int depth = std::atoi(plusarg("power_depth").c_str());
  const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from = static_cast<uint64_t>(std::atof(plusarg("power_from_ns").c_str()) * steps_per_ns);
  const uint64_t to = static_cast<uint64_t>(std::atof(plusarg("power_to_ns").c_str()) * steps_per_ns);
  if (!path.empty() && (to <= from || scope.empty() || depth < 1)) {
    std::fprintf(stderr, "power window, scope or depth missing\n");
    return 2;
  }

  std::unique_ptr<VerilatedVcdC> dump;
  bool written = false;

  // RUN
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (!path.empty() && !dump && !written && now >= from) {
      dump.reset(new VerilatedVcdC);
      dump->dumpvars(depth, scope);
      top->trace(dump.get(), 99);
      dump->open(path.c_str());
    }
    // Times count from the window's start, so the dump covers the window alone.
    if (dump) {
      dump->dump(now - from);
      if (now >= to) {
        dump->close();
        dump.reset();
        written = true;
      }
    }
    if (!top->eventsPending())
      break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!path.empty() && !written) {
    std::fprintf(stderr, "the run ended before the power window closed\n");
    return 2;
  }
  return 0;
}
