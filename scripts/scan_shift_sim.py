#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
MACRO_MODEL = os.path.join(ROOT, "tests", "unit", "fakeram_256x64.sv")

# Shift mode per level
# Clocks rise at the given step of an eight-step period and stay high for
# four steps, so the tile's phases rise at 0, 2, 4 and 6. scan_out is sampled
# and scan_in driven at step 7, after every phase has risen.
LEVELS = {
    "quarter": {
        "design": "lbm_quarter",
        "work": "flow_quarter",
        "clocks": {"clk": 0},
        "levels": {"scan_en": 1, "rst_n": 1},
    },
    "tile": {
        "design": "lbm_tile",
        "work": "flow_tile",
        "clocks": {"scan_clk0": 0, "scan_clk1": 2, "scan_clk2": 4, "scan_clk3": 6},
        "levels": {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1},
    },
}
PERIOD_STEPS = 8
SAMPLE_STEP = 7
TOP_CHAINS = 8
QUARTER_CHAINS = 12

EXPORT_TCL = """read_db {odb}
write_verilog {netlist}
"""

# Sequential cell models
# The kit models these cells with UDP tables, which Verilator cannot read,
# and their outputs change in the active region, so a flop behind a clock
# gate would take the new value of its predecessor. These models update in
# the nonblocking region instead; the model check holds them to the kit.
SEQUENTIAL = [
    (r"SDFHx\d+", "QN, D, SE, SI, CLK", "input D, SE, SI, CLK;\n  output reg QN;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d+", "QN, D, SE, SI, CLK", "input D, SE, SI, CLK;\n  output reg QN;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQNx\d+", "QN, D, CLK", "input D, CLK;\n  output reg QN;",
     "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d+", "QN, D, CLK", "input D, CLK;\n  output reg QN;",
     "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d+", "Q, D, CLK", "input D, CLK;\n  output reg Q;",
     "always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d+", "Q, D, CLK", "input D, CLK;\n  output reg Q;",
     "always @(negedge CLK) Q <= D;"),
    (r"DFFASRHQNx\d+", "QN, D, RESETN, SETN, CLK", "input D, RESETN, SETN, CLK;\n  output reg QN;",
     "always @(posedge CLK)\n    if (RESETN && SETN)\n      QN <= ~D;\n\n"
     "  // Let SETN win over RESETN, as in the kit\n"
     "  always @(RESETN or SETN)\n    if (!SETN)\n      QN <= 1'b0;\n    else if (!RESETN)\n      QN <= 1'b1;"),
    (r"DHLx\d+", "Q, D, CLK", "input D, CLK;\n  output reg Q;",
     "always @(CLK or D)\n    if (CLK)\n      Q <= D;"),
    (r"DLLx\d+", "Q, D, CLK", "input D, CLK;\n  output reg Q;",
     "always @(CLK or D)\n    if (!CLK)\n      Q <= D;"),
    (r"ICGx\w+", "GCLK, ENA, SE, CLK", "input ENA, SE, CLK;\n  output GCLK;\n  reg enable_latched;",
     "always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latched = ENA | SE;\n\n"
     "  assign GCLK = CLK & enable_latched;"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    print(f"scan: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"scan: {message}", flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"tool {name} not on PATH")


def run(command, log_path, timeout, cwd=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log_path})")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})")
    return elapsed


# Netlist handling

def export_netlist(odb, netlist, work, timeout):
    need_tool("openroad")
    script = os.path.join(work, "export.tcl")
    with open(script, "w") as handle:
        handle.write(EXPORT_TCL.format(odb=odb, netlist=netlist))
    elapsed = run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                  os.path.join(work, "export.log"), timeout)
    need_file(netlist, "netlist written by openroad")
    say(f"wrote {netlist} from {odb} in {elapsed:.1f} s")


def read_text(path):
    with open(path) as handle:
        return handle.read()


def to_kit_threshold(text):
    # Map every threshold to the RVT models, which are the only ones in the kit
    return re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)


