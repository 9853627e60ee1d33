# htree_level_3_2 with a 0.9-um M4 piece across the input pin of htree_tap_u_lane5, within the pin's
# reach but 0.84 um beyond its shape, which check_htree_layers must refuse by its piece-length limit
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin [[[$block findInst htree_tap_u_lane5] findITerm A] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet htree_level_3_2] getWire]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {$x - round(0.45 * $dbu)}] $y
$encoder addPoint [expr {$x + round(0.45 * $dbu)}] $y
$encoder end
