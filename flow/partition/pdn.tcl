source flow/common/setup.tcl
set design ldpc_partition
set out $::env(OUT_DIR)

read_libraries ss
read_db $::env(IN_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 straps above them. The M6 straps are the block's supply pins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring VDD and VSS as M4 stripes across their full width. M5 straps over each SRAM land on them,
# and the core's M6 straps pass over the SRAM and land on those.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
# Seen to fail with the vias under one VDD strap removed from a copy of the grid (PSM-0069)
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb

# EARLY ABSTRACT
# The top floorplans against this view until the placed block gives a final one
write_abstract_lef -bloat_occupied_layers $out/$design.lef
