# ----------------------------------------------------------------------
# drive.sdc
# Drive of the slice inputs by the top
# ----------------------------------------------------------------------

# A top buffer drives each slice input, the clock too. The timing views
# are written without it, as the top times its own buffer into them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
