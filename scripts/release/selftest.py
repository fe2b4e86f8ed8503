#!/usr/bin/env python3
# Release checks against inputs that must pass or fail
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, os.environ.get("BUILD", "build"), "release", "selftest")
CLOCKS = {"pixel_clk": 74.25, "memory_clk": 125.0, "decode_clk": 90.0}


def write_seed(directory, achieved=None, hold=0, status=0, closed=True, report=True):
    """Write one seed directory as nextpnr would leave it."""
    os.makedirs(directory, exist_ok=True)
    achieved = achieved or {}
    with open(os.path.join(directory, "status"), "w") as handle:
        handle.write(f"{status}\n")
    with open(os.path.join(directory, "nextpnr.log"), "w") as handle:
        handle.write("Info: Program started\n")
        if hold:
            handle.write(f"Info: {hold} Hold/min time violations (showing 10 worst paths):\n")
        if closed:
            handle.write(f"1 warning, {1 if hold else 0} errors\n\nInfo: Program finished normally.\n")
    if report:
        fmax = {f"$glbnet${name}": {"achieved": achieved.get(name, target * 1.2), "constraint": target}
                for name, target in CLOCKS.items()}
        with open(os.path.join(directory, "report.json"), "w") as handle:
            json.dump({"fmax": fmax}, handle)


def summary(case, seeds):
    """Run the timing summary on a set of seeds and return its exit status."""
    base = os.path.join(WORK, case)
    shutil.rmtree(base, ignore_errors=True)
    for seed, settings in seeds.items():
        write_seed(os.path.join(base, f"seed{seed}"), **settings)
    command = [sys.executable, os.path.join(ROOT, "scripts/release/timing_summary.py"), "--committed", "1",
               "--clocks", ",".join(CLOCKS)] + [os.path.join(base, f"seed{seed}") for seed in seeds]
    return subprocess.run(command, capture_output=True, text=True).returncode


def coverage(case, hits):
    """Run the coverage check on a made-up coverage file and return its exit status."""
    base = os.path.join(WORK, case)
    os.makedirs(base, exist_ok=True)
    path = os.path.join(base, "coverage.dat")
    with open(path, "w") as handle:
        handle.write("# SystemC::Coverage-3\n")
        for line, count in enumerate(hits, 1):
            handle.write(f"C '\x01f\x02rtl/unit.sv\x01l\x02{line}\x01page\x02v_line/unit\x01o\x02block\x01h\x02top.unit' {count}\n")
        if case == "coverage unparsed":
            handle.write("C broken\n")
    sources = ["rtl/unit.sv"]
    if case == "coverage file left out":
        sources.append(os.path.join(base, "left_out.sv"))
        with open(sources[-1], "w") as handle:
            handle.write("module left_out (input logic clk, output logic q);\n    always_ff @(posedge clk) q <= !q;\nendmodule\n")
    command = [sys.executable, os.path.join(ROOT, "scripts/release/line_coverage.py"), path, "--minimum", "90"] + sources
    return subprocess.run(command, capture_output=True, text=True).returncode


def write_netlist(path, cells):
    """Write a routed netlist of flip-flops and LUTs, each given as (type, clock, inputs, src)."""
    bits = {name: index + 10 for index, name in enumerate(cells)}
    clocks = {clock: index + 1000 for index, clock in enumerate(sorted({cell[1] for cell in cells.values() if cell[1]}))}
    module = {"cells": {}, "netnames": {clock: {"bits": [bit]} for clock, bit in clocks.items()}}
    for name, (kind, clock, inputs, src) in cells.items():
        output = "Q" if kind == "TRELLIS_FF" else "F"
        connections = {output: [bits[name]]}
        directions = {output: "output"}
        if clock:
            connections["CLK"] = [clocks[clock]]
            directions["CLK"] = "input"
        for port, driver in zip("ABCD" if kind == "TRELLIS_COMB" else ["M"], inputs):
            connections[port] = [bits[driver]] if driver in bits else []
            directions[port] = "input"
        module["cells"][name] = {"type": kind, "parameters": {}, "attributes": {"src": src},
                                 "port_directions": directions, "connections": connections}
    with open(path, "w") as handle:
        json.dump({"modules": {"top": module}}, handle)


