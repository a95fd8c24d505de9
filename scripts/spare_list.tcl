# Lists the spare cells (instances named spare_*) of a database, one name a line, for the spare-cell picture
read_db $::env(IMAGE_ODB)
set out [open $::env(SPARE_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $out [$inst getName]
    incr count
  }
}
close $out
if {$count == 0} {
  error "spare list: no spare_* cell in $::env(IMAGE_ODB)"
}
puts "spare list: $count spare cells in $::env(SPARE_LIST)"
