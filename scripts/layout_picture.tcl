set level $::env(LEVEL)
set layout $::env(LAYOUT)
set picture $::env(PICTURE)
source flow/$level/setup.tcl
read_def $layout

# Supply wires hide the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1000 $picture
