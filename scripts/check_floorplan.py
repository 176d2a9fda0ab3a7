#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

QUARTER = {
    "design": "lbm_quarter",
    "config": "flow/quarter/config.mk",
    "work": "flow_quarter",
    "utilization_pct": 52.0,
    "utilization_tolerance": 1.0,
    "macros": 6,
    "macro_master": "fakeram_256x64",
    "macro_gap_um": 0.24,
    "chains": 12,
    "first_chain": 0,
    "max_chain": 700,
    "max_routing_layer": "M5",
    "supply_layers": {"M1", "M2", "M5", "M6"},
    "supply_pin_layers": {"M6"},
    "pin_layers": {"M4", "M5"},
}

TILE = {
    "design": "lbm_tile",
    "config": "flow/tile/config.mk",
    "work": "flow_tile",
    "aspect": 1.1,
    "aspect_tolerance": 0.005,
    "channel_um": 12.0,
    "channel_tolerance": 0.5,
    "chains": 8,
    "first_chain": 0,
    "max_chain": 700,
    "quarter_chains": 12,
    "max_routing_layer": "M7",
    "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
    "bump_layer": "M9",
    "bump_pitch_um": 50.0,
    "pin_layers": {"M4", "M5"},
}

# Dump script for OpenROAD
DUMP_TCL = r"""
set out [open $::env(LBM_CHECK_OUT) w]
read_db $::env(LBM_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_list {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc q {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return "cell:[$inst getName]"
  }
  return "deep"
}

# Classify scan loads
proc scan_role {iterm} {
  set inst [$iterm getInst]
  set master [master_of $inst]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
    return [list cell [$inst getName]]
  }
  if {[string match *__scan_mux [$inst getName]] && $pin eq "B1"} {
    return [list cell [string range [$inst getName] 0 end-10]]
  }
  if {[string match lbm_scan_lockup* [$inst getName]] && $pin eq "D"} {
    return [list lockup [$inst getName]]
  }
  if {[regexp {^lbm_scan_(in|out)_gate} [$inst getName]] && $pin eq "A"} {
    return [list gate [$inst getName]]
  }
  return ""
}

# Collect scan loads
# Buffers and inverters on the way are passed.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set role [scan_role $iterm]
      if {$role ne ""} {
        lappend found $role
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [master_of $inst]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Find a sole data successor
# Only functional loads count; scan inputs are left out.
proc sole_data_successor {net} {
  for {set hops 0} {$hops < 2} {incr hops} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" && [scan_role $iterm] eq ""} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [master_of $inst]
    if {[regexp {^SDF[HL]x} $master] && $pin eq "D"} {
      return [$inst getName]
    }
    if {[string match *__scan_mux [$inst getName]] && $pin eq "A1"} {
      return [string range [$inst getName] 0 end-10]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

puts $out "\{"
puts $out "\"die\": [box_list [$block getDieArea]],"
puts $out "\"core\": [box_list [$block getCoreArea]],"

# Instances
set macros {}
set cell_area 0.0
set cell_count 0
set slvt 0
set flops {}
set plain_flops {}
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [master_of $inst]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    lappend macros "\{\"name\": [q [$inst getName]], \"master\": [q $name], \"orient\": [q [$inst getOrient]], \"placed\": [q [$inst getPlacementStatus]], \"box\": [box_list $box]\}"
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[$inst isPlaced]} {
    lappend cell_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[regexp {^SDF[HL]x} $name] || ([regexp {^DFFASRHQN} $name] && [$block findInst "[$inst getName]__scan_mux"] ne "NULL")} {
    set feeds [sole_data_successor [[$inst findITerm QN] getNet]]
    lappend flops "\{\"name\": [q [$inst getName]], \"root\": [q [clock_root [$inst findITerm CLK]]], \"feeds\": [q $feeds]\}"
  } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![string match lbm_scan_lockup* [$inst getName]]} {
    lappend plain_flops [q "[$inst getName] ($name)"]
  }
}
puts $out "\"macros\": \[[join $macros ",\n"]\],"
puts $out "\"cells\": \{\"count\": $cell_count, \"area_um2\": $cell_area, \"slvt\": $slvt\},"
puts $out "\"scan_cells\": \[[join $flops ",\n"]\],"
puts $out "\"plain_flops\": \[[join $plain_flops ", "]\],"

# Find cells near macros
set keepout [expr {round($::env(LBM_CHECK_KEEPOUT) * $dbu)}]
set intruders {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach cell $cell_boxes {
    lassign $cell name cx1 cy1 cx2 cy2
    if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
      lappend intruders [q "$name near [$macro getName]"]
    }
  }
}
puts $out "\"keepout_intruders\": \[[join [lrange $intruders 0 20] ", "]\],"
puts $out "\"keepout_intruder_count\": [llength $intruders],"

# Ports
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "\{\"layer\": [q [[$box getTechLayer] getName]], \"box\": [box_list $box]\}"
    }
  }
  lappend ports "\{\"name\": [q [$bterm getName]], \"sig\": [q [$bterm getSigType]], \"shapes\": \[[join $shapes ", "]\]\}"
}
puts $out "\"ports\": \[[join $ports ",\n"]\],"

# Supply wires
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  # Count rails and straps
# Shapes shorter than 2 um are via landing pads.
  set layers {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
      if {$length >= 2.0} {
        dict incr layers [[$box getTechLayer] getName]
      } else {
        dict incr pads [[$box getTechLayer] getName]
      }
    }
  }
  set pad_entries {}
  dict for {layer count} $pads {
    lappend pad_entries "[q $layer]: $count"
  }
  set entries {}
  dict for {layer count} $layers {
    lappend entries "[q $layer]: $count"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(LBM_CHECK_STRAP_LAYER)} {
        lappend straps [box_list $box]
      }
    }
  }
  lappend supplies "[q [$net getName]]: \{\"layers\": \{[join $entries ", "]\}, \"pads\": \{[join $pad_entries ", "]\}, \"straps\": \[[join $straps ", "]\]\}"
}
puts $out "\"supplies\": \{[join $supplies ", "]\},"

# Signal wiring layers, once routed
set signal_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} {
      dict incr signal_layers [[$shape getTechLayer] getName]
    }
  }
}
set entries {}
dict for {layer count} $signal_layers {
  lappend entries "[q $layer]: $count"
}
puts $out "\"signal_layers\": \{[join $entries ", "]\},"

# Walk every chain
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set steps {}
  set gated_in 0
  set net [$bterm getNet]
  set end ""
  set problem ""
  # Find a block pin behind the port
  # A quarter chain passes the input buffer and the test_mode gate of the RTL.
  set quarter_pin ""
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && $quarter_pin eq ""} {incr depth} {
    set next_frontier {}
    foreach front $frontier {
      if {$front eq "NULL"} {
        continue
      }
      foreach iterm [$front getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          set quarter_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[scan_role $iterm] eq ""} {
          foreach term [$inst getITerms] {
            if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
              lappend next_frontier [$term getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  for {set guard 0} {$guard < 100000} {incr guard} {
    if {$net eq "NULL"} {
      set problem "open net after [llength $steps] steps"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $steps] steps: $loads"
      break
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      set end $name
      break
    }
    lappend steps [list $kind $name]
    if {[string match lbm_scan_in_gate* $name]} {
      set gated_in 1
    }
    if {$kind eq "cell"} {
      set net [[[$block findInst $name] findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      set net [[[$block findInst $name] findITerm Q] getNet]
    } else {
      set net [[[$block findInst $name] findITerm Y] getNet]
    }
  }
  set entries {}
  foreach step $steps {
    lappend entries "\[[q [lindex $step 0]], [q [lindex $step 1]]\]"
  }
  lappend chains "\{\"index\": $index, \"gated_in\": $gated_in, \"quarter_pin\": [q $quarter_pin], \"end\": [q $end], \"problem\": [q $problem], \"steps\": \[[join $entries ", "]\]\}"
}
puts $out "\"chains\": \[[join $chains ",\n"]\],"

# Trace quarter chain outputs
set outs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set source ""
  set test_gated 0
  for {set hops 0} {$hops < 8 && $net ne "" && $net ne "NULL"} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set source "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input_net [$iterm getNet]
      if {[llength [$input_net getBTerms]] && [[lindex [$input_net getBTerms] 0] getName] eq "test_mode"} {
        set test_gated 1
      } elseif {[driver_of $input_net] ne "" || [llength [$input_net getBTerms]] == 0} {
        set next $input_net
      }
    }
    set net $next
  }
  lappend outs "\{\"index\": $index, \"source\": [q $source], \"test_gated\": $test_gated\}"
}
puts $out "\"scan_outputs\": \[[join $outs ",\n"]\]"
puts $out "\}"
close $out
"""


