Release 1.2.1 ECO
=================

These are the scripts, patches and sign-off configuration of release 1.2.1's
metal-only fix, which took an AXI read beat with RRESP = EXOKAY as an error
by joining a spare NOR2 and inverter in front of the AXI unit's error
register (``runs/eco_1.2.1.rst``). The RTL now holds the change, so the
layout flow no longer needs them, and neither the build nor CI reads this
folder.

They run at commit 8a6c1e6, where they stood at the paths below the folder
(``flow/eco.mk``, ``flow/thermal_ctx/eco.tcl``, ``flow/thermal_ctx/eco_paths.tcl``,
``signoff/thermal_ctx_eco.toml``, and the patches and design files in
``eco/``). Check out that commit and run ``make eco-signoff`` there.
