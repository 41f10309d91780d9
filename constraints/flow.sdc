# Constraints for clock tree and routing repair.
#
# Read after the functional constraints. It leaves scan_en free, so the flow
# times the scan-in pins of every flop as well as the data pins and hold
# repair also covers the shift paths from one chain flop to the next.
# Sign-off's modes hold scan_en by case analysis, at 0 in func and at 1 in
# shift.
unset_case_analysis [get_ports scan_en]

# The scan enable is a slow test signal that settles long before the next
# capture edge, and sign-off holds it constant in both modes, so its own
# paths to the scan flops and clock gates are not timed here.
set_false_path -from [get_ports scan_en]