def load_pending_keys():
    # Own keys in the pending list have no colon
    keys = set()
    path = os.path.join(ROOT, "signoff", "pending")
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and ":" not in fields[0] and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


class Report:
    def __init__(self):
        self.failures = []
        self.open = []
        self.passes = 0
        self.skipped = []
        self.pending = load_pending_keys()
        self.legal = True

    def skip(self, text, reason):
        self.skipped.append(text)
        print(f"  skip  {text}: {reason}")

    def check(self, ok, text, key=None):
        if ok:
            self.passes += 1
            print(f"  pass  {text}")
        elif key is not None and key in self.pending:
            self.open.append(text)
            print(f"  OPEN  {text} (listed as {key} in signoff/pending)")
        else:
            self.failures.append(text)
            print(f"  FAIL  {text}")


def run_dump(odb, keepout, strap_layer):
    """Dump one database to a dictionary."""
    if not os.path.isfile(odb):
        raise FileNotFoundError(f"no database {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        out = os.path.join(scratch, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, LBM_CHECK_DB=odb, LBM_CHECK_OUT=out,
                   LBM_CHECK_KEEPOUT=str(keepout), LBM_CHECK_STRAP_LAYER=strap_layer)
        print(f"reading {odb}", flush=True)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                env=env, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.isfile(out):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError(f"openroad could not dump {odb}")
        with open(out) as handle:
            return json.load(handle)


