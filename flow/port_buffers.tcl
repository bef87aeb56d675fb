# Port buffering can pass over an input, as it did over rst_cfg_n in one
# floorplan, and sign-off wants a buffer between every port and its logic.
# Such an input gets one beside its pin, kept from the timing repair after
# the tree, which took the first one out again. Clocks and the scan enable,
# held by case analysis, are left to the tree and the scan repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk_dac clk_rx clk_cfg scan_en}} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$name
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  puts "port buffer added on $name"
}
