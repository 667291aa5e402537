# A database with the forward request station of group 2 under other names, as when synthesis loses the
# register names of one copy. The bus check must fail on that copy instead of leaving it out.
read_db $::env(CHECK_DB)

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {gen_group\[2\].u_fwd_station.*} [string map {\\ {}} [$inst getName]]]} {
    $inst rename station_cell_$index
    incr index
  }
}
if {!$index} {
  puts "Error: no cells of gen_group\[2\].u_fwd_station in $::env(CHECK_DB)"
  exit 1
}
puts "Renamed $index cells of gen_group\[2\].u_fwd_station"

file mkdir [file dirname $::env(CHECK_OUT)]
write_db $::env(CHECK_OUT)
