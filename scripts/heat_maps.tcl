# ============================================================================
# heat_maps.tcl : placement density and RUDY maps of a DEF
# ============================================================================
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(MAP_DEF)

gui::dump_heatmap Placement $::env(MAP_OUT)_density.csv
gui::dump_heatmap RUDY $::env(MAP_OUT)_rudy.csv
puts "heat maps: $::env(MAP_OUT)_density.csv $::env(MAP_OUT)_rudy.csv"
