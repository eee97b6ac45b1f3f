# Faulty floorplan edits

set block [ord::get_db_block]

# Move a PHY pin to the top edge
set die [$block getDieArea]
place_pin -pin_name {phy_rx_data[0]} -layer M5 \
  -location [list 10.0 [expr {[um [$die yMax]] - 0.05}]] -pin_size {0.024 0.1}

# Cut the first chain after its first flop
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && [[$si getNet] getBTerms] eq ""} {
    $si disconnect
    break
  }
}

# Turn a read-return macro so that its pins face away from the channel
foreach inst [$block getInsts] {
  if {[$inst getOrient] eq "MY" && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
