# Procedures shared by the top's clock scripts

# The twelve tiles, west to east by their index
proc egid_tiles { block } {
  set indexed {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "egid_tile" } {
      if { ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] } {
        utl::error FLW 934 "No tile index in [$inst getName]."
      }
      lappend indexed [list $index $inst]
    }
  }
  if { [llength $indexed] != 12 } {
    utl::error FLW 935 "Found [llength $indexed] tiles, expected 12."
  }
  return [lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }]
}

# Index of the tile whose clock pin lies nearest in x
proc nearest_tile { pin_x x } {
  set best 0
  for { set i 1 } { $i < [llength $pin_x] } { incr i } {
    if { abs([lindex $pin_x $i] - $x) < abs([lindex $pin_x $best] - $x) } {
      set best $i
    }
  }
  return $best
}

# Nets behind the clock gates on the given nets, at any depth
proc gated_nets { nets } {
  set found {}
  set queue $nets
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated != "NULL" && [lsearch -exact $found $gated] < 0 } {
        lappend found $gated
        lappend queue $gated
      }
    }
  }
  return $found
}

# Registers behind a list of clock pins, through clock gates, before the tree is built
proc tap_sink_count { iterms } {
  set count 0
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if { $gated != "NULL" } {
        set loads {}
        foreach load [$gated getITerms] {
          if { [$load isInputSignal] } {
            lappend loads $load
          }
        }
        incr count [tap_sink_count $loads]
      }
    } else {
      incr count
    }
  }
  return $count
}

# The tile's internal insertion: the middle of the slow Liberty's min_clock_tree_path
# and max_clock_tree_path rise values on clk_core, late-derated as flat timing sees it
proc tile_insertion { lib_file derate } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $text]
  if { $start < 0 } {
    utl::error FLW 940 "No clk_core pin in $lib_file."
  }
  set clock_pin [string range $text $start [expr { $start + 2000 }]]
  set values {}
  set pattern {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp [string map [list KIND $kind] $pattern] $clock_pin -> value] } {
      utl::error FLW 941 "No $kind rise value for clk_core in $lib_file."
    }
    lappend values $value
  }
  set insertion [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 * $derate }]
  utl::info FLW 942 [format "Tile insertion %.1f ps (min %.1f, max %.1f, derate %.2f)." \
    $insertion {*}$values $derate]
  return $insertion
}

# Late arrival of the clock at a pin, in ps
proc late_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The clock net tree below a net: for each net, its child nets (behind buffers,
# inverters and clock gates) and its register clock pins.
proc clock_tree_below { net children_name sinks_name } {
  upvar $children_name children $sinks_name sinks
  set kids {}
  set regs {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out "NULL"
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set out [[$inst findITerm Y] getNet]
    } elseif { [string match ICG* $master] } {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      lappend regs "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if { $out != "NULL" } {
      lappend kids $out
      clock_tree_below $out children sinks
    }
  }
  dict set children [$net getName] $kids
  dict set sinks [$net getName] $regs
}

# Earliest slack to the target, over the registers below a net, in ps
proc min_deficit { net_name children sinks deficits } {
  set best 1e9
  foreach sink [dict get $sinks $net_name] {
    set best [expr { min($best, [dict get $deficits $sink]) }]
  }
  foreach child [dict get $children $net_name] {
    set best [expr { min($best, [min_deficit [$child getName] $children $sinks $deficits]) }]
  }
  return $best
}

# Pads a net: count buffers between its driver and all its loads, at the driver or,
# with at = loads, at the middle of the loads
proc pad_net { net count {at driver} } {
  set driver {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set box [$driver getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if { $at == "loads" && $xs != {} } {
    set location [list [ord::dbu_to_microns [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]] \
      [ord::dbu_to_microns [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]]
  }
  for { set i 0 } { $i < $count } { incr i } {
    # All loads move behind the new buffer, which the net then drives alone; the
    # tool appends a number to the name that it is given.
    # Each pin is looked up by its own name: a list of names given to get_pins at once
    # loses every name with an escaped bracket, and run top_route_2 left those loads
    # (u_rho/tower[5], the u_config registers, the status clock gates) on the
    # unpadded net.
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if { $pin == "" } {
          utl::error FLW 954 "No pin $name on clock net [$net getName]."
        }
        lappend loads $pin
      }
    }
    set buffer "clk_pad_${::balance_pads}_"
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $::balance_pad_cell \
      -buffer_name $buffer -net_name ${buffer}net -location $location
    incr ::balance_pads
    # The net now drives the new buffer alone.
    set left 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr left
      }
    }
    if { $left != 1 } {
      utl::error FLW 955 "Clock net [$net getName] drives $left loads after padding, not the pad alone."
    }
  }
}

# Top-down: a net whose registers all arrive at least one pad early gets as many
# pads as fit below the earliest of them; its child nets then take what is left.
proc pad_down { net_name nets children sinks deficits step already {at driver} } {
  # A net with no register below it (the tree builder's dummy loads) gets nothing.
  set earliest [min_deficit $net_name $children $sinks $deficits]
  if { $earliest >= 1e8 } {
    return 0
  }
  set room [expr { $earliest - $already }]
  set count [expr { int(floor($room / $step)) }]
  set added 0
  if { $count > 0 } {
    pad_net [dict get $nets $net_name] $count $at
    set added $count
    set already [expr { $already + $count * $step }]
  }
  foreach child [dict get $children $net_name] {
    incr added [pad_down [$child getName] $nets $children $sinks $deficits $step $already $at]
  }
  return $added
}

