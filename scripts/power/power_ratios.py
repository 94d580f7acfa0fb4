#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_ratios.py    idle and half-region power against the workload
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = os.path.join(LIBS, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(LIBS, "sg13g2_sram")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

RUNS = ("workload", "idle", "half")
LIMITS = {"idle": 0.15, "half": 0.60}
ANNOTATED_MIN = 0.98

WRAPPER = "tests/power/marabou_dcc_power.sv"
WRAPPER_TOP = "marabou_dcc_power"
ACCESS_MONITOR = "tests/power/sram_access_monitor.sv"
TRACE_CONFIG = "tests/power/power.vlt"
GATE_MODEL = "tests/power/sg13g2_slgcp_1.v"
VCD_SCOPE = "marabou_dcc_power/tb/dut"
POWER_TCL = "scripts/power/report_power.tcl"
GATED_FLOPS = "scripts/power/gated_flops.py"

# Ports watched by the access monitor: one on each single-port macro, two on
# each two-port macro
MONITORED_PORTS = 18

SIM_TIMEOUT = 1200
STA_TIMEOUT = 3600
BUILD_TIMEOUT = 3600


def fail(message):
    print(f"power_ratios: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    with open(log_path) as log:
        return result.returncode, log.read()


# ---------------------------------------------------------------------------
# Gate-level bench
# ---------------------------------------------------------------------------

def build_bench(out, netlist, design, jobs):
    models = os.path.join(out, "sg13g2_stdcell_typ.v")
    yosys_script = f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}; write_verilog -noattr {models}"
    code, text = run(["yosys", "-q", "-p", yosys_script], os.path.join(out, "models.log"), BUILD_TIMEOUT,
                     env=dict(os.environ, TMPDIR="/tmp"))
    if code != 0 or not os.path.isfile(models):
        fail(f"no cell models from Liberty, see {out}/models.log")

    sram = [os.path.join(SRAM_DIR, "verilog", name) for name in SRAM_CORES]
    sram += [os.path.join(SRAM_DIR, "verilog", f"{macro}.v") for macro in design["macros"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--trace-vcd", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--top-module", WRAPPER_TOP, "--Mdir", os.path.join(out, "obj"), "-o", "bench",
               os.path.join(ROOT, TRACE_CONFIG), models, os.path.join(ROOT, GATE_MODEL)]
    command += sram + [netlist] + bench + [os.path.join(ROOT, WRAPPER), os.path.join(ROOT, ACCESS_MONITOR)]
    started = time.time()
    code, text = run(command, os.path.join(out, "verilator.log"), BUILD_TIMEOUT)
    binary = os.path.join(out, "obj", "bench")
    if code != 0 or not os.path.isfile(binary):
        fail(f"Verilator build failed, see {out}/verilator.log")
    print(f"power_ratios: bench built in {time.time() - started:.0f} s")
    return binary


# OpenSTA's read_vcd takes a word that starts with '#' as a time, also
# where it is the code of a vector or real value ("r0 #'-"), and stops with
# "Error: stoll". Verilator hands out such codes in order, so whether one
# lands on a vector depends on the netlist: r56's workload run gave
# "$var real 64 #'- time_b" and its power step stopped there. Every code
# that starts with '#' gets the prefix '~~~~' in the declarations and the
# value changes, after a check that no code of the file starts so already
# (this design's codes are three characters long).
HASH_CODES = [r"s/^(\s*\$var\s+\S+\s+\S+\s+)#/\1~~~~#/",
              r"s/^([br]\S*\s+)#/\1~~~~#/",
              r"s/^([01xzXZ])#/\1~~~~#/"]


def hash_codes_renamed(vcd, log_path):
    with open(vcd, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                break
            if words[:1] == ["$var"] and len(words) > 3 and words[3].startswith("~~~~"):
                fail(f"{vcd} has a code {words[3]} that the renamed codes could meet")
        else:
            fail(f"{vcd} has no $enddefinitions")
    command = ["sed", "-i", "-E"]
    for expression in HASH_CODES:
        command += ["-e", expression]
    code, _ = run(command + [vcd], log_path, SIM_TIMEOUT)
    if code != 0:
        fail(f"renaming the VCD codes of {vcd} failed, see {log_path}")


def simulate(binary, name, plusargs, period_ns, out):
    vcd = os.path.join(out, f"{name}.vcd")
    log_path = os.path.join(out, f"{name}.log")
    command = [binary] + plusargs.split() + [f"+period_ns={period_ns}", f"+dump={vcd}"]
    started = time.time()
    code, text = run(command, log_path, SIM_TIMEOUT)
    if "BENCH FAIL" in text or "%Error" in text:
        fail(f"{name} run failed on the netlist, see {log_path}")
    match = re.search(r"^POWER WINDOW (\S+) from_ns ([\d.]+) to_ns ([\d.]+) cycles (\d+) blob_beats (\d+)",
                      text, re.MULTILINE)
    if code != 0 or not match or match.group(1) != name:
        fail(f"{name} run gave no power window, see {log_path}")
    if not os.path.isfile(vcd):
        fail(f"{name} run wrote no {vcd}")
    if int(match.group(4)) <= 0:
        fail(f"{name} run has an empty power window")
    hash_codes_renamed(vcd, os.path.join(out, f"{name}_codes.log"))
    window = {"from_ns": float(match.group(2)), "to_ns": float(match.group(3)),
              "cycles": int(match.group(4)), "blob_beats": int(match.group(5)),
              "sram": sram_accesses(name, text, log_path)}
    print(f"power_ratios: {name} simulated in {time.time() - started:.0f} s, "
          f"window {window['from_ns']:.1f} to {window['to_ns']:.1f} ns ({window['cycles']} cycles)")
    return vcd, window


def sram_accesses(name, text, log_path):
    """Sum the access monitor's counts over all macro ports of one run."""
    ports = re.findall(r"^SRAM ACCESS (\S+) cycles (\d+) enabled (\d+) clocked (\d+) violations (\d+)$",
                       text, re.MULTILINE)
    if len(ports) != MONITORED_PORTS:
        fail(f"{name}: the access monitor reported {len(ports)} macro ports, not {MONITORED_PORTS}, see {log_path}")
    if any(int(port[1]) == 0 for port in ports):
        fail(f"{name}: an access monitor saw no pix_clk cycle after reset, see {log_path}")
    summary = {"ports": len(ports),
               "cycles": int(ports[0][1]),
               "enabled": sum(int(port[2]) for port in ports),
               "clocked": sum(int(port[3]) for port in ports),
               "violations": sum(int(port[4]) for port in ports),
               "failing": [port[0] for port in ports if int(port[4])]}
    return summary


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

def analyse(name, vcd, netlist, spef, sdc, design, jobs, out):
    liberty = [STDCELL_LIBERTY]
    liberty += [os.path.join(SRAM_DIR, "lib", f"{macro}_typ_1p20V_25C.lib") for macro in design["macros"]]
    env = dict(os.environ, POWER_LIBERTY=" ".join(liberty), POWER_NETLIST=netlist, POWER_TOP=design["top"],
               POWER_SDC=" ".join(sdc), POWER_SPEF=spef or "", POWER_SCOPE=VCD_SCOPE, POWER_VCD=vcd)
    log_path = os.path.join(out, f"{name}_power.log")
    started = time.time()
    code, text = run(["sta", "-no_splash", "-threads", str(jobs), "-exit", os.path.join(ROOT, POWER_TCL)],
                     log_path, STA_TIMEOUT, env=env)
    if code != 0 or "POWER REPORT DONE" not in text:
        fail(f"power analysis of {name} did not finish, see {log_path}")

    annotated = re.search(r"^vcd\s+(\d+)", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.MULTILINE)
    if not annotated or not unannotated:
        fail(f"no activity annotation in {log_path}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    share = annotated / max(1, annotated + unannotated)
    if share < ANNOTATED_MIN:
        fail(f"{name}: VCD annotates {share:.1%} of the pins, under {ANNOTATED_MIN:.0%}, see {log_path}")

    groups = {}
    number = r"([-+\d.eE]+)"
    for match in re.finditer(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{number}\s+{number}\s+{number}\s+{number}",
                             text, re.MULTILINE):
        groups[match.group(1)] = float(match.group(5))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail(f"no power table in {log_path}")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if cells <= 0.0:
        fail(f"{name}: standard-cell power is {cells} W")
    print(f"power_ratios: {name} analysed in {time.time() - started:.0f} s, "
          f"{annotated} of {annotated + unannotated} pins annotated")
    return {"cells_w": cells, "macros_w": groups["Macro"], "total_w": groups["Total"],
            "groups_w": groups, "annotated_pins": annotated, "unannotated_pins": unannotated}


# ---------------------------------------------------------------------------
# Gated flops
# ---------------------------------------------------------------------------

def gated_share(odb_file, out):
    """Structural share of flops behind clock gates, from the gated-flop check."""
    log_path = os.path.join(out, "gated_flops.log")
    code, text = run(["openroad", "-python", "-exit", "-no_splash", os.path.join(ROOT, GATED_FLOPS), odb_file],
                     log_path, STA_TIMEOUT)
    match = re.search(r"^gated_flops: (PASS|FAIL) (\d+) of (\d+) flops gated", text, re.MULTILINE)
    if not match:
        fail(f"the gated-flop check gave no share, see {log_path}")
    return {"gated": int(match.group(2)), "flops": int(match.group(3)), "verdict": match.group(1)}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist, such as 6_final.v")
    parser.add_argument("--spef", default="", help="parasitics of the netlist, such as 6_final.spef")
    parser.add_argument("--odb", default="", help="database of the netlist for the gated share, such as 6_final.odb")
    parser.add_argument("--sdc", nargs="+", default=["constraints/marabou_dcc_func.sdc"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "power", "ratios"))
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=list(RUNS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--keep-vcd", action="store_true")
    options = parser.parse_args()

    for tool in ("yosys", "verilator", "sta") + (("openroad",) if options.odb else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    netlist = os.path.abspath(options.netlist)
    spef = os.path.abspath(options.spef) if options.spef else ""
    odb_file = os.path.abspath(options.odb) if options.odb else ""
    inputs = [netlist, STDCELL_LIBERTY] + [path for path in (spef, odb_file) if path]
    for path in inputs + [os.path.join(ROOT, p) for p in options.sdc]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    runs = [name for name in RUNS if name in options.runs]
    plusargs = {}
    for name in runs:
        entries = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == f"+test={name}"]
        if len(entries) != 1:
            fail(f"design.json has no single bench run +test={name}")
        plusargs[name] = entries[0]

    out = os.path.abspath(options.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    print(f"power_ratios: netlist {netlist}")
    print(f"power_ratios: parasitics {spef or 'none, so nets carry pin loads only'}")

    binary = build_bench(out, netlist, design, options.jobs)
    results = {}
    for name in runs:
        vcd, window = simulate(binary, name, plusargs[name], period_ns, out)
        results[name] = dict(window, **analyse(name, vcd, netlist, spef, options.sdc, design, options.jobs, out))
        results[name]["vcd"] = vcd if options.keep_vcd else ""
        if not options.keep_vcd:
            os.remove(vcd)
    gating = gated_share(odb_file, out) if odb_file else None

    # Power by workload
    # The SRAM column is the macros' group, which rests on the kit's Liberty
    # views of the macros and is an estimate.
    print("power_ratios: window from the end of the settling wait after configuration "
          "to the end of the frame's drain (idle: to the end of its polling)")
    print(f"power_ratios: {'run':<9} {'from (ns)':>11} {'to (ns)':>11} {'cycles':>7} "
          f"{'cells (mW)':>11} {'SRAM (mW)':>10} {'total (mW)':>11}")
    for name in runs:
        entry = results[name]
        print(f"power_ratios: {name:<9} {entry['from_ns']:>11.1f} {entry['to_ns']:>11.1f} {entry['cycles']:>7} "
              f"{entry['cells_w'] * 1e3:>11.3f} {entry['macros_w'] * 1e3:>10.3f} {entry['total_w'] * 1e3:>11.3f}")
    print("power_ratios: SRAM power rests on the kit's Liberty views of the macros, an estimate")

    # Macro enables
    failed = []
    for name in runs:
        sram = results[name]["sram"]
        if sram["violations"]:
            failed.append(f"{name} SRAM enables")
            print(f"power_ratios: FAIL {name}: SRAM enabled without an access in {sram['violations']} cycles, "
                  f"at {', '.join(sram['failing'])}")
        else:
            print(f"power_ratios: PASS {name}: no SRAM enabled without an access, {sram['ports']} macro ports "
                  f"watched over {sram['cycles']} pix_clk cycles, {sram['enabled']} enabled port cycles, "
                  f"{sram['clocked']} macro clock edges")
    if gating:
        share = gating["gated"] / gating["flops"]
        print(f"power_ratios: {gating['gated']} of {gating['flops']} flops behind clock gates ({share:.1%}), "
              f"the same netlist in every run")
    else:
        print("power_ratios: share of gated flops not measured, no database given")

    # Ratios
    if "workload" not in results:
        failed.append("ratios")
        print("power_ratios: FAIL no ratio without the workload run")
    else:
        reference = results["workload"]["cells_w"]
        for name, limit in LIMITS.items():
            if name not in results:
                continue
            ratio = results[name]["cells_w"] / reference
            total_ratio = results[name]["total_w"] / results["workload"]["total_w"]
            results[name]["ratio"] = ratio
            verdict = "PASS" if ratio <= limit else "FAIL"
            if verdict == "FAIL":
                failed.append(name)
            print(f"power_ratios: {verdict} {name} standard-cell power is {ratio:.1%} of the workload's, "
                  f"at most {limit:.0%} (with SRAM {total_ratio:.1%})")

    with open(os.path.join(out, "power_ratios.json"), "w") as handle:
        json.dump({"netlist": netlist, "spef": spef, "odb": odb_file, "runs": results, "limits": LIMITS,
                   "gated_flops": gating}, handle, indent=2)
    if failed:
        print(f"power_ratios: FAIL {', '.join(failed)}")
        sys.exit(1)
    print("power_ratios: PASS")


if __name__ == "__main__":
    main()
