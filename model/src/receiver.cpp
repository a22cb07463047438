#include "rdoq/link.h"

#include <utility>

namespace rdoq {

std::vector<std::pair<std::string, uint64_t>> counter_list(const RxCounters &counters) {
    return {{"headers", counters.headers},
            {"header_errors", counters.header_errors},
            {"missing_blocks", counters.missing_blocks},
            {"dropped_blocks", counters.dropped_blocks},
            {"crc_errors", counters.crc_errors},
            {"error_blocks", counters.error_blocks},
            {"protocol_errors", counters.protocol_errors},
            {"restarts", counters.restarts},
            {"released_blocks", counters.released_blocks},
            {"damaged_tus", counters.damaged_tus},
            {"lost_reports", counters.lost_reports},
            {"lost_tus", counters.lost_tus},
            {"markers", counters.markers},
            {"realigns", counters.realigns}};
}

LinkReceiver::LinkReceiver(Payload payload, bool start_aligned)
    : payload_(payload), aligned_(start_aligned) {}

void LinkReceiver::push(const std::vector<uint64_t> &words) {
    for (uint64_t word : words)
        push(word);
}

std::vector<LinkWord> LinkReceiver::take(int candidate) {
    std::vector<LinkWord> words;
    words.swap(output_[candidate & 1]);
    return words;
}

// A receiver reset alone acts as a loss of alignment that is not counted. E(c), R(c),
// T(c) and the missed flag are kept, so an upstream that kept sending shows a gap.
void LinkReceiver::reset() {
    state_ = State::Outside;
    block_.clear();
    for (int candidate = 0; candidate < 2; candidate++) {
        complete_damaged(candidate);
        candidate_[candidate].resync = true;
        candidate_[candidate].error_known = false;
    }
    aligned_ = false;
    since_marker_ = 0;
    recent_[0] = recent_[1] = recent_[2] = 1;
}

bool LinkReceiver::watch_marker(uint64_t word) {
    bool marker = recent_[0] == kMarkWord0 && recent_[1] == kMarkWord0 &&
                  recent_[2] == kMarkWord1 && word == kMarkWord1;
    recent_[0] = recent_[1];
    recent_[1] = recent_[2];
    recent_[2] = word;
    return marker;
}

void LinkReceiver::lose_alignment() {
    if (!aligned_)
        return;
    state_ = State::Outside;
    block_.clear();
    for (int candidate = 0; candidate < 2; candidate++) {
        complete_damaged(candidate);
        candidate_[candidate].resync = true;
        candidate_[candidate].error_known = false;
    }
    aligned_ = false;
    counters_.realigns++;
}

void LinkReceiver::align() {
    aligned_ = true;
    since_marker_ = 0;
    state_ = State::Outside;
    recent_[0] = recent_[1] = recent_[2] = 1;
    counters_.markers++;
}

void LinkReceiver::push(uint64_t word) {
    if (!aligned_) {
        if (watch_marker(word)) {
            aligned_ = true;
            since_marker_ = 0;
            counters_.markers++;
        }
        return;
    }

    if (++since_marker_ > kAlignTimeout) {
        lose_alignment();
        recent_[0] = recent_[1] = recent_[2] = 1;
        watch_marker(word);
        return;
    }

    switch (state_) {
    case State::Outside:
        if (watch_marker(word)) {
            since_marker_ = 0;
            counters_.markers++;
            return;
        }
        if (word >> 48 == kHeaderSync) {
            if (crc8_header(word) != uint8_t(word)) {
                counters_.header_errors++;
                return;
            }
            BlockHeader header = decode_header(word);
            if (header.length >= 1 && header.length <= kMaxPayload)
                header_word(word);
        }
        return;
    case State::Payload:
        block_.push_back(word);
        if (int(block_.size()) == header_.length)
            state_ = State::Trailer;
        return;
    case State::Trailer:
        trailer_word(word);
        state_ = State::Outside;
        recent_[0] = recent_[1] = recent_[2] = 1;
        return;
    }
}

void LinkReceiver::header_word(uint64_t word) {
    header_ = decode_header(word);
    counters_.headers++;
    int candidate = header_.candidate;
    Candidate &state = candidate_[candidate];

    // rules 2 to 4
    bool restart = header_.rst || (state.epoch_set && header_.rep != state.epoch);
    bool gap = state.missed || (state.expected_set && header_.seq != state.expected);
    if (restart) {
        counters_.restarts++;
        complete_damaged(candidate);
        state.tag_set = true;
        state.tag = 0;
        state.error_known = false;
        state.resync = true;
    } else if (gap) {
        uint16_t missing = state.expected_set ? uint16_t(header_.seq - state.expected) : 0;
        counters_.missing_blocks += missing == 0 ? 1 : missing;
        complete_damaged(candidate);
        state.resync = true;
    } else if (state.expected_set && state.error_known && header_.perr != state.error_bit) {
        counters_.protocol_errors++;
    }

    // rule 5
    state.epoch = header_.rep;
    state.epoch_set = true;
    state.missed = false;
    refused_ = admit_ && !admit_(header_);
    if (refused_) {
        counters_.overflows++;
        state.missed = true;
    } else {
        state.expected = uint16_t(header_.seq + 1);
        state.expected_set = true;
    }

    block_.clear();
    state_ = State::Payload;
    recent_[0] = recent_[1] = recent_[2] = 1;
}

void LinkReceiver::trailer_word(uint64_t word) {
    if (refused_)
        return;
    int candidate = header_.candidate;
    Candidate &state = candidate_[candidate];

    // rule 6
    bool err = (word >> 32 & 1) != 0;
    bool crc_ok = crc32_block(block_, uint32_t(word >> 32)) == uint32_t(word);
    if (!crc_ok || err) {
        counters_.dropped_blocks++;
        if (!crc_ok)
            counters_.crc_errors++;
        else
            counters_.error_blocks++;
        complete_damaged(candidate);
        state.resync = true;
        state.error_known = crc_ok;
        state.error_bit = true;
        return;
    }
    state.error_known = true;
    state.error_bit = false;
    counters_.released_blocks++;
    release(state, candidate);
}

void LinkReceiver::release(Candidate &state, int candidate) {
    int length = int(block_.size());
    int position = 0;
    bool checked = false;
    if (state.resync) {
        if (header_.first == kNoFirst || header_.first >= length)
            return;
        position = header_.first;
        state.resync = false;
        checked = true;
    }
    for (; position < length; position++) {
        uint64_t word = block_[position];
        if (state.remaining > 0) {
            LinkWord out;
            out.data = word;
            out.eot = --state.remaining == 0;
            out.dmg = out.eot && state.marked;
            output_[candidate].push_back(out);
            continue;
        }
        if (!checked) {
            if (position != header_.first)
                counters_.protocol_errors++;
            checked = true;
        }
        start_tu(state, candidate, word);
    }
}

void LinkReceiver::start_tu(Candidate &state, int candidate, uint64_t word) {
    uint16_t tag = uint16_t(word >> 48);
    if (state.tag_set && tag != state.tag) {
        int count = uint16_t(tag - state.tag);
        output_[candidate].push_back(lost_report(state.tag, count));
        counters_.lost_reports++;
        counters_.lost_tus += count;
    }

    int words;
    uint16_t advance = 1;
    state.marked = false;
    if (payload_ == Payload::Descriptor) {
        words = 1 << (2 * decode_descriptor(word).log2_size - 2);
    } else {
        RecordFields record = decode_record(word);
        words = level_word_count(record);
        if (record.lost)
            advance = uint16_t(record.cost_mantissa);
        state.marked = record.damaged;
    }
    state.tag = uint16_t(tag + advance);
    state.tag_set = true;

    LinkWord out;
    out.data = word;
    out.sot = true;
    out.eot = words == 0;
    out.dmg = out.eot && state.marked;
    output_[candidate].push_back(out);
    state.remaining = words;
}

void LinkReceiver::complete_damaged(int candidate) {
    Candidate &state = candidate_[candidate];
    if (state.remaining == 0)
        return;
    while (state.remaining > 0) {
        LinkWord out;
        out.eot = --state.remaining == 0;
        out.dmg = out.eot;
        output_[candidate].push_back(out);
    }
    counters_.damaged_tus++;
}

Received receive(const std::vector<uint64_t> &link, Payload payload) {
    LinkReceiver receiver(payload);
    receiver.push(link);
    Received received;
    received.candidate[0] = receiver.take(0);
    received.candidate[1] = receiver.take(1);
    received.counters = receiver.counters();
    return received;
}

}  // namespace rdoq
