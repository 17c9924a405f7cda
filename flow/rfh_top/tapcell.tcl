# Rows keep 1.5 um from a macro's side and 1 um from its top and bottom, and a row piece under 14 um
# (the channels between partitions, say) is removed, because it would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.5 \
  -halo_width_y 1.0 \
  -row_min_width 14
