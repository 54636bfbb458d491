# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The Metal1 rails join the TopMetal1 straps by via stacks. The TopMetal1 straps are the
# block's supply pins. Metal5 carries no core straps because it runs parallel to the rails
# and would only take tracks from the through bus and the channels.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}] -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps at a short pitch cross both
# the VDD band next to the signal pins and the VDDARRAY band behind it in either orientation,
# and the TopMetal1 straps pass over them. A narrow grid halo keeps the rail vias of the
# rows beside the macros.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
