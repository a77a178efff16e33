# OPERATORS AS IN THE RELEASE
# Operators that are the same as in the release's synthesis are built as that run built them, so that the
# comparison with the release, register by register, finds the changed registers alone.
lappend synth_options -like build/flow/synth/choices.txt

# MARGIN ON THE SCHEDULER'S CHECK
# The 13-bit sums and comparisons of the scheduler's estimate and check come out as ripple adders on
# synthesis' own wire estimate, and the ECO places their cones among the release's cells with longer
# wires. A margin on the paths that end at these registers has them built for speed.
set eco_margin_registers {
  u_scheduler.delayed* u_scheduler.finish_estimate* u_scheduler.ahead_finish* u_scheduler.allowed_load*
  u_scheduler.queued_estimate* u_scheduler.other_in_time* u_scheduler.other_late* u_scheduler.boundary_before*
  u_scheduler.ahead[* u_scheduler.behind*
}
set_path_margin 2.0 -to [get_cells $eco_margin_registers]
