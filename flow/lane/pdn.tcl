# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 rails on every row, M5 and M6 straps over the whole core, the
# memories included. The M6 straps are the lane's supply pins, which the top
# reaches from M7 and above.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# MEMORIES
# Their supply pins are M4 bars across the whole macro, joined to the M5 straps
# that pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# HASH-TABLE MEMORIES
# 2.4 mW over 281 um2, three times the density of a fakeram. With the core's
# straps alone, one or two pairs cross each of them, and the static drop there
# was 0.87% on VDD against the lane's 0.8% (run lane-13). Six more pairs of
# M5 straps stand over each, clear of the pin edges, joined to the M4 bars
# below and the M6 straps above.
define_pdn_grid -name hash_table -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid hash_table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.3 -number_of_straps 6
add_pdn_connect -grid hash_table -layers {M4 M5}
add_pdn_connect -grid hash_table -layers {M5 M6}
