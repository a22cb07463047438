#include "rdoq/model.h"

#include <cstdio>

int main(int argc, char **argv) {
    (void)argv;
    if (argc < 2) {
        std::fprintf(stderr, "usage: rdoq_model COMMAND [OPTIONS]\n");
        return 2;
    }
    return 0;
}
