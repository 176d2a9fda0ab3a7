# Measurement helpers

namespace eval measure {
  variable root [file dirname [file dirname [file normalize [info script]]]]
  variable flow_cache {}
  variable misses 0
  variable unmeasured 0
  variable reported {}
}

proc measure::progress {text} {
  puts "measure: $text"
  flush stdout
}

proc measure::note {text} {
  puts "NOTE $text"
  flush stdout
}

# Read a setting
# Settings come from the environment as MEASURE_<NAME>: DB (the database),
# NETLIST (a netlist instead, for OpenSTA), LEVEL (quarter or tile), MODE
# (func or shift), LIMIT (replaces each figure's limit), CORNERS,
# POWER_CORNER, SPEF_DIR, SDC, ACTIVITY, ACTIVITY_FILE, ACTIVITY_SCOPE,
# IDLE_CLOSED, AFTER_CTS, POWER_SCALE, POWER_FILE, MACRO_MW, QUARTER_MW,
# QUARTER_IDLE_MW, QUARTER_FULL_MW, CLOCKS, TILE_OUT, QUARTER_OUT and
# VOLTAGE_DIR. Each script names the ones it reads and their defaults.
proc measure::setting {name {default ""}} {
  set key "MEASURE_$name"
  if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} {
    return [string trim $::env($key)]
  }
  return $default
}

proc measure::required_setting {name} {
  set value [measure::setting $name]
  if {$value eq ""} {
    error "MEASURE_$name is not set"
  }
  return $value
}

proc measure::level {} {
  set level [measure::setting LEVEL quarter]
  if {$level ni {quarter tile}} {
    error "MEASURE_LEVEL is '$level', not quarter or tile"
  }
  return $level
}

proc measure::design {} {
  return "lbm_[measure::level]"
}

# Take a limit
# MEASURE_LIMIT replaces the default limit of the script's main figures.
proc measure::limit {default} {
  set limit [measure::setting LIMIT $default]
  if {![string is double -strict $limit]} {
    error "MEASURE_LIMIT is '$limit', not a number"
  }
  return $limit
}

# Ask the flow for variables
# Under the flow's run target they are in the environment already. Otherwise
# make prints them as a design run of the level would see them.
proc measure::flow_variable {name {level ""}} {
  variable flow_cache
  variable root
  if {$level eq ""} {
    set level [measure::level]
  }
  if {$level eq [measure::level] && [info exists ::env($name)]} {
    return $::env($name)
  }
  if {[dict exists $flow_cache $level $name]} {
    return [dict get $flow_cache $level $name]
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set config [file join $root flow $level config.mk]
  set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] lbm_measure_[pid]]
  if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$config WORK_HOME=$work print-$name 2>@1} output]} {
    error "the flow does not report $name: $output"
  }
  if {![regexp -line "^$name: ?(.*)\$" $output -> value]} {
    error "the flow does not report $name: $output"
  }
  set value [string trim $value]
  dict set flow_cache $level $name $value
  return $value
}

