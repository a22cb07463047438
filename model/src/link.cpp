#include "rdoq/link.h"

#include <algorithm>
#include <sstream>
#include <stdexcept>

namespace rdoq {

uint8_t LinkWord::flags() const {
    return uint8_t(sot | eot << 1 | dmg << 2 | lost << 3);
}

LinkWord LinkWord::from(uint64_t data, uint8_t flags) {
    LinkWord word;
    word.data = data;
    word.sot = flags & 1;
    word.eot = flags & 2;
    word.dmg = flags & 4;
    word.lost = flags & 8;
    return word;
}

bool LinkWord::operator==(const LinkWord &other) const {
    return data == other.data && flags() == other.flags();
}

LinkWord lost_report(uint16_t first_tag, int count) {
    LinkWord word;
    word.data = uint64_t(first_tag) << 48 | uint64_t(count & 0xFFFF);
    word.sot = word.eot = word.lost = true;
    return word;
}

std::vector<LinkWord> tu_words(const std::vector<uint64_t> &words, bool damaged) {
    std::vector<LinkWord> result;
    for (uint64_t data : words) {
        LinkWord word;
        word.data = data;
        result.push_back(word);
    }
    if (!result.empty()) {
        result.front().sot = true;
        result.back().eot = true;
        result.back().dmg = damaged;
    }
    return result;
}

uint64_t encode_header(const BlockHeader &header) {
    uint64_t word = uint64_t(kHeaderSync) << 48 | uint64_t(header.seq) << 32 |
                    uint64_t(header.candidate & 1) << 31 | uint64_t(header.rst) << 30 |
                    uint64_t(header.perr) << 29 | uint64_t(header.length & 0x1FF) << 20 |
                    uint64_t(header.first & 0x1FF) << 11 | uint64_t(header.rep & 7) << 8;
    return word | crc8_header(word);
}

BlockHeader decode_header(uint64_t word) {
    BlockHeader header;
    header.seq = uint16_t(word >> 32);
    header.candidate = int(word >> 31 & 1);
    header.rst = (word >> 30 & 1) != 0;
    header.perr = (word >> 29 & 1) != 0;
    header.length = int(word >> 20 & 0x1FF);
    header.first = int(word >> 11 & 0x1FF);
    header.rep = int(word >> 8 & 7);
    return header;
}

uint64_t encode_trailer(const std::vector<uint64_t> &payload, bool err) {
    uint32_t flags = err ? 1u : 0u;
    return uint64_t(flags) << 32 | crc32_block(payload, flags);
}

// faults and block policies in their command-line form

namespace {

const char *const kFaultNames[] = {"drop",          "header-bit", "payload-bit",
                                   "trailer-flag",  "payload-error", "truncate",
                                   "skip-sequence", "restart"};

std::vector<std::string> split(const std::string &text, char separator) {
    std::vector<std::string> parts;
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, separator))
        parts.push_back(part);
    return parts;
}

long long number(const std::string &text) {
    size_t used = 0;
    long long value = std::stoll(text, &used, 0);
    if (used != text.size())
        throw std::invalid_argument("bad number '" + text + "'");
    return value;
}

}  // namespace

Fault parse_fault(const std::string &text) {
    std::vector<std::string> parts = split(text, ':');
    if (parts.size() < 3)
        throw std::invalid_argument("fault needs KIND:CANDIDATE:BLOCK[:ARG]: " + text);
    Fault fault;
    int kind = -1;
    for (int index = 0; index < 8; index++)
        if (parts[0] == kFaultNames[index])
            kind = index;
    if (kind < 0)
        throw std::invalid_argument("unknown fault " + parts[0]);
    fault.kind = FaultKind(kind);
    fault.candidate = int(number(parts[1]));
    fault.block = uint64_t(number(parts[2]));
    if (fault.candidate < 0 || fault.candidate > 1)
        throw std::invalid_argument("fault candidate must be 0 or 1");
    size_t wanted = fault.kind == FaultKind::PayloadBit ? 5
                    : fault.kind == FaultKind::HeaderBit || fault.kind == FaultKind::Truncate ||
                            fault.kind == FaultKind::SkipSequence
                        ? 4
                        : 3;
    if (parts.size() != wanted)
        throw std::invalid_argument("wrong argument count for fault " + text);
    switch (fault.kind) {
    case FaultKind::HeaderBit: fault.bit = int(number(parts[3])); break;
    case FaultKind::PayloadBit:
        fault.word = int(number(parts[3]));
        fault.bit = int(number(parts[4]));
        break;
    case FaultKind::Truncate: fault.word = int(number(parts[3])); break;
    case FaultKind::SkipSequence: fault.count = int(number(parts[3])); break;
    default: break;
    }
    if (fault.bit < 0 || fault.bit > 63 || fault.word < 0 || fault.count < 1)
        throw std::invalid_argument("fault argument out of range: " + text);
    return fault;
}

