# Picture of a routed block, about WIDTH pixels wide (openroad, QT_QPA_PLATFORM=offscreen)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $::env(WIDTH)}] $::env(PICTURE)
