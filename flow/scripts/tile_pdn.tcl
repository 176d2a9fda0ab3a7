# Tile power grid

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build rails and straps
# M1 and M2 follow the rows of the strip and channels, M5 and M6 feed them,
# M7 runs north over the whole tile and lands on the quarters' M6 pins, and
# M8 and M9 carry the bump current. Each rail's M9 straps lie under its
# bumps, 50 um apart, with the other rail's straps halfway between.
set pitch $::env(LBM_BUMP_PITCH)
set half [expr {$pitch / 2.0}]
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing [expr {$half / 2.0 - 1.6}] -pitch $half -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing [expr {$half - 1.6}] -pitch $pitch -offset [expr {$half / 2.0}]
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Space the upper vias
# pdngen packs V6 and V8 cuts closer than the deck's spacing allows.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land M7 on quarter pins
define_pdn_grid -name {quarters} -voltage_domains {CORE} -macro -cells {lbm_quarter}
add_pdn_connect -grid {quarters} -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join straps to fakeram rails
define_pdn_grid -name {halo_macros} -voltage_domains {CORE} -macro \
  -cells {fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {halo_macros} -layers {M4 M5}
