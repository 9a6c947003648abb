# Scan chain stitching by location
set block [ord::get_db_block]
set die [$block getDieArea]

# Driving instance pin of a net, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a pin, through clock gates and buffers, or {} if there is none
# A single-input cell on the way is taken as a buffer. An inverter would make the flop a
# falling-edge one, which no chain here may mix with rising-edge flops.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 20 } { incr depth } {
    if { $net == "NULL" } {
      break
    }
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [string match INV* [$master getName]] } {
      utl::error FLW 930 "[[$iterm getInst] getName] is clocked through an inverter."
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if { [$master findMTerm GCLK] != "NULL" && $gate_clock != "NULL" } {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [input_iterms [$driver getInst]]
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc center_x { inst } {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

proc center_y { inst } {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flops of a group that lie in the fan-in of a flop's D pin, within a few gates
proc upstream_flops { flop group } {
  set found {}
  set frontier [list [$flop findITerm D]]
  for { set depth 0 } { $depth < 4 && $frontier != {} } { incr depth } {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { $inst in $group } {
        lappend found $inst
      } elseif { [[$inst getMaster] findMTerm CLK] == "NULL" } {
        lappend next {*}[input_iterms $inst]
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Equal shares of units in the given order, counted in flops
proc split_units { units shares } {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set groups {}
  set group {}
  set count 0
  set share 1
  foreach unit $units {
    if { $share < $shares && $count + [llength $unit] / 2.0 > double($total) * $share / $shares } {
      lappend groups $group
      set group {}
      incr share
    }
    lappend group $unit
    incr count [llength $unit]
  }
  lappend groups $group
  while { [llength $groups] < $shares } {
    lappend groups {}
  }
  return $groups
}

# Bands west to east, each a snake: south along its west half, back north along its east half
# A band wider than it is tall runs west to east instead. The pclk chain is one band
# along the whole north strip, and its snake went back and forth in x within each half:
# in run top_route_8 five of its links reached 372 ps of slew at SS after repair.
proc snake_bands { units chains } {
  set by_x [lsort -real -index 1 [lmap unit $units { list $unit [center_x [lindex $unit 0]] }]]
  set bands {}
  foreach band [split_units [lmap entry $by_x { lindex $entry 0 }] $chains] {
    set xs [lmap unit $band { center_x [lindex $unit 0] }]
    set ys [lmap unit $band { center_y [lindex $unit 0] }]
    if { [llength $band] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
         > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] } {
      set order {}
      foreach unit [lsort -real -index 1 [lmap unit $band { list $unit [center_x [lindex $unit 0]] }]] {
        lappend order {*}[lindex $unit 0]
      }
      lappend bands $order
      continue
    }
    lassign [split_units $band 2] west east
    set order {}
    foreach unit [lsort -real -decreasing -index 1 \
      [lmap unit $west { list $unit [center_y [lindex $unit 0]] }]] {
      lappend order {*}[lindex $unit 0]
    }
    foreach unit [lsort -real -index 1 [lmap unit $east { list $unit [center_y [lindex $unit 0]] }]] {
      lappend order {*}[lindex $unit 0]
    }
    lappend bands $order
  }
  return $bands
}

# Scan flops, by clock port
set scan_flops {}
set domains [dict create]
set flavors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SI] == "NULL" || [$master findMTerm SE] == "NULL" } {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if { $clock == {} } {
    utl::error FLW 931 "No clock port found behind [$inst getName]/CLK."
  }
  lappend scan_flops $inst
  dict lappend domains $clock $inst
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] } {
    dict incr flavors $flavor
  }
}
set flop_count [llength $scan_flops]

# Hardened tiles, west to east
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] != "NULL" } {
    lappend tiles [list $inst [center_x $inst]]
  }
}
set tiles [lmap entry [lsort -real -index 1 $tiles] { lindex $entry 0 }]

# Chain ports
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  if { [$block findBTerm "scan_out\[$chain_count\]"] == "NULL" } {
    utl::error FLW 932 "scan_in\[$chain_count\] has no scan_out partner."
  }
  incr chain_count
}
if { $chain_count == 0 } {
  utl::error FLW 933 "No scan_in ports in [$block getName]."
}

