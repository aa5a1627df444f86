ctx_bank, walks per bank from the cell count
============================================

The specification sizes the bank with ``WALKS``, walks per bank, which moves the
cell count more than anything else: 16 planned, 8 to 24 accepted. The plan asks
for the value that comes nearest 26,000 cells a bank at the first synthesis.

We synthesized the bank's RTL at commit 907f6a6 with the project's synthesis
script and the functional constraints, overriding only ``WALKS``, at 4 threads
each. The script for the trial runs is kept with the build and is not part of
the flow, since the value chosen becomes the parameter's default.

=======  ========  =====  ================  ============================
WALKS    Cells     Flops  Area (um2)        Estimated slack at synthesis
=======  ========  =====  ================  ============================
12       22,920    5,607  9,235             +6 ps
13       24,769    5,863  9,456             +4 ps
14       25,546    6,119  9,607             +1 ps
15       27,231    6,375  9,766             +2 ps
16       28,631    6,631  9,952             +4 ps
20       32,915    7,655  10,630            +1 ps
=======  ========  =====  ================  ============================

Area includes the five SRAMs by Liberty (5,848 um2). Each walk costs about 256
flops and 800 to 1,700 cells, the step growing where the walk index gains
decode width.

``WALKS`` = 14 comes nearest 26,000 (454 cells under it), so it becomes the
default. The scan rule of the specification then gives 6,119 / 450 = 13.6,
so 14 chains a bank. The top's own logic had 8,512 flops at its first
synthesis estimate, so 19 chains at the top, and the top has
19 + 8 x 14 = 131 scan inputs and outputs.

The miss-completion goal scales with the walk count (at least 0.9 x 8 x
``WALKS`` misses per host round trip, 100.8 at 14), so the smaller bank does
not ease it.