proc measure::number {value} {
  set text [format %.3f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

# Report a figure
# Every limit is a ceiling.
proc measure::figure {name value limit {note ""}} {
  variable misses
  variable reported
  lappend reported $name
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  set line "FIGURE $name [measure::number $value] LIMIT [measure::number $limit] $verdict"
  if {$note ne ""} {
    append line " $note"
  }
  puts $line
  flush stdout
}

# Report a figure that cannot be measured
proc measure::unmeasured {name limit reason} {
  variable unmeasured
  variable reported
  lappend reported $name
  incr unmeasured
  puts [format "FIGURE %s NONE LIMIT %s FAIL cannot measure: %s" $name $limit [string map {"\n" " "} $reason]]
  flush stdout
}

# Run a measurement
# The body prints its figures. If it stops with an error, every expected
# figure (a list of names and limits) that it has not printed yet is reported
# as unmeasured. The exit code is 0 when every figure passes, 1 when one
# misses its limit and 2 when one could not be measured.
proc measure::run {script expected body} {
  variable misses
  variable unmeasured
  variable reported
  measure::progress "$script: [measure::design]"
  if {[catch {uplevel 1 $body} message]} {
    measure::progress "$script stopped: $message"
    foreach {name limit} $expected {
      if {$name ni $reported} {
        measure::unmeasured $name $limit $message
      }
    }
  }
  if {![llength $reported]} {
    measure::unmeasured "$script" - "no figure was reported"
  }
  if {$unmeasured} {
    puts "MEASURE FAIL: $unmeasured figure(s) could not be measured"
    exit 2
  }
  if {$misses} {
    puts "MEASURE FAIL: $misses figure(s) over the limit"
    exit 1
  }
  puts "MEASURE PASS"
  exit 0
}

# Load the database
proc measure::database_path {} {
  set path [measure::required_setting DB]
  if {![file isfile $path] || [file size $path] == 0} {
    error "no database $path"
  }
  return $path
}

proc measure::read_database {} {
  set path [measure::database_path]
  measure::progress "reading $path"
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$path holds no placed design"
  }
  if {[$block getName] ne [measure::design]} {
    error "$path holds [$block getName], not [measure::design]"
  }
  return $block
}

# Link a netlist without a database
# The netlist is linked in OpenSTA with the Liberty already read; a cell
# that no Liberty holds, such as a quarter before its views exist, becomes
# a black box.
proc measure::read_netlist {} {
  set path [measure::required_setting NETLIST]
  if {![file isfile $path] || [file size $path] == 0} {
    error "no netlist $path"
  }
  measure::progress "reading $path"
  read_verilog $path
  link_design [measure::design]
  foreach macro {lbm_quarter fakeram_256x64} {
    set cells [get_cells -quiet -filter "ref_name == $macro"]
    if {[llength $cells] && ![llength [get_lib_cells -quiet */$macro]]} {
      measure::note "[llength $cells] cells of $macro have no Liberty and are black boxes"
    }
  }
}

# Read the Liberty of some corners
# The lists are the flow's <CORNER>_LIB_FILES; sign-off's names SS, TT and FF
# take the slow, typical and fast lists.
proc measure::read_libraries {corners {level ""}} {
  # Quiet the platform's Liberty warnings
  # The platform's file uses OpenROAD's message commands, which sta lacks.
  set platform_tcl [measure::flow_variable PLATFORM_TCL $level]
  if {$platform_tcl ne "" && [file isfile $platform_tcl] && [info commands suppress_message] ne ""} {
    source $platform_tcl
  }
  define_corners {*}$corners
  foreach corner $corners {
    set files [measure::liberty_files $corner $level]
    measure::progress "reading [llength $files] Liberty files of corner $corner"
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# List the Liberty files of a corner
# Every file must exist.
proc measure::liberty_files {corner {level ""}} {
  set list_name "[string toupper [string map {SS slow TT typ FF fast} $corner]]_LIB_FILES"
  set files [measure::flow_variable $list_name $level]
  if {![llength $files]} {
    error "the flow gives no $list_name for lbm_[expr {$level eq {} ? [measure::level] : $level}]"
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "no Liberty file $file"
    }
  }
  return $files
}

# Read the constraints of a mode
proc measure::read_constraints {mode} {
  variable root
  if {$mode ni {func shift capture flow}} {
    error "mode '$mode' is not func, shift, capture or flow"
  }
  set sdc [measure::setting SDC [file join $root flow constraints [measure::design].sdc]]
  if {![file isfile $sdc]} {
    error "no constraints $sdc"
  }
  if {[info exists ::SIGNOFF_MODE]} {
    unset ::SIGNOFF_MODE
  }
  if {[info exists ::env(SIGNOFF_MODE)]} {
    unset ::env(SIGNOFF_MODE)
  }
  set ::env(LBM_MODE) $mode
  measure::progress "reading $sdc in mode $mode"
  read_sdc $sdc
  if {![llength [all_clocks]]} {
    error "$sdc defines no clock in mode $mode"
  }
}

# Set the parasitics
# MEASURE_SPEF_DIR holds <corner>.spef from extraction. Without it the wires
# are estimated from placement with the flow's layer values.
proc measure::read_parasitics {corners} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [measure::flow_variable PLATFORM_DIR]
  }
  set layer_file [measure::flow_variable LAYER_PARASITICS_FILE]
  if {$layer_file eq ""} {
    set layer_file [file join [measure::flow_variable PLATFORM_DIR] setRC.tcl]
  }
  source $layer_file
  set folder [measure::setting SPEF_DIR]
  if {$folder eq ""} {
    measure::progress "estimating parasitics from placement"
    estimate_parasitics -placement
    return "estimated from placement"
  }
  # Sign-off names its extractions SS, TT and FF
  set signoff_names {slow SS typ TT fast FF}
  foreach corner $corners {
    set spef [file join $folder $corner.spef]
    if {![file isfile $spef] && [dict exists $signoff_names $corner]} {
      set spef [file join $folder [dict get $signoff_names $corner].spef]
    }
    if {![file isfile $spef]} {
      error "no parasitics [file join $folder $corner.spef] or $spef"
    }
    measure::progress "reading $spef"
    read_spef -corner $corner $spef
  }
  return "extracted"
}

