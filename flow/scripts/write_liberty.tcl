# Liberty view of a level at one corner
# Each corner is written in a session of its own. With several corners loaded, every
# view gets the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TYP_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}

# Driver delays and slews into the view's pins (run in sta by VIEW_SIGNOFF below)
# The view is wrapped in a netlist whose ports drive its pins under the view SDC, and
# each pin's arrival and slew are then those of its driver into the pin's lumped
# capacitance, as a parent that instantiates the view will time it.
if { [info exists ::env(VIEW_DRIVERS)] } {
  set view $::env(VIEW_DRIVERS)
  read_liberty $view
  set ports {}
  foreach pin [get_lib_pins */$::env(DESIGN_NAME)/*] {
    set name [get_name $pin]
    if { [$pin is_bus_bit] || $name in {VDD VSS} } {
      continue
    }
    set range ""
    if { [$pin is_bus] && [regexp {\[(\d+):(\d+)\]$} [$pin bus_name] -> msb lsb] } {
      set range "\[$msb:$lsb\] "
    }
    lappend ports [list $name [get_property $pin direction] $range]
  }
  set stream [open $view.v w]
  puts $stream "module view_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    puts $stream "  [lindex $port 1] [lindex $port 2][lindex $port 0];"
  }
  puts $stream "  $::env(DESIGN_NAME) u_view ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $view.v
  link_design view_wrapper
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]

  set edges {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set edges [get_full_name $source] [list rise [$clock time rise] fall [$clock time fall]]
    }
  }
  set stream [open $view.delays w]
  foreach kind {derated nominal} {
    if { $kind == "nominal" } {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    sta::worst_slack_cmd max
    foreach port [all_inputs] {
      set name [get_full_name $port]
      set pin [sta::find_pin u_view/$name]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set offset 0.0
        if { [dict exists $edges $name] } {
          set offset [dict get $edges $name $edge]
        }
        foreach side {min max} {
          set times {}
          set paths [$vertex path_iterator $edge $side]
          while { [$paths has_next] } {
            lappend times [expr { [[$paths next] arrival] - $offset }]
          }
          $paths finish
          if { [llength $times] > 0 } {
            set time [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
            puts $stream [join [list $name $edge $side $kind $time] \t]
          }
          if { $kind == "derated" } {
            puts $stream [join [list $name $edge $side slew [get_property $pin slew_${side}_$edge]] \t]
          }
        }
      }
    }
  }
  close $stream
  exit
}

# The landing checks take views of the placed tile (VIEW_STAGE 3_place), the
# hand-off and the top's layout those of the routed one.
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
# A SPEF is read with its own divider, since a name may hold the other one (the
# sign-off's extraction writes "|").
set spef $::env(RESULTS_DIR)/6_final.spef
if { $::env(VIEW_STAGE) == "6_final" } {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The clock port is left undriven here (TIMING_VIEW), because write_timing_model
# counts a driving cell into every arc. VIEW_SIGNOFF takes the drivers' delays out
# below instead, so that the clocks keep the slews of sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(WORK_HOME)/views
set view $::env(WORK_HOME)/views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

set file [open $view]
set text [read $file]
close $file

# Arcs as sign-off times them (VIEW_SIGNOFF)
# write_timing_model leaves gaps to sign-off, which this part closes in the same session
# (the copy's views of run top_route_8 missed it by up to 60 ps at data ports and 440 ps
# at the resets). The view SDC must set no loads or port budgets, since they would add
# to the delays timed here.
set signoff [expr { [info exists ::env(VIEW_SIGNOFF)] && $::env(VIEW_SIGNOFF) == 1 }]
if { $signoff } {
  suppress_message STA 1010

  # Drivers
  # Every arc holds the SDC driver's delay into the level's own wiring, which the
  # parent's driver adds again, so each arc loses that driver's delay into the pin's
  # lumped capacitance, as sta times it on a wrapper of this view.
  set ::env(VIEW_DRIVERS) $view
  exec sta -no_splash -exit [info script] >@ stdout 2>@ stderr
  unset ::env(VIEW_DRIVERS)
  set drivers {}
  set file [open $view.delays]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line \t] name edge side kind time
    dict set drivers $name $edge $side $kind $time
  }
  close $file
  file delete $view.v $view.delays

  proc driver { name edge side kind } {
    global drivers view
    if { ![dict exists $drivers $name $edge $side $kind] } {
      utl::error FLW 965 "The wrapper of $view gave no $kind $side $edge figure for the driver of $name."
    }
    return [dict get $drivers $name $edge $side $kind]
  }

  # Timing groups of the view, with each table's first, values and last line
  set lines [split $text "\n"]
  set groups {}
  set depth 0
  foreach line $lines index [lsearch -all $lines *] {
    if { [regexp {^\s*pin\("(.+)"\)} $line -> pin] } {
    } elseif { [regexp {^\s*timing\(\) \{} $line] } {
      set group [dict create start $index pin $pin related "" type "" sense non_unate tables {}]
      set depth 1
      continue
    }
    if { $depth == 0 } {
      continue
    }
    if { [regexp {related_pin\s*:\s*"(.+)"} $line -> value] } {
      dict set group related $value
    } elseif { [regexp {timing_type\s*:\s*(\S+);} $line -> value] } {
      dict set group type $value
    } elseif { [regexp {timing_sense\s*:\s*(\S+);} $line -> value] } {
      dict set group sense $value
    } elseif { [regexp {^\s*(\w+)\(\w+\) \{} $line -> table] } {
      dict set group tables $table first $index
    } elseif { [regexp {^\s*index_1\("([^"]*)"\)} $line -> value] } {
      dict set group tables $table loads [lmap load [split $value ,] { string trim $load }]
    } elseif { [regexp {^\s*values\(} $line] } {
      dict set group tables $table values $index
    } elseif { $depth == 2 && [regexp {^\s*\}} $line] } {
      dict set group tables $table last $index
    }
    incr depth [expr { [regexp {\{\s*$} $line] - [regexp {^\s*\}} $line] }]
    if { $depth == 0 } {
      dict set group end $index
      lappend groups $group
    }
  }
  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_full_name [lindex [get_property $clock sources] 0]] $clock
  }

  # Checks with the derates, one clock at a time, over the slew at the pin
  # The view's setup and hold values are nominal scalars at the slew of the SDC's BUFx4.
  # A parent that derates only its delays would read them 0.05 of data delay and capture
  # latency short, and a slow edge from a long wire would find them optimistic (by up to
  # 60 ps on the tiles' settings and track pins in copy run top_route_8, whose edges
  # arrive at up to 200 ps). Each check is timed again from an input delay of 0 on the
  # pin: the largest data arrival less capture latency plus library setup, or capture
  # latency less arrival plus hold. A path under set_max_delay -ignore_clock_latency
  # (the resets) counts without the latency, as the SDC bounds it.
  set checks {}
  foreach group $groups {
    if { [regexp {^(setup|hold)_(rising|falling)$} [dict get $group type]] } {
      dict lappend checks [dict get $group related] [dict get $group pin]
    }
  }

  # Worst value of each check arc
  # With the SDC's drivers in place, a value loses the driver's delay into the pin
  # capacitance, as a parent adds it again.
  proc check_values { driven } {
    global clocks checks
    set worst {}
    dict for {name clock} $clocks {
      if { ![dict exists $checks $name] } {
        continue
      }
      set inputs [get_ports [lsort -unique [dict get $checks $name]]]
      set_input_delay 0 -clock $clock $inputs
      foreach port $inputs {
        set pin [get_full_name $port]
        foreach edge {rise fall} {
          foreach delay {max min} {
            set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
              -group_path_count 1000000 -endpoint_path_count 1]
            set data 0.0
            if { $driven && [llength $ends] > 0 } {
              set data [driver $pin $edge $delay derated]
            }
            foreach end $ends {
              set arrival [sta::time_sta_ui [$end data_arrival_time]]
              set latency [sta::time_sta_ui [$end target_clk_delay]]
              set margin [sta::time_sta_ui [$end margin]]
              set capture [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
              if { [$end is_path_delay] && $delay == "max" } {
                set value [expr { $arrival + $margin - $data }]
              } elseif { $delay == "max" } {
                set value [expr { $arrival - $latency + $margin - $data + [driver $name $capture min derated] }]
              } else {
                set value [expr { $latency - $arrival + $margin + $data - [driver $name $capture max derated] }]
              }
              set type [dict get {max setup min hold} $delay]_[dict get {rise rising fall falling} $capture]
              set key [list $pin $name $type $edge]
              if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
                dict set worst $key $value
              }
            }
          }
        }
      }
      unset_input_delay -clock $clock $inputs
    }
    return $worst
  }
  set anchors [check_values 1]

  # Tables over ideal edges at the pin
  # An input with a driving cell ignores set_input_transition, so the checked pins lose
  # their drivers here and get those of the SDC back after the tables.
  write_sdc $view.sdc
  set file [open $view.sdc]
  set drives [lsearch -all -inline [split [read $file] "\n"] "set_driving_cell *"]
  close $file
  file delete $view.sdc
  set checked [get_ports [lsort -unique [concat {*}[dict values $checks]]]]
  foreach port $checked {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
  set check_slews {10 20 40 80 120 160 240}
  set measured {}
  foreach slew $check_slews {
    set_input_transition $slew $checked
    dict for {key value} [check_values 0] {
      dict lappend measured $key $value
    }
  }
  foreach line $drives {
    eval $line
  }

  # Each table is moved to pass through the driven value at the driver's slew into the
  # pin capacitance. A parent sees that capacitance lumped at the pin, while the level's
  # own wire behind a pin shields part of it (up to 35 fF on the copy's scan_in pins,
  # which read 25 ps pessimistic without the move).
  proc interpolate { indices values index } {
    set last [expr { [llength $indices] - 2 }]
    for { set i 0 } { $i < $last && $index > [lindex $indices [expr { $i + 1 }]] } { incr i } {}
    lassign [lrange $indices $i [expr { $i + 1 }]] low high
    lassign [lrange $values $i [expr { $i + 1 }]] low_value high_value
    return [expr { $low_value + ($high_value - $low_value) * ($index - $low) / ($high - $low) }]
  }
  dict for {key values} $measured {
    lassign $key pin related type edge
    if { [llength $values] != [llength $check_slews] || ![dict exists $anchors $key] } {
      utl::error FLW 973 "The $type arc of $pin in $view has a derated path at only some slews or drives."
    }
    set slew [driver $pin $edge [dict get {setup max hold min} [lindex [split $type _] 0]] slew]
    set shift [expr { [dict get $anchors $key] - [interpolate $check_slews $values $slew] }]
    dict set measured $key [lmap value $values { expr { $value + $shift } }]
  }

  # Nominal delays from here on
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Outputs at every load of their tables, from the registers of each clock
  # write_timing_model took a table's load for the driver's whole load and kept only the
  # longest path. Here the port is timed at each load, the longest and shortest paths
  # apart, with its own wiring in the delay.
  set loads {0.0}
  foreach group $groups {
    foreach table {cell_rise cell_fall} {
      if { [dict exists $group tables $table loads] } {
        lappend loads {*}[dict get $group tables $table loads]
      }
    }
  }
  set outputs {}
  set slews {}
  foreach load [lsort -unique -real $loads] {
    set_load $load [all_outputs]
    # A net keeps its reduced parasitics once timed, so a new load needs them read again.
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin_error port $port]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          dict set slews $name $edge $side $load [get_property $pin slew_${side}_$edge]
          set paths [$vertex path_iterator $edge $side]
          while { [$paths has_next] } {
            set path [$paths next]
            if { ![regexp {^\S+ \S+ \S+ (\S+) \^ clk_src} [$path tag] -> clock]
                 || [string match "* crpr_pin null*" [$path tag]] } {
              continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $name $clock $edge $side $load]
            if { [dict exists $outputs {*}$key] } {
              set time [tcl::mathfunc::$side $time [dict get $outputs {*}$key]]
            }
            dict set outputs {*}$key $time
          }
          $paths finish
        }
      }
    }
  }
  set_load 0 [all_outputs]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Combinational delays at no load, by edge
  set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]
  set through {}
  foreach group $groups {
    if { [dict get $group type] == "combinational" } {
      set from [dict get $group related]
      set to [dict get $group pin]
      foreach input {rise fall} {
        foreach output {rise fall} {
          foreach side {max min} {
            set ends [find_timing_paths -${input}_from [get_ports $from] -${output}_to [get_ports $to] \
              -path_delay $side -unconstrained]
            if { [llength $ends] > 0 } {
              dict set through [list $from $to] $input $output $side \
                [expr { [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] - [driver $from $input $side nominal] }]
            }
          }
        }
      }
    }
  }

  # Nominal clock latency
  # The view gives the earliest and the latest register clock arrival, each taken
  # midway between the register's early and late path, as the copy's clock figures and
  # port budgets count arrivals. report_clock_latency gave the earliest early path and
  # the latest late path instead: without derates these still differ by about 15 ps at
  # one register, since OpenSTA carries the slews of the two paths apart, and the view's
  # tree read -5.6 and +12.1 ps against flat timing's midway arrivals (run release_1).
  # The arcs are timed from the clock pin and do not use these values; the parent's
  # tree balancing and its clock figures do. (write_timing_model also left the tiles'
  # own latency out of the falling edge's minimum.)
  # Only a level without hardened blocks (VIEW_REGISTER_LATENCY, the tile): the copy's
  # view counts its tiles' registers through their views, which only
  # report_clock_latency -include_internal_latency sees (with this block, the copy's
  # views of run closure_1 read their minimum latency 113 to 188 ps early).
  set latencies {}
  if { [info exists ::env(VIEW_REGISTER_LATENCY)] } {
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      foreach edge {rise fall} {
        # Arrivals count from the clock's edge, and the SDC driver's delay into the pin
        # comes off, as in the other arcs.
        set driven [expr { [sta::time_sta_ui [$clock time $edge]]
                           + ([driver $source $edge min nominal] + [driver $source $edge max nominal]) / 2.0 }]
        set times {}
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
          set late [get_property $pin arrival_max_$edge]
          set early [get_property $pin arrival_min_$edge]
          if { ![string match *INF* $late$early] } {
            lappend times [expr { ($late + $early) / 2.0 - $driven }]
          }
        }
        if { [llength $times] == 0 } {
          utl::error FLW 976 "No register of [get_name $clock] has a $edge arrival in $view."
        }
        dict set latencies [list $source min_clock_tree_path $edge] [tcl::mathfunc::min {*}$times]
        dict set latencies [list $source max_clock_tree_path $edge] [tcl::mathfunc::max {*}$times]
      }
    }
  } else {
    with_output_to_variable report { report_clock_latency -include_internal_latency -digits 5 }
    foreach line [split $report "\n"] {
      if { [regexp {^Clock (\S+)$} $line -> name] } {
        set clock [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
      } elseif { [regexp {^(rise|fall) -> (rise|fall)$} $line -> edge] } {
      } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] } {
        dict set latencies [list $clock min_clock_tree_path $edge] [expr { $early - [driver $clock $edge min nominal] }]
        dict set latencies [list $clock max_clock_tree_path $edge] [expr { $late - [driver $clock $edge max nominal] }]
      }
    }
  }

  proc values { line numbers } {
    return [regsub {values\("[^"]*"\)} $line "values(\"[join [lmap number $numbers { format %.5f $number }] ,]\")"]
  }

  # Output tables of one group from delays by output edge and load
  # The longest and shortest arcs each get a group under a condition that always holds,
  # so that a timer keeps both, the longer for setup and the shorter for hold. Beside a
  # conditional arc, an unconditional one would count as its default and be left out.
  # An output edge without a path loses its tables.
  proc output_group { body start tables pin side delays } {
    global slews always
    set dropped {}
    foreach edge {rise fall} {
      set loads [dict get $tables cell_$edge loads]
      if { ![dict exists $delays $edge] || [llength [dict get $delays $edge]] < [llength $loads] } {
        foreach name [list cell_$edge ${edge}_transition] {
          lappend dropped [expr { [dict get $tables $name first] - $start }] [expr { [dict get $tables $name last] - $start }]
        }
        continue
      }
      set index [expr { [dict get $tables cell_$edge values] - $start }]
      lset body $index [values [lindex $body $index] [dict get $delays $edge]]
      set index [expr { [dict get $tables ${edge}_transition values] - $start }]
      lset body $index [values [lindex $body $index] [lmap load $loads { dict get $slews $pin $edge $side $load }]]
    }
    if { [llength $dropped] == 8 } {
      return {}
    }
    foreach {last first} [lsort -integer -decreasing $dropped] {
      set body [lreplace $body $first $last]
    }
    set condition [dict get [list max "!$always + $always" min "$always + !$always"] $side]
    return [list [linsert $body 2 "        when : \"$condition\";"]]
  }
  set always [lindex [dict keys $clocks] 0]

  # New text
  set result {}
  set next 0
  foreach group $groups {
    set start [dict get $group start]
    set end [dict get $group end]
    set pin [dict get $group pin]
    set related [dict get $group related]
    set type [dict get $group type]
    set tables [dict get $group tables]
    lappend result {*}[lrange $lines $next [expr { $start - 1 }]]
    set next [expr { $end + 1 }]
    set body [lrange $lines $start $end]
    set variants {}
    if { [regexp {^(setup|hold)_} $type] } {
      foreach table {rise_constraint fall_constraint} edge {rise fall} {
        set key [list $pin $related $type $edge]
        if { [dict exists $tables $table] } {
          if { ![dict exists $measured $key] } {
            utl::error FLW 966 "No derated path for the $type arc of $pin in $view."
          }
          set index [expr { [dict get $tables $table first] - $start }]
          lset body $index [string map {(scalar) (check_slew)} [lindex $body $index]]
          set index [expr { [dict get $tables $table values] - $start }]
          set line [lindex $body $index]
          regexp {^\s*} $line indent
          lset body $index "${indent}index_1(\"[join $check_slews {, }]\");\n[values $line [dict get $measured $key]]"
          dict unset measured $key
        }
      }
      lappend variants $body
    } elseif { [regexp {^(min|max)_clock_tree_path$} $type] } {
      foreach table {cell_rise cell_fall} edge {rise fall} {
        if { [dict exists $tables $table] } {
          set key [list $pin $type $edge]
          if { ![dict exists $latencies $key] } {
            utl::error FLW 977 "No $type $edge latency of $pin for $view."
          }
          set index [expr { [dict get $tables $table values] - $start }]
          lset body $index [values [lindex $body $index] [list [dict get $latencies $key]]]
        }
      }
      lappend variants $body
    } elseif { $type == "rising_edge" } {
      set clock [get_name [dict get $clocks $related]]
      foreach side {max min} {
        set delays {}
        foreach edge {rise fall} {
          if { [dict exists $outputs $pin $clock $edge $side] } {
            set shift [driver $related rise $side nominal]
            dict set delays $edge [lmap load [dict get $tables cell_$edge loads] {
              expr { [dict get $outputs $pin $clock $edge $side $load] - $shift }
            }]
          }
        }
        lappend variants {*}[output_group $body $start $tables $pin $side $delays]
      }
    } elseif { $type == "combinational" } {
      # Each load's share of the output's delay comes from its clocked paths.
      set clock ""
      foreach name [dict keys $clocks] {
        if { [dict exists $outputs $pin [get_name [dict get $clocks $name]]] } {
          set clock [get_name [dict get $clocks $name]]
        }
      }
      if { $clock == "" } {
        utl::error FLW 968 "No clocked path to $pin, whose load share its combinational arcs need, in $view."
      }
      set inputs [dict get {positive_unate {rise rise fall fall} negative_unate {rise fall fall rise}
                            non_unate {rise {rise fall} fall {rise fall}}} [dict get $group sense]]
      foreach side {max min} {
        set delays {}
        foreach edge {rise fall} {
          set times {}
          foreach input [dict get $inputs $edge] {
            if { [dict exists $through [list $related $pin] $input $edge $side] } {
              lappend times [dict get $through [list $related $pin] $input $edge $side]
            }
          }
          if { [llength $times] > 0 && [dict exists $outputs $pin $clock $edge $side] } {
            set base [expr { [tcl::mathfunc::$side {*}$times] - [dict get $outputs $pin $clock $edge $side 0.0] }]
            dict set delays $edge [lmap load [dict get $tables cell_$edge loads] {
              expr { $base + [dict get $outputs $pin $clock $edge $side $load] }
            }]
          }
        }
        lappend variants {*}[output_group $body $start $tables $pin $side $delays]
      }
    } else {
      utl::error FLW 969 "Timing type $type of $pin in $view is not handled."
    }
    foreach variant $variants {
      lappend result {*}$variant
    }
  }
  lappend result {*}[lrange $lines $next end]
  if { [dict size $measured] > 0 } {
    utl::error FLW 970 "Derated arcs not in $view: [join [dict keys $measured] {, }]"
  }
  set text [join $result "\n"]

  # An output's own wiring is in its arcs, timed at each external load, so the pin adds
  # no capacitance of its own.
  regsub -all {(pin\("[^"]+"\) \{\n\s*direction : output;\n\s*capacitance : )[-0-9.]+;} $text {\10.0000;} text

  # Table template of the checks
  set template [list "lu_table_template(check_slew) \{" "  variable_1 : constrained_pin_transition;" \
    "  index_1(\"[join $check_slews {, }]\");" "\}"]
  if { [regsub {\n([ \t]*)(lu_table_template|type|cell)\s*\(} $text "\n\\1[join $template "\n\\1"]\n&" text] != 1 } {
    utl::error FLW 974 "No library group ahead of the cells in $view."
  }

  # Notes for the reader of the view
  set notes [list \
    "Setup and hold are tables over the transition at the pin, from the pin on. Combinational arcs from an input count from a BUFx4_ASAP7_75t_R driving the pin, as the SDC's budgets assume. Another driver moves them by the difference of its delay into the pin capacitance (an estimate)." \
    "Each arc to an output comes twice, under conditions that always hold: the longer for setup, the shorter for hold."]
  regsub {\n} $text "\n[join [lmap note $notes { format "  /* %s */" $note }] "\n"]\n" text
}

# Input slew limit
# The input buffers inside the level slow down as the slew at the pin grows, which the
# setup and hold values follow only with VIEW_SIGNOFF, and then up to 240 ps. A limit of
# half the kit's 320 ps makes the parent buffer its long nets to these pins (run
# top_route_3 brought the rho broadcast to tile 0 at 1.2 ns).
set count [regsub {\n(\s*)time_unit\s*:[^\n]*\n} $text "&\\1default_max_transition : 160.0;\n" text]
if { $count != 1 } {
  utl::error FLW 963 "No time_unit line in $view."
}
set file [open $view w]
puts -nonewline $file $text
close $file
