#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vgrison_imd_tb.h"
#include "Vgrison_imd_tb___024root.h"

namespace {

// the workload's load window runs from the end of CU FILL_CUS to the end of CU num_cu - 3
constexpr int fill_cus = 3;
constexpr int rec_beats = 32;
constexpr int ec_beats = 65;

bool idle_start_seen = false;
bool idle_end_seen = false;

enum class Window { before_load, load, between, idle, done };

}  // namespace

// $display text passes through here, so the idle window opens at the bench's own FIGURE line
extern "C" int power_print(const char* format, ...) {
  va_list args;
  va_start(args, format);
  char* text = nullptr;
  const int length = vasprintf(&text, format, args);
  va_end(args);
  if (length < 0) return length;
  if (strstr(text, "FIGURE idle_start_ns")) idle_start_seen = true;
  if (strstr(text, "FIGURE idle_end_ns")) idle_end_seen = true;
  fputs(text, stdout);
  free(text);
  return length;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vgrison_imd_tb>(context.get(), "");
  auto* root = top->rootp;
  const char* folder = context->commandArgsPlusMatch("power_dir=");
  const std::string prefix = *folder ? std::string(folder + strlen("+power_dir=")) + "/" : std::string();

  std::unique_ptr<VerilatedSaifC> saif;
  Window window = Window::before_load;

  // a probe file taken at the opening edge holds each bit's starting value, which the window file counts as a toggle
  auto open = [&](const char* name, uint64_t now) {
    saif.reset(new VerilatedSaifC);
    top->trace(saif.get(), 99);
    saif->open((prefix + name + "_probe.saif").c_str());
    saif->dump(now);
    saif->close();
    saif.reset(new VerilatedSaifC);
    top->trace(saif.get(), 99);
    saif->open((prefix + name + ".saif").c_str());
    saif->dump(now);
    printf("POWER %s window opens at %llu ps\n", name, static_cast<unsigned long long>(now));
  };
  auto close = [&](const char* name, uint64_t now) {
    saif->close();
    saif.reset();
    printf("POWER %s window closes at %llu ps\n", name, static_cast<unsigned long long>(now));
  };

  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (saif) saif->dump(now);

    const int rec = root->grison_imd_tb__DOT__harness__DOT__rec_idx;
    const int ec = root->grison_imd_tb__DOT__harness__DOT__ec_idx;
    const int cus = root->grison_imd_tb__DOT__harness__DOT__num_cu;
    const auto done = [&](int cu) { return rec >= (cu + 1) * rec_beats && ec >= (cu + 1) * ec_beats; };
    switch (window) {
      case Window::before_load:
        if (cus > fill_cus + 3 && done(fill_cus)) {
          open("load", now);
          window = Window::load;
        }
        break;
      case Window::load:
        if (done(cus - 3)) {
          close("load", now);
          window = Window::between;
        }
        break;
      case Window::between:
        if (idle_start_seen) {
          open("idle", now);
          window = Window::idle;
        }
        break;
      case Window::idle:
        if (idle_end_seen) {
          close("idle", now);
          window = Window::done;
        }
        break;
      case Window::done:
        break;
    }

    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (saif) close("unfinished", context->time());
  top->final();
  return 0;
}
