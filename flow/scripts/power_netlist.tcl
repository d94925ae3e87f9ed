# Verilog netlist of a database for the activity simulation, without fill, decap and tap cells
# Run as openroad -exit power_netlist.tcl with NETLIST_DB and NETLIST_OUT set.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Names with white space
# No Verilog identifier can hold white space, so such nets and instances are renamed here, in
# this session only. Each renaming is printed, so that the activity can be put back on the
# database's own name.
foreach { kind objects } [list net [$block getNets] instance [$block getInsts]] {
  foreach object $objects {
    set name [$object getName]
    if { ![regexp {\s} $name] } {
      continue
    }
    set plain [regsub -all {\s+} $name _]
    set taken [expr { $kind == "net" ? [$block findNet $plain] : [$block findInst $plain] }]
    if { $taken != "NULL" } {
      utl::error FLW 985 "cannot rename $kind \"$name\": $plain exists"
    }
    $object rename $plain
    puts "renamed $kind [string length $name] $name $plain"
  }
}

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist written"