# Find the clock tree
# The tree builder names its buffers clkbuf_*.
proc measure::tree_buffers {} {
  if {[info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clkbuf_* [$inst getName]]} {
        incr count
      }
    }
    return $count
  }
  return [llength [get_cells -quiet -hierarchical clkbuf_*]]
}

# Classify masters
proc measure::is_physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
    || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]}]
}

proc measure::master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum standard-cell area
# Returns the count and area of logic cells; taps, fill and decap are left out.
proc measure::logic_cells {block} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [measure::is_physical_only $master]} {
      continue
    }
    incr count
    set area [expr {$area + [measure::master_area $master]}]
  }
  return [list $count $area]
}

# Find a sink's active edge
# Returns rise or fall for a register or latch clock pin, and nothing for a
# clock gate, whose clock pin drives a clock.
proc measure::active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {$role ne "combinational"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Collect clock arrivals at sinks
# Each sink's latency at a corner is the midpoint of its early and late
# arrival of the active edge, less the time of the clock edge it comes from.
# Returns {clock {corner {pin picoseconds}}}. Memory macros are left out, and
# a register that no clock reaches stops the measurement.
proc measure::sink_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell ne "" && [get_property $cell is_memory]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [measure::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
        dict lappend times [list $clock $corner] $latency
      }
      $paths finish
    }
    if {![dict size $times]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {key values} $times {
      lassign $key clock corner
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      dict set found $clock $corner [get_full_name $pin] $middle
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins see no clock, such as [join [lrange $unclocked 0 2] {, }]"
  }
  return $found
}

# Hold the scan enable at the flops
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves the gated registers without a clock in shift. The enable is
# therefore held at the scan flops' SE pins instead of at its ports; the
# gates then pass the clock, as the forced enable does in silicon.
proc measure::hold_scan_enable_at_flops {} {
  set ports [get_ports -quiet scan_en*]
  if {![llength $ports]} {
    error "the design has no scan_en port"
  }
  foreach port $ports {
    unset_case_analysis $port
  }
  set pins {}
  foreach cell [all_registers -cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "the design has no scan flops"
  }
  set_case_analysis 1 $pins
  return [llength $pins]
}

# Let the forced clock gates pass the clock
# In the test modes test_mode holds the test enable of each root clock gate
# at 1, and OpenSTA passes no rising edge through an ICG whose enable or
# test enable is a constant, so 676 registers behind the tile's crossbar
# gate saw no scan clock (tile run 30), and holding the test enable at 0
# instead did not change that. So test_mode is freed at its port and held
# at 1 at each of its loads but those that lead, through at most six
# gates, to a clock gate's test enable; the gates' test enables then follow
# the core reset too and are no constant. The clock muxes and the scan
# gating still see test_mode at 1. Sign-off times these gates unaided.
# Returns the number of loads left free.
proc measure::free_forced_gates {} {
  set port [get_ports -quiet test_mode]
  if {![llength $port]} {
    return 0
  }
  set net [get_nets -quiet test_mode]
  if {![llength $net]} {
    error "no net test_mode"
  }
  unset_case_analysis $port
  set held {}
  set freed 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    # Follow the load's cell forward
    set reaches 0
    set seen [dict create]
    set front [list [get_cells -of_objects $load]]
    for {set depth 0} {$depth < 6 && !$reaches && [llength $front]} {incr depth} {
      set next {}
      foreach cell $front {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {![llength $out_net]} {
            continue
          }
          foreach pin [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
            set cell_of [get_cells -of_objects $pin]
            set ref [get_property $cell_of ref_name]
            if {[string match ICG* $ref] && [get_property $pin lib_pin_name] eq "SE"} {
              set reaches 1
            }
            # Only combinational cells carry the search on
            set name [get_full_name $cell_of]
            if {[dict exists $seen $name] || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC|lbm_quarter|fakeram)} $ref]} {
              continue
            }
            dict set seen $name 1
            lappend next $cell_of
          }
        }
      }
      set front $next
    }
    if {$reaches} {
      incr freed
    } else {
      lappend held $load
    }
  }
  if {!$freed} {
    error "no load of test_mode leads to a clock gate's test enable"
  }
  set_case_analysis 1 $held
  return $freed
}

