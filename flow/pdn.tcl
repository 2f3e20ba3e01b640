# Chennai-GRE power grid

# Connect supplies
gre_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M7 straps are the block's supply pins, where the parent's M8 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts apart, since the default array breaks the via spacing rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Connect the macros
# Their supply pins are M4 bars across the whole macro, reached from the M5 stripes that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
