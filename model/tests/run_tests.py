#!/usr/bin/env python3
"""Model test runner."""

import argparse
import concurrent.futures
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")
TALLY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


def unit_tests(build):
    # Run the unit test binary and take its own tally
    print("model: unit tests", flush=True)
    result = run([os.path.join(build, "unit_tests")], timeout=120)
    sys.stdout.write(result.stdout)
    match = TALLY.search(result.stdout)
    if not match:
        print("model: unit tests gave no tally: FAIL")
        return 0, 1
    passed, failed = int(match.group(1)), int(match.group(2))
    if result.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed


def tool_round_trip(build):
    # Generate, encode at the top of memory, decode and compare, in both image forms
    print("model: tool round trip clipgen -> clipenc -> clipdec", flush=True)
    work = os.path.join(build, "tool_test")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    planes = os.path.join(work, "text.planes")
    steps = [[os.path.join(build, "clipgen"), "--type", "text", "--fields", "2", "--seed", "9",
              "--out", planes]]
    for image, extra in (("top.hex", ["--top"]), ("base.bin", ["--base", "0x123456"])):
        steps.append([os.path.join(build, "clipenc"), "--input", planes, "--out",
                      os.path.join(work, image)] + extra)
    failures = 0
    for step in steps:
        result = run(step, timeout=120)
        if result.returncode != 0:
            print("model: %s failed: %s" % (os.path.basename(step[0]), result.stderr.strip()))
            return 0, 1
    top = re.search(r"at (0x[0-9a-f]+) to", run(steps[1], timeout=120).stdout)
    for image, base in (("top.hex", top.group(1) if top else "missing"), ("base.bin", "0x123456")):
        back = os.path.join(work, image + ".planes")
        result = run([os.path.join(build, "clipdec"), "--image", os.path.join(work, image),
                      "--base", base, "--out", back], timeout=120)
        same = result.returncode == 0 and filecmp.cmp(planes, back, shallow=False)
        print("model: %s at %s %s" % (image, base, "exact" if same else "FAIL " + result.stderr.strip()))
        failures += not same

    # Append a second clip to the top image, and refuse one that overlaps it
    both = os.path.join(work, "both.bin")
    appended = run([os.path.join(build, "clipenc"), "--generate", "bars", "--fields", "2", "--base", "0x1000",
                    "--append", os.path.join(work, "top.hex"), "--out", both], timeout=120)
    overlap = run([os.path.join(build, "clipenc"), "--generate", "bars", "--fields", "2", "--base", "0x1000",
                   "--append", both, "--out", os.path.join(work, "overlap.bin")], timeout=120)
    decoded = [run([os.path.join(build, "clipdec"), "--image", both, "--base", base], timeout=120).returncode
               for base in ("0x1000", top.group(1) if top else "missing")]
    good = appended.returncode == 0 and overlap.returncode != 0 and decoded == [0, 0]
    print("model: appended clip %s" % ("decodes beside the first, overlap refused" if good else "FAIL"))
    failures += not good

    # A flipped bit must be refused or change the decoded clip
    corrupt = os.path.join(work, "corrupt.hex")
    with open(os.path.join(work, "top.hex")) as source, open(corrupt, "w") as target:
        lines = source.readlines()
        lines[3000] = "%024x\n" % (int(lines[3000], 16) ^ (1 << 31))
        target.writelines(lines)
    back = os.path.join(work, "corrupt.planes")
    result = run([os.path.join(build, "clipdec"), "--image", corrupt, "--base",
                  top.group(1) if top else "0", "--out", back], timeout=120)
    caught = result.returncode != 0 or not filecmp.cmp(planes, back, shallow=False)
    print("model: flipped image bit %s" % ("caught" if caught else "NOT CAUGHT: FAIL"))
    failures += not caught
    return (1, 0) if failures == 0 else (0, 1)


