# Net names

# Rename the nets that carry a port's name without reaching that port. Stitching moved the scan outputs off
# the tie nets that synthesis named after them, and two nets of one name would merge in the DEF and netlists.
proc rename_port_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne $net} {
      $net rename "${name}_old"
      puts "renamed net $name, which does not reach the port of that name"
    }
  }
}
