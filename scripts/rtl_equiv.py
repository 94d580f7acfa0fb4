#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_equiv.py    equivalence of one RTL module against a base commit
# ---------------------------------------------------------------------------
"""Prove that a module of the working tree equals its version at a commit.

Both versions must keep the same registers. Every other module of the design
is read as a black box, and the clock-gate cell as a plain AND gate.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
"""


def module_header(text, name):
    match = re.search(r"\bmodule\s+%s\b(.*?\);)" % re.escape(name), text, re.S)
    if not match:
        sys.exit("rtl_equiv: FAIL no header of module %s" % name)
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--gate", help="new version of the module's file, the working tree's by default")
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    files = json.load(open(args.design))["files"]

    # Module under test and black boxes
    target = None
    stubs = [CLOCK_GATE_MODEL]
    for path in files:
        text = open(os.path.join(root, path)).read()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            if name == args.module:
                target = path
            elif name != "dcc_clock_gate":
                stubs.append("(* blackbox *)\nmodule %s%s\nendmodule\n" % (name, module_header(text, name)))
    if target is None:
        sys.exit("rtl_equiv: FAIL module %s is in no file of %s" % (args.module, args.design))

    base = subprocess.run(["git", "-C", root, "show", "%s:%s" % (args.base, target)],
                          capture_output=True, text=True)
    if base.returncode != 0:
        sys.exit("rtl_equiv: FAIL %s" % base.stderr.strip())

    def renamed(text, prefix):
        return re.sub(r"\bmodule\s+%s\b" % args.module, "module %s_%s" % (prefix, args.module), text, count=1)

    with tempfile.TemporaryDirectory() as work:
        gold = os.path.join(work, "gold.sv")
        gate = os.path.join(work, "gate.sv")
        stub = os.path.join(work, "stubs.sv")
        open(gold, "w").write(renamed(base.stdout, "gold"))
        open(gate, "w").write(renamed(open(args.gate or os.path.join(root, target)).read(), "gate"))
        open(stub, "w").write("\n".join(stubs))

        # Registers are matched by name, then proven by induction
        script = "\n".join([
            "read_slang %s %s %s %s --top gold_%s --top gate_%s" % (
                stub, gold, gate, os.path.join(root, "rtl/dcc_clock_gate.sv"), args.module, args.module),
            "setattr -mod -unset top gold_%s gate_%s" % (args.module, args.module),
            "proc",
            "flatten",
            "opt_clean",
            "async2sync",
            "equiv_make gold_%s gate_%s equiv" % (args.module, args.module),
            "hierarchy -top equiv",
            "opt_clean",
            "equiv_simple -seq 2",
            "equiv_induct -seq 2",
            "equiv_status -assert",
        ])
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)

    log = result.stdout + result.stderr
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if result.returncode != 0 or not counts or counts[-1][1] != "0":
        print(log[-3000:])
        sys.exit("rtl_equiv: FAIL %s differs from %s or the proof did not finish" % (args.module, args.base))
    print("rtl_equiv: PASS %s equals its version at %s, %s points proven" % (args.module, args.base, counts[-1][0]))


if __name__ == "__main__":
    main()
