# Quarter constraints

# Select the mode
# The mode comes from SIGNOFF_MODE or LBM_MODE: func, shift or capture. The
# flow mode, the default, times core_clk and scan_clk together with scan_en
# free, so that placement and repair see the shift paths as well.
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
  error "lbm_quarter.sdc: unknown mode $lbm_mode"
}
source /opt/signoff/sdc.tcl

# Clocks
set core_period 1000
set scan_period 5000
if {$lbm_mode in {func flow}} {
  create_clock -name core_clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]
}
if {$lbm_mode in {shift capture flow}} {
  create_clock -name scan_clk -period $scan_period -add [get_ports clk]
  set_clock_uncertainty -setup [expr {$lbm_mode eq "shift" ? 150 : 30}] [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# The mux at the top selects one of the two clocks on clk.
if {$lbm_mode eq "flow"} {
  set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]
}

# Hold the scan enable
# Capture and flow leave scan_en free and time it against the scan clock.
if {$lbm_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$lbm_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {in_valid in_data[*] xb_in_valid[*] xb_in_data[*] out_ready ctl_start ctl_in_real ctl_out_real cfg_position[*] cfg_omega_plus[*] cfg_omega_minus[*]}]
set reset_inputs [get_ports {rst_n}]
set data_outputs [get_ports {out_valid out_data[*] out_half xb_out_valid xb_out_data[*]}]
set early_outputs [get_ports {in_ready ctl_idle}]
set handshake_input [get_ports ctl_go]
set handshake_output [get_ports ctl_ready]

# Drive and load
# Views for the top are written with LBM_VIEWS set, without a driving cell,
# because write_timing_model would add the clock driver to every arc.
if {![info exists ::env(LBM_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derate cells and nets
# The fakeram has a typical view only and takes twice the margin.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budget the functional ports
# Each delay is the top's share of the 1000 ps cycle: clock to output of the
# top register and the route to or from the quarter edge. Inputs from top
# registers take 450, out_ready included, and the reset tree 400.
# Data outputs leave the top 500 for the route and its merge muxes; in_ready
# and the frame handshake leave it 600, since they gate the read register and
# the frame start in the same cycle.
set func_input 450
set func_reset 400
set func_output 500
set func_early_output 600

# Split the frame handshake
# ctl_ready leaves a quarter register, passes the launch gate at the top and
# returns as ctl_go to all four quarters in one cycle. The quarter takes 200
# ps for ctl_ready and 300 ps for ctl_go, and leaves the top 500 ps for the
# two routes and the gate.
set handshake_output_delay 800
set handshake_input_delay 700

# Set the scan budget
# The tile gives its test ports 2000 ps of the 5000 ps scan cycle, and the
# route from the tile's west edge and the test_mode gate take 500 more.
set scan_port 2500

# Shift budgets into scan
# Scan phases rise 1250 ps apart and the top's registers run on phase 0, so a
# path between a quarter and the top may get only 1250 ps in capture. The top
# keeps its functional share of that window.
set phase_step 1250

if {$lbm_mode in {func flow}} {
  set outside [at_mean_arrival core_clk]
  set shift_by 0
} else {
  set outside [at_mean_arrival scan_clk]
  set shift_by [expr {$scan_period - $phase_step}]
}
set_input_delay {*}$outside -max [expr {$func_input + $shift_by}] $data_inputs
set_input_delay {*}$outside -max [expr {$func_reset + $shift_by}] $reset_inputs
set_input_delay {*}$outside -min 0 [concat $data_inputs $reset_inputs]
set_output_delay {*}$outside -max [expr {$func_output + $shift_by}] $data_outputs
set_output_delay {*}$outside -max [expr {$func_early_output + $shift_by}] $early_outputs
set_output_delay {*}$outside -min 0 [concat $data_outputs $early_outputs]
set_input_delay {*}$outside -max [expr {$handshake_input_delay + $shift_by}] $handshake_input
set_input_delay {*}$outside -min 0 $handshake_input
set_output_delay {*}$outside -max [expr {$handshake_output_delay + $shift_by}] $handshake_output
set_output_delay {*}$outside -min 0 $handshake_output

# Relax the tied position
# The top ties cfg_position to constants in each copy, so a path from it
# never switches within a sweep; four core cycles, or two scan cycles in
# the test modes, bound it all the same.
set static_bound [expr {$lbm_mode in {func flow} ? 4 * $core_period : 2 * $scan_period}]
set_max_delay $static_bound -ignore_clock_latency -from [get_ports {cfg_position[*]}]
# A constant input has no hold relation to the clock.
set_false_path -hold -from [get_ports {cfg_position[*]}]

# Time the scan ports
# In func the top holds the scan ports at 0 by test_mode, and they keep the
# functional budgets only so that every port has a bound.
if {$lbm_mode eq "func"} {
  set_input_delay {*}$outside -max $func_input $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $func_output $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  set scan_outside [at_mean_arrival scan_clk]
  set scan_timed $scan_inputs
  if {$lbm_mode ne "shift"} {
    lappend scan_timed {*}[get_ports scan_en]
  }
  set_input_delay {*}$scan_outside -max $scan_port $scan_timed
  set_input_delay {*}$scan_outside -min 0 $scan_timed
  set_output_delay {*}$scan_outside -max $scan_port $scan_outputs
  set_output_delay {*}$scan_outside -min 0 $scan_outputs
}
