#!/usr/bin/env python3
# ======================================================================
# power_breakdown.py
# Power breakdown tables of the lane and the top
# ======================================================================

import argparse
import json
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


# ======================================================================
# Activity
# ======================================================================
# The simulator's SAIF holds nets only, scope by scope. Each wanted scope
# becomes one file of net, transitions per second and share at 1.

SAIF_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def saif_tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)


def read_saif(path, wanted):
    with open_input(path) as stream:
        text = stream.read()
    tokens = saif_tokens(text)
    duration = None
    unit = None
    nets = {scope: [] for scope in wanted}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            if not stack:
                fail("%s: unbalanced parenthesis at token %d" % (path, position))
            stack.pop()
            position += 1
            continue
        if token != "(":
            fail("%s: unexpected token %r at token %d" % (path, token, position))
        keyword = tokens[position + 1]
        if keyword == "TIMESCALE":
            unit = float(tokens[position + 2]) * SAIF_UNITS[tokens[position + 3]]
            position += 5
            continue
        if keyword == "DURATION":
            duration = float(tokens[position + 2])
            position += 4
            continue
        if keyword in ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "VERSION",
                       "DATE", "VENDOR"):
            end = tokens.index(")", position)
            position = end + 1
            continue
        if keyword == "INSTANCE":
            stack.append(("INSTANCE", tokens[position + 2]))
            position += 3
            continue
        if keyword in ("SAIFILE", "NET", "PORT"):
            stack.append((keyword, None))
            position += 2
            continue
        if not stack or stack[-1][0] not in ("NET", "PORT"):
            fail("%s: unexpected entry %r at token %d" % (path, keyword, position))
        name = keyword.replace("\\", "")
        values = {}
        position += 2
        while tokens[position] == "(":
            field, value, close = tokens[position + 1:position + 4]
            if close != ")":
                fail("%s: unreadable value of net %s" % (path, name))
            values[field] = float(value)
            position += 4
        if tokens[position] != ")":
            fail("%s: unreadable entry of net %s" % (path, name))
        position += 1
        for field in ("T0", "T1", "TC"):
            if field not in values:
                fail("%s: net %s has no %s" % (path, name, field))
        scope = "/".join(entry[1] for entry in stack if entry[0] == "INSTANCE").replace("\\", "")
        if scope in nets:
            nets[scope].append((name, values))
    if stack:
        fail("%s: ends inside %s" % (path, stack[-1][0]))
    if duration is None or unit is None:
        fail("%s: no DURATION or TIMESCALE" % path)
    for scope, found in nets.items():
        if not found:
            fail("%s: no nets in scope %s" % (path, scope))
    return duration * unit, nets


def command_activity(args):
    scopes = [pair.split("=", 1) for pair in args.scope]
    seconds, nets = read_saif(args.saif, [scope for scope, _ in scopes])
    for scope, out in scopes:
        with open(out, "w") as stream:
            stream.write("# %s, scope %s, %.1f ns\n" % (args.saif, scope, seconds * 1e9))
            for name, values in nets[scope]:
                held = values["T0"] + values["T1"]
                duty = values["T1"] / held if held > 0 else 0.0
                stream.write("%s\t%.6g\t%.6g\n" % (name, values["TC"] / seconds, duty))
        print("activity of %s: %d nets over %.1f ns, %s" % (scope, len(nets[scope]), seconds * 1e9, out))


# ======================================================================
# Netlists
# ======================================================================
# The netlists are those that the layout tool writes: one module, one
# cell instance a statement, connections by pin name.

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.cells = {}
        with open_input(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        found = re.search(r"\bmodule\s+(\S+)", text)
        if not found:
            fail("%s: no module" % path)
        self.module = found.group(1)
        body = text[found.end():]
        for statement in re.split(r";", body):
            words = statement.split()
            if not words or words[0] in ("input", "output", "inout", "wire", "assign", "endmodule",
                                         "reg", "supply0", "supply1"):
                continue
            if words[0].startswith("(") or words[0] == "endmodule":
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail("%s: unreadable statement: %s" % (path, " ".join(words)[:120]))
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                else:
                    pins[pin] = net.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, pins)
        if not self.cells:
            fail("%s: no cells" % path)

    def registers(self):
        for name, (master, pins) in self.cells.items():
            if REGISTER_MASTER.match(master):
                yield name, master


def register_group(name):
    bare = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", bare)


# ======================================================================
# Update monitor
# ======================================================================
# A monitor beside the bench counts, for every register group of the
# netlists, the core cycles after which its value differs from the one
# before, and the cycles in which each lane's band-channels run.

MONITOR_WIDTH = 1024


