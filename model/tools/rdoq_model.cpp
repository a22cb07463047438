#include "rdoq/link.h"
#include "rdoq/model.h"
#include "rdoq/stimulus.h"
#include "rdoq/stream.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

using namespace rdoq;

namespace {

const char kUsage[] =
    "usage: rdoq_model COMMAND [OPTIONS]\n"
    "  gen      --kind mixed|edge|small|frame [--seed N] [--tus N] [--tu0 F] [--tu1 F]\n"
    "           [--link F] [--policy P] [--fault F]...\n"
    "  link-tx  --tu0 F --tu1 F --link F [--policy P] [--fault F]... [--keep-tags]\n"
    "  link-rx  --link F --tu0 F --tu1 F [--records] [--counters F]\n"
    "  run      (--link F | --tu0 F --tu1 F) [--out0 F] [--out1 F] [--trace F] [--counters F]\n"
    "           [--raster] [--order-at I:scan|raster]... [--tables F] [--commit I[:F]]...\n"
    "           [--out-link F] [--out-policy P]\n"
    "  trace    as run, --trace F required\n"
    "  replay   as run, --trace F names the captured trace to check\n"
    "  frame    [--seed N] [--tu0 F] [--tu1 F]\n"
    "  tables   --out F [--percent P]\n";

struct Options {
    std::map<std::string, std::vector<std::string>> values;
    std::set<std::string> flags;

