# Cells kept out of repair: the platform's weak drives, clock gates, and the flop without a scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
