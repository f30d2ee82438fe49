# The ready pin moved to the north edge
# expect: pin ready is not on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
foreach pin [[$block findBTerm ready] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
  }
}