def separate_names(text, label):
    # Rename nets that share a name with an instance
    # The scan stitch names a gate and its output net alike, which the
    # database allows and Verilog does not; only the simulated copy changes.
    instances = set(match.group(2) for match in re.finditer(
        r"^\s*([A-Za-z_]\w*)\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.MULTILINE)
        if match.group(1) not in KEYWORDS)
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", text, re.MULTILINE))
    shared = sorted(instances & wires)
    if shared:
        pattern = r"(?<![\w$\\])(" + "|".join(re.escape(name) for name in shared) + r")(?![\w$])(?!\s*\()"
        text = re.sub(pattern, lambda match: match.group(1) + "_net", text)
        say(f"note: {label} names {len(shared)} nets like instances ({', '.join(shared[:3])}...); "
            f"renamed in the simulated copy")
    return text


def masters_of(text):
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                             text, re.MULTILINE):
        if match.group(1) not in KEYWORDS:
            found[match.group(1)] = found.get(match.group(1), 0) + 1
    return found


def module_ports(text, module):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()",
                       text, re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"no module {module} in the netlist")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;",
                             header.group(2), re.MULTILINE):
        width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
        ports.append((match.group(1), match.group(5), width))
    if not ports:
        fail(f"no ports found on module {module}")
    return ports


def verilog_name(odb_name):
    # write_verilog drops the escapes that the database keeps in front of brackets
    plain = odb_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(text, name):
    match = re.search(r"^\s*[A-Za-z_]\w*\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        return None
    end = text.find(");", match.end())
    return match.start(), end + 2


def scan_input(text, cell):
    # Return the instance and pin that take the scan data of a chain cell
    name = verilog_name(cell)
    span = instance_span(text, name)
    if span is None:
        fail(f"chain cell {cell} not in the netlist")
    master = text[span[0]:span[1]].split()[0]
    if master.startswith("DFFASRHQN"):
        name = verilog_name(cell + "__scan_mux")
        span = instance_span(text, name)
        if span is None:
            fail(f"no scan mux for {cell}")
        return name, "B1", span
    return name, "SI", span


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", block)
    if not match:
        fail(f"pin {pin} not connected in {block.split()[1]}")
    return match.group(1)


def reconnect(text, span, pin, net):
    block = text[span[0]:span[1]]
    block, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net})", block)
    if count != 1:
        fail(f"cannot reconnect pin {pin} in {block.split()[1]}")
    return text[:span[0]] + block + text[span[1]:]


def break_chain(text, chain, mode):
    cells = chain["cells"]
    if not cells:
        fail(f"{chain['label']} lies inside a block and cannot be broken in this netlist")
    middle = len(cells) // 2
    name, pin, span = scan_input(text, cells[middle])
    if mode == "tie":
        say(f"breaking {chain['label']}: scan input of cell {middle} ({cells[middle]}) tied low")
        return reconnect(text, span, pin, "1'b0")
    if middle + 1 >= len(cells):
        fail(f"{chain['label']} is too short to skip a cell")
    feed = pin_net(text[span[0]:span[1]], pin)
    _, next_pin, next_span = scan_input(text, cells[middle + 1])
    say(f"breaking {chain['label']}: cell {middle} ({cells[middle]}) bypassed, one cell short")
    return reconnect(text, next_span, next_pin, feed)


# Chain maps

def load_json(path, what):
    need_file(path, what)
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{what} {path} is not valid JSON: {error}")


def chain_entry(chain, label, port_bit, with_cells):
    flops = [cell for cell in chain["cells"] if not cell.get("lockup")]
    if len(flops) != chain["length"]:
        fail(f"{label}: map gives length {chain['length']} but lists {len(flops)} cells")
    inverting = sum(1 for cell in flops if cell.get("inverting"))
    return {
        "label": label,
        "bit": port_bit,
        "length": chain["length"],
        "inverted": inverting % 2 == 1,
        "cells": [cell["cell"] for cell in flops] if with_cells else [],
    }


def quarter_chains(chain_map):
    chains = sorted(chain_map["chains"], key=lambda chain: chain["index"])
    return {chain["index"]: chain for chain in chains}


