# Well taps and end caps
set tap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# A tap every 25 um keeps each cell within the kit's 30 um of one, and
# both ends of every row piece beside a macro get a tap as the end cap.
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
