#!/usr/bin/env python3
"""Add up link unit bench logs against the known misses."""
import argparse
import pathlib
import re
import sys


def read_misses(path):
    misses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3:
            sys.exit(f"link-tally: {path}:{number}: expected test | check | reason")
        misses.append({"test": fields[0], "check": re.compile(fields[1]), "reason": fields[2], "seen": False})
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--misses", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    misses = read_misses(pathlib.Path(args.misses))
    passed = failed = listed = 0
    ran = set()

    # Take each test's result and its failed checks
    for log in map(pathlib.Path, args.logs):
        text = log.read_text(errors="replace") if log.exists() else ""
        if not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
            print(f"link-tally: FAIL {log.name} ended without a tally")
            failed += 1
            continue
        test = None
        checks = []
        for line in text.splitlines():
            start = re.match(r"^link: (\w+)$", line)
            end = re.match(r"^link: (\w+) (passed|FAILED)$", line)
            if start:
                test, checks = start.group(1), []
            elif end and end.group(1) == test:
                ran.add(test)
                if end.group(2) == "passed":
                    passed += 1
                    continue
                unlisted = []
                for check in checks:
                    hits = [miss for miss in misses if miss["test"] == test and miss["check"].search(check)]
                    for miss in hits:
                        miss["seen"] = True
                    if hits:
                        print(f"link-tally: {test}: listed miss: {check}")
                    else:
                        unlisted.append(check)
                if unlisted or not checks:
                    for check in unlisted or ["(no failed check printed)"]:
                        print(f"link-tally: FAIL {test}: {check}")
                    failed += 1
                else:
                    listed += 1
            elif test and re.match(r"^ {4}\S.*\sFAILED$", line):
                checks.append(line.strip()[:-len("FAILED")].strip())

    # Make a listed miss that now passes leave the list
    for miss in misses:
        if miss["test"] in ran and not miss["seen"]:
            print(f"link-tally: FAIL {miss['test']}: listed miss no longer fails, remove it: {miss['check'].pattern}")
            failed += 1

    print(f"link-tally: {passed} passed, {listed} listed misses, {failed} failed")
    if passed + listed == 0:
        print("link-tally: FAIL no test ran")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