def crossings(case, sclk_arrival=None, toggle_delay=1.0, arrival=True):
    """Run the crossing check on a made-up fixed-phase transfer and return its exit status."""
    base = os.path.join(WORK, case)
    os.makedirs(base, exist_ok=True)
    net = {"driver": "toggle", "event": "posedge $glbnet$pixel_clk", "net": "toggle", "port": "Q",
           "endpoints": [{"cell": "sampler", "port": "M", "event": "posedge $glbnet$left_sclk",
                          "delay": [toggle_delay, toggle_delay]}]}
    with open(os.path.join(base, "report.json"), "w") as handle:
        json.dump({"detailed_net_timings": [net]}, handle)
    with open(os.path.join(base, "crossings.tsv"), "w") as handle:
        handle.write("source\tdestination\tcell\tkind\tbound\tminimum\n")
        handle.write("pixel_clk\tleft_sclk\tsampler\tfixed phase\t3.37\t0\n")
    clocks = {"pixel_clk": {"cells": {"toggle": 0.2}}}
    if sclk_arrival is not None:
        clocks["left_sclk"] = {"cells": {"sampler": sclk_arrival}}
    with open(os.path.join(base, "arrival.json"), "w") as handle:
        json.dump({"clocks": clocks}, handle)
    write_netlist(os.path.join(base, "routed.json"), {"toggle": ("TRELLIS_FF", "pixel_clk", [], ""),
                                                      "sampler": ("TRELLIS_FF", "left_sclk", ["toggle"], "")})
    command = [sys.executable, os.path.join(ROOT, "scripts/check_crossings.py"),
               os.path.join(base, "report.json"), os.path.join(base, "crossings.tsv"),
               "--netlist", os.path.join(base, "routed.json")]
    if arrival:
        command += ["--clock-arrival", os.path.join(base, "arrival.json")]
    return subprocess.run(command, capture_output=True, text=True).returncode


def crossing_list(case, catch_all=False, unlisted=False, committed=False, request=None, new_load=False):
    """Run the crossing check on the committed list or a made-up one and return its exit status."""
    base = os.path.join(WORK, case)
    os.makedirs(base, exist_ok=True)
    listed = os.path.join(ROOT, "constraints/crossings.tsv")
    if committed:
        command = [sys.executable, os.path.join(ROOT, "scripts/check_crossings.py"), "--list-only", listed]
        return subprocess.run(command, capture_output=True, text=True).returncode
    path = os.path.join(base, "crossings.tsv")
    with open(os.path.join(base, "capture.sv"), "w") as handle:
        handle.write("always_ff @(posedge clk_memory)\n    status_memory <= status_holding;\n")
    with open(path, "w") as handle:
        handle.write("source\tdestination\tlaunch\tcell\tkind\tbound\tminimum\n")
        handle.write("pixel_clk\tmemory_clk\t-\tcore\\.deadlines\\.line_meta\tgray pointer\tperiod\t-\n")
        if catch_all:
            handle.write("pixel_clk\tmemory_clk\t-\t^(?!core\\.video\\.settings_holding)core\\.\tholding register\tperiod\t-\n")
        if request == "listed":
            handle.write("memory_clk\tdecode_clk\tclocks\\.decode_sync\\.async_reset\tclocks\\.decode_sync\\.chain"
                         "\treset\tperiod\t-\n")
        if new_load:
            handle.write("pixel_clk\tmemory_clk\tcore\\.registers\\.status_holding"
                         "\tblock:capture.sv:status_memory <= status_holding;\tholding register\tperiod\t-\n")
    capture = os.path.join(base, "capture.sv") + ":1.1"
    cells = {"core.timing.line_gray": ("TRELLIS_FF", "pixel_clk", [], ""),
             "core.deadlines.line_meta_TRELLIS_FF_Q": ("TRELLIS_FF", "memory_clk", ["core.timing.line_gray"], "")}
    endpoints = [("core.timing.line_gray", "core.deadlines.line_meta_TRELLIS_FF_Q", "M", "pixel_clk", 1.4)]
    if unlisted:
        cells["core.registers.status_memory_TRELLIS_FF_Q"] = ("TRELLIS_FF", "memory_clk", ["core.timing.line_gray"], "")
        endpoints.append(("core.timing.line_gray", "core.registers.status_memory_TRELLIS_FF_Q", "M", "pixel_clk", 1.9))

    # A reset request from the memory domain passes a LUT beside the PLL lock, which nextpnr reports as asynchronous
    if request:
        cells["clocks.request_q"] = ("TRELLIS_FF", "memory_clk", [], "")
        cells["system_pll"] = ("EHXPLLL", None, [], "")
        cells["clocks.decode_sync.async_reset_LUT4_Z"] = ("TRELLIS_COMB", None, ["clocks.request_q", "system_pll"], "")
        cells["clocks.decode_sync.chain_TRELLIS_FF_Q"] = ("TRELLIS_FF", "decode_clk", [], "")
        endpoints.append(("clocks.decode_sync.async_reset_LUT4_Z", "clocks.decode_sync.chain_TRELLIS_FF_Q", "LSR",
                          None, 3.2))

    # The holding register feeds its capture block and one register outside it
    if new_load:
        cells["core.registers.status_holding_TRELLIS_FF_Q"] = ("TRELLIS_FF", "pixel_clk", [], "")
        cells["led_TRELLIS_FF_Q"] = ("TRELLIS_FF", "memory_clk", ["core.registers.status_holding_TRELLIS_FF_Q"], capture)
        cells["core.leds.holdover_TRELLIS_FF_Q"] = ("TRELLIS_FF", "memory_clk",
                                                    ["core.registers.status_holding_TRELLIS_FF_Q"], "rtl/status_leds.sv:40.5")
        for cell, delay in (("led_TRELLIS_FF_Q", 1.2), ("core.leds.holdover_TRELLIS_FF_Q", 1.6)):
            endpoints.append(("core.registers.status_holding_TRELLIS_FF_Q", cell, "M", "pixel_clk", delay))
    write_netlist(os.path.join(base, "routed.json"), cells)
    nets = [{"driver": driver, "event": f"posedge $glbnet${launch}" if launch else "<async>", "net": driver,
             "port": "Q" if cells[driver][0] == "TRELLIS_FF" else "F",
             "endpoints": [{"cell": cell, "port": port, "event": f"posedge $glbnet${cells[cell][1]}",
                            "delay": [delay, delay]}]}
            for driver, cell, port, launch, delay in endpoints]
    with open(os.path.join(base, "report.json"), "w") as handle:
        json.dump({"detailed_net_timings": nets}, handle)
    command = [sys.executable, os.path.join(ROOT, "scripts/check_crossings.py"), os.path.join(base, "report.json"), path,
               "--netlist", os.path.join(base, "routed.json")]
    return subprocess.run(command, capture_output=True, text=True).returncode


