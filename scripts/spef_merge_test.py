#!/usr/bin/env python3
"""flow/spef_merge.py on made-up SPEF files.

A net that the extraction lacks is added from the estimate with its
resistance in the extraction's unit; a net named in both keeps its
extracted network, also where only the escapes of its name differ; a net
listed as changed takes the estimate's network. An estimate without its
resistance unit, an estimate that ends inside a D_NET, and a changed net that
the estimate lacks each make the script fail.
"""
import os
import subprocess
import sys
import tempfile

MERGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spef_merge.py")

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT {c} PF
*R_UNIT 1 {r}
*L_UNIT 1 HENRY
"""

EXTRACTION = HEADER.format(c="1.12", r="OHM") + """
*NAME_MAP
*1 a
*2 g\\[0\\]\\.b
*3 u1
*4 u2

*D_NET *1 0.003
*CONN
*I *3:X O
*I *4:A I
*CAP
1 *1:1 0.003
*RES
1 *3:X *1:1 5
2 *1:1 *4:A 7
*END

*D_NET *2 0.004
*CONN
*I *4:X O
*CAP
1 *2:1 0.004
*RES
1 *4:X *2:1 9
*END
"""

ESTIMATE = HEADER.format(c="1", r="KOHM") + """
*D_NET a 0.001
*CONN
*I u1:X O
*I u2:A I
*CAP
1 a:0 0.001
*RES
1 a:0 u1:X 0.02
2 a:0 u2:A 0.5
*END

*D_NET g\\[0\\].b 0.002
*CONN
*I u2:X O
*CAP
1 g\\[0\\].b:0 0.002
*RES
1 g\\[0\\].b:0 u2:X 0.02
*END

*D_NET c 0.005
*CONN
*I u3:X O
*CAP
1 c:0 0.005
*RES
1 c:0 u3:X 1.25
*END
"""


def run(directory, extraction, estimate, changed=None):
    paths = []
    for name, text in (("extraction.spef", extraction), ("estimate.spef", estimate)):
        path = os.path.join(directory, name)
        with open(path, "w") as stream:
            stream.write(text)
        paths.append(path)
    output = os.path.join(directory, "merged.spef")
    if os.path.exists(output):
        os.remove(output)
    arguments = [sys.executable, MERGE, paths[0], paths[1], output]
    if changed is not None:
        path = os.path.join(directory, "changed.txt")
        with open(path, "w") as stream:
            stream.write("\n".join(changed) + "\n")
        arguments.append(path)
    result = subprocess.run(arguments, capture_output=True, text=True)
    text = open(output).read() if result.returncode == 0 else ""
    return result.returncode, text


def main():
    failures = 0

    def expect(ok, what):
        nonlocal failures
        print(("ok: " if ok else "WRONG: ") + what)
        failures += not ok

    with tempfile.TemporaryDirectory() as directory:
        code, text = run(directory, EXTRACTION, ESTIMATE)
        expect(code == 0, "a clean merge runs")
        expect("*D_NET c 0.005" in text and "1 c:0 u3:X 1250" in text,
               "the missing net is added, its resistance in ohm")
        expect("*D_NET a " not in text and "*D_NET *1 0.003" in text,
               "a net that the extraction names keeps its extracted network")
        expect("*D_NET g\\[0\\].b" not in text and "*D_NET *2 0.004" in text,
               "a name that differs only in its escapes counts as named")
        expect(text.startswith("*SPEF") and "*C_UNIT 1.12 PF" in text,
               "the extraction's header and capacitance unit stay")

        code, text = run(directory, EXTRACTION, ESTIMATE, changed=["a"])
        expect(code == 0, "a merge with a changed net runs")
        expect("*D_NET *1 " not in text and "*D_NET a 0.001" in text and "2 a:0 u2:A 500" in text,
               "the changed net takes the estimate's network")
        expect("*D_NET *2 0.004" in text, "an unchanged net keeps its extracted network")

        code, _ = run(directory, EXTRACTION, ESTIMATE.replace("*R_UNIT 1 KOHM\n", ""))
        expect(code != 0, "an estimate without its resistance unit fails")
        code, _ = run(directory, EXTRACTION, ESTIMATE.rsplit("*END", 1)[0])
        expect(code != 0, "an estimate that ends inside a D_NET fails")
        code, _ = run(directory, EXTRACTION, ESTIMATE, changed=["d"])
        expect(code != 0, "a changed net that the estimate lacks fails")
        code, _ = run(directory, EXTRACTION, ESTIMATE.replace("1 c:0 u3:X 1.25", "1 c:0 u3:X"))
        expect(code != 0, "an unparsed resistance line fails")

    print("SPEF_MERGE_TEST " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
