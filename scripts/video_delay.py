#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import shutil
import subprocess
import sys

CORNERS = [
    ("slow_1p08V_125C", "slow_1p08V_3p0V_125C"),
    ("typ_1p20V_25C", "typ_1p2V_3p3V_25C"),
    ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--kit", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref"))
parser.add_argument("--chain", nargs="+", default=["sg13g2_dlygate4sd3_1"] * 8 + ["sg13g2_dlygate4sd2_1"],
                    help="delay cells of every bit, in order from the flop")
parser.add_argument("--trim-cell", default="sg13g2_dlygate4sd1_1")
parser.add_argument("--driver", default="sg13g2_buf_4")
parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
parser.add_argument("--mux", default="sg13g2_mux2_2")
parser.add_argument("--pad", default="sg13g2_IOPadOut30mA")
parser.add_argument("--period", type=float, default=13.468)
parser.add_argument("--output-delay", type=float, nargs=2, default=[-1.5, 6.0], metavar=("MIN", "MAX"))
parser.add_argument("--uncertainty", type=float, nargs=2, default=[0.05, 0.405], metavar=("HOLD", "SETUP"))
parser.add_argument("--derate", type=float, default=0.05)
parser.add_argument("--board-load", type=float, default=8.0, help="pF on each pin")
parser.add_argument("--clock-slew", type=float, default=0.08, help="ns at the flop clock pins and the vid_clk pad input")
parser.add_argument("--skew", type=float, default=0.10,
                    help="ns by which a flop clock pin may lead or trail the vid_clk pad input")
parser.add_argument("--wires", type=float, nargs=3, default=[0.010, 0.005, 0.060], metavar=("Q", "STAGE", "PAD"),
                    help="largest wire load in pF after the flop, after each delay cell and after the driver")
parser.add_argument("--min-margin", type=float, default=0.10)
parser.add_argument("--sta", metavar="FOLDER", help="also time a small netlist of the path with sta, one corner a session")
arguments = parser.parse_args()


def fail(text):
    print(f"VIDEO_DELAY FAIL: {text}")
    sys.exit(1)


# liberty reader
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        fail(f"unreadable text at offset {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text))
    index = 0

    def peek():
        if index >= len(stream):
            fail(f"{path} ends inside a group")
        return stream[index]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def arguments_list():
        values = []
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = take()
                while peek() != ";":
                    value += take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif peek() == "(":
                values = arguments_list()
                if peek() == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take(";")
                    group.attributes[name] = values
            else:
                fail(f"{path}: unexpected '{peek()}' after '{name}'")
        take("}")

    kind = take()
    root = Group(kind, arguments_list())
    body(root)
    if root.kind != "library":
        fail(f"{path} is not a Liberty library")
    return root


class Table:
    def __init__(self, group, where):
        try:
            self.slews = [float(v) for v in group.attributes["index_1"][0].split(",")]
            self.loads = [float(v) for v in group.attributes["index_2"][0].split(",")]
            rows = [[float(v) for v in row.split(",")] for row in group.attributes["values"]]
        except (KeyError, ValueError, IndexError):
            fail(f"{where}: table without index_1, index_2 or values")
        if len(rows) != len(self.slews) or any(len(row) != len(self.loads) for row in rows):
            fail(f"{where}: table of {len(rows)} rows does not match its indices")
        self.rows = rows

    @staticmethod
    def span(axis, value):
        # linear outside the table, as the timer extrapolates
        k = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])

    def __call__(self, slew, load):
        i, u = self.span(self.slews, slew)
        j, v = self.span(self.loads, load)
        r = self.rows
        return ((1 - u) * (1 - v) * r[i][j] + u * (1 - v) * r[i + 1][j]
                + (1 - u) * v * r[i][j + 1] + u * v * r[i + 1][j + 1])