def tile_chains(tile_map, tile_scan_map, quarter_map):
    entries = [chain_entry(chain, f"chain {chain['index']}", chain["index"], True)
               for chain in sorted(tile_map["chains"], key=lambda chain: chain["index"])]
    if len(entries) != TOP_CHAINS:
        fail(f"tile map lists {len(entries)} top chains, expected {TOP_CHAINS}")
    quarter = quarter_chains(quarter_map)
    rows = {}
    stale = []
    if tile_scan_map is not None:
        rows = {row["chain"]: row for row in tile_scan_map["chains"]}
    for k in range(4):
        for j in range(QUARTER_CHAINS):
            index = TOP_CHAINS + QUARTER_CHAINS * k + j
            if j not in quarter:
                fail(f"quarter map has no chain {j}")
            row = rows.get(index)
            if row is not None and (row["block"] != f"u_quarter{k}" or row["block_chain"] != j):
                fail(f"tile scan map puts chain {index} on {row['block']} chain {row['block_chain']}")
            if row is not None and row["length"] != quarter[j]["length"]:
                stale.append(f"{index} ({row['length']} against {quarter[j]['length']})")
            entries.append(chain_entry(quarter[j], f"chain {index} (u_quarter{k} chain {j})", index, False))
    if stale:
        say(f"note: the tile scan map's lengths differ from the quarter map on {len(stale)} chains, "
            f"first {stale[0]}; checking against the quarter map")
    return entries


# Generated sources

def sequential_model(master):
    base = master[:-len("_ASAP7_75t_R")]
    for pattern, ports, declarations, body in SEQUENTIAL:
        if re.fullmatch(pattern, base):
            return f"module {master} ({ports});\n  {declarations}\n\n  {body}\n\nendmodule\n"
    return None


def kit_library():
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(KIT_MODELS)):
        if not re.match(r"asap7sc7p5t_.*\.v$", name):
            continue
        text = read_text(os.path.join(KIT_MODELS, name))
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules:
        fail(f"no kit cell models in {KIT_MODELS}")
    return modules, primitives


def cell_library(masters, kit_modules, skip):
    parts = ["// Cell models generated by scripts/scan_shift_sim.py\n`timescale 1ns/1ps\n"]
    sequential = []
    for master in sorted(masters):
        if master in skip:
            continue
        model = sequential_model(master)
        if model is not None:
            parts.append(model)
            sequential.append(master)
        elif PHYSICAL.match(master):
            parts.append(f"module {master};\nendmodule\n")
        elif master in kit_modules:
            parts.append(kit_modules[master] + "\n")
        else:
            fail(f"no model for cell {master}")
    return "\n".join(parts), sequential


