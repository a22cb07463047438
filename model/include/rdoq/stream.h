#pragma once

#include "rdoq/link.h"

#include <string>
#include <vector>

namespace rdoq {

// text files of hex words, one a line, '#' starts a comment
std::vector<uint64_t> read_words(const std::string &path);
std::vector<LinkWord> read_link_words(const std::string &path);
void write_words(const std::string &path, const std::vector<uint64_t> &words,
                 const std::vector<std::string> &comments = {});
void write_link_words(const std::string &path, const std::vector<LinkWord> &words,
                      const std::vector<std::string> &comments = {});

// rate tables as 180 lines of 4 hex digits, luma entries then chroma entries
Tables read_tables(const std::string &path);
void write_tables(const std::string &path, const Tables &tables,
                  const std::vector<std::string> &comments = {});

}  // namespace rdoq
