set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
# The scan data pins stay open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} [[$inst getMaster] getName] -> drive]} continue
  set nets {}
  foreach pin {D CLK Q} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive] $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Synthesis ties the test enable of the clock gates that it infers low; on scan_en, as that of the
# gates in the RTL, they stay open while the chains shift.
# A gate of synthesis whose output drives nothing is removed.
set joined 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set output_net [[$inst findITerm GCLK] getNet]
  if {$output_net eq "NULL" || [llength [$output_net getITerms]] == 1} {
    if {$output_net ne "NULL"} { odb::dbNet_destroy $output_net }
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
puts "scan: $joined clock gates joined to scan_en, $removed that drive nothing removed"
global_connect
