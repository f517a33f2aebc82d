#!/usr/bin/env python3
# ======================================================================
# clock_table.py
# Clock insertion delay and skew table
# ======================================================================

import argparse
import subprocess
import sys

# ======================================================================
# Limits of the specification
# ======================================================================

INSERTION_LIMIT_PS  = {"clk_core": 595.0, "clk_half": 714.0, "clk_qtr": 714.0}
BLOCK_SKEW_LIMIT_PS = 100.0
LANE_SKEW_LIMIT_PS  = 80.0
OFFSET_LIMIT_PS     = 40.0

CLOCKS              = ["clk_core", "clk_half", "clk_qtr"]
CORNERS             = ["slow", "fast"]
LANES               = ["u_lane%d" % k for k in range(8)]


# Arrivals of one corner
def read_arrivals(path):
    sources = {}
    groups = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) >= 3 and words[1] in ("top", "top_parasitics", "lane", "lane_parasitics", "tree"):
                    sources[words[1]] = " ".join(words[2:])
                continue
            if len(words) != 5:
                raise ValueError("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
            clock, partition, sinks, earliest, latest = words
            groups[(clock, partition)] = (int(sinks), float(earliest), float(latest))
    if sources.get("tree") != "1":
        raise ValueError("%s: no clock tree in the timed layouts, so the arrivals are ideal" % path)
    for clock in CLOCKS:
        for partition in ["top"] + LANES:
            if (clock, partition) not in groups:
                raise ValueError("%s: no %s sinks in %s" % (path, clock, partition))
    return sources, groups


# Largest gap between the sinks of two groups
def skew_between(first, second):
    return max(first[2] - second[1], second[2] - first[1])


# ======================================================================
# Figures
# ======================================================================

def figures(arrivals):
    rows = []
    for clock in CLOCKS:
        for partition in ["top"] + LANES:
            row = {"clock": clock, "partition": partition, "checks": []}
            for corner in CORNERS:
                groups = arrivals[corner][1]
                own = groups[(clock, partition)]
                top = groups[(clock, "top")]
                row["sinks"] = own[0]
                row["insertion", corner] = own[2]
                row["spread", corner] = own[2] - own[1]
                row["checks"].append(("insertion", corner, own[2], INSERTION_LIMIT_PS[clock]))
                if partition != "top":
                    row["to_top", corner] = skew_between(own, top)
                    row["checks"].append(("skew within the lane", corner, own[2] - own[1], LANE_SKEW_LIMIT_PS))
                    row["checks"].append(("skew to the top's", corner, row["to_top", corner], BLOCK_SKEW_LIMIT_PS))
                if clock != "clk_core":
                    row["to_core", corner] = skew_between(own, groups[("clk_core", partition)])
                    row["checks"].append(("offset to clk_core", corner, row["to_core", corner], OFFSET_LIMIT_PS))
            rows.append(row)

        row = {"clock": clock, "partition": "block", "checks": []}
        for corner in CORNERS:
            groups = arrivals[corner][1]
            members = [groups[(clock, partition)] for partition in ["top"] + LANES]
            earliest = min(member[1] for member in members)
            latest = max(member[2] for member in members)
            row["sinks"] = sum(member[0] for member in members)
            row["insertion", corner] = latest
            row["spread", corner] = latest - earliest
            row["checks"].append(("skew across the block", corner, latest - earliest, BLOCK_SKEW_LIMIT_PS))
        rows.append(row)
    return rows


# ======================================================================
# Table
# ======================================================================

def cell(row, key, corner):
    value = row.get((key, corner))
    return "" if value is None else "%.1f" % value


def verdict(row):
    return "met" if all(value <= limit for _, _, value, limit in row["checks"]) else "missed"


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


def write_table(path, rows, arrivals):
    header = ["Clock", "Partition", "Sinks",
              "Insertion slow", "Insertion fast",
              "Skew slow", "Skew fast",
              "To top's slow", "To top's fast",
              "To core's slow", "To core's fast", "Limits"]
    body = []
    for row in rows:
        body.append([row["clock"], row["partition"], str(row["sinks"]),
                     cell(row, "insertion", "slow"), cell(row, "insertion", "fast"),
                     cell(row, "spread", "slow"), cell(row, "spread", "fast"),
                     cell(row, "to_top", "slow"), cell(row, "to_top", "fast"),
                     cell(row, "to_core", "slow"), cell(row, "to_core", "fast"),
                     verdict(row)])
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(words):
        return "  ".join(word.ljust(width) for word, width in zip(words, widths)).rstrip()

    slow_sources = arrivals["slow"][0]
    text = []
    text.append(".. " + "=" * 70)
    text.append(".. clock_table.rst")
    text.append(".. Clock insertion delay and skew at both corners")
    text.append(".. " + "=" * 70)
    text.append("")
    text.append(".. This file is generated by scripts/clock_table.py from the flat")
    text.append(".. timing of scripts/flat_timing.tcl (make clock-table). Edit those")
    text.append(".. scripts, not this file.")
    text.append("")
    text.append("Clock insertion delay and skew")
    text.append("==============================")
    text.append("")
    text.append("The table gives, for each partition and clock, the number of register")
    text.append("and SRAM clock pins, the latest arrival from the ``clk_core`` pin")
    text.append("(insertion delay) and the spread of arrivals within the partition, in")
    text.append("ps. For a lane, the skew to the top's sinks of the same clock is given")
    text.append("too. The block rows give each clock's spread over the top and all")
    text.append("lanes. Each arrival is the mean of the early and late arrival, so the")
    text.append("5% derates are left out. The limits are the specification's: insertion")
    text.append("at most 595 ps for ``clk_core`` and 714 ps for ``clk_half`` and")
    text.append("``clk_qtr``, skew at most 100 ps across the block and to the top's")
    text.append("clocks, at most 80 ps within a lane, and at most 40 ps between the")
    text.append("core and divided sinks of one partition (the core-to-divided offset,")
    text.append("given in the rows of ``clk_half`` and ``clk_qtr``).")
    text.append("")
    text.append("The figures come from the flat timing in the functional mode, made")
    text.append("in a checkout of commit ``%s``. The views were taken as follows." % commit())
    text.append("")
    for name, key in (("Top", "top"), ("Lanes", "lane")):
        text.append("- %s: ``%s``, %s parasitics"
                    % (name, slow_sources.get(key, "unknown"), slow_sources.get(key + "_parasitics", "unknown")))
    text.append("")
    text.append(rule)
    text.append(line(header))
    text.append(rule)
    for words in body:
        text.append(line(words))
    text.append(rule)
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew table")
    parser.add_argument("--slow", required=True, help="arrivals of the slow corner")
    parser.add_argument("--fast", required=True, help="arrivals of the fast corner")
    parser.add_argument("--table", required=True, help="reST table to write")
    options = parser.parse_args()

    try:
        arrivals = {"slow": read_arrivals(options.slow), "fast": read_arrivals(options.fast)}
    except (OSError, ValueError) as error:
        print("FAIL  clock table can't be made: %s" % error)
        return 1

    rows = figures(arrivals)
    failures = 0
    for row in rows:
        for name, corner, value, limit in row["checks"]:
            passed = value <= limit
            failures += 0 if passed else 1
            print("%s  %-8s %-8s %-22s %-4s %7.1f ps (limit %.0f)"
                  % ("PASS" if passed else "FAIL", row["clock"], row["partition"], name, corner, value, limit))

    write_table(options.table, rows, arrivals)
    print("clock table: %d of %d items failed, table in %s"
          % (failures, sum(len(row["checks"]) for row in rows), options.table))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
