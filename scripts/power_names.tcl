# Plain names for instances and internal nets
# Flattened names hold escaped brackets, dots and slashes, which the SAIF reader cannot
# take. We replace every other character by an underscore, in the netlist that is simulated
# and again in the database that is analysed, so the two agree. A net named after one of its
# ports keeps that name. A port net named after a register, as a scan output without a port
# buffer is, is renamed like any other net.
proc plain_names {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if {$plain eq $name} continue
    if {[$block findInst $plain] ne "NULL"} {
      utl::error FLW 951 "instance $name cannot be renamed $plain, which exists"
    }
    $inst rename $plain
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[lsearch -exact $ports $name] >= 0} continue
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if {$plain eq $name} continue
    if {[$block findNet $plain] ne "NULL"} {
      utl::error FLW 952 "net $name cannot be renamed $plain, which exists"
    }
    $net rename $plain
  }
}
