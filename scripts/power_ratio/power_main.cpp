#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_bench> model{new Vpower_bench{context.get(), "power_bench"}};

    std::string prefix = context->commandArgsPlusMatch("saif=");
    if (prefix.empty()) {
        std::fprintf(stderr, "POWER ERROR no +saif=PREFIX given\n");
        return 2;
    }
    prefix = prefix.substr(6);

    // The SAIF writer counts a toggle for every bit that is high when its
    // file opens. A snapshot taken at the same instant holds exactly those
    // toggles, so they can be taken off. Trace time starts at 0 in both.
    VerilatedSaifC snapshot;
    VerilatedSaifC saif;
    model->trace(&snapshot, 99);
    model->trace(&saif, 99);

    bool open = false;
    bool closed = false;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        model->eval();
        if (!closed) {
            if (!open && model->window) {
                opened = context->time();
                snapshot.open((prefix + ".start.saif").c_str());
                snapshot.dump(0);
                snapshot.close();
                saif.open((prefix + ".window.saif").c_str());
                saif.dump(0);
                open = true;
            } else if (open) {
                saif.dump(context->time() - opened);
                if (!model->window) {
                    saif.close();
                    open = false;
                    closed = true;
                    std::printf("POWER saif from %llu to %llu in units of %s\n",
                                static_cast<unsigned long long>(opened),
                                static_cast<unsigned long long>(context->time()),
                                context->timeprecisionString());
                }
            }
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();

    if (!closed) {
        if (open) saif.close();
        std::printf("POWER ERROR the activity window did not %s\n", open ? "close" : "open");
        return 3;
    }
    return 0;
}
