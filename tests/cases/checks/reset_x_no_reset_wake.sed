# The bank root gate no longer wakes for reset, so the idle banks keep unknown state (R5).
s/ | core_reset_q//
