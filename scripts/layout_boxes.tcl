# Writes the outline, the macros and every placed cell with its top-level unit, for scripts/layout_picture.py
# Run as: openroad -no_init -exit with BOXES_DB and BOXES_OUT set
read_db $::env(BOXES_DB)
set block [ord::get_db_block]
set units 0.001
set out [open $::env(BOXES_OUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] * $units}] [expr {[$die yMin] * $units}] [expr {[$die xMax] * $units}] [expr {[$die yMax] * $units}]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(clock_trunk|clock_region|clock_late|clock_free|clkbuf)_} $name]} {
    set unit clock
  } elseif {[regexp {^u_(shift_estimator|compare)\.(u_[a-z_]+|g_lane)} $name -> top unit]} {
  } elseif {[regexp {^(u_[a-z_]+)} $name -> unit]} {
  } else {
    set unit other
  }
  puts $out "$unit [expr {[$box xMin] * $units}] [expr {[$box yMin] * $units}] [expr {[$box xMax] * $units}] [expr {[$box yMax] * $units}]"
}
close $out
