set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# RX columns on the west and east edges, four lane columns between them
set rx_width 6.0
set lanes {ie io qe qo}
set lane_width [expr {($core_x1 - $core_x0 - 2 * $rx_width) / [llength $lanes]}]
set lane_x0 [expr {$core_x0 + $rx_width}]

# bands from south to north
set south_strip 10.8
set north_strip 8.64
