# A copy of a database with spare cells, with every spare_* instance and its tie net taken out
read_db $::env(BAD_IN)
set block [ord::get_db_block]

# dont_touch goes first, since odb refuses to take such cells and their pins apart
set nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] spare_*]
foreach name $nets {
  [$block findNet $name] setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach name $nets {
  odb::dbNet_destroy [$block findNet $name]
}
if {$removed == 0} {
  error "remove_spares: $::env(BAD_IN) has no spare cells"
}
puts "remove_spares: $removed spare cells and [llength $nets] tie nets removed"
write_db $::env(BAD_OUT)
