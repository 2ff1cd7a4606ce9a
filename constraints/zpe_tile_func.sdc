# DRIVERS
# The timing views are written from zpe_tile_abstract.sdc, which leaves these out, because the model would count the
# driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] zpe_tile_abstract.sdc]
