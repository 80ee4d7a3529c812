# Plain names for instances and internal nets
# Flattened names hold escaped brackets, dots and slashes, which the SAIF reader cannot
# take. We replace every other character by an underscore, in the netlist that is simulated
# and again in the database that is analysed, so the two agree. Port nets keep their names.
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
    if {[llength [$net getBTerms]] > 0} continue
    set name [$net getName]
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if {$plain eq $name} continue
    if {[$block findNet $plain] ne "NULL"} {
      utl::error FLW 952 "net $name cannot be renamed $plain, which exists"
    }
    $net rename $plain
  }
}
