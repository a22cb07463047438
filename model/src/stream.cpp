#include "rdoq/stream.h"

#include <cctype>
#include <fstream>
#include <stdexcept>

namespace rdoq {

namespace {

// hex fields of a file, each with exactly `digits` digits
std::vector<std::pair<uint64_t, uint8_t>> read_hex(const std::string &path, int digits) {
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot read " + path);
    std::vector<std::pair<uint64_t, uint8_t>> values;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        size_t comment = line.find('#');
        if (comment != std::string::npos)
            line.erase(comment);
        size_t begin = line.find_first_not_of(" \t\r");
        if (begin == std::string::npos)
            continue;
        size_t end = line.find_last_not_of(" \t\r");
        std::string field = line.substr(begin, end - begin + 1);
        bool good = int(field.size()) == digits;
        for (char digit : field)
            good = good && std::isxdigit(static_cast<unsigned char>(digit));
        if (!good)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected " +
                                     std::to_string(digits) + " hex digits");
        uint64_t low = std::stoull(field.substr(field.size() > 16 ? field.size() - 16 : 0), nullptr, 16);
        uint8_t high = field.size() > 16 ? uint8_t(std::stoul(field.substr(0, field.size() - 16), nullptr, 16)) : 0;
        values.emplace_back(low, high);
    }
    return values;
}

std::ofstream open_output(const std::string &path, const std::vector<std::string> &comments) {
    std::ofstream file(path);
    if (!file)
        throw std::runtime_error("cannot write " + path);
    for (const std::string &comment : comments)
        file << "# " << comment << '\n';
    return file;
}

void check_written(std::ofstream &file, const std::string &path) {
    file.flush();
    if (!file)
        throw std::runtime_error("write failed on " + path);
}

}  // namespace

std::vector<uint64_t> read_words(const std::string &path) {
    std::vector<uint64_t> words;
    for (auto &value : read_hex(path, 16))
        words.push_back(value.first);
    return words;
}

std::vector<LinkWord> read_link_words(const std::string &path) {
    std::vector<LinkWord> words;
    for (auto &value : read_hex(path, 18)) {
        if (value.second & 0xF0)
            throw std::runtime_error(path + ": bits 71:68 of a link-side word must be zero");
        words.push_back(LinkWord::from(value.first, value.second));
    }
    return words;
}

void write_words(const std::string &path, const std::vector<uint64_t> &words,
                 const std::vector<std::string> &comments) {
    std::ofstream file = open_output(path, comments);
    char text[24];
    for (uint64_t word : words) {
        std::snprintf(text, sizeof text, "%016llx\n", static_cast<unsigned long long>(word));
        file << text;
    }
    check_written(file, path);
}

void write_link_words(const std::string &path, const std::vector<LinkWord> &words,
                      const std::vector<std::string> &comments) {
    std::ofstream file = open_output(path, comments);
    char text[24];
    for (const LinkWord &word : words) {
        std::snprintf(text, sizeof text, "%02x%016llx\n", word.flags(),
                      static_cast<unsigned long long>(word.data));
        file << text;
    }
    check_written(file, path);
}

Tables read_tables(const std::string &path) {
    auto values = read_hex(path, 4);
    if (values.size() != 2 * kTableEntries)
        throw std::runtime_error(path + ": a table file holds " +
                                 std::to_string(2 * kTableEntries) + " entries");
    Tables tables{};
    for (int index = 0; index < 2 * kTableEntries; index++)
        tables.component[index / kTableEntries].set_entry(index % kTableEntries,
                                                           uint16_t(values[index].first));
    return tables;
}

void write_tables(const std::string &path, const Tables &tables,
                  const std::vector<std::string> &comments) {
    std::ofstream file = open_output(path, comments);
    char text[16];
    for (int component = 0; component < 2; component++)
        for (int index = 0; index < kTableEntries; index++) {
            std::snprintf(text, sizeof text, "%04x\n", tables.component[component].entry(index));
            file << text;
        }
    check_written(file, path);
}

}  // namespace rdoq
