# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The slice's supply pins are its TopMetal1 straps, which the top reaches from TopMetal2.
# Metal5 runs horizontally like the Metal1 rails. A Metal1 to Metal5 connect leaves every
# rail that no stripe covers without a via (PDN-0179 in channel repair), and under a stripe
# it stacks Via1 to Via4 along the whole rail, which walls off Metal2 to Metal4. So the
# rails get their stacks where they cross TopMetal1, and the Metal5 stripes join TopMetal1.
# Each stripe is centred in a row (offset 1.89, half the 3.78 um row), because one that
# covers part of a rail blocks that rail's stacks. The pitch is an odd number of row pairs,
# so VDD and VSS stripes both land mid-row.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Store grid
# The store's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so denser Metal5 stripes
# cross them and reach the core grid's TopMetal1.
define_pdn_grid -name store -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid store -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}
