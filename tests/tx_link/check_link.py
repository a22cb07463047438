#!/usr/bin/env python3

import sys

TRAIN = 0x5555_5555_5555_5555
MARK0 = 0
MARK1 = (1 << 64) - 1
SYNC = 0xB4C3
PREAMBLE = 8192
INTERVAL = 12000
BURST = 64
NO_FIRST = 0x1FF
EDGE_MIN_PS = 900
EDGE_MAX_PS = 1200


def crc8(value, bits):
    crc = 0
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> i) & 1)
        crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def crc32(words, flags):
    crc = 0xFFFFFFFF
    for value, bits in [(w, 64) for w in words] + [(flags, 32)]:
        for i in range(bits - 1, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((value >> i) & 1)
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if feedback else 0)
    return crc ^ 0xFFFFFFFF


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def read_samples(path):
    samples = []
    marks = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("PHASE") or line == "RESET":
                marks.append((len(samples), line))
            else:
                samples.append(int(line, 16))
    return samples, marks


def to_words(samples, offset):
    words = []
    for start in range(offset, len(samples) - 3, 4):
        word = 0
        for j in range(4):
            sample = samples[start + j]
            for lane in range(16):
                if (sample >> lane) & 1:
                    word |= 1 << (4 * lane + j)
        words.append(word)
    return words


def find_alignment(samples):
    for offset in range(4):
        words = to_words(samples[:4 * 20000], offset)
        for i in range(len(words) - 4):
            if words[i] == TRAIN and words[i + 1:i + 5] == [MARK0, MARK0, MARK1, MARK1]:
                return offset
    return None


def read_input(path):
    offered = [[[]], [[]]]
    registers = {}
    info = {}
    phases = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "W":
                offered[int(parts[1])][-1].append(int(parts[2], 16))
            elif parts[0] == "RESET":
                offered[0].append([])
                offered[1].append([])
            elif parts[0] == "REG":
                registers[(parts[1], int(parts[2]))] = int(parts[3], 16)
            elif parts[0] == "PHASE":
                phases.append(parts[1])
            else:
                info[parts[0]] = parts[1:]
    return offered, registers, info, phases


def decode(words, lead):
    """Walk the word stream; return blocks, markers and framing faults."""
    blocks = []
    segment_epoch = None
    markers = []
    faults = []
    # the gearing's first words and the tail of a block cut by the reset
    i = 0
    while i < min(lead, len(words)) and words[i] != TRAIN:
        i += 1
    train_run = 0
    last_marker_end = None
    pending_burst = None
    while i < len(words):
        word = words[i]
        if words[i:i + 4] == [MARK0, MARK0, MARK1, MARK1]:
            markers.append((i, train_run))
            if pending_burst is not None and i != pending_burst + BURST:
                faults.append(f"marker at {i}, burst due to end at {pending_burst + BURST}")
            last_marker_end = i + 3
            pending_burst = None
            train_run = 0
            i += 4
            continue
        if word == TRAIN:
            if last_marker_end is not None and pending_burst is None and i - last_marker_end - 1 >= INTERVAL:
                pending_burst = i
            train_run += 1
            i += 1
            continue
        if (word >> 48) == SYNC and last_marker_end is not None:
            if pending_burst is not None:
                faults.append(f"header at {i} after the burst came due at {pending_burst}")
            if last_marker_end is not None and i - last_marker_end - 1 >= INTERVAL and pending_burst is None:
                faults.append(f"header at {i} after the interval ended")
            header = word
            length = (header >> 20) & 0x1FF
            if crc8(header >> 8, 56) != header & 0xFF:
                faults.append(f"header crc at {i}: {header:016x}")
            # the restart epoch stays the same between two transmitter resets
            epoch = (header >> 8) & 0x7
            if segment_epoch is None:
                segment_epoch = epoch
            elif epoch != segment_epoch:
                faults.append(f"restart epoch changed inside a segment at {i}: {header:016x}")
            if not 1 <= length <= 256:
                faults.append(f"header length {length} at {i}")
                i += 1
                continue
            if i + length + 1 >= len(words):
                break
            payload = words[i + 1:i + 1 + length]
            trailer = words[i + 1 + length]
            blocks.append({
                "epoch": epoch,
                "index": i,
                "seq": (header >> 32) & 0xFFFF,
                "cand": (header >> 31) & 1,
                "rst": (header >> 30) & 1,
                "perr": (header >> 29) & 1,
                "length": length,
                "first": (header >> 11) & 0x1FF,
                "payload": payload,
                "trailer": trailer,
                "gap": train_run,
                "end": i + length + 1,
            })
            train_run = 0
            i += length + 2
            if last_marker_end is not None and pending_burst is None and i - last_marker_end - 1 >= INTERVAL:
                pending_burst = i
            continue
        faults.append(f"unexpected word {word:016x} at {i}")
        i += 1
    return blocks, markers, faults


