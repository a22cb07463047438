#include "check.h"

#include <exception>

namespace check {

static int case_misses = 0;

std::vector<Case> &cases()
{
    static std::vector<Case> all;
    return all;
}

void miss(const char *file, int line, const std::string &what)
{
    ++case_misses;
    std::printf("    %s:%d: %s\n", file, line, what.c_str());
}

}  // namespace check

int main()
{
    int passed = 0;
    int failed = 0;

    for (const check::Case &test : check::cases()) {
        check::case_misses = 0;
        try {
            test.body();
        } catch (const std::exception &error) {
            check::miss(test.name, 0, std::string("exception: ") + error.what());
        } catch (...) {
            check::miss(test.name, 0, "unknown exception");
        }

        if (check::case_misses) {
            ++failed;
            std::printf("FAIL %s\n", test.name);
        } else {
            ++passed;
            std::printf("pass %s\n", test.name);
        }
        std::fflush(stdout);
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