# Synchronizers as units
# The stages of each synchronizer stay together in data flow order, so that a first
# stage is always followed by its own second stage and never ends a chain.
set sync_module egid_sync
set sync_groups [dict create]
# A flat database keeps the synchronizer's instance in the flop's name instead.
foreach inst $scan_flops {
  set module [$inst getModule]
  if { $module != "NULL" } {
    regsub {^\$paramod\\} [$module getName] {} base
    if { [lindex [split $base {$\\}] 0] eq $sync_module } {
      dict lappend sync_groups [$module getName] $inst
      continue
    }
  }
  if { [regexp {^(.*_sync)/(?:stage[0-9]+|q)\$} [$inst getName] -> group] } {
    dict lappend sync_groups $group $inst
  }
}
set unit_of [dict create]
set next_stage [dict create]
dict for {module group} $sync_groups {
  set ordered {}
  set remaining $group
  while { $remaining != {} } {
    set first {}
    foreach flop $remaining {
      set inputs [upstream_flops $flop $remaining]
      if { $inputs == {} } {
        lappend first $flop
      }
    }
    if { [llength $first] != 1 } {
      utl::error FLW 934 "Synchronizer $module has no single first stage among [llength $remaining] flops."
    }
    lappend ordered [lindex $first 0]
    set remaining [lsearch -all -inline -not -exact $remaining [lindex $first 0]]
  }
  dict set unit_of [lindex $ordered 0] $ordered
  foreach flop [lrange $ordered 1 end] {
    dict set unit_of $flop {}
  }
  foreach flop [lrange $ordered 0 end-1] stage [lrange $ordered 1 end] {
    dict set next_stage $flop $stage
  }
}
utl::info FLW 951 "Found [dict size $sync_groups] synchronizers ($sync_module)."

proc units_of { flops unit_of } {
  set units {}
  foreach flop $flops {
    if { ![dict exists $unit_of $flop] } {
      lappend units [list $flop]
    } elseif { [dict get $unit_of $flop] != {} } {
      lappend units [dict get $unit_of $flop]
    }
  }
  return $units
}

# Chain plans
# No chain changes clock domain. A chain moves between clock gates of one clock, and
# between our flops and the tiles', inside one balanced tree whose gates are open while
# scan_en is high, and the flow repairs hold on these shift paths as on any other. So no
# lockup latch is inserted.
# Each chain is a list of elements: a scan flop, or {tile INST} for a hardened tile's own
# chain of the same index.
set chains {}
set tile_chains 0
if { $tiles == {} } {
  if { [dict size $domains] != 1 } {
    utl::error FLW 935 "Clock domains [dict keys $domains] would share chains without lockup latches."
  }
  set chains [snake_bands [units_of $scan_flops $unit_of] $chain_count]
} else {
  # The tiles' chains run in the domain of the clock that the tiles receive.
  set tile_domain {}
  foreach iterm [[lindex $tiles 0] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [dict exists $domains [$bterm getName]] } {
        lappend tile_domain [$bterm getName]
      }
    }
  }
  if { [llength $tile_domain] != 1 } {
    utl::error FLW 936 "The tiles take clocks {$tile_domain}, expected one."
  }
  while { [[lindex $tiles 0] findITerm "scan_in\[$tile_chains\]"] != "NULL" } {
    incr tile_chains
  }
  set other_domains [lsearch -all -inline -not -exact [lsort [dict keys $domains]] $tile_domain]
  if { $tile_chains + [llength $other_domains] != $chain_count } {
    utl::error FLW 937 "$chain_count chain ports for $tile_chains tile chains and the domains {$other_domains}."
  }

  # The tile domain's own flops go ahead of tile 0 or behind the last tile, by side.
  set middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  set west {}
  set east {}
  foreach flop [dict get $domains $tile_domain] {
    if { [center_x $flop] < $middle } {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set heads [snake_bands [units_of $west $unit_of] $tile_chains]
  set tails [snake_bands [units_of $east $unit_of] $tile_chains]
  for { set index 0 } { $index < $tile_chains } { incr index } {
    set chain [lindex $heads $index]
    foreach tile $tiles {
      lappend chain [list tile $tile]
    }
    lappend chains [concat $chain [lindex $tails $index]]
  }
  foreach domain $other_domains {
    lappend chains [lindex [snake_bands [units_of [dict get $domains $domain] $unit_of] 1] 0]
  }
}

# Port buffers
# The flops take the first flavor of ASAP7_USE_VT, so the buffers take the flavor that
# most scan flops have.
set flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavors] 0]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor]
if { $port_buffer == "NULL" } {
  utl::error FLW 956 "No BUFx2 of flavor {$flavor} for the scan_out ports."
}
# Gated scan outputs (SCAN_OUT_GATE names the scan enable port)
# The RTL ties scan_out low. With the chains stitched, functional mode showed the
# last flop of each chain at the port, a data register without reset, and the
# four-state simulation of run top_route_5 saw scan_out unknown after reset. Where
# SCAN_OUT_GATE is set, each port takes the chain through an AND with the scan
# enable ahead of its buffer, so that it is low outside scan shift, as in the RTL.
# The buffer stays between gate and port: with the gate driving the port (run
# top_route_7), sign-off counted the 9 scan_out ports as unbuffered.
set port_gate_net "NULL"
set port_gate "NULL"
set port_cell_name scan_out_buffer
if { [info exists ::env(SCAN_OUT_GATE)] } {
  set port_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_$flavor]
  if { $port_gate == "NULL" } {
    utl::error FLW 957 "No AND2x2 of flavor {$flavor} for the scan_out ports."
  }
  set gate_port [$block findBTerm $::env(SCAN_OUT_GATE)]
  if { $gate_port == "NULL" || [$gate_port getNet] == "NULL" } {
    utl::error FLW 958 "No net on the port $::env(SCAN_OUT_GATE) for the scan_out gates."
  }
  set port_gate_net [$gate_port getNet]
}
set core [$block getCoreArea]

