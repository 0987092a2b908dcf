# Net names apart from instance names

# The clock scripts name each buffer after the net it drives. Yosys, which
# reads the written netlist in sign-off, refuses a cell that has the name
# of a wire, so each such net gets the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    utl::error FLW 920 "unique_net_names: $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "unique_net_names: $renamed nets renamed"
