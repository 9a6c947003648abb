# Hold fixes on short branches
# repair_timing buffers a hold path at its endpoint. Where a long path from another
# input shares the last gates, that delay breaks setup and repair gives up. We put
# the delay on the first load pin along the path that still has the setup slack
# for it, which is usually the pin where the short branch leaves the long one.
set margin $::env(HOLD_SLACK_MARGIN)
set cell $::env(HOLD_FIX_CELL)
set fast_delay $::env(HOLD_FIX_STEP)
set slow_ratio 3.0

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set fixed 0
set inserted 0
# A closing ECO times on extracted parasitics, which the estimate after a round
# would replace, so it takes one round (HOLD_FIX_ROUNDS) and times again after
# routing.
set rounds 3
if { [info exists ::env(HOLD_FIX_ROUNDS)] } {
  set rounds $::env(HOLD_FIX_ROUNDS)
}
for { set round 0 } { $round < $rounds } { incr round } {
  # Path ends go stale once slack is queried or the netlist changes, so their
  # pins and slacks are copied out first.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    # The first pin is the startpoint, a launching clock pin or a port. Paths that
    # run through the clock tree (clock gate checks, the clock port as data) are
    # left to repair_timing, so that no delay lands on a clock net.
    set pins {}
    set on_clock 0
    set path_pins [lreverse [[$path path] pins]]
    # With propagated clocks the path's pins begin with the launching clock's tree,
    # which made every register path look like one through the clock tree: only
    # paths from ports were mended (run top_eco_3 found no candidate among 187
    # paths). The top starts at the startpoint. The tile keeps the old selection,
    # with which its signed-off layout (tile_eco_3) was built.
    if { [info exists ::env(HOLD_FIX_FROM_STARTPOINT)] } {
      set start [get_full_name [get_property $path startpoint]]
      set first [lsearch -exact [lmap pin $path_pins { get_full_name $pin }] $start]
      if { $first > 0 } {
        set path_pins [lrange $path_pins $first end]
      }
    }
    foreach pin $path_pins {
      set name [get_full_name $pin]
      if { $name in $clock_ports || [regexp {^(clkbuf_|delaybuf_|clkload)|/u_icg/} $name] } {
        set on_clock 1
      }
      lappend pins $name
    }
    if { !$on_clock } {
      lappend candidates [list [get_property $path slack] [lrange $pins 1 end]]
    }
  }

  set plans {}
  set chosen {}
  # HOLD_FIX_WIDE_CELL and HOLD_FIX_WIDE_STEP (the closing ECO) name a cell with a
  # larger step, tried on a path where the first cell fits nowhere: one such cell
  # needs less setup room than the several small ones that reach the same hold slack.
  set cells [list $cell $fast_delay]
  if { [info exists ::env(HOLD_FIX_WIDE_CELL)] } {
    lappend cells $::env(HOLD_FIX_WIDE_CELL) $::env(HOLD_FIX_WIDE_STEP)
  }
  foreach candidate $candidates {
    lassign $candidate slack pins
    set planned 0
    foreach {try_cell step} $cells {
      set count [expr { int(ceil(($margin - $slack) / $step)) }]
      # With HOLD_FIX_MIN_SLACK set (the closing ECO), a path whose setup slack leaves no
      # room for the whole margin takes the fewest buffers that reach that slack.
      set fewest $count
      if { [info exists ::env(HOLD_FIX_MIN_SLACK)] } {
        set fewest [expr { max(1, int(ceil(($::env(HOLD_FIX_MIN_SLACK) - $slack) / $step))) }]
      }
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if { $pin == {} || [get_property $pin direction] != "input" } {
          continue
        }
        if { [dict exists $chosen $name] } {
          set planned 1
          break
        }
        set setup [get_property $pin slack_max]
        if { $setup == "INF" } {
          continue
        }
        set fit 0
        for { set try $count } { $try >= $fewest } { incr try -1 } {
          if { $setup >= $try * $step * $slow_ratio + $::env(SETUP_SLACK_MARGIN) } {
            set fit $try
            break
          }
        }
        if { $fit == 0 } {
          continue
        }
        dict set chosen $name 1
        lappend plans [list $name [get_full_name [get_nets -of_objects $pin]] $fit $try_cell]
        set planned 1
        break
      }
      if { $planned } {
        break
      }
    }
  }
  if { $plans == {} } {
    break
  }

  foreach plan $plans {
    lassign $plan pin net count plan_cell
    for { set i 0 } { $i < $count } { incr i } {
      set buffer "hold_fix_${inserted}"
      insert_buffer -net $net -load_pins [list $pin] -buffer_cell $plan_cell \
        -buffer_name $buffer -net_name ${buffer}_net
      set net ${buffer}_net
      incr inserted
    }
    incr fixed
  }
  if { ![info exists ::env(HOLD_FIX_ROUNDS)] } {
    estimate_parasitics -placement
  }
}
utl::info FLW 962 "Inserted $inserted hold buffers on $fixed load pins."