    bool has(const std::string &name) const {
        return values.count(name) || flags.count(name);
    }
    std::string get(const std::string &name, const std::string &fallback = "") const {
        auto found = values.find(name);
        return found == values.end() ? fallback : found->second.back();
    }
    std::vector<std::string> all(const std::string &name) const {
        auto found = values.find(name);
        return found == values.end() ? std::vector<std::string>{} : found->second;
    }
    std::string need(const std::string &name) const {
        if (!values.count(name))
            throw std::invalid_argument("missing --" + name);
        return get(name);
    }
};

Options parse_options(int argc, char **argv, const std::set<std::string> &valued,
                      const std::set<std::string> &flags) {
    Options options;
    for (int index = 2; index < argc; index++) {
        std::string arg = argv[index];
        if (arg.rfind("--", 0) != 0)
            throw std::invalid_argument("unexpected argument " + arg);
        std::string name = arg.substr(2);
        if (flags.count(name)) {
            options.flags.insert(name);
        } else if (valued.count(name)) {
            if (index + 1 >= argc)
                throw std::invalid_argument("--" + name + " needs a value");
            options.values[name].push_back(argv[++index]);
        } else {
            throw std::invalid_argument("unknown option " + arg);
        }
    }
    return options;
}

long long to_number(const std::string &text) {
    size_t used = 0;
    long long value = std::stoll(text, &used, 0);
    if (used != text.size())
        throw std::invalid_argument("bad number " + text);
    return value;
}

std::string command_line(int argc, char **argv) {
    std::string text = "rdoq_model";
    for (int index = 1; index < argc; index++)
        text += std::string(" ") + argv[index];
    return text;
}

TxConfig tx_config(const Options &options, const std::string &policy_name) {
    TxConfig config;
    if (options.has(policy_name))
        config.policy = parse_policy(options.get(policy_name));
    for (const std::string &text : options.all("fault"))
        config.faults.push_back(parse_fault(text));
    config.stamp_tags = !options.has("keep-tags");
    return config;
}

void print_counters(FILE *out, const RxCounters &counters) {
    for (auto &entry : counter_list(counters))
        std::fprintf(out, "%s %llu\n", entry.first.c_str(),
                     static_cast<unsigned long long>(entry.second));
}

void write_counters(const std::string &path, const RxCounters &counters) {
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        throw std::runtime_error("cannot write " + path);
    print_counters(file, counters);
    std::fclose(file);
}

// link-side input of both engines, from a link stream or from TU streams
struct Input {
    std::vector<LinkWord> candidate[2];
    bool from_link = false;
    RxCounters counters;
};

Input load_input(const Options &options) {
    Input input;
    if (options.has("link")) {
        Received received = receive(read_words(options.get("link")));
        input.candidate[0] = std::move(received.candidate[0]);
        input.candidate[1] = std::move(received.candidate[1]);
        input.counters = received.counters;
        input.from_link = true;
    } else {
        if (!options.has("tu0") && !options.has("tu1"))
            throw std::invalid_argument("give --link or --tu0/--tu1");
        if (options.has("tu0"))
            input.candidate[0] = read_link_words(options.get("tu0"));
        if (options.has("tu1"))
            input.candidate[1] = read_link_words(options.get("tu1"));
    }
    return input;
}

EngineConfig engine_config(const Options &options, int engine) {
    EngineConfig config;
    config.engine = engine;
    if (options.has("tables"))
        config.tables = read_tables(options.get("tables"));
    config.raster = options.has("raster");
    for (const std::string &text : options.all("order-at")) {
        size_t colon = text.find(':');
        std::string order = colon == std::string::npos ? "" : text.substr(colon + 1);
        if (order != "scan" && order != "raster")
            throw std::invalid_argument("--order-at takes INDEX:scan or INDEX:raster");
        config.order_changes.push_back({uint64_t(to_number(text.substr(0, colon))), order == "raster"});
    }
    for (const std::string &text : options.all("commit")) {
        size_t colon = text.find(':');
        TableCommit commit;
        commit.index = uint64_t(to_number(text.substr(0, colon)));
        commit.tables = colon == std::string::npos ? default_tables() : read_tables(text.substr(colon + 1));
        config.commits.push_back(commit);
    }
    auto by_index = [](const auto &a, const auto &b) { return a.index < b.index; };
    std::stable_sort(config.order_changes.begin(), config.order_changes.end(), by_index);
    std::stable_sort(config.commits.begin(), config.commits.end(), by_index);
    return config;
}

struct Run {
    EngineStage engine[2];
};

Run run_engines(const Options &options, const Input &input) {
    Run run{{EngineStage(engine_config(options, 0)), EngineStage(engine_config(options, 1))}};
    for (int engine = 0; engine < 2; engine++)
        run.engine[engine].push(input.candidate[engine]);
    return run;
}

void summarize(const Run &run, const Input &input) {
    for (int engine = 0; engine < 2; engine++) {
        int coded = 0, damaged = 0, lost = 0, tus = 0;
        for (const LinkWord &word : run.engine[engine].output())
            if (word.sot) {
                RecordFields record = decode_record(word.data);
                tus++;
                coded += record.coded;
                damaged += record.damaged;
                lost += record.lost;
            }
        std::printf("engine %d records %d coded %d damaged %d lost %d groups %zu\n", engine, tus,
                    coded, damaged, lost, run.engine[engine].trace().size());
    }
    if (input.from_link)
        print_counters(stdout, input.counters);
}

int command_gen(int argc, char **argv) {
    Options options = parse_options(argc, argv,
                                    {"kind", "seed", "tus", "tu0", "tu1", "link", "policy", "fault"},
                                    {"keep-tags"});
    StimulusConfig config;
    config.kind = parse_kind(options.need("kind"));
    config.seed = uint32_t(to_number(options.get("seed", "1")));
    config.tus = int(to_number(options.get("tus", "64")));
    if (!options.has("tu0") && !options.has("tu1") && !options.has("link"))
        throw std::invalid_argument("gen needs --tu0, --tu1 or --link");
    auto streams = generate(config);
    std::vector<LinkWord> words[2] = {stream_words(streams[0]), stream_words(streams[1])};
    std::vector<std::string> comments{"generated by " + command_line(argc, argv)};
    if (options.has("tu0"))
        write_link_words(options.get("tu0"), words[0], comments);
    if (options.has("tu1"))
        write_link_words(options.get("tu1"), words[1], comments);
    if (options.has("link"))
        write_words(options.get("link"), transmit(words[0], words[1], tx_config(options, "policy")),
                    comments);
    std::printf("tus %zu %zu words %zu %zu\n", streams[0].size(), streams[1].size(),
                words[0].size(), words[1].size());
    return 0;
}

int command_link_tx(int argc, char **argv) {
    Options options =
        parse_options(argc, argv, {"tu0", "tu1", "link", "policy", "fault"}, {"keep-tags"});
    std::vector<LinkWord> words[2];
    if (options.has("tu0"))
        words[0] = read_link_words(options.get("tu0"));
    if (options.has("tu1"))
        words[1] = read_link_words(options.get("tu1"));
    std::vector<uint64_t> link = transmit(words[0], words[1], tx_config(options, "policy"));
    write_words(options.need("link"), link, {"generated by " + command_line(argc, argv)});
    std::printf("link words %zu\n", link.size());
    return 0;
}

int command_link_rx(int argc, char **argv) {
    Options options = parse_options(argc, argv, {"link", "tu0", "tu1", "counters"}, {"records"});
    Received received = receive(read_words(options.need("link")),
                                options.has("records") ? Payload::Record : Payload::Descriptor);
    std::vector<std::string> comments{"generated by " + command_line(argc, argv)};
    write_link_words(options.need("tu0"), received.candidate[0], comments);
    write_link_words(options.need("tu1"), received.candidate[1], comments);
    if (options.has("counters"))
        write_counters(options.get("counters"), received.counters);
    print_counters(stdout, received.counters);
    return 0;
}

const std::set<std::string> kRunOptions = {"link",  "tu0",      "tu1",        "out0",
                                           "out1",  "trace",    "counters",   "order-at",
                                           "tables", "commit",  "out-link",   "out-policy"};

int command_run(int argc, char **argv, bool trace_required) {
    Options options = parse_options(argc, argv, kRunOptions, {"raster"});
    if (trace_required)
        options.need("trace");
    Input input = load_input(options);
    Run run = run_engines(options, input);
    std::vector<std::string> comments{"generated by " + command_line(argc, argv)};
    if (options.has("out0"))
        write_link_words(options.get("out0"), run.engine[0].output(), comments);
    if (options.has("out1"))
        write_link_words(options.get("out1"), run.engine[1].output(), comments);
    if (options.has("trace")) {
        std::vector<uint64_t> trace = run.engine[0].trace();
        trace.insert(trace.end(), run.engine[1].trace().begin(), run.engine[1].trace().end());
        write_words(options.get("trace"), trace, comments);
    }
    if (options.has("counters"))
        write_counters(options.get("counters"), input.counters);
    if (options.has("out-link")) {
        TxConfig config;
        if (options.has("out-policy"))
            config.policy = parse_policy(options.get("out-policy"));
        config.stamp_tags = false;
        write_words(options.get("out-link"),
                    transmit(run.engine[0].output(), run.engine[1].output(), config), comments);
    }
    summarize(run, input);
    return 0;
}

std::string trace_text(uint64_t word) {
    TraceFields fields = decode_trace(word);
    char text[160];
    std::snprintf(text, sizeof text,
                  "%016llx (eng %d tag %u group %d epoch %d zero %d cand %d pos %d nz %d sum %d "
                  "icrc %04x)",
                  static_cast<unsigned long long>(word), fields.engine, fields.tag, fields.group,
                  fields.epoch, fields.zeroed, fields.has_candidate, fields.candidate_pos,
                  fields.nonzero, fields.abs_sum, fields.input_crc);
    return text;
}

int command_replay(int argc, char **argv) {
    Options options = parse_options(argc, argv, kRunOptions, {"raster"});
    std::vector<uint64_t> captured = read_words(options.need("trace"));
    Input input = load_input(options);
    Run run = run_engines(options, input);

    // model records of each engine by tag and group, in processing order
    std::map<std::pair<uint16_t, int>, std::vector<size_t>> index[2];
    for (int engine = 0; engine < 2; engine++) {
        const std::vector<uint64_t> &trace = run.engine[engine].trace();
        for (size_t position = 0; position < trace.size(); position++) {
            TraceFields fields = decode_trace(trace[position]);
            index[engine][{fields.tag, fields.group}].push_back(position);
        }
    }

    size_t matched = 0, decision = 0, input_crc = 0, unmatched = 0;
    int64_t next[2] = {0, 0};
    const int kShown = 20;
    int shown = 0;
    auto report = [&](const char *kind, size_t record, const std::string &detail) {
        if (shown++ < kShown)
            std::printf("%s at trace record %zu: %s\n", kind, record, detail.c_str());
    };
    for (size_t record = 0; record < captured.size(); record++) {
        TraceFields fields = decode_trace(captured[record]);
        int engine = fields.engine;
        const std::vector<uint64_t> &trace = run.engine[engine].trace();
        auto found = index[engine].find({fields.tag, fields.group});
        int64_t chosen = -1, fallback = -1;
        if (found != index[engine].end())
            for (size_t position : found->second) {
                if (int64_t(position) < next[engine])
                    continue;
                if (fallback < 0)
                    fallback = int64_t(position);
                if (decode_trace(trace[position]).input_crc == fields.input_crc) {
                    chosen = int64_t(position);
                    break;
                }
            }
        if (chosen < 0 && fallback < 0) {
            unmatched++;
            report("no model record", record, trace_text(captured[record]));
            continue;
        }
        if (chosen < 0) {
            input_crc++;
            report("input mismatch", record,
                   trace_text(captured[record]) + " model " + trace_text(trace[fallback]));
            next[engine] = fallback + 1;
            continue;
        }
        next[engine] = chosen + 1;
        if (trace[chosen] == captured[record]) {
            matched++;
        } else {
            decision++;
            report("decision mismatch", record,
                   trace_text(captured[record]) + " model " + trace_text(trace[chosen]));
        }
    }
    size_t model_records = run.engine[0].trace().size() + run.engine[1].trace().size();
    std::printf("trace records %zu matched %zu decision mismatches %zu input mismatches %zu "
                "unmatched %zu model records %zu\n",
                captured.size(), matched, decision, input_crc, unmatched, model_records);
    if (captured.empty()) {
        std::printf("FAIL empty trace\n");
        return 1;
    }
    bool pass = matched == captured.size();
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}

int command_frame(int argc, char **argv) {
    Options options = parse_options(argc, argv, {"seed", "tu0", "tu1"}, {});
    StimulusConfig config;
    config.kind = StimulusKind::Frame;
    config.seed = uint32_t(to_number(options.get("seed", "1")));

    auto start = std::chrono::steady_clock::now();
    auto streams = generate(config);
    std::vector<LinkWord> words[2] = {stream_words(streams[0]), stream_words(streams[1])};
    auto generated = std::chrono::steady_clock::now();

    size_t groups = 0;
    uint64_t output_words = 0;
    for (int engine = 0; engine < 2; engine++) {
        EngineConfig engine_setup;
        engine_setup.engine = engine;
        EngineStage stage(engine_setup);
        stage.push(words[engine]);
        groups += stage.trace().size();
        output_words += stage.output().size();
    }
    auto modelled = std::chrono::steady_clock::now();

    std::vector<std::string> comments{"generated by " + command_line(argc, argv)};
    if (options.has("tu0"))
        write_link_words(options.get("tu0"), words[0], comments);
    if (options.has("tu1"))
        write_link_words(options.get("tu1"), words[1], comments);

    double generate_seconds = std::chrono::duration<double>(generated - start).count();
    double model_seconds = std::chrono::duration<double>(modelled - generated).count();
    std::printf("tus %zu %zu\n", streams[0].size(), streams[1].size());
    std::printf("groups %zu\n", groups);
    std::printf("output words %llu\n", static_cast<unsigned long long>(output_words));
    std::printf("generate seconds %.3f\n", generate_seconds);
    std::printf("model seconds %.3f\n", model_seconds);
    std::printf("model groups per second %.0f\n", groups / model_seconds);
    return 0;
}

int command_tables(int argc, char **argv) {
    Options options = parse_options(argc, argv, {"out", "percent"}, {});
    int percent = int(to_number(options.get("percent", "100")));
    if (percent < 1 || percent > 1000)
        throw std::invalid_argument("--percent must be 1 to 1000");
    Tables tables = default_tables();
    for (auto &table : tables.component)
        for (int index = 0; index < kTableEntries; index++)
            table.set_entry(index, uint16_t(std::min<long>(65535, (table.entry(index) * long(percent) + 50) / 100)));
    write_tables(options.need("out"), tables, {"generated by " + command_line(argc, argv)});
    return 0;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 2) {
        std::fputs(kUsage, stderr);
        return 2;
    }
    std::string command = argv[1];
    try {
        if (command == "gen")
            return command_gen(argc, argv);
        if (command == "link-tx")
            return command_link_tx(argc, argv);
        if (command == "link-rx")
            return command_link_rx(argc, argv);
        if (command == "run")
            return command_run(argc, argv, false);
        if (command == "trace")
            return command_run(argc, argv, true);
        if (command == "replay")
            return command_replay(argc, argv);
        if (command == "frame")
            return command_frame(argc, argv);
        if (command == "tables")
            return command_tables(argc, argv);
        std::fputs(kUsage, stderr);
        return 2;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "rdoq_model %s: %s\n", command.c_str(), error.what());
        return 2;
    }
}