def main():
    good = {}
    cases = [
        ("every seed meets timing", summary("pass", {1: good, 2: good, 3: good, 4: good}), 0),
        ("committed seed and one other pass", summary("two pass", {1: good, 2: {"achieved": {"memory_clk": 120.0}},
                                                                   3: good, 4: {"status": 1}}), 0),
        ("committed seed below target", summary("slow", {1: {"achieved": {"memory_clk": 124.9}, "status": 1},
                                                         2: good, 3: good, 4: good}), 1),
        ("only the committed seed passes", summary("alone", {1: good, 2: {"hold": 3, "status": 1},
                                                             3: {"closed": False}, 4: {"report": False}}), 1),
        ("hold violation on the committed seed", summary("hold", {1: {"hold": 1, "status": 1}, 2: good}), 1),
        ("committed log cut off", summary("cut", {1: {"closed": False}, 2: good}), 1),
        ("committed seed stopped by the time-out", summary("timeout", {1: {"status": 124, "closed": False,
                                                                         "report": False}, 2: good}), 1),
        ("one other seed stopped by the time-out", summary("other timeout", {1: good, 2: {"status": 124,
                                                                                       "closed": False}, 3: good}), 0),
        ("committed report missing", summary("missing", {1: {"report": False}, 2: good}), 1),
        ("coverage above 90%", coverage("coverage pass", [1] * 19 + [0]), 0),
        ("coverage below 90%", coverage("coverage low", [1] * 17 + [0] * 3), 1),
        ("coverage file with an unparsed line", coverage("coverage unparsed", [1] * 20), 1),
        ("RTL file with a process and no coverage points", coverage("coverage file left out", [1] * 20), 1),
        ("fixed-phase transfer inside its window", crossings("crossing pass", sclk_arrival=0.2), 0),
        ("fixed-phase transfer ahead of a late SCLK edge", crossings("crossing skew", sclk_arrival=1.0), 1),
        ("fixed-phase transfer with no arrival times", crossings("crossing no file", arrival=False), 1),
        ("fixed-phase transfer with no SCLK arrival", crossings("crossing no clock"), 1),
        ("committed crossing list, no row takes any endpoint", crossing_list("crossing list", committed=True), 0),
        ("pixel-to-memory endpoint that its row names", crossing_list("crossing named"), 0),
        ("crossing list with a catch-all pixel-to-memory row", crossing_list("crossing catch-all", catch_all=True), 1),
        ("pixel-to-memory endpoint that no row names", crossing_list("crossing unlisted", unlisted=True), 1),
        ("reset request through a LUT that nextpnr reports as asynchronous, no row",
         crossing_list("crossing request", request="unlisted"), 1),
        ("reset request through a LUT that nextpnr reports as asynchronous, with its row",
         crossing_list("crossing request listed", request="listed"), 0),
        ("new load of a holding register outside its capture block", crossing_list("crossing load", new_load=True), 1),
    ]

    # Report each case
    failures = 0
    for name, status, expected in cases:
        verdict = "ok" if (status == 0) == (expected == 0) else "WRONG"
        if verdict != "ok":
            failures += 1
        print(f"release-selftest: {name}: exit status {status}, expected {'pass' if expected == 0 else 'fail'}, {verdict}")
    if failures:
        print(f"release-selftest: FAIL, {failures} cases decided wrongly")
        return 1
    print(f"release-selftest: PASS, all {len(cases)} cases decided as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
