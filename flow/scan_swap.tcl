set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Every plain flip-flop becomes its scan twin of the same drive and threshold.
# SI takes the flop's own D net until the chains are stitched after placement,
# so no input floats and no tie cell is added; in func scan_en is 0.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set data [dict get $connections D]
  if {$data ne "NULL"} {
    [$scan_flop findITerm SI] connect $data
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
