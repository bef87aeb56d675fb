define_corners {*}$::env(LAYOUT_CORNERS)
foreach corner $::env(LAYOUT_CORNERS) {
  foreach lib $::env(LAYOUT_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
