#!/usr/bin/env python3
import argparse
import pathlib
import random

import txffe_model as m

CASE_WORDS = 6
FIR_WORDS = 5
NOTE = "// written by model/gen_cases.py\n"


def write_hex(folder, name, values, digits):
    text = NOTE + "".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)
    (folder / name).write_text(text)


def random_symbols(rng, count=m.WORD_SYMBOLS):
    return [rng.randrange(4) for _ in range(count)]


def lane_cases(rng, pattern):
    cases = []
    for code in range(6):
        for q in (0, 1):
            for gray in (0, 1):
                for pre in (0, 1):
                    cases.append((m.lane_cfg(code, q, gray, pre), rng.randrange(1, 1 << 31)))
    cases.append((m.lane_cfg(5, q=1), 0))
    cases.append((m.lane_cfg(0), 0x7FFFFF80))
    for level in range(4):
        for pre in (0, 1):
            cases.append((m.lane_cfg(m.SRC_CONSTANT, gray=1, precode=pre, level=level), 0))
    for rows, gray, pre in ((1, 0, 0), (1, 1, 1), (3, 1, 0), (3, 0, 1), (256, 1, 1)):
        cases.append((m.lane_cfg(m.SRC_USER, gray=gray, precode=pre, rows=rows), 0))

    header = [len(cases)]
    words = []
    for cfg, seed in cases:
        header.append(seed << 32 | cfg)
        source = m.LaneSource(cfg, seed, pattern)
        words += [m.pack_word(w) for w in source.words(CASE_WORDS)]
    return header, words


def fir_tables(rng):
    tables = []
    for num_taps in range(5, 9):
        mild = [rng.randrange(-60, 61) for _ in range(m.TABLE_ENTRIES)]
        wide = [rng.randrange(-512, 512) for _ in range(m.TABLE_ENTRIES)]
        tables.append((num_taps, mild))
        tables.append((num_taps, wide))
    return tables


def tap_set(rng, extreme):
    weights = [rng.randrange(-120, 121) for _ in range(8)]
    weights[2] = rng.randrange(300, 480)
    levels = [-384, -128, 128, 384]
    adjust = [[rng.randrange(-64, 64) for _ in range(4)] for _ in range(4)]
    if extreme:
        weights = [-512, 511, 511, -512, 511, -512, 1, -1]
        levels = [-512, -171, 170, 511]
    words = [m.tap_word(w, rng.randrange(-2000, 2000), rng.randrange(2)) for w in weights]
    words += [m.level_word(v) for v in levels]
    words += [m.adjust_word(a) for a in adjust]
    return words


def capture_set(rng):
    shape = [0, 40, -300, 2400, 9000, 3100, -700, 450, 120, -60]
    samples = []
    for i in range(m.CAPTURE_SAMPLES):
        base = shape[(i // 37) % len(shape)]
        samples.append((base + rng.randrange(-1500, 1500)) & 0xFFFF)
    return samples


def adapt_case(rng, capture, lane, spacing, cursor, step, sample_set):
    words = tap_set(rng, False)
    signs = [1, -1, 0, 1, -1, 0, 1, -1]
    for tap in range(8):
        index = (cursor + (tap - 2) * spacing) % m.CAPTURE_SAMPLES
        sample = m.signed(capture[index], 16)
        weight = m.signed(words[tap], 10)
        words[tap] = m.tap_word(weight, sample - signs[tap] * rng.randrange(1, 400), 1)
        if signs[tap] == 0:
            words[tap] = m.tap_word(weight, sample, 1)
    words[5] &= ~(1 << 26)
    words[0] = m.tap_word(-511, m.signed(words[0] >> 10, 16), 1)
    words[1] = m.tap_word(510, m.signed(words[1] >> 10, 16), 1)
    control = lane | spacing << 4 | cursor << 16
    return [control, step | sample_set << 8] + words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)

    # pattern rows and lane words
    pattern = [m.pack_word(random_symbols(rng)) for _ in range(256)]
    write_hex(folder, "pattern.hex", pattern, 48)
    header, words = lane_cases(rng, pattern)
    write_hex(folder, "lane_cases.hex", header, 16)
    write_hex(folder, "lane_words.hex", words, 48)

    # fir samples of both partitions after idle
    stream = [random_symbols(rng) for _ in range(FIR_WORDS)]
    write_hex(folder, "fir_words.hex", [m.pack_word(w) for w in stream], 48)
    tables = fir_tables(rng)
    write_hex(folder, "fir_tables.hex", [e for _, t in tables for e in t], 3)
    outputs = []
    for num_taps, entries in tables:
        for even, odd in m.lane_outputs(entries, num_taps, stream)[: FIR_WORDS - 1]:
            outputs += [m.pack_samples(even), m.pack_samples(odd)]
    write_hex(folder, "fir_out.hex", outputs, 96)

    # tap sets and their tables
    taps = []
    for set_index in range(3):
        for lane in range(4):
            taps += tap_set(rng, set_index == 2 and lane == 3)
    write_hex(folder, "tap_words.hex", taps, 7)
    entries = []
    for lane_set in range(12):
        entries += m.build_tables(taps[16 * lane_set : 16 * lane_set + 16])
    write_hex(folder, "tables.hex", entries, 3)

    # captures and adapter passes
    captures = [capture_set(rng), capture_set(rng)]
    write_hex(folder, "cap_samples.hex", captures[0] + captures[1], 4)
    cases = [
        adapt_case(rng, captures[0], 2, 8, 100, 3, 0),
        adapt_case(rng, captures[1], 1, 15, 5, 15, 1),
        adapt_case(rng, captures[0], 0, 4, 1020, 1, 0),
    ]
    write_hex(folder, "adapt_in.hex", [v for case in cases for v in case], 8)
    results = []
    for case in cases:
        control, setting, words = case[0], case[1], case[2:]
        capture = captures[setting >> 8]
        for num_taps in range(5, 9):
            results += m.adapt_pass(
                words, capture, (control >> 16) & 0x3FF, (control >> 4) & 0xF, setting & 0xF, num_taps
            )
    write_hex(folder, "adapt_out.hex", results, 7)


if __name__ == "__main__":
    main()
