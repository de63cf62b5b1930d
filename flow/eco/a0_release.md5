# ----------------------------------------------------------------------
# a0_release.md5
# Routed A0 DEFs of release 1.1, by build folder
# ----------------------------------------------------------------------
3e9d8d8931c6ec17f1b83df873fa3455  bpa_slice/6_final.def
166f0bd21d973e2c527546319497ccfb  bpa_top/6_final.def