# Report skew per clock and corner
# Each clock must reach sinks at each corner.
proc measure::report_skew {prefix clocks corners limit} {
  set latencies [measure::sink_latencies]
  foreach clock $clocks {
    foreach corner $corners {
      if {![dict exists $latencies $clock $corner]} {
        measure::unmeasured "skew_${prefix}_${clock}_${corner}_ps" $limit "no register is clocked by $clock at corner $corner"
        continue
      }
      set pins [dict get $latencies $clock $corner]
      set ranked [lsort -real -stride 2 -index 1 $pins]
      lassign [lrange $ranked 0 1] early_pin early
      lassign [lrange $ranked end-1 end] late_pin late
      measure::note [format "skew_%s_%s_%s_ps: %d sinks, latency %.1f ps at %s to %.1f ps at %s" \
        $prefix $clock $corner [expr {[llength $pins] / 2}] $early $early_pin $late $late_pin]
      measure::figure "skew_${prefix}_${clock}_${corner}_ps" [expr {$late - $early}] $limit
    }
  }
}

# Find the clock gates
# Returns the enable pins of the ICG cells, by instance name.
proc measure::clock_gate_enables {} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
    if {$pin eq ""} {
      error "clock gate [get_full_name $cell] has no ENA pin"
    }
    dict set found [get_full_name $cell] $pin
  }
  return $found
}

# Set the activity model
# At a share above zero every net that is not a clock toggles in that share
# of the cycles of the mode's fastest clock, register outputs among them, and
# clocks pass every clock gate at their rate. At zero no input or register
# output toggles, OpenSTA carries that through the logic, and each clock gate
# is held open or, if its name matches a pattern in closed, shut; a gate's
# output then follows its enable. Returns the counts of register outputs,
# open gates and shut gates.
proc measure::set_activity {share closed} {
  set outputs [all_registers -output_pins]
  if {![llength $outputs]} {
    error "the design has no register outputs"
  }
  set gates [measure::clock_gate_enables]
  if {$share > 0} {
    if {[llength $closed]} {
      error "gates can be shut only with no data toggling"
    }
    set_power_activity -global -activity $share -duty 0.5
    set_power_activity -input -activity $share -duty 0.5
    return [list [llength $outputs] [dict size $gates] 0]
  }
  sta::unset_power_global_activity
  set_power_activity -input -activity 0 -duty 0.5
  set_power_activity -pins $outputs -activity 0 -duty 0.5
  set open 0
  set shut 0
  dict for {name pin} $gates {
    set held_shut 0
    foreach pattern $closed {
      if {[string match $pattern $name]} {
        set held_shut 1
      }
    }
    if {$held_shut} {
      set_power_activity -pins $pin -activity 0 -duty 0
      incr shut
    } else {
      set_power_activity -pins $pin -activity 0 -duty 1
      incr open
    }
  }
  if {[llength $closed] && $shut == 0} {
    error "no clock gate matches [join $closed {, }]"
  }
  return [list [llength $outputs] $open $shut]
}

# Sum power by group
# Returns total, sequential, combinational, clock and macro power in watts,
# the standard-cell power, which is the total less macros and pads, and the
# standard cells' leakage.
proc measure::power_groups {corner} {
  set values [sta::design_power [sta::find_scene $corner]]
  if {[llength $values] != 24} {
    error "unexpected power result: $values"
  }
  set total [lindex $values 3]
  set macro [lindex $values 19]
  set pad [lindex $values 23]
  return [dict create total $total sequential [lindex $values 7] combinational [lindex $values 11] \
    clock [lindex $values 15] macro $macro leakage [lindex $values 2] cells [expr {$total - $macro - $pad}] \
    cell_leakage [expr {[lindex $values 2] - [lindex $values 18] - [lindex $values 22]}]]
}

proc measure::milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Join supply pins
# Cells that repair and the tree add after the grid have open supply pins
# until the flow runs global_connect, and the solver would drop their
# current. The join uses the rules stored in the database and is not saved.
# Returns how many cells it joined; a cell it cannot join stops the
# measurement.
proc measure::join_supply_pins {block} {
  set before [measure::open_supply_cells $block]
  if {[llength $before]} {
    global_connect
  }
  set after [measure::open_supply_cells $block]
  if {[llength $after]} {
    error "[llength $after] cells have open supply pins after global_connect, such as [join [lrange $after 0 2] {, }]"
  }
  return [llength $before]
}

