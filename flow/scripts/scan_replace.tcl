# Scan flop replacement
# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and flavor. Until the chains are stitched, SE sits on the scan enable and SI
# on the flop's own D net, so the flop captures D in either mode and the netlist keeps
# the function of the RTL.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 911 "No scan_en net in [$block getName]."
}

set replaced 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master == "NULL" } {
    utl::error FLW 912 "No scan flop for [[$inst getMaster] getName]."
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  if { $output != "NULL" } {
    [$scan_flop findITerm QN] connect $output
  }
  incr replaced
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend left "[$inst getName] ($master)"
  }
}
if { $left != {} } {
  utl::error FLW 913 "[llength $left] flops without a scan twin: [lrange $left 0 9]"
}

utl::info FLW 914 "Replaced $replaced flops by scan flops."
