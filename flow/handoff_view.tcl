source flow/config.tcl
source flow/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
set release $::env(HANDOFF_RELEASE)
set corner $::env(HANDOFF_CORNER)

# CORNER
set corners {
  ss_100C_1v60 {max "ss 100C 1.60V with max RC"}
  tt_025C_1v80 {nom "tt 25C 1.80V with nominal RC"}
  ff_n40C_1v95 {min "ff -40C 1.95V with min RC"}
}
if {![dict exists $corners $corner]} { error "handoff view: $corner is no sign-off corner" }
lassign [dict get $corners $corner] rc conditions

# DESIGN
# Only this corner's Liberty and SPEF are loaded, so that no delay of another corner can reach the view.
# A fast view written with the slow corner loaded can carry the slow clock to output, which would hide
# hold misses at the chip.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $::env(FLOW_OUT)/7_eco.odb
set_thread_count $::env(HANDOFF_THREADS)
read_spef $handoff_dir/spe_$rc.spef

# CONSTRAINTS
# The ports get no driving cell here, because write_timing_model counts a driver into every arc, and
# the chip, which times the view with its own drivers, would count it twice and read hold too late.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(FLOW_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# TIMING VIEW
set lib_file $handoff_dir/spe_$corner.lib
write_timing_model -library_name spe_$corner $lib_file
set channel [open $lib_file]
set text [read $channel]
close $channel
set comment "spe release $release, func mode at $conditions and ideal input edges, written by flow/handoff_view.tcl"
if {![regsub {\n( *comment : )"[^"\n]*";} $text "\n\\1\"$comment\";" text]} { error "handoff view: no comment line in $lib_file" }
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "handoff view: wrote $lib_file"
