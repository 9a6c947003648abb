# Input buffers at their pins (the tile's PRE_RESIZE_TCL)
# A parent times a hardened tile on its Liberty view, with the input pin's capacitance
# lumped at the pin and the arcs counted from the edge there. Global placement puts the
# port buffers among their loads, so up to 24 fF of tile wire lay between a settings
# pin and its buffer, and flat timing, with the copy's driver and wire ahead of that
# wire, saw the edge at the buffer at 190.7 ps where the view's table took the 84.6 ps
# at the pin (run release_1, cfg inputs 14.3 ps slower flat than on the view). Each
# input's buffer is moved here to its pin, before repair and legalization, so that the
# pin carries only the buffer's input and the tile's own wire lies behind the buffer,
# inside the arcs that the view times.
set block [ord::get_db_block]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Ports that get a hold chain at the pin after the tree (PORT_HOLD_PORTS) have that
# chain ahead of their first cell, and the scan inputs, which the chains took over in
# global placement, have no port buffer.
set hold_ports {}
if { [info exists ::env(PORT_HOLD_PORTS)] } {
  set hold_ports $::env(PORT_HOLD_PORTS)
}

set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getName] in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { [llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]] } {
    set held 0
    foreach pattern $hold_ports {
      if { [string match $pattern [$bterm getName]] } {
        set held 1
      }
    }
    if { !$held } {
      lappend unbuffered [$bterm getName]
    }
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr { ([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

# Every data input has its port buffer by now (buffer_ports), so an input without one
# means that the flow changed, and the move would be incomplete.
if { [llength $unbuffered] > 0 } {
  utl::error FLW 980 "Inputs without a single port buffer: [lrange $unbuffered 0 9] ([llength $unbuffered] in all)"
}
if { $moved == 0 } {
  utl::error FLW 981 "No input buffer was found to move."
}
utl::info FLW 982 "Moved $moved input buffers to their pins."
