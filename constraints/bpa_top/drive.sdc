# ----------------------------------------------------------------------
# drive.sdc
# Drive of the top inputs
# ----------------------------------------------------------------------

# The timing views are written without it, since the chip that reads them
# times its own driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
