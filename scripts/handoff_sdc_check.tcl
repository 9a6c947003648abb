# Delivered SDC against the mode's own SDC, at one corner
# HANDOFF_CHECK_SESSION=original under openroad, then delivered under sta; HANDOFF_MODE, HANDOFF_CORNER,
# HANDOFF_SDC, HANDOFF_RECORDS, HANDOFF_VIEWS, TOP_SIGNOFF, TILE_VIEWS and FLOW_HOME set

set failures 0
set check_label handoff-sdc-check
# Budgets are written to 0.001 ps. The timer keeps times in single precision, which near
# 10 ns steps by about 0.001 ps, so slacks get a wider margin.
set tolerance 0.001
set slack_tolerance 0.01

proc result {text pass {details {}}} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-26s %-64s %s" $::check_label $text [expr {$pass ? "PASS" : "FAIL"}]]
  if {$pass} {
    return
  }
  foreach line [lrange $details 0 9] {
    puts "  $line"
  }
  if {[llength $details] > 10} {
    puts "  ... and [expr {[llength $details] - 10}] more"
  }
}

proc existing {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

proc collect {args} {
  lappend ::commands $args
}

# write_sdc's view of the session, objects as kind:name
proc constraints {} {
  set file [file tempfile name .sdc]
  close $file
  write_sdc -no_timestamp -digits 6 $name
  set ::commands {}
  set reader [interp create -safe]
  foreach {command kind} {get_ports port get_pins pin get_clocks clock get_cells cell get_nets net
                          get_lib_cells lib_cell get_lib_pins lib_pin} {
    $reader eval [list proc $command {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
  }
  $reader eval {proc current_design {args} {}}
  $reader alias unknown collect
  $reader invokehidden source $name
  interp delete $reader
  file delete $name
  return $::commands
}

proc reference_latency {pin clock side} {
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
  return [sta::time_sta_ui [expr {[tcl::mathfunc::$side {*}$arrivals] - [[sta::find_clock $clock] time rise]}]]
}

# Records of the session: budgets by port, exceptions, other constraints, port slacks
proc records {} {
  set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                  set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc
                  set_clock_sense set_sense set_data_check}
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach words [constraints] {
    set command [lindex $words 0]
    set canonical [join [lmap word $words { lsort $word }]]
    if {$command in $exceptions} {
      lappend found [list exception $canonical 1]
      continue
    }
    if {$command ni {set_input_delay set_output_delay}} {
      lappend found [list constraint $canonical 1]
      continue
    }
    set value [lindex $words 1]
    set clock ""
    set reference ""
    foreach {option argument} {-clock clock -reference_pin reference} {
      if {[set at [lsearch -exact $words $option]] >= 0} {
        regsub {^[a-z_]+:} [lindex $words $at+1 0] {} $argument
      }
    }
    if {"-clock_fall" in $words} {
      append clock " fall"
    }
    set transitions [lmap rf {rise fall} { if {"-$rf" ni $words} continue; set rf }]
    set sides [lmap side {min max} { if {"-$side" ni $words} continue; set side }]
    foreach side [expr {[llength $sides] ? $sides : {min max}}] {
      set resolved $value
      if {$reference ne ""} {
        set latency [reference_latency $reference $clock $side]
        set resolved [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
        lappend found [list reference "$clock $reference" 1]
      }
      foreach rf [expr {[llength $transitions] ? $transitions : {rise fall}}] {
        foreach port [lindex $words end] {
          lappend found [list budget "[string range $port 5 end] [string range $command 4 end] $clock $rf $side" $resolved]
        }
      }
    }
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    foreach side {max min} {
      lappend found [list slack "[get_name $port] $side" [get_property $port slack_$side]]
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    error "cannot read report_parasitic_annotation: $annotation"
  }
  lappend found [list annotation "$bare unannotated and $partial partly annotated drivers" 1]
  return $found
}

proc load_design {corner netlist spef tile_library} {
  set root [file dirname [file dirname [file normalize [info script]]]]
  # The kit's Liberty has timing groups on output pins, one warning each.
  suppress_msg 1212
  set printed [exec make -s --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=$root/flow/egid/config.mk print-[lindex [dict get $::corners $corner] 0]_NLDM_LIB_FILES]
  if {[llength $printed] < 2} {
    error "no Liberty at $corner: $printed"
  }
  # Both sessions read the kit's Liberty as the sign-off does, so that they time one
  # clock network in shift mode too (the sign-off's copies of the ICG cells).
  foreach library [lrange $printed 1 end] {
    if {[file exists $::env(TOP_SIGNOFF)/liberty$library]} {
      set library $::env(TOP_SIGNOFF)/liberty$library
    }
    read_liberty [existing $library]
  }
  read_liberty [existing $tile_library]
  # The database is read with the SPEF's own divider, as the sign-off reads it. Under sta a
  # Verilog netlist keeps its escaped names and matches the SPEF only with the default
  # divider (with the SPEF's, 5,326 drivers were left unannotated).
  if {[file extension $netlist] eq ".odb"} {
    read_db [existing $netlist]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} [existing $spef]] 1]
    read_spef $spef
    sta::set_path_divider /
  } else {
    read_verilog [existing $netlist]
    link_design egid
    read_spef [existing $spef]
  }
}

if {[catch {
  foreach variable {HANDOFF_CHECK_SESSION HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC HANDOFF_RECORDS HANDOFF_VIEWS
                    TOP_SIGNOFF TILE_VIEWS FLOW_HOME} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  set root [file dirname [file dirname [file normalize [info script]]]]
  set mode $::env(HANDOFF_MODE)
  set original [existing $root/flow/egid/$mode.sdc]

  # Corner names
  # The platform calls SS, TT and FF by WC, TC and BC.
  set corner [string toupper $::env(HANDOFF_CORNER)]
  set corners {SS {WC slow} TT {TC typical} FF {BC fast}}
  if {![dict exists $corners $corner]} {
    error "HANDOFF_CORNER is $::env(HANDOFF_CORNER), not SS, TT or FF"
  }
  set view [string tolower $corner]
  set check_label "handoff-sdc-check $mode $view"

  # Original session, as the sign-off builds it at the corner
  if {$::env(HANDOFF_CHECK_SESSION) eq "original"} {
    load_design $corner $::env(TOP_SIGNOFF)/layout/final.odb $::env(TOP_SIGNOFF)/parasitics/$corner.spef \
      $::env(TILE_VIEWS)/egid_tile_$view.lib
    unset -nocomplain ::env(TIMING_VIEW)
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [lindex [dict get $corners $corner] 1]] {
      set ::$name $value
      set ::env($name) $value
    }
    set ::clock_tree_built 1
    cd $root
    source $original
    set channel [open $::env(HANDOFF_RECORDS) w]
    foreach record [records] {
      puts $channel $record
    }
    close $channel
    puts "$check_label: original session recorded in $::env(HANDOFF_RECORDS)"
    exit 0
  }
  if {$::env(HANDOFF_CHECK_SESSION) ne "delivered"} {
    error "HANDOFF_CHECK_SESSION is $::env(HANDOFF_CHECK_SESSION), not original or delivered"
  }

  # Delivered file as text
  set delivered [existing $::env(HANDOFF_SDC)]
  set channel [open $delivered]
  set lines [split [read $channel] \n]
  close $channel
  set outside {}
  foreach line $lines {
    if {[regexp {^\s*source\M} $line] || [regexp {(^|[\s\{"])/[A-Za-z]} $line]} {
      lappend outside $line
    }
  }
  result "no source command and no absolute path" [expr {![llength $outside]}] $outside

  # Each exception's reason, as the comment block above its group in the mode's SDC
  set channel [open $original]
  set source_lines [split [read $channel] \n]
  close $channel
  set missing {}
  set reasons 0
  foreach number [lsearch -all -regexp $source_lines {^\s*set_(false_path|multicycle_path|max_delay|min_delay|clock_groups|case_analysis|disable_timing|logic_zero|logic_one|logic_dc|clock_sense|sense|data_check)\M}] {
    set at [expr {$number - 1}]
    while {$at >= 0 && [string trim [lindex $source_lines $at]] ne "" && ![string match #* [string trim [lindex $source_lines $at]]]} {
      incr at -1
    }
    set block {}
    while {$at >= 0 && [string match #* [string trim [lindex $source_lines $at]]]} {
      lappend block [string trim [lindex $source_lines $at]]
      incr at -1
    }
    if {![llength $block]} {
      lappend missing "[file tail $original] line [expr {$number + 1}] has no reason above it"
    }
    foreach comment $block {
      incr reasons
      if {[lsearch -exact [lmap line $lines { string trim $line }] $comment] < 0} {
        lappend missing "not carried over: $comment"
      }
    }
  }
  result "exception reasons carried over ($reasons comment lines)" [expr {![llength $missing]}] $missing

  # Delivered session: the hand-off views and the kit alone
  load_design $corner $::env(HANDOFF_VIEWS)/egid.v $::env(HANDOFF_VIEWS)/egid_$view.spef \
    $::env(HANDOFF_VIEWS)/egid_tile_$view.lib
  sta::redirect_string_begin
  set read_error [catch {read_sdc $delivered} message]
  set messages [string trim [sta::redirect_string_end]]
  if {$read_error} {
    append messages "\n$message"
  }
  set messages [lmap line [split [string trim $messages] \n] { if {[string trim $line] eq ""} continue; set line }]
  result "read_sdc without error or warning" [expr {![llength $messages]}] $messages

  # Both sessions
  if {![file exists $::env(HANDOFF_RECORDS)]} {
    error "no records of the original session in $::env(HANDOFF_RECORDS)"
  }
  set channel [open $::env(HANDOFF_RECORDS)]
  set before {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind key value
    dict lappend before $kind $key $value
  }
  close $channel
  set after {}
  foreach record [records] {
    lassign $record kind key value
    dict lappend after $kind $key $value
  }
  foreach kind {budget exception constraint slack annotation reference} {
    foreach side {before after} {
      if {![dict exists [set $side] $kind]} {
        dict set $side $kind {}
      }
    }
  }

  set left [lsort -unique [lmap {key value} [dict get $after reference] { set key }]]
  result "no reference pin left" [expr {![llength $left]}] $left

  # Budgets of every port, min and max, rise and fall
  set differences {}
  set compared 0
  set budgets_before {}
  foreach {key value} [dict get $before budget] {
    dict set budgets_before $key $value
  }
  set budgets_after {}
  foreach {key value} [dict get $after budget] {
    dict set budgets_after $key $value
  }
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $budgets_before] [dict keys $budgets_after]]]] {
    if {![dict exists $budgets_after $key]} {
      lappend differences "$key: [dict get $budgets_before $key] ps in the original, none delivered"
    } elseif {![dict exists $budgets_before $key]} {
      lappend differences "$key: none in the original, [dict get $budgets_after $key] ps delivered"
    } elseif {abs([dict get $budgets_before $key] - [dict get $budgets_after $key]) > $tolerance} {
      lappend differences [format "%s: %.3f ps in the original, %.3f ps delivered" $key \
        [dict get $budgets_before $key] [dict get $budgets_after $key]]
    } else {
      incr compared
    }
  }
  set ports [llength [lsort -unique [lmap key [dict keys $budgets_before] { lindex $key 0 }]]]
  result "$compared budget values on $ports of [llength [get_ports *]] ports" \
    [expr {![llength $differences] && $compared > 0}] $differences

  # Exceptions and the other constraints, as write_sdc gives them
  foreach {kind label} {exception exceptions constraint "other constraints"} {
    set lines_before [lsort [lmap {key value} [dict get $before $kind] { set key }]]
    set lines_after [lsort [lmap {key value} [dict get $after $kind] { set key }]]
    set differences {}
    foreach line $lines_before {
      if {[set at [lsearch -exact $lines_after $line]] < 0} {
        lappend differences "only in the original: $line"
      } else {
        set lines_after [lreplace $lines_after $at $at]
      }
    }
    foreach line $lines_after {
      lappend differences "only delivered: $line"
    }
    result "[llength $lines_before] $label" [expr {![llength $differences]}] $differences
  }

  # Port slacks, which the timer gives from all of the above
  set differences {}
  set slacks_after [dict get $after slack]
  set compared 0
  foreach {key value} [dict get $before slack] {
    if {![dict exists $slacks_after $key]} {
      lappend differences "$key: no slack delivered"
      continue
    }
    set other [dict get $slacks_after $key]
    set same [expr {$value eq $other}]
    if {!$same && [string is double -strict $value] && [string is double -strict $other]} {
      catch {set same [expr {abs($value - $other) <= $slack_tolerance}]}
    }
    if {!$same} {
      lappend differences "$key slack: $value ps in the original, $other ps delivered"
    } else {
      incr compared
    }
  }
  result "setup and hold slack at $compared port sides" [expr {![llength $differences] && $compared > 0}] $differences
  set annotated_before [lindex [dict get $before annotation] 0]
  set annotated_after [lindex [dict get $after annotation] 0]
  result "parasitics alike ($annotated_before)" [expr {$annotated_before eq $annotated_after}] \
    [list "original: $annotated_before" "delivered: $annotated_after"]
} message]} {
  puts "$check_label: FAIL, $message"
  exit 1
}

puts "$check_label: [expr {$failures ? "FAIL, $failures checks" : "PASS"}]"
exit [expr {$failures > 0}]
