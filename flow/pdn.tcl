# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid from the cell rails to the M7 pins
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_DIR)/pins/pins.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 and M6 keep the platform's strap
# sizes, and M7 carries the block's supply pins for the parent's grid to land
# on. M7 straps stand every 5.4 um (CORE_M7_PITCH), so that each chip strap
# above crosses one pair per 5.4 um, because at 10.8 um the static drop near
# the link 0 macros reached 4.1%. Vias from M6 to M7 are spread to a 78 nm cut pitch, since the stacked
# default breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_TOP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(CORE_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(CORE_M7_PITCH) -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width. M5 straps over
# each macro take them up to the core grid's M6, six pairs across a macro,
# since each macro draws its whole current through its own bars. The core
# grid's straps stop at the halo, so the rail next to each halo keeps its via
# stacks only where the halo leaves room for them (MACRO_PDN_HALO).
set halo $::env(MACRO_PDN_HALO)
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.500
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage pdn
