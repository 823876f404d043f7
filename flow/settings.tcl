# ska floorplan, power, placement and scan settings (um unless noted)

# floorplan
set core_utilisation 0.52
set core_aspect 1.6
set die_margin_y 2.16
set macro_halo 2.16
# Macros sit on an 8-row grid, where their M4 pins fall on the M4 tracks.
set macro_grid_y 2.16
set east_strip_width 10.8
set bank_channel_width 18.36
set bank_gap 19.44
set refill_channel_width 40.014
set descriptor_channel_width 9.558
set tap_distance 25

# feedthrough groups on M6 and M7, in tracks
set feedthrough_layers {M6 M7}
set feedthrough_group 32
set feedthrough_period 128
set feedthrough_phase 48

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096}
set m7_strap {0.544 0.128}
set mesh_strap {1.6 1.6}
set mesh_period_groups 4

# routing layers
set signal_layers {M1 M7}
set supply_only_layers {M8 M9}

# placement
set place_density 0.62
set padding_sites 1
set padding_min_signal_pins 5
set setup_repair_passes 5

# scan
set scan_chains 20
set scan_apb_chain 19
set scan_chain_target 600
