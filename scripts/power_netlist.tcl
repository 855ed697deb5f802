# Gate-level netlist of a flow stage's database, for the activity run
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The scan stage names each enable buffer and its net alike, which Verilog
# does not allow in one scope, so such nets are renamed as the final stage
# renames them. The database file is left as it is.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
write_verilog $::env(POWER_NETLIST_OUT)
