r07: slew repair after hold repair
==================================

The route stage now repairs slew and load a second time, after the hold buffers are in, with the case
analysis of scan_en and test_mode lifted around both repairs. Only the route stage and those after it
ran again.

The router finished with no marker and no antenna violation, and the router's own timing on
extracted wires read +0.55 ns setup and +0.11 ns hold.

Not checked
-----------

The limit check of the sign-off was started on this layout, but the next run (r08) wrote a new final
DEF into the same folder while it ran, so its items mix the two layouts. Its one failing net, a clock
gate pin behind the pad buffers of r08, is not in r07. The r07 layout has no clean sign-off figures,
and the quick runs that follow wait for the flow to finish.
