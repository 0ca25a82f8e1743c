# Tap cells

source flow/common.tcl
read_db $build/power.odb

# Insert taps and end caps
# Taps every 25 um keep each cell well within the kit's 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0
global_connect
write_db $build/taps.odb
