# Checks of the admission ECO's database, sourced by flow/admission.tcl; each stops the stage.

# Every signal net that has a load has exactly one driver: a cell output or an input port. A constant
# of the patch that went to its flops without a tie cell left five flop inputs on a net with no driver.
proc check_drivers {block} {
  set faults {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$loads && $drivers != 1} { lappend faults "[$net getName] ($drivers drivers, $loads loads)" }
  }
  if {[llength $faults]} {
    error "admission: [llength $faults] loaded nets without a single driver: [join [lrange $faults 0 9] {, }]"
  }
  puts "admission: every loaded signal net has one driver"
}