# Stitching
# A flop's QN net carries the chain on, together with its own loads. The tiles' scan_in
# pins and our scan_out ports lose the constants that the RTL ties them to.
# Each scan_out port gets a buffer of its own, so that no port shares the last flop's QN
# net with that net's functional loads. The flow buffered the ports before the chains existed.
set released {}
set index 0
foreach chain $chains {
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach element $chain {
    if { [llength $element] == 2 } {
      set tile [lindex $element 1]
      set tile_in [$tile findITerm "scan_in\[$index\]"]
      if { [$tile_in getNet] != "NULL" } {
        lappend released [$tile_in getNet]
        $tile_in disconnect
      }
      $tile_in connect $source
      set tile_out [$tile findITerm "scan_out\[$index\]"]
      if { [$tile_out getNet] == "NULL" } {
        set link [odb::dbNet_create $block "scan_link_[lsearch $tiles $tile]_$index"]
        $tile_out connect $link
      }
      set source [$tile_out getNet]
    } else {
      set scan_in [$element findITerm SI]
      $scan_in disconnect
      $scan_in connect $source
      set output [$element findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "[$element getName]_scan_out"]
      }
      set source [$output getNet]
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lappend released [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $port_buffer "${port_cell_name}_$index"]
  set placed [list $buffer]
  if { $port_gate != "NULL" } {
    set gate [odb::dbInst_create $block $port_gate "scan_out_gate_$index"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $port_gate_net
    set source [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $source
    lappend placed $gate
  }
  [$buffer findITerm A] connect $source
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  # Next to the port, inside the core, for detailed placement to legalize
  set port_box [$scan_out getBBox]
  set x [expr { ([$port_box xMin] + [$port_box xMax] - [$port_buffer getWidth]) / 2 }]
  set y [expr { ([$port_box yMin] + [$port_box yMax] - [$port_buffer getHeight]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  foreach cell $placed {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr index
}
global_connect

# Constants left without a load
foreach net [lsort -unique $released] {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [input_iterms $inst] == {} && [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Chain check
# Each chain is walked again from its port through the netlist, and every net on the way
# must hold exactly one chain load. The input of a cell whose Y drives a scan_out port,
# directly or through the port buffer, counts as one, so the walk passes the scan_out
# gate and the port buffer.
proc drives_scan_out { inst depth } {
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  foreach bterm [[$output getNet] getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      return 1
    }
  }
  if { $depth > 0 } {
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] && [drives_scan_out [$iterm getInst] [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}
proc chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if { $pin eq "SI" && ![$master isBlock] } {
      lappend loads $iterm
    } elseif { [$master isBlock] && [string match {scan_in\[*\]} $pin] } {
      lappend loads $iterm
    } elseif { [$iterm isInputSignal] && [drives_scan_out [$iterm getInst] 1] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  return $loads
}

set visited [dict create]
set lengths {}
set tile_passes 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set tiles_passed 0
  set gate_changes 0
  set clock_net {}
  set previous {}
  set ahead 0
  while { 1 } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 940 "Chain $index: net [$net getName] has [llength $loads] chain loads."
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm* $load] } {
      if { $previous != {} && [dict exists $next_stage $previous] } {
        utl::error FLW 953 "Chain $index ends on synchronizer stage [$previous getName]."
      }
      if { [$load getName] ne "scan_out\[$index\]" } {
        utl::error FLW 941 "Chain $index ends at [$load getName]."
      }
      break
    }
    set inst [$load getInst]
    if { [[$inst getMaster] isBlock] } {
      if { [[$load getMTerm] getName] ne "scan_in\[$index\]" } {
        utl::error FLW 942 "Chain $index enters [$inst getName] at [[$load getMTerm] getName]."
      }
      if { $tiles_passed == 0 } {
        set ahead $flops
      }
      incr tiles_passed
      incr tile_passes
      if { $previous != {} && [dict exists $next_stage $previous] } {
        utl::error FLW 953 "Chain $index leaves synchronizer stage [$previous getName] for a tile."
      }
      set previous {}
      if { $tiles_passed > [llength $tiles] } {
        utl::error FLW 950 "Chain $index loops through the tiles."
      }
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      if { $net == "NULL" } {
        utl::error FLW 943 "Chain $index stops inside [$inst getName]."
      }
      continue
    }
    if { [[$load getMTerm] getName] ne "SI" } {
      set net [[$inst findITerm Y] getNet]
      continue
    }
    if { $previous != {} && [dict exists $next_stage $previous] && [dict get $next_stage $previous] ne $inst } {
      utl::error FLW 952 "Chain $index leaves synchronizer stage [$previous getName] for [$inst getName]."
    }
    set previous $inst
    if { [dict exists $visited $inst] } {
      utl::error FLW 944 "[$inst getName] is on chains [dict get $visited $inst] and $index."
    }
    dict set visited $inst $index
    incr flops
    set clock [[[$inst findITerm CLK] getNet] getName]
    if { $clock_net != {} && $clock ne $clock_net } {
      incr gate_changes
    }
    set clock_net $clock
    set net [[$inst findITerm QN] getNet]
  }
  if { $tiles_passed != 0 && $tiles_passed != [llength $tiles] } {
    utl::error FLW 945 "Chain $index passes $tiles_passed of [llength $tiles] tiles."
  }
  lappend lengths $flops
  if { $tiles_passed == 0 } {
    utl::info FLW 946 "Chain $index: $flops flops, $gate_changes clock net changes."
  } else {
    utl::info FLW 955 "Chain $index: $flops own flops ($ahead ahead of the tiles),\
      $tiles_passed tiles, $gate_changes clock net changes."
  }
}
if { [dict size $visited] != $flop_count } {
  set missing {}
  foreach inst $scan_flops {
    if { ![dict exists $visited $inst] } {
      lappend missing [$inst getName]
    }
  }
  utl::error FLW 947 "[llength $missing] scan flops on no chain: [lrange $missing 0 9]"
}

if { $tile_passes != $tile_chains * [llength $tiles] } {
  utl::error FLW 954 "Chains pass $tile_passes tile chains of [expr { $tile_chains * [llength $tiles] }]."
}

# Every scan_out on a net of its own buffer alone
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  if { $pins ne [list "${port_cell_name}_$index/Y"] || [llength [$net getBTerms]] != 1 } {
    utl::error FLW 948 "scan_out\[$index\] is on [$net getName] with {$pins}, expected ${port_cell_name}_$index/Y alone."
  }
  if { $port_gate_net != "NULL" } {
    set gate [$block findInst "scan_out_gate_$index"]
    set gated [[[$block findInst "${port_cell_name}_$index"] findITerm A] getNet]
    if { $gate == "NULL" || [[$gate findITerm B] getNet] != $port_gate_net
         || [[$gate findITerm Y] getNet] != $gated || [llength [$gated getITerms]] != 2 } {
      utl::error FLW 939 "${port_cell_name}_$index is not fed by scan_out_gate_$index gated by $::env(SCAN_OUT_GATE) alone."
    }
  }
}

utl::info FLW 949 "Stitched $flop_count scan flops into $chain_count chains: $lengths"