std::string format_fault(const Fault &fault) {
    std::string text = std::string(kFaultNames[int(fault.kind)]) + ":" +
                       std::to_string(fault.candidate) + ":" + std::to_string(fault.block);
    switch (fault.kind) {
    case FaultKind::HeaderBit: return text + ":" + std::to_string(fault.bit);
    case FaultKind::PayloadBit:
        return text + ":" + std::to_string(fault.word) + ":" + std::to_string(fault.bit);
    case FaultKind::Truncate: return text + ":" + std::to_string(fault.word);
    case FaultKind::SkipSequence: return text + ":" + std::to_string(fault.count);
    default: return text;
    }
}

BlockPolicy parse_policy(const std::string &text) {
    std::vector<std::string> parts = split(text, ':');
    BlockPolicy policy;
    size_t next = 0;
    if (parts.empty())
        throw std::invalid_argument("empty block policy");
    if (parts[0] == "fixed" && parts.size() >= 2) {
        policy.kind = BlockPolicy::Fixed;
        policy.length = int(number(parts[1]));
        next = 2;
    } else if (parts[0] == "random" && parts.size() >= 4) {
        policy.kind = BlockPolicy::Random;
        policy.min_length = int(number(parts[1]));
        policy.length = int(number(parts[2]));
        policy.seed = uint32_t(number(parts[3]));
        next = 4;
    } else if (parts[0] == "tu" && parts.size() >= 2) {
        policy.kind = BlockPolicy::TuEnd;
        policy.length = int(number(parts[1]));
        next = 2;
    } else {
        throw std::invalid_argument("bad block policy " + text);
    }
    if (next < parts.size())
        policy.idle_words = int(number(parts[next++]));
    if (next != parts.size() || policy.length < 1 || policy.length > kMaxPayload ||
        policy.min_length < 1 || policy.min_length > policy.length || policy.idle_words < 0)
        throw std::invalid_argument("bad block policy " + text);
    return policy;
}

std::string format_policy(const BlockPolicy &policy) {
    std::string text;
    switch (policy.kind) {
    case BlockPolicy::Fixed: text = "fixed:" + std::to_string(policy.length); break;
    case BlockPolicy::Random:
        text = "random:" + std::to_string(policy.min_length) + ":" +
               std::to_string(policy.length) + ":" + std::to_string(policy.seed);
        break;
    case BlockPolicy::TuEnd: text = "tu:" + std::to_string(policy.length); break;
    }
    return text + ":" + std::to_string(policy.idle_words);
}

// transmitter

LinkTransmitter::LinkTransmitter(const TxConfig &config)
    : config_(config), random_(config.policy.seed) {}

void LinkTransmitter::push(int candidate, const LinkWord &word) {
    queue_[candidate & 1].push_back(word);
}

void LinkTransmitter::push(int candidate, const std::vector<LinkWord> &words) {
    for (const LinkWord &word : words)
        push(candidate, word);
}

bool LinkTransmitter::busy() const {
    return !out_.empty() || !queue_[0].empty() || !queue_[1].empty();
}

uint64_t LinkTransmitter::next() {
    while (out_.empty())
        refill();
    uint64_t word = out_.front();
    out_.pop_front();
    words_sent_++;
    since_burst_++;
    return word;
}

std::vector<uint64_t> LinkTransmitter::drain() {
    std::vector<uint64_t> words;
    while (busy())
        words.push_back(next());
    return words;
}

void LinkTransmitter::restart() {
    out_.clear();
    for (int candidate = 0; candidate < 2; candidate++) {
        // the rest of a partly sent TU is lost with the reset
        if (in_tu_[candidate])
            while (!queue_[candidate].empty() && !queue_[candidate].front().sot)
                queue_[candidate].pop_front();
        in_tu_[candidate] = false;
        seq_[candidate] = 0;
        tag_[candidate] = 0;
        rst_[candidate] = true;
        perr_[candidate] = false;
        skip_[candidate] = 0;
    }
    rep_ = (rep_ + 1) & 7;
    preamble_ = true;
}

void LinkTransmitter::skip_sequence(int candidate, int count) {
    skip_[candidate & 1] += count;
}

void LinkTransmitter::queue_training(int words) {
    for (int index = 0; index < words; index++)
        out_.push_back(kTrainWord);
    out_.push_back(kMarkWord0);
    out_.push_back(kMarkWord0);
    out_.push_back(kMarkWord1);
    out_.push_back(kMarkWord1);
}

const Fault *LinkTransmitter::find_fault(FaultKind kind, int candidate, uint64_t block) const {
    for (const Fault &fault : config_.faults)
        if (fault.kind == kind && fault.candidate == candidate && fault.block == block)
            return &fault;
    return nullptr;
}

