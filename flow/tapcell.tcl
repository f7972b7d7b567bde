# SRAM KEEP-OUTS
# Rows are cut back from the SRAM edges by the halo. No cell may block the SRAM pins or sit in a
# pocket that only one side can route to. The kit has no tap or end cap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
