# the ECO's routing check on a copy of its result with the wire of one trunk net removed
read_db $::env(ECO_CHECK_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    puts "eco check bad: wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
source flow/eco_check.tcl
