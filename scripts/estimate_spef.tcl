source scripts/check_common.tcl

# Placement estimates of a level's parasitics, for flat timing before the levels are routed.
require_env {CHECK_LEVEL CHECK_DB CHECK_SPEF}
source_settings $env(CHECK_LEVEL)
foreach lib $libs($slow_corner) {
  read_liberty $lib
}
set block [read_level_database]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $env(CHECK_SPEF)
require_file $env(CHECK_SPEF)
puts "estimate_spef $level: $env(CHECK_SPEF)"
