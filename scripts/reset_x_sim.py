#!/usr/bin/env python3
# Reset simulation from an unknown start

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog")
KIT_MACRO_MODEL = os.path.join(PLATFORM_MODELS, "fakeram_256x64.v")
KIT_SEQUENTIAL = os.path.join(PLATFORM_MODELS, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")

# Output classes per level
# control: never X or Z from the end of the reset on. lowered: 0 at the end
# of the core reset. data: known whenever its valid is 1. zero: 0 throughout
# the functional mode.
LEVELS = {
    "tile": {
        "design": "lbm_tile",
        "bench": "tests/unit/lbm_reset_x_tb.sv",
        "bench_top": "lbm_reset_x_tb",
        "resets": ["rst_n", "ring_rst_n"],
        "control": ["axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
                    "halo_n_tx_valid", "halo_n_rx_credit", "halo_n_rx_ready",
                    "halo_e_tx_valid", "halo_e_rx_credit", "halo_e_rx_ready",
                    "halo_s_tx_valid", "halo_s_rx_credit", "halo_s_rx_ready",
                    "halo_w_tx_valid", "halo_w_rx_credit", "halo_w_rx_ready",
                    "ring_out_valid", "scan_out"],
        "lowered": ["axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
                    "halo_n_tx_valid", "halo_n_rx_ready", "halo_e_tx_valid", "halo_e_rx_ready",
                    "halo_s_tx_valid", "halo_s_rx_ready", "halo_w_tx_valid", "halo_w_rx_ready"],
        "zero": ["scan_out"],
        "data": {"axi_araddr": "axi_arvalid", "axi_awaddr": "axi_awvalid", "axi_wdata": "axi_wvalid",
                 "axi_wstrb": "axi_wvalid", "halo_n_tx_data": "halo_n_tx_valid",
                 "halo_e_tx_data": "halo_e_tx_valid", "halo_s_tx_data": "halo_s_tx_valid",
                 "halo_w_tx_data": "halo_w_tx_valid", "ring_out_data": "ring_out_valid"},
        "instances": ["u_quarter0", "u_quarter1", "u_quarter2", "u_quarter3"],
        "instance_level": "quarter",
        "instance_array": "quarter",
    },
    "quarter": {
        "design": "lbm_quarter",
        "bench": "tests/unit/lbm_quarter_reset_x_tb.sv",
        "bench_top": "lbm_quarter_reset_x_tb",
        "resets": ["rst_n"],
        "control": ["in_ready", "out_valid", "xb_out_valid", "ctl_ready", "ctl_idle", "scan_out"],
        "lowered": ["out_valid", "xb_out_valid"],
        "zero": ["scan_out"],
        "data": {"out_half": "out_valid", "out_data": "out_valid", "xb_out_data": "xb_out_valid"},
    },
}

# Instance outputs judged inside the tile
# The quarter's scan_out is a constant in the RTL and reaches the tile's
# scan_out, which is judged at the port.
INSTANCE_OUTPUTS = ["in_ready", "out_valid", "xb_out_valid", "ctl_ready", "ctl_idle"]
PROBE_FILE = "lbm_reset_x_probes.svh"

# Black boxes for synthesis
# Simulation takes the kit's models of both cells instead.
BOXES = """(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


# Word-level netlist
# Icarus did not finish compiling the tile mapped to single-bit gates (42 MB)
# in half an hour, so the RTL is mapped only to word-level cells. Enables,
# synchronous resets and case selects stay explicit multiplexers, so an
# unknown select gives X instead of holding a flop or taking a default.
# The judged outputs of the quarter instances are kept, because the tile
# leaves some of them unread (xb_out_valid) and opt would remove them. The
# hardened quarters keep every port.
SYNTH_SCRIPT = """read_verilog -lib {boxes}
read_slang --ignore-assertions --top {top} {files}
setattr -unset init
{keep}hierarchy -top {top}
proc
flatten
opt -nodffe -nosdff
memory
opt -nodffe -nosdff
pmuxtree
bmuxmap
demuxmap
bwmuxmap
opt_clean
write_verilog -noattr {netlist}
"""


def fail(message):
    print(f"reset x: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"reset x: {message}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"tool {name} not on PATH")


def run(command, log_path, timeout, cwd=None, check=True):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log_path})")
    if check and result.returncode != 0:
        with open(log_path) as log:
            print("\n".join(log.read().splitlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})")
    return result.returncode, time.monotonic() - start


def macro_model(work):
    # Copy the kit's macro model without its specify block, which Icarus cannot parse
    with open(need_file(KIT_MACRO_MODEL, "kit macro model")) as handle:
        text = handle.read()
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.MULTILINE | re.DOTALL)
    if count != 1:
        fail(f"unexpected layout of {KIT_MACRO_MODEL}")
    path = os.path.join(work, "fakeram_256x64.v")
    with open(path, "w") as handle:
        handle.write("// Kit model of fakeram_256x64 without its specify block, written by scripts/reset_x_sim.py\n")
        handle.write(text)
    return path


def source_files(drop_reset, work):
    # Copy the RTL, leaving out one reset assignment on request
    with open(need_file(os.path.join(ROOT, "design.json"), "design.json")) as handle:
        files = json.load(handle)["files"]
    if drop_reset is None:
        return [need_file(os.path.join(ROOT, name), "RTL file") for name in files]
    target, _, signal = drop_reset.partition(":")
    if target not in files or not signal:
        fail(f"--drop-reset wants FILE:SIGNAL with FILE from design.json, got {drop_reset}")
    copy = os.path.join(work, "rtl")
    os.makedirs(copy, exist_ok=True)
    paths = []
    for name in files:
        path = os.path.join(copy, os.path.basename(name))
        with open(need_file(os.path.join(ROOT, name), "RTL file")) as handle:
            text = handle.read()
        if name == target:
            match = re.search(r"^\s*" + re.escape(signal) + r"\s*<=\s*[^;]*;\s*\n", text, re.MULTILINE)
            if match is None:
                fail(f"no assignment to {signal} in {target}")
            line = text[:match.start()].count("\n") + 1
            say(f"mutation: dropped '{match.group(0).strip()}' at {target}:{line}")
            text = text[:match.start()] + text[match.end():]
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def try_rtl(level, files, models, work, timeout):
    # Compile the RTL as it stands and list what Icarus cannot read
    bench = need_file(os.path.join(ROOT, level["bench"]), "bench")
    binary = os.path.join(work, "rtl.vvp")
    log_path = os.path.join(work, "icarus_rtl.log")
    code, _ = run(["iverilog", "-g2012", "-I", work, "-o", binary, "-s", level["bench_top"], bench] + files
                  + models, log_path, timeout, check=False)
    if code == 0:
        return binary
    constructs = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"(.+?):(\d+): (sorry|error|syntax error)(.*)", line.strip())
            if match and "/stdcell/" not in match.group(1):
                message = (match.group(3) + match.group(4)).strip()
                place = f"{os.path.relpath(match.group(1), ROOT)}:{match.group(2)}"
                constructs.setdefault(message, []).append(place)
    say(f"Icarus cannot read the RTL ({sum(len(places) for places in constructs.values())} messages):")
    for message, places in sorted(constructs.items(), key=lambda item: -len(item[1])):
        shown = ", ".join(sorted(set(places))[:8])
        more = f" and {len(set(places)) - 8} more" if len(set(places)) > 8 else ""
        say(f"  {message} [{len(places)}]: {shown}{more}")
    return None


def instance_probes(level):
    # List the judged instance outputs as INSTANCE.OUTPUT
    return [f"{instance}.{output}" for instance in level.get("instances", []) for output in INSTANCE_OUTPUTS]


def keep_command(level):
    # Keep the judged instance outputs through opt
    probes = instance_probes(level)
    if not probes:
        return ""
    return "setattr -set keep 1 " + " ".join(f"w:{probe}" for probe in probes) + "\n"


def write_probes(level, work, netlist):
    # Bind the bench's instance outputs to the names of the simulated form
    # The RTL keeps the hierarchy. The flat netlist keeps each output as one
    # escaped identifier, such as \u_quarter0.ctl_idle, which must end in a space.
    probes = instance_probes(level)
    path = os.path.join(work, PROBE_FILE)
    names = {}
    if netlist is None:
        names = {probe: f"dut.{probe}" for probe in probes}
    else:
        with open(netlist) as handle:
            text = handle.read()
        for probe in probes:
            declaration = re.search(r"^\s*(?:wire|reg)\s+\\" + re.escape(probe) + r" ;", text, re.MULTILINE)
            if declaration is not None:
                names[probe] = f"dut.\\{probe} "
        missing = [probe for probe in probes if probe not in names]
        if missing:
            fail(f"netlist {netlist} keeps no one-bit net for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("// Instance outputs of the simulated form, written by scripts/reset_x_sim.py\n")
        for probe in probes:
            instance, _, output = probe.partition(".")
            index = level["instances"].index(instance)
            handle.write(f"assign {level['instance_array']}_{output}[{index}] = {names[probe]};\n")
    form = "RTL hierarchy" if netlist is None else "netlist"
    say(f"{len(probes)} outputs of {len(level['instances'])} instances bound to the {form} names")
    return path


def synthesize(level, files, work, timeout):
    # Map the RTL, reusing a netlist of the same sources
    need_tool("yosys")
    netlist = os.path.join(work, f"{level['design']}_netlist.v")
    digest = hashlib.sha256((BOXES + SYNTH_SCRIPT + keep_command(level)).encode())
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = netlist + ".sha256"
    if os.path.isfile(netlist) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                say(f"reusing {netlist}, synthesized from the same sources")
                return netlist
    boxes = os.path.join(work, "boxes.v")
    with open(boxes, "w") as handle:
        handle.write(BOXES)
    script = os.path.join(work, "synth.ys")
    with open(script, "w") as handle:
        handle.write(SYNTH_SCRIPT.format(boxes=boxes, top=level["design"], files=" ".join(files),
                                         netlist=netlist, keep=keep_command(level)))
    say(f"mapping {level['design']} to a flat word-level netlist with yosys")
    _, elapsed = run(["yosys", "-q", "-l", os.path.join(work, "synth.log"), script],
                     os.path.join(work, "synth.out"), timeout)
    need_file(netlist, "synthesized netlist")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    say(f"synthesized in {elapsed:.0f} s")
    return netlist


def judge_control(name, samples, end_of_reset, lowered, zero, label):
    # Judge one control output from the end of the core reset on
    def unknown(value):
        return re.search(r"[xXzZ]", value) is not None

    problems = []
    first_unknown = next((n for n in range(end_of_reset, len(samples)) if unknown(samples[n][name])), None)
    if first_unknown is not None:
        problems.append(f"unknown ({samples[first_unknown][name]}) at {samples[first_unknown]['time']} ns")
    if lowered and samples[end_of_reset][name] != "0":
        problems.append(f"{samples[end_of_reset][name]} at the end of the core reset, expected 0")
    if zero:
        nonzero = next((n for n in range(end_of_reset, len(samples)) if set(samples[n][name]) != {"0"}), None)
        if nonzero is not None:
            problems.append(f"not 0 at {samples[nonzero]['time']} ns in the functional mode")
    end_value = samples[end_of_reset][name]
    final = samples[-1][name]
    summary = f"{name}: {label}, {end_value} at the end of reset, {final} at the end"
    if problems:
        say(f"{summary}, FAIL: {'; '.join(problems)}")
        return 1
    say(f"{summary}, known throughout, pass")
    return 0


def check_samples(level, path):
    # Judge every output from the samples
    with open(need_file(path, "sample file")) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3:
        fail(f"sample file {path} holds {len(lines)} lines")
    names = lines[0].split()
    samples = [dict(zip(names, line.split())) for line in lines[1:]]
    if any(len(sample) != len(names) for sample in samples):
        fail(f"sample file {path} has a short line")

    # Split the port columns from the instance columns
    columns = names[1 + len(level["resets"]):]
    outputs = [name for name in columns if "." not in name]
    probes = [name for name in columns if "." in name]
    known = set(level["control"]) | set(level["data"])
    if set(outputs) != known:
        fail(f"bench records {sorted(set(outputs) ^ known)} differently from the port classes")
    expected = set(instance_probes(level))
    if set(probes) != expected:
        fail(f"bench records {sorted(set(probes) ^ expected)} differently from the instance outputs")

    in_reset = [n for n, sample in enumerate(samples) if sample["rst_n"] == "0"]
    if not in_reset:
        fail("no sample inside the core reset")
    end_of_reset = in_reset[-1]
    released = [n for n, sample in enumerate(samples)
                if all(sample[reset] == "1" for reset in level["resets"])]
    if not released:
        fail("no sample after the resets")
    say(f"{len(samples)} samples, core reset ends at {samples[end_of_reset]['time']} ns, "
        f"all resets off from {samples[released[0]]['time']} ns, {len(released)} samples after")

    def unknown(value):
        return re.search(r"[xXzZ]", value) is not None

    failures = 0
    for name in level["control"]:
        failures += judge_control(name, samples, end_of_reset, name in level["lowered"], name in level["zero"],
                                  "control")
    for name, valid in level["data"].items():
        valid_samples = [n for n in range(end_of_reset, len(samples)) if samples[n][valid] == "1"]
        if not valid_samples:
            state = "unknown" if unknown(samples[-1][name]) else "known"
            say(f"{name}: data under {valid}, never valid, {state} at the end, not judged")
            continue
        bad = [n for n in valid_samples if unknown(samples[n][name])]
        if bad:
            failures += 1
            say(f"{name}: data under {valid}, unknown while valid at {samples[bad[0]]['time']} ns, FAIL")
        else:
            say(f"{name}: data under {valid}, known in all {len(valid_samples)} valid samples, pass")

    # Judge the instance outputs by the classes of their own level
    if probes:
        inner = LEVELS[level["instance_level"]]
        say(f"{len(level['instances'])} {level['instance_level']} instances, outputs judged as at the "
            f"{level['instance_level']} level from the end of the core reset")
        for name in instance_probes(level):
            output = name.partition(".")[2]
            if output not in inner["control"]:
                fail(f"{output} is no control output of the {level['instance_level']} level")
            failures += judge_control(name, samples, end_of_reset, output in inner["lowered"],
                                      output in inner["zero"], f"{level['instance_level']} control")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reset the tile and the quarter from an unknown state and "
                                                 "check their control outputs for X and Z.")
    parser.add_argument("--level", choices=["tile", "quarter", "both"], default="both")
    parser.add_argument("--work", help="build folder (default build/reset_x)")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="simulate a copy of the RTL without the first assignment to SIGNAL in FILE")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool run")
    args = parser.parse_args()

    need_tool("iverilog")
    need_tool("vvp")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "reset_x"))
    os.makedirs(work, exist_ok=True)
    models = [macro_model(work), need_file(KIT_SEQUENTIAL, "kit sequential cell models")]
    files = source_files(args.drop_reset, work)

    failures = 0
    levels = ["tile", "quarter"] if args.level == "both" else [args.level]
    for name in levels:
        level = LEVELS[name]
        level_work = os.path.join(work, name)
        os.makedirs(level_work, exist_ok=True)
        say(f"level {name}, work {level_work}")

        # Pick the form to simulate
        if "instances" in level:
            write_probes(level, level_work, None)
        binary = try_rtl(level, files, models, level_work, args.timeout)
        if binary is not None:
            say("simulating the RTL")
        else:
            netlist = synthesize(level, files, level_work, args.timeout)
            if "instances" in level:
                write_probes(level, level_work, netlist)
            say(f"simulating the word-level netlist {netlist}")
            binary = os.path.join(level_work, "netlist.vvp")
            run(["iverilog", "-g2012", "-I", level_work, "-o", binary, "-s", level["bench_top"],
                 os.path.join(ROOT, level["bench"]), netlist] + models,
                os.path.join(level_work, "icarus_netlist.log"), args.timeout)

        # Run the reset sequence
        samples = os.path.join(level_work, "samples.txt")
        if os.path.exists(samples):
            os.remove(samples)
        _, elapsed = run(["vvp", "-n", binary, f"+samples={samples}"], os.path.join(level_work, "run.log"),
                         args.timeout, cwd=level_work)
        with open(os.path.join(level_work, "run.log")) as handle:
            for line in handle:
                if line.startswith("reset x:"):
                    print(line.rstrip())
        say(f"simulated in {elapsed:.0f} s")
        level_failures = check_samples(level, samples)
        say(f"level {name}: {'PASS' if level_failures == 0 else f'FAIL, {level_failures} outputs'}")
        failures += level_failures

    if failures:
        fail(f"{failures} outputs failed")
    say("PASS: every control output is known after reset")


if __name__ == "__main__":
    main()
