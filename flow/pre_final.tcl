# Before the final reports

# Feed the grid's drop analysis from bumps on the package's 50 um pitch
# with 16 um pads, as the sign-off sources are, not the platform's default.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
