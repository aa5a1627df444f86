# The bank's shift constraints, unchanged, beside the functional set with its slew limit
source constraints/ctx_bank/shift.sdc
