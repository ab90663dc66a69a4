# STACK KEEP-OUTS OFF BEFORE FILL
# The placement blockages that top_keepouts.tcl lays under the strips' supply stacks keep cells with signal pins
# away from the tracks that the stacks take. They would also keep out the fillers, and in run 013 the rows then
# broke under the stacks, leaving 747 n-well pieces without a tap. Every cell is placed and routed by now, so the
# blockages go before the fillers are placed, and only fillers enter the space they held.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
if {$removed == 0} {
  utl::error FLW 975 "no placement blockage found to remove before fill; the stack keep-outs are missing"
}
utl::info FLW 976 "$removed placement blockages removed before filler placement"
