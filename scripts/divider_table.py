#!/usr/bin/env python3
# ======================================================================
# divider_table.py
# Divider phase table from the gate-level log
# ======================================================================

import argparse
import re
import sys

DIVIDERS = ["top"] + ["u_lane%d" % k for k in range(8)]

# ======================================================================
# Log
# ======================================================================

LINE_FORMS = {
    "netlist": re.compile(r"netlist (cicely_trk|trk_lane) (\S+)$"),
    "edit":    re.compile(r"edit (\S+)$"),
    "seed":    re.compile(r"seed (\d+)$"),
    "reset":   re.compile(r"reset (\d+) pin ([0-3]) point ([0-3xz]) held (\d+) at (\d+\.\d+)$"),
    "phase":   re.compile(r"phase (\d+) (\d+) (top|u_lane[0-7]) clear ([01xz]) count ([01xz]{2})"
                          r" enable ([01xz]{2}) edge ([01]{2})$"),
    "end":     re.compile(r"end (\d+) resets (\d+) cycles (\d+) dividers$"),
}


def read_log(path):
    header = {"netlist": {}}
    resets = {}
    records = {}
    end = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        if end is not None:
            raise ValueError("%s: line after the end line: %s" % (where, line))
        kind = line.split(" ", 1)[0]
        match = LINE_FORMS[kind].match(line) if kind in LINE_FORMS else None
        if match is None:
            raise ValueError("%s: unparsed line: %s" % (where, line))
        if kind == "netlist":
            header["netlist"][match.group(1)] = match.group(2)
        elif kind in ("edit", "seed"):
            header[kind] = match.group(1)
        elif kind == "reset":
            reset = int(match.group(1))
            if reset in resets:
                raise ValueError("%s: reset %d logged twice" % (where, reset))
            resets[reset] = {"pin": int(match.group(2)), "point": match.group(3),
                             "held": int(match.group(4)), "release_ns": float(match.group(5))}
        elif kind == "phase":
            reset, cycle, divider = int(match.group(1)), int(match.group(2)), match.group(3)
            if reset not in resets:
                raise ValueError("%s: cycle of reset %d before its reset line" % (where, reset))
            key = (reset, cycle, divider)
            if key in records:
                raise ValueError("%s: cycle %d of %s in reset %d logged twice" % (where, cycle, divider, reset))
            records[key] = {"clear": match.group(4), "count": match.group(5),
                            "enable": match.group(6), "edge": match.group(7)}
        else:
            end = [int(group) for group in match.groups()]

    if end is None:
        raise ValueError("%s: no end line, so the simulation stopped early" % path)
    reset_count, cycle_count, divider_count = end
    for name in ("cicely_trk", "trk_lane"):
        if name not in header["netlist"]:
            raise ValueError("%s: no netlist line for %s" % (path, name))
    for name in ("edit", "seed"):
        if name not in header:
            raise ValueError("%s: no %s line" % (path, name))
    if divider_count != len(DIVIDERS):
        raise ValueError("%s: %d dividers logged, not %d" % (path, divider_count, len(DIVIDERS)))
    if reset_count < 1:
        raise ValueError("%s: no reset logged" % path)
    if sorted(resets) != list(range(1, reset_count + 1)):
        raise ValueError("%s: resets %s logged, the end line gives %d" % (path, sorted(resets), reset_count))
    for reset in resets:
        for cycle in range(cycle_count):
            for divider in DIVIDERS:
                if (reset, cycle, divider) not in records:
                    raise ValueError("%s: cycle %d of %s in reset %d missing" % (path, cycle, divider, reset))
    if len(records) != reset_count * cycle_count * len(DIVIDERS):
        raise ValueError("%s: cycles logged beyond the %d of each reset" % (path, cycle_count))
    return header, resets, records, cycle_count


# ======================================================================
# Phase
# ======================================================================

FIELDS = ["clear", "count", "enable", "edge"]


def cycle_name(cycle):
    return "R" if cycle == 0 else "R+%d" % cycle


