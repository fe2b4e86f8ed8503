#!/usr/bin/env python3
# Clean link resets: run the cases and judge the words of both links

import argparse
import bisect
import concurrent.futures
import os
import subprocess
import sys

PIXEL_PS = 13468
PIXEL_RESETS = 8

# Right SCLK offsets in ps, from just after the pixel edge to just before the next SCLK edge
OFFSETS = [50, 1200, 2600, 3367, 4800, 6684]

# Power-up orders: (order, gap in pixel clocks)
POWER_UPS = [(0, 0), (1, 3), (1, 40), (2, 3), (2, 40)]


def is_eav(word):
    return (word >> 28) & 7 == 4 and word & 0x3FFFFFF == 0


def read_words(path):
    program, clean, events, reset_clocks = [], [], [], []
    for line in open(path):
        parts = line.split()
        if parts[0] == "P":
            program.append((int(parts[1]), int(parts[2], 16)))
        elif parts[0] == "C":
            clean.append((int(parts[1]), int(parts[2], 16)))
        elif parts[0] == "E":
            events.append((parts[1], int(parts[2]), int(parts[3])))
        elif parts[0] == "R":
            reset_clocks.append(int(parts[2]))
        elif parts[0] != "U":
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return program, clean, events, reset_clocks


def training_run(words, times, start, end):
    # Longest run of 0x55555555 that starts in [start, end), and the word after it
    longest, following = 0, None
    i = bisect.bisect_left(times, start)
    while i < len(words) and times[i] < end:
        if words[i][1] != 0x55555555:
            i += 1
            continue
        j = i
        while j < len(words) and words[j][1] == 0x55555555:
            j += 1
        if j - i > longest:
            longest, following = j - i, words[j][1] if j < len(words) else None
        i = j
    return longest, following


def judge(path):
    program, clean, events, reset_clocks = read_words(path)
    program_times = [t for t, _ in program]
    clean_times = [t for t, _ in clean]
    program_eavs = [t for t, w in program if is_eav(w)]
    clean_eavs = [t for t, w in clean if is_eav(w)]
    problems = []
    lags = []

    pixel_events = [e for e in events if e[0] == "pixel"]
    if len(pixel_events) != PIXEL_RESETS or len(reset_clocks) != PIXEL_RESETS:
        return [f"{len(pixel_events)} pixel resets recorded, {PIXEL_RESETS} expected"], lags

    def lag_of(clean_eav):
        i = bisect.bisect_left(program_eavs, clean_eav)
        near = [program_eavs[k] for k in (i - 1, i) if 0 <= k < len(program_eavs)]
        return min((clean_eav - t for t in near), key=abs) / PIXEL_PS if near else None

    # Compare every program word with the clean word one lag later
    def differing(start, end, lag_ps):
        count = 0
        i = bisect.bisect_left(program_times, start)
        while i < len(program) and program_times[i] < end:
            target = program_times[i] + lag_ps
            j = bisect.bisect_left(clean_times, target - PIXEL_PS // 2)
            if j >= len(clean) or abs(clean_times[j] - target) >= PIXEL_PS // 2 or clean[j][1] != program[i][1]:
                count += 1
            i += 1
        return count

    boundaries = [t for _, t, _ in events] + [max(program_times[-1], clean_times[-1]) + 1]
    pixel_index = 0
    for k, (kind, at, detail) in enumerate(events):
        name = f"pixel reset at line position {detail}" if kind == "pixel" else f"{kind} event"
        later = boundaries[k + 1]

        # Distance of every clean EAV from the program's once both links run
        settled = [lag_of(t) for t in clean_eavs if at + 200 * PIXEL_PS < t < later]
        settled = [lag for lag in settled if lag is not None]
        if not settled:
            problems.append(f"no clean EAV after the {name}")
            continue
        lags += settled
        far = max(settled, key=abs)
        if abs(far) >= 1.0:
            problems.append(f"clean EAV {far:+.2f} pixel clocks from the program's after the {name}")

        # Training words of a pixel reset on both links
        if kind == "pixel":
            clocks = reset_clocks[pixel_index]
            pixel_index += 1
            window = at + (clocks + 16) * PIXEL_PS
            program_count, program_next = training_run(program, program_times, at, window)
            clean_count, clean_next = training_run(clean, clean_times, at, window + 8 * PIXEL_PS)
            if abs(program_count - clocks) > 2:
                problems.append(f"program sent {program_count} words 0x55555555 in a reset of {clocks} clocks")
            if abs(clean_count - program_count) > 1:
                problems.append(f"clean training words {clean_count} against the program's {program_count} "
                                f"after the {name}")
            if program_next != 0x33333333 or clean_next != 0x33333333:
                problems.append(f"no 0x33333333 after the training words of the {name}")

        start = at - 40 * PIXEL_PS if kind == "pixel" else at + 200 * PIXEL_PS
        end = min(later, at + 3000 * PIXEL_PS) - 20 * PIXEL_PS
        count = differing(start, end, settled[0] * PIXEL_PS)
        if count:
            problems.append(f"{count} clean words differ from the program's around the {name}")
    return problems, lags


def run_case(binary, directory, offset, order, gap, slip):
    name = f"offset{offset}_order{order}_gap{gap}_slip{slip}"
    words = os.path.join(directory, name + ".words")
    log = os.path.join(directory, name + ".log")
    arguments = [binary, f"+right_offset={offset}", f"+order={order}", f"+gap={gap}", f"+right_slip={slip}",
                 f"+seed={offset + 7 * order + gap}", f"+words={words}"]
    with open(log, "w") as output:
        status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=300).returncode
    if status != 0 or "clean_reset: done" not in open(log).read():
        return name, [f"bench ended with exit status {status} before it was done, see {log}"], []
    try:
        problems, lags = judge(words)
    except (OSError, ValueError, IndexError) as error:
        return name, [f"words not judged: {error}"], []
    return name, problems, lags


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("directory")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    os.makedirs(options.directory, exist_ok=True)

    cases = []
    for index, (offset, (order, gap)) in enumerate((o, p) for o in OFFSETS for p in POWER_UPS):
        cases.append((offset, order, gap, index % 2))
    print(f"clean-reset: running {len(cases)} cases, {options.jobs} at a time")
    sys.stdout.flush()

    passed = failed = 0
    all_lags = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run_case, options.binary, options.directory, *case) for case in cases]
        for future in concurrent.futures.as_completed(futures):
            name, problems, lags = future.result()
            all_lags += lags
            if problems:
                failed += 1
                print(f"clean-reset: {name} FAILED")
                for problem in problems:
                    print(f"clean-reset:   {problem}")
            else:
                passed += 1
                print(f"clean-reset: {name} passed, clean EAV {min(lags):+.2f} to {max(lags):+.2f} pixel clocks "
                      f"after the program's")
            sys.stdout.flush()

    if all_lags:
        print(f"clean-reset: clean EAV {min(all_lags):+.2f} to {max(all_lags):+.2f} pixel clocks after the "
              f"program's over every case")
    print(f"clean-reset: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