def flow_setting(config, name, work):
    """Ask the flow for one variable as a design run would see it."""
    result = subprocess.run(["make", "--no-print-directory", "-C", FLOW_HOME,
                             f"DESIGN_CONFIG={os.path.join(ROOT, config)}",
                             f"WORK_HOME={work}", f"print-{name}"],
                            capture_output=True, text=True, timeout=300)
    match = re.search(rf"^{name}: ?(.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise RuntimeError(f"the flow does not report {name}: {result.stderr[-500:]}")
    return match.group(1).strip()


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def port_side(port, die):
    """Edge of the die that a port's shapes touch, or None."""
    sides = set()
    for shape in port["shapes"]:
        x1, y1, x2, y2 = shape["box"]
        if near(x1, die[0]):
            sides.add("west")
        if near(x2, die[2]):
            sides.add("east")
        if near(y1, die[1]):
            sides.add("south")
        if near(y2, die[3]):
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def signal_ports(dump):
    return [p for p in dump["ports"] if p["sig"] not in ("POWER", "GROUND")]


def check_pins(report, dump, rules, layers):
    """Every signal port on its edge and layers."""
    die = dump["die"]
    wrong = []
    unmatched = []
    bad_layers = []
    for port in signal_ports(dump):
        side = port_side(port, die)
        expected = None
        for pattern, edge in rules:
            if re.fullmatch(pattern, port["name"]):
                expected = edge
                break
        if expected is None:
            unmatched.append(port["name"])
        elif side != expected:
            wrong.append(f"{port['name']} on {side}, not {expected}")
        for shape in port["shapes"]:
            if shape["layer"] not in layers:
                bad_layers.append(f"{port['name']} on {shape['layer']}")
    report.check(not unmatched, f"every signal port has an edge rule ({len(unmatched)} without: {unmatched[:5]})")
    report.check(not wrong, f"ports on their edges ({len(wrong)} wrong: {wrong[:5]})")
    report.check(not bad_layers, f"port layers within {sorted(layers)} ({len(bad_layers)} off: {bad_layers[:5]})")


def pin_edge_x(macro):
    """x of the macro's pin edge: the fakeram's pins are on its west edge in R0."""
    x1, _, x2, _ = macro["box"]
    return {"R0": x1, "MY": x2}.get(macro["orient"])


def check_macro_faces(report, macros, core, min_channel):
    """Each macro's pin edge faces at least min_channel of open core."""
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        edge = pin_edge_x(macro)
        if edge is None:
            report.check(False, f"{macro['name']} is {macro['orient']}: only R0 and MY keep the pins on a side edge")
            continue
        facing_west = macro["orient"] == "R0"
        limit = core[0] if facing_west else core[2]
        for other in macros:
            if other is macro:
                continue
            ox1, oy1, ox2, oy2 = other["box"]
            if oy1 >= y2 or oy2 <= y1:
                continue
            if facing_west and ox2 <= x1:
                limit = max(limit, ox2)
            if not facing_west and ox1 >= x2:
                limit = min(limit, ox1)
        open_width = abs(edge - limit)
        report.check(open_width >= min_channel,
                     f"{macro['name']} ({macro['orient']}) pins face {open_width:.2f} um of open core (at least {min_channel})")


def check_overlaps(report, macros, core):
    inside = all(m["box"][0] >= core[0] - 1e-3 and m["box"][1] >= core[1] - 1e-3 and
                 m["box"][2] <= core[2] + 1e-3 and m["box"][3] <= core[3] + 1e-3 for m in macros)
    report.check(inside, "macros lie inside the core")
    overlaps = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if (a["box"][0] < b["box"][2] - 1e-3 and b["box"][0] < a["box"][2] - 1e-3 and
                    a["box"][1] < b["box"][3] - 1e-3 and b["box"][1] < a["box"][3] - 1e-3):
                overlaps.append(f"{a['name']} / {b['name']}")
    report.check(not overlaps, f"macros do not overlap ({overlaps[:3]})")
    fixed = [m["name"] for m in macros if m["placed"] not in ("FIRM", "LOCKED", "COVER")]
    report.check(not fixed, f"macros are fixed ({fixed[:3]} are not)")


def check_chains(report, dump, spec, chain_map):
    """Chains from ports through every scan cell, with lockups where roots change."""
    chains = {c["index"]: c for c in dump["chains"]}
    first = spec["first_chain"]
    wanted = list(range(first, first + spec["chains"]))
    missing = [i for i in wanted if i not in chains]
    report.check(not missing, f"{spec['chains']} chains from scan_in[{first}] on ({missing} missing)")
    cells = {c["name"]: c for c in dump["scan_cells"]}
    seen = {}
    for index in wanted:
        chain = chains.get(index)
        if chain is None:
            continue
        if chain["problem"]:
            report.check(False, f"chain {index} walks cleanly ({chain['problem']})")
            continue
        report.check(chain["end"] == f"scan_out[{index}]", f"chain {index} ends at scan_out[{index}] (ends at {chain['end'] or 'nothing'})")
        members = [name for kind, name in chain["steps"] if kind == "cell"]
        report.check(0 < len(members) <= spec["max_chain"], f"chain {index} holds {len(members)} cells (at most {spec['max_chain']})",
                     key=f"{spec['design']}_chain_length")
        for name in members:
            seen.setdefault(name, []).append(index)
        # Check root changes
        previous_root = None
        after_lockup = False
        unguarded = []
        for kind, name in chain["steps"]:
            if kind == "lockup":
                after_lockup = True
                continue
            if kind != "cell":
                continue
            root = cells.get(name, {}).get("root")
            if previous_root is not None and root != previous_root and not after_lockup:
                unguarded.append(name)
            previous_root = root
            after_lockup = False
        report.check(not unguarded, f"chain {index} passes clock roots only through lockup latches ({unguarded[:3]})")
        # Check single-load stages
        # A cell that alone feeds another's data pin must be followed by it.
        order = {name: position for position, name in enumerate(members)}
        split = []
        for position, name in enumerate(members):
            successor = cells.get(name, {}).get("feeds")
            if successor and successor in cells and order.get(successor) != position + 1:
                split.append(f"{name} -> {successor}")
        report.check(not split, f"chain {index} keeps single-load stages adjacent, none last ({split[:3]})")
        if spec.get("gated"):
            report.check(chain["gated_in"] == 1, f"chain {index} enters through a test_mode gate")
        if chain_map is not None:
            mapped = chain_map.get(index)
            report.check(mapped is not None and mapped == len(members),
                         f"chain {index} length {len(members)} matches the chain map ({mapped})")
    twice = [n for n, idx in seen.items() if len(idx) > 1]
    unchained = [n for n in cells if n not in seen]
    report.check(not twice, f"no cell in two chains ({twice[:3]})")
    report.check(not unchained, f"every scan cell is in a chain ({len(unchained)} left out: {unchained[:3]})")
    report.check(not dump["plain_flops"], f"no flop without scan ({len(dump['plain_flops'])}: {dump['plain_flops'][:3]})")


def load_chain_map(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        data = json.load(handle)
    return {c["index"]: c["length"] for c in data["chains"]}


def check_quarter(report, build, floorplan_db, placed_db):
    spec = QUARTER
    work = os.path.join(build, spec["work"])
    results = os.path.join(work, "results", "asap7", spec["design"], "base")
    floorplan_db = floorplan_db or os.path.join(results, "2_floorplan.odb")
    placed_db = placed_db or os.path.join(results, "3_place.odb")

    print("flow settings")
    report.check(flow_setting(spec["config"], "MAX_ROUTING_LAYER", work) == spec["max_routing_layer"],
                 f"MAX_ROUTING_LAYER is {spec['max_routing_layer']}")

    print("floorplan")
    plan = run_dump(floorplan_db, 1.0, "M6")
    core = plan["core"]
    die = plan["die"]
    used = plan["cells"]["area_um2"] + sum(area(m["box"]) for m in plan["macros"])
    utilization = 100.0 * used / area(core)
    report.check(abs(utilization - spec["utilization_pct"]) <= spec["utilization_tolerance"],
                 f"floorplan utilization {utilization:.2f}% (target {spec['utilization_pct']} +- {spec['utilization_tolerance']})")
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(width > height, f"die {width:.3f} x {height:.3f} um is wider than tall")
    parity = round(width * 1000) % 48
    report.check(parity == 24, f"die width is an odd multiple of 24 nm, so a mirrored copy keeps its pins on tracks ({parity} nm over 48)")

    print("placement")
    placed = run_dump(placed_db, 1.0, "M6")
    macros = placed["macros"]
    report.check(len(macros) == spec["macros"] and all(m["master"] == spec["macro_master"] for m in macros),
                 f"{spec['macros']} {spec['macro_master']} macros ({len(macros)} found)")
    check_overlaps(report, macros, placed["core"])
    core = placed["core"]
    on_side = all(near(m["box"][0], core[0], 0.1) if m["orient"] == "MY" else near(m["box"][2], core[2], 0.1)
                  for m in macros)
    report.check(on_side, "macros are flush with the core's west edge (MY) or east edge (R0), pins inward")
    tops = sorted(m["box"][3] for m in macros)
    report.check(bool(tops) and near(tops[-1], core[3], 0.1) and
                 sum(near(top, core[3], 0.1) for top in tops) == 2,
                 "one macro of each column is flush with the core's north edge")
    gap = spec["macro_gap_um"]
    stacked = all(near(m["box"][3], core[3], 0.1) or
                  any(near(m["box"][3] + gap, other["box"][1], 0.005) for other in macros if other is not m)
                  for m in macros)
    report.check(stacked, f"each column's macros stack from the north edge, {gap} um apart")
    check_macro_faces(report, macros, placed["core"], 5.0)
    check_keepout(report, placed)
    placed_used = placed["cells"]["area_um2"] + sum(area(m["box"]) for m in macros)
    print(f"  info  placed utilization {100.0 * placed_used / area(placed['core']):.2f}%, "
          f"{placed['cells']['count']} cells")
    slvt = 100.0 * placed["cells"]["slvt"] / max(1, placed["cells"]["count"])
    report.check(slvt <= 25.0, f"SLVT share {slvt:.1f}% (at most 25%)")

    print("pins")
    rules = [(r"xb_.*", "east"), (r"(in|out|ctl|cfg|scan)_.*|clk|rst_n", "south")]
    check_pins(report, placed, rules, spec["pin_layers"])

    print("power")
    supplies = placed["supplies"]
    for net in ("VDD", "VSS"):
        layers = set(supplies.get(net, {}).get("layers", {}))
        report.check(layers and layers <= spec["supply_layers"],
                     f"{net} grid on {sorted(layers)} (within {sorted(spec['supply_layers'])})")
        report.check("M6" in layers, f"{net} has M6 straps")
        pin_layers = {s["layer"] for p in placed["ports"] if p["name"] == net for s in p["shapes"]}
        report.check(pin_layers == spec["supply_pin_layers"], f"{net} pins on {sorted(pin_layers)} (M6 only)")
    high = [l for l in placed["signal_layers"] if layer_number(l) > layer_number(spec["max_routing_layer"])]
    report.check(not high, f"no signal wire above {spec['max_routing_layer']} ({high})")

    print("scan")
    chain_map = load_chain_map(os.path.join(results, "scan_chains.json"))
    report.check(chain_map is not None, "the chain map exists")
    check_chains(report, placed, spec, chain_map)


def check_keepout(report, placed):
    text = f"no cell within 1 um of a macro ({placed['keepout_intruder_count']}: {placed['keepout_intruders'][:3]})"
    if report.legal:
        report.check(placed["keepout_intruder_count"] == 0, text)
    else:
        report.skip(text, "a global placement is not legalized yet; judged on the detailed placement")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def check_tile(report, build, floorplan_db, placed_db):
    spec = TILE
    work = os.path.join(build, spec["work"])
    results = os.path.join(work, "results", "asap7", spec["design"], "base")
    floorplan_db = floorplan_db or os.path.join(results, "2_floorplan.odb")
    placed_db = placed_db or os.path.join(results, "3_place.odb")

    print("flow settings")
    report.check(flow_setting(spec["config"], "MAX_ROUTING_LAYER", work) == spec["max_routing_layer"],
                 f"MAX_ROUTING_LAYER is {spec['max_routing_layer']}")

    print("floorplan")
    plan = run_dump(floorplan_db, 1.0, spec["bump_layer"])
    die = plan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(height / width - spec["aspect"]) <= spec["aspect_tolerance"],
                 f"die {width:.3f} x {height:.3f} um, height/width {height / width:.4f} (target {spec['aspect']})")

    print("placement")
    placed = run_dump(placed_db, 1.0, spec["bump_layer"])
    core = placed["core"]
    macros = placed["macros"]
    quarters = {}
    for macro in macros:
        if macro["master"] == "lbm_quarter":
            match = re.search(r"([0-3])$", macro["name"])
            if match:
                quarters[int(match.group(1))] = macro
    rams = [m for m in macros if m["master"] == "fakeram_256x64"]
    report.check(sorted(quarters) == [0, 1, 2, 3], f"four quarters u_quarter0..3 ({sorted(quarters)})")
    report.check(len(rams) == 2, f"two halo macros ({len(rams)})")
    check_overlaps(report, macros, core)
    if sorted(quarters) == [0, 1, 2, 3]:
        for k, q in quarters.items():
            want = "MY" if k % 2 else "R0"
            report.check(q["orient"] == want, f"quarter {k} is {q['orient']} (want {want})")
        off_track = [k for k, q in quarters.items() if round(q["box"][0] * 1000) % 48 or round(q["box"][1] * 1000) % 48]
        report.check(not off_track, f"quarters start on a 48 nm step, pins on tracks ({off_track})")
        west, east = quarters[0], quarters[1]
        report.check(near(west["box"][0], quarters[2]["box"][0], 0.01) and near(east["box"][0], quarters[3]["box"][0], 0.01),
                     "quarters stand in two columns")
        report.check(near(quarters[0]["box"][1], quarters[1]["box"][1], 0.01) and near(quarters[2]["box"][1], quarters[3]["box"][1], 0.01),
                     "quarters stand in two rows")
        vertical = east["box"][0] - west["box"][2]
        horizontal = quarters[2]["box"][1] - quarters[0]["box"][3]
        report.check(abs(vertical - spec["channel_um"]) <= spec["channel_tolerance"], f"vertical channel {vertical:.3f} um")
        report.check(abs(horizontal - spec["channel_um"]) <= spec["channel_tolerance"], f"horizontal channel {horizontal:.3f} um")
        report.check(near(quarters[2]["box"][3], core[3], 0.1), "north quarters are flush with the core's north edge")
        strip_top = min(q["box"][1] for q in quarters.values())
        report.check(all(r["box"][3] <= strip_top for r in rams), "halo macros lie in the strip below the quarters")
        report.check(all(r["orient"] in ("R0", "MY") for r in rams), "halo macros stand upright (R0 or MY)")
        check_macro_faces(report, rams, core, 5.0)
    check_keepout(report, placed)
    slvt = 100.0 * placed["cells"]["slvt"] / max(1, placed["cells"]["count"])
    report.check(slvt <= 25.0, f"SLVT share {slvt:.1f}% (at most 25%)")

    print("pins")
    rules = [(r"axi_.*|halo_s_.*", "south"), (r"halo_n_.*", "north"), (r"halo_e_.*", "east"),
             (r"halo_w_.*|ring_.*|scan_.*|test_mode|clk|rst_n", "west")]
    check_pins(report, placed, rules, spec["pin_layers"])

    print("power")
    supplies = placed["supplies"]
    for net in ("VDD", "VSS"):
        layers = set(supplies.get(net, {}).get("layers", {}))
        report.check(layers and layers <= spec["supply_layers"], f"{net} grid on {sorted(layers)}")
        report.check({"M7", "M8", "M9"} <= layers, f"{net} has M7, M8 and M9 straps")
    check_bumps(report, placed, spec)
    high = [l for l in placed["signal_layers"] if layer_number(l) > layer_number(spec["max_routing_layer"])]
    report.check(not high, f"no signal wire above {spec['max_routing_layer']} ({high})")

    print("scan")
    chain_map = load_chain_map(os.path.join(results, "scan_chains.json"))
    report.check(chain_map is not None, "the chain map exists")
    check_chains(report, placed, dict(spec, gated=True), chain_map)
    check_quarter_chains(report, placed, spec)


def check_bumps(report, dump, spec):
    """Bump pins on the M9 straps of their rail, 50 um apart."""
    pitch = spec["bump_pitch_um"]
    for net in ("VDD", "VSS"):
        pins = [s for p in dump["ports"] if p["name"] == net for s in p["shapes"]]
        straps = dump["supplies"].get(net, {}).get("straps", [])
        centers = [((s["box"][0] + s["box"][2]) / 2, (s["box"][1] + s["box"][3]) / 2) for s in pins]
        report.check(len(pins) > 0 and all(s["layer"] == spec["bump_layer"] for s in pins),
                     f"{net} has {len(pins)} bump pins on {spec['bump_layer']}")
        on_strap = all(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in straps) for x, y in centers)
        report.check(on_strap, f"{net} bumps sit on {net} straps")
        off_grid = []
        for x, y in centers:
            others = [math.hypot(x - ox, y - oy) for ox, oy in centers if (ox, oy) != (x, y)]
            if others and abs(min(others) - pitch) > 0.5:
                off_grid.append((round(x, 2), round(y, 2), round(min(others), 2)))
        report.check(not off_grid, f"{net} bumps are {pitch} um from their nearest neighbor ({off_grid[:3]})")


