# Well taps
source [file dirname [info script]]/kit.tcl
read_db $run/3_pdn.odb

# Place taps and end caps
# A tap every 25 um keeps every cell within the kit's 30 um of one. The
# keep-out matches the row cuts of the floorplan.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 4.536
global_connect

write_db $run/4_tapcell.odb
