source flow/config.tcl
source flow/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
set release $::env(HANDOFF_RELEASE)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $::env(FLOW_OUT)/7_eco.odb
set_thread_count $::env(HANDOFF_THREADS)

proc read_file {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {file_name text} {
  set channel [open $file_name w]
  puts -nonewline $channel $text
  close $channel
}

# NETLIST
# Fill and tap cells have no logic and no timing view, so they stay in the GDS only.
set netlist_file $handoff_dir/spe.v
write_verilog -remove_cells [concat $filler_cells $tap_cell] $netlist_file
set header "// spe release $release, netlist of the routed block without fill and tap cells, written by flow/handoff.tcl\n"
write_file $netlist_file "$header[read_file $netlist_file]"

# ABSTRACT
# Every layer that the block uses is closed over the whole die. met5 is opened again, because it holds
# only the VDD and VSS straps, which are pins, and the chip may route between them.
set lef_file $handoff_dir/spe.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set text [read_file $lef_file]
set obstructions [string last "\n  OBS\n" $text]
set tail [string range $text $obstructions end]
if {$obstructions < 0 || ![regsub {\n *LAYER met5 ;\n(?: *RECT [^\n]*;\n)+} $tail "\n" tail]} {
  error "handoff: no met5 obstruction in $lef_file"
}
set header "# spe release $release, abstract of the routed block, written by flow/handoff.tcl\n"
write_file $lef_file "$header[string range $text 0 $obstructions-1]$tail"

