# The bank's spare group 3 loses its NOR2 gates, and group 5 its flip-flop.
/^ *- spare_3_nor2_[01] /d
/^ *- spare_5_dff_0 /d
