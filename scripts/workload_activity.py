#!/usr/bin/env python3
# Workload activity from the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = [os.path.join(ROOT, "tests", "unit", "fakeram_256x64.sv"),
          os.path.join(ROOT, "tests", "models", "icg_model.sv")]
LIMITS = os.path.join(ROOT, "signoff", "lbm_tile.limits.toml")

# Dump control
# The bind starts the SAIF dump at time 0 and ends the run at the stop time,
# because Verilator's SAIF writer counts from time 0 whatever $dumpvars is
# given and ignores $dumpoff. The window is the difference of two such runs.
STOP = """module lbm_activity_stop;
  string saif;
  real   stop_ns;
  initial begin
    if ($value$plusargs("activity_saif=%s", saif) && $value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      $dumpfile(saif);
      $dumpvars;
      #(stop_ns * 1ns);
      $display("activity: stopped at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule

bind {bench_top} lbm_activity_stop u_activity_stop();
"""

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def fail(message):
    print(f"activity: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"activity: {message}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


def run(command, log_path, timeout, cwd=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            print("\n".join(log.read().splitlines()[-20:]))
        fail(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path})")
    return time.monotonic() - start


# Read the workload's definition
# The run and its window are those of sign-off's power check.
def workload_settings():
    with open(need_file(LIMITS, "sign-off limits"), "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            fail(f"{LIMITS} gives no [power] {key}")
    return power


def plusargs_of(workload):
    # A run is named after its plusargs: test=workload is +test=workload
    arguments = []
    for word in workload.split():
        if word.startswith("+"):
            arguments.append(word)
        else:
            arguments.extend("+" + part for part in word.split(","))
    return arguments


# Put a netlist in the RTL's place
# At the quarter only u_quarter0 takes the netlist, as lbm_quarter_gates in
# a copy of the tile's RTL, since four netlist copies would take four times
# as long to build and sign-off takes the power of that copy alone. The
# cells are modelled as in the scan shift simulation.
def netlist_sources(design, level, netlist_path, work):
    import scan_shift_sim
    netlist = scan_shift_sim.to_kit_threshold(open(need_file(netlist_path, "netlist")).read())
    netlist = scan_shift_sim.separate_names(netlist, f"lbm_{level}")
    files = [os.path.join(ROOT, name) for name in design["files"]]
    tile_rtl = os.path.join(ROOT, "rtl", "lbm_tile.sv")
    if level == "quarter":
        netlist, count = re.subn(r"^module\s+lbm_quarter\b", "module lbm_quarter_gates", netlist, flags=re.MULTILINE)
        if count != 1:
            fail(f"{netlist_path} holds no module lbm_quarter")
        tile_text, count = re.subn(r"\blbm_quarter(\s+u_quarter0\s*\()", r"lbm_quarter_gates\1",
                                   open(need_file(tile_rtl, "tile RTL")).read())
        if count != 1:
            fail(f"{tile_rtl} has no instance u_quarter0 of lbm_quarter")
        tile_copy = os.path.join(work, "lbm_tile.sv")
        write_if_changed(tile_copy, tile_text)
        files[files.index(tile_rtl)] = tile_copy
    else:
        if not re.search(r"^module\s+lbm_tile\b", netlist, re.MULTILINE):
            fail(f"{netlist_path} holds no module lbm_tile")
        files.remove(tile_rtl)
    masters = scan_shift_sim.masters_of(netlist)
    kit_modules, _ = scan_shift_sim.kit_library()
    library, _ = scan_shift_sim.cell_library(masters, kit_modules, {"fakeram_256x64", "lbm_quarter"})
    cells = os.path.join(work, "cells.v")
    write_if_changed(cells, library)
    gates = os.path.join(work, f"lbm_{level}_gates.v")
    write_if_changed(gates, netlist)
    say(f"{sum(masters.values())} cells of {len(masters)} masters in {netlist_path}")
    return files + [cells, gates]


# Keep a file's time unless it changes, so that Verilator skips a rebuild
def write_if_changed(path, text):
    if not os.path.isfile(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)


def build(design, sources, work, cpus, timeout):
    bench = design["bench"]
    stop = os.path.join(work, "activity_stop.sv")
    write_if_changed(stop, STOP.replace("{bench_top}", bench["top"]))
    files = [need_file(path, "simulation model") for path in MODELS] + [stop]
    files += [need_file(path, "design file") for path in sources]
    files += [need_file(os.path.join(ROOT, name), "bench file") for name in bench["files"]]
    binary = os.path.join(work, "obj", "activity_tb")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale",
               bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-MULTIDRIVEN", "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj"),
               "-o", "activity_tb", "-j", str(cpus)] + files
    say(f"building {bench['top']} with SAIF tracing in {work}")
    elapsed = run(command, os.path.join(work, "build.log"), timeout)
    say(f"built in {elapsed:.0f} s")
    return binary


def figures_of(log_path):
    found = {}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\S+) (\S+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH FAIL"):
                fail(f"the workload run fails: {line.strip()} (log {log_path})")
            if line.strip() == "BENCH PASS":
                passed = True
    return found, passed


def window_time(value, figures, what):
    if isinstance(value, (int, float)):
        return float(value)
    if value not in figures:
        fail(f"the workload run prints no FIGURE {value}, the window's {what}")
    return figures[value]


# Read one SAIF file
# Returns the duration in seconds and, for each bit under the scope (or, for
# a netlist, each of the scope's own nets), its transition count and time
# high in the file's units.
def read_saif(path, scope, nets_only):
    if not os.path.isfile(path):
        fail(f"the run wrote no SAIF file {path}")
    timescale = None
    duration = None
    stack = []
    bits = {}
    unknown = 0
    with open(path) as handle:
        for line in handle:
            match = NET_LINE.match(line)
            if match:
                path_names = [name for name in stack if name is not None]
                if path_names[:len(scope)] == scope and (not nets_only or len(path_names) == len(scope)):
                    name = ".".join(path_names[len(scope):] + [match.group(1).replace("\\", "")])
                    bits[name] = (int(match.group(5)), int(match.group(3)))
                    unknown += int(match.group(4)) > 0
                continue
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                units = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", text)
                if not units:
                    fail(f"unread timescale in {path}: {text}")
                timescale = int(units.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[units.group(2)]
            elif text.startswith("(DURATION"):
                duration = int(re.match(r"\(DURATION\s+(\d+)\s*\)", text).group(1))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text in ("(SAIFILE", "(NET"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    fail(f"unbalanced SAIF file {path}")
                stack.pop()
            elif text.startswith("(") and text.count("(") != text.count(")"):
                fail(f"unread SAIF line in {path}: {text}")
    if timescale is None or duration is None:
        fail(f"{path} has no timescale or duration")
    if not bits:
        fail(f"{path} has nothing under {'/'.join(scope)}")
    if unknown:
        say(f"{unknown} bits were unknown for part of the run")
    return duration * timescale, timescale, bits


def main():
    parser = argparse.ArgumentParser(description="Simulate the workload run of the top-level bench and write each "
                                                 "signal bit's activity over its steady window.")
    parser.add_argument("--level", choices=["quarter", "tile"], default="tile",
                        help="level whose netlist --netlist gives")
    parser.add_argument("--netlist", help="simulate this netlist of the level in place of its RTL")
    parser.add_argument("--work", help="build folder (default build/workload_activity)")
    parser.add_argument("--output", help="activity table (default WORK/activity.tsv)")
    parser.add_argument("--cpus", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not on PATH")
    with open(need_file(os.path.join(ROOT, "design.json"), "design.json")) as handle:
        design = json.load(handle)
    power = workload_settings()
    plusargs = plusargs_of(power["workload"])
    period = design["clocks"][0]["period_ns"]
    plusargs.append(f"+period_ns={period:g}")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "workload_activity"))
    os.makedirs(work, exist_ok=True)
    output = os.path.abspath(args.output or os.path.join(work, "activity.tsv"))
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    if args.netlist:
        sources = netlist_sources(design, args.level, os.path.abspath(args.netlist), work)
        kind = f"gates {power['workload']} on {os.path.abspath(args.netlist)}"
    else:
        sources = [os.path.join(ROOT, name) for name in design["files"]]
        kind = f"rtl {power['workload']}"
    binary = build(design, sources, work, args.cpus, args.timeout)

    # Run the workload whole for its window
    say(f"running {' '.join(plusargs)}")
    full_log = os.path.join(work, "workload.log")
    elapsed = run([binary] + plusargs, full_log, args.timeout, cwd=ROOT)
    figures, passed = figures_of(full_log)
    if not passed:
        fail(f"the workload run does not end in BENCH PASS (log {full_log})")
    start_ns = window_time(power["from_ns"], figures, "start")
    end_ns = window_time(power["to_ns"], figures, "end")
    if end_ns <= start_ns:
        fail(f"the window {start_ns} to {end_ns} ns is empty")
    say(f"workload passed in {elapsed:.0f} s, steady window {start_ns:.1f} to {end_ns:.1f} ns")

    # Count to each end of the window
    scope = [design["bench"]["top"], "dut"] + (["u_quarter0"] if args.netlist and args.level == "quarter" else [])
    counts = {}
    for side, stop in (("start", start_ns), ("end", end_ns)):
        saif = os.path.join(work, f"to_{side}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(work, f"to_{side}.log")
        run([binary] + plusargs + [f"+activity_saif={saif}", f"+activity_stop_ns={stop:.3f}"], log,
            args.timeout, cwd=ROOT)
        counts[side] = read_saif(saif, scope, bool(args.netlist))
        say(f"counted {len(counts[side][2])} bits to {stop:.1f} ns")

    # Take the difference
    start_seconds, start_unit, start_bits = counts["start"]
    end_seconds, end_unit, end_bits = counts["end"]
    if start_unit != end_unit:
        fail("the two SAIF files differ in timescale")
    seconds = end_seconds - start_seconds
    if abs(seconds - (end_ns - start_ns) * 1e-9) > 2e-9:
        fail(f"the SAIF durations differ by {seconds * 1e9:.1f} ns, not the window's {end_ns - start_ns:.1f} ns")
    missing = [name for name in end_bits if name not in start_bits]
    if missing:
        fail(f"{len(missing)} bits are only in the run to the window's end, such as {missing[0]}")
    window_units = seconds / end_unit
    rows = []
    for name, (toggles, high) in end_bits.items():
        start_toggles, start_high = start_bits[name]
        if toggles < start_toggles or high < start_high:
            fail(f"{name} counts less at the window's end than at its start, so the runs differ")
        rows.append((name, (toggles - start_toggles) / (seconds * 1e9), (high - start_high) / window_units))

    # Average each RTL array
    # Synthesis names some array flops by their place in the flattened array
    # (u_crossbar.merged[37] for a bit of merged[q][s]), so such a flop takes
    # the mean of its array, written as the array's name with [*].
    arrays = {}
    for name, density, duty in rows if not args.netlist else []:
        base = re.sub(r"(\[\d+\])+$", "", name)
        if base != name:
            total = arrays.setdefault(base, [0, 0.0, 0.0])
            total[0] += 1
            total[1] += density
            total[2] += duty
    rows += [(f"{base}[*]", density / count, duty / count) for base, (count, density, duty) in arrays.items()]

    with open(output, "w") as handle:
        handle.write(f"# {kind}, {start_ns:.1f} to {end_ns:.1f} ns, scope {'/'.join(scope)}\n")
        handle.write("signal\ttransitions_per_ns\tduty\n")
        for name, density, duty in sorted(rows):
            handle.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    toggling = sum(1 for row in rows if row[1] > 0.0 and not row[0].endswith("[*]"))
    say(f"wrote {len(rows) - len(arrays)} bits, {toggling} of them toggling, and {len(arrays)} array means "
        f"to {output}")
    say("PASS")


if __name__ == "__main__":
    main()
