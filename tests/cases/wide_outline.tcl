read_db $::env(BUILD)/place_repair.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $site_width}] [$die yMax]]
write_db $::env(BUILD)/wide_outline.odb
