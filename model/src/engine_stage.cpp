#include "rdoq/link.h"

namespace rdoq {

EngineStage::EngineStage(const EngineConfig &config)
    : config_(config), tables_(config.tables), raster_(config.raster) {}

void EngineStage::push(const std::vector<LinkWord> &words) {
    for (const LinkWord &word : words)
        push(word);
}

void EngineStage::apply_schedule(bool tu_start) {
    while (next_order_ < config_.order_changes.size() &&
           config_.order_changes[next_order_].index <= index_)
        raster_ = config_.order_changes[next_order_++].raster;

    // commits that wait together merge into one epoch step
    if (!tu_start)
        return;
    bool committed = false;
    while (next_commit_ < config_.commits.size() &&
           config_.commits[next_commit_].index <= index_) {
        tables_ = config_.commits[next_commit_++].tables;
        committed = true;
    }
    if (committed)
        epoch_ = (epoch_ + 1) & 3;
}

void EngineStage::push(const LinkWord &word) {
    if (word.sot && word.lost) {
        open_ = false;
        apply_schedule(false);
        LinkWord out;
        out.data = lost_record(uint16_t(word.data >> 48), int(word.data & 0xFFFF), raster_, epoch_);
        out.sot = out.eot = true;
        output_.push_back(out);
        index_++;
        return;
    }
    if (word.sot) {
        desc_ = decode_descriptor(word.data);
        words_.clear();
        open_ = true;
        if (word.eot)
            finish_tu(word.dmg);
        return;
    }
    if (!open_)
        return;
    words_.push_back(word.data);
    if (word.eot)
        finish_tu(word.dmg);
}

void EngineStage::finish_tu(bool damaged) {
    open_ = false;
    apply_schedule(true);

    int size = 1 << desc_.log2_size;
    std::vector<int16_t> coeff(size * size, 0);
    int words = size * size / 4;
    for (int index = 0; index < words && index < int(words_.size()); index++)
        for (int lane = 0; lane < 4; lane++)
            coeff[index * 4 + lane] = int16_t(uint16_t(words_[index] >> (16 * lane)));

    TuResult result = config_.operands ? quantize_tu(desc_, coeff, tables_, config_.operands(desc_))
                                       : quantize_tu(desc_, coeff, tables_);
    std::vector<LinkWord> out = tu_words(output_words(result, raster_, damaged, epoch_), damaged);
    output_.insert(output_.end(), out.begin(), out.end());
    for (const GroupTrace &group : result.groups)
        trace_.push_back(encode_trace(result, group, config_.engine, epoch_));
    results_.push_back(std::move(result));
    index_++;
}

}  // namespace rdoq
