# Tile clock pins off the tree build

source $::env(LBM_FLOW_SCRIPTS)/tile_clock.tcl

# Detach the halo macro clock pins
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers; the post-tree hook hangs each pin back on the register
# tree. The net each left is kept in ::lbm_macro_clock_nets until then.
set ::lbm_macro_clock_nets {}
foreach inst [[lbm::block] getInsts] {
  if {![lbm::is_macro $inst] || [lbm::master_of $inst] eq "lbm_quarter"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  dict set ::lbm_macro_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
lbm::log "detached the clock pins of [dict size $::lbm_macro_clock_nets] halo macros: [join [lsort -unique [dict values $::lbm_macro_clock_nets]] {, }]"

# Detach the quarters' root gates
lbm::detach_quarter_gates

# Detach their clock muxes from the port's tree
lbm::detach_quarter_muxes clk
