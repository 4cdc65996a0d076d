# rebuild_bad.sed: the first SLVT inverter of the rebuilt copied logic
# becomes a buffer, so that one of its outputs is inverted
0,/ INVx\([0-9]*\)_ASAP7_75t_SL /s// BUFx2_ASAP7_75t_SL /