def vectors(build):
    # Write a short vector set and check its line counts
    print("model: decode-lane vectors", flush=True)
    folder = os.path.join(build, "vector_test")
    result = run([os.path.join(build, "codec_vectors"), "--type", "zoneplate", "--lane", "chroma",
                  "--rows", "4", "--field", "1", "--out", folder], timeout=60)
    if result.returncode != 0:
        print("model: codec_vectors failed: " + result.stderr.strip())
        return 0, 1
    counts = {}
    for name in ("rows.hex", "buffer.hex", "index.hex", "samples.hex", "fifo.hex"):
        with open(os.path.join(folder, name)) as stream:
            counts[name] = sum(1 for _ in stream)
    good = (counts["rows.hex"] == counts["buffer.hex"] and counts["index.hex"] == 4
            and counts["samples.hex"] == 4 * 1920 and counts["fifo.hex"] == 4 * 1920)
    print("model: vector line counts %s %s" % (counts, "ok" if good else "FAIL"))
    return (1, 0) if good else (0, 1)


def reference_decoder(build):
    # Decode vectors of every clip type and lane with the separate Python decoder
    print("model: independent Python decoder on every clip type and lane", flush=True)
    script = os.path.join(MODEL, "tests", "reference_decoder.py")
    passed = failed = 0
    for clip in ("noise", "bars", "zoneplate", "keyshapes", "text", "still", "keygreen", "keyskin"):
        for lane in ("luma", "chroma", "key"):
            folder = os.path.join(build, "reference", "%s_%s" % (clip, lane))
            made = run([os.path.join(build, "codec_vectors"), "--type", clip, "--lane", lane,
                        "--rows", "12", "--field", "1", "--out", folder], timeout=60)
            result = run([sys.executable, script, folder], timeout=120) if made.returncode == 0 else made
            good = result.returncode == 0
            print("model: reference %-16s %s" % (clip + " " + lane, "exact" if good else "FAIL " +
                                                  (result.stdout + result.stderr).strip()[-200:]), flush=True)
            passed += good
            failed += not good

    # The same check with a lag of 3 in the Python decoder must fail
    planted = os.path.join(build, "reference", "reference_lag3.py")
    with open(script) as stream:
        text = stream.read()
    with open(planted, "w") as stream:
        stream.write(text.replace("if n >= 4:\n            context, mapped = pending[n - 4]",
                                  "if n >= 3:\n            context, mapped = pending[n - 3]"))
    result = run([sys.executable, planted, os.path.join(build, "reference", "text_key")], timeout=120)
    caught = result.returncode != 0 and text.count("pending[n - 4]") == 1
    print("model: reference with a lag of 3 %s" % ("fails as it must" if caught else "PASSES: FAIL"))
    passed += caught
    failed += not caught
    return passed, failed


def cxx20_link(build):
    # Build a small program as a Verilator testbench would: C++20, header and both libraries
    print("model: C++20 header and library link", flush=True)
    source = os.path.join(build, "link_check.cpp")
    with open(source, "w") as stream:
        stream.write('#include "clipstore_model.hpp"\n'
                     '#include "clipgen.hpp"\n'
                     'int main() {\n'
                     '    clipstore::ProgramModel model(clipstore::Rate::fields50, nullptr, 4);\n'
                     '    clipstore::ClipSpec spec{clipstore::ClipType::bars, 1, 2, 4};\n'
                     '    auto field = clipstore::encode_field(clipstore::generate_field(spec, 0));\n'
                     '    return model.pending() == 0 && field.row_count == 4 ? 0 : 1;\n'
                     '}\n')
    binary = os.path.join(build, "link_check")
    result = run(["g++", "-std=c++20", "-Wall", "-Wextra", "-Werror", "-I" + MODEL, "-I" + CASES,
                  source, "-o", binary, "-L" + build, "-lclipmodel", "-lclipgen"], timeout=120)
    good = result.returncode == 0 and run([binary], timeout=30).returncode == 0
    print("model: C++20 link %s" % ("ok" if good else "FAIL " + result.stderr.strip()[-300:]))
    return (1, 0) if good else (0, 1)


def load_mutants():
    table = []
    with open(os.path.join(MODEL, "tests", "mutants.txt")) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("@@")]
            if len(fields) == 5:
                fields.append("")
            if len(fields) != 6 or (fields[5] and not fields[5].startswith("equivalent:")):
                raise SystemExit("mutants.txt: cannot parse: " + line)
            table.append(fields)
    return table


COMPILE = ["g++", "-std=c++17", "-O1", "-w"]


