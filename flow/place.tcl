# Placement of dwb, from the floorplan's database
#   in the environment: STAGE_INPUT (floorplan .odb), SDC, STAGE_OUTPUT (folder)

source [file dirname [info script]]/setup.tcl
set out_dir $::env(STAGE_OUTPUT)

set_routing_layers -signal $signal_layers

# Global placement with the clock still ideal
global_placement -timing_driven -density $place_density

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/dwb.odb
write_def $out_dir/dwb.def

source [file dirname [info script]]/report.tcl
