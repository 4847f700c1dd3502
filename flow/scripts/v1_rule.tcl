# V1 cut spacing for the detailed router, sourced before every detailed_route
#
# The kit's DRC deck asks 30 nm corner to corner between two V1 cuts that
# have no 5 nm M2 end-cap (rule V1.S.3), while its technology LEF gives V1
# only SPACING 0.018. The router therefore put diagonal V1 pairs 25 nm apart
# where two cell pins are reached on neighbouring tracks: 76 markers in the
# slice of run slc_slice_route_5 and 132 in the top of run slc_top_route_5.
# A cut spacing of 30 nm, measured corner to corner like the deck's rule,
# keeps every such pair apart; it also covers V1.S.2 (23 nm) and V1.S.4
# (27 nm). It is stricter than the deck for cuts in line on neighbouring
# tracks, which V1.S.1 allows at 18 nm; the price is fewer via positions for
# the router, and its violation count after routing shows whether that holds.
set v1_layer [[ord::get_db_tech] findLayer V1]
set v1_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set v1_spacing [expr {round(0.030 * $v1_dbu)}]
$v1_layer setSpacing $v1_spacing
foreach v1_rule [$v1_layer getV54SpacingRules] {
  $v1_rule setSpacing $v1_spacing
}
puts "v1_rule: V1 cut spacing [expr {$v1_spacing / double($v1_dbu)}] um for the router"
