# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source [pwd]/flow/common.tcl
source $root/flow/settings/pdn.tcl
read_stage $flow_dir/2_1_floorplan.odb SS

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing 0.32 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# Macros: M5 straps over each one reach its M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn
