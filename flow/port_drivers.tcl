# PORT DRIVERS
# write_timing_model counts an input's driving cell into every arc from that input, the clock ports' included, and
# set_drive does not undo set_driving_cell. A session that writes a timing view sources this file before it reads the
# constraints, so that their set_driving_cell lines do nothing there. Every other session keeps the drivers.
rename set_driving_cell {}
proc set_driving_cell {args} {}
