# The first chain is taken as one flop longer than it is, so its pattern arrives a cycle early.
s/LENGTH \[CHAINS\] = '{\([0-9]*\)/LENGTH [CHAINS] = '{\1 + 1/