def quarter_stub(ports, lengths):
    names = ", ".join(name for _, name, _ in ports)
    lines = ["// Quarter scan stand-in generated by scripts/scan_shift_sim.py",
             f"module lbm_quarter ({names});"]
    for direction, name, width in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bus}{name};")
    lines.append("")
    for j, length in enumerate(lengths):
        lines.append(f"  reg [{length - 1}:0] chain_{j};")
    lines.append("")
    lines.append("  // Shift every chain, each stage inverting like a scan flop")
    lines.append("  always @(posedge clk)")
    lines.append("    if (scan_en) begin")
    for j, length in enumerate(lengths):
        shifted = f"{{chain_{j}[{length - 2}:0], scan_in[{j}]}}" if length > 1 else f"scan_in[{j}]"
        lines.append(f"      chain_{j} <= ~{shifted};")
    lines.append("    end")
    lines.append("")
    for j, length in enumerate(lengths):
        lines.append(f"  assign scan_out[{j}] = chain_{j}[{length - 1}];")
    for direction, name, width in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {width}'d0;")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(design, ports, level, cycles, stimulus, response):
    scan_width = next(width for _, name, width in ports if name == "scan_in")
    lines = ["// Scan shift bench generated by scripts/scan_shift_sim.py",
             "`timescale 1ns/1ps",
             "module scan_shift_tb;",
             f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{scan_width - 1}:0] scan_in;",
             f"  wire [{scan_width - 1}:0] scan_out;",
             "  integer cycle;",
             "  integer handle;"]
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in level["clocks"]:
            lines.append(f"  reg {name} = 1'b0;")
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = level["levels"].get(name, 0)
            fill = f"{{{width}{{1'b{value}}}}}" if width > 1 else f"1'b{value}"
            connections.append(f".{name}({fill})")
        else:
            connections.append(f".{name}()")
    lines.append("")
    lines.append(f"  {design} dut (")
    lines.append(",\n".join("    " + text for text in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Shift one pattern word per period and record scan_out")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stimulus}\", pattern);")
    lines.append(f"    handle = $fopen(\"{response}\", \"w\");")
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    #{PERIOD_STEPS};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for step in range(PERIOD_STEPS):
        for name, rise in sorted(level["clocks"].items()):
            if step == rise:
                lines.append(f"      {name} = 1'b1;")
            if step == (rise + PERIOD_STEPS // 2) % PERIOD_STEPS:
                lines.append(f"      {name} = 1'b0;")
        if step == SAMPLE_STEP:
            lines.append("      $fwrite(handle, \"%b\\n\", scan_out);")
            lines.append(f"      scan_in = pattern[(cycle + 1) % {cycles}];")
        lines.append("      #1;")
    lines.append("    end")
    lines.append("    $fclose(handle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Model check

def model_check(sequential, kit_modules, kit_primitives, work, timeout):
    need_tool("iverilog")
    need_tool("vvp")
    parts = ["`timescale 1ns/1ps"]
    parts.extend(kit_primitives.values())
    for master in sequential:
        if master not in kit_modules:
            fail(f"no kit model of {master} to check against")
        parts.append(re.sub(r"^module\s+" + master, "module kit_" + master, kit_modules[master], flags=re.MULTILINE))
        parts.append(sequential_model(master))
    body = ["module model_check_tb;", "  integer step;", "  integer errors;", "  integer compared;",
            "  reg [7:0] noise;"]
    stimulus = []
    compare = []
    for n, master in enumerate(sequential):
        ports = [port.strip() for port in re.search(r"\((.*?)\)", sequential_model(master)).group(1).split(",")]
        outputs = [port for port in ports if port in ("Q", "QN", "GCLK")]
        inputs = [port for port in ports if port not in outputs]
        for port in inputs:
            body.append(f"  reg in{n}_{port} = 1'b0;")
        for port in outputs:
            body.append(f"  wire own{n}_{port};")
            body.append(f"  wire kit{n}_{port};")
        pins = ", ".join(f".{port}(in{n}_{port})" for port in inputs)
        own = ", ".join(f".{port}(own{n}_{port})" for port in outputs)
        kit = ", ".join(f".{port}(kit{n}_{port})" for port in outputs)
        body.append(f"  {master} own{n} ({pins}, {own});")
        body.append(f"  kit_{master} kit{n} ({pins}, {kit});")
        for port in inputs:
            if port == "CLK":
                continue
            if port in ("RESETN", "SETN"):
                stimulus.append(f"      noise = $random;\n      in{n}_{port} = noise > 8'd40;")
            else:
                stimulus.append(f"      in{n}_{port} = $random;")
        for port in outputs:
            compare.append(
                f"      if (kit{n}_{port} !== 1'bx) begin\n"
                f"        compared = compared + 1;\n"
                f"        if (own{n}_{port} !== kit{n}_{port}) begin\n"
                f"          errors = errors + 1;\n"
                f"          if (errors < 10)\n"
                f"            $display(\"model check: {master} {port} own %b kit %b at step %0d\", "
                f"own{n}_{port}, kit{n}_{port}, step);\n"
                f"        end\n"
                f"      end")
    clocks = [f"      in{n}_CLK = ~in{n}_CLK;" for n in range(len(sequential))]
    body.append("")
    body.append("  // Change data between clock edges and compare both models at each step")
    body.append("  initial begin")
    body.append("    errors = 0;")
    body.append("    compared = 0;")
    body.append("    for (step = 0; step < 4000; step = step + 1) begin")
    body.append("      #1;")
    body.extend(stimulus)
    body.append("      #1;")
    body.extend(compare)
    body.append("      #1;")
    body.append("      if (step % 2 == 0) begin")
    body.extend(["  " + line for line in clocks])
    body.append("      end")
    body.append("      #1;")
    body.extend(compare)
    body.append("    end")
    body.append("    $display(\"model check: %0d comparisons, %0d mismatches\", compared, errors);")
    body.append("    if (errors == 0 && compared > 0)")
    body.append("      $display(\"MODEL CHECK PASS\");")
    body.append("    $finish;")
    body.append("  end")
    body.append("endmodule")
    source = os.path.join(work, "model_check.v")
    with open(source, "w") as handle:
        handle.write("\n".join(parts) + "\n" + "\n".join(body) + "\n")
    binary = os.path.join(work, "model_check.vvp")
    run(["iverilog", "-g2012", "-o", binary, source], os.path.join(work, "model_check_build.log"), timeout)
    run(["vvp", "-n", binary], os.path.join(work, "model_check.log"), timeout)
    result = read_text(os.path.join(work, "model_check.log"))
    for line in result.splitlines():
        if line.startswith("model check"):
            say(line)
    if "MODEL CHECK PASS" not in result:
        fail("own sequential models differ from the kit models")


# Response check

def check_chains(chains, pattern, response_path, cycles):
    lines = read_text(response_path).split()
    if len(lines) != cycles:
        fail(f"response holds {len(lines)} samples, expected {cycles}")
    width = len(lines[0])
    failures = 0
    for chain in chains:
        column = width - 1 - chain["bit"]
        observed = [line[column] for line in lines]
        sent = [word[chain["bit"]] for word in pattern]
        length = chain["length"]
        flip = 1 if chain["inverted"] else 0
        checked = 0
        wrong = 0
        unknown = 0
        for cycle in range(length - 1, cycles):
            expected = str(sent[cycle - length + 1] ^ flip)
            checked += 1
            if observed[cycle] not in "01":
                unknown += 1
            elif observed[cycle] != expected:
                wrong += 1
        polarity = "inverted" if chain["inverted"] else "true"
        if wrong == 0 and unknown == 0:
            say(f"{chain['label']}: length {length}, {polarity}, {checked} bits checked, pass")
            continue
        failures += 1
        say(f"{chain['label']}: length {length}, {polarity}, {checked} bits checked, "
            f"{wrong} wrong, {unknown} unknown, FAIL ({diagnose(observed, sent, cycles)})")
    return failures


def diagnose(observed, sent, cycles):
    # Find the length and polarity that the output does follow, if any
    for length in range(1, cycles - 32):
        for flip in (0, 1):
            if all(observed[cycle] == str(sent[cycle - length + 1] ^ flip) for cycle in range(length - 1, cycles)):
                polarity = "inverted" if flip else "true"
                return f"output follows a chain of length {length}, {polarity}"
    values = sorted(set(observed[cycles // 2:]))
    return "output follows no chain, later values " + "/".join(values)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="quarter")
    parser.add_argument("--results", help="flow results folder with the database and scan_chains.json")
    parser.add_argument("--stage", default="3_place", help="database stage to simulate")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--chains", help="chain map (default: scan_chains.json in the results folder)")
    parser.add_argument("--quarter-results", help="tile level: quarter results folder")
    parser.add_argument("--quarter-netlist", help="tile level: quarter netlist instead of writing one")
    parser.add_argument("--quarter-model", choices=["netlist", "stub"], default="netlist",
                        help="tile level: simulate the quarters' netlists or a shift-register stand-in")
    parser.add_argument("--work", help="build folder for generated files (default build/scan_shift/LEVEL)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="cut this chain in the simulated copy")
    parser.add_argument("--break-mode", choices=["tie", "skip"], default="tie",
                        help="tie the middle cell's scan input low, or bypass the middle cell")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool run")
    args = parser.parse_args()

    level = LEVELS[args.level]
    design = level["design"]
    results = args.results or os.path.join(ROOT, "build", level["work"], "results", "asap7", design, "base")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_shift", args.level))
    os.makedirs(work, exist_ok=True)
    say(f"level {args.level}, results {results}, work {work}, simulator {args.simulator}")

    # Write the netlist
    netlist_path = args.netlist
    if netlist_path is None:
        odb = need_file(os.path.join(results, args.stage + ".odb"), "database")
        netlist_path = os.path.join(work, f"{design}.v")
        export_netlist(odb, netlist_path, work, args.timeout)
    netlist = read_text(need_file(netlist_path, "netlist"))
    ports = module_ports(netlist, design)

    # Read the chain maps
    chain_map = load_json(args.chains or os.path.join(results, "scan_chains.json"), "chain map")
    quarter_text = ""
    if args.level == "quarter":
        chains = [chain_entry(chain, f"chain {index}", index, True)
                  for index, chain in quarter_chains(chain_map).items()]
    else:
        quarter_results = args.quarter_results or os.path.join(ROOT, "build", "flow_quarter", "results",
                                                               "asap7", "lbm_quarter", "base")
        quarter_map = load_json(os.path.join(quarter_results, "scan_chains.json"), "quarter chain map")
        tile_scan_path = os.path.join(results, "tile_scan_map.json")
        tile_scan_map = load_json(tile_scan_path, "tile scan map") if os.path.isfile(tile_scan_path) else None
        if tile_scan_map is None:
            say("no tile_scan_map.json; quarter k chain j taken as chain 8 + 12 k + j")
        chains = tile_chains(chain_map, tile_scan_map, quarter_map)
        quarter_netlist = args.quarter_netlist
        if quarter_netlist is None:
            quarter_netlist = os.path.join(work, "lbm_quarter.v")
            export_netlist(need_file(os.path.join(quarter_results, args.stage + ".odb"), "quarter database"),
                           quarter_netlist, work, args.timeout)
        quarter_text = read_text(need_file(quarter_netlist, "quarter netlist"))
        if args.quarter_model == "stub":
            lengths = [chain["length"] for _, chain in sorted(quarter_chains(quarter_map).items())]
            quarter_text = quarter_stub(module_ports(quarter_text, "lbm_quarter"), lengths)
            say("quarters simulated as shift-register stand-ins with the quarter map's lengths")
    scan_width = next((width for _, name, width in ports if name == "scan_in"), 0)
    if sorted(chain["bit"] for chain in chains) != list(range(scan_width)):
        fail(f"chain map covers bits {sorted(chain['bit'] for chain in chains)}, scan_in has {scan_width}")
    longest = max(chain["length"] for chain in chains)
    say(f"{len(chains)} chains, longest {longest}")

    # Break a chain on request
    if args.break_chain is not None:
        target = [chain for chain in chains if chain["bit"] == args.break_chain]
        if not target:
            fail(f"no chain {args.break_chain}")
        netlist = break_chain(netlist, target[0], args.break_mode)

    # Write the simulated sources
    netlist = separate_names(to_kit_threshold(netlist), design)
    quarter_text = separate_names(to_kit_threshold(quarter_text), "lbm_quarter")
    masters = masters_of(netlist)
    masters.update(masters_of(quarter_text))
    say(f"{sum(masters.values())} instances of {len(masters)} masters")
    kit_modules, kit_primitives = kit_library()
    skip = {"fakeram_256x64", "lbm_quarter"}
    library, sequential = cell_library(masters, kit_modules, skip)
    sources = []
    for name, text in (("cells.v", library), ("dut.v", netlist), ("quarter.v", quarter_text)):
        if text:
            path = os.path.join(work, name)
            with open(path, "w") as handle:
                handle.write(text)
            sources.append(path)
    if "fakeram_256x64" in masters:
        sources.insert(1, need_file(MACRO_MODEL, "macro model"))

    # Check the own models against the kit
    model_check(sequential, kit_modules, kit_primitives, work, args.timeout)

    # Write the pattern and the bench
    generator = random.Random(args.seed)
    pattern_bits = longest + args.extra
    cycles = pattern_bits + longest
    pattern = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    stimulus = os.path.join(work, "pattern.txt")
    response = os.path.join(work, "response.txt")
    with open(stimulus, "w") as handle:
        for word in pattern:
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
    if os.path.exists(response):
        os.remove(response)
    bench_path = os.path.join(work, "scan_shift_tb.v")
    with open(bench_path, "w") as handle:
        handle.write(bench(design, ports, level, cycles, stimulus, response))
    sources.append(bench_path)
    say(f"shifting {cycles} cycles: {pattern_bits} random bits per chain through chains of up to {longest}")

    # Compile and run
    if args.simulator == "verilator":
        need_tool("verilator")
        objects = os.path.join(work, "obj")
        compile_time = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
                            "--top-module", "scan_shift_tb", "--build-jobs", "1",
                            "-Mdir", objects, "-o", "scan_shift_sim"] + sources,
                           os.path.join(work, "compile.log"), args.timeout)
        run_command = [os.path.join(objects, "scan_shift_sim")]
    else:
        need_tool("iverilog")
        need_tool("vvp")
        binary = os.path.join(work, "scan_shift_sim.vvp")
        compile_time = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                           os.path.join(work, "compile.log"), args.timeout)
        run_command = ["vvp", "-n", binary]
    say(f"compiled in {compile_time:.1f} s")
    run_time = run(run_command, os.path.join(work, "run.log"), args.timeout, cwd=work)
    say(f"simulated {cycles} cycles in {run_time:.1f} s")
    need_file(response, "simulation response")

    # Check every chain
    failures = check_chains(chains, pattern, response, cycles)
    if failures:
        fail(f"{failures} of {len(chains)} chains failed")
    say(f"PASS: {len(chains)} chains shift with the mapped length and polarity "
        f"(compile {compile_time:.0f} s, run {run_time:.0f} s)")


if __name__ == "__main__":
    main()
