source flow/setup.tcl
read_stage 3_4_detail_place

# The top floorplans against this early abstract. Every layer the partition
# uses is blocked over its area, so only the pins and supply straps show.
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
