# Strip registers balanced to the tiles' registers
# The architecture's clock plan: the top's own registers in both strips are balanced to
# the tiles' registers, not to the tile clock pins, so their branches carry the tile's
# internal insertion as extra delay. The internal insertion is the middle of the
# tile Liberty's min_clock_tree_path and max_clock_tree_path at the slow corner. Each
# register tap of top_clock.tcl gets a chain of buffers ahead of its tree until the
# mean late arrival of its registers lies within half a buffer of the late arrival at
# its tile's clock pin plus that insertion, late-derated as flat timing sees it.
# Buffers can only add delay: a tap whose registers already arrive late is reported.
source $::env(FLOW_SCRIPTS)/clock_procs.tcl

set block [ord::get_db_block]
set pad_cell $::env(CLOCK_PAD_CELL)
set derate $::env(CLOCK_BALANCE_DERATE)

# Tile insertion from the slow Liberty
set insertion [tile_insertion $::env(CLOCK_BALANCE_LIB) $derate]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile pins first
# The trunk's group buffers reach three tiles each, the middle one by a shorter wire.
# Each tile tap whose pin is clocked more than half a buffer before the latest tile
# pin gets buffers ahead of it. The latest pin is taken once, before any buffer, so
# that an overshoot does not raise the target of the others. A pad into a tile's
# clock pin takes about 31 ps at SS: counted as 18 ps, tiles 7 and 10, 10 ps early,
# came out 21 ps late (run top_route_12), their registers' taps followed them, and
# the copy's mean clock then led the end tiles' registers by some 30 ps, which the
# halo inputs of tiles 0 and 11 lost.
set tiles [egid_tiles $block]
set pads 0
set step {}
set arrivals [lmap tile $tiles { late_arrival "[$tile getName]/clk_core" }]
set latest [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 948 "Tile pins (ps): [lmap time $arrivals { format %.1f $time }]."
for { set round 0 } { $round < 20 } { incr round } {
  set changed {}
  for { set index 0 } { $index < 12 } { incr index } {
    # Half of the last step taken here, or of a pad's delay into a tile pin
    set half [expr { [dict exists $step $index] ? [dict get $step $index] / 2.0 : 15.5 }]
    if { $latest - [lindex $arrivals $index] <= $half } {
      continue
    }
    set tap [$block findInst clk_tile_tap_$index]
    set box [$tap getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set net [[$tap findITerm A] getNet]
    set buffer "clk_pad_${pads}"
    insert_buffer -net [$net getName] -load_pins [get_pins [$tap getName]/A] -buffer_cell $pad_cell \
      -buffer_name $buffer -net_name ${buffer}_net -location $location
    incr pads
    lappend changed $index [lindex $arrivals $index]
  }
  if { $changed == {} } {
    break
  }
  # The new buffers are legalized before they are timed, since they stack at their tap.
  detailed_placement
  estimate_parasitics -placement
  set arrivals [lmap tile $tiles { late_arrival "[$tile getName]/clk_core" }]
  foreach {index before} $changed {
    dict set step $index [expr { max(1.0, [lindex $arrivals $index] - $before) }]
  }
}
set arrivals [lmap tile $tiles { late_arrival "[$tile getName]/clk_core" }]
utl::info FLW 949 [format "Tile pins from %.1f to %.1f ps after %d buffers." \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pads]

# Late register taps start higher up the trunk
# A tap whose latest register arrives after its target takes its clock from an
# earlier trunk net, the nearest that gains enough (run top_cts_3: four north taps
# up to 76 ps late on their group's net). Padding then brings it back to the target.
proc trunk_parent_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { ![string match clk_trunk_* [$inst getName]] } {
        return "NULL"
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return "NULL"
}
proc net_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return 0.0
}
set ::balance_insertion $insertion
set moved 0
for { set index 0 } { $index < 12 } { incr index } {
  set target [expr { [late_arrival "[[lindex $tiles $index] getName]/clk_core"] + $insertion }]
  foreach side {north south} {
    set tap [$block findInst clk_${side}_tap_$index]
    if { $tap == "NULL" } {
      continue
    }
    set children {}
    set sinks {}
    clock_tree_below [[$tap findITerm Y] getNet] children sinks
    set latest 0.0
    dict for {name regs} $sinks {
      foreach reg $regs {
        set latest [expr { max($latest, [late_arrival $reg]) }]
      }
    }
    set late [expr { $latest - $target }]
    if { $late <= 0 } {
      continue
    }
    set input [[$tap findITerm A] getNet]
    set here [net_arrival $input]
    set choice "NULL"
    set parent [trunk_parent_net $input]
    while { $parent != "NULL" && [trunk_parent_net $parent] != "NULL" } {
      set choice $parent
      if { $here - [net_arrival $parent] >= $late + 5.0 } {
        break
      }
      set parent [trunk_parent_net $parent]
    }
    if { $choice != "NULL" } {
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $choice
      incr moved
      utl::info FLW 953 [format "%s: latest register %.1f ps after its target; now on %s." \
        [$tap getName] $late [$choice getName]]
    }
  }
}
if { $moved > 0 } {
  estimate_parasitics -placement
}

# The register taps
# Inside a tap the tree builder does not balance the branches behind clock gates
# against the others, so each branch is delayed on its own: balance_registers pads
# every clock net whose registers all arrive early, from the tap downwards.
set ::balance_pad_cell $pad_cell
set ::balance_pads $pads
for { set pass 0 } { $pass < 4 } { incr pass } {
  set added [balance_registers $pass]
  # The new buffers are legalized before they are timed, since they stack at their net's driver.
  detailed_placement
  estimate_parasitics -placement
  if { $added == 0 } {
    break
  }
}
report_register_taps

# pclk has no tile below it: its branches are padded towards its latest register.
for { set pass 0 } { $pass < 4 } { incr pass } {
  set added [balance_clock pclk $pass]
  detailed_placement
  estimate_parasitics -placement
  if { $added == 0 } {
    break
  }
}
utl::info FLW 947 "Inserted $::balance_pads clock balance buffers."
