# Estimated wire parasitics for placement and the clock tree, read after the kit's setRC.tcl.
# Fitted on run 05's routed database: extracted R and C (slow corner, OpenRCX) over the Steiner
# length of every net longer than 20 um, detours included. The kit's values read that database's
# worst setup path 139 ps optimistic, and these 45 ps. Global routes keep the kit's layer values,
# which match extraction there.
set_wire_rc -signal -resistance 3.2946E-02 -capacitance 2.1849E-01
set_wire_rc -clock -resistance 2.8341E-02 -capacitance 2.0990E-01
