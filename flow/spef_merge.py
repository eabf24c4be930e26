#!/usr/bin/env python3
"""Extraction of a routed chip, completed with the placement estimate of the
nets that the extraction lacks.

A session that reads the extraction of the chip that its round starts from
gives the nets that an earlier session of the round created no parasitics at
all: after the extraction is read, such a net has only its pin loads and no
wire. In run route-11's ECO chip, the last round's setup repair put an
sg13g2_buf_16 (rebuffer19274) on the scan-in link to u_spi/wr_data[2] SCD, and
its 1.2 mm net to the flop read 0.041 ns of driver delay and no wire delay in
the round's shift session at the fast corner, where sign-off read 0.162 and
0.098 ns. The session's hold margin on the link then read 0.144 ns against
sign-off's 0.412 ns.

Usage: spef_merge.py EXTRACTION ESTIMATE OUTPUT [CHANGED]

EXTRACTION is the round's copy of the extraction (its *C_UNIT at sign-off's
capacitance factor), ESTIMATE the SPEF that estimate_parasitics -placement
-spef_file wrote for the same corner. OUTPUT is EXTRACTION with every D_NET
of ESTIMATE whose net EXTRACTION does not name appended, its resistances
converted to the extraction's unit; its capacitances take the extraction's
*C_UNIT. CHANGED, a file of net names one to a line, lists nets whose pins
an earlier session of the round changed: their extracted networks no longer
match their pins, so their D_NETs are taken from ESTIMATE as well. The
script fails when either file lacks its header units, a D_NET section does
not end, or a changed net is in neither file.
"""
import re
import sys

UNITS = {"OHM": 1.0, "KOHM": 1000.0, "MOHM": 1.0e6}


def plain(name):
    """A SPEF name without its escapes: the extraction escapes the dot in
    g_scan_out\\[7\\]\\.u_scan_mux, the estimate does not."""
    return name.replace("\\", "")


def header_unit(lines, key):
    for line in lines:
        if line.startswith(key + " "):
            return line.split()
    raise SystemExit(f"spef_merge: no {key} in the header")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    extraction_path, estimate_path, output_path = sys.argv[1:4]
    changed = set()
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as stream:
            changed = {plain(line.strip()) for line in stream if line.strip()}
    with open(extraction_path) as stream:
        extraction = stream.read().split("\n")
    with open(estimate_path) as stream:
        estimate = stream.read().split("\n")

    ex_r = header_unit(extraction[:40], "*R_UNIT")
    es_r = header_unit(estimate[:40], "*R_UNIT")
    if ex_r[2] not in UNITS or es_r[2] not in UNITS:
        raise SystemExit(f"spef_merge: unknown resistance unit {ex_r} or {es_r}")
    r_scale = float(es_r[1]) * UNITS[es_r[2]] / (float(ex_r[1]) * UNITS[ex_r[2]])
    es_c = header_unit(estimate[:40], "*C_UNIT")
    if es_c[1:] != ["1", "PF"]:
        raise SystemExit(f"spef_merge: estimate capacitance unit {es_c}")

    # nets that the extraction names
    name_map = {}
    in_map = False
    named = set()
    for line in extraction:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)$", line)
            if match:
                name_map[match.group(1)] = match.group(2)
                continue
            if line.strip() == "":
                continue
            in_map = False
        if line.startswith("*D_NET "):
            net = line.split()[1]
            named.add(plain(name_map.get(net, net)))
    if not named:
        raise SystemExit("spef_merge: the extraction has no D_NET")

    # the extraction without the changed nets' D_NETs
    kept = []
    dropped = 0
    skipping = False
    for line in extraction:
        if line.startswith("*D_NET "):
            net = line.split()[1]
            skipping = plain(name_map.get(net, net)) in changed
            dropped += skipping
        if not skipping:
            kept.append(line)
        elif line.startswith("*END"):
            skipping = False
    if skipping:
        raise SystemExit("spef_merge: the extraction ends inside a D_NET")
    extraction = kept
    named -= changed

    added = []
    count = 0
    section = None
    keep = False
    part = None
    for line in estimate:
        if line.startswith("*D_NET "):
            if section is not None:
                raise SystemExit("spef_merge: a D_NET of the estimate does not end")
            section = []
            keep = plain(line.split()[1]) not in named
            part = None
        if section is None:
            continue
        if line.startswith("*RES"):
            part = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            part = "other"
        elif part == "res" and re.match(r"^\d+\s", line):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"spef_merge: unparsed resistance line: {line}")
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * r_scale:g}"
        section.append(line)
        if line.startswith("*END"):
            if keep:
                added.extend(section)
                added.append("")
                count += 1
            section = None
    if section is not None:
        raise SystemExit("spef_merge: the estimate ends inside a D_NET")
    estimated = set()
    for line in estimate:
        if line.startswith("*D_NET "):
            estimated.add(plain(line.split()[1]))
    missing = changed - estimated
    if missing:
        raise SystemExit(f"spef_merge: changed nets without an estimate: {sorted(missing)[:5]}")

    while extraction and extraction[-1] == "":
        extraction.pop()
    with open(output_path, "w") as stream:
        stream.write("\n".join(extraction))
        stream.write("\n\n")
        stream.write("\n".join(added))
    print(f"spef_merge: {count} nets of the estimate ({dropped} of them changed) added to "
          f"{len(named)} extracted nets in {output_path}")


if __name__ == "__main__":
    main()
