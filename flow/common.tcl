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

# Hold repair in rounds. One repair_timing call stops while much is left (run
# c1 at SS: a second call took the worst hold from -95 to -38 ps), so it is
# called again while each round gains at least a picosecond (slack is in the
# Liberty's ps).
proc repair_hold_rounds {rounds args} {
  set before [worst_slack -min]
  for {set round 1} {$round <= $rounds} {incr round} {
    repair_timing -hold {*}$args
    set after [worst_slack -min]
    puts [format "hold round %d: worst hold %.1f ps" $round $after]
    if {$after >= 0 || $after - $before < 1.0} {
      break
    }
    set before $after
  }
}

# Input ports drive buffers only, and their nets are held, so that hold repair
# puts its delay cells behind them, where sign-off wants a buffer first.
# buffer_ports passes over a port whose loads are all buffers or hold cells
# already. Clock ports keep their clock muxes.
proc buffer_input_ports {} {
  global port_buffer_cell
  buffer_ports -inputs -buffer_cell $port_buffer_cell
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set buffered 1
    foreach iterm $loads {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "input ports behind a buffer: $held"
}

# An output port driven by a logic gate that also feeds the block's own logic
# gets a buffer of its own, since sign-off wants a buffer at every port. Ports
# driven by a register, a buffer or an inverter are left as they are.
proc buffer_shared_outputs {} {
  global port_buffer_cell
  set buffered 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    if {[$net getITermCount] < 2} continue
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {[$master isSequential] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set name [$bterm getName]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [list [get_ports $name]] \
      -buffer_name port_buffer_$name
    if {[[$bterm getNet] getITermCount] != 1} {
      error "output port $name: no buffer between its driver and the port"
    }
    incr buffered
  }
  puts "output ports given a buffer: $buffered"
}

# Placement estimates for the nets that extraction left without parasitics,
# and for each net that the repair makes or rewires later. Without a source of
# its own, the repair times those nets as bare pins: on run r9 the ECO's SS and
# FF sessions so put two HB4xp67 cells on input host_db_tail[5] with 21 and
# 26 fF of routed load behind them (577 ps at SS), and sign-off read -272.3 ps
# of setup there. Note that repair_timing takes the source back to the router's
# wires, which it cannot estimate, while every net of the block is routed. A
# resizer command must come first, since the per-net estimate crashes until one
# has set up the estimator.
proc estimate_unrouted_nets {} {
  est::set_parasitics_src placement
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      error "net [$net getName] is not in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  puts "nets without wires, estimated from placement: $estimated"
}
