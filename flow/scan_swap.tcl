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
global_connect
