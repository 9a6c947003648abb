# Delivered SDC of one mode, with the port budgets resolved at one corner
# openroad -exit scripts/handoff_sdc.tcl, with HANDOFF_MODE, HANDOFF_CORNER, HANDOFF_OUT, TOP_SIGNOFF, TILE_VIEWS
# and FLOW_HOME set

namespace eval handoff {
  variable self [file normalize [info script]]
  variable calls {}
  variable written {}
}

proc handoff::existing {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

# File and line of the SDC command that is running
proc handoff::site {} {
  variable self
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] ne $self} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  error "a constraint was set outside any SDC file"
}

# Tool objects as kind:name words, the form that the write_sdc reader gives
proc handoff::tagged {word} {
  set tags {}
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net)$} $element -> type]} {
      return $word
    }
    switch $type {
      Port { lappend tags port:[get_name $element] }
      Clock { lappend tags clock:[get_name $element] }
      Instance { lappend tags cell:[get_full_name $element] }
      default { lappend tags [string tolower $type]:[get_full_name $element] }
    }
  }
  return $tags
}

proc handoff::number {word} {
  if {[regexp {^-?[0-9]+\.[0-9]+$} $word]} {
    set word [string trimright [string trimright $word 0] .]
  }
  return $word
}

# SDC text of one word: kind:name lists become get_* commands
proc handoff::text {word} {
  set groups {}
  foreach element $word {
    if {![regexp {^(port|pin|clock|cell|net|lib_cell|lib_pin):(.+)$} $element -> kind name]} {
      return [list [number $word]]
    }
    dict lappend groups $kind $name
  }
  if {![dict size $groups]} {
    return [list $word]
  }
  set commands [lmap {kind names} $groups { string cat {[} [list get_${kind}s $names] {]} }]
  if {[llength $commands] == 1} {
    return [lindex $commands 0]
  }
  return "\[list [join $commands]\]"
}

# One command, with a long port list broken over lines
proc handoff::line {words} {
  set last [lindex $words end]
  set head [join [lmap word [lrange $words 0 end-1] { text $word }]]
  if {[llength $last] < 8 || [lsearch -not -glob $last port:*] >= 0} {
    return "$head [text $last]"
  }
  set rows {}
  set row ""
  foreach element [lsort -dictionary $last] {
    set name [string range $element 5 end]
    if {![regexp {^[A-Za-z0-9_\[\]]+$} $name]} {
      error "port name $name needs quoting"
    }
    if {[string length $row] + [string length $name] > 96} {
      lappend rows $row
      set row ""
    }
    append row [expr {$row eq "" ? "  $name" : " $name"}]
  }
  lappend rows $row
  return "$head \[get_ports {\n[join $rows \n]\n}\]"
}

proc handoff::collect {args} {
  lappend ::handoff::written $args
}

# Commands of a write_sdc file as word lists, objects as kind:name
proc handoff::read_written {file} {
  variable written {}
  set reader [interp create -safe]
  foreach {command kind} {get_ports port get_pins pin get_clocks clock get_cells cell get_nets net
                          get_lib_cells lib_cell get_lib_pins lib_pin} {
    $reader eval [list proc $command {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
  }
  $reader eval {proc current_design {args} {}}
  $reader alias unknown ::handoff::collect
  $reader invokehidden source $file
  interp delete $reader
  return $written
}

# The clock's rising arrival at a register clock pin, early (min) or late (max), in ps
proc handoff::latency {pin clock side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      lappend arrivals [$path arrival]
    }
  }
  $paths finish
  if {![llength $arrivals]} {
    error "$clock has no rising $side arrival at $pin"
  }
  set edge [[sta::find_clock $clock] time rise]
  return [sta::time_sta_ui [expr {[tcl::mathfunc::$side {*}$arrivals] - $edge}]]
}

