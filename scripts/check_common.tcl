set failed 0
set passed 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failed
}

proc pass {message} {
  puts "ok   $message"
  incr ::passed
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# A check that judged nothing has not passed.
proc finish {name} {
  puts "$name: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A level's flow settings. The top's read the bank's views from the environment (BANK_LEF,
# BANK_LIB_SS and so on), which a check that needs no view may leave unset.
proc source_settings {level} {
  if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }
  foreach name {NETLIST BANK_LEF BANK_LIB_SS BANK_LIB_TT BANK_LIB_FF} {
    if {![info exists ::env($name)]} {
      set ::env($name) ""
    }
  }
  if {[info commands suppress_message] eq ""} {
    proc ::suppress_message {tool id} {
      suppress_msg $id
    }
  }
  uplevel #0 [list source flow/settings/$level.tcl]
}

# LEVEL AND DATABASE
# CHECK_LEVEL names the level and CHECK_DB its database. CHECK_EDIT, if given, is a Tcl file
# sourced once the database is read, which the self-tests use to make a bad input.
proc read_level_database {} {
  require_env {CHECK_LEVEL CHECK_DB}
  set ::level $::env(CHECK_LEVEL)
  if {$::level ni {rc_bank rc_top}} {
    stop "unknown level $::level"
  }
  set ::database $::env(CHECK_DB)
  require_file $::database
  if {[file extension $::database] ne ".odb"} {
    stop "$::database is not an OpenROAD database"
  }
  read_db $::database
  if {[ord::get_db_block] eq "NULL"} {
    stop "$::database holds no design"
  }
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    require_file $::env(CHECK_EDIT)
    puts "edit: $::env(CHECK_EDIT)"
    uplevel #0 [list source $::env(CHECK_EDIT)]
  }
  return [ord::get_db_block]
}

# Physical-only cells (taps, fill, decaps, diodes) are no logic and count in no share.
proc logic_cell {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}
