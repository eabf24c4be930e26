#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import sys

CHAINS = 8
FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def scan_in_port(chain):
    return f"rxa_data[{chain}]" if chain < 4 else f"rxb_data[{chain - 4}]"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_models(files):
    outputs = {}
    for path in files:
        with open(path) as handle:
            source = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule", source, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                names.update(name.strip() for name in declaration.group(2).split(","))
            outputs[match.group(1)] = names
    return outputs


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    if len(re.findall(r"^\s*module\b", source, re.M)) != 1:
        raise SystemExit(f"scan_shift: {path} is not a flat netlist of one module")

    # escaped names end at white space and may hold any character
    instances = {}
    aliases = {}
    statement = re.compile(r"\s*((?:\\\S+|[^;\\])*);")
    for match in statement.finditer(source):
        text = match.group(1).strip()
        head = text.split(None, 1)[0] if text else ""
        if head in ("", "module", "input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = text[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", text, re.S)
        if not cell:
            raise SystemExit(f"scan_shift: unparsed statement in {path}: {text[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", cell.group(3)):
            pins[pin.group(1)] = split_connection(pin.group(2)) if pin.group(2).strip() else []
        instances[net_name(cell.group(2))] = (cell.group(1), pins)
    return instances, aliases


def trace(args):
    cell_dir = os.path.join(args.pdk, "ihp-sg13g2/libs.ref")
    models = read_models(
        [os.path.join(cell_dir, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
         os.path.join(cell_dir, "sg13g2_io/verilog/sg13g2_io.v")]
        + glob.glob(os.path.join(cell_dir, "sg13g2_sram/verilog/RM_IHPSG13_*.v")))
    instances, aliases = read_netlist(args.netlist)

    # bond pads get an empty model; any other cell without one is an error
    stubs = {}
    errors = []
    for name, (cell, pins) in instances.items():
        if cell in models:
            continue
        if cell.startswith("bondpad_"):
            stubs.setdefault(cell, set()).update(pins)
        else:
            errors.append(f"no model for cell {cell} ({name})")
    with open(os.path.join(args.out, "stubs.v"), "w") as handle:
        for cell, pins in sorted(stubs.items()):
            ports = sorted(pins)
            handle.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  inout {port};\n")
            handle.write("endmodule\n\n")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in models.get(cell, ()):
                for net in nets:
                    drivers[net] = (name, pin)

    def source(net):
        # back through buffers, inverters and assigns to the cell that drives the net
        inverted = 0
        for _ in range(1000):
            if net in aliases and net not in drivers:
                net = aliases[net]
                continue
            if net not in drivers:
                return None, None, net, inverted
            name, pin = drivers[net]
            cell = instances[name][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= 1 if INVERTER.match(cell) else 0
                net = instances[name][1]["A"][0]
                continue
            return name, pin, net, inverted
        return None, None, net, inverted

    def pin_net(name, pin):
        nets = instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    pads = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_IOPad") and pins.get("pad"):
            pads[pins["pad"][0]] = name

    test_pad = pads.get("test_mode")
    test_net = pin_net(test_pad, "p2c") if test_pad else None
    if test_net is None:
        errors.append("no pad cell on test_mode")

    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    seen = {}
    chains = []
    for chain in range(CHAINS):
        entry = {"chain": chain, "scan_in": None, "scan_out": f"vid_data[{chain}]", "length": None,
                 "inverted": 0, "flops": []}
        chains.append(entry)
        pad = pads.get(f"vid_data[{chain}]")
        if pad is None or pin_net(pad, "c2p") is None:
            errors.append(f"chain {chain}: no output pad on vid_data[{chain}]")
            continue
        mux, pin, net, inverted = source(pin_net(pad, "c2p"))
        if mux is None or not instances[mux][0].startswith("sg13g2_mux2"):
            errors.append(f"chain {chain}: vid_data[{chain}] is not driven by a scan mux")
            continue
        select = source(pin_net(mux, "S"))
        if test_net is None or select[2] != test_net or select[3]:
            errors.append(f"chain {chain}: scan mux {mux} is not selected by test_mode")
        net = pin_net(mux, "A1")
        order = []
        while True:
            name, pin, net, parity = source(net)
            inverted ^= parity
            if name is not None and name in flops and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                if name in seen:
                    errors.append(f"chain {chain}: {name} is already in chain {seen[name]}")
                    break
                seen[name] = chain
                order.append(name)
                net = pin_net(name, "SCD")
                if net is None:
                    errors.append(f"chain {chain}: {name} has no scan input")
                    break
                continue
            if name is not None and instances[name][0] == "sg13g2_IOPadIn" and pin == "p2c":
                entry["scan_in"] = instances[name][1]["pad"][0]
            elif name is None:
                errors.append(f"chain {chain}: net {net} has no driver")
            else:
                errors.append(f"chain {chain}: net {net} is driven by {instances[name][0]} {name}")
            break
        order.reverse()
        entry["length"] = len(order)
        entry["inverted"] = inverted
        entry["flops"] = order
        if entry["scan_in"] is not None and entry["scan_in"] != scan_in_port(chain):
            errors.append(f"chain {chain}: enters on {entry['scan_in']}, not on {scan_in_port(chain)}")

    missing = sorted(flops - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")

    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": args.netlist, "flops": len(flops), "chains": chains, "errors": errors},
                  handle, indent=1)
    for entry in chains:
        print(f"traced chain {entry['chain']}: {entry['scan_in']} to {entry['scan_out']}, "
              f"{entry['length']} flops{', inverted' if entry['inverted'] else ''}")
    print(f"traced {len(seen)} of {len(flops)} scan flops")
    for error in errors[:20]:
        print(f"trace error: {error}")
    if len(errors) > 20:
        print(f"trace error: {len(errors) - 20} more")

    # stimulus: a 0011 flush, single ones at growing spacing and a pseudo-random
    # tail, different for each chain
    longest = max([entry["length"] or 0 for entry in chains] + [len(flops) // CHAINS + 1])
    cycles = longest + args.margin
    patterns = []
    for chain in range(CHAINS):
        bits = [(i + chain) // 2 % 2 for i in range(32)]
        for step in range(1, 9):
            bits += [1] + [0] * (step + chain % 4)
        generator = random.Random(2110 + chain)
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        patterns.append(bits[:cycles])
    with open(os.path.join(args.out, "scan_in.mem"), "w") as handle:
        for i in range(cycles):
            handle.write("".join(str(patterns[chain][i]) for chain in reversed(range(CHAINS))) + "\n")
    return 0


def check(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        traced = json.load(handle)
    with open(os.path.join(args.out, "scan_in.mem")) as handle:
        applied = [line.strip() for line in handle if line.strip()]
    with open(os.path.join(args.out, "scan_out.txt")) as handle:
        sampled = [line.strip() for line in handle if line.strip()]

    failures = list(traced["errors"])
    cycles = len(applied)
    if len(sampled) != cycles:
        failures.append(f"simulation sampled {len(sampled)} of {cycles} cycles")
    minimum = args.margin // 2

    print(f"{'chain':>5} {'scan in':>12} {'traced':>7} {'measured':>9} {'compared':>9}  result")
    for entry in traced["chains"]:
        chain = entry["chain"]
        column = CHAINS - 1 - chain
        pattern = "".join(line[column] for line in applied)
        seen = "".join(line[column] if len(line) == CHAINS else "x" for line in sampled)
        if entry["inverted"]:
            pattern = pattern.translate(str.maketrans("01", "10"))

        # a length L puts the bit applied before clock edge i on the output after edge i + L - 1
        measured = [length for length in range(1, len(seen) - minimum + 2)
                    if seen[length - 1:] == pattern[:len(seen) - length + 1]]
        expected = entry["length"]
        result = "ok"
        if expected is None or expected == 0:
            result = "no traced length"
        elif len(measured) != 1:
            window = seen[expected - 1:] if expected <= len(seen) else ""
            unknown = sum(bit not in "01" for bit in window)
            wrong = sum(a != b for a, b in zip(window, pattern)) - unknown
            fits = "no length fits" if not measured else f"lengths {measured} fit"
            result = f"{fits}, {unknown} unknown and {wrong} wrong bits after {expected} cycles"
        elif measured[0] != expected:
            result = f"length {measured[0]} measured, {expected} traced"
        compared = len(seen) - measured[0] + 1 if len(measured) == 1 else 0
        if result == "ok" and compared < minimum:
            result = f"only {compared} bits compared"
        if result != "ok":
            failures.append(f"chain {chain}: {result}")
        shown = measured[0] if len(measured) == 1 else "-"
        print(f"{chain:>5} {str(entry['scan_in']):>12} {str(expected):>7} {shown:>9} {compared:>9}  {result}")

    print(f"{traced['flops']} scan flops, {cycles} shift cycles")
    if failures:
        for failure in failures:
            print(f"failure: {failure}")
        print(f"SCAN FAIL: {failures[0]}")
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trace", "check"])
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--margin", type=int, default=256)
    args = parser.parse_args()
    if args.step == "trace":
        return trace(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
