# Line macros off the clock tree

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Detach the macro clock pins
# The tree builder would give the macros a tree of their own, balanced
# apart from the registers, and clock them well before the flops that feed
# them. The post-tree hook hangs each pin back on the register tree; the
# net each left is kept in ::lbm_macro_clock_nets until then.
set ::lbm_macro_clock_nets {}
foreach inst [[lbm::block] getInsts] {
  if {![lbm::is_macro $inst]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  dict set ::lbm_macro_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
lbm::log "detached the clock pins of [dict size $::lbm_macro_clock_nets] macros: [join [lsort -unique [dict values $::lbm_macro_clock_nets]] {, }]"

# Leave one clock on the port
# The tree builder stops on two clocks of one pin (CTS-0114). scan_clk runs
# on the same tree, and the post-tree hook reads the SDC again, which
# restores it.
foreach clock [all_clocks] {
  if {[get_name $clock] ne "core_clk"} {
    lbm::log "clock [get_name $clock] left out of the tree build"
    delete_clock $clock
  }
}