def unit_sources(root):
    # Sources of the unit test binary, relative to a checkout root
    names = sorted(name for name in os.listdir(os.path.join(root, "model")) if name.endswith(".cpp"))
    names = ["model/" + name for name in names]
    names += sorted("model/tests/" + name for name in os.listdir(os.path.join(root, "model", "tests"))
                    if name.endswith(".cpp"))
    return names + ["tests/cases/clipgen.cpp"]


def compile_unit(root, source, folder):
    target = os.path.join(folder, source.replace("/", "_") + ".o")
    result = run(COMPILE + ["-I" + os.path.join(root, "model"), "-I" + os.path.join(root, "tests", "cases"),
                            "-c", os.path.join(root, source), "-o", target], timeout=300)
    return target if result.returncode == 0 else None


def build_baseline(build, jobs):
    # Compile every unit test source once, so that a fault in one file rebuilds only that file
    root = os.path.dirname(MODEL)
    folder = os.path.join(build, "mutants", "baseline")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        objects = dict(zip(unit_sources(root), pool.map(lambda source: compile_unit(root, source, folder),
                                                        unit_sources(root))))
    return objects


def mutant(build, row, baseline):
    identifier, file_name, test_filter, original, replacement, _ = row
    folder = os.path.join(build, "mutants", identifier)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(MODEL, os.path.join(folder, "model"),
                    ignore=shutil.ignore_patterns("murphi", "*.o"))
    shutil.copytree(CASES, os.path.join(folder, "tests", "cases"))

    # Plant the fault; a row whose text is gone can't run, which is a failure
    path = os.path.normpath(os.path.join(folder, "model", file_name))
    with open(path) as stream:
        text = stream.read()
    if text.count(original) != 1:
        return identifier, False, "original text found %d times" % text.count(original)
    with open(path, "w") as stream:
        stream.write(text.replace(original, replacement))

    # Rebuild the faulty source, or every source after a header fault
    relative = os.path.relpath(path, folder)
    objects = []
    for source in unit_sources(folder):
        if relative.endswith(".hpp") or source == relative:
            target = compile_unit(folder, source, folder)
            if target is None:
                return identifier, False, "does not build"
            objects.append(target)
        elif baseline.get(source):
            objects.append(baseline[source])
        else:
            return identifier, False, "baseline object of %s is missing" % source
    binary = os.path.join(folder, "unit_tests")
    if run(["g++"] + objects + ["-o", binary], timeout=300).returncode != 0:
        return identifier, False, "does not link"

    # Every test named in the row must fail on its own
    missed = []
    for name in [name.strip() for name in test_filter.split(",")]:
        try:
            result = run([binary, name], timeout=60)
        except subprocess.TimeoutExpired:
            missed.append(name + " (timed out)")
            continue
        match = TALLY.search(result.stdout)
        if not (result.returncode != 0 and match is not None and int(match.group(2)) > 0):
            missed.append(name)
    if missed:
        return identifier, False, "not caught by " + ", ".join(missed)
    return identifier, True, "caught by " + test_filter


def mutants(build, jobs):
    print("model: planted faults", flush=True)
    passed = failed = 0
    table = load_mutants()
    baseline = build_baseline(build, jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(mutant, build, row, baseline) for row in table]
        for row, future in zip(table, futures):
            identifier, killed, detail = future.result()
            if row[5]:
                # An equivalent fault stays listed and must still survive
                print("model: fault %-20s %s, not counted (%s)" %
                      (identifier, "killed" if killed else "survived", row[5]), flush=True)
                continue
            print("model: fault %-20s %s  %s" % (identifier, "killed" if killed else "SURVIVED", detail),
                  flush=True)
            passed += killed
            failed += not killed
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=max(1, min(15, os.cpu_count() or 1)))
    parser.add_argument("--skip-mutants", action="store_true")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    start = time.time()

    passed = failed = 0
    steps = [unit_tests, tool_round_trip, vectors, reference_decoder, cxx20_link]
    for step in steps:
        step_passed, step_failed = step(build)
        passed += step_passed
        failed += step_failed
    if arguments.skip_mutants:
        print("model: planted faults skipped on request")
    else:
        step_passed, step_failed = mutants(build, arguments.jobs)
        passed += step_passed
        failed += step_failed

    print("model: all steps took %.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
