# The bank root gate no longer wakes for the valid clear, so INVALIDATE_ALL misses the sleeping banks.
s/ | clear_q//
