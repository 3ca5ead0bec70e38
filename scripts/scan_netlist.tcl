read_db $::env(SCAN_ODB)

# Instance and net names must differ in Verilog. The scan-enable buffers share their output net's name,
# so they get a suffix in this copy only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "instances renamed: $renamed"

write_verilog $::env(SCAN_NETLIST)
