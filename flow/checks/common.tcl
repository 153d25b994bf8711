# Shared set-up of the check scripts

source $::env(FLOW_DIR)/settings.tcl

proc check_fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# The file that an environment variable names, which must exist
proc input_file {check variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail $check "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    check_fail $check "$path not readable"
  }
  return $path
}

# A database from the router, or a DEF read over the platform's LEFs
proc load_design {check path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
      if {![file readable $lef]} {
        check_fail $check "$lef not readable"
      }
      read_lef $lef
    }
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    check_fail $check "no design in $path"
  }
  return $block
}