proc measure::open_supply_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# Find sign-off's power table
# Sign-off's power check writes each instance's power on the workload run
# to power/instances.tsv under its output folder, build/signoff/<design> as
# the Makefile runs it.
proc measure::signoff_power_file {} {
  variable root
  return [file join $root build signoff [measure::design] power instances.tsv]
}

# Read an instance power table
# Returns a dict of watts by instance name (without escapes), the total and
# the standard cells' share, which leaves out macros and hardened blocks.
proc measure::read_instance_power {path} {
  if {![file isfile $path]} {
    error "no power table $path; run sign-off's power check on this database first"
  }
  measure::progress "reading $path"
  set file [open $path]
  set header [gets $file]
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    close $file
    error "$path is not a table of instance, cell and power"
  }
  set watts [dict create]
  set total 0.0
  set cells 0.0
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    set value [lindex $fields end]
    if {[llength $fields] < 3 || ![string is double -strict $value]} {
      close $file
      error "unread line in $path: $line"
    }
    dict set watts [lindex $fields 0] $value
    set total [expr {$total + $value}]
    if {![regexp {^(fakeram|lbm_quarter)} [lindex $fields 1]]} {
      set cells [expr {$cells + $value}]
    }
  }
  close $file
  if {$total <= 0.0} {
    error "$path gives no power"
  }
  return [dict create watts $watts total $total cells $cells]
}

# Analyze static drop on a supply net
# Returns the worst drop in percent of the supply, as the solver reports it,
# and notes the instance pin where it lies. MEASURE_VOLTAGE_DIR, when set,
# keeps each pin's voltage as NET.csv there.
proc measure::supply_drop {net corner} {
  if {[[ord::get_db_block] findNet $net] eq "NULL"} {
    error "no supply net $net"
  }
  measure::progress "solving the grid of $net"
  set folder [measure::setting VOLTAGE_DIR]
  if {$folder eq ""} {
    set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] lbm_measure_[pid]]
    set keep 0
  } else {
    set keep 1
  }
  file mkdir $folder
  set voltage_file [file join $folder $net.csv]
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net -corner $corner -voltage_file $voltage_file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "analyze_power_grid on $net: $message"
  }
  if {![regexp {Percentage drop\s*:\s*([-0-9.eE+]+)\s*%} $text -> percent]
      || ![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*V} $text -> volts]
      || ![regexp {Supply voltage\s*:\s*([-0-9.eE+]+)\s*V} $text -> supply]} {
    error "no drop in the report of analyze_power_grid on $net"
  }

  # Find the worst pin
  set ground [expr {$supply == 0.0}]
  set worst ""
  set worst_drop -1.0
  set file [open $voltage_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $inst $x $y]
    }
  }
  close $file
  if {!$keep} {
    file delete $voltage_file
  }
  if {$worst ne ""} {
    lassign $worst inst x y
    measure::note [format "ir: worst pin on %s %s at (%.1f, %.1f) um, %.2f mV" $net $inst $x $y [expr {$worst_drop * 1e3}]]
  }
  return [list $percent $volts]
}

# Read one level's parasitics
# A block's file goes under its instance path.
proc measure::read_level_spef {spef corner path} {
  if {$path eq ""} {
    measure::progress "reading $spef for corner $corner"
    read_spef -corner $corner $spef
  } else {
    measure::progress "reading $spef for corner $corner under $path"
    read_spef -corner $corner -path $path $spef
  }
}

# Read a workload activity table
# scripts/workload_activity.py writes it from the workload run: a comment
# whose first word is rtl or gates and which names the run and window, a
# header, then each signal bit (for gates, each net) with its transitions
# per ns and its duty. Returns {kind, source text, dict of bit to {density
# duty}}.
proc measure::read_activity_table {path} {
  if {![file isfile $path]} {
    error "no activity table $path; run scripts/workload_activity.py first"
  }
  measure::progress "reading $path"
  set file [open $path]
  set source [string trimleft [gets $file] "# "]
  set kind [lindex $source 0]
  set header [gets $file]
  if {$kind ni {rtl gates} || $header ne "signal\ttransitions_per_ns\tduty"} {
    close $file
    error "$path is not an activity table"
  }
  set bits [dict create]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    lassign $fields name density duty
    if {[llength $fields] != 3 || ![string is double -strict $density] || ![string is double -strict $duty]} {
      close $file
      error "unread line in $path: $line"
    }
    dict set bits $name [list $density $duty]
  }
  close $file
  if {![dict size $bits]} {
    error "$path holds no signal"
  }
  return [list $kind $source $bits]
}

