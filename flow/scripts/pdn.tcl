# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, narrow M5 straps, and the M8 and M9 mesh whose straps are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_M5_PITCH) \
  -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_MESH_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_MESH_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts to the deck's V6 and V8 rules, which the default arrays break.
# The M5 to M8 stacks keep to a few rows of cuts, because their M6 landing
# takes the height of the via and M6 may be at most 0.64 um wide across its run.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: wider M5 straps of their own across the M4 supply pins, clear of the
# pin edge, each joined to the M8 mesh above
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo "$::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)" -default
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_MACRO_STRAP_WIDTH) -spacing $::env(PDN_MACRO_STRAP_SPACING) \
  -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset $::env(PDN_MACRO_STRAP_OFFSET) -number_of_straps $::env(PDN_MACRO_STRAP_COUNT)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows $::env(PDN_STACK_ROWS)
