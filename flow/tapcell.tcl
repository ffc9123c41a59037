# Rows cut around the SRAMs and their halos

# The kit has no tap or end-cap cells, so this only removes the row segments
# under each SRAM and inside its halo.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
