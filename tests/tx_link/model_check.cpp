#include "rdoq/link.h"

#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

namespace {

int passed = 0;
int failed = 0;

void check(const std::string &name, bool ok) {
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", name.c_str());
    (ok ? passed : failed)++;
}

std::vector<std::string> lines(const std::string &path) {
    std::vector<std::string> result;
    std::ifstream input(path);
    for (std::string line; std::getline(input, line);)
        if (!line.empty())
            result.push_back(line);
    return result;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: model_check DIRECTORY\n");
        return 2;
    }
    const std::string directory = argv[1];

    std::vector<uint64_t> link;
    for (const std::string &line : lines(directory + "/link_words.txt"))
        link.push_back(std::stoull(line, nullptr, 16));
    check("link words present (" + std::to_string(link.size()) + ")", link.size() > 10000);

    rdoq::LinkReceiver receiver(rdoq::Payload::Record);
    receiver.push(link);
    const rdoq::RxCounters &counters = receiver.counters();
    check("receiver aligned", receiver.aligned());
    check("no header, CRC or protocol error",
          counters.header_errors == 0 && counters.crc_errors == 0 && counters.protocol_errors == 0 &&
              counters.error_blocks == 0 && counters.missing_blocks == 0);
    check("no damaged TU", counters.damaged_tus == 0);

    for (int candidate = 0; candidate < 2; candidate++) {
        std::vector<rdoq::LinkWord> offered;
        for (const std::string &line : lines(directory + "/offered" + std::to_string(candidate) + ".txt")) {
            const std::string high = line.substr(0, line.size() - 16);
            offered.push_back(rdoq::LinkWord::from(std::stoull(line.substr(line.size() - 16), nullptr, 16),
                                                   uint8_t(std::stoul(high, nullptr, 16))));
        }
        // words offered in the first cycle after the reset may be the tail of
        // a TU that the reset cut, which no receiver can complete
        size_t headless = 0;
        while (headless < offered.size() && !offered[headless].sot)
            headless++;
        if (headless != 0) {
            std::printf("NOTE candidate %d: %zu words of a TU cut by the reset skipped\n", candidate, headless);
            offered.erase(offered.begin(), offered.begin() + headless);
        }

        // the receiver restarts its tags at 0 on rst, while records keep the
        // tags of their TUs, so one lost report may lead the stream
        std::vector<rdoq::LinkWord> released = receiver.output(candidate);
        if (!released.empty() && released.front().lost && !offered.empty() &&
            released.front().data >> 48 == 0 &&
            (released.front().data & 0xFFFF) == (offered.front().data >> 48)) {
            std::printf("NOTE candidate %d: leading lost report for tags 0 to %llu skipped\n", candidate,
                        (unsigned long long)(offered.front().data >> 48) - 1);
            released.erase(released.begin());
        }
        size_t same = 0;
        while (same < released.size() && same < offered.size() && released[same] == offered[same])
            same++;
        check("candidate " + std::to_string(candidate) + ": " + std::to_string(released.size()) +
                  " words released, " + std::to_string(offered.size()) + " offered, first " +
                  std::to_string(same) + " equal",
              !offered.empty() && same == offered.size() && released.size() == offered.size());
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
