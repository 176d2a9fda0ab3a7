# Synthesis with fine-grained clock gates

# Gate flops before mapping
# The stock script has no hook between coarse synthesis and flop mapping, so
# dfflibmap is wrapped: each group of at least LBM_CLOCK_GATE_MIN flops with
# one clock and enable gets an ICG, and the rest map as before. The ICG's
# test enable is tied low here; the scan swap ties it to scan_en.
yosys -import
rename dfflibmap lbm_map_flops
proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(LBM_CLOCK_GATE_MIN)
  lbm_map_flops {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
