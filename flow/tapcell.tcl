# SRAM KEEP-OUTS
# Rows are cut back from every SRAM edge by the halo, so no cell blocks the SRAM pins or sits in a
# pocket that only one side can route to. The kit has no tap or end cap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
