# Every H-tree net must run on M6 and M7. Below M6 only the stacks down to its pins may stand,
# so no guide there may be longer than two gcells.
set block [ord::get_db_block]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set wrong 0
foreach net [$block getNets] {
  if {![string match clk_htree_* [$net getName]]} continue
  set length {}
  set runs 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set extent [expr {max([$box dx], [$box dy])}]
    dict incr length $layer $extent
    if {$layer ni {M6 M7} && $extent > 2 * $gcell} { incr runs }
  }
  puts [format "%-20s guides (dbu) %s" [$net getName] $length]
  if {$runs} { incr wrong }
}
if {$wrong} { error "$wrong H-tree nets are guided below M6" }
