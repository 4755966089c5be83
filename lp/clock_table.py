#!/usr/bin/env python3
# ============================================================================
# clock_table.py : per-pin table of the macro clock check
# ============================================================================
# Reads the MACRO CLOCK lines that lp/macro_clock_check.sv prints at the end
# of a run, prints one row per macro clock pin and judges them. Every one of
# the 16 pins must be there once: clk of four 256x128 SRAMs, rclk and wclk of
# six 128x64 register files. A pin passes when its edges equal its open
# cycles (enable or scan_en high) and it has no edge, race or shift error.
#
# Without --expect every pin must pass. With --expect PATTERN=KIND,... the
# pins that match a pattern must fail with at least the kinds named (count,
# edge, race, shift) and all others must pass, for the failing twins.
import argparse
import fnmatch
import re
import sys

PINS = {"clk": 4, "rclk": 6, "wclk": 6}
KINDS = ("count", "edge", "race", "shift")

LINE = re.compile(
    r"^MACRO CLOCK (?P<path>.+) (?P<pin>r?w?clk) edges (?P<edges>\d+) enabled (?P<enabled>\d+)"
    r" test_open (?P<test_open>\d+) cycles (?P<cycles>\d+) unknown (?P<unknown>\d+) duty (?P<duty>[0-9.]+)"
    r" edge_errors (?P<edge>\d+) race_errors (?P<race>\d+) shift_errors (?P<shift>\d+) (?P<verdict>PASS|FAIL)$")


def short_name(path, pin):
    # Path below the design's instance, without the escapes of netlist names.
    # A flat netlist keeps the hierarchy as slashes inside one escaped name.
    path = path.replace("\\", "").replace(" ", "")
    path = re.sub(r"^.*?\.dut\.", "", path).replace("/", ".")
    return f"{path}/{pin}"


def read_pins(log):
    pins = {}
    bench = None
    burst = None
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line in ("BENCH PASS",) or line.startswith("BENCH FAIL "):
            bench = "BENCH PASS" if line == "BENCH PASS" else "BENCH FAIL"
        found = re.match(r"^SHIFT BURST (\d+) cycles", line)
        if found:
            burst = int(found.group(1))
        if not line.startswith("MACRO CLOCK "):
            continue
        found = LINE.match(line)
        if not found:
            sys.exit(f"FAIL clock-table: line not understood: {line}")
        row = {key: found.group(key) for key in ("path", "pin", "verdict")}
        for key in ("edges", "enabled", "test_open", "cycles", "unknown", "edge", "race", "shift"):
            row[key] = int(found.group(key))
        name = short_name(row["path"], row["pin"])
        if name in pins:
            sys.exit(f"FAIL clock-table: {name} reported twice")
        row["name"] = name
        row["kinds"] = [kind for kind in KINDS
                        if (kind == "count" and row["edges"] != row["enabled"] + row["test_open"])
                        or (kind != "count" and row[kind] > 0)]
        pins[name] = row
    return pins, bench, burst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the run")
    parser.add_argument("--tsv", help="write pin, edges, enabled cycles, cycles and duty here")
    parser.add_argument("--burst", action="store_true",
                        help="a shift burst run: every pin opened by scan_en alone for the burst's cycles")
    parser.add_argument("--enabled-as", metavar="TSV",
                        help="enabled cycles of every pin equal to those of this table")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN=KIND,...",
                        help="pins that must fail, and how")
    args = parser.parse_args()

    pins, bench, burst = read_pins(args.log)
    problems = []

    # Every pin once
    for pin, count in PINS.items():
        found = sum(1 for row in pins.values() if row["pin"] == pin)
        if found != count:
            problems.append(f"{found} {pin} pins reported, expected {count}")

    # Table
    print(f"{'pin':<34} {'edges':>7} {'enabled':>8} {'test':>5} {'cycles':>8} {'duty':>7}  result")
    for name in sorted(pins):
        row = pins[name]
        duty = row["enabled"] / row["cycles"] if row["cycles"] else 0.0
        result = "PASS" if not row["kinds"] else "FAIL " + ",".join(row["kinds"])
        print(f"{name:<34} {row['edges']:>7} {row['enabled']:>8} {row['test_open']:>5} {row['cycles']:>8} {duty:>7.4f}  {result}")
        if row["cycles"] == 0 or row["edges"] == 0:
            problems.append(f"{name}: no cycle judged or no edge seen, so nothing was checked")
        if (row["verdict"] == "PASS") != (not row["kinds"]):
            problems.append(f"{name}: the monitor's verdict {row['verdict']} disagrees with its counts")
    print(f"bench: {bench or 'no verdict'}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("pin\tedges\tenabled_cycles\ttest_open_cycles\tcycles\tenable_duty\n")
            for name in sorted(pins):
                row = pins[name]
                duty = row["enabled"] / row["cycles"] if row["cycles"] else 0.0
                out.write(f"{name}\t{row['edges']}\t{row['enabled']}\t{row['test_open']}\t{row['cycles']}\t{duty:.6f}\n")

    # Pins that must fail
    expected = {}
    for item in args.expect:
        pattern, _, kinds = item.partition("=")
        wanted = [kind for kind in kinds.split(",") if kind]
        if not pattern or not wanted or any(kind not in KINDS for kind in wanted):
            sys.exit(f"FAIL clock-table: --expect {item} is not PATTERN=KIND,...")
        matched = [name for name in pins if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            problems.append(f"no pin matches {pattern}")
        for name in matched:
            expected.setdefault(name, set()).update(wanted)

    # Burst: every gate opened for exactly the burst, no other scan_en cycle.
    # A pin that must fail may count its burst cycles as enabled ones.
    if args.burst:
        if burst is None:
            problems.append("no SHIFT BURST line, so scan_en was never raised")
        else:
            for name, row in sorted(pins.items()):
                if name not in expected and row["test_open"] != burst:
                    problems.append(f"{name}: opened by scan_en alone in {row['test_open']} cycles, the burst had {burst}")
    else:
        for name, row in sorted(pins.items()):
            if row["test_open"] != 0:
                problems.append(f"{name}: opened by scan_en in {row['test_open']} cycles of a run without shift")

    # The same accesses as a run without the burst
    if args.enabled_as:
        reference = {}
        for line in open(args.enabled_as).read().splitlines()[1:]:
            fields = line.split("\t")
            reference[fields[0]] = int(fields[2])
        if sorted(reference) != sorted(pins):
            problems.append(f"pins differ from those of {args.enabled_as}")
        for name, row in sorted(pins.items()):
            if name in reference and reference[name] != row["enabled"]:
                problems.append(f"{name}: {row['enabled']} enabled cycles, {reference[name]} in {args.enabled_as}")

    # Failing pins, expected or not
    for name, row in sorted(pins.items()):
        if name in expected:
            missing = sorted(expected[name] - set(row["kinds"]))
            if missing:
                problems.append(f"{name}: expected to fail on {','.join(missing)}, failed on {','.join(row['kinds']) or 'nothing'}")
        elif row["kinds"]:
            problems.append(f"{name}: fails on {','.join(row['kinds'])}")

    for problem in problems:
        print(f"FAIL clock-table: {problem}")
    if problems:
        sys.exit(1)
    failing = sorted(name for name, row in pins.items() if row["kinds"])
    if failing:
        print(f"clock-table: {len(pins)} pins, failing as expected: {' '.join(failing)}")
    else:
        print(f"clock-table: PASS, {len(pins)} pins")


if __name__ == "__main__":
    main()
