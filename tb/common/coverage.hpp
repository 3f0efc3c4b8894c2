#pragma once

#include <cstdlib>
#include <string>

#include <unistd.h>

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

// A --coverage-line build writes the counts of a model's context to a file of its own in the
// folder named by COVERAGE, because one process may hold several contexts and the runs of a
// suite share the folder. It must be called while the model still exists.
inline void write_coverage(const VerilatedModel &model)
{
#if VM_COVERAGE
    static int written = 0;
    const char *folder = std::getenv("COVERAGE");
    if (!folder || !*folder) {
        model.contextp()->coveragep()->write();
        return;
    }
    model.contextp()->coveragep()->write(std::string(folder) + "/" + model.modelName() + "-" +
                                         std::to_string(getpid()) + "-" + std::to_string(written++) + ".dat");
#else
    (void)model;
#endif
}