def check_quarter_chains(report, dump, spec):
    """Tile chains 8 + 12 k + j reach quarter k's chain j, gated by test_mode on the way out."""
    chains = {c["index"]: c for c in dump["chains"]}
    outs = {o["index"]: o for o in dump["scan_outputs"]}
    wrong_in = []
    wrong_out = []
    for k in range(4):
        for j in range(spec["quarter_chains"]):
            c = 8 + spec["quarter_chains"] * k + j
            pin = chains.get(c, {}).get("quarter_pin", "")
            if not re.fullmatch(rf".*{k}/scan_in\[{j}\]", pin or ""):
                wrong_in.append(f"{c}: {pin or 'nothing'}")
            out = outs.get(c, {})
            if not re.fullmatch(rf".*{k}/scan_out\[{j}\]", out.get("source", "")) or not out.get("test_gated"):
                wrong_out.append(f"{c}: {out.get('source') or 'nothing'}")
    report.check(not wrong_in, f"scan_in[8..55] reach their quarter chains ({len(wrong_in)} wrong: {wrong_in[:3]})")
    report.check(not wrong_out, f"scan_out[8..55] come gated from their quarter chains ({len(wrong_out)} wrong: {wrong_out[:3]})")


def main():
    parser = argparse.ArgumentParser(description="Check a placed quarter or tile against the floorplan and scan targets.")
    parser.add_argument("--level", choices=["quarter", "tile"], required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--floorplan-db", help="floorplan database (default: the flow's 2_floorplan.odb)")
    parser.add_argument("--placed-db", help="placed database (default: the flow's 3_place.odb)")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is a global placement: keep-outs are not judged")
    args = parser.parse_args()

    report = Report()
    report.legal = not args.global_placement
    print(f"check_floorplan: {args.level}")
    try:
        if args.level == "quarter":
            check_quarter(report, os.path.abspath(args.build), args.floorplan_db, args.placed_db)
        else:
            check_tile(report, os.path.abspath(args.build), args.floorplan_db, args.placed_db)
    except (OSError, RuntimeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"check_floorplan: cannot run: {error}")
        print("CHECK ERROR")
        return 2
    print(f"{report.passes} passed, {len(report.failures)} failed, {len(report.open)} open and listed, "
          f"{len(report.skipped)} not judged")
    if report.failures:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
