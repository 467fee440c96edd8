# Rows stay in the south strip, the channels and the band
# Rows keep 4 um off the partitions and the line buffers, so that no row's rail lies in
# the band grid's keep-out above a partition or in a line buffer's grid halo, where it
# would get no via to the straps.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0 -row_min_width 20.0