def command_monitor(args):
    groups = []
    for pair in args.netlist:
        path, scope = pair.split("=", 1)
        netlist = Netlist(path)
        counts = defaultdict(int)
        for name, _ in netlist.registers():
            counts[register_group(name)] += 1
        for group in sorted(counts):
            groups.append((scope, group, counts[group]))
    clock = args.clock
    lines = ["`timescale 1ps/1ps", "", "module power_update_monitor;", ""]
    lines.append("  longint unsigned cycles = 0;")
    lines.append("  always @(posedge %s) cycles++;" % clock)
    lines.append("")
    lines.append("  time all_running = 0;")
    lines.append("  always @(posedge %s) if (all_running == 0 && %s.u_lane0.run_state === 4'b1111) all_running = $time;"
                 % (clock, args.top_scope))
    lines.append("")
    for index, (scope, group, flops) in enumerate(groups):
        lines.append("  logic [%d:0] last_%d;" % (MONITOR_WIDTH - 1, index))
        lines.append("  longint unsigned changes_%d = 0;" % index)
        lines.append("  always @(posedge %s) begin" % clock)
        lines.append("    if (%d'(%s.%s) !== last_%d) changes_%d++;" % (MONITOR_WIDTH, scope, group, index, index))
        lines.append("    last_%d = %d'(%s.%s);" % (index, MONITOR_WIDTH, scope, group))
        lines.append("  end")
    for lane in range(args.lanes):
        for band in range(4):
            name = "run_%d_%d" % (lane, band)
            lines.append("  longint unsigned %s = 0;" % name)
            lines.append("  always @(posedge %s) if (%s.u_lane%d.run_state[%d] === 1'b1) %s++;"
                         % (clock, args.top_scope, lane, band, name))
    lines.append("")
    lines.append("  final begin")
    for index, (scope, group, flops) in enumerate(groups):
        lines.append('    $display("UPDATES %s %s %d %%0d", changes_%d);' % (scope, group, flops, index))
    for lane in range(args.lanes):
        for band in range(4):
            lines.append('    $display("RUNNING u_lane%d %d %%0d", run_%d_%d);' % (lane, band, lane, band))
    lines.append('    $display("ALL RUNNING u_lane0 %0d", all_running);')
    lines.append('    $display("UPDATE CYCLES %0d", cycles);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(args.out, "w") as stream:
        stream.write("// Generated by scripts/power_breakdown.py monitor from %s\n"
                     % ", ".join(pair.split("=", 1)[0] for pair in args.netlist))
        stream.write("\n".join(lines) + "\n")
    print("update monitor: %d register groups, %s" % (len(groups), args.out))


# ======================================================================
# Reports of the power sessions
# ======================================================================

CATEGORIES = ["clock buffers", "clock gates", "clock wires", "register clock pins", "register data",
              "register outputs", "combinational", "SRAM", "leakage"]


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        fail("%s:%d: not a number: %r" % (path, line_number, text))


def read_instances(path):
    instances = {}
    header = "instance\tmaster\tkind\tdomain\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
    ended = None
    with open_input(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if line == header:
            continue
        found = re.match(r"^end of (\d+) instances$", line)
        if found:
            ended = int(found.group(1))
            continue
        fields = line.split("\t")
        if len(fields) != 8 or ended is not None:
            fail("%s:%d: unreadable line: %s" % (path, line_number, line[:120]))
        name, master, kind, domain = fields[:4]
        if kind not in ("register", "gate", "tree", "buffer", "inverter", "comb", "macro"):
            fail("%s:%d: unknown kind %s" % (path, line_number, kind))
        internal, switching, leakage = (number(path, line_number, text) for text in fields[4:7])
        clock_pin = None if fields[7] == "-" else number(path, line_number, fields[7])
        if kind == "register" and clock_pin is None:
            fail("%s:%d: register without its clock pin power" % (path, line_number))
        instances[name] = dict(master=master, kind=kind, domain=domain, internal=internal,
                               switching=switching, leakage=leakage, clock_pin=clock_pin)
    if ended is None:
        fail("%s: ends without its closing line" % path)
    if ended != len(instances):
        fail("%s: %d instances read, the closing line counts %d" % (path, len(instances), ended))
    return instances


def read_clock_tree(path):
    nets, cells, clocks, others = {}, {}, {}, []
    section = None
    ended = False
    with open_input(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if line == "net\tdomain\tcapacitance_ff\twire_ff":
                section = "nets"
                continue
            if line == "cell\tdomain\tmaster":
                section = "cells"
                continue
            if line == "clock\tsinks\tearliest_ps\tlatest_ps":
                section = "clocks"
                continue
            if line.startswith("other loads\t"):
                section = "others"
                continue
            if line == "end of clock tree":
                ended = True
                continue
            fields = line.split("\t")
            if section == "nets" and len(fields) == 4:
                nets[fields[0]] = (fields[1], number(path, line_number, fields[2]),
                                   number(path, line_number, fields[3]))
            elif section == "cells" and len(fields) == 3:
                cells[fields[0]] = (fields[1], fields[2])
            elif section == "clocks" and len(fields) == 4:
                clocks[fields[0]] = (int(number(path, line_number, fields[1])),
                                     number(path, line_number, fields[2]), number(path, line_number, fields[3]))
            elif section == "others" and len(fields) == 2 and fields[0] == "other":
                others.append(fields[1])
            else:
                fail("%s:%d: unreadable line: %s" % (path, line_number, line[:120]))
    if not ended:
        fail("%s: ends without its closing line" % path)
    return dict(nets=nets, cells=cells, clocks=clocks, others=others)


def read_scopes(path):
    scopes = defaultdict(dict)
    ended = False
    with open_input(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line == "scope\tkind\tinternal_w\tswitching_w\tleakage_w":
                continue
            if line == "end of scopes":
                ended = True
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                fail("%s:%d: unreadable line: %s" % (path, line_number, line[:120]))
            scopes[fields[0]][fields[1]] = [number(path, line_number, text) for text in fields[2:]]
    if not ended:
        fail("%s: ends without its closing line" % path)
    return scopes


def read_updates(path, cycles_expected=None):
    updates = {}
    running = defaultdict(dict)
    cycles = None
    passed = False
    with open_input(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UPDATES":
                if len(words) != 5:
                    fail("%s:%d: unreadable line: %s" % (path, line_number, line.rstrip()))
                updates[(words[1], words[2])] = (int(words[3]), int(words[4]))
            elif words[0] == "RUNNING":
                if len(words) != 4:
                    fail("%s:%d: unreadable line: %s" % (path, line_number, line.rstrip()))
                running[words[1]][int(words[2])] = int(words[3])
            elif line.startswith("UPDATE CYCLES "):
                cycles = int(words[2])
            elif line.startswith("ALL RUNNING u_lane0 "):
                running["all from ps"] = int(words[3])
            elif line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        fail("%s: the workload run did not pass" % path)
    if not cycles:
        fail("%s: no cycle count" % path)
    return updates, running, cycles


def workload_line(path):
    with open_input(path) as stream:
        for line in stream:
            if line.startswith("workload:"):
                return line.strip()
    fail("%s: no workload line" % path)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open_input(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ======================================================================
# Units
# ======================================================================
# Registers, gates and macros carry their RTL path. Other cells take the
# unit that most of their loads belong to, and a clock tree cell the unit
# of all its sinks where they share one.

UNITS = {
    "trk_lane": ["lane_ports", "carrier_nco", "carrier_mixer", "pcode_gen", "code_nco", "chip_history",
                 "channel_control", "correlator", "dump_readout", "loop_engine", "lane_ring_node",
                 "clock_divider"],
    "cicely_trk": ["reset_control", "clock_divider", "sample_fanout", "epoch_fanout", "dump_collector",
                   "dump_buffer", "stream_out", "bias_engine", "bias_sender", "divider_check",
                   "top_ring_node"],
}
SHARED_TREE = "(shared clock tree)"
NO_UNIT = "(port buffers)"


def unit_of_name(level, name):
    found = None
    for part in name.split("."):
        bare = re.sub(r"\[\d+\]$", "", part)
        if bare.startswith("u_") and bare[2:] in UNITS[level]:
            found = bare[2:]
        elif bare.startswith("u_lane") and level == "cicely_trk" and bare[6:].isdigit():
            found = "lanes"
    return found


class Graph:
    def __init__(self, netlist, directions):
        self.cells = netlist.cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net or re.match(r"^\d+'b", net):
                    continue
                direction = directions.get((master, pin))
                if direction is None:
                    fail("%s: no direction of pin %s of %s" % (netlist.path, pin, master))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)


def attribute_units(level, graph, instances):
    units = {}
    for name, record in instances.items():
        if record["kind"] in ("register", "gate", "macro"):
            unit = unit_of_name(level, name)
            if unit is None:
                fail("no unit in the name of %s %s" % (record["kind"], name))
            units[name] = unit

    # Clock tree cells by their sinks
    below = {}

    def sinks_below(name):
        if name in below:
            return below[name]
        below[name] = set()
        found = set()
        for net in graph.outputs.get(name, []):
            for load, pin in graph.loads.get(net, []):
                kind = instances.get(load, {}).get("kind")
                if kind in ("tree",) or (kind == "gate" and pin == "CLK"):
                    found |= sinks_below(load)
                    if kind == "gate":
                        found.add(units[load])
                elif load in units:
                    found.add(units[load])
        below[name] = found
        return found

    for name, record in instances.items():
        if record["kind"] == "tree":
            found = sinks_below(name)
            units[name] = found.pop() if len(found) == 1 else SHARED_TREE

    # Other cells by their loads, then by their drivers
    votes_cache = {}

    def load_units(name):
        if name in votes_cache:
            return votes_cache[name]
        votes_cache[name] = {}
        votes = defaultdict(int)
        for net in graph.outputs.get(name, []):
            for load, _ in graph.loads.get(net, []):
                if load in units and units[load] not in (SHARED_TREE,):
                    votes[units[load]] += 1
                elif load in instances:
                    for unit, count in load_units(load).items():
                        votes[unit] += count
        result = {}
        if votes:
            best = max(sorted(votes), key=lambda unit: votes[unit])
            result = {best: 1}
        votes_cache[name] = result
        return result

    sys.setrecursionlimit(100000)
    for name, record in instances.items():
        if name in units:
            continue
        found = load_units(name)
        if found:
            units[name] = next(iter(found))
    for name, record in instances.items():
        if name in units:
            continue
        votes = defaultdict(int)
        for net in graph.inputs.get(name, []):
            source = graph.driver.get(net)
            if source and source[0] in units and units[source[0]] != SHARED_TREE:
                votes[units[source[0]]] += 1
        units[name] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else NO_UNIT
    return units


def categories_of(record):
    kind = record["kind"]
    split = defaultdict(float)
    if kind == "tree":
        split["clock buffers"] += record["internal"]
        split["clock wires"] += record["switching"]
    elif kind == "gate":
        split["clock gates"] += record["internal"]
        split["clock wires"] += record["switching"]
    elif kind == "register":
        split["register clock pins"] += record["clock_pin"]
        split["register data"] += record["internal"] - record["clock_pin"]
        split["register outputs"] += record["switching"]
    elif kind == "macro":
        split["SRAM"] += record["internal"] + record["switching"]
    else:
        split["combinational"] += record["internal"] + record["switching"]
    split["leakage"] += record["leakage"]
    return split


# ======================================================================
# Register groups and their enables
# ======================================================================
# What loads each register group that has a load enable, from the RTL.
# A group whose flops have no enable loads on every cycle of its clock.

ENABLES = [
    # lane
    (r"u_lane_ports\.sample_l[12]$", "sample strobe"),
    (r"u_carrier_mixer\.(sample|triple|mixed)_[iq]$", "sample strobe"),
    (r"u_carrier_nco\.(table_index|cosine|sine)$", "sample strobe"),
    (r"u_chip_history\.window_l[12]$", "sample strobe"),
    (r"u_channel_control\.(sample_index|sample_count|sample_count_full|operand_epoch_next|operand_epoch)$",
     "sample strobe"),
    (r"u_correlator\.(run_operand|epoch_operand)$", "sample strobe"),
    (r"u_carrier_nco\.phase$", "channel running"),
    (r"u_code_nco\.phase$", "channel running"),
    (r"u_chip_history\.history$", "channel running"),
    (r"u_pcode_gen\.(state|next_count|period_end)$", "channel running"),
    (r"u_correlator\.g_bank\[\d\]\.bank_acc_[iq]$", "channel running"),
    (r"u_correlator\.g_bank\[\d\]\.g_tap\[\d\]\.tap_acc_[iq]$", "channel running"),
    (r"u_carrier_nco\.word$", "epoch"),
    (r"u_code_nco\.word$", "epoch"),
    (r"u_correlator\.g_bank\[\d\]\.bank_shadow_[iq]$", "epoch"),
    (r"u_channel_control\.epoch_samples$", "epoch"),
    (r"g_satellite\[\d\]\.sat_(active_\w+|code_bias_l[12]|carrier_bias_l[12]|run_l[12]|ran_l[12]|started_l[12])$",
     "epoch"),
    (r"g_satellite\[\d\]\.sat_(armed_config|armed_lane_config|armed_start_l[12]|armed_stop|l2_refused)$",
     "configuration write"),
    (r"u_lane_ring_node\.command_(bits|sat)$", "configuration write"),
    (r"u_status_snapshot\.snapshot$", "status handshake"),
    (r"u_handshake\.armed$", "status handshake"),
    (r"u_command_handshake\.armed$", "configuration write"),
    (r"u_core_reset_crossing\.reset_flag$", "reset"),
    # top
    (r"u_epoch_fanout\.epoch_(delivered|pending)$", "epoch"),
    (r"u_top_ring_node\.table_(address|rdata_core|releasing|request|select|wdata|write)$", "configuration write"),
    (r"u_table_handshake\.armed$", "configuration write"),
    (r"u_reset_control\.hold_count$", "reset"),
    (r"u_divider_check\.div_mismatch$", "divider mismatch"),
]


def enable_class(group, enabled):
    if not enabled:
        return "every cycle"
    for pattern, name in ENABLES:
        if re.search(pattern, group):
            return name
    return None


# A register's share of its leaf clock net is the switching power of the
# net's driver over the net's loads.
def leaf_shares(graph, instances):
    shares = {}
    for name, record in instances.items():
        if record["kind"] != "register":
            continue
        net = graph.cells[name][1].get("CLK")
        source = graph.driver.get(net)
        if source is None or source[0] not in instances:
            shares[name] = 0.0
            continue
        shares[name] = instances[source[0]]["switching"] / max(1, len(graph.loads[net]))
    return shares


def register_groups(level, instances, units, leaf):
    groups = {}
    for name, record in instances.items():
        if record["kind"] != "register":
            continue
        group = register_group(name)
        entry = groups.setdefault(group, dict(flops=0, domains=set(), enabled=False, unit=units[name],
                                              clock_pin=0.0, data=0.0, outputs=0.0, leaf=0.0))
        entry["leaf"] += leaf[name]
        entry["flops"] += 1
        entry["domains"].add(record["domain"])
        entry["enabled"] |= bool(re.search(r"\$_S?DFFE_", name))
        entry["clock_pin"] += record["clock_pin"]
        entry["data"] += record["internal"] - record["clock_pin"]
        entry["outputs"] += record["switching"]
    for group, entry in groups.items():
        if len(entry["domains"]) != 1:
            fail("register group %s of %s spans clocks %s" % (group, level, sorted(entry["domains"])))
        entry["domain"] = entry["domains"].pop()
        if entry["domain"] == "clk_core":
            entry["enable"] = enable_class(group, entry["enabled"])
            if entry["enable"] is None:
                fail("register group %s of %s has a load enable that no rule names" % (group, level))
        else:
            entry["enable"] = "-"
    return groups


# ======================================================================
# Tables
# ======================================================================

def rst_table(headers, rows, align=None):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    align = align or ["l"] + ["r"] * (len(headers) - 1)

    def line(row):
        parts = []
        for column, cell in enumerate(row):
            parts.append(cell.ljust(widths[column]) if align[column] == "l" else cell.rjust(widths[column]))
        return "  ".join(parts).rstrip()

    rule = "  ".join("=" * width for width in widths)
    out = [rule, line(headers), rule]
    out += [line(row) for row in cells]
    out.append(rule)
    return "\n".join(out)


def micro(watts):
    return "%.1f" % (watts * 1e6)


def milli(watts):
    return "%.3f" % (watts * 1e3)


def activity_length_ns(path):
    with open_input(path) as stream:
        first = stream.readline()
    found = re.search(r", ([0-9.]+) ns$", first.strip())
    if not found:
        fail("%s: no run length in its first line" % path)
    return float(found.group(1))


class Level:
    def __init__(self, name, folder, directions, scope_name, instances_path=None, netlist_path=None):
        self.name = name
        self.instances = read_instances(instances_path or "%s/instances.tsv" % folder)
        self.tree = read_clock_tree("%s/clock_tree.tsv" % folder)
        self.scopes = read_scopes("%s/scopes.tsv" % folder)
        if scope_name not in self.scopes:
            fail("%s/scopes.tsv: no scope %s" % (folder, scope_name))
        self.scope_name = scope_name
        netlist = Netlist(netlist_path or "%s/%s.v" % (folder, name))
        for instance in self.instances:
            if instance not in netlist.cells:
                fail("%s: instance %s of the power report is not in the netlist" % (netlist.path, instance))
        self.graph = Graph(netlist, directions)
        self.units = attribute_units(name, self.graph, self.instances)
        self.groups = register_groups(name, self.instances, self.units, leaf_shares(self.graph, self.instances))
        self.gate_domain = {}
        for cell, (domain, master) in self.tree["cells"].items():
            if cell in self.instances and self.instances[cell]["kind"] == "gate":
                outputs = self.graph.outputs.get(cell, [])
                self.gate_domain[cell] = self.tree["nets"].get(outputs[0], (domain,))[0] if outputs else domain

    def registers_below(self, cell):
        count = 0
        pending = [cell]
        while pending:
            name = pending.pop()
            for net in self.graph.outputs.get(name, []):
                for load, pin in self.graph.loads.get(net, []):
                    kind = self.instances.get(load, {}).get("kind")
                    if kind == "tree" or (kind == "gate" and pin == "CLK"):
                        pending.append(load)
                    elif kind == "register" and pin == "CLK":
                        count += 1
        return count

    def total(self):
        return sum(r["internal"] + r["switching"] + r["leakage"] for r in self.instances.values())

    def by_unit(self):
        table = defaultdict(lambda: defaultdict(float))
        for name, record in self.instances.items():
            for category, watts in categories_of(record).items():
                table[self.units[name]][category] += watts
        return table

    def signoff_groups(self):
        groups = defaultdict(float)
        for record in self.instances.values():
            watts = record["internal"] + record["switching"] + record["leakage"]
            kind = record["kind"]
            if kind in ("tree", "gate"):
                groups["clock"] += watts
            elif kind == "register":
                groups["sequential"] += watts
            elif kind == "macro":
                groups["macro"] += watts
            else:
                groups["combinational"] += watts
            groups["leakage"] += record["leakage"]
        return groups

    def domains(self):
        rows = {}
        for clock, (sinks, early, late) in self.tree["clocks"].items():
            rows[clock] = dict(sinks=sinks, early=early, late=late, buffers=0, inverters=0, gates=0,
                               capacitance=0.0, wire=0.0, network=0.0, clock_pins=0.0, registers=0.0)
        for net, (domain, capacitance, wire) in self.tree["nets"].items():
            rows[domain]["capacitance"] += capacitance
            rows[domain]["wire"] += wire
        for cell, (domain, master) in self.tree["cells"].items():
            record = self.instances[cell]
            if record["kind"] == "gate":
                domain = self.gate_domain[cell]
                rows[domain]["gates"] += 1
            elif master.startswith("INV"):
                rows[domain]["inverters"] += 1
            else:
                rows[domain]["buffers"] += 1
            rows[domain]["network"] += record["internal"] + record["switching"] + record["leakage"]
        for name, record in self.instances.items():
            if record["kind"] == "register":
                rows[record["domain"]]["clock_pins"] += record["clock_pin"]
                rows[record["domain"]]["registers"] += record["internal"] + record["switching"] + record["leakage"]
        return rows


def unit_table(level):
    table = level.by_unit()
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    headers = ["unit"] + CATEGORIES + ["total"]
    rows = []
    totals = defaultdict(float)
    for unit in order:
        row = [unit]
        for category in CATEGORIES:
            row.append(micro(table[unit][category]))
            totals[category] += table[unit][category]
        row.append(micro(sum(table[unit].values())))
        rows.append(row)
    rows.append(["all units"] + [micro(totals[category]) for category in CATEGORIES] + [micro(sum(totals.values()))])
    return headers, rows, table


def update_share(updates, scope, group, cycles):
    key = (scope, group)
    if key not in updates:
        fail("no update count of register group %s in %s" % (group, scope))
    return updates[key][1] / cycles


def command_tables(args):
    directions = read_lef_directions(args.lef)
    lane = Level("trk_lane", args.lane, directions, args.lane_scope, args.lane_instances)
    top = Level("cicely_trk", args.top, directions, args.top_scope)
    updates, running, cycles = read_updates(args.updates)
    workloads = [workload_line(path) for path in (args.updates, args.netlist_log)]
    if workloads[0] != workloads[1]:
        fail("the RTL run (%s) and the netlist run (%s) differ" % tuple(workloads))
    length_ns = activity_length_ns(args.lane_activity)
    with open_input(args.limits) as stream:
        import tomllib
        limits = tomllib.loads(stream.read())
    sram_stated_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeram_256x64")
    if sram_stated_mw is None:
        fail("%s: no [power] macro_mw.fakeram_256x64" % args.limits)
    srams = [name for name, record in top.instances.items() if record["master"].startswith("fakeram")]
    lanes = [name for name, record in top.instances.items() if record["master"] == "trk_lane"]
    if len(srams) != 4 or len(lanes) != 8:
        fail("the top holds %d SRAMs and %d lanes, not 4 and 8" % (len(srams), len(lanes)))

    signoff = {}
    for level, path in (("lane", args.signoff_lane), ("top", args.signoff_top)):
        if path:
            with open_input(path) as stream:
                try:
                    signoff[level] = json.load(stream)["figures"]
                except (ValueError, KeyError):
                    fail("%s: no figures" % path)

    out = []
    summary = dict(run=args.run, length_ns=length_ns, cycles=cycles)

    # ------------------------------------------------------------------
    # Totals
    # ------------------------------------------------------------------
    lane_scopes = {scope: sum(sum(values) for values in kinds.values()) for scope, kinds in lane.scopes.items()}
    if sorted(lane_scopes) != ["u_lane%d" % index for index in range(8)]:
        fail("the lane's session holds the scopes %s, not the eight lanes" % sorted(lane_scopes))
    lanes_w = sum(lane_scopes.values())
    top_groups = top.signoff_groups()
    top_cells_w = top.total() - top_groups["macro"]
    sram_lib_w = top_groups["macro"]
    sram_stated_w = 4 * sram_stated_mw * 1e-3
    block_w = top.total() + sram_stated_w + lanes_w
    lane_w = lane.total()
    lane_groups = lane.signoff_groups()
    summary.update(lane_mw=lane_w * 1e3, lanes_mw=lanes_w * 1e3, top_cells_mw=top_cells_w * 1e3,
                   sram_liberty_mw=sram_lib_w * 1e3, sram_stated_mw=sram_stated_w * 1e3, block_mw=block_w * 1e3,
                   lane_scopes_mw={scope: watts * 1e3 for scope, watts in lane_scopes.items()})

    def signoff_figure(level, key, scale=1.0):
        if level not in signoff:
            return "-"
        return "%.3f" % (signoff[level][key] * scale)

    rows = [
        ["lane (lane 0's activity)", milli(lane_w), signoff_figure("lane", "power_mw")],
        ["  clock network", milli(lane_groups["clock"]), signoff_figure("lane", "clock_power_mw")],
        ["  registers", milli(lane_groups["sequential"]), signoff_figure("lane", "sequential_power_mw")],
        ["  combinational", milli(lane_groups["combinational"]), signoff_figure("lane", "combinational_power_mw")],
        ["  leakage (in the above)", milli(lane_groups["leakage"]), signoff_figure("lane", "leakage_power_mw")],
        ["top's own cells", milli(top_cells_w),
         "%.3f" % (signoff["top"]["power_mw"] - signoff["top"]["macro_power_mw"]) if "top" in signoff else "-"],
        ["  clock network", milli(top_groups["clock"]), signoff_figure("top", "clock_power_mw")],
        ["  registers", milli(top_groups["sequential"]), signoff_figure("top", "sequential_power_mw")],
        ["  combinational", milli(top_groups["combinational"]), signoff_figure("top", "combinational_power_mw")],
        ["SRAMs by their Liberty", milli(sram_lib_w), "-"],
        ["SRAMs as stated (4 x %.1f mW)" % sram_stated_mw, milli(sram_stated_w), "-"],
        ["eight lanes", milli(lanes_w),
         "%.3f" % (8 * signoff["lane"]["power_mw"]) if "lane" in signoff else "-"],
        ["block", milli(block_w), signoff_figure("top", "power_mw")],
        ["activity span (ns)", "%.1f" % length_ns, signoff_figure("top", "workload_ns")],
    ]
    if args.from_ps:
        span = "over the workload run from %.1f ns to its end (%.1f ns)" % (args.from_ps / 1e3, length_ns)
    else:
        span = "over the whole workload run"
    summary["span"] = span
    out.append(("Totals", "Power of run %s against the sign-off figures, in mW at TT, mode func, %s. The "
                "sign-off counts each lane at lane 0's power over the whole run, and this run each lane "
                "with its own activity." % (args.run, span),
                rst_table(["item", "run " + args.run, "sign-off"], rows)))

    # ------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------
    for level, title in ((lane, "Lane by unit"), (top, "Top's own logic by unit")):
        headers, rows, table = unit_table(level)
        summary["units_" + level.name] = {unit: {category: watts * 1e6 for category, watts in values.items()}
                                          for unit, values in table.items()}
        out.append((title, "Power of each unit of %s in run %s, in uW. Register data is the registers' "
                    "internal power less what their clock pins draw with the data held." % (level.name, args.run),
                    rst_table(headers, rows)))

    # ------------------------------------------------------------------
    # Clock domains and trees
    # ------------------------------------------------------------------
    rows = []
    summary["domains"] = {}
    for level in (lane, top):
        for clock, row in sorted(level.domains().items()):
            rows.append([level.name, clock, row["sinks"], row["buffers"], row["inverters"], row["gates"],
                         "%.1f" % row["capacitance"], "%.1f" % row["wire"], "%.0f" % row["early"], "%.0f" % row["late"],
                         micro(row["network"]), micro(row["clock_pins"]), micro(row["registers"])])
            summary["domains"]["%s %s" % (level.name, clock)] = row
    out.append(("Clock domains", "Clock network and registers of each clock in run %s. Sinks are register "
                "and macro clock pins, the capacitance is that of the clock nets with their pins in fF, of which "
                "the wires take the next column, "
                "and the insertion is the earliest and latest sink at TT in ps. Powers are in uW, the "
                "network with its leakage." % args.run,
                rst_table(["level", "clock", "sinks", "buffers", "inverters", "gates", "cap fF", "wire fF",
                           "ins min", "ins max", "network", "reg clock pins", "registers"], rows,
                          ["l", "l"] + ["r"] * 11)))

    rows = []
    for level in (lane, top):
        for cell, (domain, master) in sorted(level.tree["cells"].items()):
            record = level.instances[cell]
            if record["kind"] != "gate":
                continue
            below = level.registers_below(cell)
            rows.append([level.name, cell, master, level.gate_domain[cell], level.units[cell], below,
                         micro(record["internal"] + record["switching"])])
    out.append(("Clock gates", "Every clock gate of the netlists, with the clock it drives, its unit, "
                "the registers that it clocks and its own power in uW (run %s)." % args.run,
                rst_table(["level", "gate", "cell", "clock", "unit", "registers", "power"], rows,
                          ["l", "l", "l", "l", "l", "r", "r"])))

    # ------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------
    scopes = {"trk_lane": args.lane_rtl_scope, "cicely_trk": args.top_rtl_scope}
    summary["groups"] = {}
    rows = []
    for level in (lane, top):
        classes = defaultdict(lambda: dict(groups=0, flops=0, updates=0.0, clock_pins=0.0, leaf=0.0,
                                           registers=0.0))
        for group, entry in level.groups.items():
            entry["share"] = update_share(updates, scopes[level.name], group, cycles)
            summary["groups"]["%s %s" % (level.name, group)] = dict(
                flops=entry["flops"], domain=entry["domain"], enable=entry["enable"], unit=entry["unit"],
                share=entry["share"], clock_pin_uw=entry["clock_pin"] * 1e6, data_uw=entry["data"] * 1e6,
                outputs_uw=entry["outputs"] * 1e6, leaf_uw=entry["leaf"] * 1e6)
            if entry["domain"] != "clk_core":
                continue
            row = classes[entry["enable"]]
            row["groups"] += 1
            row["flops"] += entry["flops"]
            row["updates"] += entry["flops"] * entry["share"]
            row["clock_pins"] += entry["clock_pin"]
            row["leaf"] += entry["leaf"]
            row["registers"] += entry["clock_pin"] + entry["data"] + entry["outputs"]
        for name, row in sorted(classes.items(), key=lambda item: -item[1]["clock_pins"]):
            rows.append([level.name, name, row["groups"], row["flops"], "%.2f" % (100.0 * row["updates"] / row["flops"]),
                         micro(row["clock_pins"]), micro(row["leaf"]), micro(row["registers"])])
    out.append(("Register groups on clk_core by enable", "Register groups clocked by clk_core, by what "
                "loads them, in run %s. The update share is the flop-weighted share of core cycles after "
                "which a group holds a new value in the workload run (%d cycles). The leaf net column is "
                "the groups' share of the switching power of the clock nets that reach their clock pins. "
                "Powers are in uW." % (args.run, cycles),
                rst_table(["level", "loaded by", "groups", "flops", "updates %", "clock pins", "leaf nets",
                           "registers"], rows, ["l", "l"] + ["r"] * 6)))

    for level, count in ((lane, args.largest), (top, args.largest)):
        ranked = sorted(level.groups.items(),
                        key=lambda item: -(item[1]["clock_pin"] + item[1]["data"] + item[1]["outputs"]))
        rows = []
        for group, entry in ranked[:count]:
            rows.append([group, entry["flops"], entry["domain"], entry["enable"], "%.2f" % (100.0 * entry["share"]),
                         micro(entry["clock_pin"]), micro(entry["leaf"]), micro(entry["data"]),
                         micro(entry["outputs"])])
        out.append(("Largest register groups of %s" % level.name, "The %d register groups of %s that draw "
                    "the most, in run %s, in uW." % (count, level.name, args.run),
                    rst_table(["group", "flops", "clock", "loaded by", "updates %", "clock pins", "leaf nets",
                               "data", "outputs"], rows, ["l", "r", "l", "l", "r", "r", "r", "r", "r"])))

    # ------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------
    rows = []
    for index in range(8):
        scope = "u_lane%d" % index
        shares = running.get(scope)
        if not shares or len(shares) != 4:
            fail("no run shares of %s" % scope)
        rows.append([scope, "%.3f" % (lane_scopes.get(scope, float("nan")) * 1e3)]
                    + ["%.1f" % (100.0 * shares[band] / cycles) for band in range(4)])
    summary["running"] = {scope: {band: count / cycles for band, count in shares.items()}
                          for scope, shares in running.items() if scope.startswith("u_lane")}
    summary["all_running_from_ps"] = running.get("all from ps")
    out.append(("Lanes", "Each lane's power with its own activity in run %s (mW), and the share of the "
                "whole run's core cycles in which each band-channel runs. Lane 0 runs all four band-channels "
                "from %.1f ns on." % (args.run, running.get("all from ps", 0) / 1e3),
                rst_table(["lane", "power", "A L1 %", "A L2 %", "B L1 %", "B L2 %"], rows)))

    with open(args.out, "w") as stream:
        stream.write(".. Generated by scripts/power_breakdown.py (make power-breakdown), run %s.\n\n" % args.run)
        for title, text, table in out:
            stream.write("%s\n%s\n\n%s\n\n%s\n\n" % (title, "-" * len(title), text, table))
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=1, sort_keys=True, default=str)
    print("power breakdown %s: lane %.3f mW, top's own cells %.3f mW, SRAMs %.3f + %.3f mW, eight lanes %.3f mW, "
          "block %.3f mW" % (args.run, lane_w * 1e3, top_cells_w * 1e3, sram_lib_w * 1e3, sram_stated_w * 1e3,
                             lanes_w * 1e3, block_w * 1e3))
    print("tables: %s" % args.out)


# ======================================================================
# Clock gates of release 1.2
# ======================================================================
# Each gate cell of release 1.2 serves one gate ID, found by the
# instance path of its wrapper. The plans are the planned savings in uW,
# a lane's for the lane's gates. CG-T5 is planned without a gate.

GATE_PLANS = [
    ("trk_lane", "CG-L1", 499, [r"u_correlator\.g_bank\[\d\]\.u_shadow_gate"]),
    ("trk_lane", "CG-L2", 362, [r"u_correlator\.g_bank\[\d\]\.g_group\[\d\]\.u_group_gate"]),
    ("trk_lane", "CG-L3", 866, [r"u_channel_control\.g_satellite\[\d\]\.u_(config|start)_gate"]),
    ("trk_lane", "CG-L4", 582, [r"u_channel_control\.g_satellite\[\d\]\.u_boundary_gate"]),
    ("trk_lane", "CG-L5", 350, [r"u_lane_ring_node\.u_status_snapshot\.g_gated\.u_snapshot_gate"]),
    ("trk_lane", "CG-L6", 752, [r"g_channel\[\d\]\.g_l[12]\.u_carrier_nco\.u_phase_gate",
                                r"g_code\[\d\]\.u_code_nco\.u_code_gate"]),
    ("trk_lane", "CG-L7", 326, [r"u_channel_control\.u_(strobe|step|prepare|operand)_gate",
                                r"u_correlator\.u_operand_gate"]),
    ("trk_lane", "CG-L8", 290, [r"u_loop_engine\.g_satellite\[\d\]\.u_sat_gate"]),
    ("trk_lane", "CG-L9", 283, [r"u_loop_engine\.u_datapath_gate"]),
    ("trk_lane", "CG-L10", 145, [r"u_loop_engine\.u_bias_gate"]),
    ("trk_lane", "CG-L11", 290, [r"u_correlator\.g_unit\[\d\]\.u_(read|sum)_gate"]),
    ("cicely_trk", "CG-T1", 4100, [r"u_dump_buffer\.u_buffer_[ab]_gate",
                                   r"u_bias_engine\.u_(table|accumulator)_gate"]),
    ("cicely_trk", "CG-T2", 223, [r"u_top_ring_node\.u_table_gate"]),
    ("cicely_trk", "CG-T3", 136, [r"u_top_ring_node\.u_status_snapshot\.g_gated\.u_snapshot_gate"]),
    ("cicely_trk", "CG-T4", 113, [r"u_bias_engine\.u_bias_sender\.u_output_gate"]),
    ("cicely_trk", "CG-T5", 0, []),
    ("cicely_trk", "CG-T6", 349, [r"u_sample_fanout\.u_(west|central|column)_gate"]),
    ("cicely_trk", "CG-T7", 339, [r"u_bias_engine\.u_(queue|r|m|capture)_gate",
                                  r"u_bias_engine\.u_bias_sender\.u_frame_gate"]),
    ("cicely_trk", "CG-T8", 182, [r"u_dump_collector\.g_link\[\d\]\.u_word_gate"]),
]

DIVIDER_GATES = r"u_clock_divider\.u_(half|qtr)_gate"

# Planned saving of the smaller tree above the gates, uW
PLANNED_TREE_UW = {"trk_lane": 250.0, "cicely_trk": 110.0}

CLOCK_PINS = {"register": "CLK", "macro": "clk"}


def gate_plan(level, cell):
    if re.fullmatch(r"(%s)\.u_icg" % DIVIDER_GATES, cell):
        return None
    found = [plan for plan in GATE_PLANS
             if plan[0] == level and any(re.fullmatch(r"(%s)\.u_icg" % pattern, cell) for pattern in plan[3])]
    if len(found) != 1:
        fail("clock gate %s of %s matches %s of the gate patterns" % (cell, level, len(found) or "none"))
    return found[0][1]


def read_densities(path):
    densities = {}
    with open_input(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail("%s:%d: unreadable line: %s" % (path, line_number, line.rstrip()[:120]))
            densities[fields[0]] = number(path, line_number, fields[1])
    if not densities:
        fail("%s: no nets" % path)
    return densities


def read_summary(folder):
    path = "%s/summary.json" % folder
    with open_input(path) as stream:
        try:
            summary = json.load(stream)
        except ValueError:
            fail("%s: unreadable" % path)
    for key in ("run", "span", "cycles"):
        if key not in summary:
            fail("%s: no %s" % (path, key))
    return summary


def clock_sink(record):
    return record["kind"] in CLOCK_PINS and record["master"] != "trk_lane"


def sink_clock_power(record):
    if record["kind"] == "register":
        return record["clock_pin"]
    return record["internal"]


# A sink's leaf is the switching power of the net at its clock pin,
# shared evenly among the net's loads, as for the register groups.
def leaf_share(level, sink):
    record = level.instances[sink]
    net = level.graph.cells[sink][1].get(CLOCK_PINS[record["kind"]])
    source = level.graph.driver.get(net)
    if source is None or source[0] not in level.instances:
        return 0.0
    return level.instances[source[0]]["switching"] / len(level.graph.loads[net])


def gate_fanout(level, gate):
    sinks, below = [], []
    pending = [gate]
    while pending:
        name = pending.pop()
        for net in level.graph.outputs.get(name, []):
            for load, pin in level.graph.loads.get(net, []):
                record = level.instances.get(load)
                if record is None:
                    fail("%s below clock gate %s of %s has no power" % (load, gate, level.name))
                if record["kind"] == "tree":
                    below.append(load)
                    pending.append(load)
                elif clock_sink(record) and pin == CLOCK_PINS[record["kind"]]:
                    sinks.append(load)
                else:
                    fail("clock gate %s of %s reaches pin %s of %s" % (gate, level.name, pin, load))
    if not sinks:
        fail("clock gate %s of %s clocks nothing" % (gate, level.name))
    return sinks, below


# A clock cell's power counts without its leaf nets' share, which goes
# with the sinks.
def cell_power(level, name):
    record = level.instances[name]
    watts = record["internal"] + record["switching"] + record["leakage"]
    for net in level.graph.outputs.get(name, []):
        loads = level.graph.loads.get(net, [])
        sinks = sum(1 for load, _ in loads if clock_sink(level.instances.get(load, {"kind": None})))
        watts -= record["switching"] * sinks / max(1, len(loads))
    return watts


def sink_power(level, sink):
    return sink_clock_power(level.instances[sink]) + leaf_share(level, sink)


# Release 1.2's tap accumulators are the bits of release 1.1's bank
# accumulators, tap by tap, 24 bits a tap.
def register_name(name):
    bare = re.sub(r"\$_.*$", "", name)
    return re.sub(r"g_tap\[(\d+)\]\.tap_acc_([iq])\[(\d+)\]",
                  lambda match: "bank_acc_%s[%d]" % (match.group(2), 24 * int(match.group(1)) + int(match.group(3))),
                  bare)


# The clock network of one run split into the gated sinks with the gates
# and buffers below them, the other sinks, the shared tree and the rest
def network_parts(level, gated_sinks, gated_cells):
    parts = defaultdict(float)
    for name, record in level.instances.items():
        if record["kind"] in ("tree", "gate"):
            if name in gated_cells:
                part = "gated"
            elif record["kind"] == "tree" and level.units[name] == SHARED_TREE:
                part = "shared"
            else:
                part = "other"
            parts[part] += cell_power(level, name)
        elif clock_sink(record):
            parts["gated" if name in gated_sinks else "ungated"] += sink_power(level, name)
    parts["network"] = sum(parts.values())
    return parts


def measure_gates(before, after, activity):
    by_name = {}
    for name, record in before.instances.items():
        if clock_sink(record):
            by_name[register_name(name)] = name
    densities = read_densities(activity)
    gates = []
    claimed = {}
    gated_cells = set()
    matched = set()
    for cell, record in sorted(after.instances.items()):
        if record["kind"] != "gate":
            continue
        gate_id = gate_plan(after.name, cell)
        if gate_id is None:
            continue
        sinks, below = gate_fanout(after, cell)
        gated_cells |= set([cell] + below)
        for sink in sinks:
            if sink in claimed:
                fail("%s of %s is clocked by both %s and %s" % (sink, after.name, claimed[sink], cell))
            claimed[sink] = cell
        earlier = [by_name[register_name(sink)] for sink in sinks if register_name(sink) in by_name]
        matched |= set(earlier)
        net_in = after.graph.cells[cell][1].get("CLK")
        net_out = after.graph.outputs[cell][0]
        for net in (net_in, net_out):
            if net not in densities:
                fail("%s: no activity of net %s at clock gate %s" % (activity, net, cell))
        gates.append(dict(
            cell=cell, gate=gate_id, master=record["master"], clock=after.gate_domain.get(cell, record["domain"]),
            sinks=len(sinks), new=len(sinks) - len(earlier),
            open=densities[net_out] / densities[net_in] if densities[net_in] else 0.0,
            before=sum(sink_power(before, name) for name in earlier),
            after=sum(sink_power(after, sink) for sink in sinks),
            gate_power=cell_power(after, cell), below_power=sum(cell_power(after, name) for name in below)))
    for gate in gates:
        gate["saving"] = gate["before"] - gate["after"] - gate["gate_power"] - gate["below_power"]
    parts = (network_parts(before, matched, set()), network_parts(after, set(claimed), gated_cells))
    return gates, parts


def percent(part, whole):
    if not whole:
        return "-"
    return "%.0f" % (100.0 * part / whole) if round(100.0 * part / whole) != 0 else "0"


def command_gates(args):
    directions = read_lef_directions(args.lef)
    runs = {label: read_summary(folder) for label, folder in (("before", args.before), ("after", args.after))}
    names = {label: summary["run"] for label, summary in runs.items()}
    rows, tree_rows, gate_rows = [], [], []
    totals = {}
    for level_name, scope, netlist, instances, activity in (
            ("trk_lane", "u_lane0", args.lane_netlist, args.lane_instances,
             "%s/trk_lane/activity_lane0.tsv" % args.after),
            ("cicely_trk", "dut", None, None, "%s/cicely_trk/activity.tsv" % args.after)):
        before = Level(level_name, "%s/%s" % (args.before, level_name), directions, scope)
        after = Level(level_name, "%s/%s" % (args.after, level_name), directions, scope, instances, netlist)
        gates, parts = measure_gates(before, after, activity)

        level_total = defaultdict(float)
        for _, gate_id, plan, _ in (plan for plan in GATE_PLANS if plan[0] == level_name):
            members = [gate for gate in gates if gate["gate"] == gate_id]
            sinks = sum(gate["sinks"] for gate in members)
            opened = sum(gate["open"] * gate["sinks"] for gate in members) / sinks if sinks else 0.0
            sums = {key: sum(gate[key] for gate in members)
                    for key in ("before", "after", "gate_power", "below_power", "saving")}
            for key, value in sums.items():
                level_total[key] += value
            level_total["plan"] += plan
            level_total["gates"] += len(members)
            level_total["sinks"] += sinks
            level_total["new"] += sum(gate["new"] for gate in members)
            rows.append([gate_id, len(members), sinks, sum(gate["new"] for gate in members),
                         "%.1f" % (100.0 * opened) if members else "-",
                         "%.1f" % (sums["before"] * 1e6), "%.1f" % (sums["after"] * 1e6),
                         "%.1f" % (sums["gate_power"] * 1e6), "%.1f" % (sums["below_power"] * 1e6),
                         "%.1f" % (sums["saving"] * 1e6), "%.0f" % plan,
                         percent(sums["saving"] * 1e6, plan)])
        rows.append(["%s, all" % level_name, int(level_total["gates"]), int(level_total["sinks"]),
                     int(level_total["new"]), "-"]
                    + ["%.1f" % (level_total[key] * 1e6) for key in ("before", "after", "gate_power",
                                                                     "below_power", "saving")]
                    + ["%.0f" % level_total["plan"], percent(level_total["saving"] * 1e6, level_total["plan"])])
        totals[level_name] = level_total

        earlier, later = parts
        planned = {"gated": level_total["plan"], "shared": PLANNED_TREE_UW[level_name],
                   "network": level_total["plan"] + PLANNED_TREE_UW[level_name]}
        for part, title in (("gated", "gated sinks, gates, buffers"), ("ungated", "ungated sinks"),
                            ("shared", "shared tree"), ("other", "other clock cells"),
                            ("network", "clock network")):
            plan = planned.get(part)
            tree_rows.append([level_name, title, "%.1f" % (earlier[part] * 1e6), "%.1f" % (later[part] * 1e6),
                              "%.1f" % ((earlier[part] - later[part]) * 1e6), "%.0f" % plan if plan else "-"])

        for gate in sorted(gates, key=lambda gate: (int(gate["gate"][4:]), gate["cell"])):
            gate_rows.append([level_name, gate["cell"], gate["gate"], gate["master"], gate["clock"],
                              gate["sinks"], "%.1f" % (100.0 * gate["open"]), "%.1f" % (gate["gate_power"] * 1e6),
                              "%.1f" % (gate["below_power"] * 1e6), "%.1f" % (gate["before"] * 1e6),
                              "%.1f" % (gate["after"] * 1e6), "%.1f" % (gate["saving"] * 1e6)])

    first, second = names["before"], names["after"]
    if runs["before"]["span"] == runs["after"]["span"]:
        spans = "runs %s and %s, both %s" % (first, second, runs["after"]["span"])
    else:
        spans = "run %s %s and run %s %s" % (first, runs["before"]["span"], second, runs["after"]["span"])
    out = [".. Generated by scripts/power_breakdown.py gates from runs %s and %s." % (first, second), ""]
    out.append("The saving of each clock gate of the specification is given in the following table, in uW at "
               "TT, mode func, between %s, lane 0's for the lane. The sinks are the registers behind the gates "
               "(the SRAMs for CG-T1), of which the new ones have no register of the same name in run %s. "
               "The columns of each run hold the sinks' clock pins and their share of the leaf clock nets, "
               "and those of run %s also the gates and the clock buffers below them, without the leaf nets. "
               "The saving is the first of these columns less the other three. The open share is that of the "
               "clock's edges that the gates pass in run %s, weighted by sinks." % (spans, first, second, second))
    out.append("")
    out.append(rst_table(["gate", "gates", "sinks", "new", "open %", "%s pins+leaf" % first,
                          "%s pins+leaf" % second, "%s gates" % second, "%s buffers" % second, "saving", "plan",
                          "% of plan"], rows))
    out.append("")
    out.append("The clock network of each level is split in the following table, in uW, into the sinks behind "
               "the gates of run %s with those gates and the buffers below them (the sum of the table above), "
               "the other sinks, the shared tree, whose cells serve more than one unit, and the other clock "
               "cells, among them the divider gates and the units' own trees above the gates. Clock cells count "
               "without their leaf nets, which go with the sinks. The plans are the gates' and the smaller "
               "tree's." % second)
    out.append("")
    out.append(rst_table(["level", "part", "run %s" % first, "run %s" % second, "saving", "plan"], tree_rows,
                         ["l", "l", "r", "r", "r", "r"]))
    out.append("")
    out.append("Every gate cell of run %s is given in the following table with its sinks, its open share, its own "
               "power and that of the buffers below it, in uW." % second)
    out.append("")
    out.append(rst_table(["level", "cell", "gate", "master", "clock", "sinks", "open %", "gate", "buffers",
                          "%s pins+leaf" % first, "%s pins+leaf" % second, "saving"], gate_rows,
                         ["l", "l", "l", "l", "l"] + ["r"] * 7))
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for level_name, total in totals.items():
        print("clock gates of %s: %d gates, saving %.1f uW against %.0f planned (runs %s and %s)"
              % (level_name, total["gates"], total["saving"] * 1e6, total["plan"], first, second))
    print("clock gates: %s" % args.out)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Power breakdown of the lane and the top")
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", action="append", required=True, help="SCOPE=OUT")
    activity.set_defaults(command_function=command_activity)

    monitor = commands.add_parser("monitor")
    monitor.add_argument("--netlist", action="append", required=True, help="NETLIST=SCOPE")
    monitor.add_argument("--clock", required=True)
    monitor.add_argument("--top-scope", required=True)
    monitor.add_argument("--lanes", type=int, default=8)
    monitor.add_argument("--out", required=True)
    monitor.set_defaults(command_function=command_monitor)

    tables = commands.add_parser("tables")
    tables.add_argument("--run", required=True)
    tables.add_argument("--lane", required=True, help="folder of the lane's power session")
    tables.add_argument("--lane-instances", help="the lane's power report, if not the session's own")
    tables.add_argument("--top", required=True, help="folder of the top's power session")
    tables.add_argument("--netlist-log", required=True)
    tables.add_argument("--from-ps", type=float, default=0.0, help="start of the activity, if not the run's")
    tables.add_argument("--lane-scope", default="u_lane0")
    tables.add_argument("--top-scope", default="dut")
    tables.add_argument("--lane-activity", required=True)
    tables.add_argument("--lane-rtl-scope", required=True)
    tables.add_argument("--top-rtl-scope", required=True)
    tables.add_argument("--lef", action="append", required=True)
    tables.add_argument("--updates", required=True)
    tables.add_argument("--limits", required=True)
    tables.add_argument("--signoff-lane")
    tables.add_argument("--signoff-top")
    tables.add_argument("--largest", type=int, default=20)
    tables.add_argument("--out", required=True)
    tables.add_argument("--summary", required=True)
    tables.set_defaults(command_function=command_tables)

    gates = commands.add_parser("gates")
    gates.add_argument("--before", required=True, help="release 1.1's power run")
    gates.add_argument("--after", required=True, help="release 1.2's power run")
    gates.add_argument("--lane-netlist", help="the lane's netlist of the later run, if not the run's own")
    gates.add_argument("--lane-instances", help="the lane's power report of the later run, if not the run's own")
    gates.add_argument("--lef", action="append", required=True)
    gates.add_argument("--out", required=True)
    gates.set_defaults(command_function=command_gates)

    args = parser.parse_args()
    try:
        args.command_function(args)
    except InputError as error:
        print("power breakdown: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
