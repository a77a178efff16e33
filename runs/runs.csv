run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
r01,2026-12-19,uncommitted,placement,0.30,0.00,0.43,0.099,,486991,46.8,first RTL; units kept in synthesis; outline 2877.76 x 2056.32 um derived; equivalence inconclusive
r02,2026-12-20,uncommitted,synthesis,,,,,,,,equivalence study: kept-units netlist inconclusive after 2 min; flat netlist equivalent in 25 s
r03,2026-12-20,uncommitted,placement,0.12,0.00,0.23,0.099,,509551,46.8,flat synthesis; outline 2888.80 x 2064.48 um; placed netlist with scan equivalent to the RTL; all flow checks pass
r04,2026-12-20,uncommitted,placement,0.72,0.00,0.46,0.099,,520892,46.9,RTL of the hand-off; outline 2893.86 x 2067.20 um; 53 lockup latches; equivalent; clean CI run 3 min 35 s
