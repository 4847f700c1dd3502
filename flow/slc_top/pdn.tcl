# slc_top power grid: rails on M1 and M2, straps on M5 and M6 over the top
# logic, and single 0.032 um M7 straps across the whole die, which are the
# block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# M7 straps lie on free tracks (k = 1 modulo 3, 0.016 + 0.064 k um). VDD and
# VSS alternate 24 tracks apart, a pair every 3.072 um.
set m7_first [expr {int(ceil(($core_x - 0.016) / 0.064))}]
while {$m7_first % 3 != 1} {
  incr m7_first
}
# pdngen measures the offset from the core edge to the strap's centre.
set m7_offset [expr {0.016 + 0.064 * $m7_first - $core_x}]

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 1.504 -pitch 3.072 \
  -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts need 45 nm of spacing, which the default via arrays miss.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices: their M6 straps are joined from the M7 straps above
define_pdn_grid -name slice -macro -cells slc_slice -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# client queues: their M4 rails are joined from M5 straps above
# With only the core's M5 straps (5.4 um apart) over a macro 8.36 um wide, the
# queues dropped 1.5% (run slc_top_route_3e), so their own straps stand
# 2.16 um apart.
define_pdn_grid -name queue -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
