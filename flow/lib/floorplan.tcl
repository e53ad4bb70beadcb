# Floorplan stage: outline, macros, pins, taps, power grid, scan flops

source $::env(FLOW_DIR)/lib/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_mode func
load_wire_rc

source $::env(FLOW_DIR)/$level/floorplan.tcl

# Taps every 25 um along the rows, well inside the kit's 30 um reach; no rows within 1 um of a macro
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/$level/pdn.tcl

source $::env(FLOW_DIR)/scan/swap.tcl

report_design_area
save_stage floorplan