void LinkTransmitter::refill() {
    // a restart fault acts at the boundary before its block
    if (!preamble_)
        for (int candidate = 0; candidate < 2; candidate++) {
            const Fault *fault = find_fault(FaultKind::Restart, candidate, built_[candidate]);
            size_t index = fault ? size_t(fault - config_.faults.data()) : 0;
            if (fault && !queue_[candidate].empty() && restarted_.count(index) == 0) {
                restarted_.insert(index);
                restart();
                break;
            }
        }

    // the burst interval counts from the word after each marker
    if (preamble_) {
        preamble_ = false;
        queue_training(kPreambleWords);
        since_burst_ = -int64_t(out_.size());
        return;
    }
    if (since_burst_ >= kBurstInterval) {
        queue_training(kBurstWords);
        since_burst_ = -int64_t(out_.size());
        return;
    }

    int candidate = -1;
    int other = 1 - last_candidate_;
    if (!queue_[other].empty())
        candidate = other;
    else if (!queue_[last_candidate_].empty())
        candidate = last_candidate_;
    if (candidate < 0) {
        out_.push_back(kTrainWord);
        return;
    }
    last_candidate_ = candidate;
    build_block(candidate);
}

void LinkTransmitter::build_block(int candidate) {
    std::deque<LinkWord> &queue = queue_[candidate];
    uint64_t block = built_[candidate]++;
    const BlockPolicy &policy = config_.policy;

    if (const Fault *fault = find_fault(FaultKind::SkipSequence, candidate, block))
        seq_[candidate] = uint16_t(seq_[candidate] + fault->count);
    seq_[candidate] = uint16_t(seq_[candidate] + skip_[candidate]);
    skip_[candidate] = 0;

    // block length
    int length = policy.length;
    if (policy.kind == BlockPolicy::Random)
        length = policy.min_length + int(random_() % uint32_t(policy.length - policy.min_length + 1));
    length = int(std::min<size_t>(size_t(length), queue.size()));
    if (policy.kind == BlockPolicy::TuEnd) {
        int cut = 0;
        for (int index = 0; index < length; index++)
            if (queue[index].eot)
                cut = index + 1;
        if (cut > 0)
            length = cut;
    }

    // payload with tags stamped in
    std::vector<uint64_t> payload;
    int first = kNoFirst;
    for (int index = 0; index < length; index++) {
        LinkWord word = queue.front();
        queue.pop_front();
        if (word.sot) {
            if (first == kNoFirst)
                first = index;
            if (config_.stamp_tags) {
                word.data = (word.data & 0x0000FFFFFFFFFFFFull) | uint64_t(tag_[candidate]) << 48;
                tag_[candidate]++;
            }
            in_tu_[candidate] = true;
        }
        if (word.eot)
            in_tu_[candidate] = false;
        payload.push_back(word.data);
    }

    BlockHeader header;
    header.seq = seq_[candidate]++;
    header.candidate = candidate;
    header.rst = rst_[candidate];
    header.perr = perr_[candidate];
    header.length = length;
    header.first = first;
    header.rep = rep_;
    rst_[candidate] = false;

    bool err = find_fault(FaultKind::PayloadError, candidate, block) != nullptr;
    perr_[candidate] = err;
    uint64_t header_word = encode_header(header);
    uint64_t trailer_word = encode_trailer(payload, err);

    // faults on the wire
    if (find_fault(FaultKind::DropBlock, candidate, block))
        return;
    if (const Fault *fault = find_fault(FaultKind::HeaderBit, candidate, block))
        header_word ^= uint64_t(1) << fault->bit;
    if (const Fault *fault = find_fault(FaultKind::PayloadBit, candidate, block))
        if (fault->word < length)
            payload[fault->word] ^= uint64_t(1) << fault->bit;
    if (find_fault(FaultKind::TrailerFlag, candidate, block))
        trailer_word ^= uint64_t(1) << 32;
    size_t sent = payload.size();
    bool truncated = false;
    if (const Fault *fault = find_fault(FaultKind::Truncate, candidate, block))
        if (size_t(fault->word) < sent) {
            sent = size_t(fault->word);
            truncated = true;
        }

    out_.push_back(header_word);
    for (size_t index = 0; index < sent; index++)
        out_.push_back(payload[index]);
    if (!truncated)
        out_.push_back(trailer_word);
    for (int index = 0; index < policy.idle_words; index++)
        out_.push_back(kTrainWord);
}

std::vector<uint64_t> transmit(const std::vector<LinkWord> &candidate0,
                               const std::vector<LinkWord> &candidate1, const TxConfig &config) {
    LinkTransmitter transmitter(config);
    transmitter.push(0, candidate0);
    transmitter.push(1, candidate1);
    return transmitter.drain();
}

}  // namespace rdoq