# Comment block above an SDC command, past the commands of its own group
proc handoff::reason {file line} {
  variable sources
  if {![info exists sources($file)]} {
    set channel [open $file]
    set sources($file) [split [read $channel] \n]
    close $channel
  }
  set lines $sources($file)
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $lines $at]] ne "" && ![string match #* [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  set block {}
  while {$at >= 0 && [string match #* [string trim [lindex $lines $at]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $at]]]
    incr at -1
  }
  if {![llength $block]} {
    error "no written reason above [file tail $file] line $line"
  }
  return $block
}

if {[catch {
  foreach variable {HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT TOP_SIGNOFF TILE_VIEWS FLOW_HOME} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  set root [file dirname [file dirname $handoff::self]]
  set mode $::env(HANDOFF_MODE)
  set sdc [handoff::existing $root/flow/egid/$mode.sdc]

  # Corner names
  # The platform calls SS, TT and FF by WC, TC and BC.
  set corner [string toupper $::env(HANDOFF_CORNER)]
  set corners {SS {WC slow} TT {TC typical} FF {BC fast}}
  if {![dict exists $corners $corner]} {
    error "HANDOFF_CORNER is $::env(HANDOFF_CORNER), not SS, TT or FF"
  }
  lassign [dict get $corners $corner] kit_corner role

  # Liberty at the corner
  # The kit's Liberty is read as the sign-off reads it, from the sign-off's own copies where
  # it keeps one (there the ICG clock arcs lack the SE condition), so that the mean register
  # arrival matches the sign-off's in both modes. Its warnings on timing groups of output
  # pins (1212) are left out.
  suppress_message STA 1212
  set printed [exec make -s --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=$root/flow/egid/config.mk print-${kit_corner}_NLDM_LIB_FILES]
  set libraries [lrange $printed 1 end]
  if {![llength $libraries]} {
    error "no Liberty at $corner: $printed"
  }
  foreach library $libraries {
    if {[file exists $::env(TOP_SIGNOFF)/liberty$library]} {
      set library $::env(TOP_SIGNOFF)/liberty$library
    }
    read_liberty [handoff::existing $library]
  }
  read_liberty [handoff::existing $::env(TILE_VIEWS)/egid_tile_[string tolower $corner].lib]

  # Routed copy, as the sign-off exported it
  read_db [handoff::existing $::env(TOP_SIGNOFF)/layout/final.odb]
  set spef [handoff::existing $::env(TOP_SIGNOFF)/parasitics/$corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "parasitics not read in full: $annotation"
  }

  # Original constraints
  # Exceptions are recorded with their place in the SDC, to carry their reasons over.
  set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                  set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc
                  set_clock_sense set_sense set_data_check}
  foreach command $exceptions {
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {
      lappend ::handoff::calls [list %1$s [::handoff::site] $args]
      uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
    } $command]
  }
  foreach command {unset_case_analysis unset_path_exceptions unset_disable_timing unset_clock_groups
                   unset_input_delay unset_output_delay} {
    proc ::$command {args} "error {$command in the SDC, which the delivered file can't carry}"
  }
  # The sign-off reads the SDC without TIMING_VIEW, which drives the clock ports too.
  unset -nocomplain ::env(TIMING_VIEW)
  # The sign-off gives the SDC its mode, corner and role in these variables.
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  cd $root
  source $sdc
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set temporary [file tempfile written .sdc]
  close $temporary
  write_sdc -no_timestamp -digits 6 $written
  set commands [handoff::read_written $written]
  file delete $written

  # Budgets against the source edge
  set sections {clocks {} derates {} drivers {} loads {} rules {} budgets {}}
  set references {}
  foreach words $commands {
    set command [lindex $words 0]
    if {$command in $exceptions} {
      continue
    }
    switch $command {
      create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock -
      set_clock_latency - set_clock_transition { set section clocks }
      set_timing_derate { set section derates }
      set_driving_cell - set_input_transition { set section drivers }
      set_load { set section loads }
      set_max_transition - set_max_capacitance - set_max_fanout { set section rules }
      set_input_delay - set_output_delay { set section budgets }
      default { error "write_sdc wrote $command, which the delivered file does not carry" }
    }
    if {$section ne "budgets" || [set at [lsearch -exact $words -reference_pin]] < 0} {
      dict lappend sections $section $words
      continue
    }
    if {"-clock_fall" in $words} {
      error "a budget against a falling clock edge and a reference pin: $words"
    }
    set pin [string range [lindex $words $at+1 0] 4 end]
    set clock [string range [lindex $words [lsearch -exact $words -clock]+1 0] 6 end]
    set words [lreplace $words $at $at+1]
    set sides [lmap side {min max} { if {"-$side" ni $words} continue; set side }]
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach side $sides {
      set latency [handoff::latency $pin $clock $side]
      dict set references $clock $pin $side $latency
      if {$command eq "set_input_delay"} {
        set value [expr {[lindex $words 1] + $latency}]
      } else {
        set value [expr {[lindex $words 1] - $latency}]
      }
      set resolved [lreplace $words 1 1 [format %.3f $value]]
      if {"-$side" ni $resolved} {
        set resolved [linsert $resolved end-1 -$side]
      }
      dict lappend sections budgets $resolved
    }
  }

  # Port lists
  # Commands that differ only in their ports are joined, in the order of first use.
  foreach section [dict keys $sections] {
    set joined {}
    foreach words [dict get $sections $section] {
      set key [lrange $words 0 end-1]
      if {[lindex $words 0] in {set_input_delay set_output_delay set_load set_driving_cell set_input_transition}
          && [lsearch -not -glob [lindex $words end] port:*] < 0} {
        dict lappend joined $key {*}[lindex $words end]
      } else {
        dict set joined [list {*}$key [lindex $words end]] {}
      }
    }
    dict set sections $section [dict values [dict map {key ports} $joined {
      expr {[llength $ports] ? [list {*}$key $ports] : $key}
    }]]
  }

  # Delivered file
  set channel [open $sdc]
  set title [gets $channel]
  close $channel
  set out [open $::env(HANDOFF_OUT) w]
  puts $out $title
  set digest [string range [lindex [exec sha256sum $spef] 0] 0 11]
  puts $out "# Written by scripts/handoff_sdc.tcl from flow/egid/$mode.sdc and the routed copy at $corner\
    (SPEF sha256 $digest)."
  puts $out ""
  puts $out "set_units -time ps -capacitance fF"
  foreach {section label} {clocks Clocks derates "On-chip variation" drivers Drivers loads Loads rules "Design rules"} {
    if {![llength [dict get $sections $section]]} {
      continue
    }
    puts $out "\n# $label"
    foreach words [dict get $sections $section] {
      puts $out [handoff::line $words]
    }
  }

  puts $out "\n# Port budgets"
  puts $out "# The budgets count from the mean register clock arrival of the routed copy at $corner. The"
  puts $out "# latency of the register nearest that mean is added to each input delay and subtracted"
  puts $out "# from each output delay below, so that they count from the clock's edge at its port."
  puts $out "# The values hold at $corner only, because the clock latencies change with the corner."
  dict for {clock pins} $references {
    dict for {pin sides} $pins {
      set late [expr {[dict exists $sides max] ? [format %.3f [dict get $sides max]] : "none"}]
      set early [expr {[dict exists $sides min] ? [format %.3f [dict get $sides min]] : "none"}]
      puts $out [format "#   %-9s late %8s ps, early %8s ps, at %s" $clock $late $early $pin]
    }
  }
  foreach words [dict get $sections budgets] {
    puts $out [handoff::line $words]
  }

  set block {}
  foreach call $handoff::calls {
    lassign $call command site arguments
    set reason [handoff::reason {*}$site]
    if {$reason ne $block} {
      puts $out "\n[join $reason \n]"
      set block $reason
    }
    puts $out [handoff::line [list $command {*}[lmap word $arguments { handoff::tagged $word }]]]
  }
  close $out

  puts "handoff_sdc: wrote $::env(HANDOFF_OUT) ([llength [dict get $sections budgets]] budget commands,\
    [llength $handoff::calls] exceptions)"
} message]} {
  puts "handoff_sdc: FAIL, $message"
  exit 1
}
