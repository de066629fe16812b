// =============================================================================
// power_window.cpp : bench run with switching activity over one window
// =============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Value of a plusarg such as +window_start_ns=1000, or empty
static std::string plusarg(VerilatedContext* context, const std::string& name) {
  std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return "";
  return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get(), "bench");

  // Window in ns, converted to the time precision of 1 ps
  std::string start_text = plusarg(context.get(), "window_start_ns");
  std::string end_text = plusarg(context.get(), "window_end_ns");
  std::string file = plusarg(context.get(), "saif");
  bool windowed = !file.empty();
  uint64_t start = 0;
  uint64_t end = 0;
  if (windowed) {
    if (start_text.empty() || end_text.empty()) {
      std::fprintf(stderr, "ERROR power_window: +saif needs +window_start_ns and +window_end_ns\n");
      return 2;
    }
    start = static_cast<uint64_t>(std::atof(start_text.c_str()) * 1000.0 + 0.5);
    end = static_cast<uint64_t>(std::atof(end_text.c_str()) * 1000.0 + 0.5);
    if (end <= start) {
      std::fprintf(stderr, "ERROR power_window: window ends before it starts\n");
      return 2;
    }
  }

  std::unique_ptr<VerilatedSaifC> trace;
  uint64_t first = 0;
  uint64_t last = 0;

  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();

    // Tracing starts at the first time slot inside the window
    if (windowed && !trace && now >= start) {
      trace = std::make_unique<VerilatedSaifC>();
      bench->trace(trace.get(), 99);
      trace->open(file.c_str());
      first = now;
    }
    // Times in the file count from the window start, so that its duration
    // is that of the window
    if (trace) {
      trace->dump(now - first);
      last = now;
      if (now >= end) break;
    }

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  if (windowed) {
    if (!trace) {
      std::fprintf(stderr, "ERROR power_window: the run ended before the window\n");
      return 2;
    }
    trace->close();
    std::printf("WINDOW %.1f %.1f ns traced to %s\n", first / 1000.0, last / 1000.0, file.c_str());
    // The bench prints its figures to 0.1 ns, so a window that closes with
    // the run may end up to 50 ps early
    if (last + 100 < end) {
      std::fprintf(stderr, "ERROR power_window: the run ended inside the window\n");
      return 2;
    }
  }
  bench->final();
  return 0;
}