# Set the workload's activity
# Input ports, nets, register outputs and macro outputs take the activity
# of the table's bit of the same name under scope, and OpenSTA carries it
# through the rest of the logic and the clock gates. A net's activity goes
# on its driver. A register whose output net has none takes its RTL bit by
# its name, which is the bit with the mapper's suffix ($_DFFE_PP_ and the
# like), and its QN output the complement's duty. A register named by its
# place in a flattened array takes the array's mean, and one without an RTL
# array, such as a lockup latch, the mean of all others. Returns a dict of
# counts.
proc measure::set_workload_activity {bits scope} {
  set prefix [expr {$scope eq "" ? "" : "$scope."}]
  set unit [expr {1e9 * [sta::time_ui_sta 1.0]}]
  set counts [dict create ports 0 nets 0 driven_nets 0 registers 0 by_net 0 by_bit 0 by_array 0 by_mean 0 macro_pins 0]

  # Annotate the input ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {$name in $clock_ports} {
      continue
    }
    if {![dict exists $bits $prefix$name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $bits $prefix$name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $unit}] -duty $duty
    dict incr counts ports
  }
  if {[llength $missing]} {
    error "[llength $missing] input ports have no bit under '$scope' in the activity table, such as [join [lrange $missing 0 2] {, }]"
  }

  # Annotate the nets
  set annotated [dict create]
  foreach net [get_nets -quiet *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      continue
    }
    dict incr counts driven_nets
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $bits $prefix$name]} {
      continue
    }
    lassign [dict get $bits $prefix$name] density duty
    foreach pin $drivers {
      set_power_activity -pins $pin -density [expr {$density * $unit}] -duty $duty
      dict set annotated [get_full_name $pin] 1
    }
    dict incr counts nets
  }

  # Annotate the register outputs
  set unmatched {}
  set density_sum 0.0
  foreach cell [all_registers -cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict incr counts registers
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set open {}
    foreach pin $outputs {
      if {![dict exists $annotated [get_full_name $pin]]} {
        lappend open $pin
      }
    }
    if {![llength $open]} {
      dict incr counts by_net
      continue
    }
    set name [regsub {\$_.*$} [string map {\\ {}} [get_full_name $cell]] {}]
    set array "$prefix[regsub {(\[[0-9]+\])+$} $name {}]\[*\]"
    if {[dict exists $bits $prefix$name]} {
      lassign [dict get $bits $prefix$name] density duty
      dict incr counts by_bit
    } elseif {[dict exists $bits $array]} {
      lassign [dict get $bits $array] density duty
      dict incr counts by_array
    } else {
      lappend unmatched $open
      continue
    }
    foreach pin $open {
      set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -density [expr {$density * $unit}] -duty $pin_duty
    }
    set density_sum [expr {$density_sum + $density}]
  }
  set total [dict get $counts registers]
  set found [expr {$total - [llength $unmatched]}]
  if {$total == 0} {
    error "the design has no registers"
  }
  if {$found < 0.95 * $total} {
    error "only $found of $total registers have a net, a bit or an array under '$scope' in the activity table"
  }
  set mean [expr {$found > [dict get $counts by_net] ? $density_sum / ($found - [dict get $counts by_net]) : 0.0}]
  foreach outputs $unmatched {
    foreach pin $outputs {
      set_power_activity -pins $pin -density [expr {$mean * $unit}] -duty 0.5
    }
    dict incr counts by_mean
  }

  # Annotate the macro outputs
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeram* || ref_name == lbm_quarter"] {
    set cell_name [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[dict exists $annotated [get_full_name $pin]]} {
        continue
      }
      set key "$prefix$cell_name.[string map {\\ {}} [get_property $pin lib_pin_name]]"
      if {![dict exists $bits $key]} {
        error "macro output [get_full_name $pin] has neither a net nor a bit $key in the activity table"
      }
      lassign [dict get $bits $key] density duty
      set_power_activity -pins $pin -density [expr {$density * $unit}] -duty $duty
      dict incr counts macro_pins
    }
  }
  return $counts
}
