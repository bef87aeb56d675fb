#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// value of +name=value, or nothing
static std::string plusarg(VerilatedContext* context, const char* name) {
  std::string head = std::string("+") + name + "=";
  const char* match = context->commandArgsPlusMatch(name);
  if (std::strncmp(match, head.c_str(), head.size()) != 0) return "";
  return std::string(match + head.size());
}

// Both dumps open at the window's start. The first holds that instant
// alone, so that its transitions are those of the nets that start high,
// which the second counts as well and which are taken off afterwards.
struct Dump {
  VerilatedSaifC saif;
  std::string file;
  uint64_t close_at = 0;
  bool open = false;
  bool done = false;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get(), "TOP");

  double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::string start = plusarg(context.get(), "window_start_ns");
  std::string end = plusarg(context.get(), "window_end_ns");
  Dump dumps[2];
  dumps[0].file = plusarg(context.get(), "saif_start");
  dumps[1].file = plusarg(context.get(), "saif_window");
  bool tracing = !dumps[0].file.empty() && !dumps[1].file.empty();
  if (tracing && (start.empty() || end.empty())) {
    std::fprintf(stderr, "+saif_start and +saif_window need +window_start_ns and +window_end_ns\n");
    return 2;
  }
  uint64_t open_at = 0;
  if (tracing) {
    open_at = static_cast<uint64_t>(std::llround(std::atof(start.c_str()) * ticks_per_ns));
    dumps[0].close_at = open_at;
    dumps[1].close_at = static_cast<uint64_t>(std::llround(std::atof(end.c_str()) * ticks_per_ns));
    for (Dump& dump : dumps) bench->trace(&dump.saif, 99);
  }

  while (!context->gotFinish()) {
    bench->eval();
    for (Dump& dump : dumps) {
      if (!tracing || dump.done || context->time() < open_at) continue;
      if (!dump.open) {
        dump.saif.open(dump.file.c_str());
        dump.open = true;
      }
      dump.saif.dump(context->time());
      if (context->time() >= dump.close_at) {
        dump.saif.close();
        dump.open = false;
        dump.done = true;
        std::printf("activity dump %s closed at %.3f ns\n", dump.file.c_str(), context->time() / ticks_per_ns);
      }
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  int status = 0;
  for (Dump& dump : dumps) {
    if (!tracing || dump.done) continue;
    if (dump.open) dump.saif.close();
    std::fprintf(stderr, "the run ended before %s was complete\n", dump.file.c_str());
    status = 1;
  }
  bench->final();
  return status;
}
