source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT)/$::env(STAGE).odb
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
