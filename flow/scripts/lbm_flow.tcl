# Shared flow procedures

namespace eval lbm {
  variable dbu_per_micron 1000
}

proc lbm::log {text} {
  puts "\[LBM\] $text"
}

proc lbm::block {} {
  return [ord::get_db_block]
}

proc lbm::to_dbu {microns} {
  return [expr {round($microns * [[lbm::block] getDbUnitsPerMicron])}]
}

proc lbm::to_microns {dbu} {
  return [expr {double($dbu) / [[lbm::block] getDbUnitsPerMicron]}]
}

# Snap to a grid
proc lbm::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc lbm::snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc lbm::env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc lbm::master_of {inst} {
  return [[$inst getMaster] getName]
}

proc lbm::is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Sum cell and macro area
proc lbm::instance_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[lbm::block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[lbm::to_microns [$master getWidth]] * [lbm::to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Size the die
# The core width is a multiple of 0.432 um plus 0.216 and each side margin a
# multiple of 0.216, so the die width is an odd multiple of 24 nm: a mirrored
# copy placed on a 48 nm step then keeps its M5 pins on the parent's tracks.
proc lbm::size_die_from_area {utilization aspect margin} {
  lassign [lbm::instance_area] cells macros
  set site_width 0.054
  set row_height 0.270
  set width_step 0.432
  set total [expr {$cells + $macros}]
  set core_area [expr {$total / ($utilization / 100.0)}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {[lbm::snap_up [expr {$core_width - 0.216}] $width_step] + 0.216}]
  set core_height [lbm::snap_up [expr {$core_area / $core_width}] $row_height]
  set margin_x [lbm::snap_up $margin [expr {4 * $site_width}]]
  set margin_y [lbm::snap_up $margin $row_height]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  lbm::log [format "cells %.1f um2, macros %.1f um2, target %.1f%%" $cells $macros $utilization]
  lbm::log [format "core %.3f x %.3f um (%.1f%%), die %s" $core_width $core_height \
    [expr {100.0 * $total / ($core_width * $core_height)}] $::env(DIE_AREA)]
}

# Find a port's net
proc lbm::port_net {name} {
  set bterm [[lbm::block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [lbm::block] $name]
    $bterm connect $net
  }
  return $net
}

proc lbm::new_net {stem} {
  set block [lbm::block]
  set index 0
  while {[$block findNet "${stem}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block "${stem}_$index"]
}

proc lbm::new_inst {master_name stem} {
  set block [lbm::block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set index 0
  while {[$block findInst "${stem}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbInst_create $block $master "${stem}_$index"]
}

# Replace an instance's master
# The instance keeps its name. The new master must have every pin of the old one; extra pins stay open.
proc lbm::replace_master {inst master_name} {
  set block [lbm::block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set fresh [odb::dbInst_create $block $master "${name}__swap"]
  foreach {pin net} $connections {
    set iterm [$fresh findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  $fresh rename $name
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $fresh setLocation {*}$location
    $fresh setPlacementStatus PLACED
  }
  return $fresh
}

# Find the scan twin
# DFFHQN maps to SDFH and DFFLQN to SDFL at the same drive and threshold.
proc lbm::scan_master_for {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFLx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc lbm::vt_of {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
  return $vt
}

# Swap in scan flops
# Flops with an asynchronous set or reset have no scan twin; each gets an
# AO22 in front of D that selects the scan input while scan_en is high.
# Clock gates whose test enable synthesis tied low open on scan_en.
proc lbm::scan_swap {scan_enable_port} {
  set block [lbm::block]
  set enable_net [lbm::port_net $scan_enable_port]
  set swapped 0
  set muxed 0
  set gates 0
  set enable_low ""
  foreach inst [$block getInsts] {
    set master_name [lbm::master_of $inst]
    set scan_master [lbm::scan_master_for $master_name]
    if {$scan_master ne ""} {
      set fresh [lbm::replace_master $inst $scan_master]
      [$fresh findITerm SE] connect $enable_net
      incr swapped
      continue
    }
    if {[string match ICGx* $master_name]} {
      set se [$inst findITerm SE]
      set se_net [$se getNet]
      set tied [expr {$se_net eq "NULL"}]
      if {!$tied} {
        set driver [lbm::driver_of $se_net]
        set tied [expr {$driver ne "" && [string match TIE* [lbm::master_of [$driver getInst]]]}]
      }
      if {$tied} {
        if {$se_net ne "NULL"} {
          $se disconnect
          lbm::drop_dead_net $se_net
        }
        $se connect $enable_net
        incr gates
      }
      continue
    }
    if {[regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      if {$enable_low eq ""} {
        set inverter [lbm::new_inst INVx2_ASAP7_75t_$vt lbm_scan_enable_inv]
        set enable_low [lbm::new_net lbm_scan_enable_n]
        [$inverter findITerm A] connect $enable_net
        [$inverter findITerm Y] connect $enable_low
      }
      set d_iterm [$inst findITerm D]
      set d_net [$d_iterm getNet]
      set mux [lbm::new_inst AO22x1_ASAP7_75t_$vt lbm_scan_mux]
      $mux rename "[$inst getName]__scan_mux"
      set mux_net [lbm::new_net lbm_scan_mux]
      $d_iterm disconnect
      [$mux findITerm A1] connect $d_net
      [$mux findITerm A2] connect $enable_low
      [$mux findITerm B2] connect $enable_net
      [$mux findITerm Y] connect $mux_net
      $d_iterm connect $mux_net
      incr muxed
    }
  }
  lbm::log "scan swap: $swapped flops to scan flops, $muxed flops behind a scan mux, $gates clock gates on scan_en"
  return [expr {$swapped + $muxed}]
}

# List unscannable flops
proc lbm::unscanned_flops {} {
  set found {}
  foreach inst [[lbm::block] getInsts] {
    set name [lbm::master_of $inst]
    if {[regexp {^(DFF|DHL|DLL)} $name] && ![regexp {^DFFASRHQN} $name]} {
      lappend found "[$inst getName] ($name)"
    }
  }
  return $found
}

# Scan cell pins
# A scan cell is a scan flop, or a flop with an asynchronous reset behind
# the AO22 that the swap put in front of it. Returns scan input, output and
# clock terminals, or an empty list.
proc lbm::scan_terms {inst} {
  set name [lbm::master_of $inst]
  if {[regexp {^SDF[HL]x} $name]} {
    return [list [$inst findITerm SI] [$inst findITerm QN] [$inst findITerm CLK] [$inst findITerm D]]
  }
  if {[regexp {^DFFASRHQN} $name]} {
    set mux [[lbm::block] findInst "[$inst getName]__scan_mux"]
    if {$mux eq "NULL"} {
      return {}
    }
    return [list [$mux findITerm B1] [$inst findITerm QN] [$inst findITerm CLK] [$mux findITerm A1]]
  }
  return {}
}

proc lbm::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc lbm::loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# Trace a clock root
# Buffers, inverters and clock gates are passed; the root is a port or the
# first other cell, such as the output of a clock mux.
proc lbm::clock_root {iterm} {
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
    set driver [lbm::driver_of $net]
    if {$driver eq ""} {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    set master [lbm::master_of $inst]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return "cell:[$inst getName]"
  }
  return "deep"
}

# Find a sole successor
# Passes one buffer or inverter with a single load. Returns the scan cell
# whose data pin is the only load, or empty.
proc lbm::sole_successor {output_iterm data_owner} {
  set net [$output_iterm getNet]
  for {set hops 0} {$hops < 2} {incr hops} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads [lbm::loads_of $net]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set key [$load getId]
    if {[dict exists $data_owner $key]} {
      return [dict get $data_owner $key]
    }
    set inst [$load getInst]
    if {![regexp {^(BUF|INV|HB)} [lbm::master_of $inst]]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

proc lbm::center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lbm::place_near {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lbm::output_net {iterm stem} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [lbm::new_net $stem]
    $iterm connect $net
  }
  return $net
}

proc lbm::gate_with {net gate_net stem near} {
  set vt [lbm::vt_of [lbm::master_of $near]]
  set gate [lbm::new_inst AND2x2_ASAP7_75t_$vt $stem]
  set out [lbm::new_net ${stem}_net]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $gate_net
  [$gate findITerm Y] connect $out
  lbm::place_near $gate $near
  return $out
}

# Drop a dead tie net
proc lbm::drop_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [lbm::loads_of $net]]} {
    return
  }
  set driver [lbm::driver_of $net]
  if {$driver ne "" && [string match TIE* [lbm::master_of [$driver getInst]]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

proc lbm::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Stitch chains by location
# Cells are grouped by clock root, and a cell that alone feeds another
# cell's data pin is kept just ahead of it, so that synchronizer stages stay
# adjacent and no chain ends on a first stage. Each root's cells are ordered
# in a serpentine over horizontal bands and cut into chains of equal length.
# Where a chain passes from one root to another, a lockup latch on the
# earlier root's clock holds the shifted bit for half a cycle.
proc lbm::scan_stitch {chains first_chain max_length phase gate_port map_file} {
  set block [lbm::block]
  set cells {}
  set data_owner {}
  foreach inst [$block getInsts] {
    set terms [lbm::scan_terms $inst]
    if {[llength $terms]} {
      dict set cells [$inst getId] [list $inst {*}$terms [lbm::clock_root [lindex $terms 2]]]
      dict set data_owner [[lindex $terms 3] getId] [$inst getId]
    }
  }
  set count [dict size $cells]
  if {$count == 0} {
    error "no scan cells to stitch"
  }
  set length [expr {int(ceil(double($count) / $chains))}]
  if {$length > $max_length} {
    error "$count scan cells need chains of $length, over the limit of $max_length"
  }

  # Link sole successors
  set next {}
  set has_previous {}
  dict for {id record} $cells {
    lassign $record inst si qn clk d root
    set successor [lbm::sole_successor $qn $data_owner]
    if {$successor ne "" && $successor != $id && ![dict exists $has_previous $successor]
        && [lindex [dict get $cells $successor] 5] eq $root} {
      dict set next $id $successor
      dict set has_previous $successor 1
    }
  }

  # Form units from the links
  set units {}
  set taken {}
  dict for {id record} $cells {
    if {[dict exists $has_previous $id]} {
      continue
    }
    set unit [list $id]
    dict set taken $id 1
    set walk $id
    while {[dict exists $next $walk] && ![dict exists $taken [dict get $next $walk]]} {
      set walk [dict get $next $walk]
      lappend unit $walk
      dict set taken $walk 1
    }
    lappend units $unit
  }
  dict for {id record} $cells {
    if {![dict exists $taken $id]} {
      lappend units [list $id]
      dict set taken $id 1
    }
  }

  # Order units by position
  set core [$block getCoreArea]
  set band_height [expr {max(1, ([$core yMax] - [$core yMin]) / $chains)}]
  set keyed {}
  foreach unit $units {
    set record [dict get $cells [lindex $unit 0]]
    lassign [lbm::center_of [lindex $record 0]] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [lindex $record 5] $band $along $unit]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]

  # Cut into chains
  set chain_cells [lrepeat $chains {}]
  set chain 0
  foreach entry $keyed {
    set unit [lindex $entry 3]
    set filled [llength [lindex $chain_cells $chain]]
    if {$filled > 0 && $filled + [llength $unit] > $length && $chain < $chains - 1} {
      incr chain
    }
    lset chain_cells $chain [concat [lindex $chain_cells $chain] $unit]
  }

  # Connect each chain
  set gate_net ""
  if {$gate_port ne ""} {
    set gate_net [lbm::port_net $gate_port]
  }
  set lockups 0
  set map [open $map_file w]
  puts $map "\{\"phase\": [lbm::json_string $phase], \"chains\": \["
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_cells $chain]
    set index [expr {$first_chain + $chain}]
    if {![llength $members]} {
      error "chain $index would be empty"
    }
    if {[llength $members] > $max_length} {
      error "chain $index holds [llength $members] cells, over $max_length"
    }
    set first [dict get $cells [lindex $members 0]]
    set feed [lbm::port_net "scan_in\[$index\]"]
    if {$gate_net ne ""} {
      set feed [lbm::gate_with $feed $gate_net lbm_scan_in_gate [lindex $first 0]]
    }
    set entries {}
    set previous ""
    foreach id $members {
      lassign [dict get $cells $id] inst si qn clk d root
      set lockup 0
      if {$previous ne "" && [lindex $previous 5] ne $root} {
        set source [lindex $previous 0]
        set latch [lbm::new_inst DLLx1_ASAP7_75t_[lbm::vt_of [lbm::master_of $source]] lbm_scan_lockup]
        set latched [lbm::new_net lbm_scan_lockup_net]
        [$latch findITerm D] connect $feed
        [$latch findITerm CLK] connect [[lindex $previous 3] getNet]
        [$latch findITerm Q] connect $latched
        lbm::place_near $latch $source
        set feed $latched
        set lockup 1
        incr lockups
        lappend entries "      \{\"cell\": [lbm::json_string [$latch getName]], \"lockup\": true, \"root\": [lbm::json_string [lindex $previous 5]]\}"
      }
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $feed
      set feed [lbm::output_net $qn lbm_scan_q]
      lappend entries "      \{\"cell\": [lbm::json_string [$inst getName]], \"inverting\": true, \"root\": [lbm::json_string $root]\}"
      set previous [dict get $cells $id]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
      error "no port scan_out\[$index\]"
    }
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      lbm::drop_dead_net $old_net
    }
    if {$gate_net ne ""} {
      set feed [lbm::gate_with $feed $gate_net lbm_scan_out_gate [lindex $previous 0]]
    }
    $port connect $feed
    set separator [expr {$chain < $chains - 1 ? "," : ""}]
    puts $map "  \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $members], \"cells\": \["
    puts $map [join $entries ",\n"]
    puts $map "  \]\}$separator"
    lbm::log "chain $index: [llength $members] cells"
  }
  puts $map "\]\}"
  close $map
  lbm::log "stitched $count cells into $chains chains of at most $length, $lockups lockup latches, map $map_file"
}

# Count SLVT cells
proc lbm::slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::is_macro $inst]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [lbm::master_of $inst]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Cap the SLVT share
# Swaps the SLVT cells with the most setup slack to their LVT twins, which
# share the footprint, and never a cell with less than min_slack ps.
proc lbm::cap_slvt {target min_slack} {
  lassign [lbm::slvt_share] slvt total
  set excess [expr {$slvt - int(floor($target * $total))}]
  lbm::log [format "SLVT cells %d of %d (%.1f%%), target %.1f%%" $slvt $total \
    [expr {100.0 * $slvt / max(1, $total)}] [expr {100.0 * $target}]]
  if {$excess <= 0} {
    return
  }
  set db [ord::get_db]
  set ranked {}
  foreach inst [[lbm::block] getInsts] {
    set name [lbm::master_of $inst]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst >= $min_slack} {
      lappend ranked [list $worst $inst [string range $name 0 end-2]L]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    lassign $entry slack inst twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  lassign [lbm::slvt_share] slvt total
  lbm::log [format "swapped %d SLVT cells to LVT; SLVT now %.1f%%" $swapped [expr {100.0 * $slvt / max(1, $total)}]]
  if {$swapped < $excess} {
    lbm::log "not enough SLVT cells with $min_slack ps of slack to reach the target"
  }
}

# Query signal port names
proc lbm::port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set bterm [[lbm::block] findBTerm [get_name $port]]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [get_name $port]
  }
  return $names
}
