# Tile Liberty view against flat timing at every pin of the twelve tiles
set failures 0

proc figure { name value limit pass } {
  global failures
  if { !$pass } {
    incr failures
  }
  puts [format "%-40s %-44s %-14s %s" $name $value $limit [expr { $pass ? "PASS" : "FAIL" }]]
}

proc existing { path } {
  if { ![file exists $path] } {
    error "no $path"
  }
  return $path
}

proc timed { slack } {
  return [expr { ![string match *INF* $slack] && abs($slack) < 1e20 }]
}

if { [catch {
  foreach variable {TOP_SIGNOFF FLAT_CORNER FLOW_HOME TILE_LIB FLAT_PIN_TABLE MODEL_PIN_REPORT} {
    if { ![info exists ::env($variable)] } {
      error "$variable is not set"
    }
  }
  set corner $::env(FLAT_CORNER)
  set root [file dirname [file dirname [file normalize [info script]]]]
  set sdc [existing $root/flow/egid/func.sdc]
  set top_netlist [existing $::env(TOP_SIGNOFF)/layout/final.v]
  set top_spef [existing $::env(TOP_SIGNOFF)/parasitics/$corner.spef]
  set view [existing $::env(TILE_LIB)]
  set flat_table [existing $::env(FLAT_PIN_TABLE)]
  set limit 10.0

  # Setup at the slow corner, hold at the fast one
  set checks {SS {setup max} FF {hold min}}
  if { ![dict exists $checks $corner] } {
    error "no check at corner $corner"
  }
  lassign [dict get $checks $corner] check side

  # Port groups, first match wins
  set groups {
    west_in west_in_* west_out west_out_* east_in east_in_* east_out east_out_*
    chain_in chain_in_* chain_out chain_out_* xtal xtal_* tracks trk_* cfg cfg_*
    rho_value rho_value* tower_out tower_out_* tile_index tile_index* scan scan_*
    rst_core_n rst_core_n
  }

  # Flat figures
  set flat_slack {}
  set flat_clock {}
  set flat_reference {}
  set file [open $flat_table]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if { [string trim $line] == "" } {
      continue
    }
    switch -- [lindex $line 0] {
      corner {
        if { [lindex $line 1] != $corner } {
          error "$flat_table is of corner [lindex $line 1], not $corner"
        }
      }
      reference {
        lassign $line - clock pin late early
        dict set flat_reference $clock [list $pin $late $early]
      }
      pin {
        lassign $line - index name direction loads late early
        dict set flat_slack $index $name [expr { $side == "max" ? $late : $early }]
      }
      clock {
        lassign $line - index earliest latest
        dict set flat_clock $index [list $earliest $latest]
      }
      default {
        error "cannot read this line of $flat_table: $line"
      }
    }
  }
  if { [dict size $flat_slack] != 12 || [dict size $flat_clock] != 12 } {
    error "$flat_table holds pins of [dict size $flat_slack] tiles and clocks of [dict size $flat_clock], not 12"
  }

  # Liberty, the tile's view last
  set lists {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  set printed [exec make -s --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=$root/flow/egid/config.mk print-[dict get $lists $corner]]
  set libraries [lrange $printed 1 end]
  if { [llength $libraries] == 0 } {
    error "no Liberty for $corner: $printed"
  }
  foreach library $libraries {
    read_liberty [existing $library]
  }
  read_liberty $view

  # Top netlist on the view, as the copy's sign-off times it
  read_verilog $top_netlist
  link_design egid
  set tiles [get_cells -filter "ref_name == egid_tile" *]
  if { [llength $tiles] != 12 } {
    error "[llength $tiles] egid_tile instances in the copy, not 12"
  }
  foreach tile $tiles {
    if { [get_property $tile is_hierarchical] || [get_property $tile liberty_cell] in {"" NULL} } {
      error "[get_full_name $tile] is not a cell of $view"
    }
  }
  read_spef $top_spef

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # CRPR is off, as in the flat pin table.
  sta::set_crpr_enabled 0

  # Port budget reference
  # The SDC takes the copy's port budgets from the register nearest the mean clock
  # arrival. The view hides the tiles' registers, so this session takes another
  # register, and a tile pin whose paths all start or end at a port of the copy is
  # moved back by the difference of the two clock arrivals: the late one for setup,
  # the early one for hold, as the timer uses them for input and output delays alike.
  set chosen [array names ::clock_arrival::chosen clk_core,*]
  if { [llength $chosen] != 1 || ![dict exists $flat_reference clk_core] } {
    error "no port budget reference of clk_core, here or flat"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  lassign [dict get $flat_reference clk_core] flat_pin flat_late flat_early
  set late_shift [expr { $flat_late - [get_property $pin arrival_max_rise] }]
  set early_shift [expr { $flat_early - [get_property $pin arrival_min_rise] }]
  puts [format "clk_core budget reference: flat %s, here %s; late %+.1f ps, early %+.1f ps" \
    $flat_pin [get_full_name $pin] $late_shift $early_shift]

  # Clock tree paths of the view
  set file [open $view]
  set text [read $file]
  close $file
  foreach tree_side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $tree_side]
    if { ![regexp $pattern $text -> tree($tree_side)] } {
      error "no ${tree_side}_clock_tree_path in $view"
    }
  }

  # Pin by pin
  set report [open $::env(MODEL_PIN_REPORT) w]
  puts $report "# $corner $check slack in ps: view, flat, view minus flat, port correction"
  set worst {}
  set compared {}
  set untimed {}
  set missing {}
  foreach tile $tiles {
    regexp {^gen_tile\[([0-9]+)\]} [get_full_name $tile] -> index
    foreach pin [get_pins -of_objects $tile] {
      set name [get_property $pin lib_pin_name]
      if { $name in {VDD VSS clk_core} } {
        continue
      }
      set group ""
      foreach {label pattern} $groups {
        if { [string match $pattern $name] } {
          set group $label
          break
        }
      }
      if { $group == "" } {
        error "tile pin $name is in no port group"
      }
      if { ![dict exists $flat_slack $index $name] } {
        lappend missing "tile $index $name is not in the flat table"
        continue
      }
      set flat [dict get $flat_slack $index $name]
      set slack [get_property $pin slack_$side]
      if { ![timed $slack] && ![timed $flat] } {
        dict incr untimed $group
        continue
      }
      if { ![timed $slack] || ![timed $flat] } {
        lappend missing "tile $index $name: $slack on the view, $flat flat"
        continue
      }

      set direction [get_property $pin direction]
      if { $direction == "input" } {
        set ends [get_fanin -to $pin -startpoints_only -flat]
      } else {
        set ends [get_fanout -from $pin -endpoints_only -flat]
      }
      set ports 0
      foreach end $ends {
        incr ports [$end is_top_level_port]
      }
      set correction 0.0
      if { $ports > 0 && $ports == [llength $ends] } {
        set correction [dict get [list input,max $late_shift input,min [expr { -$early_shift }] \
          output,max [expr { -$late_shift }] output,min $early_shift] $direction,$side]
      } elseif { $ports > 0 } {
        lappend missing "tile $index $name: paths from both ports and registers of the copy"
        continue
      }

      set difference [expr { $slack - $flat - $correction }]
      puts $report [format "%2d %-22s %9.1f %9.1f %+7.1f %+6.1f" $index $name $slack $flat $difference $correction]
      dict incr compared $group
      if { ![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0]) } {
        dict set worst $group [list $difference "tile $index $name"]
      }
    }

    # Tile latency, earliest and latest register
    set clock_pin [get_pins [get_full_name $tile]/clk_core]
    set middle [expr { ([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0 }]
    foreach tree_side {min max} flat [dict get $flat_clock $index] {
      set difference [expr { $middle + $tree($tree_side) - $flat }]
      puts $report [format "%2d %-22s %9.1f %9.1f %+7.1f" $index "clk_core $tree_side" \
        [expr { $middle + $tree($tree_side) }] $flat $difference]
      dict incr compared clk_core
      if { ![dict exists $worst clk_core] || abs($difference) > abs([lindex [dict get $worst clk_core] 0]) } {
        dict set worst clk_core [list $difference "tile $index $tree_side"]
      }
    }
  }
  close $report

  # Worst difference of each group
  puts "$corner $check slack on the tile view minus flat slack, by tile port group"
  foreach {group pattern} [concat $groups clk_core latency] {
    set label "$group $corner [expr { $group == "clk_core" ? "latency" : $check }]"
    set count [expr { [dict exists $compared $group] ? [dict get $compared $group] : 0 }]
    set quiet [expr { [dict exists $untimed $group] ? [dict get $untimed $group] : 0 }]
    if { $count > 0 } {
      lassign [dict get $worst $group] difference where
      figure $label [format "%+.1f ps, %s" $difference $where] "within $limit ps" \
        [expr { abs($difference) <= $limit }]
    } elseif { $quiet > 0 } {
      figure $label "$quiet pins untimed here and flat" "within $limit ps" 1
    } else {
      figure $label "no pin compared" "within $limit ps" 0
    }
  }
  foreach line $missing {
    figure "pin not compared" $line "" 0
  }
} message] } {
  puts "FAIL tile model check cannot run: $message"
  exit 1
}

if { $failures > 0 } {
  puts "tile model check $corner: $failures failed"
  exit 1
}
puts "tile model check $corner: all pass"
