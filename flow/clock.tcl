# Chennai-GRE clock tree

source [file dirname [info script]]/setup.tcl
set stage_dir [file dirname $::env(GRE_OUTPUT)]
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir

gre_read_design $::env(GRE_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the SRAM clock pins off the net
# The tree builder would give the macros a tree of their own, clocked well before the registers. They join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "clock: [expr {[llength $macro_clocks] / 2}] macro clock pins held back"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$primary_vt \
  -buf_list [list BUFx4f_ASAP7_75t_$primary_vt BUFx6f_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt] \
  -sink_clustering_enable -apply_ndr none

# Hang the SRAM clock pins on the register tree
foreach {iterm net} $macro_clocks {
  $iterm connect $net
}
repair_clock_nets
detailed_placement
gre_save $stage_dir/4_1_tree.odb

# Time with the built tree and repair hold at both corners
# The port budgets follow the tree, so the SDC is read again once the tree is marked as built.
set ::clock_tree_built 1
gre_read_sdc flow
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
gre_connect_supplies
check_placement -verbose

source $flow_root/flow/report.tcl
gre_report $report_dir/4_clock
gre_save $::env(GRE_OUTPUT)
