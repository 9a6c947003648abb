# Far clock sinks behind a buffer of their own
# The tree builder leaves some of the top's clock nets with sinks far from their
# driver: the status registers and clock gates spread along the north strip, and a
# net in run top_route_5 reached from x 296 um to 362 um with a BUFx8 (111 ps of slew
# at SS on u_config/status[24], 99 ps at TT against the sign-off limit of 60 ps).
# Below the trunk and the register taps, every clock net whose register or clock
# gate pins lie more than CLOCK_FAR_SINK um from its driver (Manhattan, between the
# cells' centres) gets a buffer among those pins, one for the pins west of the
# driver and one for those east of it. The balance step that follows pads the other
# branches to the registers' target.
source $::env(FLOW_SCRIPTS)/clock_procs.tcl

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc far_sink_buffers { limit_um cell } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  # The clock nets below the ports, through buffers, inverters and clock gates
  set queue {}
  foreach name {clk_core pclk} {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 964 "No clock net $name."
    }
    lappend queue $net
  }
  set nets {}
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out "NULL"
      if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        set out [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        set out [[$inst findITerm GCLK] getNet]
      }
      if { $out != "NULL" } {
        lappend queue $out
      }
    }
  }

  set count 0
  foreach net $nets {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    # The ports' nets and the trunk stay as built.
    if { $driver == "NULL" || [regexp {^clk_(trunk|tile_tap|north_tap|south_tap)_} [$driver getName]] } {
      continue
    }
    lassign [inst_centre $driver] dx dy
    set groups [dict create west {} east {}]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      # Only clock pins count: the tree's own buffers and dummy loads stay where the
      # tree builder put them.
      if { [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      if { abs($x - $dx) + abs($y - $dy) <= $limit } {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        utl::error FLW 965 "No pin $name on clock net [$net getName]."
      }
      dict lappend groups [expr { $x < $dx ? "west" : "east" }] [list $pin $x $y]
    }
    dict for {side loads} $groups {
      if { $loads == {} } {
        continue
      }
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      set buffer "clk_far_${count}_"
      insert_buffer -net [$net getName] -load_pins [lmap load $loads { lindex $load 0 }] \
        -buffer_cell $cell -buffer_name $buffer -net_name ${buffer}net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
    }
  }
  utl::info FLW 959 "Inserted $count buffers for clock sinks over $limit_um um from their drivers."
  return $count
}

if { [far_sink_buffers $::env(CLOCK_FAR_SINK) $::env(CLOCK_PAD_CELL)] > 0 } {
  detailed_placement
}
