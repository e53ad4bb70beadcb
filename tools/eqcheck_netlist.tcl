# Netlist of a placed layout for eqcheck, run in laypnr

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Taps, fill and other cells without logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [[ord::get_db] findMaster $master]
  if {[$cell isFiller] || [$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    lappend physical $master
  }
}
puts "left out: [join $physical {, }]"

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)

# Copy without the scan outputs, which the RTL ties low; their nets stay as wires
set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0 && [llength $::env(REMOVE_PORTS)] > 0} {
  error "no port matches $::env(REMOVE_PORTS)"
}
puts "ports taken off: $removed"
file mkdir [file dirname $::env(COMPARED_NETLIST)]
write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
