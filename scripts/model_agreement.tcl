# Port timing of the copy at one corner and mode, from the routed layout or its Liberty view
# sta -exit scripts/model_agreement.tcl, with MODEL_SIDE, MODEL_MODE, MODEL_CORNER, MODEL_OUT,
# FLOW_HOME and either TOP_SIGNOFF and TILE_VIEWS (layout) or MODEL_VIEW (view) set

proc existing { path } {
  if { ![file exists $path] } {
    error "no $path"
  }
  return $path
}

if { [catch {
  foreach variable {MODEL_SIDE MODEL_MODE MODEL_CORNER MODEL_OUT FLOW_HOME} {
    if { ![info exists ::env($variable)] } {
      error "$variable is not set"
    }
  }
  set side $::env(MODEL_SIDE)
  set mode $::env(MODEL_MODE)
  set corner $::env(MODEL_CORNER)
  set root [file dirname [file dirname [file normalize [info script]]]]
  set sdc [existing $root/flow/egid/$mode.sdc]
  set checks [dict get {SS {setup} TT {setup hold} FF {hold}} $corner]

  # Cell Liberty of the corner
  set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  set printed [exec make -s --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=$root/flow/egid/config.mk print-[dict get $lists $corner]]
  set libraries [lrange $printed 1 end]
  if { [llength $libraries] == 0 } {
    error "no Liberty for $corner: $printed"
  }
  foreach library $libraries {
    read_liberty [existing $library]
  }

  # Design
  if { $side == "layout" } {
    foreach variable {TOP_SIGNOFF TILE_VIEWS} {
      if { ![info exists ::env($variable)] } {
        error "$variable is not set"
      }
    }
    read_liberty [existing $::env(TILE_VIEWS)/egid_tile_[string tolower $corner].lib]
    read_verilog [existing $::env(TOP_SIGNOFF)/layout/final.v]
    link_design egid
    set spef [existing $::env(TOP_SIGNOFF)/parasitics/$corner.spef]
  } elseif { $side == "view" } {
    if { ![info exists ::env(MODEL_VIEW)] } {
      error "MODEL_VIEW is not set"
    }
    read_liberty [existing $::env(MODEL_VIEW)]
    if { [llength [get_lib_cells -quiet */egid]] != 1 } {
      error "$::env(MODEL_VIEW) holds no single egid cell"
    }

    # Wrapper with the copy's ports, each wired straight to the cell's pin
    set ports {}
    foreach pin [get_lib_pins */egid/*] {
      set name [get_name $pin]
      if { [$pin is_bus_bit] || $name in {VDD VSS} } {
        continue
      }
      set range ""
      if { [$pin is_bus] } {
        if { ![regexp {\[(\d+):(\d+)\]$} [$pin bus_name] -> msb lsb] } {
          error "bus $name without a range"
        }
        set range "\[$msb:$lsb\] "
      }
      lappend ports [list $name [get_property $pin direction] $range]
    }
    set netlist [file rootname $::env(MODEL_OUT)].v
    set stream [open $netlist w]
    puts $stream "module egid_view ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
      lassign $port name direction range
      puts $stream "  $direction $range$name;"
    }
    set connections [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }]
    puts $stream "  egid u_copy ([join $connections ",\n    "]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $netlist
    link_design egid_view
  } else {
    error "MODEL_SIDE is $side, not layout or view"
  }

  # Constraints
  # The SDC is read before the tree is taken as built, so its budgets count from the
  # clock edge at the port and not from the mean register arrival. The view's arcs count
  # from its clock pins, so both sessions then time the same relation.
  unset -nocomplain ::clock_tree_built
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # As in flat timing, scan_en is left free in shift mode, because the kit's clock gate
  # passes no rising edge in OpenSTA once SE is held at 1. The SDCs give scan_en no budget,
  # so both sessions give it one of their own against each clock, each reaching only its
  # own clock's registers and ports.
  if { $mode == "shift" } {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk_core [get_ports scan_en]
    set_input_delay 0 -clock pclk -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
  }
  if { $side == "layout" } {
    read_spef $spef

    # A driver with no load, such as a tree's dummy load, has no parasitics to read.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if { ![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $annotation] } {
      error "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
    }
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if { $name == "" || [string match Found* $name] } {
        continue
      }
      set driver [get_pins -quiet $name]
      if { $driver == "" } {
        set driver [get_ports -quiet $name]
      }
      if { $driver == "" } {
        error "no pin $name from report_parasitic_annotation"
      }
      if { [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1 } {
        error "$name drives a load without parasitics"
      }
    }
  }

  # Port slacks
  set stream [open $::env(MODEL_OUT) w]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if { $direction ni {input output} } {
      continue
    }
    puts $stream [join [list port $name $direction] \t]
    if { $name in $clocks } {
      continue
    }
    # A port with no net gets a slack from its own budget alone.
    if { $direction == "input" } {
      set joined [llength [get_fanout -from $port -flat -pin_levels 1]]
    } else {
      set joined [llength [get_fanin -to $port -flat -pin_levels 1]]
    }
    foreach check $checks {
      set delay [dict get {setup max hold min} $check]
      foreach edge {rise fall} {
        set slack [get_property $port slack_${delay}_$edge]
        if { [string match *INF* $slack] || $joined < 2 } {
          set slack INF
        }
        puts $stream [join [list slack $mode $check $name $edge $slack] \t]
      }
    }
  }

  # Clock latency
  # The view holds nominal latency for the parent's own derates, so both sessions
  # read it without derates. The port's driving cell counts on both sides.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  with_output_to_variable report { report_clock_latency -include_internal_latency -digits 3 }
  set clock ""
  set edge ""
  foreach line [split $report "\n"] {
    if { [regexp {^\s*$|^\s*min\s+max\s*$|^-+$|source latency$|network latency|internal clock latency$|skew$} $line] } {
      continue
    } elseif { [regexp {^Clock (\S+)$} $line -> clock] } {
      set edge ""
    } elseif { [regexp {^(rise|fall) -> (rise|fall)$} $line -> edge] } {
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] && $clock != "" && $edge != "" } {
      puts $stream [join [list latency $mode $clock $edge $early $late] \t]
    } else {
      error "unread line of report_clock_latency: $line"
    }
  }
  close $stream
} message] } {
  puts "FAIL model agreement $::env(MODEL_SIDE) $::env(MODEL_MODE) $::env(MODEL_CORNER) cannot run: $message"
  exit 1
}
