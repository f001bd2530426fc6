run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
002,2026-12-20,0ab4f66,placed,0.213,0.000,-0.552,0.099,,1170005,first placement of the synthesized RTL; ideal clocks; worst path is the register read crossing
003,2026-12-20,271eb8b,placed,0.931,0.000,-0.545,0.099,,1169934,revised register port; placed netlist proved equal to its RTL with scan held off
004,2026-12-20,e60d5a3,placed,0.925,0.000,-0.564,0.100,,1169107,global placement kept from the stitching sites; scan links 107 mm from 159 mm