class Cell:
    def __init__(self, library, name, where):
        found = library.find("cell", name)
        if not found:
            fail(f"{where} has no cell {name}")
        self.name = name
        self.where = where
        self.group = found[0]
        try:
            self.slew_span = (float(library.attributes["slew_upper_threshold_pct_rise"])
                              - float(library.attributes["slew_lower_threshold_pct_rise"])) / 100.0
        except (KeyError, ValueError):
            fail(f"{where} gives no slew thresholds")

    def pin(self, name):
        found = self.group.find("pin", name)
        if not found:
            fail(f"{self.where}: {self.name} has no pin {name}")
        return found[0]

    def capacitance(self, name, edge, pick):
        # the end of the pin's range that the path's check takes, as the timer does
        pin = self.pin(name)
        value = pin.attributes.get(f"{edge}_capacitance_range")
        if value is None:
            value = [pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))]
        if None in value:
            fail(f"{self.where}: {self.name}/{name} has no capacitance")
        return pick(float(number) for number in value)

    def arcs(self, source, target, edge):
        # every arc from source to target for this output edge, as tables of delay and slew
        found = []
        for timing in self.pin(target).find("timing"):
            if timing.attributes.get("related_pin") != source:
                continue
            delay = timing.find(f"cell_{edge}")
            slew = timing.find(f"{edge}_transition")
            if delay and slew:
                found.append((Table(delay[0], f"{self.where} {self.name}"), Table(slew[0], f"{self.where} {self.name}")))
        if not found:
            fail(f"{self.where}: {self.name} has no {edge} arc from {source} to {target}")
        return found


def stage(cell, source, target, edge, slew, load, pick, before=None):
    # delay and output slew of one arc, the least or the most of its conditional arcs;
    # a slew from a library with other thresholds is rescaled first
    if before is not None:
        slew *= cell.slew_span / before.slew_span
    results = [(delay(slew, load), transition(slew, load)) for delay, transition in cell.arcs(source, target, edge)]
    return pick(results, key=lambda result: result[0])


def path(cells, scan, edge, loaded, pick):
    # delay from the flop clock pin to the data pin for one data edge
    stage_wire = arguments.wires[1] if loaded else 0.0
    chain = cells["chain"] + ([] if scan else [cells["trim"]])
    first, first_pin = (cells["mux"], "A0") if scan else (chain[0], "A")
    q_load = (arguments.wires[0] if loaded else 0.0) + first.capacitance(first_pin, edge, pick) \
        + cells["flop"].capacitance("SCD", edge, pick)
    total, slew = stage(cells["flop"], "CLK", "Q", edge, arguments.clock_slew, q_load, pick)
    parts = {"flop": total, "element": 0.0}
    before = cells["flop"]

    if scan:
        load = stage_wire + chain[0].capacitance("A", edge, pick)
        delay, slew = stage(cells["mux"], "A0", "X", edge, slew, load, pick, before)
        parts["mux"] = delay
        total += delay
        before = cells["mux"]

    followers = chain[1:] + [cells["driver"]]
    for cell, follower in zip(chain, followers):
        load = stage_wire + follower.capacitance("A", edge, pick)
        delay, slew = stage(cell, "A", "X", edge, slew, load, pick, before)
        parts["element"] += delay
        total += delay
        before = cell

    load = (arguments.wires[2] if loaded else 0.0) + cells["pad"].capacitance("c2p", edge, pick)
    delay, slew = stage(cells["driver"], "A", "X", edge, slew, load, pick, before)
    parts["element"] += delay
    total += delay

    delay, _ = stage(cells["pad"], "c2p", "pad", edge, slew, arguments.board_load, pick, cells["driver"])
    parts["pad"] = delay
    total += delay
    parts["total"] = total
    return parts


def corner_figures(cells):
    early = 1.0 - arguments.derate
    late = 1.0 + arguments.derate
    clock_load = arguments.board_load
    clock_pad = {pick: stage(cells["pad"], "c2p", "pad", "rise", arguments.clock_slew, clock_load, pick,
                             cells["driver"])[0]
                 for pick in (min, max)}
    rows = {}
    for scan in (True, False):
        hold = min((early * path(cells, scan, edge, False, min)["total"] - late * clock_pad[max], edge)
                   for edge in ("rise", "fall"))
        setup = max((late * path(cells, scan, edge, True, max)["total"] - early * clock_pad[min], edge)
                    for edge in ("rise", "fall"))
        rows[scan] = {
            "hold": hold[0] - arguments.skew,
            "hold_edge": hold[1],
            "setup": setup[0] + arguments.skew,
            "setup_edge": setup[1],
            "hold_zero": hold[0],
            "setup_zero": setup[0],
            "element_fast": early * path(cells, scan, hold[1], False, min)["element"],
            "element_slow": late * path(cells, scan, setup[1], True, max)["element"],
        }
    return rows


window = (-arguments.output_delay[0] + arguments.uncertainty[0],
          arguments.period - arguments.output_delay[1] - arguments.uncertainty[1])
if not window[0] < window[1]:
    fail(f"the window {window[0]:.3f} to {window[1]:.3f} ns is empty")
if not arguments.chain:
    fail("at least one delay stage is needed")