# Failures of one reset, each a line of text
def judge(reset, records, cycle_count):
    failures = []
    for divider in DIVIDERS:
        unknown = [cycle for cycle in range(cycle_count)
                   if any(c in "xz" for field in FIELDS for c in records[reset, cycle, divider][field])]
        if unknown:
            failures.append("%s unknown in %d cycle%s from %s" % (divider, len(unknown),
                            "" if len(unknown) == 1 else "s", cycle_name(unknown[0])))
    for divider in DIVIDERS[1:]:
        for field in FIELDS:
            apart = [cycle for cycle in range(cycle_count)
                     if records[reset, cycle, divider][field] != records[reset, cycle, "top"][field]]
            if apart:
                first = apart[0]
                failures.append("%s %s differs from the top's in %d cycle%s from %s (%s against %s)"
                                % (divider, field, len(apart), "" if len(apart) == 1 else "s",
                                   cycle_name(first), records[reset, first, divider][field],
                                   records[reset, first, "top"][field]))
    return failures


# ======================================================================
# Table
# ======================================================================

EDGE_MARK = {"00": ".", "10": "h", "01": "q", "11": "b"}


def grouped(characters):
    return " ".join("".join(characters[start:start + 4]) for start in range(0, len(characters), 4))


def count_text(value):
    return "?" if any(c in "xz" for c in value) else str(int(value, 2))


def clear_end(reset, records, divider, cycle_count):
    for cycle in range(cycle_count):
        if records[reset, cycle, divider]["clear"] == "0":
            return cycle_name(cycle)
    return "after " + cycle_name(cycle_count - 1)


def rst_table(header, body):
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(words):
        return "  ".join(word.ljust(width) for word, width in zip(words, widths)).rstrip()

    return [rule, line(header), rule] + [line(words) for words in body] + [rule]


def write_table(path, header, resets, records, cycle_count):
    last = cycle_count - 1
    text = []
    text.append(".. " + "=" * 70)
    text.append(".. divider_table.rst")
    text.append(".. Divider phase after core resets, final netlists")
    text.append(".. " + "=" * 70)
    text.append("")
    text.append(".. This file is generated by scripts/divider_table.py from the log of")
    text.append(".. tb/divider_phase_tb.sv (make divider-phase). Edit those, not this")
    text.append(".. file.")
    text.append("")
    text.append("The run simulated the netlists below, with seed %s." % header["seed"])
    text.append("")
    text.append("- Top: ``%s``" % header["netlist"]["cicely_trk"])
    text.append("- Lanes: ``%s``" % header["netlist"]["trk_lane"])
    if header["edit"] != "none":
        text.append("- Top netlist edited by ``%s``" % header["edit"])
    text.append("")
    for reset in sorted(resets):
        facts = resets[reset]
        text.append("In reset %d the clear reached the top's divider at count %s, and the"
                    % (reset, facts["point"]))
        text.append("pin was released %d core cycles later, at %.1f ns. The dividers"
                    % (facts["held"], facts["release_ns"]))
        text.append("were as given in the following table for cycles R to R+%d." % last)
        text.append("")
        body = []
        for divider in DIVIDERS:
            cycles = [records[reset, cycle, divider] for cycle in range(cycle_count)]
            body.append([divider, clear_end(reset, records, divider, cycle_count),
                         grouped([count_text(record["count"]) for record in cycles]),
                         grouped([EDGE_MARK[record["edge"]] for record in cycles])])
        text.extend(rst_table(["Divider", "Clear ends", "Count", "Gate edges"], body))
        text.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Divider phase table from the gate-level log")
    parser.add_argument("--log", required=True, help="log written by the divider phase bench")
    parser.add_argument("--table", required=True, help="reST table to write")
    options = parser.parse_args()

    try:
        header, resets, records, cycle_count = read_log(options.log)
    except (OSError, ValueError) as error:
        print("FAIL  divider table can't be made: %s" % error)
        return 1

    failed = 0
    for reset in sorted(resets):
        failures = judge(reset, records, cycle_count)
        if resets[reset]["point"] in "xz":
            failures.append("count unknown when the clear came")
        if failures:
            failed += 1
            for failure in failures:
                print("FAIL  reset %d: %s" % (reset, failure))
        else:
            print("PASS  reset %d: clear at count %s, %d dividers in phase in all %d cycles"
                  % (reset, resets[reset]["point"], len(DIVIDERS), cycle_count))

    points = sorted(set(facts["point"] for facts in resets.values()))
    if len(points) < 2:
        failed += 1
        print("FAIL  clear at count %s only, in every reset" % points[0])
    else:
        print("PASS  clear at counts %s" % ", ".join(points))

    write_table(options.table, header, resets, records, cycle_count)
    print("divider table: %d of %d items failed, table in %s" % (failed, len(resets) + 1, options.table))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
