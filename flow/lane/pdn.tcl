# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 (doubled on M2 as the kit's grid does), straps on M5 and M6, and the M6 straps are the lane's supply pins.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# SRAM GRID
# The SRAM's supply pins are M4 rails across its whole width; the core's M5 straps cross them.
define_pdn_grid -name {history_ram} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {history_ram} -layers {M4 M5}
