# Partition power grid, ending on M6
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/2_4_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid. The M6 straps are the partition's supply pins, where
# the top's M7 straps land. M5 every 5.28 um from 0.3 um inside the west
# core edge leaves the last pair 4.2 um inside the east edge, so one more
# pair stands 0.6 um inside that edge; without it the rail ends of the
# east port buffers are the worst VDD node once the banks' grid is doubled
# (run 74's routed layout regridded: 0.52%).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.28 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.28 -offset 88.19 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank grids: M5 straps every 1.35 um across the banks' M4 supply rails,
# joined to the M6 straps above. At 2.7 um the banks' own current through
# their grid left 3.39 mV on VDD and 3.45 mV on VSS at bank 0 (run 74, 0.54%
# and 0.55% against 0.5%); run 74's routed layout regridded at 1.35 um with
# the east pair reads 0.42% and 0.40%. A bank's halo keeps core straps out
# of the 2 um band on its pin side, where the pin routes turn up to M5. On
# its other sides the halo is 0.5 um: banks 1 and 2 stand back to back, and
# a wider halo lets each bank's grid clip the other's edge straps, and 1 um
# above and below lets the core straps reach the first row over the banks.
# Pins face west in R0 and east in MY.
foreach {orientation halo} {R0 {2.0 1.0 0.5 1.0} MY {0.5 1.0 2.0 1.0}} {
  define_pdn_grid -name bank_$orientation -macro -cells fakeregfile_128x64 -orient $orientation \
    -voltage_domains CORE -halo $halo -grid_over_boundary
  add_pdn_stripe -grid bank_$orientation -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
  add_pdn_connect -grid bank_$orientation -layers {M4 M5}
  add_pdn_connect -grid bank_$orientation -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_5_pdn.odb
