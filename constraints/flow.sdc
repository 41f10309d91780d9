# Constraints for clock tree and routing repair.
#
# Read after the functional constraints. It leaves scan_en free, so the flow
# times the scan-in pins of every flop as well as the data pins and hold
# repair also covers the shift paths from one chain flop to the next.
# Sign-off's modes hold scan_en by case analysis, at 0 in func and at 1 in
# shift.
source /opt/signoff/sdc.tcl

unset_case_analysis [get_ports scan_en]

# scan_en comes from the tester through the north edge and settles well
# before the capture edge. Its budget is that of the core scan ports.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
