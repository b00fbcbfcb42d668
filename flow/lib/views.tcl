# Timing views of a level, shared by the flow's views and the hand-off ones

# A view has no mode: the top reads the same Liberty in functional and in
# shift mode. The functional constraints false-path hold from scan_in,
# since scan_en deselects every SI pin in that mode, and the model would
# then carry no hold arc on the scan inputs at all. In shift mode those
# arcs decide hold between the top's scan ports or registers and the
# chain heads behind them, so the view keeps them. The arc is measured
# from the scan input to the level's own clock pin, which is the same pin
# in both modes.
proc keep_scan_hold_arcs {} {
  set ports [get_ports -quiet scan_in*]
  if {![llength $ports]} {
    error "views: no scan_in port"
  }
  unset_path_exceptions -hold -from $ports
}
