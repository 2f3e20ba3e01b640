# Chennai-GRE 900 MHz grade settings

# Clock
source $flow_root/constraints/chennai_gre_900.sdc
set core_period_ps $::gre_core_period

# Synthesis
# The lane multipliers, 18 x 10 bits a cycle, were the worst paths at the first placement (-52 ps). Booth encoding and
# adder trees for their partial products gave them +146 ps before placement, against -7 ps for the plain array.
set synth_options {-booth -arith_tree}

# Floorplan
# The grade keeps the released die, core and pins, so that it drops into the same slot.
set core_size {267.408 133.650}

# Spares
# A metal-only change of the grade then reaches every spare pin on M2 and above.
set spare_landings 1

# Placement
# A fanout limit of 24 across the design gave the Booth operand nets trees of BUFx2, and setup repair then ended at
# -70 ps. Without it the repair meets setup at placement, scan_en and the reset trees included.
set max_fanout 0
# Setup repair at placement, clock tree and global route aims 20 ps above zero, which global routing then takes.
set setup_margin 20

# Clock tree
# The fixes that the released tree's clock-slew analysis names: sink clusters bounded in diameter, the lane clock gates on
# buffers of their own, and stronger buffers for the working banks, whose rclk and wclk share one.
set clock_cluster_diameter 40
set sram_clock_drivers {fakeregfile_64x64 BUFx12f}
set gate_buffer_pattern {*u_lane.u_gate*}
# Run 4's clock-slew misses: the working banks' buffers sat at the nearest leaf buffer, whose wire into the macro gave
# lane 3's pins 103 ps, and one clk_sched leaf spread over 90 um, which the builder's bound did not reach. Beside the
# pins, the buffers clocked the SRAMs up to 147 ps after the registers, since their parents' wires grew by up to 105 um.
set sram_clock_reach 40
set clock_leaf_split_diameter 45
# Run 4's scan_in[3] path read -2.9 ps routed after hold repair with the 10 ps margin, so port paths keep 25 ps.
set port_hold_margin 25
