# Tile constraints

# Select the mode
# The mode comes from SIGNOFF_MODE or LBM_MODE: func, shift or capture. The
# flow mode, the default, is func with scan_en left free and untimed, so that
# the scan inputs of the flops keep their setup and hold checks in repair.
if {[info exists ::SIGNOFF_MODE]} {
  set lbm_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lbm_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LBM_MODE)]} {
  set lbm_mode $::env(LBM_MODE)
} else {
  set lbm_mode flow
}
if {$lbm_mode ni {func shift capture flow}} {
  error "lbm_tile.sdc: unknown mode $lbm_mode"
}
set lbm_test [expr {$lbm_mode in {shift capture}}]
source /opt/signoff/sdc.tcl

# Clocks
# Scan phase k rises at 1250 k ps, and phase k clocks quarter k.
if {!$lbm_test} {
  create_clock -name core_clk -period 1000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
  set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]
} else {
  for {set k 0} {$k < 4} {incr k} {
    set rise [expr {1250 * $k}]
    create_clock -name scan_clk$k -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports scan_clk$k]
  }
  set_clock_uncertainty -setup [expr {$lbm_mode eq "shift" ? 150 : 30}] [get_clocks scan_clk*]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk*]
}

# Hold the test controls
# Capture leaves scan_en free and times each bit against its own phase.
if {!$lbm_test} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$lbm_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en[*]}]
}
if {$lbm_test} {
  set_case_analysis 1 [get_ports test_mode]
}
if {$lbm_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en[*]}]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

# Derate cells and nets
# The fakeram has a typical view only and takes twice the margin.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port groups
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set halo_inputs [get_ports -filter "direction == input" halo_*]
set halo_outputs [get_ports -filter "direction == output" halo_*]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Bound the asynchronous resets
# rst_n and ring_rst_n are asynchronous and enter only the reset
# synchronizers; the bound keeps their assertion within a core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Their assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

if {!$lbm_test} {
  # Bound the crossings
  # The ring registers reach the core through synchronizers and static
  # configuration. The status word returns under a toggle handshake whose
  # toggle and acknowledge pass through synchronizers, and the ring side takes
  # the held word two ring edges after the synchronized toggle changes, so the
  # word needs only to arrive within two ring cycles. The bound keeps every
  # crossing, the held word included, within one core cycle.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # The two clocks are asynchronous, so a crossing has no hold relation.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

  # Budget the functional ports
  set core_outside [at_mean_arrival core_clk]
  set ring_outside [at_mean_arrival ring_clk]
  set_input_delay {*}$core_outside -max 550 $axi_inputs
  set_input_delay {*}$core_outside -min 0 $axi_inputs
  set_output_delay {*}$core_outside -max 550 $axi_outputs
  set_output_delay {*}$core_outside -min 0 $axi_outputs
  set_input_delay {*}$core_outside -max 500 $halo_inputs
  set_input_delay {*}$core_outside -min 0 $halo_inputs
  set_output_delay {*}$core_outside -max 500 $halo_outputs
  set_output_delay {*}$core_outside -min 0 $halo_outputs
  set_input_delay {*}$ring_outside -max 5000 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 5000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs

  # Bound the scan ports
  # test_mode holds them at 0 at the tile boundary in this mode; they get a
  # core-clock budget only so that every port has a bound.
  set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
} else {
  # Budget the test ports
  # The top's core and ring registers run on phase 0; chain c belongs to
  # phase 0 for c below 8 and to phase (c - 8) / 12 above.
  set phase0 [at_mean_arrival scan_clk0]
  set data_inputs [concat $axi_inputs $halo_inputs $ring_inputs]
  set data_outputs [concat $axi_outputs $halo_outputs $ring_outputs]
  set_input_delay {*}$phase0 -max 2000 $data_inputs
  set_input_delay {*}$phase0 -min 0 $data_inputs
  set_output_delay {*}$phase0 -max 2000 $data_outputs
  set_output_delay {*}$phase0 -min 0 $data_outputs
  for {set k 0} {$k < 4} {incr k} {
    set outside [at_mean_arrival scan_clk$k]
    set chains {}
    for {set c 0} {$c < 56} {incr c} {
      if {($c < 8 ? 0 : ($c - 8) / 12) == $k} {
        lappend chains $c
      }
    }
    set scan_inputs [get_ports [lmap c $chains {format "scan_in\[%d\]" $c}]]
    set scan_outputs [get_ports [lmap c $chains {format "scan_out\[%d\]" $c}]]
    if {$lbm_mode eq "capture"} {
      lappend scan_inputs {*}[get_ports "scan_en\[$k\]"]
    }
    set_input_delay {*}$outside -max 2000 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 2000 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
  }
}
