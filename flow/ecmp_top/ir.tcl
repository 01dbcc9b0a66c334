source [file dirname [info script]]/../common/setup.tcl
read_stage pdn

# Each slice draws the planned power density over its outline, from its
# own M5 straps. The band's cells are not placed yet and draw nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecmp_slice"} {
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu) * 1e-6}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_density * $area}]
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size
set reports [stage_dir pdn]
analyze_power_grid -net VDD -source_type BUMPS -voltage_file $reports/ir_vdd.csv
analyze_power_grid -net VSS -source_type BUMPS -voltage_file $reports/ir_vss.csv
