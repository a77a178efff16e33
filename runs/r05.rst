r05: first clock tree and route
===============================

The placed design of r04 went through the clock tree, repair at both corners, global and detailed
routing, antenna repair and fill to a GDS, and then through the slack, limit and clock checks of the
sign-off.

Clock tree
----------

The first try placed a trunk and H-tree buffer every 200 um. Each clkbuf_16 then took 0.26 ns almost
unloaded, 19 of them before the taps, and the registers saw 6.1 to 9.6 ns of insertion with 3.4 ns of
skew. The clock gates hung on the tap trees, so their own trees came on top of a full tap tree.
The tree that was routed has stages of up to 650 um (four on the trunk, two in the H-tree) and one
buffer at the end of the trunk that drives all clock gates, in parallel with the H-tree. The SRAM
clock pins stay on the tap nets, and the tree builder puts them on leaves of the register tree.

Results
-------

Global routing left 788 tile edges over their adjusted capacity, all with free tracks, so nothing
overflowed. Antenna repair on the global routes took 259 violations to none with 100 diodes and 501
jumpers. Detailed routing went from 1,916 markers to none in seven passes::

    Completing 100% with 1916 violations.
    ...
    Completing 100% with 0 violations.
    final:  router markers, 0 antenna violations

The sign-off run of slack, limits and clocks gave::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   16 of 19 items passed
            fail slew/func/ss_100C_1v60: 91 pins over; worst u_loader.capture_low[2][16]$_DFF_P_/SCE 1.151 ns (at most 0.75)
            fail port_buffers: 86 ports meet logic with no buffer or pad between: axi_araddr[0], ...
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.54599 ns (at most 0.5), u_fft.bank_a_wdata[14]$_DFF_P_/CLK at 5.459, mean 4.913
    figures: period_ns=13.333 setup_slack_ns=0.78906 hold_slack_ns=0.086509

Diagnosis
---------

* The scan enable tree was sized at placement on estimated wires. After routing its nets were longer,
  and the repair after global routing skipped them because scan_en is under case analysis.
* No port had a buffer of its own.
* The fft gate's registers came last. Its tree is deeper than the tap trees, and the gate buffer saved
  only one of the two H-tree stages.
* The insertion and skew script read 2.5 ns at ss on the routed layout. OpenROAD's extraction does not
  annotate its timer, so the script timed the tree without wires. It now writes and reads the SPEF.
* 578 SRAM input pins have no gate area in the kit's LEF, so the router could not see antenna faults
  on the nets into them.

Fixes for r06: port buffers before the tree, the case analysis lifted around the slew repair, LEF
copies with a gate area on every SRAM input, three trunk stages of up to 850 um, no arm stage, and the
clock gates on the trunk end itself.
