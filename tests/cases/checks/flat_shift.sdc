# The top's shift constraints, unchanged, so that only the functional mode fails
source constraints/thermal_ctx/shift.sdc
