# Clock-tree procedures shared by the tree stage and the ECO stage: arrivals,
# register latencies, and delay buffers that balance trees or pins. The caller
# sets balance_parasitics: "placement" estimates the parasitics again after each
# edit (tree stage); "annotated" keeps the extracted ones (ECO stage), where
# the few edited nets then carry no wire until they are routed.
# balance_touched_nets collects the nets that a dropped delay buffer's loads
# joined.

set balance_touched_nets {}

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {inst} {
  [$inst getFirstOutput] getNet
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest rising arrival of one clock at a pin, in ps. Pin properties would also
# count unclocked arrivals from test_mode and scan_clk through the muxes. The
# path iterator reads arrivals as they stand, so timing is brought up to date
# first, once for a batch of pins.
proc arrival {pin clock {update 1}} {
  if {$update} {
    worst_slack -max
  }
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Clock latency at the register clock pins of one clock; macros and clock gates
# are no sinks
proc register_latencies {clock} {
  global macro_names
  set values {}
  worst_slack -max
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_names || [string match ICG* $master]} continue
    set value [arrival $pin $clock 0]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no register reached by $clock"
  }
  return $values
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Delay buffers until every listed tree or pin arrives within the tolerance of
# the target, the latest item that holds no delay buffer. items: name, driver
# instance, load pin (empty for all of the driver's loads) and a command that
# gives the arrival. The buffers go right after the driver, or right before the
# load pin. Each round adds as many as the gap holds at the last measured step;
# the first buffer of a chain also unloads its driver and gains less than the
# rest, so the count is rounded down and the chain grows over a few rounds.
# An item later than the target loses one delay buffer a round. Legalization
# spreads the chains and makes padded trees later (30 ps in run b3), and taking
# the latest of all as the target then padded the core tree to follow them.
proc delay_buffers {name} {
  lsort -dictionary [lmap cell [get_cells -quiet ${name}_delay*] {get_full_name $cell}]
}

proc drop_delay_buffer {name} {
  global block
  set inst [$block findInst [lindex [delay_buffers $name] end]]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  # The input net now reaches the loads: on a routed layout its wires must go
  lappend ::balance_touched_nets $input_net
  # These edits leave the estimator holding invalid nets, and the next
  # insert_buffer then stops with EST-0104 (inconsistent parasitics state), as
  # in run e1's second balance round: estimate again at once
  refresh_parasitics
}

proc refresh_parasitics {} {
  global balance_parasitics
  if {$balance_parasitics eq "placement"} {
    estimate_parasitics -placement
  }
}

proc balance {items tolerance rounds} {
  global delay_buffer delay_step block
  set arrivals {}
  refresh_parasitics
  set unpadded {}
  foreach {name driver load measure} $items {
    dict set arrivals $name [{*}$measure]
    if {![llength [delay_buffers $name]]} {
      lappend unpadded [dict get $arrivals $name]
    }
  }
  if {![llength $unpadded]} {
    set unpadded [dict values $arrivals]
  }
  set target [tcl::mathfunc::max {*}$unpadded]
  set steps {}
  for {set round 0} {$round < $rounds} {incr round} {
    set added {}
    foreach {name driver load measure} $items {
      set gap [expr {$target - [dict get $arrivals $name]}]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $delay_step}]
      if {$gap < -$tolerance && -$gap >= $step / 2.0 && [llength [delay_buffers $name]]} {
        drop_delay_buffer $name
        lappend added $name -1
        continue
      }
      if {$gap <= $tolerance || $gap < $step / 2.0} continue
      set count [expr {max(1, int(floor($gap / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        if {$load eq ""} {
          set net [output_net [$block findInst $driver]]
          set location [centre [[$block findInst $driver] getBBox]]
          set pins [list -net [$net getName]]
        } else {
          set location [centre [[[$block findITerm $load] getInst] getBBox]]
          set pins [list -load_pins [list $load]]
        }
        insert_buffer -buffer_cell $delay_buffer {*}$pins -location $location -buffer_name ${name}_delay
      }
      lappend added $name $count
    }
    puts [format "balance round %d: target %.1f ps, %d items adjusted" $round $target [expr {[llength $added] / 2}]]
    if {![llength $added]} {
      return $arrivals
    }
    refresh_parasitics
    foreach {name driver load measure} $items {
      set now [{*}$measure]
      if {[dict exists $added $name]} {
        dict set steps $name [expr {max(3.0, ($now - [dict get $arrivals $name]) / [dict get $added $name])}]
      }
      dict set arrivals $name $now
    }
  }
  puts "warning: arrivals still apart after $rounds rounds: $arrivals"
  return $arrivals
}