def main():
    directory = sys.argv[1]
    results = Results()
    samples, marks = read_samples(f"{directory}/samples.txt")
    offered, registers, info, phases = read_input(f"{directory}/input.txt")

    offset = find_alignment(samples)
    results.check("marker found on every lane", offset is not None)
    if offset is None:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # split the stream at the tx reset
    reset_sample = [index for index, name in marks if name == "RESET"]
    phase_word = {name.split()[1]: (index - offset) // 4 for index, name in marks if name.startswith("PHASE")}
    words = to_words(samples, offset)
    cut = (reset_sample[0] - offset) // 4 if reset_sample else len(words)
    segments = [words[:cut], words[cut:]]

    edges = info.get("EDGES", ["0", "0", "0"])
    results.check(f"clock edges mid-bit ({edges[1]} to {edges[2]} ps over {edges[0]} edges)",
                  int(edges[0]) > 1000 and EDGE_MIN_PS <= float(edges[1]) and float(edges[2]) <= EDGE_MAX_PS)
    results.check("no ready during reset", info.get("READY_IN_RESET") == ["0"])
    held = [int(value) for value in info.get("HELD_BUSES", ["0", "-1"])]
    results.check(f"register buses held while sampled ({held[0]} captures, {held[1]} changed)",
                  held[0] > 0 and held[1] == 0)
    results.check("block queue never empty inside a block", info.get("UNDERRUNS") == ["0"])

    all_blocks = []
    for number, segment in enumerate(segments):
        base = 0 if number == 0 else cut
        blocks, markers, faults = decode(segment, 8)
        for block in blocks:
            block["index"] += base
            block["end"] += base
        all_blocks.append(blocks)
        results.check(f"segment {number}: framing", not faults, "; ".join(faults[:5]))
        results.check(f"segment {number}: preamble of {PREAMBLE} TRAIN before the first marker",
                      bool(markers) and markers[0][1] >= PREAMBLE,
                      f"{markers[0][1] if markers else 'no marker'}")
        results.check(f"segment {number}: bursts of {BURST} TRAIN", len(markers) >= 2 and
                      all(run >= BURST for _, run in markers[1:]), f"{len(markers)} markers")

        header_faults = []
        trailer_faults = []
        expected_seq = [0, 0]
        last_err = [0, 0]
        streams = [[], []]
        for position, block in enumerate(blocks):
            cand = block["cand"]
            first_of_cand = all(b["cand"] != cand for b in blocks[:position])
            if block["seq"] != expected_seq[cand] or block["rst"] != first_of_cand:
                header_faults.append(f"seq {block['seq']} rst {block['rst']} cand {cand}")
            if block["perr"] != last_err[cand]:
                header_faults.append(f"perr {block['perr']} cand {cand} seq {block['seq']}")
            expected_seq[cand] = (block["seq"] + 1) & 0xFFFF
            trailer = block["trailer"]
            err = (trailer >> 32) & 1
            if trailer >> 33 or crc32(block["payload"], err) != trailer & 0xFFFFFFFF:
                trailer_faults.append(f"trailer {trailer:016x} cand {cand} seq {block['seq']}")
            last_err[cand] = err
            block["err"] = err
            streams[cand].append(block)
        results.check(f"segment {number}: sequence, rst and perr", not header_faults, "; ".join(header_faults[:5]))
        results.check(f"segment {number}: trailer CRC-32", not trailer_faults, "; ".join(trailer_faults[:5]))

        # payload against the words offered, with flags for first and err
        for cand in range(2):
            sent = offered[cand][number]
            position = 0
            faults = []
            for block in streams[cand]:
                chunk = sent[position:position + block["length"]]
                data = [w & ((1 << 64) - 1) for w in chunk]
                if data != block["payload"]:
                    faults.append(f"payload of seq {block['seq']} differs")
                    break
                starts = [k for k, w in enumerate(chunk) if (w >> 64) & 1]
                first = starts[0] if starts else NO_FIRST
                if block["first"] != first:
                    faults.append(f"first {block['first']} expected {first} seq {block['seq']}")
                damaged = int(any((w >> 66) & 1 for w in chunk))
                if block["err"] != damaged:
                    faults.append(f"err {block['err']} expected {damaged} seq {block['seq']}")
                position += block["length"]
            lost = len(sent) - position
            # at the reset, two slots, the block on the wire and the two
            # words of the intake may be lost
            limit = 770 if number == 0 else 0
            results.check(f"segment {number}: candidate {cand} payload in order ({position} words, "
                          f"{lost} not sent)", not faults and 0 <= lost <= limit,
                          "; ".join(faults[:3]))

    epochs = [blocks[0]["epoch"] for blocks in all_blocks if blocks]
    results.check("restart epoch changes at every transmitter reset",
                  len(epochs) == len(all_blocks) and all(a != b for a, b in zip(epochs, epochs[1:])),
                  f"epochs {epochs}")

    blocks = all_blocks[0]

    # merge and rate while both candidates are saturated
    start = phase_word.get("saturated", 0) + 2000
    end = phase_word.get("single", 0)
    window = [b for b in blocks if start <= b["index"] < end]
    alternate = all(a["cand"] != b["cand"] for a, b in zip(window, window[1:]))
    results.check(f"saturated: candidates alternate ({len(window)} blocks)", len(window) > 20 and alternate)
    full = all(b["length"] == 256 for b in window)
    results.check("saturated: every block full", full)
    gaps = [b["gap"] for b in window[1:] if b["gap"] < BURST]
    results.check(f"saturated: no idle word between blocks (largest gap {max(gaps) if gaps else 0})",
                  bool(gaps) and max(gaps) == 0)

    start = phase_word.get("single", 0) + 1200
    end = phase_word.get("damaged", 0)
    window = [b for b in blocks if start <= b["index"] < end]
    results.check(f"single candidate: blocks of candidate 0 only ({len(window)} blocks)",
                  len(window) > 5 and all(b["cand"] == 0 for b in window))

    results.check("sparse traffic closes short blocks",
                  any(b["length"] < 256 for b in blocks if b["index"] < phase_word.get("saturated", 0)))
    results.check("err set on the damaged word's block and carried as perr",
                  any(b["err"] for b in blocks) and any(b["perr"] for b in blocks))

    # registers count the segment after the reset
    after = all_blocks[1]
    counted = [sum(1 for b in after if b["cand"] == c and b["index"] < phase_word.get("end", 1 << 60))
               for c in range(2)]
    for cand in range(2):
        value = registers.get(("end", 2 + cand))
        results.check(f"BLOCKS{cand} register ({value} against {counted[cand]} decoded)",
                      value is not None and abs(value - counted[cand]) <= 1)
    results.check("ERR_BLOCKS register before the reset",
                  registers.get(("before_reset", 5)) == sum(b["err"] for b in blocks))
    results.check("CLOSE_IDLE written and read back", registers.get(("close_idle", 1)) == 20)
    results.check("access during tx reset times out", registers.get(("in_reset", 2)) == 0xBAD0ADD5)
    results.check("unmapped offset", registers.get(("end", 64)) == 0xBAD0ADD5)
    results.check("status shows lock, gearing and link running", registers.get(("end", 0)) == 7)

    # the segment after the reset for the model's receiver
    with open(f"{directory}/link_words.txt", "w") as handle:
        for word in segments[1]:
            handle.write(f"{word:016x}\n")
    for cand in range(2):
        with open(f"{directory}/offered{cand}.txt", "w") as handle:
            for word in offered[cand][1]:
                handle.write(f"{word:018x}\n")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