# One pass over the register taps; returns the number of pads added.
proc balance_registers { pass } {
  regexp {([0-9]+)$} $pass -> pass
  set block [ord::get_db_block]
  set tiles [egid_tiles $block]
  # A pad takes about 18 ps at SS, more where legalization moves it off its net's
  # driver, and padding at several levels of one branch adds up the error. The first
  # passes count a pad as longer, so that they stop short of the target, and the
  # later ones close the rest on measured arrivals (run top_cts_3 overshot by 76 ps
  # counting 18 ps from the start).
  set step [lindex {30.0 24.0 20.0 18.0} [expr { min($pass, 3) }]]
  set added 0
  for { set index 0 } { $index < 12 } { incr index } {
    set target [expr { [late_arrival "[[lindex $tiles $index] getName]/clk_core"] + $::balance_insertion }]
    foreach side {north south} {
      set tap [$block findInst clk_${side}_tap_$index]
      if { $tap == "NULL" } {
        continue
      }
      set root [[$tap findITerm Y] getNet]
      set children {}
      set sinks {}
      clock_tree_below $root children sinks
      set nets [dict create [$root getName] $root]
      dict for {name kids} $children {
        foreach kid $kids {
          dict set nets [$kid getName] $kid
        }
      }
      set deficits {}
      dict for {name regs} $sinks {
        foreach reg $regs {
          dict set deficits $reg [expr { $target - [late_arrival $reg] }]
        }
      }
      if { [dict size $deficits] == 0 } {
        utl::error FLW 943 "No registers under [$tap getName]."
      }
      incr added [pad_down [$root getName] $nets $children $sinks $deficits $step 0.0]
    }
  }
  utl::info FLW 952 "Balance pass $pass: $added pads."
  return $added
}

# Mean and spread of each register tap's arrivals against its target
proc report_register_taps { } {
  set block [ord::get_db_block]
  set tiles [egid_tiles $block]
  for { set index 0 } { $index < 12 } { incr index } {
    set target [expr { [late_arrival "[[lindex $tiles $index] getName]/clk_core"] + $::balance_insertion }]
    foreach side {north south} {
      set tap [$block findInst clk_${side}_tap_$index]
      if { $tap == "NULL" } {
        continue
      }
      set children {}
      set sinks {}
      clock_tree_below [[$tap findITerm Y] getNet] children sinks
      set times {}
      dict for {name regs} $sinks {
        foreach reg $regs {
          lappend times [late_arrival $reg]
        }
      }
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      utl::info FLW 946 [format "%s: %d registers from %.1f to %.1f, mean %.1f ps, target %.1f ps." \
        [$tap getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $mean $target]
    }
  }
}

# One pass over the tree of a clock that has no tile below it (pclk): every branch
# whose registers all arrive at least one pad before the clock's latest register is
# padded towards it. Returns the number of pads added.
# The tree builder's pclk tree and the far-pin buffers after it (clock_far_sinks.tcl)
# left the status registers up to 177.5 ps after u_apb's in run top_route_7 (flat,
# SS; the architecture allows 100 ps of skew).
proc balance_clock { clock_net pass } {
  regexp {([0-9]+)$} $pass -> pass
  set step [lindex {30.0 24.0 20.0 18.0} [expr { min($pass, 3) }]]
  set root [[ord::get_db_block] findNet $clock_net]
  if { $root == "NULL" } {
    utl::error FLW 969 "No clock net $clock_net."
  }
  set children {}
  set sinks {}
  clock_tree_below $root children sinks
  set nets [dict create [$root getName] $root]
  dict for {name kids} $children {
    foreach kid $kids {
      dict set nets [$kid getName] $kid
    }
  }
  set arrivals {}
  dict for {name regs} $sinks {
    foreach reg $regs {
      dict set arrivals $reg [late_arrival $reg]
    }
  }
  if { [dict size $arrivals] == 0 } {
    utl::error FLW 970 "No registers on clock $clock_net."
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set deficits {}
  dict for {reg time} $arrivals {
    dict set deficits $reg [expr { $target - $time }]
  }
  # pclk's pads go among their loads. At the driver, a pad on a leaf net drove the
  # whole wire to registers spread along the strip (run top_route_8: six u_config
  # status registers behind one pad at 72.1 ps of clock slew at TT, limit 60 ps).
  set added [pad_down [$root getName] $nets $children $sinks $deficits $step 0.0 loads]
  set times [dict values $arrivals]
  utl::info FLW 971 [format "%s pass %d: registers from %.1f to %.1f ps, %d pads." $clock_net $pass \
    [tcl::mathfunc::min {*}$times] $target $added]
  return $added
}

# Late arrivals at the twelve tile clock pins, in index order
proc report_tile_pins { } {
  set tiles [egid_tiles [ord::get_db_block]]
  set arrivals [lmap tile $tiles { late_arrival "[$tile getName]/clk_core" }]
  utl::info FLW 988 [format "Tile pins from %.1f to %.1f ps: %s." [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [lmap time $arrivals { format %.1f $time }]]
}
