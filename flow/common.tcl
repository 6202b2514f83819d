# Views, database and constraints shared by the flow's Tcl stages

set root [pwd]
set flow_dir $::env(FLOW_DIR)
source $root/flow/settings/platform.tcl

# Liberty of the given corners; the macros have only a typical view, used at each
proc read_views {corners} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {db_file corners} {
  global root platform dont_use
  read_views $corners
  read_db $db_file
  set_dont_use $dont_use
  source $platform/setRC.tcl
}

proc read_constraints {} {
  global root
  read_sdc $root/constraints/flow.sdc
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
}
