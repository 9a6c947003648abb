# Clock leaves of the routed top, for the closing ECO (top_eco.tcl)
# clock_balance.tcl puts its pads (clk_pad_*) at the driver of a register leaf, where
# each pad drives the leaf's whole wire, and counts their delay on the placement
# estimate. On the routes of run closure_7 the four leaves of the u_config settings
# segment 2 came out late instead of early: their registers were clocked up to
# 78.5 ps after the mean of the top's clk_core registers at SS (flow's extraction),
# the sign-off command read one port register 63.4 ps after the port registers'
# mean at SS (limit 47.15 ps), and one leaf's clock-pin slew 60.8 ps at TT (limit
# 60 ps). A pad on a leaf that is late does the opposite of what it was put there
# for, so the ECO takes it out and its registers go back on the net that fed it;
# with the four pads taken out, the flow's timing put those leaves at most 20 ps
# after the mean on the old parasitics. A leaf whose clock-pin slew is over the
# bound below gets a driver of the tree's own buffer size instead.

# Bounds at the slow corner. The slew bound leaves room under the sign-off limit of
# 60 ps at TT: the slow corner read 78.5 ps where sign-off read 60.8 ps at TT. The
# late bound leaves room under the port skew limit of 47.15 ps for the difference
# between the flow's extraction and sign-off's (69.4 ps here where sign-off read
# 63.4 ps) and for the parasitics that the round's new wires don't have yet.
set ::clock_leaf_slew 50.0
set ::clock_leaf_late 30.0
set ::clock_leaf_size BUFx12f

# Register clock pins of the top (the tiles' pins excluded), by clock net
proc clock_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] == "egid_tile" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      utl::error FLW 993 "Register clock pin [get_full_name $pin] has no net."
    }
    dict lappend leaves [get_full_name $net] $pin
  }
  if { [dict size $leaves] == 0 } {
    utl::error FLW 994 "No register clock pins found."
  }
  return $leaves
}

# The leaves to mend, as a dict from the driving cell's name to {action master line}:
# action "remove" for a balance pad on a late leaf, "size" for a smaller buffer on
# a slow leaf. A leaf over a bound that neither mends is reported and left.
proc clock_leaf_edits {} {
  set leaves [clock_leaves]
  set sums {}
  set counts {}
  dict for {net pins} $leaves {
    foreach pin $pins {
      set clocks [get_property $pin clocks]
      if { [llength $clocks] != 1 } {
        utl::error FLW 995 "Register clock pin [get_full_name $pin] has [llength $clocks] clocks."
      }
      set clock [get_name $clocks]
      dict incr counts $clock
      set sum [expr { [dict exists $sums $clock] ? [dict get $sums $clock] : 0.0 }]
      dict set sums $clock [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
  }
  set edits {}
  dict for {net pins} $leaves {
    set slew 0.0
    set late -1e9
    foreach pin $pins {
      set clock [get_name [get_property $pin clocks]]
      set mean [expr { [dict get $sums $clock] / [dict get $counts $clock] }]
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
      set late [expr { max($late, [get_property $pin arrival_max_rise] - $mean) }]
    }
    if { $slew <= $::clock_leaf_slew && $late <= $::clock_leaf_late } {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      utl::error FLW 996 "Clock net $net has [llength $drivers] drivers."
    }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set line [format "%s (%s %s, %d registers): clock-pin slew %.1f ps, latest register %.1f ps after its clock's mean" \
      $net $master $name [llength $pins] $slew $late]
    set buffer [regexp {^BUFx(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> digits strong flavor]
    if { $late > $::clock_leaf_late && $buffer && [string match clk_pad_* $name] } {
      dict set edits $name [list remove $master $line]
    } elseif { $slew > $::clock_leaf_slew && $buffer && $master != "${::clock_leaf_size}_$flavor" } {
      dict set edits $name [list size "${::clock_leaf_size}_$flavor" $line]
    } else {
      utl::warn FLW 997 "Clock leaf left as it is: $line."
    }
  }
  return $edits
}

# Applies the edits; returns how many cells changed.
proc mend_clock_leaves { edits } {
  set block [ord::get_db_block]
  set count 0
  dict for {name edit} $edits {
    lassign $edit action master line
    utl::info FLW 998 "Clock leaf, $action: $line."
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 999 "No cell $name on the clock leaf."
    }
    if { $action == "size" } {
      replace_cell [get_cells $name] $master
    } else {
      # The pad's loads go on the net that feeds the pad, and the pad and its net go.
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
    incr count
  }
  return $count
}
