set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, cells and macros by their LEF size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

source [file join [file dirname [info script]] variant.tcl]

# 1.6:1 outline, long side north
set aspect 1.6
set margin 1.08

# The height is a multiple of 2.16 um, the least common step of the 0.27 um rows
# and the 0.048 um M4 tracks, so that the width at 1.6 times it lies on the
# 0.054 um site grid too.
set step 2.16
lassign $::outline_rule rule value
if {$rule eq "utilization"} {
  # the core sized for the share of it that cells and macros take
  set core_target [expr {($cell_area + $macro_area) / $value}]
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set height [expr {round($height / $step) * $step}]
} else {
  # the tallest height on the step whose outline stays within the die area
  set height [expr {floor(sqrt($value / $aspect) / $step + 1e-9) * $step}]
}
set width [expr {$aspect * $height}]

set die [list 0 0 [format %.3f $width] [format %.3f $height]]
set core [list $margin $margin [format %.3f [expr {$width - $margin}]] [format %.3f [expr {$height - $margin}]]]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core

set core_size [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $core_size}]]
