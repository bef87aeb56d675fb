read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# taps and other cells without signal pins hold no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists seen([$master getName])]} {
    continue
  }
  set seen([$master getName]) 1
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# the copy leaves out the outputs that the reference does not have
foreach port $::env(NETLIST_DROP_PORTS) {
  set dropped 0
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base eq $port} {
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
  if {$dropped == 0} {
    utl::error FLW 940 "no port $port to leave out"
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_COPY)
