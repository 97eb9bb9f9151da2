# Scan shift as the hand-off views see it, with no port drivers.
set sdc_mode shift
source constraints/clocks.sdc

# MODE
# scan_en is left free, where shift.sdc holds it at 1, so that the view
# carries its arcs to every scan flop and clock gate and the top can time
# the change between shift and capture. The gates pass the clock either way.

# PORTS
# ports.sdc gives every input a driver in any mode but the func views', and
# a timing model would add that driver's delay to every arc. The command is
# therefore a no-op while ports.sdc runs.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/ports.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
