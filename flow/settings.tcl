# Chennai-GRE flow settings

set design_top chennai_gre
set flow_root [file normalize [file dirname [info script]]/..]
set sdc_file $flow_root/constraints/chennai_gre.sdc
if {[info exists ::env(GRE_SDC)]} {
  set sdc_file [file normalize $::env(GRE_SDC)]
}
set flow_threads 8

# Synthesis
set synth_options {}

# Floorplan
# The core was sized at RTL freeze from the synthesized area at 53% and an aspect of 2, and is frozen since, so that
# every layout keeps the released die, core and pins; without core_size the floorplan sizes the core from the netlist.
set core_utilization 0.53
set core_aspect 2.0
set core_size {267.408 133.650}
set core_margin 2.16
set lane_count 4
set macro_halo 2.16
set macro_edge_clearance 14.0
set pin_band_depth 15.0
set rstore_channel 14.04
set pin_channel_depth 6.48

# Macro roles: name, master, instance pattern, orientation, count
# The lane index is read from the instance name by lane_pattern: bank k of the channel store serves lane k.
set lane_pattern {(?:lane|bank)[^0-9]*([0-9]+)}
set macro_roles [list \
  channel_bank fakeram7_128x64 $lane_pattern MY $lane_count \
  working_bank fakeregfile_64x64 $lane_pattern R0 $lane_count \
  candidate_store fakeram7_128x64 {cand} MY 1 \
  rstore_west fakeram_256x64 {(_lo|_0)\M|\[0\]} MY 1 \
  rstore_east fakeram_256x64 {(_hi|_1)\M|\[1\]} R0 1 \
  capacity_table fakeram7_64x28 {capacity|table} R0 1]

# Nets kept for the B0 respin through buffer removal and repair
set keep_net_patterns {*rsqrt_saturation* *layer_active*}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Inputs bounded by set_max_delay and not by an input delay
set asynchronous_inputs {rst_core_n rst_sched_n test_mode}

# Scan
set core_chain_count 7
set sched_chain_count 1
set sync_register_pattern {*sync_stage*}
set reset_sync_pattern {*rst_sync_stage* *reset_sync*}
set sync_pattern {*sync_stage*}

# Spares
set spare_pitch 30.0
# Spares are sized at 2.5% of placed cell area, so that they stay above 2% once the tree and hold buffers are in.
set spare_share 0.025
# Every core point is kept within this distance of the far end of a cluster row. The nearest cell of each type lies at
# least 0.16 um nearer, so the 25 um limit holds. Points under abutting lane macros come no nearer than 24.8 um.
set spare_target 24.9
set spare_masters {NAND2x1 NOR2x1 INVx1 XOR2x1 AO22x1 AOI22x1 BUFx2 SDFHx1}
set spare_vt L
# Spare outputs carry no VIA12 or M2 of their own unless this is set.
set spare_landings 0

# Placement
set place_density 0.62
# Timing-driven global placement takes about 16 minutes at 124,000 cells, and left -32 ps after repair against -118 ps without it.
# The quick placement for CI leaves it and the setup repair out.
set place_timing_driven 1
set place_quick [expr {[info exists ::env(GRE_QUICK)] && $::env(GRE_QUICK)}]
set setup_margin 0
# Every stage report fails above this SLVT share, which keeps 4 points below the specification's 32%.
set slvt_ceiling_pct 28

# Clock tree
set hold_margin 10
# Paths from input ports get this hold margin at global route when it is wider.
set port_hold_margin 0
set max_fanout 24
# Sink clusters are bounded by count alone unless a diameter in um is given.
set clock_cluster_diameter 0
# SRAM clock buffers by macro master, BUFx4f for any other
set sram_clock_drivers {}
# Each SRAM clock buffer stands level with the nearest leaf buffer. Where that lies farther than this reach in um from
# the macro's clock pin, the buffer moves towards the pin until it is within the reach, none when 0.
set sram_clock_reach 0
# Leaves wider than this in um are split after the tree is built, none when 0.
set clock_leaf_split_diameter 0
# Clock gates whose instance names match get a clock buffer of their own, none when empty
set gate_buffer_pattern {}
set gate_buffer_size BUFx6f

# Speed grade
# A grade's settings file follows the base settings and overrides them, from the clk_core period on.
set core_period_ps 1176
if {[info exists ::env(GRE_GRADE)] && $::env(GRE_GRADE) ne ""} {
  source $flow_root/flow/grade_$::env(GRE_GRADE).tcl
}
