# Released pins back to PLACED, as the released DEF has them

# They were fixed only to keep the io placer off them. core_clk was fixed by
# the 1.0 pin script itself and stays so.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [$bterm getName] eq "core_clk" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
}
