# Chennai-GRE revision B0 ECO: the reset crossing on release 1.1's A0 database, kept outside the build
#
# This is the reset-crossing part of flow/eco_b0.tcl at commit c9c3534, where that script runs it on release 1.1's
# routed A0 database (make b0-signoff with B0_A0 set to that database's folder) with this gate among its spares:
#
#   reset_cross {
#     sched_reset    spare_40_3_AO22x1
#   }
#
# It uses that script's procedures and variables and does not run on its own. A0's RTL now carries the change
# (rtl/gre_reset.sv), so no build or CI step sources this file.

# Make the change from spares
# Find the synchronizers of rst_core_n and the register of the scheduler reset
set sched_rst_q [gre_eco_register u_reset.sched_rst_q]
set core_pin_1 [gre_eco_register u_reset.u_core_pin.rst_sync_stage1]
set core_pin_2 [gre_eco_register u_reset.u_core_pin.rst_sync_stage2]
set sched_core_1 [gre_eco_register u_reset.u_sched_from_core.rst_sync_stage1]
set sched_core_2 [gre_eco_register u_reset.u_sched_from_core.rst_sync_stage2]
set core_sched_1 [gre_eco_register u_reset.u_core_from_sched.rst_sync_stage1]
gre_eco_prove "A0 scheduler synchronizer input" [gre_eco_pin_net $sched_core_1 D] [list reg:[$core_pin_2 getName]] \
  {{pin_qn} {expr {!$pin_qn}}}
gre_eco_prove "A0 core synchronizer input" [gre_eco_pin_net $core_pin_1 D] {port:rst_core_n} {{pin} {expr {!$pin}}}
gre_eco_prove "A0 clk_core copy of the scheduler reset" [gre_eco_pin_net $core_sched_1 D] [list reg:[$sched_rst_q getName]] \
  {{register_qn} {expr {!$register_qn}}}

# Find every gate of the scheduler reset's test-mode bypass
# Synthesis builds sched_rst = test_mode ? ~rst_sched_n : sched_rst_q once in each polarity, each gate on the
# register's QN. The only other load of QN is the inverter to the clk_core synchronizer, apart from the scan chain.
set register_net [gre_eco_pin_net $sched_rst_q QN]
set sched_leaves [list reg:[$sched_rst_q getName] port:test_mode port:rst_sched_n]
set sched_function {$test_mode ? !$pin : !$register_qn}
set core_copy [gre_eco_pin_net $core_sched_1 D]
set entries {}
set sched_roots {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
    continue
  }
  set output [[gre_eco_output $inst] getNet]
  set found ""
  foreach polarity {0 1} {
    set lambda [list {register_qn test_mode pin} "expr {($sched_function) ^ $polarity}"]
    if {$found eq "" && ![catch {gre_eco_prove "A0 scheduler reset at [$inst getName]" $output $sched_leaves $lambda}]} {
      set found $polarity
    }
  }
  if {$found ne ""} {
    lappend entries [list $inst [[$iterm getMTerm] getName]]
    lappend sched_roots [list $output $found]
  } elseif {[lsearch -exact [lmap item [gre_eco_tree $output] {[lindex $item 0] getName}] [$core_copy getName]] < 0} {
    error "eco: [$inst getName] takes [$register_net getName] and is neither the reset bypass nor the clk_core copy"
  }
}
if {[llength $entries] == 0} {
  error "eco: no gate of the scheduler reset's bypass takes [$register_net getName]"
}
puts "eco: scheduler reset from [join [lmap item $sched_roots {string cat [[lindex $item 0] getName] [expr {[lindex $item 1] ? " (inverted)" : ""}]}] {, }]"

# Take rst_core_n into the clk_sched synchronizer from its pin
# In A0 an inverter of the clk_core synchronizer's QN drives the first stage's D pin alone. Its input moves to the net
# that the clk_core synchronizer's own input inverter takes from the pin, so no net is left without a load.
set stage_1_input [gre_eco_pin_net $sched_core_1 D]
set inverter [[gre_eco_driver $stage_1_input] getInst]
if {![string match INV* [[$inverter getMaster] getName]]} {
  error "eco: [$stage_1_input getName] is driven by [$inverter getName], no inverter"
}
foreach iterm [$stage_1_input getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $sched_core_1} {
    error "eco: [$stage_1_input getName] also drives [[$iterm getInst] getName]"
  }
}
set pin_net [gre_eco_pin_net [[gre_eco_driver [gre_eco_pin_net $core_pin_1 D]] getInst] A]
gre_eco_connect $inverter A $pin_net
puts [format "eco: %s/A takes %s, the input of the inverter at %s (%.1f um)" [$inverter getName] [$pin_net getName] \
  [$core_pin_1 getName] [gre_eco_distance [gre_eco_centre $inverter] [gre_eco_centre $core_pin_1]]]

# Reset the clk_sched logic from that synchronizer without the register
# Each bypass gate takes QN(sched_rst_q) & QN(stage 2), the inverse of sched_rst_q | sched_from_core, from an AO22
# with both halves on the same pair. No input of it then stays on the spare tie net: with B1 and B2 left there, and
# with NOR2s of clusters 40 and 41, the held route could not join that tie net again.
set gate [gre_eco_take reset_cross sched_reset AO22x1]
set stage_2_qn [gre_eco_pin_net $sched_core_2 QN]
gre_eco_connect $gate A1 $register_net
gre_eco_connect $gate A2 $stage_2_qn
gre_eco_connect $gate B1 $register_net
gre_eco_connect $gate B2 $stage_2_qn
set sched_reset_n [gre_eco_net b0_sched_reset_n]
gre_eco_connect $gate Y $sched_reset_n
foreach entry $entries {
  gre_eco_connect {*}$entry $sched_reset_n
  puts [format "eco: %s/%s takes %s (%.1f um from the gate)" [[lindex $entry 0] getName] [lindex $entry 1] \
    [$sched_reset_n getName] [gre_eco_distance [gre_eco_centre [lindex $entry 0]] [gre_eco_centre $gate]]]
}


# Prove the change against the patched RTL over all of its inputs
set stage_2_leaf reg:[$sched_core_2 getName]
foreach item $sched_roots {
  lassign $item root polarity
  gre_eco_prove "B0 scheduler reset [$root getName]" $root [concat $sched_leaves [list $stage_2_leaf]] \
    [list {register_qn test_mode pin stage_2_qn} "expr {(\$test_mode ? !\$pin : (!\$register_qn || !\$stage_2_qn)) ^ $polarity}"]
}
gre_eco_prove "B0 scheduler synchronizer input" [gre_eco_pin_net $sched_core_1 D] {port:rst_core_n} {{pin} {expr {!$pin}}}
gre_eco_prove "B0 clk_core copy of the scheduler reset" [gre_eco_pin_net $core_sched_1 D] [list reg:[$sched_rst_q getName]] \
  {{register_qn} {expr {!$register_qn}}}

