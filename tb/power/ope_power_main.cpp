// Simulation loop of the power bench, which records SAIF activity inside the window.
#include "Vope_power_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <memory>
#include <string>

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vope_power_tb>(context.get(), "ope_power_tb");

  std::string saif_path = "power.saif";
  const char* argument = context->commandArgsPlusMatch("saif=");
  if (argument[0]) saif_path = std::string(argument).substr(6);

  // The SAIF times count from the opening of the window, so that its
  // DURATION and T0/T1 cover the window alone.
  std::unique_ptr<VerilatedSaifC> trace;
  uint64_t origin = 0;
  int windows = 0;
  while (!context->gotFinish()) {
    top->eval();
    if (top->window && !trace) {
      windows++;
      if (windows > 1) {
        std::printf("POWER ERROR window opened %d times\n", windows);
        break;
      }
      trace = std::make_unique<VerilatedSaifC>();
      top->trace(trace.get(), 99);
      trace->open(saif_path.c_str());
      origin = context->time();
    }
    if (trace) {
      trace->dump(context->time() - origin);
      if (!top->window) {
        trace->close();
        trace.reset();
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (trace) {
    std::printf("POWER ERROR window still open at the end of the run\n");
    trace->close();
  }
  if (windows == 0) std::printf("POWER ERROR no window\n");
  top->final();
  return 0;
}
