# ctx_bank layout settings, by stage

# floorplan
# The core follows from the first synthesis at 54% use and 1.5:1: 4,079 um2 of
# cells, 485 more once the flops are scan flops, 80 of taps and 5,969 of SRAMs.
set core_width 171.72
set core_height 114.48
set core_margin 1.08
set sram_channel 20.0
set sram_halo 2.0
set tap_distance 25
set min_row_width 14.0

# pins
set pin_layers {M3 M5}

# placement and repair
set signal_layers M2-M6
set place_density 0.60

# scan
set scan_enable scan_en
set scan_max_length 500