results = {}
for corner, io_corner in CORNERS:
    cell_library = parse(os.path.join(arguments.kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib"))
    io_library = parse(os.path.join(arguments.kit, "sg13g2_io", "lib", f"sg13g2_io_{io_corner}.lib"))
    for library, unit in ((cell_library, "1,pf"), (io_library, "1,pf")):
        if ",".join(library.attributes.get("capacitive_load_unit", [])) != unit \
                or library.attributes.get("time_unit") != "1ns":
            fail(f"{corner}: a library is not in ns and pF")
    where = f"stdcell {corner}"
    cells = {
        "flop": Cell(cell_library, arguments.flop, where),
        "mux": Cell(cell_library, arguments.mux, where),
        "chain": [Cell(cell_library, name, where) for name in arguments.chain],
        "trim": Cell(cell_library, arguments.trim_cell, where),
        "driver": Cell(cell_library, arguments.driver, where),
        "pad": Cell(io_library, arguments.pad, f"io {io_corner}"),
    }
    results[corner] = corner_figures(cells)

# table
runs = []
for name in arguments.chain:
    if runs and runs[-1][0] == name:
        runs[-1][1] += 1
    else:
        runs.append([name, 1])
print(f"window {window[0]:.3f} to {window[1]:.3f} ns after vid_clk at the pins, "
      f"chain {' + '.join(f'{count} x {name}' for name, count in runs)}, trim {arguments.trim_cell}, driver {arguments.driver}, "
      f"clock arrival within {arguments.skew:.3f} ns")
print(f"{'corner':18} {'bits':5} {'element':>13} {'earliest':>9} {'latest':>9} {'hold':>7} {'setup':>7}")
failures = []
for corner, _ in CORNERS:
    for scan in (True, False):
        row = results[corner][scan]
        bits = "7:0" if scan else "19:8"
        hold_margin = row["hold"] - window[0]
        setup_margin = window[1] - row["setup"]
        print(f"{corner:18} {bits:5} {row['element_fast']:6.3f}-{row['element_slow']:6.3f} "
              f"{row['hold']:9.3f} {row['setup']:9.3f} {hold_margin:7.3f} {setup_margin:7.3f}")
        for name, margin in (("hold", hold_margin), ("setup", setup_margin)):
            if margin < arguments.min_margin:
                failures.append(f"{name} margin {margin:.3f} ns at {corner} on bits {bits}")


def run_sta(folder):
    # the same path as a netlist: flop, scan mux or trim cell, delay chain, driver and pad,
    # with both flop clocks and the vid_clk pad on the clock port itself
    if shutil.which("sta") is None:
        fail("sta is not installed")
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    lines = ["module video_path (pix_clk, test_mode, d, vid_clk, vid_data);",
             "  input pix_clk, test_mode, d;", "  output vid_clk;", "  output [1:0] vid_data;",
             "  wire tie, q0, q1, m0;"]
    for bit in (0, 1):
        lines.append(f"  wire [{len(arguments.chain) + 1}:0] c{bit};")
        lines.append(f"  wire o{bit}, s{bit};")
        lines.append(f"  {arguments.flop} u_flop{bit} (.CLK(pix_clk), .D(d), .SCD(1'b0), .SCE(1'b0), "
                     f".RESET_B(1'b1), .Q(q{bit}));")
        lines.append(f"  {arguments.flop} u_next{bit} (.CLK(pix_clk), .D(d), .SCD(q{bit}), .SCE(1'b0), "
                     f".RESET_B(1'b1), .Q(s{bit}));")
    lines.append("  sg13g2_tielo u_tie (.L_LO(tie));")
    lines.append(f"  {arguments.mux} u_mux (.A0(q0), .A1(tie), .S(test_mode), .X(c0[0]));")
    lines.append("  assign c1[0] = q1;")
    for bit in (0, 1):
        for k, name in enumerate(arguments.chain):
            lines.append(f"  {name} u_delay{bit}_{k} (.A(c{bit}[{k}]), .X(c{bit}[{k + 1}]));")
    last = len(arguments.chain)
    lines.append(f"  {arguments.trim_cell} u_trim1 (.A(c1[{last}]), .X(c1[{last + 1}]));")
    lines.append(f"  {arguments.driver} u_driver0 (.A(c0[{last}]), .X(o0));")
    lines.append(f"  {arguments.driver} u_driver1 (.A(c1[{last + 1}]), .X(o1));")
    for bit in (0, 1):
        lines.append(f"  {arguments.pad} u_pad_vid_data_{bit} (.c2p(o{bit}), .pad(vid_data[{bit}]));")
    lines.append(f"  {arguments.pad} u_pad_vid_clk (.c2p(pix_clk), .pad(vid_clk));")
    lines.append("endmodule")
    with open(os.path.join(folder, "video_path.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    stage_nets = " ".join(f"c{bit}[{k}]" for bit in (0, 1) for k in range(1, last + 1))
    stage_nets += f" c0[0] c1[{last + 1}]"
    figures = {}
    for corner, io_corner in CORNERS:
        figures[corner] = {}
        for check, loaded in (("min", False), ("max", True)):
            wires = arguments.wires if loaded else [0.0, 0.0, 0.0]
            tcl = f"""read_liberty {arguments.kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib
read_liberty {arguments.kit}/sg13g2_io/lib/sg13g2_io_{io_corner}.lib
read_verilog {folder}/video_path.v
link_design video_path
create_clock -name pix_clk -period {arguments.period} [get_ports pix_clk]
create_generated_clock -name vid_clk -source [get_ports pix_clk] -divide_by 1 [get_ports vid_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold {arguments.uncertainty[0]} [all_clocks]
set_clock_uncertainty -setup {arguments.uncertainty[1]} [all_clocks]
set_timing_derate -early {1 - arguments.derate} -cell_delay
set_timing_derate -late {1 + arguments.derate} -cell_delay
set_timing_derate -early {1 - arguments.derate} -net_delay
set_timing_derate -late {1 + arguments.derate} -net_delay
set_input_transition {arguments.clock_slew} [get_ports pix_clk]
set_input_transition 0.1 [get_ports {{test_mode d}}]
set_case_analysis 0 [get_ports test_mode]
set_load {arguments.board_load} [all_outputs]
set_load {wires[0]} [get_nets {{q0 q1}}]
set_load {wires[1]} [get_nets {{{stage_nets}}}]
set_load {wires[2]} [get_nets {{o0 o1}}]
set_output_delay -clock vid_clk -max {arguments.output_delay[1]} [get_ports {{vid_data[*]}}]
set_output_delay -clock vid_clk -min {arguments.output_delay[0]} [get_ports {{vid_data[*]}}]
foreach bit {{0 1}} {{
  set path [find_timing_paths -path_delay {check} -to [get_ports "vid_data\\[$bit\\]"]]
  puts "SLACK $bit [format %.4f [get_property $path slack]]"
}}
report_checks -path_delay {check} -to [get_ports {{vid_data[*]}}] -group_path_count 2 -format full_clock_expanded -digits 4
"""
            script = os.path.join(folder, f"{corner}_{check}.tcl")
            with open(script, "w") as handle:
                handle.write(tcl)
            log = os.path.join(folder, f"{corner}_{check}.log")
            with open(log, "w") as handle:
                status = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", script],
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            with open(log) as handle:
                text = handle.read()
            slacks = dict(re.findall(r"^SLACK (\d) (-?[0-9.]+)$", text, re.M))
            if status != 0 or sorted(slacks) != ["0", "1"] or re.search(r"^(Error|Warning)", text, re.M):
                fail(f"sta did not time {corner} ({check}), see {log}")
            figures[corner][check] = {bit == "0": float(value) for bit, value in slacks.items()}
    return figures


if arguments.sta:
    figures = run_sta(arguments.sta)
    print("sta on the same path, slack at zero skew against this calculation")
    print(f"{'corner':18} {'bits':5} {'hold':>7} {'here':>7} {'setup':>7} {'here':>7}")
    for corner, _ in CORNERS:
        for scan in (True, False):
            row = results[corner][scan]
            hold = figures[corner]["min"][scan]
            setup = figures[corner]["max"][scan]
            hold_here = row["hold_zero"] - window[0]
            setup_here = window[1] - row["setup_zero"]
            bits = "7:0" if scan else "19:8"
            print(f"{corner:18} {bits:5} {hold:7.3f} {hold_here:7.3f} {setup:7.3f} {setup_here:7.3f}")
            for name, timed, here in (("hold", hold, hold_here), ("setup", setup, setup_here)):
                if abs(timed - here) > 0.02:
                    failures.append(f"{name} at {corner} on bits {bits}: sta {timed:.3f} ns, here {here:.3f} ns")

for failure in failures:
    print(f"FAIL {failure}")
print("VIDEO_DELAY FAIL" if failures else "VIDEO_DELAY PASS")
sys.exit(1 if failures else 0)
